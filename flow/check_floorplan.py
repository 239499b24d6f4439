#!/usr/bin/env python3
# Floorplan, scan and spare-cell check

import argparse
import os
import re
import sys
from collections import defaultdict

# Targets from the specification's floorplan, clocking and scan sections
START_UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
PLACED_UTILIZATION_MAX = 0.62
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.01
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYERS = {"west": "Metal3", "east": "Metal3", "north": "Metal2"}
SOUTH_BANKS = {3: 1, 4: 2}
CORE_CHAINS = 8
REPORT_CHAINS = 1
MAX_FANOUT = 8

BANK_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
FREE_MASTER = "RM_IHPSG13_1P_512x16_c2_bm_bist"
FIFO_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SCAN_FLOPS = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
CLOCK_GATE = "sg13g2_slgcp_1"
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
SPARE_NAME = re.compile(r"^spare_([a-z0-9]+)_([a-z0-9]+)_(\d+)$")

failures = []


def fail(message):
    failures.append(message)
    print(f"check_floorplan: FAIL {message}")


def note(message):
    print(f"check_floorplan: {message}")


# Read cell sizes and pin directions from the kit's LEF
def read_lef(path, cells):
    name = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


# Read the settings of the flow
def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^set (\w+) (.+)$", line.strip())
            if not match:
                continue
            value = match.group(2)
            default = re.match(r"^\[setting \w+ (\S+)\]$", value)
            settings[match.group(1)] = default.group(1) if default else value
    return settings


def plain(name):
    return name.replace("\\", "")


# Read the parts of a DEF that the checks need
def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "wired_layers": set()}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(match.group(2)) / units, int(match.group(3)) / units
        count, step = int(match.group(4)), int(match.group(6)) / units
        design["rows"].append((x, y, x + count * step))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name, master = plain(match.group(1)), match.group(2)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if not place:
            design["components"][name] = {"master": master, "status": "UNPLACED"}
            continue
        design["components"][name] = {
            "master": master, "status": place.group(1),
            "x": int(place.group(2)) / units, "y": int(place.group(3)) / units, "orient": place.group(4)}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][plain(match.group(1))] = {
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(1)) / units if placed else None,
            "y": int(placed.group(2)) / units if placed else None}

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split("+")[0]
        members = [(plain(a), plain(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["nets"][plain(match.group(1))] = members
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
            design["wired_layers"].add(layer)

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for entry in blockages.group(1).split(";"):
            if "PLACEMENT" not in entry:
                continue
            partial = re.search(r"PARTIAL\s+([\d.]+)", entry)
            box = [int(v) / units for v in re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry).groups()]
            design["blockages"].append((float(partial.group(1)) if partial else 0.0, box))
    return design


def box_of(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def core_of(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + ROW_HEIGHT)


def utilization(design, cells):
    core = core_of(design)
    area = 0.0
    for component in design["components"].values():
        width, height = cells[component["master"]]["size"]
        area += width * height
    return area / ((core[2] - core[0]) * (core[3] - core[1]))


# Check the outline and the starting utilization
def check_outline(design, cells, start, settings):
    core = core_of(design)
    width, height = core[2] - core[0], core[3] - core[1]
    ratio = height / width
    note(f"core {width:.2f} x {height:.2f} um, height {ratio:.3f} x width")
    if abs(ratio - ASPECT_RATIO) > ASPECT_TOLERANCE:
        fail(f"core height is {ratio:.3f} x its width, not {ASPECT_RATIO}")
    if float(settings["aspect_ratio"]) != ASPECT_RATIO or float(settings["start_utilization"]) != START_UTILIZATION:
        fail("flow settings aspect_ratio and start_utilization differ from the specification's 1.6 and 0.53")
    if start is not None:
        value = utilization(start, cells)
        note(f"starting utilization {100 * value:.1f}%")
        if abs(value - START_UTILIZATION) > UTILIZATION_TOLERANCE:
            fail(f"starting utilization {100 * value:.1f}% is not {100 * START_UTILIZATION:.0f}%")
    value = utilization(design, cells)
    note(f"placed utilization {100 * value:.1f}%")
    if value > PLACED_UTILIZATION_MAX:
        fail(f"placed utilization {100 * value:.1f}% is over {100 * PLACED_UTILIZATION_MAX:.0f}%")


# Check the die against the specification's goal on its area, where the limits set one
def check_die(design, limits):
    die = design["die"]
    area = (die[2] - die[0]) * (die[3] - die[1])
    bound = None
    for goal in re.split(r"^\[\[goal\]\]", limits, flags=re.M)[1:]:
        if re.search(r'^figure\s*=\s*"die_area_um2"', goal, re.M):
            match = re.search(r"^max\s*=\s*([0-9.]+)", goal, re.M)
            if match is None:
                fail("the limits' die_area_um2 goal has no max")
                return
            bound = float(match.group(1))
    if bound is None:
        note(f"die {area / 1e6:.4f} mm2, no goal on its area in the limits")
    elif area > bound:
        fail(f"die {area / 1e6:.4f} mm2 is over the goal of {bound / 1e6:.4f} mm2")
    else:
        note(f"die {area / 1e6:.4f} mm2, within the goal of {bound / 1e6:.4f} mm2")


# Check the macros' places and orientations against the drawn floorplan
def check_macros(design, cells, banks):
    core = core_of(design)
    middle = 0.5 * (core[1] + core[3])
    site = float(SETTINGS["track_pitch_x"])
    found = {}
    for name, component in design["components"].items():
        master = component["master"]
        if master not in (BANK_MASTER, FREE_MASTER, FIFO_MASTER):
            continue
        if component["status"] != "FIXED":
            fail(f"{name} is {component['status']}, not fixed")
        found[name] = (component, box_of(component, cells))
    bank_count = len({m.group(1) for m in (re.match(r"^gen_bank\[(\d+)\]\.", n) for n in found) if m})
    if banks is not None and bank_count != banks:
        fail(f"the layout holds {bank_count} banks, not the {banks} of BANK_COUNT")
        return
    if bank_count not in SOUTH_BANKS:
        fail(f"no floorplan is drawn for {bank_count} banks")
        return
    south = SOUTH_BANKS[bank_count]
    expected = [f"gen_bank[{b}].u_mem_{h}.u_macro" for b in range(bank_count) for h in ("lo", "hi")]
    expected += ["u_pool_mem_lo.u_macro", "u_pool_mem_hi.u_macro", "u_free_mem.u_macro",
                 "u_fifo_mem_lo.u_macro", "u_fifo_mem_hi.u_macro"]
    channels = []
    if sorted(found) != sorted(expected):
        fail(f"macros {sorted(set(found) ^ set(expected))} differ from the {bank_count}-bank floorplan")
        return

    # Each pair faces across its channel: lower mirrored, upper upright, one above the other
    def pair(lower, upper, label):
        low, low_box = found[lower]
        high, high_box = found[upper]
        if low["orient"] != "FS" or high["orient"] != "N":
            fail(f"{label} pair is {low['orient']} and {high['orient']}, not FS (MX) under N (R0)")
        if abs(low_box[0] - high_box[0]) > site:
            fail(f"{label} pair is not stacked in one column")
        channel = high_box[1] - low_box[3]
        if channel <= 2 * HALO:
            fail(f"{label} channel is {channel:.1f} um, no wider than its halos")
        channels.append((label, (low_box[0], low_box[3] + HALO, low_box[2], high_box[1] - HALO)))
        return low_box, high_box, channel

    # Banks stack from the south and north edges, leaving the band at mid-height between them
    bank_x = None
    band = [core[1], core[3]]
    for bank in range(bank_count):
        low_box, high_box, channel = pair(f"gen_bank[{bank}].u_mem_lo.u_macro", f"gen_bank[{bank}].u_mem_hi.u_macro", f"bank {bank}")
        note(f"bank {bank}: channel {channel:.1f} um, y {low_box[1]:.1f} to {high_box[3]:.1f}")
        if bank < south:
            band[0] = max(band[0], high_box[3])
            if high_box[3] > middle:
                fail(f"bank {bank} reaches north of mid-height")
        else:
            band[1] = min(band[1], low_box[1])
            if low_box[1] < middle:
                fail(f"bank {bank} reaches south of mid-height")
        if bank_x is None:
            bank_x = low_box
        elif abs(low_box[0] - bank_x[0]) > site:
            fail(f"bank {bank} is not in the bank column")
    if band[1] - band[0] < 2 * HALO:
        fail(f"the band between the south and north banks is {band[1] - band[0]:.1f} um")
    note(f"{bank_count} banks, {south} south of the band, band from {band[0]:.1f} to {band[1]:.1f} um")
    pool_low, pool_high, pool_channel = pair("u_pool_mem_lo.u_macro", "u_pool_mem_hi.u_macro", "pool")
    if not pool_low[3] <= middle <= pool_high[1]:
        fail("pool channel does not hold mid-height")
    fifo_low, fifo_high, fifo_channel = pair("u_fifo_mem_lo.u_macro", "u_fifo_mem_hi.u_macro", "FIFO")
    free = found["u_free_mem.u_macro"]
    if free[0]["orient"] != "N":
        fail(f"free-list macro is {free[0]['orient']}, not N (R0)")
    if free[1][1] < pool_high[3]:
        fail("free-list macro is not north of the pool")
    if abs(free[1][0] - fifo_low[0]) > site:
        fail("free-list macro is not at the east column's west edge beside the east spine")
    if fifo_high[3] > pool_low[1]:
        fail("FIFO pair is not south of the pool")
    for label, box in (("pool", pool_low), ("FIFO", fifo_low)):
        if core[2] - box[2] > site:
            fail(f"{label} pair does not reach the east edge")
    if fifo_low[0] <= bank_x[2] + 2 * HALO:
        fail("no east spine between the bank column and the east column")
    note(f"pool channel {pool_channel:.1f} um, FIFO channel {fifo_channel:.1f} um, east spine {fifo_low[0] - bank_x[2]:.1f} um")
    return {"fifo": (fifo_low, fifo_high), "bank_column": bank_x, "channels": channels, "banks": bank_count}


# Report how full each channel is, to judge its width
def report_channels(design, cells, channels):
    used = [0.0] * len(channels)
    for component in design["components"].values():
        if component["status"] == "UNPLACED" or component["master"] in (BANK_MASTER, FREE_MASTER, FIFO_MASTER):
            continue
        box = box_of(component, cells)
        for index, (label, area) in enumerate(channels):
            width = min(box[2], area[2]) - max(box[0], area[0])
            height = min(box[3], area[3]) - max(box[1], area[1])
            if width > 0 and height > 0:
                used[index] += width * height
    for (label, area), cell_area in zip(channels, used):
        share = 100.0 * cell_area / ((area[2] - area[0]) * (area[3] - area[1]))
        note(f"{label} channel holds {cell_area:.0f} um2 of cells, {share:.0f}% of its rows")


# Check that no cell stands in a macro's halo or over a blockage's limit
def check_keepouts(design, cells):
    macros = [box_of(c, cells) for c in design["components"].values() if c["master"] in (BANK_MASTER, FREE_MASTER, FIFO_MASTER)]
    inside = 0
    blockage_area = [0.0] * len(design["blockages"])
    for name, component in design["components"].items():
        if component["master"] in (BANK_MASTER, FREE_MASTER, FIFO_MASTER) or component["status"] == "UNPLACED":
            continue
        box = box_of(component, cells)
        for macro in macros:
            if box[0] < macro[2] + HALO - 0.01 and box[2] > macro[0] - HALO + 0.01 and \
               box[1] < macro[3] + HALO - 0.01 and box[3] > macro[1] - HALO + 0.01:
                inside += 1
                if inside <= 5:
                    fail(f"{name} stands within {HALO} um of a macro")
        for index, (density, area) in enumerate(design["blockages"]):
            width = min(box[2], area[2]) - max(box[0], area[0])
            height = min(box[3], area[3]) - max(box[1], area[1])
            if width > 0 and height > 0:
                blockage_area[index] += width * height
    if inside > 5:
        fail(f"{inside} cells in all stand within the macro halos")
    worst = 0.0
    for (density, area), used in zip(design["blockages"], blockage_area):
        share = 100.0 * used / ((area[2] - area[0]) * (area[3] - area[1]))
        worst = max(worst, share - density)
        if share > density + 10.0:
            fail(f"blockage at ({area[0]:.0f}, {area[1]:.0f}) is {share:.0f}% full, over its {density:.0f}%")
    note(f"{len(macros)} macro halos clear, {len(design['blockages'])} blockages at most {worst:+.0f} points over their limit")


# Check each pin's edge, order and layer
def check_pins(design, macros):
    die = design["die"]
    core = core_of(design)
    middle = 0.5 * (core[1] + core[3])
    width = core[2] - core[0]
    sides = {}
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            fail(f"pin {name} is not placed")
            continue
        if abs(pin["x"] - die[0]) < 1.0:
            side = "west"
        elif abs(pin["x"] - die[2]) < 1.0:
            side = "east"
        elif abs(pin["y"] - die[3]) < 1.0:
            side = "north"
        else:
            side = "south"
        sides[name] = side
        if pin["layer"] != PIN_LAYERS.get(side):
            fail(f"pin {name} is on {pin['layer']} on the {side} edge")

    def expect(pattern, side):
        names = [n for n in sides if re.match(pattern, n)]
        if not names:
            fail(f"no pin matches {pattern}")
        for name in names:
            if sides[name] != side:
                fail(f"pin {name} is on the {sides[name]} edge, not the {side}")
        return names

    clock = design["pins"].get("core_clk")
    expect(r"^core_clk$", "west")
    if clock and abs(clock["y"] - middle) > ROW_HEIGHT:
        fail(f"core_clk is at {clock['y']:.1f} um, not at mid-height {middle:.1f} um")
    for name in expect(r"^det0_", "west"):
        if clock and design["pins"][name]["y"] <= clock["y"]:
            fail(f"lane 0 pin {name} is south of core_clk")
    for name in expect(r"^det1_", "west"):
        if clock and design["pins"][name]["y"] >= clock["y"]:
            fail(f"lane 1 pin {name} is north of core_clk")
    expect(r"^(core_rst_n|rpt_rst_n|scan_en|scan_in|scan_out)", "north")
    if design["pins"]["core_rst_n"]["x"] > core[0] + 0.1 * width:
        fail("core_rst_n is not near the north-west corner")
    if design["pins"]["rpt_rst_n"]["x"] < core[2] - 0.1 * width:
        fail("rpt_rst_n is not near the north-east corner")
    fifo_low, fifo_high = macros["fifo"]
    for name in expect(r"^rpt_(t|clk)", "east"):
        if not fifo_low[1] <= design["pins"][name]["y"] <= fifo_high[3]:
            fail(f"report pin {name} is not beside the FIFO pair")
    if not fifo_low[3] <= design["pins"]["rpt_clk"]["y"] <= fifo_high[1]:
        fail("rpt_clk is not at the FIFO channel")
    note(f"{len(sides)} pins on their edges and layers")


# Look up drivers and clock roots in a DEF's nets
class Netlist:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.components = design["components"]
        self.pin_net = {}
        for net, members in design["nets"].items():
            for member in members:
                self.pin_net[member] = net
        self.clock_cache = {}

    def is_output(self, member):
        component, pin = member
        if component == "PIN":
            return False
        return self.cells[self.components[component]["master"]]["pins"].get(pin) == "OUTPUT"

    def driver(self, net):
        for member in self.design["nets"].get(net, []):
            if member[0] == "PIN" or self.is_output(member):
                return member
        return None

    # Trace a clock pin back to its port through clock gates and buffers
    def clock_of(self, component, pin="CLK"):
        net = self.pin_net.get((component, pin))
        if net is None:
            return None
        if net in self.clock_cache:
            return self.clock_cache[net]
        source = self.driver(net)
        root = None
        if source and source[0] == "PIN":
            root = source[1]
        elif source:
            master = self.components[source[0]]["master"]
            if master == CLOCK_GATE:
                root = self.clock_of(source[0], "CLK")
            elif PASS_THROUGH.match(master):
                root = self.clock_of(source[0], "A")
        self.clock_cache[net] = root
        return root


# Trace the scan chains and the scan enable tree
def check_scan(design, cells, spares):
    components = design["components"]
    netlist = Netlist(design, cells)
    pin_net = netlist.pin_net
    is_output = netlist.is_output
    driver = netlist.driver
    clock_of = netlist.clock_of

    flops = [n for n, c in components.items() if c["master"] in SCAN_FLOPS]
    plain_flops = [n for n, c in components.items() if re.match(r"^sg13g2_df", c["master"]) and n not in spares]
    gates = [n for n, c in components.items() if c["master"] == CLOCK_GATE]
    for name in plain_flops[:5]:
        fail(f"flop {name} was not swapped for a scan flop")
    domain = {flop: clock_of(flop) for flop in flops}

    def samples_other_clock(flop):
        frontier = [(flop, "D")]
        for _ in range(4):
            following = []
            for member in frontier:
                source = driver(pin_net.get(member))
                if source is None or source[0] == "PIN":
                    continue
                name = source[0]
                if name in domain:
                    if domain[name] != domain[flop]:
                        return True
                    continue
                master = cells[components[name]["master"]]
                if components[name]["master"] in (BANK_MASTER, FREE_MASTER, FIFO_MASTER):
                    continue
                following += [(name, pin) for pin, direction in master["pins"].items() if direction == "INPUT"]
            frontier = following
        return False

    # Follow the scan data from one net through buffers to the next scan inputs
    def next_hops(net):
        hops = []
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for member in design["nets"].get(current, []):
                component, pin = member
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        hops.append(member)
                    continue
                master = components[component]["master"]
                if pin == "SCD" and master in SCAN_FLOPS:
                    hops.append(member)
                elif PASS_THROUGH.match(master) and cells[master]["pins"].get(pin) == "INPUT":
                    output = [p for p, d in cells[master]["pins"].items() if d == "OUTPUT"][0]
                    if (component, output) in pin_net:
                        pending.append(pin_net[(component, output)])
        return hops

    stitched = {}
    lengths = []
    for chain in range(CORE_CHAINS + REPORT_CHAINS):
        clock = "core_clk" if chain < CORE_CHAINS else "rpt_clk"
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        order = []
        while True:
            hops = next_hops(net) if net else []
            if len(hops) != 1:
                fail(f"chain {chain} forks or breaks after {len(order)} flops ({hops[:3]})")
                break
            component, pin = hops[0]
            if component == "PIN":
                if pin != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {pin}")
                break
            if component in stitched:
                fail(f"{component} is in chains {stitched[component]} and {chain}")
                break
            stitched[component] = chain
            order.append(component)
            if domain[component] != clock:
                fail(f"chain {chain} on {clock} holds {component} on {domain[component]}")
            net = pin_net.get((component, "Q"))
        if order and samples_other_clock(order[-1]):
            fail(f"chain {chain} ends on {order[-1]}, which samples the other clock")
        lengths.append(len(order))
        note(f"chain {chain} on {clock}: {len(order)} flops, ends at {order[-1] if order else 'nothing'}")
    missing = [flop for flop in flops if flop not in stitched]
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, such as {missing[0]}")
    core_lengths = lengths[:CORE_CHAINS]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        fail(f"core chains range from {min(core_lengths)} to {max(core_lengths)} flops")

    # Every test enable hangs on a buffer tree from scan_en, through an even number of inverters
    reached = set()
    inverted = set()
    widest = 0
    pending = [(pin_net.get(("PIN", "scan_en")), 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        loads = [m for m in design["nets"][net] if m[0] != "PIN" and not is_output(m)]
        widest = max(widest, len(loads))
        for component, pin in loads:
            master = components[component]["master"]
            if pin == "SCE":
                (inverted if parity else reached).add(component)
            elif master.startswith("sg13g2_buf"):
                pending.append((pin_net.get((component, "X")), parity))
            elif master.startswith("sg13g2_inv"):
                pending.append((pin_net.get((component, "Y")), 1 - parity))
    if inverted:
        fail(f"{len(inverted)} test enables see scan_en inverted, such as {sorted(inverted)[0]}")
    unreached = [n for n in flops + gates if n not in reached]
    if unreached:
        fail(f"{len(unreached)} test enables are not on scan_en, such as {unreached[0]}")
    if widest > MAX_FANOUT:
        fail(f"a net of the scan_en tree has {widest} loads, over {MAX_FANOUT}")
    note(f"scan_en reaches {len(reached)} test enables through {len(seen)} nets of at most {widest} loads")


# Read the spare groups and the cells of each from the spare script
def read_spares(path, banks):
    text = open(path).read()
    blocks = {}
    for name in (f"spare_groups_{banks}", "spare_kinds"):
        match = re.search(r"^set %s \{(.*?)^\}" % name, text, re.M | re.S)
        if not match:
            fail(f"no list {name} in {path}")
            return None
        blocks[name] = match.group(1).split()
    groups = blocks[f"spare_groups_{banks}"]
    kinds = blocks["spare_kinds"]
    if len(groups) % 5 or len(kinds) % 3 or not groups or not kinds:
        fail(f"the spare lists in {path} do not read as groups of five and kinds of three words")
        return None
    return {"groups": {groups[i]: {"band": groups[i + 1], "clock": groups[i + 4]} for i in range(0, len(groups), 5)},
            "kinds": [(kinds[i], kinds[i + 1], int(kinds[i + 2])) for i in range(0, len(kinds), 3)]}


# List the cells that a spare group must hold: name, master, clock or None
def spare_cells(group, plan, cells):
    expected = []
    low = high = 0
    for kind, master, count in plan["kinds"]:
        for index in range(count):
            clocked = "CLK" in cells[master]["pins"]
            expected.append((f"spare_{group}_{kind}_{index}", master, plan["groups"][group]["clock"] if clocked else None))
            for pin, direction in cells[master]["pins"].items():
                if direction != "INPUT" or pin == "CLK":
                    continue
                if pin == "RESET_B":
                    high += 1
                else:
                    low += 1
    for level, master, pins in (("low", TIE_LOW, low), ("high", TIE_HIGH, high)):
        for index in range(-(-pins // MAX_FANOUT)):
            expected.append((f"spare_{group}_tie{level}_{index}", master, None))
    return expected


# Check that every spare group is there, fixed where it was put, tied, clocked and unconnected
def check_spares(design, cells, plan, reference):
    earlier = len(failures)
    components = design["components"]
    netlist = Netlist(design, cells)
    found = {name for name in components if SPARE_NAME.match(name)}
    expected = {}
    for group in plan["groups"]:
        for name, master, clock in spare_cells(group, plan, cells):
            expected[name] = (group, master, clock)
    for name in sorted(found - set(expected))[:5]:
        fail(f"{name} belongs to no spare group of the spare script")
    missing = {}
    for name, (group, master, clock) in expected.items():
        if name not in components:
            missing.setdefault(group, []).append(name)
    for group, names in missing.items():
        if len(names) == sum(1 for entry in expected.values() if entry[0] == group):
            fail(f"spare group {group} is missing")
        else:
            fail(f"spare group {group} lacks {len(names)} cells, such as {names[0]}")

    moved = connected = 0
    for name, (group, master, clock) in sorted(expected.items()):
        if name not in components:
            continue
        component = components[name]
        if component["master"] != master:
            fail(f"{name} is {component['master']}, not {master}")
        place = reference["components"].get(name) if reference else None
        if component["status"] != "FIXED":
            fail(f"{name} is {component['status']}, not fixed")
        elif place is None:
            fail(f"{name} is not in the DEF of global placement")
        elif (place["status"], place["x"], place["y"], place["orient"]) != ("FIXED", component["x"], component["y"], component["orient"]):
            moved += 1
            if moved <= 5:
                fail(f"{name} moved from ({place['x']}, {place['y']}) {place['orient']} to "
                     f"({component['x']}, {component['y']}) {component['orient']}")
        for pin, direction in cells[master]["pins"].items():
            net = netlist.pin_net.get((name, pin))
            if direction == "OUTPUT":
                loads = [m for m in design["nets"].get(net, []) if m != (name, pin)]
                if master in (TIE_LOW, TIE_HIGH):
                    strangers = [m for m in loads if m[0] == "PIN" or expected.get(m[0], (None,))[0] != group]
                    if strangers or len(loads) > MAX_FANOUT:
                        fail(f"tie {name} drives {len(loads)} pins, {len(strangers)} outside group {group}")
                elif loads:
                    connected += 1
                    if connected <= 5:
                        fail(f"spare output {name}/{pin} drives {loads[0][0]}/{loads[0][1]}")
            elif direction == "INPUT" and pin == "CLK":
                root = netlist.clock_of(name)
                if root != clock:
                    fail(f"spare flop {name} is clocked from {root or 'no clock port'}, not {clock}")
            elif direction == "INPUT":
                source = netlist.driver(net) if net else None
                tie = TIE_HIGH if pin == "RESET_B" else TIE_LOW
                if source is None or source[0] == "PIN" or components[source[0]]["master"] != tie \
                        or expected.get(source[0], (None,))[0] != group:
                    fail(f"spare input {name}/{pin} is not on a {tie} of group {group}")
    if moved > 5:
        fail(f"{moved} spare cells in all moved")
    if connected > 5:
        fail(f"{connected} spare outputs in all drive a net")
    clocks = sorted({entry["clock"] for entry in plan["groups"].values()})
    present = len(found & set(expected))
    if len(failures) == earlier:
        note(f"{len(plan['groups'])} spare groups of {present} cells, fixed in place, outputs open, inputs on ties of "
             f"their own group, flops on {' and '.join(clocks)}")
    else:
        note(f"{present} of {len(expected)} spare cells of {len(plan['groups'])} groups found")


# Check the routing layers of the settings, the limits and any wires
def check_layers(design, settings, limits):
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
            fail(f"flow setting {key} {settings[key]} leaves Metal1 to Metal5")
    top = re.search(r'^top_layer\s*=\s*"(\S+)"', limits, re.M)
    if not top or top.group(1) != "Metal5":
        fail("the limits do not hold signals to Metal5")
    above = design["wired_layers"] - set(SIGNAL_LAYERS) - {"Via1", "Via2", "Via3", "Via4"}
    if above:
        fail(f"signal wires on {sorted(above)}")
    note(f"signals on {settings['signal_layers']}, clocks on {settings['clock_layers']}")


parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
parser.add_argument("placed", nargs="?", default="build/layout/place_detail.def")
parser.add_argument("--start", default="build/layout/floorplan.def", help="DEF of the floorplan, for the starting utilization")
parser.add_argument("--banks", type=int, help="bank count that the layout must hold, by default the count found in it")
parser.add_argument("--config", default="flow/config.tcl")
parser.add_argument("--limits", default="signoff/zaffre_rda.limits.toml")
parser.add_argument("--spares", default="flow/spares.tcl", help="script that lists the spare groups")
parser.add_argument("--spares-start", help="DEF in which the spares were fixed, by default place_global.def beside the placed DEF")
arguments = parser.parse_args()

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
cells = {}
read_lef(os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"), cells)
for master in (BANK_MASTER, FREE_MASTER, FIFO_MASTER):
    read_lef(os.path.join(kit, "sg13g2_sram", "lef", master + ".lef"), cells)
ROW_HEIGHT = cells["sg13g2_inv_1"]["size"][1]
SETTINGS = read_settings(arguments.config)
HALO = float(SETTINGS["macro_halo"])

note(f"reading {arguments.placed}")
placed = read_def(arguments.placed)
start = read_def(arguments.start) if arguments.start and os.path.exists(arguments.start) else None
if start is None:
    fail(f"no DEF before placement at {arguments.start}")
check_outline(placed, cells, start, SETTINGS)
macros = check_macros(placed, cells, arguments.banks)
check_keepouts(placed, cells)
if macros:
    report_channels(placed, cells, macros["channels"])
    check_pins(placed, macros)
spare_start = arguments.spares_start or os.path.join(os.path.dirname(arguments.placed), "place_global.def")
plan = read_spares(arguments.spares, macros["banks"]) if macros else None
spare_names = set()
if plan:
    if os.path.exists(spare_start):
        reference = read_def(spare_start)
    else:
        reference = None
        fail(f"no DEF of global placement at {spare_start}, to hold the spares to their places")
    check_spares(placed, cells, plan, reference)
    spare_names = {name for group in plan["groups"] for name, master, clock in spare_cells(group, plan, cells)}
check_scan(placed, cells, spare_names)
check_layers(placed, SETTINGS, open(arguments.limits).read())
check_die(placed, open(arguments.limits).read())

if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: PASS")
