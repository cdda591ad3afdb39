#!/usr/bin/env python3
import argparse
import os
import struct
import sys

CHUNK = 1 << 24

# GDS records whose last 24 bytes are the modification and access times
GDS_DATED = {0x0102, 0x0502}


def first_line_difference(one, two):
    line = 1
    for a, b in zip(one.split(b"\n"), two.split(b"\n")):
        if a != b:
            return line
        line += 1
    return line


def compare_bytes(path_one, path_two):
    line = 1
    with open(path_one, "rb") as one, open(path_two, "rb") as two:
        while True:
            a = one.read(CHUNK)
            b = two.read(CHUNK)
            if a != b:
                return f"line {line + first_line_difference(a, b) - 1} differs"
            if not a:
                return None
            line += a.count(b"\n")


# the header's date line may differ, every other line must not
def compare_spef(path_one, path_two):
    with open(path_one, "rb") as one, open(path_two, "rb") as two:
        line = 0
        while True:
            a = one.readline()
            b = two.readline()
            line += 1
            if a != b and not (a.startswith(b"*DATE ") and b.startswith(b"*DATE ")):
                return f"line {line} differs"
            if not a or a.startswith(b"*NAME_MAP") or a.startswith(b"*D_NET"):
                break
        while True:
            a = one.read(CHUNK)
            b = two.read(CHUNK)
            if a != b:
                return f"line {line + first_line_difference(a, b)} differs"
            if not a:
                return None
            line += a.count(b"\n")


def gds_records(data):
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            break
        yield offset, length, kind
        offset += length
    if offset < len(data):
        yield offset, len(data) - offset, None


# the library's and each structure's times may differ, every other byte must not
def compare_gds(path_one, path_two):
    with open(path_one, "rb") as one, open(path_two, "rb") as two:
        a = one.read()
        b = two.read()
    if a == b:
        return None
    if len(a) != len(b):
        return f"sizes differ ({len(a)} and {len(b)} bytes)"
    for offset, length, kind in gds_records(a):
        record = a[offset:offset + length]
        other = b[offset:offset + length]
        if record == other:
            continue
        if kind in GDS_DATED and length == 28 and record[:4] == other[:4]:
            continue
        return f"record at byte {offset} differs"
    return None


def compare(path_one, path_two):
    if path_one.endswith(".spef"):
        return compare_spef(path_one, path_two)
    if path_one.endswith(".gds"):
        return compare_gds(path_one, path_two)
    return compare_bytes(path_one, path_two)


def main():
    parser = argparse.ArgumentParser(description="compare two folders of hand-off views, dates aside")
    parser.add_argument("one")
    parser.add_argument("two")
    args = parser.parse_args()

    names = {}
    for folder in (args.one, args.two):
        if not os.path.isdir(folder):
            print(f"compare_views: FAIL {folder} is no folder")
            return 1
        names[folder] = sorted(name for name in os.listdir(folder) if os.path.isfile(os.path.join(folder, name)))
    if not names[args.one]:
        print(f"compare_views: FAIL {args.one} holds no views")
        return 1

    faults = []
    for name in sorted(set(names[args.one]) ^ set(names[args.two])):
        missing = args.two if name in names[args.one] else args.one
        faults.append(f"{name} is missing from {missing}")
    for name in sorted(set(names[args.one]) & set(names[args.two])):
        difference = compare(os.path.join(args.one, name), os.path.join(args.two, name))
        if difference:
            faults.append(f"{name} {difference}")

    for fault in faults:
        print(f"compare_views: {fault}")
    if faults:
        print(f"compare_views: FAIL {len(faults)} of {len(set(names[args.one]) | set(names[args.two]))} files differ")
        return 1
    print(f"compare_views: {len(names[args.one])} files equal apart from the dates of SPEF and GDS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
