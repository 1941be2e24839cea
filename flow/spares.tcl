# ----------------------------------------------------------------------
# spares.tcl: spare cell groups for metal-only changes
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------

proc spare_master {kind} {
  return [[ord::get_db] findMaster "[dict get $::spare_cells $kind]_$::spare_vt"]
}

proc spare_group_prefix {index} {
  return [format "%sg%03d_" $::spare_prefix $index]
}

# Group prefix of a spare instance name, or an empty string
proc spare_group_of {name} {
  if {[regexp [format {^(%sg\d+_)} $::spare_prefix] $name -> prefix]} {
    return $prefix
  }
  return ""
}

# A spare is exempt from the chains and the clock checks only if every
# input pin is on a net that a tie cell of its own group drives
proc spare_on_own_ties {inst} {
  set prefix [spare_group_of [$inst getName]]
  if {$prefix eq ""} {
    return 0
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr inputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set tied 0
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && [string match "TIE*" [[$driver getMaster] getName]]
          && [spare_group_of [$driver getName]] eq $prefix} {
        set tied 1
      }
    }
    if {!$tied || [llength [$net getBTerms]] > 0} {
      return 0
    }
  }
  return [expr {$inputs > 0}]
}

# ----------------------------------------------------------------------
# Free row space
# ----------------------------------------------------------------------

# Occupied spans of each row, keyed by the row's lower edge, from the
# instances that are placed already (taps and end caps)
proc row_occupancy {block} {
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [dbu $::row_height]} {
      dict lappend spans $y [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

proc span_free {spans low high} {
  foreach span $spans {
    lassign $span from to
    if {$low < $to && $from < $high} {
      return 0
    }
  }
  return 1
}

proc box_clear {boxes lx ly ux uy} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$lx < $bx2 && $bx1 < $ux && $ly < $by2 && $by1 < $uy} {
      return 0
    }
  }
  return 1
}

# Nearest legal place of a group of the given width to a point, within
# the search distance, as {row x} or an empty list. Places are taken on
# the site grid of the row, clear of placed cells and keep-outs.
proc spare_site_near {block occupancy keepouts width x y} {
  set search [dbu $::spare_search]
  set best ""
  set best_cost ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$dy > $search || [$box dx] < $width} {
      continue
    }
    set site [[$row getSite] getWidth]
    set spans [expr {[dict exists $occupancy [$box yMin]] ? [dict get $occupancy [$box yMin]] : {}}]
    set start [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step * $site <= $search - $dy} {incr step} {
      foreach sign {1 -1} {
        set lx [expr {$start + $sign * $step * $site}]
        set ux [expr {$lx + $width}]
        if {$lx < [$box xMin] || $ux > [$box xMax]} {
          continue
        }
        if {![span_free $spans $lx $ux] || ![box_clear $keepouts $lx [$box yMin] $ux [$box yMax]]} {
          continue
        }
        set cost [expr {$dy + $step * $site}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best [list $row $lx]
          set best_cost $cost
        }
        break
      }
      if {$best_cost ne "" && $best_cost <= $dy + $step * $site} {
        break
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# Macro halos, the top of the store channel under the link data pins,
# and the corner below the link control pins, in database units. The rest
# of the store channel holds store and generator logic and takes groups.
proc spare_keepouts {block} {
  set halo [dbu $::macro_halo]
  set boxes {}
  set stores {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[[$inst getMaster] getName] eq $::store_master} {
      lappend stores $box
    }
  }
  set core [$block getCoreArea]
  set die  [$block getDieArea]
  lassign [notch_corner [[$block getDieAreaPolygon] getPoints] $die] notch_x notch_y
  set core_notch_x [expr {$notch_x - ([$die xMax] - [$core xMax])}]
  set core_notch_y [expr {$notch_y - ([$die yMax] - [$core yMax])}]
  if {[llength $stores] == 2} {
    lassign $stores west east
    if {[$west xMin] > [$east xMin]} {
      lassign $stores east west
    }
    set reach [dbu $::link_corner_reach]
    lappend boxes [list [$west xMax] [expr {$core_notch_y - $reach}] [$east xMin] $core_notch_y]
  }
  set reach [dbu $::link_corner_reach]
  lappend boxes [list [expr {$core_notch_x - $reach}] [expr {$core_notch_y - $reach}] $core_notch_x $core_notch_y]
  return $boxes
}

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

proc spare_group_width {} {
  set width 0
  foreach kind [dict keys $::spare_cells] {
    incr width [[spare_master $kind] getWidth]
  }
  return $width
}

proc create_spare_group {block index row x} {
  set prefix [spare_group_prefix $index]
  set y [[$row getBBox] yMin]
  set orient [$row getOrient]
  set cells {}
  set nets [dict create \
    tie_lo [odb::dbNet_create $block ${prefix}lo] \
    tie_hi [odb::dbNet_create $block ${prefix}hi]]
  foreach kind [dict keys $::spare_cells] {
    set master [spare_master $kind]
    set inst [odb::dbInst_create $block $master $prefix$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend cells $inst
    incr x [$master getWidth]
    if {$kind in $::spare_tie_kinds} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect [dict get $nets $kind]
        }
      }
      continue
    }
    set level [expr {$kind in $::spare_tied_high ? "tie_hi" : "tie_lo"}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [dict get $nets $level]
      }
    }
  }
  # Held from here on against every repair and buffering
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  dict for {kind net} $nets {
    $net setDoNotTouch 1
  }
}

# Places the strip column and the core grid, and returns the group count
# of each. Grid points with no free place within the search distance, on
# a macro for instance, get no group.
proc insert_spare_groups {block} {
  set core  [$block getCoreArea]
  set width [spare_group_width]

  set bank_x ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::bank_master} {
      set x [[$inst getBBox] xMin]
      if {$bank_x eq "" || $x < $bank_x} {
        set bank_x $x
      }
    }
  }
  set strip_east [expr {$bank_x - [dbu $::macro_halo]}]
  set strip_x    [expr {([$core xMin] + $strip_east) / 2}]

  set points {}
  set strip_pitch [dbu $::spare_strip_pitch]
  for {set y [expr {[$core yMin] + $strip_pitch / 2}]} {$y < [$core yMax]} {incr y $strip_pitch} {
    lappend points [list strip $strip_x $y]
  }
  set pitch [dbu $::spare_pitch]
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {$strip_east + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      lappend points [list grid $x $y]
    }
  }

  set occupancy [row_occupancy $block]
  set keepouts  [spare_keepouts $block]
  set counts    [dict create strip 0 grid 0 dropped 0]
  set index 0
  foreach point $points {
    lassign $point kind x y
    set site [spare_site_near $block $occupancy $keepouts $width $x $y]
    if {$site eq ""} {
      dict incr counts dropped
      continue
    }
    lassign $site row lx
    create_spare_group $block $index $row $lx
    dict lappend occupancy [[$row getBBox] yMin] [list $lx [expr {$lx + $width}]]
    dict incr counts $kind
    incr index
  }
  puts [format "spares: %d groups in the register strip column, %d on the core grid, %d grid points dropped" \
    [dict get $counts strip] [dict get $counts grid] [dict get $counts dropped]]
  return $counts
}

proc spare_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match "$::spare_prefix*" [$inst getName]]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}
