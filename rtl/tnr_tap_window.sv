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
  input  logic                        coord_probe,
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

  // bank reads: port q reads bank q of the pair
  output logic [1:0]                  read_enable,
  output logic [1:0][6:0]             read_address,
  output logic                        read_buffer,
  output logic                        read_chroma,
  output logic                        data_buffer,
  output logic                        data_chroma,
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
  localparam int SLOTS   = 3;
  localparam int ENTRIES = 2 * SLOTS;

  // ------------------------------------------------------------------
  // Window entries
  // ------------------------------------------------------------------

  // Entry 2s + q holds a word of bank q, so a row's two neighbouring words
  // never compete for an entry and each entry is written by one bank
  logic [ENTRIES-1:0]          entry_valid;
  logic [ENTRIES-1:0]          entry_future;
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

  // A row start's probe (one lane only) reads the first missing word of
  // each bank for the group behind it, which has the same taps. It never
  // waits, reads nothing ahead, loads no taps and leaves the window as no
  // group, so it never enters the skid register.
  logic t1_probe;

  assign t1_probe = !skid_group.valid && coord_group.valid && coord_probe;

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

  // Chroma places are positions, each a Cb and a Cr sample. At one lane
  // every group fills the lane, so only two and three lanes read the count.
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

  // A new pass starts with an empty window, since its words lie in
  // other banks. At one lane a blended pass start's probe empties it, and
  // the group behind the probe finds the probe's reads.
  assign invalidate   = t1_group.valid && t1_group.pass_first && fresh
                        && (LANES != 1 || t1_probe || !t1_group.blend);
  assign lookup_valid = invalidate ? '0 : entry_valid;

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
  // T1: next-row reads
  // ------------------------------------------------------------------

  // The first group of an output row gives the rows and word where the
  // next output row will start. Its lower row is read ahead into a spare
  // entry, so that most row starts cost no cycle. A start whose words lie
  // outside that entry waits one cycle for its read.
  logic       start_valid;
  logic [4:0] start_row;
  logic [3:0] start_word;
  logic       row_record;

  assign row_record = t1_group.valid && t1_group.blend && t1_group.row_first && fresh;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_valid <= 1'b0;
    end else if (advance && row_record) begin
      start_valid <= 1'b1;
    end
    if (advance && row_record) begin
      start_row  <= t1.row_a[0];
      start_word <= t1.word_a[0];
    end
  end

  logic [1:0]           ahead;
  logic [1:0][4:0]      ahead_row;
  logic [1:0][3:0]      ahead_word;
  logic [1:0]           ahead_bank;
  logic [1:0][6:0]      ahead_address;
  logic [4:0]           group_last_row;
  logic [3:0]           group_last_word;

  assign group_last_row  = last_row[t1_group.buffer][t1_group.chroma];
  assign group_last_word = last_word[t1_group.buffer][t1_group.chroma];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic present;
      ahead_row[k]     = start_row + 5'd2;
      ahead_word[k]    = start_word + 4'(k);
      ahead_bank[k]    = ahead_row[k][0] ^ ahead_word[k][0];
      ahead_address[k] = 7'(ahead_row[k] * (t1_group.chroma ? 7'd5 : 7'd4)) + 7'(ahead_word[k][3:1]);
      present = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        int e;
        e = 2 * s + int'(ahead_bank[k]);
        if (lookup_valid[e] && entry_row[e] == ahead_row[k] && entry_word[e] == ahead_word[k]) begin
          present = 1'b1;
        end
      end
      ahead[k] = start_valid && t1_group.valid && t1_group.blend && !invalidate && !present
                 && ahead_row[k] <= group_last_row && ahead_word[k] <= group_last_word;
    end
  end

  // ------------------------------------------------------------------
  // T1: read ahead in the direction of travel
  // ------------------------------------------------------------------

  // At one lane a step that crosses a row and a word at once needs three
  // new words, and two of them share a bank: the word of the next row in
  // the leading column and the next column's word in the lane's other row.
  // Both rows next to the lane's rows are read ahead in the leading column,
  // target 0 below them and target 1 above, each on a bank with no demand
  // read. The two lie three rows apart, so in different banks, and each
  // takes the one entry of its bank that the lane's four taps leave free,
  // so such a step finds one of its two words of that bank present in
  // either row direction. The direction along a row is monotonic, so the
  // leading column follows the last word step. Where the lane's two rows
  // are one, at the footprint's top or bottom row, both targets can fall
  // in one bank, and the one above is read first.
  logic            travel_down;
  logic            travel_right;
  logic [1:0]      travel_held;
  logic [1:0]      travel_need;
  logic [1:0][4:0] travel_row;
  logic [3:0]      travel_word;
  logic [1:0]      travel_bank;
  logic [1:0][6:0] travel_address;
  logic [1:0]      travel;
  logic [1:0]      travel_pick;

  if (LANES == 1) begin : travel_ahead
    always_comb begin
      logic [1:0] bounded;
      travel_word = travel_right ? t1.word_b[0] : t1.word_a[0];
      travel_row[0] = t1.row_b[0] + 5'd1;
      travel_row[1] = t1.row_a[0] - 5'd1;
      bounded[0]    = t1.row_b[0] < group_last_row;
      bounded[1]    = t1.row_a[0] != 5'd0;
      for (int k = 0; k < 2; k++) begin
        logic present;
        travel_bank[k]    = travel_row[k][0] ^ travel_word[0];
        travel_address[k] = 7'(travel_row[k] * (t1_group.chroma ? 7'd5 : 7'd4)) + 7'(travel_word[3:1]);
        present           = demand[travel_bank[k]] && demand_row[travel_bank[k]] == travel_row[k]
                            && demand_word[travel_bank[k]] == travel_word;
        for (int s = 0; s < SLOTS; s++) begin
          int e;
          e = 2 * s + int'(travel_bank[k]);
          if (lookup_valid[e] && entry_row[e] == travel_row[k] && entry_word[e] == travel_word) begin
            present = 1'b1;
          end
        end
        travel_held[k] = lane_active[0] && bounded[k];
        travel_need[k] = travel_held[k] && !present;
      end
      for (int q = 0; q < 2; q++) begin
        logic above;
        logic below;
        above          = travel_need[1] && travel_bank[1] == q[0];
        below          = travel_need[0] && travel_bank[0] == q[0];
        travel[q]      = above || below;
        travel_pick[q] = above;
      end
    end
  end else begin : no_travel_ahead
    assign travel_held    = '0;
    assign travel_need    = '0;
    assign travel_row     = '0;
    assign travel_word    = '0;
    assign travel_bank    = '0;
    assign travel_address = '0;
    assign travel         = '0;
    assign travel_pick    = '0;
  end

  // At two lanes a group spans up to three rows, and a word step can need
  // a new word of each bank in its leading column. Both are read ahead:
  // the leading column's word in the group's edge row and in the next row.
  // Their rows differ by one, so each bank has at most one target.
  logic [1:0]      bank_travel;
  logic [1:0]      bank_travel_held;
  logic [1:0][4:0] bank_travel_row;
  logic [1:0][3:0] bank_travel_word;
  logic [1:0][6:0] bank_travel_address;

  if (LANES == 2) begin : bank_travel_ahead
    always_comb begin
      logic [4:0] row_low;
      logic [4:0] row_high;
      logic [3:0] word_low;
      logic [3:0] word_high;
      logic       down;
      logic       row_bounded;
      logic       word_bounded;
      logic [4:0] edge_row;
      logic [4:0] lead_row;
      logic [3:0] lead_word;
      logic       edge_bank;
      row_low   = t1.row_a[0];
      row_high  = t1.row_b[0];
      word_low  = t1.word_a[0];
      word_high = t1.word_b[0];
      if (lane_active[1]) begin
        if (t1.row_a[1] < row_low) begin
          row_low = t1.row_a[1];
        end
        if (t1.row_b[1] > row_high) begin
          row_high = t1.row_b[1];
        end
        if (t1.word_a[1] < word_low) begin
          word_low = t1.word_a[1];
        end
        if (t1.word_b[1] > word_high) begin
          word_high = t1.word_b[1];
        end
      end
      down         = travel_down ? row_high < group_last_row : row_low == 5'd0;
      row_bounded  = down ? row_high < group_last_row : row_low != 5'd0;
      edge_row     = down ? row_high : row_low;
      lead_row     = down ? row_high + 5'd1 : row_low - 5'd1;
      word_bounded = travel_right ? word_high < group_last_word : word_low != 4'd0;
      lead_word    = travel_right ? word_high + 4'd1 : word_low - 4'd1;
      edge_bank    = edge_row[0] ^ lead_word[0];
      for (int q = 0; q < 2; q++) begin
        logic on_edge;
        logic present;
        on_edge                = edge_bank == q[0];
        bank_travel_row[q]     = on_edge ? edge_row : lead_row;
        bank_travel_word[q]    = lead_word;
        bank_travel_address[q] = 7'(bank_travel_row[q] * (t1_group.chroma ? 7'd5 : 7'd4)) + 7'(lead_word[3:1]);
        present = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
          if (lookup_valid[2 * s + q] && entry_row[2 * s + q] == bank_travel_row[q]
              && entry_word[2 * s + q] == lead_word) begin
            present = 1'b1;
          end
        end
        bank_travel_held[q] = lane_active[0] && !split_mode && word_bounded && (on_edge || row_bounded);
        bank_travel[q]      = bank_travel_held[q] && !present;
      end
    end
  end else begin : no_bank_travel_ahead
    assign bank_travel         = '0;
    assign bank_travel_held    = '0;
    assign bank_travel_row     = '0;
    assign bank_travel_word    = '0;
    assign bank_travel_address = '0;
  end

  // ------------------------------------------------------------------
  // T1: entries to fill
  // ------------------------------------------------------------------

  // For each bank the entry for a demand read: an empty one, then one
  // holding a word already used, then one read ahead and not yet used,
  // then the one that holds the current target of the read ahead in the
  // direction of travel. A read ahead goes only to a bank with no demand
  // read. One for a row start takes only an empty or used entry. One in
  // the direction of travel may also replace a row start's word, and
  // always finds an entry at one lane, since a group holds at most two of
  // the three entries of a bank. At two lanes a group can hold all three,
  // so the read is made only when an entry below the targets is free.
  logic [1:0][1:0]    fill_slot;
  logic [1:0]         ahead_free;
  logic [1:0]         travel_free;
  logic [ENTRIES-1:0] entry_target;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (LANES == 2) begin
        entry_target[e] = bank_travel_held[e % 2] && entry_row[e] == bank_travel_row[e % 2]
                          && entry_word[e] == bank_travel_word[e % 2];
      end else begin
        entry_target[e] = (travel_held[0] && entry_row[e] == travel_row[0] && entry_word[e] == travel_word)
                          || (travel_held[1] && entry_row[e] == travel_row[1] && entry_word[e] == travel_word);
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      int rank [SLOTS];
      int best;
      for (int s = 0; s < SLOTS; s++) begin
        int e;
        e = 2 * s + q;
        if (LANES <= 2) begin
          rank[s] = entry_needed[e] ? 4 : !lookup_valid[e] ? 0 : entry_target[e] ? 3 : !entry_future[e] ? 1 : 2;
        end else begin
          rank[s] = entry_needed[e] ? 3 : !lookup_valid[e] ? 0 : !entry_future[e] ? 1 : 2;
        end
      end
      best = 0;
      for (int s = 1; s < SLOTS; s++) begin
        if (rank[s] < rank[best]) begin
          best = s;
        end
      end
      fill_slot[q]   = 2'(best);
      ahead_free[q]  = rank[best] <= 1;
      travel_free[q] = rank[best] <= 2;
    end
  end

  logic [1:0]         fill;
  logic [1:0]         fill_ahead;
  logic [1:0]         fill_travel;
  logic [1:0][2:0]    fill_entry;
  logic [1:0][4:0]    fill_row;
  logic [1:0][3:0]    fill_word;
  logic [1:0][6:0]    fill_address;

  always_comb begin
    fill         = '0;
    fill_ahead   = '0;
    fill_travel  = '0;
    fill_row     = demand_row;
    fill_word    = demand_word;
    fill_address = demand_address;
    for (int q = 0; q < 2; q++) begin
      fill_entry[q] = {fill_slot[q], q[0]};
      if (demand[q] && !detect) begin
        fill[q] = 1'b1;
      end
    end

    for (int q = 0; q < 2; q++) begin
      if (travel[q] && !demand[q] && !detect && !t1_probe) begin
        fill[q]         = 1'b1;
        fill_ahead[q]   = 1'b1;
        fill_travel[q]  = 1'b1;
        fill_row[q]     = travel_row[travel_pick[q]];
        fill_word[q]    = travel_word;
        fill_address[q] = travel_address[travel_pick[q]];
      end
    end

    for (int q = 0; q < 2; q++) begin
      if (bank_travel[q] && !demand[q] && travel_free[q] && !detect) begin
        fill[q]         = 1'b1;
        fill_ahead[q]   = 1'b1;
        fill_travel[q]  = 1'b1;
        fill_row[q]     = bank_travel_row[q];
        fill_word[q]    = bank_travel_word[q];
        fill_address[q] = bank_travel_address[q];
      end
    end

    for (int k = 0; k < 2; k++) begin
      if (ahead[k] && !demand[ahead_bank[k]] && (LANES > 2 || !fill_travel[ahead_bank[k]]) && ahead_free[ahead_bank[k]]
          && !detect && !t1_probe) begin
        fill[ahead_bank[k]]         = 1'b1;
        fill_ahead[ahead_bank[k]]   = 1'b1;
        fill_row[ahead_bank[k]]     = ahead_row[k];
        fill_word[ahead_bank[k]]    = ahead_word[k];
        fill_address[ahead_bank[k]] = ahead_address[k];
      end
    end
  end

  // ------------------------------------------------------------------
  // T1: entry of each tap
  // ------------------------------------------------------------------

  logic [TAPS-1:0][1:0] tap_slot;

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      tap_slot[t] = fill_entry[tap_bank[t]][2:1];
      for (int s = 0; s < SLOTS; s++) begin
        if (tap_match[t][s]) begin
          tap_slot[t] = 2'(s);
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // T1: progress
  // ------------------------------------------------------------------

  logic t1_done;
  logic t1_last;
  logic t1_take;

  // In a split the group stays until its last active lane is served. A
  // probe leaves after its reads, whatever else its taps miss.
  assign t1_done = (!demand_wait || t1_probe) && !detect;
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

  // Direction of travel, from the last row and word steps
  if (LANES <= 2) begin : travel_direction
    logic       travel_seen;
    logic [4:0] travel_last_row;
    logic [3:0] travel_last_word;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        travel_down  <= 1'b1;
        travel_right <= 1'b1;
        travel_seen  <= 1'b0;
      end else if (t1_take && t1_group.blend) begin
        travel_seen <= 1'b1;
        if (travel_seen && !t1_group.row_first) begin
          if (t1.row_a[0] != travel_last_row) begin
            travel_down <= t1.row_a[0] > travel_last_row;
          end
          if (t1.word_a[0] != travel_last_word) begin
            travel_right <= t1.word_a[0] > travel_last_word;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (t1_take && t1_group.blend) begin
        travel_last_row  <= t1.row_a[0];
        travel_last_word <= t1.word_a[0];
      end
    end
  end else begin : no_travel_direction
    assign travel_down  = 1'b1;
    assign travel_right = 1'b1;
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
        entry_valid[e] <= lookup_valid[e];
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
      end
      for (int q = 0; q < 2; q++) begin
        if (fill[q]) begin
          entry_future[fill_entry[q]] <= fill_ahead[q];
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
  assign read_buffer  = t1_group.buffer;
  assign read_chroma  = t1_group.chroma;

  // ------------------------------------------------------------------
  // T2: bank data into the window
  // ------------------------------------------------------------------

  logic [1:0]      data_pending;
  logic [1:0][1:0] data_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_pending <= '0;
    end else if (advance) begin
      data_pending <= fill;
    end
    if (advance) begin
      data_slot   <= fill_slot;
      data_buffer <= t1_group.buffer;
      data_chroma <= t1_group.chroma;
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
    logic [LANES-1:0][1:0] slot_00;
    logic [LANES-1:0][1:0] slot_10;
    logic [LANES-1:0][1:0] slot_01;
    logic [LANES-1:0][1:0] slot_11;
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
    t1_descriptor.mask = t1_done && !t1_probe ? lane_mask : '0;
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
      t2_group.valid     <= t1_take && !t1_probe;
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
  // The 3-bit selects also have codes past the six samples of a word and
  // the six entries. These never occur, and read zero rather than x so
  // that no select leaves the value open.
  logic [ENTRIES-1:0][7:0][9:0]   entry_samples;
  logic [LANES-1:0][7:0][9:0]     column_a;
  logic [LANES-1:0][7:0][9:0]     column_b;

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
