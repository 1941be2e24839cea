# ----------------------------------------------------------------------
# cts.tcl: clock trees, timing repair and legalization
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/closing_config.tcl
source $flow_dir/common.tcl
source $flow_dir/closing.tcl
source $flow_dir/scan.tcl
source $flow_dir/vt_swap.tcl

set started [clock seconds]
load_corners [file join $results_dir 3_place.odb] 0
set block [ord::get_db_block]

# The scan-enable tree is held through every repair below, which would
# else rebuffer it for a port that is static in functional mode
set enable_tree [scan_enable_tree_nets $block]
foreach net $enable_tree {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

buffer_ports -buffer_cell $port_buffer
detailed_placement

# ----------------------------------------------------------------------
# SRAM gate clock pins off the tree
# ----------------------------------------------------------------------

# The clock gate of a macro's own wrapper where that gate alone drives the
# macro's clock pin, else an empty string
proc own_sram_gate {inst} {
  set net [[$inst findITerm $::macro_clock_pin] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set wrapper [regsub {[^.]+$} [$inst getName] {}]
  set gate ""
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst} {
      continue
    }
    if {$gate ne "" || ![is_clock_gate [[$other getMaster] getName]] || [[$iterm getMTerm] getName] ne "GCLK"
        || [string first $wrapper [$other getName]] != 0} {
      return ""
    }
    set gate $other
  }
  return $gate
}

proc check_sram_gates {block step} {
  set faults {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [own_sram_gate $inst] eq ""} {
      lappend faults [$inst getName]
    }
  }
  if {[llength $faults] > 0} {
    error "cts: after $step, [llength $faults] macro clock pins are not driven by their own gate alone: [lrange $faults 0 3]"
  }
}

# Each macro's clock pin stays on the gate of its wrapper. The tree builder
# would give the gates a tree of their own, clocked well before the
# registers that the SRAMs talk to, so each gate's clock pin is taken off
# here and hung on the register tree once it stands.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate [own_sram_gate $inst]
  if {$gate eq ""} {
    error "cts: [$inst getName] is not clocked by the gate of its own wrapper alone"
  }
  set pin [$gate findITerm CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$gate getName] has no clock on CLK"
  }
  dict set sram_gates [$inst getName] [list [$gate getName] [$net getName]]
  $pin disconnect
}
puts "cts: [dict size $sram_gates] SRAM gate clock pins taken off their nets"

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options

# ----------------------------------------------------------------------
# SRAM gates on the register tree
# ----------------------------------------------------------------------

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Nets below a clock net through tree buffers that reach register clock pins
proc leaf_nets {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      if {[drives_registers $current]} {
        lappend leaves $current
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $leaves
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Lower left corner of a cell of the master placed beside the macro's
# clock pin, outside the halo, at the given distance from it
proc beside_clock_pin {inst pin_box master offset} {
  set box  [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set halo [dbu $::macro_halo]
  if {[$pin_box xCenter] - [$box xMin] < [$box xMax] - [$pin_box xCenter]} {
    set x [expr {[$box xMin] - $halo - $offset - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo + $offset}]
  }
  set row [dbu $::row_height]
  set y [expr {[$core yMin] + (([$pin_box yCenter] - [$core yMin]) / $row) * $row}]
  return [list $x $y]
}

# Each SRAM gate's clock pin gets a copy of the nearest leaf buffer below
# its net, fed from the same net. The copy sees the leaf's latency without
# loading the leaf, whose registers would else see a slower edge. The gate
# goes beside its macro's clock pin and the copy beside the gate.
set hung {}
set sram_copies {}
set sram_leaves {}
set index 0
dict for {name entry} $sram_gates {
  lassign $entry gate_name net_name
  set inst [$block findInst $name]
  set gate [$block findInst $gate_name]
  set pin_box [[$inst findITerm $macro_clock_pin] getBBox]
  set nearest ""
  set nearest_distance 1e12
  foreach leaf [leaf_nets [$block findNet $net_name]] {
    set driver [leaf_driver $leaf]
    if {$driver eq ""} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no register tree below $net_name for $gate_name"
  }
  dict set sram_leaves $name [$nearest getName]
  $gate setLocation {*}[beside_clock_pin $inst $pin_box [$gate getMaster] 0]
  $gate setPlacementStatus PLACED
  set leaf_buffer [[leaf_driver $nearest] getInst]
  if {[is_buffer $leaf_buffer]} {
    set copy [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_$index]
    [$copy findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    set clock_net [odb::dbNet_create $block sram_clock_net_$index]
    $clock_net setSigType CLOCK
    [$copy findITerm Y] connect $clock_net
    $copy setLocation {*}[beside_clock_pin $inst $pin_box [$copy getMaster] [[$gate getMaster] getWidth]]
    $copy setPlacementStatus PLACED
    [$gate findITerm CLK] connect $clock_net
    dict set sram_copies $name $copy
    incr index
  } else {
    [$gate findITerm CLK] connect $nearest
  }
  lappend hung [format "  %-48s %-32s %6.1f um" $gate_name [$nearest getName] [um $nearest_distance]]
}
puts "cts: SRAM gate clock pins on copies of the nearest register leaf buffer"
puts [join $hung \n]
detailed_placement
check_sram_gates $block "hanging the SRAM gates"

# ----------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Register clock delayed to the core clock
# ----------------------------------------------------------------------

# The cfg_clk tree has a twelfth of clk's sinks and comes out about 110 ps
# shallower. The two clocks are related, so every path from the register
# file into the core would need that much hold delay, and these paths
# carry the SoC's 20 ps of port skew on top of the hold uncertainty. The
# frame copy registers that capture them also sit on a gated branch well
# after clk's mean. Buffers go in at the cfg_clk root for as long as each
# one lowers the sum of what the paths between the two clocks, either
# way, lack of the hold margin at FF. Setup between them has most of a
# cycle.
proc crossing_hold_deficit {} {
  set deficit 0.0
  foreach {from to} [list $::balanced_clock $::reference_clock $::reference_clock $::balanced_clock] {
    foreach path_end [find_timing_paths -path_delay min -scenes fast -from [all_registers -clock $from -clock_pins] \
                        -to [all_registers -clock $to -data_pins] -slack_max $::hold_margin \
                        -group_path_count 100000 -endpoint_path_count 1] {
      set deficit [expr {$deficit + $::hold_margin - [sta::time_sta_ui [$path_end slack]]}]
    }
  }
  return $deficit
}

set balance_root  [get_full_name [get_nets -of_objects [get_ports $balanced_clock]]]
set balance_deficit [crossing_hold_deficit]
set balance_added 0
set balance_buffers {}
puts [format "cts: paths between %s and %s lack %.0f ps of hold margin in all" $balanced_clock $reference_clock $balance_deficit]
while {$balance_added < $clock_balance_limit} {
  set port_box [[$block findBTerm $balanced_clock] getBBox]
  set buffer [insert_buffer -net $balance_root -buffer_cell $clock_balance_buffer \
    -buffer_name ${balanced_clock}_delay -net_name ${balanced_clock}_delay \
    -location [list [um [expr {[$port_box xMax] + [dbu 2.0]}]] [um [$port_box yCenter]]]]
  estimate_parasitics -placement
  set deficit [crossing_hold_deficit]
  if {$deficit >= $balance_deficit} {
    # The last buffer gained nothing, so its loads go back to the root
    set inst [$block findInst [get_full_name $buffer]]
    set output [[$inst findITerm Y] getNet]
    set root [[$inst findITerm A] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $root
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    break
  }
  lappend balance_buffers $buffer
  set balance_deficit $deficit
  incr balance_added
}
foreach buffer $balance_buffers {
  set_dont_touch $buffer
}
puts [format "cts: %d buffers at the %s root, %.0f ps of hold margin lacking between the clocks" \
  $balance_added $balanced_clock $balance_deficit]
detailed_placement

# ----------------------------------------------------------------------
# SRAM clocks balanced with their leaf
# ----------------------------------------------------------------------

# A copy is fed only from nets that tree buffers drive. On the output of a
# unit's clock gate or on the clock port it would load a driver that
# serves a whole branch, which then comes later for every register on it.
proc parent_clock_net {net} {
  set driver [leaf_driver $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} {
    return ""
  }
  set input [[[$driver getInst] findITerm A] getNet]
  if {$input eq "NULL"} {
    return ""
  }
  set input_driver [leaf_driver $input]
  if {$input_driver eq "" || ![is_buffer [$input_driver getInst]]} {
    return ""
  }
  return $input
}

# Mean latency at the slow corner of a clock pin, or of the register clock
# pins of a net
proc slow_latency {pin_names} {
  set sum 0.0
  foreach name $pin_names {
    set pin [get_pins $name]
    set clocks [get_property $pin clocks]
    set latency [expr {[llength $clocks] ? [pin_latency $pin [get_name [lindex $clocks 0]] slow] : ""}]
    if {$latency eq ""} {
      error "cts: no clock arrival at $name"
    }
    set sum [expr {$sum + $latency}]
  }
  return [expr {$sum / [llength $pin_names]}]
}

proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend pins "[[$iterm getInst] getName]/CLK"
    }
  }
  return $pins
}

# The gate adds its delay, about that of one tree level, between the copy
# and the macro pin. Each copy is fed from a level nearer the root for as
# long as that brings the macro pin's latency nearer the mean latency of
# its leaf's registers. The macro pin so stays balanced with the registers,
# and the gate's clock pin comes earlier by the gate's delay.
set balanced {}
dict for {name copy} $sram_copies {
  set macro_pin "$name/$macro_clock_pin"
  set target [slow_latency [register_clock_pins [$block findNet [dict get $sram_leaves $name]]]]
  set offset [expr {[slow_latency $macro_pin] - $target}]
  set first_offset $offset
  set feed [[$copy findITerm A] getNet]
  set levels 0
  while {1} {
    set parent [parent_clock_net $feed]
    if {$parent eq ""} {
      break
    }
    [$copy findITerm A] disconnect
    [$copy findITerm A] connect $parent
    estimate_parasitics -placement
    set next_offset [expr {[slow_latency $macro_pin] - $target}]
    if {abs($next_offset) >= abs($offset)} {
      [$copy findITerm A] disconnect
      [$copy findITerm A] connect $feed
      estimate_parasitics -placement
      break
    }
    set feed $parent
    set offset $next_offset
    incr levels
  }
  lappend balanced [format "  %-48s %d levels up, macro pin %+6.1f ps from its leaf (%+6.1f ps at the leaf's feed)" \
    $name $levels $offset $first_offset]
}
puts "cts: SRAM clock copies fed where the macro pin's latency comes nearest its leaf registers' at the slow corner"
puts [join $balanced \n]

# ----------------------------------------------------------------------
# SRAM clocks earlier where their inputs have time
# ----------------------------------------------------------------------

# An SRAM asks 50 ps of hold on every input at every corner. Where the
# paths into an SRAM and its gate's enable keep setup slack to spare, its
# clock copy is fed from a level nearer the root instead, which saves hold
# cells on its inputs. The enable is captured by the gate's clock, a gate
# delay before the macro's, so it often binds first.
proc worst_setup_slack {pins} {
  set worst 1e30
  foreach path [sta::find_timing_paths -to $pins -path_delay max -group_path_count 1 -scenes slow] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  return $worst
}

proc sram_input_pins {name} {
  return [get_pins -of_objects [sta::find_instance $name] -filter "direction == input"]
}

proc sram_enable_pin {gate_name} {
  return [get_pins $gate_name/ENA]
}

set raised {}
dict for {name copy} $sram_copies {
  set enable [sram_enable_pin [lindex [dict get $sram_gates $name] 0]]
  set feed [[$copy findITerm A] getNet]
  set levels 0
  while {$levels < $sram_clock_levels_max} {
    set parent [parent_clock_net $feed]
    if {$parent eq ""} {
      break
    }
    [$copy findITerm A] disconnect
    [$copy findITerm A] connect $parent
    estimate_parasitics -placement
    if {[worst_setup_slack [concat [sram_input_pins $name] $enable]] < $sram_setup_reserve} {
      [$copy findITerm A] disconnect
      [$copy findITerm A] connect $feed
      estimate_parasitics -placement
      break
    }
    set feed $parent
    incr levels
  }
  lappend raised [format "  %-48s %d levels up, input slack %6.1f ps, enable slack %6.1f ps" $name $levels \
    [worst_setup_slack [sram_input_pins $name]] [worst_setup_slack $enable]]
}
puts "cts: SRAM clock copies raised while the setup slack of their inputs and gate enables stays over $sram_setup_reserve ps"
puts [join $raised \n]

# ----------------------------------------------------------------------
# SRAM clocks later where their inputs lack time
# ----------------------------------------------------------------------

# Where the paths into an SRAM or its gate's enable still miss, the gate's
# clock comes later instead, by a delay buffer at a time between the copy
# and the gate. The macro's outputs pay in setup, and its inputs in hold
# at FF, where the macro asks a flat 50 ps. A step stands only while the
# paths out of the macro keep the reserve at the slow corner and the hold
# at the fast one stays over the margin on every input that has no setup
# to spare for hold cells.
proc worst_hold_slack {pins} {
  set worst 1e30
  foreach path [sta::find_timing_paths -to $pins -path_delay min -group_path_count 1 -scenes fast] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  return $worst
}

# Hold at FF into the macro and its gate's enable, counted only on pins
# whose setup at SS has too little room for hold cells. The fill inputs
# keep hundreds of ps, so hold repair pads them, while the read address
# and the enables must keep their hold without help.
proc tight_hold_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    if {[worst_setup_slack [list $pin]] >= $::sram_later_pad_room} {
      continue
    }
    set worst [expr {min($worst, [worst_hold_slack [list $pin]])}]
  }
  return $worst
}

proc sram_output_slack {name} {
  set worst 1e30
  foreach path [sta::find_timing_paths -from [sta::find_instance $name] -path_delay max -group_path_count 1 -scenes slow] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  return $worst
}

set delayed {}
set delay_index 0
if {$sram_later_steps_max > 0} {
  dict for {name copy} $sram_copies {
    set gate_name [lindex [dict get $sram_gates $name] 0]
    set inputs [concat [sram_input_pins $name] [sram_enable_pin $gate_name]]
    set first_slack [worst_setup_slack $inputs]
    set steps 0
    while {$steps < $sram_later_steps_max && [worst_setup_slack $inputs] < $sram_later_target} {
      set clock_net [[[$block findInst $gate_name] findITerm CLK] getNet]
      set buffer [insert_buffer -net [$clock_net getName] -buffer_cell $sram_later_buffer \
        -buffer_name sram_clock_delay_$delay_index -net_name sram_clock_delay_net_$delay_index \
        -load_pins [list $gate_name/CLK]]
      incr delay_index
      estimate_parasitics -placement
      set output_slack [sram_output_slack $name]
      set hold_slack [tight_hold_slack $inputs]
      if {$output_slack < $sram_setup_reserve || $hold_slack < $hold_margin} {
        lappend delayed [format "  %-48s step %d undone: output slack %6.1f ps, FF hold %6.1f ps" \
          $name [expr {$steps + 1}] $output_slack $hold_slack]
        set inst [$block findInst [get_full_name $buffer]]
        set output [[$inst findITerm Y] getNet]
        [[$block findInst $gate_name] findITerm CLK] disconnect
        [[$block findInst $gate_name] findITerm CLK] connect [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        break
      }
      incr steps
    }
    if {$steps > 0} {
      lappend delayed [format "  %-48s %d buffers later, input slack %6.1f to %6.1f ps, output slack %6.1f ps, FF hold %6.1f ps" \
        $name $steps $first_slack [worst_setup_slack $inputs] [sram_output_slack $name] [tight_hold_slack $inputs]]
    }
  }
}
if {$sram_later_steps_max > 0} {
  puts "cts: SRAM gate clocks delayed while inputs or enables miss $sram_later_target ps, [llength $delayed] macros"
  puts [join $delayed \n]
  detailed_placement
}

set report [file join $reports_dir 4_cts_clocks.rpt]
set title [open $report w]
puts $title "Clock trees and worst paths before repair, estimated wires"
close $title
tee -file $report -append {report_clock_latency}
tee -file $report -append {report_clock_skew}
tee -file $report -append {report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1}
tee -file $report -append {report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1}

# ----------------------------------------------------------------------
# Scan chains in clock order
# ----------------------------------------------------------------------

# The chains were stitched by location before the tree existed, so most
# links joined flops of different leaves, and about 1,400 delay cells went
# onto shift paths to cover that skew at FF
set chain_leaves [order_chains_by_leaf $block [file join $results_dir 4_cts.chains]]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

repair_design
if {$slvt_cap_percent > 0} {
  estimate_parasitics -placement
  swap_failing_to_slvt $block $setup_margin $slvt_cap_percent $slvt_rounds [file join $reports_dir 4_cts_vt.rpt] slow
}
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_hold_at_loads $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

foreach net $enable_tree {
  $net setDoNotTouch 0
}
check_sram_gates $block "timing repair"

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
set over [port_skew_report [file join $reports_dir 4_cts_ports.rpt]]

set report [file join $reports_dir 4_cts_timing.rpt]
set title [open $report w]
puts $title "Timing after the tree and repair, estimated wires"
close $title
tee -file $report -append {report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1}
tee -file $report -append {report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1}
tee -file $report -append {report_clock_skew}

stage_report 4_cts $started [dict create "clocks over port allowance" $over \
  "leaf changes along chains" [lindex $chain_leaves 1]]
save_stage 4_cts
