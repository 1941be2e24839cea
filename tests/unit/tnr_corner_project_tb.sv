// ----------------------------------------------------------------------
// tnr_corner_project_tb.sv: corner projection against reference vectors
// ----------------------------------------------------------------------

module tnr_corner_project_tb;

  localparam int CASE_WORDS = 34;

  logic               clk = 1'b0;
  logic               reset_n = 1'b0;
  logic               start = 1'b0;
  logic [6:0]         tile_tx = '0;
  logic [7:0]         tile_ty = '0;
  logic [7:0][31:0]   words = '0;
  logic               out_x_valid;
  logic               out_y_valid;
  logic               out_w_ok;
  logic signed [27:0] out_position;

  always #1 clk = ~clk;

  tnr_corner_project dut (
    .clk          (clk),
    .reset_n      (reset_n),
    .start        (start),
    .tile_tx      (tile_tx),
    .tile_ty      (tile_ty),
    .words        (words),
    .out_x_valid  (out_x_valid),
    .out_y_valid  (out_y_valid),
    .out_w_ok     (out_w_ok),
    .out_position (out_position)
  );

  logic [31:0] vectors [0:65535];
  int          base = 1;
  int          x_count = 0;
  int          y_count = 0;
  int          errors = 0;
  int          checked = 0;
  logic [27:0] x_seen;

  function automatic int field(int corner, int index);
    return int'(vectors[base + 10 + 3 * corner + index]);
  endfunction

  // results of the case in flight, in corner order, xq before yq
  always @(posedge clk) begin
    if (out_x_valid) begin
      x_seen <= out_position;
      x_count <= x_count + 1;
    end
    if (out_y_valid) begin
      if (out_w_ok != field(y_count, 0)[0]) begin
        errors++;
        $error("case at %0d corner %0d: w_ok %0d, expected %0d", base, y_count, out_w_ok, field(y_count, 0));
      end else if (out_w_ok && (x_seen != 28'(field(y_count, 1)) || out_position != 28'(field(y_count, 2)))) begin
        errors++;
        $error("case at %0d corner %0d: %h %h, expected %h %h", base, y_count, x_seen, out_position,
               28'(field(y_count, 1)), 28'(field(y_count, 2)));
      end
      checked++;
      y_count <= y_count + 1;
    end
  end

  // The sequence drives on the falling edge, because under Verilator a
  // write made after a rising edge in an initial block races the flops.
  initial begin
    string path;
    int    cases;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/axi/corners.hex";
    end
    $readmemh(path, vectors);
    cases = int'(vectors[0]);
    repeat (3) @(negedge clk);
    reset_n <= 1'b1;
    @(negedge clk);

    for (int c = 0; c < cases; c++) begin
      for (int k = 0; k < 8; k++) begin
        words[k] = vectors[base + k];
      end
      tile_tx = 7'(vectors[base + 8]);
      tile_ty = 8'(vectors[base + 9]);
      x_count = 0;
      y_count = 0;
      start <= 1'b1;
      @(negedge clk);
      start <= 1'b0;
      while (y_count < 8) begin
        @(negedge clk);
      end
      if (x_count != 8) begin
        errors++;
        $error("case at %0d: %0d xq results for 8 corners", base, x_count);
      end
      base += CASE_WORDS;
    end

    $display("tnr_corner_project_tb: %0d corners checked", checked);
    if (errors == 0 && checked == 8 * cases) begin
      $display("tnr_corner_project_tb: PASS");
    end else begin
      $display("tnr_corner_project_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
