# ----------------------------------------------------------------------
# tnr.toml: sign-off configuration of the tnr block
# ----------------------------------------------------------------------

include = "signoff/tnr.limits.toml"
design  = "design.json"

# cfg_clk is divided from clk outside the block, with coinciding edges
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/synth/tnr.v"
def   = "build/pnr/6_final.def"
gds   = "build/pnr/6_final.gds"

# Seven-layer technology written by make tech, with the kit's cells
[platform]
lef = ["build/tech/tech_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tnr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tnr_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops after the floorplan and are chained after global placement, and the test enables of the clock gates that synthesis infers move from a tie to scan_en"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

# The AXI4 outputs that the design holds constant go here, one entry with
# what = "constant_output", the port names and the reason.

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# The supply feed points are the M7 landing shapes at the bump sites of
# the power grid, as sources.VDD and sources.VSS lists of [layer, x, y].
