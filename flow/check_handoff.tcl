# ----------------------------------------------------------------------
# check_handoff.tcl: hand-off views against the final layout
# ----------------------------------------------------------------------

# CHECK_PART views runs in OpenROAD and checks GDS, LEF, Liberty, netlist
# and SPEF. CHECK_PART func or shift runs in the timer and reads that
# mode's SDC on the hand-off netlist, and model_ss or model_ff times a
# model against the figures of the func part.
set part      $env(CHECK_PART)
set handoff   $env(HANDOFF_DIR)
set top       $env(HANDOFF_TOP)
set final_def $env(FINAL_DEF)
set misses    0
set report    [open $env(CHECK_REPORT) w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc result {passed name figure {limit ""}} {
  set word [expr {$passed ? "ok  " : "MISS"}]
  if {!$passed} {
    incr ::misses
  }
  say [format "%s %-36s %-30s %s" $word $name $figure $limit]
}

# Names of a list, the first few only
proc some {names} {
  set shown [join [lrange [lsort -dictionary $names] 0 5] ", "]
  return [expr {[llength $names] > 6 ? "$shown, ..." : $shown}]
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Ports that sign-off's configuration lets stay unread or constant
proc allowed_ports {what} {
  set text [read_file $::env(SIGNOFF_CONFIG)]
  set names {}
  foreach block [regexp -all -inline -indices {\[\[allow\]\]} $text] {
    set start [lindex $block 1]
    set rest [string range $text $start end]
    set end [string first "\n\[" $rest]
    if {$end >= 0} {
      set rest [string range $rest 0 $end]
    }
    if {[regexp {what\s*=\s*"([^"]+)"} $rest -> kind] && $kind eq $what
        && [regexp {names\s*=\s*\[([^\]]*(?:\][^\]]*)*?)\]\s*\n} $rest -> list]} {
      lappend names {*}[regexp -all -inline {"[^"]+"} $list]
    }
  }
  return [lmap name $names { string trim $name \" }]
}

proc is_allowed {name allowed} {
  regsub {\[\d+\]$} $name {} bus
  return [expr {$name in $allowed || $bus in $allowed}]
}

# Edge that the floorplan gives a signal port
proc port_edge {name} {
  if {[string match m_axi_* $name]} {
    return south
  }
  if {[string match corr_* $name]} {
    return notch
  }
  foreach pattern {s_axil_* irq clk cfg_clk rst_n cfg_rst_n scan_*} {
    if {[string match $pattern $name]} {
      return west
    }
  }
  return none
}

# Instances of each master in a Verilog netlist
proc netlist_masters {path} {
  set counts {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s+([A-Za-z_]\w*)\s+(\\\S+|\S+)\s+\(} $line -> master name] && $master ni {module input output wire inout}} {
      dict incr counts $master
    }
  }
  close $channel
  return $counts
}

# Instances of each master in a SPEF, from the connection sections
proc spef_masters {path} {
  set instances {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[string match {\*I *} $line] && [regexp {^\*I\s+(\S+):\S+\s+\S+.*\*D\s+(\S+)} $line -> name master]} {
      dict set instances $name $master
    }
  }
  close $channel
  set counts {}
  foreach master [dict values $instances] {
    dict incr counts $master
  }
  return $counts
}

# ----------------------------------------------------------------------
# Views of the layout
# ----------------------------------------------------------------------

proc check_views {} {
  global handoff top final_def
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Outline from the final DEF, whose polygon the database does not list
  set channel [open $final_def]
  while {[gets $channel line] >= 0 && ![regexp {^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;} $line -> corners]} {}
  close $channel
  set points [lmap {x y} [regexp -all -inline {\-?\d+} $corners] { list $x $y }]
  set die_x [tcl::mathfunc::max {*}[lmap point $points { lindex $point 0 }]]
  set die_y [tcl::mathfunc::max {*}[lmap point $points { lindex $point 1 }]]
  set notch_x $die_x
  set notch_y $die_y
  foreach point $points {
    lassign $point x y
    if {$x > 0 && $x < $die_x} { set notch_x $x }
    if {$y > 0 && $y < $die_y} { set notch_y $y }
  }
  say [format "outline %.3f x %.3f um, notch from x %.3f and y %.3f um" \
         [expr {1.0 * $die_x / $dbu}] [expr {1.0 * $die_y / $dbu}] [expr {1.0 * $notch_x / $dbu}] [expr {1.0 * $notch_y / $dbu}]]
  result [expr {[llength $points] == 6 && $notch_x < $die_x && $notch_y < $die_y}] "final outline" "[llength $points] vertices" "a notched rectangle"

  # --------------------------------------------------------------------
  # GDS
  # --------------------------------------------------------------------

  set gds [file join $handoff $top.gds]
  set same [expr {[file exists $gds] && ![catch {exec cmp -s $gds $::env(FINAL_GDS)}]}]
  result $same "GDS equal to the signed-off GDS" [expr {$same ? "byte for byte" : "differs or missing"}] $::env(FINAL_GDS)
  layer_check $gds

  # --------------------------------------------------------------------
  # LEF abstract
  # --------------------------------------------------------------------

  set lef [file join $handoff $top.lef]
  layer_check $lef
  read_lef $lef
  set master [$db findMaster $top]
  if {$master eq "NULL" || $master eq ""} {
    result 0 "LEF macro $top" "not found" $lef
    return
  }
  result [expr {[$master getType] eq "BLOCK"}] "LEF class" [$master getType] BLOCK
  result [expr {[$master getWidth] == $die_x && [$master getHeight] == $die_y}] "LEF size" \
    [format "%.3f x %.3f um" [expr {1.0 * [$master getWidth] / $dbu}] [expr {1.0 * [$master getHeight] / $dbu}]] "the outline's bounding box"

  # Pins against the ports of the final layout
  set ports {}
  foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [$bterm getIoType]
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    dict set pins [$mterm getName] $mterm
  }
  set missing [lmap name [dict keys $ports] { if {[dict exists $pins $name]} continue; set name }]
  set extra [lmap name [dict keys $pins] { if {[dict exists $ports $name]} continue; set name }]
  result [expr {![llength $missing]}] "ports without a LEF pin" [llength $missing] [some $missing]
  result [expr {![llength $extra]}] "LEF pins that are no port" [llength $extra] [some $extra]
  set turned {}
  dict for {name mterm} $pins {
    if {[dict exists $ports $name] && [$mterm getIoType] ne [dict get $ports $name]} {
      lappend turned $name
    }
  }
  result [expr {![llength $turned]}] "LEF pins of the wrong direction" [llength $turned] [some $turned]

  # Obstructions: inside the notched outline on every signal layer
  set obstructions {}
  set off_layers {}
  set in_notch 0
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $::signal_layers} {
      dict set off_layers $layer 1
      continue
    }
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y || [$box xMin] < 0 || [$box yMin] < 0
        || [$box xMax] > $die_x || [$box yMax] > $die_y} {
      incr in_notch
    }
    dict lappend obstructions $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  result [expr {![dict size $off_layers]}] "LEF obstructions off M1 to M7" [dict size $off_layers] [some [dict keys $off_layers]]
  result [expr {$in_notch == 0}] "LEF obstructions outside the outline" $in_notch "none in the notch"
  # Each pin is cleared by one track pitch, so the obstruction of a layer
  # covers the outline less those windows
  set outline_area [expr {double($die_x) * $die_y - double($die_x - $notch_x) * ($die_y - $notch_y)}]
  set cleared {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set pitch [$layer getPitch]
        set width [expr {min($die_x, [$box xMax] + $pitch) - max(0, [$box xMin] - $pitch)}]
        set height [expr {min($die_y, [$box yMax] + $pitch) - max(0, [$box yMin] - $pitch)}]
        set name [$layer getName]
        set before [expr {[dict exists $cleared $name] ? [dict get $cleared $name] : 0.0}]
        dict set cleared $name [expr {$before + double($width) * $height}]
      }
    }
  }
  foreach layer $::signal_layers {
    set area 0.0
    if {[dict exists $obstructions $layer]} {
      foreach rect [dict get $obstructions $layer] {
        lassign $rect x1 y1 x2 y2
        set area [expr {$area + double($x2 - $x1) * ($y2 - $y1)}]
      }
    }
    set open [expr {[dict exists $cleared $layer] ? [dict get $cleared $layer] : 0.0}]
    set share [expr {100.0 * $area / $outline_area}]
    set least [expr {100.0 * ($outline_area - $open) / $outline_area}]
    result [expr {$share >= $least - 1e-6 && $share <= 100.0 + 1e-6}] "LEF obstruction on $layer" [format "%.2f %% of the outline" $share] \
      [format "at least %.2f %%, the outline less pin windows" $least]
  }

  # Pins on their edges, each clear of the obstructions on its layer
  set edges {south {} notch {} west {} supply {} none {}}
  set off_edge {}
  set buried {}
  foreach name [lsort -dictionary [dict keys $pins]] {
    set mterm [dict get $pins $name]
    set edge [expr {[$mterm getSigType] in {POWER GROUND} ? "supply" : [port_edge $name]}]
    dict lappend edges $edge $name
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        set inside [expr {$x1 >= 0 && $y1 >= 0 && $x2 <= $die_x && $y2 <= $die_y && !($x2 > $notch_x && $y2 > $notch_y)}]
        switch $edge {
          south   { set placed [expr {$inside && $y1 == 0}] }
          west    { set placed [expr {$inside && $x1 == 0}] }
          notch   { set placed [expr {$inside && (($y2 == $notch_y && $x1 >= $notch_x) || ($x2 == $notch_x && $y1 >= $notch_y))}] }
          supply  { set placed [expr {$inside && $layer eq $::max_signal_layer}] }
          default { set placed 0 }
        }
        if {!$placed} {
          lappend off_edge $name
        }
        if {[dict exists $obstructions $layer]} {
          foreach rect [dict get $obstructions $layer] {
            lassign $rect ox1 oy1 ox2 oy2
            if {$ox1 < $x2 && $x1 < $ox2 && $oy1 < $y2 && $y1 < $oy2} {
              lappend buried $name
              break
            }
          }
        }
      }
    }
  }
  foreach edge {south notch west supply} {
    say [format "     %-36s %s" "LEF pins, $edge" [llength [dict get $edges $edge]]]
  }
  set unassigned [dict get $edges none]
  result [expr {![llength $unassigned]}] "LEF pins without an edge" [llength $unassigned] [some $unassigned]
  set off_edge [lsort -unique $off_edge]
  result [expr {![llength $off_edge]}] "LEF pins off their edge" [llength $off_edge] [some $off_edge]
  set buried [lsort -unique $buried]
  result [expr {![llength $buried]}] "LEF pins under an obstruction" [llength $buried] [some $buried]

  # --------------------------------------------------------------------
  # Netlist and SPEF
  # --------------------------------------------------------------------

  set layout {}
  set physical {}
  set unwired {}
  foreach inst [$block getInsts] {
    set inst_master [$inst getMaster]
    dict incr layout [$inst_master getName]
    set type [$inst_master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
      dict set physical [$inst_master getName] 1
      continue
    }

    # A cell whose every signal pin is on a net without a wire, such as a
    # spare tie cell whose loads an ECO took, has no parasitics to list
    set wired 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getWire] ne "NULL" || [llength [$net getBTerms]]} {
        set wired 1
        break
      }
    }
    if {!$wired} {
      dict lappend unwired [$inst_master getName] [$inst getName]
    }
  }
  set total [tcl::mathop::+ {*}[dict values $layout]]
  set physical_count [tcl::mathop::+ 0 {*}[lmap name [dict keys $physical] { dict get $layout $name }]]
  say [format "     %-36s %d, of them %d fill and tap cells (%s)" "instances in the final DEF" $total $physical_count \
         [join [lsort [dict keys $physical]] ", "]]
  set unwired_count [llength [concat {*}[dict values $unwired]]]
  if {$unwired_count} {
    say [format "     %-36s %d (%s)" "cells on nets without a wire alone" $unwired_count \
           [join [lsort [concat {*}[dict values $unwired]]] ", "]]
  }
  foreach view [list $top.v $top.spef] {
    set path [file join $handoff $view]
    if {![file exists $path]} {
      result 0 "instances in $view" "file missing"
      continue
    }
    set spef [expr {[file extension $view] eq ".spef"}]
    set counts [expr {$spef ? [spef_masters $path] : [netlist_masters $path]}]
    set differ {}
    dict for {name count} $layout {
      set expected [expr {[dict exists $physical $name] ? 0 : $count}]
      if {$spef && [dict exists $unwired $name]} {
        set expected [expr {$expected - [llength [dict get $unwired $name]]}]
      }
      set found [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
      if {$found != $expected} {
        lappend differ "$name $found of $expected"
      }
    }
    foreach name [dict keys $counts] {
      if {![dict exists $layout $name]} {
        lappend differ "$name [dict get $counts $name] of 0"
      }
    }
    set count [tcl::mathop::+ 0 {*}[dict values $counts]]
    set expected_count [expr {$total - $physical_count - ($spef ? $unwired_count : 0)}]
    set what [expr {$spef && $unwired_count ? "the DEF less fill, taps and cells without a wire" : "the DEF less fill and taps"}]
    result [expr {![llength $differ] && $count == $expected_count}] "instances in $view" $count \
      "$expected_count, $what[expr {[llength $differ] ? ": [join [lrange $differ 0 3] {, }]" : ""}]"
  }
  # A net that drives nothing has no wire, and so no parasitics, unless a
  # port's own shape carries it
  set nets 0
  set bare 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] eq "NULL" && ![llength [$net getBTerms]]} {
      incr bare
    } else {
      incr nets
    }
  }
  set spef_nets [llength [regexp -all -inline -line {^\*D_NET } [read_file [file join $handoff $top.spef]]]]
  result [expr {$spef_nets == $nets}] "nets in $top.spef" $spef_nets "$nets signal nets in the DEF, $bare more without a wire"

  # --------------------------------------------------------------------
  # Liberty
  # --------------------------------------------------------------------

  set unread   [allowed_ports unread_input]
  set constant [allowed_ports constant_output]
  set func_sdc [read_file [file join $handoff ${top}_func.sdc]]
  set clocks   [regexp -all -inline {create_clock .*?\[get_ports \{?([^\]\}]+)\}?\]} $func_sdc]
  set clocks   [lmap {match port} $clocks { string trim $port }]
  set held     [lmap {match port} [regexp -all -inline {set_case_analysis \S+ \[get_ports \{?([^\]\}]+)\}?\]} $func_sdc] { string trim $port }]
  foreach corner {ss ff} {
    check_liberty [file join $handoff ${top}_$corner.lib] ${top}_$corner $ports $clocks $held $unread $constant
  }
}

proc layer_check {path} {
  set status [catch {exec $::env(PYTHON_EXE) $::env(LAYER_CHECK) $path 2>@1} output]
  set last [lindex [lsearch -all -inline [split $output \n] "check_layers: *"] end]
  result [expr {!$status && [string match "check_layers: PASS*" $last]}] "layers of [file tail $path]" \
    [string trim [lindex $last 1] ,] [string range $last [string length "check_layers: "] end]
}

proc check_liberty {path library ports clocks held unread constant} {
  set name [file tail $path]
  if {[catch {read_liberty $path} message] || [set cell [get_lib_cells -quiet $library/$::top]] eq ""} {
    result 0 "Liberty cell in $name" "not read" $message
    return
  }
  set kinds {}
  foreach arc_set [$cell timing_arc_sets] {
    set to [[$arc_set to] name]
    switch [$arc_set role] {
      setup                  { dict set kinds $to setup 1 }
      hold                   { dict set kinds $to hold 1 }
      {Reg Clk to Q}         { dict set kinds $to output 1 }
      {max clock tree path}  { dict set kinds $to insertion 1 }
    }
  }
  set lib_ports {}
  foreach pin [get_lib_pins -quiet $library/$::top/*] {
    if {![$pin is_bus]} {
      dict set lib_ports [$pin name] [get_property $pin direction]
    }
  }
  set missing {}
  set turned {}
  set no_check {}
  set no_arc {}
  set exempt {}
  dict for {port direction} $ports {
    if {$direction ni {INPUT OUTPUT}} {
      continue
    }
    if {![dict exists $lib_ports $port]} {
      lappend missing $port
      continue
    }
    if {[string tolower $direction] ne [dict get $lib_ports $port]} {
      lappend turned $port
    }
    if {$direction eq "INPUT"} {
      if {$port in $clocks} {
        if {![dict exists $kinds $port insertion]} {
          lappend no_check $port
        }
      } elseif {[dict exists $kinds $port setup] && [dict exists $kinds $port hold]} {
      } elseif {$port in $held || [is_allowed $port $unread]} {
        lappend exempt $port
      } else {
        lappend no_check $port
      }
    } elseif {[dict exists $kinds $port output]} {
    } elseif {[is_allowed $port $constant]} {
      lappend exempt $port
    } else {
      lappend no_arc $port
    }
  }
  result [expr {![llength $missing]}] "ports missing in $name" [llength $missing] [some $missing]
  result [expr {![llength $turned]}] "pins of the wrong direction" [llength $turned] [some $turned]
  result [expr {![llength $no_check]}] "inputs without setup and hold" [llength $no_check] [some $no_check]
  result [expr {![llength $no_arc]}] "outputs without a clock arc" [llength $no_arc] [some $no_arc]
  say [format "     %-36s %d: held in the mode, unread or constant by the sign-off configuration" "ports without arcs, as listed" [llength $exempt]]
}

# ----------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------

proc unconstrained_endpoints {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints
  set messages [sta::redirect_string_end]
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $messages -> count]} {
    return $count
  }
  return [expr {[string trim $messages] eq "" ? 0 : -1}]
}

# A spare is named spare_gNNN_KIND, and each of its inputs is on a net
# that one tie cell of the same group drives alone
proc is_spare {instance} {
  if {![regexp {^(spare_g\d{3}_)} [get_full_name $instance] -> group]} {
    return 0
  }
  set inputs [get_pins -of_objects $instance -filter "direction == input"]
  if {![llength $inputs]} {
    return 0
  }
  foreach pin $inputs {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_ports -quiet -of_objects $net]]} {
      return 0
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return 0
    }
    set tie [[lindex $drivers 0] instance]
    set port [[lindex $drivers 0] liberty_port]
    if {![string match $group* [get_full_name $tie]] || $port eq "NULL" || [$port function] ni {0 1}
        || [llength [get_pins -of_objects $tie -filter "direction == input"]]} {
      return 0
    }
  }
  return 1
}

proc check_mode {mode} {
  global handoff top
  set sdc [file join $handoff ${top}_$mode.sdc]
  set text [read_file $sdc]

  set outside {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(source|read_sdc|read_liberty|read_verilog|read_spef|exec|open)\M} $line]
        || [regexp {(^|[^#]*)(/opt/|\$env|\$::env|file\s+join)} $line]} {
      lappend outside [string trim $line]
    }
  }
  result [expr {![llength $outside]}] "lines reaching outside the release" [llength $outside] [lindex $outside 0]

  # Both corners, as the chip times the block
  define_corners ss ff
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner ff $lib
  }
  read_verilog [file join $handoff $top.v]
  link_design $top
  # Read once for both corners, the SPEF left the fast corner with other
  # parasitics in the timer (its mean clk arrival 7 ps early)
  foreach corner {ss ff} {
    read_spef -corner $corner [file join $handoff $top.spef]
  }

  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
  result [expr {![llength $warnings]}] "warnings reading ${top}_$mode.sdc" [llength $warnings] [lindex $warnings 0]

  sta::redirect_string_begin
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
  set messages [string trim [sta::redirect_string_end]]
  set lines [expr {$messages eq "" ? {} : [split $messages \n]}]

  # A spare register has its clock tied, so the timer lists it as
  # unclocked. Only spares whose every input is tied within their own
  # group are left out of that list.
  sta::redirect_string_begin
  check_setup -verbose -no_clock
  set unclocked [string trim [sta::redirect_string_end]]
  set header {}
  set listed 0
  set kept {}
  set spares 0
  foreach line [expr {$unclocked eq "" ? {} : [split $unclocked \n]}] {
    if {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
      lappend header $line
      incr listed $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && [llength [set pin [get_pins -quiet $name]]] == 1
              && [is_spare [$pin instance]]} {
      incr spares
    } else {
      lappend kept $line
    }
  }
  if {[llength $kept] || $listed != $spares + [llength $kept]} {
    lappend lines {*}$header {*}$kept
  }
  result [expr {![llength $lines]}] "check_setup lines" [llength $lines] [lindex $lines 0]
  say [format "     %-36s %d" "spare registers without a clock" $spares]

  # The timer passes no clock through a clock gate whose test enable is
  # held at 1, so in shift the gated registers and the ports that they
  # drive come out unconstrained. The count is then taken again with the
  # mode's held ports set free, and that count decides.
  set unconstrained [unconstrained_endpoints]
  set held [lmap {match port} [regexp -all -inline {set_case_analysis 1 \[get_ports \{?([^\]\}]+)\}?\]} $text] { string trim $port }]
  if {$unconstrained > 0 && [llength $held]} {
    say [format "     %-36s %d with %s held at 1" "unconstrained endpoints" $unconstrained [join $held ", "]]
    unset_case_analysis [get_ports $held]
    set unconstrained [unconstrained_endpoints]
    result [expr {$unconstrained == 0}] "unconstrained endpoints, held set free" $unconstrained
    set_case_analysis 1 [get_ports $held]
  } else {
    result [expr {$unconstrained == 0}] "unconstrained endpoints" $unconstrained
  }

  # Every data port carries its mode's delays
  set delayed {}
  foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]\s*$} $line -> kind name]} {
      dict set delayed $name 1
    }
  }
  set bare {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {![dict exists $delayed [get_full_name $port]]} {
      lappend bare [get_full_name $port]
    }
  }
  result [expr {![llength $bare]}] "ports without a delay" [llength $bare] [some $bare]

  # Port slacks and mean clock arrivals, for the integration notes and
  # the model part of the check
  if {$mode eq "func"} {
    source $::env(MEAN_ARRIVAL)
    foreach corner {ss ff} {
      foreach clock [all_clocks] {
        set name [get_name $clock]
        say [format "     %-36s %.1f ps" "mean arrival $name [string toupper $corner]" [mean_clock_arrival $name $corner]]
        if {![regexp "clocks \\{$name\\}\\\] \[^\n\]*-reference_pin \\\[get_pins \\{(\[^\}\]+)\\}" $text -> reference]} {
          continue
        }
        sta::redirect_string_begin
        report_arrival -scene $corner $reference
        set arrival [sta::redirect_string_end]
        if {[regexp "\\($name \\^\\) r (\\S+):(\\S+)" $arrival -> early late]} {
          say [format "     %-36s %.1f %.1f ps" "reference arrival $name [string toupper $corner]" $early $late]
        }
      }
    }
    dict for {group ports} [port_groups] {
      set figures {}
      foreach corner {ss ff} {
        foreach side {max min} {
          set ends [expr {[string match *_in $group] ? "-from" : "-to"}]
          set paths [find_timing_paths $ends $ports -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
          lappend figures [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
        }
      }
      say [format "     %-36s %s" "port slack $group" [join $figures " "]]
    }
  }
  foreach side {max min} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    say [format "     %-36s %.1f ps" "worst [expr {$side eq "max" ? "setup" : "hold"}] slack, $mode" $slack]
  }
}

# Ports by interface and direction
proc port_groups {} {
  set groups {}
  foreach {group direction patterns} {
    m_axi_rd_in  input  m_axi_rd_*   m_axi_rd_out output m_axi_rd_*
    m_axi_wr_in  input  m_axi_wr_*   m_axi_wr_out output m_axi_wr_*
    corr_in      input  corr_*       corr_out     output corr_*
    s_axil_in    input  s_axil_*     s_axil_out   output s_axil_*
    rst_n_in     input  rst_n        cfg_rst_n_in input  cfg_rst_n
    scan_in      input  scan_in*     scan_out     output scan_out*
    irq_out      output irq
  } {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {[llength $ports]} {
      dict set groups $group $ports
    }
  }
  return $groups
}

# ----------------------------------------------------------------------
# Timing model against the netlist
# ----------------------------------------------------------------------

# The model stands in a chip-level top of its own, with its ports timed
# as sign-off timed them: clocks ideal at the block's ports, budgets moved
# from the mean register arrival to the port edge, the port drivers and
# loads of the mode, and no derate, which the model already holds. Its
# port slacks must then agree with those of the netlist.
proc check_model {corner} {
  global handoff top
  set netlist_report [read_file $::env(FUNC_REPORT)]
  set arrivals {}
  foreach {match clock early late} [regexp -all -inline -line "reference arrival (\\S+) [string toupper $corner]\\s+(\\S+) (\\S+) ps" $netlist_report] {
    dict set arrivals $clock [list $early $late]
  }
  if {![dict size $arrivals]} {
    result 0 "reference arrivals at [string toupper $corner]" "none in $::env(FUNC_REPORT)"
    return
  }
  set libs [expr {$corner eq "ss" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
  foreach lib $libs {
    read_liberty $lib
  }
  set model [file join $handoff ${top}_$corner.lib]
  read_liberty $model
  set cell [get_lib_cells ${top}_$corner/$top]

  # Top with one instance of the block
  set wrapper [file rootname $::env(CHECK_REPORT)]_top.v
  set channel [open $wrapper w]
  set declarations {}
  set connections {}
  foreach pin [get_lib_pins ${top}_$corner/$top/*] {
    if {[$pin is_bus_bit] || [$pin is_pwr_gnd]} {
      continue
    }
    set name [$pin name]
    set range ""
    if {[$pin is_bus]} {
      set bits [lmap member [get_lib_pins ${top}_$corner/$top/$name\[*\]] { regsub {.*\[(\d+)\]$} [$member name] {\1} }]
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  [get_property $pin direction] $range$name;"
    lappend connections ".$name\($name\)"
  }
  puts $channel "module ${top}_chip ([join [lmap line $declarations { lindex [split [string trim $line {; }]] end }] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $top u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${top}_chip

  # The timer takes the reference register's clock arrival late for setup
  # and early for hold, at an input and an output alike. The top's delays
  # move by the same arrivals.
  set func_sdc [read_file [file join $handoff ${top}_func.sdc]]
  set sdc [file rootname $::env(CHECK_REPORT)]_top.sdc
  set channel [open $sdc w]
  foreach line [split $func_sdc \n] {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{[^\}]+\}\] (.*)$} $line -> kind value clock options ports]} {
      lassign [dict get $arrivals $clock] early late
      set arrival [expr {[string match *-max* $options] ? $late : $early}]
      set value [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
      set line "set_${kind}_delay $value -clock \[get_clocks {$clock}\] $options$ports"
    } elseif {[regexp {^(current_design|set_timing_derate|set_case_analysis)} $line]} {
      continue
    }
    puts $channel $line
  }
  close $channel
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
  result [expr {![llength $warnings]}] "warnings reading the top's SDC" [llength $warnings] [lindex $warnings 0]

  # Port slacks of the model beside those of the netlist, setup then hold
  set column [expr {$corner eq "ss" ? 0 : 2}]
  set worst_gap 0.0
  dict for {group ports} [port_groups] {
    if {![regexp -line "port slack $group\\s+(.*)$" $netlist_report -> figures]} {
      result 0 "port slack $group" "not in $::env(FUNC_REPORT)"
      continue
    }
    set line {}
    foreach side {max min} offset {0 1} {
      set ends [expr {[string match *_in $group] ? "-from" : "-to"}]
      set paths [find_timing_paths $ends $ports -path_delay $side -group_path_count 1 -sort_by_slack]
      set flat [lindex $figures [expr {$column + $offset}]]
      if {![llength $paths] || $flat eq "none"} {
        lappend line "none/$flat"
        continue
      }
      set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
      set worst_gap [expr {max($worst_gap, abs($slack - $flat))}]
      lappend line [format "%.1f/%.1f" $slack $flat]
    }
    say [format "     %-36s %s" "model/netlist $group [string toupper $corner]" [join $line " "]]
  }
  result [expr {$worst_gap <= $::env(MODEL_TOLERANCE)}] "model against netlist, [string toupper $corner]" \
    [format "%.1f ps apart at most" $worst_gap] "within $::env(MODEL_TOLERANCE) ps"
}

# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

if {[catch {
  say "Hand-off check ($part) of $handoff against $final_def"
  if {$part eq "views"} {
    source [file join [file dirname [info script]] config.tcl]
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    read_def $final_def
    check_views
  } elseif {[regexp {^model_(ss|ff)$} $part -> corner]} {
    check_model $corner
  } else {
    check_mode $part
  }
} message]} {
  say "MISS the check could not run: $message"
  close $report
  exit 2
}
if {$misses > 0} {
  say "FAIL $misses misses"
  close $report
  exit 1
}
say "PASS"
close $report
exit 0
