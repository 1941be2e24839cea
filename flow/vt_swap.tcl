# ----------------------------------------------------------------------
# vt_swap.tcl: failing paths moved from LVT to SLVT within a cap
# ----------------------------------------------------------------------

# The SLVT twin of an LVT master, or an empty string
proc slvt_twin {master_name} {
  if {![regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# Cells as the floorplan check counts them for the SLVT share
proc vt_counts {block} {
  set logic 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
      continue
    }
    incr logic
    if {[string match $::slvt_pattern [$master getName]]} {
      incr slvt
    }
  }
  return [list $logic $slvt]
}

# Delay of each swappable cell on one path: from the arrival at its input
# pin on the path to that at its output pin
proc path_cell_delays {path_end} {
  set delays {}
  set previous ""
  set previous_arrival 0.0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash > 0 && $previous ne ""} {
      set instance [string range $name 0 [expr {$slash - 1}]]
      if {$instance eq [lindex $previous 0] && [get_property $pin direction] eq "output"} {
        lappend delays $instance [expr {$arrival - $previous_arrival}]
      }
    }
    set previous [expr {$slash > 0 ? [list [string range $name 0 [expr {$slash - 1}]]] : ""}]
    set previous_arrival $arrival
  }
  return $delays
}

# Moves the cells of paths under the margin to SLVT. Each round ranks the
# cells on the failing paths by the slack that the swap is estimated to
# give those paths (a share of the cell's delay, up to what each path
# lacks), and swaps the best until every path's lack is covered or the
# cap of the SLVT share is reached. Spare cells, hold cells and clock
# gates keep their masters.
proc swap_failing_to_slvt {block margin cap_percent rounds report_file {scene ""}} {
  lassign [vt_counts $block] logic slvt
  set cap [expr {int(floor($logic * $cap_percent / 100.0))}]
  set lines {}
  set swapped_total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set options [list -path_delay max -slack_max $margin -group_path_count 20000 -endpoint_path_count 1]
    if {$scene ne ""} {
      lappend options -scenes $scene
    }
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} {
      lappend lines [format "round %d: no path under %.0f ps" $round $margin]
      break
    }
    if {$slvt >= $cap} {
      lappend lines [format "round %d: %d paths under %.0f ps, the cap of %d SLVT cells is reached" \
        $round [llength $paths] $margin $cap]
      break
    }

    # Lack of each path, and each cell's estimated gain on it
    set lack {}
    set cells [dict create]
    set index 0
    set worst 0.0
    set worst_end ""
    foreach path_end $paths {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$slack < $worst} {
        set worst $slack
        set worst_end "[get_full_name [$path_end startpoint]] to [get_full_name [[$path_end path] pin]]"
      }
      lappend lack [expr {$margin - $slack}]
      foreach {instance delay} [path_cell_delays $path_end] {
        dict lappend cells $instance [list $index [expr {$::slvt_speedup * $delay}]]
      }
      incr index
    }
    set ranked {}
    dict for {instance gains} $cells {
      set inst [$block findInst $instance]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $instance]]
      }
      if {$inst eq "NULL" || [string match $::spare_prefix* [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match HB* $master] || [string match ICG* $master] || [slvt_twin $master] eq ""} {
        continue
      }
      set score 0.0
      foreach gain $gains {
        lassign $gain path value
        set score [expr {$score + min($value, [lindex $lack $path])}]
      }
      lappend ranked [list $score $inst $gains]
    }

    # Greedy pass, best estimated gain first
    set swapped 0
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
      if {$slvt >= $cap} {
        break
      }
      lassign $entry score inst gains
      set useful 0.0
      foreach gain $gains {
        lassign $gain path value
        set useful [expr {$useful + min($value, max(0.0, [lindex $lack $path]))}]
      }
      if {$useful <= 0.0} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster [slvt_twin [[$inst getMaster] getName]]]
      foreach gain $gains {
        lassign $gain path value
        lset lack $path [expr {[lindex $lack $path] - $value}]
      }
      incr slvt
      incr swapped
    }
    incr swapped_total $swapped
    lappend lines [format "round %d: %d paths under %.0f ps, worst %.1f ps, %d cells moved to SLVT, %d of %d cells SLVT (cap %d)" \
      $round [llength $paths] $margin $worst $swapped $slvt $logic $cap]
    lappend lines "  worst path from [string map {\\ {}} $worst_end]"
    if {!$swapped} {
      break
    }
    estimate_parasitics -placement
  }
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
  puts "vt_swap: [join $lines "\nvt_swap: "]"
  return $swapped_total
}
