#!/usr/bin/env python3
import argparse
import struct
import sys

# the ORFS merge writes the time of the run into the library and every cell, which makes two runs
# of one layout differ; zero dates are what KLayout itself writes without time stamps
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATES = 24


def clear_dates(data):
    offset = 0
    cleared = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"bad record at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                raise ValueError(f"date record of {length} bytes at byte {offset}")
            data[offset + 4:offset + 4 + DATES] = bytes(DATES)
            cleared += 1
        offset += length
        if kind == ENDLIB:
            return cleared
    raise ValueError("no ENDLIB record")


def main():
    parser = argparse.ArgumentParser(description="copy a GDS with its library and cell dates set to zero")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source, "rb") as stream:
        data = bytearray(stream.read())
    try:
        cleared = clear_dates(data)
    except ValueError as error:
        sys.exit(f"gds dates: {args.source}: {error}")
    with open(args.target, "wb") as stream:
        stream.write(data)
    print(f"gds dates: {cleared} records cleared in {args.target}")


if __name__ == "__main__":
    main()
