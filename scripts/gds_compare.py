#!/usr/bin/env python3
"""Compare two GDSII streams record by record, apart from their time stamps.

Usage: python3 scripts/gds_compare.py A.gds B.gds

A GDSII stream is a sequence of records, each a 2-byte length, a record type,
a data type and its data. The library's BGNLIB record and each structure's
BGNSTR record hold two time stamps (modification and access, six 2-byte
fields each), which a stream writer sets to the time of writing. This script
reads both files' records, reports how many BGNLIB and BGNSTR records differ
in their time stamps alone, and compares every other byte.

Exit status: 0 when the files are equal but for those time stamps, 1 when any
other record differs, the record counts differ, or a file is not a
well-formed stream (a record shorter than its header, a record that runs
past the end of the file, or no ENDLIB record).
"""

import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
TIME_STAMP_BYTES = 24


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    result = []
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError("%s: record header past the end at byte %d" % (path, position))
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            if length == 0 and result and result[-1][0] == ENDLIB:
                break  # padding after ENDLIB
            raise ValueError("%s: record of length %d at byte %d" % (path, length, position))
        if position + length > len(data):
            raise ValueError("%s: record at byte %d runs past the end" % (path, position))
        kind = data[position + 2]
        result.append((kind, data[position + 4:position + length], position))
        position += length
        if kind == ENDLIB:
            break
    if not result or result[-1][0] != ENDLIB:
        raise ValueError("%s: no ENDLIB record" % path)
    return result


def main():
    if len(sys.argv) != 3:
        print("usage: gds_compare.py A.gds B.gds", file=sys.stderr)
        return 1
    try:
        first = records(sys.argv[1])
        second = records(sys.argv[2])
    except (OSError, ValueError) as error:
        print("gds_compare: %s" % error, file=sys.stderr)
        return 1
    if len(first) != len(second):
        print("gds_compare: %d records against %d" % (len(first), len(second)))
        return 1
    stamps = 0
    structures = 0
    for (kind_a, data_a, at_a), (kind_b, data_b, at_b) in zip(first, second):
        if kind_a != kind_b:
            print("gds_compare: record type 0x%02x at byte %d against 0x%02x at byte %d"
                  % (kind_a, at_a, kind_b, at_b))
            return 1
        if kind_a == BGNSTR:
            structures += 1
        if kind_a in (BGNLIB, BGNSTR) and len(data_a) == len(data_b) == TIME_STAMP_BYTES:
            if data_a != data_b:
                stamps += 1
            continue
        if data_a != data_b:
            print("gds_compare: record type 0x%02x differs at byte %d" % (kind_a, at_a))
            return 1
    print("gds_compare: %d records, %d structures; equal but for the time stamps of %d "
          "BGNLIB and BGNSTR records" % (len(first), structures, stamps))
    return 0


if __name__ == "__main__":
    sys.exit(main())
