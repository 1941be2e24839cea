// ----------------------------------------------------------------------
// tnr_start_project.sv: taps of the next output row's first group
// ----------------------------------------------------------------------

module tnr_start_project #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        reset_n,

  // next row start from the sequencer, lane 0 and the step to lane 1
  input  logic                        request,
  input  logic                        request_pass_first,
  input  logic                        request_chroma,
  input  logic                        request_buffer,
  input  logic signed [39:0]          request_u,
  input  logic signed [39:0]          request_v,
  input  logic signed [39:0]          request_w,
  input  logic signed [39:0]          lane_step_u,
  input  logic signed [39:0]          lane_step_v,
  input  logic signed [39:0]          lane_step_w,

  // footprint geometry, by buffer and pass
  input  logic [1:0]                  buffer_full,
  input  logic [1:0]                  desc_unblended,
  input  logic [1:0]                  desc_steep,
  input  logic [1:0][1:0][12:0]       geometry_x0,
  input  logic [1:0][1:0][5:0]        geometry_width,
  input  logic [1:0][1:0][12:0]       geometry_y0,
  input  logic [1:0][1:0][4:0]        geometry_height,

  // result, held until the window takes it
  output logic                        start_valid,
  input  logic                        start_take,
  output logic                        start_pass_first,
  output logic                        start_chroma,
  output logic                        start_buffer,
  output logic                        start_blend,
  output logic [LANES-1:0][4:0]       start_row_a,
  output logic [LANES-1:0][4:0]       start_row_b,
  output logic [LANES-1:0][3:0]       start_word_a,
  output logic [LANES-1:0][3:0]       start_word_b
);

  // Each lane's start goes through the lanes' own divide twice, for x
  // and then for y, so that the second product of the divide is never
  // used. w enters two cycles ahead of its u.
  localparam int PASSES  = 2 * LANES;
  localparam int LATENCY = 4;
  localparam int LAST    = PASSES + LATENCY - 1;

  // ------------------------------------------------------------------
  // Request
  // ------------------------------------------------------------------

  logic                     pending;
  logic                     running;
  logic [3:0]               phase;
  logic                     pass_first;
  logic                     chroma;
  logic                     buffer;
  logic [1:0]               full_seen;

  // The geometry of a buffer is registered from its descriptor in the
  // cycle after the buffer is seen full, so a start in that buffer waits
  // two cycles
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      full_seen <= 2'b00;
    end else begin
      full_seen <= buffer_full & (full_seen | buffer_full);
    end
  end

  logic [1:0] geometry_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      geometry_ready <= 2'b00;
    end else begin
      geometry_ready <= buffer_full & full_seen;
    end
  end

  logic signed [39:0] base_u;
  logic signed [39:0] base_v;
  logic signed [39:0] base_w;
  logic               one_point;

  always_ff @(posedge clk) begin
    if (request) begin
      pass_first <= request_pass_first;
      chroma     <= request_chroma;
      buffer     <= request_buffer;
    end
  end

  // A chroma position and a steep tile's luma sample are taken by one
  // lane, so every lane projects the same point. The tile's descriptor is
  // read only once its buffer is full, as the projection starts. The next
  // lane's start is formed in place once the divide has taken the last.
  logic begin_projection;

  assign one_point        = chroma || (LANES == 2 && desc_steep[buffer]);
  assign begin_projection = pending && !request && !running && !start_valid && geometry_ready[buffer];

  always_ff @(posedge clk) begin
    if (request) begin
      base_u <= request_u;
      base_v <= request_v;
      base_w <= request_w;
    end else if (running && !one_point) begin
      if (phase[0] && phase < 4'(PASSES)) begin
        base_w <= base_w + lane_step_w;
      end
      if (phase[0] && phase >= 4'd3 && phase < 4'(PASSES + 2)) begin
        base_u <= base_u + lane_step_u;
        base_v <= base_v + lane_step_v;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending     <= 1'b0;
      running     <= 1'b0;
      phase       <= 4'd0;
      start_valid <= 1'b0;
    end else begin
      if (request) begin
        pending <= 1'b1;
      end else if (begin_projection) begin
        pending <= 1'b0;
        running <= 1'b1;
        phase   <= 4'd0;
      end
      if (running) begin
        phase <= phase + 4'd1;
        if (phase == 4'(LAST)) begin
          running     <= 1'b0;
          start_valid <= 1'b1;
        end
      end
      if (start_take) begin
        start_valid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Divide
  // ------------------------------------------------------------------

  logic signed [40:0] divide_u;
  logic signed [40:0] divide_w;
  logic [2:0]         divide_shift;
  logic signed [25:0] divide_x;

  always_comb begin
    int u_pass;
    u_pass   = int'(phase) - 2;
    divide_w = 41'(base_w);
    divide_u = u_pass[0] ? 41'(base_v) : 41'(base_u);
  end

  tnr_project_divide u_divide (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (1'b1),
    .in_valid  (1'b0),
    .in_chroma (chroma),
    .in_u      (divide_u),
    .in_v      (divide_u),
    .in_w      (divide_w),
    .out_valid (),
    .out_w_ok  (),
    .out_shift (divide_shift),
    .out_x     (divide_x),
    .out_y     ()
  );

  // ------------------------------------------------------------------
  // Positions and taps
  // ------------------------------------------------------------------

  logic [LANES-1:0][25:0] scaled_x;
  logic [LANES-1:0][25:0] scaled_y;
  logic [LANES-1:0][2:0]  shift;

  always_ff @(posedge clk) begin
    if (running && phase >= 4'(LATENCY)) begin
      int result;
      result = int'(phase) - LATENCY;
      if (result[0]) begin
        scaled_y[result / 2] <= divide_x;
      end else begin
        scaled_x[result / 2] <= divide_x;
        shift[result / 2]    <= divide_shift;
      end
    end
  end

  assign start_pass_first = pass_first;
  assign start_chroma     = chroma;
  assign start_buffer = buffer;
  assign start_blend  = !desc_unblended[buffer];

  for (genvar l = 0; l < LANES; l++) begin : lane
    tnr_tap_place u_place (
      .chroma       (chroma),
      .shift        (shift[l]),
      .scaled_x     (scaled_x[l]),
      .scaled_y     (scaled_y[l]),
      .bound_x0     (geometry_x0[buffer][chroma]),
      .bound_width  (geometry_width[buffer][chroma]),
      .bound_y0     (geometry_y0[buffer][chroma]),
      .bound_height (geometry_height[buffer][chroma]),
      .word_a       (start_word_a[l]),
      .word_b       (start_word_b[l]),
      .place_a      (),
      .place_b      (),
      .row_a        (start_row_a[l]),
      .row_b        (start_row_b[l]),
      .fx           (),
      .fy           ()
    );
  end

endmodule
