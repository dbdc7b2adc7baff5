#!/usr/bin/env python3
"""Functional patch of the release database from a resynthesized netlist.

usage: functional_patch.py [options] LIBERTY_DIR CHANGED_REGISTERS RELEASE_NETLIST NEW_NETLIST
                           RELEASE_DEF ESTIMATE PATCH_TCL

RELEASE_DEF and PATCH_TCL may be '-', in which case only the estimate and the
match report against the release netlist are written.

A net of the new netlist is reused from the release when a release net has the
same function of nets already matched, found by structural hashing or proved by
z3. A proof that z3 cannot decide within its bounds leaves the net unmatched.
Equivalence of the patched database is proved by sign-off.
"""

import argparse
import collections
import glob
import gzip
import os
import random
import re
import subprocess

WIDTH = 2048
MASK = (1 << WIDTH) - 1
LOW_ENTROPY = 64
CANDIDATES = 4
WIDEST_KEY = 8
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
CELL_LINE = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s+\($")
PIN_LINE = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
PORT_LINE = re.compile(r"^\s+(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$")
DRIVE = re.compile(r"^(\w+?)x(\d*)(?:p(\d+))?([a-z]?)_ASAP7")
HELD_LOW = {"scan_en", "scan_mode"}
SPARE = "spare_"
ZERO = "<0>"
ONE = "<1>"
COMPILED = {}


def read_liberty(folder):
    """Output pins and their functions, and the inputs, of every RVT cell."""
    cells = {}
    for path in sorted(glob.glob(f"{folder}/asap7sc7p5t_*_RVT_SS_nldm_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = re.sub(r"_R$", "", found.group(1))
                    cells[cell] = {"inputs": [], "outputs": {}}
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if found and cell and pin:
                    if found.group(1) == "input":
                        cells[cell]["inputs"].append(pin)
                    else:
                        cells[cell]["outputs"].setdefault(pin, None)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if found and cell and pin:
                    cells[cell]["outputs"][pin] = found.group(1)
    if not cells:
        raise SystemExit(f"functional_patch: no Liberty file in {folder}")
    return cells


def compile_function(text):
    if text in COMPILED:
        return COMPILED[text]
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Z]\w*)\b", r"values['\1']", expression)
    COMPILED[text] = compile(expression.strip(), text, "eval")
    return COMPILED[text]


def smt_of(text, pin_term):
    """Liberty function as an SMT-LIB term over the terms of its input pins."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            return f"(not {unary()})"
        if token == "(":
            term = disjunction()
            take()
            return term
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return pin_term(token)

    def exclusive():
        term = unary()
        while peek() == "^":
            take()
            term = f"(xor {term} {unary()})"
        return term

    def conjunction():
        term = exclusive()
        while peek() not in (None, "+", ")"):
            if peek() == "*":
                take()
            term = f"(and {term} {exclusive()})"
        return term

    def disjunction():
        term = conjunction()
        while peek() == "+":
            take()
            term = f"(or {term} {conjunction()})"
        return term

    return disjunction()


def master_of(cell_type):
    return re.sub(r"_(L|R|SL)$", "", cell_type)


def family_of(cell_type):
    found = DRIVE.match(cell_type)
    return found.group(1) if found else master_of(cell_type)


def drive_of(cell_type):
    found = DRIVE.match(cell_type)
    if not found:
        return 0.0
    return float(f"{found.group(2) or 0}.{found.group(3) or 0}")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def base_name(instance):
    return instance.split("$")[0]


def projection(variables, index):
    """Truth-table column of variable index over all rows of the variables."""
    pattern = 0
    for row in range(1 << variables):
        if row >> index & 1:
            pattern |= 1 << row
    return pattern


PROJECTIONS = [[projection(count, index) for index in range(count)] for count in range(WIDEST_KEY + 1)]


class Netlist:
    def __init__(self, library):
        self.library = library
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.port_nets = {}
        self.locations = {}
        self.units = 1000

    def read_verilog(self, path):
        cell = None
        with open(path) as handle:
            for line in handle:
                if cell is None:
                    port = PORT_LINE.match(line)
                    if port:
                        kind, high, low, name = port.groups()
                        bits = [name] if high is None else [
                            f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
                        (self.inputs if kind == "input" else self.outputs).update(bits)
                        continue
                    found = CELL_LINE.match(line)
                    if found:
                        cell = (net_name(found.group(2)), found.group(1), {})
                    elif line.strip().startswith("assign"):
                        raise SystemExit(f"functional_patch: unhandled assign in {path}: {line.strip()}")
                    continue
                if line.strip() == ");":
                    self.cells[cell[0]] = (cell[1], cell[2])
                    cell = None
                    continue
                pin = PIN_LINE.match(line)
                if not pin:
                    raise SystemExit(f"functional_patch: unparsed line in {path}: {line.strip()}")
                text = pin.group(2).strip()
                bits = [net_name(part) for part in text[1:-1].split(",")] if text.startswith("{") else [net_name(text)]
                if len(bits) == 1:
                    cell[2][pin.group(1)] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        cell[2][f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
        if not self.cells:
            raise SystemExit(f"functional_patch: no cell in {path}")
        self.connect()

    def read_def(self, path):
        section = None
        statement = ""
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and section is None:
                    self.units = int(words[3])
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                    section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section is None:
                    continue
                statement += " " + line.strip()
                if not line.rstrip().endswith(";"):
                    continue
                text, statement = statement.replace("\\", ""), ""
                words = text.split()
                if section == "COMPONENTS":
                    self.cells[words[1]] = (words[2], {})
                    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
                    if place:
                        self.locations[words[1]] = (int(place.group(1)), int(place.group(2)))
                elif section == "PINS":
                    direction = re.search(r"\+ DIRECTION (\w+)", text)
                    if direction and direction.group(1) == "INPUT":
                        self.inputs.add(words[1])
                    elif direction:
                        self.outputs.add(words[1])
                elif section == "NETS":
                    name = words[1]
                    head = text.split(" + ")[0]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        if instance != "PIN":
                            self.cells[instance][1][pin] = name
                        else:
                            self.port_nets[pin] = name
        if not self.cells:
            raise SystemExit(f"functional_patch: no component in {path}")
        self.connect()

    def master(self, name):
        return self.library.get(master_of(self.cells[name][0]))

    def output_pins(self, name):
        cell_type, pins = self.cells[name]
        master = self.library.get(master_of(cell_type))
        if master is None:
            return [pin for pin in pins if "_out" in pin]
        return [pin for pin in pins if pin in master["outputs"]]

    def connect(self):
        self.driver = {self.port_nets.get(name, name): ("port", name) for name in self.inputs}
        self.loads = collections.defaultdict(list)
        for name in self.cells:
            outputs = set(self.output_pins(name))
            for pin, net in self.cells[name][1].items():
                if pin in outputs:
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_combinational(self, name):
        cell_type = self.cells[name][0]
        master = self.library.get(master_of(cell_type))
        return master is not None and not SEQUENTIAL.match(cell_type) \
            and any(master["outputs"].values())

    def is_spare(self, name):
        return name.startswith(SPARE)

    def inputs_of(self, name):
        outputs = set(self.output_pins(name))
        return {pin: net for pin, net in self.cells[name][1].items() if pin not in outputs}

    def function(self, net):
        """Liberty function, cell and input pins of the gate that drives net."""
        source = self.driver.get(net)
        if source is None or source[0] != "cell" or not self.is_combinational(source[1]):
            return None
        return self.master(source[1])["outputs"][source[2]], source[1], self.inputs_of(source[1])

    def anchor(self, net):
        source = self.driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return source
        if self.is_combinational(source[1]):
            return None
        return ("cell", base_name(source[1]), source[2])

    def net_of_anchor(self, key):
        if not hasattr(self, "anchors"):
            self.anchors = {}
            for net in self.driver:
                found = self.anchor(net)
                if found is not None:
                    self.anchors[found] = net
        return self.anchors.get(key)

    def order(self):
        """Combinational cells, every cell after the drivers of its inputs."""
        if hasattr(self, "cell_order"):
            return self.cell_order
        order = []
        state = {}
        for start in self.cells:
            if not self.is_combinational(start) or start in state:
                continue
            stack = [start]
            while stack:
                name = stack[-1]
                if state.get(name) == 2:
                    stack.pop()
                    continue
                state[name] = 1
                pending = False
                for net in self.inputs_of(name).values():
                    source = self.driver.get(net)
                    if source and source[0] == "cell" and self.is_combinational(source[1]) \
                            and state.get(source[1]) is None:
                        stack.append(source[1])
                        pending = True
                if not pending:
                    state[name] = 2
                    order.append(name)
                    stack.pop()
        self.cell_order = order
        return order

    def simulate(self, seed):
        """Values of every net, from values keyed by the anchors' names."""
        values = {}

        def anchor_value(key):
            if key[0] == "port" and key[1] in HELD_LOW:
                return 0
            return random.Random(f"{seed} {key}").getrandbits(WIDTH)

        for net in self.driver:
            key = self.anchor(net)
            if key is not None:
                values[net] = anchor_value(key)
        for name in self.order():
            master = self.master(name)
            inputs = {pin: values.get(net, 0) for pin, net in self.inputs_of(name).items()}
            for pin, function in master["outputs"].items():
                net = self.cells[name][1].get(pin)
                if net is None or function is None:
                    continue
                if function.strip() in ("1", "0"):
                    values[net] = MASK if function.strip() == "1" else 0
                else:
                    code = master.setdefault("code", {}).setdefault(pin, compile_function(function))
                    values[net] = eval(code, {}, {"values": inputs}) & MASK
        return values

    def clock_gate_of(self, name):
        """Clock gate whose output reaches the clock pin of a register, past buffers."""
        net = self.cells[name][1].get("CLK")
        while net is not None:
            source = self.driver.get(net)
            if source is None or source[0] != "cell":
                return None
            cell_type = self.cells[source[1]][0]
            if CLOCK_GATE.match(cell_type):
                return source[1]
            inputs = list(self.inputs_of(source[1]).values())
            if not self.is_combinational(source[1]) or len(inputs) != 1:
                return None
            net = inputs[0]
        return None

    def gated_registers(self, gate):
        """Registers that a clock gate reaches, past buffers and inverters."""
        found = set()
        work = [self.cells[gate][1][pin] for pin in self.output_pins(gate)]
        while work:
            net = work.pop()
            for load, pin in self.loads.get(net, []):
                if self.is_combinational(load) and len(self.inputs_of(load)) == 1:
                    work.extend(self.cells[load][1][output] for output in self.output_pins(load))
                elif SEQUENTIAL.match(self.cells[load][0]) and not CLOCK_GATE.match(self.cells[load][0]):
                    found.add(base_name(load))
        return found


def registers_of(netlist):
    return {base_name(name): name for name, (cell_type, _) in netlist.cells.items()
            if SEQUENTIAL.match(cell_type) and not CLOCK_GATE.match(cell_type)
            and master_of(cell_type) in netlist.library}


def informative(value):
    ones = bin(value).count("1")
    return LOW_ENTROPY <= ones <= WIDTH - LOW_ENTROPY


def gate_key(function, tokens):
    """Function of a gate over the distinct nets on its pins, constants folded.

    tokens maps each input pin to a release net or a constant. The key holds
    the nets the function depends on, sorted, and its truth table over them,
    so that pin order, drive, threshold voltage and cell choice do not matter.
    """
    variables = sorted({token for token in tokens.values() if token not in (ZERO, ONE)})
    if len(variables) > WIDEST_KEY:
        return None
    code = compile_function(function) if function.strip() not in ("0", "1") else None

    def table(names):
        size = 1 << len(names)
        mask = (1 << size) - 1
        if code is None:
            return mask if function.strip() == "1" else 0
        columns = dict(zip(names, PROJECTIONS[len(names)]))
        values = {}
        for pin, token in tokens.items():
            values[pin] = mask if token == ONE else columns.get(token, 0)
        return eval(code, {}, {"values": values}) & mask

    result = table(variables)
    used = []
    for index, name in enumerate(variables):
        column = PROJECTIONS[len(variables)][index]
        if (result & column) >> (1 << index) != result & ~column & ((1 << (1 << len(variables))) - 1):
            used.append(name)
    if len(used) < len(variables):
        result = table(used)
    return tuple(used), result


def identity_of(key):
    if key is not None and len(key[0]) == 1 and key[1] == 0b10:
        return key[0][0]
    if key is not None and not key[0]:
        return ONE if key[1] == 1 else ZERO
    return None


class Release:
    """Release netlist or database, indexed for matching."""

    def __init__(self, netlist, values):
        self.netlist = netlist
        self.canonical = {}
        self.structure = {}
        self.constant_nets = {}
        for name in netlist.order():
            if netlist.is_spare(name):
                continue
            for pin in netlist.output_pins(name):
                net = netlist.cells[name][1].get(pin)
                function = netlist.master(name)["outputs"].get(pin)
                if net is None or function is None:
                    continue
                tokens = {input_pin: self.token(input_net) for input_pin, input_net in netlist.inputs_of(name).items()}
                key = gate_key(function, tokens)
                same = identity_of(key)
                if same is not None:
                    self.canonical[net] = same
                    if same in (ZERO, ONE):
                        self.constant_nets.setdefault(same, net)
                    continue
                if key is not None:
                    self.structure.setdefault(key, net)
        self.by_value = collections.defaultdict(list)
        for net, value in values.items():
            source = netlist.driver.get(net)
            if self.token(net) != net or source is None:
                continue
            if source[0] == "cell" and netlist.is_spare(source[1]):
                continue
            self.by_value[value].append(net)

    def token(self, net):
        return self.canonical.get(net, net)

    def net_of(self, token):
        if token in (ZERO, ONE):
            return self.constant_nets.get(token)
        return token


def supports_of(netlist, index):
    """Anchors in the fan-in of every net, as bit sets over a shared index."""
    supports = {}
    for net in netlist.driver:
        key = netlist.anchor(net)
        if key is not None:
            supports[net] = 1 << index.setdefault(key, len(index))
    for name in netlist.order():
        support = 0
        for net in netlist.inputs_of(name).values():
            support |= supports.get(net, 0)
        for pin in netlist.output_pins(name):
            supports[netlist.cells[name][1].get(pin)] = support
    return supports


class Undecided(Exception):
    pass


class Prover:
    """Proves a new net equal to a release net with z3, within bounds.

    Matched new nets stand for their release twins. The first proof cuts both
    cones at those nets; a cut can only hide an equality, so a difference
    found there is checked again on the whole cones down to the anchors.
    """

    def __init__(self, new, release, matches, gate_limit, seconds):
        self.new = new
        self.release = release
        self.matches = matches
        self.gate_limit = gate_limit
        self.seconds = seconds
        self.calls = 0

    def anchor_symbol(self, key, declared):
        name = "|anchor " + " ".join(str(part) for part in key) + "|"
        if name not in declared:
            held = key[0] == "port" and key[1] in HELD_LOW
            declared[name] = f"(define-fun {name} () Bool false)" if held else f"(declare-const {name} Bool)"
        return name

    def node(self, side, net, cut, declared):
        """Term of one net and the nets it refers to."""
        if side == "p":
            key = self.new.anchor(net)
            if key is not None:
                return self.anchor_symbol(key, declared), []
            if net in self.matches:
                return f"|o {self.matches[net]}|", [("o", self.matches[net])]
            found = self.new.function(net)
        else:
            if net in (ZERO, ONE):
                return ("true" if net == ONE else "false"), []
            token = self.release.token(net)
            if token != net:
                return f"|o {token}|", [("o", token)]
            key = self.release.netlist.anchor(net)
            if key is not None:
                return self.anchor_symbol(key, declared), []
            if net in cut:
                name = f"|cut {net}|"
                declared.setdefault(name, f"(declare-const {name} Bool)")
                return name, []
            found = self.release.netlist.function(net)
        if found is None:
            name = f"|open {side} {net}|"
            declared.setdefault(name, f"(declare-const {name} Bool)")
            return name, []
        function, _, inputs = found
        term = smt_of(function, lambda pin: f"|{side} {inputs[pin]}|")
        return term, [(side, input_net) for input_net in inputs.values()]

    def text(self, new_net, release_net, cut):
        declared = {}
        definitions = []
        terms = {}
        state = set()
        gates = 0
        stack = [("p", new_net, False), ("o", release_net, False)]
        while stack:
            side, net, done = stack.pop()
            if done:
                definitions.append(f"(define-fun |{side} {net}| () Bool {terms[(side, net)]})")
                continue
            if (side, net) in state:
                continue
            state.add((side, net))
            term, children = self.node(side, net, cut, declared)
            if children and not term.startswith("|o "):
                gates += 1
                if gates > self.gate_limit:
                    raise Undecided(f"cones over {self.gate_limit} gates")
            terms[(side, net)] = term
            stack.append((side, net, True))
            stack.extend((child[0], child[1], False) for child in children if child not in state)
        return "\n".join(["(set-logic QF_UF)", *declared.values(), *definitions,
                          f"(assert (not (= |p {new_net}| |o {release_net}|)))", "(check-sat)"]), \
            any(name.startswith("|cut ") for name in declared)

    def equal(self, new_net, release_net):
        """True when proved equal, False when proved different."""
        cut = set(self.matches.values())
        for attempt in ("cut", "whole"):
            text, used_cut = self.text(new_net, release_net, cut if attempt == "cut" else set())
            self.calls += 1
            try:
                result = subprocess.run(["z3", "-in", f"-T:{self.seconds}"], input=text, capture_output=True,
                                        text=True, timeout=self.seconds + 30)
            except FileNotFoundError:
                raise SystemExit("functional_patch: z3 not found")
            except subprocess.TimeoutExpired:
                raise Undecided(f"z3 gave no answer within {self.seconds} s")
            verdict = result.stdout.strip()
            if verdict == "unsat":
                return True
            if verdict in ("timeout", "unknown"):
                raise Undecided(f"z3 gave {verdict} within {self.seconds} s")
            if verdict != "sat":
                raise SystemExit(f"functional_patch: z3 gave '{verdict}' {result.stderr.strip()}")
            if not used_cut:
                return False
        return False


class Match:
    """Match of the changed registers' cones in the new netlist to a release."""

    def __init__(self, new, new_values, release, targets, gate_limit, seconds):
        self.new = new
        self.new_values = new_values
        self.release = release
        self.matches = {}
        self.how = {}
        self.reasons = {}
        self.prover = Prover(new, release, self.matches, gate_limit, seconds)
        self.anchor_index = {}
        self.new_supports = None
        self.release_supports = None
        self.cone = self.walk(target[0] for target in targets)
        for net in self.cone:
            self.match(net)
        self.needed, self.copied, self.boundary = self.copy_set(target[0] for target in targets)

    def walk(self, starts):
        """Nets in the fan-in of the starts down to anchors, inputs first."""
        order = []
        state = {}
        stack = list(starts)
        while stack:
            net = stack[-1]
            if state.get(net) == 2:
                stack.pop()
                continue
            state[net] = 1
            found = None if self.new.anchor(net) is not None else self.new.function(net)
            pending = False
            if found is not None:
                for input_net in found[2].values():
                    if input_net not in state:
                        stack.append(input_net)
                        pending = True
            if not pending:
                state[net] = 2
                order.append(net)
                stack.pop()
        return order

    def match(self, net):
        key = self.new.anchor(net)
        if key is not None:
            twin = self.release.netlist.net_of_anchor(key)
            if twin is None:
                self.reasons[net] = f"no equal net: {key[0]} {key[1]} is not in the release"
                return
            self.matches[net] = self.release.token(twin)
            self.how[net] = "anchor"
            return
        found = self.new.function(net)
        if found is None:
            self.reasons[net] = "no equal net: undriven, or driven by a cell without a function"
            return
        function, _, inputs = found

        # structure
        if all(input_net in self.matches for input_net in inputs.values()):
            key = gate_key(function, {pin: self.matches[input_net] for pin, input_net in inputs.items()})
            same = identity_of(key)
            if same is not None and self.release.net_of(same) is not None:
                self.matches[net] = same
                self.how[net] = "structure"
                return
            if key is not None and key in self.release.structure:
                self.matches[net] = self.release.structure[key]
                self.how[net] = "structure"
                return

        # proof
        value = self.new_values.get(net)
        candidates = list(self.release.by_value.get(value, []))
        if not informative(value):
            support = self.new_support(net)
            candidates = [candidate for candidate in candidates
                          if self.release_support(candidate) == support]
        if not candidates:
            self.reasons[net] = "no equal net: no release net with the same simulated values" + \
                ("" if informative(value) else " and support")
            return
        disproved = 0
        undecided = None
        for candidate in sorted(candidates)[:CANDIDATES]:
            try:
                if self.prover.equal(net, candidate):
                    self.matches[net] = candidate
                    self.how[net] = "proof"
                    return
                disproved += 1
            except Undecided as reason:
                undecided = str(reason)
        if undecided is not None:
            self.reasons[net] = f"proof undecided: {undecided}"
        else:
            self.reasons[net] = f"no equal net: {disproved} candidate{'s' if disproved > 1 else ''} with the same " \
                                "simulated values proved different"

    def new_support(self, net):
        if self.new_supports is None:
            self.new_supports = supports_of(self.new, self.anchor_index)
        return self.new_supports.get(net, 0)

    def release_support(self, net):
        if self.release_supports is None:
            self.release_supports = supports_of(self.release.netlist, self.anchor_index)
        return self.release_supports.get(net, 0)

    def copy_set(self, starts):
        """Unmatched nets that the changed inputs reach, their cells, and the matched nets they use."""
        needed = []
        copied = []
        boundary = set()
        seen = set()
        work = list(starts)
        while work:
            net = work.pop(0)
            if net in seen:
                continue
            seen.add(net)
            if net in self.matches:
                boundary.add(net)
                continue
            found = self.new.function(net)
            if found is None:
                raise SystemExit(f"functional_patch: net {net} of a changed cone has no counterpart and no gate "
                                 f"to copy ({self.reasons.get(net)})")
            needed.append(net)
            if found[1] not in copied:
                copied.append(found[1])
            work.extend(found[2].values())
        return needed, copied, boundary


def read_changed(path):
    changed = {}
    with open(path) as handle:
        for line in handle:
            found = re.search(r"Unproven \$equiv \S+ \\(\S+)\.d_gold(?: \[(\d+)\])?", line)
            if found:
                name = found.group(1) + (f"[{found.group(2)}]" if found.group(2) else "")
                changed[name] = ["D"]
    if not changed:
        raise SystemExit(f"functional_patch: no changed register in {path}")
    return changed


def targets_of(new, release, changed):
    """Inputs to patch: (new net, release instance, pin, label).

    A changed register behind a clock gate may have a changed enable too. Its
    gate's enable is patched only when the gate clocks changed registers alone,
    because a shared gate would need a gate of its own.
    """
    new_registers = registers_of(new)
    release_registers = registers_of(release)
    targets = []
    gates = {}
    for base in sorted(changed):
        if base not in new_registers or base not in release_registers:
            raise SystemExit(f"functional_patch: changed register {base} is not in both netlists")
        for pin in changed[base]:
            targets.append((new.cells[new_registers[base]][1][pin], release_registers[base], pin, base))
        new_gate = new.clock_gate_of(new_registers[base])
        release_gate = release.clock_gate_of(release_registers[base])
        if (new_gate is None) != (release_gate is None):
            raise SystemExit(f"functional_patch: {base} is clock gated in one netlist only")
        if new_gate is not None:
            gates.setdefault(release_gate, (new_gate, base))
    for release_gate, (new_gate, base) in sorted(gates.items()):
        targets.append((new.cells[new_gate][1]["ENA"], release_gate, "ENA", f"{base} clock gate"))
    return targets, gates


class Spares:
    """Free spare gates of the release database."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.free = []
        self.flops = 0
        self.total = 0
        for name, (cell_type, pins) in sorted(netlist.cells.items()):
            if not netlist.is_spare(name) or name not in netlist.locations:
                continue
            master = netlist.master(name)
            if master is None or re.match(r"^TIE", cell_type):
                continue
            if SEQUENTIAL.match(cell_type):
                self.flops += 1
                continue
            self.total += 1
            used = any(netlist.loads.get(pins[pin]) for pin in netlist.output_pins(name) if pin in pins)
            if not used and len(master["outputs"]) == 1:
                self.free.append(name)
        self.taken = set()
        self.signatures = {}

    def signature(self, cell_type):
        """Function over the pin names, so that a spare's pins take the copied cell's nets by name."""
        if cell_type not in self.signatures:
            master = self.netlist.library.get(master_of(cell_type))
            function = next(iter(master["outputs"].values())) if master and len(master["outputs"]) == 1 else None
            self.signatures[cell_type] = None if function is None else \
                gate_key(function, {pin: pin for pin in master["inputs"]})
        return self.signatures[cell_type]

    def nearest(self, cell_type, point, radius):
        """Closest free spare of the same function and at least the same drive."""
        wanted = self.signature(cell_type)
        same = [name for name in self.free if wanted is not None
                and self.signature(self.netlist.cells[name][0]) == wanted]
        if not same:
            return None, f"no spare of function {family_of(cell_type)}"
        strong = [name for name in same if drive_of(self.netlist.cells[name][0]) >= drive_of(cell_type)]
        if not strong:
            return None, f"no spare of function {family_of(cell_type)} with drive {drive_of(cell_type):g} or more"
        open_spares = [name for name in strong if name not in self.taken]
        if not open_spares:
            return None, f"every spare of function {family_of(cell_type)} is taken"
        best = min(open_spares, key=lambda name: (self.distance(name, point), name))
        distance = self.distance(best, point)
        if distance > radius:
            return None, f"no spare of function {family_of(cell_type)} within {radius:g} um " \
                         f"(nearest free at {distance:.1f} um)"
        self.taken.add(best)
        return best, f"{self.netlist.cells[best][0]} at {distance:.1f} um"

    def distance(self, name, point):
        x, y = self.netlist.locations[name]
        return (abs(x - point[0]) + abs(y - point[1])) / self.netlist.units


def place_on_spares(new, match, targets, database, spares, radius):
    """Each copied gate, loads first, onto the nearest free spare of its function."""
    outputs = {}
    for name in match.copied:
        for pin in new.output_pins(name):
            outputs[new.cells[name][1].get(pin)] = name
    loads = collections.defaultdict(list)
    for name in match.copied:
        for net in new.inputs_of(name).values():
            if net in outputs and net in match.needed:
                loads[outputs[net]].append(("cell", name))
    for net, instance, _, _ in targets:
        if net in outputs and net in match.needed:
            loads[outputs[net]].append(("release", instance))
    points = {}
    placement = {}
    pending = list(match.copied)
    while pending:
        left = []
        for name in pending:
            if any(kind == "cell" and load not in points for kind, load in loads[name]):
                left.append(name)
                continue
            spots = [points[load] if kind == "cell" else database.locations[load] for kind, load in loads[name]
                     if kind == "cell" or load in database.locations]
            if not spots:
                raise SystemExit(f"functional_patch: copied cell {name} has no placed load")
            point = (sum(spot[0] for spot in spots) / len(spots), sum(spot[1] for spot in spots) / len(spots))
            spare, note = spares.nearest(new.cells[name][0], point, radius)
            placement[name] = (spare, note)
            points[name] = database.locations[spare] if spare else point
        if len(left) == len(pending):
            raise SystemExit("functional_patch: loop among the copied cells")
        pending = left
    return placement


def dead_cells(netlist, registers, changed, gained):
    """Cells left without loads once the changed register pins are cut."""
    cut = {(registers[base], pin) for base, pins in changed.items() for pin in pins}
    dead = set()
    lost = set()
    work = [netlist.cells[name][1][pin] for name, pin in cut]
    while work:
        net = work.pop()
        lost.add(net)
        remaining = [load for load in netlist.loads[net] if load[0] not in dead and load not in cut]
        if remaining or net in gained or net in netlist.outputs:
            continue
        source = netlist.driver.get(net)
        if source and source[0] == "cell" and netlist.is_combinational(source[1]) and source[1] not in dead:
            dead.add(source[1])
            work.extend(netlist.inputs_of(source[1]).values())
    outputs = {netlist.cells[name][1][pin] for name in dead for pin in netlist.output_pins(name)}
    return dead, lost - outputs


def anchor_names(match, bits):
    names = {position: key for key, position in match.anchor_index.items()}
    found = []
    position = 0
    while bits:
        if bits & 1:
            found.append(names[position][1])
        bits >>= 1
        position += 1
    return found


def write_report(path, title, new, match, targets, placement, spares, radius):
    counts = collections.Counter(match.how.values())
    undecided = sum(1 for net in match.cone if match.reasons.get(net, "").startswith("proof undecided"))
    unmatched = [net for net in match.cone if net not in match.matches]
    on_spares = sum(1 for spare, _ in placement.values() if spare)
    outputs = {}
    for name in match.copied:
        for pin in new.output_pins(name):
            outputs[new.cells[name][1].get(pin)] = name

    # each net under the first input that reaches it
    sections = []
    listed = {}
    beyond_count = 0
    for net, instance, pin, label in targets:
        release_net = match.release.netlist.cells[instance][1].get(pin)
        release_support = match.release_support(release_net) if release_net else 0
        lines = []
        shared = collections.Counter()
        tally = collections.Counter()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in listed:
                shared[listed[current]] += 1
                continue
            listed[current] = label
            if current in match.matches:
                tally["matched"] += 1
                twin = match.release.net_of(match.matches[current])
                lines.append(f"  matched   {current} = {twin} ({match.how[current]})")
                continue
            name = outputs.get(current)
            if name is None:
                continue
            spare, note = placement.get(name, (None, "spares not searched"))
            tally["on spares" if spare else "new"] += 1
            cell = f"on {spare} {note}" if spare else f"new, {note}"
            beyond = anchor_names(match, match.new_support(current) & ~release_support)
            if beyond:
                beyond_count += 1
                inputs = f"{len(beyond)} inputs beyond the release cone ({', '.join(sorted(beyond)[:2])})"
            else:
                inputs = "no input beyond the release cone"
            lines.append(f"  unmatched {current}: {match.reasons[current]}; {inputs}; "
                         f"cell {new.cells[name][0]} {cell}")
            stack.extend(new.inputs_of(name).values())
        for other, count in sorted(shared.items()):
            lines.append(f"  shared    {count} nets listed under {other}")
        sections.append("")
        sections.append(f"input {label} ({instance}/{pin}) from net {net}: matched {tally['matched']}, "
                        f"copied on spares {tally['on spares']}, new cells {tally['new']}")
        sections.extend(lines)

    summary = [
        title,
        f"changed inputs {len(targets)}",
        f"cone nets {len(match.cone)}: anchors {counts['anchor']}, gates {len(match.cone) - counts['anchor']}",
        f"matched {len(match.matches)}: anchors {counts['anchor']}, structure {counts['structure']}, "
        f"proof {counts['proof']}",
        f"unmatched {len(unmatched)}: no equal net {len(unmatched) - undecided}, proof undecided {undecided}",
        f"unmatched behind matched nets, not copied {len(unmatched) - len(match.needed)}",
        f"unmatched and copied {len(match.needed)}: with inputs beyond the release cone {beyond_count}",
        f"cells copied {len(match.copied)}: on spares {on_spares}, new {len(match.copied) - on_spares}",
        f"proofs {match.prover.calls}",
    ]
    if spares is None:
        summary.append("spares: not searched, no release database given")
    else:
        summary.append(f"spares: {len(spares.free)} free gates of {spares.total}, {spares.flops} flops not used, "
                       f"search radius {radius:g} um")
    with open(path, "w") as handle:
        handle.write("\n".join(summary + sections) + "\n")


def main():
    parser = argparse.ArgumentParser(description="functional patch from a resynthesized netlist")
    parser.add_argument("liberty_dir")
    parser.add_argument("changed_registers")
    parser.add_argument("release_netlist")
    parser.add_argument("new_netlist")
    parser.add_argument("release_def", help="routed release DEF, or - for none")
    parser.add_argument("estimate")
    parser.add_argument("patch_tcl", help="patch for flow/functional_eco.tcl, or - for none")
    parser.add_argument("--report", help="match report, by default beside the estimate")
    parser.add_argument("--prefix", default="eco", help="prefix of added cells and nets")
    parser.add_argument("--spare-radius", type=float, default=20.0, help="largest distance to a spare, in um")
    parser.add_argument("--proof-gates", type=int, default=2000, help="largest cones of one proof, in gates")
    parser.add_argument("--proof-seconds", type=int, default=10, help="time limit of one proof")
    arguments = parser.parse_args()
    if (arguments.release_def == "-") != (arguments.patch_tcl == "-"):
        parser.error("the release DEF and the patch go together")
    report = arguments.report or os.path.join(os.path.dirname(arguments.estimate), "eco_match.txt")

    changed = read_changed(arguments.changed_registers)
    library = read_liberty(arguments.liberty_dir)
    release = Netlist(library)
    release.read_verilog(arguments.release_netlist)
    new = Netlist(library)
    new.read_verilog(arguments.new_netlist)
    new_values = new.simulate(1)

    # estimate from the two netlists
    targets, _ = targets_of(new, release, changed)
    reference = Release(release, release.simulate(1))
    match = Match(new, new_values, reference, targets, arguments.proof_gates, arguments.proof_seconds)
    gained = {reference.net_of(match.matches[net]) for net in match.boundary}
    dead, lost = dead_cells(release, registers_of(release), changed, gained)
    new_nets = set(match.needed)
    with open(arguments.estimate, "w") as handle:
        handle.write(f"registers changed {len(changed)}\n")
        handle.write(f"cells added {len(match.copied)}\n")
        for cell_type, count in sorted(collections.Counter(new.cells[name][0] for name in match.copied).items()):
            handle.write(f"  {cell_type} {count}\n")
        handle.write(f"cells removed {len(dead)}\n")
        handle.write(f"nets added {len(new_nets)}\n")
        handle.write(f"release nets that gain pins {len(gained)}\n")
        handle.write(f"release nets that lose pins {len(lost)}\n")
        handle.write(f"nets whose pins change {len(new_nets) + len(gained | lost)}\n")
        handle.write("registers\n")
        for base in sorted(changed):
            handle.write(f"  {base} {' '.join(sorted(changed[base]))}\n")
    if arguments.release_def == "-":
        write_report(report, f"match of {arguments.new_netlist} against the release netlist "
                     f"{arguments.release_netlist}", new, match, targets, {}, None, arguments.spare_radius)
        print(open(arguments.estimate).read(), end="")
        print("".join(open(report).readlines()[1:10]), end="")
        return

    # patch against the release database
    database = Netlist(library)
    database.read_def(arguments.release_def)
    targets, _ = targets_of(new, database, changed)
    reference = Release(database, database.simulate(1))
    match = Match(new, new_values, reference, targets, arguments.proof_gates, arguments.proof_seconds)

    spares = Spares(database)
    placement = place_on_spares(new, match, targets, database, spares, arguments.spare_radius)
    write_report(report, f"match of {arguments.new_netlist} against the release database {arguments.release_def}",
                 new, match, targets, placement, spares, arguments.spare_radius)

    # an enable that the new netlist keeps needs nothing, a changed one a gate of its own
    kept = []
    for target in targets:
        net, gate, pin, _ = target
        if pin == "ENA":
            if match.matches.get(net) == reference.token(database.cells[gate][1].get("ENA")):
                continue
            unchanged = database.gated_registers(gate) - set(changed)
            if unchanged:
                raise SystemExit(f"functional_patch: the enable of clock gate {gate} changes, and the gate also "
                                 f"clocks registers that do not ({', '.join(sorted(unchanged)[:3])})")
        kept.append(target)

    def clean(name):
        return re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")

    def instance(name):
        spare = placement[name][0]
        return spare if spare else f"{arguments.prefix}_{clean(name)}"

    def target(net):
        if net in match.matches:
            twin = reference.net_of(match.matches[net])
            if twin is None:
                raise SystemExit(f"functional_patch: the release database has no tie cell for net {net}")
            return ["net", twin]
        return ["new", f"{arguments.prefix}_net_{clean(net)}"]

    def tcl(words, last=None):
        items = ["{" + word + "}" for word in words]
        if last is not None:
            items.append(last)
        return "{" + " ".join(items) + "}"

    needed = set(match.needed)
    with open(arguments.patch_tcl, "w") as handle:
        handle.write("# generated by flow/functional_patch.py\n")
        handle.write("set patch_cells {\n")
        for name in match.copied:
            if not placement[name][0]:
                handle.write("  " + tcl([instance(name), new.cells[name][0]]) + "\n")
        handle.write("}\nset patch_spares {\n")
        for name in match.copied:
            if placement[name][0]:
                handle.write("  " + tcl([instance(name), new.cells[name][0]]) + "\n")
        handle.write("}\nset patch_pins {\n")
        for name in match.copied:
            outputs = set(new.output_pins(name))
            for pin, net in sorted(new.cells[name][1].items()):
                if pin in outputs and net not in needed:
                    continue
                handle.write("  " + tcl([instance(name), pin], tcl(target(net))) + "\n")
        handle.write("}\nset patch_registers {\n")
        for net, name, pin, _ in kept:
            handle.write("  " + tcl([name, pin], tcl(target(net))) + "\n")
        handle.write("}\n")
    print(open(arguments.estimate).read(), end="")
    print("".join(open(report).readlines()[1:10]), end="")


if __name__ == "__main__":
    main()
