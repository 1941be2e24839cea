// ----------------------------------------------------------------------
// tnr_corr_store.sv: correspondence link receiver and pair store
// ----------------------------------------------------------------------

module tnr_corr_store (
  input  logic         clk,
  input  logic         rst_n_port,
  input  logic         rst_n_core,
  input  logic         scan_en,

  // correspondence link
  input  logic         corr_valid,
  output logic         corr_ready,
  input  logic [63:0]  corr_data,
  input  logic         corr_last,
  input  logic         corr_empty,

  // list state to and from tnr_ctrl
  output logic         list_ready,
  output logic [9:0]   pair_count,
  output logic         overflow_event,
  input  logic         list_release,
  input  logic         list_discard,

  // scorer reads, one pair a cycle
  input  logic         score_read,
  input  logic [8:0]   score_index,
  output logic [63:0]  score_pair,

  // generator reads, in the slots the scorer leaves free
  input  logic         draw_read,
  input  logic [8:0]   draw_index,
  output logic         draw_grant,
  output logic [63:0]  draw_pair
);

  // ------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n_core;
  end

  // ------------------------------------------------------------------
  // Link port
  // ------------------------------------------------------------------

  logic        accept;
  logic        closed;
  logic        closed_next;
  logic        reopen;
  logic        beat_valid;
  logic        beat_last;
  logic        beat_empty;
  logic [63:0] beat_data;

  assign accept      = corr_valid & corr_ready;
  assign reopen      = list_release | (list_discard & list_ready);
  assign closed_next = (closed | (accept & corr_last)) & !reopen;

  // corr_ready takes the port reset directly, and it stays low until the
  // unit's own reset has ended too
  always_ff @(posedge clk) begin
    if (!rst_n_port) begin
      corr_ready <= 1'b0;
    end else begin
      corr_ready <= reset_n & !closed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      closed     <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      closed     <= closed_next;
      beat_valid <= accept;
    end
    if (accept) begin
      beat_data  <= corr_data;
      beat_last  <= corr_last;
      beat_empty <= corr_empty;
    end
  end

  // ------------------------------------------------------------------
  // List
  // ------------------------------------------------------------------

  // A beat with corr_last and corr_empty closes the list and holds no pair
  logic beat_pair;
  logic store_full;
  logic write;

  assign beat_pair  = beat_valid & !(beat_last & beat_empty);
  assign store_full = pair_count[9];
  assign write      = beat_pair & !store_full;

  always_ff @(posedge clk) begin
    if (!reset_n || reopen) begin
      pair_count <= '0;
      list_ready <= 1'b0;
    end else begin
      if (write) begin
        pair_count <= pair_count + 10'd1;
      end
      if (beat_valid & beat_last) begin
        list_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      overflow_event <= 1'b0;
    end else begin
      overflow_event <= beat_pair & store_full;
    end
  end

  // ------------------------------------------------------------------
  // Pair SRAMs
  // ------------------------------------------------------------------

  // Pair i lives in corr_ram[i % 2] at address i / 2. The list is written
  // only while the store is open and read only once it is closed, so a
  // write never meets a read.
  logic [1:0]       bank_score;
  logic [1:0]       bank_draw;
  logic [1:0]       bank_write;
  logic [1:0][63:0] bank_data;
  logic             score_bank;
  logic             draw_bank;

  assign draw_grant = draw_read & !(score_read & (score_index[0] == draw_index[0]));

  for (genvar i = 0; i < 2; i++) begin : corr_ram
    assign bank_score[i] = score_read & (score_index[0] == i[0]);
    assign bank_draw[i]  = draw_grant & (draw_index[0] == i[0]);
    assign bank_write[i] = write & (pair_count[0] == i[0]);

    logic access;

    assign access = bank_score[i] | bank_draw[i] | bank_write[i];

    tnr_sram_256x64 u_sram (
      .clk          (clk),
      .clock_enable (access),
      .scan_en      (scan_en),
      .enable       (access),
      .write        (bank_write[i]),
      .address      (bank_write[i] ? pair_count[8:1]
                     : bank_score[i] ? score_index[8:1] : draw_index[8:1]),
      .write_data   (beat_data),
      .read_data    (bank_data[i])
    );
  end

  always_ff @(posedge clk) begin
    if (score_read) begin
      score_bank <= score_index[0];
    end
    if (draw_grant) begin
      draw_bank <= draw_index[0];
    end
  end

  assign score_pair = bank_data[score_bank];
  assign draw_pair  = bank_data[draw_bank];

endmodule
