#!/usr/bin/env python3
"""Clock gate check"""

import argparse
import re
import sys

GATE = "sg13g2_slgcp_1"

# Registers that stay on the free clock, by the specification's gating table
EXEMPT = [
    r"^u_pool\.(cur_bank|cur_item|hop_index|seen_same_key|last_body|last_bank|last_bucket|last_index|"
    r"source_dies|source_peak|table_bucket|table_link|update_bucket_q|update_index_q)\[",
    r"^u_pool\.seen_same_key\$",
    r"^u_ingress\d\.pin_",
    r"^u_report_fifo\.out_",
    r"_sync\.stage\d",
    r"^core_rst_pin_q",
    r"^u_report_fifo\.rst_pin_q",
]

failures = []


def fail(message):
    failures.append(message)
    print(f"check_gating: FAIL {message}")


def note(message):
    print(f"check_gating: {message}")


def is_buffer(master):
    return master.startswith("sg13g2_buf_") or master.startswith("sg13g2_inv_")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"check_gating: ERROR cannot read {path}: {error}")
        sys.exit(1)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not components or not nets:
        print(f"check_gating: ERROR {path} has no units, components or nets section")
        sys.exit(1)
    scale = float(units.group(1))

    # Read each component's master and place
    cells = {}
    for entry in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(?:.*?\(\s*(-?\d+)\s+(-?\d+)\s*\))?", entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            place = (int(match.group(3)) / scale, int(match.group(4)) / scale) if match.group(3) else None
            cells[name] = (match.group(2), place)

    # Read each net's connections, before its wiring
    connections = {}
    pin_nets = {}
    for entry in re.split(r";\s*\n", nets.group(1)):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        head = re.split(r"\+\s+(ROUTED|USE|FIXED|COVER|SHIELD|NOSHIELD|SOURCE|WEIGHT)", match.group(2))[0]
        pins = []
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            inst = inst.replace("\\", "")
            if inst == "PIN":
                pin_nets.setdefault(pin, name)
            else:
                pins.append((inst, pin))
        connections[name] = pins
    if not cells or not connections:
        print(f"check_gating: ERROR no components or nets read from {path}")
        sys.exit(1)
    return cells, connections, pin_nets


def registers_below(gate, cells, connections, net_of):
    """Walk the tree below a gate to its registers"""
    level = [net_of.get((gate, "GCLK"))]
    registers = []
    depth = 0
    while level and depth < 32:
        following = []
        for net in level:
            for inst, pin in connections.get(net, []):
                if inst == gate:
                    continue
                master = cells[inst][0]
                if is_buffer(master) and pin == "A":
                    following.append(net_of.get((inst, "X"), net_of.get((inst, "Y"))))
                elif pin == "CLK":
                    registers.append(inst)
        level = [net for net in following if net]
        depth += 1
    return registers, depth


def net_index(connections):
    net_of = {}
    for net, pins in connections.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    return net_of


def move(text, moved, target, path):
    """Move one connection of a DEF's text into another net"""
    nets = text.index("\nNETS ")
    match = next((found for found in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", text[nets:])
                  if (found.group(1).replace("\\", ""), found.group(2)) == moved), None)
    if match is None:
        print(f"check_gating: ERROR cannot find {moved[0]} {moved[1]} in {path}")
        sys.exit(1)
    text = text[:nets + match.start()] + text[nets + match.end():]
    head = next((found for found in re.finditer(r"^\s*-\s+(\S+)", text[nets:], re.M)
                 if found.group(1).replace("\\", "") == target), None)
    if head is None:
        print(f"check_gating: ERROR cannot find net {target} in {path}")
        sys.exit(1)
    line_end = text.index("\n", nets + head.start())
    return text[:line_end] + f" ( {match.group(1)} {match.group(2)} )" + text[line_end:]


def plant(path, kind, copy, least):
    """Write a copy of a DEF with one fault"""
    text = open(path).read()
    cells, connections, pin_nets = read_def(path)
    net_of = net_index(connections)
    gates = sorted(name for name, (master, place) in cells.items() if master == GATE)
    gate = gates[0]
    gclk = net_of[(gate, "GCLK")]
    free_register = sorted(name for name in cells if name.startswith("u_ingress0.pin_data"))[0]
    if kind == "test-enable":
        tie = next(net for net, pins in connections.items()
                   if any(cells.get(inst, ("",))[0].startswith("sg13g2_tielo") for inst, pin in pins))
        moves = [((gate, "SCE"), tie)]
    elif kind == "pin-register":
        moves = [((free_register, "CLK"), gclk)]
    else:
        # Take registers off the smallest group onto the free clock until it falls below the least
        sizes = sorted((len(registers_below(name, cells, connections, net_of)[0]), name) for name in gates)
        count, gate = sizes[0]
        registers = sorted(registers_below(gate, cells, connections, net_of)[0])
        free_net = net_of[(free_register, "CLK")]
        moves = [((register, "CLK"), free_net) for register in registers[:count - least + 1]]
    for moved, target in moves:
        text = move(text, moved, target, path)
    with open(copy, "w") as out:
        out.write(text)
    print(f"check_gating: wrote {copy} with {len(moves)} connection(s) moved, the first {moves[0][0][0]}/{moves[0][0][1]} "
          f"from {net_of[moves[0][0]]} to {moves[0][1]}")


def main():
    parser = argparse.ArgumentParser(description="hold the clock gates of a placed or routed DEF to the gating rules")
    parser.add_argument("defs", nargs="+")
    parser.add_argument("--max-bits", type=int, default=32, help="most register bits behind one gate")
    parser.add_argument("--least-bits", type=int, default=16, help="fewest register bits behind one gate")
    parser.add_argument("--plant", choices=("test-enable", "pin-register", "small-group"),
                        help="write a copy of the one DEF with this fault to --copy, and check nothing")
    parser.add_argument("--copy", help="faulty copy written by --plant")
    arguments = parser.parse_args()

    if arguments.plant:
        plant(arguments.defs[0], arguments.plant, arguments.copy, arguments.least_bits)
        return

    for path in arguments.defs:
        note(f"reading {path}")
        cells, connections, pin_nets = read_def(path)
        net_of = net_index(connections)
        gates = sorted(name for name, (master, place) in cells.items() if master == GATE)
        if not gates:
            fail(f"{path} holds no {GATE}")
            continue
        scan_net = pin_nets.get("scan_en")
        if scan_net is None:
            fail(f"{path} has no scan_en port net")
            continue

        # Find the driver of each net among buffers and inverters
        drivers = {}
        for net, pins in connections.items():
            for inst, pin in pins:
                if pin in ("X", "Y") and inst in cells:
                    drivers[net] = inst

        # Trace each test enable back to scan_en
        for gate in gates:
            net = net_of.get((gate, "SCE"))
            inversions = 0
            steps = 0
            while net is not None and net != scan_net and steps < 64:
                inst = drivers.get(net)
                if inst is None or not is_buffer(cells[inst][0]):
                    net = None
                    break
                inversions += cells[inst][0].startswith("sg13g2_inv_")
                net = net_of.get((inst, "A"))
                steps += 1
            if net != scan_net:
                fail(f"{gate}/SCE does not reach scan_en through buffers and inverters")
            elif inversions % 2:
                fail(f"{gate}/SCE reaches scan_en through {inversions} inversions")

        # Walk the tree below each gate to its registers
        widest = (0.0, "")
        most = (0, "")
        fewest = (1 << 30, "")
        deepest = (0, "")
        behind = 0
        for gate in gates:
            registers, depth = registers_below(gate, cells, connections, net_of)
            if not registers:
                fail(f"{gate} reaches no register")
                continue
            behind += len(registers)
            for register in registers:
                if any(re.search(pattern, register) for pattern in EXEMPT):
                    fail(f"{gate} clocks {register}, which the gating table keeps on the free clock")
            places = [cells[register][1] for register in registers if cells[register][1]]
            span = (max(x for x, y in places) - min(x for x, y in places) + max(y for x, y in places) -
                    min(y for x, y in places)) if places else 0.0
            widest = max(widest, (span, gate))
            most = max(most, (len(registers), gate))
            fewest = min(fewest, (len(registers), gate))
            deepest = max(deepest, (depth, gate))
            if len(registers) > arguments.max_bits:
                fail(f"{gate} clocks {len(registers)} registers, over {arguments.max_bits}")
            if len(registers) < arguments.least_bits:
                fail(f"{gate} clocks {len(registers)} registers, under {arguments.least_bits}")
        note(f"{len(gates)} gates, test enables on scan_en, {behind} registers behind them, "
             f"{fewest[0]} to {most[0]} a gate ({fewest[1]}, {most[1]}), widest {widest[0]:.0f} um ({widest[1]}), "
             f"deepest {deepest[0]} levels to the registers ({deepest[1]})")

    if failures:
        print(f"check_gating: FAIL, {len(failures)} findings")
        sys.exit(1)
    print("check_gating: PASS")


if __name__ == "__main__":
    main()
