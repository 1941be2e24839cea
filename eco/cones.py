# ----------------------------------------------------------------------
# cones.py: registers whose next state differs between two netlists
# ----------------------------------------------------------------------

import argparse
import sys
import threading

from netlist import Netlist, Simulator, next_states, read_functions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0 or PORT=1")
    parser.add_argument("base")
    parser.add_argument("changed")
    args = parser.parse_args()

    functions, directions = read_functions(args.lib)
    states = {}
    for label, path in (("base", args.base), ("changed", args.changed)):
        sim = Simulator(Netlist(path), functions, directions)
        for hold in args.hold:
            port, level = hold.split("=")
            sim.values[port] = sim.mask if level == "1" else 0
        states[label] = next_states(sim)

    base, changed = states["base"], states["changed"]
    for key in sorted(set(base) | set(changed)):
        if key not in base:
            print(f"added    {key}")
        elif key not in changed:
            print(f"removed  {key}")
        elif base[key] != changed[key]:
            print(f"changed  {key}")
    print(f"registers: {len(base)} in the base, {len(changed)} in the changed netlist")


if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    thread = threading.Thread(target=main)
    thread.start()
    thread.join()
