# ----------------------------------------------------------------------
# vt_mix.tcl: threshold voltage mix by unit
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/common.tcl

set stage $env(VT_STAGE)
read_libraries
read_db [file join $results_dir $stage.odb]
set block [ord::get_db_block]

# Cells as the floorplan check counts them, by the top-level instance
# that holds them; clock tree, repair and hold cells that the flow added
# at the top count under their own prefix
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set unit top
  if {![regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    regexp {^([A-Za-z]+)} $name -> unit
  }
  set flavour [expr {[string match $slvt_pattern [$master getName]] ? "slvt" : "other"}]
  dict update counts $unit entry {
    dict incr entry $flavour
  }
}

set report [open [file join $reports_dir ${stage}_vt.rpt] w]
puts $report "Threshold voltage mix by unit, $stage"
puts $report ""
puts $report [format "%-20s %8s %8s %8s" unit cells SLVT share]
set all 0
set all_slvt 0
foreach unit [lsort [dict keys $counts]] {
  set slvt [expr {[dict exists $counts $unit slvt] ? [dict get $counts $unit slvt] : 0}]
  set other [expr {[dict exists $counts $unit other] ? [dict get $counts $unit other] : 0}]
  set cells [expr {$slvt + $other}]
  incr all $cells
  incr all_slvt $slvt
  puts $report [format "%-20s %8d %8d %7.1f%%" $unit $cells $slvt [expr {100.0 * $slvt / $cells}]]
}
puts $report [format "%-20s %8d %8d %7.1f%%" total $all $all_slvt [expr {100.0 * $all_slvt / max(1, $all)}]]
close $report
puts [exec cat [file join $reports_dir ${stage}_vt.rpt]]
