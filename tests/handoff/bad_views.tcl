# ----------------------------------------------------------------------
# bad_views.tcl: hand-off view sets with one fault each
# ----------------------------------------------------------------------

if {[llength $argv] != 4} {
  puts stderr "usage: tclsh bad_views.tcl CASE VIEW_DIR BAD_DIR TOP"
  exit 2
}
lassign $argv case views bad top
set folder [file join $bad $case]
file delete -force $folder
file mkdir $folder

# Every view is linked from the good set, and the case rewrites one
foreach path [glob -directory $views -types f $top*] {
  file link -symbolic [file join $folder [file tail $path]] [file normalize $path]
}

proc read_view {name} {
  set channel [open [file join $::views $name]]
  set text [read $channel]
  close $channel
  return $text
}

proc write_view {name text} {
  set path [file join $::folder $name]
  file delete $path
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc expect {pattern} {
  set channel [open [file join $::bad $::case.expect] w]
  puts $channel $pattern
  close $channel
}

# Lines of a group that opens on a line matching start, through its brace
proc drop_groups {lines start} {
  set kept {}
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [regexp $start $line]} {
      set depth 1
      continue
    }
    if {$depth > 0} {
      incr depth [regexp -all {\{} $line]
      incr depth -[regexp -all {\}} $line]
      continue
    }
    lappend kept $line
  }
  return $kept
}

# Netlist text with wires declared ahead of the first wire and cells
# placed ahead of endmodule
proc add_to_netlist {text wires cells} {
  set first [string first "\n wire " $text]
  set last [string last "endmodule" $text]
  if {$first < 0 || $last < 0} {
    puts stderr "bad_views: the netlist has no wire or no endmodule"
    exit 2
  }
  set declared [join [lmap wire $wires { string cat " wire $wire;" }] \n]
  return "[string range $text 0 $first]$declared[string range $text $first [expr {$last - 1}]][join $cells \n]\n[string range $text $last end]"
}

switch $case {
  sdc_source {
    write_view ${top}_func.sdc "source /opt/signoff/sdc.tcl\n[read_view ${top}_func.sdc]"
    expect "lines reaching outside the release"
  }
  sdc_unmatched {
    write_view ${top}_func.sdc "[read_view ${top}_func.sdc]set_load -pin_load 10.0000 \[get_ports {irq_out}\]\n"
    expect "warnings reading"
  }
  sdc_unconstrained {
    set lines [lsearch -all -inline -not -regexp [split [read_view ${top}_func.sdc] \n] {^set_output_delay .*\{irq\}}]
    write_view ${top}_func.sdc [join $lines \n]
    expect "unconstrained endpoints"
  }
  lef_m8 {
    regsub {\n  OBS\n} [read_view $top.lef] "\n  OBS\n    LAYER M8 ;\n      RECT 10.000 10.000 20.000 20.000 ;\n" text
    write_view $top.lef $text
    expect "layers of $top.lef"
  }
  lef_pin_off_edge {
    set lines {}
    set inside 0
    foreach line [split [read_view $top.lef] \n] {
      if {[regexp {^\s*PIN corr_valid\s*$} $line]} {
        set inside 1
      } elseif {$inside && [regexp {^(\s*RECT)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x1 y1 x2 y2]} {
        set line [format "%s %.3f %s %.3f %s ;" $head [expr {$x1 - 1.0}] $y1 [expr {$x2 - 1.0}] $y2]
        set inside 0
      }
      lappend lines $line
    }
    write_view $top.lef [join $lines \n]
    expect "LEF pins off their edge"
  }
  lef_notch_blocked {
    set text [read_view $top.lef]
    regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} $text -> width height
    set cut [string first "\n  OBS\n" $text]
    set obstruction "\n  OBS\n"
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      append obstruction "    LAYER $layer ;\n      RECT 0 0 $width $height ;\n"
    }
    write_view $top.lef "[string range $text 0 [expr {$cut - 1}]]$obstruction  END\nEND $top\nEND LIBRARY\n"
    expect "LEF obstructions outside the outline"
  }
  lib_missing_arc {
    set lines [split [read_view ${top}_ss.lib] \n]
    set head [lsearch -regexp $lines {^\s*pin\s*\(\s*"?corr_valid"?\s*\)}]
    set tail [lsearch -start [expr {$head + 1}] -regexp $lines {^\s*(pin|bus)\s*\(}]
    set group [drop_groups [lrange $lines $head [expr {$tail - 1}]] {^\s*timing\s*\(\s*\)\s*\{}]
    write_view ${top}_ss.lib [join [concat [lrange $lines 0 [expr {$head - 1}]] $group [lrange $lines $tail end]] \n]
    expect "inputs without setup and hold"
  }
  lib_late_setup {
    set lines {}
    set pin ""
    set setup 0
    foreach line [split [read_view ${top}_ss.lib] \n] {
      if {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        set setup 0
      } elseif {[regexp {timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
        set setup [expr {$type eq "setup_rising" && [string match corr_* $pin]}]
      } elseif {$setup && [regexp {^\s*(values\(|")} $line]} {
        set line [regsub -all -- {-?\d+(?:\.\d+)?} $line {[expr {\0 + 50.0}]}]
        set line [subst -nobackslashes -novariables $line]
      }
      lappend lines $line
    }
    write_view ${top}_ss.lib [join $lines \n]
    expect "model against netlist, SS"
  }
  netlist_missing_cell {
    set lines [split [read_view $top.v] \n]
    set first [lsearch -regexp $lines {^\s+BUFx2_ASAP7_75t_L\s+\S+\s+\(}]
    set last $first
    while {![regexp {\);\s*$} [lindex $lines $last]]} {
      incr last
    }
    write_view $top.v [join [lreplace $lines $first $last] \n]
    expect "instances in $top.v"
  }
  spef_missing_instance {
    set text [read_view $top.spef]
    if {![regexp -line {^\*I\s+(\S+):\S+\s+\S+.*\*D\s+BUFx2_ASAP7_75t_L} $text -> name]} {
      puts stderr "bad_views: no BUFx2 instance in $top.spef"
      exit 2
    }
    set pattern "^\\*I\\s+[regsub -all {[][\\*.$^+?(){}|]} $name {\\&}]:\[^\n\]*\n"
    set dropped [regsub -all -line $pattern $text "" text]
    if {!$dropped} {
      puts stderr "bad_views: the pins of $name were not found again in $top.spef"
      exit 2
    }
    write_view $top.spef $text
    expect "instances in $top.spef"
  }
  netlist_tied_clock {
    set lines [split [read_view $top.v] \n]
    set found -1
    for {set index 0} {$index < [llength $lines]} {incr index} {
      if {[regexp {^(\s+SDFHx1_ASAP7_75t_L\s+(\S+)\s+\(\.CLK\()[^)]+(\).*)$} [lindex $lines $index] -> head name tail]
          && ![string match {*spare_*} $name]} {
        set found $index
        break
      }
    }
    if {$found < 0} {
      puts stderr "bad_views: no register with its clock on the first pin in $top.v"
      exit 2
    }
    set lines [lreplace $lines $found $found "${head}bad_clock_lo$tail"]
    write_view $top.v [add_to_netlist [join $lines \n] {bad_clock_lo} \
                         [list " TIELOx1_ASAP7_75t_L bad_clock_tie (.L(bad_clock_lo));"]]
    expect "check_setup lines"
  }
  spare_foreign_tie {
    set text [read_view $top.v]
    if {[regexp {spare_g99[89]_} $text]} {
      puts stderr "bad_views: $top.v already has spare groups 998 or 999"
      exit 2
    }
    set cells [list " TIELOx1_ASAP7_75t_L spare_g998_tie_lo (.L(spare_g998_lo));" \
                    " TIELOx1_ASAP7_75t_L spare_g999_tie_lo (.L(spare_g999_lo));" \
                    " SDFHx1_ASAP7_75t_L spare_g998_flop (.CLK(spare_g999_lo), .D(spare_g998_lo), .SE(spare_g998_lo), .SI(spare_g998_lo), .QN());"]
    write_view $top.v [add_to_netlist $text {spare_g998_lo spare_g999_lo} $cells]
    expect "check_setup lines"
  }
  gds_changed {
    set source [open [file join $views $top.gds] rb]
    set path [file join $folder $top.gds]
    file delete $path
    set copy [open $path wb]
    fcopy $source $copy -size [expr {[file size [file join $views $top.gds]] / 2}]
    close $source
    close $copy
    expect "GDS equal to the signed-off GDS"
  }
  default {
    puts stderr "bad_views: unknown case $case"
    exit 2
  }
}
