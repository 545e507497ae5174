#!/usr/bin/env python3
# ==============================================================================
# gds_dates.py       zero the dates of a GDS stream
# ==============================================================================

"""Set the modification and access dates of the library and of every
structure in a GDSII file to zero, in place.

The stream writer stamps the time of the run into BGNLIB and BGNSTR, so two
builds of one commit differ in those bytes alone. With the dates zeroed
they are byte-identical.
"""

import argparse
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATES  = 24


def zero_dates(data):
    stamped = 0
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"record header cut short at byte {offset}")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"record of {length} bytes at byte {offset} runs past the end")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                raise ValueError(f"date record of {length} bytes at byte {offset}")
            data[offset + 4:offset + 4 + DATES] = bytes(DATES)
            stamped += 1
        offset += length
        if kind == ENDLIB:
            return stamped
    raise ValueError("no ENDLIB record")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()

    status = 0
    for name in args.gds:
        with open(name, "rb") as handle:
            data = bytearray(handle.read())
        try:
            stamped = zero_dates(data)
        except ValueError as error:
            print(f"gds_dates: {name}: {error}", file=sys.stderr)
            status = 1
            continue
        with open(name, "wb") as handle:
            handle.write(data)
        print(f"gds_dates: {name}: {stamped} date records zeroed")
    return status


if __name__ == "__main__":
    sys.exit(main())
