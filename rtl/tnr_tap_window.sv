// ----------------------------------------------------------------------
// tnr_tap_window.sv: row window, tap reads and tap select
// ----------------------------------------------------------------------

module tnr_tap_window
  import tnr_pkg::warp_group_t;
#(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        advance,

  // projected-coordinate register of the lanes
  input  warp_group_t                 coord_group,
  input  logic [LANES-1:0][3:0]       coord_word_a,
  input  logic [LANES-1:0][3:0]       coord_word_b,
  input  logic [LANES-1:0][2:0]       coord_place_a,
  input  logic [LANES-1:0][2:0]       coord_place_b,
  input  logic [LANES-1:0][4:0]       coord_row_a,
  input  logic [LANES-1:0][4:0]       coord_row_b,
  input  logic [LANES-1:0][4:0]       coord_fx,
  input  logic [LANES-1:0][4:0]       coord_fy,
  output logic                        coord_hold,

  // last footprint row and word, by buffer and pass
  input  logic [1:0][1:0][4:0]        last_row,
  input  logic [1:0][1:0][3:0]        last_word,

  // taps of the next row's first group, from the start projection
  input  logic                        start_valid,
  output logic                        start_take,
  input  logic                        start_pass_first,
  input  logic                        start_chroma,
  input  logic                        start_buffer,
  input  logic                        start_blend,
  input  logic [LANES-1:0][4:0]       start_row_a,
  input  logic [LANES-1:0][4:0]       start_row_b,
  input  logic [LANES-1:0][3:0]       start_word_a,
  input  logic [LANES-1:0][3:0]       start_word_b,

  // to the sequencer: the next row's first group may be issued
  output logic                        start_ready,
  output logic                        start_consumed,

  // bank reads: port q reads bank q of a pair
  output logic [1:0]                  read_enable,
  output logic [1:0][6:0]             read_address,
  output logic [1:0]                  read_buffer,
  output logic [1:0]                  read_chroma,
  output logic [1:0]                  data_buffer,
  output logic [1:0]                  data_chroma,
  input  logic [1:0][59:0]            read_data,

  // group in the select stage, for the current samples
  output warp_group_t                 select_group,

  // tap register
  output logic [LANES-1:0][9:0]       tap_00,
  output logic [LANES-1:0][9:0]       tap_10,
  output logic [LANES-1:0][9:0]       tap_01,
  output logic [LANES-1:0][9:0]       tap_11,
  output logic [LANES-1:0][4:0]       tap_fx,
  output logic [LANES-1:0][4:0]       tap_fy
);

  localparam int TAPS    = 4 * LANES;
  localparam int SLOTS     = LANES == 1 ? 5 : 7;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int ENTRIES   = 2 * SLOTS;

  // ------------------------------------------------------------------
  // Window entries
  // ------------------------------------------------------------------

  // Entry 2s + q holds a word of bank q, so a row's two neighbouring words
  // never compete for an entry and each entry is written by one bank
  logic [ENTRIES-1:0]          entry_valid;
  logic [ENTRIES-1:0]          entry_future;
  logic [ENTRIES-1:0]          entry_next;
  logic [ENTRIES-1:0][4:0]     entry_row;
  logic [ENTRIES-1:0][3:0]     entry_word;
  logic [ENTRIES-1:0][5:0][9:0] entry_data;

  // ------------------------------------------------------------------
  // Skid register
  // ------------------------------------------------------------------

  // A group that must wait is moved here, because the lanes have already
  // computed the next one by the time the wait is known
  typedef struct packed {
    logic [LANES-1:0][3:0] word_a;
    logic [LANES-1:0][3:0] word_b;
    logic [LANES-1:0][2:0] place_a;
    logic [LANES-1:0][2:0] place_b;
    logic [LANES-1:0][4:0] row_a;
    logic [LANES-1:0][4:0] row_b;
    logic [LANES-1:0][4:0] fx;
    logic [LANES-1:0][4:0] fy;
  } coordinates_t;

  logic         t1_done;
  logic         t1_last;
  logic         t1_take;
  coordinates_t coord;
  coordinates_t skid;
  coordinates_t t1;
  warp_group_t  skid_group;
  warp_group_t  t1_group;

  assign coord.word_a  = coord_word_a;
  assign coord.word_b  = coord_word_b;
  assign coord.place_a = coord_place_a;
  assign coord.place_b = coord_place_b;
  assign coord.row_a   = coord_row_a;
  assign coord.row_b   = coord_row_b;
  assign coord.fx      = coord_fx;
  assign coord.fy      = coord_fy;

  assign coord_hold = skid_group.valid;
  assign t1_group   = skid_group.valid ? skid_group : coord_group;
  assign t1         = skid_group.valid ? skid : coord;

  // ------------------------------------------------------------------
  // T1: tap words
  // ------------------------------------------------------------------

  logic                  split_now;
  logic                  split_mode;
  logic [1:0]            split_lane;
  logic [LANES-1:0]      lane_active;
  logic [LANES-1:0]      lane_mask;
  logic [LANES-1:0][2:0] offset_a;
  logic [LANES-1:0][2:0] offset_b;

  // Chroma places are positions, each a Cb and a Cr sample. A group
  // fills fewer lanes than there are in the last luma group of a row at
  // three lanes and in the luma pass of a steep tile at two.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic component;
      component   = LANES == 1 ? t1_group.component : l[0];
      offset_a[l] = t1_group.chroma ? {t1.place_a[l][1:0], component} : t1.place_a[l];
      offset_b[l] = t1_group.chroma ? {t1.place_b[l][1:0], component} : t1.place_b[l];
      lane_active[l] = t1_group.valid && t1_group.blend && (LANES == 1 || l < int'(t1_group.count));
      lane_mask[l]   = lane_active[l] && (!split_mode || split_lane == 2'(l));
    end
  end

  // A group whose taps span more than three rows or two words of a row
  // needs more entries than the window has. It is found in its first
  // cycle, which makes no read, and its lanes are then served one at a
  // time. One lane's taps span two rows and two words, so one lane never
  // splits. Two lanes of a tile within the footprint limit were shown not
  // to split on planes of up to 2,448 rows only, so the split is built for
  // two lanes and more.
  if (LANES >= 2) begin : split
    always_comb begin
      logic [4:0] row_low;
      logic [4:0] row_high;
      logic [3:0] word_low;
      logic [3:0] word_high;
      row_low   = t1.row_a[0];
      row_high  = t1.row_b[0];
      word_low  = t1.word_a[0];
      word_high = t1.word_b[0];
      for (int l = 1; l < LANES; l++) begin
        if (lane_active[l]) begin
          if (t1.row_a[l] < row_low) begin
            row_low = t1.row_a[l];
          end
          if (t1.row_b[l] > row_high) begin
            row_high = t1.row_b[l];
          end
          if (t1.word_a[l] < word_low) begin
            word_low = t1.word_a[l];
          end
          if (t1.word_b[l] > word_high) begin
            word_high = t1.word_b[l];
          end
        end
      end
      split_now = (row_high - row_low > 5'd2) || (word_high - word_low > 4'd1);
    end
  end else begin : no_split
    assign split_now = 1'b0;
  end

  logic detect;

  // Lane 0's taps are read even with no lane active, and are unknown
  // before the first tile, so an idle window never starts a split
  assign detect = split_now && !split_mode && (|lane_active);

  logic [TAPS-1:0]            tap_active;
  logic [TAPS-1:0][4:0]       tap_row;
  logic [TAPS-1:0][3:0]       tap_word;
  logic [TAPS-1:0]            tap_bank;
  logic [TAPS-1:0][6:0]       tap_address;
  logic [TAPS-1:0][TAPS-1:0]  tap_same;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      tap_row[4 * l]      = t1.row_a[l];
      tap_row[4 * l + 1]  = t1.row_a[l];
      tap_row[4 * l + 2]  = t1.row_b[l];
      tap_row[4 * l + 3]  = t1.row_b[l];
      tap_word[4 * l]     = t1.word_a[l];
      tap_word[4 * l + 1] = t1.word_b[l];
      tap_word[4 * l + 2] = t1.word_a[l];
      tap_word[4 * l + 3] = t1.word_b[l];
      for (int k = 0; k < 4; k++) begin
        tap_active[4 * l + k] = lane_mask[l];
      end
    end
    for (int t = 0; t < TAPS; t++) begin
      tap_bank[t]    = tap_row[t][0] ^ tap_word[t][0];
      tap_address[t] = 7'(tap_row[t] * (t1_group.chroma ? 7'd5 : 7'd4)) + 7'(tap_word[t][3:1]);
      for (int u = 0; u < TAPS; u++) begin
        tap_same[t][u] = tap_row[t] == tap_row[u] && tap_word[t] == tap_word[u];
      end
    end
  end

  // ------------------------------------------------------------------
  // T1: lookup
  // ------------------------------------------------------------------

  logic                         fresh;
  logic                         invalidate;
  logic [ENTRIES-1:0]           lookup_valid;
  logic [TAPS-1:0][SLOTS-1:0]   tap_match;
  logic [TAPS-1:0]              tap_miss;
  logic [ENTRIES-1:0]           entry_needed;

  // A new pass starts with only the words read ahead for it, since the
  // others lie in other banks. Words read ahead for the next pass are
  // not seen by the current one.
  assign invalidate   = t1_group.valid && t1_group.pass_first && fresh;
  assign lookup_valid = entry_valid & (invalidate ? entry_next : ~entry_next);

  always_comb begin
    entry_needed = '0;
    for (int t = 0; t < TAPS; t++) begin
      for (int s = 0; s < SLOTS; s++) begin
        int e;
        e = 2 * s + int'(tap_bank[t]);
        tap_match[t][s] = tap_active[t] && lookup_valid[e] && entry_row[e] == tap_row[t]
                          && entry_word[e] == tap_word[t];
        if (tap_match[t][s]) begin
          entry_needed[e] = 1'b1;
        end
      end
      tap_miss[t] = tap_active[t] && tap_match[t] == '0;
    end
  end

  // ------------------------------------------------------------------
  // T1: demand reads, one per bank
  // ------------------------------------------------------------------

  // The first missing tap of each bank is read. Every other tap of the
  // same word is served by that read.
  logic [TAPS-1:0]      tap_first;
  logic [1:0]           demand;
  logic [1:0][4:0]      demand_row;
  logic [1:0][3:0]      demand_word;
  logic [1:0][6:0]      demand_address;
  logic [TAPS-1:0]      tap_covered;
  logic                 demand_wait;

  always_comb begin
    logic [1:0] seen;
    seen           = '0;
    demand_row     = '0;
    demand_word    = '0;
    demand_address = '0;
    for (int t = 0; t < TAPS; t++) begin
      tap_first[t] = tap_miss[t] && !seen[tap_bank[t]];
      if (tap_miss[t]) begin
        seen[tap_bank[t]] = 1'b1;
      end
      if (tap_first[t]) begin
        demand_row[tap_bank[t]]     = demand_row[tap_bank[t]] | tap_row[t];
        demand_word[tap_bank[t]]    = demand_word[tap_bank[t]] | tap_word[t];
        demand_address[tap_bank[t]] = demand_address[tap_bank[t]] | tap_address[t];
      end
    end
    demand = seen;

    demand_wait = 1'b0;
    for (int t = 0; t < TAPS; t++) begin
      tap_covered[t] = 1'b0;
      for (int u = 0; u < TAPS; u++) begin
        if (tap_first[u] && tap_same[u][t]) begin
          tap_covered[t] = 1'b1;
        end
      end
      if (tap_miss[t] && !tap_covered[t]) begin
        demand_wait = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Start entries
  // ------------------------------------------------------------------

  // The taps of the next output row's first group come from the start
  // projection. Its words are read ahead on ports that no demand or
  // travel read takes, and the sequencer issues that group only when all
  // of them are present. The group then reads nothing, so its ports are
  // free for the read ahead that the step after it may need. The words of a pass's
  // first group lie in the next pass's pair and wait in entries that the
  // current pass does not see.
  localparam int START_TAPS = 4 * LANES;

  logic                   next_valid;
  logic                   next_done;
  logic                   next_pass_first;
  logic                   next_chroma;
  logic                   next_buffer;
  logic                   next_blend;
  logic [LANES-1:0][4:0]  next_row_a;
  logic [LANES-1:0][4:0]  next_row_b;
  logic [LANES-1:0][3:0]  next_word_a;
  logic [LANES-1:0][3:0]  next_word_b;
  logic                   consume;

  assign consume        = t1_take && t1_group.row_first;
  assign start_consumed = consume;
  assign start_take     = start_valid && (!next_valid || consume);
  assign start_ready    = next_valid && next_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_valid <= 1'b0;
    end else if (start_take) begin
      next_valid <= 1'b1;
    end else if (consume) begin
      next_valid <= 1'b0;
    end
    if (start_take) begin
      next_pass_first <= start_pass_first;
      next_chroma     <= start_chroma;
      next_buffer     <= start_buffer;
      next_blend      <= start_blend;
      next_row_a      <= start_row_a;
      next_row_b      <= start_row_b;
      next_word_a     <= start_word_a;
      next_word_b     <= start_word_b;
    end
  end

  logic [START_TAPS-1:0][4:0] next_tap_row;
  logic [START_TAPS-1:0][3:0] next_tap_word;
  logic [START_TAPS-1:0]      next_tap_bank;
  logic [START_TAPS-1:0]      next_tap_distinct;
  logic [START_TAPS-1:0]      next_tap_present;
  logic [START_TAPS-1:0]      next_tap_kept;
  logic [ENTRIES-1:0]         entry_start;
  logic [1:0]                 next_missing;
  logic [1:0]                 next_candidate;
  logic [1:0][4:0]            next_candidate_row;
  logic [1:0][3:0]            next_candidate_word;
  logic [1:0][6:0]            next_candidate_address;
  logic [1:0]                 next_read;
  logic [1:0][4:0]            next_read_row;
  logic [1:0][3:0]            next_read_word;
  logic [1:0][6:0]            next_read_address;
  logic                       next_ready_now;

  always_comb begin
    logic [1:0][3:0] missing_count;

    for (int l = 0; l < LANES; l++) begin
      next_tap_row[4 * l]      = next_row_a[l];
      next_tap_row[4 * l + 1]  = next_row_a[l];
      next_tap_row[4 * l + 2]  = next_row_b[l];
      next_tap_row[4 * l + 3]  = next_row_b[l];
      next_tap_word[4 * l]     = next_word_a[l];
      next_tap_word[4 * l + 1] = next_word_b[l];
      next_tap_word[4 * l + 2] = next_word_a[l];
      next_tap_word[4 * l + 3] = next_word_b[l];
    end

    missing_count = '0;
    for (int t = 0; t < START_TAPS; t++) begin
      next_tap_bank[t]     = next_tap_row[t][0] ^ next_tap_word[t][0];
      next_tap_distinct[t] = 1'b1;
      for (int u = 0; u < t; u++) begin
        if (next_tap_row[u] == next_tap_row[t] && next_tap_word[u] == next_tap_word[t]) begin
          next_tap_distinct[t] = 1'b0;
        end
      end
      next_tap_present[t] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        int e;
        e = 2 * s + int'(next_tap_bank[t]);
        if (entry_valid[e] && entry_next[e] == next_pass_first && entry_row[e] == next_tap_row[t]
            && entry_word[e] == next_tap_word[t]) begin
          next_tap_present[t] = 1'b1;
        end
      end
      if (next_tap_distinct[t] && !next_tap_present[t]) begin
        missing_count[next_tap_bank[t]] = missing_count[next_tap_bank[t]] + 4'd1;
      end
    end

    // Every start word is kept from replacement once present
    for (int t = 0; t < START_TAPS; t++) begin
      next_tap_kept[t] = next_valid && next_blend && next_tap_distinct[t] && next_tap_present[t];
    end

    for (int e = 0; e < ENTRIES; e++) begin
      entry_start[e] = 1'b0;
      for (int t = 0; t < START_TAPS; t++) begin
        if (next_tap_kept[t] && entry_next[e] == next_pass_first && entry_row[e] == next_tap_row[t]
            && entry_word[e] == next_tap_word[t] && (e % 2) == int'(next_tap_bank[t])) begin
          entry_start[e] = 1'b1;
        end
      end
    end

    // The first missing word of each bank
    next_candidate         = '0;
    next_candidate_row     = '0;
    next_candidate_word    = '0;
    next_candidate_address = '0;
    for (int q = 0; q < 2; q++) begin
      next_missing[q] = missing_count[q] != 4'd0;
    end
    for (int t = START_TAPS - 1; t >= 0; t--) begin
      if (next_tap_distinct[t] && !next_tap_present[t] && next_missing[next_tap_bank[t]]) begin
        next_candidate[next_tap_bank[t]]         = next_valid && next_blend;
        next_candidate_row[next_tap_bank[t]]     = next_tap_row[t];
        next_candidate_word[next_tap_bank[t]]    = next_tap_word[t];
        next_candidate_address[next_tap_bank[t]] = 7'(next_tap_row[t] * (next_chroma ? 7'd5 : 7'd4))
                                                   + 7'(next_tap_word[t][3:1]);
      end
    end

    next_ready_now = !next_blend || next_missing == 2'b00;
  end

  // The read is chosen a cycle ahead, so that the bank address only waits
  // for the demand reads. A bank just read waits a cycle for its entry to
  // show, so that no word is read twice.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_read <= '0;
    end else if (advance) begin
      next_read <= start_take || consume ? 2'b00 : next_candidate & ~fill_start;
    end
    if (advance) begin
      next_read_row     <= next_candidate_row;
      next_read_word    <= next_candidate_word;
      next_read_address <= next_candidate_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_done <= 1'b0;
    end else if (start_take) begin
      next_done <= 1'b0;
    end else begin
      next_done <= next_valid && next_ready_now;
    end
  end

  // ------------------------------------------------------------------
  // T1: read ahead in the direction of travel
  // ------------------------------------------------------------------

  // A step that crosses a row and a word at once needs new words of both
  // the next row and the next column, and at two lanes a word step over
  // three rows needs three words of the next column. In each case the
  // words that share a bank are the leading column's words at the group's
  // edge row and at the row beyond it. Those are read ahead, one at one
  // lane and both at two lanes, so that a step finds all but one new word
  // of each bank in the window. The direction along a row is monotonic, so
  // it is taken from the last row and word steps seen.
  logic [4:0] group_last_row;
  logic [3:0] group_last_word;
  logic [4:0] group_row_low;
  logic [4:0] group_row_high;
  logic [3:0] group_word_low;
  logic [3:0] group_word_high;
  logic       travel_down;
  logic       travel_right;
  logic       travel_seen;
  logic [4:0] travel_last_row;
  logic [3:0] travel_last_word;

  assign group_last_row  = last_row[t1_group.buffer][t1_group.chroma];
  assign group_last_word = last_word[t1_group.buffer][t1_group.chroma];

  always_comb begin
    group_row_low   = t1.row_a[0];
    group_row_high  = t1.row_b[0];
    group_word_low  = t1.word_a[0];
    group_word_high = t1.word_b[0];
    for (int l = 1; l < LANES; l++) begin
      if (lane_active[l]) begin
        if (t1.row_a[l] < group_row_low) begin
          group_row_low = t1.row_a[l];
        end
        if (t1.row_b[l] > group_row_high) begin
          group_row_high = t1.row_b[l];
        end
        if (t1.word_a[l] < group_word_low) begin
          group_word_low = t1.word_a[l];
        end
        if (t1.word_b[l] > group_word_high) begin
          group_word_high = t1.word_b[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      travel_down  <= 1'b1;
      travel_right <= 1'b1;
      travel_seen  <= 1'b0;
    end else if (t1_take && t1_group.blend) begin
      travel_seen <= 1'b1;
      if (travel_seen && !t1_group.row_first) begin
        if (group_row_low != travel_last_row) begin
          travel_down <= group_row_low > travel_last_row;
        end
        if (group_word_low != travel_last_word) begin
          travel_right <= group_word_low > travel_last_word;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (t1_take && t1_group.blend) begin
      travel_last_row  <= group_row_low;
      travel_last_word <= group_word_low;
    end
  end

  logic            travel_down_now;
  logic [1:0]      travel;
  logic [1:0][4:0] travel_row;
  logic [1:0][3:0] travel_word;
  logic [1:0]      travel_bank;
  logic [1:0][6:0] travel_address;
  logic [1:0]      travel_bounded;

  // A learned direction that points out of the footprint is stale, and
  // the group can only move the other way
  assign travel_down_now = travel_down ? group_row_high < group_last_row : group_row_low == 5'd0;

  always_comb begin
    logic [4:0] edge_row;
    logic [4:0] lead_row;
    logic       lead_row_bounded;
    logic [3:0] lead_word;
    logic       lead_word_bounded;

    edge_row         = travel_down_now ? group_row_high : group_row_low;
    lead_row         = travel_down_now ? group_row_high + 5'd1 : group_row_low - 5'd1;
    lead_row_bounded = travel_down_now ? group_row_high < group_last_row : group_row_low != 5'd0;
    if (LANES == 1) begin
      lead_word         = travel_right ? group_word_high : group_word_low;
      lead_word_bounded = 1'b1;
    end else begin
      lead_word         = travel_right ? group_word_high + 4'd1 : group_word_low - 4'd1;
      lead_word_bounded = travel_right ? group_word_high < group_last_word : group_word_low != 4'd0;
    end

    // At one lane the next row's word of the current leading column, which
    // shares its bank with the next column's word of the edge row
    travel_row[0]     = LANES == 1 ? lead_row : edge_row;
    travel_word[0]    = lead_word;
    travel_bounded[0] = LANES == 1 ? lead_row_bounded : lead_word_bounded;
    travel_row[1]     = lead_row;
    travel_word[1]    = lead_word;
    travel_bounded[1] = LANES > 1 && lead_row_bounded && lead_word_bounded;

    for (int k = 0; k < 2; k++) begin
      logic present;
      travel_bank[k]    = travel_row[k][0] ^ travel_word[k][0];
      travel_address[k] = 7'(travel_row[k] * (t1_group.chroma ? 7'd5 : 7'd4)) + 7'(travel_word[k][3:1]);
      present = demand[travel_bank[k]] && demand_row[travel_bank[k]] == travel_row[k]
                && demand_word[travel_bank[k]] == travel_word[k];
      for (int s = 0; s < SLOTS; s++) begin
        int e;
        e = 2 * s + int'(travel_bank[k]);
        if (lookup_valid[e] && entry_row[e] == travel_row[k] && entry_word[e] == travel_word[k]) begin
          present = 1'b1;
        end
      end
      travel[k] = lane_active[0] && !split_mode && travel_bounded[k] && !present;
    end
  end

  // Entries that hold the current targets are kept from replacement
  logic [ENTRIES-1:0] entry_target;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_target[e] = 1'b0;
      for (int k = 0; k < 2; k++) begin
        if (travel_bounded[k] && entry_row[e] == travel_row[k] && entry_word[e] == travel_word[k]) begin
          entry_target[e] = 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // T1: entries to fill
  // ------------------------------------------------------------------

  // For each bank the entry for a read: an empty one, then one holding a
  // word already used, then one read ahead and not yet used, then one
  // that holds a current target of the read ahead in the direction of
  // travel or a kept start word. A read ahead goes only to a bank with no
  // demand read. A group holds at most three words of a bank and the
  // start entries three more, so a bank of seven entries at two lanes,
  // and of five at one, always has an entry that neither needs.
  logic [1:0][SLOT_BITS-1:0] fill_slot;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      int rank [SLOTS];
      int best;
      for (int s = 0; s < SLOTS; s++) begin
        int e;
        e = 2 * s + q;
        rank[s] = entry_needed[e] ? 4 : !entry_valid[e] ? 0 : entry_target[e] || entry_start[e] ? 3
                  : !lookup_valid[e] && !entry_next[e] ? 0 : entry_future[e] ? 2 : 1;
      end
      best = 0;
      for (int s = 1; s < SLOTS; s++) begin
        if (rank[s] < rank[best]) begin
          best = s;
        end
      end
      fill_slot[q]   = SLOT_BITS'(best);
    end
  end

  logic [1:0]         fill;
  logic [1:0]         fill_ahead;
  logic [1:0]         fill_travel;
  logic [1:0]         fill_start;
  logic [1:0][SLOT_BITS:0] fill_entry;
  logic [1:0][4:0]    fill_row;
  logic [1:0][3:0]    fill_word;
  logic [1:0][6:0]    fill_address;

  always_comb begin
    fill         = '0;
    fill_ahead   = '0;
    fill_travel  = '0;
    fill_start   = '0;
    fill_row     = demand_row;
    fill_word    = demand_word;
    fill_address = demand_address;
    for (int q = 0; q < 2; q++) begin
      fill_entry[q] = {fill_slot[q], q[0]};
      if (demand[q] && !detect) begin
        fill[q] = 1'b1;
      end
    end

    for (int k = 0; k < 2; k++) begin
      if (travel[k] && !demand[travel_bank[k]] && !fill_travel[travel_bank[k]] && !detect) begin
        fill[travel_bank[k]]         = 1'b1;
        fill_ahead[travel_bank[k]]   = 1'b1;
        fill_travel[travel_bank[k]]  = 1'b1;
        fill_row[travel_bank[k]]     = travel_row[k];
        fill_word[travel_bank[k]]    = travel_word[k];
        fill_address[travel_bank[k]] = travel_address[k];
      end
    end

    for (int q = 0; q < 2; q++) begin
      if (next_read[q] && !demand[q] && !fill_travel[q] && !detect) begin
        fill[q]         = 1'b1;
        fill_ahead[q]   = 1'b1;
        fill_start[q]   = 1'b1;
        fill_row[q]     = next_read_row[q];
        fill_word[q]    = next_read_word[q];
        fill_address[q] = next_read_address[q];
      end
    end
  end

  // ------------------------------------------------------------------
  // T1: entry of each tap
  // ------------------------------------------------------------------

  logic [TAPS-1:0][SLOT_BITS-1:0] tap_slot;

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      tap_slot[t] = fill_entry[tap_bank[t]][SLOT_BITS:1];
      for (int s = 0; s < SLOTS; s++) begin
        if (tap_match[t][s]) begin
          tap_slot[t] = SLOT_BITS'(s);
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // T1: progress
  // ------------------------------------------------------------------

  // In a split the group stays until its last active lane is served
  assign t1_done = !demand_wait && !detect;
  assign t1_last = !split_mode || split_lane == 2'(int'(t1_group.count) - 1);
  assign t1_take = advance && t1_group.valid && t1_done && t1_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_group <= '0;
      fresh      <= 1'b1;
    end else if (advance && t1_group.valid) begin
      fresh <= t1_take;
      if (t1_take) begin
        skid_group <= '0;
      end else if (!skid_group.valid) begin
        skid_group <= coord_group;
      end
    end
  end

  if (LANES >= 2) begin : split_state
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        split_mode <= 1'b0;
        split_lane <= 2'd0;
      end else if (advance && t1_group.valid) begin
        if (t1_take) begin
          split_mode <= 1'b0;
          split_lane <= 2'd0;
        end else begin
          if (detect) begin
            split_mode <= 1'b1;
          end
          if (split_mode && t1_done) begin
            split_lane <= split_lane + 2'd1;
          end
        end
      end
    end
  end else begin : no_split_state
    assign split_mode = 1'b0;
    assign split_lane = 2'd0;
  end

  always_ff @(posedge clk) begin
    if (advance && t1_group.valid && !t1_take && !skid_group.valid) begin
      skid <= coord;
    end
  end

  // ------------------------------------------------------------------
  // T1: entry state
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else if (advance) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_valid[e] <= invalidate ? lookup_valid[e] : entry_valid[e];
      end
      for (int q = 0; q < 2; q++) begin
        if (fill[q]) begin
          entry_valid[fill_entry[q]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_needed[e]) begin
          entry_future[e] <= 1'b0;
        end
        if (invalidate) begin
          entry_next[e] <= 1'b0;
        end
      end
      for (int q = 0; q < 2; q++) begin
        if (fill[q]) begin
          entry_future[fill_entry[q]] <= fill_ahead[q];
          entry_next[fill_entry[q]]   <= fill_start[q] && next_pass_first;
          entry_row[fill_entry[q]]    <= fill_row[q];
          entry_word[fill_entry[q]]   <= fill_word[q];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Bank reads
  // ------------------------------------------------------------------

  assign read_enable  = advance ? fill : 2'b00;
  assign read_address = fill_address;
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      read_buffer[q] = fill_start[q] ? next_buffer : t1_group.buffer;
      read_chroma[q] = fill_start[q] ? next_chroma : t1_group.chroma;
    end
  end

  // ------------------------------------------------------------------
  // T2: bank data into the window
  // ------------------------------------------------------------------

  logic [1:0]      data_pending;
  logic [1:0][SLOT_BITS-1:0] data_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_pending <= '0;
    end else if (advance) begin
      data_pending <= fill;
    end
    if (advance) begin
      data_slot   <= fill_slot;
      data_buffer <= read_buffer;
      data_chroma <= read_chroma;
    end
  end

  // The bank holds its read data while the pipeline is held, so the
  // write simply waits for the next advance
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int q = 0; q < 2; q++) begin
        if (data_pending[q]) begin
          entry_data[2 * int'(data_slot[q]) + q] <= read_data[q];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Tap descriptors through T1 and T2
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [LANES-1:0]      mask;
    logic [LANES-1:0][SLOT_BITS-1:0] slot_00;
    logic [LANES-1:0][SLOT_BITS-1:0] slot_10;
    logic [LANES-1:0][SLOT_BITS-1:0] slot_01;
    logic [LANES-1:0][SLOT_BITS-1:0] slot_11;
    logic [LANES-1:0]      bank_00;
    logic [LANES-1:0]      bank_10;
    logic [LANES-1:0]      bank_01;
    logic [LANES-1:0]      bank_11;
    logic [LANES-1:0][2:0] offset_a;
    logic [LANES-1:0][2:0] offset_b;
    logic [LANES-1:0][4:0] fx;
    logic [LANES-1:0][4:0] fy;
  } descriptor_t;

  descriptor_t t1_descriptor;
  warp_group_t t2_group;
  descriptor_t t2_descriptor;
  descriptor_t t3_descriptor;

  always_comb begin
    t1_descriptor.mask = t1_done ? lane_mask : '0;
    for (int l = 0; l < LANES; l++) begin
      t1_descriptor.slot_00[l]  = tap_slot[4 * l];
      t1_descriptor.slot_10[l]  = tap_slot[4 * l + 1];
      t1_descriptor.slot_01[l]  = tap_slot[4 * l + 2];
      t1_descriptor.slot_11[l]  = tap_slot[4 * l + 3];
      t1_descriptor.bank_00[l]  = tap_bank[4 * l];
      t1_descriptor.bank_10[l]  = tap_bank[4 * l + 1];
      t1_descriptor.bank_01[l]  = tap_bank[4 * l + 2];
      t1_descriptor.bank_11[l]  = tap_bank[4 * l + 3];
      t1_descriptor.offset_a[l] = offset_a[l];
      t1_descriptor.offset_b[l] = offset_b[l];
      t1_descriptor.fx[l]       = t1.fx[l];
      t1_descriptor.fy[l]       = t1.fy[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      t2_group     <= '0;
      select_group <= '0;
    end else if (advance) begin
      t2_group           <= t1_group;
      t2_group.valid     <= t1_take;
      select_group       <= t2_group;
    end
    if (advance) begin
      t2_descriptor <= t1_descriptor;
      t3_descriptor <= t2_descriptor;
    end
  end

  // ------------------------------------------------------------------
  // T3: sample select
  // ------------------------------------------------------------------

  // The taps of a lane's two rows share their columns, so each column's
  // sample is first taken from every entry and the rows then pick theirs.
  // The selects also have codes past the six samples of a word and past
  // the entries. These never occur, and read zero rather than x so that
  // no select leaves the value open.
  localparam int CODES = 2 ** (SLOT_BITS + 1);

  logic [ENTRIES-1:0][7:0][9:0]   entry_samples;
  logic [LANES-1:0][CODES-1:0][9:0] column_a;
  logic [LANES-1:0][CODES-1:0][9:0] column_b;

  always_comb begin
    entry_samples = '0;
    column_a      = '0;
    column_b      = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_samples[e][5:0] = entry_data[e];
    end
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        column_a[l][e] = entry_samples[e][t3_descriptor.offset_a[l]];
        column_b[l][e] = entry_samples[e][t3_descriptor.offset_b[l]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int l = 0; l < LANES; l++) begin
        if (t3_descriptor.mask[l]) begin
          tap_00[l] <= column_a[l][{t3_descriptor.slot_00[l], t3_descriptor.bank_00[l]}];
          tap_10[l] <= column_b[l][{t3_descriptor.slot_10[l], t3_descriptor.bank_10[l]}];
          tap_01[l] <= column_a[l][{t3_descriptor.slot_01[l], t3_descriptor.bank_01[l]}];
          tap_11[l] <= column_b[l][{t3_descriptor.slot_11[l], t3_descriptor.bank_11[l]}];
          tap_fx[l] <= t3_descriptor.fx[l];
          tap_fy[l] <= t3_descriptor.fy[l];
        end
      end
    end
  end

endmodule
