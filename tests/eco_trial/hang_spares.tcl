# ----------------------------------------------------------------------
# hang_spares.tcl: strip spare flops on gated register clock leaves
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow config.tcl]
source $flow_dir/closing_config.tcl
source $flow_dir/common.tcl
source $flow_dir/closing.tcl
source $flow_dir/spares.tcl

set trial_dir $env(TRIAL_DIR)
set started [clock seconds]
load_corners [file join $trial_dir 6_final_copy.odb] 1
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Register clock leaves
# ----------------------------------------------------------------------

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Leaves below the port through tree buffers and clock gates, each with a
# flag that is set once a clock gate lies between it and the port
proc clock_leaves {net gated} {
  set leaves {}
  if {[drives_registers $net]} {
    lappend leaves [list $net $gated]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    if {[regexp {^BUF} $master]} {
      set output [$inst findITerm Y]
      set below $gated
    } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
      set below 1
    }
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend leaves {*}[clock_leaves [$output getNet] $below]
    }
  }
  return $leaves
}

set gated_leaves {}
set free_leaves 0
foreach entry [clock_leaves [[$block findBTerm $balanced_clock] getNet] 0] {
  lassign $entry net gated
  if {$gated} {
    lappend gated_leaves $net
  } else {
    incr free_leaves
  }
}
puts "trial: $balanced_clock has [llength $gated_leaves] gated and $free_leaves ungated register leaves"
if {![llength $gated_leaves]} {
  error "trial: no gated leaf below $balanced_clock"
}

# ----------------------------------------------------------------------
# Strip groups
# ----------------------------------------------------------------------

# The strip column is every group west of the west bank column and its halo
set bank_x ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set x [[$inst getBBox] xMin]
    if {$bank_x eq "" || $x < $bank_x} {
      set bank_x $x
    }
  }
}
set strip_east [expr {$bank_x - [dbu $macro_halo]}]

set strip_flops {}
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}g*_flop" [$inst getName]] && [[$inst getBBox] xMax] <= $strip_east} {
    lappend strip_flops $inst
  }
}
set strip_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $strip_flops]
puts "trial: [llength $strip_flops] spare flops in the register strip column"
if {![llength $strip_flops]} {
  error "trial: no spare flop west of the bank column"
}

# ----------------------------------------------------------------------
# Wire lengths before the change
# ----------------------------------------------------------------------

proc wire_lengths {block} {
  set lengths {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    dict set lengths [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  }
  return $lengths
}
set lengths_before [wire_lengths $block]

# ----------------------------------------------------------------------
# Clock pins on the nearest gated leaf
# ----------------------------------------------------------------------

global_route -start_incremental

set hung {}
set touched {}
foreach flop $strip_flops {
  set box [$flop getBBox]
  set nearest ""
  set nearest_distance ""
  foreach leaf $gated_leaves {
    set driver [[net_driver $leaf] getInst]
    set driver_box [$driver getBBox]
    set distance [expr {abs([$driver_box xCenter] - [$box xCenter]) + abs([$driver_box yCenter] - [$box yCenter])}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set clock_pin [$flop findITerm CLK]
  set tie_net [$clock_pin getNet]
  set sink_distance ""
  set pin_box [$clock_pin getBBox]
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} {
      set sink_box [$iterm getBBox]
      set distance [expr {abs([$sink_box xCenter] - [$pin_box xCenter]) + abs([$sink_box yCenter] - [$pin_box yCenter])}]
      if {$sink_distance eq "" || $distance < $sink_distance} {
        set sink_distance $distance
      }
    }
  }
  # The spares and their tie nets are held against repair, and the hold
  # is lifted for the change alone
  set held [list [$flop isDoNotTouch] [$tie_net isDoNotTouch] [$nearest isDoNotTouch]]
  $flop setDoNotTouch 0
  $tie_net setDoNotTouch 0
  $nearest setDoNotTouch 0
  $clock_pin disconnect
  $clock_pin connect $nearest
  $flop setDoNotTouch [lindex $held 0]
  $tie_net setDoNotTouch [lindex $held 1]
  $nearest setDoNotTouch [lindex $held 2]
  lappend hung [list [$flop getName] [$nearest getName] [[[net_driver $nearest] getInst] getName] \
    [format %.2f [um $nearest_distance]] [format %.2f [um $sink_distance]] [$tie_net getName]]
  foreach net [list $nearest $tie_net] {
    dict set touched [$net getName] $net
  }
}

# ----------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "trial: [dict size $touched] nets are routed again"

set congestion_file [file join $trial_dir congestion.rpt]
file delete $congestion_file
global_route -end_incremental -congestion_report_file $congestion_file
set overflow [route_overflow $congestion_file]

set drc_file [file join $trial_dir drc.rpt]
detailed_route -output_drc $drc_file -droute_end_iter $route_iterations \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
set markers [route_markers $drc_file]
set violations [dict get $markers all]

# ----------------------------------------------------------------------
# Trial database and net list
# ----------------------------------------------------------------------

# Written ahead of any extraction, which drops the router's patches
write_db [file join $trial_dir 6_trial.odb]

set lengths_after [wire_lengths $block]
set moved 0
set moved_length 0
set clock_moved {}
dict for {name length} $lengths_after {
  if {[dict exists $touched $name] || ![dict exists $lengths_before $name]} {
    continue
  }
  set before [dict get $lengths_before $name]
  if {$before != $length} {
    incr moved
    incr moved_length [expr {abs($length - $before)}]
    if {[[$block findNet $name] getSigType] eq "CLOCK"} {
      lappend clock_moved $name
    }
  }
}

set handle [open [file join $trial_dir trial_nets.txt] w]
foreach entry $hung {
  lassign $entry flop leaf driver distance sink_distance tie_net
  puts $handle [list hung $flop $leaf $driver $distance $sink_distance $tie_net]
}
dict for {name net} $touched {
  puts $handle [list net $name [format %.2f [um [dict get $lengths_before $name]]] \
    [format %.2f [um [dict get $lengths_after $name]]] [$net getSigType]]
}
puts $handle [list leaves [llength $gated_leaves] $free_leaves]
puts $handle [list route $overflow $violations [dict get $markers notch]]
puts $handle [list others $moved [format %.2f [um $moved_length]] $clock_moved]
close $handle

puts [format "trial: %d flops hung, overflow %d, %d router markers, %d other nets rewired (%.2f um), %d seconds" \
  [llength $hung] $overflow $violations $moved [um $moved_length] [expr {[clock seconds] - $started}]]
if {$overflow > 0} {
  error "trial: the incremental global route left $overflow gcell edges over capacity"
}
if {$violations > 0} {
  error "trial: $violations violations left after detailed routing, see $drc_file"
}
