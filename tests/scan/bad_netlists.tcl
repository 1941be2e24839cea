# ----------------------------------------------------------------------
# bad_netlists.tcl: netlists that the scan shift test must fail
# ----------------------------------------------------------------------

# Usage: tclsh tests/scan/bad_netlists.tcl CASE NETLIST CHAINS_FILE OUT_DIR
# Writes OUT_DIR/CASE.v and OUT_DIR/CASE.expect, the report line that the
# test must print for it.

lassign $argv case_name netlist_file chains_file out_dir
if {$out_dir eq ""} {
  puts stderr "usage: bad_netlists.tcl CASE NETLIST CHAINS_FILE OUT_DIR"
  exit 2
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

set chains {}
set input [open $chains_file]
while {[gets $input line] >= 0} {
  if {[regexp {^chain\s+\d+} $line]} {
    lappend chains {}
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    lset chains end [concat [lindex $chains end] [list [string map {\\ {}} $name]]]
  }
}
close $input

set input [open $netlist_file]
set netlist [read $input]
close $input

# Character range of the net on a pin of the instance that starts at
# index start
proc pin_range {netlist start name pin} {
  set open [string first ".$pin\(" $netlist $start]
  set close [string first ")" $netlist $open]
  set next [string first ";" $netlist $start]
  if {$open < 0 || $open > $next || $close > $next} {
    error "$name has no $pin connection"
  }
  return [list [expr {$open + [string length $pin] + 2}] [expr {$close - 1}]]
}

# Character range of the net on a flop's SI pin
proc si_range {netlist name} {
  set start [string first "\\$name " $netlist]
  if {$start < 0} {
    error "flop $name is not in the netlist"
  }
  return [pin_range $netlist $start $name SI]
}

# Character range of the net on the SE pin of the gate that drives a
# macro's clock pin, which must be the only cell on that net
proc gate_se_range {netlist macro} {
  set start [string first "\\$macro " $netlist]
  if {$start < 0} {
    error "macro $macro is not in the netlist"
  }
  lassign [pin_range $netlist $start $macro clk] from to
  set net [string range $netlist $from $to]
  set driver [string first ".GCLK($net)" $netlist]
  if {$driver < 0 || [string first ".GCLK($net)" $netlist [expr {$driver + 1}]] >= 0} {
    error "the clock pin of $macro is not driven by exactly one gate"
  }
  set gate [expr {[string last ";" $netlist $driver] + 1}]
  return [pin_range $netlist $gate "the gate of $macro" SE]
}

proc flop {chain position} {
  return [lindex $::chains $chain $position]
}

# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

# Each edit is {flop net}, with the net taken from the input netlist, and
# each tie is {start end net}, a pin's range in the text and its new net
set edits {}
set ties {}
switch $case_name {

  order_swapped {
    # The flops at positions 100 and 101 trade places, so the chain keeps
    # its length and polarity and only the flop order shows the fault
    set chain 3
    set position 100
    set first  [flop $chain $position]
    set second [flop $chain [expr {$position + 1}]]
    set third  [flop $chain [expr {$position + 2}]]
    set nets {}
    foreach name [list $first $second $third] {
      lassign [si_range $netlist $name] start end
      lappend nets [string range $netlist $start $end]
    }
    lassign $nets into_first into_second into_third
    lappend edits [list $second $into_first] [list $first $into_third] [list $third $into_second]
    set expected [format {^SCAN +%d .* off at %d +FAIL$} $chain $position]
  }

  chain_broken {
    # A scan input tied low halfway along the chain
    set chain 9
    lappend edits [list [flop $chain 200] "1'b0"]
    set expected [format {^SCAN +%d +[^ ]+ +[0-9]+ +-1 .*FAIL$} $chain]
  }

  gate_test_low {
    # The test enable of one SRAM gate tied low, so its macro is clocked
    # in shift only where the shifted state happens to enable it
    set macro u_tap_fetch.cur_bank\[1\].u_sram.u_macro
    lappend ties [concat [gate_se_range $netlist $macro] [list "1'b0"]]
    set expected {^SCAN macro +u_tap_fetch\.cur_bank\[1\]\.clk .* FAIL$}
  }

  default {
    error "unknown case $case_name"
  }
}

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

# Edits go in from the end of the text, so earlier ranges stay valid
set ranges $ties
foreach edit $edits {
  lassign $edit name net
  lappend ranges [concat [si_range $netlist $name] [list $net]]
}
foreach range [lsort -integer -decreasing -index 0 $ranges] {
  lassign $range start end net
  set netlist [string replace $netlist $start $end $net]
}

file mkdir $out_dir
set output [open [file join $out_dir $case_name.v] w]
puts -nonewline $output $netlist
close $output
set output [open [file join $out_dir $case_name.expect] w]
puts $output $expected
close $output
puts "bad_netlists: $case_name, [llength $edits] SI pins moved, [llength $ties] pins tied"
