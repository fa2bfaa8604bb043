"""Icarus copies of the kit's cell and SRAM models, written into a build folder."""
import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog")
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
SRAM_FILE = "fakeram7_2048x39.v"


def strip_specify(text):
    return re.sub(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", "", text, flags=re.S | re.M)


# The sequential models take their inputs through the delayed_* nets that
# $setuphold drives. Icarus leaves those nets floating once the specify block
# is gone, so each one is tied to its pin.
def tie_delayed(text):
    def fix_module(match):
        body = match.group(0)
        header = re.search(r"module\s+\w+\s*\(([^)]*)\)", body)
        pins = {pin.strip() for pin in header.group(1).split(",")}
        def add_ties(declaration):
            ties = ""
            for name in (item.strip() for item in declaration.group(1).split(",")):
                if name.startswith("delayed_") and name[len("delayed_"):] in pins:
                    ties += f"\tassign {name} = {name[len('delayed_'):]};\n"
            return declaration.group(0) + ties
        return re.sub(r"^\s*wire\s+([^;]*);\n", add_ties, body, flags=re.M)
    return re.sub(r"^module\b.*?^endmodule\b", fix_module, text, flags=re.S | re.M)


# Every model switches in zero time, so a flop behind more clock buffers than
# the flop that feeds it sees its clock edge some events later and can take
# the new data in the same edge: a race of the simulator, not of the layout.
# A small clock-to-output delay on every flop makes each edge reach all flops
# before any output moves.
def delay_flop_outputs(text, picoseconds):
    def fix_module(match):
        body = match.group(0)
        if "altos_dff" not in body:
            return body
        return re.sub(r"^(\s*)buf \((Q|QN), ", rf"\1buf #({picoseconds / 1000.0:.3f}) (\2, ", body, flags=re.M)
    return re.sub(r"^module\b.*?^endmodule\b", fix_module, text, flags=re.S | re.M)


def cell_modules(text):
    return set(re.findall(r"^module\s+(\w+)", text, flags=re.M))


def netlist_masters(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    return set(re.findall(r"^\s*(\w+_ASAP7_75t_[LRS]|TAPCELL\w*|FILLER\w*|DECAP\w*)\s+\\?\S+\s*\(", text, flags=re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--netlist", help="add empty models for the netlist's physical-only cells")
    parser.add_argument("--clock-to-q", type=int, default=0, metavar="PS",
                        help="delay every flop's output by this many ps")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Function is the same in every flavour, so the RVT models serve LVT under the LVT names.
    cells = ""
    for name in CELL_FILES:
        with open(os.path.join(KIT, "stdcell", name)) as source:
            cells += tie_delayed(strip_specify(source.read())) + "\n"
    cells += cells.replace("_ASAP7_75t_R", "_ASAP7_75t_L")
    if args.clock_to_q:
        delayed = delay_flop_outputs(cells, args.clock_to_q)
        if delayed == cells:
            sys.exit("kit_models: no flop output found to delay")
        cells = "`timescale 1ns/1ps\n" + delayed
    known = cell_modules(cells)

    if args.netlist:
        missing = sorted(netlist_masters(args.netlist) - known)
        for master in missing:
            if not re.match(r"(TAPCELL|FILLER|DECAP)", master):
                sys.exit(f"kit_models: no model for {master}")
            cells += f"module {master} ();\nendmodule\n"
    with open(os.path.join(args.out, "cells.v"), "w") as out:
        out.write(cells)

    with open(os.path.join(KIT, SRAM_FILE)) as source:
        sram = strip_specify(source.read())
    with open(os.path.join(args.out, "sram.v"), "w") as out:
        out.write(sram)
    print(f"kit_models: {len(cell_modules(cells))} cell models and the SRAM model in {args.out}")


if __name__ == "__main__":
    main()
