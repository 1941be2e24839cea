// ----------------------------------------------------------------------
// tnr_corner_project.sv: sequential projection of a tile's corners
// ----------------------------------------------------------------------

module tnr_corner_project (
  input  logic               clk,
  input  logic               reset_n,

  input  logic               start,
  input  logic [6:0]         tile_tx,
  input  logic [7:0]         tile_ty,
  input  logic [7:0][31:0]   words,

  output logic               out_x_valid,
  output logic               out_y_valid,
  output logic               out_w_ok,
  output logic signed [27:0] out_position
);

  // Corners 0 to 3 are the luma corners of the tile and 4 to 7 the chroma
  // corners at their co-sited luma positions. Each corner takes ten
  // products on one multiplier in a schedule of 14 cycles, and yq of a
  // corner leaves in the second cycle of the next one.
  localparam logic [3:0] LAST_SLOT = 4'd13;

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
  // Schedule
  // ------------------------------------------------------------------

  logic       busy;
  logic [3:0] corner;
  logic [3:0] slot;
  logic       chroma;
  logic [11:0] corner_x;
  logic [11:0] corner_y;

  assign chroma   = corner[2];
  assign corner_x = {tile_tx, corner[0] ? (chroma ? 5'd30 : 5'd31) : 5'd0};
  assign corner_y = {tile_ty, corner[1] ? (chroma ? 4'd14 : 4'd15) : 4'd0};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy   <= 1'b0;
      corner <= 4'd0;
      slot   <= 4'd0;
    end else if (start) begin
      busy   <= 1'b1;
      corner <= 4'd0;
      slot   <= 4'd0;
    end else if (busy) begin
      if (corner[3] && (slot == 4'd1)) begin
        busy <= 1'b0;
      end
      if (slot == LAST_SLOT) begin
        slot   <= 4'd0;
        corner <= corner + 4'd1;
      end else begin
        slot <= slot + 4'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Multiplier
  // ------------------------------------------------------------------

  // A product is in the product register two cycles after its operands
  // are chosen. With the words' widths, u, v and w stay within 40 bits
  // at any corner of a 4096-sample plane, and r1 is at most 2^16.
  logic signed [39:0] operand_a;
  logic        [16:0] operand_b;
  logic signed [56:0] product;

  always_ff @(posedge clk) begin
    product <= 57'(operand_a * $signed({1'b0, operand_b}));
  end

  // ------------------------------------------------------------------
  // Reciprocal of w
  // ------------------------------------------------------------------

  // sum_w holds w until the second seed read, then r1. sum_uv holds u,
  // then v.
  logic signed [39:0] sum_w;
  logic signed [39:0] sum_uv;
  logic        [2:0]  lead;
  logic        [23:0] mantissa;
  logic        [11:0] seed;
  logic        [17:0] tail;
  logic        [2:0]  shift;
  logic               w_ok;

  always_comb begin
    lead     = 3'd0;
    mantissa = sum_w[32:9];
    if (sum_w[36]) begin
      lead     = 3'd4;
      mantissa = sum_w[36:13];
    end else if (sum_w[35]) begin
      lead     = 3'd3;
      mantissa = sum_w[35:12];
    end else if (sum_w[34]) begin
      lead     = 3'd2;
      mantissa = sum_w[34:11];
    end else if (sum_w[33]) begin
      lead     = 3'd1;
      mantissa = sum_w[33:10];
    end
  end

  tnr_recip_seed u_seed (
    .index (mantissa[22:16]),
    .seed  (seed)
  );

  assign tail = 18'd131072 - {1'b0, product[35:19]};

  // ------------------------------------------------------------------
  // Operands and sums
  // ------------------------------------------------------------------

  logic signed [39:0] addend;
  logic signed [39:0] sum;

  always_comb begin
    case (slot)
      4'd2:    addend = 40'sd1 <<< 34;
      4'd3:    addend = sum_w;
      4'd4:    addend = 40'($signed({word_c, 6'd0}));
      4'd11:   addend = 40'($signed({word_f, 6'd0}));
      default: addend = sum_uv;
    endcase
  end

  assign sum = addend + product[39:0];

  always_ff @(posedge clk) begin
    case (slot)
      4'd0: begin
        operand_a <= 40'(word_g);
        operand_b <= {5'd0, corner_x};
      end
      4'd1: begin
        operand_a <= 40'(word_h);
        operand_b <= {5'd0, corner_y};
      end
      4'd2: begin
        operand_a <= 40'(word_a);
        operand_b <= {5'd0, corner_x};
        sum_w     <= sum;
      end
      4'd3: begin
        operand_a <= 40'(word_b);
        operand_b <= {5'd0, corner_y};
        sum_w     <= sum;
      end
      4'd4: begin
        operand_a <= $signed({16'd0, mantissa});
        operand_b <= {5'd0, seed};
        sum_uv    <= sum;
        shift     <= lead + {2'd0, chroma};
        w_ok      <= (sum_w[39:37] == 3'd0) && (sum_w[36:32] != 5'd0);
      end
      4'd5: begin
        sum_uv <= sum;
      end
      4'd6: begin
        operand_a <= $signed({22'd0, tail});
        operand_b <= {5'd0, seed};
      end
      4'd8: begin
        operand_a <= sum_uv;
        operand_b <= product[28:12];
        sum_w     <= 40'(product[28:12]);
      end
      4'd9: begin
        operand_a <= 40'(word_d);
        operand_b <= {5'd0, corner_x};
      end
      4'd10: begin
        operand_a <= 40'(word_e);
        operand_b <= {5'd0, corner_y};
      end
      4'd11: begin
        sum_uv <= sum;
      end
      4'd12: begin
        sum_uv <= sum;
      end
      4'd13: begin
        operand_a <= sum_uv;
        operand_b <= sum_w[16:0];
      end
      default: begin
      end
    endcase
  end

  // ------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------

  // (P + 2^(30 + shift)) >> (31 + shift), as a floor at 30 + shift and a
  // rounding halve
  logic signed [26:0] product_high;
  logic signed [26:0] shifted;

  assign product_high = product[56:30];
  assign shifted      = product_high >>> shift;
  assign out_position = 28'((shifted + 27'sd1) >>> 1);

  assign out_x_valid = busy & ~corner[3] & (slot == 4'd10);
  assign out_y_valid = busy & (corner != 4'd0) & (slot == 4'd1);
  assign out_w_ok    = w_ok;

endmodule
