# ----------------------------------------------------------------------
# map_spares.py: spare cell mapping of the release 1.3 change
# ----------------------------------------------------------------------

# Writes eco/DESIGN_map.tcl from the 1.2 final netlist and DEF, and checks
# the mapped netlist against the synthesized patched RTL by cone signatures.

import argparse
import math
import re
import sys
import threading

from netlist import Netlist, Simulator, is_register, next_states, pin_direction, read_functions, register_key

# ----------------------------------------------------------------------
# The change in gates
# ----------------------------------------------------------------------

# Existing signals, each found in the 1.2 netlist by its signature
#   name: (kind, registers); kinds: q (true value), qn (complement)
SIGNALS = {
    "aw0_n":        "qn:u_regs.aw_index[0]",
    "aw1_n":        "qn:u_regs.aw_index[1]",
    "aw2_n":        "qn:u_regs.aw_index[2]",
    "aw3_n":        "qn:u_regs.aw_index[3]",
    "aw4_n":        "qn:u_regs.aw_index[4]",
    "aw5_n":        "qn:u_regs.aw_index[5]",
    "write_do_n":   "write_do_n",
    "strb0_n":      "qn:u_regs.w_strb[0]",
    "wdata0_n":     "qn:u_regs.w_data[0]",
    "reset_n":      "q:u_regs.reset_n",
    "reset_n_n":    "qn:u_regs.reset_n",
    "ar0_n":        "qn:u_regs.ar_index[0]",
    "ar1_n":        "qn:u_regs.ar_index[1]",
    "ar2_n":        "qn:u_regs.ar_index[2]",
    "ar3_n":        "qn:u_regs.ar_index[3]",
    "ar4_n":        "qn:u_regs.ar_index[4]",
    "ar5_n":        "qn:u_regs.ar_index[5]",
    "ar5":          "q:u_regs.ar_index[5]",
}

# New gates: name, function, inputs (signals, gates or "mask_n", the MASK
# flop's output), in the order of the function's pins
GATES = [
    # write decode and the MASK flop's next state
    ("aw_low01_n",      "NAND2", ["aw0_n", "aw1_n"]),
    ("aw_low23_n",      "NAND2", ["aw2_n", "aw3_n"]),
    ("aw_low4_zero",    "NOR2",  ["aw_low01_n", "aw_low23_n"]),
    ("aw_low_nonzero",  "NAND2", ["aw_low4_zero", "aw4_n"]),
    ("aw_low_zero",     "INV",   ["aw_low_nonzero"]),
    ("write_unmapped",  "NOR2",  ["aw5_n", "aw_low_zero"]),
    ("aw_mask_hit",     "NOR2",  ["aw_low_nonzero", "aw5_n"]),
    ("write_strb0",     "NOR2",  ["write_do_n", "strb0_n"]),
    ("mask_write_n",    "NAND2", ["aw_mask_hit", "write_strb0"]),
    ("mask_write",      "INV",   ["mask_write_n"]),
    ("mask_hold",       "AOI22", ["mask_write", "wdata0_n", "mask_write_n", "mask_n"]),
    ("mask_hold_n",     "INV",   ["mask_hold"]),
    ("mask_next",       "NOR2",  ["mask_hold_n", "reset_n_n"]),
    # read decode, read error and read data bit 0
    ("ar_low01_n",      "NAND2", ["ar0_n", "ar1_n"]),
    ("ar_low23_n",      "NAND2", ["ar2_n", "ar3_n"]),
    ("ar_low4_zero",    "NOR2",  ["ar_low01_n", "ar_low23_n"]),
    ("ar_low_nonzero",  "NAND2", ["ar_low4_zero", "ar4_n"]),
    ("ar_low_zero",     "INV",   ["ar_low_nonzero"]),
    ("read_unmapped",   "NOR2",  ["ar5_n", "ar_low_zero"]),
    ("ar_mask_hit",     "NOR2",  ["ar5_n", "ar_low_nonzero"]),
    ("mask_live",       "NOR2",  ["mask_n", "reset_n_n"]),
    ("rdata0_hit_n",    "NAND2", ["ar_mask_hit", "mask_live"]),
    ("rdata0_old_n",    "INV",   ["old:u_regs.s_axil_rdata[0]"]),
    ("rdata0_next",     "NAND2", ["rdata0_old_n", "rdata0_hit_n"]),
    # read data bit 8, REVISION bit 0 at HW_CONFIG (0x4C, index 0x13)
    ("ar_low01_one",    "NOR2",  ["ar0_n", "ar1_n"]),
    ("ar_low23_zero",   "INV",   ["ar_low23_n"]),
    ("ar_high_one",     "NOR2",  ["ar4_n", "ar5"]),
    ("ar_hw_low_n",     "NAND2", ["ar_low01_one", "ar_low23_zero"]),
    ("ar_hw_high_n",    "NAND2", ["ar_high_one", "reset_n"]),
    ("ar_hw_hit",       "NOR2",  ["ar_hw_low_n", "ar_hw_high_n"]),
    ("rdata8_next_n",   "NOR2",  ["old:u_regs.s_axil_rdata[8]", "ar_hw_hit"]),
    ("rdata8_next",     "INV",   ["rdata8_next_n"]),
    # irq held low by MASK
    ("irq_held_n",      "NAND2", ["old:u_ctrl.irq", "mask_n"]),
    ("irq_next",        "INV",   ["irq_held_n"]),
]

# Where the new nets go: (gate, register, pin). A pin "D" takes the place of
# the register's D net; a pin "via SIGNAL" is the input of the register's
# next-state gate that carries SIGNAL.
TARGETS = [
    ("mask_next",      "MASK",                   "D"),
    ("write_unmapped", "u_regs.write_error",     "via aw5"),
    ("read_unmapped",  "u_regs.read_error",      "via ar5"),
    ("rdata0_next",    "u_regs.s_axil_rdata[0]", "D"),
    ("rdata8_next",    "u_regs.s_axil_rdata[8]", "D"),
    ("irq_next",       "u_ctrl.irq",             "D"),
]

# Spare kinds that serve each function, with the pins that stay on a tie
SUBSTITUTES = {
    "NAND2": [("nand", ["A", "B"], {}), ("oai", ["A1", "B1"], {"A2": "lo", "B2": "lo"})],
    "NOR2":  [("nor", ["A", "B"], {}), ("oai", ["A1", "A2"], {"B1": "hi", "B2": "hi"}),
              ("aoi", ["A1", "B1"], {"A2": "hi", "B2": "hi"})],
    "INV":   [("inv", ["A"], {}), ("xor", ["A"], {"B": "hi"})],
    "AOI22": [("aoi", ["A1", "A2", "B1", "B2"], {})],
}
SUBSTITUTE_COST_UM = 3.0

# ----------------------------------------------------------------------
# Layout data
# ----------------------------------------------------------------------

def read_def_places(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.find("\nCOMPONENTS"):text.find("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"- (\S+) (\S+)\s+(?:\+ SOURCE \w+\s+)?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section):
        name = match.group(1).replace("\\", "")
        places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def read_chains(path):
    chains = []
    for line in open(path):
        if line.startswith("chain"):
            fields = line.split()
            chains.append((int(fields[1]), fields[2], []))
        elif line.strip():
            chains[-1][2].append(line.strip().replace("\\", ""))
    return chains

# ----------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------

class Mapper:
    def __init__(self, args):
        functions, directions = read_functions(args.lib)
        self.functions = functions
        self.directions = directions
        self.netlist = Netlist(args.netlist)
        self.sim = Simulator(self.netlist, functions, directions, width=4096)
        self.sim.values["scan_en"] = 0
        self.places = read_def_places(args.deff)
        self.chains = read_chains(args.chains)
        self.registers = {}
        for name, (master, pins) in self.netlist.cells.items():
            if is_register(master) and not name.startswith("spare_"):
                self.registers[register_key(name)] = name

    def place(self, instance):
        return self.places[instance][1:]

    def signal_word(self, spec):
        sim = self.sim
        mask = sim.mask

        def q(register):
            return sim.source_word(f"reg:{register}:Q")

        if spec == "write_do_n":
            return ~(q("u_regs.aw_full") & q("u_regs.w_full")) & mask
        if spec.startswith("zero4:"):
            base = spec.split(":")[1]
            word = mask
            for bit in range(4):
                word &= ~q(f"u_regs.{base}[{bit}]")
            return word & mask
        kind, register = spec.split(":")
        return q(register) if kind == "q" else ~q(register) & mask

    def net_location(self, net, anchor):
        """The place of the net's pin nearest the anchor."""
        cells = [load[0] for load in self.sim.loads.get(net, [])]
        driver = self.sim.drivers.get(net)
        if driver:
            cells.append(driver[0])
        points = [self.place(cell) for cell in cells if cell in self.places]
        return min(points, key=lambda point: distance(point, anchor))

    def find_signals(self):
        wanted = {self.signal_word(spec): name for name, spec in SIGNALS.items()}
        found = {name: [] for name in SIGNALS}
        for net, driver in self.sim.drivers.items():
            if driver[0] == "PORT" or net.startswith(("spare_", "clknet", "scan_enable")):
                continue
            master = self.netlist.cells[driver[0]][0]
            if master.startswith(("TIE", "ICG")):
                continue
            word = self.sim.value(net)
            if word in wanted:
                found[wanted[word]].append(net)
        missing = [name for name, nets in found.items() if not nets]
        if missing:
            sys.exit(f"map_spares: no net of the 1.2 netlist carries {', '.join(missing)}")
        return found

    def register_pin_net(self, register, pin):
        master, pins = self.netlist.cells[self.registers[register]]
        return pins[pin]

    def via_pin(self, register, signal_word):
        """The input pin in the register's own next-state cone that carries
        the signal or its complement, and which of the two."""
        name = self.registers[register]
        complement = ~signal_word & self.sim.mask
        hits = []
        frontier = [self.netlist.cells[name][1]["D"]]
        for depth in range(3):
            following = []
            for net in frontier:
                driver = self.sim.drivers.get(net)
                if driver is None or driver[0] == "PORT" or len(self.sim.loads.get(net, [])) != 1:
                    continue
                master, pins = self.netlist.cells[driver[0]]
                if is_register(master):
                    continue
                for pin, input_net in pins.items():
                    if pin_direction(self.directions, master, pin) == "output":
                        continue
                    word = self.sim.value(input_net)
                    if word in (signal_word, complement):
                        hits.append((driver[0], pin, input_net, word == complement))
                    following.append(input_net)
            if hits:
                break
            frontier = following
        if len(hits) != 1:
            sys.exit(f"map_spares: {len(hits)} inputs in the cone of {register} carry the signal")
        return hits[0]

    def spare_cells(self):
        cells = {}
        for name, (master, pins) in self.netlist.cells.items():
            match = re.match(r"spare_g(\d+)_(\D+)(\d?)$", name)
            if match:
                cells[name] = (match.group(1), match.group(2), self.place(name))
        return cells

    def complete_groups(self, spares):
        groups = {}
        for name, (group, kind, place) in spares.items():
            groups.setdefault(group, []).append(name)
        return groups


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True, help="1.2 final netlist")
    parser.add_argument("--def", dest="deff", required=True, help="1.2 final DEF")
    parser.add_argument("--chains", required=True, help="1.2 chain list")
    parser.add_argument("--patched", required=True, help="synthesized patched RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    mapper = Mapper(args)
    found = mapper.find_signals()
    spares = mapper.spare_cells()
    free = dict(spares)

    # MASK flop: the spare flop nearest the write address register
    interface = ["u_regs.aw_index[5]", "u_regs.ar_index[5]", "u_regs.write_error", "u_regs.read_error"]
    points = [mapper.place(mapper.registers[name]) for name in interface]
    anchor = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    flops = sorted((distance(place, anchor), name) for name, (group, kind, place) in free.items() if kind == "flop")
    mask_flop = flops[0][1]
    mask_group = spares[mask_flop][0]
    mask_place = spares[mask_flop][2]
    del free[mask_flop]

    # Its clock leaf and chain link: two neighbours on one ungated cfg_clk
    # leaf, the nearest pair to the flop
    best = None
    for index, domain, members in mapper.chains:
        if not domain.startswith("cfg_clk"):
            continue
        for before, after in zip(members, members[1:]):
            pins_before = mapper.netlist.cells[before][1]
            pins_after = mapper.netlist.cells[after][1]
            leaf = pins_before["CLK"]
            if leaf != pins_after["CLK"] or not re.match(r"clknet_leaf_\d+_cfg_clk$", leaf):
                continue
            cost = distance(mapper.place(before), mask_place) + distance(mapper.place(after), mask_place)
            if best is None or cost < best[0]:
                best = (cost, index, before, after, leaf)
    if best is None:
        sys.exit("map_spares: no two chained flops share an ungated cfg_clk leaf")
    cost, chain_index, chain_before, chain_after, leaf = best
    link_net = mapper.netlist.cells[chain_after][1]["SI"]
    enable_net = mapper.netlist.cells[chain_after][1]["SE"]

    # Gate inputs resolved to nets, placed greedily nearest their pins
    outputs = {"mask_n": ("eco_mask_n", mask_place)}
    rows = []
    connections = []
    for gate, function, inputs in GATES:
        nets = []
        points = []
        for signal in inputs:
            if signal in outputs:
                net, point = outputs[signal]
            elif signal.startswith("old:"):
                net = mapper.register_pin_net(signal[4:], "D")
                point = mapper.place(mapper.registers[signal[4:]])
            else:
                candidates = found[signal]
                net = None
                point = None
                for candidate in candidates:
                    location = mapper.net_location(candidate, anchor)
                    if point is None or distance(location, anchor) < distance(point, anchor):
                        net, point = candidate, location
            nets.append(net)
            points.append(point)
        for target_gate, register, pin in TARGETS:
            if target_gate == gate and register != "MASK":
                points.append(mapper.place(mapper.registers[register]))
            elif target_gate == gate:
                points.append(mask_place)
        # A gate that drives a register sits by it, others amid their inputs
        targets = [p for p in points[len(inputs):]]
        chosen = targets if targets else points
        centre = (sum(p[0] for p in chosen) / len(chosen), sum(p[1] for p in chosen) / len(chosen))
        choice = None
        for kind, pins, ties in SUBSTITUTES[function]:
            penalty = 0.0 if kind == SUBSTITUTES[function][0][0] else SUBSTITUTE_COST_UM
            for name, (group, spare_kind, place) in free.items():
                if spare_kind != kind:
                    continue
                cost = distance(place, centre) + penalty
                if choice is None or cost < choice[0]:
                    choice = (cost, name, pins, ties)
        if choice is None:
            sys.exit(f"map_spares: no spare cell left for {gate}")
        cost, spare, pins, ties = choice
        del free[spare]
        group, kind, place = spares[spare]
        out_net = f"eco_{gate}"
        outputs[gate] = (out_net, place)
        rows.append((gate, function, spare, group, max(distance(place, p) for p in points)))
        for pin, net in zip(pins, nets):
            connections.append((spare, pin, net))
        for pin, level in ties.items():
            connections.append((spare, pin, f"spare_g{group}_{level}"))
        connections.append((spare, "Y", out_net))

    def add_inverter(gate, net):
        """A spare inverter of the gate's output, beside the gate."""
        place = outputs[gate][1]
        choice = min(((distance(p, place), name) for name, (group, kind, p) in free.items() if kind == "inv"))
        spare = choice[1]
        del free[spare]
        out_net = f"eco_{gate}_n"
        rows.append((f"{gate}_n", "INV", spare, spares[spare][0], choice[0]))
        connections.extend([(spare, "A", net), (spare, "Y", out_net)])
        return out_net

    # Cuts: the register pins that the new nets take over
    cuts = []
    for gate, register, pin in TARGETS:
        net = outputs[gate][0]
        if register == "MASK":
            connections.append((mask_flop, "D", net))
            continue
        name = mapper.registers[register]
        if pin == "D":
            cuts.append((name, "D", mapper.register_pin_net(register, "D"), net))
        else:
            signal = pin.split()[1]
            word = mapper.signal_word("q:u_regs.aw_index[5]" if signal == "aw5" else "q:u_regs.ar_index[5]")
            cell, cell_pin, old, inverted = mapper.via_pin(register, word)
            if inverted:
                net = add_inverter(gate, net)
            cuts.append((cell, cell_pin, old, net))

    # The MASK flop's clock, scan and output
    connections.append((mask_flop, "CLK", leaf))
    connections.append((mask_flop, "SE", enable_net))
    connections.append((mask_flop, "SI", link_net))
    connections.append((mask_flop, "QN", "eco_mask_n"))
    cuts.append((chain_after, "SI", link_net, "eco_mask_n"))

    check_function(mapper, args, connections, cuts)
    write_map(args, mapper, rows, connections, cuts, mask_flop, mask_group, leaf, chain_index,
              chain_before, chain_after, free, spares)

# ----------------------------------------------------------------------
# Check by signatures against the patched RTL's netlist
# ----------------------------------------------------------------------

def check_function(mapper, args, connections, cuts):
    netlist = mapper.netlist
    for cell, pin, old, new in cuts:
        netlist.cells[cell][1][pin] = new
    for cell, pin, net in connections:
        netlist.cells[cell][1][pin] = net
    for name in list(netlist.cells):
        if name.startswith("spare_") and name.endswith("_flop") and netlist.cells[name][1].get("QN") == "eco_mask_n":
            netlist.cells["u_regs.cfg_irq_mask"] = netlist.cells.pop(name)
    edited = Simulator(netlist, mapper.functions, mapper.directions, width=4096, seed=7)
    edited.values["scan_en"] = 0
    patched = Simulator(Netlist(args.patched), mapper.functions, mapper.directions, width=4096, seed=7)
    patched.values["scan_en"] = 0
    mine = next_states(edited)
    theirs = next_states(patched)
    differ = sorted(key for key in theirs if key in mine and mine[key] != theirs[key])
    missing = sorted(key for key in theirs if key not in mine)
    if differ or missing:
        sys.exit(f"map_spares: mapped netlist differs from the patched RTL at {differ[:8]}, lacks {missing[:8]}")
    print(f"map_spares: {len(theirs)} registers of the patched netlist match the mapped 1.2 netlist")

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

def write_map(args, mapper, rows, connections, cuts, mask_flop, mask_group, leaf, chain_index,
              chain_before, chain_after, free, spares):
    used_groups = sorted({spares[name][0] for name in spares if name not in free})
    with open(args.out, "w") as out:
        out.write("# " + "-" * 70 + "\n")
        out.write(f"# {args.out.split('/')[-1]}: spare cells of the 1.3 change in {args.design}\n")
        out.write("# " + "-" * 70 + "\n\n")
        out.write("# Generated by eco/map_spares.py from the 1.2 final netlist, DEF and\n")
        out.write("# chain list; regenerate with make eco-map.\n\n")
        out.write("# function         cell   spare                 group  distance_um\n")
        for gate, function, spare, group, reach in rows:
            out.write(f"#   {gate:<16} {function:<6} {spare:<21} {group:>5}  {reach:6.1f}\n")
        out.write(f"#   {'mask register':<16} {'SDFHx1':<6} {mask_flop:<21} {mask_group:>5}\n\n")
        out.write(f"set eco_mask_flop   {mask_flop}\n")
        out.write(f"set eco_clock_leaf  {leaf}\n")
        out.write(f"set eco_chain       {{{chain_index} {chain_before} {chain_after}}}\n")
        out.write(f"set eco_used_groups {{{' '.join(used_groups)}}}\n\n")
        out.write("# Spare pins: cell pin net\n")
        out.write("set eco_connections {\n")
        for cell, pin, net in connections:
            out.write(f"  {{{cell} {pin} {net}}}\n")
        out.write("}\n\n")
        out.write("# Pins that leave their net for a new one: cell pin old_net new_net\n")
        out.write("set eco_cuts {\n")
        for cell, pin, old, new in cuts:
            out.write(f"  {{{{{cell}}} {pin} {{{old}}} {new}}}\n")
        out.write("}\n")
    print(f"map_spares: {len(rows)} gates and one flop in groups {', '.join(used_groups)}; wrote {args.out}")


if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = []

    def run():
        try:
            main()
            outcome.append(0)
        except SystemExit as stop:
            print(stop, file=sys.stderr)
            outcome.append(1)

    thread = threading.Thread(target=run)
    thread.start()
    thread.join()
    sys.exit(outcome[0] if outcome else 1)
