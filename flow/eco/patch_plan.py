#!/usr/bin/env python3
"""Functional patch of a routed database from the netlist of its revised RTL."""
import argparse
import gzip
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 8192
MASK = (1 << WIDTH) - 1
CONFLICTS = 20000


# LIBERTY
def read_liberty(paths):
    """Combinational cells as {cell: {output: expression}}, boxes as a set, and clock pins by cell."""
    functions = {}
    boxes = set()
    clocks = defaultdict(set)
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    functions.setdefault(cell, {})
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line) or \
                        re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    boxes.add(cell)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if pin and re.match(r"\s*clock\s*:\s*true", line):
                    clocks[cell].add(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    functions[cell][pin] = match.group(1)
    return functions, boxes, clocks


def parse_function(text):
    """A Liberty function as a tree: ("var", name), ("const", 0 or 1), ("not", a), ("and"|"or"|"xor", [a, ...])."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def series(kind, operators, part):
        terms = [part()]
        while peek() in operators:
            take()
            terms.append(part())
        return terms[0] if len(terms) == 1 else (kind, terms)

    def disjunction():
        return series("or", ("+", "|"), exclusive)

    def exclusive():
        return series("xor", ("^",), conjunction)

    def conjunction():
        terms = [unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def unary():
        token = take()
        if token == "!":
            value = ("not", unary())
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            value = ("const", int(token))
        else:
            value = ("var", token)
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read function '{text}'")
    return tree


def compile_function(tree, inputs):
    """Python source of a function tree over the words of its inputs, with inversion left unmasked."""
    kind = tree[0]
    if kind == "var":
        if tree[1] not in inputs:
            raise ValueError(f"function reads {tree[1]}, not an input")
        return f"w[{inputs.index(tree[1])}]"
    if kind == "const":
        return "MASK" if tree[1] else "0"
    if kind == "not":
        return "(~" + compile_function(tree[1], inputs) + ")"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(compile_function(part, inputs) for part in tree[1]) + ")"


# NETLIST
class Netlist:
    def __init__(self, path):
        self.ports = {}            # name -> (direction, net)
        self.masters = {}          # instance -> master
        self.pins = {}             # instance -> {pin: (direction, type, net)}
        self.drivers = {}          # net -> ("port", name) or (instance, pin)
        self.loads = defaultdict(list)  # net -> [("port", name) or (instance, pin)]
        with open(path) as handle:
            instance = None
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port":
                    _, name, direction, net = fields
                    self.ports[name] = (direction, net)
                    if direction == "INPUT":
                        self.drivers[net] = ("port", name)
                    else:
                        self.loads[net].append(("port", name))
                elif fields[0] == "inst":
                    instance = fields[1]
                    self.masters[instance] = fields[2]
                    self.pins[instance] = {}
                elif fields[0] == "pin":
                    _, pin, direction, kind, net = fields
                    self.pins[instance][pin] = (direction, kind, net)
                    if not net:
                        continue
                    if direction == "OUTPUT":
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))

    def rename(self, instance, name):
        """Give an instance another name, with its pins."""
        self.masters[name] = self.masters.pop(instance)
        self.pins[name] = self.pins.pop(instance)
        for pin, (direction, _, net) in self.pins[name].items():
            if not net:
                continue
            if direction == "OUTPUT":
                self.drivers[net] = (name, pin)
            else:
                self.loads[net] = [(name, pin) if load == (instance, pin) else load for load in self.loads[net]]


class Library:
    def __init__(self, functions, boxes, clocks):
        self.functions = functions
        self.boxes = boxes
        self.clocks = clocks
        self.compiled = {}
        self.trees = {}

    def is_logic(self, master, netlist, instance):
        """A cell whose every output has a function of its inputs."""
        if master in self.boxes or master not in self.functions:
            return False
        outputs = [pin for pin, (direction, _, _) in netlist.pins[instance].items() if direction == "OUTPUT"]
        return bool(outputs) and all(pin in self.functions[master] for pin in outputs)

    def evaluator(self, master, pin, inputs):
        key = (master, pin, tuple(inputs))
        if key not in self.compiled:
            source = compile_function(self.tree(master, pin), list(inputs))
            self.compiled[key] = eval(f"lambda w, MASK: ({source}) & MASK")
        return self.compiled[key]

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            self.trees[key] = parse_function(self.functions[master][pin])
        return self.trees[key]

    def is_clock_pin(self, master, pin, kind):
        return kind == "CLOCK" or pin in self.clocks.get(master, ()) or pin.lower() == "clk"


def leaf_word(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


def simulate(netlist, library, constants):
    """Words of every net."""
    words = {}
    for name, (direction, net) in netlist.ports.items():
        if direction == "INPUT":
            words[net] = 0 if name in constants else leaf_word("port:" + name)
    logic = []
    for instance, master in netlist.masters.items():
        if library.is_logic(master, netlist, instance):
            logic.append(instance)
        else:
            for pin, (direction, _, net) in netlist.pins[instance].items():
                if direction == "OUTPUT" and net:
                    words[net] = leaf_word(f"{instance}/{pin}")
    # Logic in the order of its inputs
    driven_by = {}
    for instance in logic:
        for pin, (direction, _, net) in netlist.pins[instance].items():
            if direction == "OUTPUT" and net:
                driven_by[net] = instance
    pending = {}
    followers = defaultdict(list)
    ready = []
    for instance in logic:
        before = {driven_by[net] for pin, (direction, _, net) in netlist.pins[instance].items()
                  if direction != "OUTPUT" and net in driven_by}
        pending[instance] = len(before)
        for other in before:
            followers[other].append(instance)
        if not before:
            ready.append(instance)
    order = []
    while ready:
        instance = ready.pop()
        order.append(instance)
        master = netlist.masters[instance]
        pins = netlist.pins[instance]
        names = [pin for pin, (direction, _, _) in pins.items() if direction != "OUTPUT"]
        values = [words.get(pins[pin][2], 0) for pin in names]
        for pin, (direction, _, net) in pins.items():
            if direction == "OUTPUT" and net:
                words[net] = library.evaluator(master, pin, names)(values, MASK)
        for follower in followers[instance]:
            pending[follower] -= 1
            if pending[follower] == 0:
                ready.append(follower)
    if len(order) != len(logic):
        stuck = [instance for instance in logic if pending[instance]]
        sys.exit(f"patch: {len(stuck)} logic cells in a loop, such as {stuck[:3]}")
    return words


def clock_source(netlist, library, net):
    """The port or box behind a clock net, through single-input cells."""
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return ""
        if driver[0] == "port":
            return "port:" + driver[1]
        instance = driver[0]
        master = netlist.masters[instance]
        inputs = [pin for pin, (direction, _, _) in netlist.pins[instance].items() if direction != "OUTPUT"]
        if not library.is_logic(master, netlist, instance) or len(inputs) != 1:
            return "inst:" + instance
        net = netlist.pins[instance][inputs[0]][2]
    return ""


# PROOF
# Words only show that two functions differ. Equality is proved by SAT on an and-inverter graph of both
# netlists, built here and solved by ABC: one output a pair, the exclusive or of the two nets.
class Graph:
    def __init__(self):
        self.inputs = {}
        self.ands = []
        self.table = {}

    def variable(self, key):
        return self.inputs[key]

    def conjoin(self, a, b):
        if a == 0 or b == 0 or a == b ^ 1:
            return 0
        if a == 1:
            return b
        if b == 1 or a == b:
            return a
        if a < b:
            a, b = b, a
        if (a, b) not in self.table:
            self.ands.append((a, b))
            self.table[(a, b)] = 2 * (len(self.inputs) + len(self.ands))
        return self.table[(a, b)]

    def disjoin(self, a, b):
        return self.conjoin(a ^ 1, b ^ 1) ^ 1

    def exclusive(self, a, b):
        return self.disjoin(self.conjoin(a, b ^ 1), self.conjoin(a ^ 1, b))

    def write(self, path, outputs):
        count = len(self.inputs) + len(self.ands)
        with open(path, "wb") as handle:
            handle.write(f"aig {count} {len(self.inputs)} 0 {len(outputs)} {len(self.ands)}\n".encode())
            for literal in outputs:
                handle.write(f"{literal}\n".encode())
            for index, (a, b) in enumerate(self.ands):
                lhs = 2 * (len(self.inputs) + index + 1)
                for delta in (lhs - a, a - b):
                    while delta >= 0x80:
                        handle.write(bytes([(delta & 0x7F) | 0x80]))
                        delta >>= 7
                    handle.write(bytes([delta]))


def read_outputs(path):
    with open(path, "rb") as handle:
        header = handle.readline().split()
        return [int(handle.readline()) for _ in range(int(header[4]))]


def leaf_key(netlist, library, net, constants):
    driver = netlist.drivers.get(net)
    if driver is None:
        return "const:0"
    if driver[0] == "port":
        return "const:0" if driver[1] in constants else "port:" + driver[1]
    instance, pin = driver
    if library.is_logic(netlist.masters[instance], netlist, instance):
        return None
    return f"{instance}/{pin}"


def prove(pairs, old, new, library, constants, work, abc):
    """Indices of the (old net, new net) pairs that are proved equal."""
    graph = Graph()
    # Leaves of both cones first, since AIGER numbers inputs ahead of gates
    stack = [(old, net) for net, _ in pairs] + [(new, net) for _, net in pairs]
    seen = set()
    while stack:
        netlist, net = stack.pop()
        if (id(netlist), net) in seen:
            continue
        seen.add((id(netlist), net))
        key = leaf_key(netlist, library, net, constants)
        if key is not None:
            if key != "const:0" and key not in graph.inputs:
                graph.inputs[key] = 2 * (len(graph.inputs) + 1)
            continue
        instance = netlist.drivers[net][0]
        for pin, (direction, _, input_net) in netlist.pins[instance].items():
            if direction != "OUTPUT" and input_net:
                stack.append((netlist, input_net))
    literals = {}

    def literal(netlist, net):
        key = (id(netlist), net)
        if key in literals:
            return literals[key]
        work_stack = [net]
        while work_stack:
            current = work_stack[-1]
            if (id(netlist), current) in literals:
                work_stack.pop()
                continue
            leaf = leaf_key(netlist, library, current, constants)
            if leaf is not None:
                literals[(id(netlist), current)] = 0 if leaf == "const:0" else graph.inputs[leaf]
                work_stack.pop()
                continue
            instance, pin = netlist.drivers[current]
            pins = netlist.pins[instance]
            missing = [n for p, (d, _, n) in pins.items() if d != "OUTPUT" and n and (id(netlist), n) not in literals]
            if missing:
                work_stack.extend(missing)
                continue
            values = {p: (literals[(id(netlist), n)] if n else 0) for p, (d, _, n) in pins.items() if d != "OUTPUT"}
            for output, (direction, _, output_net) in pins.items():
                if direction == "OUTPUT" and output_net:
                    tree = library.tree(netlist.masters[instance], output)
                    literals[(id(netlist), output_net)] = build(tree, values)
            work_stack.pop()
        return literals[key]

    def build(tree, values):
        kind = tree[0]
        if kind == "var":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return build(tree[1], values) ^ 1
        parts = [build(part, values) for part in tree[1]]
        result = parts[0]
        for part in parts[1:]:
            result = {"and": graph.conjoin, "or": graph.disjoin, "xor": graph.exclusive}[kind](result, part)
        return result

    outputs = [graph.exclusive(literal(old, a), literal(new, b)) for a, b in pairs]
    miter = f"{work}.miter.aig"
    result = f"{work}.proved.aig"
    graph.write(miter, outputs)
    script = f"&r {miter}; &fraig -x; &sat -a -z -C {CONFLICTS}; &w {result}"

    run = subprocess.run([abc, "-c", script], capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit(f"patch: the proof failed to run: {run.stderr.strip()[-400:]}")
    proved = read_outputs(result)
    if len(proved) != len(pairs):
        sys.exit(f"patch: the proof returned {len(proved)} outputs for {len(pairs)} pairs")
    return {index for index, value in enumerate(proved) if value == 0}


# REGISTER NAMES
# Synthesis tags a register's cell with its kind ($_DFF_P_, $_SDFF_PP0_ ..), and a change elsewhere in the
# text can tag the same register the other way. A new register that differs from a base register only in
# the tag takes the base name, so that the base cell stays and the cones behind it keep their leaf. Its
# data pin is then proved like any other endpoint.
TAG = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")


def register_key(name, master):
    """The register's name without its tag and the clock edge of its cell, or None for other cells."""
    match = re.match(r"^(?:DFF|SDF)([HL])", master)
    if not match or not TAG.search(name):
        return None
    return TAG.sub("", name), match.group(1)


def pair_registers(old, new):
    """Rename the new registers that only their tags tell from a base register, as (new name, base name)."""
    def unpaired(netlist, other):
        keys = defaultdict(list)
        for instance, master in netlist.masters.items():
            key = register_key(instance, master)
            if key and instance not in other.masters:
                keys[key].append(instance)
        return keys

    old_keys = unpaired(old, new)
    new_keys = unpaired(new, old)
    renamed = []
    for key, names in sorted(new_keys.items()):
        if len(names) == 1 and len(old_keys.get(key, ())) == 1:
            new.rename(names[0], old_keys[key][0])
            renamed.append((names[0], old_keys[key][0]))
    return renamed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--database", required=True, help="dump of the routed database")
    parser.add_argument("--netlist", required=True, help="dump of the revised netlist")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="an input port held at 0")
    parser.add_argument("--ignore-port", action="append", default=[], help="an output left out (glob)")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--no-reuse", action="store_true", help="copy whole cones down to the leaves")
    parser.add_argument("--work", required=True, help="path prefix of the proof's files")
    parser.add_argument("--abc", default="yosys-abc", help="ABC, which solves the proofs")
    args = parser.parse_args()

    library = Library(*read_liberty(args.liberty))
    old = Netlist(args.database)
    new = Netlist(args.netlist)
    constants = set(args.constant)
    ignored = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in args.ignore_port]

    renamed = pair_registers(old, new)
    for name, base_name in renamed:
        print(f"patch plan: {name} is the base's {base_name}")

    old_words = simulate(old, library, constants)
    new_words = simulate(new, library, constants)

    def is_box(netlist, instance):
        return not library.is_logic(netlist.masters[instance], netlist, instance)

    new_boxes = {instance for instance in new.masters if is_box(new, instance)}
    old_boxes = {instance for instance in old.masters if is_box(old, instance)}
    for instance in (new_boxes ^ old_boxes) & new.masters.keys() & old.masters.keys():
        sys.exit(f"patch: {instance} is a box in one netlist and logic in the other")

    # ENDPOINTS
    # Registers, clock gates, macros and partitions are boxes. Their outputs and the input ports are the
    # leaves, which keep their names in both netlists and take the same random words in both. Box inputs
    # and output ports are the endpoints, as (instance, pin) or ("port", name). An endpoint whose words
    # differ has changed, and one whose words agree must also be proved equal, since a difference in a
    # rare case (a counter at its top value) shows in no word.
    changed = []
    reasons = {}
    reclocked = []
    unproved = []
    added_boxes = sorted(new_boxes - old_boxes)
    removed_boxes = sorted(instance for instance in old_boxes - new_boxes
                           if re.match(r"^(SDF|DFF)", old.masters[instance]))
    unknown = sorted(instance for instance in old_boxes - new_boxes if instance not in removed_boxes)
    for instance in sorted(new_boxes):
        master = new.masters[instance]
        if instance in old_boxes:
            for pin, (direction, kind, net) in new.pins[instance].items():
                if direction == "OUTPUT" or not net:
                    continue
                old_pin = old.pins[instance].get(pin)
                if library.is_clock_pin(master, pin, kind):
                    before = clock_source(old, library, old_pin[2]) if old_pin and old_pin[2] else ""
                    after = clock_source(new, library, net)
                    if before != after:
                        reclocked.append((instance, after))
                    continue
                if old_pin is None or not old_pin[2]:
                    changed.append((instance, pin))
                    reasons[(instance, pin)] = "was open"
                elif old_words.get(old_pin[2]) != new_words.get(net):
                    changed.append((instance, pin))
                    reasons[(instance, pin)] = "differs"
                else:
                    unproved.append(((instance, pin), old_pin[2], net))
        elif not re.match(r"^(DFF|SDF)", master):
            sys.exit(f"patch: {instance} ({master}) is new, and only new registers can be added")
    for name, (direction, net) in sorted(new.ports.items()):
        if direction == "INPUT" or any(pattern.match(name) for pattern in ignored):
            continue
        old_net = old.ports.get(name, (None, None))[1]
        if old_net is None:
            sys.exit(f"patch: output {name} is new, and ports stay")
        if old_words.get(old_net) != new_words.get(net):
            changed.append(("port", name))
            reasons[("port", name)] = "differs"
        else:
            unproved.append((("port", name), old_net, net))

    # The endpoints whose words agree are proved equal, or taken as changed.
    proved = prove([(a, b) for _, a, b in unproved], old, new, library, constants, args.work + ".endpoints", args.abc)
    for index, (endpoint, _, _) in enumerate(unproved):
        if index not in proved:
            changed.append(endpoint)
            reasons[endpoint] = "not proved equal"
    print(f"patch plan: {len(proved)} of {len(unproved)} endpoints whose words agree proved equal")

    # REUSE
    # A net of the database that is proved equal to a new net stands in for it, so that unchanged logic
    # inside a changed cone (the data side of a mux whose select changed) is not copied. Candidates are
    # found by their words; constant words and the clocks are left out.
    clock_words = set()
    for name, (direction, net) in old.ports.items():
        if direction == "INPUT" and any(old.pins[i][p][1] == "CLOCK" for i, p in old.loads.get(net, []) if i != "port"):
            clock_words |= {old_words[net], ~old_words[net] & MASK}
    reuse = {}
    if not args.no_reuse:
        for net, word in old_words.items():
            if word in (0, MASK) or word in clock_words:
                continue
            driver = old.drivers.get(net)
            rank = 2 if driver is None or driver[0] == "port" else 0 if driver[0] in old_boxes else 1
            if word not in reuse or rank < reuse[word][0]:
                reuse[word] = (rank, net)

    # CONES
    # Logic cells of the new netlist behind the changed endpoints and the new registers, down to the
    # leaves or to nets that the database already has. A rejected candidate is copied, which can bring
    # up new candidates behind it, so the walk repeats until none is left to prove.
    targets = [new.pins[i][p][2] if i != "port" else new.ports[p][1] for i, p in changed]
    for instance in added_boxes:
        for pin, (direction, kind, net) in new.pins[instance].items():
            if direction != "OUTPUT" and net and not library.is_clock_pin(new.masters[instance], pin, kind):
                targets.append(net)
    accepted = {}
    rejected = set()
    while True:
        copied = set()
        pending = []
        stack = [net for net in targets if net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = new.drivers.get(net)
            if driver is None or driver[0] == "port" or driver[0] in new_boxes:
                continue
            if net in accepted:
                continue
            if net not in rejected and new_words.get(net) in reuse:
                pending.append(net)
                continue
            instance = driver[0]
            if instance in copied:
                continue
            copied.add(instance)
            for pin, (direction, _, input_net) in new.pins[instance].items():
                if direction != "OUTPUT" and input_net:
                    stack.append(input_net)
        if not pending:
            break
        candidates = [(reuse[new_words[net]][1], net) for net in pending]
        proved = prove(candidates, old, new, library, constants, args.work + ".reuse", args.abc)
        for index, (old_net, net) in enumerate(candidates):
            if index in proved:
                accepted[net] = old_net
            else:
                rejected.add(net)
        print(f"patch plan: {len(proved)} of {len(candidates)} nets to reuse proved equal")

    # NET MAP
    # A new net that a copied cell drives gets a fresh name. A leaf keeps its net in the database: a
    # register's output, a port behind its port buffer, or a new register's output.
    net_map = {}
    new_nets = []
    opened = []
    reused = []
    counter = 0

    def fresh(kind):
        nonlocal counter
        counter += 1
        return f"{args.prefix}_{kind}{counter}"

    def port_net(name):
        net = old.ports[name][1]
        for instance, pin in old.loads.get(net, []):
            if instance == "port":
                continue
            if re.match(r"^BUF", old.masters[instance]):
                for output, (direction, _, output_net) in old.pins[instance].items():
                    if direction == "OUTPUT" and output_net:
                        return output_net
        return net

    def map_net(net):
        if net in net_map:
            return net_map[net]
        driver = new.drivers.get(net)
        if driver is None:
            sys.exit(f"patch: net {net} of the new netlist has no driver")
        if driver[0] == "port":
            mapped = port_net(driver[1])
        elif net in accepted:
            mapped = accepted[net]
            reused.append((net, mapped))
        elif driver[0] in copied or driver[0] in added_boxes:
            mapped = fresh("net")
            new_nets.append(mapped)
        else:
            instance, pin = driver
            old_pin = old.pins[instance].get(pin)
            if old_pin is None:
                sys.exit(f"patch: {instance} has no pin {pin} in the database")
            if old_pin[2]:
                mapped = old_pin[2]
            else:
                mapped = fresh("net")
                new_nets.append(mapped)
                opened.append((instance, pin, mapped))
        net_map[net] = mapped
        return mapped

    # CELLS AND CONNECTIONS
    cell_names = {}
    cells = []
    connections = []
    for instance in sorted(copied):
        name = fresh("cell")
        cell_names[instance] = name
        cells.append((name, new.masters[instance], instance))
    for instance in sorted(copied):
        for pin, (direction, _, net) in new.pins[instance].items():
            if net:
                connections.append((cell_names[instance], pin, map_net(net)))
    boxes = []
    for instance in added_boxes:
        clock = ""
        for pin, (direction, kind, net) in new.pins[instance].items():
            if library.is_clock_pin(new.masters[instance], pin, kind):
                clock = clock_source(new, library, net) if net else ""
            elif net:
                connections.append((instance, pin, map_net(net)))
        boxes.append((instance, new.masters[instance], clock))

    # MOVED PINS
    # Each changed endpoint takes its new net at the start of the buffer chain that feeds it alone,
    # so that the delay cells that hold repair put there stay in front of it.
    moves = []
    for instance, pin in changed:
        if instance == "port":
            target = map_net(new.ports[pin][1])
            net = old.ports[pin][1]
            site = ("port", pin)
        else:
            target = map_net(new.pins[instance][pin][2])
            net = old.pins[instance][pin][2] if old.pins[instance].get(pin) else ""
            site = (instance, pin)
        while net:
            driver = old.drivers.get(net)
            if driver is None or driver[0] == "port" or len(old.loads.get(net, [])) != 1:
                break
            buffer = driver[0]
            if not re.match(r"^(BUF|HB)", old.masters[buffer]):
                break
            site = (buffer, "A")
            net = old.pins[buffer]["A"][2]
        if site[0] == "port" or site[0] in old.pins:
            moves.append((site[0], site[1], target))

    # PLAN
    with open(args.plan, "w") as plan:
        for master in sorted({m for i, m in old.masters.items() if library.is_logic(m, old, i)} |
                             {m for i, m in new.masters.items() if library.is_logic(m, new, i)}):
            plan.write(f"logic\t{master}\n")
        for instance, pin in changed:
            plan.write(f"changed\t{instance}\t{pin}\t{reasons[(instance, pin)]}\n")
        for net in new_nets:
            plan.write(f"net\t{net}\n")
        for name, master, origin in cells:
            plan.write(f"cell\t{name}\t{master}\t{origin}\n")
        for name, master, clock in boxes:
            plan.write(f"register\t{name}\t{master}\t{clock}\n")
        for instance, pin, net in opened:
            plan.write(f"open\t{instance}\t{pin}\t{net}\n")
        for instance, pin, net in connections:
            plan.write(f"connect\t{instance}\t{pin}\t{net}\n")
        for instance, pin, net in moves:
            plan.write(f"move\t{instance}\t{pin}\t{net}\n")
        for instance in removed_boxes:
            plan.write(f"remove\t{instance}\n")
        for instance, clock in reclocked:
            plan.write(f"reclock\t{instance}\t{clock}\n")
        for net, mapped in reused:
            plan.write(f"reuse\t{net}\t{mapped}\n")
        for name, base_name in renamed:
            plan.write(f"renamed\t{name}\t{base_name}\n")

    endpoints = len([1 for i in new_boxes for p, (d, k, n) in new.pins[i].items() if d != "OUTPUT"])
    print(f"patch plan: {len(changed)} changed endpoints of {endpoints}, {len(added_boxes)} new registers, "
          f"{len(removed_boxes)} removed, {len(renamed)} renamed, {len(reclocked)} reclocked, {len(copied)} cells copied, "
          f"{len(new_nets)} new nets, {len(reused)} nets reused, {len(moves)} pins moved")
    for instance in unknown:
        print(f"patch plan: warning: {instance} ({old.masters[instance]}) is in the database only and stays")


if __name__ == "__main__":
    main()
