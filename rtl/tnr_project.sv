// ----------------------------------------------------------------------
// tnr_project.sv: pipelined projection of a luma position
// ----------------------------------------------------------------------

module tnr_project (
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  in_valid,
  input  logic [12:0]           in_x,
  input  logic [12:0]           in_y,
  input  logic                  in_chroma,
  input  logic [7:0][31:0]      words,

  output logic                  out_valid,
  output logic                  out_w_ok,
  output logic signed [27:0]    out_xq,
  output logic signed [27:0]    out_yq
);

  localparam int LATENCY = 8;

  // ------------------------------------------------------------------
  // Homography words
  // ------------------------------------------------------------------

  logic signed [25:0] word_a;
  logic signed [25:0] word_b;
  logic signed [29:0] word_c;
  logic signed [25:0] word_d;
  logic signed [25:0] word_e;
  logic signed [29:0] word_f;
  logic signed [25:0] word_g;
  logic signed [25:0] word_h;

  assign word_a = words[0][25:0];
  assign word_b = words[1][25:0];
  assign word_c = words[2][29:0];
  assign word_d = words[3][25:0];
  assign word_e = words[4][25:0];
  assign word_f = words[5][29:0];
  assign word_g = words[6][25:0];
  assign word_h = words[7][25:0];

  // ------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------

  logic               s1_valid;
  logic               s1_chroma;
  logic signed [13:0] s1_x;
  logic signed [13:0] s1_y;

  always_ff @(posedge clk) begin
    s1_chroma <= in_chroma;
    s1_x      <= $signed({1'b0, in_x});
    s1_y      <= $signed({1'b0, in_y});
  end

  // ------------------------------------------------------------------
  // w
  // ------------------------------------------------------------------

  logic               s2_valid;
  logic               s2_chroma;
  logic signed [13:0] s2_x;
  logic signed [13:0] s2_y;
  logic signed [38:0] s2_gx;
  logic signed [38:0] s2_hy;

  always_ff @(posedge clk) begin
    s2_chroma <= s1_chroma;
    s2_x      <= s1_x;
    s2_y      <= s1_y;
    s2_gx     <= 39'(word_g * s1_x);
    s2_hy     <= 39'(word_h * s1_y);
  end

  logic               s3_valid;
  logic               s3_chroma;
  logic signed [13:0] s3_x;
  logic signed [13:0] s3_y;
  logic signed [40:0] s3_w;

  always_ff @(posedge clk) begin
    s3_chroma <= s2_chroma;
    s3_x      <= s2_x;
    s3_y      <= s2_y;
    s3_w      <= 41'(s2_gx) + 41'(s2_hy) + 41'(2 ** 34);
  end

  // ------------------------------------------------------------------
  // u and v, two cycles behind w
  // ------------------------------------------------------------------

  logic signed [38:0] s4_ax;
  logic signed [38:0] s4_by;
  logic signed [38:0] s4_dx;
  logic signed [38:0] s4_ey;

  always_ff @(posedge clk) begin
    s4_ax <= 39'(word_a * s3_x);
    s4_by <= 39'(word_b * s3_y);
    s4_dx <= 39'(word_d * s3_x);
    s4_ey <= 39'(word_e * s3_y);
  end

  logic signed [40:0] s5_u;
  logic signed [40:0] s5_v;

  always_ff @(posedge clk) begin
    s5_u <= 41'(s4_ax) + 41'(s4_by) + 41'($signed({word_c, 6'd0}));
    s5_v <= 41'(s4_dx) + 41'(s4_ey) + 41'($signed({word_f, 6'd0}));
  end

  // ------------------------------------------------------------------
  // Valid pipeline
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // ------------------------------------------------------------------
  // Reciprocal and division
  // ------------------------------------------------------------------

  logic               scaled_valid;
  logic               scaled_w_ok;
  logic [2:0]         scaled_shift;
  logic signed [25:0] scaled_x;
  logic signed [25:0] scaled_y;

  tnr_project_divide u_divide (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (1'b1),
    .in_valid  (s3_valid),
    .in_chroma (s3_chroma),
    .in_u      (s5_u),
    .in_v      (s5_v),
    .in_w      (s3_w),
    .out_valid (scaled_valid),
    .out_w_ok  (scaled_w_ok),
    .out_shift (scaled_shift),
    .out_x     (scaled_x),
    .out_y     (scaled_y)
  );

  // ------------------------------------------------------------------
  // Final shift
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= scaled_valid;
    end
    out_w_ok <= scaled_w_ok;
    out_xq   <= 28'(scaled_x >>> scaled_shift);
    out_yq   <= 28'(scaled_y >>> scaled_shift);
  end

endmodule
