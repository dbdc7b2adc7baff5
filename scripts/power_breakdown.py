#!/usr/bin/env python3
"""Standard-cell power by class from sign-off's power/instances.tsv."""
import collections
import csv
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: power_breakdown.py INSTANCES_TSV CLASSES_TSV")

with open(sys.argv[2]) as handle:
    rows = list(csv.DictReader(handle, delimiter="\t"))
classes = {row["instance"].replace("\\", ""): (row["class"], row["unit"]) for row in rows}
if not classes:
    sys.exit("FAIL power_breakdown: no classes read")

power = collections.defaultdict(float)
leakage = collections.defaultdict(float)
count = collections.Counter()
unit_power = collections.defaultdict(float)
unit_count = collections.Counter()
enable_power = collections.defaultdict(float)
enable_count = collections.Counter()
missing = 0
with open(sys.argv[1]) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        name = row["instance"].replace("\\", "")
        entry = classes.get(name) or classes.get(row["instance"])
        if entry is None:
            missing += 1
            continue
        kind, unit = entry
        total = float(row["total_w"]) * 1e3
        power[kind] += total
        leakage[kind] += float(row["leakage_w"]) * 1e3
        count[kind] += 1
        if kind.startswith("register"):
            unit_power[unit] += total
            unit_count[unit] += 1
            match = re.search(r"\$_([A-Z]+)_", name)
            enable = match.group(1) if match else "other"
            enable_power[(kind, enable)] += total
            enable_count[(kind, enable)] += 1
if missing:
    sys.exit(f"FAIL power_breakdown: {missing} instances of the power report have no class")

standard = sum(value for kind, value in power.items() if kind != "macro")
print(f"{'class':26s} {'cells':>7s} {'mW':>9s} {'leakage mW':>11s}")
for kind in sorted(power, key=lambda k: -power[k]):
    print(f"{kind:26s} {count[kind]:7d} {power[kind]:9.3f} {leakage[kind]:11.4f}")
print(f"{'standard cells':26s} {'':7s} {standard:9.3f}")
registers = count["register_gated"] + count["register_free"]
if registers:
    print(f"registers behind a gate: {count['register_gated']} of {registers} "
          f"({100.0 * count['register_gated'] / registers:.1f}%)")
print("registers by unit:")
for unit in sorted(unit_power, key=lambda u: -unit_power[u]):
    print(f"  {unit:26s} {unit_count[unit]:7d} {unit_power[unit]:9.3f}")
print("registers by class and synthesis form:")
for key in sorted(enable_power, key=lambda k: -enable_power[k]):
    print(f"  {key[0]:16s} {key[1]:10s} {enable_count[key]:7d} {enable_power[key]:9.3f}")
