# ----------------------------------------------------------------------
# slice_bad_rtl.tcl: register slice copies that the unit bench must fail
# ----------------------------------------------------------------------

# Usage: tclsh tests/unit/slice_bad_rtl.tcl CASE OUT_DIR RTL_FILE...
# Copies the RTL files under OUT_DIR/CASE with their paths, changes lines
# of the slice, and writes OUT_DIR/CASE.expect, the line that the run must
# print. Each change is a pattern that must match exactly one line.

set rtl_files [lassign $argv case_name out_dir]
if {[llength $rtl_files] == 0} {
  puts stderr "usage: slice_bad_rtl.tcl CASE OUT_DIR RTL_FILE..."
  exit 2
}

set target rtl/tnr_axi_slice.sv

switch $case_name {
  in_ready_high {
    # in_ready is 1 in reset and whatever the entries hold
    set edits {
      {^(\s*in_ready\s*<=\s*)1'b0;$}                      {\11'b1;}
      {^(\s*in_ready\s*<=\s*)~entry_full_next\[.*\];$}    {\11'b1;}
    }
    set expected {WIDTH [0-9]+, edge [0-9]+: in_ready is 1 after an edge that sampled rst_n low}
  }
  in_ready_full {
    # in_ready stays high out of reset, so a third beat overwrites the oldest
    set edits {
      {^(\s*in_ready\s*<=\s*)~entry_full_next\[.*\];$}    {\11'b1;}
    }
    set expected {WIDTH [0-9]+, edge [0-9]+: in_ready is 1 with 2 beats held}
  }
  out_data_newest {
    # out_data is loaded with the newest beat, the one taken on the edge or
    # else the entry written last, not with the oldest
    set edits {
      {^(\s*out_data\s*<=\s*).*;$}                       {\1take ? in_data : entry_data[~write_index];}
    }
    set expected {WIDTH [0-9]+, edge [0-9]+: out_data (is [0-9a-fx]+, expected|changed from)}
  }
  out_valid_kept {
    # A reset leaves out_valid as it was
    set edits {
      {^(\s*out_valid\s*<=\s*)1'b0;$}                     {\1out_valid;}
    }
    set expected {WIDTH [0-9]+, edge [0-9]+: out_valid is [1x] after an edge that sampled rst_n low}
  }
  in_ready_from_valid {
    # The ready register is kept, but in_ready is that register gated by
    # in_valid within the cycle
    set edits {
      {^(\s*)in_ready(\s*<=\s*1'b0;)$}                     {\1ready_state\2}
      {^(\s*)in_ready(\s*<=\s*~entry_full_next\[.*\];)$}   {\1ready_state\2}
      {^(\s*logic\s+drain;)$}                              {\1 logic ready_state; assign in_ready = ready_state \& in_valid;}
    }
    set expected {WIDTH [0-9]+, edge [0-9]+: in_ready changed between clock edges}
  }
  out_valid_waits {
    # out_valid rises only on an edge that samples out_ready high
    set edits {
      {^(\s*out_valid\s*<=\s*entry_full_next\[head_next\])(;)$} {\1 \& out_ready\2}
    }
    set expected {WIDTH [0-9]+, edge [0-9]+: out_valid (is 0 with [12] beats held|fell without a transfer)}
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

foreach {pattern replacement} $edits {
  set matches [lsearch -all -regexp $lines $pattern]
  if {[llength $matches] != 1} {
    error "$target: [llength $matches] lines match $pattern, expected 1"
  }
  set index [lindex $matches 0]
  regsub $pattern [lindex $lines $index] $replacement changed
  set lines [lreplace $lines $index $index $changed]
  puts "slice_bad_rtl: $case_name, line [expr {$index + 1}] of $target now reads: [string trim $changed]"
}

set output [open [file join $case_dir $target] w]
puts -nonewline $output [join $lines \n]
close $output
set output [open [file join $out_dir $case_name.expect] w]
puts $output $expected
close $output
