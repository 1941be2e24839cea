# ----------------------------------------------------------------------
# handoff.tcl: views of the final block for chip integration
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/closing_config.tcl
source $flow_dir/common.tcl

set view      $env(HANDOFF_VIEW)
set handoff   $env(HANDOFF_DIR)
set shift_sdc $env(SHIFT_SDC)
set spef_file [file join $handoff $design_name.spef]
file mkdir $handoff

# One corner per session for the timing models. With both corners
# loaded, the fast model would take the slow clock-to-output and hide
# hold misses at the chip level. The SDC of each mode is written with
# both corners, so that its reference pins suit both.
switch $view {
  layout  { set corners {slow}; set sdc "" }
  ss      { set corners {slow}; set sdc $sdc_file }
  ff      { set corners {fast}; set sdc $sdc_file }
  func    { set corners {slow fast}; set sdc $sdc_file }
  shift   { set corners {slow fast}; set sdc $shift_sdc }
  default { error "handoff: unknown view $view" }
}

define_corners {*}$corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach corner $corners {
  foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
    read_liberty -corner $corner $lib
  }
}
read_db [file join $results_dir 6_final.odb]
source $rc_file
set_thread_count $thread_count
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Outline geometry
# ----------------------------------------------------------------------

# Rectangles that cover a rectilinear polygon, in slabs between its
# vertex heights
proc polygon_rects {points} {
  set heights [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
  set count [llength $points]
  set rects {}
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $points $index] x1 y1
      lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
      if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
        lappend crossings $x1
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend rects [list $left $low $right $high]
    }
  }
  return $rects
}

# Rectangles of a list less one hole
proc subtract_rect {rects hole} {
  lassign $hole hx1 hy1 hx2 hy2
  set kept {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
      lappend kept $rect
      continue
    }
    set top    [expr {min($y2, $hy2)}]
    set bottom [expr {max($y1, $hy1)}]
    if {$hy1 > $y1} { lappend kept [list $x1 $y1 $x2 $hy1] }
    if {$hy2 < $y2} { lappend kept [list $x1 $hy2 $x2 $y2] }
    if {$hx1 > $x1} { lappend kept [list $x1 $bottom $hx1 $top] }
    if {$hx2 < $x2} { lappend kept [list $hx2 $bottom $x2 $top] }
  }
  return $kept
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Every timing view is computed on the SPEF that is handed off, and the
# reference pins of the port delays are chosen after it is read.
if {$view eq "layout"} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef_file
} else {
  read_spef $spef_file
}

# ----------------------------------------------------------------------
# Netlist and abstract
# ----------------------------------------------------------------------

if {$view eq "layout"} {
  # Fill and taps have no Liberty view and no signal pin
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
      dict set physical [$master getName] 1
    }
  }
  set physical [dict keys $physical]
  puts "handoff: the netlist leaves out [join [lsort $physical] {, }]"
  write_verilog -remove_cells $physical [file join $handoff $design_name.v]

  # The tool's abstract blocks every layer over the whole bounding box,
  # the notch included, which buries the link pins on the notch's inner
  # edges. Its pins are kept, and the obstructions are redrawn inside the
  # notched outline only, on every signal layer, with each pin cleared by
  # one track pitch so that a chip router can reach it from outside.
  set abstract [file join $handoff $design_name.abstract.lef]
  write_abstract_lef -bloat_occupied_layers $abstract
  set channel [open $abstract]
  set text [read $channel]
  close $channel
  file delete $abstract
  set cut [string first "\n  OBS\n" $text]
  if {$cut < 0} {
    error "handoff: the abstract has no OBS section"
  }

  set outline [polygon_rects [[$block getDieAreaPolygon] getPoints]]
  set clearances {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set pitch [$layer getPitch]
        dict lappend clearances [$layer getName] [list [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
                                                      [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
      }
    }
  }

  set lef [open [file join $handoff $design_name.lef] w]
  puts -nonewline $lef [string range $text 0 $cut]
  puts $lef "  OBS"
  foreach layer $signal_layers {
    set rects $outline
    if {[dict exists $clearances $layer]} {
      foreach hole [dict get $clearances $layer] {
        set rects [subtract_rect $rects $hole]
      }
    }
    puts $lef "    LAYER $layer ;"
    foreach rect $rects {
      puts $lef [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect { um $value }]]
    }
  }
  puts $lef "  END\nEND $design_name\nEND LIBRARY"
  close $lef
  puts "handoff: layout views in $handoff"
  exit
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The timing models are written without the port drivers, because the
# chip drives the ports with its own cells, and a driving cell would be
# counted into every arc of the model. The mode SDCs keep them.
if {$view in {ss ff}} {
  set source [open $sdc]
  set stripped [file join $handoff constraints_$view.sdc]
  set kept [open $stripped w]
  set derates {}
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+(\S+)\s+-(cell|net)_delay\s*$} $line -> side value kind]} {
      dict set derates $side $kind $value
    }
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $kept $line
    }
  }
  close $source
  close $kept
  set sdc $stripped
}
set ::clock_tree_built 1
read_sdc $sdc
if {$view in {ss ff}} {
  file delete $sdc
}

# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------

# The writer puts the derates into the port checks and the pulse width,
# but leaves the clock-to-output and clock tree arcs at their plain
# delays. Those tables are scaled here by the mode's early and late
# derates, which is exact because every cell and net on a port path has
# the same derate (no port path passes through an SRAM). The writer puts
# the early arc of an output in the group with an sdf_cond, the late arc
# in the one without.
proc derate_model {path derates} {
  foreach side {early late} {
    if {![dict exists $derates $side cell] || ![dict exists $derates $side net]
        || [dict get $derates $side cell] != [dict get $derates $side net]} {
      error "handoff: the SDC gives no single $side derate for cells and nets: $derates"
    }
    set factor($side) [dict get $derates $side cell]
  }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  if {![info exists ::timing_model_early_note]} {
    error "handoff: the tool options name no note of the model's early arcs"
  }
  if {[lsearch -glob $lines $::timing_model_early_note] < 0} {
    error "handoff: $path does not say which arcs are early"
  }

  set pin ""
  set type ""
  set early 0
  set side ""
  set arcs {}
  set tables 0
  set derated {}
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set type ""
      set early 0
    } elseif {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
      set early 1
    } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
      switch $type {
        rising_edge - falling_edge { set side [expr {$early ? "early" : "late"}] }
        min_clock_tree_path        { set side early }
        max_clock_tree_path        { set side late }
        default { error "handoff: no derate for the $type arc of $pin in $path" }
      }
      if {[string match *_edge $type] && [regexp {^\s*cell_rise} $line]} {
        dict incr arcs $pin,$side
      }
      incr tables
    } elseif {$side ne "" && [regexp {^\s*\}} $line]} {
      set side ""
    } elseif {$side ne "" && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
      set scaled [lmap value [split $numbers ,] { format %.2f [expr {$value * $factor($side)}] }]
      set line "$head[join $scaled ,]$tail"
    }
    lappend derated $line
  }

  # Each output must have its early and late arcs in pairs
  foreach key [dict keys $arcs *,late] {
    set name [string range $key 0 end-5]
    if {![dict exists $arcs $name,early] || [dict get $arcs $name,early] != [dict get $arcs $key]} {
      error "handoff: $name has no early arc beside each late one in $path"
    }
  }
  if {[llength [dict keys $arcs *,early]] != [llength [dict keys $arcs *,late]]} {
    error "handoff: an output of $path has an early arc without a late one"
  }

  set channel [open $path w]
  puts -nonewline $channel [join $derated \n]
  close $channel
  puts "handoff: $tables delay tables of $path derated by $factor(early) early and $factor(late) late"
}

switch $view {
  ss - ff {
    set model [file join $handoff ${design_name}_$view.lib]
    write_timing_model -library_name ${design_name}_$view -cell_name $design_name $model
    derate_model $model $derates
  }
  func - shift {
    # The writer names the slow corner's library in set_driving_cell and
    # repeats a macro derate for each corner. The library is dropped, so
    # that the file reads at either corner, and repeated lines once.
    set written [file join $handoff ${design_name}_$view.written.sdc]
    write_sdc -map_hpins $written
    set channel [open $written]
    set lines [split [read $channel] \n]
    close $channel
    file delete $written
    set seen {}
    set mode_sdc [open [file join $handoff ${design_name}_$view.sdc] w]
    foreach line $lines {
      regsub {^(set_driving_cell) -library \S+} $line {\1} line
      if {[string match set_* $line] && [dict exists $seen $line]} {
        continue
      }
      dict set seen $line 1
      puts $mode_sdc $line
    }
    close $mode_sdc
  }
}
puts "handoff: $view views in $handoff"
