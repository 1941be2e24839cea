# ----------------------------------------------------------------------
# bad_layouts.tcl: placed layouts that the floorplan check must fail
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow config.tcl]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl

set case_name $env(BAD_CASE)
set case_file [file join $env(BAD_DIR) $case_name.def]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $env(CHECK_DEF)
set block [ord::get_db_block]

proc find_bank {block pattern} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::bank_master && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no bank matches $pattern"
}

switch $case_name {

  macro_moved {
    # A luma bank pushed 20 um into the lane channel
    set expected "cells inside macro halos"
    set bank [find_bank $block "*luma_bank*0*"]
    set x [[$bank getBBox] xMin]
    set y [[$bank getBBox] yMin]
    $bank setPlacementStatus PLACED
    $bank setLocation [expr {$x + [dbu 20.088]}] $y
  }

  macro_orient {
    # A west-column bank with its pins turned away from the channel
    set expected "banks with pins away from channel"
    set bank [find_bank $block "*chroma_bank*2*"]
    set x [[$bank getBBox] xMin]
    set y [[$bank getBBox] yMin]
    $bank setPlacementStatus PLACED
    $bank setOrient R0
    $bank setLocation $x $y
  }

  pin_edge {
    # An AXI4 read pin moved to the west edge
    set expected "pins off their edge or layer"
    set bterm [$block findBTerm "m_axi_rd_araddr\[0\]"]
    odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] 0 [dbu 30.0] [dbu $pin_depth] [expr {[dbu 30.0] + 24}]
    $pin setPlacementStatus PLACED
  }

  halo_cell {
    # A logic cell just east of a bank, inside its halo
    set expected "cells inside macro halos"
    set bank [find_bank $block "*cur_bank*1*"]
    set x [expr {[[$bank getBBox] xMax] + [dbu 0.54]}]
    set y [expr {[[$bank getBBox] yMin] + [dbu 2.7]}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation $x $y
        break
      }
    }
  }

  long_chain {
    # The last flop of chain 0 feeds the first flop of chain 1, so one chain
    # holds both and scan_in[1] drives nothing
    set expected "complete single-clock chains"
    set first [lindex [chain_successors [[$block findBTerm "$scan_in_port\[1\]"] getNet]] 0]
    set net [[$block findBTerm "$scan_in_port\[0\]"] getNet]
    set last_net ""
    while {1} {
      set next [lindex [chain_successors $net] 0]
      if {$next eq "" || [string match "*dbBTerm*" $next]} {
        break
      }
      set net [[$next findITerm QN] getNet]
      set last_net $net
    }
    [$first findITerm SI] disconnect
    [$first findITerm SI] connect $last_net
  }

  gate_tied {
    # The test enable of one clock gate back on a tie cell of its own, as
    # synthesis leaves an inferred gate
    set expected "clock gates on scan_en"
    set gate ""
    foreach inst [$block getInsts] {
      if {[is_clock_gate [[$inst getMaster] getName]]} {
        set gate $inst
        break
      }
    }
    if {$gate eq ""} {
      error "no clock gate to tie"
    }
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] [$gate getName]_se_tie]
    $tie setLocation {*}[$gate getLocation]
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block [$gate getName]_se_low]
    [$tie findITerm L] connect $tie_net
    [$gate findITerm SE] disconnect
    [$gate findITerm SE] connect $tie_net
  }

  layer_m8 {
    # A VDD landing pin moved to M8, which the seven-layer technology lacks,
    # so the DEF text is edited after it is written
    set expected "the check could not run"
  }

  slvt_share {
    # Every third logic cell swapped for its SLVT twin, a third of the
    # cells against the quarter allowed
    set expected "SLVT share"
    set index 0
    set swapped 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
      }
      if {[incr index] % 3 == 0} {
        set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL}]]
        if {$twin ne "NULL"} {
          $inst swapMaster $twin
          incr swapped
        }
      }
    }
    if {$swapped == 0} {
      error "no cell has an SLVT twin: the SLVT LEF was not read"
    }
  }

  utilization_high {
    # Unconnected buffers that add five points of utilization, as a netlist
    # grown past the frozen outline would
    set expected "utilization"
    set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    set count [expr {int(ceil(0.05 * 23674.0 / [master_area $buffer]))}]
    set core [$block getCoreArea]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $buffer grown_$index]
      $inst setLocation [expr {[$core xMin] + [dbu 2.0]}] [expr {[$core yMin] + [dbu 0.27]}]
      $inst setPlacementStatus PLACED
    }
  }

  default {
    error "unknown case $case_name"
  }
}

write_def $case_file

if {$case_name eq "layer_m8"} {
  set def [open $case_file]
  set text [read $def]
  close $def
  if {[regsub {(- VDD \+ NET VDD[^;]*?\+ LAYER )M7 } $text {\1M8 } text] != 1} {
    error "no VDD landing pin to move"
  }
  set def [open $case_file w]
  puts -nonewline $def $text
  close $def
}
set expect [open [file rootname $case_file].expect w]
puts $expect $expected
close $expect
puts "wrote $case_file"
