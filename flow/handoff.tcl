# ----------------------------------------------------------------------
# handoff.tcl: views of the final block for chip integration
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/closing_config.tcl
source $flow_dir/common.tcl

# One view set per session. With several corners loaded, a timing model
# of the fast corner would take the slow clock-to-output and hide hold
# misses at the chip level.
set view       $env(HANDOFF_VIEW)
set handoff    $env(HANDOFF_DIR)
set shift_sdc  $env(SHIFT_SDC)
file mkdir $handoff

switch $view {
  slow    { set libs $slow_libs; set sdc $sdc_file }
  fast    { set libs $fast_libs; set sdc $sdc_file }
  shift   { set libs $slow_libs; set sdc $shift_sdc }
  default { error "handoff: unknown view $view" }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db [file join $results_dir 6_final.odb]
source $rc_file
set_thread_count $thread_count

# ----------------------------------------------------------------------
# Constraints without the port drivers
# ----------------------------------------------------------------------

# The chip drives the ports with its own cells. A driving cell in the
# block's constraints would be counted into every arc of the model.
set source [open $sdc]
set lines [split [read $source] \n]
close $source
set kept [open [file join $handoff constraints_$view.sdc] w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $kept $line
  }
}
close $kept
set ::clock_tree_built 1
read_sdc [file join $handoff constraints_$view.sdc]
file delete [file join $handoff constraints_$view.sdc]

extract_parasitics -ext_model_file $rcx_rules

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

switch $view {
  slow {
    write_timing_model -library_name tnr_ss -cell_name $design_name [file join $handoff ${design_name}_ss.lib]
    write_spef [file join $handoff $design_name.spef]
    write_abstract_lef -bloat_occupied_layers [file join $handoff $design_name.lef]
    write_verilog [file join $handoff $design_name.v]
    write_sdc -map_hpins [file join $handoff ${design_name}_func.sdc]
  }
  fast {
    write_timing_model -library_name tnr_ff -cell_name $design_name [file join $handoff ${design_name}_ff.lib]
  }
  shift {
    write_sdc -map_hpins [file join $handoff ${design_name}_shift.sdc]
  }
}
puts "handoff: $view views in $handoff"
