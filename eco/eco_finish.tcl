# ----------------------------------------------------------------------
# eco_finish.tcl: checks, database and timing of the 1.3 change
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]
source $flow_dir/closing_config.tcl
source $flow_dir/common.tcl
source $flow_dir/closing.tcl

set eco_dir     $env(ECO_DIR)
set design      $env(ECO_DESIGN)
set layout_def  $env(ECO_DEF)
set mode        $env(ECO_MODE)
set label       $env(ECO_LABEL)
set script_dir  [file dirname [file normalize [info script]]]
source [file join $script_dir ${design}_map.tcl]

# ----------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------

define_corners {*}$corner_names
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_def $layout_def
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set_thread_count $thread_count
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Layout checks and views
# ----------------------------------------------------------------------

proc drc_items {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return [regexp -all -inline {violation type: [^\n]*\n\tsrcs: [^\n]*\n\tbbox = [^\n]*} $text]
}

if {$label eq "eco" && $mode eq "func"} {
  # The router's own check, against that of the start layout
  set drc_file [file join $eco_dir 7_eco_check_drc.rpt]
  drt::check_drc -output_file $drc_file
  set start_items [drc_items [file join $eco_dir 7_eco_start_drc.rpt]]
  set added {}
  foreach item [drc_items $drc_file] {
    if {$item ni $start_items} {
      lappend added $item
    }
  }
  if {[llength $added]} {
    puts [join $added \n]
    error "eco: [llength $added] router rule violations that the start layout lacks, see $drc_file"
  }
  puts "eco: check_drc finds [llength $start_items] violations, those of the start layout, and no other"

  set wiring_faults [check_wiring -verbose]
  if {$wiring_faults > 0} {
    error "eco: check_wiring finds $wiring_faults opens, dead ends or overlaps"
  }

  set antenna_nets [check_antennas -report_file [file join $eco_dir 7_eco_antennas.rpt]]
  if {$antenna_nets > 0} {
    error "eco: $antenna_nets nets break the antenna rule"
  }
  check_placement -verbose

  # A DEF lists the supply pins first, where the 1.2 database made them
  # last (with the grid), and the abstract follows that order. They are
  # made again so that the abstract of the change is the one of 1.2.
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    lappend supply_pins [list [$bterm getName] [$bterm getNet] [$bterm getIoType] [$bterm getSigType] $pins]
    odb::dbBTerm_destroy $bterm
  }
  foreach supply $supply_pins {
    lassign $supply name net io_type sig_type pins
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $io_type
    $bterm setSigType $sig_type
    foreach pin $pins {
      lassign $pin status boxes
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus $status
    }
  }

  write_db [file join $eco_dir 7_eco.odb]
  write_def [file join $eco_dir 7_eco.def]

  # The chain list with the MASK flop between its two neighbours
  lassign $eco_chain chain_index chain_before chain_after
  set source_chains [open $env(ECO_CHAINS_IN)]
  set target_chains [open [file join $eco_dir 7_eco.chains] w]
  set inserted 0
  set previous ""
  while {[gets $source_chains line] >= 0} {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+) flops} $line -> index domain count]} {
      if {$index == $chain_index} {
        incr count
      }
      set line [format "chain %2d %-12s %4d flops" $index $domain $count]
    } elseif {[string trim $line] ne ""} {
      set name [string map {\\ {}} [string trim $line]]
      if {$previous eq $chain_before && $name eq $chain_after} {
        puts $target_chains "  $eco_mask_flop"
        incr inserted
      }
      set previous $name
    }
    puts $target_chains $line
  }
  close $source_chains
  close $target_chains
  if {$inserted != 1} {
    error "eco: the MASK flop went into $inserted places of the chain list"
  }
}

# ----------------------------------------------------------------------
# Timing of the new and lengthened paths
# ----------------------------------------------------------------------

extract_for_timing $rcx_rules

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc worst_slack {side corner args} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return "-"
  }
  return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

proc pin_of {instance pin} {
  set found [get_pins -quiet [escaped $instance]/$pin]
  return $found
}

set rows {}
proc path_row {name args} {
  set setup [worst_slack max slow {*}$args]
  set hold [worst_slack min fast {*}$args]
  lappend ::rows [format "%-34s %10s %10s" $name $setup $hold]
}

lassign $eco_chain chain_index chain_before chain_after
set mask_clock [pin_of $eco_mask_flop CLK]
set endpoints [list \
  "MASK next state"                  [pin_of $eco_mask_flop D] \
  "irq"                              [pin_of {u_ctrl.irq$_SDFF_PP0_} D] \
  "write response error"             [pin_of {u_regs.write_error$_SDFFE_PP0P_} D] \
  "read response error"              [pin_of {u_regs.read_error$_SDFFE_PP0P_} D] \
  "read data bit 0"                  [pin_of {u_regs.s_axil_rdata[0]$_SDFFE_PP0P_} D] \
  "read data bit 8"                  [pin_of {u_regs.s_axil_rdata[8]$_SDFFE_PP0P_} D]]

if {$mode eq "func"} {
  if {[llength $mask_clock] && [llength [get_nets -quiet eco_mask_n]]} {
    path_row "MASK to irq (cfg_clk to clk)" -from $mask_clock -to [pin_of {u_ctrl.irq$_SDFF_PP0_} D]
  }
  foreach {name pin} $endpoints {
    if {[llength $pin]} {
      path_row $name -to $pin
    }
  }

  # Every other sink of the leaf that the MASK flop joins
  foreach iterm [[$block findNet $eco_clock_leaf] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [$inst getName] eq $eco_mask_flop} {
      continue
    }
    set data [pin_of [$inst getName] D]
    if {[llength $data]} {
      path_row "leaf sink [$inst getName]" -to $data
    }
  }
} else {
  path_row "scan link into MASK" -to [pin_of $eco_mask_flop SI]
  path_row "scan link out of MASK" -to [pin_of $chain_after SI]
}

set report [file join $eco_dir 7_eco_timing_${label}_${mode}.rpt]
set handle [open $report w]
puts $handle "Slack in ps of the paths that the change adds or lengthens, $label layout, $mode mode"
puts $handle "setup at the slow corner, hold at the fast corner, extracted wires"
puts $handle [format "%-34s %10s %10s" path setup_ss hold_ff]
foreach row $rows {
  puts $handle $row
}

# Register file endpoints under the hold reserve of release 1.2
if {$mode eq "func"} {
  set under {}
  set worst ""
  foreach {pin slack} [failing_endpoints min [expr {$register_hold_reserve + 20.0}] 100000] {
    if {![string match $register_file_pattern $pin]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < $register_hold_reserve} {
      lappend under [format "  %-60s %6.1f" $pin $slack]
    }
  }
  puts $handle [format "register file worst hold %s ps, %d endpoints under the %.0f ps reserve" \
    [expr {$worst eq "" ? "over [expr {$register_hold_reserve + 20.0}]" : [format %.1f $worst]}] \
    [llength $under] $register_hold_reserve]
  foreach line $under {
    puts $handle $line
  }
  set slacks [corner_slacks]
  foreach corner $corner_names {
    puts $handle [format "worst %s: setup %.1f ps, hold %.1f ps" $corner \
      [dict get $slacks $corner max wns] [dict get $slacks $corner min wns]]
  }
}
close $handle
puts [exec cat $report]
