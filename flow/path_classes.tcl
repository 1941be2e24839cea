# ----------------------------------------------------------------------
# path_classes.tcl: worst slack by path class at one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/closing_config.tcl
source $flow_dir/common.tcl
source $flow_dir/closing.tcl

# One corner a session, as sign-off times them
set corner $env(CLASS_CORNER)
set stage  $env(CLASS_STAGE)
switch $corner {
  slow    { set libs $slow_libs }
  fast    { set libs $fast_libs }
  default { error "path_classes: unknown corner $corner" }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db [file join $results_dir $stage.odb]
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set_thread_count $thread_count
extract_for_timing $rcx_rules

# ----------------------------------------------------------------------
# Endpoint sets
# ----------------------------------------------------------------------

# Macros and clock gates by their masters, flops from the timer
set block  [ord::get_db_block]
set macros {}
set gates  {}
set others [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    lappend macros [sta::find_instance $name]
    dict set others $name 1
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [sta::find_instance $name]
    dict set others $name 1
  }
}
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  if {![dict exists $others [get_full_name $cell]]} {
    lappend flops $cell
  }
}

set clock_ports [list [get_ports clk] [get_ports cfg_clk]]
set inputs  {}
foreach port [all_inputs] {
  if {$port ni $clock_ports} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

set flop_names [dict create]
foreach cell $flops {
  dict set flop_names [get_full_name $cell] 1
}
set flop_data {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[dict exists $flop_names [get_full_name [get_cells -of_objects $pin]]]} {
    lappend flop_data $pin
  }
}
set gate_enables {}
foreach cell $gates {
  lappend gate_enables {*}[get_pins -of_objects $cell -filter "name == ENA"]
}

# ----------------------------------------------------------------------
# Worst slack of each class
# ----------------------------------------------------------------------

set classes [list \
  "input to register"      $inputs $flop_data \
  "register to output"     $flops  $outputs \
  "register to register"   $flops  $flop_data \
  "register to clock gate" $flops  $gate_enables \
  "input to clock gate"    $inputs $gate_enables \
  "register to SRAM"       $flops  $macros \
  "SRAM to register"       $macros $flop_data \
  "SRAM to output"         $macros $outputs]

proc worst_path {from to side} {
  set worst ""
  set paths [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [[$path path] pin]] [get_full_name [$path startpoint]]]
    }
  }
  return $worst
}

set report [open [file join $reports_dir ${stage}_classes_$corner.rpt] w]
puts $report "Worst slack by path class, $stage, $corner corner, extracted wires, in ps"
puts $report ""
puts $report [format "%-24s %9s %9s  %-48s %s" class setup hold "worst setup endpoint" "worst hold endpoint"]
foreach {name from to} $classes {
  if {![llength $from] || ![llength $to]} {
    puts $report [format "%-24s %9s %9s" $name none none]
    continue
  }
  set setup [worst_path $from $to max]
  set hold  [worst_path $from $to min]
  set cells {}
  foreach found [list $setup $hold] {
    lappend cells [expr {$found eq "" ? "none" : [format %.1f [lindex $found 0]]}]
  }
  puts $report [format "%-24s %9s %9s  %-48s %s" $name {*}$cells [lindex $setup 1] [lindex $hold 1]]
}

# ----------------------------------------------------------------------
# Delay cells behind the input ports
# ----------------------------------------------------------------------

# Buffers and delay cells that a port's net passes through before its
# first logic gate. The port buffer itself is one of them.
proc is_delay_master {name} {
  return [string match {HB*} $name]
}

proc chain_cells {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match {BUF*} $master] || [is_delay_master $master]} {
      lappend found $inst
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[chain_cells [$output getNet]]
      }
    }
  }
  return $found
}

set delayed_ports 0
set delay_cells 0
set hold_cells 0
foreach port $inputs {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set count 0
  foreach inst [chain_cells $net] {
    if {[is_delay_master [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
      incr count
    }
  }
  if {$count} {
    incr delayed_ports
    incr delay_cells $count
  }
}
foreach inst [$block getInsts] {
  if {[is_delay_master [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
# ----------------------------------------------------------------------
# Hold cells by path class
# ----------------------------------------------------------------------

# Each hold cell takes the class of the worst hold path through it, with
# the clocks at both ends
proc pin_kind {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $cell]} {
    return SRAM
  }
  if {[string match ICG* $cell]} {
    return "clock gate"
  }
  if {[get_property $pin lib_pin_name] eq "SI"} {
    return "scan input"
  }
  return register
}

set hold_classes {}
foreach inst [$block getInsts] {
  if {![is_delay_master [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]} {
    continue
  }
  set through [get_pins [string map {\\ {}} [$inst getName]]/Y]
  set paths [find_timing_paths -through $through -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    dict incr hold_classes "untimed"
    continue
  }
  set path [lindex $paths 0]
  set start_clock [expr {[$path startpoint_clock] eq "NULL" ? "none" : [get_name [$path startpoint_clock]]}]
  set end_clock   [expr {[$path endpoint_clock] eq "NULL" ? "none" : [get_name [$path endpoint_clock]]}]
  set start [pin_kind [$path startpoint]]
  if {$start ne "input"} {
    set start [expr {$start eq "SRAM" ? "SRAM" : "register"}]
  }
  dict incr hold_classes [format "%-9s %-8s to %-11s %s" $start $start_clock [pin_kind [[$path path] pin]] $end_clock]
}
# Register file endpoints against their hold reserve, which this session
# of one corner times as sign-off does
set register_worst ""
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max [expr {$register_hold_reserve + 20.0}]] {
  set pin [get_full_name [[$path_end path] pin]]
  set slack [sta::time_sta_ui [$path_end slack]]
  if {[string match $register_file_pattern $pin] && ($register_worst eq "" || $slack < [lindex $register_worst 0])} {
    set register_worst [list $slack $pin]
  }
}
puts $report ""
if {$register_worst eq ""} {
  puts $report [format "register file worst hold over %.1f ps, reserve %.1f ps" [expr {$register_hold_reserve + 20.0}] $register_hold_reserve]
} else {
  puts $report [format "register file worst hold %.1f ps at %s, reserve %.1f ps" {*}$register_worst $register_hold_reserve]
}

puts $report ""
puts $report "Hold cells by the class of the worst hold path through them, with its clocks"
puts $report ""
foreach {class count} [lsort -stride 2 -integer -decreasing -index 1 $hold_classes] {
  puts $report [format "%6d  %s" $count $class]
}

puts $report ""
puts $report [format "%-40s %6d of %d" "input ports with hold cells" $delayed_ports [llength $inputs]]
puts $report [format "%-40s %6d" "hold cells behind input ports" $delay_cells]
puts $report [format "%-40s %6d" "hold cells in the block" $hold_cells]
close $report
puts "path classes: [file join $reports_dir ${stage}_classes_$corner.rpt]"
