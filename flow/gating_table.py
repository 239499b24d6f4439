#!/usr/bin/env python3
"""Clock gating table"""

import argparse
import collections
import re
import sys

GATE = "sg13g2_slgcp_1"
CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

# Reasons for registers that keep the free clock, first match wins
EXEMPT = [
    (r"^u_pool\.(cur_bank|cur_item|hop_index|seen_same_key|last_body|last_bank|last_bucket|last_index|"
     r"source_dies|source_peak|table_bucket|table_link|update_bucket_q|update_index_q)$",
     "enable from the pool's merge_match in the same cycle"),
    (r"^u_ingress\d\.pin_", "lane pin register"),
    (r"^u_report_fifo\.out_", "report pin register"),
    (r"_sync\.stage\d$", "synchronizer stage"),
    (r"(^core_rst_pin_q|\.rst_pin_q)$", "reset register"),
    (r"^spare_\*$", "spare flops of the layout"),
]


def fail(message):
    print(f"gating_table: ERROR {message}", file=sys.stderr)
    sys.exit(1)


def group_of(name):
    if name.startswith("spare_"):
        return "spare_*"
    stem = name.split("$")[0]
    stem = re.sub(r"gen_bank\[\d+\]", "gen_bank[*]", stem)
    stem = re.sub(r"gen_(\w+)\[\d+\]", r"gen_\1", stem)
    return re.sub(r"\[\d+\]", "", stem)


def table(head, rows):
    widths = [max(len(row[column]) for row in [head] + rows) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(head, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="register groups behind clock gates in a netlist before the tree")
    parser.add_argument("netlist")
    parser.add_argument("--rst", help="write the table as reStructuredText here")
    parser.add_argument("--summary", help="write the bits and gates by reason as reStructuredText here")
    arguments = parser.parse_args()

    try:
        text = open(arguments.netlist).read()
    except OSError as error:
        fail(f"cannot read {arguments.netlist}: {error}")

    # Read the gates and flops
    gated_nets = {}
    flops = []
    for master, name, body in CELL.findall(text):
        pins = dict(PIN.findall(body))
        name = name.lstrip("\\")
        if master == GATE:
            if "GCLK" not in pins:
                fail(f"gate {name} has no GCLK connection")
            gated_nets[pins["GCLK"].strip()] = name
        elif re.match(r"sg13g2_s?df", master):
            if "CLK" not in pins:
                fail(f"flop {name} has no CLK connection")
            flops.append((name, pins["CLK"].strip()))
    if not gated_nets or not flops:
        fail(f"found {len(gated_nets)} clock gates and {len(flops)} flops in {arguments.netlist}")

    # Count each group's bits, gated bits and gates
    groups = collections.OrderedDict()
    for name, clock in sorted(flops):
        group = groups.setdefault(group_of(name), {"bits": 0, "gated": 0, "gates": set(), "enabled": 0})
        group["bits"] += 1
        group["enabled"] += "$_DFFE_" in name or "$_SDFFE_" in name
        if clock in gated_nets:
            group["gated"] += 1
            group["gates"].add(gated_nets[clock])

    # Give each group its reason
    rows = []
    gate_sets = {}
    for group, figures in groups.items():
        name = group
        if figures["gated"] == figures["bits"]:
            reason = "gated, " + ("instantiated gate" if group.startswith("u_config.") and "origin" in group
                                  else "enable registered or early")
        elif figures["gated"]:
            reason = "partly gated"
        else:
            reason = next((why for pattern, why in EXEMPT if re.search(pattern, group)), None)
            if reason is None:
                reason = "set under 16 bits, multiplexer kept" if figures["enabled"] else "no enable, loads every cycle"
        rows.append((name, figures["bits"], figures["gated"], len(figures["gates"]), reason))
        gate_sets[name] = figures["gates"]

    # Print and write the table
    total_bits = sum(row[1] for row in rows)
    total_gated = sum(row[2] for row in rows)
    total_gates = len(set().union(*(figures["gates"] for figures in groups.values())))
    print(f"gating_table: {len(rows)} register groups, {total_bits} bits, {total_gated} behind "
          f"{total_gates} gates ({100.0 * total_gated / total_bits:.1f}%)")
    lines = table(("register group", "bits", "gated", "gates", "reason"),
                  [(f"``{name}``", str(bits), str(gated), str(gates), reason) for name, bits, gated, gates, reason in rows])
    for line in lines:
        print(line)

    # Sum the bits and gates of each reason
    reasons = collections.OrderedDict()
    for name, bits, gated, gates, reason in sorted(rows, key=lambda row: (row[2] == 0, row[4])):
        entry = reasons.setdefault(reason, [0, 0, 0, set()])
        entry[0] += 1
        entry[1] += bits
        entry[2] += gated
        entry[3] |= gate_sets[name]
    summary = table(("reason", "groups", "bits", "gated", "gates"),
                    [(reason, str(entry[0]), str(entry[1]), str(entry[2]), str(len(entry[3])))
                     for reason, entry in reasons.items()] +
                    [("all", str(len(rows)), str(total_bits), str(total_gated), str(total_gates))])
    for line in summary:
        print(line)

    # Write the tables
    captions = ("Register groups of the low-power revision", "Register bits by the reason for their clock")
    for path, lines_out, caption in ((arguments.rst, lines, captions[0]), (arguments.summary, summary, captions[1])):
        if path:
            with open(path, "w") as out:
                out.write(f".. Generated by flow/gating_table.py from {arguments.netlist}\n\n")
                out.write(f".. table:: {caption}, from ``make gating-table-b4-lp``\n\n")
                out.write("\n".join("   " + line for line in lines_out) + "\n")


if __name__ == "__main__":
    main()
