#!/usr/bin/env python3
"""Functional ECO patch: brings the changed registers' fan-in cones of a new netlist into a routed one.

Both netlists are flat gate netlists whose registers match by name (the synthesis suffix after '$_' aside).
Every net is given a signature by simulating 65,536 random patterns on the register states, ports and block
outputs. A register of the new netlist whose next state differs from the routed one's is changed, and its
fan-in cone is copied from the new netlist gate by gate, back to registers, ports and block pins, which it finds
by name in the routed netlist (through buffers there). Gates of the old cones that then drive nothing are swept.
The edits are written as a Tcl script for the routed database. A changed register that the patterns miss keeps
its old cone, and the equivalence check of the final netlist against the new one then fails.
"""
import argparse
import gzip
import hashlib
import re
import sys

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


# liberty: pin directions and output functions of each cell
def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    tokens = re.finditer(r'(\b(?:cell|pin|bus|ff|latch|statetable)\s*\(\s*"?([^")]*)"?\s*\)\s*\{)|'
                         r'(\bdirection\s*:\s*(\w+)\s*;)|(\bfunction\s*:\s*"([^"]*)"\s*;)|'
                         r'(\bclock_gating_integrated_cell\s*:)|(\{)|(\})', text)
    stack = []
    cell = None
    pin = None
    for match in tokens:
        if match.group(1):
            kind = match.group(1).split("(")[0].strip()
            name = match.group(2).strip()
            stack.append(kind)
            if kind == "cell":
                cell = {"pins": {}, "functions": {}, "sequential": False}
                cells[name] = cell
            elif kind in ("pin", "bus") and cell is not None and stack.count("pin") + stack.count("bus") == 1:
                pin = name
                cell["pins"].setdefault(pin, "input")
            elif kind in ("ff", "latch", "statetable") and cell is not None:
                cell["sequential"] = True
        elif match.group(3):
            if pin is not None and stack and stack[-1] in ("pin", "bus"):
                cell["pins"][pin] = match.group(4)
        elif match.group(5):
            if pin is not None and stack and stack[-1] in ("pin", "bus"):
                cell["functions"][pin] = match.group(6)
        elif match.group(7):
            if cell is not None:
                cell["sequential"] = True
        elif match.group(8):
            stack.append("{")
        elif match.group(9):
            if not stack:
                fail(f"unbalanced braces in {path}")
            kind = stack.pop()
            if kind in ("pin", "bus") and stack.count("pin") + stack.count("bus") == 0:
                pin = None
            if kind == "cell":
                cell = None


# liberty functions compiled to python expressions on integers
def compile_function(function, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&|+^]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            value = f"({parse_unary()} ^ M)"
        elif peek() == "(":
            take()
            value = parse_or()
            if take() != ")":
                fail(f"cannot read function {function}")
        else:
            token = take()
            if token == "0":
                value = "0"
            elif token == "1":
                value = "M"
            elif token in inputs:
                value = f"v[{inputs.index(token)}]"
            else:
                fail(f"function {function} names unknown pin {token}")
        while peek() == "'":
            take()
            value = f"({value} ^ M)"
        return value

    expression = parse_or()
    if position != len(tokens):
        fail(f"cannot read function {function}")
    return eval(f"lambda v, M: {expression}")


# flat verilog netlists
class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.order = []
        with open(path) as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in self.statements(text):
            self.read_statement(statement, cells)

    @staticmethod
    def statements(text):
        current = []
        position = 0
        length = len(text)
        while position < length:
            character = text[position]
            if character == "\\":
                end = position
                while end < length and not text[end].isspace():
                    end += 1
                current.append(text[position:end] + " ")
                position = end
                continue
            if character == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(character)
            position += 1

    @staticmethod
    def words(statement):
        return re.findall(r"\\\S+|\[[^\]]*\]|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[(){},.:]|\d+",
                          statement)

    def read_statement(self, statement, cells):
        if not statement:
            return
        head = statement.split(None, 1)[0]
        if head in ("module", "endmodule", "wire", "supply0", "supply1", "tri"):
            return
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            names = [name.strip() for name in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    self.ports[name] = match.group(1)
            return
        if head == "assign":
            fail(f"{self.path}: assign statements are not read: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{self.path}: cannot read statement {statement[:80]}")
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        connections = {}
        for pin_match in re.finditer(r"\.(\\\S+\s|[A-Za-z_][A-Za-z0-9_]*)\s*\(\s*((?:\{[^}]*\})|[^()]*)\s*\)", body):
            pin = pin_match.group(1).strip()
            value = pin_match.group(2).strip()
            if value.startswith("{"):
                parts = [part.strip() for part in value[1:-1].split(",")]
                for index, part in enumerate(parts):
                    connections[f"{pin}[{len(parts) - 1 - index}]"] = self.net_name(part)
            elif value:
                connections[pin] = self.net_name(value)
        self.instances[name] = (master, connections)
        self.order.append(name)

    @staticmethod
    def net_name(value):
        value = value.strip()
        if value.startswith("\\"):
            return value[1:].strip()
        return value


def register_name(instance):
    name = instance[1:] if instance.startswith("\\") else instance
    return name.split("$_")[0]


# a third of the patterns is uniform, a third has each input at 1 with a chance of 1/8 and a third with 7/8, so that
# decodes of addresses, counts and states against constants are reached too
def pattern(name):
    streams = [int.from_bytes(hashlib.shake_256(f"{index} {name}".encode()).digest(WIDTH // 8), "little")
               for index in range(3)]
    third = WIDTH // 3
    low = (1 << third) - 1
    middle = ((1 << (2 * third)) - 1) ^ low
    high = MASK ^ low ^ middle
    sparse = streams[0] & streams[1] & streams[2]
    dense = streams[0] | streams[1] | streams[2]
    return (streams[0] & low) | (sparse & middle) | (dense & high)


CONSTANTS = {"1'b0": 0, "1'b1": MASK}
TAP_MASTER = "BUFx2_ASAP7_75t_R"


# signatures of every net of a netlist
class Simulation:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.registers = {}
        self.values = {}
        for name in netlist.order:
            master, connections = netlist.instances[name]
            cell = cells.get(master)
            if cell is None and not connections:
                continue
            for pin, net in connections.items():
                if cell is None:
                    fail(f"{netlist.path}: no liberty view of {master}")
                base = pin.split("[")[0]
                direction = cell["pins"].get(base)
                if direction is None:
                    fail(f"{netlist.path}: {master} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        fail(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell["sequential"] and "D" in connections:
                register = register_name(name)
                if register in self.registers:
                    fail(f"{netlist.path}: two registers named {register}")
                self.registers[register] = name
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.values[port] = pattern("port " + port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        self.compiled = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in CONSTANTS:
            return CONSTANTS[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in CONSTANTS:
                self.values[current] = CONSTANTS[current]
                stack.pop()
                continue
            if current not in self.driver:
                fail(f"{self.netlist.path}: net {current} has no driver")
            name, pin = self.driver[current]
            master, connections = self.netlist.instances[name]
            cell = self.cells[master]
            if cell["sequential"]:
                state = pattern("register " + register_name(name)) if "D" in connections \
                    else pattern(f"state {name}")
                function = cell["functions"].get(pin)
                if function is None or function.strip() in ("IQ", "IQN", "!IQ", "IQ'"):
                    inverted = function is not None and function.strip() in ("IQN", "!IQ", "IQ'")
                    self.values[current] = state ^ MASK if inverted else state
                else:
                    self.values[current] = pattern(f"state {name}/{pin}")
                stack.pop()
                continue
            function = cell["functions"].get(pin.split("[")[0])
            if function is None:
                self.values[current] = pattern(f"output {name}/{pin}")
                stack.pop()
                continue
            key = (master, pin)
            if key not in self.compiled:
                inputs = sorted(p for p, d in cell["pins"].items() if d == "input")
                self.compiled[key] = (inputs, compile_function(function, inputs))
            inputs, evaluate = self.compiled[key]
            pending = [connections[p] for p in inputs if p in connections and connections[p] not in self.values
                       and connections[p] not in CONSTANTS]
            if pending:
                if len(stack) > 200000:
                    fail(f"{self.netlist.path}: combinational loop near {current}")
                stack.extend(pending)
                continue
            arguments = []
            for p in inputs:
                if p not in connections:
                    fail(f"{self.netlist.path}: pin {p} of {name} is not connected")
                arguments.append(self.value(connections[p]) if connections[p] in CONSTANTS else self.values[connections[p]])
            self.values[current] = evaluate(arguments, MASK)
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--locations", required=True, help="instance, x and y of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--ignore-outputs", default="scan_out", help="output ports that scan rewires")
    parser.add_argument("--slack", required=True, help="net and setup slack of its driver in ps, before the change")
    parser.add_argument("--tap-below", type=float, default=100.0, help="slack under which a routed net gets a tap")
    parser.add_argument("--tap-beyond", type=float, default=15.0,
                        help="distance in um from a routed net's driver beyond which it gets a tap")
    parser.add_argument("--tap-loads", type=int, default=4,
                        help="loads in the new netlist above which a routed net gets a tap")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True, help="Tcl edits for the database")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    start = Netlist(arguments.start, cells)
    new = Netlist(arguments.new, cells)
    old_sim = Simulation(start, cells)
    new_sim = Simulation(new, cells)

    slacks = {}
    with open(arguments.slack) as file:
        for line in file:
            name, value = line.split()
            slacks[name.replace(chr(92), "")] = float(value)

    locations = {}
    with open(arguments.locations) as file:
        for line in file:
            name, x, y = line.split()
            locations[name.replace(chr(92), "")] = (float(x), float(y))

    # registers and outputs whose next state differs
    changed = []
    added = []
    for register, instance in sorted(new_sim.registers.items()):
        new_d = new_sim.value(new.instances[instance][1]["D"])
        if register not in old_sim.registers:
            added.append(register)
            changed.append(register)
            continue
        old_instance = old_sim.registers[register]
        if old_sim.value(start.instances[old_instance][1]["D"]) != new_d:
            changed.append(register)
    missing = sorted(set(old_sim.registers) - set(new_sim.registers))
    if missing:
        fail(f"registers of the routed netlist that the new one lacks: {' '.join(missing[:10])}")
    for port, direction in sorted(new.ports.items()):
        if direction != "output" or port.startswith(arguments.ignore_outputs):
            continue
        if port not in start.ports:
            fail(f"new output port {port}")
        if new_sim.value(port) != old_sim.value(port):
            fail(f"output {port} changes function; the patch rewires only registers")
    if not changed:
        fail("no register changes its next state")

    def where(net):
        if net in old_sim.driver:
            name = old_sim.driver[net][0]
            return locations.get(name.replace(chr(92), "").strip())
        return None

    def nearest(nets, point):
        best = None
        for net in nets:
            place = where(net)
            distance = abs(place[0] - point[0]) + abs(place[1] - point[1]) if place and point else 1e18
            key = (distance, net)
            if best is None or key < best:
                best = key
        return best[1]

    created_instances = []
    created_nets = []
    connections = []
    rewired = []
    new_registers = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{arguments.prefix}_{kind}_{counter[0]}"

    # routed nets that carry a net of the routed netlist unchanged, through buffers only
    def is_buffer(master):
        cell = cells.get(master)
        if cell is None or cell["sequential"]:
            return False
        inputs = [p for p, d in cell["pins"].items() if d == "input"]
        return len(inputs) == 1 and list(cell["functions"].values()) == [inputs[0]]

    def is_inverter(master):
        cell = cells.get(master)
        if cell is None or cell["sequential"]:
            return False
        inputs = [p for p, d in cell["pins"].items() if d == "input"]
        functions = [f.replace(" ", "") for f in cell["functions"].values()]
        return len(inputs) == 1 and functions in ([f"!{inputs[0]}"], [f"!({inputs[0]})"], [f"({inputs[0]})'"])

    def buffered(net):
        found = [net]
        index = 0
        while index < len(found):
            for name, pin in old_sim.loads.get(found[index], []):
                if name == "port" or name not in start.instances:
                    continue
                master, pins = start.instances[name]
                if is_buffer(master):
                    found.extend(n for p, n in pins.items() if cells[master]["pins"].get(p) == "output")
            index += 1
        return found

    # the cone's inputs: registers by name, ports, block outputs; every gate between is copied from the new netlist,
    # so the patch holds exactly the new netlist's functions
    def boundary(net):
        if new.ports.get(net) == "input":
            if start.ports.get(net) != "input":
                fail(f"input {net} is not a port of the routed netlist")
            return buffered(net)
        if net not in new_sim.driver:
            return None
        name, pin = new_sim.driver[net]
        master, pins = new.instances[name]
        cell = cells[master]
        if cell["sequential"]:
            register = register_name(name)
            if register in new_registers:
                return [new_registers[register][pin]]
            if register not in old_sim.registers:
                fail(f"{register} is not a register of the routed netlist")
            routed_master, routed_pins = start.instances[old_sim.registers[register]]
            if pin not in routed_pins:
                fail(f"{register} has no pin {pin} in the routed netlist")
            return buffered(routed_pins[pin])
        if not cell["functions"]:
            if name not in start.instances or pin not in start.instances[name][1]:
                fail(f"block pin {name}/{pin} is not in the routed netlist")
            return buffered(start.instances[name][1][pin])
        return None

    copies = {}
    ties = {}
    taps = {}
    tap_cells = set()

    def realize(net, point):
        if net in copies:
            return copies[net]
        if net in CONSTANTS:
            if net not in ties:
                master = "TIEHIx1_ASAP7_75t_R" if CONSTANTS[net] else "TIELOx1_ASAP7_75t_R"
                pin = "H" if CONSTANTS[net] else "L"
                instance = fresh("cell")
                output = fresh("net")
                created_nets.append(output)
                created_instances.append((instance, master, point))
                old_sim.driver[output] = (instance, pin)
                locations[instance] = point
                connections.append((instance, pin, output))
                ties[net] = output
            return ties[net]
        candidates = boundary(net)
        if candidates is not None:
            chosen = nearest(candidates, point)
            if chosen in created_nets:
                return chosen
            if old_sim.value(chosen) != new_sim.value(net):
                fail(f"routed net {chosen} does not carry {net}")
            # a routed net on a path with little slack, whose driver is far from the new cells, or that the new
            # netlist gives many loads, feeds them through a buffer beside its driver, so that its own paths gain only that buffer's input and no wire,
            # and the new wire is driven by a cell that repair may size
            driver_place = where(chosen)
            far = driver_place is None or \
                abs(driver_place[0] - point[0]) + abs(driver_place[1] - point[1]) > arguments.tap_beyond
            wide = len(new_sim.loads.get(net, [])) > arguments.tap_loads
            if slacks.get(chosen.replace(chr(92), ""), 0.0) >= arguments.tap_below and not far and not wide:
                return chosen
            if chosen not in taps:
                instance = fresh("tap")
                output = fresh("net")
                created_nets.append(output)
                place = where(chosen) or point
                created_instances.append((instance, TAP_MASTER, place))
                tap_cells.add(instance)
                old_sim.driver[output] = (instance, "Y")
                locations[instance] = place
                connections.append((instance, "A", chosen))
                connections.append((instance, "Y", output))
                taps[chosen] = output
            return taps[chosen]
        if net not in new_sim.driver:
            fail(f"net {net} of the new netlist has no driver")
        name, pin = new_sim.driver[net]
        master, pins = new.instances[name]
        cell = cells[master]
        instance = fresh("cell")
        output = fresh("net")
        copies[net] = output
        created_nets.append(output)
        created_instances.append((instance, master, point))
        old_sim.driver[output] = (instance, pin)
        locations[instance] = point
        for input_pin, input_net in sorted(pins.items()):
            if cell["pins"].get(input_pin.split("[")[0]) == "output":
                continue
            connections.append((instance, input_pin, realize(input_net, point)))
        connections.append((instance, pin, output))
        return output

    def register_point(register):
        instance = old_sim.registers.get(register)
        if instance is not None:
            return locations.get(instance.replace(chr(92), "").strip())
        points = []
        for other in changed:
            if other in old_sim.registers and other.split(".")[0] == register.split(".")[0]:
                point = register_point(other)
                if point:
                    points.append(point)
        if not points:
            fail(f"no place for {register}")
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # added registers first, so that cones may read them; their clock is the nearest register's clock net
    for register in added:
        instance_name = new_sim.registers[register]
        master, pins = new.instances[instance_name]
        point = register_point(register)
        instance = instance_name.lstrip("\\").strip()
        created_instances.append((instance, master, point))
        locations[instance] = point
        outputs = {}
        for pin in pins:
            if cells[master]["pins"].get(pin) == "output":
                net = fresh("net")
                created_nets.append(net)
                outputs[pin] = net
                connections.append((instance, pin, net))
                old_sim.driver[net] = (instance, pin)
        new_registers[register] = outputs
        clock_pin = "CLK"
        # the clock of the nearest changed register of the same unit: the port registers, whose hold is closest,
        # keep their clock nets' loads
        nearest_register = min(
            (r for r in changed if r in old_sim.registers and r.split(".")[0] == register.split(".")[0]),
            key=lambda r: (abs(register_point(r)[0] - point[0]) + abs(register_point(r)[1] - point[1]), r))
        clock_net = start.instances[old_sim.registers[nearest_register]][1][clock_pin]
        connections.append((instance, clock_pin, clock_net))

    # the repeaters (buffers and inverter pairs) and hold buffers in front of a changed register serve its new cone
    # too: the cone drives the first of them, which keeps the start's buffering of long wires to the register
    def single_input(name):
        master, pins = start.instances[name]
        pin = [p for p, d in cells[master]["pins"].items() if d == "input"][0]
        return pin, pins[pin]

    def repeater(net, kind):
        if net not in old_sim.driver or len(old_sim.loads.get(net, [])) != 1:
            return None
        name, _ = old_sim.driver[net]
        if name not in start.instances:
            return None
        master = start.instances[name][0]
        if kind == "buffer" and is_buffer(master) or kind == "inverter" and is_inverter(master):
            return name
        return None

    def chain_start(register):
        owner = old_sim.registers[register]
        pin = "D"
        net = start.instances[owner][1][pin]
        while True:
            name = repeater(net, "buffer")
            if name is not None:
                owner = name
                pin, net = single_input(name)
                continue
            first = repeater(net, "inverter")
            if first is None:
                break
            _, inner = single_input(first)
            second = repeater(inner, "inverter")
            if second is None:
                break
            owner = second
            pin, net = single_input(second)
        return owner, pin, net

    for register in changed:
        instance_name = new_sim.registers[register]
        d_net = new.instances[instance_name][1]["D"]
        if register in added:
            target = realize(d_net, register_point(register))
            connections.append((instance_name.lstrip("\\").strip(), "D", target))
            continue
        owner, pin, old_net = chain_start(register)
        point = locations.get(owner.replace(chr(92), "").strip()) or register_point(register)
        target = realize(d_net, point)
        rewired.append((owner.lstrip("\\").strip(), pin, old_net, target))

    # places: each new cell moves to the mean of its nets' other pins, weighted by the nets' sizes, for a few
    # rounds, so that a shared gate settles between its loads instead of at the register that first needed it
    net_pins = {}
    for instance, pin, net in connections:
        net_pins.setdefault(net, set()).add(instance)
    new_names = {instance for instance, _, _ in created_instances}
    fixed_points = {}
    for net in net_pins:
        points = []
        if net in old_sim.driver and old_sim.driver[net][0] not in new_names:
            place = where(net)
            if place:
                points.append(place)
        for name, _ in old_sim.loads.get(net, []):
            if name == "port" or name in new_names:
                continue
            place = locations.get(name.replace(chr(92), "").strip())
            if place:
                points.append(place)
        fixed_points[net] = points
    for _ in range(30):
        for instance, master, point in created_instances:
            if instance in tap_cells:
                continue
            total_x = total_y = total_weight = 0.0
            for net, members in net_pins.items():
                if instance not in members:
                    continue
                points = list(fixed_points[net]) + [locations[other] for other in members if other != instance]
                if not points:
                    continue
                weight = 1.0 / len(points)
                total_x += weight * sum(p[0] for p in points)
                total_y += weight * sum(p[1] for p in points)
                total_weight += weight * len(points)
            if total_weight > 0:
                locations[instance] = (total_x / total_weight, total_y / total_weight)
    created_instances = [(instance, master, locations[instance]) for instance, master, _ in created_instances]

    # gates that drive nothing once the registers are rewired, within the old cones only
    load_count = {net: len(loads) for net, loads in old_sim.loads.items()}
    for instance, pin, net in connections:
        load_count[net] = load_count.get(net, 0) + 1
    for instance, pin, old_net, net in rewired:
        load_count[old_net] -= 1
        load_count[net] = load_count.get(net, 0) + 1
    cone = set()
    stack = [old for _, _, old, _ in rewired]
    while stack:
        net = stack.pop()
        if net not in old_sim.driver:
            continue
        name, _ = old_sim.driver[net]
        if name in cone or name not in start.instances:
            continue
        master, pins = start.instances[name]
        if cells[master]["sequential"]:
            continue
        cone.add(name)
        for pin, input_net in pins.items():
            if cells[master]["pins"].get(pin.split("[")[0]) != "output":
                stack.append(input_net)
    swept = []
    changed_sweep = True
    dead = set()
    while changed_sweep:
        changed_sweep = False
        for name in sorted(cone - dead):
            master, pins = start.instances[name]
            outputs = [net for pin, net in pins.items() if cells[master]["pins"].get(pin.split("[")[0]) == "output"]
            if all(load_count.get(net, 0) == 0 and net not in start.ports for net in outputs):
                dead.add(name)
                swept.append(name)
                changed_sweep = True
                for pin, net in pins.items():
                    if cells[master]["pins"].get(pin.split("[")[0]) != "output":
                        load_count[net] -= 1
    dead_nets = sorted({net for name in dead for pin, net in start.instances[name][1].items()
                        if cells[start.instances[name][0]]["pins"].get(pin.split("[")[0]) == "output"})

    # the edits
    def tcl(name):
        return "{" + name + "}"

    with open(arguments.out, "w") as file:
        file.write("set eco_block [ord::get_db_block]\nset eco_db [ord::get_db]\n")
        for net in created_nets:
            file.write(f"odb::dbNet_create $eco_block {tcl(net)}\n")
        for instance, master, point in created_instances:
            file.write(f"eco_add_instance {tcl(instance)} {master} {point[0]:.3f} {point[1]:.3f}\n")
        for instance, pin, old_net, net in rewired:
            file.write(f"eco_connect {tcl(instance)} {pin} {tcl(net)}\n")
        for instance, pin, net in connections:
            file.write(f"eco_connect {tcl(instance)} {pin} {tcl(net)}\n")
        for name in swept:
            file.write(f"eco_remove_instance {tcl(name.lstrip(chr(92)).strip())}\n")
        for net in dead_nets:
            file.write(f"eco_remove_net {tcl(net)}\n")

    with open(arguments.report, "w") as file:
        file.write(f"changed registers {len(changed)}\n")
        file.write(f"added registers {len(added)}\n")
        file.write(f"cells added {len(created_instances)}\n")
        file.write(f"cells swept {len(swept)}\n")
        file.write(f"taps {len(taps)}\n")
        file.write(f"nets added {len(created_nets)}\n")
        file.write(f"nets removed {len(dead_nets)}\n")
        file.write(f"pins rewired {len(rewired)}\n")
        for register in changed:
            file.write(f"register {register}{' (added)' if register in added else ''}\n")
        for instance, master, point in created_instances:
            file.write(f"added {instance} {master}\n")
        for name in swept:
            file.write(f"swept {name.lstrip(chr(92)).strip()} {start.instances[name][0]}\n")
    print(f"eco_cones: {len(changed)} registers changed ({len(added)} added), {len(created_instances)} cells added, "
          f"{len(swept)} swept")


if __name__ == "__main__":
    main()
