#!/usr/bin/env python3
"""Maps a small RTL change onto the spare cells of a routed netlist, for a change in the metal layers alone.

Both netlists get signatures from the same random patterns on register states and ports (flow/cluster/eco_cones.py).
The registers whose next state differs are the change. Rewires given with --rewire move the inputs in those
registers' fan-in cones that read a port through buffers onto the net of a register of the start. What still differs
is mended with one spare gate a register, on the register's old next-state net and one or two existing nets, found by
their signatures among the nets near the register. Spares are taken from the free spares of the netlist (inputs on
tie cells, output open), nearest the pins that they join. A new net longer than a segment gets repeaters from spare
buffers on its way. Random patterns can miss a rare input (an OR term first matched on 65,536 patterns set a bit
that only a TILE_STATE read with one address shows), so each register's patched next state is proved equal to the new
one by a SAT miter of the two cones over the register states and ports, and a candidate that fails is passed over.
The edits are written as Tcl for the routed database, and the patched netlist must match the new one on every
register and output, or nothing is written.
"""
import argparse
import importlib.util
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("eco_cones", os.path.join(HERE, "..", "cluster", "eco_cones.py"))
eco_cones = importlib.util.module_from_spec(spec)
spec.loader.exec_module(eco_cones)

sys.path.insert(0, os.path.join(HERE, "..", "eco2"))
from spares import BASE_KIT  # noqa: E402

import numpy  # noqa: E402

MASK = eco_cones.MASK


def fail(message):
    print(f"eco3 patch: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


# liberty functions as Verilog expressions
def verilog_function(function, inputs):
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
            value = f"(~{parse_unary()})"
        elif peek() == "(":
            take()
            value = parse_or()
            if take() != ")":
                fail(f"cannot read function {function}")
        else:
            token = take()
            if token in ("0", "1"):
                value = f"1'b{token}"
            elif token in inputs:
                value = f"{{{token}}}"
            else:
                fail(f"function {function} names unknown pin {token}")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    expression = parse_or()
    if position != len(tokens):
        fail(f"cannot read function {function}")
    return expression


def identifier(text):
    return re.sub(r"[^A-Za-z0-9_]", "_", text)


# The combinational cone of a net as Verilog assignments, back to register states, ports and outputs without a
# function, named as the simulation names their patterns, so that two netlists' cones share their inputs.
def cone_verilog(netlist, sim, cells, roots, prefix, inputs, lines, keys):
    names = {}
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in names:
            continue
        wire = f"{prefix}{len(names)}"
        names[net] = wire
        if net in eco_cones.CONSTANTS:
            lines.append(f"  wire {wire} = 1'b{1 if eco_cones.CONSTANTS[net] else 0};")
            continue
        if net in netlist.ports:
            leaf = "p_" + identifier(net)
            inputs.add(leaf)
            keys[leaf] = "port " + net
            lines.append(f"  wire {wire} = {leaf};")
            continue
        if net not in sim.driver:
            fail(f"{netlist.path}: net {net} has no driver")
        name, pin = sim.driver[net]
        master, connections = netlist.instances[name]
        cell = cells[master]
        function = cell["functions"].get(pin.split("[")[0])
        if cell["sequential"]:
            if function is not None and function.strip() in ("IQ", "IQN", "!IQ", "IQ'") and "D" in connections:
                leaf = "r_" + identifier(eco_cones.register_name(name))
                inputs.add(leaf)
                keys[leaf] = "register " + eco_cones.register_name(name)
                inverted = function.strip() in ("IQN", "!IQ", "IQ'")
                lines.append(f"  wire {wire} = {'~' if inverted else ''}{leaf};")
            else:
                leaf = "s_" + identifier(f"{name}/{pin}")
                inputs.add(leaf)
                keys[leaf] = f"state {name}/{pin}" if "D" in connections else f"state {name}"
                lines.append(f"  wire {wire} = {leaf};")
            continue
        if function is None:
            leaf = "o_" + identifier(f"{name}/{pin}")
            inputs.add(leaf)
            keys[leaf] = f"output {name}/{pin}"
            lines.append(f"  wire {wire} = {leaf};")
            continue
        pins = sorted(p for p, d in cell["pins"].items() if d == "input")
        expression = verilog_function(function, pins)
        for input_pin in pins:
            if input_pin not in connections:
                fail(f"{netlist.path}: pin {input_pin} of {name} is not connected")
            stack.append(connections[input_pin])
        lines.append((wire, expression, {p: connections[p] for p in pins}))
    resolved = []
    for line in lines:
        if isinstance(line, tuple):
            wire, expression, operands = line
            for pin, net in operands.items():
                expression = expression.replace(f"{{{pin}}}", names[net])
            line = f"  wire {wire} = {expression};"
        resolved.append(line)
    lines[:] = resolved
    return [names[root] for root in roots]


# Whether a function of nets of the start (a Verilog expression on {0}, {1}, ...) equals a net of the new netlist for
# every register state and port value, by yosys's SAT prover. The start's cones are written with the nets given.
# Where they differ, the prover's model comes back as the simulation's pattern names with their values.
def cones_equal(start, new, expression, new_root, folder):
    inputs = set()
    keys = {}
    lines_a, lines_b = [], []
    netlist, sim, cells, nets = start
    wires = cone_verilog(netlist, sim, cells, nets, "a", inputs, lines_a, keys)
    root_a = "(" + expression.format(*wires) + ")"
    root_b = cone_verilog(*new, [new_root], "b", inputs, lines_b, keys)[0]
    with open(os.path.join(folder, "miter.v"), "w") as file:
        file.write("module miter(\n")
        for leaf in sorted(inputs):
            file.write(f"  input wire {leaf},\n")
        file.write("  output wire differ\n);\n")
        file.write("\n".join(lines_a + lines_b) + "\n")
        file.write(f"  assign differ = {root_a} ^ {root_b};\nendmodule\n")
    log = os.path.join(folder, "sat.log")
    if os.path.exists(log):
        os.remove(log)
    result = subprocess.run(["yosys", "-q", "-p", "read_verilog miter.v; hierarchy -top miter; "
                             "tee -q -o sat.log sat -prove differ 0 -show-inputs"], cwd=folder, capture_output=True,
                            text=True)
    text = open(log).read() if os.path.exists(log) else ""
    if result.returncode == 0 and "no model found: SUCCESS" in text:
        return True, None
    if result.returncode == 0 and "model found: FAIL" in text:
        model = {}
        for line in text.splitlines():
            words = line.split()
            if len(words) == 4 and words[0].startswith("\\") and words[0][1:] in keys:
                model[keys[words[0][1:]]] = int(words[1]) & 1
        if len(model) != len(inputs):
            fail(f"the SAT prover's model names {len(model)} of {len(inputs)} inputs")
        return False, model
    fail(f"the SAT prover gave no answer: {(result.stdout + result.stderr + text)[-400:]}")


# values of a simulation made on a model, whose patterns are read as the nets are evaluated
def evaluate(simulation, net):
    saved = eco_cones.pattern
    eco_cones.pattern = getattr(simulation, "model_pattern", saved)
    try:
        return simulation.value(net)
    finally:
        eco_cones.pattern = saved


# simulations of both netlists on one input, the prover's model; names outside it keep their random patterns
def simulations_on(model, start, new, cells):
    random_pattern = eco_cones.pattern

    def pattern(name):
        if name in model:
            return MASK if model[name] else 0
        return random_pattern(name)

    eco_cones.pattern = pattern
    try:
        first, second = eco_cones.Simulation(start, cells), eco_cones.Simulation(new, cells)
        first.model_pattern, second.model_pattern = pattern, pattern
        return first, second
    finally:
        eco_cones.pattern = random_pattern

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--locations", required=True, help="instance, x and y in um of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rewire", action="append", default=[],
                        help="PORT=REGISTER: pins of changed cones on PORT's buffered net take REGISTER's value")
    parser.add_argument("--ignore-outputs", default="scan_out")
    parser.add_argument("--search", type=float, default=40.0,
                        help="distance in um from a changed register within which nets are candidates")
    parser.add_argument("--segment", type=float, required=True,
                        help="longest wire in um that a spare buffer or the net's driver may drive")
    parser.add_argument("--first-segment", type=float, required=True,
                        help="longest wire in um from the source's own driver to the first repeater")
    parser.add_argument("--span", type=float, required=True,
                        help="longest wire in um that a spare BUFx4 may drive where no spare stands on the way")
    parser.add_argument("--lef", nargs="+", required=True, help="cell sizes, for the cells' centres")
    parser.add_argument("--distance", type=float, required=True, help="reach of any spare in um")
    parser.add_argument("--kit-distance", type=float, required=True, help="reach of each kind of the base kit in um")
    parser.add_argument("--proofs", type=int, default=40, help="candidates a register given to the prover at most")
    parser.add_argument("--prefix", default="eco3")
    parser.add_argument("--out", required=True)
    parser.add_argument("--taken", required=True, help="the spares taken, one a line")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        eco_cones.read_liberty(path, cells)
    start = eco_cones.Netlist(arguments.start, cells)
    new = eco_cones.Netlist(arguments.new, cells)
    new_sim = eco_cones.Simulation(new, cells)

    locations = {}
    with open(arguments.locations) as file:
        for line in file:
            name, x, y = line.split()
            locations[plain(name)] = (float(x), float(y))

    def place(instance):
        where = locations.get(plain(instance))
        if where is None:
            fail(f"no location of {instance}")
        return where

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    report = []

    def note(text):
        report.append(text)
        print(f"eco3 patch: {text}")

    # registers and outputs whose next state differs from the new netlist's
    def differences(sim):
        changed = []
        for register, instance in sorted(new_sim.registers.items()):
            if register not in sim.registers:
                fail(f"register {register} of the new netlist is not in the start")
            old_instance = sim.registers[register]
            if sim.value(start.instances[old_instance][1]["D"]) != new_sim.value(new.instances[instance][1]["D"]):
                changed.append(register)
        extra = sorted(set(sim.registers) - set(new_sim.registers))
        outputs = []
        for port, direction in sorted(new.ports.items()):
            if direction != "output" or port.startswith(arguments.ignore_outputs):
                continue
            if sim.value(port) != new_sim.value(port):
                outputs.append(port)
        return changed, extra, outputs

    sim = eco_cones.Simulation(start, cells)
    changed, extra, outputs = differences(sim)
    spare_flops = [name for name in extra if plain(name).startswith("spare_")]
    if len(spare_flops) != len(extra):
        fail(f"registers of the start that the new netlist lacks: {[n for n in extra if n not in spare_flops][:10]}")
    if outputs:
        fail(f"outputs that change function: {outputs[:10]}; the patch rewires only registers")
    if not changed:
        fail("no register changes its next state")
    note(f"{len(changed)} registers change: {' '.join(changed)}")
    first_changed = list(changed)
    folder = tempfile.mkdtemp(prefix="eco3_patch_")

    # fan-in cone of a net back to registers and ports
    def cone_pins(sim, net):
        pins = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current not in sim.driver:
                continue
            seen.add(current)
            name, pin = sim.driver[current]
            master, connections = start.instances[name]
            if cells[master]["sequential"]:
                continue
            for input_pin, input_net in connections.items():
                if cells[master]["pins"].get(input_pin.split("[")[0]) == "input":
                    pins.append((name, input_pin, input_net))
                    stack.append(input_net)
        return pins

    edits = []
    taken = []
    new_nets = []

    # free spares: named spare_*, every input on a tie cell's net, outputs open
    loads_of = {}
    for name, (master, connections) in start.instances.items():
        for pin, net in connections.items():
            loads_of.setdefault(net, []).append((name, pin))
    ties = set()
    for name, (master, connections) in start.instances.items():
        if master.startswith("TIELO"):
            ties.update(connections.values())
    free = {}
    for name, (master, connections) in start.instances.items():
        if not plain(name).startswith("spare_") or master.startswith("TIE"):
            continue
        pins = cells[master]["pins"]
        inputs_tied = all(net in ties for pin, net in connections.items() if pins.get(pin) == "input")
        outputs_open = all(pins.get(pin) != "output" for pin in connections)
        if inputs_tied and outputs_open:
            free[name] = master
    note(f"{len(free)} free spares")

    # Release 1.2's reach must hold with the taken spares out: every placed cell keeps a free spare within
    # --distance and a free spare of each kind of the base kit within --kit-distance, measured between cell
    # centres as the reach check does. A spare whose taking would break that is passed over.
    sizes = {}
    for path in arguments.lef:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    centres = {}
    for name, (master, connections) in start.instances.items():
        where = locations.get(plain(name))
        if where is None or master not in sizes or cells.get(master) is None or master.startswith("TAPCELL"):
            continue
        centres[name] = (where[0] + sizes[master][0] / 2, where[1] + sizes[master][1] / 2)
    cell_names = [n for n in centres if not plain(n).startswith("spare_")]
    cell_points = numpy.array([centres[n] for n in cell_names])

    kept = {}

    def reach_kept(spare):
        # free changes only when a spare is taken, which empties the cache
        key = (spare, len(free))
        if key in kept:
            return kept[key]
        kept[key] = reach_holds(spare)
        return kept[key]

    def reach_holds(spare):
        master = free[spare]
        point = numpy.array(centres[spare])
        others = [n for n in free if n != spare]
        checks = [(arguments.distance, others)]
        if master in BASE_KIT:
            checks.append((arguments.kit_distance, [n for n in others if free[n] == master]))
        for limit, group in checks:
            near = cell_points[numpy.abs(cell_points - point).sum(axis=1) <= limit]
            if not len(near):
                continue
            if not group:
                return False
            group_points = numpy.array([centres[n] for n in group])
            nearest = numpy.abs(near[:, None, :] - group_points[None, :, :]).sum(axis=2).min(axis=1)
            if (nearest > limit).any():
                return False
        return True

    def net_name():
        name = f"{arguments.prefix}_net_{len(new_nets)}"
        new_nets.append(name)
        return name

    def connect(instance, pin, net):
        edits.append(f"eco3_connect {{{plain(instance)}}} {pin} {{{net}}}")
        start.instances[instance][1][pin] = net

    # rewires: the cones' inputs on a port's buffered net move to a register's net of the same polarity
    for rewire in arguments.rewire:
        port, register = rewire.split("=")
        port_value = sim.value(port)
        if register not in sim.registers:
            fail(f"no register {register} in the start")
        target_value = eco_cones.pattern("register " + register)
        moved = {}
        for name in changed:
            d_net = start.instances[sim.registers[name]][1]["D"]
            for instance, pin, net in cone_pins(sim, d_net):
                if sim.value(net) != port_value:
                    continue
                # the port's buffers pass the value on and keep their inputs
                master, connections = start.instances[instance]
                if any(cells[master]["pins"].get(p) == "output" and sim.value(n) == port_value
                       for p, n in connections.items()):
                    continue
                moved[(instance, pin)] = net
        if not moved:
            fail(f"no pin of the changed cones reads {port}")
        # the register's value of that polarity, on a net near the register: driven by an inverter or the register
        register_instance = sim.registers[register]
        candidates = []
        for connections_net in start.instances[register_instance][1].values():
            for load, load_pin in loads_of.get(connections_net, []):
                master = start.instances[load][0]
                if cells[master]["sequential"] or load == register_instance:
                    continue
                for out_pin, out_net in start.instances[load][1].items():
                    if cells[master]["pins"].get(out_pin) == "output" and sim.value(out_net) == target_value:
                        candidates.append(out_net)
        for connections_net in start.instances[register_instance][1].values():
            if connections_net in sim.driver and sim.value(connections_net) == target_value:
                candidates.append(connections_net)
        if not candidates:
            fail(f"no net carries {register}'s value beside it")
        source = sorted(set(candidates))[0]
        source_place = place(sim.driver[source][0])
        sinks = sorted(moved)
        sink_place = (sum(place(i)[0] for i, p in sinks) / len(sinks), sum(place(i)[1] for i, p in sinks) / len(sinks))
        length = distance(source_place, sink_place)
        note(f"rewire {port} -> {register}: {len(sinks)} pins {' '.join(f'{plain(i)}/{p}' for i, p in sinks)}, "
             f"source net {source} at {source_place[0]:.1f} {source_place[1]:.1f}, pins at "
             f"{sink_place[0]:.1f} {sink_place[1]:.1f}, {length:.1f} um apart")

        # Repeaters: the chain of the fewest free spare buffers, then with the shortest longest wire.
        # The source's own driver, a small cell, reaches the island distance; a BUFx2 a segment; a BUFx4 a span,
        # since over the tiles no spare stands on the way.
        def reach(node):
            if node == "source":
                return arguments.first_segment
            return arguments.span if free[node].startswith("BUFx4") else arguments.segment

        points = {"source": source_place, "sink": sink_place}
        points.update({name: place(name) for name, master in free.items()
                       if master.startswith("BUFx") and reach_kept(name)})
        best_cost = {"source": (0, 0.0)}
        previous = {}
        done_nodes = set()
        while True:
            open_nodes = [n for n in best_cost if n not in done_nodes]
            if not open_nodes:
                break
            node = min(open_nodes, key=lambda n: (best_cost[n], n))
            done_nodes.add(node)
            if node == "sink":
                break
            for other, where in points.items():
                if other in done_nodes or other == "source":
                    continue
                step = distance(points[node], where)
                if step > reach(node):
                    continue
                cost = (best_cost[node][0] + 1, max(best_cost[node][1], step))
                if other not in best_cost or cost < best_cost[other]:
                    best_cost[other] = cost
                    previous[other] = node
        if "sink" not in previous:
            fail(f"no chain of spare buffers reaches {length:.1f} um with wires within {arguments.segment} um "
                 f"({arguments.span} um from a BUFx4)")
        chosen = []
        node = previous["sink"]
        while node != "source":
            chosen.append(node)
            node = previous[node]
        chosen.reverse()
        for name in chosen:
            del free[name]
            taken.append(name)
        stops = [source_place] + [points[name] for name in chosen] + [sink_place]
        segments = [distance(a, b) for a, b in zip(stops, stops[1:])]
        note(f"repeaters {' '.join(f'{plain(s)} ({start.instances[s][0]})' for s in chosen)}, wires "
             f"{' '.join(f'{s:.1f}' for s in segments)} um")
        current = source
        for spare in chosen:
            connect(spare, "A", current)
            current = net_name()
            edits.append(f"eco3_new_net {{{current}}}")
            connect(spare, "Y", current)
        for instance, pin in sinks:
            connect(instance, pin, current)

    # signatures again after the rewires
    sim = eco_cones.Simulation(start, cells)
    changed, extra, outputs = differences(sim)
    if outputs:
        fail(f"outputs that change function after the rewires: {outputs[:10]}")
    note(f"after the rewires {len(changed)} registers change: {' '.join(changed)}")

    # One spare gate a register on its old next state and existing nets near it; where none serves, a NAND2 or
    # NOR2 spare first makes the gate's operand of two nets near it.
    def nearest_free(prefix, points, centre):
        best = None
        for name, master in free.items():
            if master.startswith(prefix) and distance(place(name), centre) <= arguments.search and reach_kept(name):
                cost = sum(distance(place(name), point) for point in points)
                if best is None or (cost, name) < best:
                    best = (cost, name)
        return best

    def driver_place(net):
        return place(sim.driver[net][0])

    INNER = [("NAND2x1", lambda a, b: (a & b) ^ MASK), ("NOR2x1", lambda a, b: (a | b) ^ MASK),
             ("AND2x2", lambda a, b: a & b), ("OR2x2", lambda a, b: a | b)]

    for register in changed:
        instance = sim.registers[register]
        here = place(instance)
        old_net = start.instances[instance][1]["D"]
        old = sim.value(old_net)
        target = new_sim.value(new.instances[new_sim.registers[register]][1]["D"])
        nearby = set()
        for name, (master, connections) in start.instances.items():
            where = locations.get(plain(name))
            if where is None or distance(where, here) > arguments.search or cells.get(master) is None:
                continue
            for pin, net in connections.items():
                if cells[master]["pins"].get(pin) == "output" and net in sim.driver:
                    nearby.add(net)
        nearby.discard(old_net)
        nets = sorted(nearby)
        values = {net: sim.value(net) for net in nets}
        kind = "and" if target & ~old & MASK == 0 else "or" if old & ~target & MASK == 0 else None
        if kind is None:
            fail(f"{register}: its new next state neither only clears nor only sets the old one")

        # the operand that the gate needs: equal to the target where the old state decides nothing
        def serves(value):
            return (old & value) == target if kind == "and" else (old | value) == target

        # one net alone, two nets in the second pair of an AO22 or OA22, or two nets behind a NAND2 or NOR2
        solutions = []
        for net in nets:
            if serves(values[net]):
                solutions.append(([net], None))
        pair = (lambda a, b: a | b) if kind == "and" else (lambda a, b: a & b)
        for index, a in enumerate(nets):
            for b in nets[index + 1:]:
                if serves(pair(values[a], values[b])):
                    solutions.append(([a, b], "pair"))
                for inner, function in INNER:
                    if serves(function(values[a], values[b])):
                        solutions.append(([a, b], inner))
        if not solutions:
            fail(f"{register}: no spare gate of the kit, alone or behind a NAND2 or NOR2, makes its new next state "
                 f"from nets within {arguments.search} um")

        # The gate that joins the old state and the operand, in the order of the delay that it adds to the old
        # state's path: an AND2 or OR2, a NAND2 or NOR2 with a spare inverter behind it, or an OA22 or AO22, whose
        # first pair loads the old state twice (an AO22 there cost read_data[8] 9 ps more than an OR2, trial E2).
        outer_kinds = [("AND2x2",), ("NAND2x1", "INVx2"), ("OA22x2",)] if kind == "and" else \
            [("OR2x2",), ("NOR2x1", "INVx2"), ("AO22x1",)]
        ranked = []
        for operands, inner in solutions:
            points = [here, place(sim.driver[old_net][0])] + [driver_place(n) for n in operands]
            for outer in outer_kinds:
                if inner == "pair" and outer[0][:4] not in ("OA22", "AO22"):
                    continue
                found = nearest_free(outer[0], points, here)
                if found is None:
                    continue
                spares = len(outer) + (0 if inner in (None, "pair") else 1)
                ranked.append(((outer_kinds.index(outer), spares, found[0], found[1], operands, inner or ""),
                               outer, found[1], operands, inner))
        if not ranked:
            fail(f"{register}: no free spare within {arguments.search} um of the kinds that would serve")
        ranked.sort()

        # The first candidate, in order of spares and distance, that the prover finds equal. Each model that it
        # gives for an unequal one is simulated, and the candidates that it refutes too are passed over.
        joint = " & " if kind == "and" else " | "
        new_root = new.instances[new_sim.registers[register]][1]["D"]

        def expression_of(inner):
            if inner is None:
                return "{0}" + joint + "{1}"
            if inner == "pair":
                return "{0}" + joint + "({1}" + (" | " if kind == "and" else " & ") + "{2})"
            gate = " & " if inner.startswith(("NAND", "AND")) else " | "
            return "{0}" + joint + ("~" if inner.startswith("N") else "") + "({1}" + gate + "{2})"

        def value_on(simulation, operands, inner):
            old_value = evaluate(simulation, old_net)
            values_on = [evaluate(simulation, n) for n in operands]
            if inner is None:
                operand_value = values_on[0]
            elif inner == "pair":
                operand_value = pair(*values_on)
            else:
                operand_value = dict(INNER)[inner](*values_on)
            return (old_value & operand_value) if kind == "and" else (old_value | operand_value)

        models = []
        best = None
        tried = 0
        for candidate in ranked:
            key, outer, spare, operands, inner = candidate
            if any(value_on(first, operands, inner) != evaluate(second, new_root) for first, second in models):
                continue
            tried += 1
            equal, model = cones_equal((start, sim, cells, [old_net] + operands), (new, new_sim, cells),
                                       expression_of(inner), new_root, folder)
            if equal:
                best = candidate
                break
            models.append(simulations_on(model, start, new, cells))
            if tried >= arguments.proofs:
                break
        note(f"{register}: {tried} candidates proved, {len(models)} refuted by the prover's models")
        if best is None:
            fail(f"{register}: none of the {tried} candidates that the patterns gave proves equal")
        key, outer, spare, operands, inner = best
        del free[spare]
        taken.append(spare)
        operand = operands[0]
        if inner not in (None, "pair"):
            found = nearest_free(inner, [driver_place(operands[0]), driver_place(operands[1]), place(spare)], here)
            if found is None:
                fail(f"{register}: no free {inner} spare within {arguments.search} um")
            inner_spare = found[1]
            del free[inner_spare]
            taken.append(inner_spare)
            operand = net_name()
            edits.append(f"eco3_new_net {{{operand}}}")
            connect(inner_spare, "A", operands[0])
            connect(inner_spare, "B", operands[1])
            connect(inner_spare, "Y", operand)
            note(f"{register}: {plain(inner_spare)} ({start.instances[inner_spare][0]}) of {' '.join(operands)}")
        output = net_name()
        edits.append(f"eco3_new_net {{{output}}}")
        master = start.instances[spare][0]
        pins = sorted(p for p, d in cells[master]["pins"].items() if d == "input")
        out_pin = [p for p, d in cells[master]["pins"].items() if d == "output"][0]
        # AND2, OR2, NAND2 and NOR2 take the old state on A and the operand on B; OA22 and AO22 take the old state
        # on both pins of the first pair, and the operand, or the two nets of a pair, on the second
        for pin in pins:
            if pin in ("A", "A1", "A2"):
                connect(spare, pin, old_net)
            elif inner == "pair":
                connect(spare, pin, operands[0] if pin == "B1" else operands[1])
            else:
                connect(spare, pin, operand)
        connect(spare, out_pin, output)
        if len(outer) == 2:
            found = nearest_free(outer[1], [place(spare), here], here)
            if found is None:
                fail(f"{register}: no free {outer[1]} spare within {arguments.search} um")
            inverter = found[1]
            del free[inverter]
            taken.append(inverter)
            inverted = net_name()
            edits.append(f"eco3_new_net {{{inverted}}}")
            connect(inverter, "A", output)
            connect(inverter, "Y", inverted)
            note(f"{register}: {plain(inverter)} ({start.instances[inverter][0]}) inverts {plain(spare)}")
            output = inverted
        connect(instance, "D", output)
        note(f"{register}: {plain(spare)} ({master}) as {kind} of {old_net} with "
             f"{' and '.join(operands) if inner == 'pair' else operand}, {key[2]:.1f} um of pin distance")

    # the whole patched netlist against the new one, and each changed register's next state proved
    sim = eco_cones.Simulation(start, cells)
    changed, extra, outputs = differences(sim)
    if changed or outputs:
        fail(f"the patched netlist still differs: registers {changed[:10]} outputs {outputs[:10]}")
    for register in first_changed:
        old_root = start.instances[sim.registers[register]][1]["D"]
        new_root = new.instances[new_sim.registers[register]][1]["D"]
        if not cones_equal((start, sim, cells, [old_root]), (new, new_sim, cells), "{0}", new_root, folder):
            fail(f"{register}: the patched next state is not equal to the new one")
    note(f"the next states of the {len(first_changed)} changed registers are proved equal to the new netlist's")

    # the reach once every spare is taken
    for limit, group, label in [(arguments.distance, list(free), "a spare")] + \
            [(arguments.kit_distance, [n for n in free if free[n] == kind], kind) for kind in BASE_KIT]:
        group_points = numpy.array([centres[n] for n in group])
        worst = 0.0
        for first in range(0, len(cell_points), 2000):
            block = cell_points[first:first + 2000]
            distances = numpy.abs(block[:, None, :] - group_points[None, :, :]).sum(axis=2)
            worst = max(worst, float(distances.min(axis=1).max()))
        if worst > limit:
            fail(f"with the spares taken, a cell is {worst:.2f} um from {label}, beyond {limit:g} um")
        note(f"reach of {label} with the spares taken: {worst:.2f} um")
    note(f"patched netlist matches the new one on {len(new_sim.registers)} registers and every output; "
         f"{len(taken)} spares taken")

    with open(arguments.out, "w") as file:
        file.write("# generated by flow/eco3/patch.py\n")
        for edit in edits:
            file.write(edit + "\n")
    with open(arguments.taken, "w") as file:
        for name in taken:
            file.write(plain(name) + "\n")
    with open(arguments.report, "w") as file:
        file.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
