# ----------------------------------------------------------------------
# used_spares.tcl: layouts with a spare flop taken into use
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

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# ----------------------------------------------------------------------
# Host flop and spare
# ----------------------------------------------------------------------

# The middle flop of chain 0 and the flop after it, and the spare flop
# nearest to the first
set chain {}
set net [[$block findBTerm "$scan_in_port\[0\]"] getNet]
while {1} {
  set next [lindex [chain_successors $net] 0]
  if {$next eq "" || [string match "*dbBTerm*" $next]} {
    break
  }
  lappend chain $next
  set net [[$next findITerm QN] getNet]
}
set middle [expr {[llength $chain] / 2}]
set host  [lindex $chain $middle]
set after [lindex $chain $middle+1]
if {$after eq ""} {
  error "chain 0 is too short"
}

lassign [inst_center $host] hx hy
set spare ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[spare_group_of $name] eq "" || ![is_scan_flop [[$inst getMaster] getName]] || ![spare_on_own_ties $inst]} {
    continue
  }
  lassign [inst_center $inst] x y
  set distance [expr {abs($x - $hx) + abs($y - $hy)}]
  if {$spare eq "" || $distance < [lindex $spare 1]} {
    set spare [list $inst $distance]
  }
}
if {$spare eq ""} {
  error "no spare flop on its own ties"
}
set spare [lindex $spare 0]

# ----------------------------------------------------------------------
# Use
# ----------------------------------------------------------------------

# The spare takes the host's data, clock and scan enable. Chained, it
# follows the host on chain 0.
move_pin $spare D  [[$host findITerm D] getNet]
move_pin $spare SE [[$host findITerm SE] getNet]
switch $case_name {
  spare_used_chained {
    set expected ""
    move_pin $spare CLK [[$host findITerm CLK] getNet]
  }
  spare_used_unchained {
    set expected "scan flops on a chain"
    move_pin $spare CLK [[$host findITerm CLK] getNet]
  }
  spare_used_unclocked {
    set expected "used spare flops on a clock net"
  }
  default {
    error "unknown case $case_name"
  }
}
if {$case_name ne "spare_used_unchained"} {
  set link [[$host findITerm QN] getNet]
  set output [[$spare findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block used_spare_link]
    [$spare findITerm QN] connect $output
  }
  move_pin $after SI $output
  move_pin $spare SI $link
}
puts "$case_name: [$spare getName] takes the data and clock of [$host getName]"

write_def $case_file
set expect [open [file rootname $case_file].expect w]
puts $expect $expected
close $expect
puts "wrote $case_file"
