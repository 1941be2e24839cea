# ----------------------------------------------------------------------
# bad_rtl.tcl: RTL copies that a random-start run must fail
# ----------------------------------------------------------------------

# Usage: tclsh tests/random_start/bad_rtl.tcl CASE OUT_DIR RTL_FILE...
# Copies the RTL files under OUT_DIR/CASE with their paths, changes one
# line of one, and writes OUT_DIR/CASE.expect, the line that the run must
# print.

set rtl_files [lassign $argv case_name out_dir]
if {[llength $rtl_files] == 0} {
  puts stderr "usage: bad_rtl.tcl CASE OUT_DIR RTL_FILE..."
  exit 2
}

switch $case_name {
  reader_one_word {
    # The current-tile reader issues only into an empty queue, so it no
    # longer runs a word ahead and a group meets a word still in flight
    set target      rtl/tnr_tap_fetch.sv
    set pattern     {^(\s*assign reader_issue = advance && )stored != 2'b11( && .*)$}
    set replacement {\1stored == 2'b00\2}
    set expected    {current sample read before its word arrived}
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
