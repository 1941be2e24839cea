# ----------------------------------------------------------------------
# route.tcl: global route, antennas, detailed route and fill
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/closing_config.tcl
source $flow_dir/common.tcl
source $flow_dir/closing.tcl
source $flow_dir/scan.tcl

set started [clock seconds]
load_corners [file join $results_dir 4_cts.odb] 1
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Notch obstruction clear of the link pins
# ----------------------------------------------------------------------

# The router takes the notch as an obstruction on every layer, and a link
# pin that ends on the notch's edge then touches it, which it reports as a
# short and an end-of-line spacing fault. The obstruction on a pin's layer
# is cut back around each such pin by a pocket, too small for a wire. This
# is done here and not in the floorplan, because the placer reads the
# obstruction's shape too, and a cut there moved every cell of the layout.
proc notch_pockets {block layer obstruction_box margin} {
  set pockets {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {[$box xMax] < [$obstruction_box xMin] || [$box yMax] < [$obstruction_box yMin]} {
          continue
        }
        lappend pockets [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }
  return $pockets
}

# Spans of [low, high] that the pockets leave free, along one axis
proc free_spans {low high cuts} {
  set spans {}
  set start $low
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut from to
    if {$from > $start} {
      lappend spans [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $high} {
    lappend spans [list $start $high]
  }
  return $spans
}

set pocket_margin [dbu $notch_pin_pocket]
set pocketed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  set pockets [notch_pockets $block [$layer getName] $box $pocket_margin]
  if {![llength $pockets]} {
    continue
  }
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set south_cuts {}
  set west_cuts {}
  foreach pocket $pockets {
    lassign $pocket px0 py0 px1 py1
    if {$py0 < $y0} {
      lappend south_cuts [list $px0 $px1]
    } else {
      lappend west_cuts [list $py0 $py1]
    }
  }
  set depth $pocket_margin
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $layer [expr {$x0 + $depth}] [expr {$y0 + $depth}] $x1 $y1
  foreach span [free_spans $x0 $x1 $south_cuts] {
    odb::dbObstruction_create $block $layer [lindex $span 0] $y0 [lindex $span 1] [expr {$y0 + $depth}]
  }
  foreach span [free_spans [expr {$y0 + $depth}] $y1 $west_cuts] {
    odb::dbObstruction_create $block $layer $x0 [lindex $span 0] [expr {$x0 + $depth}] [lindex $span 1]
  }
  lappend pocketed [format "%s %d" [$layer getName] [llength $pockets]]
}
puts "route: notch obstruction cut back around link pins: [join $pocketed {, }]"

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Far branches of the core reset
# rst_n must reach the port registers of every unit in the cycle that
# samples it, across the die from its west-edge pin, and no register may
# stand on it. Its long branches are routed on the upper layers, where a
# wire of 100 um costs a third of the delay that it has on M2 and M3.
if {$reset_far_span > 0} {
  set far {}
  foreach net [reset_distribution_nets $block $reset_port] {
    set box [$net getTermBBox]
    if {[um [expr {[$box dx] + [$box dy]}]] >= $reset_far_span} {
      lappend far $net
    }
  }
  route_on_layers $far $reset_far_layers
  puts "route: [llength $far] branches of $reset_port over $reset_far_span um on $reset_far_layers: [join [lmap net $far {$net getName}] {, }]"
}

set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $signal_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_adjustment
set congestion_file [file join $reports_dir 5_route_congestion.rpt]
file delete $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file

set overflow [route_overflow $congestion_file]
if {$overflow > 0} {
  error "route: global route left $overflow gcell edges over capacity, see $congestion_file"
}

estimate_parasitics -global_routing
stage_report 5_route_global $started [dict create "global route overflow" $overflow]

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------

set enable_tree [scan_enable_tree_nets $block]
foreach net $enable_tree {
  $net setDoNotTouch 1
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
if {$reset_far_span > 0} {
  set before_hold [dict create]
  foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
  }
}
repair_hold_at_loads $hold_margin

# Hold cells of the far reset branches
# Hold repair puts its delay in front of the load that needs it, which on
# a far branch of rst_n is the end of the long upper-layer wire, far from
# the pin. Each such cell is moved beside the branch's driver, so that the
# hold delay stands on the near branch, and the long wire becomes the
# cell's output, which takes the upper layers in its turn. The cell keeps
# its delay and drives the wire that the driver drove before, so hold only
# gains, and detailed placement below puts it on a legal site.
if {$reset_far_span > 0} {
  set moved {}
  foreach net $far {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $before_hold [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      $inst setLocation $driver_x $driver_y
      $inst setPlacementStatus PLACED
      set outputs {}
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend outputs [$term getNet]
        }
      }
      route_on_layers $outputs $reset_far_layers
      lappend moved [format "%s from (%.1f, %.1f) to (%.1f, %.1f) um" [$inst getName] \
                       [um $x] [um $y] [um $driver_x] [um $driver_y]]
    }
  }
  puts "route: [llength $moved] hold cells of the far branches of $reset_port moved beside their drivers[expr {[llength $moved] ? ": [join $moved {; }]" : ""}]"
}
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file

foreach net $enable_tree {
  $net setDoNotTouch 0
}
check_placement -verbose

set overflow [route_overflow $congestion_file]
if {$overflow > 0} {
  error "route: repair left $overflow gcell edges over capacity, see $congestion_file"
}

estimate_parasitics -global_routing
set report [file join $reports_dir 5_route_global_timing.rpt]
set title [open $report w]
puts $title "Timing on global routes after repair"
close $title
tee -file $report -append {report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1}
tee -file $report -append {report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1}
set slacks [stage_report 5_route_repaired $started [dict create "global route overflow" $overflow]]
if {[dict get $slacks slow max wns] < $route_setup_floor} {
  error "route: setup misses by [dict get $slacks slow max wns] ps on global routes, too far to route in detail"
}

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# The kit's LEF states no antenna rules, so this finds nothing today. A
# violation would be cured with metal bridges, since the kit has no diode.
set antenna_nets [check_antennas -report_file [file join $reports_dir 5_route_antennas_global.rpt]]
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
}

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

set drc_file [file join $reports_dir 5_route_drc.rpt]
detailed_route -output_drc $drc_file -droute_end_iter $route_iterations \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1

set markers [route_markers $drc_file]
set violations [dict get $markers all]
set antenna_left [check_antennas -report_file [file join $reports_dir 5_route_antennas.rpt]]

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

# Every row must be full, or its n-well ends without a tap
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set empty_sites 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $spans [$box yMin]]} {
    foreach span [dict get $spans [$box yMin]] {
      lassign $span low high
      if {$high > [$box xMin] && $low < [$box xMax]} {
        incr covered [expr {min($high, [$box xMax]) - max($low, [$box xMin])}]
      }
    }
  }
  incr empty_sites [expr {round(double([$box dx] - $covered) / [[$row getSite] getWidth])}]
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches
save_stage 5_route

extract_for_timing $rcx_rules
stage_report 5_route $started [dict create \
  "detailed route violations" $violations \
  "pin markers at the notch" [dict get $markers notch] \
  "antenna nets" $antenna_left \
  "empty row sites" $empty_sites]

if {$violations > 0} {
  error "route: $violations violations left after detailed routing, see $drc_file"
}
if {$empty_sites > 0} {
  error "route: $empty_sites row sites hold no cell after fill"
}
