# ----------------------------------------------------------------------
# pdn.tcl: power grid from M1 to M7 and bump landing pins
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/common.tcl

read_libraries
read_db [file join $results_dir 1_floorplan.odb]
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# M7 pairs repeat every 10 um with VSS half a pitch from VDD, so that both
# rails' bumps (50 um apart, staggered by 25 um) land on a strap of their own.
set m7_spacing [expr {$m7_pitch / 2.0 - $m7_width}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays stand 34 nm apart, under the deck's 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m67_cut_pitch

# ----------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------

define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $bank_master $store_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_macro_pitch -offset $m5_macro_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------
# Bump sites
# ----------------------------------------------------------------------

proc strap_centers {block net_name layer_name} {
  set centers {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {[$box getDY] > [$box getDX]} {
        lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centers]
}

set die_box    [$block getDieArea]
set die_width  [um [$die_box xMax]]
set die_height [um [$die_box yMax]]
lassign [notch_corner [[$block getDieAreaPolygon] getPoints] $die_box] notch_x notch_y
set notch_x [um $notch_x]
set notch_y [um $notch_y]

proc site_inside {x y} {
  set c $::bump_edge_clearance
  if {$x < $c || $y < $c || $x > $::die_width - $c || $y > $::die_height - $c} {
    return 0
  }
  return [expr {!($x > $::notch_x - $c && $y > $::notch_y - $c)}]
}

proc site_grid {x0 y0} {
  set sites {}
  for {set x $x0} {$x < $::die_width} {set x [expr {$x + $::bump_pitch}]} {
    for {set y $y0} {$y < $::die_height} {set y [expr {$y + $::bump_pitch}]} {
      if {[site_inside $x $y]} {
        lappend sites [list $x $y]
      }
    }
  }
  return $sites
}

# Tries every VDD strap in the first pitch and every row height for the
# grid's origin, and keeps the one that gives the poorer rail most sites.
set vdd_straps [lmap x [strap_centers $block $power_net M7] {um $x}]
set best_score -1
foreach x0 $vdd_straps {
  if {$x0 >= [lindex $vdd_straps 0] + $bump_pitch} {
    break
  }
  for {set y0 $bump_edge_clearance} {$y0 < $bump_edge_clearance + $bump_pitch} {set y0 [expr {$y0 + $row_height}]} {
    set vdd_sites [site_grid $x0 $y0]
    set vss_sites [site_grid [expr {$x0 + $bump_stagger}] [expr {$y0 + $bump_stagger}]]
    set score [expr {1000 * min([llength $vdd_sites], [llength $vss_sites]) + [llength $vdd_sites] + [llength $vss_sites]}]
    if {$score > $best_score} {
      set best_score $score
      set bump_sites [dict create $power_net $vdd_sites $ground_net $vss_sites]
    }
  }
}

# Supply pins are M7 landing shapes at the bump sites, each no wider than
# the strap under it, so they add no metal of their own.
set m7 [[ord::get_db_tech] findLayer M7]
dict for {net_name sites} $bump_sites {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net_name eq $power_net ? "POWER" : "GROUND"}]
  $bterm setSpecial
  set straps [strap_centers $block $net_name M7]
  foreach site $sites {
    lassign $site x y
    set center [dbu $x]
    if {$center ni $straps} {
      error "pdn: no $net_name strap on M7 under the bump at ($x, $y)"
    }
    set half_width [expr {[dbu $m7_width] / 2}]
    set half_length [expr {[dbu $bump_landing_length] / 2}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m7 [expr {$center - $half_width}] [expr {[dbu $y] - $half_length}] \
      [expr {$center + $half_width}] [expr {[dbu $y] + $half_length}]
    $pin setPlacementStatus FIRM
  }
}

# Bump list in the form that the power sources of sign-off take
set toml [open [file join $results_dir bumps.toml] w]
puts $toml "# Bump sites of $design_name: layer, x and y in um"
dict for {net_name sites} $bump_sites {
  set entries [lmap site $sites {format {["M7", %.3f, %.3f]} {*}$site}]
  puts $toml "sources.$net_name = \[[join $entries {, }]\]"
}
close $toml

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open [file join $reports_dir 2_pdn.rpt] w]
foreach layer_name {M6 M7} {
  puts $report [format "%-24s %6.1f %% of tracks (limit %.0f %%)" "$layer_name strap share" \
    [expr {100.0 * [strap_share $block $layer_name]}] [expr {100.0 * $max_strap_share}]]
}
dict for {net_name sites} $bump_sites {
  puts $report [format "%-24s %6d sites" "$net_name bumps" [llength $sites]]
}
close $report
puts [exec cat [file join $reports_dir 2_pdn.rpt]]

foreach layer_name {M6 M7} {
  if {[strap_share $block $layer_name] > $max_strap_share} {
    error "pdn: power straps take more than [expr {100 * $max_strap_share}] % of the $layer_name tracks"
  }
}
check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage 2_pdn
