# ----------------------------------------------------------------------
# check_floorplan.tcl: placed layout against floorplan and scan targets
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl

set misses 0
set report [open $env(CHECK_REPORT) w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc result {passed name figure {limit ""}} {
  set word [expr {$passed ? "ok  " : "MISS"}]
  if {!$passed} {
    incr ::misses
  }
  say [format "%s %-34s %-28s %s" $word $name $figure $limit]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b {gap 0.0}} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx < $bux + $gap - 1e-6 && $blx < $aux + $gap - 1e-6
                && $aly < $buy + $gap - 1e-6 && $bly < $auy + $gap - 1e-6}]
}

# Side of a macro that holds its signal pins, as placed
proc pin_side {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin [$iterm getBBox]
      return [expr {abs([$pin xMin] - [$box xMin]) < abs([$box xMax] - [$pin xMax]) ? "west" : "east"}]
    }
  }
  return none
}

# Why a macro's clock pin is not driven by the clock gate of its own
# wrapper alone, or an empty string if it is
proc macro_clock_fault {inst} {
  set pin [$inst findITerm $::macro_clock_pin]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return "has no clock net"
  }
  set net [$pin getNet]
  if {[llength [$net getBTerms]] > 0} {
    return "is on port [[lindex [$net getBTerms] 0] getName]"
  }
  set driver ""
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm getInst] ne $inst} {
      lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$driver eq ""} {
    return "is on undriven net [$net getName]"
  }
  set gate [$driver getInst]
  set master [[$gate getMaster] getName]
  if {![is_clock_gate $master] || [[$driver getMTerm] getName] ne "GCLK"} {
    return "is driven by $master [$gate getName]"
  }
  set wrapper [regsub {[^.]+$} [$inst getName] {}]
  if {[string first $wrapper [$gate getName]] != 0} {
    return "is driven by the gate of another wrapper, [$gate getName]"
  }
  if {[llength $others] > 0} {
    return "shares its gate's net [$net getName] with [llength $others] loads, such as [lindex $others 0]"
  }
  return ""
}

# Points {x y ...} in square bins of the given width, keyed "column,row"
proc bin_points {points width} {
  set bins {}
  foreach point $points {
    lassign $point x y
    dict lappend bins "[expr {int(floor($x / $width))}],[expr {int(floor($y / $width))}]" $point
  }
  return $bins
}

# Binned points within a Manhattan distance of (x, y), which is at most
# the bin width
proc points_near {bins width x y distance} {
  set found {}
  set column [expr {int(floor($x / $width))}]
  set row    [expr {int(floor($y / $width))}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}],[expr {$row + $dy}]"
      if {![dict exists $bins $key]} {
        continue
      }
      foreach point [dict get $bins $key] {
        if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= $distance} {
          lappend found $point
        }
      }
    }
  }
  return $found
}

# Manhattan distance to the nearest binned point, or -1 if there is none.
# A point beyond the nine bins around (x, y) is farther than one bin
# width, so the full search is needed only when those nine hold nothing
# that near.
proc nearest_distance {bins width x y} {
  set best -1
  foreach point [points_near $bins $width $x $y $width] {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  if {$best >= 0} {
    return $best
  }
  dict for {key points} $bins {
    foreach point $points {
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best < 0 || $distance < $best} {
        set best $distance
      }
    }
  }
  return $best
}

# Class of a spare cell for a register change
proc spare_class {master_name} {
  if {[is_scan_flop $master_name]} {
    return flop
  }
  foreach {class pattern} {tie TIE* inverter INV* reset NAND2* reset NOR2* mux AOI22*} {
    if {[string match $pattern $master_name]} {
      return $class
    }
  }
  return gate
}

proc check_layout {} {
  global block
  set tech [ord::get_db_tech]

  # --------------------------------------------------------------------
  # Outline
  # --------------------------------------------------------------------

  set die  [$block getDieArea]
  set core [$block getCoreArea]
  set die_width  [um [$die xMax]]
  set die_height [um [$die yMax]]
  set points $::die_points
  lassign [notch_corner $points $die] notch_x notch_y
  set notch_x [um $notch_x]
  set notch_y [um $notch_y]
  set ratio [expr {$die_width / $die_height}]
  set notch_width_share  [expr {($die_width - $notch_x) / $die_width}]
  set notch_height_share [expr {($die_height - $notch_y) / $die_height}]
  result [expr {[llength $points] == 6}] "outline vertices" [llength $points] "6 (notched rectangle)"
  result [expr {abs($ratio - $::aspect_ratio) < 0.01}] "aspect ratio" [format "%.3f" $ratio] \
    [format "%.2f within 0.01" $::aspect_ratio]
  result [expr {abs($notch_width_share - $::notch_width_share) < 0.005}] "notch width share" \
    [format "%.3f of %.2f um" $notch_width_share $die_width] [format "%.2f within 0.005" $::notch_width_share]
  result [expr {abs($notch_height_share - $::notch_height_share) < 0.005}] "notch height share" \
    [format "%.3f of %.2f um" $notch_height_share $die_height] [format "%.2f within 0.005" $::notch_height_share]

  set core_notch_x [expr {$notch_x - ($die_width - [um [$core xMax]])}]
  set core_notch_y [expr {$notch_y - ($die_height - [um [$core yMax]])}]
  set rows_in_notch 0
  foreach row [$block getRows] {
    if {[overlaps [box_um [$row getBBox]] [list $core_notch_x $core_notch_y $die_width $die_height]]} {
      incr rows_in_notch
    }
  }
  result [expr {$rows_in_notch == 0}] "rows inside the notch" $rows_in_notch 0

  # --------------------------------------------------------------------
  # Utilization
  # --------------------------------------------------------------------

  # The target holds for the placed design. Tree, hold and repair cells
  # come later, so the final layout's figure is only reported.
  set usage [placed_utilization $block $points]
  set percent [expr {100.0 * [dict get $usage ratio]}]
  set target  [expr {100.0 * $::target_utilization}]
  set margin  [expr {100.0 * $::utilization_margin}]
  if {$::check_stage eq "final"} {
    say [format "     %-34s %-28s %s" "utilization, final" [format "%.2f %%" $percent] \
      [format "placed target %.0f %%" $target]]
  } else {
    result [expr {abs($percent - $target) <= $margin}] "utilization" \
      [format "%.2f %%" $percent] [format "%.0f %% within %.0f points" $target $margin]
  }
  say [format "     %-34s %.1f um2 cells, %.1f um2 macros, %.1f um2 core" "" \
    [dict get $usage cells] [dict get $usage macros] [dict get $usage core]]

  # --------------------------------------------------------------------
  # Threshold voltage mix
  # --------------------------------------------------------------------

  set logic_cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
      continue
    }
    incr logic_cells
    if {[string match $::slvt_pattern [$master getName]]} {
      incr slvt_cells
    }
  }
  set slvt_percent [expr {$logic_cells > 0 ? 100.0 * $slvt_cells / $logic_cells : 0.0}]
  result [expr {$logic_cells > 0 && $slvt_percent <= $::slvt_limit_percent}] "SLVT share" \
    [format "%.1f %% of %d cells" $slvt_percent $logic_cells] [format "at most %.0f %%" $::slvt_limit_percent]

  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  result [expr {$unplaced == 0}] "unplaced instances" $unplaced 0

  # --------------------------------------------------------------------
  # Macros
  # --------------------------------------------------------------------

  set banks {}
  set stores {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    if {$master eq $::bank_master} {
      lappend banks $inst
    } elseif {$master eq $::store_master} {
      lappend stores $inst
    }
  }
  result [expr {[llength $banks] == 10 && [llength $stores] == 2 && [llength $macros] == 12}] \
    "macros" "[llength $banks] banks, [llength $stores] stores" "10 and 2"

  # Grids: manufacturing, and the rows' sites
  set manufacturing [expr {max(1, [$tech getManufacturingGrid])}]
  set site_step [dbu $::site_width]
  set row_step  [dbu $::row_height]
  set off_grid {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] % $manufacturing || [$box yMin] % $manufacturing
        || ([$box xMin] - [$core xMin]) % $site_step || ([$box yMin] - [$core yMin]) % $row_step} {
      lappend off_grid [$inst getName]
    }
  }
  result [expr {[llength $off_grid] == 0}] "macros off the grids" [llength $off_grid] 0

  # Inside the notched core, and clear of each other by the halo
  set outside {}
  set crowded {}
  foreach inst $macros {
    set box [box_um [$inst getBBox]]
    lassign $box lx ly ux uy
    if {$lx < [um [$core xMin]] - 1e-6 || $ly < [um [$core yMin]] - 1e-6 || $ux > [um [$core xMax]] + 1e-6
        || $uy > [um [$core yMax]] + 1e-6 || ($ux > $core_notch_x + 1e-6 && $uy > $core_notch_y + 1e-6)} {
      lappend outside [$inst getName]
    }
    foreach other $macros {
      if {$other ne $inst && [overlaps $box [box_um [$other getBBox]] $::macro_halo]} {
        lappend crowded [$inst getName]
      }
    }
  }
  result [expr {[llength $outside] == 0}] "macros outside the notched core" [llength $outside] 0
  result [expr {[llength $crowded] == 0}] "macros within a halo of another" [llength $crowded] 0

  # Keep-outs: no standard cell within a halo of a macro
  set intruders 0
  set macro_boxes [lmap inst $macros {box_um [$inst getBBox]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [box_um [$inst getBBox]]
    foreach macro_box $macro_boxes {
      if {[overlaps $box $macro_box $::macro_halo]} {
        incr intruders
        if {$intruders <= 3} {
          say "     cell [$inst getName] at [lrange $box 0 1] lies in a macro halo"
        }
        break
      }
    }
  }
  result [expr {$intruders == 0}] "cells inside macro halos" $intruders "0 (halo $::macro_halo um)"


  # Tile banks: two columns of five in the west part, pins facing the channel
  set columns {}
  set center_sum 0.0
  foreach inst $banks {
    dict lappend columns [[$inst getBBox] xMin] $inst
    set center_sum [expr {$center_sum + [lindex [inst_center $inst] 0]}]
  }
  set channel_center [expr {[llength $banks] > 0 ? $center_sum / [llength $banks] : 0.0}]
  set wrong_side {}
  foreach inst $banks {
    set side [expr {[lindex [inst_center $inst] 0] < $channel_center ? "east" : "west"}]
    if {[pin_side $inst] ne $side} {
      lappend wrong_side "[$inst getName] ([$inst getOrient])"
    }
  }
  set column_x [lsort -integer [dict keys $columns]]
  set bank_layout_ok [expr {[llength $column_x] == 2}]
  foreach x $column_x {
    if {[llength [dict get $columns $x]] != 5} {
      set bank_layout_ok 0
    }
  }
  result $bank_layout_ok "bank columns" "[llength $column_x] columns" "2 columns of 5"
  if {$bank_layout_ok} {
    set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
    set channel [expr {[um [lindex $column_x 1]] - [um [lindex $column_x 0]] - $bank_width}]
    set east_edge [expr {[um [lindex $column_x 1]] + $bank_width}]
    result [expr {abs($channel - $::lane_channel) < $::macro_grid_x}] "lane channel between columns" \
      [format "%.2f um" $channel] [format "%.0f um" $::lane_channel]
    result [expr {$east_edge <= $::tile_path_east}] "tile path east edge" [format "%.2f um" $east_edge] \
      [format "at most %.0f um" $::tile_path_east]
  }
  result [expr {[llength $wrong_side] == 0}] "banks with pins away from channel" [llength $wrong_side] 0
  foreach item [lrange $wrong_side 0 2] {
    say "     $item"
  }

  # Store SRAMs: side by side under the notch's south inner edge, facing
  set link_low  $notch_x
  set link_high $die_width
  set store_ok [expr {[llength $stores] == 2}]
  if {$store_ok} {
    set stores [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $stores]
    lassign $stores west_store east_store
    lassign [box_um [$west_store getBBox]] wlx wly wux wuy
    lassign [box_um [$east_store getBBox]] elx ely eux euy
    set gap [expr {$elx - $wux}]
    set link_low  $wlx
    set link_high $eux
    set facing [expr {[pin_side $west_store] eq "east" && [pin_side $east_store] eq "west"}]
    set under [expr {$wlx >= $notch_x - 1e-6 && $wuy <= $core_notch_y + 1e-6 && $core_notch_y - $wuy < $::macro_grid_y
                     && abs($wly - $ely) < 1e-6}]
    result [expr {$gap >= $::min_store_channel}] "store channel" [format "%.2f um" $gap] \
      [format "at least %.0f um" $::min_store_channel]
    result $facing "store pins facing each other" "[$west_store getOrient] [$east_store getOrient]" "pins east, west"
    result $under "stores under the notch edge" [format "tops at %.2f, edge %.2f" $wuy $core_notch_y] \
      "side by side, below the edge"
  } else {
    result 0 "store SRAMs" [llength $stores] 2
  }

  # Macro clocks: each macro clock pin driven by the clock gate of its own
  # wrapper, whose output net has that pin as its only load
  set ungated {}
  foreach inst $macros {
    set fault [macro_clock_fault $inst]
    if {$fault ne ""} {
      lappend ungated "[$inst getName] $fault"
    }
  }
  result [expr {[llength $macros] > 0 && [llength $ungated] == 0}] "macro clocks on their own gate" \
    "[expr {[llength $macros] - [llength $ungated]}] of [llength $macros]" all
  foreach item [lrange $ungated 0 2] {
    say "     $item"
  }

  # --------------------------------------------------------------------
  # Pins
  # --------------------------------------------------------------------

  set tolerance [expr {$::pin_depth}]
  set pin_misses {}
  set counts {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      lappend pin_misses "$name has no pin"
      continue
    }
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        lassign [box_um $box] lx ly ux uy
        set layer [[$box getTechLayer] getName]
        set x [expr {($lx + $ux) / 2}]
        set y [expr {($ly + $uy) / 2}]
        if {[$bterm getSigType] in {POWER GROUND}} {
          set edge supply
        } elseif {$ly <= $tolerance} {
          set edge south
        } elseif {$lx <= $tolerance} {
          set edge west
        } elseif {abs($uy - $notch_y) <= $tolerance && $x >= $notch_x} {
          set edge notch_south
        } elseif {abs($ux - $notch_x) <= $tolerance && $y >= $notch_y} {
          set edge notch_west
        } else {
          set edge other
        }
        if {[string match "m_axi_*" $name]} {
          set group axi
          set ok [expr {$edge eq "south" && $x <= $::tile_path_east && $layer in $::south_layers}]
        } elseif {[string match "corr_*" $name]} {
          set group link
          set ok [expr {($edge eq "notch_south" && $layer in $::notch_south_layers
                         && $x >= $link_low && $x <= $link_high)
                        || ($edge eq "notch_west" && $layer in $::notch_west_layers
                            && $y - $notch_y <= $::link_corner_reach)}]
        } elseif {[regexp {^(s_axil_|irq$|clk$|cfg_clk$|rst_n$|cfg_rst_n$|scan_)} $name]} {
          set group west
          set ok [expr {$edge eq "west" && $layer in $::west_layers}]
          if {$name eq "clk"} {
            result [expr {abs($y - $die_height / 2) <= $::clock_pin_window * $die_height}] "clk pin height" \
              [format "%.2f of %.2f um" $y $die_height] \
              [format "within %.0f %% of the middle" [expr {100.0 * $::clock_pin_window}]]
          }
        } elseif {$edge eq "supply"} {
          set group $name
          set ok [expr {$layer eq $::max_signal_layer}]
        } else {
          set group other
          set ok 0
        }
        dict incr counts $group
        if {!$ok} {
          lappend pin_misses "$name on $layer at ([format %.2f $x], [format %.2f $y]) edge $edge"
        }
      }
    }
  }
  dict for {group count} $counts {
    say [format "     %-34s %d" "pins of group $group" $count]
  }
  foreach net_name [list $::power_net $::ground_net] {
    set sites [expr {[dict exists $counts $net_name] ? [dict get $counts $net_name] : 0}]
    result [expr {$sites >= $::min_bump_sites}] "$net_name landing pins on M7" $sites "at least $::min_bump_sites"
  }
  result [expr {[llength $pin_misses] == 0}] "pins off their edge or layer" [llength $pin_misses] 0
  foreach item [lrange $pin_misses 0 4] {
    say "     $item"
  }

  # --------------------------------------------------------------------
  # Scan chains
  # --------------------------------------------------------------------

  # A spare flop stays off the chains only while every input is on its own
  # group's ties, so one that a change has wired up must be chained
  set scan_flops 0
  set plain_flops 0
  set exempt {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $master]} {
      incr scan_flops
      if {[string match "$::spare_prefix*" [$inst getName]] && [spare_on_own_ties $inst]} {
        dict set exempt [$inst getName] 1
      }
    } elseif {[is_flop $master]} {
      incr plain_flops
    }
  }
  set needed [expr {$scan_flops - [dict size $exempt]}]
  result [expr {$plain_flops == 0}] "flops without scan" $plain_flops 0
  say [format "     %-34s %d" "spare flops exempt, on own ties" [dict size $exempt]]

  set chained 0
  set on_chain {}
  set chain_count 0
  set longest 0
  set chain_faults {}
  for {set index 0} {$index < $::scan_chain_count} {incr index} {
    set in_port [$block findBTerm "$::scan_in_port\[$index\]"]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
      lappend chain_faults "scan_in\[$index\] is not connected"
      continue
    }
    set net [$in_port getNet]
    set length 0
    set domains {}
    set end ""
    while {1} {
      set next [chain_successors $net]
      if {[llength $next] != 1} {
        set end "[llength $next] scan inputs after flop $length"
        break
      }
      if {[string match "*dbBTerm*" $next]} {
        set end [$next getName]
        break
      }
      incr length
      if {$length > $scan_flops} {
        set end "a loop"
        break
      }
      dict set on_chain [$next getName] 1
      dict set domains [flop_domain $next] 1
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL"} {
        set end "an open QN after flop $length"
        break
      }
    }
    incr chained $length
    set longest [expr {max($longest, $length)}]
    if {$end ne "$::scan_out_port\[$index\]"} {
      lappend chain_faults "chain $index ends at $end"
    } elseif {[dict size $domains] != 1} {
      lappend chain_faults "chain $index mixes [dict keys $domains]"
    } else {
      incr chain_count
    }
    say [format "     chain %2d %4d flops on %-12s ends at %s" $index $length [join [dict keys $domains] ,] $end]
  }
  result [expr {$chain_count == $::scan_chain_count}] "complete single-clock chains" $chain_count $::scan_chain_count
  result [expr {$longest <= $::max_chain_length}] "longest chain" $longest "at most $::max_chain_length"
  set chained_needed 0
  foreach name [dict keys $on_chain] {
    if {![dict exists $exempt $name]} {
      incr chained_needed
    }
  }
  result [expr {$chained == $chained_needed && $chained_needed == $needed}] "scan flops on a chain" \
    "$chained_needed of $needed" "all but exempt spares"
  foreach item [lrange $chain_faults 0 4] {
    say "     $item"
  }

  # Scan enable reaches every scan flop and every clock gate's test enable
  # through buffers and inverter pairs, none of its nets driving more than
  # twice the tree's fanout
  set enable [$block findBTerm $::scan_enable_port]
  set reached 0
  set inverted 0
  set on_enable {}
  set gates_reached 0
  set gates_inverted 0
  set gates_seen {}
  set widest 0
  set levels 0
  set nets {}
  if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    set nets [list [list [$enable getNet] 0]]
  }
  while {[llength $nets] > 0 && $levels < 32} {
    set next {}
    foreach entry $nets {
      lassign $entry net parity
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SE" && [is_scan_flop $master]} {
          dict set on_enable [$inst getName] 1
          if {$parity} {
            incr inverted
          } elseif {![dict exists $exempt [$inst getName]]} {
            incr reached
          }
        } elseif {[[$iterm getMTerm] getName] eq "SE" && [is_clock_gate $master]} {
          dict set gates_seen [$inst getName] 1
          if {$parity} {
            incr gates_inverted
          } else {
            incr gates_reached
          }
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend next [list [[$inst findITerm Y] getNet] [expr {[regexp {^(CK)?INV} $master] ? !$parity : $parity}]]
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set nets $next
    incr levels
  }
  result [expr {$reached == $needed && $inverted == 0}] "scan flops on scan_en" \
    "$reached of $needed, $inverted inverted" "all but exempt, none inverted"
  result [expr {$widest <= 2 * $::scan_enable_fanout}] "scan_en widest net" \
    "$widest loads, $levels levels" "at most [expr {2 * $::scan_enable_fanout}] loads"

  # A clock gate whose test enable is off the tree, on a tie for instance,
  # holds its registers still in shift
  set gates 0
  set stray_gates {}
  foreach inst [$block getInsts] {
    if {![is_clock_gate [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    if {![dict exists $gates_seen [$inst getName]]} {
      set net [[$inst findITerm SE] getNet]
      set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
      if {$net eq "NULL"} {
        set source "no net"
      } elseif {$driver eq ""} {
        set source "undriven net [$net getName]"
      } elseif {[string match "*dbBTerm*" $driver]} {
        set source "port [$driver getName]"
      } else {
        set source "[[[$driver getInst] getMaster] getName] [[$driver getInst] getName]"
      }
      lappend stray_gates "[$inst getName] takes SE from $source"
    }
  }
  result [expr {$gates_reached == $gates && $gates_inverted == 0}] "clock gates on scan_en" \
    "$gates_reached of $gates, $gates_inverted inverted" "all, none inverted"
  foreach item [lrange $stray_gates 0 2] {
    say "     $item"
  }

  # --------------------------------------------------------------------
  # Spare cells
  # --------------------------------------------------------------------

  set groups {}
  foreach inst [$block getInsts] {
    set prefix [spare_group_of [$inst getName]]
    if {$prefix ne ""} {
      dict set groups $prefix [string range [$inst getName] [string length $prefix] end] $inst
    }
  }

  # Complete: every kind once, of its own master, placed in one row
  set complete {}
  set incomplete {}
  set kind_counts {}
  dict for {prefix members} $groups {
    set faults {}
    set rows {}
    dict for {kind inst} $members {
      if {[dict exists $::spare_cells $kind]} {
        dict incr kind_counts $kind
      } else {
        lappend faults "extra $kind"
      }
    }
    foreach kind [dict keys $::spare_cells] {
      if {![dict exists $members $kind]} {
        lappend faults "no $kind"
        continue
      }
      set inst [dict get $members $kind]
      set master [[$inst getMaster] getName]
      if {$master ne "[dict get $::spare_cells $kind]_$::spare_vt"} {
        lappend faults "$kind is $master"
      }
      if {![$inst isPlaced]} {
        lappend faults "$kind unplaced"
      }
      dict set rows [[$inst getBBox] yMin] 1
    }
    if {[dict size $rows] > 1} {
      lappend faults "in [dict size $rows] rows"
    }
    if {[llength $faults] > 0} {
      lappend incomplete "$prefix: [join $faults {, }]"
    } else {
      lappend complete $prefix
    }
  }
  foreach kind [dict keys $::spare_cells] {
    set count [expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}]
    result [expr {$count == [dict size $groups] && $count > 0}] "spare cells $kind" $count \
      "[dict size $groups], one a group"
  }
  result [expr {[llength $complete] == [dict size $groups] && [llength $complete] > 0}] "complete spare groups" \
    "[llength $complete] of [dict size $groups]" "all, at least 1"
  foreach item [lrange $incomplete 0 2] {
    say "     $item"
  }

  # Ties: every input of a spare on a tie cell of its own group
  set untied {}
  dict for {prefix members} $groups {
    dict for {kind inst} $members {
      if {$kind ni $::spare_tie_kinds && ![spare_on_own_ties $inst]} {
        lappend untied [$inst getName]
      }
    }
  }

  # After a metal-only change the spares off their ties are working cells,
  # judged as such below, and their groups count as used
  set used {}
  set used_groups {}
  if {$::used_spares} {
    foreach name $untied {
      dict set used $name 1
      dict set used_groups [spare_group_of $name] 1
    }
    set unused {}
    foreach prefix $complete {
      if {![dict exists $used_groups $prefix]} {
        lappend unused $prefix
      }
    }
    say [format "     %-34s %d in %d groups" "spares in use" [dict size $used] [dict size $used_groups]]
    say [format "     %-34s %d of %d" "complete groups left unused" [llength $unused] [dict size $groups]]
    foreach item [lrange [lsort [dict keys $used]] 0 5] {
      say "     $item"
    }
  } else {
    result [expr {[llength $untied] == 0}] "spares off their group's ties" [llength $untied] 0
    foreach item [lrange $untied 0 2] {
      say "     $item"
    }
  }

  # Clock nets: from the clock ports through buffers, inverters and gates
  set clock_nets {}
  set frontier {}
  foreach name $::scan_clocks {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend frontier [$bterm getNet]
    }
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {[dict exists $clock_nets [$net getId]]} {
        continue
      }
      dict set clock_nets [$net getId] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set output ""
        if {[regexp {^(BUF|INV|HB|CKINV)} $master] && $pin eq "A"} {
          set output [$inst findITerm Y]
        } elseif {[is_clock_gate $master] && $pin eq "CLK"} {
          set output [$inst findITerm GCLK]
        }
        if {$output ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set frontier $next
  }
  set spares_chained {}
  set spares_clocked {}
  set used_flops 0
  set used_unclocked {}
  dict for {prefix members} $groups {
    dict for {kind inst} $members {
      set name [$inst getName]
      if {[dict exists $used $name]} {
        if {[is_scan_flop [[$inst getMaster] getName]]} {
          incr used_flops
          set clock [[$inst findITerm CLK] getNet]
          if {$clock eq "NULL" || ![dict exists $clock_nets [$clock getId]]} {
            lappend used_unclocked $name
          }
        }
        continue
      }
      if {[dict exists $on_chain $name] || [dict exists $on_enable $name]} {
        lappend spares_chained $name
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [dict exists $clock_nets [[$iterm getNet] getId]]} {
          lappend spares_clocked "$name/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
        }
      }
    }
  }
  say [format "     %-34s %d" "clock nets" [dict size $clock_nets]]
  result [expr {[dict size $clock_nets] > 0 && [llength $spares_chained] == 0}] "spares on a chain or scan_en" \
    [llength $spares_chained] 0
  result [expr {[dict size $clock_nets] > 0 && [llength $spares_clocked] == 0}] "spares on a clock net" \
    [llength $spares_clocked] 0
  foreach item [lrange [concat $spares_chained $spares_clocked] 0 2] {
    say "     $item"
  }
  if {$::used_spares} {
    result [expr {[llength $used_unclocked] == 0}] "used spare flops on a clock net" \
      "[expr {$used_flops - [llength $used_unclocked]}] of $used_flops" all
    foreach item [lrange $used_unclocked 0 2] {
      say "     $item"
    }
  }

  # Reach: the centre of every logic cell within the reach of the centre
  # of a complete group
  set reach $::spare_reach
  set centres {}
  set spare_points {}
  foreach prefix [expr {$::used_spares ? $unused : $complete}] {
    set lx ""
    dict for {kind inst} [dict get $groups $prefix] {
      lassign [box_um [$inst getBBox]] cx1 cy1 cx2 cy2
      if {$lx eq ""} {
        lassign [list $cx1 $cy1 $cx2 $cy2] lx ly ux uy
      }
      set lx [expr {min($lx, $cx1)}]
      set ly [expr {min($ly, $cy1)}]
      set ux [expr {max($ux, $cx2)}]
      set uy [expr {max($uy, $cy2)}]
      lassign [inst_center $inst] x y
      lappend spare_points [list $x $y [spare_class [[$inst getMaster] getName]]]
    }
    lappend centres [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}] $prefix]
  }
  set group_bins [bin_points $centres $reach]
  set worst -1
  set worst_cell ""
  set beyond 0
  set reached_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
      continue
    }
    incr reached_cells
    lassign [inst_center $inst] x y
    set distance [nearest_distance $group_bins $reach $x $y]
    if {$distance < 0} {
      set distance Inf
    }
    if {$distance > $reach} {
      incr beyond
    }
    if {$worst_cell eq "" || $distance > $worst} {
      set worst $distance
      set worst_cell [format "%s at (%.1f, %.1f)" [$inst getName] $x $y]
    }
  }
  set figure [expr {$worst eq "Inf" ? "no group" : [format "%.1f um, %d cells over" $worst $beyond]}]
  if {$::used_spares} {
    say [format "     %-34s %-28s %s" "spare reach left, worst cell" $figure [format "reported, %.0f um before use" $reach]]
  } else {
    result [expr {$reached_cells > 0 && $beyond == 0}] "spare reach, worst cell" $figure [format "at most %.0f um" $reach]
  }
  say "     worst cell $worst_cell, of $reached_cells logic cells"

  # Capacity at the register file: each new bit of a word takes a spare
  # flop with an inverter for Q, a NAND2 or NOR2 for the synchronous reset
  # and an AOI22 for the enable mux, and further gates come on top
  set register_pattern u_regs.*
  set bits $::spare_word_flops
  set spare_bins [bin_points $spare_points $reach]
  set words {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $register_pattern $name] || ![is_flop [[$inst getMaster] getName]]
        || [spare_group_of $name] ne ""} {
      continue
    }
    set word [regsub {\\?\[\d+\\?\]$} [regsub {\$_[A-Z0-9_]*$} $name {}] {}]
    lassign [inst_center $inst] x y
    set counts [dict create flop 0 inverter 0 reset 0 mux 0 gate 0 tie 0]
    foreach point [points_near $spare_bins $reach $x $y $reach] {
      dict incr counts [lindex $point 2]
    }
    dict with counts {
      set gates [expr {$inverter + $reset + $mux + $gate}]
      set further [expr {$gates - 3 * $bits}]
      set margin [expr {min($flop - $bits, $inverter - $bits, $reset - $bits, $mux - $bits,
                            $further - $::spare_word_gates)}]
      set figures [format "%d flops, %d INV, %d NAND2 or NOR2, %d AOI22, %d further gates" \
        $flop $inverter $reset $mux $further]
    }
    if {![dict exists $words $word] || $margin < [lindex [dict get $words $word] 0]} {
      dict set words $word [list $margin [format "%s at (%.1f, %.1f)" $name $x $y] $figures]
    }
  }
  set short 0
  set worst_word ""
  set tied_words 0
  dict for {word entry} $words {
    set margin [lindex $entry 0]
    if {$margin < 0} {
      incr short
    }
    if {$worst_word eq "" || $margin < [lindex [dict get $words $worst_word] 0]} {
      set worst_word $word
      set tied_words 1
    } elseif {$margin == [lindex [dict get $words $worst_word] 0]} {
      incr tied_words
    }
  }
  if {$::used_spares} {
    say [format "     %-34s %-28s %s" "register words short, left" "$short of [dict size $words]" "reported, 0 before use"]
  } else {
    result [expr {[dict size $words] > 0 && $short == 0}] "register words short of spares" \
      "$short of [dict size $words]" 0
  }
  say [format "     needed at every register flop: %d flops, each with INV, NAND2 or NOR2 and AOI22, and %d further gates within %.0f um" \
    $bits $::spare_word_gates $reach]
  if {$worst_word ne ""} {
    lassign [dict get $words $worst_word] margin flop figures
    say "     worst word $worst_word, margin $margin ($tied_words words at that margin), at $flop"
    say "     $figures"
  }

  # --------------------------------------------------------------------
  # Layers
  # --------------------------------------------------------------------

  set allowed {}
  foreach layer $::signal_layers {
    lappend allowed $layer
  }
  # The database's Tcl interface lists no shapes of a routed wire, so each
  # wire is read through the decoder
  set high_shapes 0
  set decoder [odb::dbWireDecoder]
  set path_codes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                       $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
        if {$layer ne "" && $layer ni $allowed} {
          incr high_shapes
        }
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          if {[$via getTopLayer] ne "NULL" && [[$via getTopLayer] getName] ni $allowed} {
            incr high_shapes
          }
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      } elseif {$opcode in $path_codes} {
        set layer [$decoder getLayer]
      } else {
        continue
      }
      if {$layer ne "NULL" && [$layer getName] ni $allowed} {
        incr high_shapes
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni $allowed} {
          incr high_shapes
        }
      }
    }
  }
  # Reading a notched outline blocks every layer over the notch
  set notch_box [list [dbu $notch_x] [dbu $notch_y] [$die xMax] [$die yMax]]
  set top_number [[$tech findLayer $::max_signal_layer] getNumber]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $notch_box} {
      continue
    }
    if {[[$box getTechLayer] getNumber] > $top_number} {
      incr high_shapes
    }
  }
  set high_tracks {}
  foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] ni $allowed} {
      lappend high_tracks [[$grid getTechLayer] getName]
    }
  }
  result [expr {$high_shapes == 0}] "shapes above $::max_signal_layer" $high_shapes 0
  result [expr {[llength $high_tracks] == 0}] "tracks above $::max_signal_layer" [llength $high_tracks] 0
  result [expr {$::max_signal_layer eq "M7" && [lindex $::signal_layers end] eq "M7"}] "flow's top routing layer" \
    $::max_signal_layer M7
  set tech_extra {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $allowed} {
      lappend tech_extra [$layer getName]
    }
  }
  if {[llength $tech_extra] > 0} {
    say "note technology LEF still has routing layers [join $tech_extra {, }]"
  }

  # --------------------------------------------------------------------
  # Power straps
  # --------------------------------------------------------------------

  foreach layer_name {M6 M7} {
    set share [strap_share $block $layer_name]
    result [expr {$share <= $::max_strap_share}] "$layer_name supply strap share" \
      [format "%.1f %% of tracks" [expr {100.0 * $share}]] [format "at most %.0f %%" [expr {100.0 * $::max_strap_share}]]
  }
}

# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

if {[catch {
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $env(CHECK_DEF)
  set check_stage [expr {[info exists env(CHECK_STAGE)] ? $env(CHECK_STAGE) : "placed"}]
  set used_spares [expr {[info exists env(CHECK_USED_SPARES)] && $env(CHECK_USED_SPARES) eq "1"}]
  set block [ord::get_db_block]

  # The outline's vertices come from the DEF itself, which the database's
  # Tcl interface cannot list here
  set def [open $env(CHECK_DEF)]
  set text [read $def]
  close $def
  if {![regexp {DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;} $text -> corners]} {
    error "no DIEAREA in $env(CHECK_DEF)"
  }
  set die_points [lmap {x y} [regexp -all -inline {\-?\d+} $corners] {list $x $y}]
  say "Floorplan and scan check of $env(CHECK_DEF)"
  check_layout
} message]} {
  say "MISS the check could not run: $message"
  close $report
  exit 2
}
if {$misses > 0} {
  say "FAIL $misses misses"
  close $report
  exit 1
}
say "PASS"
close $report
exit 0
