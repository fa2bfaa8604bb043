#!/usr/bin/env python3
"""Finishes the Liberty model that write_timing_model wrote in flow/views.tcl:
the derated setup and hold values, supply pins as pg_pin, the SRAM estimates
marked, and a second library with the earliest clock-to-output.

    derate_model.py MODEL WORK_PREFIX OUT --corner SS

WORK_PREFIX.margins.tsv, .outputs.tsv and .sram.txt are read beside it. OUT is
the model for maximum delays, and OUT with _min before .lib the one for minimum
delays (read_liberty -min), which differs only in its clock-to-output tables.
OpenSTA uses only the first of two arcs between the same pins, so the earliest
arrival can't go into the same library.
"""
import argparse
import re
import sys

PIN = re.compile(r'^(\s*)pin\("([^"]+)"\)\s*\{')
RELATED = re.compile(r'related_pin\s*:\s*"([^"]+)"')
TYPE = re.compile(r"timing_type\s*:\s*(\w+)")
CONSTRAINT = re.compile(r"^\s*(rise|fall)_constraint\(")
DELAY = re.compile(r"^\s*cell_(rise|fall)\(")
VALUES = re.compile(r'^(\s*values\(")([^"]+)("\);.*)$')
CHECK_TYPE = re.compile(r"^(setup|hold)_(rising|falling)$")


def read_table(path, width):
    with open(path) as source:
        return [line.split() for line in source if len(line.split()) == width]


def timing_group(lines, start):
    """The lines of the timing() group that starts at lines[start]."""
    depth, end = 0, start
    while True:
        depth += lines[end].count("{") - lines[end].count("}")
        end += 1
        if depth == 0:
            return end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("work_prefix")
    parser.add_argument("out")
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()

    margins = {(port, clock, check, edge, data_edge): float(value)
               for port, clock, edge, check, data_edge, value in read_table(f"{args.work_prefix}.margins.tsv", 6)}
    spreads = {(port, edge): float(value) for port, edge, value in read_table(f"{args.work_prefix}.outputs.tsv", 3)}
    with open(f"{args.work_prefix}.sram.txt") as source:
        sram = {line.strip() for line in source if line.strip()}
    with open(args.model) as source:
        lines = source.readlines()

    used, early_arcs = set(), 0
    checked = {"setup": set(), "hold": set()}
    late, early, pin, index = [], [], None, 0
    while index < len(lines):
        line = lines[index]
        if match := PIN.match(line):
            pin = match.group(2)
            rows = [line]
            if pin in sram:
                rows.append(f"{match.group(1)}  /* estimate: arcs of this pin reach fakeram7_2048x39, "
                            "whose Liberty is typical only (10% derate) */\n")
            late.extend(rows)
            early.extend(rows)
            index += 1
            continue
        if "timing()" not in line:
            late.append(line)
            early.append(line)
            index += 1
            continue

        end = timing_group(lines, index)
        group = lines[index:end]
        index = end
        text = "".join(group)
        related = RELATED.search(text).group(1) if RELATED.search(text) else None
        timing_type = TYPE.search(text).group(1) if TYPE.search(text) else None

        # Setup and hold with the derates
        if timing_type and (check_type := CHECK_TYPE.match(timing_type)):
            check, edge = check_type.groups()
            edge = "rise" if edge == "rising" else "fall"
            data_edge = None
            for number, row in enumerate(group):
                if match := CONSTRAINT.match(row):
                    data_edge = match.group(1)
                if match := VALUES.match(row):
                    key = (pin, related, check, edge, data_edge)
                    if key not in margins:
                        sys.exit(f"derate_model: no derated value for {' '.join(map(str, key))}")
                    used.add(key)
                    group[number] = f"{match.group(1)}{margins[key]:.5f}{match.group(3)}\n"
            checked[check].add(pin)
            late.extend(group)
            early.extend(group)
            continue

        # The earliest clock-to-output, the latest less the underated spread
        late.extend(group)
        if timing_type != "rising_edge":
            early.extend(group)
            continue
        if (pin, "rise") not in spreads or (pin, "fall") not in spreads:
            sys.exit(f"derate_model: no earliest arrival for {pin}")
        data_edge = None
        for row in group:
            if match := DELAY.match(row):
                data_edge = match.group(1)
            elif re.match(r"^\s*(rise|fall)_transition\(", row):
                data_edge = None
            if (match := VALUES.match(row)) and data_edge:
                values = [float(value) - spreads[(pin, data_edge)] for value in match.group(2).split(",")]
                row = f"{match.group(1)}{','.join(f'{value:.5f}' for value in values)}{match.group(3)}\n"
            early.append(row)
        early_arcs += 1

    unused = sorted(set(margins) - used)
    if unused:
        sys.exit(f"derate_model: {len(unused)} derated values have no arc in the model, first {' '.join(unused[0])}")
    early_out = re.sub(r"\.lib$", "_min.lib", args.out)
    for lines_out, path, kind in ((late, args.out, "latest"), (early, early_out, "earliest")):
        text = "".join(lines_out)

        # Supply ports, which the tool lists as plain inputs
        voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
        if not voltage:
            sys.exit("derate_model: the model has no nominal voltage")
        for name, role in {"VDD": "primary_power", "VSS": "primary_ground"}.items():
            text, count = re.subn(rf'pin\("{name}"\)\s*\{{\s*direction\s*:\s*input;\s*capacitance\s*:\s*[0-9.]+;\s*\}}',
                                  f'pg_pin("{name}") {{\n      voltage_name : {name};\n      pg_type : {role};\n    }}', text)
            if count != 1:
                sys.exit(f"derate_model: no supply input {name} in the model")
        text = text.replace(voltage.group(0), f"{voltage.group(0)};\n  voltage_map (VDD, {voltage.group(1)});\n"
                            "  voltage_map (VSS, 0)", 1)

        if kind == "earliest":
            text, count = re.subn(r"^library \((\w+)\)", r"library (\1_min)", text, count=1, flags=re.M)
            if count != 1:
                sys.exit("derate_model: the model has no library name")
        note = (f"teq at {args.corner} from the routed database, with the {kind} clock-to-output (read "
                f"{'with read_liberty -min' if kind == 'earliest' else 'for maximum delays'}). Setup and hold "
                "carry the block's own 5% OCV; clock-to-output tables are underated and take the SoC's cell derate.")
        text, count = re.subn(r'comment\s*:\s*"[^"]*";', f'comment : "{note}";', text, count=1)
        if count != 1:
            sys.exit("derate_model: the model has no library comment to fill")
        with open(path, "w") as result:
            result.write(text)

    print(f"derate_model: {args.out} and {early_out}: {len(used)} check values derated, {len(checked['setup'])} inputs "
          f"with setup, {len(checked['hold'])} with hold, {early_arcs} outputs with earliest tables, "
          f"{len(sram)} ports marked as estimates")


if __name__ == "__main__":
    main()
