#!/usr/bin/env python3
"""Sets every date in a GDS file to one fixed value, so that a stream of the same layout gives the same bytes.

The library and each structure carry a modification and an access time (BGNLIB and BGNSTR, twelve
two-byte integers each), which the writer takes from the clock.
"""

import argparse
import mmap
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
FIXED_DATE = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    args = parser.parse_args()

    with open(args.gds, "r+b") as stream:
        data = mmap.mmap(stream.fileno(), 0)
        position = 0
        dated = 0
        ended = False
        while position + 4 <= len(data):
            length, record = struct.unpack_from(">HB", data, position)
            if length < 4:
                sys.exit(f"{args.gds}: record of length {length} at byte {position}")
            if record in (BGNLIB, BGNSTR):
                if length != 28:
                    sys.exit(f"{args.gds}: date record of length {length} at byte {position}")
                data[position + 4:position + 28] = FIXED_DATE
                dated += 1
            position += length
            if record == ENDLIB:
                ended = True
                break
        data.flush()
        data.close()
    if not ended:
        sys.exit(f"{args.gds}: no end of library")
    print(f"gds dates: {dated} date records set in {args.gds}")


if __name__ == "__main__":
    main()
