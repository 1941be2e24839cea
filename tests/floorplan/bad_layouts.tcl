# ----------------------------------------------------------------------
# bad_layouts.tcl: placed layouts that the floorplan check must fail
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow config.tcl]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl

set case_name $env(BAD_CASE)
set case_file [file join $env(BAD_DIR) $case_name.def]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $env(CHECK_DEF)
set block [ord::get_db_block]

proc find_bank {block pattern} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::bank_master && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no bank matches $pattern"
}

# ----------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------

# Complete groups as {prefix x y cells}, x and y the centre in microns
proc complete_spare_groups {block} {
  set members {}
  foreach inst [$block getInsts] {
    set prefix [spare_group_of [$inst getName]]
    if {$prefix ne ""} {
      dict lappend members $prefix $inst
    }
  }
  set groups {}
  dict for {prefix cells} $members {
    if {[llength $cells] != [dict size $::spare_cells]} {
      continue
    }
    set lx ""
    foreach inst $cells {
      set box [$inst getBBox]
      if {$lx eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
      }
      set lx [expr {min($lx, [$box xMin])}]
      set ly [expr {min($ly, [$box yMin])}]
      set ux [expr {max($ux, [$box xMax])}]
      set uy [expr {max($uy, [$box yMax])}]
    }
    lappend groups [list $prefix [expr {([um $lx] + [um $ux]) / 2}] [expr {([um $ly] + [um $uy]) / 2}] $cells]
  }
  return $groups
}

proc remove_spare_group {block prefix} {
  foreach inst [$block getInsts] {
    if {[spare_group_of [$inst getName]] eq $prefix} {
      odb::dbInst_destroy $inst
    }
  }
  foreach level {lo hi} {
    set net [$block findNet $prefix$level]
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# Distances to the nearest and second nearest group and the index of the
# nearest, by Manhattan distance between centres
proc nearest_groups {groups x y} {
  set first Inf
  set second Inf
  set nearest -1
  set index 0
  foreach group $groups {
    set distance [expr {abs($x - [lindex $group 1]) + abs($y - [lindex $group 2])}]
    if {$distance < $first} {
      set second $first
      set first $distance
      set nearest $index
    } elseif {$distance < $second} {
      set second $distance
    }
    incr index
  }
  return [list $first $nearest $second]
}

# Least margin of a flop over the spares that a register change needs
# within the reach: flops, inverters, NAND2 or NOR2, AOI22 and further gates
proc capacity_margin {spares x y} {
  set counts [dict create flop 0 inverter 0 reset 0 mux 0 gate 0 tie 0]
  foreach spare $spares {
    lassign $spare sx sy class
    if {abs($x - $sx) + abs($y - $sy) <= $::spare_reach} {
      dict incr counts $class
    }
  }
  set bits $::spare_word_flops
  dict with counts {
    set further [expr {$inverter + $reset + $mux + $gate - 3 * $bits}]
    return [expr {min($flop - $bits, $inverter - $bits, $reset - $bits, $mux - $bits,
                      $further - $::spare_word_gates)}]
  }
}

proc spare_points {groups} {
  set spares {}
  foreach group $groups {
    foreach inst [lindex $group 3] {
      set master [[$inst getMaster] getName]
      set class gate
      if {[is_scan_flop $master]} {
        set class flop
      } else {
        foreach {name pattern} {tie TIE* inverter INV* reset NAND2* reset NOR2* mux AOI22*} {
          if {[string match $pattern $master]} {
            set class $name
            break
          }
        }
      }
      lappend spares [concat [inst_center $inst] $class]
    }
  }
  return $spares
}

proc register_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match u_regs.* [$inst getName]] && [is_flop [[$inst getMaster] getName]]
        && [spare_group_of [$inst getName]] eq ""} {
      lappend flops $inst
    }
  }
  return $flops
}

proc logic_cell_centres {block} {
  set centres {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
        || [spare_group_of [$inst getName]] ne ""} {
      continue
    }
    lappend centres [inst_center $inst]
  }
  return $centres
}

# East edge of the register strip, in microns
proc strip_east {block} {
  set east ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::bank_master} {
      set x [um [[$inst getBBox] xMin]]
      if {$east eq "" || $x < $east} {
        set east $x
      }
    }
  }
  return [expr {$east - $::macro_halo}]
}

switch $case_name {

  macro_moved {
    # A luma bank pushed 20 um into the lane channel
    set expected "cells inside macro halos"
    set bank [find_bank $block "*luma_bank*0*"]
    set x [[$bank getBBox] xMin]
    set y [[$bank getBBox] yMin]
    $bank setPlacementStatus PLACED
    $bank setLocation [expr {$x + [dbu 20.088]}] $y
  }

  macro_orient {
    # A west-column bank with its pins turned away from the channel
    set expected "banks with pins away from channel"
    set bank [find_bank $block "*chroma_bank*2*"]
    set x [[$bank getBBox] xMin]
    set y [[$bank getBBox] yMin]
    $bank setPlacementStatus PLACED
    $bank setOrient R0
    $bank setLocation $x $y
  }

  pin_edge {
    # An AXI4 read pin moved to the west edge
    set expected "pins off their edge or layer"
    set bterm [$block findBTerm "m_axi_rd_araddr\[0\]"]
    odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] 0 [dbu 30.0] [dbu $pin_depth] [expr {[dbu 30.0] + 24}]
    $pin setPlacementStatus PLACED
  }

  halo_cell {
    # A logic cell just east of a bank, inside its halo
    set expected "cells inside macro halos"
    set bank [find_bank $block "*cur_bank*1*"]
    set x [expr {[[$bank getBBox] xMax] + [dbu 0.54]}]
    set y [expr {[[$bank getBBox] yMin] + [dbu 2.7]}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation $x $y
        break
      }
    }
  }

  long_chain {
    # The last flop of chain 0 feeds the first flop of chain 1, so one chain
    # holds both and scan_in[1] drives nothing
    set expected "complete single-clock chains"
    set first [lindex [chain_successors [[$block findBTerm "$scan_in_port\[1\]"] getNet]] 0]
    set net [[$block findBTerm "$scan_in_port\[0\]"] getNet]
    set last_net ""
    while {1} {
      set next [lindex [chain_successors $net] 0]
      if {$next eq "" || [string match "*dbBTerm*" $next]} {
        break
      }
      set net [[$next findITerm QN] getNet]
      set last_net $net
    }
    [$first findITerm SI] disconnect
    [$first findITerm SI] connect $last_net
  }

  gate_tied {
    # The test enable of one clock gate back on a tie cell of its own, as
    # synthesis leaves an inferred gate
    set expected "clock gates on scan_en"
    set gate ""
    foreach inst [$block getInsts] {
      if {[is_clock_gate [[$inst getMaster] getName]]} {
        set gate $inst
        break
      }
    }
    if {$gate eq ""} {
      error "no clock gate to tie"
    }
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] [$gate getName]_se_tie]
    $tie setLocation {*}[$gate getLocation]
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block [$gate getName]_se_low]
    [$tie findITerm L] connect $tie_net
    [$gate findITerm SE] disconnect
    [$gate findITerm SE] connect $tie_net
  }

  layer_m8 {
    # A VDD landing pin moved to M8, which the seven-layer technology lacks,
    # so the DEF text is edited after it is written
    set expected "the check could not run"
  }

  slvt_share {
    # Every third logic cell swapped for its SLVT twin, a third of the
    # cells against the quarter allowed
    set expected "SLVT share"
    set index 0
    set swapped 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
      }
      if {[incr index] % 3 == 0} {
        set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL}]]
        if {$twin ne "NULL"} {
          $inst swapMaster $twin
          incr swapped
        }
      }
    }
    if {$swapped == 0} {
      error "no cell has an SLVT twin: the SLVT LEF was not read"
    }
  }

  utilization_high {
    # Unconnected buffers that add five points of utilization, as a netlist
    # grown past the frozen outline would
    set expected "utilization"
    set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    set count [expr {int(ceil(0.05 * 23674.0 / [master_area $buffer]))}]
    set core [$block getCoreArea]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $buffer grown_$index]
      $inst setLocation [expr {[$core xMin] + [dbu 2.0]}] [expr {[$core yMin] + [dbu 0.27]}]
      $inst setPlacementStatus PLACED
    }
  }

  spare_hole {
    # With the core grid at 14 um no single group leaves a cell more than
    # about 21 um from the rest, so the groups round the grid group nearest
    # the mean of the logic cells go out, ring by ring, until some logic
    # cell lies beyond the reach
    set groups [complete_spare_groups $block]
    set east   [strip_east $block]
    set centres [logic_cell_centres $block]
    set x_sum 0.0
    set y_sum 0.0
    foreach centre $centres {
      set x_sum [expr {$x_sum + [lindex $centre 0]}]
      set y_sum [expr {$y_sum + [lindex $centre 1]}]
    }
    set mean_x [expr {$x_sum / [llength $centres]}]
    set mean_y [expr {$y_sum / [llength $centres]}]
    set chosen ""
    foreach group $groups {
      lassign $group prefix x y
      set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
      if {$x > $east && ($chosen eq "" || $distance < [lindex $chosen 1])} {
        set chosen [list $group $distance]
      }
    }
    lassign [lindex $chosen 0] chosen_prefix chosen_x chosen_y
    set worst 0.0
    for {set radius 0.0} {$radius <= 4.0 * $spare_pitch} {set radius [expr {$radius + $spare_pitch / 2.0}]} {
      set kept {}
      set taken {}
      foreach group $groups {
        lassign $group prefix x y
        if {abs($x - $chosen_x) + abs($y - $chosen_y) <= $radius + 1e-6} {
          lappend taken $prefix
        } else {
          lappend kept $group
        }
      }
      set worst 0.0
      foreach centre $centres {
        lassign $centre x y
        set worst [expr {max($worst, [lindex [nearest_groups $kept $x $y] 0])}]
      }
      if {$worst > $spare_reach} {
        break
      }
    }
    if {$worst <= $spare_reach} {
      error "no ring of groups round $chosen_prefix opens a hole beyond the reach"
    }
    foreach prefix $taken {
      remove_spare_group $block $prefix
    }
    puts [format "removed %d groups within %.1f um of %s at (%.1f, %.1f), farthest cell then %.1f um from a group" \
      [llength $taken] $radius $chosen_prefix $chosen_x $chosen_y $worst]
    set expected "spare reach, worst cell"
  }

  spare_strip {
    # The strip group nearest the register flop with the least capacity
    # margin
    set expected "register words short of spares"
    set groups [complete_spare_groups $block]
    set east   [strip_east $block]
    set spares [spare_points $groups]
    set tightest ""
    foreach inst [register_flops $block] {
      lassign [inst_center $inst] x y
      set margin [capacity_margin $spares $x $y]
      if {$tightest eq "" || $margin < [lindex $tightest 0]} {
        set tightest [list $margin $inst $x $y]
      }
    }
    lassign $tightest margin flop fx fy
    set chosen ""
    foreach group $groups {
      lassign $group prefix x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$x < $east && ($chosen eq "" || $distance < [lindex $chosen 0])} {
        set chosen [list $distance $prefix]
      }
    }
    lassign $chosen distance prefix
    remove_spare_group $block $prefix
    set left [capacity_margin [spare_points [complete_spare_groups $block]] $fx $fy]
    puts [format "removed %s, %.1f um from %s, whose margin goes from %d to %d" \
      $prefix $distance [$flop getName] $margin $left]
    if {$left >= 0} {
      error "removing $prefix leaves [$flop getName] its capacity"
    }
  }

  spare_clocked {
    # The clock pin of the first spare flop moved onto the clock net of the
    # nearest flop on clk
    set expected "spares on a clock net"
    set spare [$block findInst "[spare_group_prefix 0]flop"]
    lassign [inst_center $spare] sx sy
    set leaf ""
    foreach inst [$block getInsts] {
      if {![is_scan_flop [[$inst getMaster] getName]] || [spare_group_of [$inst getName]] ne ""
          || [flop_domain $inst] ne "clk/rise"} {
        continue
      }
      lassign [inst_center $inst] x y
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$leaf eq "" || $distance < [lindex $leaf 0]} {
        set leaf [list $distance [[$inst findITerm CLK] getNet]]
      }
    }
    if {$leaf eq ""} {
      error "no flop on clk"
    }
    [$spare findITerm CLK] disconnect
    [$spare findITerm CLK] connect [lindex $leaf 1]
    puts "moved [$spare getName]/CLK onto [[lindex $leaf 1] getName]"
  }

  flop_unchained {
    # The middle flop of chain 0 taken out of the chain, with its scan
    # input on a tie cell, while every chain stays complete
    set expected "scan flops on a chain"
    set chain {}
    set net [[$block findBTerm "$scan_in_port\[0\]"] getNet]
    while {1} {
      set next [lindex [chain_successors $net] 0]
      if {$next eq "" || [string match "*dbBTerm*" $next]} {
        break
      }
      lappend chain $next
      set net [[$next findITerm QN] getNet]
    }
    set middle [expr {[llength $chain] / 2}]
    set flop [lindex $chain $middle]
    set after [lindex $chain $middle+1]
    if {$after eq ""} {
      error "chain 0 is too short"
    }
    set before_net [[$flop findITerm SI] getNet]
    [$after findITerm SI] disconnect
    [$after findITerm SI] connect $before_net
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] unchained_si_tie]
    $tie setLocation {*}[$flop getLocation]
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block unchained_si_low]
    [$tie findITerm L] connect $tie_net
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $tie_net
    puts "took [$flop getName] off chain 0"
  }

  macro_on_leaf {
    # The clock pin of one bank taken off its gate and hung on the register
    # clock net that the gate takes, so that the gate is bypassed
    set expected "macro clocks on their own gate"
    set bank [find_bank $block "*luma_bank*0*"]
    set pin [$bank findITerm $macro_clock_pin]
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || ![is_clock_gate [[$gate getMaster] getName]]} {
      error "[$bank getName] is not clocked by a gate"
    }
    set leaf [[$gate findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
      error "[$gate getName] has no clock"
    }
    $pin disconnect
    $pin connect $leaf
    puts "moved [$bank getName]/$macro_clock_pin from [$gate getName] onto [$leaf getName]"
  }

  default {
    error "unknown case $case_name"
  }
}

write_def $case_file

if {$case_name eq "layer_m8"} {
  set def [open $case_file]
  set text [read $def]
  close $def
  if {[regsub {(- VDD \+ NET VDD[^;]*?\+ LAYER )M7 } $text {\1M8 } text] != 1} {
    error "no VDD landing pin to move"
  }
  set def [open $case_file w]
  puts -nonewline $def $text
  close $def
}
set expect [open [file rootname $case_file].expect w]
puts $expect $expected
close $expect
puts "wrote $case_file"
