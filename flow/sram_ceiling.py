#!/usr/bin/env python3
# SRAM read ceiling table

import argparse
import os
import re
import statistics
import sys

CORNERS = (("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m55C"))
KINDS = (
    ("bank", r"^gen_bank\[\d+\]\.u_mem_(hi|lo)\.u_macro$"),
    ("pool", r"^u_pool_mem_(hi|lo)\.u_macro$"),
    ("free list", r"^u_free_mem\.u_macro$"),
    ("report FIFO", r"^u_fifo_mem_(hi|lo)\.u_macro$"),
)
MASTER_NAMES = {
    "RM_IHPSG13_2P_512x32_c2_bm_bist": "bank and pool, 512x32 two-port",
    "RM_IHPSG13_1P_512x16_c2_bm_bist": "free list, 512x16 single-port",
    "RM_IHPSG13_2P_256x32_c2_bm_bist": "report FIFO, 256x32 two-port",
}

# The constraints derate late cell delays by 5%, so the timer's access time is the table's times 1.05.
LATE_DERATE = 1.05
TABLE_TOLERANCE = 0.005
SUM_TOLERANCE = 0.0005


def fail(message):
    print(f"sram_ceiling: {message}", file=sys.stderr)
    sys.exit(1)


# Read the records of the timing run
READ_FIELDS = ("instance", "master", "clock", "pin", "endpoint", "edge", "clock_slew", "load", "macro_early",
               "macro_late", "access", "to_register", "setup", "uncertainty", "capture", "crpr", "slack", "cells")


def read_records(path):
    run = {"periods": {}, "reads": [], "pulses": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            try:
                read_record(run, line, path, number)
            except ValueError:
                fail(f"unparsed line {number} of {path}: {line.rstrip()}")
    for key in ("database", "extraction"):
        if key not in run:
            fail(f"no {key} line in {path}")
    for clock in ("core_clk", "rpt_clk"):
        if clock not in run["periods"]:
            fail(f"no period of {clock} in {path}")
    if not run["pulses"]:
        fail(f"no pulse-width check in {path}")
    return run


def read_record(run, line, path, number):
    fields = line.split()
    kind = fields[0] if fields else ""
    if kind == "database" and len(fields) == 2:
        run["database"] = fields[1]
    elif kind == "extraction" and len(fields) == 3:
        run["extraction"] = fields[1:]
    elif kind == "period" and len(fields) == 3:
        run["periods"][fields[1]] = float(fields[2])
    elif kind == "read" and len(fields) == len(READ_FIELDS) + 1 and fields[6] in ("^", "v"):
        read = dict(zip(READ_FIELDS, fields[1:]))
        for key in READ_FIELDS[6:-1]:
            read[key] = float(read[key])
        read["cells"] = [] if read["cells"] == "-" else [cell.split(":") for cell in read["cells"].split(",")]
        for cell in read["cells"]:
            if len(cell) != 2:
                raise ValueError(cell)
            cell[1] = float(cell[1])
        read["kind"] = kind_of(read["instance"])
        read["port"] = read["pin"][0]
        read["zero"] = (read["macro_late"] + read["access"] + read["to_register"] + read["setup"]
                        + read["uncertainty"] - read["capture"] - read["crpr"])
        check_read(read, run["periods"], path, number)
        run["reads"].append(read)
    elif kind == "pulse" and len(fields) == 7 and fields[3] in ("high", "low"):
        run["pulses"].append({"pin": fields[1], "clock": fields[2], "sense": fields[3],
                              "required": float(fields[4]), "actual": float(fields[5]),
                              "slack": float(fields[6])})
    else:
        fail(f"unparsed line {number} of {path}: {line.rstrip()}")


def kind_of(instance):
    for kind, pattern in KINDS:
        if re.match(pattern, instance):
            return kind
    fail(f"macro {instance} belongs to no bank, pool, free list or report FIFO")


def check_read(read, periods, path, number):
    if read["clock"] not in periods:
        fail(f"line {number} of {path} reads on {read['clock']} before its period is given")
    if read["master"] not in MASTER_NAMES:
        fail(f"line {number} of {path} names the unknown master {read['master']}")
    timed = periods[read["clock"]] - read["slack"]
    if abs(timed - read["zero"]) > SUM_TOLERANCE:
        fail(f"line {number} of {path}: the terms add to {read['zero']:.4f} ns, the timer's slack gives {timed:.4f} ns")


# Parse a Liberty view into groups of (name, arguments, attributes, children)
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!&|\[\]\'*^~]+|[(){};:,]')


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    leftover = TOKEN.sub("", text).split()
    if leftover:
        fail(f"unparsed text in {path}: {leftover[0]}")
    position = 0

    def group(name, arguments):
        nonlocal position
        node = {"name": name, "arguments": arguments, "attributes": {}, "children": []}
        while position < len(tokens) and tokens[position] != "}":
            key = tokens[position]
            position += 1
            if tokens[position] == ":":
                # Take a single value, since some of the kit's attributes end without their semicolon
                node["attributes"][key] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                values = [""]
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        values.append("")
                    else:
                        values[-1] += tokens[position].strip('"')
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    node["children"].append(group(key, values))
                    position += 1
                else:
                    node["attributes"].setdefault(key, values)
                    if tokens[position] == ";":
                        position += 1
            else:
                fail(f"unexpected '{tokens[position]}' after '{key}' in {path}")
        return node

    top = group("", [])
    if position != len(tokens):
        fail(f"unbalanced braces in {path}")
    return top["children"][0]


def walk(node, pin=None):
    for child in node["children"]:
        if child["name"] in ("pin", "bus"):
            yield from walk(child, child["arguments"][0])
        elif child["name"] in ("timing", "min_pulse_width", "minimum_period"):
            yield pin, child
        else:
            yield from walk(child, pin)


def numbers(values):
    return [float(value) for text in values for value in text.replace(",", " ").split()]


def view_tables(path):
    library = parse_liberty(path)
    cell = next((child for child in library["children"] if child["name"] == "cell"), None)
    if cell is None:
        fail(f"no cell in {path}")
    templates = {child["arguments"][0]: child["attributes"] for child in library["children"]
                 if child["name"] == "lu_table_template"}
    access = {}
    pulses = {}
    periods = []
    for pin, timing in walk(cell):
        if timing["name"] == "minimum_period":
            periods.append(pin)
            continue
        if timing["name"] == "min_pulse_width":
            if pin in ("A_CLK", "B_CLK"):
                for attribute, sense in (("constraint_high", "high"), ("constraint_low", "low")):
                    if attribute in timing["attributes"]:
                        pulses.setdefault(sense, set()).add(float(timing["attributes"][attribute]))
            continue
        related = timing["attributes"].get("related_pin")
        kind = timing["attributes"].get("timing_type")
        if kind == "rising_edge" and re.match(r"^[AB]_DOUT", pin or "") and related == f"{pin[0]}_CLK":
            for table in timing["children"]:
                if table["name"] in ("cell_rise", "cell_fall"):
                    # Refuse a table whose axes are not clock slew, then load, as the lookup takes them
                    template = templates.get(table["arguments"][0], {})
                    axes = (template.get("variable_1"), template.get("variable_2"))
                    if axes != ("input_net_transition", "total_output_net_capacitance"):
                        fail(f"{table['name']} of {pin} in {path} has the axes {axes}")
                    index_1 = numbers(table["attributes"].get("index_1", template.get("index_1", [])))
                    index_2 = numbers(table["attributes"].get("index_2", template.get("index_2", [])))
                    values = numbers(table["attributes"]["values"])
                    if len(values) != len(index_1) * len(index_2):
                        fail(f"{table['name']} of {pin} in {path} has {len(values)} values")
                    access[(pin[0], table["name"])] = (index_1, index_2, values)
        elif kind == "min_pulse_width" and related in ("A_CLK", "B_CLK"):
            for table in timing["children"]:
                sense = {"rise_constraint": "high", "fall_constraint": "low"}.get(table["name"])
                if sense:
                    pulses.setdefault(sense, set()).update(numbers(table["attributes"]["values"]))
        elif kind == "minimum_period":
            periods.append(pin)
    if not access or not pulses:
        fail(f"no read-access or pulse-width table in {path}")
    return {"access": access, "pulses": pulses, "periods": periods}


def interpolate_axis(axis, values, x):
    segment = 0
    while segment < len(axis) - 2 and x > axis[segment + 1]:
        segment += 1
    x0, x1 = axis[segment], axis[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (x - x0) / (x1 - x0)


def lookup(table, slew, load):
    index_1, index_2, values = table
    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    return interpolate_axis(index_1, [interpolate_axis(index_2, row, load) for row in rows], slew)


def span(values, digits=2, scale=1.0):
    least = f"{scale * min(values):.{digits}f}"
    greatest = f"{scale * max(values):.{digits}f}"
    return least if least == greatest else f"{least} to {greatest}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("records")
    parser.add_argument("--table", required=True)
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                             "ihp-sg13g2/libs.ref/sg13g2_sram/lib"))
    options = parser.parse_args()
    run = read_records(options.records)
    reads = run["reads"]
    core = run["periods"]["core_clk"]
    lines = []

    # Load the macro views
    views = {}
    for master in MASTER_NAMES:
        for corner, suffix in CORNERS:
            path = os.path.join(options.liberty_dir, f"{master}_{suffix}.lib")
            if not os.path.isfile(path):
                fail(f"no view {path}")
            views[(master, corner)] = view_tables(path)
    print(f"sram_ceiling: read {len(views)} macro views from {options.liberty_dir}", file=sys.stderr)

    lines.append("SRAM read ceiling, func mode, slow corner")
    lines.append(f"database     {run['database']}")
    lines.append(f"extraction   {run['extraction'][0]} (slow), {run['extraction'][1]} (fast)")
    lines.append(f"periods      core_clk {core:.2f} ns, rpt_clk {run['periods']['rpt_clk']:.2f} ns")

    # Look up each read's access time in the views at its slew and load
    lines.append("")
    lines.append("Clock to read data at the routed clock slews and read loads, ns")
    lines.append(f"{'macro':32} {'port':5} {'reads':>5}  {'clock slew ps':14} {'load fF':13} "
                 f"{'slow':13} {'typical':13} {'fast':13} {'timed, derated':14}")
    worst_difference = 0.0
    for master, name in MASTER_NAMES.items():
        ports = sorted({read["port"] for read in reads if read["master"] == master})
        if not ports:
            fail(f"no read of a {master} in {options.records}")
        for port in ports:
            group = [read for read in reads if read["master"] == master and read["port"] == port]
            columns = []
            for corner, _ in CORNERS:
                tables = views[(master, corner)]["access"]
                if (port, "cell_rise") not in tables or (port, "cell_fall") not in tables:
                    fail(f"no {port}_DOUT access table of {master} at the {corner} corner")
                columns.append([lookup(tables[(port, table)], read["clock_slew"], read["load"])
                                for read in group for table in ("cell_rise", "cell_fall")])
            for read in group:
                table = "cell_rise" if read["edge"] == "^" else "cell_fall"
                own = LATE_DERATE * lookup(views[(master, "slow")]["access"][(port, table)], read["clock_slew"], read["load"])
                worst_difference = max(worst_difference, abs(own - read["access"]))
            lines.append(f"{name:32} {port:5} {len(group):5}  {span([r['clock_slew'] for r in group], 1, 1000):14} "
                         f"{span([r['load'] for r in group], 1, 1000):13} {span(columns[0]):13} {span(columns[1]):13} "
                         f"{span(columns[2]):13} {span([r['access'] for r in group]):14}")
    if worst_difference > TABLE_TOLERANCE:
        fail(f"the views at the slow corner differ from the timer's access time by {1000 * worst_difference:.1f} ps")
    lines.append(f"all reads: clock slew {span([r['clock_slew'] for r in reads], 1, 1000)} ps, "
                 f"load {span([r['load'] for r in reads], 1, 1000)} fF; the slow view times 1.05 is within "
                 f"{1000 * worst_difference:.1f} ps of the timer's access on all {len(reads)} reads")

    # Split the worst read of each kind into the terms of its zero-slack period
    lines.append("")
    lines.append("Zero-slack period of the worst read: clock at macro + access + to register + setup + uncertainty"
                 " - capture clock - CRPR, ns")
    for kind, _ in KINDS:
        group = [read for read in reads if read["kind"] == kind]
        if not group:
            fail(f"no {kind} read in {options.records}")
        worst = max(group, key=lambda read: read["zero"])
        period = run["periods"][worst["clock"]]
        terms = (f"{worst['macro_late']:.3f} + {worst['access']:.3f} + {worst['to_register']:.3f} + "
                 f"{worst['setup']:.3f} + {worst['uncertainty']:.3f} - {worst['capture']:.3f} - {worst['crpr']:.3f}")
        cells = ", ".join(f"{master} {delay:.3f}" for master, delay in worst["cells"]) if worst["cells"] else "none"
        lines.append(f"{kind:12} {worst['instance']:29} {worst['clock']:9} {terms} = {worst['zero']:.3f}, "
                     f"slack {period - worst['zero']:+.3f} at {period:.2f}")
        lines.append(f"{'':12} to {worst['endpoint']}, cells between: {cells}")

    # Give the zero-slack period of the reads that no cell stands in
    lines.append("")
    lines.append("Zero-slack period of reads wired straight to their register, ns")
    for label, members in [(kind, [kind]) for kind, _ in KINDS] + [("core_clk", ["bank", "pool", "free list"])]:
        group = [read for read in reads if read["kind"] in members]
        straight = [read for read in group if not read["cells"]]
        if not straight:
            fail(f"no {label} read wired straight to its register")
        lines.append(f"{label:12} {len(straight):4} of {len(group):4} reads  {span([r['zero'] for r in straight], 3)}")

    # Measure how far the read-data registers' clock trails the macros' clock
    lines.append("")
    lines.append("Clock of the read-data registers against the macro clock pins, core_clk reads, ns")
    group = [read for read in reads if read["clock"] == "core_clk"]
    leads = [read["capture"] - read["macro_early"] for read in group]
    gains = [read["capture"] + read["crpr"] - read["macro_late"] for read in group]
    lines.append(f"register early - macro early       {span(leads, 3)}, mean {statistics.mean(leads):.3f}")
    lines.append(f"gain: capture early + CRPR - macro late   {span(gains, 3)}")

    # Compare the macros' high pulse with the views' limit
    lines.append("")
    lines.append("Clock pulse width at the macro clock pins, ns")
    for corner, _ in CORNERS:
        highs = set().union(*(views[(master, corner)]["pulses"].get("high", set()) for master in MASTER_NAMES))
        lows = set().union(*(views[(master, corner)]["pulses"].get("low", set()) for master in MASTER_NAMES))
        periods = sum(len(views[(master, corner)]["periods"]) for master in MASTER_NAMES)
        if not highs:
            fail(f"no high-pulse limit in the {corner} views")
        low_text = f"low pulse at least {span(sorted(lows), 2)}" if lows else "no low-pulse limit"
        period_text = f"{periods} minimum-period checks" if periods else "no minimum period"
        lines.append(f"views, {corner:8} high pulse at least {span(sorted(highs), 2)}, {low_text}, {period_text}")
    high = [pulse for pulse in run["pulses"] if pulse["sense"] == "high"]
    if not high:
        fail(f"no high-pulse check in {options.records}")
    for clock in sorted({pulse["clock"] for pulse in high}):
        group = [pulse for pulse in high if pulse["clock"] == clock]
        narrowest = min(group, key=lambda pulse: pulse["actual"])
        lines.append(f"timer, slow, {clock:8} {len(group):3} pins: high pulse {span([p['actual'] for p in group], 3)}, "
                     f"narrowest at {narrowest['pin']}, required {narrowest['required']:.3f}, "
                     f"slack {narrowest['slack']:+.3f}")

    text = "\n".join(line.rstrip() for line in lines) + "\n"
    with open(options.table, "w") as handle:
        handle.write(text)
    print(f"sram_ceiling: {len(reads)} reads and {len(run['pulses'])} pulse checks into {options.table}", file=sys.stderr)


if __name__ == "__main__":
    main()
