# ----------------------------------------------------------------------
# bad_stitch.tcl: power grid databases that the stitcher must refuse
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow config.tcl]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl

load_stage [file join $results_dir 2_pdn.odb]
set block [ord::get_db_block]
swap_scan_flops $block

switch $env(BAD_CASE) {

  tied_clock {
    # A working register with its clock on a tie cell of its own
    set expected "flops are clocked from ''"
    set flop [lindex [lsort [lmap inst [$block getInsts] {
      expr {[is_scan_flop [[$inst getMaster] getName]] && [spare_group_of [$inst getName]] eq ""
            ? [$inst getName] : [continue]}
    }]] 0]
    set flop [$block findInst $flop]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] bad_clock_tie]
    set net [odb::dbNet_create $block bad_clock_tie_net]
    [$tie findITerm L] connect $net
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $net
  }

  foreign_tie {
    # A spare flop clocked from the next group's tie
    set expected "has an input off its group's ties"
    set flop [$block findInst "[spare_group_prefix 0]flop"]
    set own  [$block findNet "[spare_group_prefix 0]lo"]
    set next [$block findNet "[spare_group_prefix 1]lo"]
    foreach object [list $flop $own $next] {
      $object setDoNotTouch 0
    }
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $next
  }

  default {
    error "unknown case $env(BAD_CASE)"
  }
}

global_placement -density $place_density
if {![catch {stitch_scan_chains $block [file join $env(BAD_DIR) $env(BAD_CASE).chains]} message]} {
  puts "FAIL $env(BAD_CASE): the stitcher took the bad database"
  exit 1
}
if {[string first $expected $message] < 0} {
  puts "FAIL $env(BAD_CASE): the stitcher stopped on something else: $message"
  exit 1
}
puts "ok   $env(BAD_CASE): $message"
exit 0
