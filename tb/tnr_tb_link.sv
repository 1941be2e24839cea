// ----------------------------------------------------------------------
// tnr_tb_link.sv: correspondence link driver
// ----------------------------------------------------------------------

module tnr_tb_link (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  output logic        corr_valid,
  input  logic        corr_ready,
  output logic [63:0] corr_data,
  output logic        corr_last,
  output logic        corr_empty
);

  import tnr_tb_pkg::*;

  localparam int          CAPACITY = 2048;
  localparam logic [63:0] UNWRITTEN = 64'hdead_dead_dead_dead;

  logic [63:0] pairs [CAPACITY];
  int          beats = 0;
  bit          empty = 1'b0;

  // Settings
  int unsigned gap_pct = 0;
  int unsigned gap_max = 4;
  bit          noise   = 1'b0;

  // Progress of the last send
  int     accepted = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  bit     busy = 1'b0;
  bit     aborted = 1'b0;

  initial begin
    corr_valid = 1'b0;
    corr_data  = '0;
    corr_last  = 1'b0;
    corr_empty = 1'b0;
  end

  // Word 16 of case.hex is the beat count and word 17 the empty flag.
  task automatic load(string folder, logic [31:0] words [32]);
    beats = int'(words[16]);
    empty = words[17][0];
    if (empty) begin
      return;
    end
    if (beats < 1 || beats > CAPACITY) begin
      fail($sformatf("%s: %0d pair beats do not fit the link driver", folder, beats));
      beats = 0;
      return;
    end
    for (int i = 0; i < CAPACITY; i++) begin
      pairs[i] = UNWRITTEN;
    end
    $readmemh({folder, "/pairs.hex"}, pairs, 0, beats - 1);
    if (pairs[beats - 1] === UNWRITTEN) begin
      fail({folder, "/pairs.hex is missing or short"});
    end
  endtask

  function automatic bit chance(int unsigned pct);
    return pct != 0 && $urandom_range(99) < pct;
  endfunction

  task automatic idle_beat();
    #(skew);
    corr_valid = 1'b0;
    corr_data  = noise ? {$urandom, $urandom} : 64'h0;
    corr_last  = noise ? 1'($urandom) : 1'b0;
    corr_empty = noise ? 1'($urandom) : 1'b0;
  endtask

  // Sends beats first to last of the loaded list, with corr_last on the
  // list's final beat, after the next clk edge at which rst_n is high.
  // Returns at the edge that takes the last beat, or at the first edge
  // where rst_n is low.
  int send_first = 0;
  int send_last = 0;

  task automatic send_range(int first, int last);
    if (busy) fail("link send started while another runs");
    send_first = empty ? 0 : first;
    send_last  = empty ? 0 : last;
    busy       = 1'b1;
    wait (!busy);
  endtask

  task automatic send();
    send_range(0, beats - 1);
  endtask

  bit final_beat;

  initial forever begin
    wait (busy);
    aborted = 1'b0;
    do begin
      @(posedge clk);
    end while (rst_n !== 1'b1);
    if (send_first == 0) begin
      accepted           = 0;
      first_accept_cycle = -1;
    end
    for (int beat = send_first; beat <= send_last && !aborted; beat++) begin
      while (chance(gap_pct)) begin
        idle_beat();
        repeat ($urandom_range(gap_max, 1)) @(posedge clk);
      end
      final_beat = empty || beat == beats - 1;
      // corr_empty is ignored on a beat without corr_last.
      #(skew);
      corr_valid = 1'b1;
      corr_data  = empty ? {$urandom, $urandom} : pairs[beat];
      corr_last  = final_beat;
      corr_empty = empty || (noise && !final_beat && 1'($urandom));
      do begin
        @(posedge clk);
        if (rst_n !== 1'b1) aborted = 1'b1;
      end while (!aborted && corr_ready !== 1'b1);
      if (!aborted) begin
        accepted++;
        if (first_accept_cycle < 0) first_accept_cycle = cycle;
        last_accept_cycle = cycle;
      end
    end
    idle_beat();
    busy = 1'b0;
  end

endmodule
