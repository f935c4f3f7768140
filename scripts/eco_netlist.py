import gzip
import hashlib
import itertools
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict

import numpy as np

WORDS = 64  # 4096 random patterns a net
ONES = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
ZERO = np.zeros(WORDS, dtype=np.uint64)

FLOP = re.compile(r"^(DFFHQN|SDFH)x\d")
CLOCK_GATE = re.compile(r"^ICGx\d")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")


class EcoError(Exception):
    pass


def fail(message):
    raise EcoError(message)


def normal(name):
    """A name as the synthesized netlist and the database both spell it."""
    return name.replace("\\", "").replace("/", ".")


def register_key(name):
    return REGISTER_SUFFIX.sub("", normal(name))


# LIBERTY FUNCTIONS

def _tokens(text):
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text):
        yield token


def parse_function(text):
    tokens = list(_tokens(text))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                fail(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            fail(f"unread function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", [node, primary()])
        return node

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if position != len(tokens):
        fail(f"unread function {text!r}")
    return tree


def _variables(tree, found):
    kind = tree[0]
    if kind == "var":
        found.add(tree[1])
    elif kind == "not":
        _variables(tree[1], found)
    elif kind in ("and", "or", "xor"):
        for term in tree[1]:
            _variables(term, found)
    return found


def _python(tree):
    kind = tree[0]
    if kind == "var":
        return "v_" + re.sub(r"\W", "_", tree[1])
    if kind == "const":
        return "M" if tree[1] else "(M ^ M)"
    if kind == "not":
        return f"(M ^ {_python(tree[1])})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(_python(term) for term in tree[1]) + ")"


class Function:
    """One output of a combinational cell."""

    def __init__(self, tree, inputs):
        self.tree = tree
        self.inputs = sorted(inputs)
        arguments = ", ".join("v_" + re.sub(r"\W", "_", pin) for pin in self.inputs)
        self.evaluate = eval(f"lambda M{', ' if arguments else ''}{arguments}: {_python(tree)}")
        count = len(self.inputs)
        rows = 1 << count
        mask = (1 << rows) - 1
        patterns = []
        for index in range(count):
            value = 0
            for row in range(rows):
                if row >> index & 1:
                    value |= 1 << row
            patterns.append(value)
        self.table = self.evaluate(mask, *patterns) & mask
        # Inputs that can be swapped without changing the output form classes;
        # the structural hash sorts the inputs within each class.
        parent = list(range(count))

        def root(i):
            while parent[i] != i:
                i = parent[i]
            return i

        for i, j in itertools.combinations(range(count), 2):
            swapped = list(patterns)
            swapped[i], swapped[j] = swapped[j], swapped[i]
            if self.evaluate(mask, *swapped) & mask == self.table:
                parent[root(j)] = root(i)
        classes = defaultdict(list)
        for index in range(count):
            classes[root(index)].append(index)
        self.classes = [classes[key] for key in sorted(classes)]
        self.key = f"{count}:{self.table:x}"
        self.identity = count == 1 and self.table == 0b10
        self.inversion = count == 1 and self.table == 0b01
        self.constant = None if count else self.table & 1


class Library:
    """Standard cells of the kit: each output's function, and the sequential
    cells by family."""

    def __init__(self, paths):
        self.pins = {}
        self.functions = {}
        self.sequential = set()
        for path in paths:
            self._read(path)

    def _read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = pin = None
            direction = function = None
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", stripped)
                if match and depth == 1:
                    cell = match.group(1)
                    self.pins[cell] = {}
                    self.functions[cell] = {}
                match = re.match(r"pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", stripped)
                if match and cell and depth == 2:
                    pin = match.group(1)
                    direction = function = None
                if cell and depth == 2 and re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", stripped):
                    self.sequential.add(cell)
                if pin and depth == 3:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        direction = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        function = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin and depth == 2:
                    self.pins[cell][pin] = direction
                    if direction == "output" and function is not None:
                        self.functions[cell][pin] = function
                    pin = None
                if cell and depth == 1:
                    cell = None

    def kind(self, master):
        if master not in self.pins:
            return "macro"
        if FLOP.match(master):
            return "flop"
        if CLOCK_GATE.match(master):
            return "clock_gate"
        if master in self.sequential:
            return "unsupported"
        outputs = [pin for pin, direction in self.pins[master].items() if direction == "output"]
        if outputs and all(pin in self.functions[master] for pin in outputs):
            return "logic"
        if not outputs and not any(direction == "input" for direction in self.pins[master].values()):
            return "physical"
        return "unsupported"

    def function(self, master, pin, cache={}):
        key = (master, pin)
        if key not in cache:
            tree = parse_function(self.functions[master][pin])
            inputs = _variables(tree, set())
            cache[key] = Function(tree, inputs)
        return cache[key]


# NETLISTS

class Cell:
    __slots__ = ("name", "master", "kind", "inputs", "outputs", "x", "y")

    def __init__(self, name, master, kind, x=None, y=None):
        self.name = name
        self.master = master
        self.kind = kind
        self.inputs = {}
        self.outputs = {}
        self.x = x
        self.y = y


class Netlist:
    """A flat netlist. Nets are names (database) or numbers (Yosys bits);
    the constants are CONST0 and CONST1."""

    def __init__(self, library):
        self.library = library
        self.cells = {}
        self.ports = {}
        self.port_locations = {}
        self.blocks = []
        self.core = None
        self.names = {}
        self.driver = {}
        self.loads = defaultdict(list)

    def add_cell(self, cell):
        if cell.name in self.cells:
            fail(f"instance {cell.name} appears twice")
        self.cells[cell.name] = cell

    def finish(self):
        for cell in self.cells.values():
            for pin, net in cell.outputs.items():
                if net is None:
                    continue
                if net in self.driver:
                    fail(f"net {self.names.get(net, net)} has two drivers")
                self.driver[net] = (cell.name, pin)
            for pin, net in cell.inputs.items():
                if net is not None:
                    self.loads[net].append((cell.name, pin))
        for name, (direction, net) in self.ports.items():
            if net is None:
                continue
            if direction == "input":
                if net in self.driver:
                    fail(f"input port {name} shares its net with a cell output")
                self.driver[net] = ("", name)
            else:
                self.loads[net].append(("", name))
        unsupported = [cell for cell in self.cells.values() if cell.kind == "unsupported"]
        if unsupported:
            fail(f"{len(unsupported)} cells of a kind the ECO does not handle, first "
                 f"{unsupported[0].name} ({unsupported[0].master})")
        # A register goes by its name without the flop type that synthesis
        # appends, so that a register whose type changed keeps its key; where
        # two share such a key, both keep their whole names.
        flops = sorted(cell.name for cell in self.cells.values() if cell.kind == "flop")
        shared = defaultdict(int)
        for name in flops:
            shared[register_key(name)] += 1
        self.registers = {}
        for name in flops:
            key = register_key(name) if shared[register_key(name)] == 1 else normal(name)
            if key in self.registers:
                fail(f"two registers are named {key}")
            self.registers[key] = name
        self.register_of = {name: key for key, name in self.registers.items()}


def _bit_names(name, width, offset, upto):
    if width == 1 and offset == 0:
        return [name]
    if upto:
        return [f"{name}[{offset + width - 1 - i}]" for i in range(width)]
    return [f"{name}[{offset + i}]" for i in range(width)]


def yosys_json(netlist, libraries, top, output):
    """Writes the netlist's hierarchy as Yosys JSON, with the cells of the
    Liberty files as black boxes."""
    commands = [f"read_liberty -lib -ignore_miss_func {path}" for path in libraries]
    commands += [f"read_verilog -defer {netlist}", f"hierarchy -top {top}", f"write_json {output}"]
    with tempfile.NamedTemporaryFile("w", suffix=".ys", delete=False) as script:
        script.write("\n".join(commands) + "\n")
    try:
        result = subprocess.run(["yosys", "-q", "-s", script.name], capture_output=True, text=True)
    finally:
        os.unlink(script.name)
    if result.returncode != 0 or not os.path.exists(output):
        fail(f"yosys could not read {netlist}: {result.stderr.strip()[-2000:]}")


def load_json(path, top, library):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    if top not in modules:
        fail(f"no module {top} in {path}")
    netlist = Netlist(library)
    counter = itertools.count(1)

    def flatten(module_name, prefix, bitmap):
        module = modules[module_name]

        def net(bit):
            if isinstance(bit, str):
                return "CONST1" if bit == "1" else "CONST0"
            if bit not in bitmap:
                bitmap[bit] = next(counter)
            return bitmap[bit]

        for name, info in module.get("netnames", {}).items():
            if info.get("hide_name"):
                continue
            names = _bit_names(name, len(info["bits"]), info.get("offset", 0), info.get("upto", 0))
            for bit, bit_name in zip(info["bits"], names):
                identifier = net(bit)
                if isinstance(identifier, int) and identifier not in netlist.names:
                    netlist.names[identifier] = prefix + bit_name
        for name, cell in module.get("cells", {}).items():
            ctype = cell["type"]
            full = prefix + name
            if ctype in modules and not modules[ctype].get("attributes", {}).get("blackbox") \
                    and (modules[ctype].get("cells") or modules[ctype].get("netnames")):
                child = {}
                for port, bits in cell["connections"].items():
                    for inner, outer in zip(modules[ctype]["ports"][port]["bits"], bits):
                        child[inner] = net(outer)
                flatten(ctype, full + "/", child)
                continue
            kind = library.kind(ctype)
            if kind == "physical":
                continue
            leaf = Cell(full, ctype, kind)
            definition = modules.get(ctype, {}).get("ports", {})
            for port, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(port)
                if direction is None:
                    fail(f"no direction for pin {port} of {full} ({ctype})")
                info = definition.get(port, {})
                names = _bit_names(port, len(bits), info.get("offset", 0), info.get("upto", 0))
                target = leaf.inputs if direction == "input" else leaf.outputs
                for bit, pin in zip(bits, names):
                    target[pin] = net(bit)
            netlist.add_cell(leaf)

    top_bits = {}
    flatten(top, "", top_bits)
    for name, port in modules[top]["ports"].items():
        names = _bit_names(name, len(port["bits"]), port.get("offset", 0), port.get("upto", 0))
        for bit, bit_name in zip(port["bits"], names):
            identifier = "CONST1" if bit == "1" else "CONST0" if isinstance(bit, str) else top_bits.get(bit)
            if identifier is None:
                identifier = top_bits[bit] = next(counter)
            netlist.ports[bit_name] = (port["direction"], identifier)
    netlist.finish()
    return netlist


def load_dump(path, library):
    """The database as the edit session dumps it: C (instance), T (pin) and
    B (port) lines, M (macro with its halo) and A (core area) boxes,
    tab-separated."""
    netlist = Netlist(library)
    cells = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "C":
                _, name, master, _, x, y = fields
                kind = library.kind(master)
                cells[name] = Cell(name, master, kind, int(x), int(y))
            elif fields[0] == "T":
                _, name, pin, direction, net = fields
                cell = cells[name]
                target = cell.outputs if direction == "OUTPUT" else cell.inputs
                if direction == "INOUT":
                    fail(f"inout pin {name}/{pin}")
                target[pin] = net or None
                if net:
                    netlist.names[net] = net
            elif fields[0] == "B":
                _, name, direction, net, x, y = fields
                netlist.ports[name] = ("input" if direction == "INPUT" else "output", net or None)
                netlist.port_locations[name] = (int(x), int(y))
                if net:
                    netlist.names[net] = net
            elif fields[0] == "M":
                netlist.blocks.append(tuple(int(value) for value in fields[2:6]))
            elif fields[0] == "A":
                netlist.core = tuple(int(value) for value in fields[1:5])
            else:
                fail(f"unread dump line {line.strip()!r}")
    for cell in cells.values():
        if cell.kind != "physical":
            netlist.add_cell(cell)
    netlist.finish()
    return netlist


# SIGNATURES AND HASHES

def _leaf_signature(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    return np.random.default_rng(seed).integers(0, 2**64 - 1, size=WORDS, dtype=np.uint64, endpoint=True)


def _digest(*parts):
    return hashlib.blake2b("\x1f".join(parts).encode(), digest_size=16).hexdigest()


class Evaluation:
    """Signature (random simulation) and structural hash of every net.
    Leaves are ports, register outputs (by register name), clock gate and
    macro outputs, and the constants. Buffers and inverter pairs are
    transparent to the hash, and swappable inputs are sorted, so that sizing,
    buffering, cloning and pin swaps keep a net's hash."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.signature = {"CONST0": ZERO, "CONST1": ONES}
        self.hash = {"CONST0": "c0", "CONST1": "c1"}
        self.leaf = {"CONST0": ("const", 0), "CONST1": ("const", 1)}
        self.inverse_of = {}
        self.undriven = []
        self.order = []
        library = netlist.library
        pending = {}
        ready = []
        users = defaultdict(list)
        for cell in netlist.cells.values():
            if cell.kind == "logic":
                inputs = {net for net in cell.inputs.values() if net is not None}
                waiting = [net for net in inputs if self._needs(net)]
                pending[cell.name] = len(waiting)
                for net in waiting:
                    users[net].append(cell.name)
                if not waiting:
                    ready.append(cell.name)
        nets = set(netlist.driver) | set(netlist.loads)
        for net in nets:
            if net in self.signature or self._needs(net):
                continue
            self._leaf(net)
        done = 0
        while ready:
            name = ready.pop()
            cell = netlist.cells[name]
            done += 1
            for pin, net in cell.outputs.items():
                if net is None:
                    continue
                function = library.function(cell.master, pin)
                inputs = [cell.inputs.get(p) for p in function.inputs]
                self._gate(net, function, inputs)
                self.order.append((net, function, inputs))
                for user in users.get(net, ()):
                    pending[user] -= 1
                    if pending[user] == 0:
                        ready.append(user)
        if done != len(pending):
            stuck = next(name for name, count in pending.items() if count > 0)
            fail(f"combinational loop or unread logic at {stuck}")

    def _needs(self, net):
        driver = self.netlist.driver.get(net)
        return driver is not None and driver[0] != "" and self.netlist.cells[driver[0]].kind == "logic"

    def _leaf(self, net):
        netlist = self.netlist
        driver = netlist.driver.get(net)
        if driver is None:
            self.undriven.append(net)
            key = ("const", 0)
        elif driver[0] == "":
            key = ("port", driver[1])
        else:
            cell = netlist.cells[driver[0]]
            if cell.kind == "flop":
                key = ("register", netlist.register_of[cell.name])
            elif cell.kind == "clock_gate":
                key = ("clock_gate", normal(cell.name))
            else:
                key = ("macro", normal(cell.name), driver[1])
        self.leaf[net] = key
        if key == ("const", 0):
            self.signature[net] = ZERO
            self.hash[net] = "c0"
        else:
            self.signature[net] = _leaf_signature(key)
            self.hash[net] = _digest(*map(str, key))

    def _gate(self, net, function, inputs):
        signatures = [self.signature[n] if n is not None else ZERO for n in inputs]
        self.signature[net] = function.evaluate(ONES, *signatures)
        self.hash[net] = self._gate_hash(function, inputs)

    def _gate_hash(self, function, inputs):
        hashes = [self.hash[n] if n is not None else "c0" for n in inputs]
        if function.constant is not None:
            return "c1" if function.constant else "c0"
        if function.identity:
            return hashes[0]
        if function.inversion:
            inner = self.inverse_of.get(hashes[0])
            if inner is not None:
                return inner
            result = _digest("inv", hashes[0])
            self.inverse_of[result] = hashes[0]
            return result
        groups = [",".join(sorted(hashes[i] for i in group)) for group in function.classes]
        return _digest(function.key, *groups)

    def sweep(self, reference, limit=3):
        """Takes the reference's hash for every net that ABC proves equal to
        a reference net of the same signature, and hashes the nets above
        again, so that logic which synthesis mapped differently reads as the
        same structure above the proved points. Gives the number of nets
        taken over."""
        known = set(reference.hash.values())
        by_signature = defaultdict(list)
        for net in reference.hash:
            if net in reference.signature and net not in reference.leaf:
                by_signature[reference.key(net)].append(net)
        pairs = []
        for net, function, inputs in self.order:
            if self.hash[net] not in known:
                pairs += [(net, candidate) for candidate in by_signature.get(self.key(net), [])[:limit]]
        proved = {}
        for (net, candidate), verdict in zip(pairs, prove_many(self, reference, pairs)):
            if verdict:
                proved.setdefault(net, reference.hash[candidate])
        merged = 0
        for net, function, inputs in self.order:
            self.hash[net] = self._gate_hash(function, inputs)
            if self.hash[net] not in known and net in proved:
                self.hash[net] = proved[net]
                merged += 1
        return merged

    def key(self, net):
        """The signature as a dictionary key."""
        return self.signature[net].tobytes()


# PROOFS

def prove_many(first, second, pairs):
    """True for each pair of nets that ABC proves equal over the shared
    leaves, None where it cannot. Both cones go into one miter with an
    output for each pair, and an output that ABC's SAT sweeping reduces to
    zero is proved."""
    if not pairs:
        return []
    leaves = {}
    lines = []
    written = {}
    defined = set()

    def name(prefix, evaluation, net):
        key = (prefix, net)
        if key in written:
            return written[key]
        leaf = evaluation.leaf.get(net)
        if leaf is None and evaluation.netlist.driver.get(net) is None:
            leaf = ("const", 0)
        if leaf is not None:
            if leaf[0] == "const":
                written[key] = f"k{leaf[1]}"
            else:
                written[key] = leaves.setdefault(leaf, f"l{len(leaves)}")
            return written[key]
        written[key] = f"{prefix}{len(written)}"
        return written[key]

    def cone(prefix, evaluation, root):
        netlist = evaluation.netlist
        stack = [root]
        while stack:
            net = stack.pop()
            if net is None or (prefix, net) in defined:
                continue
            defined.add((prefix, net))
            output = name(prefix, evaluation, net)
            if output[0] in "kl":
                continue
            cell_name, pin = netlist.driver[net]
            cell = netlist.cells[cell_name]
            function = netlist.library.function(cell.master, pin)
            inputs = [cell.inputs.get(p) for p in function.inputs]
            lines.append(".names " + " ".join([name(prefix, evaluation, n) if n is not None else "k0"
                                                for n in inputs] + [output]))
            rows = 1 << len(inputs)
            for row in range(rows):
                if function.table >> row & 1:
                    lines.append("".join("1" if row >> i & 1 else "0" for i in range(len(inputs))) + " 1")
            stack.extend(inputs)

    outputs = []
    for index, (first_net, second_net) in enumerate(pairs):
        cone("a", first, first_net)
        cone("b", second, second_net)
        outputs.append(f"m{index}")
        lines.append(f".names {name('a', first, first_net)} {name('b', second, second_net)} m{index}")
        lines += ["10 1", "01 1"]
    work = tempfile.mkdtemp(prefix="eco_miter_")
    miter = os.path.join(work, "miter.blif")
    reduced = os.path.join(work, "swept.blif")
    with open(miter, "w") as handle:
        handle.write(".model miter\n.inputs " + " ".join(sorted(leaves.values())) + "\n")
        handle.write(".outputs " + " ".join(outputs) + "\n")
        handle.write(".names k0\n.names k1\n1\n")
        handle.write("\n".join(lines) + "\n.end\n")
    result = subprocess.run(["yosys-abc", "-c", f"read_blif {miter}; strash; &get -n; &fraig -x; &put; "
                             f"write_blif {reduced}"], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(reduced):
        fail(f"ABC could not sweep the miter: {result.stdout[-1000:]} {result.stderr[-1000:]}")
    with open(reduced) as handle:
        text = handle.read()
    shutil.rmtree(work)
    constant = set()
    for block in re.finditer(r"^\.names ([^\n]*)\n((?:[01-]+ ?[01]?\n)*)", text, re.MULTILINE):
        signals = block.group(1).split()
        if len(signals) == 1 and not block.group(2).strip():
            constant.add(signals[0])
    return [True if f"m{index}" in constant else None for index in range(len(pairs))]



# ENDPOINTS AND CLOCKS

def endpoints(netlist, scan_ports):
    """Every input of a register, clock gate or macro, and every output
    port, with the net that drives it; clock pins apart."""
    points = {}
    clock_pins = {}
    clock_nets = clock_network(netlist)
    for cell in netlist.cells.values():
        if cell.kind == "flop":
            points[("register", netlist.register_of[cell.name])] = cell.inputs.get("D")
            clock_pins[("register", netlist.register_of[cell.name])] = cell.inputs.get("CLK")
        elif cell.kind == "clock_gate":
            for pin in ("ENA", "SE"):
                points[("clock_gate", normal(cell.name), pin)] = cell.inputs.get(pin)
            clock_pins[("clock_gate", normal(cell.name))] = cell.inputs.get("CLK")
        elif cell.kind == "macro":
            for pin, net in cell.inputs.items():
                if net in clock_nets:
                    clock_pins[("macro", normal(cell.name), pin)] = net
                else:
                    points[("macro", normal(cell.name), pin)] = net
    for name, (direction, net) in netlist.ports.items():
        if direction == "output" and not any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in scan_ports):
            points[("port", name)] = net
    return points, clock_pins


def clock_network(netlist):
    """Nets from a clock port or clock gate output through buffers and
    inverters down to the clock pins."""
    roots = set()
    for cell in netlist.cells.values():
        if cell.kind == "flop":
            roots.add(cell.inputs.get("CLK"))
        elif cell.kind == "clock_gate":
            roots.add(cell.inputs.get("CLK"))
    found = set()
    stack = [net for net in roots if net is not None]
    while stack:
        net = stack.pop()
        if net in found:
            continue
        found.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "":
            continue
        cell = netlist.cells[driver[0]]
        if cell.kind == "logic":
            function = netlist.library.function(cell.master, driver[1])
            if function.identity or function.inversion:
                stack.append(cell.inputs.get(function.inputs[0]))
        elif cell.kind == "clock_gate":
            stack.append(cell.inputs.get("CLK"))
    # Loads of those nets are clock pins too (a macro's clock).
    expanded = set(found)
    stack = list(found)
    while stack:
        net = stack.pop()
        for name, pin in netlist.loads.get(net, ()):
            if not name:
                continue
            cell = netlist.cells[name]
            if cell.kind == "logic":
                function = netlist.library.function(cell.master, next(iter(cell.outputs)))
                if (function.identity or function.inversion) and len(cell.outputs) == 1:
                    output = next(iter(cell.outputs.values()))
                    if output is not None and output not in expanded:
                        expanded.add(output)
                        stack.append(output)
    return expanded


def clock_source(netlist, net):
    """The port or clock gate that a clock pin's net comes from, with the
    number of inversions on the way."""
    inversions = 0
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "":
            return ("port", driver[1], inversions % 2)
        cell = netlist.cells[driver[0]]
        if cell.kind == "clock_gate":
            return ("clock_gate", normal(cell.name), inversions % 2)
        if cell.kind != "logic":
            return None
        function = netlist.library.function(cell.master, driver[1])
        if function.inversion:
            inversions += 1
        elif not function.identity:
            return None
        net = cell.inputs.get(function.inputs[0])
    return None


def clock_port(netlist, net):
    """The input port that a clock pin's net comes from, through buffers,
    inverters and clock gates."""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "":
            return driver[1]
        cell = netlist.cells[driver[0]]
        if cell.kind == "clock_gate":
            net = cell.inputs.get("CLK")
            continue
        if cell.kind != "logic":
            return None
        function = netlist.library.function(cell.master, driver[1])
        if not (function.identity or function.inversion):
            return None
        net = cell.inputs.get(function.inputs[0])
    return None


def port_registers(netlist):
    """Registers that an input port reaches through logic alone, at D or SI,
    and registers that reach an output port so; clock ports aside."""
    clock_ports = {clock_port(netlist, cell.inputs.get("CLK"))
                   for cell in netlist.cells.values() if cell.kind == "flop"}
    found = set()
    stack = [net for name, (direction, net) in netlist.ports.items()
             if direction == "input" and net is not None and name not in clock_ports]
    seen = set(stack)
    while stack:
        net = stack.pop()
        for name, pin in netlist.loads.get(net, ()):
            cell = netlist.cells.get(name)
            if cell is None:
                continue
            if cell.kind == "flop" and pin in ("D", "SI"):
                found.add(name)
            elif cell.kind == "logic":
                for output in cell.outputs.values():
                    if output is not None and output not in seen:
                        seen.add(output)
                        stack.append(output)
    stack = [net for direction, net in netlist.ports.values() if direction == "output" and net is not None]
    seen = set(stack)
    while stack:
        driver = netlist.driver.get(stack.pop())
        if driver is None or not driver[0]:
            continue
        cell = netlist.cells[driver[0]]
        if cell.kind == "flop":
            found.add(cell.name)
        elif cell.kind == "logic":
            for net in cell.inputs.values():
                if net is not None and net not in seen:
                    seen.add(net)
                    stack.append(net)
    return found


def compare_points(first, second, pairs):
    """same, changed or unproved for each pair of nets of two evaluations:
    equal hashes are the same, different signatures are changed, and the
    rest go to ABC."""
    verdicts = []
    open_pairs = []
    for index, (first_net, second_net) in enumerate(pairs):
        if first.hash[first_net] == second.hash[second_net]:
            verdicts.append("same")
        elif first.key(first_net) != second.key(second_net):
            verdicts.append("changed")
        else:
            verdicts.append(None)
            open_pairs.append(index)
    proofs = prove_many(first, second, [pairs[index] for index in open_pairs])
    for index, proof in zip(open_pairs, proofs):
        verdicts[index] = "same" if proof else "unproved"
    return verdicts, proofs


def main_guard(function):
    try:
        function()
    except EcoError as error:
        print(f"ECO error: {error}", file=sys.stderr)
        sys.exit(1)
