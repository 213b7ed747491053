#!/usr/bin/env python3

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        print("usage: stamp.py STAMP [NAME=VALUE | FILE]...", file=sys.stderr)
        return 2
    stamp = sys.argv[1]
    lines = []
    for word in sys.argv[2:]:
        if os.path.isfile(word):
            with open(word, "rb") as stream:
                content = hashlib.sha256(stream.read()).hexdigest()
            lines.append("%s %s" % (content, word))
        elif "=" in word and not os.path.sep in word.split("=", 1)[0]:
            lines.append("setting %s" % word)
        else:
            print("stamp.py: %s is neither a file nor a setting" % word, file=sys.stderr)
            return 1
    text = "\n".join(lines) + "\n"
    old = None
    if os.path.exists(stamp):
        with open(stamp) as stream:
            old = stream.read()
    if old != text:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as stream:
            stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
