#!/usr/bin/env python3
"""Maps a small RTL change onto the spare cells of a routed netlist, for a change in the metal layers alone.

Both netlists get signatures from the same random patterns on register states and ports (flow/cluster/eco_cones.py).
The registers whose next state differs are the change. Rewires given with --rewire move the inputs in those
registers' fan-in cones that read a port through buffers onto the net of a register of the start. What still differs
is mended with one spare gate a register, on the register's old next-state net and one or two existing nets, found by
their signatures among the nets near the register. Spares are taken from the free spares of the netlist (inputs on
tie cells, output open), nearest the pins that they join. A new net longer than a segment gets repeaters from spare
buffers on its way. The edits are written as Tcl for the routed database, and the patched netlist must match the new
one on every register and output, or nothing is written.
"""
import argparse
import importlib.util
import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("eco_cones", os.path.join(HERE, "..", "cluster", "eco_cones.py"))
eco_cones = importlib.util.module_from_spec(spec)
spec.loader.exec_module(eco_cones)

MASK = eco_cones.MASK


def fail(message):
    print(f"eco3 patch: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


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

    def take_spare(prefix, points):
        best = None
        for name, master in free.items():
            if not master.startswith(prefix):
                continue
            where = place(name)
            cost = sum(distance(where, point) for point in points)
            if best is None or (cost, name) < best:
                best = (cost, name)
        if best is None:
            return None
        name = best[1]
        del free[name]
        taken.append(name)
        return name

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
        points.update({name: place(name) for name, master in free.items() if master.startswith("BUFx")})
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
    def nearest_free(prefix, points):
        best = None
        for name, master in free.items():
            if master.startswith(prefix):
                cost = sum(distance(place(name), point) for point in points)
                if best is None or (cost, name) < best:
                    best = (cost, name)
        return best

    def driver_place(net):
        return place(sim.driver[net][0])

    INNER = [("NAND2x1", lambda a, b: (a & b) ^ MASK), ("NOR2x1", lambda a, b: (a | b) ^ MASK)]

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

        solutions = []
        for net in nets:
            if serves(values[net]):
                solutions.append(([net], None))
        if not solutions:
            for index, a in enumerate(nets):
                for b in nets[index + 1:]:
                    for inner, function in INNER:
                        if serves(function(values[a], values[b])):
                            solutions.append(([a, b], inner))
        if not solutions:
            fail(f"{register}: no spare gate of the kit, alone or behind a NAND2 or NOR2, makes its new next state "
                 f"from nets within {arguments.search} um")

        outer_kinds = ["AND2x2", "OA22x2"] if kind == "and" else ["OR2x2", "AO22x1"]
        best = None
        for operands, inner in solutions:
            points = [here, place(sim.driver[old_net][0])] + [driver_place(n) for n in operands]
            for outer in outer_kinds:
                found = nearest_free(outer, points)
                if found is None:
                    continue
                key = (len(operands), found[0], found[1], operands, inner or "")
                if best is None or key < best[0]:
                    best = (key, outer, found[1], operands, inner)
        if best is None:
            fail(f"{register}: no free spare of the kinds that would serve")
        key, outer, spare, operands, inner = best
        del free[spare]
        taken.append(spare)
        operand = operands[0]
        if inner is not None:
            found = nearest_free(inner, [driver_place(operands[0]), driver_place(operands[1]), place(spare)])
            if found is None:
                fail(f"{register}: no free {inner} spare")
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
        # AND2 and OR2 take the old state on A and the operand on B; OA22 and AO22 both on each pair
        for pin in pins:
            connect(spare, pin, old_net if pin in ("A", "A1", "A2") else operand)
        connect(spare, out_pin, output)
        connect(instance, "D", output)
        note(f"{register}: {plain(spare)} ({master}) as {kind} of {old_net} with {operand}, "
             f"{key[1]:.1f} um of pin distance")

    # the whole patched netlist against the new one
    sim = eco_cones.Simulation(start, cells)
    changed, extra, outputs = differences(sim)
    if changed or outputs:
        fail(f"the patched netlist still differs: registers {changed[:10]} outputs {outputs[:10]}")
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
