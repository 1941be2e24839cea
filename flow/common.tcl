# ----------------------------------------------------------------------
# common.tcl: library loading and grid helpers for the stages
# ----------------------------------------------------------------------

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc load_stage {odb_file} {
  read_libraries
  read_db $odb_file
  read_sdc $::sdc_file
  source $::rc_file
  set_thread_count $::thread_count
}

proc save_stage {name} {
  write_db  [file join $::results_dir $name.odb]
  write_def [file join $::results_dir $name.def]
}

# Grid snapping in microns
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_near {value grid {offset 0.0}} {
  return [expr {$offset + round(($value - $offset) / $grid) * $grid}]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# ----------------------------------------------------------------------
# Supply strap share
# ----------------------------------------------------------------------

# Extent of the rows that a cut line crosses, in database units
proc row_span {block vertical position} {
  set low  ""
  set high ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$vertical} {
      set inside [expr {[$box yMin] <= $position && $position < [$box yMax]}]
      set from [$box xMin]
      set to   [$box xMax]
    } else {
      set inside [expr {[$box xMin] <= $position && $position < [$box xMax]}]
      set from [$box yMin]
      set to   [$box yMax]
    }
    if {$inside} {
      if {$low eq "" || $from < $low} { set low $from }
      if {$high eq "" || $to > $high} { set high $to }
    }
  }
  return [list $low $high]
}

# Share of a layer's tracks that supply straps block, at the worst of three
# cuts across the core. A track is blocked where a wire of minimum width on
# it would come closer to a strap than the layer's spacing for that strap.
proc strap_share {block layer_name} {
  set layer    [[ord::get_db_tech] findLayer $layer_name]
  set grid     [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks   [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend boxes $box
        }
      }
    }
  }
  set core [$block getCoreArea]
  set worst 0.0
  foreach fraction {0.25 0.5 0.75} {
    if {$vertical} {
      set cut [expr {round([$core yMin] + $fraction * ([$core yMax] - [$core yMin]))}]
    } else {
      set cut [expr {round([$core xMin] + $fraction * ([$core xMax] - [$core xMin]))}]
    }
    lassign [row_span $block $vertical $cut] low high
    if {$low eq ""} {
      continue
    }
    set intervals {}
    foreach box $boxes {
      if {$vertical} {
        if {[$box yMin] > $cut || [$box yMax] < $cut} { continue }
        set from [$box xMin]
        set to   [$box xMax]
      } else {
        if {[$box xMin] > $cut || [$box xMax] < $cut} { continue }
        set from [$box yMin]
        set to   [$box yMax]
      }
      set keep [expr {[$layer getSpacing [expr {$to - $from}] 0] + [$layer getWidth] / 2}]
      lappend intervals [list [expr {$from - $keep}] [expr {$to + $keep}]]
    }
    set total 0
    set blocked 0
    foreach track $tracks {
      if {$track < $low || $track > $high} {
        continue
      }
      incr total
      foreach interval $intervals {
        if {$track > [lindex $interval 0] && $track < [lindex $interval 1]} {
          incr blocked
          break
        }
      }
    }
    if {$total > 0} {
      set worst [expr {max($worst, double($blocked) / $total)}]
    }
  }
  return $worst
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

# Inner corner of the notch, from the outline's vertices in database units
proc notch_corner {points die} {
  set notch_x [$die xMax]
  set notch_y [$die yMax]
  foreach point $points {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax]} { set notch_x $x }
    if {$y > [$die yMin] && $y < [$die yMax]} { set notch_y $y }
  }
  return [list $notch_x $notch_y]
}

# Placed cells (taps in, fill out) and macros over the notched core. The
# notch's inner edges keep the core's inset from the die's north and east.
proc placed_utilization {block points} {
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  lassign [notch_corner $points $die] notch_x notch_y
  set core_notch_x [expr {$notch_x - ([$die xMax] - [$core xMax])}]
  set core_notch_y [expr {$notch_y - ([$die yMax] - [$core yMax])}]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]
                       - [um [expr {[$core xMax] - $core_notch_x}]] * [um [expr {[$core yMax] - $core_notch_y}]]}]
  set cells 0.0
  set macros 0.0
  set spares 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match "DECAP*" [$master getName]]} {
      set cells [expr {$cells + [master_area $master]}]
      if {[info exists ::spare_prefix] && [string match "$::spare_prefix*" [$inst getName]]} {
        set spares [expr {$spares + [master_area $master]}]
      }
    }
  }
  return [dict create core $core_area cells $cells macros $macros spares $spares \
    ratio [expr {($cells + $macros) / $core_area}] \
    ratio_without_spares [expr {($cells - $spares + $macros) / $core_area}]]
}
