#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


def expression_bits(parts):
    # Turn one connection into its bit names, most significant first
    if not parts:
        return []
    if parts[0] == ("mark", "{"):
        bits = []
        depth = 0
        current = []
        for part in parts[1:-1]:
            if part == ("mark", "{"):
                depth += 1
            elif part == ("mark", "}"):
                depth -= 1
            if part == ("mark", ",") and depth == 0:
                bits += expression_bits(current)
                current = []
            else:
                current.append(part)
        return bits + expression_bits(current)
    if parts[0][0] == "number":
        return ["const:" + "".join(value for _, value in parts)]
    text = parts[0][1]
    if len(parts) >= 4 and parts[1] == ("mark", "[") and parts[-1] == ("mark", "]"):
        inner = [value for _, value in parts[2:-1]]
        if ":" in inner:
            high, low = int(inner[0]), int(inner[2])
            step = -1 if high >= low else 1
            return [f"{text}[{index}]" for index in range(high, low + step, step)]
        return [f"{text}[{inner[0]}]"]
    return [text]


class Netlist:
    def __init__(self, path):
        self.buses = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.alias = {}
        self.nets = set()
        self.parse(open(path).read())

    def declare(self, kind, width, names):
        for name in names:
            if width:
                high, low = width
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                self.buses[name] = (high, low)
            else:
                bits = [name]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)

    def parse(self, text):
        stream = list(tokens(text))
        statements = []
        current = []
        for token in stream:
            if token == ("mark", ";"):
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements:
            if not statement:
                continue
            head = statement[0][1]
            if head in ("module", "endmodule"):
                continue
            if head in ("input", "output", "wire", "inout"):
                rest = statement[1:]
                width = None
                if rest and rest[0] == ("mark", "["):
                    width = (int(rest[1][1]), int(rest[3][1]))
                    rest = rest[5:]
                names = [value for kind, value in rest if kind == "name"]
                self.nets.update(names)
                self.declare(head, width, names)
                continue
            if head == "assign":
                equals = statement.index(("mark", "="))
                left = self.expand(statement[1:equals])
                right = self.expand(statement[equals + 1:])
                for target, source in zip(left, right):
                    self.alias[target] = source
                continue
            self.instance(statement)

    def expand(self, parts):
        bits = expression_bits(parts)
        out = []
        for bit in bits:
            if bit in self.buses:
                high, low = self.buses[bit]
                step = -1 if high >= low else 1
                out += [f"{bit}[{index}]" for index in range(high, low + step, step)]
            else:
                out.append(bit)
        return out

    def instance(self, statement):
        master = statement[0][1]
        name = statement[1][1]
        pins = {}
        index = 2
        while index < len(statement):
            if statement[index] == ("mark", ".") and statement[index + 1][0] == "name":
                pin = statement[index + 1][1]
                start = index + 3
                end = start
                depth = 1
                while depth:
                    if statement[end] == ("mark", "("):
                        depth += 1
                    elif statement[end] == ("mark", ")"):
                        depth -= 1
                    end += 1
                pins[pin] = self.expand(statement[start:end - 1])
                index = end
            else:
                index += 1
        self.cells[name] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def read_liberty(paths):
    # Pin directions and one-input functions of every cell
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if found and cell:
                pin = found.group(2)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and cell and pin:
                directions[cell][pin] = found.group(1)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and cell and pin:
                functions[cell][pin] = found.group(1).replace(" ", "")
    return directions, functions


def cell_kind(master, directions, functions):
    pins = directions.get(master, {})
    inputs = [pin for pin, way in pins.items() if way == "input"]
    outputs = [pin for pin, way in pins.items() if way == "output"]
    if "SCD" in inputs and "CLK" in inputs:
        return "scan_flop"
    if len(inputs) == 1 and len(outputs) == 1:
        function = functions[master].get(outputs[0], "")
        if function in (inputs[0], f"({inputs[0]})"):
            return "buffer"
        if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"!({inputs[0]})", f"{inputs[0]}'"):
            return "inverter"
    return "other"


class Design:
    def __init__(self, netlist_path, liberty_paths, clock_gate_models):
        self.netlist = Netlist(netlist_path)
        self.directions, self.functions = read_liberty(liberty_paths)
        for master, (enable, clock, output) in clock_gate_models.items():
            self.directions[master] = {enable: "input", "SCE": "input", clock: "input", output: "output"}
        self.clock_gates = clock_gate_models
        self.drivers = {}
        for name, (master, pins) in self.netlist.cells.items():
            for pin, bits in pins.items():
                if self.directions.get(master, {}).get(pin) == "output":
                    for bit in bits:
                        self.drivers[self.netlist.resolve(bit)] = (name, pin)
        self.kinds = {name: cell_kind(master, self.directions, self.functions)
                      for name, (master, _) in self.netlist.cells.items()}
        self.clock_memo = {}

    def net_of(self, cell, pin):
        bits = self.netlist.cells[cell][1].get(pin, [])
        return self.netlist.resolve(bits[0]) if bits else None

    def input_of(self, cell):
        master = self.netlist.cells[cell][0]
        pins = self.directions[master]
        return [pin for pin, way in pins.items() if way == "input"][0]

    def clock_root(self, net):
        # Follow a clock net back through buffers, inverters and clock gates
        path = []
        while True:
            if net in self.clock_memo:
                root = self.clock_memo[net]
                break
            path.append(net)
            if net in self.netlist.inputs:
                root = net
                break
            driver = self.drivers.get(net)
            if driver is None:
                root = "undriven"
                break
            cell, _ = driver
            master = self.netlist.cells[cell][0]
            if self.kinds[cell] in ("buffer", "inverter"):
                net = self.net_of(cell, self.input_of(cell))
            elif master in self.clock_gates:
                net = self.net_of(cell, self.clock_gates[master][1])
            else:
                root = f"{master} {cell}"
                break
        for step in path:
            self.clock_memo[step] = root
        return root

    def trace(self, index):
        # Walk one chain back from its scan output to its scan input
        net = self.netlist.resolve(f"scan_out[{index}]")
        flops = []
        inverted = 0
        visited = set()
        while True:
            if net in visited:
                return None, f"chain {index} loops at net {net}"
            visited.add(net)
            if net in self.netlist.inputs:
                if net != f"scan_in[{index}]":
                    return None, f"chain {index} starts at input {net}, not at scan_in[{index}]"
                break
            if net.startswith("const:"):
                return None, f"chain {index} is tied to {net[6:]} after {len(flops)} flops"
            driver = self.drivers.get(net)
            if driver is None:
                return None, f"chain {index} has an undriven net {net} after {len(flops)} flops"
            cell, pin = driver
            kind = self.kinds[cell]
            master = self.netlist.cells[cell][0]
            if kind == "buffer":
                net = self.net_of(cell, self.input_of(cell))
            elif kind == "inverter":
                inverted ^= 1
                net = self.net_of(cell, self.input_of(cell))
            elif kind == "scan_flop":
                if pin not in ("Q", "Q_N"):
                    return None, f"chain {index} leaves {cell} by pin {pin}"
                if pin == "Q_N":
                    inverted ^= 1
                flops.append(cell)
                net = self.net_of(cell, "SCD")
            else:
                return None, f"chain {index} passes through {master} {cell} after {len(flops)} flops"
        flops.reverse()
        clocks = sorted({self.clock_root(self.net_of(flop, "CLK")) for flop in flops})
        return {"index": index, "flops": flops, "inverted": inverted, "clocks": clocks}, None


def stitch_log_lengths(path):
    lengths = {}
    for line in open(path):
        found = re.match(r"scan_stitch: chain (\d+) on (\w+), (\d+) flops", line)
        if found:
            lengths[int(found.group(1))] = (found.group(2), int(found.group(3)))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--stitch-log")
    parser.add_argument("--table", help="chain table to write")
    parser.add_argument("--header", help="Verilog header with the chain table")
    parser.add_argument("--broken", help="write a copy of the netlist with one chain broken")
    parser.add_argument("--break-chain", type=int, default=3)
    parser.add_argument("--sim-copy", help="write a copy whose nets share no name with an instance")
    args = parser.parse_args()

    # Read the netlist and the cell views
    print(f"scan chains: reading {args.netlist}", flush=True)
    gates = {"sg13g2_slgcp_1": ("GATE", "CLK", "GCLK")}
    design = Design(args.netlist, args.liberty, gates)
    scan_flops = sorted(name for name, kind in design.kinds.items() if kind == "scan_flop")
    print(f"scan chains: {len(design.netlist.cells)} cells, {len(scan_flops)} scan flops")

    # Trace every chain
    errors = []
    chains = []
    for index in range(args.chains):
        chain, error = design.trace(index)
        if error:
            errors.append(error)
            continue
        chains.append(chain)
        clock = ",".join(chain["clocks"])
        print(f"scan chains: chain {index} on {clock}, {len(chain['flops'])} flops, "
              f"{'inverting' if chain['inverted'] else 'not inverting'}")
        if len(chain["clocks"]) != 1:
            errors.append(f"chain {index} mixes clocks {clock}")
        elif chain["clocks"][0] not in ("core_clk", "rpt_clk"):
            errors.append(f"chain {index} is clocked from {clock}, not from core_clk or rpt_clk")

    # Every scan flop is on exactly one chain
    owner = {}
    for chain in chains:
        for flop in chain["flops"]:
            if flop in owner:
                errors.append(f"{flop} is on chains {owner[flop]} and {chain['index']}")
            owner[flop] = chain["index"]
    if len(chains) == args.chains:
        missing = [flop for flop in scan_flops if flop not in owner]
        for flop in missing[:5]:
            errors.append(f"{flop} is on no chain")
        if len(missing) > 5:
            errors.append(f"{len(missing) - 5} more scan flops are on no chain")

    # Compare with the stitch log
    if args.stitch_log:
        logged = stitch_log_lengths(args.stitch_log)
        if len(logged) != args.chains:
            errors.append(f"the stitch log lists {len(logged)} chains, not {args.chains}")
        for chain in chains:
            clock, length = logged.get(chain["index"], (None, None))
            if length != len(chain["flops"]) or [clock] != chain["clocks"]:
                errors.append(f"chain {chain['index']}: the stitch log gives {length} flops on {clock}, "
                              f"the netlist {len(chain['flops'])} on {','.join(chain['clocks'])}")

    # Break one chain in a copy by skipping a flop in its middle
    if args.broken and len(chains) == args.chains:
        chain = chains[args.break_chain]
        middle = len(chain["flops"]) // 2
        victim = chain["flops"][middle]
        earlier = chain["flops"][middle - 1]
        write_broken(args.netlist, args.broken, victim, earlier)
        print(f"scan chains: wrote {args.broken}, chain {args.break_chain} with the scan input of "
              f"{victim} taken from the scan input of {earlier}, which skips one flop")

    # Rename nets that share a name with an instance, which the simulator refuses
    if args.sim_copy:
        clashes = set(design.netlist.cells) & design.netlist.nets
        write_renamed(args.netlist, args.sim_copy, clashes)
        print(f"scan chains: wrote {args.sim_copy} with {len(clashes)} nets renamed that share a name with an instance")

    # Write the chain table
    if args.table and not errors:
        with open(args.table, "w") as table:
            for chain in chains:
                table.write(f"{chain['index']} {chain['clocks'][0]} {len(chain['flops'])} {chain['inverted']}\n")
                for flop in chain["flops"]:
                    table.write(f"  {flop}\n")
    if args.header and not errors:
        with open(args.header, "w") as header:
            header.write("// Generated by tests/scan/scan_chains.py from the placed netlist\n")
            header.write(f"localparam integer CHAIN_COUNT = {len(chains)};\n")
            for name, values in (
                ("CHAIN_LENGTH", [len(chain["flops"]) for chain in chains]),
                ("CHAIN_REPORT", [int(chain["clocks"][0] == "rpt_clk") for chain in chains]),
                ("CHAIN_INVERTED", [chain["inverted"] for chain in chains]),
            ):
                body = ", ".join(str(value) for value in values)
                header.write(f"localparam integer {name} [0:{len(chains) - 1}] = '{{{body}}};\n")

    for error in errors:
        print(f"scan chains: ERROR {error}")
    total = sum(len(chain["flops"]) for chain in chains)
    print(f"scan chains: {len(chains)} of {args.chains} chains traced, {total} of {len(scan_flops)} scan flops, "
          f"{len(errors)} errors")
    return 1 if errors else 0


def write_renamed(source, target, clashes):
    # Rename a net where it is declared or connected, never the instance
    text = open(source).read()
    usage = re.compile(r"(\(\s*|\bwire\s+|\bassign\s+|=\s*)(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)(?=\s*[);,=])")

    def rename(found):
        name = found.group(2)
        plain = name[1:].rstrip() if name.startswith("\\") else name
        if plain not in clashes:
            return found.group(0)
        if name.startswith("\\"):
            return found.group(1) + "\\" + plain + "_net "
        return found.group(1) + plain + "_net"

    with open(target, "w") as out:
        out.write(usage.sub(rename, text))


def instance_span(text, name):
    # Find the text of one instance statement
    plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name)
    written = re.escape(name) if plain else re.escape("\\" + name) + r"\s"
    found = re.search(r"\s" + written + r"\s*\(", text)
    if not found:
        raise SystemExit(f"scan chains: instance {name} not found in the netlist text")
    return found.start(), text.index(";", found.start())


def write_broken(source, target, victim, earlier):
    # Give the victim the scan input of the flop before it, keeping the rest of the text
    text = open(source).read()
    start, end = instance_span(text, earlier)
    connection = re.search(r"\.SCD\((.*?)\)\s*[,)]", text[start:end], flags=re.S)
    if not connection:
        raise SystemExit(f"scan chains: no SCD pin on {earlier}")
    start, end = instance_span(text, victim)
    changed, count = re.subn(r"\.SCD\((.*?)\)(\s*[,)])", lambda found: f".SCD({connection.group(1)}){found.group(2)}",
                             text[start:end], flags=re.S)
    if count != 1:
        raise SystemExit(f"scan chains: no single SCD pin on {victim}")
    with open(target, "w") as out:
        out.write(text[:start] + changed + text[end:])


if __name__ == "__main__":
    sys.exit(main())
