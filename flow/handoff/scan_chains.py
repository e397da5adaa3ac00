#!/usr/bin/env python3
import argparse
import re
import sys
import time

TOKEN = re.compile(r"""\s*(?:
    (?P<escaped>\\\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;:\#=])
  | (?P<other>\S)
)""", re.X | re.S)

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
CONSTANT = "<constant>"


class Fault(Exception):
    pass


def cell_kind(cell):
    if not STANDARD_CELL.search(cell):
        return "other"
    for prefix, kind in (("SDF", "flop"), ("DLL", "latch"), ("DHL", "latch"), ("BUF", "buffer"),
                         ("HB", "buffer"), ("INV", "inverter"), ("CKINV", "inverter"), ("TIE", "tie")):
        if cell.startswith(prefix):
            return kind
    return "logic"


# netlist reader

class Netlist:
    def __init__(self):
        self.ports = {}
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.drivers = {}
        self.unknown_pins = {}


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "comment":
            continue
        yield kind, match.group(kind), match.start(kind)


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def statements(text):
    current = []
    for token in tokens(text):
        if token[0] == "other":
            raise Fault(f"unparsed netlist line {line_of(text, token[2])}: '{token[1]}'")
        if token[1] == "endmodule" and not current:
            yield [token]
            continue
        current.append(token)
        if token[1] == ";":
            yield current
            current = []
    if current:
        raise Fault(f"unparsed netlist line {line_of(text, current[0][2])}: statement not closed by ';'")


def net_name(token):
    kind, value = token[0], token[1]
    if kind == "escaped":
        value = value[1:]
        return value if SIMPLE_NAME.match(value) else "\\" + value
    if kind == "name":
        return value
    return None


class Expression:
    def __init__(self, text, statement, ranges):
        self.text = text
        self.statement = statement
        self.ranges = ranges
        self.index = 0

    def fail(self, what):
        position = self.statement[min(self.index, len(self.statement) - 1)][2]
        raise Fault(f"unparsed netlist line {line_of(self.text, position)}: {what}")

    def peek(self):
        return self.statement[self.index][1] if self.index < len(self.statement) else None

    def take(self, expected=None):
        if self.index >= len(self.statement):
            self.fail("statement ends early")
        token = self.statement[self.index]
        if expected is not None and token[1] != expected:
            self.fail(f"expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token

    def integer(self):
        token = self.take()
        if token[0] != "number":
            self.fail(f"expected a number, found '{token[1]}'")
        return int(token[1])

    def bits(self):
        # bit list of one connection, most significant first
        if self.peek() == "{":
            self.take("{")
            found = self.bits()
            while self.peek() == ",":
                self.take(",")
                found += self.bits()
            self.take("}")
            return found
        token = self.take()
        if token[0] == "constant":
            width = token[1].split("'")[0]
            return [CONSTANT] * (int(width) if width else 1)
        base = net_name(token)
        if base is None:
            self.fail(f"unexpected '{token[1]}' in a connection")
        if self.peek() == "[":
            self.take("[")
            high = self.integer()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.integer()
            self.take("]")
        elif base in self.ranges:
            high, low = self.ranges[base]
        else:
            return [base]
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]


def declared_bits(base, ranges):
    if base not in ranges:
        return [base]
    high, low = ranges[base]
    step = -1 if high >= low else 1
    return [f"{base}[{bit}]" for bit in range(high, low + step, step)]


def read_netlist(path, top):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Fault(f"netlist not read: {error}")

    netlist = Netlist()
    module = None
    found = False
    for statement in statements(text):
        expression = Expression(text, statement, netlist.ranges)
        head = statement[0][1]

        if head == "module":
            expression.take()
            module = net_name(expression.take())
            if module == top:
                found = True
            continue
        if head == "endmodule":
            module = None
            continue
        if module is None:
            expression.fail(f"'{head}' outside a module")
        if module != top:
            continue

        if head in ("input", "output", "inout", "wire"):
            expression.take()
            span = None
            if expression.peek() == "[":
                expression.take("[")
                high = expression.integer()
                expression.take(":")
                span = (high, expression.integer())
                expression.take("]")
            while True:
                name = net_name(expression.take())
                if name is None:
                    expression.fail(f"bad name in a '{head}' declaration")
                if span is not None:
                    netlist.ranges[name] = span
                if head != "wire":
                    netlist.directions[name] = head
                if expression.take()[1] == ";":
                    break
            continue

        if head == "assign":
            expression.take()
            target = expression.bits()
            expression.take("=")
            source = expression.bits()
            expression.take(";")
            if len(target) != len(source):
                expression.fail("assign of unequal widths")
            for left, right in zip(target, source):
                index = len(netlist.instances)
                netlist.instances.append(("<assign>", f"assign {left}", {"A": [right], "Y": [left]}))
                netlist.drivers.setdefault(left, []).append((index, "Y"))
            continue

        if statement[0][0] not in ("name", "escaped") or len(statement) < 4:
            expression.fail(f"unparsed statement starting '{head}'")
        cell = net_name(expression.take())
        token = expression.take()
        name = net_name(token)
        if name is None:
            expression.fail(f"bad instance name '{token[1]}'")
        name = name.lstrip("\\")
        expression.take("(")
        connections = {}
        while expression.peek() == ".":
            expression.take(".")
            pin = expression.take()[1]
            expression.take("(")
            connections[pin] = [] if expression.peek() == ")" else expression.bits()
            expression.take(")")
            if expression.peek() == ",":
                expression.take(",")
        expression.take(")")
        expression.take(";")
        netlist.instances.append((cell, name, connections))

    if not found:
        raise Fault(f"no module {top} in {path}")
    for base in netlist.directions:
        netlist.ports[base] = declared_bits(base, netlist.ranges)
    return netlist


# chain tracing

def pin_bits(pin, nets, port_range):
    # bit names of a bus pin, by the module's own range where it is known
    if not nets:
        return []
    if len(nets) == 1 and port_range is None:
        return [(pin, nets[0])]
    high, low = port_range if port_range else (len(nets) - 1, 0)
    step = -1 if high >= low else 1
    indices = list(range(high, low + step, step))
    if len(indices) != len(nets):
        raise Fault(f"pin {pin} has {len(nets)} bits, the block declares {len(indices)}")
    return [(f"{pin}[{bit}]", net) for bit, net in zip(indices, nets)]


def index_drivers(netlist, blocks):
    for base, bits in netlist.ports.items():
        if netlist.directions[base] == "input":
            for bit in bits:
                netlist.drivers.setdefault(bit, []).append((None, bit))
    # pins of macros and of blocks outside their scan ports have no known direction: they count as loads
    # on a net with a known driver, and a scan path that meets only such pins fails
    for index, (cell, name, connections) in enumerate(netlist.instances):
        if cell == "<assign>":
            continue
        block = blocks.get(cell)
        standard = STANDARD_CELL.search(cell)
        for pin, nets in connections.items():
            if block is not None:
                bits = pin_bits(pin, nets, block["ranges"].get(pin))
            else:
                bits = pin_bits(pin, nets, None)
            for bit, net in bits:
                if net == CONSTANT:
                    continue
                if standard and pin in CELL_OUTPUTS:
                    netlist.drivers.setdefault(net, []).append((index, bit))
                elif block is not None and bit in block["outputs"]:
                    netlist.drivers.setdefault(net, []).append((index, bit))
                elif not standard and (block is None or bit not in block["inputs"]):
                    netlist.unknown_pins.setdefault(net, []).append((index, bit))


def trace_back(netlist, blocks, net, reader):
    # from a scan input back to the chain member or port that drives it
    inverted = 0
    for _ in range(10000):
        if net == CONSTANT:
            return ("tied", None), inverted
        drivers = netlist.drivers.get(net, [])
        if len(drivers) > 1:
            names = ", ".join(describe(netlist, driver) for driver in drivers)
            raise Fault(f"net {net} on the scan path of {reader} has {len(drivers)} drivers: {names}")
        if not drivers:
            others = netlist.unknown_pins.get(net, [])
            if others:
                names = ", ".join(describe(netlist, pin) for pin in others)
                raise Fault(f"unknown cell in the scan path of {reader}: net {net} has no known driver, only {names}")
            raise Fault(f"scan path of {reader}: net {net} is driven by nothing")
        index, bit = drivers[0]
        if index is None:
            if bit.startswith(SCAN_IN + "[") or bit == SCAN_IN:
                return ("in", bit), inverted
            raise Fault(f"scan path of {reader} starts at input port {bit}, not a scan input")
        cell, name, connections = netlist.instances[index]
        kind = "buffer" if cell == "<assign>" else cell_kind(cell)
        if kind in ("buffer", "inverter"):
            inputs = connections.get("A", [])
            if len(inputs) != 1:
                raise Fault(f"scan path of {reader}: {cell} {name} has no input A")
            inverted ^= kind == "inverter"
            net = inputs[0]
            continue
        if kind == "flop" and bit == "QN":
            return ("flop", index), inverted
        if kind == "latch" and bit == "Q":
            return ("latch", index), inverted
        if kind == "tie":
            return ("tied", None), inverted
        if cell in blocks and bit.startswith(SCAN_OUT):
            return ("segment", index, bit), inverted
        raise Fault(f"unknown cell in the scan path of {reader}: {cell} {name} pin {bit}")
    raise Fault(f"scan path of {reader} does not end (a loop of buffers)")


def describe(netlist, pin):
    index, bit = pin
    if index is None:
        return f"port {bit}"
    cell, name, _ = netlist.instances[index]
    return f"{cell} {name}/{bit}"


def member_name(netlist, member):
    if member[0] in ("in", "out"):
        return f"port {member[1]}"
    cell, name, _ = netlist.instances[member[1]]
    if member[0] == "segment":
        return f"{name}/{member[2]}"
    return f"{member[0]} {name}"


def scan_input(netlist, blocks, member):
    # the net at a member's scan input
    if member[0] == "out":
        return member[1]
    cell, name, connections = netlist.instances[member[1]]
    if member[0] == "segment":
        block = blocks[cell]
        chain = block["by_out"][member[2]]
        for bit, net in pin_bits(SCAN_IN, connections.get(SCAN_IN, []), block["ranges"].get(SCAN_IN)):
            if bit == chain["in"]:
                return net
        raise Fault(f"block {name} has no connection on {chain['in']}")
    pin = "SI" if member[0] == "flop" else "D"
    nets = connections.get(pin, [])
    if len(nets) != 1:
        raise Fault(f"{member_name(netlist, member)} ({cell}) has no {pin} connection")
    return nets[0]


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def trace(netlist, blocks, faults):
    scan_ins = netlist.ports.get(SCAN_IN, [])
    scan_outs = netlist.ports.get(SCAN_OUT, [])
    if netlist.directions.get(SCAN_IN) != "input" or netlist.directions.get(SCAN_OUT) != "output":
        raise Fault(f"no input port {SCAN_IN} and output port {SCAN_OUT}")
    if len(scan_ins) != len(scan_outs):
        faults.append(f"{len(scan_ins)} scan-in ports but {len(scan_outs)} scan-out ports")

    # every member with a scan input, latches as they turn up
    pending = [("out", bit) for bit in scan_outs]
    for index, (cell, name, connections) in enumerate(netlist.instances):
        if cell_kind(cell) == "flop":
            pending.append(("flop", index))
        elif cell in blocks:
            block = blocks[cell]
            for chain in block["chains"]:
                pending.append(("segment", index, chain["out"]))

    source_of = {}
    while pending:
        member = pending.pop()
        if member in source_of:
            continue
        try:
            source, inverted = trace_back(netlist, blocks, scan_input(netlist, blocks, member),
                                          member_name(netlist, member))
        except Fault as fault:
            faults.append(str(fault))
            continue
        if source[0] == "tied":
            if member[0] == "out":
                faults.append(f"scan-out {member[1]} is reached by nothing (tied)")
            else:
                faults.append(f"{member_name(netlist, member)} is on no chain (scan input tied)")
            continue
        source_of[member] = (source, inverted)
        if source[0] == "latch":
            pending.append(source)

    followers = {}
    for member, (source, inverted) in source_of.items():
        followers.setdefault(source, []).append((member, inverted))
    for source, members in followers.items():
        if len(members) > 1:
            names = ", ".join(sorted(member_name(netlist, member) for member, _ in members))
            faults.append(f"chain forks at {member_name(netlist, source)}: it feeds {names}")

    # each chain from its scan-in bit, polarity against that bit
    chains = []
    visited = set()
    for bit in sorted(scan_ins, key=bit_index):
        number = bit_index(bit)
        member = ("in", bit)
        polarity = 0
        members = []
        while True:
            following = followers.get(member, [])
            if not following:
                if member[0] == "in":
                    faults.append(f"{bit} reaches no scan-out (it drives no scan input)")
                elif member[0] != "out":
                    faults.append(f"{bit} reaches no scan-out (the chain ends at {member_name(netlist, member)})")
                break
            member, inverted = following[0]
            if member in visited:
                faults.append(f"{member_name(netlist, member)} is reached twice (again from {bit})")
                break
            visited.add(member)
            polarity ^= inverted
            if member[0] == "out":
                break
            if member[0] == "flop":
                members.append(("flop", netlist.instances[member[1]][1], polarity))
                polarity ^= 1
            elif member[0] == "latch":
                members.append(("latch", netlist.instances[member[1]][1], polarity))
            else:
                instance = netlist.instances[member[1]][1]
                chain = blocks[netlist.instances[member[1]][0]]["by_out"][member[2]]
                for kind, flop, inner in chain["members"]:
                    members.append((kind, f"{instance}/{flop}", polarity ^ inner))
                polarity ^= chain["polarity"]
        if member[0] == "out":
            chains.append({"number": number, "in": bit, "out": member[1], "polarity": polarity,
                           "members": members})
            expected = bit.replace(SCAN_IN, SCAN_OUT, 1)
            if member[1] != expected:
                faults.append(f"chain {number} enters at {bit} but leaves at {member[1]}")

    # members that no chain reached, where their own trace did not fail already
    stranded = []
    for member in source_of:
        if member not in visited and member[0] == "out":
            faults.append(f"scan-out {member[1]} is reached by no scan-in port")
        elif member not in visited:
            stranded.append(member_name(netlist, member))
    if stranded:
        names = ", ".join(sorted(stranded)[:5]) + (", ..." if len(stranded) > 5 else "")
        faults.append(f"{len(stranded)} chain members are on no chain from a scan-in port: {names}")
    if len(chains) != len(scan_ins) or len(chains) != len(scan_outs):
        faults.append(f"{len(chains)} chains traced for {len(scan_ins)} scan-in and {len(scan_outs)} scan-out ports")
    return chains


# chain lists: a design line, the scan ports' ranges, then each chain with its members in shift order, the first
# after scan-in first
#
#   chain N in scan_in[N] out scan_out[N] length FLOPS polarity +|-
#   flop N POSITION +|- INSTANCE
#   latch N POSITION +|- INSTANCE
#
# The scan flops have only QN, so a chain inverts at every flop: a member's sign is + where it holds the bit as
# applied at scan-in, and the chain's sign is that of scan-out against scan-in. A lockup latch takes the position of
# the flop before it and is not counted in the length.

def port_range(netlist, base):
    if base in netlist.ranges:
        high, low = netlist.ranges[base]
        return f"{base}[{high}:{low}]"
    return base


def write_chains(path, top, netlist, chains):
    flops = [sum(kind == "flop" for kind, _, _ in chain["members"]) for chain in chains]
    lines = [f"design {top} chains {len(chains)} flops {sum(flops)} longest {max(flops, default=0)}",
             f"ports {port_range(netlist, SCAN_IN)} {port_range(netlist, SCAN_OUT)}"]
    for chain, length in zip(chains, flops):
        sign = "-" if chain["polarity"] else "+"
        lines.append(f"chain {chain['number']} in {chain['in']} out {chain['out']} length {length} polarity {sign}")
        position = 0
        for kind, name, polarity in chain["members"]:
            position += kind == "flop"
            lines.append(f"{kind} {chain['number']} {position} {'-' if polarity else '+'} {name}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return flops


def read_chains(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Fault(f"chain list not read: {error}")
    block = {"chains": [], "by_out": {}, "ranges": {}, "inputs": set(), "outputs": set()}
    range_form = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) == 8 and fields[0] == "design":
            block["design"] = fields[1]
            block["count"] = int(fields[3])
        elif len(fields) == 3 and fields[0] == "ports":
            for field in fields[1:]:
                match = range_form.match(field)
                if match:
                    block["ranges"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif len(fields) == 10 and fields[0] == "chain" and fields[8] == "polarity":
            chain = {"in": fields[3], "out": fields[5], "length": int(fields[7]),
                     "polarity": fields[9] == "-", "members": []}
            block["chains"].append(chain)
            block["by_out"][chain["out"]] = chain
            block["inputs"].add(chain["in"])
            block["outputs"].add(chain["out"])
        elif len(fields) == 5 and fields[0] in ("flop", "latch") and block["chains"]:
            block["chains"][-1]["members"].append((fields[0], fields[4], fields[3] == "-"))
        else:
            raise Fault(f"{path} line {number}: unparsed chain list line")
    if "design" not in block or block["count"] != len(block["chains"]):
        raise Fault(f"{path}: no design line or a chain count that does not match its chains")
    for base in (SCAN_IN, SCAN_OUT):
        high, low = block["ranges"].get(base, (0, 0))
        if abs(high - low) + 1 != block["count"]:
            raise Fault(f"{path}: {block['count']} chains but {abs(high - low) + 1} {base} ports")
    for chain in block["chains"]:
        if sum(kind == "flop" for kind, _, _ in chain["members"]) != chain["length"]:
            raise Fault(f"{path}: chain at {chain['in']} lists a length other than its flops")
    return block


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=CHAIN_LIST")
    arguments = parser.parse_args()
    start = time.time()

    faults = []
    try:
        blocks = {}
        for entry in arguments.block:
            module, _, path = entry.partition("=")
            if not path:
                raise Fault(f"--block {entry} is not MODULE=CHAIN_LIST")
            blocks[module] = read_chains(path)
            if blocks[module]["design"] != module:
                raise Fault(f"{path} lists the chains of {blocks[module]['design']}, not {module}")
        netlist = read_netlist(arguments.netlist, arguments.top)
        index_drivers(netlist, blocks)
        chains = trace(netlist, blocks, faults)
    except Fault as fault:
        faults.append(str(fault))

    if faults:
        for fault in faults[:50]:
            print(f"fault: {fault}", file=sys.stderr)
        if len(faults) > 50:
            print(f"fault: {len(faults) - 50} more faults not shown", file=sys.stderr)
        sys.exit(1)

    lengths = write_chains(arguments.out, arguments.top, netlist, chains)
    print(f"{arguments.top}: {len(chains)} chains, {sum(lengths)} flops, longest {max(lengths)}, "
          f"{time.time() - start:.1f} s, written to {arguments.out}")


if __name__ == "__main__":
    main()
