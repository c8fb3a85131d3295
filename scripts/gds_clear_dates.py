#!/usr/bin/env python3
"""Copies a GDS stream with the dates of its library and structures set to zero."""

import argparse
import struct
import sys
from pathlib import Path

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATES = 24


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    data = bytearray(Path(args.source).read_bytes())
    position = 0
    cleared = 0
    ended = False
    while position < len(data) and not ended:
        if position + 4 > len(data):
            sys.exit(f"gds_clear_dates: {args.source} ends inside a record header at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or length % 2 or position + length > len(data):
            sys.exit(f"gds_clear_dates: {args.source} has a record of length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                sys.exit(f"gds_clear_dates: date record of length {length} at byte {position}")
            data[position + 4:position + length] = bytes(DATES)
            cleared += 1
        ended = kind == ENDLIB
        position += length

    # the tail after ENDLIB is padding and must be zero
    if not ended or any(data[position:]):
        sys.exit(f"gds_clear_dates: {args.source} has no ENDLIB or data after it")
    if cleared == 0:
        sys.exit(f"gds_clear_dates: {args.source} has no library or structure record")
    Path(args.target).write_bytes(data)
    print(f"gds_clear_dates: {cleared} library and structure dates cleared in {args.target}")


if __name__ == "__main__":
    main()
