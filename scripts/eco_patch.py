#!/usr/bin/env python3
# ============================================================================
# eco_patch.py    Functional patch from a resynthesized netlist
# ============================================================================
#
# Finds the registers whose next state the changed RTL alters, and the
# smallest patch of the routed netlist that the new synthesis suggests for
# them: which nets of the layout already carry each term of a new cone, the
# gates to add, the pin to move and the gates that the move leaves dead.
#
# Endpoints (register, clock-gate and macro inputs, output ports) whose cone
# has another structure in the new synthesis than in the base synthesis are
# compared with the layout's netlist by a SAT solver, cut at the registers,
# macros and input ports, which keep their names. Within a new cone, each net
# is looked up among the layout's nets of the same module by random
# simulation, and a match is taken only once the solver proves it. A
# counterexample becomes a new simulation pattern. Sign-off's equivalence
# check then proves the patched layout against the new synthesis.
#
#   eco_patch.py --liberty LIB... --routed 6_final.v --base BASE_SYNTH.v
#                --synth NEW_SYNTH.v --out patch.tcl --report patch.txt
#
# The patch is a Tcl file of plain lists, read by the layout's ECO stage.

import argparse
import fnmatch
import gzip
import hashlib
import itertools
import os
import re
import subprocess
import sys
import tempfile

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
SOLVER = os.environ.get("SMT_SOLVER", "z3")


def fail(text):
    print(f"eco patch: FAIL, {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}        # pin -> function text
        self.sequential = False
        self.area = 0.0


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth > 0:
                brace = text.find("{", index)
                close = text.find("}", index)
                if close < 0:
                    fail(f"unbalanced cell {name} in {path}")
                if 0 <= brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            cell = Cell(name)
            area = re.search(r'\barea\s*:\s*([0-9.eE+-]+)', body)
            cell.area = float(area.group(1)) if area else 0.0
            if re.search(r'\b(ff|latch|statetable)\s*\(', body) or "clock_gating_integrated_cell" in body:
                cell.sequential = True
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():pin.end() + 4000].split("pin (")[0]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                if direction is None:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def parse_function(text):
    """Liberty function as a tree: ('not', x), ('and', ...), ('or', ...), ('xor', a, b), name."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01!*&+|^()']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        token = take()
        if token == "!":
            return ("not", unary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                fail(f"cannot read function '{text}'")
            return node
        if token in ("0", "1"):
            return ("const", token == "1")
        if re.match(r"[A-Za-z_]", token):
            return token
        fail(f"cannot read function '{text}'")

    def conjunction():
        terms = [unary()]
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("and",) + tuple(terms)

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or",) + tuple(terms)

    tree = disjunction()
    if peek() is not None:
        fail(f"cannot read function '{text}'")
    return tree


def python_of(tree):
    if isinstance(tree, str):
        return tree
    if tree[0] == "const":
        return "MASK" if tree[1] else "0"
    if tree[0] == "not":
        return f"(MASK ^ {python_of(tree[1])})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[tree[0]]
    return "(" + operator.join(python_of(t) for t in tree[1:]) + ")"


def smt_of(tree, names):
    if isinstance(tree, str):
        return names[tree]
    if tree[0] == "const":
        return "true" if tree[1] else "false"
    if tree[0] == "not":
        return f"(not {smt_of(tree[1], names)})"
    return f"({tree[0]} " + " ".join(smt_of(t, names) for t in tree[1:]) + ")"


class Function:
    def __init__(self, cell, pin):
        self.tree = parse_function(cell.outputs[pin])
        self.inputs = cell.inputs
        self.text = python_of(self.tree)
        self.code = compile(self.text, f"{cell.name}/{pin}", "eval")

    def evaluate(self, values):
        scope = dict(zip(self.inputs, values))
        scope["MASK"] = MASK
        return eval(self.code, {}, scope)


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign"}
TOKEN = re.compile(r"\\\S+|\d+'[bhd][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\[\d+\])?|[(){},.]")
CONSTANTS = {"1'b0": False, "1'b1": True, "1'h0": False, "1'h1": True}
MACRO_OUTPUTS = {"rd_out"}


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}           # pin or pin[bit] -> net


class Netlist:
    def __init__(self, path, tag):
        self.path = path
        self.tag = tag
        self.instances = {}
        self.inputs = []
        self.outputs = []
        if not os.path.exists(path):
            fail(f"{path} not found")
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("module", "endmodule"):
                continue
            if head in ("input", "output"):
                width = re.search(r"\[(\d+):(\d+)\]", statement)
                names = [net_name(t) for t in TOKEN.findall(re.sub(r"\[\d+:\d+\]", "", statement))[1:] if t != ","]
                for name in names:
                    bits = [name] if width is None else \
                        [f"{name}[{b}]" for b in range(int(width.group(2)), int(width.group(1)) + 1)]
                    (self.inputs if head == "input" else self.outputs).extend(bits)
                continue
            if head in KEYWORDS:
                continue
            if len(tokens) < 3 or tokens[2] != "(":
                fail(f"{path}: cannot read '{statement.strip()[:80]}'")
            instance = Instance(net_name(tokens[1]), head)
            index = 3
            while index < len(tokens) and tokens[index] == ".":
                pin = tokens[index + 1]
                if tokens[index + 2] != "(":
                    fail(f"{path}: cannot read pin {pin} of {instance.name}")
                index += 3
                if tokens[index] == "{":
                    nets = []
                    index += 1
                    while tokens[index] != "}":
                        if tokens[index] != ",":
                            nets.append(net_name(tokens[index]))
                        index += 1
                    index += 1
                    for bit, net in enumerate(reversed(nets)):
                        instance.pins[f"{pin}[{bit}]"] = net
                elif tokens[index] != ")":
                    instance.pins[pin] = net_name(tokens[index])
                    index += 1
                if tokens[index] != ")":
                    fail(f"{path}: cannot read pin {pin} of {instance.name}")
                index += 1
                if index < len(tokens) and tokens[index] == ",":
                    index += 1
            self.instances[instance.name] = instance

    def link(self, cells):
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for instance in self.instances.values():
            cell = cells.get(instance.master)
            for pin, net in instance.pins.items():
                base = pin.split("[")[0]
                output = base in cell.outputs if cell is not None else base in MACRO_OUTPUTS
                if output:
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for port in self.inputs:
            self.driver.setdefault(port, (None, port))

    def cell_of(self, instance):
        return None if instance is None else self.cells.get(instance.master)

    def is_leaf(self, net):
        instance, pin = self.driver[net]
        cell = self.cell_of(instance)
        return instance is None or cell is None or cell.sequential

    def leaf_key(self, net):
        """Name shared by both netlists, and whether the net is its complement."""
        instance, pin = self.driver[net]
        if instance is None:
            return f"port:{pin}", False
        if self.cell_of(instance) is None:
            return f"macro:{instance.name}:{pin}", False
        if pin == "QN":
            return f"reg:{instance.name}", True
        if pin == "Q":
            return f"reg:{instance.name}", False
        return f"seq:{instance.name}:{pin}", False

    def endpoints(self):
        """Register, clock-gate and macro inputs other than clocks, and output ports."""
        found = {}
        for instance in self.instances.values():
            cell = self.cell_of(instance)
            if cell is not None and not cell.sequential:
                continue
            for pin, net in instance.pins.items():
                base = pin.split("[")[0]
                if cell is not None and base not in cell.inputs or cell is None and base in MACRO_OUTPUTS:
                    continue
                if base in ("CLK", "clk", "SE", "SI"):
                    continue
                found[f"{instance.name}/{pin}"] = net
        for port in self.outputs:
            found[f"port/{port}"] = port
        return found

    def cone(self, nets):
        """Gates of the fan-in cones of nets, in topological order."""
        order = []
        done = set()
        for root in nets:
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done or net in CONSTANTS:
                    continue
                if net not in self.driver:
                    fail(f"{self.path}: net {net} has no driver")
                if expanded or self.is_leaf(net):
                    done.add(net)
                    order.append(net)
                    continue
                stack.append((net, True))
                instance, pin = self.driver[net]
                for input_pin in self.cell_of(instance).inputs:
                    input_net = instance.pins.get(input_pin)
                    if input_net is None:
                        fail(f"{instance.name}/{input_pin} is unconnected")
                    if input_net not in done:
                        stack.append((input_net, False))
        return order


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def hashed_bits(key, count):
    words = []
    counter = 0
    while len(words) * 256 < count:
        words.append(hashlib.sha256(f"{key}/{counter}".encode()).digest())
        counter += 1
    return int.from_bytes(b"".join(words), "little") & ((1 << count) - 1)


# Uniform words rarely make two buses equal. A quarter of the patterns is
# uniform, a quarter gives every leaf of one bit position within a 16-bit
# field the same value (vectors are 16-bit fields), a quarter the same with
# one bit in eight flipped, and a quarter is random with one bit in four set.
FIELD_WIDTH = 16


def base_word(key):
    quarter = PATTERNS // 4
    index = re.findall(r"\[(\d+)\]", key)
    uniform = hashed_bits(key, quarter)
    shared = hashed_bits(f"bit {int(index[-1]) % FIELD_WIDTH}" if index else f"{key}/shared", quarter)
    noise = hashed_bits(f"{key}/a", quarter) & hashed_bits(f"{key}/b", quarter) & hashed_bits(f"{key}/c", quarter)
    sparse = hashed_bits(f"{key}/d", quarter) & hashed_bits(f"{key}/e", quarter)
    return uniform | (shared << quarter) | ((shared ^ noise) << (2 * quarter)) | (sparse << (3 * quarter))


class Patterns:
    def __init__(self):
        self.count = PATTERNS
        self.extra = []          # counterexamples: {key: bool}
        self.cache = {}

    def word(self, key):
        if key not in self.cache:
            word = base_word(key)
            for bit, example in enumerate(self.extra):
                value = example.get(key)
                if value is None:
                    value = hashed_bits(f"{key}/cex{bit}", 1) == 1
                if value:
                    word |= 1 << (PATTERNS + bit)
            self.cache[key] = word
        return self.cache[key]

    def add(self, example):
        global MASK
        self.extra.append(example)
        self.count += 1
        MASK = (1 << self.count) - 1
        self.cache = {}


class Simulator:
    def __init__(self, netlist, functions, patterns):
        self.netlist = netlist
        self.functions = functions
        self.patterns = patterns
        self.value = {}

    def reset(self):
        self.value = {}

    def evaluate(self, net):
        if net in CONSTANTS:
            return MASK if CONSTANTS[net] else 0
        if net in self.value:
            return self.value[net]
        for item in self.netlist.cone([net]):
            if item in self.value:
                continue
            if self.netlist.is_leaf(item):
                key, inverted = self.netlist.leaf_key(item)
                word = self.patterns.word(key)
                self.value[item] = (word ^ MASK) if inverted else word
                continue
            instance, pin = self.netlist.driver[item]
            function = self.functions[(instance.master, pin)]
            values = []
            for input_pin in function.inputs:
                input_net = instance.pins[input_pin]
                values.append(MASK if CONSTANTS.get(input_net) else 0 if input_net in CONSTANTS
                              else self.value[input_net])
            self.value[item] = function.evaluate(values)
        return self.value[net]


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------

class Solver:
    def __init__(self, functions):
        self.functions = functions
        self.calls = 0

    def definitions(self, netlist, nets, leaves, lines):
        for net in netlist.cone(nets):
            symbol = f"|{netlist.tag}:{net}|"
            if netlist.is_leaf(net):
                key, inverted = netlist.leaf_key(net)
                leaves.add(key)
                body = f"(not |{key}|)" if inverted else f"|{key}|"
            else:
                instance, pin = netlist.driver[net]
                function = self.functions[(instance.master, pin)]
                names = {}
                for input_pin in function.inputs:
                    input_net = instance.pins[input_pin]
                    if input_net in CONSTANTS:
                        names[input_pin] = "true" if CONSTANTS[input_net] else "false"
                    else:
                        names[input_pin] = f"|{netlist.tag}:{input_net}|"
                body = smt_of(function.tree, names)
            lines.append(f"(define-fun {symbol} () Bool {body})")

    def equal_batch(self, first, second, pairs, size=200):
        """For each (first net, second net), whether the solver proves them equal.
        Queries run in batches in one solver process each, every query in a
        scope of its own."""
        verdicts = []
        for start in range(0, len(pairs), size):
            chunk = pairs[start:start + size]
            script = []
            for first_net, second_net in chunk:
                self.calls += 1
                leaves = set()
                lines = []
                self.definitions(first, [first_net], leaves, lines)
                self.definitions(second, [second_net], leaves, lines)
                left = "true" if CONSTANTS.get(first_net) else "false" if first_net in CONSTANTS \
                    else f"|{first.tag}:{first_net}|"
                right = "true" if CONSTANTS.get(second_net) else "false" if second_net in CONSTANTS \
                    else f"|{second.tag}:{second_net}|"
                script.append("(push 1)")
                script.extend(f"(declare-const |{key}| Bool)" for key in sorted(leaves))
                script.extend(lines)
                script.append(f"(assert (distinct {left} {right}))")
                script.append("(check-sat)")
                script.append("(pop 1)")
            result = subprocess.run([SOLVER, "-in", "-smt2"], input="\n".join(script) + "\n",
                                    capture_output=True, text=True, timeout=3600)
            answers = [line.strip() for line in result.stdout.split("\n") if line.strip()]
            if len(answers) != len(chunk) or any(a not in ("sat", "unsat") for a in answers):
                fail(f"the solver gave {len(answers)} answers to {len(chunk)} queries: "
                     f"{(answers + [result.stderr.strip()])[:3]}")
            verdicts.extend(a == "unsat" for a in answers)
        return verdicts

    def differ(self, first, first_net, second, second_net):
        """None if the nets are equal, else a counterexample."""
        return self.differ_gate(first, [first_net], None, second, second_net)

    def differ_gate(self, first, first_nets, function, second, second_net):
        """None if FUNCTION of the first netlist's nets equals the second's net."""
        self.calls += 1
        leaves = set()
        lines = []
        self.definitions(first, first_nets, leaves, lines)
        self.definitions(second, [second_net], leaves, lines)
        declarations = [f"(declare-const |{key}| Bool)" for key in sorted(leaves)]

        def symbol(netlist, net):
            if net in CONSTANTS:
                return "true" if CONSTANTS[net] else "false"
            return f"|{netlist.tag}:{net}|"

        if function is None:
            left = symbol(first, first_nets[0])
        else:
            left = smt_of(function.tree, {p: symbol(first, n) for p, n in zip(function.inputs, first_nets)})
        query = declarations + lines + [
            f"(assert (distinct {left} {symbol(second, second_net)}))",
            "(check-sat)"]
        text = "\n".join(query) + "\n"
        result = subprocess.run([SOLVER, "-in", "-smt2"], input=text,
                                capture_output=True, text=True, timeout=600)
        verdict = result.stdout.split("\n")[0].strip()
        if verdict == "unsat":
            return None
        if verdict != "sat":
            fail(f"the solver gave '{verdict}' {result.stderr.strip()[:200]}")
        keys = sorted(leaves)
        if not keys:
            return {}
        model_query = text + "(get-value (" + " ".join(f"|{k}|" for k in keys) + "))\n"
        result = subprocess.run([SOLVER, "-in", "-smt2"], input=model_query, capture_output=True, text=True,
                                timeout=600)
        example = {}
        for key, value in re.findall(r"\(\|([^|]+)\| (true|false)\)", result.stdout):
            example[key] = value == "true"
        if len(example) != len(keys):
            fail(f"the solver's model gives {len(example)} of {len(keys)} leaves")
        return example


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

def structure(netlist, nets):
    """A hash of each net's cone: cell function and inputs, leaves by name."""
    hashes = {}
    for net in netlist.cone(nets):
        if netlist.is_leaf(net):
            hashes[net] = hash(netlist.leaf_key(net))
            continue
        instance, pin = netlist.driver[net]
        cell = netlist.cell_of(instance)
        parts = [cell.outputs[pin]]
        for input_pin in cell.inputs:
            input_net = instance.pins[input_pin]
            parts.append(hashes.get(input_net, input_net))
        hashes[net] = hash(tuple(parts))
    return hashes


def is_buffer(cell):
    outputs = list(cell.outputs.values())
    return len(cell.inputs) == 1 and len(outputs) == 1 and outputs[0] is not None and \
        outputs[0].replace(" ", "").strip("()") == cell.inputs[0]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="functional patch from a resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--routed", required=True, help="netlist of the layout")
    parser.add_argument("--base", required=True, help="synthesis that the layout was built from")
    parser.add_argument("--synth", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--dont-use", nargs="*", default=[], help="cell patterns that the flow bars")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)

    def barred(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in args.dont_use)
    functions = {}
    for cell in cells.values():
        if cell.sequential:
            continue
        for pin, text in cell.outputs.items():
            if text is not None:
                functions[(cell.name, pin)] = Function(cell, pin)

    routed = Netlist(args.routed, "old")
    base = Netlist(args.base, "base")
    synth = Netlist(args.synth, "new")
    for netlist in (routed, base, synth):
        netlist.link(cells)
    for netlist in (routed, base, synth):
        for instance in netlist.instances.values():
            cell = netlist.cell_of(instance)
            if cell is not None and not cell.sequential:
                for pin in cell.outputs:
                    if pin in instance.pins and (instance.master, pin) not in functions:
                        fail(f"{instance.master}/{pin} has no function")

    report = [f"Functional patch: layout netlist {args.routed}",
              f"  base synthesis {args.base}", f"  new synthesis {args.synth}"]
    patterns = Patterns()
    old = Simulator(routed, functions, patterns)
    new = Simulator(synth, functions, patterns)
    solver = Solver(functions)

    # endpoints whose cone the new synthesis built differently
    base_ends = base.endpoints()
    new_ends = synth.endpoints()
    old_ends = routed.endpoints()
    if len(new_ends) == 0:
        fail("no endpoints in the new synthesis")
    missing = sorted(set(new_ends) - set(old_ends))
    if missing:
        fail(f"{len(missing)} endpoints of the new synthesis are not in the layout: {missing[:5]}")
    base_hash = structure(base, [n for n in base_ends.values()])
    new_hash = structure(synth, [n for n in new_ends.values()])
    touched = sorted(end for end, net in new_ends.items()
                     if end not in base_ends or base_hash.get(base_ends[end]) != new_hash.get(net))
    report.append(f"endpoints: {len(new_ends)} in the new synthesis, {len(old_ends)} in the layout; "
                  f"{len(touched)} built differently from the base synthesis")

    changed = []
    proved = solver.equal_batch(routed, synth, [(old_ends[end], new_ends[end]) for end in touched])
    for end, equal in zip(touched, proved):
        if equal:
            continue
        example = solver.differ(routed, old_ends[end], synth, new_ends[end])
        if example is None:
            fail(f"{end}: the solver's answers disagree")
        changed.append(end)
        patterns.add(example)
    old.reset()
    new.reset()
    report.append(f"endpoints whose function changes (solver): {len(changed)}")
    for end in changed:
        report.append(f"  {end}")
    report.append(f"endpoints proved unchanged: {len(touched) - len(changed)}")
    if not changed:
        fail("no endpoint changes its function")
    for end in changed:
        if end.startswith("port/") or routed.cell_of(routed.instances[end.split("/")[0]]) is None:
            fail(f"{end} is an output or a macro input; only registers are patched")

    # nets of the layout that may carry terms: the modules of the changed registers
    modules = sorted({end.rsplit(".", 1)[0] + "." for end in changed if "." in end})
    region = [net for net, (instance, pin) in routed.driver.items()
              if instance is not None and any(instance.name.startswith(m) for m in modules)]
    report.append(f"layout nets searched: {len(region)}, in {' '.join(m.rstrip('.') for m in modules)}")

    def index_region():
        table = {}
        for net in region:
            table.setdefault(old.evaluate(net), []).append(net)
        return table

    table = index_region()
    added = []
    built = {}
    counter = [0]

    def build(net):
        """A net of the layout, or of the patch, equal to the new netlist's net."""
        nonlocal table
        if net in built:
            return built[net]
        if net in CONSTANTS:
            return net
        while True:
            value = new.evaluate(net)
            candidates = table.get(value, [])
            proven = None
            for candidate in candidates[:8]:
                example = solver.differ(routed, candidate, synth, net)
                if example is None:
                    proven = candidate
                    break
                patterns.add(example)
                old.reset()
                new.reset()
                table = index_region()
                break
            else:
                break
            if proven is not None:
                built[net] = proven
                return proven
        if synth.is_leaf(net):
            key, inverted = synth.leaf_key(net)
            fail(f"the new cone reaches {key}, which no layout net carries")
        instance, pin = synth.driver[net]
        cell = synth.cell_of(instance)
        connections = {}
        for input_pin in cell.inputs:
            connections[input_pin] = build(instance.pins[input_pin])
        counter[0] += 1
        name = f"{args.prefix}{counter[0]}"
        output = f"{args.prefix}net{counter[0]}"
        added.append((name, instance.master, connections, pin, output, instance.name))
        built[net] = output
        return output

    # One gate on the old logic: the new next state as a two-input function
    # of the old one and a net of the module, proved by the solver. Tried
    # before a copy of the new cone, which the new synthesis may build quite
    # unlike the layout's.
    two_input = {}
    for cell in sorted(cells.values(), key=lambda c: (c.area, c.name)):
        if cell.sequential or len(cell.inputs) != 2 or len(cell.outputs) != 1 or not cell.name.endswith("_L") \
                or barred(cell.name):
            continue
        pin = next(iter(cell.outputs))
        if cell.outputs[pin] is None:
            continue
        function = functions[(cell.name, pin)]
        truth = tuple(function.evaluate([a, b]) & 1 for a in (0, 1) for b in (0, 1))
        two_input.setdefault(truth, (cell, pin, function))

    # One gate in place of the root gate: a cell over the root's inputs and
    # one more net of the module, which keeps the depth of the old logic.
    by_inputs = {}
    for cell in sorted(cells.values(), key=lambda c: (c.area, c.name)):
        if cell.sequential or len(cell.outputs) != 1 or not cell.name.endswith("_L") or barred(cell.name):
            continue
        pin = next(iter(cell.outputs))
        if cell.outputs[pin] is None:
            continue
        function = functions[(cell.name, pin)]
        truth = tuple(function.evaluate([(k >> i) & 1 for i in range(len(cell.inputs))]) & 1
                      for k in range(1 << len(cell.inputs)))
        by_inputs.setdefault(len(cell.inputs), {}).setdefault(truth, (cell, pin, function))

    def replace_root(end, root):
        nonlocal table
        instance, root_pin = routed.driver[root]
        cell = routed.cell_of(instance)
        if cell is None or cell.sequential or len(routed.loads.get(root, [])) != 1:
            return None
        inputs = [instance.pins[p] for p in cell.inputs]
        choices = by_inputs.get(len(inputs) + 1, {})
        for attempt in range(16):
            target = new.evaluate(new_ends[end])
            values = [old.evaluate(n) for n in inputs]
            found = None
            for net in region:
                if net in inputs or net == root:
                    continue
                extra = old.evaluate(net)
                for truth, (candidate, pin, function) in choices.items():
                    for order in itertools.permutations(range(len(inputs) + 1)):
                        arguments = [(values + [extra])[k] for k in order]
                        if function.evaluate(arguments) == target:
                            found = ([(inputs + [net])[k] for k in order], candidate, pin, function)
                            break
                    if found:
                        break
                if found:
                    break
            if found is None:
                return None
            nets, candidate, pin, function = found
            example = solver.differ_gate(routed, nets, function, synth, new_ends[end])
            if example is None:
                counter[0] += 1
                name = f"{args.prefix}{counter[0]}"
                output = f"{args.prefix}net{counter[0]}"
                added.append((name, candidate.name, dict(zip(function.inputs, nets)), pin, output,
                              f"{end} in place of {instance.name}"))
                return output
            patterns.add(example)
            old.reset()
            new.reset()
            table = index_region()
        return None

    def rectify(end, root):
        nonlocal table
        for attempt in range(16):
            target = new.evaluate(new_ends[end])
            old_value = old.evaluate(root)
            found = None
            for net in region:
                if net == root:
                    continue
                value = old.evaluate(net)
                for truth, (cell, pin, function) in two_input.items():
                    if function.evaluate([old_value, value]) == target:
                        found = (net, cell, pin, function)
                        break
                if found:
                    break
            if found is None:
                return None
            net, cell, pin, function = found
            example = solver.differ_gate(routed, [root, net], function, synth, new_ends[end])
            if example is None:
                counter[0] += 1
                name = f"{args.prefix}{counter[0]}"
                output = f"{args.prefix}net{counter[0]}"
                connections = dict(zip(function.inputs, [root, net]))
                added.append((name, cell.name, connections, pin, output, f"{end} as a function of {root}"))
                return output
            patterns.add(example)
            old.reset()
            new.reset()
            table = index_region()
        return None

    # Each register's D is followed back through buffers and delay cells to
    # the logic that drives it; the pin that leads from there towards D moves
    # to the new source, so the hold cells in between stay.
    moves = []
    for end in changed:
        register = routed.instances[end.split("/")[0]]
        pin = end.split("/")[1]
        load = (register.name, pin)
        root = register.pins[pin]
        while True:
            instance, driver_pin = routed.driver[root]
            cell = routed.cell_of(instance)
            if cell is None or cell.sequential or not is_buffer(cell):
                break
            load = (instance.name, cell.inputs[0])
            root = instance.pins[cell.inputs[0]]
        source = replace_root(end, root) or rectify(end, root) or build(new_ends[end])
        if source == root:
            fail(f"{end}: the new cone equals the old one")
        moves.append((end, load, root, source))

    # gates that the moves leave without loads
    loads = {net: list(items) for net, items in routed.loads.items()}
    for end, (instance_name, pin), root, source in moves:
        loads[root] = [l for l in loads.get(root, []) if (l[0].name, l[1]) != (instance_name, pin)]
    used = {net for _, _, connections, _, _, _ in added for net in connections.values()}
    used.update(source for _, _, _, source in moves)
    removed = []
    queue = [root for _, _, root, _ in moves]
    dead = set()
    while queue:
        net = queue.pop()
        if net in dead or loads.get(net) or net in used or net in CONSTANTS:
            continue
        instance, pin = routed.driver.get(net, (None, None))
        cell = routed.cell_of(instance)
        if cell is None or cell.sequential:
            continue
        outputs = [instance.pins[p] for p in cell.outputs if p in instance.pins]
        if any(loads.get(o) or o in used or o in routed.outputs for o in outputs):
            continue
        dead.update(outputs)
        removed.append(instance)
        for input_pin in cell.inputs:
            input_net = instance.pins.get(input_pin)
            if input_net is not None and input_net not in CONSTANTS:
                loads[input_net] = [l for l in loads.get(input_net, []) if l[0] is not instance]
                queue.append(input_net)

    # the patched cones, proved once more as a whole
    for end, load, root, source in moves:
        if source.startswith(args.prefix):
            continue
        if solver.differ(routed, source, synth, new_ends[end]) is not None:
            fail(f"{end}: the reused net {source} differs from the new cone")

    with open(args.out, "w") as handle:
        handle.write("# Functional patch, written by scripts/eco_patch.py; do not edit\n")
        handle.write(f"# layout netlist {args.routed}\n# new synthesis {args.synth}\n")
        handle.write("set eco_endpoints {\n")
        for end in changed:
            handle.write(f"    {{{end}}}\n")
        handle.write("}\n# name master {pin net ...} output_pin output_net origin\n")
        handle.write("set eco_added {\n")
        for name, master, connections, pin, output, origin in added:
            pins = " ".join(f"{p} {{{n}}}" for p, n in connections.items())
            handle.write(f"    {{{name} {master} {{{pins}}} {pin} {output} {{{origin}}}}}\n")
        handle.write("}\n# endpoint instance pin old_net new_net\n")
        handle.write("set eco_moves {\n")
        for end, (instance_name, pin), root, source in moves:
            handle.write(f"    {{{{{end}}} {{{instance_name}}} {pin} {{{root}}} {{{source}}}}}\n")
        handle.write("}\nset eco_removed {\n")
        for instance in removed:
            handle.write(f"    {{{instance.name}}}\n")
        handle.write("}\n")

    area_added = sum(cells[m].area for _, m, _, _, _, _ in added)
    area_removed = sum(cells[i.master].area for i in removed)
    report.append(f"gates added: {len(added)}, {area_added:.4f} um2")
    for name, master, connections, pin, output, origin in added:
        inputs = ", ".join(f"{p}={n}" for p, n in connections.items())
        report.append(f"  {name} {master} ({inputs}) -> {output}, for {origin} of the new synthesis")
    report.append(f"pins moved: {len(moves)}")
    for end, (instance_name, pin), root, source in moves:
        report.append(f"  {end}: {instance_name}/{pin} from {root} to {source}")
    report.append(f"gates removed: {len(removed)}, {area_removed:.4f} um2")
    for instance in removed:
        report.append(f"  {instance.name} {instance.master}")
    report.append(f"solver calls: {solver.calls}, counterexample patterns: {len(patterns.extra)}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"eco patch: PASS, {len(changed)} endpoints, {len(added)} gates added, {len(removed)} removed")


if __name__ == "__main__":
    main()
