# Scan chain tracer
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\(\*.*?\*\)|\S", re.S)
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)")


def stop(message):
    print(message, flush=True)
    sys.exit(1)


class Cell:
    def __init__(self):
        self.inputs = set()
        self.outputs = {}
        self.flop = False
        self.clock_gate = False
        self.clock_pin = None
        self.flop_clock = None
        self.scan_in = None
        self.scan_outputs = {}

    def follower(self):
        # Return the input pin and inversion of a buffer or inverter, else None
        if self.flop or self.clock_gate or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        pin = next(iter(self.inputs))
        function = re.sub(r"[\s()]", "", next(iter(self.outputs.values())) or "")
        if function == pin:
            return pin, 0
        if function in ("!" + pin, pin + "'"):
            return pin, 1
        return None


def read_liberty(path, cells):
    # Walk the groups by brace depth and keep the pins of each cell
    stack = []
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            text = re.sub(r'"[^"]*"', lambda match: match.group(0).replace("{", "").replace("}", ""), line)
            group = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", text)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                inside_test = "test_cell" in stack[:-1] or kind == "test_cell"
                if kind == "cell":
                    cell = cells.setdefault(name, Cell())
                elif kind == "pin" and cell is not None:
                    pin = (name, inside_test, {})
                elif kind == "ff" and cell is not None and not inside_test:
                    cell.flop = True
                opened = text.count("{") - 1
            else:
                opened = text.count("{")
                attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if attribute and pin is not None:
                    pin[2][attribute.group(1)] = attribute.group(2).strip()
                elif attribute and cell is not None and attribute.group(1) == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif attribute and cell is not None and stack[-1:] == ["ff"] and "test_cell" not in stack \
                        and attribute.group(1) == "clocked_on":
                    cell.flop_clock = attribute.group(2).strip()
            for _ in range(opened):
                stack.append("")
            for _ in range(text.count("}")):
                kind = stack.pop()
                if kind == "pin" and pin is not None:
                    name, inside_test, attributes = pin
                    signal = attributes.get("signal_type", "")
                    if inside_test:
                        if signal == "test_scan_in":
                            cell.scan_in = name
                        elif signal == "test_scan_out":
                            cell.scan_outputs[name] = 0
                        elif signal == "test_scan_out_inverted":
                            cell.scan_outputs[name] = 1
                    elif attributes.get("direction") == "output":
                        cell.outputs[name] = attributes.get("function")
                    elif attributes.get("direction") == "input":
                        cell.inputs.add(name)
                        if attributes.get("clock_gate_clock_pin") == "true":
                            cell.clock_pin = name
                    pin = None
                elif kind == "cell":
                    cell = None


class Netlist:
    def __init__(self):
        self.ports = []
        self.ranges = {}
        self.instances = []
        self.assigns = []


def constant_bits(token):
    match = CONSTANT.fullmatch(token)
    width = int(match.group(1)) if match.group(1) else 32
    value = match.group(3).replace("_", "")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    if re.search(r"[xXzZ?]", value):
        return ["1'bx"] * width
    bits = bin(int(value, base))[2:].zfill(width)[-width:]
    return ["1'b" + bit for bit in bits]


def bit_names(netlist, name, select):
    # Name every bit of a net, most significant first
    if select is None:
        if name in netlist.ranges:
            msb, lsb = netlist.ranges[name]
            select = (msb, lsb)
        else:
            return [name]
    msb, lsb = select
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_expression(netlist, tokens, position):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            more, position = parse_expression(netlist, tokens, position)
            bits.extend(more)
        return bits, position + 1
    if CONSTANT.fullmatch(token):
        return constant_bits(token), position + 1
    name = token[1:] if token.startswith("\\") and not re.search(r"[\[\].]", token[1:]) else token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            lsb = int(tokens[position + 3])
            position += 5
        else:
            lsb = msb
            position += 3
            if name not in netlist.ranges:
                return [f"{name}[{msb}]"], position
        return bit_names(netlist, name, (msb, lsb)), position
    return bit_names(netlist, name, None), position


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("(*")]
    netlist = None
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "module":
            name = tokens[position + 1]
            if name == top:
                netlist = Netlist()
            position = tokens.index(";", position) + 1
            continue
        if token == "endmodule":
            if netlist is not None:
                return netlist
            position += 1
            continue
        end = tokens.index(";", position)
        if netlist is None:
            position = end + 1
            continue
        statement = tokens[position:end]
        position = end + 1
        if token in ("input", "output", "inout", "wire"):
            select = None
            rest = statement[1:]
            if rest and rest[0] in ("wire", "logic", "reg"):
                rest = rest[1:]
            if rest and rest[0] == "[":
                select = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                if name.startswith("\\") and not re.search(r"[\[\].]", name[1:]):
                    name = name[1:]
                if select is not None:
                    netlist.ranges[name] = select
                if token != "wire":
                    netlist.ports.append((token, name, select))
            continue
        if token == "assign":
            equals = statement.index("=")
            left, _ = parse_expression(netlist, statement, 1)
            right, _ = parse_expression(netlist, statement, equals + 1)
            netlist.assigns.extend(zip(left, right))
            continue
        if token in ("supply0", "supply1", "tri", "parameter", "localparam"):
            continue
        cell = token
        index = 1
        if statement[index] == "#":
            depth = 0
            while True:
                index += 1
                if statement[index] == "(":
                    depth += 1
                elif statement[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            index += 1
        instance = statement[index]
        pins = {}
        index += 2
        while index < len(statement) and statement[index] == ".":
            pin = statement[index + 1]
            if statement[index + 3] == ")":
                pins[pin] = []
                index += 4
            else:
                bits, index = parse_expression(netlist, statement, index + 3)
                pins[pin] = bits
                index += 1
            if index < len(statement) and statement[index] == ",":
                index += 1
        netlist.instances.append((cell, instance, pins))
    if netlist is not None:
        stop(f"scan: {path} ends inside module {top}")
    stop(f"scan: module {top} not found in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True, help="clock port of each chain, in chain order")
    parser.add_argument("--chains", required=True, help="file to write the chain lengths and inversions to")
    parser.add_argument("--include", required=True, help="file to write the bench declarations to")
    parser.add_argument("--bench-ports", default="", help="ports that the bench declares itself")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    try:
        netlist = read_netlist(args.netlist, args.top)
    except (IndexError, ValueError, KeyError) as error:
        stop(f"scan: {args.netlist} is not a netlist that can be read ({type(error).__name__}: {error})")
    print(f"scan: read {len(netlist.instances)} instances and {len(netlist.ports)} ports of {args.top}")

    # Index every bit by its driver and its loads
    drivers = {}
    loads = {}
    unknown = set()
    for direction, name, select in netlist.ports:
        for bit in bit_names(netlist, name, select):
            if direction == "input":
                drivers[bit] = ("port", name, bit)
            elif direction == "output":
                loads.setdefault(bit, []).append(("port", name, bit))
    for left, right in netlist.assigns:
        drivers[left] = ("assign", None, right)
        loads.setdefault(right, []).append(("assign", None, left))
    skipped = 0
    for index, (cell_name, instance, pins) in enumerate(netlist.instances):
        cell = cells.get(cell_name)
        if cell is None:
            unknown.add(cell_name)
            continue
        if not pins:
            skipped += 1
            continue
        for pin, bits in pins.items():
            if len(bits) != 1:
                continue
            if pin in cell.outputs:
                drivers[bits[0]] = ("cell", index, pin)
            elif pin in cell.inputs:
                loads.setdefault(bits[0], []).append(("cell", index, pin))
    print(f"scan: {skipped} instances without ports skipped")
    print(f"scan: cells outside the library: {' '.join(sorted(unknown)) or 'none'}")

    flops = [index for index, (cell_name, _, _) in enumerate(netlist.instances)
             if cell_name in cells and cells[cell_name].flop]
    print(f"scan: {len(flops)} flip-flops")

    def follow(start, inversion):
        # Collect the scan inputs and output ports reached through buffers and inverters
        reached = []
        pending = [(start, inversion)]
        seen = set()
        while pending:
            bit, parity = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for kind, owner, pin in loads.get(bit, []):
                if kind == "port":
                    if owner == "scan_out":
                        reached.append(("port", pin, parity))
                elif kind == "assign":
                    pending.append((pin, parity))
                else:
                    cell_name, _, pins = netlist.instances[owner]
                    cell = cells[cell_name]
                    if cell.flop and pin == cell.scan_in:
                        reached.append(("flop", owner, parity))
                        continue
                    through = cell.follower()
                    if through is not None and through[0] == pin:
                        output = next(iter(cell.outputs))
                        if pins.get(output):
                            pending.append((pins[output][0], parity ^ through[1]))
        return reached

    def clock_root(index):
        # Walk back from a clock pin through the tree and the clock gates to a port
        cell_name, _, pins = netlist.instances[index]
        bit = pins.get(cells[cell_name].flop_clock, [None])[0]
        for _ in range(1000):
            driver = drivers.get(bit)
            if driver is None:
                return f"undriven net {bit}"
            kind, owner, pin = driver
            if kind == "port":
                return owner
            if kind == "assign":
                bit = pin
                continue
            driver_name, driver_instance, driver_pins = netlist.instances[owner]
            cell = cells[driver_name]
            if cell.clock_gate and cell.clock_pin:
                bit = driver_pins[cell.clock_pin][0]
                continue
            through = cell.follower()
            if through is None:
                return f"{driver_name} {driver_instance}"
            bit = driver_pins[through[0]][0]
        return "a loop"

    widths = {name: len(bit_names(netlist, name, select)) for direction, name, select in netlist.ports}
    clocks = args.clocks.split()
    for port in ("scan_in", "scan_out"):
        if widths.get(port) != len(clocks):
            stop(f"scan: port {port} has {widths.get(port, 0)} bits but {len(clocks)} chains are expected")
    scan_in = [f"scan_in[{chain}]" for chain in range(len(clocks))]

    # Trace each chain from its scan_in bit to a scan_out bit
    failures = []
    on_chain = set()
    results = []
    for chain, start in enumerate(scan_in):
        expected_end = f"scan_out[{chain}]"
        members = []
        bit = start
        parity = 0
        last = "scan_in"
        end = None
        while True:
            reached = follow(bit, parity)
            if not reached:
                failures.append(f"chain {chain} is broken after {last}: its output reaches no scan input or port")
                break
            if len(reached) > 1:
                names = [netlist.instances[item[1]][1] if item[0] == "flop" else item[1] for item in reached]
                failures.append(f"chain {chain} forks after {last} into {', '.join(names[:4])}")
                break
            kind, target, parity = reached[0]
            if kind == "port":
                end = target
                break
            if target in on_chain:
                failures.append(f"chain {chain} reaches {netlist.instances[target][1]} a second time")
                break
            on_chain.add(target)
            members.append(target)
            cell_name, last, pins = netlist.instances[target]
            outputs = [(pins[pin][0], parity ^ inverted) for pin, inverted in cells[cell_name].scan_outputs.items()
                       if pins.get(pin)]
            if len(outputs) != 1:
                # Both outputs may be wired, so pick the one that leads on
                live = [(output, polarity) for output, polarity in outputs if follow(output, polarity)]
                if len(live) != 1:
                    failures.append(f"chain {chain} is broken after {last}: {len(live)} of its outputs lead on")
                    break
                outputs = live
            bit, parity = outputs[0]
        if end is None:
            results.append(None)
            continue
        if end != expected_end:
            failures.append(f"chain {chain} ends on {end} instead of {expected_end}")
        domains = {}
        for index in members:
            domains.setdefault(clock_root(index), []).append(netlist.instances[index][1])
        for root, names in domains.items():
            if root != clocks[chain]:
                failures.append(f"chain {chain} holds {len(names)} flip-flops clocked from {root}, not "
                                f"{clocks[chain]}, such as {names[0]}")
        inverting = "inverting" if parity else "non-inverting"
        print(f"scan: chain {chain} from scan_in[{chain}] to {end}: {len(members)} flip-flops on "
              f"{clocks[chain]}, {inverting}")
        results.append((len(members), parity))

    # Every flip-flop must sit on a chain
    off_chain = [netlist.instances[index][1] for index in flops if index not in on_chain]
    if off_chain:
        failures.append(f"{len(off_chain)} flip-flops are on no chain, such as {', '.join(off_chain[:4])}")
    else:
        print(f"scan: all {len(flops)} flip-flops are on a chain")

    for failure in failures:
        print(f"scan: error: {failure}")
    if failures:
        sys.exit(1)
    with open(args.chains, "w") as handle:
        for chain, (length, parity) in enumerate(results):
            handle.write(f"{chain} {length} {parity}\n")

    # Declare the chains and every port that the bench leaves idle
    own = set(args.bench_ports.split())
    with open(args.include, "w") as handle:
        handle.write(f"// Written by scripts/scan_chains.py from {args.netlist}\n")
        handle.write(f"localparam int CHAINS = {len(results)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length, _ in results)}}};\n")
        handle.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(parity) for _, parity in results)}}};\n")
        for direction, name, select in netlist.ports:
            if name in own:
                continue
            width = f"[{select[0]}:{select[1]}] " if select is not None else ""
            if direction == "input":
                handle.write(f"logic {width}{name} = '0;\n")
            else:
                handle.write(f"wire {width}{name};\n")


if __name__ == "__main__":
    main()
