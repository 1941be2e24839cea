# ----------------------------------------------------------------------
# pnr_options.tcl: laypnr options of the clock tree and extraction
# ----------------------------------------------------------------------

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# Inverters are kept out, so that every leaf below a clock net is upright.
set clock_tree_options [list -no_inverters -max_skew $::clock_max_skew -max_slew $::clock_max_slew]

# laypnr hands extracted wires to the timer with -for_timing, without a SPEF
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# laypnr's timing model writer puts the early arcs of an output in the
# groups with an sdf_cond, and says so in this comment of the library
set timing_model_early_note {*Early times stand in the groups with an sdf_cond*}

# laypnr gives single nets a range of routing layers, which its routers
# and repairs keep to
proc route_on_layers {nets layers} {
  if {[llength $nets]} {
    set_net_routing -layers $layers [lmap net $nets {$net getName}]
  }
}
