#!/usr/bin/env python3
import argparse
import collections
import hashlib
import os
import random
import re
import subprocess
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1


def segment(start, length):
    return ((1 << length) - 1) << start


# vectors in six parts: uniform, ones at 1/4 and 3/4, every bus bit of one index
# alike (so that buses compare equal), and ones at 1/16 and 15/16
UNIFORM = segment(0, 2048)
SPARSE = segment(2048, 1024)
DENSE = segment(3072, 1024)
ALIKE = segment(4096, 2048)
RARE = segment(6144, 1024)
COMMON = segment(7168, 1024)

# functions this close to a constant are compared, never shared by value alone
BIASED = 2048 // 64

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")


def register_name(name):
    return REGISTER_SUFFIX.sub("", name)


class Library:
    def __init__(self, liberty_files, lef_files):
        self.cells = {}
        for path in liberty_files:
            self.read_liberty(path)
        self.macros = {}
        for path in lef_files:
            self.read_lef(path)

    def read_liberty(self, path):
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in self.cells:
                continue
            depth, at = 1, match.end()
            while depth:
                brace = re.compile(r"[{}]").search(text, at)
                depth += 1 if brace.group(0) == "{" else -1
                at = brace.end()
            body = text[match.end():at]
            cell = {"inputs": [], "outputs": {}, "state": bool(re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell|statetable)\b", body))}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                depth, end = 1, pin.end()
                while depth:
                    brace = re.compile(r"[{}]").search(body, end)
                    depth += 1 if brace.group(0) == "{" else -1
                    end = brace.end()
                pin_body = body[pin.end():end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
            for pin, function in cell["outputs"].items():
                if function is None or set(re.findall(r"\w+", function)) - set(cell["inputs"]) - {"0", "1"}:
                    cell["state"] = True
            self.cells[name] = cell

    def read_lef(self, path):
        text = open(path).read()
        for macro in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", macro.group(2), re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1).lower() if direction else "inout"
            self.macros[macro.group(1)] = pins

    def is_state(self, master):
        return master in self.macros or self.cells[master]["state"]

    def directions(self, master):
        if master in self.macros:
            return self.macros[master]
        cell = self.cells[master]
        return {**{pin: "input" for pin in cell["inputs"]}, **{pin: "output" for pin in cell["outputs"]}}


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        self.parse(open(path).read())

    def parse(self, text):
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("/*", "//"))]
        at = tokens.index("module")
        at = tokens.index(";", at) + 1
        while tokens[at] != "endmodule":
            keyword = tokens[at]
            if keyword in ("input", "output", "inout", "wire"):
                end = tokens.index(";", at)
                words = tokens[at + 1:end]
                bits = [None]
                if words and words[0] == "[":
                    high, low = int(words[1]), int(words[3])
                    bits = list(range(min(high, low), max(high, low) + 1))
                    words = words[5:]
                if keyword != "wire":
                    for name in [word for word in words if word != ","]:
                        name = name.lstrip("\\")
                        for bit in bits:
                            self.ports[name if bit is None else f"{name}[{bit}]"] = keyword
                at = end + 1
                continue
            master, name = tokens[at], tokens[at + 1].lstrip("\\")
            at += 3
            connections = {}
            while tokens[at] != ")":
                if tokens[at] == ",":
                    at += 1
                    continue
                pin = tokens[at + 1]
                at, nets = self.expression(tokens, at + 3)
                at += 1
                if len(nets) == 1:
                    connections[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        connections[f"{pin}[{len(nets) - 1 - index}]"] = net
            at += 2
            self.add(name, master, connections)

    def expression(self, tokens, at):
        if tokens[at] == ")":
            return at, [None]
        if tokens[at] == "{":
            nets = []
            at += 1
            while tokens[at] != "}":
                if tokens[at] == ",":
                    at += 1
                    continue
                at, part = self.expression(tokens, at)
                nets.extend(part)
            return at + 1, nets
        token = tokens[at]
        constant = re.fullmatch(r"(\d+)'[bB]([01_]+)", token)
        if constant:
            digits = constant.group(2).replace("_", "").zfill(int(constant.group(1)))
            return at + 1, [f"1'b{digit}" for digit in digits]
        name = token.lstrip("\\")
        at += 1
        if tokens[at] == "[" and tokens[at + 2] == "]":
            name = f"{name}[{tokens[at + 1]}]"
            at += 3
        return at, [name]

    def add(self, name, master, connections):
        directions = self.library.directions(master)
        self.instances[name] = (master, connections)
        for pin, net in connections.items():
            if net is None:
                continue
            if directions.get(pin) == "output":
                self.drivers[net] = (name, pin)
            elif directions.get(pin) == "input":
                self.sinks[net].append((name, pin))

    def leaf_key(self, instance, pin):
        return f"{register_name(instance)}/{pin}"

    def roots(self):
        # register, macro and clock gate inputs, and output ports
        roots = {}
        for name, (master, connections) in self.instances.items():
            if not self.library.is_state(master):
                continue
            for pin, direction in self.library.directions(master).items():
                if direction == "input" and pin not in ("SCD", "SCE"):
                    roots[self.leaf_key(name, pin)] = connections.get(pin)
        for port, direction in self.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                roots[f"port:{port}"] = port
        return roots


def random_word(key):
    return random.Random(hashlib.blake2b(key.encode(), digest_size=16).digest()).getrandbits(WIDTH)


def leaf_value(key):
    first, second, third, fourth = (random_word(f"{key}#{index}") for index in range(4))
    index = re.search(r"\[(\d+)\](/\w+)?$", key)
    alike = random_word(f"bit {index.group(1) if index else 'none'}")
    rare = first & second & third & fourth
    common = first | second | third | fourth
    return (first & UNIFORM) | (first & second & SPARSE) | ((first | second) & DENSE) | (alike & ALIKE) \
        | (rare & RARE) | (common & COMMON)


LEAF_INDEX = {}


class Simulation:
    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {"1'b0": 0, "1'b1": MASK}
        self.leaves = {}
        self.functions = {}
        self.supports = {}

    def support(self, net):
        # the leaves that a net reads, as a bit mask over all leaves met so far
        if net in self.supports:
            return self.supports[net]
        self.value(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            if current in self.leaves or current not in self.netlist.drivers:
                key = self.leaves.get(current)
                self.supports[current] = 1 << LEAF_INDEX.setdefault(key, len(LEAF_INDEX)) if key else 0
                stack.pop()
                continue
            instance, _ = self.netlist.drivers[current]
            connections = self.netlist.instances[instance][1]
            inputs = [connections.get(name) for name in self.netlist.library.cells[self.netlist.instances[instance][0]]["inputs"]]
            inputs = [name for name in inputs if name is not None]
            missing = [name for name in inputs if name not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            mask = 0
            for name in inputs:
                mask |= self.supports[name]
            self.supports[current] = mask
            stack.pop()
        return self.supports[net]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.netlist.library.cells[master]["outputs"][pin]
            code = text.replace("!", "~").replace("*", "&").replace("+", "|")
            code = re.sub(r"\b1\b", "MASK", code)
            inputs = self.netlist.library.cells[master]["inputs"]
            self.functions[key] = (inputs, eval(f"lambda {', '.join(inputs) or '_=0'}: ({code}) & MASK", {"MASK": MASK}))
        return self.functions[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                key = f"port:{current}" if current in self.netlist.ports else None
                self.values[current] = leaf_value(key) if key else 0
                if key:
                    self.leaves[current] = key
                stack.pop()
                continue
            instance, pin = driver
            master, connections = self.netlist.instances[instance]
            if self.netlist.library.is_state(master):
                key = self.netlist.leaf_key(instance, pin)
                self.values[current] = leaf_value(key)
                self.leaves[current] = key
                stack.pop()
                continue
            inputs, function = self.function(master, pin)
            missing = [connections.get(name) for name in inputs if connections.get(name) not in self.values]
            missing = [name for name in missing if name is not None]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = function(*[self.values.get(connections.get(name), 0) for name in inputs])
            stack.pop()
        return self.values[net]


LIBERTY_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]")


def liberty_term(text, inputs):
    # a Liberty function as an SMT-LIB term over the given input terms
    tokens = LIBERTY_TOKEN.findall(text)
    at = [0]

    def peek():
        return tokens[at[0]] if at[0] < len(tokens) else None

    def take():
        at[0] += 1
        return tokens[at[0] - 1]

    def factor():
        token = take()
        if token == "!":
            return f"(not {factor()})"
        if token == "(":
            inner = either()
            take()
            return inner
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return inputs[token]

    def both():
        terms = [factor()]
        while peek() in ("*", "!", "(") or (peek() not in (None, "+", "^", ")")):
            if peek() == "*":
                take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def differ_term():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        result = terms[0]
        for term in terms[1:]:
            result = f"(xor {result} {term})"
        return result

    def either():
        terms = [differ_term()]
        while peek() == "+":
            take()
            terms.append(differ_term())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return either()


def symbol(text):
    return "|" + text.replace("|", "_").replace("\\", "_") + "|"


class Prover:
    # exact comparison of nets of two netlists over their common leaves, by z3
    def __init__(self):
        self.lines = ["(set-option :timeout 20000)"]
        self.declared = set()
        self.defined = set()
        self.queries = []

    def term(self, simulation, prefix, net):
        if net in ("1'b0", "1'b1"):
            return "true" if net == "1'b1" else "false"
        stack = [net]
        while stack:
            current = stack[-1]
            name = f"{prefix}:{current}"
            if name in self.defined:
                stack.pop()
                continue
            netlist = simulation.netlist
            driver = netlist.drivers.get(current)
            if driver is None or netlist.library.is_state(netlist.instances[driver[0]][0]):
                if driver is None:
                    key = f"port:{current}" if current in netlist.ports else None
                else:
                    key = netlist.leaf_key(*driver)
                if key is None:
                    self.lines.append(f"(define-fun {symbol(name)} () Bool false)")
                else:
                    if key not in self.declared:
                        self.declared.add(key)
                        self.lines.append(f"(declare-const {symbol('leaf:' + key)} Bool)")
                    self.lines.append(f"(define-fun {symbol(name)} () Bool {symbol('leaf:' + key)})")
                self.defined.add(name)
                stack.pop()
                continue
            instance, pin = driver
            master, connections = netlist.instances[instance]
            cell = netlist.library.cells[master]
            missing = [connections[input_pin] for input_pin in cell["inputs"]
                       if connections.get(input_pin) not in (None, "1'b0", "1'b1") and f"{prefix}:{connections[input_pin]}" not in self.defined]
            if missing:
                stack.extend(missing)
                continue
            inputs = {}
            for input_pin in cell["inputs"]:
                input_net = connections.get(input_pin)
                if input_net in (None, "1'b0"):
                    inputs[input_pin] = "false"
                elif input_net == "1'b1":
                    inputs[input_pin] = "true"
                else:
                    inputs[input_pin] = symbol(f"{prefix}:{input_net}")
            self.lines.append(f"(define-fun {symbol(name)} () Bool {liberty_term(cell['outputs'][pin], inputs)})")
            self.defined.add(name)
            stack.pop()
        return symbol(f"{prefix}:{net}")

    def ask(self, first, second, inverted=False):
        relation = f"(= {first} (not {second}))" if inverted else f"(= {first} {second})"
        self.lines.append(f"(push)(assert (not {relation}))(check-sat)(pop)")
        self.queries.append(len(self.queries))
        return len(self.queries) - 1

    def run(self, path):
        with open(path, "w") as output:
            output.write("\n".join(self.lines) + "\n")
        if not self.queries:
            return []
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(self.queries):
            sys.exit(f"cones: z3 gave {len(answers)} answers to {len(self.queries)} questions: {result.stderr[-500:]}")
        # only a proof counts: sat and unknown both leave the nets apart
        return [answer == "unsat" for answer in answers]


def biased(value):
    count = bin(value & UNIFORM).count("1")
    return count < BIASED or count > 2048 - BIASED


def compare_roots(reference, candidate, open_pins=None):
    one_sided(reference, candidate)
    reference_roots = reference.netlist.roots()
    candidate_roots = candidate.netlist.roots()
    changed = []
    for key in sorted(set(reference_roots) & set(candidate_roots)):
        if candidate_roots[key] is None and open_pins is not None:
            open_pins.append(key)
        elif differ(reference, reference_roots[key], candidate, candidate_roots[key]):
            changed.append(key)
    return changed


ONE_SIDED = [0]


def one_sided(reference, candidate):
    # leaves of registers that only one of two netlists holds
    mask = 0
    for register in set(registers(reference.netlist)) ^ set(registers(candidate.netlist)):
        mask |= 1 << LEAF_INDEX.setdefault(f"{register}/Q", len(LEAF_INDEX))
    ONE_SIDED[0] = mask


def differ(reference, reference_net, candidate, candidate_net):
    # a root differs in value, or reads a register that the other netlist lacks;
    # rarer differences, such as a wide comparison, are left to the equivalence check
    if reference.value(reference_net) != candidate.value(candidate_net):
        return True
    return bool((reference.support(reference_net) ^ candidate.support(candidate_net)) & ONE_SIDED[0])


def registers(netlist):
    names = {}
    for name, (master, _) in netlist.instances.items():
        if master.startswith("sg13g2_") and netlist.library.is_state(master) and "Q" in netlist.library.cells[master]["outputs"] \
                and "D" in netlist.library.cells[master]["inputs"]:
            names[register_name(name)] = name
    return names


def tcl_word(text):
    return "{" + text + "}"


class Patch:
    def __init__(self, patched, layout, library, prefix):
        self.patched = Simulation(patched)
        self.layout = Simulation(layout)
        self.library = library
        self.prefix = prefix
        self.lines = []
        self.mapped = {}
        self.inverted = {}
        self.cells = []
        self.nets = set()
        self.constants = collections.defaultdict(list)
        self.layout_registers = registers(layout)
        self.patched_registers = registers(patched)
        self.by_value = {}
        self.names = set(layout.instances)
        self.choices = []
        self.share = True
        self.proven = {}

    def index_layout(self):
        # every layout net by its value, but those that read a removed register
        layout = self.layout.netlist
        tainted = set()
        work = [layout.instances[self.layout_registers[register]][1]["Q"]
                for register in set(self.layout_registers) - set(self.patched_registers)]
        while work:
            net = work.pop()
            if net in tainted:
                continue
            tainted.add(net)
            for instance, _ in layout.sinks.get(net, []):
                master, connections = layout.instances[instance]
                if not self.library.is_state(master):
                    work.extend(connections[pin] for pin in self.library.cells[master]["outputs"] if connections.get(pin))
        buffer_like = re.compile(r"^sg13g2_(buf|inv|dlygate)")
        for net, (instance, pin) in layout.drivers.items():
            if net in tainted:
                continue
            master = layout.instances[instance][0]
            if master in ("sg13g2_tiehi", "sg13g2_tielo"):
                continue
            if any(p == "CLK" or p.endswith("_CLK") for _, p in layout.sinks.get(net, [])):
                continue
            value = self.layout.value(net)
            if value in (0, MASK) or biased(value):
                continue
            sinks = layout.sinks.get(net, [])
            tree = sum(1 for inst, _ in sinks if buffer_like.match(layout.instances[inst][0]))
            self.by_value.setdefault(value, []).append(((tree, len(sinks), net), net))
        for value in self.by_value:
            self.by_value[value].sort()
        self.added_loads = collections.Counter()

    def shared(self, candidates, loads):
        # a proven layout net, the leaves of a tree first, within the fanout limit
        for (tree, sinks, net), _ in candidates:
            if tree == 0 and sinks + self.added_loads[net] + loads <= 8:
                self.added_loads[net] += loads
                return net
        net = candidates[0][1]
        self.added_loads[net] += loads
        return net

    def prove_sharing(self, roots, path):
        # every layout net that simulation finds equal to a net of the new cones, or
        # to its complement, is shared only once z3 has proved it so
        prover = Prover()
        questions = []
        seen = set()
        work = list(roots)
        while work:
            net = work.pop()
            if net is None or net in seen or net in ("1'b0", "1'b1"):
                continue
            seen.add(net)
            driver = self.patched.netlist.drivers.get(net)
            if driver is None or self.library.is_state(self.patched.netlist.instances[driver[0]][0]):
                continue
            master, connections = self.patched.netlist.instances[driver[0]]
            work.extend(connections.get(pin) for pin in self.library.cells[master]["inputs"])
            value = self.patched.value(net)
            if value in (0, MASK) or biased(value):
                continue
            for inverted, wanted in ((False, value), (True, MASK ^ value)):
                for candidate in self.by_value.get(wanted, [])[:24]:
                    question = prover.ask(prover.term(self.patched, "p", net), prover.term(self.layout, "l", candidate[1]), inverted)
                    questions.append((net, inverted, candidate, question))
        answers = prover.run(path)
        self.proven = {}
        for net, inverted, candidate, question in questions:
            if answers[question]:
                self.proven.setdefault((net, inverted), []).append(candidate)
        return len(questions), len(self.proven)

    def fresh(self, stem):
        name = f"{self.prefix}{stem.strip('_').replace('$', '_')}"
        while name in self.names:
            name += "_1"
        self.names.add(name)
        return name

    def new_net(self, stem):
        name = self.fresh(stem)
        self.nets.add(name)
        self.lines.append(f"net {tcl_word(name)}")
        return name

    def implement(self, net):
        # the layout net that carries the patched netlist's net
        if net in self.mapped:
            return self.mapped[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.mapped:
                stack.pop()
                continue
            # a constant is a literal or a tie cell: a net that only simulates as one
            # (a CRC match, say) is built like any other
            value = self.patched.value(current)
            driver = self.patched.netlist.drivers.get(current)
            if current in ("1'b0", "1'b1") or driver and self.patched.netlist.instances[driver[0]][0] in ("sg13g2_tiehi", "sg13g2_tielo"):
                self.mapped[current] = ("const", 1 if value == MASK else 0)
                stack.pop()
                continue
            if driver is None or self.library.is_state(self.patched.netlist.instances[driver[0]][0]):
                self.mapped[current] = self.leaf(current, driver)
                stack.pop()
                continue
            loads = len(self.patched.netlist.sinks.get(current, [])) or 1
            matches = self.proven.get((current, False))
            if self.share and matches:
                if len(matches) > 1:
                    self.mapped[current] = ("class", matches)
                else:
                    self.mapped[current] = self.shared(matches, loads)
                stack.pop()
                continue
            matches = self.proven.get((current, True))
            if self.share and matches:
                source = self.shared(matches, 1)
                if source not in self.inverted:
                    output = self.new_net(f"inv_{source}")
                    name = self.fresh(f"inv_{source}")
                    self.cells.append(name)
                    self.lines.append(f"cell {tcl_word(name)} sg13g2_inv_1 {{A {tcl_word(source)} Y {tcl_word(output)}}}")
                    self.inverted[source] = output
                self.mapped[current] = self.inverted[source]
                stack.pop()
                continue
            instance, pin = driver
            master, connections = self.patched.netlist.instances[instance]
            inputs = [connections.get(name) for name in self.library.cells[master]["inputs"]]
            missing = [input_net for input_net in inputs if input_net is not None and input_net not in self.mapped]
            if missing:
                stack.extend(missing)
                continue
            name = self.fresh(instance)
            self.cells.append(name)
            pins = []
            for input_pin, input_net in zip(self.library.cells[master]["inputs"], inputs):
                pins.append(self.pin_net(name, input_pin, self.mapped[input_net]))
            outputs = {}
            for output_pin in self.library.cells[master]["outputs"]:
                output_net = connections.get(output_pin)
                if output_net is None:
                    continue
                outputs[output_net] = self.new_net(output_net)
                pins.append(f"{output_pin} {tcl_word(outputs[output_net])}")
            self.lines.append(f"cell {tcl_word(name)} {master} {{{' '.join(p for p in pins if p)}}}")
            self.mapped.update(outputs)
            stack.pop()
        return self.mapped[net]

    def resolve(self, instance, pin, target):
        # a net of a tree: the leaf with room now, and the nearest one after placement
        net = self.shared(target[1], 1)
        leaves = [candidate for (tree, _, candidate), _ in target[1] if tree == 0]
        self.choices.append(f"choose {tcl_word(instance)} {pin} {{{' '.join(tcl_word(leaf) for leaf in leaves)}}}")
        return net

    def pin_net(self, instance, pin, target):
        if isinstance(target, tuple) and target[0] == "class":
            target = self.resolve(instance, pin, target)
        if isinstance(target, tuple):
            self.constants[target[1]].append((instance, pin))
            return ""
        return f"{pin} {tcl_word(target)}"

    def leaf(self, net, driver):
        layout = self.layout.netlist
        if driver is None:
            if net not in self.patched.netlist.ports:
                return ("const", 0)
            # an input port after its input buffer
            sinks = layout.sinks.get(net, [])
            if len(sinks) == 1 and layout.instances[sinks[0][0]][0].startswith("sg13g2_buf_"):
                return layout.instances[sinks[0][0]][1]["X"]
            return net
        instance, pin = driver
        master = self.patched.netlist.instances[instance][0]
        if master in self.library.macros or not master.startswith("sg13g2_sdfrbpq") and not master.startswith("sg13g2_dfrbpq"):
            connections = layout.instances[instance][1]
            return connections[pin]
        register = register_name(instance)
        if register in self.layout_registers:
            return layout.instances[self.layout_registers[register]][1]["Q"]
        return self.new_register_q[register]

    def build(self):
        self.index_layout()
        layout = self.layout.netlist
        patched = self.patched.netlist
        added = sorted(set(self.patched_registers) - set(self.layout_registers))
        removed = sorted(set(self.layout_registers) - set(self.patched_registers))

        # new registers first, so that cones can take their outputs
        self.new_register_q = {}
        new_registers = []
        for register in added:
            instance = self.patched_registers[register]
            master, connections = patched.instances[instance]
            drive = re.search(r"_(\d+)$", master).group(1)
            q = connections["Q"]
            name = q if q not in layout.drivers and q not in layout.sinks and q not in self.names else self.fresh(q)
            self.names.add(name)
            self.nets.add(name)
            self.lines.append(f"net {tcl_word(name)}")
            self.new_register_q[register] = name
            new_registers.append((register, instance, f"sg13g2_sdfrbpq_{drive}", name))
            self.lines.append(f"register {tcl_word(instance)} sg13g2_sdfrbpq_{drive} {{Q {tcl_word(name)}}}")

        for register in removed:
            self.lines.append(f"remove {tcl_word(self.layout_registers[register])}")

        # roots whose function changed
        patched_roots = patched.roots()
        layout_roots = layout.roots()
        changed = []
        one_sided(self.patched, self.layout)
        for key in sorted(set(patched_roots) & set(layout_roots)):
            if layout_roots[key] is not None and differ(self.patched, patched_roots[key], self.layout, layout_roots[key]):
                changed.append(key)

        # simulation misses a difference behind a rare condition (a CRC match, a wide
        # comparison), so z3 must prove each root that it leaves unchanged in the
        # units that the change touched, and every port and SRAM pin
        units = {key.split(".")[0] for key in added + removed + changed}
        prover = Prover()
        questions = []
        for key in sorted(set(patched_roots) & set(layout_roots)):
            owner = key.rsplit("/", 1)[0]
            if key in changed or layout_roots[key] is None:
                continue
            if owner in self.layout_registers and key.split(".")[0] not in units:
                continue
            questions.append((key, prover.ask(prover.term(self.patched, "p", patched_roots[key]),
                                              prover.term(self.layout, "l", layout_roots[key]))))
        answers = prover.run(self.work + "/roots.smt2")
        unproved = [key for key, question in questions if not answers[question]]
        changed = sorted(set(changed) | set(unproved))
        self.roots_proved = len(questions) - len(unproved)
        self.roots_unproved = unproved

        hookups = []
        for register, instance, master, _ in new_registers:
            for pin in ("D", "RESET_B", "CLK"):
                changed.append(f"{register}/{pin}")

        # shared nets, proved
        cone_roots = []
        for key in changed:
            owner, pin = key.rsplit("/", 1) if not key.startswith("port:") else (key, None)
            net = patched_roots.get(key)
            if net is None and owner in self.patched_registers:
                net = patched.instances[self.patched_registers[owner]][1].get(pin)
            cone_roots.append(net)
        self.sharing_asked, self.sharing_proved = self.prove_sharing(cone_roots, self.work + "/sharing.smt2")
        for key in changed:
            owner, pin = key.rsplit("/", 1) if not key.startswith("port:") else (key, None)
            patched_net = patched_roots.get(key)
            if patched_net is None:
                register = owner
                patched_net = patched.instances[self.patched_registers[register]][1][pin]
            if pin in ("CLK", "RESET_B") and self.patched.value(patched_net) not in (0, MASK):
                hookups.append((owner, pin, patched_net))
                continue
            target = self.implement(patched_net)
            if key.startswith("port:"):
                port = key[5:]
                driver = layout.drivers.get(port)
                if driver is None or not layout.instances[driver[0]][0].startswith("sg13g2_buf_"):
                    sys.exit(f"cones: output {port} changed, and no buffer drives it in the layout")
                instance, pin = driver[0], "A"
            elif owner in self.layout_registers:
                instance = self.layout_registers[owner]
            elif owner in self.patched_registers:
                instance = self.patched_registers[owner]
            else:
                instance = owner
            if isinstance(target, tuple) and target[0] == "class":
                target = self.resolve(instance, pin, target)
            if isinstance(target, tuple):
                self.lines.append(f"disconnect {tcl_word(instance)} {pin}")
                self.constants[target[1]].append((instance, pin))
            else:
                self.lines.append(f"connect {tcl_word(instance)} {pin} {tcl_word(target)}")

        # constants: ties shared within the fanout limit
        for level, loads in sorted(self.constants.items()):
            master, pin = ("sg13g2_tiehi", "L_HI") if level else ("sg13g2_tielo", "L_LO")
            for start in range(0, len(loads), 8):
                name = self.fresh(f"tie_{'high' if level else 'low'}_{start // 8}")
                net = self.new_net(f"{name}_net")
                self.cells.append(name)
                self.lines.append(f"cell {tcl_word(name)} {master} {{{pin} {tcl_word(net)}}}")
                for instance, load_pin in loads[start:start + 8]:
                    self.lines.append(f"connect {tcl_word(instance)} {load_pin} {tcl_word(net)}")

        # clock and reset pins of new or changed registers: the nets of their kind
        # that reach existing registers, for the clock stage to pick the nearest
        by_kind = collections.defaultdict(set)
        for name, (master, connections) in layout.instances.items():
            if master.startswith("sg13g2_sdfrbpq"):
                for pin in ("CLK", "RESET_B"):
                    net = connections.get(pin)
                    if net is not None:
                        by_kind[(pin, self.layout.value(net))].add(net)
        prover = Prover()
        questions = []
        for owner, pin, patched_net in hookups:
            for net in sorted(by_kind.get((pin, self.patched.value(patched_net)), [])):
                questions.append((owner, pin, net, prover.ask(prover.term(self.patched, "p", patched_net), prover.term(self.layout, "l", net))))
        answers = prover.run(self.work + "/hookups.smt2")
        proved = collections.defaultdict(list)
        for owner, pin, net, question in questions:
            if answers[question]:
                proved[(owner, pin)].append(net)
        for owner, pin, patched_net in hookups:
            nets = proved.get((owner, pin))
            if not nets:
                sys.exit(f"cones: no existing register has a {pin} net proved equal to that of {owner}")
            instance = self.layout_registers.get(owner) or self.patched_registers[owner]
            if owner in self.layout_registers:
                self.lines.append(f"disconnect {tcl_word(instance)} {pin}")
            self.lines.append(f"hookup {tcl_word(instance)} {pin} {{{' '.join(tcl_word(n) for n in sorted(nets))}}}")

        summary = {
            "registers added": len(added),
            "registers removed": len(removed),
            "roots changed": len([key for key in changed if key.rsplit('/', 1)[0] not in added]),
            "cells copied": len(self.cells),
            "nets shared": len([net for net, target in self.mapped.items() if isinstance(target, str) and target not in self.nets]),
            "tree nets shared": len(self.choices),
            "roots proved unchanged by z3": self.roots_proved,
            "roots that z3 did not prove unchanged": len(self.roots_unproved),
            "sharing questions": self.sharing_asked,
            "nets with a proved equal": self.sharing_proved,
        }
        return changed, added, removed, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--release")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--allow-open", action="store_true")
    parser.add_argument("--share", type=int, default=1)
    arguments = parser.parse_args()

    library = Library(arguments.liberty, arguments.lef)
    patched = Netlist(arguments.patched, library)
    layout = Netlist(arguments.layout, library)
    report = open(arguments.report, "w")

    if arguments.check:
        # every register, port and macro pin of the layout computes what the patched netlist does
        reference, candidate = Simulation(patched), Simulation(layout)
        missing = sorted(set(registers(patched)) ^ set(registers(layout)))
        open_pins = []
        changed = compare_roots(reference, candidate, open_pins)
        if not arguments.allow_open:
            changed += open_pins

        # and each root that simulation finds equal, proved so by z3
        reference_roots, candidate_roots = patched.roots(), layout.roots()
        prover = Prover()
        questions = [(key, prover.ask(prover.term(reference, "p", reference_roots[key]), prover.term(candidate, "l", candidate_roots[key])))
                     for key in sorted(set(reference_roots) & set(candidate_roots))
                     if key not in changed and candidate_roots[key] is not None]
        answers = prover.run(os.path.splitext(arguments.report)[0] + ".smt2")
        unproved = [key for key, question in questions if not answers[question]]
        for key in unproved:
            print(f"root not proved equal: {key}", file=report)
        changed += unproved
        for key in open_pins:
            print(f"root open: {key}", file=report)
        for key in missing:
            print(f"register only in one netlist: {key}", file=report)
        for key in changed:
            print(f"root differs: {key}", file=report)
        print(f"roots compared {len(set(patched.roots()) & set(layout.roots()))}, differ {len(changed)}, open {len(open_pins)}, "
              f"proved equal by z3 {len(questions) - len(unproved)}, registers unmatched {len(missing)}", file=report)
        report.close()
        print(open(arguments.report).read().splitlines()[-1])
        sys.exit(1 if changed or missing else 0)

    release = Netlist(arguments.release, library)
    release_changed = compare_roots(Simulation(release), Simulation(patched))
    patch = Patch(patched, layout, library, arguments.prefix)
    patch.share = arguments.share
    patch.work = os.path.dirname(os.path.abspath(arguments.patch))
    changed, added, removed, summary = patch.build()
    layout_changed = [key for key in changed if key.rsplit("/", 1)[0] not in added]
    for key in release_changed:
        print(f"changed against the release synthesis: {key}", file=report)
    for key in layout_changed:
        print(f"changed against the layout: {key}", file=report)
    for key in patch.roots_unproved:
        print(f"not proved unchanged: {key}", file=report)
    for key in added:
        print(f"register added: {key}", file=report)
    for key in removed:
        print(f"register removed: {key}", file=report)
    for key, value in summary.items():
        print(f"{key} {value}", file=report)
    report.close()
    with open(arguments.patch, "w") as output:
        output.write("\n".join(patch.lines + patch.choices) + "\n")
    for key, value in summary.items():
        print(f"{key} {value}")
    if set(release_changed) != set(layout_changed):
        print("cones: note, the roots that changed against the release synthesis and against the layout differ:",
              sorted(set(release_changed) ^ set(layout_changed))[:10])


if __name__ == "__main__":
    main()
