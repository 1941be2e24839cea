# ----------------------------------------------------------------------
# trial_table.py: slack of the new paths before and after the change
# ----------------------------------------------------------------------

import re
import sys


def read_rows(path):
    rows = {}
    for line in open(path):
        match = re.match(r"(.+?)\s+(-|-?\d+\.\d)\s+(-|-?\d+\.\d)$", line.rstrip())
        if match and not line.startswith("path"):
            rows[match.group(1)] = (match.group(2), match.group(3))
    return rows


def main():
    folder, out = sys.argv[1], sys.argv[2]
    lines = ["Slack in ps of the paths that the change adds or lengthens, extracted wires",
             "setup at the slow corner, hold at the fast corner, on the 1.2 final layout and the ECO layout", "",
             f"{'path':<44} {'mode':<6} {'1.2 setup':>9} {'1.2 hold':>9} {'ECO setup':>9} {'ECO hold':>9}"]
    for mode in ("func", "shift"):
        before = read_rows(f"{folder}/7_eco_timing_start_{mode}.rpt")
        after = read_rows(f"{folder}/7_eco_timing_eco_{mode}.rpt")
        if not after:
            sys.exit(f"trial_table: no paths in the {mode} report of the ECO layout")
        for name, (setup, hold) in after.items():
            old_setup, old_hold = before.get(name, ("-", "-"))
            lines.append(f"{name:<44} {mode:<6} {old_setup:>9} {old_hold:>9} {setup:>9} {hold:>9}")
    for line in open(f"{folder}/7_eco_timing_eco_func.rpt"):
        if line.startswith(("register file", "worst")):
            lines.append(line.rstrip())
    open(out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
