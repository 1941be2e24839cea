# ----------------------------------------------------------------------
# tnr_l2.tcl: layout settings of the two-lane build
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Sized from the netlist at the target utilization until RTL freeze
set frozen_rows          541
set frozen_sites         4078

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The second lane and the wider tap fetch take about 1,400 um2 more cell
# area, which the channel between the bank columns holds
set lane_channel         56.0
set tile_path_east       111.0
