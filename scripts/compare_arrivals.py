"""Compares two lists of clk register arrivals from scripts/clock_arrivals.tcl.

usage: compare_arrivals.py ESTIMATE.tsv ROUTED.tsv
"""
import statistics
import sys


def load(path):
    arrivals = {}
    with open(path) as file:
        for line in file:
            pin, time = line.rstrip("\n").split("\t")
            arrivals[pin] = float(time)
    if not arrivals:
        sys.exit(f"{path}: no arrivals")
    return arrivals


estimate, routed = load(sys.argv[1]), load(sys.argv[2])
pins = sorted(set(estimate) & set(routed))
if len(pins) != len(estimate) or len(pins) != len(routed):
    sys.exit(f"the lists differ: {len(estimate)} and {len(routed)} registers, {len(pins)} in both")

for label, arrivals in (("estimate", estimate), ("routed", routed)):
    values = [arrivals[pin] for pin in pins]
    print(f"{label}: {len(values)} registers, mean {statistics.mean(values):.1f} ps, skew {max(values) - min(values):.1f} ps")

differences = [routed[pin] - estimate[pin] for pin in pins]
print(f"routed - estimate: mean {statistics.mean(differences):.1f} ps, "
      f"standard deviation {statistics.pstdev(differences):.1f} ps, "
      f"{min(differences):.1f} to {max(differences):.1f} ps")
correlation = statistics.correlation([estimate[pin] for pin in pins], [routed[pin] for pin in pins])
print(f"correlation {correlation:.3f}")
