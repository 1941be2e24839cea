// ----------------------------------------------------------------------
// tnr_warp_lane.sv: stepper, projection, bilinear and blend
// ----------------------------------------------------------------------

module tnr_warp_lane #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               front_enable,
  input  logic               back_enable,

  // frame
  input  logic [7:0][31:0]   words,
  input  logic [15:0][7:0]   curve,
  input  logic signed [39:0] luma_step_u,
  input  logic signed [39:0] luma_step_v,
  input  logic signed [39:0] luma_step_w,

  // stepping, at issue
  input  logic               step_valid,
  input  logic               step_load,
  input  logic               step_hold,
  input  logic               step_chroma,
  input  logic signed [39:0] line_u,
  input  logic signed [39:0] line_v,
  input  logic signed [39:0] line_w,

  // footprint of the group in the clamp stage
  input  logic               bound_chroma,
  input  logic [12:0]        bound_x0,
  input  logic [5:0]         bound_width,
  input  logic [12:0]        bound_y0,
  input  logic [4:0]         bound_height,

  // projected-coordinate register: tap columns as word and place
  output logic [3:0]         coord_word_a,
  output logic [3:0]         coord_word_b,
  output logic [2:0]         coord_place_a,
  output logic [2:0]         coord_place_b,
  output logic [4:0]         coord_row_a,
  output logic [4:0]         coord_row_b,
  output logic [4:0]         coord_fx,
  output logic [4:0]         coord_fy,

  // tap register
  input  logic [9:0]         tap_00,
  input  logic [9:0]         tap_10,
  input  logic [9:0]         tap_01,
  input  logic [9:0]         tap_11,
  input  logic [4:0]         tap_fx,
  input  logic [4:0]         tap_fy,
  input  logic [9:0]         tap_current,
  input  logic               tap_blend,

  output logic [9:0]         sample
);

  // ------------------------------------------------------------------
  // Steps and lane offsets
  // ------------------------------------------------------------------

  logic signed [39:0] word_a;
  logic signed [39:0] word_d;
  logic signed [39:0] word_g;

  assign word_a = 40'($signed(words[0][25:0]));
  assign word_d = 40'($signed(words[3][25:0]));
  assign word_g = 40'($signed(words[6][25:0]));

  // A luma row starts LANE samples in, a chroma row at its first
  // position, where every lane computes the same position
  function automatic logic signed [39:0] start_offset(logic chroma, logic signed [39:0] word);
    return chroma ? 40'sd0 : 40'(LANE) * word;
  endfunction

  function automatic logic signed [39:0] step_size(logic hold, logic chroma,
                                                   logic signed [39:0] luma_step,
                                                   logic signed [39:0] word);
    if (hold) begin
      return 40'sd0;
    end
    return chroma ? (word <<< 1) : luma_step;
  endfunction

  // ------------------------------------------------------------------
  // w, at issue
  // ------------------------------------------------------------------

  // One adder per coordinate, its operands chosen by the step kind
  logic signed [39:0] acc_w;
  logic               acc_w_chroma;
  logic signed [39:0] base_w;
  logic signed [39:0] delta_w;

  assign base_w  = step_load ? line_w : acc_w;
  assign delta_w = step_load ? start_offset(step_chroma, word_g)
                             : step_size(step_hold, step_chroma, luma_step_w, word_g);

  always_ff @(posedge clk) begin
    if (front_enable && step_valid) begin
      acc_w_chroma <= step_chroma;
      acc_w        <= base_w + delta_w;
    end
  end

  // ------------------------------------------------------------------
  // u and v, two groups behind w
  // ------------------------------------------------------------------

  logic [1:0] delay_valid;
  logic [1:0] delay_load;
  logic [1:0] delay_hold;
  logic [1:0] delay_chroma;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay_valid <= '0;
    end else if (front_enable) begin
      delay_valid <= {delay_valid[0], step_valid};
    end
    if (front_enable) begin
      delay_load   <= {delay_load[0], step_load};
      delay_hold   <= {delay_hold[0], step_hold};
      delay_chroma <= {delay_chroma[0], step_chroma};
    end
  end

  logic signed [39:0] acc_u;
  logic signed [39:0] acc_v;
  logic signed [39:0] base_u;
  logic signed [39:0] base_v;
  logic signed [39:0] delta_u;
  logic signed [39:0] delta_v;

  assign base_u  = delay_load[1] ? line_u : acc_u;
  assign base_v  = delay_load[1] ? line_v : acc_v;
  assign delta_u = delay_load[1] ? start_offset(delay_chroma[1], word_a)
                                 : step_size(delay_hold[1], delay_chroma[1], luma_step_u, word_a);
  assign delta_v = delay_load[1] ? start_offset(delay_chroma[1], word_d)
                                 : step_size(delay_hold[1], delay_chroma[1], luma_step_v, word_d);

  always_ff @(posedge clk) begin
    if (front_enable && delay_valid[1]) begin
      acc_u <= base_u + delta_u;
      acc_v <= base_v + delta_v;
    end
  end

  // ------------------------------------------------------------------
  // Reciprocal and products
  // ------------------------------------------------------------------

  // w is valid at every sample of a blended tile, since it is at the
  // tile's corners, so the lane leaves the validity unused

  logic [2:0]         scaled_shift;
  logic signed [25:0] scaled_x;
  logic signed [25:0] scaled_y;

  tnr_project_divide u_divide (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (front_enable),
    .in_valid  (1'b0),
    .in_chroma (acc_w_chroma),
    .in_u      (41'(acc_u)),
    .in_v      (41'(acc_v)),
    .in_w      (41'(acc_w)),
    .out_valid (),
    .out_w_ok  (),
    .out_shift (scaled_shift),
    .out_x     (scaled_x),
    .out_y     (scaled_y)
  );

  // ------------------------------------------------------------------
  // Final shift and tap clamp
  // ------------------------------------------------------------------

  logic signed [25:0] xq;
  logic signed [25:0] yq;
  logic signed [21:0] column;
  logic signed [21:0] row;

  assign xq     = scaled_x >>> scaled_shift;
  assign yq     = scaled_y >>> scaled_shift;
  assign column = 22'(xq >>> 5) - 22'($signed({1'b0, bound_x0}));
  assign row    = 22'(yq >>> 5) - 22'($signed({1'b0, bound_y0}));

  // A luma word holds six samples and a chroma word three positions
  function automatic logic [6:0] word_place(logic chroma, logic [5:0] value);
    if (chroma) begin
      return {4'(value / 6'd3), 3'(value % 6'd3)};
    end
    return {4'(value / 6'd6), 3'(value % 6'd6)};
  endfunction

  function automatic logic [6:0] next_place(logic chroma, logic [6:0] current);
    if (current[2:0] == (chroma ? 3'd2 : 3'd5)) begin
      return {current[6:3] + 4'd1, 3'd0};
    end
    return {current[6:3], current[2:0] + 3'd1};
  endfunction

  logic [6:0] inside_a;
  logic [6:0] edge_a;

  assign inside_a = word_place(bound_chroma, column[5:0]);
  assign edge_a   = word_place(bound_chroma, bound_width);

  always_ff @(posedge clk) begin
    if (front_enable) begin
      coord_fx <= xq[4:0];
      coord_fy <= yq[4:0];

      if (column < 0) begin
        {coord_word_a, coord_place_a} <= 7'd0;
        {coord_word_b, coord_place_b} <= 7'd0;
      end else if (column >= 22'($signed({1'b0, bound_width}))) begin
        {coord_word_a, coord_place_a} <= edge_a;
        {coord_word_b, coord_place_b} <= edge_a;
      end else begin
        {coord_word_a, coord_place_a} <= inside_a;
        {coord_word_b, coord_place_b} <= next_place(bound_chroma, inside_a);
      end

      if (row < 0) begin
        coord_row_a <= 5'd0;
        coord_row_b <= 5'd0;
      end else if (row >= 22'($signed({1'b0, bound_height}))) begin
        coord_row_a <= bound_height;
        coord_row_b <= bound_height;
      end else begin
        coord_row_a <= row[4:0];
        coord_row_b <= row[4:0] + 5'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Bilinear: rows
  // ------------------------------------------------------------------

  // p0 * (32 - f) + p1 * f is formed as p0 * 32 + (p1 - p0) * f
  logic signed [16:0] top;
  logic signed [16:0] bottom;

  assign top    = $signed({2'b0, tap_00, 5'd0}) + ($signed({1'b0, tap_10}) - $signed({1'b0, tap_00})) * $signed({1'b0, tap_fx});
  assign bottom = $signed({2'b0, tap_01, 5'd0}) + ($signed({1'b0, tap_11}) - $signed({1'b0, tap_01})) * $signed({1'b0, tap_fx});

  logic [14:0] rows_top;
  logic [14:0] rows_bottom;
  logic [4:0]  rows_fy;
  logic [9:0]  rows_current;
  logic        rows_blend;

  always_ff @(posedge clk) begin
    if (back_enable) begin
      rows_top     <= top[14:0];
      rows_bottom  <= bottom[14:0];
      rows_fy      <= tap_fy;
      rows_current <= tap_current;
      rows_blend   <= tap_blend;
    end
  end

  // ------------------------------------------------------------------
  // Bilinear: columns
  // ------------------------------------------------------------------

  logic signed [21:0] vertical;

  assign vertical = $signed({2'b0, rows_top, 5'd0}) + ($signed({1'b0, rows_bottom}) - $signed({1'b0, rows_top})) * $signed({1'b0, rows_fy}) + 22'sd512;

  logic [9:0] warp_sample;
  logic [9:0] warp_current;
  logic       warp_blend;

  always_ff @(posedge clk) begin
    if (back_enable) begin
      warp_sample  <= vertical[19:10];
      warp_current <= rows_current;
      warp_blend   <= rows_blend;
    end
  end

  // ------------------------------------------------------------------
  // Blend: curve entry
  // ------------------------------------------------------------------

  logic signed [10:0] difference;
  logic [9:0]         magnitude;
  logic signed [10:0] mix_difference;
  logic [7:0]         mix_weight;
  logic [9:0]         mix_current;
  logic               mix_blend;

  assign difference = $signed({1'b0, warp_sample}) - $signed({1'b0, warp_current});
  assign magnitude  = difference < 0 ? 10'(-difference) : 10'(difference);

  always_ff @(posedge clk) begin
    if (back_enable) begin
      mix_difference <= difference;
      mix_weight     <= curve[magnitude[9:6]];
      mix_current    <= warp_current;
      mix_blend      <= warp_blend;
    end
  end

  // ------------------------------------------------------------------
  // Blend: mix
  // ------------------------------------------------------------------

  // c * (256 - k) + warped * k is formed as c * 256 + (warped - c) * k
  logic signed [19:0] mixed;

  assign mixed = $signed({2'b0, mix_current, 8'd0}) + mix_difference * $signed({1'b0, mix_weight}) + 20'sd128;

  always_ff @(posedge clk) begin
    if (back_enable) begin
      sample <= mix_blend ? mixed[17:8] : mix_current;
    end
  end

endmodule
