"""Total wire resistance and capacitance of two SPEF files, net by net, for the
clock nets and the other nets.

usage: spef_ratio.py ESTIMATE.spef EXTRACTED.spef CLOCK_NETS
CLOCK_NETS is scripts/clock_nets.tcl's list: net name and routed length in um.
The extracted resistance and capacitance per um of the clock nets over 50 um
are what the tree stage's clock wire estimate is set to.
"""
import collections
import re
import sys

UNITS = {"FF": 1.0, "PF": 1e3, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    names = {}
    capacitance = {}
    resistance = collections.defaultdict(float)
    section = None
    net = None
    c_unit = r_unit = None
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * UNITS[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "net"
                key, total = line.split()[1:3]
                net = names.get(key, key).replace("\\", "")
                capacitance[net] = float(total) * c_unit
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = None
            elif section == "map" and re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif section == "res":
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"{path}: unparsed resistor line: {line.strip()}")
                resistance[net] += float(fields[3]) * r_unit
    if c_unit is None or r_unit is None or not capacitance:
        sys.exit(f"{path}: no units or no nets")
    return capacitance, resistance


estimate_c, estimate_r = read_spef(sys.argv[1])
extracted_c, extracted_r = read_spef(sys.argv[2])
clock = {}
with open(sys.argv[3]) as file:
    for line in file:
        name, length = line.split("\t")[:2]
        clock[name.replace("\\", "")] = float(length)

for label, wanted in (("clock", True), ("other", False)):
    nets = [net for net in estimate_c if net in extracted_c and (net in clock) == wanted]
    if not nets:
        sys.exit(f"no {label} nets in both files")
    c_estimate = sum(estimate_c[net] for net in nets)
    c_extracted = sum(extracted_c[net] for net in nets)
    r_estimate = sum(estimate_r[net] for net in nets)
    r_extracted = sum(extracted_r[net] for net in nets)
    print(f"{label}: {len(nets)} nets, extracted/estimated capacitance {c_extracted / c_estimate:.3f} "
          f"({c_extracted:.0f} of {c_estimate:.0f} fF), resistance {r_extracted / r_estimate:.3f}")

long_nets = [net for net, length in clock.items() if length > 50.0 and net in extracted_c]
if not long_nets:
    sys.exit("no clock net over 50 um")
length = sum(clock[net] for net in long_nets)
print(f"clock nets over 50 um: {len(long_nets)}, {length:.0f} um, extracted "
      f"{sum(extracted_r[net] for net in long_nets) / length / 1e3:.4f} kohm/um, "
      f"{sum(extracted_c[net] for net in long_nets) / length:.4f} fF/um")
