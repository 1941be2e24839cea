# ----------------------------------------------------------------------
# cts.tcl: clock trees, timing repair and legalization
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/closing_config.tcl
source $flow_dir/common.tcl
source $flow_dir/closing.tcl
source $flow_dir/scan.tcl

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
# SRAM clock pins off the tree
# ----------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers that they talk to. Their clock pins are taken
# off here and hung on the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $macro_clock_pin]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock on $macro_clock_pin"
  }
  dict set macro_clocks [$inst getName] [$net getName]
  $pin disconnect
}
puts "cts: [dict size $macro_clocks] SRAM clock pins taken off their nets"

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options

# ----------------------------------------------------------------------
# SRAM clock pins on the register tree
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

# Each SRAM gets a copy of the nearest leaf buffer, fed from the same net
# and placed at its clock pin. It then sees the leaf's latency without
# loading the leaf, whose registers would else see a slower edge.
set hung {}
set sram_copies {}
set index 0
dict for {name net_name} $macro_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm $macro_clock_pin]
  set pin_box [$pin getBBox]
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
    error "cts: no register tree below $net_name for $name"
  }
  set leaf_buffer [[leaf_driver $nearest] getInst]
  if {[is_buffer $leaf_buffer]} {
    set copy [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_$index]
    [$copy findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    set clock_net [odb::dbNet_create $block sram_clock_net_$index]
    $clock_net setSigType CLOCK
    [$copy findITerm Y] connect $clock_net
    $copy setLocation [$pin_box xCenter] [$pin_box yCenter]
    $copy setPlacementStatus PLACED
    $pin connect $clock_net
    dict set sram_copies $name $copy
    incr index
  } else {
    $pin connect $nearest
  }
  lappend hung [format "  %-48s %-32s %6.1f um" $name [$nearest getName] [um $nearest_distance]]
}
puts "cts: SRAM clock pins on copies of the nearest register leaf buffer"
puts [join $hung \n]
detailed_placement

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
# SRAM clocks earlier where their inputs have time
# ----------------------------------------------------------------------

# An SRAM asks 50 ps of hold on every input at every corner. Where the
# paths into an SRAM keep setup slack to spare, its clock copy is fed from
# a level nearer the root instead, which saves hold cells on its inputs.
proc worst_input_slack {name} {
  set pins [get_pins -of_objects [sta::find_instance $name] -filter "direction == input"]
  set worst 1e30
  foreach path [sta::find_timing_paths -to $pins -path_delay max -group_path_count 1 -scenes slow] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  return $worst
}

proc parent_clock_net {net} {
  set driver [leaf_driver $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} {
    return ""
  }
  set input [[[$driver getInst] findITerm A] getNet]
  return [expr {$input eq "NULL" ? "" : $input}]
}

set raised {}
dict for {name copy} $sram_copies {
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
    if {[worst_input_slack $name] < $sram_setup_reserve} {
      [$copy findITerm A] disconnect
      [$copy findITerm A] connect $feed
      estimate_parasitics -placement
      break
    }
    set feed $parent
    incr levels
  }
  lappend raised [format "  %-48s %d levels up, input slack %6.1f ps" $name $levels [worst_input_slack $name]]
}
puts "cts: SRAM clock copies raised while their input setup slack stays over $sram_setup_reserve ps"
puts [join $raised \n]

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
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_hold_at_loads $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

foreach net $enable_tree {
  $net setDoNotTouch 0
}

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
