# ----------------------------------------------------------------------
# bad_rtl.tcl: RTL copies that the clock gate assertions must fail
# ----------------------------------------------------------------------

# Usage: tclsh tests/sram_gates/bad_rtl.tcl CASE OUT_DIR RTL_FILE...
# Copies the RTL files under OUT_DIR/CASE with their paths, changes one
# line of one, and writes OUT_DIR/CASE.expect, the line that the run must
# print.

set rtl_files [lassign $argv case_name out_dir]
if {[llength $rtl_files] == 0} {
  puts stderr "usage: bad_rtl.tcl CASE OUT_DIR RTL_FILE..."
  exit 2
}

switch $case_name {
  clock_enable_low {
    # Pair SRAM 0 keeps its chip enable but its gate never opens, so
    # every write and read of that bank is lost
    set target      rtl/tnr_corr_store.sv
    set pattern     {^(\s*\.clock_enable\s*\()access(\),\s*)$}
    set replacement {\1i == 0 ? 1'b0 : access\2}
    set expected    {u_corr_store\.corr_ram\[0\]\.u_sram: access with the macro clock gated off}
  }
  clock_enable_high {
    # Pair SRAM 1 is clocked on every edge, which only costs power
    set target      rtl/tnr_corr_store.sv
    set pattern     {^(\s*\.clock_enable\s*\()access(\),\s*)$}
    set replacement {\1i == 1 ? 1'b1 : access\2}
    set expected    {u_corr_store\.corr_ram\[1\]\.u_sram: macro clocked in a cycle without an access}
  }
  test_enable_high {
    # The gate of every tile bank is held open through its test pin while
    # scan_en stays low
    set target      rtl/tnr_sram_128x64.sv
    set pattern     {^(\s*\.test_enable\s*\()scan_en(\),?\s*)$}
    set replacement {\11'b1\2}
    set expected    {u_tap_fetch\.(luma|chroma|cur)_bank\[[0-3]\]\.u_sram: macro clocked in a cycle without an access}
  }
  unit_gate_open {
    # Every unit gate passes every edge, whatever its enable, which only
    # costs power
    set target      rtl/tnr_clock_gate.sv
    set pattern     {^(\s*\.ENA\s*\()enable(\),\s*)$}
    set replacement {\11'b1\2}
    set expected    {u_watch: unit clock edge without its enable}
  }
  default {
    error "unknown case $case_name"
  }
}

if {$target ni $rtl_files} {
  error "$target is not among the RTL files"
}

set case_dir [file join $out_dir $case_name]
file delete -force $case_dir
foreach path $rtl_files {
  file mkdir [file join $case_dir [file dirname $path]]
  file copy $path [file join $case_dir $path]
}

set input [open $target]
set lines [split [read $input] \n]
close $input
set matches [lsearch -all -regexp $lines $pattern]
if {[llength $matches] != 1} {
  error "$target: [llength $matches] lines match the line to change, expected 1"
}
set index [lindex $matches 0]
regsub $pattern [lindex $lines $index] $replacement changed
set lines [lreplace $lines $index $index $changed]

set output [open [file join $case_dir $target] w]
puts -nonewline $output [join $lines \n]
close $output
set output [open [file join $out_dir $case_name.expect] w]
puts $output $expected
close $output
puts "bad_rtl: $case_name, line [expr {$index + 1}] of $target now reads: [string trim $changed]"
