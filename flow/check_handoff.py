#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import hashlib
import json
import pathlib
import re
import sys

DESIGN = "zaffre_rda"
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
BLOCK_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
CHIP_LAYERS = ("TopMetal2",)
MODES = ("func", "shift")
# The views, timed one corner a session with that corner's SPEF and SDC, must not read a worst slack better
# than sign-off's by more than the first figure, nor worse by more than the second. The parasitics are
# sign-off's own extraction, and each corner's SDC is written and timed in OpenROAD, which picks the same
# reference register at each corner's mean clock arrival as sign-off. On the release 1.2 layouts at 8.70
# and 8.00 ns and on the four-bank layout the views then read every worst slack as sign-off does, to 0.1 ps.
# With the router writing and timing them, they read up to 0.028 ns worse, and with the slow corner's
# register at every corner the 8.00 ns views read fast setup 0.024 ns better and fast hold 0.021 ns worse.
TOLERANCE_NS = 0.001
PESSIMISM_NS = 0.001

misses = []


def miss(text):
    misses.append(text)
    print(f"check_handoff: MISS {text}")


def read_text(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise ValueError(f"{path} is missing or empty")
    return path.read_text(errors="strict")


def transform(rect, origin, orient):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    points = [turn(x, y) for x, y in corners]
    xs = [origin[0] + p[0] for p in points]
    ys = [origin[1] + p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


# Read the routed DEF: die, and each pin's net, direction, use and shapes
def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise ValueError(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    die = [int(value) for value in die.groups()]
    pins = {}
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        raise ValueError(f"{path}: PINS counts {section.group(1)}, found {len(entries)}")
    for entry in entries:
        net = re.search(r"\+ NET (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        if not (net and direction):
            raise ValueError(f"{path}: cannot read pin entry '{entry.split()[0]}'")
        pin = pins.setdefault(net.group(1), {"direction": direction.group(1),
                                             "use": use.group(1) if use else "SIGNAL", "shapes": set()})
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise ValueError(f"{path}: pin {net.group(1)} is not placed")
            origin = (int(place.group(1)) - die[0], int(place.group(2)) - die[1])
            for layer, *corners in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                rect = transform([int(value) for value in corners], origin, place.group(3))
                pin["shapes"].add((layer, *(round(value / scale, 3) for value in rect)))
    width = (die[2] - die[0]) / scale
    height = (die[3] - die[1]) / scale
    return width, height, pins, read_rows(path, text, die, scale)


# Find the core's south and north edges from the rows
def read_rows(path, text, die, scale):
    rows = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
    steps = [high - low for low, high in zip(rows, rows[1:])]
    if len(rows) < 2 or min(steps) <= 0:
        raise ValueError(f"{path} has too few rows to find the core")
    return ((rows[0] - die[1]) / scale, (rows[-1] + min(steps) - die[1]) / scale)


# Read the abstract: size, pins with their shapes, and obstructed layers
def read_lef(path):
    text = read_text(path)
    macro = re.search(rf"^MACRO {DESIGN}\n(.*?)^END {DESIGN}", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} has no MACRO {DESIGN}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise ValueError(f"{path} has no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        shapes = set()
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer, *(round(float(value), 3) for value in words[1:5])))
        pins[name] = {"direction": direction.group(1) if direction else None, "shapes": shapes}
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.M | re.S)
    blocked = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    return float(size.group(1)), float(size.group(2)), pins, blocked


# Yield each group that the pattern opens, with its body
def groups(text, pattern):
    for match in re.finditer(pattern + r"\s*\{", text):
        depth, end = 1, match.end()
        while depth:
            if end >= len(text):
                raise ValueError(f"group '{match.group(0)}' is not closed")
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        yield match, text[match.end():end - 1]


def top_level(body):
    depth, kept = 0, []
    for character in body:
        depth -= character == "}"
        if depth == 0:
            kept.append(character)
        depth += character == "{"
    return "".join(kept)


# Read a timing view: corner figures and each pin's direction, clock flag, arcs and tree latency
def read_liberty(path):
    text = read_text(path)
    if not re.search(rf'cell\s*\(\s*"?{DESIGN}"?\s*\)\s*\{{', text):
        raise ValueError(f"{path} has no cell {DESIGN}")
    figures = {key: float(value) for key, value in
               re.findall(r"^\s*(nom_voltage|nom_temperature)\s*:\s*(-?[\d.]+)\s*;", text, re.M)}
    pins = {}
    for match, body in groups(text, r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)'):
        top = top_level(body)
        direction = re.search(r"direction\s*:\s*(\w+)", top)
        latency = {}
        arcs = 0
        for _, timing in groups(body, r"\btiming\s*\(\s*\)"):
            arcs += 1
            kind = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;", timing)
            rise = re.search(r'cell_rise\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(\s*"\s*([-\d.]+)', timing)
            if kind and rise:
                latency[kind.group(1)] = float(rise.group(1))
        pins[match.group(1)] = {"direction": direction.group(1) if direction else None,
                                "clock": bool(re.search(r"\bclock\s*:\s*true", top)),
                                "arcs": arcs, "latency": latency}
    return figures, pins


# Read the top module's ports from a netlist, one entry a bit
def read_netlist(path):
    text = read_text(path)
    module = re.search(rf"^module {DESIGN}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{path} has no module {DESIGN}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(2), re.M):
        for name in (name.strip() for name in names.split(",")):
            if high:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    listed = {name.strip() for name in module.group(1).split(",")}
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if listed != declared:
        raise ValueError(f"{path}: the port list and the declarations differ")
    return ports


# Compare the abstract with the DEF
def check_lef(folder, width, height, def_pins, core_rows):
    lef_path = folder / f"{DESIGN}.lef"
    lef_width, lef_height, lef_pins, blocked = read_lef(lef_path)
    print(f"check_handoff: {lef_path.name}: size {lef_width} x {lef_height} um, {len(lef_pins)} pins, "
          f"obstructions on {', '.join(sorted(blocked)) or 'no layer'}")
    if (lef_width, lef_height) != (round(width, 3), round(height, 3)):
        miss(f"{lef_path.name}: size {lef_width} x {lef_height} is not the die {width} x {height}")
    for name, pin in sorted(def_pins.items()):
        if name not in lef_pins:
            miss(f"{lef_path.name}: pin {name} is missing")
            continue
        lef_pin = lef_pins[name]
        if lef_pin["direction"] != pin["direction"]:
            miss(f"{lef_path.name}: pin {name} is {lef_pin['direction']}, the DEF has {pin['direction']}")
        def_layers = {shape[0] for shape in pin["shapes"]}
        lef_layers = {shape[0] for shape in lef_pin["shapes"]}
        if lef_layers != def_layers:
            miss(f"{lef_path.name}: pin {name} is on {sorted(lef_layers)}, the DEF has {sorted(def_layers)}")
        elif lef_pin["shapes"] != pin["shapes"]:
            miss(f"{lef_path.name}: pin {name} has other shapes than in the DEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        miss(f"{lef_path.name}: pin {name} is not in the DEF")
    check_straps(lef_path.name, lef_pins, def_pins, core_rows)
    for layer in BLOCK_LAYERS:
        if layer not in blocked:
            miss(f"{lef_path.name}: {layer} has no obstruction")
    for layer in CHIP_LAYERS:
        if layer in blocked:
            miss(f"{lef_path.name}: {layer} is obstructed, but it belongs to the chip")


# Expect every TopMetal1 supply strap of the abstract to run across the core
def check_straps(name, lef_pins, def_pins, core_rows):
    south, north = core_rows
    straps = 0
    for pin in sorted(pin for pin in def_pins if def_pins[pin]["use"] in ("POWER", "GROUND")):
        for layer, x1, y1, x2, y2 in sorted(lef_pins.get(pin, {}).get("shapes", ())):
            if layer != "TopMetal1":
                continue
            straps += 1
            if y1 > south or y2 < north:
                miss(f"{name}: {pin} strap at x = {x1} um runs from y = {y1} to {y2} um, "
                     f"short of the core's {south} to {north} um")
    if straps == 0:
        miss(f"{name}: no TopMetal1 supply strap")
    print(f"check_handoff: {name}: {straps} TopMetal1 supply straps against the core's {south} to {north} um")


# Name the constraints of a mode at a corner, the slow corner's without the corner
def sdc_name(mode, corner):
    return f"{DESIGN}_{mode}.sdc" if corner == CORNERS[0] else f"{DESIGN}_{mode}_{corner}.sdc"


# Find the clocks in each mode's constraints at each corner
def check_constraints(folder, signals, clocks, core_period):
    for mode, corner in ((mode, corner) for mode in MODES for corner in CORNERS):
        sdc_path = folder / sdc_name(mode, corner)
        sdc = read_text(sdc_path)
        created = re.findall(r"^create_clock .*?-period ([\d.]+) \[get_ports \{?(\w+)\}?\]", sdc, re.M)
        if not created:
            raise ValueError(f"{sdc_path} creates no clock")
        if re.search(r"\s-library\s", sdc):
            miss(f"{sdc_path.name}: names a library, so a session of another corner cannot read it")
        references = sorted({braced or plain for braced, plain in
                             re.findall(r"-reference_pin \[get_pins (?:\{([^}]+)\}|([^\s\]]+))\]", sdc)})
        print(f"check_handoff: {sdc_path.name}: " + ", ".join(f"{port} {period} ns" for period, port in created)
              + f", port budgets from {', '.join(references) or 'no register'}")
        periods = {port: float(period) for period, port in created}
        if mode == "func" and periods.get("core_clk") != core_period:
            miss(f"{sdc_path.name}: core_clk period {periods.get('core_clk')} ns, not the revision's {core_period} ns")
        clocks |= {port for _, port in created}
    for name in sorted(clocks - set(signals)):
        miss(f"constraints: clock port {name} is not a DEF pin")


# Compare one timing view with the ports
def check_liberty(folder, corner, signals, clocks, latencies):
    lib_path = folder / f"{DESIGN}_{corner}.lib"
    figures, lib_pins = read_liberty(lib_path)
    volts, hundredths, degrees = re.fullmatch(r"\w+?_(\d+)p(\d+)V_(m?\d+)C", corner).groups()
    voltage = float(f"{volts}.{hundredths}")
    temperature = float(degrees.replace("m", "-"))
    if (figures.get("nom_voltage"), figures.get("nom_temperature")) != (voltage, temperature):
        miss(f"{lib_path.name}: nominal {figures.get('nom_voltage')} V {figures.get('nom_temperature')} C, "
             f"not {voltage} V {temperature} C")
    for name, pin in sorted(signals.items()):
        lib_pin = lib_pins.get(name)
        if lib_pin is None:
            miss(f"{lib_path.name}: port {name} is not a pin")
            continue
        if (lib_pin["direction"] or "").upper() != pin["direction"]:
            miss(f"{lib_path.name}: pin {name} is {lib_pin['direction']}, the DEF has {pin['direction']}")
        if lib_pin["clock"] != (name in clocks):
            miss(f"{lib_path.name}: pin {name} is {'' if lib_pin['clock'] else 'not '}a clock")
        if name not in clocks and lib_pin["arcs"] == 0:
            miss(f"{lib_path.name}: pin {name} has no timing arc")
    for name in sorted(set(lib_pins) - set(signals)):
        miss(f"{lib_path.name}: pin {name} is not a DEF signal pin")
    latencies[corner] = {clock: lib_pins.get(clock, {}).get("latency", {}) for clock in sorted(clocks)}
    print(f"check_handoff: {lib_path.name}: {len(lib_pins)} pins, " + ", ".join(
        f"{clock} tree {latency.get('min', 'none')} to {latency.get('max', 'none')} ns"
        for clock, latency in latencies[corner].items()))


# Expect each clock's tree to be slower at each slower corner
def check_latency_order(clocks, latencies):
    if not clocks:
        raise ValueError("no clock is known from the constraints")
    for clock in sorted(clocks):
        values = [latencies.get(corner, {}).get(clock, {}).get("max") for corner in CORNERS]
        if None in values:
            miss(f"{clock}: a timing view has no clock tree latency")
        elif not values[0] > values[1] > values[2]:
            miss(f"{clock}: clock tree latency {values} does not fall from slow to fast")


# Compare a netlist's ports with the DEF
def check_netlist(netlist_path, expected):
    ports = read_netlist(netlist_path)
    print(f"check_handoff: {netlist_path.name}: {len(ports)} ports")
    for name in sorted(set(expected) - set(ports)):
        miss(f"{netlist_path.name}: DEF pin {name} is not a port")
    for name in sorted(set(ports) - set(expected)):
        miss(f"{netlist_path.name}: port {name} is not in the DEF")
    for name in sorted(set(ports) & set(expected)):
        if ports[name] != expected[name]["direction"]:
            miss(f"{netlist_path.name}: port {name} is {ports[name]}, the DEF has {expected[name]['direction']}")


# Look at the heads of each corner's parasitics and of the GDS
def check_heads(folder):
    spef_paths = [folder / f"{DESIGN}_{corner}.spef" for corner in CORNERS]
    gds_path = folder / f"{DESIGN}.gds"
    for path in spef_paths + [gds_path]:
        if not path.is_file() or path.stat().st_size == 0:
            raise ValueError(f"{path} is missing or empty")
    for spef_path in spef_paths:
        with open(spef_path, "rb") as spef:
            if not re.search(rf'^\*DESIGN "{DESIGN}"'.encode(), spef.read(4096), re.M):
                miss(f"{spef_path.name}: no *DESIGN \"{DESIGN}\" in the header")
    gds = gds_path.read_bytes()
    if gds[:4] != b"\x00\x06\x00\x02" or DESIGN.encode() not in gds:
        miss(f"{gds_path.name}: no GDS header or no cell {DESIGN}")
    print(f"check_handoff: {', '.join(path.name for path in spef_paths)} and {gds_path.name} read")


# Read the worst slacks of one timing session of the views
def read_slacks(path, mode, corner):
    fields = dict(line.split(None, 1) for line in read_text(path).splitlines() if line.strip())
    if (fields.get("mode"), fields.get("corner")) != (mode, corner):
        raise ValueError(f"{path} holds mode {fields.get('mode')} at {fields.get('corner')}")
    slacks = {}
    for check in ("setup", "hold"):
        value = fields.get(f"{check}_slack_ns", "")
        if not re.fullmatch(r"-?\d+\.\d+", value.strip()):
            raise ValueError(f"{path}: cannot read the {check} slack '{value.strip()}'")
        slacks[check] = float(value)
    if fields.get("constraints", "").strip() != sdc_name(mode, corner):
        raise ValueError(f"{path} was timed with constraints '{fields.get('constraints', '').strip()}', "
                         f"not {sdc_name(mode, corner)}")
    return slacks, fields.get("parasitics", "").strip()


# Compare the views' own timing with sign-off's worst slacks of the same layout
def check_timing(folder, signoff_dir, def_file, core_period):
    report_path = signoff_dir / "report.json"
    if not report_path.is_file():
        miss(f"no sign-off report at {report_path}, so the views' slacks have nothing to be compared with "
             f"(run sign-off's timing on this layout first)")
        return
    report = json.loads(read_text(report_path))
    figures = report.get("figures")
    inputs = report.get("inputs")
    if not isinstance(figures, dict) or not isinstance(inputs, dict):
        raise ValueError(f"{report_path} has no figures or no inputs")
    digest = hashlib.sha256(def_file.read_bytes()).hexdigest()
    if digest not in inputs.values():
        miss(f"{report_path} was run on another layout than {def_file}")
        return
    if figures.get("period_core_clk_ns") != core_period:
        miss(f"{report_path} times core_clk at {figures.get('period_core_clk_ns')} ns, not {core_period} ns")
        return
    print(f"check_handoff: {report_path}: {report.get('name')}, {report.get('verdict')}, "
          f"on this layout, views at most {TOLERANCE_NS:.3f} ns better and {PESSIMISM_NS:.3f} ns worse")
    for mode in MODES:
        for corner in CORNERS:
            try:
                slacks, parasitics = read_slacks(folder / "timing" / f"{mode}_{corner}.txt", mode, corner)
            except (OSError, UnicodeDecodeError, ValueError) as error:
                miss(f"no slacks of the views in {mode} mode at {corner}: {error}")
                continue
            for check, own in slacks.items():
                key = f"{check}_slack_{mode}_{corner}_ns"
                theirs = figures.get(key)
                if isinstance(theirs, bool) or not isinstance(theirs, (int, float)):
                    miss(f"{report_path.name}: no figure {key}")
                    continue
                line = (f"{mode} {corner} {check}: views {own:+.4f} ns with {parasitics}, "
                        f"sign-off {theirs:+.4f} ns, difference {own - theirs:+.4f} ns")
                if own - theirs > TOLERANCE_NS:
                    miss(f"{line}, better by over {TOLERANCE_NS:.3f}")
                elif theirs - own > PESSIMISM_NS:
                    miss(f"{line}, worse by over {PESSIMISM_NS:.3f}")
                else:
                    print(f"check_handoff: {line}")


# Run one part, and count a view that cannot be read as a miss
def attempt(part, *args):
    try:
        part(*args)
    except (OSError, UnicodeDecodeError, ValueError, KeyError, AttributeError) as error:
        miss(f"cannot read the views: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=pathlib.Path, help="routed DEF of the layout")
    parser.add_argument("folder", type=pathlib.Path, help="hand-off folder")
    parser.add_argument("--core-period", type=float, default=8.70, help="core clock period of the revision, ns")
    parser.add_argument("--signoff", type=pathlib.Path,
                        help="sign-off's output folder of the same layout, with its report.json")
    args = parser.parse_args()
    try:
        width, height, def_pins, core_rows = read_def(args.def_file)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        miss(f"cannot read the DEF: {error}")
    else:
        signals = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
        print(f"check_handoff: {args.def_file}: die {width} x {height} um, {len(signals)} signal pins, "
              f"{len(def_pins) - len(signals)} supply pins")
        clocks, latencies = set(), {}
        attempt(check_lef, args.folder, width, height, def_pins, core_rows)
        attempt(check_constraints, args.folder, signals, clocks, args.core_period)
        for corner in CORNERS:
            attempt(check_liberty, args.folder, corner, signals, clocks, latencies)
        attempt(check_latency_order, clocks, latencies)
        attempt(check_netlist, args.folder / f"{DESIGN}.v", signals)
        attempt(check_netlist, args.folder / f"{DESIGN}_pg.v", def_pins)
        attempt(check_heads, args.folder)
        if args.signoff:
            attempt(check_timing, args.folder, args.signoff, args.def_file, args.core_period)
        else:
            print("check_handoff: the views' slacks are not compared with sign-off, since no sign-off folder is given")
    print(f"check_handoff: {len(misses)} misses")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
