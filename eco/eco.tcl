# ----------------------------------------------------------------------
# eco.tcl: metal-only change of release 1.3 on the 1.2 final layout
# ----------------------------------------------------------------------

set eco_dir      $env(ECO_DIR)
set start_def    $env(ECO_START_DEF)
set design       $env(ECO_DESIGN)
set thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]
set script_dir   [file dirname [file normalize [info script]]]

source [file join $script_dir ${design}_map.tcl]

# New wires stay below the held masks
set eco_bottom_layer  M2
set eco_top_layer     M4
set eco_anchor_layers {M2 M3 M4}

file mkdir $eco_dir
set_thread_count $thread_count

# ----------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $start_def

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# The router's own check of the start, which the finished change must match
drt::check_drc -output_file [file join $eco_dir 7_eco_start_drc.rpt]

proc um {value} {
  return [format %.3f [expr {$value / double([$::block getDefUnits])}]]
}

# ----------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------

# Each change is a pin that leaves its net (a tie, or a cut net) and joins
# another, so the spare ties and cut nets lose loads and the listed nets
# gain them. Instances keep their masters and places.
set changes {}
foreach connection $eco_connections {
  lassign $connection inst_name pin net_name
  lappend changes [list $inst_name $pin $net_name]
}
foreach cut $eco_cuts {
  lassign $cut inst_name pin old_name net_name
  lappend changes [list $inst_name $pin $net_name $old_name]
}

set created {}
set moved_pins {}
foreach change $changes {
  lassign $change inst_name pin net_name expected_old
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "eco: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    lappend created $net_name
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
  if {$expected_old ne "" && $old_name ne $expected_old} {
    error "eco: $inst_name/$pin is on $old_name, the map expects $expected_old"
  }
  if {$old_name eq $net_name} {
    continue
  }
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  lappend moved_pins [list $inst_name $pin $old_name $net_name]
}
puts "eco: [llength $moved_pins] pins moved, [llength $created] nets created"

# Used spares take part in the function, so they are no longer held
foreach group $eco_used_groups {
  foreach inst [$block getInsts] {
    if {[string match spare_g${group}_* [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
}

set edited_def [file join $eco_dir 7_eco_edit.def]
write_def $edited_def

# ----------------------------------------------------------------------
# Scratch database for routing the new pieces
# ----------------------------------------------------------------------

# Every existing wire becomes a fixed shape of its own net, so the router
# keeps it as it is and only routes the new pins. A net that gains loads
# keeps its wire as its own fixed shape and is joined to it by a small pin
# placed on that wire. Shapes that connected a pin that left a net are
# dropped here and in the splice.

set touched {}
foreach move $moved_pins {
  lassign $move inst_name pin old_name net_name
  dict lappend touched $net_name [list gain $inst_name $pin]
  if {$old_name ne ""} {
    dict lappend touched $old_name [list lose $inst_name $pin]
  }
}

proc pin_box {inst_name pin} {
  set iterm [[$::block findInst $inst_name] findITerm $pin]
  return [$iterm getBBox]
}

proc box_overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Stubs: shapes of a net that touch the shapes of a pin that left it
proc pin_shapes {inst_name pin} {
  set iterm [[$::block findInst $inst_name] findITerm $pin]
  set shapes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $shapes
}

set stubs [open [file join $eco_dir 7_eco_stubs.txt] w]
set stub_shapes {}
dict for {net_name events} $touched {
  foreach event $events {
    lassign $event kind inst_name pin
    if {$kind eq "lose"} {
      foreach pin_shape [pin_shapes $inst_name $pin] {
        dict lappend stub_shapes $net_name $pin_shape
      }
    }
  }
}

proc in_stub {net_name layer_name x0 y0 x1 y1} {
  if {![dict exists $::stub_shapes $net_name]} {
    return 0
  }
  foreach pin_shape [dict get $::stub_shapes $net_name] {
    lassign $pin_shape pin_layer bx0 by0 bx1 by1
    if {$pin_layer eq $layer_name && $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# A touched net with no shape on the held layers is routed again whole.
# One with held shapes keeps its wire and gets only the new pieces.
set held_layers {M5 M6 M7}
set held_cut_bottoms {M4 M5 M6}
proc has_held_shapes {wire} {
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set tech_via [$shape getTechVia]
      if {$tech_via ne "NULL" && [[$tech_via getBottomLayer] getName] in $::held_cut_bottoms} {
        return 1
      }
    } elseif {[[$shape getTechLayer] getName] in $::held_layers} {
      return 1
    }
  }
  return 0
}

set held_nets {}
set free_nets {}
dict for {net_name events} $touched {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL" && [has_held_shapes $wire]} {
    lappend held_nets $net_name
  } else {
    lappend free_nets $net_name
  }
}
set held_file [open [file join $eco_dir 7_eco_nets.txt] w]
foreach net_name $held_nets {
  puts $held_file "extended $net_name"
}
foreach net_name $free_nets {
  puts $held_file "routed $net_name"
}
close $held_file
puts "eco: [llength $held_nets] touched nets keep their wires, [llength $free_nets] are routed whole"

foreach net_name $free_nets {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set converted 0
set dropped 0
set stub_ends {}
set anchors {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set net_name [$net getName]
  set is_touched [dict exists $touched $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set segments {}
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via_box [$shape getBox]
      set tech_via [$shape getTechVia]
      set bottom [expr {$tech_via eq "NULL" ? "" : [[$tech_via getBottomLayer] getName]}]
      if {$is_touched && [in_stub $net_name $bottom [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]} {
        puts $stubs "$net_name via [$tech_via getName] [$shape getViaXY]"
        dict set stub_ends $net_name [list [$tech_via getTopLayer] {*}[$shape getViaXY]]
        incr dropped
        continue
      }
      lassign [$shape getViaXY] x y
      if {$tech_via ne "NULL"} {
        odb::dbSBox_create $swire $tech_via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      }
    } else {
      set layer [$shape getTechLayer]
      set layer_name [$layer getName]
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      if {$is_touched && [in_stub $net_name $layer_name $x0 $y0 $x1 $y1]} {
        puts $stubs "$net_name segment $layer_name $x0 $y0 $x1 $y1"
        incr dropped
        continue
      }
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      if {$is_touched && $layer_name in $eco_anchor_layers} {
        lappend segments [list $layer $x0 $y0 $x1 $y1]
      }
    }
    incr converted
  }
  odb::dbWire_destroy $wire
  if {$is_touched} {
    dict set anchors $net_name $segments
  }
}
close $stubs
puts "eco: $converted wire shapes held as fixed shapes, $dropped stub shapes dropped"

# Nets left as they were take no routing. A touched net keeps only the
# pins that it gains, and a pin on its own wire where it has one.
# The anchor is a square of the wire's width at the point of its wire
# nearest the new pins
proc add_anchor {net segments gains} {
  set x_sum 0
  set y_sum 0
  foreach gain $gains {
    set box [pin_box {*}$gain]
    incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set cx [expr {$x_sum / [llength $gains]}]
  set cy [expr {$y_sum / [llength $gains]}]
  set best {}
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
    set px [expr {max($x0 + $half, min($x1 - $half, $cx))}]
    set py [expr {max($y0 + $half, min($y1 - $half, $cy))}]
    set cost [expr {abs($px - $cx) + abs($py - $cy)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $layer $px $py $half]
    }
  }
  lassign $best cost layer px py half
  set bterm [odb::dbBTerm_create $net eco_anchor_[$net getName]]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$px - $half}] [expr {$py - $half}] [expr {$px + $half}] [expr {$py + $half}]
  $bpin setPlacementStatus PLACED
  puts [format "eco: anchor of %s on %s at (%s, %s), %s um from its new pins" \
    [$net getName] [$layer getName] [um $px] [um $py] [um $cost]]
}

set routed_nets {}
foreach net [$block getNets] {
  set net_name [$net getName]
  if {![dict exists $touched $net_name]} {
    $net setSpecial
    continue
  }
  if {$net_name in $free_nets} {
    lappend routed_nets $net_name
    continue
  }
  set gains {}
  foreach event [dict get $touched $net_name] {
    lassign $event kind inst_name pin
    if {$kind eq "gain"} {
      lappend gains [list $inst_name $pin]
    }
  }
  if {![llength $gains]} {
    $net setSpecial
    continue
  }
  # Its other pins leave it here, so that only the new pins are routed;
  # its wire already joins them
  foreach iterm [$net getITerms] {
    set key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    if {$key ni $gains} {
      $iterm disconnect
    }
  }
  set segments [expr {[dict exists $anchors $net_name] ? [dict get $anchors $net_name] : {}}]
  if {[dict exists $stub_ends $net_name]} {
    # A cut net is joined where its stub was cut, so the stub left on the
    # layer above becomes part of the new wire
    lassign [dict get $stub_ends $net_name] layer x y
    set half [expr {[$layer getWidth] / 2}]
    set segments [list [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]]
  }
  if {[llength $segments]} {
    add_anchor $net $segments $gains
  }
  lappend routed_nets $net_name
}
puts "eco: [llength $routed_nets] nets to route: [join $routed_nets {, }]"

set scratch_def [file join $eco_dir 7_eco_scratch_in.def]
write_def $scratch_def

# ----------------------------------------------------------------------
# Routing of the new pieces
# ----------------------------------------------------------------------

set_routing_layers -signal $eco_bottom_layer-$eco_top_layer -clock $eco_bottom_layer-$eco_top_layer
global_route -verbose
set drc_file [file join $eco_dir 7_eco_drc.rpt]
detailed_route -output_drc $drc_file -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer -verbose 1

set scratch_out [file join $eco_dir 7_eco_scratch.def]
write_def $scratch_out
puts "eco: scratch routing written to $scratch_out"
