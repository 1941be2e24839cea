#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_table.py: power by group and by SRAM from a sign-off power run
# ----------------------------------------------------------------------
"""Print the power figures of a sign-off run folder as reStructuredText
tables: the groups of report.json, and each SRAM macro with its clock
edges, accesses and writes in the workload run and its Liberty power.

usage: power_table.py RUN_DIR [ASSUMED_MW_128 ASSUMED_MW_256]
"""

import json
import re
import sys

ASSUMED_MW = {"fakeram7_128x64": 1.5, "fakeram_256x64": 2.5}
GROUPS = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
          "combinational_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw")


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


run_dir = sys.argv[1] if len(sys.argv) > 1 else fail("no run folder given")

try:
    figures = json.load(open(f"{run_dir}/report.json"))["figures"]
except (OSError, KeyError, ValueError) as error:
    fail(f"no figures in {run_dir}/report.json ({error})")
missing = [name for name in GROUPS + ("workload_ns",) if name not in figures]
if missing:
    fail(f"report.json lacks {', '.join(missing)}")
workload_ns = figures["workload_ns"]

# Activity of each pin: toggles per second and the share of time high
activity = {}
pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
try:
    for line in open(f"{run_dir}/activity/activity.tcl"):
        # The file ends with the commands that apply the table
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line.strip())
        if not match:
            fail(f"unparsed activity line: {line.strip()}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
except OSError as error:
    fail(str(error))

# Liberty power of each macro instance
macros = []
try:
    rows = [line.rstrip("\n").split("\t") for line in open(f"{run_dir}/power/instances.tsv")]
except OSError as error:
    fail(str(error))
header = rows[0]
for row in rows[1:]:
    entry = dict(zip(header, row))
    if entry["cell"] in ASSUMED_MW:
        macros.append(entry)
if len(macros) != 12:
    fail(f"{len(macros)} SRAM macros in power/instances.tsv, not 12")

cycles = workload_ns  # one core clock cycle a nanosecond


def pin(instance, name):
    key = f"{instance}.{name}"
    if key not in activity:
        fail(f"no activity for {key}")
    return activity[key]


print(f"Workload {workload_ns:,.1f} ns, {cycles:,.0f} core clock cycles.")
print()
print("=========================== =========")
print("Group                       mW")
print("=========================== =========")
for name in GROUPS:
    print(f"{name:<27} {figures[name]:9.2f}")
print("=========================== =========")
print()

liberty_total = 0.0
print("=========================================== ======== ========= ========= ======== ========= ======== ========")
print("Macro                                       Clock    Clock     Accesses  Writes   Internal  Leakage  Assumed")
print("                                            duty     edges                        mW        mW       mW")
print("=========================================== ======== ========= ========= ======== ========= ======== ========")
for entry in sorted(macros, key=lambda entry: entry["instance"]):
    instance = entry["instance"]
    clock_rate, clock_high = pin(instance, "clk")
    enable_high = pin(instance, "ce_in")[1]
    write_high = pin(instance, "we_in")[1]
    edges = clock_rate / 2 * workload_ns * 1e-9
    accesses = enable_high * cycles
    writes = write_high * cycles
    internal = float(entry["internal_w"]) * 1e3
    leakage = float(entry["leakage_w"]) * 1e3
    liberty_total += float(entry["total_w"]) * 1e3
    name = instance.replace(".u_sram.u_macro", "")
    print(f"{name:<43} {clock_high:8.4f} {edges:9,.0f} {accesses:9,.0f} {writes:8,.0f} "
          f"{internal:9.3f} {leakage:8.3f} {ASSUMED_MW[entry['cell']]:8.1f}")
print("=========================================== ======== ========= ========= ======== ========= ======== ========")
assumed = sum(ASSUMED_MW[entry["cell"]] for entry in macros)
print()
print(f"Liberty power of the macros {liberty_total:.2f} mW, assumed {assumed:.1f} mW, "
      f"sum {liberty_total + assumed:.2f} mW against macro_power_mw {figures['macro_power_mw']:.2f} mW.")

# Logic power by unit (the first level of the instance name) and by kind
# of cell, largest first
kinds = {}
units = {}
for row in rows[1:]:
    entry = dict(zip(header, row))
    if entry["cell"] in ASSUMED_MW:
        continue
    total = float(entry["total_w"]) * 1e3
    leakage = float(entry["leakage_w"]) * 1e3
    cell = entry["cell"]
    if re.match(r"(SDF|DFF|DHL|DLL)", cell):
        kind = "flip-flops and latches"
    elif cell.startswith("ICG"):
        kind = "clock gates"
    elif re.match(r"(BUF|INV|HB)", cell):
        kind = "buffers, inverters, delay cells"
    elif re.match(r"(FILLER|TAP|DECAP)", cell):
        kind = "fill and taps"
    else:
        kind = "logic gates"
    instance = entry["instance"]
    unit = instance.split(".")[0] if "." in instance else "top level (tree, repair, ports)"
    for table, key in ((kinds, kind), (units, unit)):
        total_so_far, leakage_so_far, count = table.get(key, (0.0, 0.0, 0))
        table[key] = (total_so_far + total, leakage_so_far + leakage, count + 1)

for title, table in (("Kind of cell", kinds), ("Unit", units)):
    print()
    print("================================= ======= ======== =========")
    print(f"{title:<33} Cells   Total mW Leakage mW")
    print("================================= ======= ======== =========")
    for key, (total, leakage, count) in sorted(table.items(), key=lambda item: -item[1][0]):
        print(f"{key:<33} {count:7,d} {total:8.3f} {leakage:9.4f}")
    print("================================= ======= ======== =========")
