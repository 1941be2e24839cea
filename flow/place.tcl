# ----------------------------------------------------------------------
# place.tcl: scan swap, placement and chain stitching
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl
source $flow_dir/vt_swap.tcl

load_stage [file join $results_dir 2_pdn.odb]
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# ----------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------

swap_scan_flops $block
global_connect

# ----------------------------------------------------------------------
# First placement and stitching
# ----------------------------------------------------------------------

global_placement -density $place_density

stitch_scan_chains $block [file join $results_dir 3_place.chains]
build_scan_enable_tree $block $scan_enable_buffer $scan_enable_fanout $scan_enable_trunk $scan_trunk_fanout
global_connect

# The tree is held while placement repairs functional timing, which would
# else rebuffer it for a port that is static in functional mode
set enable_tree [scan_enable_tree_nets $block]
foreach net $enable_tree {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------
# Timing-driven placement and repair
# ----------------------------------------------------------------------

global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
if {$slvt_place_percent > 0} {
  estimate_parasitics -placement
  swap_failing_to_slvt $block 0 $slvt_place_percent $slvt_rounds [file join $reports_dir 3_place_vt.rpt]
}
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net $enable_tree {
  $net setDoNotTouch 0
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
set report [file join $reports_dir 3_place_timing.rpt]
set title [open $report w]
puts $title "Placed timing at the slow corner ($slow_corner_label), ideal clocks"
close $title
tee -file $report -append {report_wns -digits 1}
tee -file $report -append {report_tns -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_checks -path_delay max -group_path_count 10 -format end}
tee -file $report -append {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
tee -file $report -append {report_design_area}

set usage [placed_utilization $block [[$block getDieAreaPolygon] getPoints]]
set report [open [file join $reports_dir 3_place_utilization.rpt] w]
puts $report [format "%-28s %10.1f um2" "notched core area" [dict get $usage core]]
puts $report [format "%-28s %10.1f um2" "placed cell area" [dict get $usage cells]]
puts $report [format "%-28s %10.1f um2" "macro area" [dict get $usage macros]]
puts $report [format "%-28s %10.1f um2" "spare cell area" [dict get $usage spares]]
puts $report [format "%-28s %10.2f %%" "utilization" [expr {100.0 * [dict get $usage ratio]}]]
puts $report [format "%-28s %10.2f %%" "utilization without spares" [expr {100.0 * [dict get $usage ratio_without_spares]}]]
close $report
puts [exec cat [file join $reports_dir 3_place_utilization.rpt]]

save_stage 3_place
