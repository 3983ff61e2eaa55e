#!/usr/bin/env python3
"""Set the dates of a GDS file to zero, in place.

A GDS stream carries the time at which it was written, in its library header
(BGNLIB) and in the header of every cell (BGNSTR): two dates of six numbers
each. With them, two streams of the same layout differ. This script writes
the file again with every such date set to zero, as writers do that leave the
dates out, and changes no other byte. It fails on a record that it cannot
read, on a header of another length and on a file without the library's end.
"""

import argparse
import os
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATED = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}
DATES_LENGTH = 4 + 12 * 2


class Failure(Exception):
    pass


def zero_dates(data):
    """Return the count of dated headers; data is changed in place."""
    counts = {BGNLIB: 0, BGNSTR: 0}
    offset = 0
    while True:
        if offset + 4 > len(data):
            raise Failure("the file ends at byte %d without ENDLIB" % offset)
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or length % 2 or offset + length > len(data):
            raise Failure("record at byte %d has length %d" % (offset, length))
        if kind in DATED:
            if length != DATES_LENGTH:
                raise Failure("%s at byte %d has length %d, not %d" % (DATED[kind], offset, length, DATES_LENGTH))
            data[offset + 4:offset + length] = bytes(length - 4)
            counts[kind] += 1
        offset += length
        if kind == ENDLIB:
            break
    if any(data[offset:]):
        raise Failure("%d bytes after ENDLIB are not zero" % (len(data) - offset))
    if counts[BGNLIB] != 1:
        raise Failure("%d library headers, one expected" % counts[BGNLIB])
    return counts[BGNSTR]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", help="GDS file, written again in place")
    arguments = parser.parse_args()
    try:
        with open(arguments.gds, "rb") as stream:
            data = bytearray(stream.read())
        cells = zero_dates(data)
        temporary = arguments.gds + ".dates"
        with open(temporary, "wb") as stream:
            stream.write(data)
        os.replace(temporary, arguments.gds)
    except (Failure, OSError) as error:
        print("gds_dates: %s: %s" % (arguments.gds, error))
        return 1
    print("gds_dates: %s: dates set to zero in the library header and %d cell headers" % (arguments.gds, cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
