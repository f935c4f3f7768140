#!/usr/bin/env python3
import argparse
import json
import re
import sys
import time
from collections import Counter, defaultdict

import eco_netlist as eco

SYNCHRONIZER = re.compile(r"(^|[./])(first_stage|second_stage|data_out)(\$|\[|$)")
TIE = {0: ("TIELOx1_ASAP7_75t_L", "L"), 1: ("TIEHIx1_ASAP7_75t_L", "H")}
PORT_BUFFER = "BUFx4_ASAP7_75t_L"
ROUNDS = 4


def escaped(name):
    """A new instance's name as the database spells its registers."""
    return name.replace("[", "\\[").replace("]", "\\]")


def distance(first, second):
    if first is None or second is None:
        return float("inf")
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Patch:
    def __init__(self, prefix, database, patched, database_eval, patched_eval):
        self.prefix = prefix
        self.database = database
        self.patched = patched
        self.database_eval = database_eval
        self.patched_eval = patched_eval
        self.library = database.library
        self.nets = []
        self.cells = {}
        self.connections = {}
        self.removed = []
        self.mapping = {}
        self.rewires = {}
        self.descended = set()
        self.waiting = []
        self.proofs = {}
        self.counts = Counter()
        self.ties = {}
        self.serial = 0
        self.clock_nets = eco.clock_network(database)
        self.index(set())

    def index(self, altered):
        """Database nets by structural hash and by signature, leaving out
        clock nets and the nets whose function the patch has changed."""
        self.by_hash = defaultdict(list)
        self.by_signature = defaultdict(list)
        for net, driver in self.database.driver.items():
            if net in self.clock_nets or net in altered:
                continue
            if driver[0] and self.database.cells[driver[0]].kind == "clock_gate":
                continue
            self.by_hash[self.database_eval.hash[net]].append(net)
            self.by_signature[self.database_eval.key(net)].append(net)
        self.mapping = {key: value for key, value in self.mapping.items() if value not in altered}

    # NAMES
    def new_net(self):
        self.serial += 1
        name = f"{self.prefix}_net{self.serial}"
        self.nets.append(name)
        return name

    def new_cell(self, master, name=None, anchor=None):
        if name is None:
            self.serial += 1
            name = f"{self.prefix}_cell{self.serial}"
        if name in self.cells or name in self.database.cells:
            eco.fail(f"instance {name} exists already")
        self.cells[name] = {"master": master, "pins": {}, "x": None, "y": None, "anchor": anchor}
        return name

    def connect(self, cell, pin, net):
        if cell in self.cells:
            self.cells[cell]["pins"][pin] = net
        else:
            self.connections[(cell, pin)] = net

    # LOCATIONS
    def location(self, net):
        driver = self.database.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "":
            return self.database.port_locations.get(driver[1])
        cell = self.database.cells[driver[0]]
        return (cell.x, cell.y)

    def cell_location(self, name):
        cell = self.database.cells[name]
        return (cell.x, cell.y)

    # RECTIFICATION
    def rectify(self, patched_net, database_net, pin):
        """Walks down a changed cone of the patched netlist and the database
        side by side, through gates of the same function, and marks the
        database pins where the two first differ. Nets that the random
        patterns cannot tell apart wait for a proof (settle)."""
        if database_net is not None and self.patched_eval.hash[patched_net] == self.database_eval.hash[database_net]:
            return
        if database_net is not None and self.patched_eval.key(patched_net) == self.database_eval.key(database_net):
            self.waiting.append((patched_net, database_net, pin))
            return
        self.descend(patched_net, database_net, pin)

    def descend(self, patched_net, database_net, pin):
        patched_gate = self.logic_driver(self.patched, patched_net)
        database_gate = self.logic_driver(self.database, database_net)
        if patched_gate and database_gate and patched_gate[2].key == database_gate[2].key:
            if (patched_net, database_net) in self.descended:
                return
            self.descended.add((patched_net, database_net))
            patched_cell, _, function = patched_gate
            database_cell = database_gate[0]
            for group in function.classes:
                patched_inputs = [patched_cell.inputs.get(function.inputs[i]) for i in group]
                database_pins = [function.inputs[i] for i in group]
                for patched_input, database_pin in self.pair(patched_inputs, database_pins, database_cell):
                    self.rectify(patched_input, database_cell.inputs.get(database_pin), (database_cell.name, database_pin))
            return
        if pin in self.rewires and self.rewires[pin] != patched_net:
            self.counts["conflicting rewires"] += 1
        self.rewires[pin] = patched_net

    def settle(self):
        """Proves the waiting pairs in batches. A pair that ABC does not prove
        equal differs under some rare condition (an address decode, as a
        rule), so the walk goes on below it."""
        while self.waiting:
            waiting, self.waiting = self.waiting, []
            open_pairs = list(dict.fromkeys((p, d) for p, d, _ in waiting if (p, d) not in self.proofs))
            for pair, verdict in zip(open_pairs, eco.prove_many(self.patched_eval, self.database_eval, open_pairs)):
                self.proofs[pair] = bool(verdict)
            for patched_net, database_net, pin in waiting:
                if self.proofs[(patched_net, database_net)]:
                    self.counts["proved equal in the walk"] += 1
                else:
                    self.counts["parted below equal signatures"] += 1
                    self.descend(patched_net, database_net, pin)

    def logic_driver(self, netlist, net):
        """The first driver of a net that is not a buffer."""
        seen = 0
        while net is not None and seen < 64:
            seen += 1
            driver = netlist.driver.get(net)
            if driver is None or not driver[0]:
                return None
            cell = netlist.cells[driver[0]]
            if cell.kind != "logic":
                return None
            function = self.library.function(cell.master, driver[1])
            if function.identity:
                net = cell.inputs.get(function.inputs[0])
                continue
            if len(cell.outputs) != 1:
                return None
            return (cell, driver[1], function)
        return None

    def pair(self, patched_inputs, database_pins, database_cell):
        """Inputs of one swappable group, paired so that equal nets meet."""
        left = list(range(len(database_pins)))
        pairs = []
        rest = []
        for patched_input in patched_inputs:
            match = next((i for i in left if database_cell.inputs.get(database_pins[i]) is not None and
                          self.database_eval.hash[database_cell.inputs[database_pins[i]]]
                          == self.patched_eval.hash[patched_input]), None)
            if match is None:
                rest.append(patched_input)
            else:
                left.remove(match)
                pairs.append((patched_input, database_pins[match]))
        pairs += [(patched_input, database_pins[i]) for patched_input, i in zip(rest, left)]
        return pairs

    # CONES
    def resolve(self, net, anchor):
        """The database net that carries the patched netlist's net, made
        from copied gates where the database has none."""
        if net in self.mapping:
            return self.mapping[net]
        key = self.patched_eval.leaf.get(net)
        if key is not None:
            # A port or register is taken from the nearest of its buffered
            # copies, so that no far net is rerouted for one more load.
            candidates = self.by_hash.get(self.patched_eval.hash[net]) if key[0] != "const" else None
            if candidates:
                result = min(candidates, key=lambda c: distance(self.location(c), anchor))
            else:
                result = self.leaf(key, anchor)
        else:
            candidates = self.by_hash.get(self.patched_eval.hash[net])
            if candidates:
                result = min(candidates, key=lambda c: distance(self.location(c), anchor))
                self.counts["reused"] += 1
            else:
                result = self.copy(net, anchor)
        self.mapping[net] = result
        return result

    def leaf(self, key, anchor):
        kind = key[0]
        if kind == "const":
            if key[1] not in self.ties:
                master, pin = TIE[key[1]]
                cell = self.new_cell(master, anchor=anchor)
                self.ties[key[1]] = self.new_net()
                self.connect(cell, pin, self.ties[key[1]])
            return self.ties[key[1]]
        if kind == "port":
            direction, net = self.database.ports.get(key[1], (None, None))
            if direction != "input" or net is None:
                eco.fail(f"the database has no input port {key[1]} with a net")
            return net
        if kind == "register":
            name = self.database.registers.get(key[1])
            if name is None:
                eco.fail(f"register {key[1]} is in neither the database nor the new registers")
            return self.output_net(name, "QN")
        if kind == "macro":
            return self.output_net(self.find_cell(key[1]), key[2])
        eco.fail(f"the patched logic reads {'/'.join(map(str, key))}, a clock")

    def find_cell(self, normal_name):
        if not hasattr(self, "_by_normal"):
            self._by_normal = {eco.normal(name): name for name in self.database.cells}
        name = self._by_normal.get(normal_name)
        if name is None:
            eco.fail(f"no instance {normal_name} in the database")
        return name

    def output_net(self, cell_name, pin):
        cell = self.database.cells[cell_name]
        if pin not in cell.outputs:
            eco.fail(f"{cell_name} has no output {pin}")
        if cell.outputs[pin] is None:
            eco.fail(f"output {pin} of {cell_name} is open in the database")
        return cell.outputs[pin]

    def copy(self, net, anchor):
        name, _ = self.patched.driver[net]
        source = self.patched.cells[name]
        cell = self.new_cell(source.master, anchor=anchor)
        self.counts["copied gates"] += 1
        for output, output_net in source.outputs.items():
            if output_net is not None:
                new = self.new_net()
                self.mapping[output_net] = new
                self.connect(cell, output, new)
        for input_pin, input_net in source.inputs.items():
            if input_net is None:
                eco.fail(f"input {input_pin} of {name} in the patched netlist is open")
            self.connect(cell, input_pin, self.resolve(input_net, anchor))
        return self.mapping[net]

    # CLEAN-UP
    def prune(self):
        """New cells whose outputs nothing reads are dropped, and so are
        new nets without pins."""
        while True:
            read = set(self.connections.values())
            for cell in self.cells.values():
                pins = self.library.pins.get(cell["master"], {})
                read |= {net for pin, net in cell["pins"].items() if pins.get(pin) == "input"}
            unread = [name for name, cell in self.cells.items()
                      if not self.library.kind(cell["master"]) == "flop"
                      and not any(net in read for pin, net in cell["pins"].items()
                                  if self.library.pins[cell["master"]].get(pin) == "output")]
            if not unread:
                break
            for name in unread:
                del self.cells[name]
        used = set(self.connections.values())
        for cell in self.cells.values():
            used |= set(cell["pins"].values())
        self.nets = [net for net in self.nets if net in used]
        self.ties = {value: net for value, net in self.ties.items() if net in used}


# THE PATCHED DATABASE
def patched_model(patch):
    """The database netlist with the patch applied, for its check."""
    database = patch.database
    library = database.library
    model = eco.Netlist(library)
    model.ports = dict(database.ports)
    model.port_locations = database.port_locations
    model.names = database.names
    removed = set(patch.removed)
    for name, cell in database.cells.items():
        if name in removed:
            continue
        copy = eco.Cell(name, cell.master, cell.kind, cell.x, cell.y)
        copy.inputs = dict(cell.inputs)
        copy.outputs = dict(cell.outputs)
        model.cells[name] = copy
    for name, entry in patch.cells.items():
        cell = eco.Cell(name, entry["master"], library.kind(entry["master"]), entry["x"], entry["y"])
        for pin, net in entry["pins"].items():
            if library.pins[entry["master"]].get(pin) == "output":
                cell.outputs[pin] = net
            else:
                cell.inputs[pin] = net
        model.cells[name] = cell
    for (name, pin), net in patch.connections.items():
        cell = model.cells.get(name)
        if cell is None:
            eco.fail(f"the patch connects {name}/{pin}, which is not in the database")
        if pin in cell.outputs:
            cell.outputs[pin] = net
        else:
            cell.inputs[pin] = net
    model.finish()
    return model


def check(patch, patched_points, changed, scan_ports):
    """Endpoints of the patched database that do not compute the patched
    netlist's function. An endpoint that the patch left alone keeps the
    database's function, which the comparison and the first check tied to
    the patched netlist; every other must match by structure or by proof."""
    model = patched_model(patch)
    evaluation = eco.Evaluation(model)
    points, _ = eco.endpoints(model, scan_ports)
    database_points, _ = eco.endpoints(patch.database, scan_ports)
    failing = []
    pending = []
    for key, net in patched_points.items():
        if key not in points:
            eco.fail(f"{'/'.join(key)} is missing from the patched database")
        model_net = points[key]
        if evaluation.hash[model_net] == patch.patched_eval.hash[net]:
            continue
        untouched = (key not in changed and key in database_points
                     and evaluation.hash[model_net] == patch.database_eval.hash[database_points[key]])
        if untouched:
            continue
        if evaluation.key(model_net) != patch.patched_eval.key(net):
            failing.append(key)
        else:
            pending.append(key)
    verdicts = eco.prove_many(evaluation, patch.patched_eval, [(points[key], patched_points[key]) for key in pending])
    failing += [key for key, verdict in zip(pending, verdicts) if not verdict]
    altered = {net for net in patch.database.driver
               if net in evaluation.signature and evaluation.key(net) != patch.database_eval.key(net)}
    stale = {net for net, mapped in patch.mapping.items()
             if mapped not in evaluation.signature or evaluation.key(mapped) != patch.patched_eval.key(net)}
    return failing, altered, stale, len(pending)


def root(patch, key):
    """The database pin that an endpoint is read at, and the net on it."""
    database = patch.database
    if key[0] == "register":
        cell = database.cells[database.registers[key[1]]]
        return (cell.name, "D"), cell.inputs.get("D")
    if key[0] in ("clock_gate", "macro"):
        cell = database.cells[patch.find_cell(key[1])]
        return (cell.name, key[2]), cell.inputs.get(key[2])
    direction, net = database.ports[key[1]]
    driver = database.driver.get(net)
    loads = [load for load in database.loads.get(net, ()) if load[0]]
    if driver and driver[0] and not loads:
        cell = database.cells[driver[0]]
        if cell.kind == "logic":
            function = database.library.function(cell.master, driver[1])
            if function.identity:
                return (cell.name, function.inputs[0]), cell.inputs.get(function.inputs[0])
    return None, None


def reconnect_port(patch, port, patched_net):
    """An output port without a buffer of its own gets one, which takes the
    new logic; the port's old driver and loads move to a net of their own."""
    database = patch.database
    _, net = database.ports[port]
    location = database.port_locations[port]
    driver = database.driver.get(net)
    loads = [load for load in database.loads.get(net, ()) if load[0]]
    moved = patch.new_net()
    for name, pin in ([driver] if driver and driver[0] else []) + loads:
        patch.connect(name, pin, moved)
    buffer = patch.new_cell(PORT_BUFFER, anchor=location)
    patch.connect(buffer, "A", patch.resolve(patched_net, location))
    patch.connect(buffer, "Y", net)


def cone_anchor(patch, net):
    """Mean location of the database leaves under a net of the patched
    netlist."""
    points = []
    seen = set()
    stack = [net]
    while stack and len(seen) < 5000:
        current = stack.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        key = patch.patched_eval.leaf.get(current)
        if key is not None:
            if key[0] == "register" and key[1] in patch.database.registers:
                points.append(patch.cell_location(patch.database.registers[key[1]]))
            elif key[0] == "port" and key[1] in patch.database.port_locations:
                points.append(patch.database.port_locations[key[1]])
            continue
        driver = patch.patched.driver.get(current)
        if driver is None or not driver[0]:
            continue
        stack.extend(patch.patched.cells[driver[0]].inputs.values())
    if not points:
        return None
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


def clear_of_blocks(point, blocks, core):
    """The point, or where it is over a macro or its halo, the nearest point
    in line with it that is clear of every macro and inside the core."""
    def covered(x, y):
        return any(b[0] < x < b[2] and b[1] < y < b[3] for b in blocks)

    x, y = point
    if not covered(x, y):
        return point
    candidates = []
    for left, bottom, right, top in blocks:
        candidates += [(left - 1, y), (right + 1, y), (x, bottom - 1), (x, top + 1)]
    clear = [c for c in candidates if not covered(*c)
             and (core is None or (core[0] <= c[0] <= core[2] and core[1] <= c[1] <= core[3]))]
    return min(clear, key=lambda c: distance(c, point)) if clear else point


def place(patch):
    """Each new cell goes to the mean of the pins that it connects to, in a
    few rounds, starting from the pin or endpoint that it serves. A mean over
    a macro (a slice at the top, as a rule) is moved to the macro's nearest
    free edge, since the legalizer would otherwise carry the cell away."""
    database = patch.database
    pins_of = defaultdict(list)
    for name, cell in patch.cells.items():
        for pin, net in cell["pins"].items():
            pins_of[net].append(name)
    fixed = defaultdict(list)
    for (name, pin), net in patch.connections.items():
        if name in database.cells:
            fixed[net].append(patch.cell_location(name))
    new_nets = set(patch.nets)
    for net in pins_of:
        location = patch.location(net)
        if location is not None and net not in new_nets:
            fixed[net].append(location)
    xs = [c.x for c in database.cells.values()]
    ys = [c.y for c in database.cells.values()]
    centre = ((min(xs) + max(xs)) // 2, (min(ys) + max(ys)) // 2)
    blocks, core = database.blocks, database.core
    for cell in patch.cells.values():
        cell["x"], cell["y"] = clear_of_blocks(cell["anchor"] or centre, blocks, core)
    for _ in range(30):
        moved = {}
        for name, cell in patch.cells.items():
            points = []
            for pin, net in cell["pins"].items():
                others = fixed.get(net, []) + [(patch.cells[o]["x"], patch.cells[o]["y"])
                                               for o in pins_of[net] if o != name]
                if others:
                    points.append((sum(p[0] for p in others) / len(others), sum(p[1] for p in others) / len(others)))
            if points:
                moved[name] = (int(sum(p[0] for p in points) / len(points)),
                               int(sum(p[1] for p in points) / len(points)))
        for name, point in moved.items():
            patch.cells[name]["x"], patch.cells[name]["y"] = clear_of_blocks(point, blocks, core)


# SCAN CHAINS
class Chains:
    """Each scan flop's successor on its chain (the next flop's SI, or the
    buffer ahead of a scan output), found through the hold buffers between,
    and the net that feeds each successor's pin."""

    def __init__(self, database, scan_ports):
        self.successor = {}
        self.feed = {}
        out_ports = {net for name, (direction, net) in database.ports.items()
                     if direction == "output" and any(re.fullmatch(p.replace("*", ".*"), name) for p in scan_ports)}
        for cell in database.cells.values():
            if not cell.master.startswith("SDFH"):
                continue
            self.feed[(cell.name, "SI")] = cell.inputs.get("SI")
            following = []
            seen = set()
            stack = [cell.outputs.get("QN")]
            while stack:
                net = stack.pop()
                if net is None or net in seen:
                    continue
                seen.add(net)
                for name, pin in database.loads.get(net, ()):
                    if not name:
                        continue
                    load = database.cells[name]
                    if load.master.startswith("SDFH") and pin == "SI":
                        following.append((name, pin))
                    elif load.kind == "logic" and len(load.outputs) == 1:
                        output = next(iter(load.outputs.values()))
                        function = database.library.function(load.master, next(iter(load.outputs)))
                        if output in out_ports:
                            following.append((name, pin))
                        elif function.identity:
                            stack.append(output)
            if len(following) != 1:
                eco.fail(f"scan flop {cell.name} has {len(following)} successors on its chain")
            self.successor[cell.name] = following[0]
            self.feed.setdefault(following[0], database.cells[following[0][0]].inputs.get(following[0][1]))

    def insert(self, patch, flop, name, output):
        """The new flop goes between a flop and its successor, right ahead of
        the successor, so that the hold buffers on the way stay in front."""
        following = self.successor[flop]
        patch.connect(name, "SI", self.feed[following])
        patch.connect(following[0], following[1], output)
        self.feed[(name, "SI")] = self.feed[following]
        self.feed[following] = output
        self.successor[flop] = (name, "SI")
        self.successor[name] = following

    def remove(self, patch, flop):
        following = self.successor.pop(flop)
        for other, target in self.successor.items():
            if target == (flop, "SI"):
                self.successor[other] = following
        net = self.feed[(flop, "SI")]
        patch.connect(following[0], following[1], net)
        self.feed[following] = net


def main():
    parser = argparse.ArgumentParser(description="Cell-level patch of a routed database for a functional ECO.")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--patched-json", required=True)
    parser.add_argument("--compare", required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--scan-ports", nargs="*", default=[])
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--tuned-port-clocks", action="store_true",
                        help="port registers have clock leaves of their own, which new registers keep off")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    sys.setrecursionlimit(100000)

    started = time.time()
    library = eco.Library(options.liberty)
    patched = eco.load_json(options.patched_json, options.top, library)
    database = eco.load_dump(options.dump, library)
    with open(options.compare) as handle:
        compare = json.load(handle)
    patched_eval = eco.Evaluation(patched)
    database_eval = eco.Evaluation(database)
    swept = patched_eval.sweep(database_eval)
    changed = {tuple(key) for key in compare["changed"]}
    new_registers = compare["new_registers"]
    removed = set(compare["removed_registers"])

    # THE DATABASE AGAINST THE PATCHED NETLIST
    # Every endpoint that the comparison found unchanged must carry the same
    # function in the database; otherwise the database is not the start
    # revision's, or the model of it is wrong.
    patched_points, _ = eco.endpoints(patched, options.scan_ports)
    database_points, database_clocks = eco.endpoints(database, options.scan_ports)
    agreement = Counter()
    for key, net in patched_points.items():
        if key in changed or (key[0] == "register" and key[1] in new_registers):
            continue
        if key not in database_points:
            eco.fail(f"{'/'.join(key)} is not in the database")
        if patched_eval.hash[net] == database_eval.hash[database_points[key]]:
            agreement["by structure"] += 1
        elif patched_eval.key(net) == database_eval.key(database_points[key]):
            agreement["by signature"] += 1
        else:
            eco.fail(f"the database differs from the start netlist at {'/'.join(key)}")
    for key in database_points:
        if key not in patched_points and not (key[0] == "register" and key[1] in removed):
            eco.fail(f"{'/'.join(key)} of the database is not in the patched netlist")

    patch = Patch(options.prefix, database, patched, database_eval, patched_eval)
    chains = Chains(database, options.scan_ports)

    # NEW REGISTERS
    new_cells = {}
    for key, entry in new_registers.items():
        source = patched.cells[entry["name"]]
        match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(L|SL|R)$", source.master)
        if not match:
            eco.fail(f"new register {entry['name']} is a {source.master}")
        if SYNCHRONIZER.search(eco.normal(entry["name"])):
            eco.fail(f"new register {entry['name']} is a synchronizer stage, which takes no scan flop")
        name = patch.new_cell(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}", escaped(entry["name"]))
        output = patch.new_net()
        patch.connect(name, "QN", output)
        patch.mapping[source.outputs["QN"]] = output
        new_cells[key] = name

    # DIFFERENCES
    # Each changed endpoint's cone is followed down in both netlists to where
    # they part; the database pin there takes the patched netlist's net.
    # Endpoints that the check below finds wrong take a whole copy of their
    # cone instead, down to nets whose function the patch has not changed.
    roots = {}
    for key in sorted(changed):
        pin, net = root(patch, key)
        if pin is None:
            reconnect_port(patch, key[1], patched_points[key])
        else:
            roots[key] = pin
            patch.rectify(patched_points[key], net, pin)
    patch.settle()
    for pin, net in sorted(patch.rewires.items()):
        patch.connect(pin[0], pin[1], patch.resolve(net, patch.cell_location(pin[0])))
    for key, name in new_cells.items():
        source = patched.cells[new_registers[key]["name"]]
        anchor = cone_anchor(patch, source.inputs["D"])
        patch.cells[name]["anchor"] = anchor
        patch.connect(name, "D", patch.resolve(source.inputs["D"], anchor))

    # REMOVED REGISTERS
    # The chain closes over each one; the sweep of the edit session takes the
    # logic that only it fed.
    for key in sorted(removed):
        name = database.registers[key]
        chains.remove(patch, name)
        patch.removed.append(name)

    # CHECK
    copied_endpoints = 0
    checked = 0
    for round_number in range(ROUNDS):
        failing, altered, stale, proved = check(patch, patched_points, changed, options.scan_ports)
        checked += proved
        if not failing:
            break
        if round_number == ROUNDS - 1:
            eco.fail(f"{len(failing)} endpoints still differ from the patched netlist, first {'/'.join(failing[0])}")
        for net in stale:
            del patch.mapping[net]
        patch.index(altered)
        for key in failing:
            pin = roots.get(key) or root(patch, key)[0]
            if pin is None:
                eco.fail(f"no pin to reconnect for {'/'.join(key)}")
            patch.connect(pin[0], pin[1], patch.resolve(patched_points[key], patch.cell_location(pin[0])))
            copied_endpoints += 1
    patch.prune()
    place(patch)

    # CLOCK AND SCAN OF NEW REGISTERS
    # Each takes the clock net of the nearest register on the same clock and
    # gate. Where port registers have leaves of their own, tuned early or
    # late for the port budgets, they are left out of that choice.
    # The chain predecessor is the nearest scan flop on that same leaf, so
    # that the held net into the new SI launches on the new flop's own clock
    # (top leaves differ by up to 100 ps at BC); failing one, the nearest
    # scan flop of the same clock port.
    apart = eco.port_registers(database) if options.tuned_port_clocks else set()
    sources = defaultdict(list)
    for key, net in database_clocks.items():
        if key[0] == "register" and key[1] not in removed and database.registers[key[1]] not in apart:
            sources[eco.clock_source(database, net)].append(database.cells[database.registers[key[1]]])
    on_leaf = defaultdict(list)
    on_port = defaultdict(list)
    for flop in chains.successor:
        clock = database.cells[flop].inputs.get("CLK")
        on_leaf[clock].append(database.cells[flop])
        on_port[eco.clock_port(database, clock)].append(database.cells[flop])
    for key, name in new_cells.items():
        cell = patch.cells[name]
        here = (cell["x"], cell["y"])
        source = tuple(new_registers[key]["clock"])
        if not sources.get(source):
            eco.fail(f"no register of the database is clocked from {'/'.join(map(str, source))}")
        nearest = min(sources[source], key=lambda c: distance((c.x, c.y), here))
        clock = nearest.inputs["CLK"]
        patch.connect(name, "CLK", clock)
        candidates = on_leaf.get(clock) or on_port.get(eco.clock_port(database, clock))
        if not candidates:
            eco.fail(f"no scan chain of clock port {eco.clock_port(database, clock)} for {name}")
        scan = min(candidates, key=lambda c: distance((c.x, c.y), here))
        patch.connect(name, "SE", scan.inputs["SE"])
        chains.insert(patch, scan.name, name, cell["pins"]["QN"])
        patch.counts["scan insertions"] += 1
        patch.counts["scan insertions on the clock leaf"] += scan.inputs.get("CLK") == clock
    patch.counts["port registers kept off"] = len(apart)

    patch.counts["endpoints copied whole"] = copied_endpoints
    patch.counts["proofs of the check"] = checked
    patch.counts["swept"] = swept
    write(patch, options, agreement, compare, time.time() - started)


def write(patch, options, agreement, compare, seconds):
    with open(options.patch, "w") as handle:
        for net in patch.nets:
            handle.write(f"N\t{net}\n")
        for name, cell in patch.cells.items():
            handle.write(f"I\t{name}\t{cell['master']}\t{cell['x']}\t{cell['y']}\n")
            for pin, net in cell["pins"].items():
                handle.write(f"C\t{name}\t{pin}\t{net}\n")
        for (name, pin), net in patch.connections.items():
            handle.write(f"C\t{name}\t{pin}\t{net}\n")
        for name in patch.removed:
            handle.write(f"R\t{name}\n")
    masters = Counter(cell["master"] for cell in patch.cells.values())
    counts = patch.counts
    with open(options.report, "w") as handle:
        handle.write(f"unchanged endpoints   {agreement['by structure']} equal by structure, "
                     f"{agreement['by signature']} by signature alone\n")
        handle.write(f"changed endpoints     {len(compare['changed'])}\n")
        handle.write(f"pins rewired          {len(patch.rewires)} where the cones part "
                     f"({counts['conflicting rewires']} conflicting)\n")
        handle.write(f"endpoints copied      {counts['endpoints copied whole']} whole, after the check\n")
        handle.write(f"new registers         {len(compare['new_registers'])}\n")
        handle.write(f"removed cells         {len(patch.removed)}\n")
        handle.write(f"new cells             {len(patch.cells)}\n")
        handle.write(f"copied gates          {counts['copied gates']} (before pruning)\n")
        handle.write(f"nets reused           {counts['reused']}\n")
        handle.write(f"swept nets            {counts['swept']} of the patched netlist proved equal to database nets\n")
        handle.write(f"proofs of the check   {counts['proofs of the check']}\n")
        handle.write(f"walk                  {counts['proved equal in the walk']} pins proved equal, "
                     f"{counts['parted below equal signatures']} parted below equal signatures\n")
        handle.write(f"scan insertions       {counts['scan insertions']}, "
                     f"{counts['scan insertions on the clock leaf']} after a flop of the same clock leaf\n")
        handle.write(f"port registers        {counts['port registers kept off']} kept off as clock donors\n")
        handle.write(f"new nets              {len(patch.nets)}\n")
        handle.write(f"pins reconnected      {len(patch.connections)}\n")
        for master, count in sorted(masters.items()):
            handle.write(f"  {count:6d} {master}\n")
    print(f"eco_patch: {len(patch.cells)} new cells, {len(patch.rewires)} pins rewired, "
          f"{len(patch.connections)} pins reconnected, {len(patch.removed)} cells removed, {seconds:.0f} s")


if __name__ == "__main__":
    eco.main_guard(main)
