#!/usr/bin/env python3
"""Power of a level by kind of cell, from a sign-off run's power check.

Reads the run's report (power figures), its power by instance and the
workload's activity, and the level's netlist for the clock tree. Each
instance falls in one class:

  SRAM models     the SRAM macros' own Liberty power
  SRAM estimates  what the run adds to each SRAM (the specification's
                  full-rate estimates); no design change moves it
  blocks          hardened blocks (the engines in the top), whose power the
                  run adds as the configuration gives it
  flops           flip-flops and latches
  gates           clock gates (ICG cells)
  clock tree      buffers and inverters that the clock passes through
  other logic     everything else

Leakage is inside these figures and is given once more on its own. The
share of flops behind a gate, and each gate's open share (its output's
transitions over those of the clock at its input) come from the activity
that the power check used. Every figure rests on the SRAM models and
estimates, so every figure is an estimate.
"""
import argparse
import collections
import json
import re
import sys

parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("--run", required=True, help="folder of a sign-off run that held the power check")
parser.add_argument("--netlist", required=True, help="the level's netlist that the run judged")
parser.add_argument("--clock", default="clk", help="the clock port")
parser.add_argument("--json", help="also write the figures to this file")
args = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# FIGURES OF THE RUN
try:
    report = json.load(open(f"{args.run}/report.json"))
except (OSError, ValueError) as error:
    fail(f"no readable report in {args.run}: {error}")
figures = report.get("figures", {})
for key in ("power_mw", "macro_power_mw", "leakage_power_mw"):
    if key not in figures:
        fail(f"{args.run}/report.json has no figure {key}")

# POWER BY INSTANCE
rows = {}
try:
    with open(f"{args.run}/power/instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in instances.tsv: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"instances.tsv line {number} has {len(fields)} fields")
            rows[fields[0]] = (fields[1], float(fields[4]), float(fields[5]))
except OSError as error:
    fail(f"no power by instance: {error}")

# ACTIVITY
# Lines set ::so::activity(PIN) to {transitions_per_second duty}.
activity = {}
try:
    with open(f"{args.run}/activity/activity.tcl") as source:
        for line in source:
            found = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
            if found:
                activity[found.group(1).replace("\\", "")] = float(found.group(2))
except OSError as error:
    fail(f"no activity: {error}")
if args.clock not in activity:
    fail(f"the activity has no figure for the clock {args.clock}")

# NETLIST
# Each instance's cell and its pin connections; the drivers of the nets that
# the clock tree is traced through.
text = open(args.netlist).read()
instances = {}
for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
    if cell in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
    instances[name.lstrip("\\")] = (cell, {pin: net.strip().lstrip("\\").strip() for pin, net in pins.items()})
if not instances:
    fail(f"no instances read from {args.netlist}")


def is_buffer(cell):
    return re.match(r"(BUF|INV|HB)", cell) is not None


def is_gate(cell):
    return cell.startswith("ICG")


def is_flop(cell):
    return re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell) is not None


drivers = {}
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if is_buffer(cell) and pin == "Y" or is_gate(cell) and pin == "GCLK":
            drivers[net] = name

# Clock tree: buffers and gates reached from the clock port through the
# inputs of buffers and the clock inputs of gates.
readers = collections.defaultdict(list)
for name, (cell, pins) in instances.items():
    if is_buffer(cell) and "A" in pins:
        readers[pins["A"]].append(name)
    elif is_gate(cell) and "CLK" in pins:
        readers[pins["CLK"]].append(name)
tree = set()
queue = [args.clock]
seen = set()
while queue:
    net = queue.pop()
    if net in seen:
        continue
    seen.add(net)
    for name in readers.get(net, []):
        tree.add(name)
        cell, pins = instances[name]
        queue.append(pins["GCLK"] if is_gate(cell) else pins["Y"])

# CLASSES
classes = collections.OrderedDict((key, [0.0, 0]) for key in
                                  ("SRAM models", "blocks", "flops", "gates", "clock tree", "other logic"))
leakage = 0.0
macro_cells = 0.0
for name, (cell, leak, total) in rows.items():
    leakage += leak
    if cell.startswith("fakeram"):
        key = "SRAM models"
        macro_cells += total
    elif name in instances and instances[name][0] == cell and cell.startswith("csu_"):
        key = "blocks"
        macro_cells += total
    elif is_flop(cell):
        key = "flops"
    elif is_gate(cell):
        key = "gates"
    elif name in tree:
        key = "clock tree"
    else:
        key = "other logic"
    classes[key][0] += total * 1e3
    classes[key][1] += 1
estimates = figures["macro_power_mw"] - macro_cells * 1e3
total = sum(value for value, _ in classes.values()) + estimates
if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
    fail(f"the classes add up to {total:.2f} mW, the run's power is {figures['power_mw']:.2f} mW")

# FLOPS BEHIND GATES
# A flop's clock is traced back through buffers to the first gate, if any.
clock_rate = activity[args.clock]
gated_flops = collections.Counter()
gate_units = collections.defaultdict(collections.Counter)
flops = 0
for name, (cell, pins) in instances.items():
    if not is_flop(cell) or "CLK" not in pins:
        continue
    flops += 1
    net = pins["CLK"]
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            break
        driver_cell, driver_pins = instances[driver]
        if is_gate(driver_cell):
            gated_flops[driver] += 1
            gate_units[driver][re.split(r"[./]", name)[0]] += 1
            break
        net = driver_pins.get("A")
behind = sum(gated_flops.values())
duty_weighted = 0.0
gates = []
for gate, count in sorted(gated_flops.items()):
    rate = activity.get(f"{gate}.GCLK", activity.get(f"{gate}/GCLK"))
    if rate is None:
        fail(f"the activity has no figure for the output of gate {gate}")
    share = rate / clock_rate
    duty_weighted += share * count
    gates.append((gate, count, share))

result = {
    "power_mw": figures["power_mw"],
    "classes_mw": {key: round(value, 3) for key, (value, _) in classes.items()},
    "added_to_macros_mw": round(estimates, 3),
    "leakage_mw": round(leakage * 1e3, 3),
    "flops": flops,
    "flops_behind_gates": behind,
    "gates_with_flops": len(gates),
    "mean_open_share": round(duty_weighted / behind, 4) if behind else None,
}

print(f"power of {report.get('name', args.run)}: {figures['power_mw']:.2f} mW "
      f"(figures from {args.run}; estimates, resting on the SRAM models and estimates)")
print(f"{'class':<16}{'mW':>9}{'instances':>11}")
for key, (value, count) in classes.items():
    print(f"{key:<16}{value:9.2f}{count:11d}")
# The run adds to each macro what the configuration gives: the SRAM
# estimates in an engine, each engine's own figure in the top.
added = "engines as given" if classes["blocks"][1] else "SRAM estimates"
print(f"{added:<16}{estimates:9.2f}")
print(f"{'leakage (in the above)':<26}{leakage * 1e3:.2f}")
print(f"flops behind a gate: {behind} of {flops} ({100.0 * behind / flops:.1f}%), "
      f"behind {len(gates)} gates" + (f", open {100.0 * duty_weighted / behind:.1f}% of the cycles on average "
                                      f"(weighted by flops)" if behind else ""))
# Gates by the unit that most of their flops belong to, those written in the
# RTL apart from those that synthesis inferred
by_unit = collections.defaultdict(lambda: [0, 0, 0.0])
for gate, count, share in gates:
    unit = gate_units[gate].most_common(1)[0][0]
    kind = "inferred" if gate.startswith("clockgate") else gate
    entry = by_unit[f"{unit}, {kind}"]
    entry[0] += 1
    entry[1] += count
    entry[2] += share * count
for unit in sorted(by_unit):
    gate_count, flop_count, weighted = by_unit[unit]
    print(f"  {unit:<44}{gate_count:4d} gates {flop_count:6d} flops, open {100.0 * weighted / flop_count:5.1f}%")
# Gates that clock no flop (the SRAM gates), with their open share
for name, (cell, pins) in sorted(instances.items()):
    if not is_gate(cell) or name in gated_flops:
        continue
    rate = activity.get(f"{name}.GCLK")
    if rate is None:
        fail(f"the activity has no figure for the output of gate {name}")
    print(f"  {name:<44}no flops, open {100.0 * rate / clock_rate:5.1f}%")
    result.setdefault("gates_without_flops", {})[name] = round(rate / clock_rate, 4)
if args.json:
    result["gates"] = [{"gate": gate, "flops": count, "open_share": round(share, 4)} for gate, count, share in gates]
    with open(args.json, "w") as out:
        json.dump(result, out, indent=2)
        out.write("\n")
print("POWER BREAKDOWN PASS")
