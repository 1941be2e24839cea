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

set report [file join $reports_dir 4_cts_clocks.rpt]
set title [open $report w]
puts $title "Clock trees and worst paths before repair, estimated wires"
close $title
tee -file $report -append {report_clock_latency}
tee -file $report -append {report_clock_skew}
tee -file $report -append {report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1}
tee -file $report -append {report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1}

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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

stage_report 4_cts $started [dict create "clocks over port allowance" $over]
save_stage 4_cts
