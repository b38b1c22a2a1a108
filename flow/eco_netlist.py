#!/usr/bin/env python3
"""Functional ECO plan."""

import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time
from collections import defaultdict
from functools import lru_cache

FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
PHYSICAL = re.compile(r"^(sg13g2_(fill|decap|Filler|Corner)|bondpad)")
STATE_WORDS = re.compile(r"\b(IQN?|int_\w+)\b")


def progress(text):
    print(f"eco_netlist: {text}", flush=True)


# Truth tables over n inputs, bit k set where the inputs read k in binary

@lru_cache(maxsize=None)
def cofactor(table, count, index, value):
    result = 0
    for k in range(1 << (count - 1)):
        low = k & ((1 << index) - 1)
        full = ((k >> index) << (index + 1)) | (value << index) | low
        if table >> full & 1:
            result |= 1 << k
    return result


@lru_cache(maxsize=None)
def flip(table, count, index):
    result = 0
    for k in range(1 << count):
        if table >> (k ^ (1 << index)) & 1:
            result |= 1 << k
    return result


@lru_cache(maxsize=None)
def permute(table, count, order):
    # Input j of the result is input order[j] of the table
    result = 0
    for k in range(1 << count):
        old = 0
        for j in range(count):
            if k >> j & 1:
                old |= 1 << order[j]
        if table >> old & 1:
            result |= 1 << k
    return result


@lru_cache(maxsize=None)
def merge(table, count, keep, drop):
    # Inputs keep and drop carry the same signal: drop leaves the table
    result = 0
    for k in range(1 << count):
        if (k >> keep & 1) != (k >> drop & 1):
            continue
        low = k & ((1 << drop) - 1)
        reduced = ((k >> (drop + 1)) << drop) | low
        if table >> k & 1:
            result |= 1 << reduced
    return result


def evaluate(expression, inputs):
    count = len(inputs)
    size = 1 << count
    full = (1 << size) - 1
    values = {}
    for index, pin in enumerate(inputs):
        values[pin] = sum(1 << k for k in range(size) if k >> index & 1)
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", text)
    return eval(text, {}, {"v": values}) & full


class Master:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.flop = False
        self.gate = False
        self.pad = False
        self.tristate = False
        self.inputs = []
        self.tables = {}

    def direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        return self.directions.get(pin.split("[")[0], "input")

    def finish(self):
        self.inputs = sorted(p for p, d in self.directions.items() if d == "input")
        outputs = [p for p, d in self.directions.items() if d == "output"]
        self.combinational = bool(outputs) and not (self.sequential or self.pad or self.tristate)
        for pin in outputs:
            function = self.functions.get(pin)
            if function is None or STATE_WORDS.search(function):
                self.combinational = False
        if self.combinational:
            for pin in outputs:
                self.tables[pin] = evaluate(self.functions[pin], self.inputs)


def read_liberty(paths):
    masters = {}
    for path in paths:
        stack = []
        cell = pin = None
        for line in open(path, errors="replace"):
            line = re.sub(r"/\*.*?\*/", "", line)
            opened = re.match(r"\s*(\w+)\s*\((.*)\)\s*\{", line)
            if opened:
                kind, name = opened.group(1), opened.group(2).split(",")[0].strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = masters.setdefault(name, Master(name))
                elif kind in ("pin", "bus") and cell is not None and "test_cell" not in stack:
                    pin = name
                    if kind == "pin" and "bus" in stack[:-1]:
                        pin = None
                elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and cell is not None \
                        and "test_cell" not in stack:
                    cell.sequential = True
                    cell.flop = cell.flop or kind in ("ff", "ff_bank")
            else:
                attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if attribute and cell is not None and "test_cell" not in stack:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if key == "pad_cell" and value == "true":
                        cell.pad = True
                    elif key == "clock_gating_integrated_cell":
                        cell.sequential = True
                        cell.gate = True
                    elif pin is not None and stack and stack[-1] in ("pin", "bus"):
                        if key == "direction":
                            cell.directions[pin] = value
                        elif key == "function":
                            cell.functions[pin] = value
                        elif key == "three_state":
                            cell.tristate = True
                        elif key == "state_function":
                            cell.sequential = True
            if not opened and "{" in line:
                stack.append("group")
            for _ in range(line.count("}")):
                if stack:
                    kind = stack.pop()
                    if kind == "cell":
                        cell = None
                    elif kind in ("pin", "bus"):
                        pin = None
    for master in masters.values():
        master.finish()
    return masters


# Netlists: names are kept as the layout database writes them, with the
# brackets of an escaped name escaped

def database_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def split_expression(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        parts = re.findall(r"\\\S+|[^\s,{}]+", text[1:-1])
        return [database_name(part) for part in parts]
    return [database_name(text)]


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.ports = {}
        self.cells = {}
        self.read(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master_name, pins) in self.cells.items():
            master = masters.get(master_name)
            for pin, net in pins.items():
                if net is None or net.startswith("1'b"):
                    continue
                if master is not None and master.direction(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"^\s*//.*$", "", text, flags=re.M)
        for statement in text.split(";"):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                declaration = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement.strip(), re.S)
                for name in re.split(r"\s*,\s*", declaration.group(5).strip()):
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = declaration.group(1)
                    else:
                        self.ports[name] = declaration.group(1)
                continue
            if words[0] in ("wire", "module", "endmodule", "assign"):
                if words[0] == "assign":
                    sys.exit(f"eco_netlist: {path} has assign statements, which this reader does not take")
                continue
            match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            master_name, name, body = match.group(1), database_name(match.group(2)), match.group(3)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*?)\)", body):
                nets = split_expression(pin.group(2))
                if len(nets) == 1:
                    pins[pin.group(1)] = nets[0]
                elif len(nets) > 1:
                    for index, net in enumerate(nets):
                        pins[f"{pin.group(1)}[{len(nets) - 1 - index}]"] = net
            self.cells[name] = (master_name, pins)

    def master(self, name):
        return self.masters.get(self.cells[name][0])

    def combinational(self, name):
        master = self.master(name)
        return master is not None and master.combinational


def register_key(name):
    return FLOP_SUFFIX.sub("", name)


# Structure of every net as a node of one table shared by both netlists.
# A gate's node is its function over its input nodes after constants are
# folded, unused and repeated inputs dropped, inverted inputs and an
# inverted output absorbed and the inputs sorted, so that buffers, inverter
# pairs, drive strengths and swapped pins leave it unchanged.

class Structure:
    def __init__(self):
        self.table = {}
        self.nodes = []
        self.zero = self.node(("const",))
        self.one = self.invert(self.zero)

    def node(self, key):
        index = self.table.get(key)
        if index is None:
            index = len(self.nodes)
            self.table[key] = index
            self.nodes.append(key)
        return index

    def invert(self, index):
        key = self.nodes[index]
        if key[0] == "not":
            return key[1]
        return self.node(("not", index))

    def gate(self, table, inputs):
        inputs = list(inputs)
        count = len(inputs)

        # Absorb inverted inputs and fold constants
        index = 0
        while index < count:
            key = self.nodes[inputs[index]]
            if key[0] == "not":
                table = flip(table, count, index)
                inputs[index] = key[1]
                key = self.nodes[inputs[index]]
            if key[0] == "const":
                table = cofactor(table, count, index, 0)
                del inputs[index]
                count -= 1
                continue
            index += 1

        # Merge repeated inputs and drop unused ones
        index = 0
        while index < count:
            other = inputs.index(inputs[index])
            if other != index:
                table = merge(table, count, other, index)
                del inputs[index]
                count -= 1
                continue
            if cofactor(table, count, index, 0) == cofactor(table, count, index, 1):
                table = cofactor(table, count, index, 0)
                del inputs[index]
                count -= 1
                continue
            index += 1

        if count == 0:
            return self.one if table & 1 else self.zero
        order = tuple(sorted(range(count), key=lambda i: inputs[i]))
        table = permute(table, count, order)
        inputs = [inputs[i] for i in order]
        full = (1 << (1 << count)) - 1
        inverted = table & 1
        if inverted:
            table ^= full
        if count == 1 and table == 2:
            result = inputs[0]
        else:
            result = self.node(("gate", table, tuple(inputs)))
        return self.invert(result) if inverted else result


@lru_cache(maxsize=None)
def compiled(table, count):
    # Python function of the inputs' bit patterns, by Shannon expansion
    def expression(table, count):
        full = (1 << (1 << count)) - 1
        if table == 0:
            return "0"
        if table == full:
            return "M"
        low = cofactor(table, count, count - 1, 0)
        high = cofactor(table, count, count - 1, 1)
        if low == high:
            return expression(low, count - 1)
        variable = f"x{count - 1}"
        return f"(({variable} & {expression(high, count - 1)}) | (~{variable} & {expression(low, count - 1)}))"
    arguments = ", ".join(f"x{i}" for i in range(count))
    return eval(f"lambda M, {arguments}: {expression(table, count)}")


def evaluate_node(structure, node, values, mask):
    key = structure.nodes[node]
    if key[0] == "not":
        return ~values[key[1]] & mask
    return compiled(key[1], len(key[2]))(mask, *(values[i] for i in key[2]))


class Matcher:
    # Finds, for a node of the new netlist, a start node of the same
    # function: candidates by random simulation, each proved by evaluating
    # both cones over every value of the nodes that both netlists share
    def __init__(self, structure, start_nodes, width=1024, variables=22, cone=400):
        self.structure = structure
        self.start = start_nodes
        self.width = width
        self.mask = (1 << width) - 1
        self.most_variables = variables
        self.most_cone = cone
        self.signatures = {}
        self.alias = {}
        self.shared = set()
        self.index = defaultdict(list)
        for node in start_nodes:
            self.index[self.signature(node)].append(node)
        self.proofs = self.failures = 0

    def signature(self, root):
        signatures = self.signatures
        if root in signatures:
            return signatures[root]
        stack = [root]
        while stack:
            node = stack[-1]
            if node in signatures:
                stack.pop()
                continue
            key = self.structure.nodes[node]
            if key[0] == "const":
                signatures[node] = 0
            elif key[0] == "not":
                if key[1] not in signatures:
                    stack.append(key[1])
                    continue
                signatures[node] = ~signatures[key[1]] & self.mask
            elif key[0] == "gate":
                missing = [i for i in key[2] if i not in signatures]
                if missing:
                    stack.extend(missing)
                    continue
                signatures[node] = evaluate_node(self.structure, node, signatures, self.mask)
            else:
                signatures[node] = random.Random(repr(key)).getrandbits(self.width)
            stack.pop()
        return signatures[root]

    def cone(self, root, expand, limit):
        # Inner nodes in evaluation order and the variables below them
        inner, variables, seen = [], [], set()
        stack = [(root, False)]
        while stack:
            node, expanded = stack.pop()
            if expanded:
                inner.append(node)
                continue
            if node in seen:
                continue
            seen.add(node)
            key = self.structure.nodes[node]
            if key[0] == "const":
                continue
            stop = node != root and node in self.shared and expand is not None and node not in expand
            if stop or key[0] not in ("not", "gate"):
                variables.append(node)
                continue
            stack.append((node, True))
            stack.extend((i, False) for i in (key[2] if key[0] == "gate" else (key[1],)))
            if len(seen) > limit:
                return None, None
        return inner, variables

    def equal(self, node, other):
        # Expand the variables that only one cone has until both cones
        # stand on the same nodes. Shared nodes can depend on one another,
        # so a difference there is tried again on the leaves alone.
        expand = set()
        for _ in range(12):
            inner, variables = self.cone(node, expand, self.most_cone)
            other_inner, other_variables = self.cone(other, expand, self.most_cone)
            if inner is None or other_inner is None:
                break
            alone = set(variables) ^ set(other_variables)
            more = {n for n in alone if self.structure.nodes[n][0] in ("not", "gate")}
            if not more:
                if self.exhaust(node, other, inner, other_inner, variables, other_variables):
                    return True
                break
            expand |= more
        inner, variables = self.cone(node, None, self.most_cone)
        other_inner, other_variables = self.cone(other, None, self.most_cone)
        if inner is None or other_inner is None:
            return False
        return self.exhaust(node, other, inner, other_inner, variables, other_variables)

    def exhaust(self, node, other, inner, other_inner, variables, other_variables):
        variables = sorted(set(variables) | set(other_variables))
        if len(variables) > self.most_variables:
            return False
        size = 1 << len(variables)
        mask = (1 << size) - 1
        values = {self.structure.zero: 0}
        for index, variable in enumerate(variables):
            pattern, length = ((1 << (1 << index)) - 1) << (1 << index), 2 << index
            while length < size:
                pattern |= pattern << length
                length *= 2
            values[variable] = pattern
        for part in (inner, other_inner):
            for inner_node in part:
                if inner_node not in values:
                    values[inner_node] = evaluate_node(self.structure, inner_node, values, mask)
        self.proofs += 1
        return values[node] == values[other]

    def solve(self, node, other, solver, folder, label):
        # Prove two nodes equal on every value of the leaves: a miter of
        # both cones, with their common nodes written once, for a DIMACS
        # solver. Returns True, False or None for no answer.
        numbers, clauses = {}, []

        def literal(index):
            key = self.structure.nodes[index]
            if key[0] == "not":
                return -literal(key[1])
            return numbers[index]

        stack = [node, other]
        order = []
        while stack:
            index = stack.pop()
            if index in numbers:
                continue
            key = self.structure.nodes[index]
            if key[0] == "not":
                if key[1] not in numbers:
                    stack.append(index)
                    stack.append(key[1])
                    continue
                numbers[index] = None
                continue
            if key[0] == "gate":
                missing = [i for i in key[2] if i not in numbers]
                if missing:
                    stack.append(index)
                    stack.extend(missing)
                    continue
            numbers[index] = len(order) + 1
            order.append(index)
            if len(order) > 200000:
                return None
        for index in order:
            key = self.structure.nodes[index]
            output = numbers[index]
            if key[0] == "const":
                clauses.append(f"{-output} 0")
            elif key[0] == "gate":
                table, inputs = key[1], [literal(i) for i in key[2]]
                for value in range(1 << len(inputs)):
                    clause = [-inputs[i] if value >> i & 1 else inputs[i] for i in range(len(inputs))]
                    clause.append(output if table >> value & 1 else -output)
                    clauses.append(" ".join(map(str, clause)) + " 0")
        first, second = literal(node), literal(other)
        clauses.append(f"{first} {second} 0")
        clauses.append(f"{-first} {-second} 0")
        path = os.path.join(folder, f"{label}.cnf")
        with open(path, "w") as cnf:
            cnf.write(f"p cnf {len(order)} {len(clauses)}\n")
            cnf.write("\n".join(clauses) + "\n")
        try:
            result = subprocess.run(solver + [path], capture_output=True, text=True, timeout=60)
        except subprocess.TimeoutExpired:
            return None
        finally:
            os.remove(path)
        for line in result.stdout.split("\n"):
            word = line.strip().lower()
            if word in ("unsat", "s unsatisfiable", "unsatisfiable"):
                return True
            if word in ("sat", "s satisfiable", "satisfiable"):
                return False
        return None

    def resolve(self, node):
        if node in self.start:
            self.shared.add(node)
            return node
        if node in self.alias:
            return self.alias[node]
        found = node
        signature = self.signature(node)
        inverse = ~signature & self.mask
        candidates = [(c, False) for c in self.index.get(signature, [])[:6]]
        candidates += [(c, True) for c in self.index.get(inverse, [])[:6]]
        if signature in (0, self.mask):
            candidates.insert(0, (self.structure.zero, signature == self.mask))
        for candidate, inverted in candidates:
            target = self.structure.invert(candidate) if inverted else candidate
            if self.equal(node, target):
                found = target
                break
        else:
            self.failures += 1
        self.alias[node] = found
        if found in self.start:
            self.shared.add(found)
        return found


def build_nodes(netlist, structure, register_names, resolve=None):
    # Node of every net, from the leaves up
    nodes = {}

    def leaf(net):
        source = netlist.driver.get(net)
        if source is None:
            if net in netlist.ports:
                return structure.node(("port", net))
            return structure.node(("open", netlist.path, net))
        name, pin = source
        master = netlist.master(name)
        key = register_names.get(name, name)
        function = master.functions.get(pin, "") if master else ""
        if master is not None and master.sequential and function in ("IQ", "IQN"):
            state = structure.node(("state", key))
            return structure.invert(state) if function == "IQN" else state
        return structure.node(("out", key, pin))

    def inputs_of(net):
        source = netlist.driver.get(net)
        if source is None:
            return None
        name, pin = source
        master = netlist.master(name)
        if master is None:
            return None
        pins = netlist.cells[name][1]
        if master.combinational:
            return [pins.get(p) for p in master.inputs]
        if master.pad:
            function = master.functions.get(pin, "")
            if function in master.directions and pins.get(function):
                return [pins[function]]
        return None

    for start in list(netlist.driver) + list(netlist.loads):
        if start in nodes:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in nodes:
                stack.pop()
                continue
            if net is None or net.startswith("1'b"):
                nodes[net] = structure.one if net == "1'b1" else structure.zero
                stack.pop()
                continue
            inputs = inputs_of(net)
            if inputs is None:
                nodes[net] = leaf(net)
                stack.pop()
                continue
            missing = [n for n in inputs if n not in nodes]
            if missing:
                if len(stack) > 4 * len(netlist.cells):
                    sys.exit(f"eco_netlist: combinational loop through {net} in {netlist.path}")
                stack.extend(missing)
                continue
            name, pin = netlist.driver[net]
            master = netlist.master(name)
            if master.pad:
                node = nodes[inputs[0]]
            else:
                node = structure.gate(master.tables[pin], [nodes[n] for n in inputs])
                if resolve is not None:
                    node = resolve(node)
            nodes[net] = node
            stack.pop()
    return nodes


def tcl_word(text):
    return "{" + text + "}"


class Plan:
    def __init__(self, start, new, structure, matcher, start_nodes, new_nodes, solver, jobs, start_keys, new_keys):
        self.start = start
        self.new = new
        self.start_keys = start_keys
        self.new_keys = new_keys
        self.structure = structure
        self.matcher = matcher
        self.start_nodes = start_nodes
        self.new_nodes = new_nodes
        self.solver = solver
        self.jobs = jobs
        self.folder = tempfile.mkdtemp(prefix="eco_netlist_")
        self.solves = 0

        # Start nets by node, without ports, unused spares and their ties,
        # scan muxes, and the nets of spare cells that an earlier ECO used
        self.unused_spares = self.find_unused_spares()
        self.scan_enable = structure.node(("port", "scan_en"))
        self.kept_nets = self.find_kept_nets()
        self.offered = defaultdict(list)
        for net, node in start_nodes.items():
            if net is None or net in start.ports or net.startswith("1'b") or net in self.kept_nets:
                continue
            source = start.driver.get(net)
            if source is None or source[0] in self.unused_spares or self.scan_mux(source[0]):
                continue
            self.offered[node].append(net)

        # New nets by node, the gate that drives each
        self.new_drivers = defaultdict(list)
        for net, node in new_nodes.items():
            source = new.driver.get(net)
            if source is None or not new.combinational(source[0]):
                continue
            pins = new.cells[source[0]][1]
            if any(new_nodes.get(pins.get(pin)) == node for pin in new.master(source[0]).inputs):
                continue
            self.new_drivers[node].append(net)

        self.cells = {}
        self.nets = []
        self.cell_count = 0
        self.net_count = 0
        self.provided = {}
        self.building = set()
        self.sets = {}
        self.set_of = {}
        self.reconnect = []
        self.new_registers = []
        self.changed = {}

    def find_unused_spares(self):
        unused = set()
        groups = defaultdict(list)
        for name in self.start.cells:
            match = re.match(r"^spare_(\d+)_", name)
            if match:
                groups[match.group(1)].append(name)
        for group, names in groups.items():
            for name in names:
                master = self.start.master(name)
                pins = self.start.cells[name][1]
                tied = True
                for pin, net in pins.items():
                    if master is None or master.direction(pin) != "input" or pin == "CLK":
                        continue
                    source = self.start.driver.get(net)
                    if source is None or not re.match(r"^spare_\d+_tie_", source[0]):
                        tied = False
                if tied:
                    unused.add(name)
        return unused

    def scan_mux(self, name):
        master_name, pins = self.start.cells[name]
        return master_name.startswith("sg13g2_mux2") and self.start_nodes.get(pins.get("S")) == self.scan_enable

    def find_kept_nets(self):
        # Every signal net on a pin of a used spare cell belongs to the ECO
        # that used it, whose wiring stays as it is
        kept = set()
        for name, (master_name, pins) in self.start.cells.items():
            if not re.match(r"^spare_\d+_\d+$", name) or name in self.unused_spares:
                continue
            for pin, net in pins.items():
                if net is not None and not net.startswith("1'b"):
                    kept.add(net)
        return kept

    # Registers and clock gates, matched by name or paired

    def registers(self, netlist):
        keys = self.start_keys if netlist is self.start else self.new_keys
        found = {}
        for name in netlist.cells:
            master = netlist.master(name)
            if master is not None and master.sequential and (master.flop or master.gate):
                found[keys.get(name, register_key(name))] = name
        return found

    def functional_pin(self, name, pin):
        # A plain flop behind a scan mux takes its data through the mux
        master_name, pins = self.start.cells[name]
        net = pins.get(pin)
        if pin == "D" and not master_name.startswith("sg13g2_sdf"):
            source = self.start.driver.get(net)
            if source and self.start.cells[source[0]][0].startswith("sg13g2_mux2"):
                mux_pins = self.start.cells[source[0]][1]
                if self.start_nodes.get(mux_pins.get("S")) == self.scan_enable:
                    return source[0], "A0", mux_pins.get("A0")
        return name, pin, net

    def same(self, pairs):
        # Decide each pair of nodes: equal signatures, then a proof by
        # evaluation, then the solver. Anything unproved counts as changed.
        results = {}
        hard = []
        for key, (node, other) in pairs.items():
            if node == other:
                results[key] = True
            elif self.matcher.signature(node) != self.matcher.signature(other):
                results[key] = False
            elif self.matcher.equal(node, other):
                results[key] = True
            else:
                hard.append(key)
        if hard and self.solver:
            progress(f"{len(hard)} pins left to the solver")
            answers = defaultdict(int)
            with concurrent.futures.ThreadPoolExecutor(self.jobs) as pool:
                futures = {pool.submit(self.matcher.solve, pairs[key][0], pairs[key][1], self.solver, self.folder,
                                       f"pin{index}"): key for index, key in enumerate(hard)}
                for future in concurrent.futures.as_completed(futures):
                    answer = future.result()
                    answers[answer] += 1
                    results[futures[future]] = answer is True
            self.solves += len(hard)
            progress(f"solver: {answers[True]} proved equal, {answers[False]} shown to differ, "
                     f"{answers[None]} without an answer and counted as changed")
        for key in hard:
            results.setdefault(key, False)
        return results

    def compare(self):
        start_registers = self.registers(self.start)
        new_registers = self.registers(self.new)
        self.added = sorted(k for k in new_registers if k not in start_registers)
        self.removed = sorted(start_registers[k] for k in start_registers if k not in new_registers
                              and start_registers[k] not in self.unused_spares)
        pairs = {}
        for key, new_name in new_registers.items():
            if key not in start_registers:
                continue
            start_name = start_registers[key]
            master = self.new.master(new_name)
            for pin, net in self.new.cells[new_name][1].items():
                if master.direction(pin) != "input":
                    continue
                target = self.functional_pin(start_name, pin)
                pairs[(start_name, pin)] = (self.new_nodes.get(net), self.start_nodes.get(target[2]))
        results = self.same(pairs)
        for (start_name, pin), equal in sorted(results.items()):
            if not equal:
                self.changed.setdefault(start_name, []).append(pin)
        self.new_register_names = {k: new_registers[k] for k in self.added}
        progress(f"registers: {len(self.added)} added, {len(self.removed)} removed, {len(self.changed)} changed, "
                 f"{len(pairs)} pins compared")

    # Nets for the nodes that the new logic needs

    def new_net(self, hint=None):
        taken = lambda name: name in self.start.driver or name in self.start.loads or name in self.start.ports
        if hint and not taken(hint) and not hint.startswith("_") and hint not in self.nets:
            self.nets.append(hint)
            return hint
        self.net_count += 1
        while taken(f"eco_net_{self.net_count}"):
            self.net_count += 1
        name = f"eco_net_{self.net_count}"
        self.nets.append(name)
        return name

    def add_cell(self, master, pins, name=None):
        if name is None:
            self.cell_count += 1
            while f"eco_cell_{self.cell_count}" in self.start.cells:
                self.cell_count += 1
            name = f"eco_cell_{self.cell_count}"
        self.cells[name] = (master, pins)
        return name

    def offer(self, node):
        nets = self.offered.get(node)
        if not nets:
            return None
        if len(nets) == 1:
            return ("net", nets[0])
        key = tuple(sorted(nets))
        if key not in self.set_of:
            self.set_of[key] = len(self.sets) + 1
            self.sets[self.set_of[key]] = list(key)
        return ("set", self.set_of[key])

    def provide(self, node):
        if node in self.provided:
            return self.provided[node]
        if node in self.building:
            sys.exit(f"eco_netlist: node {node} needs itself")
        self.building.add(node)
        found = self.offer(node)
        if found is None:
            found = self.build(node)
        self.building.discard(node)
        self.provided[node] = found
        return found

    def build(self, node):
        structure = self.structure
        key = structure.nodes[node]

        # Constants from a tie cell of their own
        if key[0] == "const" or node == structure.one:
            net = self.new_net()
            master = "sg13g2_tiehi" if node == structure.one else "sg13g2_tielo"
            pin = "L_HI" if node == structure.one else "L_LO"
            self.add_cell(master, {pin: ("net", net)})
            return ("net", net)

        # The complement of a start net or of a net already built
        inverse = structure.invert(node)
        if inverse in self.offered or inverse in self.provided:
            source = self.provide(inverse)
            net = self.new_net()
            self.add_cell("sg13g2_inv_1", {"A": source, "Y": ("net", net)})
            return ("net", net)

        # A start net of the same function that the solver proves
        candidates = self.new_drivers.get(node, [])
        if not candidates:
            sys.exit(f"eco_netlist: no net of the new netlist has node {node} ({key[0]})")
        matched = self.prove_offered(node)
        if matched is not None:
            return matched

        # Copy the gate of the new netlist, preferring one that is no inverter
        candidates.sort(key=lambda net: (self.new.cells[self.new.driver[net][0]][0].startswith("sg13g2_inv"), net))
        net_name = candidates[0]
        gate, output = self.new.driver[net_name]
        master_name, pins = self.new.cells[gate]
        master = self.new.master(gate)
        connections = {}
        for pin in master.inputs:
            connections[pin] = self.provide(self.new_nodes.get(pins.get(pin)))
        net = self.new_net()
        connections[output] = ("net", net)
        for pin in master.tables:
            if pin != output and pins.get(pin) is not None:
                sys.exit(f"eco_netlist: {gate} drives more than one net, which is not copied")
        self.add_cell(master_name, connections)
        return ("net", net)

    def prove_offered(self, node):
        signature = self.matcher.signature(node)
        inverse_signature = ~signature & self.matcher.mask
        candidates = [(c, False) for c in self.matcher.index.get(signature, [])[:4]]
        candidates += [(c, True) for c in self.matcher.index.get(inverse_signature, [])[:4]]
        for candidate, inverted in candidates:
            target = self.structure.invert(candidate) if inverted else candidate
            if target not in self.offered and candidate not in self.offered:
                continue
            if self.matcher.equal(node, target):
                proved = True
            elif self.solver:
                self.solves += 1
                proved = self.matcher.solve(node, target, self.solver, self.folder, f"node{node}") is True
            else:
                proved = False
            if proved:
                if target in self.offered:
                    return self.offer(target)
                net = self.new_net()
                self.add_cell("sg13g2_inv_1", {"A": self.offer(candidate), "Y": ("net", net)})
                return ("net", net)
        return None

    def bring_in(self):
        # New registers first, so that the logic can reach their outputs
        self.register_nets = {}
        for key in self.added:
            name = self.new_register_names[key]
            master = self.new.master(name)
            q_net = self.new.cells[name][1].get("Q")
            if master.flop and not q_net:
                sys.exit(f"eco_netlist: new register {name} has no Q")
            if master.flop:
                self.register_nets[key] = self.new_net(q_net)
                self.provided[self.structure.node(("state", key))] = ("net", self.register_nets[key])
        for key in self.added:
            name = self.new_register_names[key]
            master_name, pins = self.new.cells[name]
            master = self.new.master(name)
            connections = {}
            for pin, net in pins.items():
                if master.direction(pin) == "output":
                    if master.flop and pin == "Q":
                        connections[pin] = ("net", self.register_nets[key])
                    elif master.flop:
                        sys.exit(f"eco_netlist: new register {name} uses {pin}, which the scan flop lacks")
                    else:
                        out = self.new_net()
                        connections[pin] = ("net", out)
                        self.provided[self.structure.node(("out", key, pin))] = ("net", out)
            if master.flop:
                self.new_registers.append(name)
                master_name = "sg13g2_sdfrbpq_1"
            self.add_cell(master_name, connections, name=name)
        for key in self.added:
            name = self.new_register_names[key]
            master = self.new.master(name)
            for pin, net in self.new.cells[name][1].items():
                if master.direction(pin) == "input":
                    self.cells[name][1][pin] = self.provide(self.new_nodes.get(net))

        # Changed pins of start registers
        start_registers = self.registers(self.start)
        new_registers = self.registers(self.new)
        for start_name, pins in sorted(self.changed.items()):
            new_name = new_registers[self.start_keys.get(start_name, register_key(start_name))]
            for pin in pins:
                target, target_pin, _ = self.functional_pin(start_name, pin)
                node = self.new_nodes.get(self.new.cells[new_name][1].get(pin))
                self.reconnect.append((target, target_pin, self.provide(node)))
        progress(f"{len(self.cells)} cells to add, {self.solves} solver calls")

    # Sweep the start cells that drive nothing any more

    def diode(self, name):
        master = self.start.master(name)
        return master is not None and not PHYSICAL.match(master.name) and \
            not any(d == "output" for d in master.directions.values())

    def sweep(self, forced):
        start = self.start
        moved = {(inst, pin) for inst, pin, _ in self.reconnect}
        removed = set(self.removed)
        live = defaultdict(int)
        for net, loads in start.loads.items():
            for inst, pin in loads:
                if inst in removed or (inst, pin) in moved or self.diode(inst):
                    continue
                master = start.master(inst)
                if master is None or PHYSICAL.match(master.name):
                    continue
                live[net] += 1
        for master_name, pins in self.cells.values():
            for pin, reference in pins.items():
                if reference[0] == "net":
                    live[reference[1]] += 1
        for _, _, reference in self.reconnect:
            if reference[0] == "net":
                live[reference[1]] += 1
        for net in forced:
            live[net] += 1
        for net in start.ports:
            live[net] += 1

        outputs = defaultdict(list)
        for net, (inst, pin) in start.driver.items():
            outputs[inst].append(net)
        clock_cells = self.clock_network()
        candidates = [name for name in start.cells if start.combinational(name) and name not in self.unused_spares
                      and name not in clock_cells]
        dead = set()
        while candidates:
            name = candidates.pop()
            if name in dead or any(live[net] > 0 for net in outputs[name]):
                continue
            dead.add(name)
            master = start.master(name)
            for pin in master.inputs:
                net = start.cells[name][1].get(pin)
                if net is None:
                    continue
                live[net] -= 1
                if live[net] == 0 and net in start.driver:
                    source = start.driver[net][0]
                    if start.combinational(source):
                        candidates.append(source)
        return dead, live

    def clock_network(self):
        # Gates of the clock trees, traced back from every clock pin. A leaf
        # buffer whose flops all go is kept, for the new flops to take.
        start = self.start
        found = set()
        stack = [net for master_name, pins in start.cells.values() for pin, net in pins.items()
                 if pin.endswith("CLK") or pin == "GATE_N"]
        while stack:
            net = stack.pop()
            source = start.driver.get(net)
            if source is None or source[0] in found or not start.combinational(source[0]):
                continue
            found.add(source[0])
            stack += [start.cells[source[0]][1].get(pin) for pin in start.master(source[0]).inputs]
        return found

    def settle(self):
        # Keep one net of every set alive, then drop the members that die
        forced = set()
        while True:
            dead, _ = self.sweep(forced)
            gone = dead | set(self.removed)
            revived = False
            for number, nets in self.sets.items():
                alive = [n for n in nets if start_driver_alive(self.start, n, gone)]
                if not alive:
                    forced.add(sorted(nets)[0])
                    revived = True
            if not revived:
                break
        for number in list(self.sets):
            self.sets[number] = [n for n in self.sets[number] if start_driver_alive(self.start, n, gone)]
        self.dead = dead

        # Scan chains: join the chain around every removed flop
        self.joins = []
        for name in self.removed:
            master = self.start.master(name)
            if not master.flop:
                continue
            q_net = self.start.cells[name][1].get("Q")
            source, inverted = self.scan_source(name, gone)
            if source is not None and inverted:
                # An odd number of inverters left the chain with the flops:
                # one new inverter keeps the chain's polarity
                net = self.new_net()
                self.add_cell("sg13g2_inv_1", {"A": ("net", source), "Y": ("net", net)})
                source = net
            for inst, pin in self.start.loads.get(q_net, []):
                if inst in gone or self.diode(inst):
                    continue
                load_master = self.start.cells[inst][0]
                scan_pin = pin == "SCD" or (pin == "D" and load_master.startswith("sg13g2_dll")) or pin == "c2p" \
                    or (pin == "A1" and load_master.startswith("sg13g2_mux2")) \
                    or (pin == "A" and re.match(r"sg13g2_(buf|dlygate|inv_)", load_master))
                if not scan_pin:
                    sys.exit(f"eco_netlist: removed register {name} still drives {inst}/{pin}")
                if source is None:
                    sys.exit(f"eco_netlist: no scan input found ahead of removed register {name}")
                self.joins.append((inst, pin, source))

        # Antenna diodes on nets that lose their driver go too
        self.diodes = []
        for net, loads in self.start.loads.items():
            source = self.start.driver.get(net)
            if source is None or source[0] not in gone:
                continue
            if any(inst not in gone and not self.diode(inst) for inst, _ in loads) and \
                    not any(j[2] == net for j in self.joins):
                survivors = [f"{inst}/{pin}" for inst, pin in loads if inst not in gone and not self.diode(inst)]
                if not all((inst, pin) in {(a, b) for a, b, _ in self.joins} or
                           (inst, pin) in {(a, b) for a, b, _ in self.reconnect}
                           for inst, pin in loads if inst not in gone and not self.diode(inst)):
                    sys.exit(f"eco_netlist: net {net} loses its driver but still drives {survivors[0]}")
            self.diodes += [inst for inst, _ in loads if self.diode(inst) and inst not in gone]
        self.diodes = sorted(set(self.diodes))
        progress(f"{len(dead)} start gates drive nothing and go, {len(self.diodes)} antenna diodes with them, "
                 f"{len(self.joins)} scan joins")

    def scan_source(self, name, gone):
        # Scan input ahead of a removed flop, past the flops, buffers and
        # inverters of the chain that go with it
        master_name, pins = self.start.cells[name]
        if master_name.startswith("sg13g2_sdf"):
            net = pins.get("SCD")
        else:
            inst, pin, _ = self.functional_pin(name, "D")
            if inst == name:
                return None, False
            net = self.start.cells[inst][1].get("A1")
        inverted = False
        for _ in range(10000):
            source = self.start.driver.get(net)
            if source is None or source[0] not in gone:
                return net, inverted
            inst = source[0]
            inst_master, inst_pins = self.start.cells[inst]
            if self.start.master(inst).flop:
                if inst_master.startswith("sg13g2_sdf"):
                    net = inst_pins.get("SCD")
                else:
                    mux, _, _ = self.functional_pin(inst, "D")
                    if mux == inst:
                        return None, False
                    net = self.start.cells[mux][1].get("A1")
            elif re.match(r"sg13g2_(buf|dlygate)", inst_master):
                net = inst_pins.get("A")
            elif re.match(r"sg13g2_inv_", inst_master):
                net = inst_pins.get("A")
                inverted = not inverted
            else:
                return None, False
        return None, False

    # Plan for the layout stage

    def write(self, path, header):
        def reference(ref):
            return f"{{{ref[0]} {ref[1]}}}"

        gone = sorted(self.dead | set(self.removed) | set(self.diodes))
        start_cells = set(self.start.cells)
        neighbours = {}
        output_loads = defaultdict(list)
        for inst, pin, ref in self.reconnect + self.joins:
            if ref[0] == "net":
                output_loads[ref[1]].append(inst)
        for name, (master, pins) in self.cells.items():
            found = set()
            for pin, ref in pins.items():
                if ref[0] != "net":
                    continue
                source = self.start.driver.get(ref[1])
                if source and source[0] not in gone:
                    found.add(source[0])
                found |= {inst for inst in output_loads.get(ref[1], []) if inst in start_cells}
            neighbours[name] = sorted(found)

        with open(path, "w") as plan:
            plan.write("# Functional ECO plan\n")
            for line in header:
                plan.write(f"# {line}\n")
            plan.write("\nset eco_sets {\n")
            for number, nets in sorted(self.sets.items()):
                plan.write(f"  {number} {{{' '.join(tcl_word(n) for n in nets)}}}\n")
            plan.write("}\n\nset eco_nets {\n")
            for name in self.nets:
                plan.write(f"  {tcl_word(name)}\n")
            plan.write("}\n\nset eco_add {\n")
            for name, (master, pins) in self.cells.items():
                connections = " ".join(f"{pin} {reference(ref)}" for pin, ref in sorted(pins.items()))
                plan.write(f"  {{{tcl_word(name)} {master} {{{connections}}}}}\n")
            plan.write("}\n\nset eco_registers {\n")
            for name in self.new_registers:
                plan.write(f"  {tcl_word(name)}\n")
            plan.write("}\n\nset eco_reconnect {\n")
            for inst, pin, ref in self.reconnect:
                plan.write(f"  {{{tcl_word(inst)} {pin} {reference(ref)}}}\n")
            plan.write("}\n\nset eco_joins {\n")
            for inst, pin, net in self.joins:
                plan.write(f"  {{{tcl_word(inst)} {pin} {tcl_word(net)}}}\n")
            plan.write("}\n\nset eco_remove {\n")
            for name in gone:
                plan.write(f"  {tcl_word(name)}\n")
            plan.write("}\n\nset eco_kept_nets {\n")
            for name in sorted(self.kept_nets):
                plan.write(f"  {tcl_word(name)}\n")
            plan.write("}\n\nset eco_neighbours {\n")
            for name, found in neighbours.items():
                plan.write(f"  {tcl_word(name)} {{{' '.join(tcl_word(n) for n in found)}}}\n")
            plan.write("}\n\nset eco_summary {\n")
            for key, value in self.summary().items():
                plan.write(f"  {key} {value}\n")
            plan.write("}\n")

    def summary(self):
        gone = self.dead | set(self.removed) | set(self.diodes)
        return {
            "cells_added": len(self.cells),
            "cells_removed": len(gone),
            "registers_added": len(self.added),
            "registers_removed": len(self.removed),
            "registers_changed": len(self.changed),
            "pins_reconnected": len(self.reconnect) + len(self.joins),
            "solver_calls": self.solves,
        }


def start_driver_alive(netlist, net, gone):
    source = netlist.driver.get(net)
    return source is not None and source[0] not in gone


def match_rate(new, new_nodes, start_nodes):
    offered = set(start_nodes.values())
    driven = [n for n in new.driver if new_nodes.get(n) is not None]
    gates = [n for n in driven if new.combinational(new.driver[n][0])]
    share = lambda nets: 100.0 * sum(new_nodes[n] in offered for n in nets) / max(1, len(nets))
    return share(gates), share(driven), len(gates)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", help="plan to write")
    parser.add_argument("--solver", default="", help="DIMACS solver command for the proofs that evaluation leaves")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--measure", action="store_true", help="only report how well the two netlists match")
    parser.add_argument("--pair", action="append", default=[], metavar="START=NEW",
                        help="start register that holds the new netlist's register of another name")
    args = parser.parse_args()
    begin = time.time()

    progress(f"reading {args.start} and {args.new}")
    masters = read_liberty(args.liberty)
    start = Netlist(args.start, masters)
    new = Netlist(args.new, masters)
    progress(f"{len(start.cells)} start cells, {len(new.cells)} new cells")

    start_names = {n: register_key(n) for n in start.cells if start.master(n) and start.master(n).sequential}
    new_names = {n: register_key(n) for n in new.cells if new.master(n) and new.master(n).sequential}

    # Registers that the start database holds under other names
    new_keys = set(new_names.values())
    for pair in args.pair:
        start_name, _, new_key = pair.partition("=")
        new_key = register_key(new_key)
        if start_name not in start_names:
            sys.exit(f"eco_netlist: no start register {start_name} to pair")
        if new_key not in new_keys:
            sys.exit(f"eco_netlist: no register {new_key} in the new netlist to pair with {start_name}")
        if new_key in start_names.values():
            sys.exit(f"eco_netlist: {new_key} is in the start netlist already")
        start_names[start_name] = new_key
        progress(f"start register {start_name} holds {new_key}")

    structure = Structure()
    start_nodes = build_nodes(start, structure, start_names)
    plain = build_nodes(new, structure, new_names)
    structural, driven, count = match_rate(new, plain, start_nodes)
    progress(f"structure alone: {structural:.1f}% of {count} gate outputs and {driven:.1f}% of all driven nets "
             "of the new netlist are start nets")

    matcher = Matcher(structure, set(start_nodes.values()))
    new_nodes = build_nodes(new, structure, new_names, matcher.resolve)
    gates, driven, count = match_rate(new, new_nodes, start_nodes)
    progress(f"with proofs: {gates:.1f}% of gate outputs and {driven:.1f}% of all driven nets "
             f"({matcher.proofs} proofs, {matcher.failures} gate functions of the new netlist left unmatched, "
             f"{time.time() - begin:.0f} s)")

    solver = args.solver.split()
    if solver and shutil.which(solver[0]) is None:
        progress(f"no solver {solver[0]} here: what evaluation cannot prove counts as changed")
        solver = []
    plan = Plan(start, new, structure, matcher, start_nodes, new_nodes, solver, args.jobs, start_names, new_names)
    plan.compare()
    if args.measure:
        shutil.rmtree(plan.folder, ignore_errors=True)
        return 0
    plan.bring_in()
    plan.settle()
    summary = plan.summary()
    for key, value in summary.items():
        progress(f"{key.replace('_', ' ')}: {value}")
    header = [f"start {args.start}", f"new {args.new}",
              f"{structural:.1f}% of the new gate outputs found as start nets by structure, {gates:.1f}% with proofs"]
    plan.write(args.output, header)
    shutil.rmtree(plan.folder, ignore_errors=True)
    progress(f"wrote {args.output} in {time.time() - begin:.0f} s")
    return 0


if __name__ == "__main__":
    # The cones are followed by recursion, which needs a deep stack
    import threading
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    outcome = []

    def run():
        try:
            outcome.append(main())
        except SystemExit as stop:
            if stop.code not in (None, 0):
                print(stop.code if isinstance(stop.code, str) else f"eco_netlist: exit {stop.code}", file=sys.stderr)
            outcome.append(1 if stop.code else 0)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 1)
