import gzip
import re

from verdict import CheckError


def _text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def read_lef(paths):
    """{master: (class, width, height)} and {site: (width, height)}, in um."""
    masters, sites = {}, {}
    for path in paths:
        text = _text(path)
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not kind or not size:
                raise CheckError("%s: %s has no CLASS or SIZE" % (path, match.group(1)))
            masters[match.group(1)] = (" ".join(kind.group(1).split()), float(size.group(1)), float(size.group(2)))
    if not masters:
        raise CheckError("no cells in %s" % ", ".join(paths))
    return masters, sites


def read_def(path, sites):
    """The masters of a DEF's components, and its core box in um, which its rows span."""
    text = _text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise CheckError("%s has no UNITS or COMPONENTS" % path)
    scale = float(units.group(1))
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise CheckError("%s: %d of %s components read" % (path, len(masters), section.group(1)))

    left = bottom = float("inf")
    right = top = float("-inf")
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            raise CheckError("%s: no LEF gives the site %s" % (path, site))
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        left, bottom = min(left, x), min(bottom, y)
        right = max(right, x + (int(across) - 1) * int(step_x) / scale + width)
        top = max(top, y + (int(up) - 1) * int(step_y) / scale + height)
    if not rows:
        raise CheckError("%s has no rows" % path)
    return masters, (left, bottom, right, top)
