# ----------------------------------------------------------------------
# config.tcl: layout settings for tnr, by stage
# ----------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

set design_name    tnr
set results_dir    $env(RESULTS_DIR)
set reports_dir    $env(REPORTS_DIR)
set netlist_file   $env(NETLIST)
set sdc_file       $env(SDC_FILE)
set tech_lef       $env(TECH_LEF)
set cell_lefs      $env(CELL_LEFS)
set macro_lefs     $env(MACRO_LEFS)
set slow_libs      $env(SLOW_LIBS)
set tracks_file    $env(TRACKS_TCL)
set rc_file        $env(RC_TCL)
set thread_count   [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# ----------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------

set target_utilization   0.52
set utilization_margin   0.02
set aspect_ratio         1.5
set notch_width_share    0.40
set notch_height_share   0.45
set core_margin          1.08
set site_name            asap7sc7p5t
set row_height           0.27
set site_width           0.054

# The outline fixed at RTL freeze, in rows and sites of the core. Empty
# values size it from the netlist for the target utilization instead.
set frozen_rows          514
set frozen_sites         3875

# SLVT cells of the kit end in _SL, and at most a quarter of the cells may
# be SLVT
set slvt_pattern         *_ASAP7_75t_SL
set slvt_limit_percent   25
set signal_layers        {M1 M2 M3 M4 M5 M6 M7}
set min_signal_layer     M2
set max_signal_layer     M7

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set bank_master          fakeram7_128x64
set store_master         fakeram_256x64
set bank_patterns        {luma_bank chroma_bank cur_bank}
set store_patterns       {corr_ram}
set macro_clock_pin      clk
set macro_halo           2.0
set macro_grid_x         0.432
set macro_grid_y         2.16
set register_strip       16.0
set lane_channel         45.0
set bank_gap             2.0
set store_channel        10.0
set min_store_channel    8.0
set min_strip            14.0

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

set tap_master           TAPCELL_ASAP7_75t_L
set tap_distance         25

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# One group, in its order along the row. The flop is the registers' own
# scan flop, and the AOI and OAI are of the 2-2 kind, so that a
# recirculating mux can be built from a group.
set spare_prefix         spare_
set spare_vt             ASAP7_75t_L
set spare_cells {
  tie_lo  TIELOx1
  flop    SDFHx1
  inv0    INVx1
  nand0   NAND2x1
  nor0    NOR2x1
  aoi     AOI22x1
  xor     XOR2x1
  buf     BUFx2
  oai     OAI22x1
  nor1    NOR2x1
  nand1   NAND2x1
  inv1    INVx1
  tie_hi  TIEHIx1
}
set spare_tie_kinds      {tie_lo tie_hi}
set spare_tied_high      {nand0 nand1 aoi oai}

# Core grid for reach, and a denser column in the register strip for
# the capacity that a register change needs there
set spare_pitch          14.0
set spare_strip_pitch    11.0
set spare_search         7.0
set spare_reach          30.0
set spare_word_flops     4
set spare_word_gates     12

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set south_layers         {M3 M5}
set west_layers          {M4 M6}
set notch_south_layers   {M3 M5}
set notch_west_layers    {M4 M6}
set scan_pin_layer       M6
set pin_depth            0.4
set tile_path_east       100.0
set link_corner_reach    10.0
set clock_pin_window     0.05

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set power_net            VDD
set ground_net           VSS
set rail_width           0.018
set m5_width             0.12
set m5_spacing           0.072
set m5_pitch             2.7
set m5_offset            0.3
set m5_macro_pitch       2.7
set m5_macro_offset      1.0
set m6_width             0.544
set m6_pitch             6.72
set m6_offset            0.5
set m7_width             0.544
set m7_pairs_per_bump    7
set m67_cut_pitch        0.078
set max_strap_share      0.25
set bump_pitch           50.0
set bump_stagger         25.0
set bump_edge_clearance  8.0
set bump_search_step     1.0
set bump_sample_step     12.0
set bump_pad             16.0
set bump_point_step      4.0
set min_bump_sites       8

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chain_count     16
set max_chain_length     700
set scan_clocks          {clk cfg_clk}
set scan_enable_port     scan_en
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_enable_buffer   BUFx4_ASAP7_75t_L
set scan_enable_trunk    BUFx12f_ASAP7_75t_L
set scan_enable_fanout   32
set scan_trunk_fanout    8
set scan_inverter        INVx1
set scan_strip_height    4.0
set chain_search_depth   32
set scan_head_at_port    0

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density        0.62
set dont_use_cells       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
set slow_corner_label    "SS 0.63 V 100 C"

# Paths that still miss after placement and after the tree move to SLVT,
# up to a share of the cells. A design that closes in LVT has no share.
set layout_vt_suffixes   {L}
set slvt_cap_percent     0
set slvt_place_percent   0
set slvt_speedup         0.18
set slvt_rounds          8

# ----------------------------------------------------------------------
# Density and congestion reports
# ----------------------------------------------------------------------

set density_bin          10.0
set crowded_density      0.80
set route_adjustment     0.25
set ir_activity          0.2
set supply_voltage       0.63
set picture_width        640
set picture_grid         4

# ----------------------------------------------------------------------
# Design settings
# ----------------------------------------------------------------------

# A build other than tnr changes some of the values above in a file of
# its own
if {[info exists env(FLOW_SETTINGS)] && $env(FLOW_SETTINGS) ne ""} {
  source $env(FLOW_SETTINGS)
}
