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
# Bump sites
# ----------------------------------------------------------------------

set die_box    [$block getDieArea]
set die_width  [um [$die_box xMax]]
set die_height [um [$die_box yMax]]
lassign [notch_corner [[$block getDieAreaPolygon] getPoints] $die_box] notch_x notch_y
set notch_x [um $notch_x]
set notch_y [um $notch_y]

proc site_inside {x y} {
  set clearance $::bump_edge_clearance
  if {$x < $clearance || $y < $clearance || $x > $::die_width - $clearance || $y > $::die_height - $clearance} {
    return 0
  }
  return [expr {!($x > $::notch_x - $clearance && $y > $::notch_y - $clearance)}]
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

# Farthest that a point of the core lies from the nearest site, sampled
proc coverage {sites points} {
  set worst 0.0
  foreach point $points {
    lassign $point px py
    set nearest 1e9
    foreach site $sites {
      lassign $site sx sy
      set nearest [expr {min($nearest, hypot($px - $sx, $py - $sy))}]
    }
    set worst [expr {max($worst, $nearest)}]
  }
  return $worst
}

set core_box [$block getCoreArea]
set samples {}
for {set x [um [$core_box xMin]]} {$x <= [um [$core_box xMax]]} {set x [expr {$x + $bump_sample_step}]} {
  for {set y [um [$core_box yMin]]} {$y <= [um [$core_box yMax]]} {set y [expr {$y + $bump_sample_step}]} {
    if {!($x > $notch_x && $y > $notch_y)} {
      lappend samples [list $x $y]
    }
  }
}

# The bumps come first and the M7 straps are laid through them. Every
# origin in one pitch is tried. The one kept gives the poorer rail most
# sites, then both rails most, then leaves no point of the core far from a
# bump of either rail. The edge clearance keeps each pad inside the outline.
set origins {}
set best_counts {-1 -1}
for {set x0 0.0} {$x0 < $bump_pitch} {set x0 [expr {$x0 + $bump_search_step}]} {
  for {set y0 0.0} {$y0 < $bump_pitch} {set y0 [expr {$y0 + $bump_search_step}]} {
    set vdd_sites [site_grid $x0 $y0]
    set vss_sites [site_grid [expr {$x0 + $bump_stagger}] [expr {$y0 + $bump_stagger}]]
    set counts [list [expr {min([llength $vdd_sites], [llength $vss_sites])}] \
                     [expr {[llength $vdd_sites] + [llength $vss_sites]}]]
    if {[lindex $counts 0] > [lindex $best_counts 0]
        || ([lindex $counts 0] == [lindex $best_counts 0] && [lindex $counts 1] > [lindex $best_counts 1])} {
      set best_counts $counts
      set origins {}
    }
    if {$counts eq $best_counts} {
      lappend origins [list $x0 $y0 $vdd_sites $vss_sites]
    }
  }
}
set best_reach 1e9
foreach origin $origins {
  lassign $origin x0 y0 vdd_sites vss_sites
  set reach [expr {max([coverage $vdd_sites $samples], [coverage $vss_sites $samples])}]
  if {$reach < $best_reach - 1e-6} {
    set best_reach $reach
    set bump_origin [list $x0 $y0]
    set bump_sites [dict create $power_net $vdd_sites $ground_net $vss_sites]
  }
}

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# M7 pairs repeat seven times per bump pitch with VSS half a pair pitch
# from VDD, so that both rails' bumps (staggered by half a bump pitch)
# land on straps of their own. The first VDD strap is set on the bumps.
# M6 pairs are spread evenly in the same way.
set m6_spacing [expr {$m6_pitch / 2.0 - $m6_width}]
set m7_pitch   [expr {$bump_pitch / $m7_pairs_per_bump}]
set m7_spacing [expr {$m7_pitch / 2.0 - $m7_width}]
set core_lx    [um [[$block getCoreArea] xMin]]
set m7_offset  [expr {fmod([lindex $bump_origin 0] - $core_lx + 10.0 * $m7_pitch, $m7_pitch)}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
  -starts_with POWER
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
# Supply pins
# ----------------------------------------------------------------------

# Vertical straps of a net on a layer, as {x low high} in um
proc strap_segments {block net_name layer_name} {
  set segments {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name || [$box getDY] <= [$box getDX]} {
        continue
      }
      lappend segments [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]] [um [$box yMax]]]
    }
  }
  return $segments
}

# Supply pins are M7 landing shapes on every strap of the rail under a
# bump's pad, each no wider than its strap, so they add no metal of their
# own. The sources for the IR check are points along the same straps,
# since a single point per bump overstates the drop about twice.
set m7 [[ord::get_db_tech] findLayer M7]
set half_pad [expr {$bump_pad / 2.0}]
set sources {}
dict for {net_name sites} $bump_sites {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net_name eq $power_net ? "POWER" : "GROUND"}]
  $bterm setSpecial
  set segments [strap_segments $block $net_name M7]
  foreach site $sites {
    lassign $site x y
    set landed 0
    foreach segment $segments {
      lassign $segment strap bottom top
      if {abs($strap - $x) > $half_pad || $bottom > $y || $top < $y} {
        continue
      }
      set low  [expr {max($y - $half_pad, $bottom)}]
      set high [expr {min($y + $half_pad, $top)}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m7 [dbu [expr {$strap - $m7_width / 2.0}]] [dbu $low] \
        [dbu [expr {$strap + $m7_width / 2.0}]] [dbu $high]
      $pin setPlacementStatus FIRM
      for {set point [expr {$low + $bump_point_step / 2.0}]} {$point < $high} {set point [expr {$point + $bump_point_step}]} {
        dict lappend sources $net_name [list $strap $point]
      }
      incr landed
    }
    if {$landed == 0} {
      error "pdn: no $net_name strap on M7 under the bump at ($x, $y)"
    }
  }
}

# Bump sites, and the source points in the form that the power sources of
# sign-off take
set toml [open [file join $results_dir bumps.toml] w]
puts $toml "# Bump sites of $design_name, pads of $bump_pad um: net, x and y in um"
dict for {net_name sites} $bump_sites {
  foreach site $sites {
    puts $toml [format "# %s %.3f %.3f" $net_name {*}$site]
  }
}
dict for {net_name points} $sources {
  set entries [lmap point $points {format {["M7", %.3f, %.3f]} {*}$point}]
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
