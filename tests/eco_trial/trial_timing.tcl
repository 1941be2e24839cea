# ----------------------------------------------------------------------
# trial_timing.tcl: register file slack and leaf clocks, one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow config.tcl]
source $flow_dir/closing_config.tcl
source $flow_dir/common.tcl
source $flow_dir/closing.tcl

# One corner a session, as sign-off times them
set trial_dir $env(TRIAL_DIR)
set corner    $env(TRIAL_CORNER)
set database  $env(TRIAL_DATABASE)
set mode      $env(TRIAL_MODE)
switch $corner {
  slow    { set libs $slow_libs }
  fast    { set libs $fast_libs }
  default { error "trial: unknown corner $corner" }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db [file join $trial_dir $database.odb]
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set_thread_count $thread_count
extract_for_timing $rcx_rules

proc slack_value {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return none
  }
  return [format %.3f $slack]
}

proc pin_figures {pin} {
  set figures {}
  foreach property {arrival_max_rise arrival_min_rise slew_max} {
    set value [get_property $pin $property]
    lappend figures [expr {[string is double -strict $value] && abs($value) < 1e20 ? [format %.3f $value] : "none"}]
  }
  return $figures
}

# ----------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------

if {$mode eq "paths"} {
  set handle [open [file join $trial_dir worst_pins.txt]]
  set pins [split [string trim [read $handle]] \n]
  close $handle
  set report [file join $trial_dir ${database}_${corner}_paths.rpt]
  set title [open $report w]
  puts $title "Hold paths of the endpoints that lost most in the trial, $database, $corner corner, extracted wires"
  close $title
  foreach name $pins {
    tee -file $report -append [list report_checks -to [sta::find_pin $name] -path_delay min \
      -format full_clock_expanded -fields {slew cap} -digits 2]
  }
  exit
}

# ----------------------------------------------------------------------
# Register file endpoints
# ----------------------------------------------------------------------

# Flops by their masters, which leaves out clock gates and SRAMs
set regs_flops {}
set other_flops [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
    continue
  }
  if {[string match u_regs.* [get_full_name $cell]]} {
    lappend regs_flops $cell
  } else {
    dict set other_flops [get_full_name $cell] 1
  }
}

set endpoints [dict create]
foreach pin [get_pins -of_objects $regs_flops -filter "direction == input"] {
  if {![sta::is_clock $pin]} {
    dict set endpoints [get_full_name $pin] regs
  }
}

# Flops in the core that u_regs drives across
set outputs [get_pins -of_objects $regs_flops -filter "direction == output"]
foreach pin [get_fanout -from $outputs -endpoints_only] {
  set inst [$pin instance]
  if {$inst eq "NULL" || ![dict exists $other_flops [get_full_name $inst]] || [sta::is_clock $pin]} {
    continue
  }
  dict set endpoints [get_full_name $pin] core
}

set dump [open [file join $trial_dir ${database}_${corner}.txt] w]
puts $dump [list session $database $corner [llength $regs_flops] [dict size $endpoints]]
foreach clock [list $balanced_clock $reference_clock] {
  puts $dump [list mean $clock [format %.3f [mean_clock_arrival $clock]]]
}

set clock_pins [dict create]
dict for {name kind} $endpoints {
  set pin [sta::find_pin $name]
  puts $dump [list endpoint $name $kind [slack_value $pin min] [slack_value $pin max]]
  set inst [get_full_name [$pin instance]]
  if {![dict exists $clock_pins $inst]} {
    foreach clock_pin [get_pins -of_objects [$pin instance] -filter "direction == input"] {
      if {[sta::is_clock $clock_pin]} {
        dict set clock_pins $inst [get_full_name $clock_pin]
      }
    }
  }
}
dict for {inst name} $clock_pins {
  puts $dump [list clockpin $inst $name {*}[pin_figures [sta::find_pin $name]]]
}

# ----------------------------------------------------------------------
# Touched leaves
# ----------------------------------------------------------------------

set handle [open [file join $trial_dir trial_nets.txt]]
set leaves {}
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] eq "net" && [lindex $line 4] eq "CLOCK"} {
    lappend leaves [lindex $line 1]
  }
}
close $handle
if {![llength $leaves]} {
  error "trial: trial_nets.txt names no clock leaf"
}

foreach leaf $leaves {
  set net [sta::find_net $leaf]
  with_output_to_variable text {report_net -digits 3 $net}
  if {![regexp {Pin capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> pin_low pin_high]
      || ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire_cap]} {
    error "trial: no capacitance in the net report of $leaf"
  }
  if {$pin_high eq ""} {
    set pin_high $pin_low
  }
  set driver ""
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      lappend loads $pin
    }
  }
  set driver_input ""
  foreach pin [get_pins -of_objects [$driver instance] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      set driver_input $pin
    }
  }
  puts $dump [list leaf $leaf [get_full_name $driver] [lindex [pin_figures $driver_input] 0] \
    {*}[pin_figures $driver] $pin_high $wire_cap [llength $loads]]
  foreach pin $loads {
    puts $dump [list sink $leaf [get_full_name $pin] {*}[pin_figures $pin]]
  }
}
puts $dump [list end]
close $dump
puts "trial: [file join $trial_dir ${database}_${corner}.txt], [dict size $endpoints] endpoints"
