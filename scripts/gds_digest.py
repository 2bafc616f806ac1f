#!/usr/bin/env python3
"""SHA-256 of a GDS file with the library's and each structure's time stamps set to zero.

The stream writes the time of the run into every BGNLIB and BGNSTR record, so two builds of the same
layout differ in those bytes alone. Equal digests here mean files equal byte for byte apart from them.
"""
import argparse
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
STAMP_BYTES = 24  # modification and access time, six 2-byte fields each


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    stamps = 0
    position = 0
    while position + 4 <= len(data):
        length, record_type = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            raise SystemExit(f"gds digest: {path}: bad record at byte {position}")
        record = data[position:position + length]
        if record_type in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(STAMP_BYTES) + record[4 + STAMP_BYTES:]
            stamps += 1
        sha.update(record)
        position += length
        if record_type == 0x0400:  # ENDLIB
            break
    else:
        raise SystemExit(f"gds digest: {path}: no ENDLIB record")
    return sha.hexdigest(), stamps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    for path in args.gds:
        value, stamps = digest(path)
        print(f"{value}  {path}  ({stamps} time stamps set to zero)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
