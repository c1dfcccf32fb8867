#!/usr/bin/env python3
"""Sign-off power of a layout by kind, unit and cell role, and its registers
that are clocked on every cycle.

usage: power_breakdown.py REPORT_JSON INSTANCES_TSV NETLIST ACTIVITY LIBERTY... > breakdown.rst
"""

import json
import os
import re
import sys
from collections import defaultdict

report_path, instances_path, netlist_path, activity_path = sys.argv[1:5]
liberty_paths = sys.argv[5:]

CLOCK_PORTS = ["core_clk", "lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk"]
REPAIR_PREFIXES = ("rebuffer", "fanout", "load_slew", "split", "wire", "max_length", "input", "output", "buffer")


# pin directions from the cell libraries
def read_outputs(paths):
    outputs = defaultdict(set)
    cell = None
    pin = None
    for path in paths:
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(re.sub(r"\[.*", "", pin))
    return outputs


outputs = read_outputs(liberty_paths)

# instances of the netlist with their pin connections
text = open(netlist_path).read()
text = text[text.index(");", text.index("module ")) + 2:]
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")

cells = {}
pins = {}
net_driver = {}
net_loads = defaultdict(list)
for found in instance_pattern.finditer(text):
    cell, name, body = found.group(1), found.group(2), found.group(3)
    if cell in ("wire", "input", "output", "assign", "inout", "module", "endmodule"):
        continue
    name = name.lstrip("\\").strip()
    cells[name] = cell
    connections = {}
    for pin, net in pin_pattern.findall(body):
        net = net.lstrip("\\").strip()
        connections[pin] = net
        base = re.sub(r"\[.*", "", pin)
        if base in outputs.get(cell, ()) or (cell.startswith("RM_") and "DOUT" in pin):
            net_driver[net] = (name, pin)
        else:
            net_loads[net].append((name, pin))
    pins[name] = connections


def is_register(cell):
    return re.match(r"sg13g2_(s?dfr|dfr|sdf|dlh|dll|dfh)", cell) is not None


def is_gate(cell):
    return "lgcp" in cell


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)_", cell) is not None


# the clock networks, traced from the clock ports through buffers and gates
clock_of_net = {}
gates_of_net = {}
clock_buffers = set()
pending = [(port, port, ()) for port in CLOCK_PORTS]
while pending:
    net, clock, gates = pending.pop()
    if net in clock_of_net:
        continue
    clock_of_net[net] = clock
    gates_of_net[net] = gates
    for name, pin in net_loads.get(net, []):
        cell = cells[name]
        if is_gate(cell) and pin == "CLK":
            pending.append((pins[name]["GCLK"], clock, gates + (name,)))
        elif is_buffer(cell) and pin == "A":
            clock_buffers.add(name)
            output = "X" if "X" in pins[name] else "Y"
            pending.append((pins[name][output], clock, gates))

# power per instance, from sign-off
power = {}
for line in open(instances_path).read().splitlines()[1:]:
    name, cell, internal, switching, leakage, total = line.split("\t")
    power[name] = (cell, float(internal), float(switching), float(leakage), float(total))


def unit_of(name):
    first = name.split(".")[0]
    if first.startswith("u_") or first.startswith("g_lane"):
        return re.sub(r"g_lane\[\d+\]", "g_lane[*]", first)
    return None


# cells without a unit in their name (clock buffers, repair buffers and
# logic that synthesis flattened) take the unit of most of the registers
# and macros they drive, a step further when they drive logic alone
def sink_units(name, depth):
    counts = defaultdict(int)
    cell = cells[name]
    for pin, net in pins[name].items():
        if re.sub(r"\[.*", "", pin) not in outputs.get(cell, ()):
            continue
        for load, _ in net_loads.get(net, []):
            unit = unit_of(load)
            if unit:
                counts[unit] += 1
            elif depth > 0:
                for key, value in sink_units(load, depth - 1).items():
                    counts[key] += value
    return counts


units = {}
for name in cells:
    unit = unit_of(name)
    if unit is None and name.startswith("spare_"):
        unit = "spare groups"
    if unit is None:
        counts = sink_units(name, 3)
        unit = max(counts, key=counts.get) if counts else "top level"
    units[name] = unit

# a clock buffer's unit follows its sinks, however deep the tree below it
for name in sorted(clock_buffers):
    counts = defaultdict(int)
    stack = [name]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        output = "X" if "X" in pins[current] else ("Y" if "Y" in pins[current] else "GCLK")
        for load, _ in net_loads.get(pins[current].get(output, ""), []):
            if load in clock_buffers or is_gate(cells[load]):
                stack.append(load)
            elif unit_of(load):
                counts[unit_of(load)] += 1
    units[name] = max(counts, key=counts.get) if counts else "clock tree"
for name in cells:
    if name.startswith("spare_"):
        units[name] = "spare groups"


def role_of(name):
    cell = cells[name]
    if cell.startswith("RM_"):
        return "macros"
    if name.startswith("spare_"):
        return "spare cells"
    if is_gate(cell):
        return "clock gates"
    if name in clock_buffers:
        return "clock buffers"
    if is_register(cell):
        clock_net = pins[name].get("CLK", "")
        if gates_of_net.get(clock_net):
            return "gated registers"
        return "registers clocked every cycle"
    if name.startswith("hold") or "dlygate" in cell:
        return "hold buffers"
    if is_buffer(cell) and name.startswith(REPAIR_PREFIXES):
        return "repair buffers"
    if "tie" in cell:
        return "tie cells"
    if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        return "fill and antenna cells"
    return "logic"


roles = {name: role_of(name) for name in cells}

# figures
report = json.load(open(report_path))
figures = report["figures"]
total_mw = figures["power_mw"]


def mw(value):
    return f"{value * 1000:.3f}"


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print("-" * len(title))
    print()
    print(rule)
    print("  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    print(rule)
    print()


run = os.environ.get("RUN_NAME", "")
print(f".. Generated from the sign-off of {report['name']} by scripts/power_breakdown.py (make power-breakdown). Do not edit.")
print()
print("Power breakdown of " + report["name"])
print("=" * len("Power breakdown of " + report["name"]))
print()
print(f"These figures come from the sign-off of {report['name']}" + (f", run {run}" if run else "") +
      ", at its power corner on the testbench workload, with the final netlist and its parasitics.")
print()

kinds = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"), ("combinational", "combinational_power_mw"),
         ("macro", "macro_power_mw"), ("pad", "pad_power_mw"), ("internal", "internal_power_mw"),
         ("switching", "switching_power_mw"), ("leakage", "leakage_power_mw"), ("total", "power_mw")]
table("By kind", ["Kind", "mW", "Share"],
      [[kind, f"{figures[key]:.3f}", f"{100 * figures[key] / total_mw:.1f}%"] for kind, key in kinds])

sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
for name, (cell, internal, switching, leakage, total) in power.items():
    if name not in roles:
        continue
    entry = sums[roles[name]]
    entry[0] += 1
    entry[1] += internal
    entry[2] += switching
    entry[3] += leakage
    entry[4] += total
missing = [name for name in power if name not in roles]
order = ["clock buffers", "clock gates", "gated registers", "registers clocked every cycle", "hold buffers",
         "repair buffers", "macros", "logic", "tie cells", "spare cells", "fill and antenna cells"]
rows = [[role, sums[role][0], mw(sums[role][1]), mw(sums[role][2]), mw(sums[role][3]), mw(sums[role][4])]
        for role in order if role in sums]
total_sum = sum(entry[4] for entry in sums.values())
rows.append(["all", sum(entry[0] for entry in sums.values()), mw(sum(e[1] for e in sums.values())),
             mw(sum(e[2] for e in sums.values())), mw(sum(e[3] for e in sums.values())), mw(total_sum)])
table("By cell role", ["Role", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW"], rows)
if missing:
    print(f"{len(missing)} instances of the power report are not in the netlist.")
    print()

unit_sums = defaultdict(lambda: defaultdict(float))
for name, (cell, internal, switching, leakage, total) in power.items():
    if name in roles:
        unit_sums[units[name]][roles[name]] += total
        unit_sums[units[name]]["all"] += total
columns = ["clock buffers", "clock gates", "gated registers", "registers clocked every cycle", "macros", "logic"]
rows = []
for unit in sorted(unit_sums, key=lambda key: -unit_sums[key]["all"]):
    other = unit_sums[unit]["all"] - sum(unit_sums[unit][column] for column in columns)
    rows.append([unit] + [mw(unit_sums[unit][column]) for column in columns] + [mw(other), mw(unit_sums[unit]["all"])])
table("By unit (mW)", ["Unit", "Clock buffers", "Clock gates", "Gated registers", "Every-cycle registers", "Macros",
                       "Logic", "Other", "Total"], rows)
print("Lane units are summed over the four lanes. A cell without a unit in its name takes the unit of most of")
print("the registers and macros that it drives, through up to three levels of logic, and a clock buffer the")
print("unit of most of its sinks.")
print()

# every-cycle registers by unit and register, with their data activity
activity = {}
for line in open(activity_path):
    found = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
    if found:
        activity[found.group(1).replace("\\", "")] = float(found.group(2))
clock_rate = activity.get("core_clk", 0.0)

registers = defaultdict(lambda: [0, 0.0, 0.0, "", ""])
for name, role in roles.items():
    if role != "registers clocked every cycle":
        continue
    base = re.sub(r"\$.*", "", name)
    base = re.sub(r"\[\d+\]$", "", base)
    base = re.sub(r"\[\d+\]", "[*]", base) if base.startswith("g_lane") else base
    entry = registers[base]
    entry[0] += 1
    entry[1] += power.get(name, ("", 0, 0, 0, 0))[4]
    entry[2] += activity.get(name + ".Q", activity.get(name + "/Q", 0.0))
    entry[3] = clock_of_net.get(pins[name].get("CLK", ""), "?")
    kind = re.search(r"\$_(\w+?)_", name)
    entry[4] = kind.group(1) if kind else "-"

by_unit = defaultdict(list)
for base, entry in registers.items():
    by_unit[unit_of(base) or "top level"].append((base, entry))
print("Registers clocked on every cycle")
print("--------------------------------")
print()
print("Each row is one register of the RTL (its bits summed). Q toggles is the data output's toggle rate per")
print("clock cycle of its own clock, averaged over the bits. Kind is the synthesized register kind: DFF loads")
print("on every cycle, DFFE has an enable that synthesis built as a feedback multiplexer.")
print()
for unit in sorted(by_unit, key=lambda key: -sum(entry[1] for _, entry in by_unit[key])):
    entries = sorted(by_unit[unit], key=lambda item: -item[1][1])
    bits = sum(entry[0] for _, entry in entries)
    total = sum(entry[1] for _, entry in entries)
    rows = []
    for base, entry in entries:
        rate = clock_rate if entry[3] == "core_clk" else activity.get(entry[3], clock_rate)
        toggles = entry[2] / entry[0] / (rate / 2) if rate else 0.0
        clock = "laneN_clk" if base.startswith("g_lane") and entry[3].startswith("lane") else entry[3]
        rows.append([base, clock, entry[4], entry[0], mw(entry[1]), f"{toggles:.3f}"])
    table(f"{unit}: {bits} bits, {total * 1000:.3f} mW", ["Register", "Clock", "Kind", "Bits", "mW", "Q toggles"],
          rows)
