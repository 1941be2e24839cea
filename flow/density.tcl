# ----------------------------------------------------------------------
# density.tcl: region densities and congestion of the placed design
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl

# The placed design by default. The final layout gets the region table
# alone, its congestion and drop being judged at sign-off.
set stage [expr {[info exists env(DENSITY_STAGE)] ? $env(DENSITY_STAGE) : "3_place"}]
load_stage [file join $results_dir $stage.odb]
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------

# Region edges come from the placed macros, so the report follows the
# floorplan as it is
set die  [$block getDieArea]
set core [$block getCoreArea]
lassign [notch_corner [[$block getDieAreaPolygon] getPoints] $die] notch_x notch_y
set core_notch_x [um [expr {$notch_x - ([$die xMax] - [$core xMax])}]]
set core_notch_y [um [expr {$notch_y - ([$die yMax] - [$core yMax])}]]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

set bank_boxes {}
set store_boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set corners [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {$master eq $bank_master} {
    lappend bank_boxes $corners
  } elseif {$master eq $store_master} {
    lappend store_boxes $corners
  }
}
# First of the boxes' edges in the given order, edges as indices 0 to 3
proc first_edge {boxes index order} {
  return [lindex [lsort -real $order [lmap box $boxes {lindex $box $index}]] 0]
}
set columns_lx   [first_edge $bank_boxes 0 -increasing]
set columns_ly   [first_edge $bank_boxes 1 -increasing]
set columns_ux   [first_edge $bank_boxes 2 -decreasing]
set west_ux      [first_edge $bank_boxes 2 -increasing]
set east_lx      [first_edge $bank_boxes 0 -decreasing]
set stores_lx    [first_edge $store_boxes 0 -increasing]
set stores_ly    [first_edge $store_boxes 1 -increasing]
set stores_ux    [first_edge $store_boxes 2 -decreasing]
set store_gap_lx [first_edge $store_boxes 2 -increasing]
set store_gap_ux [first_edge $store_boxes 0 -decreasing]

# Name, then lower-left and upper-right corners in um
set regions [list \
  [list "register strip"   $core_lx      $columns_ly $columns_lx   $core_uy] \
  [list "lane channel"     $west_ux      $columns_ly $east_lx      $core_uy] \
  [list "south strip"      $core_lx      $core_ly    $columns_ux   $columns_ly] \
  [list "fit strip"        $columns_ux   $core_ly    $core_notch_x $core_uy] \
  [list "store channel"    $store_gap_lx $stores_ly  $store_gap_ux $core_notch_y] \
  [list "under the notch"  $core_notch_x $core_ly    $core_ux      $stores_ly] \
  [list "beside the store" $core_notch_x $stores_ly  $stores_lx    $core_notch_y] \
  [list "east of store"    $stores_ux    $stores_ly  $core_ux      $core_notch_y] \
]

# Free row area and placed cell area of a box, cells counted by centre
proc box_density {block lx ly ux uy} {
  set free 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {max($lx, [um [$box xMin]])}]
    set x1 [expr {min($ux, [um [$box xMax]])}]
    set y0 [expr {max($ly, [um [$box yMin]])}]
    set y1 [expr {min($uy, [um [$box yMax]])}]
    if {$x1 > $x0 && $y1 > $y0} {
      set free [expr {$free + ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    lassign [inst_center $inst] x y
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      set used [expr {$used + [master_area [$inst getMaster]]}]
    }
  }
  return [list $free $used]
}

set report [open [file join $reports_dir ${stage}_density.rpt] w]
puts $report "Cell density by region of $stage (cell area over row area, fill left out)"
puts $report ""
puts $report [format "%-18s %-28s %10s %10s %8s" region "box (um)" "rows um2" "cells um2" density]
foreach region $regions {
  lassign $region name lx ly ux uy
  lassign [box_density $block $lx $ly $ux $uy] free used
  set density [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]
  puts $report [format "%-18s %-28s %10.1f %10.1f %7.1f%%" $name \
    [format "%.1f %.1f %.1f %.1f" $lx $ly $ux $uy] $free $used $density]
}

# Bins over the core, for the densest spots
array set bin_free {}
array set bin_used {}
proc bin_key {x y} {
  return "[expr {int(floor(($x - $::core_lx) / $::density_bin))}],[expr {int(floor(($y - $::core_ly) / $::density_bin))}]"
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y  [um [$box yMin]]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set height [um [$box dy]]
  while {$x0 < $x1 - 1e-6} {
    set edge [expr {$core_lx + (floor(($x0 - $core_lx) / $density_bin + 1e-9) + 1) * $density_bin}]
    set stop [expr {min($x1, $edge)}]
    set key [bin_key $x0 $y]
    set bin_free($key) [expr {([info exists bin_free($key)] ? $bin_free($key) : 0.0) + ($stop - $x0) * $height}]
    set x0 $stop
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set key [bin_key {*}[inst_center $inst]]
  set bin_used($key) [expr {([info exists bin_used($key)] ? $bin_used($key) : 0.0) + [master_area [$inst getMaster]]}]
}
set densities {}
foreach key [array names bin_free] {
  if {$bin_free($key) >= 0.25 * $density_bin * $density_bin} {
    set used [expr {[info exists bin_used($key)] ? $bin_used($key) : 0.0}]
    lappend densities [list [expr {$used / $bin_free($key)}] [split $key ,]]
  }
}
set densities [lsort -real -decreasing -index 0 $densities]
set crowded 0
foreach entry $densities {
  if {[lindex $entry 0] > $crowded_density} {
    incr crowded
  }
}
puts $report ""
puts $report [format "Bins of %.0f um with at least a quarter of their area in rows: %d" $density_bin [llength $densities]]
puts $report [format "Bins above %.0f%%: %d" [expr {100.0 * $crowded_density}] $crowded]
puts $report "Densest bins (lower-left corner in um):"
foreach entry [lrange $densities 0 4] {
  lassign $entry density key
  lassign $key column row
  puts $report [format "  %6.1f %6.1f  %5.1f%%" [expr {$core_lx + $column * $density_bin}] \
    [expr {$core_ly + $row * $density_bin}] [expr {100.0 * $density}]]
}
close $report
if {$stage ne "3_place"} {
  exit 0
}

# ----------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------

set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment
set congestion_file [file join $reports_dir 3_place_congestion.rpt]
file delete $congestion_file
tee -variable route_log [list global_route -allow_congestion -congestion_report_file $congestion_file]

set report [open [file join $reports_dir 3_place_density.rpt] a]
puts $report ""
puts $report [format "Global route estimate on %s to %s, adjustment %.2f:" $min_signal_layer $max_signal_layer $route_adjustment]
set overflows 0
if {[file exists $congestion_file]} {
  set congestion [open $congestion_file]
  set overflows [regexp -all {violation type} [read $congestion]]
  close $congestion
}
puts $report "  gcell edges over their adjusted capacity: $overflows"
foreach line [split $route_log \n] {
  if {[string match "*GRT-*" $line]} {
    puts $report "  $line"
  }
}
close $report

# ----------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------

# Sources are the bump pads over the M7 straps, as listed by the grid
# stage. Before the clock tree a clock gate drives all its flops alone, so
# its own pin can read far worse than it will, and the report gives the
# percentile beside the worst pin.
set bumps [open [file join $results_dir bumps.toml]]
set sites {}
foreach line [split [read $bumps] \n] {
  if {[regexp {^# (\S+) ([0-9.]+) ([0-9.]+)$} $line -> net_name x y]} {
    dict lappend sites $net_name [list $x $y]
  }
}
close $bumps

estimate_parasitics -placement
set_power_activity -global -activity $ir_activity
tee -variable power_log {report_power}
set report [open [file join $reports_dir 3_place_density.rpt] a]
puts $report ""
puts $report [format "Static IR estimate, activity %.2f, %s, ideal clocks:" $ir_activity $slow_corner_label]
foreach line [split $power_log \n] {
  if {[string match "Total*" $line]} {
    puts $report "  power: [lindex $line 4] W"
    break
  }
}
foreach net_name [list $power_net $ground_net] {
  set volts [expr {$net_name eq $power_net ? $supply_voltage : 0.0}]
  set source_file [file join $results_dir ir_sources_$net_name.txt]
  set voltage_file [file join $results_dir ir_voltage_$net_name.csv]
  set sources [open $source_file w]
  foreach site [dict get $sites $net_name] {
    puts $sources "[lindex $site 0], [lindex $site 1], $bump_pad, $volts"
  }
  close $sources
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file
  set drops {}
  set csv [open $voltage_file]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    lappend drops [list [expr {abs([lindex $fields end] - $volts)}] [lindex $fields 0]]
  }
  close $csv
  set drops [lsort -real -decreasing -index 0 $drops]
  set count [llength $drops]
  puts $report [format "  %-4s worst %5.2f %% (%s), 1st percentile %5.2f %%, median %5.2f %%" $net_name \
    [expr {100.0 * [lindex $drops 0 0] / $supply_voltage}] [lindex $drops 0 1] \
    [expr {100.0 * [lindex $drops [expr {$count / 100}] 0] / $supply_voltage}] \
    [expr {100.0 * [lindex $drops [expr {$count / 2}] 0] / $supply_voltage}]]
}
close $report
