# ----------------------------------------------------------------------
# bad_rtl.tcl: RTL copies that the latency watches must fail
# ----------------------------------------------------------------------

# Usage: tclsh tests/latency/bad_rtl.tcl CASE OUT_DIR RTL_FILE...
# Copies the RTL files under OUT_DIR/CASE with their paths, rewrites a
# few lines of one to change one latency, and writes OUT_DIR/CASE.expect,
# the line that the run must print.

set rtl_files [lassign $argv case_name out_dir]
if {[llength $rtl_files] == 0} {
  puts stderr "usage: bad_rtl.tcl CASE OUT_DIR RTL_FILE..."
  exit 2
}

# Each change is a pair of texts, the first of which must occur exactly
# once in the target
switch $case_name {
  tap_extra_stage {
    # A register after the bank select, with the window's descriptors and
    # group moved one stage along to match, so the taps arrive whole but
    # four cycles after their coordinates
    set target rtl/tnr_tap_window.sv
    set changes {
      {  logic [1:0][1:0] data_slot;
}
      {  logic [1:0][1:0] data_slot;
  logic [1:0]       late_pending;
  logic [1:0][1:0]  late_slot;
  logic [1:0][59:0] late_data;
}
      {      data_pending <= '0;
}
      {      data_pending <= '0;
      late_pending <= '0;
}
      {      data_pending <= fill;
}
      {      data_pending <= fill;
      late_pending <= data_pending;
}
      {        if (data_pending[q]) begin
          entry_data[2 * int'(data_slot[q]) + q] <= read_data[q];
}
      {        late_slot[q] <= data_slot[q];
        late_data[q] <= read_data[q];
        if (late_pending[q]) begin
          entry_data[2 * int'(late_slot[q]) + q] <= late_data[q];
}
      {  descriptor_t t3_descriptor;
}
      {  descriptor_t t3_descriptor;
  descriptor_t late_descriptor;
  warp_group_t late_group;
}
      {      select_group <= '0;
}
      {      select_group <= '0;
      late_group   <= '0;
}
      {      select_group       <= t2_group;
}
      {      late_group         <= t2_group;
      select_group       <= late_group;
}
      {      t3_descriptor <= t2_descriptor;
}
      {      late_descriptor <= t2_descriptor;
      t3_descriptor   <= late_descriptor;
}
    }
    set expected {u_tap_latency: lane [0-9]+ taps not in the tap register three cycles after their coordinates}
  }
  bank_select_late {
    # The bank select follows the reads a cycle late, so the first read of
    # each pass and buffer is taken from the bank read before it
    set target rtl/tnr_tap_window.sv
    set changes {
      {  logic [1:0][1:0] data_slot;
}
      {  logic [1:0][1:0] data_slot;
  logic            late_buffer;
  logic            late_chroma;
}
      {      data_buffer <= t1_group.buffer;
      data_chroma <= t1_group.chroma;
}
      {      late_buffer <= t1_group.buffer;
      late_chroma <= t1_group.chroma;
      data_buffer <= late_buffer;
      data_chroma <= late_chroma;
}
    }
    set expected {u_tap_latency: read of bank [0-7] address [0-9]+ not selected into the window in the next cycle}
  }
  travel_ahead_removed {
    # No read ahead in the direction of travel, so a step that crosses a
    # row and a word at once finds two new words of one bank
    set target rtl/tnr_tap_window.sv
    set changes {
      {        travel[q]      = above || below;
}
      {        travel[q]      = 1'b0;
}
    }
    set expected {u_tap_latency: lane [0-9]+ took [4-9] cycles from the projected-coordinate register}
  }
  probe_removed {
    # No row start probe at one lane, so a row start whose words lie
    # outside the row-start read ahead waits in the window
    set target rtl/tnr_warp_sequencer.sv
    set changes {
      {    assign probe_issue = issue && issue_position == 5'd0 && !desc_unblended[issue_buffer] && !probed;
}
      {    assign probe_issue = 1'b0;
}
    }
    set expected {u_tap_latency: lane [0-9]+ took [4-9] cycles from the projected-coordinate register}
  }
  probe_waits {
    # The probe waits for every missing word like a group, so the row's
    # first group is held behind it
    set target rtl/tnr_tap_window.sv
    set changes {
      {  assign t1_done = (!demand_wait || t1_probe) && !detect;
}
      {  assign t1_done = !demand_wait && !detect;
}
    }
    set expected {u_tap_latency: lane [0-9]+ took [4-9] cycles from the projected-coordinate register}
  }
  probe_unloaded {
    # The probe does not load the row start and steps on from the last
    # place of the row before, so it reads for another place than the
    # row start behind it
    set target rtl/tnr_tap_fetch.sv
    set changes {
      {      .step_load      (step_load),
}
      {      .step_load      (step_load && !issue_probe),
}
    }
    set expected {u_tap_latency: probe's coordinates differ from those of the row start behind it}
  }
  score_increment_late {
    # The decision is registered once more before the count, and the done
    # flag follows it, so every count is whole but each increment lands a
    # cycle after its decision
    set target rtl/tnr_scorer.sv
    set changes {
      {  logic [9:0] count;
}
      {  logic [9:0] count;
  logic       late_valid;
  logic       late_first;
  logic       late_last;
  logic       late_inlier;
}
      {      hypothesis_done <= 1'b0;
    end else begin
      hypothesis_done <= stage_valid[5] & stage_last[5];
    end
    if (stage_valid[5]) begin
      count <= (stage_first[5] ? 10'd0 : count) + 10'(inlier);
    end
}
      {      hypothesis_done <= 1'b0;
      late_valid      <= 1'b0;
    end else begin
      hypothesis_done <= late_valid & late_last;
      late_valid      <= stage_valid[5];
    end
    late_first  <= stage_first[5];
    late_last   <= stage_last[5];
    late_inlier <= inlier;
    if (late_valid) begin
      count <= (late_first ? 10'd0 : count) + 10'(late_inlier);
    end
}
    }
    set expected {u_score_latency: decision not added to the running count in the next cycle}
  }
  score_every_other {
    # The pair issue pauses after every read, so a pass takes two cycles a
    # pair and half its cycles carry no decision
    set target rtl/tnr_scorer.sv
    set changes {
      {  logic       issuing;
}
      {  logic       issuing;
  logic       issue_pause;
}
      {  assign score_read  = begin_hypothesis | issuing;
}
      {  assign score_read  = begin_hypothesis | (issuing & !issue_pause);
}
      {  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
}
      {  always_ff @(posedge gated_clk) begin
    issue_pause <= score_read;
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
}
    }
    set expected {u_score_latency: cycle without a decision while pairs remain}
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
set text [read $input]
close $input

foreach {old new} $changes {
  set count [regexp -all -- "***=$old" $text]
  if {$count != 1} {
    error "$target: $count places match [string trim [lindex [split $old \n] 0]], expected 1"
  }
  set at [string first $old $text]
  set text [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
}

set output [open [file join $case_dir $target] w]
puts -nonewline $output $text
close $output
set output [open [file join $out_dir $case_name.expect] w]
puts $output $expected
close $output
puts "bad_rtl: $case_name, [expr {[llength $changes] / 2}] changes in $target"
