#!/usr/bin/env python3
# Power tables of the low-power revision

import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
import textwrap

FIGURES = (
    ("power_mw", "total"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock group"),
    ("sequential_power_mw", "sequential group"),
    ("combinational_power_mw", "combinational group"),
    ("macro_power_mw", "macro group"),
)
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_ROOTS = ("core_clk", "rpt_clk")
GATE_CELL = "sg13g2_slgcp_1"
INFERRED_GATE = "clockgate$"
TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")
MACRO_CELL = re.compile(r"^RM_IHPSG13_")
PHYSICAL_CELL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
MACRO_CLOCK_PINS = ("A_CLK", "B_CLK")
OUTPUT_PINS = {"X", "Y", "GCLK"}

# Units by name prefix, first match wins
UNITS = (
    (r"^u_pool", "pool"),
    (r"^u_free", "free list"),
    (r"^(u_fifo|u_report_fifo)", "report FIFO"),
    (r"^u_report_mux", "report multiplexer"),
    (r"^u_crossbar", "crossbar"),
    (r"^u_config", "configuration"),
    (r"^u_ingress0", "ingress 0"),
    (r"^u_ingress1", "ingress 1"),
    (r"^u_sweep", "sweep"),
)
BANK = re.compile(r"^gen_bank\[(\d+)\]\.")

# Bins of the enable rate, each holding its lower bound
RATE_BINS = (("under 5%", 0.0, 0.05), ("5% to 25%", 0.05, 0.25), ("25% to 75%", 0.25, 0.75),
             ("over 75%", 0.75, math.inf))

# Columns of the closures file and the rows of its table
CLOSURE_HEADER = ["closure", "def", "typed_from", "power_mw", "clock_power_mw", "sequential_power_mw",
                  "combinational_power_mw", "gate_cells", "gate_mw", "below_gate_cells", "below_gate_mw",
                  "free_clock_cells", "free_clock_mw"]
CLOSURE_GROUPS = (("power_mw", "total"), ("clock_power_mw", "clock group"),
                  ("sequential_power_mw", "sequential group"), ("combinational_power_mw", "combinational group"))
CLOSURE_KINDS = (("gate", "clock gates", "clock gates, cells and power"),
                 ("below_gate", "clock buffers and inverters below a gate",
                  "buffers and inverters below a gate, cells, power"),
                 ("free_clock", "clock buffers and inverters on the free clock",
                  "buffers and inverters on the free clock, same"))

SUM_TOLERANCE = 0.001
ACTIVITY_LINE = re.compile(r'^set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}$')
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.]|\S")


def fail(message):
    print(f"power_table: ERROR {message}", file=sys.stderr)
    sys.exit(1)


def note(message):
    print(f"power_table: {message}", file=sys.stderr)


def open_input(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


# Read sign-off's figures
def read_report(folder):
    path = open_input(os.path.join(folder, "report.json"))
    try:
        with open(path) as handle:
            report = json.load(handle)
    except ValueError as error:
        fail(f"unparsed {path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not figures:
        fail(f"no figures in {path}")
    for key, _ in FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"no figure {key} in {path}")
    layout = [(name, digest) for name, digest in report.get("inputs", {}).items() if name.endswith("final.def")]
    if len(layout) != 1:
        fail(f"{len(layout)} routed layouts among the inputs of {path}, one expected")
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        fail(f"the power check in {path} has the status {power.get('status')}")
    goals = report.get("checks", {}).get("goals", {})
    bars = [(item.get("name"), item.get("text", "?"), item.get("status", "?")) for item in goals.get("items", [])
            if item.get("name") in dict(FIGURES)]
    return {"name": report.get("name", "?"), "verdict": report.get("verdict", "?"), "figures": figures,
            "layout": layout[0][0], "digest": layout[0][1], "def": layout[0][1][:8],
            "goals": goals.get("status", "not run"), "bars": bars,
            "power_text": [item["text"] for item in power.get("items", []) if item.get("name") == "total"]}


# Read the power of every leaf instance
def read_instances(folder):
    path = open_input(os.path.join(folder, "power", "instances.tsv"))
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            fail(f"unparsed header of {path}: {' '.join(header)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or fields[0] in instances:
                    raise ValueError
                instances[fields[0]] = (fields[1], *(float(field) for field in fields[2:]))
            except ValueError:
                fail(f"unparsed line {number} of {path}: {line.rstrip()}")
    if not instances:
        fail(f"no instance in {path}")
    return instances


# Read the toggle rates, with the loader block that sign-off appends
def read_activity(folder):
    path = open_input(os.path.join(folder, "activity", "activity.tcl"))
    activity = {}
    loader = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            match = ACTIVITY_LINE.match(text)
            if match and not loader:
                try:
                    rate, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    fail(f"unparsed line {number} of {path}: {text}")
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
            elif loader or text.startswith("foreach {objects setter}"):
                loader.append(text)
            elif text.strip() and not text.lstrip().startswith("#"):
                fail(f"unparsed line {number} of {path}: {text}")
    if loader and sum(line.count("{") - line.count("}") for line in loader) != 0:
        fail(f"unbalanced loader block at the end of {path}")
    if not activity:
        fail(f"no activity line in {path}")
    return activity


# Parse the routed netlist into cells and pin connections
def read_netlist(path):
    open_input(path)
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    cells = {}
    pins = {}
    inputs = set()
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        read_statement(statement, cells, pins, inputs, path)
        statement = []
    if statement != ["endmodule"]:
        fail(f"unparsed end of {path}: {' '.join(statement[:8])}")
    if not cells:
        fail(f"no instance in {path}")
    return cells, pins, inputs


def read_statement(statement, cells, pins, inputs, path):
    head = statement[0] if statement else ""
    if head == "module":
        return
    if head in ("input", "output", "inout", "wire"):
        names = [token for token in statement[1:] if token not in ("[", "]", ":", ",") and not token.isdigit()]
        if head == "input":
            inputs.update(names)
        return
    if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
        fail(f"unparsed statement in {path}: {' '.join(statement[:8])}")
    cell, name = statement[0], statement[1].lstrip("\\")
    connections = {}
    position = 3
    end = len(statement) - 1
    try:
        while position < end:
            if statement[position] == "," and position > 3:
                position += 1
            if statement[position] != "." or statement[position + 2] != "(":
                raise IndexError
            pin = statement[position + 1]
            depth = 1
            stop = position + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(statement[stop], 0)
                stop += 1
            connections[pin] = net_name(statement[position + 3:stop - 1], name, path)
            position = stop
    except IndexError:
        fail(f"unparsed connection of {name} in {path}: {' '.join(statement[position:position + 6])}")
    cells[name] = cell
    pins[name] = connections


def net_name(tokens, instance, path):
    if not tokens:
        return None
    if tokens[0] == "{":
        return tuple(tokens)
    name = tokens[0].lstrip("\\")
    if len(tokens) == 1:
        return name
    if len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
        return f"{name}[{tokens[2]}]"
    fail(f"unparsed net of {instance} in {path}: {' '.join(tokens)}")


# Trace both clocks through buffers, inverters and gates
def trace_clocks(cells, pins, inputs, path):
    loads = {}
    for instance, connections in pins.items():
        for pin, net in connections.items():
            if isinstance(net, str) and pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((instance, pin))
    tree = {}
    gates = {}
    flops = {}
    macro_pins = 0
    diodes = 0
    other = []
    for root in CLOCK_ROOTS:
        if root not in inputs:
            fail(f"no input {root} in {path}")
        pending = [(root, None)]
        seen = set()
        while pending:
            net, gate = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                cell = cells[instance]
                if TREE_CELL.match(cell) and pin == "A":
                    tree[instance] = gate
                    output = pins[instance].get("X" if "_buf_" in cell else "Y")
                    if output:
                        pending.append((output, gate))
                elif cell == GATE_CELL and pin == "CLK":
                    gates[instance] = {"parent": gate, "flops": 0}
                    pending.append((pins[instance]["GCLK"], instance))
                elif MACRO_CELL.match(cell) and pin in MACRO_CLOCK_PINS:
                    macro_pins += 1
                elif pin == "CLK":
                    flops[instance] = (root, gate)
                elif PHYSICAL_CELL.match(cell):
                    diodes += 1
                else:
                    other.append(f"{instance}/{pin} ({cell})")
    for instance, (_, gate) in flops.items():
        if gate:
            gates[gate]["flops"] += 1
    unreached = []
    for instance, cell in cells.items():
        if cell == GATE_CELL:
            if instance not in gates:
                unreached.append(instance)
        elif "CLK" in pins[instance] and not MACRO_CELL.match(cell) and instance not in flops:
            unreached.append(instance)
    if other:
        fail(f"{len(other)} loads of the clock nets in {path} are no buffer, inverter, gate, flop or macro clock pin, "
             f"{other[0]} first")
    if unreached:
        fail(f"{len(unreached)} clock pins in {path} are not reached from {' or '.join(CLOCK_ROOTS)}, "
             f"{unreached[0]} first")
    if not flops:
        fail(f"no flop on the clock tree of {path}")
    return {"tree": tree, "gates": gates, "flops": flops, "macro_pins": macro_pins, "diodes": diodes}


# Hash the routed layout beside the netlist
def check_layout(report, netlist):
    path = open_input(os.path.join(os.path.dirname(netlist), os.path.basename(report["layout"])))
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != report["digest"]:
        fail(f"{report['name']}: {path} is DEF {digest.hexdigest()[:8]}, sign-off read DEF {report['def']}, "
             f"so {netlist} is not the signed-off layout")
    note(f"{report['name']}: {path} is the signed-off DEF {report['def']}")


# Read one level and check that its files belong together
def read_level(folder, netlist):
    report = read_report(folder)
    note(f"{report['name']}: sign-off verdict {report['verdict']}, power check: {'; '.join(report['power_text'])}")
    check_layout(report, netlist)
    instances = read_instances(folder)
    note(f"{report['name']}: {len(instances)} instances from {folder}")
    activity = read_activity(folder)
    note(f"{report['name']}: {len(activity)} activity lines")
    cells, pins, inputs = read_netlist(netlist)
    note(f"{report['name']}: {len(cells)} netlist instances from {netlist}")
    level = {**report, "instances": instances, "activity": activity}

    # Compare the instance table with sign-off's figures and the netlist
    for column, key in ((1, "internal_power_mw"), (2, "switching_power_mw"), (4, "power_mw")):
        total = 1e3 * sum(row[column] for row in instances.values())
        figure = report["figures"][key]
        if abs(total - figure) > SUM_TOLERANCE * max(abs(figure), 1.0):
            fail(f"{report['name']}: the instances add to {total:.4f} mW of {key}, sign-off gives {figure:.4f}")
    missing = [name for name in cells if name not in instances]
    if missing:
        fail(f"{report['name']}: {len(missing)} netlist instances have no power row, {missing[0]} first")
    for name, cell in cells.items():
        if instances[name][0] != cell:
            fail(f"{report['name']}: {name} is {cell} in the netlist and {instances[name][0]} in the power table")
    extra = [name for name in instances if name not in cells]
    if any(not PHYSICAL_CELL.match(instances[name][0]) for name in extra):
        fail(f"{report['name']}: power rows for logic cells that the netlist lacks")
    note(f"{report['name']}: instance power matches sign-off, {len(extra)} physical cells outside the netlist")

    # Trace the clocks and rate every gate
    clocks = trace_clocks(cells, pins, inputs, netlist)
    level.update(clocks)
    named_tree = sum(1 for name in clocks["tree"] if name.startswith("clkbuf_"))
    note(f"{report['name']}: {len(clocks['tree'])} buffers and inverters on the clock nets "
         f"({named_tree} named clkbuf_), {len(clocks['gates'])} gates, {len(clocks['flops'])} flops, "
         f"{clocks['macro_pins']} macro clock pins, {clocks['diodes']} antenna diodes")
    if not clocks["gates"]:
        fail(f"{report['name']}: no clock gate on the clock tree")
    for gate, record in clocks["gates"].items():
        for pin in ("CLK", "GCLK"):
            if f"{gate}.{pin}" not in activity:
                fail(f"{report['name']}: no activity for {gate}.{pin}")
        clock = activity[f"{gate}.CLK"][0]
        if clock <= 0:
            fail(f"{report['name']}: {gate}.CLK never toggles, so its enable rate is undefined")
        record["rate"] = activity[f"{gate}.GCLK"][0] / clock
    astray = 0
    for flop, (_, gate) in clocks["flops"].items():
        if gate and f"{flop}.CLK" in activity:
            if abs(activity[f"{flop}.CLK"][0] - activity[f"{gate}.GCLK"][0]) > 1e-3 * activity[f"{gate}.CLK"][0]:
                astray += 1
    level["astray"] = astray
    note(f"{report['name']}: {astray} gated flops toggle other than their gate's GCLK")
    return level


# Read the revision's closures, with the figures typed for those whose reports are gone
def read_closures(path):
    open_input(path)
    with open(path, newline="") as handle:
        lines = list(csv.reader(handle))
    if not lines or lines[0] != CLOSURE_HEADER:
        fail(f"unparsed header of {path}")
    closures = []
    for number, fields in enumerate(lines[1:], 2):
        if len(fields) != len(CLOSURE_HEADER) or not fields[0] or not re.fullmatch(r"[0-9a-f]{8}", fields[1]):
            fail(f"unparsed line {number} of {path}: {','.join(fields)}")
        closure = {"label": fields[0], "def": fields[1], "typed_from": fields[2], "figures": None}
        if fields[2] or any(fields[3:]):
            if not fields[2]:
                fail(f"line {number} of {path} has typed figures but does not say where they were typed from")
            try:
                closure["figures"] = {key: int(value) if key.endswith("_cells") else float(value)
                                      for key, value in zip(CLOSURE_HEADER[3:], fields[3:])}
            except ValueError:
                fail(f"unparsed figure on line {number} of {path}: {','.join(fields)}")
        closures.append(closure)
    defs = [closure["def"] for closure in closures]
    if len(set(defs)) != len(defs):
        fail(f"a DEF is listed twice in {path}")
    return closures


def unit_of(level, name):
    cell = level["instances"][name][0]
    if MACRO_CELL.match(cell):
        return "SRAM macros"
    if name in level["tree"] or name in level["gates"]:
        return "clock tree"
    bank = BANK.match(name)
    if bank:
        return f"bank {bank.group(1)}"
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return "rest"


FLOP_KINDS = {(False, True): "flops gated in the revision only", (True, True): "flops gated at both levels",
              (False, False): "flops free at both levels", (True, False): "flops gated in the derivative only"}
KINDS = tuple(FLOP_KINDS.values()) + ("clock gates", "clock buffers and inverters on the free clock",
                                      "clock buffers and inverters below a gate", "a22oi cells", "other logic",
                                      "SRAM macros", "fill and antenna cells")


def kind_of(level, name, gated):
    cell = level["instances"][name][0]
    if MACRO_CELL.match(cell):
        return "SRAM macros"
    if name in level["gates"]:
        return "clock gates"
    if name in level["tree"]:
        return "clock buffers and inverters " + ("below a gate" if level["tree"][name] else "on the free clock")
    if name in level["flops"]:
        return FLOP_KINDS[(name in gated[0], name in gated[1])]
    if PHYSICAL_CELL.match(cell):
        return "fill and antenna cells"
    if cell.startswith("sg13g2_a22oi_"):
        return "a22oi cells"
    return "other logic"


def table(caption, head, rows, continued=()):
    heads = [head] + list(continued)
    widths = [max(len(row[column]) for row in heads + rows) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", "", "   " + rule]
    for row in heads:
        lines.append("   " + "  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + "  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    return lines + [""]


def compare(before, after, digits=3):
    difference = after - before
    change = f"{difference:+.{digits}f}"
    if float(change) == 0:
        change = f"{0:.{digits}f}"
    percent = f"{100 * difference / before:+.1f}" if before else "n/a"
    return [f"{before:.{digits}f}", f"{after:.{digits}f}", change, "0.0" if percent in ("+0.0", "-0.0") else percent]


def sums(level, classify):
    totals = {}
    for name, row in level["instances"].items():
        entry = totals.setdefault(classify(name), [0, 0.0])
        entry[0] += 1
        entry[1] += 1e3 * row[4]
    return totals


def gating(level):
    gates = level["gates"]
    flops = level["flops"]
    gated = sum(record["flops"] for record in gates.values())
    inferred = [record["flops"] for gate, record in gates.items() if gate.startswith(INFERRED_GATE)]
    design = [name for name in flops if not name.startswith("spare_")]
    design_gated = sum(1 for name in design if flops[name][1])
    weighted = sum(record["rate"] * record["flops"] for record in gates.values()) / gated if gated else 0.0
    return {"flops": len(flops), "gated": gated, "design": len(design), "design_gated": design_gated,
            "gates": len(gates), "empty": sum(1 for record in gates.values() if not record["flops"]),
            "nested": sum(1 for record in gates.values() if record["parent"]),
            "largest": max(record["flops"] for record in gates.values()),
            "inferred": len(inferred), "inferred_flops": sum(inferred), "inferred_largest": max(inferred, default=0),
            "weighted": weighted,
            "plain": sum(record["rate"] for record in gates.values()) / len(gates),
            "bins": [(sum(1 for record in gates.values() if low <= record["rate"] < high),
                      sum(record["flops"] for record in gates.values() if low <= record["rate"] < high))
                     for _, low, high in RATE_BINS]}


def main():
    parser = argparse.ArgumentParser(description="power of the derivative and its low-power revision at the workload")
    parser.add_argument("--derivative", nargs=2, required=True, metavar=("SIGNOFF", "NETLIST"),
                        help="sign-off folder of the derivative's power run and its routed netlist")
    parser.add_argument("--revision", nargs=2, required=True, metavar=("SIGNOFF", "NETLIST"),
                        help="sign-off folder of the revision's run and its routed netlist")
    parser.add_argument("--closures", required=True, metavar="CSV",
                        help="the revision's closures by DEF, with figures typed for the earlier ones")
    parser.add_argument("--rst", required=True, help="write the tables as reStructuredText here")
    arguments = parser.parse_args()
    closures = read_closures(arguments.closures)
    base = read_level(*arguments.derivative)
    low = read_level(*arguments.revision)
    names = (base["name"], low["name"])
    lines = [".. Generated by flow/power_table.py with --derivative " + " ".join(arguments.derivative)
             + " --revision " + " ".join(arguments.revision), ""]

    # Set sign-off's figures side by side
    rows = [[label] + compare(base["figures"][key], low["figures"][key]) for key, label in FIGURES]
    lines += table(f"Power at the workload, mW, from sign-off's power check ({names[0]} on DEF {base['def']}, "
                   f"{names[1]} on DEF {low['def']})",
                   ["figure", "derivative", "revision", "difference", "percent"], rows)

    # List the power bars of sign-off's goals check
    if not low["bars"]:
        fail(f"{low['name']}: the goals check ({low['goals']}) holds no bar on a power figure")
    rows = []
    for level in (base, low):
        for figure, result, status in level["bars"]:
            rows.append([level["name"], figure, result, status])
        if not level["bars"]:
            rows.append([level["name"], "none", f"goals check {level['goals']}", "n/a"])
    lines += table("Power bars in sign-off's goals check, mW",
                   ["level", "figure", "value and bar", "status"], rows)

    # Add up the instances by unit
    base_units = sums(base, lambda name: unit_of(base, name))
    low_units = sums(low, lambda name: unit_of(low, name))
    banks = sorted({unit for unit in list(base_units) + list(low_units) if unit.startswith("bank ")},
                   key=lambda unit: int(unit.split()[1]))
    order = banks + [unit for _, unit in UNITS] + ["clock tree", "SRAM macros", "rest"]
    rows = []
    for unit in order:
        if unit not in base_units and unit not in low_units:
            fail(f"no instance of the unit {unit} at either level")
        before = base_units.get(unit, [0, 0.0])
        after = low_units.get(unit, [0, 0.0])
        rows.append([unit, str(before[0]), str(after[0])] + compare(before[1], after[1]))
    total_before = sum(entry[1] for entry in base_units.values())
    total_after = sum(entry[1] for entry in low_units.values())
    rows.append(["all", str(len(base["instances"])), str(len(low["instances"]))] + compare(total_before, total_after))
    lines += table("Power by unit from the instance tables, mW (clock tree traced from the clock ports)",
                   ["unit", "cells, derivative", "cells, revision", "derivative", "revision", "difference",
                    "percent"], rows)

    # Add up the instances by kind, with the flops matched by name across the levels
    if set(base["flops"]) != set(low["flops"]):
        fail(f"the flops differ by name, {len(set(base['flops']) ^ set(low['flops']))} of them in one level only")
    gated = [{name for name, (_, gate) in level["flops"].items() if gate} for level in (base, low)]
    base_kinds = sums(base, lambda name: kind_of(base, name, gated))
    low_kinds = sums(low, lambda name: kind_of(low, name, gated))
    rows = []
    for kind in KINDS:
        if kind in base_kinds or kind in low_kinds:
            before = base_kinds.get(kind, [0, 0.0])
            after = low_kinds.get(kind, [0, 0.0])
            rows.append([kind, str(before[0]), str(after[0])] + compare(before[1], after[1])[:3])
    rows.append(["all", str(len(base["instances"])), str(len(low["instances"]))]
                + compare(total_before, total_after)[:3])
    lines += table("Power by kind of cell from the instance tables, mW",
                   ["kind", "cells, derivative", "cells, revision", "derivative", "revision", "difference"], rows)

    # Compare the pin toggles of the newly gated flops
    newly = sorted(gated[1] - gated[0])
    rows = []
    for pin in ("CLK", "D", "Q"):
        means = []
        for level in (base, low):
            missing = [name for name in newly if f"{name}.{pin}" not in level["activity"]]
            if missing:
                fail(f"{level['name']}: no activity for {missing[0]}.{pin}")
            means.append(sum(level["activity"][f"{name}.{pin}"][0] for name in newly) / len(newly) / 1e6)
        rows.append([pin] + compare(*means, digits=2))
    lines += table(f"Toggles of the {len(newly)} flops gated in the revision only, millions a second a flop",
                   ["pin", "derivative", "revision", "difference", "percent"], rows)

    # Count the flops behind gates and their enable rates
    figures = [gating(base), gating(low)]
    for level, figure in zip((base, low), figures):
        note(f"{level['name']}: {figure['gated']} of {figure['flops']} flops behind {figure['gates']} gates, "
             f"weighted enable rate {100 * figure['weighted']:.1f}%")
    rows = [
        ["flops on the clock tree"] + [f"{figure['flops']}" for figure in figures],
        ["flops behind a gate"] + [f"{figure['gated']} ({100 * figure['gated'] / figure['flops']:.1f}%)"
                                   for figure in figures],
        ["register bits, spare flops left out"] + [f"{figure['design_gated']} of {figure['design']} "
                                                   f"({100 * figure['design_gated'] / figure['design']:.1f}%)"
                                                   for figure in figures],
        ["clock gates"] + [f"{figure['gates']}" for figure in figures],
        ["inferred gates (clockgate$ names)"] + [f"{figure['inferred']}" for figure in figures],
        ["flops behind inferred gates"] + [f"{figure['inferred_flops']}" for figure in figures],
        ["flops an inferred gate, mean and largest"] + [
            f"{figure['inferred_flops'] / figure['inferred']:.1f}, {figure['inferred_largest']}"
            if figure["inferred"] else "n/a" for figure in figures],
        ["gates driving no flop"] + [f"{figure['empty']}" for figure in figures],
        ["gates behind another gate"] + [f"{figure['nested']}" for figure in figures],
        ["flops a gate, all gates, mean and largest"] + [
            f"{figure['gated'] / figure['gates']:.1f}, {figure['largest']}" for figure in figures],
        ["enable rate, weighted by flops"] + [f"{100 * figure['weighted']:.1f}%" for figure in figures],
        ["enable rate, mean over gates"] + [f"{100 * figure['plain']:.1f}%" for figure in figures],
        ["gated flops toggling other than GCLK"] + [f"{level['astray']}" for level in (base, low)],
    ]
    lines += table("Flops behind clock gates at the workload (rate: GCLK toggles over CLK toggles of each gate)",
                   ["figure", "derivative", "revision"], rows)
    rows = []
    for index, (label, _, _) in enumerate(RATE_BINS):
        row = [label]
        for figure in figures:
            gates, bits = figure["bins"][index]
            row += [str(gates), str(bits), f"{100 * bits / figure['gated']:.1f}" if figure["gated"] else "n/a"]
        rows.append(row)
    lines += table("Bits behind gates by their gate's enable rate at the workload",
                   ["gate open", "gates, derivative", "bits", "percent", "gates, revision", "bits", "percent"], rows)

    # Group the revision's gated registers by name and list the busy ones
    groups = {}
    for flop, (_, gate) in low["flops"].items():
        if gate:
            stem = re.sub(r"\[\d+\]", "", BANK.sub("gen_bank[*].", flop.split("$")[0]))
            entry = groups.setdefault(stem, [0, set(), 0.0])
            entry[0] += 1
            entry[1].add(gate)
            entry[2] += low["gates"][gate]["rate"]
    busy = sorted((entry[2] / entry[0], stem, entry[0], len(entry[1])) for stem, entry in groups.items()
                  if entry[2] / entry[0] >= RATE_BINS[1][1])
    if not busy:
        fail(f"{low['name']}: no gated register group opens on {100 * RATE_BINS[1][1]:.0f}% of cycles or more")
    rows = [[f"``{stem}``", str(bits), str(count), f"{100 * rate:.1f}%"]
            for rate, stem, bits, count in sorted(busy, key=lambda item: (-round(item[0], 3), item[1]))]
    lines += table(f"Gated register groups of the revision open on {100 * RATE_BINS[1][1]:.0f}% of cycles or more "
                   f"({sum(item[2] for item in busy)} bits, banks together)",
                   ["register group", "bits", "gates driving it", "enable rate"], rows)

    # Set the revision's closures side by side, the earlier ones as typed
    own = [closure for closure in closures if closure["def"] == low["def"]]
    if len(own) != 1:
        fail(f"the revision's DEF {low['def']} is not listed in {arguments.closures}")
    if own[0]["figures"] is not None:
        fail(f"{arguments.closures} has typed figures for DEF {low['def']}, whose reports are read here")
    blank = [closure["def"] for closure in closures if closure["figures"] is None and closure is not own[0]]
    if blank:
        fail(f"{arguments.closures} gives no figures for DEF {blank[0]}, whose reports are not read here")
    own[0]["figures"] = {key: low["figures"][key] for key, _ in CLOSURE_GROUPS}
    for key, kind, _ in CLOSURE_KINDS:
        if kind not in low_kinds:
            fail(f"{low['name']}: no {kind} in the instance table")
        own[0]["figures"][f"{key}_cells"], own[0]["figures"][f"{key}_mw"] = low_kinds[kind]
    rows = [[label] + [f"{closure['figures'][key]:.3f}" for closure in closures] for key, label in CLOSURE_GROUPS]
    for key, _, label in CLOSURE_KINDS:
        rows.append([label] + [f"{closure['figures'][key + '_cells']:,}, {closure['figures'][key + '_mw']:.3f}"
                               for closure in closures])
    lines += [f".. Generated by flow/power_table.py from {arguments.closures} and --revision "
              + " ".join(arguments.revision), ""]
    lines += table("Power of the revision's closures, mW",
                   ["figure"] + [closure["label"] for closure in closures], rows,
                   [["", *(f"DEF {closure['def']}" for closure in closures)],
                    ["", *("from reports" if closure is own[0] else "typed" for closure in closures)]])
    typed = [f"The {closure['label']} column is typed from {closure['typed_from']}." for closure in closures
             if closure is not own[0]]
    if typed:
        lines += textwrap.wrap(" ".join(typed), 76) + [""]
    note(f"{low['name']}: {len(closures)} closures, {len(typed)} of them typed in {arguments.closures}")

    text = "\n".join(lines)
    print(text)
    with open(arguments.rst, "w") as handle:
        handle.write(text)
    note(f"wrote {arguments.rst}")


if __name__ == "__main__":
    main()
