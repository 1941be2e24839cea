# ----------------------------------------------------------------------
# compare_trial.tcl: register file slack before and after the trial
# ----------------------------------------------------------------------

# tclsh compare_trial.tcl TRIAL_DIR DESIGN
lassign $argv trial_dir design
set base  6_final_copy
set trial 6_trial

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# A dump is read whole or the run fails: a missing file, a line of an
# unknown kind or a missing end line is never taken as a result
proc read_dump {file} {
  if {![file exists $file]} {
    error "compare: $file is missing"
  }
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set data [dict create endpoint {} clockpin {} leaf {} sink {} mean {}]
  set ended 0
  foreach line $lines {
    switch [lindex $line 0] {
      session  { dict set data session [lrange $line 1 end] }
      mean     { dict set data mean [lindex $line 1] [lindex $line 2] }
      endpoint { dict set data endpoint [lindex $line 1] [lrange $line 2 end] }
      clockpin { dict set data clockpin [lindex $line 1] [lrange $line 2 end] }
      leaf     { dict set data leaf [lindex $line 1] [lrange $line 2 end] }
      sink     { dict set data sink [lindex $line 2] [concat [lindex $line 1] [lrange $line 3 end]] }
      end      { set ended 1 }
      default  { error "compare: $file has a line of unknown kind: $line" }
    }
  }
  if {!$ended} {
    error "compare: $file ends before its end line"
  }
  if {![dict size [dict get $data endpoint]] || ![dict size [dict get $data leaf]]} {
    error "compare: $file holds no endpoint or no leaf"
  }
  return $data
}

foreach database [list $base $trial] {
  foreach corner {fast slow} {
    set dumps($database,$corner) [read_dump [file join $trial_dir ${database}_$corner.txt]]
  }
}

set nets_file [file join $trial_dir trial_nets.txt]
if {![file exists $nets_file]} {
  error "compare: $nets_file is missing"
}
set handle [open $nets_file]
set hung {}
set wires [dict create]
set added_pins [dict create]
foreach line [split [string trim [read $handle]] \n] {
  switch [lindex $line 0] {
    hung   { lappend hung [lrange $line 1 end]; dict incr added_pins [lindex $line 2] }
    net    { dict set wires [lindex $line 1] [lrange $line 2 3] }
    leaves { set leaf_counts [lrange $line 1 end] }
    route  { set route [lrange $line 1 end] }
    others { set others [lrange $line 1 end] }
  }
}
close $handle
if {![llength $hung] || ![info exists route]} {
  error "compare: $nets_file names no hung flop or no route result"
}

# The trial must time the same endpoints as the base
foreach corner {fast slow} {
  set before [dict keys [dict get $dumps($base,$corner) endpoint]]
  set after  [dict get $dumps($trial,$corner) endpoint]
  foreach name $before {
    if {![dict exists $after $name]} {
      error "compare: endpoint $name of the base is not timed in the trial at $corner"
    }
  }
  if {[llength $before] != [dict size $after]} {
    error "compare: [llength $before] endpoints in the base and [dict size $after] in the trial at $corner"
  }
}

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

proc number {value} {
  return [expr {$value eq "none" ? "none" : [format %.2f $value]}]
}

proc change {before after} {
  if {$before eq "none" || $after eq "none"} {
    return none
  }
  return [format %+.2f [expr {$after - $before}]]
}

proc pin_class {name kind} {
  set pin [lindex [split $name /] end]
  return [expr {$kind eq "core" ? "core $pin" : "u_regs $pin"}]
}

# Instance of a pin name, from its last divider
proc pin_instance {name} {
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

set report_file [file join $trial_dir eco_hold_trial.rpt]
set report [open $report_file w]
proc line {args} {
  puts $::report [format {*}$args]
}

# ----------------------------------------------------------------------
# Hung flops and routing
# ----------------------------------------------------------------------

line "ECO hold trial of %s, strip spare flops on their nearest gated cfg_clk leaf" $design
line "Extracted wires, hold at FF and setup at SS, one corner a session, in ps, fF and um"
line ""
lassign $leaf_counts gated ungated
lassign $route overflow markers notch_markers
lassign $others moved moved_length clock_moved
line "gated leaves %d, ungated leaves %d, flops hung %d, leaves touched %d" \
  $gated $ungated [llength $hung] [dict size $added_pins]
line "global route overflow %d, router markers %d, other nets rewired %d (%s um, clock nets: %s)" \
  $overflow $markers $moved $moved_length [expr {[llength $clock_moved] ? [join $clock_moved {, }] : "none"}]
line ""
line "%-18s %-30s %9s %9s" flop leaf "to driver" "to sink"
foreach entry $hung {
  lassign $entry flop leaf driver distance sink_distance
  line "%-18s %-30s %9.2f %9.2f" $flop $leaf $distance $sink_distance
}

# ----------------------------------------------------------------------
# Touched leaves
# ----------------------------------------------------------------------

foreach corner {fast slow} {
  line ""
  line "Touched leaves at %s: wire length, load, driver delay and slew, sink clock arrival (late)" $corner
  line ""
  line "%-30s %4s %4s %15s %13s %13s %13s %13s %15s %12s" leaf sink pins "wire um" "pin fF" "wire fF" \
    "driver ps" "slew ps" "sink arr ps" "sink slew"
  dict for {leaf figures} [dict get $dumps($base,$corner) leaf] {
    set after [dict get $dumps($trial,$corner) leaf $leaf]
    lassign $figures driver input_before late_before early_before slew_before pins_before wire_before loads_before
    lassign $after   driver input_after  late_after  early_after  slew_after  pins_after  wire_after  loads_after
    set changes {}
    set slew_changes {}
    dict for {pin sink} [dict get $dumps($base,$corner) sink] {
      if {[lindex $sink 0] ne $leaf} {
        continue
      }
      set sink_after [dict get $dumps($trial,$corner) sink $pin]
      lappend changes [expr {[lindex $sink_after 1] - [lindex $sink 1]}]
      lappend slew_changes [expr {[lindex $sink_after 3] - [lindex $sink 3]}]
    }
    set changes [lsort -real $changes]
    set slew_changes [lsort -real $slew_changes]
    lassign [dict get $wires $leaf] wire_length_before wire_length_after
    line "%-30s %4d %4s %15s %13s %13s %13s %13s %15s %12s" $leaf $loads_before "+[dict get $added_pins $leaf]" \
      "$wire_length_before>$wire_length_after" \
      [format "%.2f>%.2f" $pins_before $pins_after] [format "%.2f>%.2f" $wire_before $wire_after] \
      [format "%.2f>%.2f" [expr {$late_before - $input_before}] [expr {$late_after - $input_after}]] \
      [format "%.2f>%.2f" $slew_before $slew_after] \
      [format "%+.2f..%+.2f" [lindex $changes 0] [lindex $changes end]] \
      [format "%+.2f" [lindex $slew_changes end]]
  }
}

# ----------------------------------------------------------------------
# Endpoint slack
# ----------------------------------------------------------------------

# Index 2 of an endpoint entry is its hold slack, index 3 its setup slack
proc endpoint_rows {base_dump trial_dump index} {
  set rows {}
  dict for {name entry} [dict get $base_dump endpoint] {
    lassign $entry kind
    set before [lindex $entry [expr {$index - 1}]]
    set after  [lindex [dict get $trial_dump endpoint $name] [expr {$index - 1}]]
    if {$before eq "none" && $after eq "none"} {
      continue
    }
    if {$before eq "none" || $after eq "none"} {
      error "compare: $name is timed on one side only ($before, $after)"
    }
    lappend rows [list $name $kind $before $after [expr {$after - $before}]]
  }
  return $rows
}

set hold_rows  [endpoint_rows $dumps($base,fast) $dumps($trial,fast) 2]
set setup_rows [endpoint_rows $dumps($base,slow) $dumps($trial,slow) 3]
if {![llength $hold_rows] || ![llength $setup_rows]} {
  error "compare: no timed register file endpoint"
}

foreach {label rows} [list "Hold at FF" $hold_rows "Setup at SS" $setup_rows] {
  line ""
  line "%s by endpoint class, worst slack before and after, and the largest loss" $label
  line ""
  line "%-10s %6s %9s %9s %9s  %-56s %s" class count before after loss "worst endpoint after" "endpoint of the largest loss"
  set classes [dict create]
  foreach row $rows {
    dict lappend classes [pin_class [lindex $row 0] [lindex $row 1]] $row
  }
  dict set classes all $rows
  foreach class [lsort [dict keys $classes]] {
    set members [dict get $classes $class]
    set worst_before [lindex [lsort -real -index 2 $members] 0]
    set worst_after  [lindex [lsort -real -index 3 $members] 0]
    set largest_loss [lindex [lsort -real -index 4 $members] 0]
    line "%-10s %6d %9.2f %9.2f %9.2f  %-56s %s" $class [llength $members] [lindex $worst_before 2] \
      [lindex $worst_after 3] [expr {-[lindex $largest_loss 4]}] [lindex $worst_after 0] [lindex $largest_loss 0]
  }
}

# ----------------------------------------------------------------------
# Largest hold losses
# ----------------------------------------------------------------------

# Each loss with the capture clock of its flop: the change of the late
# arrival at the clock pin and of its slew
set clock_before [dict get $dumps($base,fast) clockpin]
set clock_after  [dict get $dumps($trial,fast) clockpin]
set leaf_of [dict create]
dict for {pin sink} [dict get $dumps($base,fast) sink] {
  dict set leaf_of [pin_instance $pin] [lindex $sink 0]
}

line ""
line "Largest hold losses at FF, with the capture clock pin's late arrival and slew"
line ""
line "%-56s %9s %9s %9s %9s %9s  %s" endpoint before after loss "clock" "slew" "capture leaf"
set losses [lsort -real -index 4 $hold_rows]
set worst_pins {}
foreach row [lrange $losses 0 14] {
  lassign $row name kind before after delta
  set inst [pin_instance $name]
  set leaf [expr {[dict exists $leaf_of $inst] ? [dict get $leaf_of $inst] : "untouched"}]
  set clock_pin_before [expr {[dict exists $clock_before $inst] ? [dict get $clock_before $inst] : {- none none none}}]
  set clock_pin_after  [expr {[dict exists $clock_after $inst] ? [dict get $clock_after $inst] : {- none none none}}]
  line "%-56s %9.2f %9.2f %9.2f %9s %9s  %s" $name $before $after [expr {-$delta}] \
    [change [lindex $clock_pin_before 1] [lindex $clock_pin_after 1]] \
    [change [lindex $clock_pin_before 3] [lindex $clock_pin_after 3]] $leaf
  if {[llength $worst_pins] < 3} {
    lappend worst_pins $name
  }
}

# Largest loss among the endpoints that each touched leaf clocks
set leaf_losses [dict create]
foreach row $losses {
  set inst [pin_instance [lindex $row 0]]
  if {![dict exists $leaf_of $inst]} {
    continue
  }
  set leaf [dict get $leaf_of $inst]
  if {![dict exists $leaf_losses $leaf]} {
    dict set leaf_losses $leaf $row
  }
}
line ""
line "Largest hold loss at FF among the endpoints of each touched leaf"
line ""
line "%-30s %4s %10s %9s %9s  %s" leaf pins "wire um" loss after endpoint
dict for {leaf wire} $wires {
  if {![dict exists $added_pins $leaf]} {
    continue
  }
  lassign $wire wire_before wire_after
  if {[dict exists $leaf_losses $leaf]} {
    lassign [dict get $leaf_losses $leaf] name kind before after delta
    line "%-30s %4s %10s %9.2f %9.2f  %s" $leaf "+[dict get $added_pins $leaf]" \
      [format %+.2f [expr {$wire_after - $wire_before}]] [expr {-$delta}] $after $name
  } else {
    line "%-30s %4s %10s %9s %9s  %s" $leaf "+[dict get $added_pins $leaf]" \
      [format %+.2f [expr {$wire_after - $wire_before}]] none none "no timed endpoint"
  }
}

set handle [open [file join $trial_dir worst_pins.txt] w]
puts $handle [join $worst_pins \n]
close $handle

# ----------------------------------------------------------------------
# Sink clock arrivals
# ----------------------------------------------------------------------

line ""
line "Clock arrival (late, early) and slew at each sink of the touched leaves at FF"
line ""
line "%-30s %-56s %17s %17s %15s" leaf sink "late" "early" "slew"
dict for {pin sink} [dict get $dumps($trial,fast) sink] {
  lassign $sink leaf late_after early_after slew_after
  if {[dict exists $dumps($base,fast) sink $pin]} {
    lassign [dict get $dumps($base,fast) sink $pin] leaf late_before early_before slew_before
    line "%-30s %-56s %17s %17s %15s" $leaf $pin [format "%.2f>%.2f" $late_before $late_after] \
      [format "%.2f>%.2f" $early_before $early_after] [format "%.2f>%.2f" $slew_before $slew_after]
  } else {
    line "%-30s %-56s %17s %17s %15s" $leaf $pin [format "new %.2f" $late_after] \
      [format "new %.2f" $early_after] [format "new %.2f" $slew_after]
  }
}

# ----------------------------------------------------------------------
# Mean arrivals
# ----------------------------------------------------------------------

line ""
line "Mean register clock arrival, which the port delays of the constraints follow"
line ""
foreach corner {fast slow} {
  dict for {clock before} [dict get $dumps($base,$corner) mean] {
    line "%-6s %-8s %9.3f > %9.3f" $corner $clock $before [dict get $dumps($trial,$corner) mean $clock]
  }
}
close $report
puts [exec cat $report_file]
