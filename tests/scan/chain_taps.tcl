# ----------------------------------------------------------------------
# chain_taps.tcl: chain list as an include for the scan bench
# ----------------------------------------------------------------------

# Usage: tclsh tests/scan/chain_taps.tcl CHAINS_FILE INCLUDE_FILE

lassign $argv chains_file include_file
if {$include_file eq ""} {
  puts stderr "usage: chain_taps.tcl CHAINS_FILE INCLUDE_FILE"
  exit 2
}

# ----------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------

# A chain line gives its index, clock/edge and count, and each member
# follows on a line of its own in shift order from scan_in
set chains {}
set input [open $chains_file]
set line_number 0
while {[gets $input line] >= 0} {
  incr line_number
  if {[regexp {^chain\s+(\d+)\s+(\S+)/(rise|fall)\s+(\d+)\s+flops$} $line -> index clock edge count]} {
    if {$index != [llength $chains]} {
      error "$chains_file:$line_number: chain $index out of order"
    }
    lappend chains [dict create clock $clock edge $edge count $count flops {}]
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && [llength $chains] > 0} {
    set chain [lindex $chains end]
    dict lappend chain flops [string map {\\ {}} $name]
    lset chains end $chain
  } elseif {[string trim $line] ne ""} {
    error "$chains_file:$line_number: unparsed line '$line'"
  }
}
close $input

if {[llength $chains] == 0} {
  error "$chains_file: no chains"
}
set max_length 0
foreach chain $chains {
  set length [llength [dict get $chain flops]]
  if {$length != [dict get $chain count]} {
    error "$chains_file: a chain lists $length flops under a count of [dict get $chain count]"
  }
  set max_length [expr {max($max_length, $length)}]
}

# ----------------------------------------------------------------------
# Include
# ----------------------------------------------------------------------

set output [open $include_file w]
puts $output "localparam int CHAINS     = [llength $chains];"
puts $output "localparam int MAX_LENGTH = $max_length;"
puts $output ""
puts $output "localparam int    CHAIN_LENGTH \[CHAINS\] = '{[join [lmap chain $chains {dict get $chain count}] {, }]};"
puts $output "localparam string CHAIN_CLOCK  \[CHAINS\] = '{[join [lmap chain $chains {format {"%s/%s"} [dict get $chain clock] [dict get $chain edge]}] {, }]};"
puts $output ""

# Every member's QN, by position from scan_in
puts $output "wire chain_flop \[CHAINS\]\[MAX_LENGTH\];"
set index 0
foreach chain $chains {
  set position 0
  foreach name [dict get $chain flops] {
    puts $output "assign chain_flop\[$index\]\[$position\] = dut.\\$name .QN;"
    incr position
  }
  incr index
}
close $output
puts "chain_taps: [llength $chains] chains, longest $max_length flops"
