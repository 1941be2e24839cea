# ----------------------------------------------------------------------
# gate_report.tcl: SRAM clock gates and macro clock pins at one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/closing_config.tcl
source $flow_dir/common.tcl
source $flow_dir/closing.tcl
source $flow_dir/scan.tcl

# One corner a session, as sign-off times them
set corner $env(GATE_CORNER)
set stage  $env(GATE_STAGE)
switch $corner {
  slow    { set libs $slow_libs; set label $slow_corner_label }
  typical { set libs $env(TYPICAL_LIBS); set label TT }
  fast    { set libs $fast_libs; set label $fast_corner_label }
  default { error "gate_report: unknown corner $corner" }
}
if {![llength $libs]} {
  error "gate_report: no libraries for the $corner corner"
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
# Macros and their clock drivers
# ----------------------------------------------------------------------

proc plain {name} {
  return [string map {\\ {}} $name]
}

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

proc clock_driver {inst} {
  set net [[$inst findITerm $::macro_clock_pin] getNet]
  if {$net eq "NULL"} {
    error "gate_report: [plain [$inst getName]] has no clock net"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "gate_report: the clock net of [plain [$inst getName]] has no driver"
}

set block [ord::get_db_block]
set macros {}
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {![llength $macros]} {
  error "gate_report: no macros in $stage"
}
foreach inst $macros {
  set gate [own_sram_gate $inst]
  if {$gate ne ""} {
    dict set gates [$inst getName] $gate
  }
}

# Every macro clock is gated, or none is, as in the layouts built before
# the SRAM gates, whose macro pins hang on leaf buffer copies
if {[dict size $gates] == [llength $macros]} {
  set gated 1
} elseif {[dict size $gates] == 0} {
  set gated 0
} else {
  error "gate_report: only [dict size $gates] of [llength $macros] macro clock pins are driven by their own gate"
}

proc macro_class {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq $::bank_master} {
    return "tile banks"
  }
  if {$master eq $::store_master} {
    return store
  }
  error "gate_report: [plain [$inst getName]] is a $master, neither bank nor store"
}

# Registers other than macros and clock gates, as path classes take them
set others {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [is_clock_gate [[$inst getMaster] getName]]} {
    dict set others [plain [$inst getName]] 1
  }
}
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  if {![dict exists $others [get_full_name $cell]]} {
    lappend flops $cell
  }
}
if {![llength $flops]} {
  error "gate_report: no registers found"
}

proc input_pins {inst} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne $::macro_clock_pin} {
      lappend pins $pin
    }
  }
  return $pins
}

proc enable_pin {gate} {
  return [get_pins [$gate getName]/ENA]
}

# End kinds of a hold path, with the SRAM gates apart from the other
# clock gates
set gate_names {}
dict for {name gate} $gates {
  dict set gate_names [plain [$gate getName]] 1
}

proc pin_kind {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq $::bank_master} {
    return "tile bank"
  }
  if {$master eq $::store_master} {
    return "store SRAM"
  }
  if {[is_clock_gate $master]} {
    return [expr {[dict exists $::gate_names [get_full_name $cell]] ? "SRAM gate" : "clock gate"}]
  }
  if {[get_property $pin lib_pin_name] eq "SI"} {
    return "scan input"
  }
  return register
}

# Worst slack and endpoint of the paths into the pins, from the registers
# where given; no timed path fails the report
proc worst_into {pins side what {from {}}} {
  set options [list -to $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $from]} {
    lappend options -from $from
  }
  set paths [find_timing_paths {*}$options]
  if {![llength $paths]} {
    error "gate_report: no timed path into $what"
  }
  set path [lindex $paths 0]
  return [list [sta::time_sta_ui [$path slack]] [get_full_name [[$path path] pin]] [get_full_name [$path startpoint]]]
}

set report_file [file join $reports_dir ${stage}_gates_$corner.rpt]
set report [open $report_file w]
puts $report "SRAM clock gates and macro clock pins, $stage, $corner corner ($label), extracted wires, in ps"
puts $report ""
if {$gated} {
  puts $report "Every macro clock pin is driven by the clock gate of its own wrapper alone ([llength $macros] macros)."
} else {
  puts $report "No macro clock pin is driven by a clock gate ([llength $macros] macros), so the driver of each is reported."
}

# ----------------------------------------------------------------------
# Setup into the gates and macros
# ----------------------------------------------------------------------

if {$corner eq "slow"} {
  puts $report ""
  puts $report "Setup slack of each gate's enable (ENA) and worst setup slack of each macro's inputs"
  puts $report ""
  puts $report [format "%-44s %-10s %9s %9s  %s" macro class enable inputs "worst input"]
  set class_worst {}
  foreach inst $macros {
    set name [$inst getName]
    set class [macro_class $inst]
    lassign [worst_into [input_pins $inst] max "the inputs of [plain $name]"] input_slack input_pin
    if {$gated} {
      set enable_slack [lindex [worst_into [enable_pin [dict get $gates $name]] max "the enable of [plain $name]'s gate"] 0]
      set enable_text [format %.1f $enable_slack]
    } else {
      set enable_text "no gate"
    }
    puts $report [format "%-44s %-10s %9s %9.1f  %s" [plain $name] $class $enable_text $input_slack $input_pin]
    foreach {kind slack} [list inputs $input_slack enable [expr {$gated ? $enable_slack : ""}]] {
      if {$slack ne "" && (![dict exists $class_worst $class $kind] || $slack < [dict get $class_worst $class $kind])} {
        dict set class_worst $class $kind $slack
      }
    }
  }
  puts $report ""
  puts $report "Worst setup slack by class"
  puts $report ""
  puts $report [format "%-12s %9s %9s" class enable inputs]
  dict for {class worst} $class_worst {
    set enable_text [expr {[dict exists $worst enable] ? [format %.1f [dict get $worst enable]] : "no gate"}]
    puts $report [format "%-12s %9s %9.1f" $class $enable_text [dict get $worst inputs]]
  }
}

# ----------------------------------------------------------------------
# Hold into the gates and macros
# ----------------------------------------------------------------------

if {$corner eq "fast"} {
  set class_pins {}
  set class_enables {}
  foreach inst $macros {
    set class [macro_class $inst]
    dict lappend class_pins $class {*}[input_pins $inst]
    if {$gated} {
      dict lappend class_enables $class [enable_pin [dict get $gates [$inst getName]]]
    }
  }
  puts $report ""
  puts $report "Worst register-to-macro hold slack by class, and hold slack of the gate enables"
  puts $report ""
  puts $report [format "%-12s %9s %9s  %-56s %s" class inputs enable "worst input" "from"]
  dict for {class pins} $class_pins {
    lassign [worst_into $pins min "the $class inputs" $flops] slack pin start
    if {$gated} {
      set enable_text [format %.1f [lindex [worst_into [dict get $class_enables $class] min "the $class gate enables" $flops] 0]]
    } else {
      set enable_text "no gate"
    }
    puts $report [format "%-12s %9.1f %9s  %-56s %s" $class $slack $enable_text $pin $start]
  }

  # Each hold cell takes the class of the worst hold path through it, with
  # the clocks at both ends, as the path class report counts them
  set hold_classes {}
  set hold_cells 0
  foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]} {
      continue
    }
    incr hold_cells
    set paths [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay min \
                 -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      dict incr hold_classes "untimed"
      continue
    }
    set path [lindex $paths 0]
    set start_clock [expr {[$path startpoint_clock] eq "NULL" ? "none" : [get_name [$path startpoint_clock]]}]
    set end_clock   [expr {[$path endpoint_clock] eq "NULL" ? "none" : [get_name [$path endpoint_clock]]}]
    set start [pin_kind [$path startpoint]]
    if {$start ni {input "tile bank" "store SRAM"}} {
      set start register
    }
    dict incr hold_classes [format "%-10s %-8s to %-11s %s" $start $start_clock [pin_kind [[$path path] pin]] $end_clock]
  }
  if {$hold_cells == 0} {
    error "gate_report: no hold cells found"
  }
  puts $report ""
  puts $report "Hold cells by the class of the worst hold path through them, with its clocks"
  puts $report ""
  foreach {class count} [lsort -stride 2 -integer -decreasing -index 1 $hold_classes] {
    puts $report [format "%6d  %s" $count $class]
  }
  puts $report [format "%6d  %s" $hold_cells "in all"]
}

# ----------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------

# Rising edge, late arrival. The delay runs from the driver's input pin to
# the macro pin, wire included.
puts $report ""
puts $report "Slew and latency at each macro clock pin, and the delay of its driver"
puts $report ""
puts $report [format "%-44s %-22s %-30s %7s %7s %8s  %s" macro driver "driver instance" slew delay latency "driver clock from"]
foreach inst $macros {
  set name [$inst getName]
  set driver [clock_driver $inst]
  set driver_input ""
  foreach pin_name {CLK A} {
    if {[$driver findITerm $pin_name] ne "NULL"} {
      set driver_input $pin_name
      break
    }
  }
  if {$driver_input eq ""} {
    error "gate_report: the clock driver of [plain $name] has no CLK or A pin"
  }
  set feed [[$driver findITerm $driver_input] getNet]
  set feed_driver ""
  if {$feed ne "NULL"} {
    foreach bterm [$feed getBTerms] {
      set feed_driver "port [$bterm getName]"
    }
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set feed_driver [plain [[$iterm getInst] getName]]
      }
    }
  }
  if {$feed_driver eq ""} {
    error "gate_report: the clock driver of [plain $name] has no clock on $driver_input"
  }
  set macro_pin [get_pins $name/$macro_clock_pin]
  set input_pin [get_pins [$driver getName]/$driver_input]
  set slew [get_property $macro_pin slew_max_rise]
  set latency [get_property $macro_pin arrival_max_rise]
  set input_latency [get_property $input_pin arrival_max_rise]
  foreach value [list $slew $latency $input_latency] {
    if {![string is double -strict $value] || $value <= 0.0 || $value > 1e6} {
      error "gate_report: no clock slew or arrival at [plain $name]/$macro_clock_pin"
    }
  }
  puts $report [format "%-44s %-22s %-30s %7.1f %7.1f %8.1f  %s" [plain $name] [[$driver getMaster] getName] \
    [plain [$driver getName]] $slew [expr {$latency - $input_latency}] $latency $feed_driver]
}
close $report
puts [exec cat $report_file]
