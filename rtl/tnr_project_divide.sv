// ----------------------------------------------------------------------
// tnr_project_divide.sv: reciprocal of w and projected position
// ----------------------------------------------------------------------

module tnr_project_divide (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               enable,

  input  logic               in_valid,
  input  logic               in_chroma,
  input  logic signed [40:0] in_u,
  input  logic signed [40:0] in_v,
  input  logic signed [40:0] in_w,

  output logic               out_valid,
  output logic               out_w_ok,
  output logic [2:0]         out_shift,
  output logic signed [25:0] out_x,
  output logic signed [25:0] out_y
);

  // xq is out_x >>> out_shift, which the caller forms in its own stage
  localparam int LATENCY = 4;

  // u and v are taken two cycles after their w, so that the caller
  // forms them late and no stage carries them

  // ------------------------------------------------------------------
  // Stage 1: validity, leading one, mantissa, seed
  // ------------------------------------------------------------------

  logic        w_ok;
  logic [2:0]  lead;
  logic [22:0] mantissa;
  logic [11:0] seed;

  // w is valid in [2^32, 2^37), so the leading one is one of bits 36..32
  assign w_ok = (in_w[40:37] == 4'd0) && (in_w[36:32] != 5'd0);

  always_comb begin
    lead     = 3'd0;
    mantissa = in_w[31:9];
    if (in_w[36]) begin
      lead     = 3'd4;
      mantissa = in_w[35:13];
    end else if (in_w[35]) begin
      lead     = 3'd3;
      mantissa = in_w[34:12];
    end else if (in_w[34]) begin
      lead     = 3'd2;
      mantissa = in_w[33:11];
    end else if (in_w[33]) begin
      lead     = 3'd1;
      mantissa = in_w[32:10];
    end
  end

  tnr_recip_seed u_seed (
    .index (mantissa[22:16]),
    .seed  (seed)
  );

  logic               s1_w_ok;
  logic [2:0]         s1_shift;
  logic [22:0]        s1_mantissa;
  logic [11:0]        s1_seed;

  always_ff @(posedge clk) begin
    if (enable) begin
      s1_w_ok     <= w_ok;
      s1_shift    <= lead + {2'd0, in_chroma};
      s1_mantissa <= mantissa;
      s1_seed     <= seed;
    end
  end

  // ------------------------------------------------------------------
  // Stage 2: first estimate
  // ------------------------------------------------------------------

  // t = (m * r0) >> 19 lies in [65280, 65796] for every mantissa, so its
  // low ten bits give t - 2^16 as a signed value and the product is only
  // needed up to bit 28.
  logic [28:0]       estimate;
  logic signed [9:0] error;

  assign estimate = 29'({1'b1, s1_mantissa} * s1_seed);
  assign error    = estimate[28:19];

  logic               s2_w_ok;
  logic [2:0]         s2_shift;
  logic [11:0]        s2_seed;
  logic signed [9:0]  s2_error;

  always_ff @(posedge clk) begin
    if (enable) begin
      s2_w_ok  <= s1_w_ok;
      s2_shift <= s1_shift;
      s2_seed  <= s1_seed;
      s2_error <= error;
    end
  end

  // ------------------------------------------------------------------
  // Stage 3: Newton step
  // ------------------------------------------------------------------

  // r1 = (r0 * (2^17 - t)) >> 12 = (r0 * 2^16 - r0 * (t - 2^16)) >> 12,
  // which lies in [2^15, 2^16)
  logic signed [28:0] refined;

  assign refined = $signed({1'b0, s2_seed, 16'd0}) - $signed({1'b0, s2_seed}) * s2_error;

  logic               s3_w_ok;
  logic [2:0]         s3_shift;
  logic [15:0]        s3_reciprocal;
  logic signed [40:0] s3_u;
  logic signed [40:0] s3_v;

  always_ff @(posedge clk) begin
    if (enable) begin
      s3_w_ok       <= s2_w_ok;
      s3_shift      <= s2_shift;
      s3_reciprocal <= refined[27:12];
      s3_u          <= in_u;
      s3_v          <= in_v;
    end
  end

  // ------------------------------------------------------------------
  // Stage 4: products
  // ------------------------------------------------------------------

  // The rounding half, 2^(30 + shift), is one more addend of each
  // product. The shift is at least 31, so only bits 56:31 are kept.
  logic signed [56:0] half;
  logic signed [56:0] product_x;
  logic signed [56:0] product_y;

  assign half      = 57'sd1 <<< (30 + int'(s3_shift));
  assign product_x = s3_u * $signed({1'b0, s3_reciprocal}) + half;
  assign product_y = s3_v * $signed({1'b0, s3_reciprocal}) + half;

  always_ff @(posedge clk) begin
    if (enable) begin
      out_w_ok  <= s3_w_ok;
      out_shift <= s3_shift;
      out_x     <= product_x[56:31];
      out_y     <= product_y[56:31];
    end
  end

  // ------------------------------------------------------------------
  // Valid pipeline
  // ------------------------------------------------------------------

  logic [LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_pipe <= '0;
    end else if (enable) begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];

endmodule
