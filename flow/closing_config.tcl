# ----------------------------------------------------------------------
# closing_config.tcl: clock tree, routing and ECO settings
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

set fast_libs            $env(FAST_LIBS)
set rcx_rules            $env(RCX_RULES)
set corner_names         {slow fast}
set fast_corner_label    "FF 0.77 V 0 C"

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M4 and above, so its estimate takes M5 (19 ohm/um) instead.
set clock_wire_layer     M5
set clock_min_layer      M4
set clock_root_buffer    BUFx12f_ASAP7_75t_L
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew       30
set clock_max_slew       50
set port_skew_share      0.05
set port_skew_floor      30
set clock_tree_options   {}

# An SRAM clock copy is fed from up to this many levels nearer the root
# than where its macro pin is balanced with its leaf, while the setup
# slack into the SRAM and its gate's enable stays over the reserve
set sram_clock_levels_max     3
set sram_setup_reserve        60

# Where the inputs still miss, a macro's gate clock may come later by up
# to this many delay buffers; none for a design whose inputs have time
set sram_later_steps_max      0
set sram_later_target         10
set sram_later_buffer         BUFx2_ASAP7_75t_L
set sram_later_pad_room       100

# cfg_clk gets buffers at its root until its mean arrival is within half a
# buffer of clk's
set reference_clock           clk
set balanced_clock            cfg_clk
set clock_balance_buffer      BUFx4_ASAP7_75t_L
set clock_balance_step_guess  20
set clock_balance_limit       12

# ----------------------------------------------------------------------
# Reset distribution
# ----------------------------------------------------------------------

# Branches of the core reset at least this long go on the upper layers;
# none for a design whose reset has time
set reset_port           rst_n
set reset_far_span       0
set reset_far_layers     M5-M7

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

set setup_margin         10
set hold_margin          5
set hold_setup_reserve   40
set hold_buffer          BUFx2_ASAP7_75t_L

# The kit's delay cells are barred with the other fractional sizes, but
# hold repair may use them, so that a path needs one cell instead of four
set hold_cells           {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set port_buffer          BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Routing uses about a fifth of the tracks, but the SRAM pin columns are
# tight, and the platform's 0.25 leaves gcell edges over capacity there.
# M6 and M7 hold no pins, and the frame parameter wires from the fit
# region to the tile path cross the current-tile SRAM on M6 alone, so the
# two top layers keep less in reserve.
set signal_adjustment    0.15
set upper_layers         M6-M7
set upper_adjustment     0.10
set route_iterations     64
set route_setup_floor    -50
set filler_cells         {}
foreach vt $layout_vt_suffixes {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Pocket cut into the notch obstruction around each link pin, wider than
# the end-of-line keep-out of M6 (0.05 um) and narrower than a wire with
# its spacing on both sides
set notch_pin_pocket     0.08

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

# Endpoints under these slacks are repaired. A margin above zero can be
# given from make (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN) to run a round on a
# database that meets timing.
set eco_setup_margin     [expr {[info exists env(ECO_SETUP_MARGIN)] ? $env(ECO_SETUP_MARGIN) : 0}]
set eco_hold_margin      [expr {[info exists env(ECO_HOLD_MARGIN)] ? $env(ECO_HOLD_MARGIN) : 0}]
set eco_endpoint_limit   200

# The register file's endpoints keep 10 ps of hold slack at FF for a
# later metal-only change on its clock leaves, which can add no delay
# cell. The ECO stage repairs those under it, and the final stage fails
# under it.
set register_file_pattern  u_regs.*
set register_hold_reserve  10.0

# ----------------------------------------------------------------------
# Tool options
# ----------------------------------------------------------------------

# Options that only the layout tool of tools/ takes, such as a bound on
# the skew of the tree
if {[info exists env(PNR_TOOL_OPTIONS)] && $env(PNR_TOOL_OPTIONS) ne ""} {
  source $env(PNR_TOOL_OPTIONS)
}

# ----------------------------------------------------------------------
# Design settings
# ----------------------------------------------------------------------

# The settings of a build other than tnr are read again here, since some
# of them change the values above
if {[info exists env(FLOW_SETTINGS)] && $env(FLOW_SETTINGS) ne ""} {
  source $env(FLOW_SETTINGS)
}
