# ----------------------------------------------------------------------
# tnr_1g2.tcl: layout settings of the 1.2 GHz grade
# ----------------------------------------------------------------------

# Read after the shared settings and again after those of the late
# stages, so each line sets a value rather than adding to one

# ----------------------------------------------------------------------
# Threshold voltage
# ----------------------------------------------------------------------

# SLVT cells are read beside LVT but taken only by the swap steps, which
# keep the share under the cap
if {"*_ASAP7_75t_SL" ni $dont_use_cells} {
  lappend dont_use_cells *_ASAP7_75t_SL
}
set layout_vt_suffixes   {L SL}
set slvt_place_percent   10
set slvt_cap_percent     15

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Tile bank read addresses and gate enables lack time at 0.833 ns, while
# the paths out of the banks keep over 300 ps
set sram_later_steps_max 3

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# scan_in keeps 303 ps in functional mode, so each chain starts beside
# its pin
set scan_head_at_port    1

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

# The outline is that of tnr, so placed utilization follows from the
# cells: 57.0% with the port slices (specification section 12.1)
set target_utilization   0.57

# ----------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------

# rst_n keeps 303 ps into the clk registers, so its far branches go on
# the upper layers
set reset_far_span       50
