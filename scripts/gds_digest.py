#!/usr/bin/env python3
"""SHA-256 of a GDS file with the dates of its library and structure headers set to zero.

The GDS writer stamps BGNLIB and BGNSTR with the time of writing, so two builds of one layout
differ in those dates alone.
"""

import argparse
import hashlib
import struct
import sys

DATED_RECORDS = {0x01, 0x05}


def digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    sha = hashlib.sha256()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError("%s: a record header is cut off at byte %d" % (path, offset))
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError("%s: a record of %d bytes at byte %d does not fit" % (path, length, offset))
        record = data[offset:offset + length]
        if kind >> 8 in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        offset += length
        if kind >> 8 == 0x04:
            ended = True
            break
    if not ended:
        raise ValueError("%s: no ENDLIB record" % path)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+")
    arguments = parser.parse_args()
    try:
        for path in arguments.gds:
            print("%s  %s" % (digest(path), path))
    except (OSError, ValueError) as error:
        print("gds_digest: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
