#!/usr/bin/env python3
"""Rewrites the block's SPEF for a design that holds the block as one instance
whose ports are wired to top-level nets of the same names.

    instance_spef.py SPEF INSTANCE OUT

OpenSTA's read_spef -path INSTANCE finds no driver for a net that crosses the
instance's boundary, so it leaves every port net of the block partly
unannotated. Here the inner names (in the name map too) get the instance's
path and the port nets keep their own, so the file is read at the top without
-path.
"""
import sys


def read_ports(source):
    ports, section = set(), None
    with open(source) as spef:
        for line in spef:
            fields = line.split()
            if fields and fields[0].startswith("*") and not fields[0][1:].isdigit():
                section = fields[0]
                if section == "*D_NET":
                    break
            elif fields and section == "*PORTS":
                ports.add(fields[0])
    return ports


def main():
    source, instance, target = sys.argv[1:4]
    ports = read_ports(source)
    section = None

    def scoped(token):
        name, colon, rest = token.partition(":")
        if name in ports or name.startswith("*"):
            return token
        return f"{instance}/{name}{colon}{rest}"

    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            fields = line.split()
            if not fields:
                out.write(line)
                continue
            if fields[0].startswith("*") and not fields[0][1:].isdigit():
                section = fields[0]
                if section == "*D_NET":
                    fields[1] = scoped(fields[1])
                elif section == "*I":
                    fields[1] = scoped(fields[1])
                    section = "*CONN"
                if section in ("*D_NET", "*CONN"):
                    out.write(" ".join(fields) + "\n")
                else:
                    out.write(line)
                continue
            if section == "*NAME_MAP":
                out.write(f"{fields[0]} {scoped(fields[1])}\n")
            elif section in ("*CAP", "*RES"):
                nodes = [scoped(token) for token in fields[1:-1]]
                out.write(" ".join([fields[0], *nodes, fields[-1]]) + "\n")
            else:
                out.write(line)
    if not ports:
        sys.exit(f"instance_spef: no *PORTS section in {source}")


if __name__ == "__main__":
    main()
