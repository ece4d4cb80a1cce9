#!/usr/bin/env python3
import argparse
import hashlib
import os
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
BOUNDARY = 0x08
XY = 0x10


def records(data):
    position = 0
    while position < len(data):
        length = struct.unpack_from(">H", data, position)[0]
        if length < 4:
            sys.exit(f"GDS record of length {length} at byte {position}")
        yield position, length, data[position + 2]
        position += length


# A GDS carries the dates it was written in each library and structure
# header. They are zeroed, so that two writes of one layout digest alike.
def gds_digest(path):
    data = bytearray(open(path, "rb").read())
    for position, length, kind in records(data):
        if kind in (BGNLIB, BGNSTR):
            data[position + 4:position + length] = bytes(length - 4)
    return hashlib.sha256(data).hexdigest()


def digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def shift_first_boundary(source, target):
    data = bytearray(open(source, "rb").read())
    in_boundary = False
    for position, length, kind in records(data):
        if kind == BOUNDARY:
            in_boundary = True
        elif kind == XY and in_boundary:
            x = struct.unpack_from(">i", data, position + 4)[0]
            struct.pack_into(">i", data, position + 4, x + 1)
            open(target, "wb").write(data)
            return
    sys.exit(f"{source} has no boundary")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--write")
    parser.add_argument("--check")
    parser.add_argument("--note", default="")
    parser.add_argument("--shift-first-boundary", nargs=2)
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()

    if args.shift_first_boundary:
        shift_first_boundary(*args.shift_first_boundary)
        return

    if args.write:
        with open(args.write, "w") as handle:
            handle.write("# Written by scripts/layout_digest.py: SHA-256 of each file, for a GDS with its\n"
                         "# header dates zeroed.\n")
            if args.note:
                handle.write(f"# {args.note}\n")
            for name in args.files:
                handle.write(f"{digest(os.path.join(args.root, name))}  {name}\n")
        return

    expected = {}
    for line in open(args.check):
        if line.startswith("#") or not line.strip():
            continue
        value, name = line.split()
        expected[name] = value
    failed = 0
    for name in args.files:
        path = os.path.join(args.root, name)
        if name not in expected:
            print(f"FAIL {name}: no recorded checksum")
            failed += 1
        elif not os.path.exists(path):
            print(f"FAIL {name}: missing")
            failed += 1
        elif digest(path) != expected[name]:
            print(f"FAIL {name}: differs from the recorded checksum")
            failed += 1
        else:
            print(f"PASS {name}")
    if failed or not args.files:
        sys.exit(1)


if __name__ == "__main__":
    main()
