# ----------------------------------------------------------------------
# bad_rtl.tcl: RTL copies that the reset check must fail
# ----------------------------------------------------------------------

# Usage: tclsh tests/reset/bad_rtl.tcl CASE OUT_DIR RTL_FILE...
# Copies the RTL files under OUT_DIR/CASE with their paths, edits one, and
# writes OUT_DIR/CASE.expect, the report line that the check must print.

set rtl_files [lassign $argv case_name out_dir]
if {[llength $rtl_files] == 0} {
  puts stderr "usage: bad_rtl.tcl CASE OUT_DIR RTL_FILE..."
  exit 2
}

switch $case_name {
  bvalid_reset {
    # The AXI4-Lite write response valid loses its reset, and nothing
    # else can clear it while BREADY is low
    set target   rtl/tnr_regs.sv
    set pattern  {^\s*s_axil_bvalid\s*<=\s*1'b0;\s*$}
    set expected {^RESET +s_axil_bvalid +UNKNOWN}
  }
  clock_enable_open {
    # The pair store leaves its SRAM wrappers' clock_enable unconnected,
    # so both gates latch an unknown enable and their outputs are
    # unknown while clk is high
    set target   rtl/tnr_corr_store.sv
    set pattern  {^\s*\.clock_enable\s*\(access\),\s*$}
    set expected {^RESET +u_corr_store\.corr_ram\[[01]\]\.clk +UNKNOWN}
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
  error "$target: [llength $matches] lines match the reset to remove, expected 1"
}
set lines [lreplace $lines [lindex $matches 0] [lindex $matches 0]]

set output [open [file join $case_dir $target] w]
puts -nonewline $output [join $lines \n]
close $output
set output [open [file join $out_dir $case_name.expect] w]
puts $output $expected
close $output
puts "bad_rtl: $case_name, line [expr {[lindex $matches 0] + 1}] of $target removed"
