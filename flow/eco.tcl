# ----------------------------------------------------------------------
# eco.tcl: timing ECO on the routed database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/closing_config.tcl
source $flow_dir/common.tcl
source $flow_dir/closing.tcl
source $flow_dir/scan.tcl

set started [clock seconds]
load_corners [file join $results_dir 5_route.odb] 1
set block [ord::get_db_block]
extract_for_timing $rcx_rules

# ----------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------

set setup_ends [failing_endpoints max $eco_setup_margin $eco_endpoint_limit]
set hold_ends  [failing_endpoints min $eco_hold_margin $eco_endpoint_limit]

# Register file endpoints under their reserve, apart from those above
set reserve_ends {}
foreach {pin slack} [failing_endpoints min $register_hold_reserve $eco_endpoint_limit] {
  if {[string match $register_file_pattern $pin] && ![dict exists $hold_ends $pin]} {
    lappend reserve_ends $pin $slack
  }
}

set report [open [file join $reports_dir 5_eco_endpoints.rpt] w]
puts $report [format "Endpoints under %.1f ps of setup slack or %.1f ps of hold slack, and register file endpoints under %.1f ps of hold slack, extracted wires" \
  $eco_setup_margin $eco_hold_margin $register_hold_reserve]
puts $report ""
foreach {label ends} [list setup $setup_ends hold $hold_ends reserve $reserve_ends] {
  foreach {pin slack} $ends {
    puts $report [format "%-6s %9.1f  %s" $label $slack $pin]
  }
}
close $report
puts [exec cat [file join $reports_dir 5_eco_endpoints.rpt]]

if {[llength $setup_ends] == 0 && [llength $hold_ends] == 0 && [llength $reserve_ends] == 0} {
  puts "eco: no endpoint to repair, the routed database is kept as it is"
  save_stage 5_eco
  stage_report 5_eco $started [dict create "endpoints repaired" 0]
  exit
}

# ----------------------------------------------------------------------
# Net snapshot
# ----------------------------------------------------------------------

# Each net with its pins, their cells' masters and places, so that the nets
# that the repair touched can be found and routed again
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

remove_fillers
set before [net_signatures $block]

set enable_tree [scan_enable_tree_nets $block]
foreach net $enable_tree {
  $net setDoNotTouch 1
}

global_route -start_incremental
if {[llength $setup_ends] > 0} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {[llength $hold_ends] > 0} {
  repair_hold_at_loads $eco_hold_margin
}

# Hold repair can leave a few endpoints in every round. Each one left gets a
# buffer in front of its pin.
set left [failing_endpoints min $eco_hold_margin $eco_endpoint_limit]
foreach {pin slack} [failing_endpoints min $register_hold_reserve $eco_endpoint_limit] {
  if {[string match $register_file_pattern $pin] && ![dict exists $left $pin]} {
    lappend left $pin $slack
  }
}
set index 0
foreach {pin slack} $left {
  insert_buffer -load_pins [get_pins $pin] -buffer_cell $hold_buffer \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  puts [format "eco: hold buffer before %s (%.1f ps)" $pin $slack]
  incr index
}

detailed_placement
check_placement -verbose
foreach net $enable_tree {
  $net setDoNotTouch 0
}

# ----------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------

set after [net_signatures $block]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: $touched nets are routed again"

set congestion_file [file join $reports_dir 5_eco_congestion.rpt]
file delete $congestion_file
global_route -end_incremental -congestion_report_file $congestion_file
set overflow [route_overflow $congestion_file]
if {$overflow > 0} {
  error "eco: the incremental global route left $overflow gcell edges over capacity"
}

set drc_file [file join $reports_dir 5_eco_drc.rpt]
detailed_route -output_drc $drc_file -droute_end_iter $route_iterations \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
set markers [route_markers $drc_file]
set violations [dict get $markers all]

filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

save_stage 5_eco

extract_for_timing $rcx_rules
stage_report 5_eco $started [dict create \
  "endpoints repaired" [expr {[llength $setup_ends] / 2 + [llength $hold_ends] / 2 + [llength $reserve_ends] / 2}] \
  "hold buffers by hand" $index \
  "nets routed again" $touched \
  "detailed route violations" $violations \
  "pin markers at the notch" [dict get $markers notch]]

if {$violations > 0} {
  error "eco: $violations violations left after detailed routing, see $drc_file"
}
