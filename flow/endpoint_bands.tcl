# ----------------------------------------------------------------------
# endpoint_bands.tcl: failing endpoints by unit, class and slack band
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/closing_config.tcl
source $flow_dir/common.tcl
source $flow_dir/closing.tcl

# One corner a session: setup at the slow corner, hold at the fast one
set corner $env(BANDS_CORNER)
set stage  $env(BANDS_STAGE)
switch $corner {
  slow    { set libs $slow_libs; set side max }
  fast    { set libs $fast_libs; set side min }
  default { error "endpoint_bands: unknown corner $corner" }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db [file join $results_dir $stage.odb]
set_thread_count $thread_count

# Before the tree the clocks are ideal and the wires estimated, after it
# the tree is propagated and the wires extracted
set placed [expr {[lsearch -exact {3_place} $stage] >= 0}]
set ::clock_tree_built [expr {!$placed}]
read_sdc $sdc_file
source $rc_file
if {$placed} {
  estimate_parasitics -placement
} else {
  extract_for_timing $rcx_rules
}

# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

proc plain {name} {
  return [string map {\\ {}} $name]
}

# The unit is the top-level instance that holds the pin
proc unit_of {pin_name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} [plain $pin_name] -> unit]} {
    return $unit
  }
  if {[string first / $pin_name] < 0} {
    return ports
  }
  return top
}

proc pin_kind {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    if {$name in {rst_n cfg_rst_n}} {
      return $name
    }
    return [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $cell]} {
    return SRAM
  }
  if {[string match ICG* $cell]} {
    return "clock gate"
  }
  return register
}

# A tile bank input, by what it carries: the read and fill addresses
# share addr_in and are told apart by the unit that starts the path
proc bank_branch {start_pin end_pin} {
  set cell [get_property [get_cells -of_objects $end_pin] ref_name]
  if {![string match fakeram7_128x64* $cell]} {
    return ""
  }
  set start_unit [unit_of [get_full_name $start_pin]]
  switch -glob [get_property $end_pin lib_pin_name] {
    addr_in* { return [expr {$start_unit eq "u_tap_fetch" ? "read address" : "fill address"}] }
    wd_in*   { return "fill data" }
    we_in*   { return "write enable" }
    ce_in*   { return "chip enable" }
  }
  return other
}

proc end_clock {path_end} {
  set clock [$path_end target_clk]
  if {$clock eq "NULL" || $clock eq ""} {
    return none
  }
  return [get_name $clock]
}

# ----------------------------------------------------------------------
# Failing endpoints
# ----------------------------------------------------------------------

set bands {{0 -50} {-50 -100} {-100 -1e9}}
set table [dict create]
set branches [dict create]
set threshold 0.0

set paths [find_timing_paths -path_delay $side -group_path_count 1000000 \
             -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $threshold]
foreach path_end $paths {
  set slack [sta::time_sta_ui [$path_end slack]]
  set end_pin [[$path_end path] pin]
  set start_pin [$path_end startpoint]
  set class "[pin_kind $start_pin] to [pin_kind $end_pin]"
  if {[end_clock $path_end] eq "cfg_clk"} {
    append class " (cfg_clk)"
  }
  set key [list [unit_of [get_full_name $end_pin]] $class]
  if {![dict exists $table $key]} {
    dict set table $key [list 0 0 0 0.0 ""]
  }
  lassign [dict get $table $key] first second third worst endpoint
  if {$slack > -50} {
    incr first
  } elseif {$slack > -100} {
    incr second
  } else {
    incr third
  }
  if {$slack < $worst} {
    set worst $slack
    set endpoint [get_full_name $end_pin]
  }
  dict set table $key [list $first $second $third $worst $endpoint]
}

# Every tile bank input, failing or not
set bank_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    foreach pin [get_pins -of_objects [sta::find_instance [plain [$inst getName]]] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne $macro_clock_pin} {
        lappend bank_pins $pin
      }
    }
  }
}
foreach path_end [find_timing_paths -to $bank_pins -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
  set slack [sta::time_sta_ui [$path_end slack]]
  set end_pin [[$path_end path] pin]
  set start_pin [$path_end startpoint]
  set key [bank_branch $start_pin $end_pin]
  if {![dict exists $branches $key] || $slack < [lindex [dict get $branches $key] 0]} {
    dict set branches $key [list $slack [get_full_name $start_pin] [get_full_name $end_pin]]
  }
  dict lappend branches "$key count" $slack
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set what [expr {$side eq "max" ? "setup" : "hold"}]
set report [open [file join $reports_dir ${stage}_bands_$corner.rpt] w]
puts $report "Failing $what endpoints by unit and class, $stage, $corner corner, in ps"
puts $report ""
puts $report [format "%-16s %-34s %8s %8s %8s %9s  %s" unit class "0:-50" "-50:-100" "<-100" worst "worst endpoint"]
set totals {0 0 0}
foreach key [lsort [dict keys $table]] {
  lassign $key unit class
  lassign [dict get $table $key] first second third worst endpoint
  puts $report [format "%-16s %-34s %8d %8d %8d %9.1f  %s" $unit $class $first $second $third $worst [plain $endpoint]]
  set totals [list [expr {[lindex $totals 0] + $first}] [expr {[lindex $totals 1] + $second}] [expr {[lindex $totals 2] + $third}]]
}
puts $report [format "%-16s %-34s %8d %8d %8d" total "" {*}$totals]

puts $report ""
puts $report "Register to tile bank by branch, worst $what slack"
puts $report ""
puts $report [format "%-14s %9s %8s  %-40s %s" branch worst failing startpoint endpoint]
foreach branch {"read address" "fill address" "fill data" "write enable" "chip enable"} {
  if {![dict exists $branches $branch]} {
    puts $report [format "%-14s %9s" $branch none]
    continue
  }
  lassign [dict get $branches $branch] worst start end
  set failing 0
  foreach slack [dict get $branches "$branch count"] {
    if {$slack < 0} {
      incr failing
    }
  }
  puts $report [format "%-14s %9.1f %8d  %-40s %s" $branch $worst $failing [plain $start] [plain $end]]
}

# Port groups, failing or not: worst slack from each input group to
# registers and to clock gates, and from registers to each output group
set gate_enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_enables [get_pins [plain [$inst getName]]/ENA]
  }
}
set flop_data {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flop_data $pin
  }
}
proc worst_of {args} {
  set worst ""
  foreach option {-from -to} {
    set at [lsearch -exact $args $option]
    if {$at >= 0 && ![llength [lindex $args $at+1]]} {
      return ""
    }
  }
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$path_end startpoint]] [get_full_name [[$path_end path] pin]]]
    }
  }
  return $worst
}
proc slack_text {found} {
  return [expr {$found eq "" ? "none" : [format %.1f [lindex $found 0]]}]
}
puts $report ""
puts $report "Port groups, worst $what slack"
puts $report ""
puts $report [format "%-16s %-7s %12s %12s  %s" group side "to register" "to gate" "worst path"]
foreach {group pattern} {
  "AXI4 read AR"  m_axi_rd_ar*
  "AXI4 read R"   m_axi_rd_r*
  "AXI4 write AW" m_axi_wr_aw*
  "AXI4 write W"  m_axi_wr_w*
  "AXI4 write B"  m_axi_wr_b*
  "link"       corr_*
  "AXI4-Lite"  s_axil_*
  "rst_n"      rst_n
  "cfg_rst_n"  cfg_rst_n
  "scan_in"    scan_in*
  "irq"        irq
  "scan_out"   scan_out*
} {
  set inputs  [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $inputs]} {
    set to_flops [worst_of -from $inputs -to $flop_data -path_delay $side]
    set to_gates [worst_of -from $inputs -to $gate_enables -path_delay $side]
    set shown [expr {$to_gates ne "" && ($to_flops eq "" || [lindex $to_gates 0] < [lindex $to_flops 0]) ? $to_gates : $to_flops}]
    puts $report [format "%-16s %-7s %12s %12s  %s -> %s" $group input [slack_text $to_flops] [slack_text $to_gates] \
      [plain [lindex $shown 1]] [plain [lindex $shown 2]]]
  }
  if {[llength $outputs]} {
    set found [worst_of -to $outputs -path_delay $side]
    puts $report [format "%-16s %-7s %12s %12s  %s -> %s" $group output [slack_text $found] "" \
      [plain [lindex $found 1]] [plain [lindex $found 2]]]
  }
}
close $report
puts [exec cat [file join $reports_dir ${stage}_bands_$corner.rpt]]
