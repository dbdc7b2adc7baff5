#!/usr/bin/env python3
"""Functional patch of the routed block from the resynthesized netlist.

usage: functional_patch.py LIBERTY_DIR RELEASE_NETLIST PATCHED_NETLIST RELEASE_DEF ESTIMATE PATCH_TCL

Nets of two netlists are taken as equal when they carry the same values in a
bit-parallel simulation from the same random values on every register, macro
output and input port. Registers whose inputs differ are the changed
registers, and their fan-in cones in the patched netlist, down to nets that the
other side already carries, are the cells to add. The estimate compares the
patched netlist with the release netlist. The patch compares it with the routed
database, so that every input of an added cell has a driver that the database
holds. Equivalence of the result is proved by sign-off against the patched
netlist.
"""

import collections
import glob
import gzip
import random
import subprocess
import re
import sys

WIDTH = 2048
MASK = (1 << WIDTH) - 1
LOW_ENTROPY = 64
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
CELL_LINE = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s+\($")
PIN_LINE = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
PORT_LINE = re.compile(r"^\s+(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$")
HELD_LOW = {"scan_en", "scan_mode"}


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
    return cells


def compile_function(text):
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Z]\w*)\b", r"values['\1']", expression)
    return compile(expression.strip(), text, "eval")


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


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def base_name(instance):
    return instance.split("$")[0]


class Netlist:
    def __init__(self, library):
        self.library = library
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.port_nets = {}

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
        self.connect()

    def read_def(self, path):
        section = None
        statement = ""
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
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
        self.connect()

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

    def inputs_of(self, name):
        outputs = set(self.output_pins(name))
        return {pin: net for pin, net in self.cells[name][1].items() if pin not in outputs}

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
        if key not in self.anchors:
            raise SystemExit(f"functional_patch: no net for {key}")
        return self.anchors[key]

    def simulate(self, seed):
        """Values of every net, from values keyed by the anchors' names."""
        values = {}

        def anchor_value(key):
            if key[0] == "port" and key[1] in HELD_LOW:
                return 0
            return random.Random(f"{seed} {key}").getrandbits(WIDTH)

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
        for net in self.driver:
            key = self.anchor(net)
            if key is not None:
                values[net] = anchor_value(key)
        for name in order:
            master = self.library[master_of(self.cells[name][0])]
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


def registers_of(netlist):
    return {base_name(name): name for name, (cell_type, _) in netlist.cells.items()
            if SEQUENTIAL.match(cell_type) and master_of(cell_type) in netlist.library}


def informative(value):
    ones = bin(value).count("1")
    return LOW_ENTROPY <= ones <= WIDTH - LOW_ENTROPY


class Prover:
    """Proves two nets equal over shared anchors with z3."""

    CONE_LIMIT = 4000

    def __init__(self, patched, other):
        self.sides = {"p": patched, "o": other}
        self.calls = 0

    def cone(self, side, net, lines, declared, seen):
        netlist = self.sides[side]
        stack = [net]
        while stack:
            current = stack.pop()
            if (side, current) in seen:
                continue
            seen.add((side, current))
            if len(seen) > self.CONE_LIMIT:
                return False
            symbol = f"|{side} {current}|"
            key = netlist.anchor(current)
            if key is not None or current not in netlist.driver:
                name = "|anchor " + " ".join(str(part) for part in (key or ("open", side, current))) + "|"
                if name not in declared:
                    declared.add(name)
                    held = key is not None and key[0] == "port" and key[1] in HELD_LOW
                    lines.append(f"(define-fun {name} () Bool false)" if held
                                 else f"(declare-const {name} Bool)")
                lines.append(f"(define-fun {symbol} () Bool {name})")
                continue
            name, pin = netlist.driver[current][1], netlist.driver[current][2]
            inputs = netlist.inputs_of(name)
            function = netlist.library[master_of(netlist.cells[name][0])]["outputs"][pin]
            lines.append((symbol, function, side, inputs))
            stack.extend(inputs.values())
        return True

    def equal(self, patched_net, other_net):
        lines = []
        declared = set()
        seen = set()
        if not self.cone("p", patched_net, lines, declared, seen) or \
                not self.cone("o", other_net, lines, declared, seen):
            return False
        text = ["(set-logic QF_UF)"]
        text += [line for line in lines if isinstance(line, str) and line.startswith("(declare")]
        text += [line for line in lines if isinstance(line, str) and not line.startswith("(declare")]
        definitions = [line for line in lines if not isinstance(line, str)]
        defined = {line.split()[1] for line in text if line.startswith("(define-fun |")}
        # definitions in dependency order
        pending = definitions
        while pending:
            left = []
            for symbol, function, side, inputs in pending:
                needed = [f"|{side} {net}|" for net in inputs.values()]
                if all(name in defined for name in needed):
                    term = smt_of(function, lambda pin: f"|{side} {inputs[pin]}|")
                    text.append(f"(define-fun {symbol} () Bool {term})")
                    defined.add(symbol)
                else:
                    left.append((symbol, function, side, inputs))
            if len(left) == len(pending):
                return False
            pending = left
        text.append(f"(assert (not (= |p {patched_net}| |o {other_net}|)))")
        text.append("(check-sat)")
        self.calls += 1
        result = subprocess.run(["z3", "-in", "-T:60"], input="\n".join(text), capture_output=True, text=True)
        verdict = result.stdout.strip()
        if verdict not in ("sat", "unsat"):
            raise SystemExit(f"functional_patch: z3 gave '{verdict}' {result.stderr.strip()}")
        return verdict == "unsat"


def compare(patched, other, patched_values, other_values, changed):
    """Cells of the changed registers' cones that the other netlist lacks.

    A patched net whose simulated values some net of the other side carries is
    taken from that side once z3 proves the two equal. The simulation only
    proposes candidates, because a net that differs on rare inputs (a decoded
    address, say) agrees on random ones.
    """
    candidates = collections.defaultdict(list)
    for net, value in other_values.items():
        source = other.driver.get(net)
        if source is None or not informative(value):
            continue
        buffered = source[0] == "cell" and bool(re.match(r"^(BUF|HB)", other.cells[source[1]][0]))
        candidates[value].append((buffered, net))
    prover = Prover(patched, other)
    registers = registers_of(patched)
    cone = []
    in_cone = set()
    boundary = {}
    seen = set()
    work = [patched.cells[registers[base]][1][pin] for base, pins in changed.items() for pin in pins]
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        key = patched.anchor(net)
        if key is not None:
            boundary[net] = other.net_of_anchor(key)
            continue
        found = None
        for _, other_net in sorted(candidates.get(patched_values.get(net), []))[:3]:
            if prover.equal(net, other_net):
                found = other_net
                break
        if found is not None:
            boundary[net] = found
            continue
        source = patched.driver.get(net)
        if source is None or source[0] != "cell" or not patched.is_combinational(source[1]):
            raise SystemExit(f"functional_patch: net {net} of a changed cone has no counterpart")
        if source[1] not in in_cone:
            in_cone.add(source[1])
            cone.append(source[1])
            work.extend(patched.inputs_of(source[1]).values())
    return cone, boundary, prover.calls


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


def main():
    liberty_dir, status_path, release_path, patched_path, def_path, estimate_path, patch_path = sys.argv[1:8]

    # registers whose next state changed, from the equivalence of the two RTL versions
    changed = {}
    with open(status_path) as handle:
        for line in handle:
            found = re.search(r"Unproven \$equiv \S+ \\(\S+)\.d_gold(?: \[(\d+)\])?", line)
            if found:
                name = found.group(1) + (f"[{found.group(2)}]" if found.group(2) else "")
                changed[name] = ["D"]
    if not changed:
        raise SystemExit(f"functional_patch: no changed register in {status_path}")
    library = read_liberty(liberty_dir)
    release = Netlist(library)
    release.read_verilog(release_path)
    patched = Netlist(library)
    patched.read_verilog(patched_path)
    routed = Netlist(library)
    routed.read_def(def_path)
    patched_values = patched.simulate(1)

    # estimate from the two netlists
    for name in changed:
        if name not in registers_of(patched) or name not in registers_of(release):
            raise SystemExit(f"functional_patch: changed register {name} is not in both netlists")
    cone, boundary, calls = compare(patched, release, patched_values, release.simulate(1), changed)
    gained = set(boundary.values())
    dead, lost = dead_cells(release, registers_of(release), changed, gained)
    new_nets = {patched.cells[name][1][pin] for name in cone for pin in patched.output_pins(name)}
    with open(estimate_path, "w") as handle:
        handle.write(f"registers changed {len(changed)}\n")
        handle.write(f"cells added {len(cone)}\n")
        for cell_type, count in sorted(collections.Counter(patched.cells[name][0] for name in cone).items()):
            handle.write(f"  {cell_type} {count}\n")
        handle.write(f"cells removed {len(dead)}\n")
        handle.write(f"nets added {len(new_nets)}\n")
        handle.write(f"release nets that gain pins {len(gained)}\n")
        handle.write(f"release nets that lose pins {len(lost)}\n")
        handle.write(f"nets whose pins change {len(new_nets) + len(gained | lost)}\n")
        handle.write("registers\n")
        for base in sorted(changed):
            handle.write(f"  {base} {' '.join(sorted(changed[base]))}\n")

    # patch against the routed database
    cone, boundary, calls = compare(patched, routed, patched_values, routed.simulate(1), changed)
    routed_registers = registers_of(routed)
    new_nets = {patched.cells[name][1][pin] for name in cone for pin in patched.output_pins(name)}

    def target(net):
        if net in new_nets:
            return ["net", "counter_clear_net" + net.strip("_")]
        return ["net", boundary[net]]

    def tcl(words, last=None):
        items = ["{" + word + "}" for word in words]
        if last is not None:
            items.append(last)
        return "{" + " ".join(items) + "}"

    with open(patch_path, "w") as handle:
        handle.write("# generated by flow/functional_patch.py\n")
        handle.write("set patch_cells {\n")
        for name in cone:
            handle.write("  " + tcl(["counter_clear" + name.strip("_"), patched.cells[name][0]]) + "\n")
        handle.write("}\nset patch_pins {\n")
        for name in cone:
            outputs = set(patched.output_pins(name))
            for pin, net in sorted(patched.cells[name][1].items()):
                words = ["net", "counter_clear_net" + net.strip("_")] if pin in outputs else target(net)
                handle.write("  " + tcl(["counter_clear" + name.strip("_"), pin], tcl(words)) + "\n")
        handle.write("}\nset patch_registers {\n")
        for base in sorted(changed):
            for pin in sorted(changed[base]):
                net = patched.cells[registers_of(patched)[base]][1][pin]
                handle.write("  " + tcl([routed_registers[base], pin], tcl(target(net))) + "\n")
        handle.write("}\n")
    print(open(estimate_path).read(), end="")
    print(f"patch: {sum(len(pins) for pins in changed.values())} register pins, {len(cone)} cells, {calls} proofs")


if __name__ == "__main__":
    main()
