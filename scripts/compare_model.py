#!/usr/bin/env python3
"""Compares the port figures of the model and netlist runs by interface.

    compare_model.py WORK CORNER...

Inputs give their setup and hold slack, outputs their latest and earliest
arrival, all in ps. A difference beyond TOLERANCE_PS on any port fails.
"""
import fnmatch
import math
import sys

TOLERANCE_PS = 5.0
PIN_SKEW_PS = 30.0

INTERFACES = [
    ("sample input", ["smp_*"]),
    ("equalized output", ["eq_*"]),
    ("LLR return", ["llr_*"]),
    ("AXI", ["s_axi_*", "irq"]),
    ("resets", ["rst_n", "axi_rst_n"]),
    ("scan (func budgets)", ["scan_in*", "scan_out*"]),
]


def interface(port):
    for name, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def read(path):
    figures = {}
    with open(path) as source:
        for line in source:
            port, direction, late, early = line.split("\t")
            figures[port] = (direction, float(late), float(early))
    return figures


def constrained(value):
    return math.isfinite(value) and abs(value) < 1e6


def main():
    work, corners = sys.argv[1], sys.argv[2:]
    worst = 0.0
    failures = []
    for corner in corners:
        netlist = read(f"{work}/netlist_{corner}.tsv")
        model = read(f"{work}/model_{corner}.tsv")
        if set(netlist) != set(model):
            sys.exit(f"FAIL compare_model: the ports differ at {corner}: {sorted(set(netlist) ^ set(model))[:5]}")
        rows = {}
        for port, (direction, late, early) in netlist.items():
            group = interface(port)
            if group is None:
                continue
            _, model_late, model_early = model[port]
            row = rows.setdefault((group, direction), {"ports": 0, "late": [], "early": [], "delta": 0.0})
            row["ports"] += 1
            for key, value, other in (("late", late, model_late), ("early", early, model_early)):
                if constrained(value) != constrained(other):
                    failures.append(f"{corner} {port} {key}: constrained on one side only")
                    continue
                if not constrained(value):
                    continue
                row[key].append((value, other))
                delta = other - value
                if abs(delta) > abs(row["delta"]):
                    row["delta"] = delta
                if abs(delta) > TOLERANCE_PS:
                    failures.append(f"{corner} {port} {key}: netlist {value:.1f}, model {other:.1f}")
                worst = max(worst, abs(delta))

        print(f"{corner.upper()}: input rows give setup and hold slack, output rows the latest and earliest arrival at the pin (ps)")
        print(f"  {'interface':<20} {'dir':<6} {'ports':>5}  {'late netlist':>12} {'model':>7}  {'early netlist':>13} {'model':>7}  {'largest difference':>18}")
        for (group, direction), row in sorted(rows.items(), key=lambda item: ([name for name, _ in INTERFACES].index(item[0][0]), item[0][1])):
            pick = min if direction == "input" else max
            late = pick(row["late"], key=lambda pair: pair[0]) if row["late"] else (math.nan, math.nan)
            early = min(row["early"], key=lambda pair: pair[0]) if row["early"] else (math.nan, math.nan)
            print(f"  {group:<20} {direction:<6} {row['ports']:>5}  {late[0]:>12.1f} {late[1]:>7.1f}  {early[0]:>13.1f} {early[1]:>7.1f}  {row['delta']:>+18.1f}")

    # Pin skew: axi_clk late by d takes d from the hold of clk to axi_clk and
    # the setup of axi_clk to clk, early by d from the other two. The
    # constraints already allow PIN_SKEW_PS either way.
    print(f"Clock pins: worst crossing slack (ps, with the constraints' {PIN_SKEW_PS:.0f} ps of pin skew) and the skew allowed")
    print(f"  {'corner':<6} {'clk>axi setup':>13} {'hold':>7} {'axi>clk setup':>13} {'hold':>7}  {'axi_clk late by':>15} {'early by':>9}")
    for corner in corners:
        slack = {}
        with open(f"{work}/crossings_{corner}.tsv") as source:
            for line in source:
                start, end, check, value = line.split()
                slack[(start, end, check)] = float(value)
        late = PIN_SKEW_PS + min(slack[("clk", "axi_clk", "hold")], slack[("axi_clk", "clk", "setup")])
        early = PIN_SKEW_PS + min(slack[("clk", "axi_clk", "setup")], slack[("axi_clk", "clk", "hold")])
        print(f"  {corner.upper():<6} {slack[('clk', 'axi_clk', 'setup')]:>13.1f} {slack[('clk', 'axi_clk', 'hold')]:>7.1f} "
              f"{slack[('axi_clk', 'clk', 'setup')]:>13.1f} {slack[('axi_clk', 'clk', 'hold')]:>7.1f}  {late:>15.1f} {early:>9.1f}")

    for failure in failures[:20]:
        print(f"  {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} compare_model: largest difference {worst:.1f} ps over {', '.join(c.upper() for c in corners)}, "
          f"tolerance {TOLERANCE_PS:.0f} ps, {len(failures)} figures beyond it")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
