// ----------------------------------------------------------------------
// tnr_tap_latency_watch.sv: tap fetch latency and bank select
// ----------------------------------------------------------------------

// Bound to the tap fetch. Only cycles in which the writer lets the
// pipeline advance are counted, because every stage of the fetch holds
// while out_ready is low. A lane's count runs from the edge that loads its
// coordinates into the projected-coordinate register to the edge that loads
// its taps, and a lane over three cycles is an error. Such a lane either
// waited in the window's skid register or was held behind a group that did,
// and is listed under the case of the group that waited.
// Expected samples come from the fill writes seen at the footprint banks,
// never from the window's own entries.
module tnr_tap_latency_watch
  import tnr_pkg::warp_group_t;
#(
  parameter int LANES = 2
) (
  input logic                  clk,
  input logic                  reset_n,
  input logic                  advance,
  input logic                  front_enable,

  // projected-coordinate register; a row start's probe (one lane) makes
  // no output and is not a lane of the count
  input warp_group_t           coord_group,
  input logic                  coord_probe,
  input logic [LANES-1:0][3:0] coord_word_a,
  input logic [LANES-1:0][3:0] coord_word_b,
  input logic [LANES-1:0][2:0] coord_place_a,
  input logic [LANES-1:0][2:0] coord_place_b,
  input logic [LANES-1:0][4:0] coord_row_a,
  input logic [LANES-1:0][4:0] coord_row_b,
  input logic [LANES-1:0][4:0] coord_fx,
  input logic [LANES-1:0][4:0] coord_fy,
  input logic                  coord_hold,

  // footprint banks, by chroma, buffer and bank
  input logic [7:0]            bank_enable,
  input logic [7:0]            bank_write,
  input logic [7:0][6:0]       bank_address,
  input logic [7:0][59:0]      bank_write_data,
  input logic [1:0][59:0]      read_data,

  // tap register
  input logic [LANES-1:0][9:0] tap_00,
  input logic [LANES-1:0][9:0] tap_10,
  input logic [LANES-1:0][9:0] tap_01,
  input logic [LANES-1:0][9:0] tap_11,
  input logic [LANES-1:0][4:0] tap_fx,
  input logic [LANES-1:0][4:0] tap_fy
);

  localparam int SLOTS   = 4;
  localparam int LONGEST = 8;
  localparam int REPORTS = 10;

  // Cases of a wait, by the group that waited
  typedef enum int {
    PASS_START_LUMA,
    PASS_START_CHROMA,
    ROW_START_LUMA,
    ROW_START_CHROMA,
    ROW_AND_WORD_STEP,
    WORD_STEP_THREE_ROWS,
    STEEP_STEP,
    OTHER_STEP,
    SPLIT,
    CASES
  } wait_case_t;

  localparam string CASE_NAME [CASES] = '{
    "pass start (luma)", "pass start (chroma)", "row start (luma)", "row start (chroma)",
    "row and word step", "word step over three rows", "steep step (two rows a group)",
    "other step", "split"};

  // ------------------------------------------------------------------
  // Watch state
  // ------------------------------------------------------------------

  typedef struct {
    bit                          valid;
    warp_group_t                 group;
    logic [LANES-1:0][3:0]       word_a;
    logic [LANES-1:0][3:0]       word_b;
    logic [LANES-1:0][2:0]       place_a;
    logic [LANES-1:0][2:0]       place_b;
    logic [LANES-1:0][4:0]       row_a;
    logic [LANES-1:0][4:0]       row_b;
    logic [LANES-1:0][4:0]       fx;
    logic [LANES-1:0][4:0]       fy;
    longint                      registered;
    bit                          waited;
    wait_case_t                  cause;
  } coordinates_t;

  typedef struct {
    bit                          valid;
    longint                      due;
    longint                      registered;
    bit                          waited;
    wait_case_t                  cause;
    bit   [LANES-1:0]            active;
    logic [LANES-1:0][3:0][9:0]  taps;
    bit   [LANES-1:0][3:0]       known;
    logic [LANES-1:0][4:0]       fx;
    logic [LANES-1:0][4:0]       fy;
  } expected_t;

  logic [59:0]  shadow [8][128];
  bit           written [8][128];

  bit           reset_seen = 1'b0;
  longint       steps;
  longint       coord_registered;
  coordinates_t held;
  coordinates_t candidate;
  coordinates_t formed;
  coordinates_t probe;
  bit           probe_valid;
  longint       probes_matched = 0;
  bit           hold_seen;
  wait_case_t   hold_cause;
  expected_t    pending [SLOTS];
  bit   [1:0]   read_pending;
  int           read_bank [2];
  logic [1:0][6:0] read_address;

  longint lanes_checked = 0;
  longint taps_checked  = 0;
  longint taps_unknown  = 0;
  longint reads_checked = 0;
  longint stalls        = 0;
  longint lanes_waited  = 0;
  longint lanes_behind  = 0;
  longint lanes_over    = 0;
  longint latency_count [0:LONGEST];
  longint case_count [CASES];

  initial begin
    for (int k = 0; k <= LONGEST; k++) begin
      latency_count[k] = 0;
    end
    for (int c = 0; c < CASES; c++) begin
      case_count[c] = 0;
    end
  end

  // ------------------------------------------------------------------
  // Case of a group that waits, against the group formed before it
  // ------------------------------------------------------------------

  function automatic wait_case_t wait_case(input coordinates_t waiting, input coordinates_t previous);
    int row_low;
    int row_high;
    int word_low;
    int word_high;
    int previous_row;
    int previous_word;
    int previous_word_high;
    bit word_moved;
    bit any;
    any = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (waiting.group.blend && (LANES == 1 || l < int'(waiting.group.count))) begin
        if (!any || int'(waiting.row_a[l]) < row_low) row_low = int'(waiting.row_a[l]);
        if (!any || int'(waiting.row_b[l]) > row_high) row_high = int'(waiting.row_b[l]);
        if (!any || int'(waiting.word_a[l]) < word_low) word_low = int'(waiting.word_a[l]);
        if (!any || int'(waiting.word_b[l]) > word_high) word_high = int'(waiting.word_b[l]);
        any = 1'b1;
      end
    end
    if (waiting.group.pass_first) begin
      return waiting.group.chroma ? PASS_START_CHROMA : PASS_START_LUMA;
    end
    if (row_high - row_low > 2 || word_high - word_low > 1) begin
      return SPLIT;
    end
    if (waiting.group.row_first) begin
      return waiting.group.chroma ? ROW_START_CHROMA : ROW_START_LUMA;
    end
    previous_row       = int'(previous.row_a[0]);
    previous_word      = int'(previous.word_a[0]);
    previous_word_high = int'(previous.word_b[0]);
    for (int l = 1; l < LANES; l++) begin
      if (int'(previous.row_a[l]) < previous_row) previous_row = int'(previous.row_a[l]);
      if (int'(previous.word_a[l]) < previous_word) previous_word = int'(previous.word_a[l]);
      if (int'(previous.word_b[l]) > previous_word_high) previous_word_high = int'(previous.word_b[l]);
    end
    word_moved = word_low != previous_word || word_high != previous_word_high;
    if (row_low - previous_row >= 2 || previous_row - row_low >= 2) begin
      return STEEP_STEP;
    end
    if (row_high - row_low == 2 && word_moved) begin
      return WORD_STEP_THREE_ROWS;
    end
    if (row_low != previous_row && word_moved) begin
      return ROW_AND_WORD_STEP;
    end
    return OTHER_STEP;
  endfunction

  // ------------------------------------------------------------------
  // Tap of a lane, from the bank word that the fill wrote
  // ------------------------------------------------------------------

  function automatic void tap_sample(input warp_group_t group, input int lane,
                                     input logic [4:0] row, input logic [3:0] word,
                                     input logic [2:0] place,
                                     output logic [9:0] sample, output bit known);
    logic       component;
    logic [2:0] offset;
    logic [6:0] address;
    int         bank;

    component = LANES == 1 ? group.component : lane[0];
    offset    = group.chroma ? {place[1:0], component} : place;
    address   = 7'(row * (group.chroma ? 7'd5 : 7'd4)) + 7'(word[3:1]);
    bank      = 4 * int'(group.chroma) + 2 * int'(group.buffer) + int'(row[0] ^ word[0]);
    known     = written[bank][address] && offset < 3'd6;
    sample    = known ? shadow[bank][address][10 * offset +: 10] : 'x;
  endfunction

  function automatic expected_t expect_taps(input coordinates_t source, input longint due);
    expected_t result;
    result.valid      = 1'b1;
    result.due        = due;
    result.registered = source.registered;
    result.waited     = source.waited;
    result.cause      = source.cause;
    for (int l = 0; l < LANES; l++) begin
      result.active[l] = source.group.blend && (LANES == 1 || l < int'(source.group.count));
      tap_sample(source.group, l, source.row_a[l], source.word_a[l], source.place_a[l],
                 result.taps[l][0], result.known[l][0]);
      tap_sample(source.group, l, source.row_a[l], source.word_b[l], source.place_b[l],
                 result.taps[l][1], result.known[l][1]);
      tap_sample(source.group, l, source.row_b[l], source.word_a[l], source.place_a[l],
                 result.taps[l][2], result.known[l][2]);
      tap_sample(source.group, l, source.row_b[l], source.word_b[l], source.place_b[l],
                 result.taps[l][3], result.known[l][3]);
      result.fx[l] = source.fx[l];
      result.fy[l] = source.fy[l];
    end
    return result;
  endfunction

  // ------------------------------------------------------------------
  // Checks on every clock edge
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    bit advancing;
    advancing = advance === 1'b1;

    // Fill writes
    for (int b = 0; b < 8; b++) begin
      if (bank_enable[b] === 1'b1 && bank_write[b] === 1'b1) begin
        shadow[b][bank_address[b]]  = bank_write_data[b];
        written[b][bank_address[b]] = 1'b1;
      end
    end

    if (reset_n !== 1'b1) begin
      reset_seen       = 1'b1;
      steps            = 0;
      coord_registered = 0;
      held.valid       = 1'b0;
      candidate.valid  = 1'b0;
      formed.valid     = 1'b0;
      probe_valid      = 1'b0;
      hold_seen        = 1'b0;
      read_pending     = '0;
      for (int s = 0; s < SLOTS; s++) begin
        pending[s].valid = 1'b0;
      end
      for (int b = 0; b < 8; b++) begin
        for (int a = 0; a < 128; a++) begin
          written[b][a] = 1'b0;
        end
      end
    end else if (reset_seen) begin

      // Taps due at the last advancing edge
      for (int s = 0; s < SLOTS; s++) begin
        if (pending[s].valid && pending[s].due == steps) begin
          for (int l = 0; l < LANES; l++) begin
            if (pending[s].active[l]) begin
              logic [3:0][9:0] seen;
              bit              wrong;
              seen  = {tap_11[l], tap_01[l], tap_10[l], tap_00[l]};
              wrong = tap_fx[l] !== pending[s].fx[l] || tap_fy[l] !== pending[s].fy[l];
              for (int k = 0; k < 4; k++) begin
                if (pending[s].known[l][k]) begin
                  taps_checked++;
                  wrong |= seen[k] !== pending[s].taps[l][k];
                end else begin
                  taps_unknown++;
                end
              end
              lanes_checked++;
              latency_count[steps - pending[s].registered > LONGEST ? LONGEST
                            : int'(steps - pending[s].registered)]++;
              if (steps - pending[s].registered > 3) begin
                if (pending[s].waited) begin
                  lanes_waited++;
                end else begin
                  lanes_behind++;
                end
                lanes_over++;
                case_count[pending[s].cause]++;
                if (lanes_over <= REPORTS) begin
                  $error("%m: lane %0d took %0d cycles from the projected-coordinate register to the tap register (%s, %s)",
                         l, steps - pending[s].registered, CASE_NAME[pending[s].cause],
                         pending[s].waited ? "waited in the window" : "held behind a group that waited");
                end
              end
              assert (!wrong)
                else $error("%m: lane %0d taps not in the tap register three cycles after their coordinates (taps %h, expected %h)",
                            l, seen, pending[s].taps[l]);
            end
          end
          pending[s].valid = 1'b0;
        end
      end

      // A group leaves the window's first stage when the skid stays empty
      if (candidate.valid && coord_hold === 1'b0) begin
        bit placed;
        placed = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
          if (!placed && !pending[s].valid) begin
            pending[s] = expect_taps(candidate, steps + 2);
            placed     = 1'b1;
          end
        end
        assert (placed) else $error("%m: more groups in flight than the watch holds");
        formed = candidate;
`ifdef TAP_TRIAL_TRACE
        $display("TRACE form %0d: rows %p words %p/%p place %p | row_first %b pass_first %b chroma %b waited %b",
                 steps, candidate.row_a, candidate.word_a, candidate.word_b, candidate.place_a, candidate.group.row_first,
                 candidate.group.pass_first, candidate.group.chroma, candidate.waited);
`endif
      end
      candidate.valid = 1'b0;

      if (advancing) begin

        // Bank select: the read data of each bank read is at the window's
        // port in the next advancing cycle
        for (int q = 0; q < 2; q++) begin
          if (read_pending[q]) begin
            if (written[read_bank[q]][read_address[q]]) begin
              reads_checked++;
              assert (read_data[q] === shadow[read_bank[q]][read_address[q]])
                else $error("%m: read of bank %0d address %0d not selected into the window in the next cycle",
                            read_bank[q], read_address[q]);
            end
          end
        end
        read_pending = '0;
        for (int b = 0; b < 8; b++) begin
          if (bank_enable[b] === 1'b1 && bank_write[b] === 1'b0) begin
            assert (!read_pending[b % 2])
              else $error("%m: two banks read on port %0d in one cycle", b % 2);
            read_pending[b % 2] = 1'b1;
            read_bank[b % 2]    = b;
            read_address[b % 2] = bank_address[b];
          end
        end

        // The group in the first stage: the skid copy while the window
        // holds one, else the coordinate register
`ifdef TAP_TRIAL_TRACE
        $display("TRACE t1 %0d: probe %b travel %b rows %p word %0d banks %b demand %b fill %b fill_travel %b",
                 steps, u_window.t1_probe, u_window.travel, u_window.travel_row, u_window.travel_word,
                 u_window.travel_bank, u_window.demand, u_window.fill, u_window.fill_travel);
`endif
        if (coord_hold === 1'b1) begin
          candidate        = held;
          candidate.waited = 1'b1;
          if (!hold_seen) begin
            candidate.cause = wait_case(held, formed);
`ifdef TAP_TRIAL_TRACE
            $display("TRACE wait %s: rows %p words %p place %p | before rows %p words %p | row_first %b pass_first %b chroma %b",
                     CASE_NAME[candidate.cause], held.row_a, held.word_a, held.place_a, formed.row_a, formed.word_a,
                     held.group.row_first, held.group.pass_first, held.group.chroma);
`endif
            hold_cause      = candidate.cause;
          end
          hold_seen = 1'b1;
        end else begin
          candidate.valid      = coord_group.valid === 1'b1 && coord_probe !== 1'b1;
          candidate.group      = coord_group;
          candidate.word_a     = coord_word_a;
          candidate.word_b     = coord_word_b;
          candidate.place_a    = coord_place_a;
          candidate.place_b    = coord_place_b;
          candidate.row_a      = coord_row_a;
          candidate.row_b      = coord_row_b;
          candidate.fx         = coord_fx;
          candidate.fy         = coord_fy;
          candidate.registered = coord_registered;
          candidate.waited     = 1'b0;
          candidate.cause      = hold_seen ? hold_cause : OTHER_STEP;
          hold_seen            = 1'b0;
          held                 = candidate;

          // A probe's projected coordinates must be those of the group
          // behind it, the row start that it reads for
          if (coord_group.valid === 1'b1 && coord_probe === 1'b1) begin
            assert (!probe_valid) else $error("%m: two probes without a group between them");
            probe_valid = 1'b1;
            probe       = candidate;
          end else if (candidate.valid && probe_valid) begin
            probe_valid = 1'b0;
            probes_matched++;
            assert (candidate.group.row_first && candidate.word_a === probe.word_a
                    && candidate.word_b === probe.word_b && candidate.place_a === probe.place_a
                    && candidate.place_b === probe.place_b && candidate.row_a === probe.row_a
                    && candidate.row_b === probe.row_b && candidate.fx === probe.fx
                    && candidate.fy === probe.fy)
              else $error("%m: probe's coordinates differ from those of the row start behind it");
          end
        end

        steps++;
        if (front_enable === 1'b1) begin
          coord_registered = steps;
        end
      end else if (coord_group.valid === 1'b1 || candidate.valid || held.valid) begin
        stalls++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Count of checks
  // ------------------------------------------------------------------

  final begin
    string spread;
    spread = "";
    for (int k = 0; k <= LONGEST; k++) begin
      if (latency_count[k] != 0) begin
        spread = {spread, $sformatf(" %0d%s: %0d", k, k == LONGEST ? " or more" : "", latency_count[k])};
      end
    end
    $display("%m: %0d lanes and %0d taps checked at the tap register, %0d taps of unwritten words, %0d bank reads checked at the window, %0d cycles held by the writer",
             lanes_checked, taps_checked, taps_unknown, reads_checked, stalls);
    $display("%m: lanes by cycles from the coordinate register:%s (%0d after a wait in the window, %0d held behind one)",
             spread, lanes_waited, lanes_behind);
    if (LANES == 1) begin
      $display("%m: %0d row start probes compared with the group behind them", probes_matched);
    end
    for (int c = 0; c < CASES; c++) begin
      if (case_count[c] != 0) begin
        $display("%m: lanes over three cycles, %s: %0d", CASE_NAME[c], case_count[c]);
      end
    end
    if (lanes_checked == 0 || taps_checked == 0 || reads_checked == 0) begin
      $error("%m: no tap fetch checked");
    end
    if (lanes_over != 0) begin
      $error("%m: %0d of %0d lanes took more than three cycles from the projected-coordinate register",
             lanes_over, lanes_checked);
    end
  end

endmodule

bind tnr_tap_fetch tnr_tap_latency_watch #(
  .LANES (LANES)
) u_tap_latency (
  .clk             (clk),
  .reset_n         (reset_n),
  .advance         (advance),
  .front_enable    (front_enable),
  .coord_group     (front_group[5]),
  .coord_probe     (front_probe[5]),
  .coord_word_a    (coord_word_a),
  .coord_word_b    (coord_word_b),
  .coord_place_a   (coord_place_a),
  .coord_place_b   (coord_place_b),
  .coord_row_a     (coord_row_a),
  .coord_row_b     (coord_row_b),
  .coord_fx        (coord_fx),
  .coord_fy        (coord_fy),
  .coord_hold      (coord_hold),
  .bank_enable     ({chroma_bank[3].u_sram.enable, chroma_bank[2].u_sram.enable,
                     chroma_bank[1].u_sram.enable, chroma_bank[0].u_sram.enable,
                     luma_bank[3].u_sram.enable, luma_bank[2].u_sram.enable,
                     luma_bank[1].u_sram.enable, luma_bank[0].u_sram.enable}),
  .bank_write      ({chroma_bank[3].u_sram.write, chroma_bank[2].u_sram.write,
                     chroma_bank[1].u_sram.write, chroma_bank[0].u_sram.write,
                     luma_bank[3].u_sram.write, luma_bank[2].u_sram.write,
                     luma_bank[1].u_sram.write, luma_bank[0].u_sram.write}),
  .bank_address    ({chroma_bank[3].u_sram.address, chroma_bank[2].u_sram.address,
                     chroma_bank[1].u_sram.address, chroma_bank[0].u_sram.address,
                     luma_bank[3].u_sram.address, luma_bank[2].u_sram.address,
                     luma_bank[1].u_sram.address, luma_bank[0].u_sram.address}),
  .bank_write_data ({chroma_bank[3].u_sram.write_data[59:0], chroma_bank[2].u_sram.write_data[59:0],
                     chroma_bank[1].u_sram.write_data[59:0], chroma_bank[0].u_sram.write_data[59:0],
                     luma_bank[3].u_sram.write_data[59:0], luma_bank[2].u_sram.write_data[59:0],
                     luma_bank[1].u_sram.write_data[59:0], luma_bank[0].u_sram.write_data[59:0]}),
  .read_data       (read_data),
  .tap_00          (tap_00),
  .tap_10          (tap_10),
  .tap_01          (tap_01),
  .tap_11          (tap_11),
  .tap_fx          (tap_fx),
  .tap_fy          (tap_fy)
);
