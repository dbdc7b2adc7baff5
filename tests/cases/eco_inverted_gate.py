#!/usr/bin/env python3
"""usage: eco_inverted_gate.py RELEASE_NETLIST OUT_DIR

Writes OUT_DIR/inverted.v, the release netlist with one gate of the next-state
cone of u_csr.record_count[31] inverted, and OUT_DIR/changed_registers.txt,
which names that register as the only changed one. The gate is the widest one
whose inputs all come from REC_COUNT bits, so that the register input differs
from the release only when most of the count is ones, which random simulation
does not reach and only a proof tells apart.
"""

import re
import sys
from pathlib import Path

REGISTER = "u_csr.record_count[31]"
COUNTER = "u_csr.record_count["
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
CELL_LINE = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s+\($")
PIN_LINE = re.compile(r"^\s+\.(\w+)\((.*)\),?$")


def name_of(text):
    return text.strip().lstrip("\\").strip()


def main():
    netlist_path, out_dir = sys.argv[1], Path(sys.argv[2])
    lines = Path(netlist_path).read_text().splitlines()

    # cells, their pins and the line of each pin
    cells = {}
    driver = {}
    current = None
    for number, line in enumerate(lines):
        found = CELL_LINE.match(line)
        if found:
            current = name_of(found.group(2))
            cells[current] = {"type": found.group(1), "pins": {}, "lines": {}}
            continue
        pin = PIN_LINE.match(line)
        if pin and current:
            net = name_of(pin.group(2))
            cells[current]["pins"][pin.group(1)] = net
            cells[current]["lines"][pin.group(1)] = number
            if pin.group(1) in OUTPUT_PINS:
                driver[net] = current
        if line.strip() == ");":
            current = None

    def sequential(name):
        return re.match(r"^(DFF|SDF|ICG)", cells[name]["type"]) is not None

    registers = [name for name in cells if sequential(name) and name.split("$")[0] == REGISTER]
    if len(registers) != 1:
        raise SystemExit(f"eco_inverted_gate: no single register {REGISTER} in {netlist_path}")
    register = registers[0]

    # gates of the cone whose inputs all come from the counter
    candidates = []
    seen = set()
    work = [cells[register]["pins"]["D"]]
    while work:
        net = work.pop()
        gate = driver.get(net)
        if gate is None or gate in seen or sequential(gate):
            continue
        seen.add(gate)
        inputs = [input_net for pin, input_net in cells[gate]["pins"].items() if pin not in OUTPUT_PINS]
        sources = [driver.get(input_net) for input_net in inputs]
        if all(source and sequential(source) and source.startswith(COUNTER) for source in sources):
            candidates.append((-len(set(inputs)), gate))
        work.extend(inputs)
    if not candidates:
        raise SystemExit(f"eco_inverted_gate: no gate of the cone of {REGISTER} reads only the counter")
    gate = sorted(candidates)[0][1]
    pin = next(pin for pin in cells[gate]["pins"] if pin in OUTPUT_PINS)
    net = cells[gate]["pins"][pin]

    # the gate drives a new net, and an inverter drives its old net
    inner = "eco_case_uninverted"
    number = cells[gate]["lines"][pin]
    lines[number] = re.sub(r"\((.*)\)", f"({inner})", lines[number], count=1)
    end = max(index for index, line in enumerate(lines) if line.strip() == "endmodule")
    escaped = f"\\{net} " if re.search(r"[^\w]", net) else net
    lines[end:end] = [f"  INVx1_ASAP7_75t_R eco_case_inverter (", f"    .A({inner}),", f"    .Y({escaped})", "  );"]
    first = next(index for index, line in enumerate(lines) if CELL_LINE.match(line))
    lines.insert(first, f"  wire {inner};")

    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "inverted.v").write_text("\n".join(lines) + "\n")
    stem, bit = re.match(r"^(.*)\[(\d+)\]$", REGISTER).groups()
    (out_dir / "changed_registers.txt").write_text(
        f"  Unproven $equiv case: \\{stem}.d_gold [{bit}] \\{stem}.d_gate [{bit}]\n")
    print(f"register {register}")
    print(f"gate {gate} {cells[gate]['type']} with {-sorted(candidates)[0][0]} counter inputs")
    print(f"inverted net {net}")
    print(f"input net {cells[register]['pins']['D']}")


if __name__ == "__main__":
    main()
