# ----------------------------------------------------------------------
# finish.tcl: final database, DEF and sign-off timing preview
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/closing_config.tcl
source $flow_dir/common.tcl
source $flow_dir/closing.tcl

set started [clock seconds]
load_corners [file join $results_dir 5_eco.odb] 1
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------

check_placement -verbose
save_stage 6_final

# ----------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------

extract_for_timing $rcx_rules

set report [file join $reports_dir 6_final_timing.rpt]
set title [open $report w]
puts $title "Final timing, extracted wires, slow ($slow_corner_label) and fast ($fast_corner_label) corners"
close $title
foreach corner $corner_names {
  tee -file $report -append [list report_checks -path_delay max -scenes $corner -group_path_count 5 -format end -digits 1]
  tee -file $report -append [list report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1]
}
tee -file $report -append {report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1}
tee -file $report -append {report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1}
tee -file $report -append {report_clock_latency}
tee -file $report -append {report_clock_skew}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set over [port_skew_report [file join $reports_dir 6_final_ports.rpt]]

# Register file endpoints must keep their hold reserve for a later change.
# Those within 20 ps of it are searched, which holds the worst.
set under_reserve {}
set register_worst ""
foreach {pin slack} [failing_endpoints min [expr {$register_hold_reserve + 20.0}] 100000] {
  if {![string match $register_file_pattern $pin]} {
    continue
  }
  if {$register_worst eq "" || $slack < $register_worst} {
    set register_worst $slack
  }
  if {$slack < $register_hold_reserve} {
    lappend under_reserve $pin
  }
}

stage_report 6_final $started [dict create "clocks over port allowance" $over \
  "register file worst hold" [expr {$register_worst eq "" ? "over [expr {$register_hold_reserve + 20.0}] ps" : [format "%.1f ps" $register_worst]}] \
  "under the hold reserve" [llength $under_reserve]]
if {[llength $under_reserve] > 0} {
  error "finish: [llength $under_reserve] register file endpoints under the hold reserve of $register_hold_reserve ps: [lrange $under_reserve 0 4]"
}
