import os
import shlex
import subprocess


class CheckError(Exception):
    pass


def conclude(name, check):
    """Runs check(), which returns (passed, figure), and prints one PASS or FAIL line.

    Anything that stops the check from running is a failure too.
    """
    try:
        passed, figure = check()
    except (CheckError, OSError, ValueError, KeyError, IndexError, subprocess.SubprocessError) as error:
        print("FAIL %s: cannot run: %s" % (name, error))
        return 1
    print("%s %s: %s" % ("PASS" if passed else "FAIL", name, figure))
    return 0 if passed else 1


def run(command, log, seconds, cwd=None, environment=None):
    """Runs a tool with its output in a log. A time-out is a failure to run."""
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=seconds, cwd=cwd,
                                    env=environment)
        except subprocess.TimeoutExpired:
            raise CheckError("%s ran past %d s, see %s" % (command[0], seconds, log))
    return result.returncode


def tool_command(variable):
    """A tool's command line, which make passes on from tools/."""
    text = os.environ.get(variable, "").strip()
    if not text:
        raise CheckError("%s is not set" % variable)
    return shlex.split(text)


def need(*paths):
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError("no file %s" % path)
