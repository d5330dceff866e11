#!/usr/bin/env python3
import argparse
import struct
import sys
from pathlib import Path

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATES = 24


def date_fields(data):
    """Offsets of the dates of BGNLIB and every BGNSTR, after a walk of the whole stream."""
    offsets = {BGNLIB: [], BGNSTR: []}
    offset = 0
    record = None
    while offset < len(data) and record != ENDLIB:
        if offset + 4 > len(data):
            raise ValueError(f"record header cut short at byte {offset}")
        length, record = struct.unpack_from(">HH", data, offset)
        if length < 4 or length % 2:
            raise ValueError(f"record of length {length} at byte {offset}")
        if offset + length > len(data):
            raise ValueError(f"record 0x{record:04x} at byte {offset} runs past the end")
        if offset == 0 and record != HEADER:
            raise ValueError("no HEADER record at the start")
        if record in offsets:
            if length != 4 + DATES:
                raise ValueError(f"record 0x{record:04x} at byte {offset} is {length} bytes, not {4 + DATES}")
            offsets[record].append(offset + 4)
        offset += length
    if record != ENDLIB:
        raise ValueError("no ENDLIB record")
    if data[offset:].strip(b"\0"):
        raise ValueError(f"data after ENDLIB at byte {offset}")
    if len(offsets[BGNLIB]) != 1 or not offsets[BGNSTR]:
        raise ValueError(f"{len(offsets[BGNLIB])} libraries and {len(offsets[BGNSTR])} structures")
    return offsets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path)
    args = parser.parse_args()

    data = bytearray(args.gds.read_bytes())
    try:
        offsets = date_fields(data)
    except ValueError as error:
        sys.exit(f"gds: {args.gds} is not a GDS stream that can be read: {error}")

    # zeros, as KLayout writes them when told to write no time stamps
    for offset in offsets[BGNLIB] + offsets[BGNSTR]:
        data[offset:offset + DATES] = bytes(DATES)
    args.gds.write_bytes(data)
    print(f"gds: dates of the library and {len(offsets[BGNSTR])} structures zeroed in {args.gds}")


if __name__ == "__main__":
    main()
