#!/usr/bin/env python3
"""Counts SLVT standard cells in Verilog netlists, DEF files and GDS streams.

Exits 1 when any file holds an SLVT instance (or, in a GDS, an SLVT cell layout),
and 2 when a file can't be read.
"""
import gzip
import re
import struct
import sys

SLVT = re.compile(r"_ASAP7_75t_SL$")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?\\?[^\s(]+\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)", re.M)

# GDSII record types
STRNAME = 0x0606
SREF = 0x0A00
AREF = 0x0B00
SNAME = 0x1206
COLROW = 0x1302
ENDEL = 0x1100
ENDLIB = 0x0400


def read_bytes(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return handle.read()


def count_text(path, pattern):
    text = read_bytes(path).decode("utf-8", errors="replace")
    total = 0
    slvt = {}
    for match in pattern.finditer(text):
        master = match.group(1)
        if master in ("module", "endmodule", "input", "output", "inout", "wire", "assign"):
            continue
        total += 1
        if SLVT.search(master):
            slvt[master] = slvt.get(master, 0) + 1
    return total, slvt, set()


def count_gds(path):
    data = read_bytes(path)
    position = 0
    total = 0
    slvt = {}
    defined = set()
    reference = None
    copies = 1
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise ValueError(f"bad record at byte {position}")
        body = data[position + 4:position + length]
        position += length
        if kind == ENDLIB:
            break
        if kind == STRNAME:
            name = body.rstrip(b"\0").decode()
            if SLVT.search(name):
                defined.add(name)
        elif kind in (SREF, AREF):
            reference = ""
            copies = 1
        elif kind == SNAME and reference is not None:
            reference = body.rstrip(b"\0").decode()
        elif kind == COLROW and reference is not None:
            columns, rows = struct.unpack(">hh", body[:4])
            copies = columns * rows
        elif kind == ENDEL and reference is not None:
            total += copies
            if SLVT.search(reference):
                slvt[reference] = slvt.get(reference, 0) + copies
            reference = None
    return total, slvt, defined


def main(paths):
    if not paths:
        print("usage: count_slvt.py FILE...  (.v, .def, .gds, optionally .gz)", file=sys.stderr)
        return 2
    failed = False
    for path in paths:
        try:
            if re.search(r"\.gds(\.gz)?$", path):
                total, slvt, defined = count_gds(path)
            elif re.search(r"\.def(\.gz)?$", path):
                total, slvt, defined = count_text(path, DEF_COMPONENT)
            else:
                total, slvt, defined = count_text(path, VERILOG_INSTANCE)
        except (OSError, ValueError, UnicodeDecodeError) as error:
            print(f"{path}: can't read: {error}", file=sys.stderr)
            return 2
        if total == 0 and not defined:
            print(f"{path}: no instances found", file=sys.stderr)
            return 2
        count = sum(slvt.values())
        print(f"{path}: {count} SLVT of {total} instances")
        for master in sorted(slvt):
            print(f"  {master} {slvt[master]}")
        for name in sorted(defined):
            print(f"  layout of {name} present")
        failed |= count > 0 or bool(defined)
    print("SLVT check: FAIL" if failed else "SLVT check: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
