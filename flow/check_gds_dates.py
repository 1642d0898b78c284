"""Check that a GDS carries no dates, so that its checksum names the layout.

python3 flow/check_gds_dates.py FILE.gds

The library header (BGNLIB) and every structure header (BGNSTR) hold two
dates of six numbers each; the writer is told to leave them at zero. The
check walks every record of the stream and fails on a date that is not
zero, on a record it cannot read, and on a stream without a library header.
"""

import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def main():
    if len(sys.argv) != 2:
        print("usage: check_gds_dates.py FILE.gds", file=sys.stderr)
        return 2
    path = sys.argv[1]
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        print(f"gds dates: cannot read {path}: {error}")
        return 1
    offset = 0
    headers = 0
    dated = []
    ended = False
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            print(f"gds dates: FAIL, unreadable record at byte {offset} of {path}")
            return 1
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                print(f"gds dates: FAIL, header of {length} bytes at byte {offset} of {path}")
                return 1
            headers += 1
            if any(struct.unpack_from(">12h", data, offset + 4)):
                dated.append(offset)
        if kind == ENDLIB:
            ended = True
            break
        offset += length
    if not ended or headers == 0:
        print(f"gds dates: FAIL, {path} has no complete library")
        return 1
    if dated:
        print(f"gds dates: FAIL, {len(dated)} of {headers} library and structure headers carry dates in {path}")
        return 1
    print(f"gds dates: PASS, none of {headers} library and structure headers carries a date in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
