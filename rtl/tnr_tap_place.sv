// ----------------------------------------------------------------------
// tnr_tap_place.sv: projected position to footprint taps
// ----------------------------------------------------------------------

module tnr_tap_place (
  input  logic               chroma,
  input  logic [2:0]         shift,
  input  logic signed [25:0] scaled_x,
  input  logic signed [25:0] scaled_y,
  input  logic [12:0]        bound_x0,
  input  logic [5:0]         bound_width,
  input  logic [12:0]        bound_y0,
  input  logic [4:0]         bound_height,

  output logic [3:0]         word_a,
  output logic [3:0]         word_b,
  output logic [2:0]         place_a,
  output logic [2:0]         place_b,
  output logic [4:0]         row_a,
  output logic [4:0]         row_b,
  output logic [4:0]         fx,
  output logic [4:0]         fy
);

  // ------------------------------------------------------------------
  // Final shift
  // ------------------------------------------------------------------

  logic signed [25:0] xq;
  logic signed [25:0] yq;
  logic signed [21:0] column;
  logic signed [21:0] row;

  assign xq     = scaled_x >>> shift;
  assign yq     = scaled_y >>> shift;
  assign column = 22'(xq >>> 5) - 22'($signed({1'b0, bound_x0}));
  assign row    = 22'(yq >>> 5) - 22'($signed({1'b0, bound_y0}));
  assign fx     = xq[4:0];
  assign fy     = yq[4:0];

  // ------------------------------------------------------------------
  // Tap clamp
  // ------------------------------------------------------------------

  // A luma word holds six samples and a chroma word three positions
  function automatic logic [6:0] word_place(logic is_chroma, logic [5:0] value);
    if (is_chroma) begin
      return {4'(value / 6'd3), 3'(value % 6'd3)};
    end
    return {4'(value / 6'd6), 3'(value % 6'd6)};
  endfunction

  function automatic logic [6:0] next_place(logic is_chroma, logic [6:0] current);
    if (current[2:0] == (is_chroma ? 3'd2 : 3'd5)) begin
      return {current[6:3] + 4'd1, 3'd0};
    end
    return {current[6:3], current[2:0] + 3'd1};
  endfunction

  logic [6:0] inside_a;
  logic [6:0] edge_a;

  assign inside_a = word_place(chroma, column[5:0]);
  assign edge_a   = word_place(chroma, bound_width);

  always_comb begin
    if (column < 0) begin
      {word_a, place_a} = 7'd0;
      {word_b, place_b} = 7'd0;
    end else if (column >= 22'($signed({1'b0, bound_width}))) begin
      {word_a, place_a} = edge_a;
      {word_b, place_b} = edge_a;
    end else begin
      {word_a, place_a} = inside_a;
      {word_b, place_b} = next_place(chroma, inside_a);
    end

    if (row < 0) begin
      row_a = 5'd0;
      row_b = 5'd0;
    end else if (row >= 22'($signed({1'b0, bound_height}))) begin
      row_a = bound_height;
      row_b = bound_height;
    end else begin
      row_a = row[4:0];
      row_b = row[4:0] + 5'd1;
    end
  end

endmodule
