"""Pin activity of a netlist over a window, as SAIF, from two Verilator SAIF files that stop at its ends."""
import argparse
import re
import sys

FIELDS = ("T0", "T1", "TX", "TC")
NET_LINE = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)\)\s*$")


def net_key(saif_name):
    # Verilator escapes the brackets of a vector bit, not those of an escaped name.
    if "\\[" in saif_name:
        return ("bit", saif_name.replace("\\[", "[").replace("\\]", "]"))
    return ("name", saif_name)


def read_saif(path, scope):
    duration = None
    stack = []
    nets = {}
    with open(path) as saif:
        for line in saif:
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = int(re.search(r"\d+", text).group(0))
            elif text.startswith("(INSTANCE"):
                stack.append(text.split()[1])
            elif text == "(NET":
                stack.append("(NET")
            elif text == ")":
                if stack:
                    stack.pop()
            elif stack[:-1] == scope and stack[-1:] == ["(NET"]:
                match = NET_LINE.match(line)
                if not match:
                    sys.exit(f"{path}: net line not read: {text}")
                nets[net_key(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4, 5))
    if duration is None or not nets:
        sys.exit(f"{path}: no duration or no nets under {'/'.join(scope)}")
    return duration, nets


def reference_key(text):
    text = text.strip()
    if text.startswith("\\"):
        return ("name", text[1:].strip())
    if "[" in text:
        return ("bit", text.replace(" ", ""))
    return ("name", text)


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, flags=re.M):
        aliases[reference_key(left)] = reference_key(right)
    cells = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((\s*\..*?)\);", flags=re.M | re.S)
    for master, name, body in pattern.findall(text):
        pins = re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", body)
        cells.append((master, name.strip().lstrip("\\"), pins))
    ports = re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, flags=re.M)
    return cells, aliases, ports


def saif_name(key):
    kind, name = key
    return name.replace("[", "\\[").replace("]", "\\]") if kind == "bit" else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("earlier")
    parser.add_argument("later")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--scope", default="teq_power_window/bench/dut")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ps", type=int, required=True)
    args = parser.parse_args()
    scope = args.scope.split("/")

    # WINDOW
    start, before = read_saif(args.earlier, scope)
    end, after = read_saif(args.later, scope)
    if set(before) != set(after):
        sys.exit("the two runs traced different nets")
    duration = end - start
    if duration <= 0:
        sys.exit("the later run does not end after the earlier one")
    activity = {key: tuple(b - a for a, b in zip(before[key], after[key])) for key in after}
    if any(value < 0 for values in activity.values() for value in values):
        sys.exit("a count falls between the two runs")

    # The trace of the testbench's clk misses its falling edges, so the clk
    # net gets the ideal clock of the window: two toggles a cycle, high half
    # the time. Gated and buffered clocks are traced as they switch.
    clock = ("name", args.clock)
    if clock not in activity:
        sys.exit(f"no net {args.clock} in the trace")
    traced_clock = activity[clock][3]
    cycles = duration // args.period_ps
    activity[clock] = (duration - duration // 2, duration // 2, 0, 2 * cycles)

    # PINS
    cells, aliases, ports = read_netlist(args.netlist)
    if not cells:
        sys.exit("no cells in the netlist")

    def lookup(key):
        seen = set()
        while key not in activity and key in aliases and key not in seen:
            seen.add(key)
            key = aliases[key]
        return activity.get(key)

    annotated = 0
    missing = 0
    lines = []
    for master, name, pins in cells:
        if master.startswith(("fakeram", "TAPCELL", "FILLER", "DECAP")):
            continue
        entries = []
        for pin, reference in pins:
            reference = reference.strip()
            if not reference or reference.startswith("{"):
                continue
            if reference in ("1'b0", "1'b1"):
                values = (0, duration, 0, 0) if reference == "1'b1" else (duration, 0, 0, 0)
            else:
                values = lookup(reference_key(reference))
            if values is None:
                missing += 1
                continue
            entries.append(f"   ({pin} (T0 {values[0]}) (T1 {values[1]}) (TX {values[2]}) (TC {values[3]}))")
            annotated += 1
        if entries:
            lines.append(f"  (INSTANCE {name}\n   (NET\n" + "\n".join(entries) + "\n   )\n  )")

    port_lines = []
    for high, low, port in ports:
        bits = [("name", port)] if high == "" else \
            [("bit", f"{port}[{bit}]") for bit in range(int(low), int(high) + 1)]
        for key in bits:
            values = lookup(key)
            if values is not None:
                port_lines.append(f"   ({saif_name(key)} (T0 {values[0]}) (T1 {values[1]}) (TX {values[2]}) (TC {values[3]}))")

    with open(args.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1ps)\n')
        out.write(f"(DURATION {duration})\n(INSTANCE {scope[-1]}\n  (NET\n" + "\n".join(port_lines) + "\n  )\n")
        out.write("\n".join(lines) + "\n)\n)\n")

    busy = activity.get(("name", "eq_valid"), (0, 0, 0, 0))[1] / duration
    print(f"window {cycles} clk cycles, {annotated} pins written, {missing} pins on untraced nets, "
          f"eq_valid high {100.0 * busy:.1f}% of the window, clk traced with {traced_clock} toggles and set to {2 * cycles}")


if __name__ == "__main__":
    main()
