# ----------------------------------------------------------------------
# closing.tcl: corner loading and reports for the late stages
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------

# Both corners are loaded, so that repair sees setup at the slow corner
# and hold at the fast one in the same session. The constraints are read
# after the tree with ::clock_tree_built set, which moves the port delays
# to the mean clock arrival at the registers.
proc load_corners {odb_file tree_built} {
  define_corners {*}$::corner_names
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $odb_file
  set ::clock_tree_built $tree_built
  read_sdc $::sdc_file
  source $::rc_file
  set_wire_rc -clock -layer $::clock_wire_layer
  set_thread_count $::thread_count
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer \
    -clock $::clock_min_layer-$::max_signal_layer
}

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

# The tool options of tools/ may give their own way to time extracted
# wires. Else they are written as SPEF and read back.
if {[info commands extract_for_timing] eq ""} {
  proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules
    set spef [file join $::results_dir extracted.spef]
    write_spef $spef
    read_spef $spef
  }
}

# ----------------------------------------------------------------------
# Reset distribution
# ----------------------------------------------------------------------

# Nets of a port's distribution: the port's net, the nets behind buffers
# on it, and the nets out of the first gates that it reaches, which carry
# the reset that each unit's port registers take
proc reset_distribution_nets {block port_name} {
  set found {}
  set nets [list [[$block findBTerm $port_name] getNet]]
  set depth 0
  while {[llength $nets] && $depth < 8} {
    set next {}
    foreach net $nets {
      lappend found $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|AND|INV)} $master]} {
          set output ""
          foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} {
              set output $term
            }
          }
          if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
    incr depth
  }
  return [lsort -unique $found]
}

# Routing layers for some nets. The tool options of tools/ give the
# command, and without it the nets keep the layers of every net.
if {[info commands route_on_layers] eq ""} {
  proc route_on_layers {nets layers} {
    puts "route: no command for the layers of single nets, [llength $nets] nets keep every layer"
  }
}

# ----------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------

# Buffers that drive an output port or take an input port, but for those
# held already
proc port_buffers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend found [sta::find_instance [string map {\\ {}} [$inst getName]]]
      }
    }
  }
  return $found
}

# A port buffer that hold repair resizes into a delay cell delays every
# path of the port, the setup-critical ones too. The port buffers are held
# while hold is repaired, so that delay goes in front of the loads that
# need it.
proc repair_hold_at_loads {margin} {
  set held [port_buffers]
  set_dont_touch $held
  repair_timing -hold -hold_margin $margin -setup_margin $::hold_setup_reserve
  unset_dont_touch $held
}

# ----------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------

proc corner_slacks {} {
  set slacks {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    if {$name ni $::corner_names} {
      continue
    }
    foreach side {max min} {
      dict set slacks $name $side wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      dict set slacks $name $side tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
  }
  return $slacks
}

# Endpoints under a slack of one side at every corner, worst first
proc failing_endpoints {side {margin 0} {limit 200}} {
  set ends {}
  set path_delay [expr {$side eq "max" ? "max" : "min"}]
  foreach corner $::corner_names {
    foreach path_end [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count $limit \
                        -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_full_name [[$path_end path] pin]]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
        dict set ends $pin $slack
      }
    }
  }
  return [lsort -real -stride 2 -index 1 $ends]
}

# ----------------------------------------------------------------------
# Port register arrivals
# ----------------------------------------------------------------------

# Latency of the rising edge at a register clock pin, midway between early
# and late, at one corner
proc pin_latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock gates and dividers drive a clock, and are no sinks of the tree
proc is_clock_source {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# Registers that take a port's data or drive a port. scan_en is held by
# case analysis, and reaches every flop, so it is left out.
proc port_register_clock_pins {} {
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni [list $::scan_enable_port clk cfg_clk]} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    if {[$pin instance] ne "NULL" && [get_full_name [$pin instance]] ne ""} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[$pin instance] ne "NULL" && [get_full_name [$pin instance]] ne ""} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  set clock_pins {}
  foreach name [dict keys $registers] {
    set cell [get_cells $name]
    if {[get_property $cell is_macro] || [is_clock_source $cell]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend clock_pins $pin
      }
    }
  }
  return $clock_pins
}

# Largest distance of a port register's clock arrival from the mean arrival
# of all registers of its clock, with the allowance, by clock and corner
proc port_register_skew {} {
  set pins [port_register_clock_pins]
  set result {}
  foreach clock {clk cfg_clk} {
    set period [get_property [get_clocks $clock] period]
    set allowance [expr {max($::port_skew_share * $period, $::port_skew_floor)}]
    foreach corner $::corner_names {
      set mean [mean_clock_arrival $clock $corner]
      set worst 0.0
      set worst_pin ""
      set count 0
      foreach pin $pins {
        set latency [pin_latency $pin $clock $corner]
        if {$latency eq ""} {
          continue
        }
        incr count
        set offset [expr {abs($latency - $mean)}]
        if {$offset > $worst} {
          set worst $offset
          set worst_pin [get_full_name $pin]
        }
      }
      dict set result "$clock $corner" [list $mean $worst $allowance $count $worst_pin]
    }
  }
  return $result
}

# Writes the port register table and returns how many clock and corner
# pairs lie outside the allowance
proc port_skew_report {file} {
  set report [open $file w]
  puts $report "Port register clock arrivals against the mean of their clock, in ps"
  puts $report ""
  puts $report [format "%-8s %-6s %8s %8s %10s %9s  %s" clock corner mean worst allowance registers "worst register"]
  set over 0
  dict for {key entry} [port_register_skew] {
    lassign $key clock corner
    lassign $entry mean worst allowance count pin
    puts $report [format "%-8s %-6s %8.1f %8.1f %10.1f %9d  %s" $clock $corner $mean $worst $allowance $count $pin]
    if {$worst > $allowance} {
      incr over
    }
  }
  close $report
  puts [exec cat $file]
  return $over
}

# ----------------------------------------------------------------------
# Global route overflow
# ----------------------------------------------------------------------

proc route_overflow {congestion_file} {
  if {![file exists $congestion_file]} {
    return 0
  }
  set handle [open $congestion_file]
  set count [regexp -all {violation type} [read $handle]]
  close $handle
  return $count
}

# ----------------------------------------------------------------------
# Detailed route markers
# ----------------------------------------------------------------------

# Every marker counts. Those between a port and the notch's edges are also
# counted apart, since the route stage cuts the notch obstruction back
# around the link pins to keep them out.
proc route_markers {drc_file} {
  set counts [dict create all 0 notch 0]
  if {![file exists $drc_file]} {
    return $counts
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lassign [notch_corner [[$block getDieAreaPolygon] getPoints] $die] notch_x notch_y
  set notch_x [um $notch_x]
  set notch_y [um $notch_y]
  set reach 0.005
  set handle [open $drc_file]
  set text [read $handle]
  close $handle
  set pattern {srcs: net:(\S+) obstruction:\s*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
  dict set counts all [regexp -all {violation type} $text]
  foreach {match net x1 y1 x2 y2} [regexp -all -inline $pattern $text] {
    if {[$block findBTerm $net] ne "NULL"
        && ((abs($x1 - $notch_x) < $reach && abs($x2 - $notch_x) < $reach && $y1 >= $notch_y - $reach)
            || (abs($y1 - $notch_y) < $reach && abs($y2 - $notch_y) < $reach && $x1 >= $notch_x - $reach))} {
      dict incr counts notch
    }
  }
  return $counts
}

# ----------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------

# Slack at both corners, area, utilization, run time and the stage's own
# figures, as a report file that is also printed
proc stage_report {stage started {extra {}}} {
  set block [ord::get_db_block]
  set slacks [corner_slacks]
  set usage [placed_utilization $block [[$block getDieAreaPolygon] getPoints]]
  set file [file join $::reports_dir $stage.rpt]
  set report [open $file w]
  puts $report "Stage $stage, slack in ps with propagated clocks"
  puts $report ""
  puts $report [format "%-8s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  dict for {corner sides} $slacks {
    puts $report [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner \
      [dict get $sides max wns] [dict get $sides max tns] [dict get $sides min wns] [dict get $sides min tns]]
  }
  puts $report ""
  puts $report [format "%-28s %10.1f um2" "placed cell area" [dict get $usage cells]]
  puts $report [format "%-28s %10.1f um2" "macro area" [dict get $usage macros]]
  puts $report [format "%-28s %10.1f um2" "spare cell area" [dict get $usage spares]]
  puts $report [format "%-28s %10.2f %%" "utilization" [expr {100.0 * [dict get $usage ratio]}]]
  puts $report [format "%-28s %10.2f %%" "utilization without spares" [expr {100.0 * [dict get $usage ratio_without_spares]}]]
  dict for {label value} $extra {
    puts $report [format "%-28s %10s" $label $value]
  }
  puts $report [format "%-28s %10d s" "run time" [expr {[clock seconds] - $started}]]
  close $report
  puts [exec cat $file]
  return $slacks
}
