#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_breakdown.py  Power of a sign-off run by group and memory
# -----------------------------------------------------------------------------
"""Usage: power_breakdown.py SIGNOFF_OUT [LIMITS_TOML]

SIGNOFF_OUT is the output folder of a sign-off run with the power check
(report.json, power/instances.tsv, activity/activity.tcl)."""

import json
import re
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"POWER BREAKDOWN FAIL {message}")
    sys.exit(1)


if len(sys.argv) not in (2, 3):
    fail(__doc__)
out = Path(sys.argv[1])
limits_path = Path(sys.argv[2] if len(sys.argv) == 3 else "signoff/yaqui_bpe.limits.toml")

for path in (out / "report.json", out / "power" / "instances.tsv", out / "activity" / "activity.tcl", limits_path):
    if not path.is_file():
        fail(f"{path} missing")

figures = json.loads((out / "report.json").read_text()).get("figures", {})
needed = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
          "macro_power_mw", "leakage_power_mw", "workload_ns"]
missing = [name for name in needed if name not in figures]
if missing:
    fail(f"report.json has no {', '.join(missing)}")

constants = tomllib.loads(limits_path.read_text()).get("power", {}).get("macro_mw", {})
if not constants:
    fail(f"{limits_path} has no [power.macro_mw]")

# Activity: toggles per second and the share of time high, per pin
activity = {}
pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
for line in (out / "activity" / "activity.tcl").read_text().splitlines():
    if not line.startswith('set "::so::activity('):
        continue
    match = pattern.match(line)
    if not match:
        fail(f"activity line not read: {line[:80]}")
    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
if "clk" not in activity:
    fail("no activity on clk")
clock_hz = activity["clk"][0] / 2.0

# Memories and standard-cell leakage
memories = []
cell_leakage = 0.0
with open(out / "power" / "instances.tsv") as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"instances.tsv header not read: {header}")
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"instances.tsv line not read: {line[:80]}")
        name, cell = fields[0], fields[1]
        internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
        if cell.startswith("fakeram"):
            if cell not in constants:
                fail(f"no specification constant for {cell}")
            dotted = name.replace("/", ".")
            for pin in ("clk", "ce_in"):
                if f"{dotted}.{pin}" not in activity:
                    fail(f"no activity on {dotted}.{pin}")
            clock_edges = activity[f"{dotted}.clk"][0] / 2.0 / clock_hz
            access_share = activity[f"{dotted}.ce_in"][1]
            memories.append((name, cell, clock_edges, access_share, internal, switching, leakage, constants[cell]))
        else:
            cell_leakage += leakage
if len(memories) != 12:
    fail(f"{len(memories)} memories in instances.tsv, 12 expected")

kit_internal = sum(memory[4] + memory[5] for memory in memories)
kit_leakage = sum(memory[6] for memory in memories)
constant_total = sum(memory[7] for memory in memories)
macro_check = kit_internal + kit_leakage + constant_total
if abs(macro_check - figures["macro_power_mw"]) > 0.01:
    fail(f"memories add to {macro_check:.3f} mW, the report gives {figures['macro_power_mw']:.3f}")

# Report
print(f"Run: {out}, workload {figures['workload_ns']:.0f} ns, clock {clock_hz / 1e6:.2f} MHz")
print()
print(f"{'memory':<44} {'edges/cycle':>11} {'accesses':>9} {'clock+pins':>10} {'leakage':>8} {'constant':>8}")
for name, cell, clock_edges, access_share, internal, switching, leakage, constant in memories:
    print(f"{name:<44} {clock_edges:>11.4f} {access_share:>9.4f} {internal + switching:>10.3f} {leakage:>8.3f} {constant:>8.3f}")
print()
groups = [
    ("Memories, kit model: clock pin and other pins", kit_internal),
    ("Memories, kit model: leakage", kit_leakage),
    ("Memories, specification constant", constant_total),
    ("Clock tree", figures["clock_power_mw"]),
    ("Registers and latches", figures["sequential_power_mw"]),
    ("Combinational logic", figures["combinational_power_mw"]),
]
for label, value in groups:
    print(f"{label:<48} {value:>8.2f} mW")
total = sum(value for _, value in groups)
print(f"{'Total':<48} {total:>8.2f} mW (report: {figures['power_mw']:.2f})")
print(f"{'of which standard-cell leakage':<48} {cell_leakage:>8.2f} mW")
if abs(total - figures["power_mw"]) > 0.05:
    fail(f"groups add to {total:.2f} mW, the report gives {figures['power_mw']:.2f}")
print("POWER BREAKDOWN PASS")
