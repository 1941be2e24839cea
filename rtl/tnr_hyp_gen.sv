// ----------------------------------------------------------------------
// tnr_hyp_gen.sv: LFSR draw, collinearity test and homography solve
// ----------------------------------------------------------------------

module tnr_hyp_gen (
  input  logic              clk,
  input  logic              rst_n_port,
  input  logic              rst_n_core,
  input  logic              scan_en,

  // fit parameters from tnr_ctrl; the seed is never 0
  input  logic              fit_start,
  input  logic [9:0]        fit_pairs,
  input  logic [9:0]        fit_hypotheses,
  input  logic [31:0]       fit_seed,
  input  logic [15:0]       fit_collinear_min,

  // pair reads from tnr_corr_store
  output logic              draw_read,
  output logic [8:0]        draw_index,
  input  logic              draw_grant,
  input  logic [63:0]       draw_pair,

  // hypothesis buffer to tnr_scorer
  output logic              hypothesis_valid,
  output logic [7:0][29:0]  hypothesis_words,
  input  logic              hypothesis_take,
  output logic              solve_done,
  output logic [10:0]       solved_count,
  output logic [11:0]       draw_count
);

  // ------------------------------------------------------------------
  // Operation format
  // ------------------------------------------------------------------

  // Operand A is a difference of x coordinates, the LFSR index value or a
  // register. Operand B is a coordinate difference, N, the reciprocal R
  // or a register. B is at most 18 bits wide, so a product with a wide B
  // is issued twice, low half first, and the high half counts 2^17 times.
  localparam logic [1:0] A_COORDINATE = 2'd0;
  localparam logic [1:0] A_LFSR       = 2'd1;
  localparam logic [1:0] A_REGISTER   = 2'd2;

  localparam logic [1:0] B_COORDINATE = 2'd0;
  localparam logic [1:0] B_PAIRS      = 2'd1;
  localparam logic [1:0] B_RECIPROCAL = 2'd2;
  localparam logic [1:0] B_REGISTER   = 2'd3;

  // Coordinate codes of the current point set: x0..x3, y0..y3, 0, and
  // the 2^12 that scales the bottom row of S
  localparam logic [3:0] X0    = 4'd0;
  localparam logic [3:0] X1    = 4'd1;
  localparam logic [3:0] X3    = 4'd3;
  localparam logic [3:0] Y0    = 4'd4;
  localparam logic [3:0] Y1    = 4'd5;
  localparam logic [3:0] Y2    = 4'd6;
  localparam logic [3:0] Y3    = 4'd7;
  localparam logic [3:0] ZERO  = 4'd8;
  localparam logic [3:0] SCALE = 4'd9;

  // What the last product of an accumulation does
  localparam logic [2:0] MODE_NONE    = 3'd0;
  localparam logic [2:0] MODE_INDEX   = 3'd1;
  localparam logic [2:0] MODE_AREA    = 3'd2;
  localparam logic [2:0] MODE_MEASURE = 3'd3;
  localparam logic [2:0] MODE_WRITE   = 3'd4;
  localparam logic [2:0] MODE_H8      = 3'd5;
  localparam logic [2:0] MODE_SIGN    = 3'd6;
  localparam logic [2:0] MODE_WORD    = 3'd7;

  // Register file of 29 words: pairs 0..7 (pair k in 2k and 2k + 1), D, G
  // and Hn of the current set 8..10, source matrix 11..19, destination
  // matrix 20..28. The adjugate takes 0..8 once the points and D are
  // dead, and h takes the source matrix once the adjugate is formed.
  localparam int         WORDS  = 29;
  localparam logic [4:0] CROSS  = 5'd8;
  localparam logic [4:0] SOURCE = 5'd11;
  localparam logic [4:0] TARGET = 5'd20;

  typedef struct packed {
    logic       issue;
    logic [1:0] a_source;
    logic [1:0] a_plus;
    logic [1:0] a_minus;
    logic [4:0] a_register;
    logic [1:0] b_source;
    logic [3:0] b_plus;
    logic [3:0] b_minus;
    logic [4:0] b_register;
    logic       high;
    logic       negate;
    logic       by_sign;
    logic       first;
    logic       last;
    logic [2:0] mode;
    logic       clear;
    logic [4:0] target;
  } operation_t;

  // Operation fields that travel with the product: those of the
  // accumulation, and those of the result stage
  typedef struct packed {
    logic       high;
    logic       negate;
    logic       by_sign;
    logic       first;
  } sum_tag_t;

  typedef struct packed {
    logic       last;
    logic [2:0] mode;
    logic       clear;
    logic [4:0] target;
  } result_tag_t;

  // ------------------------------------------------------------------
  // Operation tables
  // ------------------------------------------------------------------

  // (xb - xa) * (yc - ya), or its negation as the second product
  function automatic operation_t coordinate_product(input logic [1:0] a_plus,
                                                    input logic [1:0] a_minus,
                                                    input logic [3:0] b_plus,
                                                    input logic [3:0] b_minus,
                                                    input logic       second);
    operation_t operation;
    operation          = '0;
    operation.issue    = 1'b1;
    operation.a_source = A_COORDINATE;
    operation.a_plus   = a_plus;
    operation.a_minus  = a_minus;
    operation.b_source = B_COORDINATE;
    operation.b_plus   = b_plus;
    operation.b_minus  = b_minus;
    operation.negate   = second;
    operation.first    = !second;
    operation.last     = second;
    return operation;
  endfunction

  // Doubled areas of the triangles 012, 013, 023 and 123
  function automatic operation_t area_operation(input logic [2:0] step);
    operation_t operation;
    case (step)
      3'd0:    operation = coordinate_product(2'd1, 2'd0, Y2, Y0, 1'b0);
      3'd1:    operation = coordinate_product(2'd2, 2'd0, Y1, Y0, 1'b1);
      3'd2:    operation = coordinate_product(2'd1, 2'd0, Y3, Y0, 1'b0);
      3'd3:    operation = coordinate_product(2'd3, 2'd0, Y1, Y0, 1'b1);
      3'd4:    operation = coordinate_product(2'd2, 2'd0, Y3, Y0, 1'b0);
      3'd5:    operation = coordinate_product(2'd3, 2'd0, Y2, Y0, 1'b1);
      3'd6:    operation = coordinate_product(2'd2, 2'd1, Y3, Y1, 1'b0);
      default: operation = coordinate_product(2'd3, 2'd1, Y2, Y1, 1'b1);
    endcase
    operation.mode = operation.last ? MODE_AREA : MODE_NONE;
    return operation;
  endfunction

  // den, gn and hn as cross products of point differences, equal to the
  // square-to-quad forms dx1*dy2 - dx2*dy1, dx3*dy2 - dx2*dy3 and
  // dx1*dy3 - dx3*dy1 but with every factor a plain difference
  function automatic operation_t cross_operation(input logic [5:0] step,
                                                 input logic       write);
    operation_t operation;
    case (step[2:0])
      3'd0:    operation = coordinate_product(2'd1, 2'd2, Y3, Y2, 1'b0);
      3'd1:    operation = coordinate_product(2'd3, 2'd2, Y1, Y2, 1'b1);
      3'd2:    operation = coordinate_product(2'd0, 2'd1, Y3, Y2, 1'b0);
      3'd3:    operation = coordinate_product(2'd3, 2'd2, Y0, Y1, 1'b1);
      3'd4:    operation = coordinate_product(2'd1, 2'd2, Y0, Y3, 1'b0);
      default: operation = coordinate_product(2'd0, 2'd3, Y1, Y2, 1'b1);
    endcase
    operation.mode   = !operation.last ? MODE_NONE : write ? MODE_WRITE : MODE_MEASURE;
    operation.clear  = (step == 6'd1);
    operation.target = CROSS + 5'(step[2:1]);
    return operation;
  endfunction

  // Square-to-quad matrix S of the set from D, G and Hn, with the bottom
  // row G, Hn, D times 2^12
  function automatic operation_t quad_operation(input logic [5:0] step,
                                                input logic       set,
                                                input logic       write);
    operation_t operation;
    logic [4:0] d;
    logic [4:0] g;
    logic [4:0] h;
    logic [3:0] entry;
    d         = CROSS;
    g         = CROSS + 5'd1;
    h         = CROSS + 5'd2;
    operation = '0;
    case (step[3:0])
      4'd0:    begin operation.b_plus = X1;    operation.b_minus = X0;   operation.a_register = d; entry = 4'd0; end
      4'd1:    begin operation.b_plus = X1;    operation.b_minus = ZERO; operation.a_register = g; entry = 4'd0; end
      4'd2:    begin operation.b_plus = X3;    operation.b_minus = X0;   operation.a_register = d; entry = 4'd1; end
      4'd3:    begin operation.b_plus = X3;    operation.b_minus = ZERO; operation.a_register = h; entry = 4'd1; end
      4'd4:    begin operation.b_plus = X0;    operation.b_minus = ZERO; operation.a_register = d; entry = 4'd2; end
      4'd5:    begin operation.b_plus = Y1;    operation.b_minus = Y0;   operation.a_register = d; entry = 4'd3; end
      4'd6:    begin operation.b_plus = Y1;    operation.b_minus = ZERO; operation.a_register = g; entry = 4'd3; end
      4'd7:    begin operation.b_plus = Y3;    operation.b_minus = Y0;   operation.a_register = d; entry = 4'd4; end
      4'd8:    begin operation.b_plus = Y3;    operation.b_minus = ZERO; operation.a_register = h; entry = 4'd4; end
      4'd9:    begin operation.b_plus = Y0;    operation.b_minus = ZERO; operation.a_register = d; entry = 4'd5; end
      4'd10:   begin operation.b_plus = SCALE; operation.b_minus = ZERO; operation.a_register = g; entry = 4'd6; end
      4'd11:   begin operation.b_plus = SCALE; operation.b_minus = ZERO; operation.a_register = h; entry = 4'd7; end
      default: begin operation.b_plus = SCALE; operation.b_minus = ZERO; operation.a_register = d; entry = 4'd8; end
    endcase
    operation.issue    = 1'b1;
    operation.a_source = A_REGISTER;
    operation.b_source = B_COORDINATE;
    operation.first    = (step != 6'd1) & (step != 6'd3) & (step != 6'd6) & (step != 6'd8);
    operation.last     = (step != 6'd0) & (step != 6'd2) & (step != 6'd5) & (step != 6'd7);
    operation.mode     = !operation.last ? MODE_NONE : write ? MODE_WRITE : MODE_MEASURE;
    operation.clear    = (step == 6'd1);
    operation.target   = (set ? TARGET : SOURCE) + 5'(entry);
    return operation;
  endfunction

  // Adjugate of the source matrix, column 2 first so that M22 can follow
  // early. Every first factor is in rows 0 and 1 and every second in
  // rows 1 and 2.
  function automatic operation_t adjugate_operation(input logic [5:0] step,
                                                    input logic       write);
    operation_t operation;
    logic [3:0] left;
    logic [3:0] right;
    logic [3:0] entry;
    case (step[5:1])
      5'd0:    begin left = 4'd1; right = 4'd5; entry = 4'd2; end
      5'd1:    begin left = 4'd2; right = 4'd4; entry = 4'd2; end
      5'd2:    begin left = 4'd2; right = 4'd3; entry = 4'd5; end
      5'd3:    begin left = 4'd0; right = 4'd5; entry = 4'd5; end
      5'd4:    begin left = 4'd0; right = 4'd4; entry = 4'd8; end
      5'd5:    begin left = 4'd1; right = 4'd3; entry = 4'd8; end
      5'd6:    begin left = 4'd4; right = 4'd8; entry = 4'd0; end
      5'd7:    begin left = 4'd5; right = 4'd7; entry = 4'd0; end
      5'd8:    begin left = 4'd2; right = 4'd7; entry = 4'd1; end
      5'd9:    begin left = 4'd1; right = 4'd8; entry = 4'd1; end
      5'd10:   begin left = 4'd5; right = 4'd6; entry = 4'd3; end
      5'd11:   begin left = 4'd3; right = 4'd8; entry = 4'd3; end
      5'd12:   begin left = 4'd0; right = 4'd8; entry = 4'd4; end
      5'd13:   begin left = 4'd2; right = 4'd6; entry = 4'd4; end
      5'd14:   begin left = 4'd3; right = 4'd7; entry = 4'd6; end
      5'd15:   begin left = 4'd4; right = 4'd6; entry = 4'd6; end
      5'd16:   begin left = 4'd1; right = 4'd6; entry = 4'd7; end
      default: begin left = 4'd0; right = 4'd7; entry = 4'd7; end
    endcase
    operation            = '0;
    operation.issue      = 1'b1;
    operation.a_source   = A_REGISTER;
    operation.a_register = SOURCE + 5'(left);
    operation.b_source   = B_REGISTER;
    operation.b_register = SOURCE + 5'(right);
    operation.high       = step[0];
    operation.negate     = step[1];
    operation.first      = (step[1:0] == 2'd0);
    operation.last       = (step[1:0] == 2'd3);
    operation.mode       = !operation.last ? MODE_NONE : write ? MODE_WRITE : MODE_MEASURE;
    operation.clear      = (step == 6'd3);
    operation.target     = 5'(entry);
    return operation;
  endfunction

  // M = Sd * adj(Ss), entry 22 first so that its sign and h8 come early
  function automatic operation_t product_operation(input logic [5:0] step,
                                                   input logic [2:0] mode);
    operation_t operation;
    logic [3:0] row;
    logic [3:0] column;
    logic [3:0] term;
    logic [3:0] entry;
    entry = 4'(int'(step[5:1]) / 3);
    term  = 4'(int'(step[5:1]) % 3);
    case (entry)
      4'd0:    begin row = 4'd2; column = 4'd2; end
      4'd1:    begin row = 4'd0; column = 4'd0; end
      4'd2:    begin row = 4'd0; column = 4'd1; end
      4'd3:    begin row = 4'd0; column = 4'd2; end
      4'd4:    begin row = 4'd1; column = 4'd0; end
      4'd5:    begin row = 4'd1; column = 4'd1; end
      4'd6:    begin row = 4'd1; column = 4'd2; end
      4'd7:    begin row = 4'd2; column = 4'd0; end
      default: begin row = 4'd2; column = 4'd1; end
    endcase
    operation            = '0;
    operation.issue      = 1'b1;
    operation.a_source   = A_REGISTER;
    operation.a_register = TARGET + 5'(row * 4'd3 + term);
    operation.b_source   = B_REGISTER;
    operation.b_register = 5'(term * 4'd3 + column);
    operation.high       = step[0];
    operation.by_sign    = (mode != MODE_SIGN);
    operation.first      = (term == 4'd0) & !step[0];
    operation.last       = (term == 4'd2) & step[0];
    operation.mode       = !operation.last ? MODE_NONE
                         : (mode == MODE_WRITE && entry == 4'd0) ? MODE_H8 : mode;
    operation.clear      = (step == 6'd5);
    operation.target     = SOURCE + 5'(row * 4'd3 + column);
    return operation;
  endfunction

  // ------------------------------------------------------------------
  // Reset and phase
  // ------------------------------------------------------------------

  logic reset_n;
  logic active;
  logic gated_clk;
  logic stopped;

  always_ff @(posedge clk) begin
    reset_n <= rst_n_core;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
    end else begin
      active <= fit_start | (active & !(stopped & !hypothesis_valid));
    end
  end

  tnr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | fit_start | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------

  // The source points run through the cross products and S first, then
  // the destination points, so both sets share D, G and Hn. The words
  // are checked before the buffer is awaited and written after, so a
  // solve that fails never waits for the scorer.
  typedef enum logic [4:0] {
    PHASE_IDLE,
    PHASE_DECIDE,
    PHASE_INDEX,
    PHASE_FETCH,
    PHASE_AREA,
    PHASE_CROSS_MEASURE,
    PHASE_CROSS_WRITE,
    PHASE_QUAD_MEASURE,
    PHASE_QUAD_WRITE,
    PHASE_ADJUGATE_MEASURE,
    PHASE_ADJUGATE_WRITE,
    PHASE_SIGN,
    PHASE_PRODUCT_MEASURE,
    PHASE_PRODUCT_WRITE,
    PHASE_WAIT,
    PHASE_CHECK,
    PHASE_WAIT_BUFFER,
    PHASE_WORDS,
    PHASE_FINISH,
    PHASE_STOP
  } phase_t;

  phase_t     phase;
  logic       set;
  logic [5:0] step;
  operation_t operation;
  logic [5:0] phase_steps;
  logic       hold;
  logic       pipeline_busy;
  logic       collinear;
  logic       solve_fail;
  logic       divide_ready;
  logic [8:0] pair_index [4];
  logic       draws_exhausted;
  logic       hypotheses_reached;

  always_comb begin
    operation = '0;
    case (phase)
      PHASE_INDEX: begin
        operation.issue    = 1'b1;
        operation.a_source = A_LFSR;
        operation.b_source = B_PAIRS;
        operation.first    = 1'b1;
        operation.last     = 1'b1;
        operation.mode     = MODE_INDEX;
        operation.target   = 5'(step);
      end
      PHASE_AREA:             operation = area_operation(step[2:0]);
      PHASE_CROSS_MEASURE:    operation = cross_operation(step, 1'b0);
      PHASE_CROSS_WRITE:      operation = cross_operation(step, 1'b1);
      PHASE_QUAD_MEASURE:     operation = quad_operation(step, set, 1'b0);
      PHASE_QUAD_WRITE:       operation = quad_operation(step, set, 1'b1);
      PHASE_ADJUGATE_MEASURE: operation = adjugate_operation(step, 1'b0);
      PHASE_ADJUGATE_WRITE:   operation = adjugate_operation(step, 1'b1);
      PHASE_SIGN: begin
        operation       = product_operation(step, MODE_SIGN);
        operation.issue = (step != 6'd6);
      end
      PHASE_PRODUCT_MEASURE:  operation = product_operation(step, MODE_MEASURE);
      PHASE_PRODUCT_WRITE:    operation = product_operation(step, MODE_WRITE);
      PHASE_CHECK, PHASE_WORDS: begin
        operation.issue      = 1'b1;
        operation.a_source   = A_REGISTER;
        operation.a_register = SOURCE + 5'(step[3:1]);
        operation.b_source   = B_RECIPROCAL;
        operation.high       = step[0];
        operation.first      = !step[0];
        operation.last       = step[0];
        operation.mode       = step[0] ? MODE_WORD : MODE_NONE;
        operation.clear      = (phase == PHASE_CHECK);
        operation.target     = 5'(step[3:1]);
      end
      default: operation = '0;
    endcase
  end

  // Last step of each phase. The sign phase ends on an idle step, because
  // the products after it are negated by the sign that it finds.
  always_comb begin
    case (phase)
      PHASE_INDEX, PHASE_FETCH:                     phase_steps = 6'd3;
      PHASE_AREA:                                   phase_steps = 6'd7;
      PHASE_CROSS_MEASURE, PHASE_CROSS_WRITE:       phase_steps = 6'd5;
      PHASE_QUAD_MEASURE, PHASE_QUAD_WRITE:         phase_steps = 6'd12;
      PHASE_ADJUGATE_MEASURE, PHASE_ADJUGATE_WRITE: phase_steps = 6'd35;
      PHASE_SIGN:                                   phase_steps = 6'd6;
      PHASE_PRODUCT_MEASURE, PHASE_PRODUCT_WRITE:   phase_steps = 6'd53;
      PHASE_CHECK, PHASE_WORDS:                     phase_steps = 6'd15;
      default:                                      phase_steps = 6'd0;
    endcase
  end

  assign draw_read  = (phase == PHASE_FETCH);
  assign draw_index = pair_index[step[1:0]];

  assign hypotheses_reached = (solved_count == {1'b0, fit_hypotheses});
  assign draws_exhausted    = (draw_count == {fit_hypotheses, 2'b00});

  always_comb begin
    case (phase)
      PHASE_FETCH:       hold = !draw_grant;
      PHASE_WAIT:        hold = !solve_fail & !divide_ready;
      PHASE_WAIT_BUFFER: hold = pipeline_busy | (!solve_fail & hypothesis_valid);
      PHASE_FINISH:      hold = pipeline_busy;
      default:           hold = 1'b0;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
      set   <= 1'b0;
      step  <= '0;
    end else if (fit_start) begin
      phase <= (fit_pairs < 10'd4) ? PHASE_STOP : PHASE_DECIDE;
      set   <= 1'b0;
      step  <= '0;
    end else if (!hold) begin
      if (step != phase_steps) begin
        step <= step + 6'd1;
      end else begin
        step <= '0;
        case (phase)
          PHASE_DECIDE:           phase <= (hypotheses_reached | draws_exhausted) ? PHASE_STOP : PHASE_INDEX;
          PHASE_INDEX:            phase <= PHASE_FETCH;
          PHASE_FETCH:            phase <= PHASE_AREA;
          PHASE_AREA: begin
            set <= !set;
            if (set) begin
              phase <= PHASE_CROSS_MEASURE;
            end
          end
          PHASE_CROSS_MEASURE:    phase <= (collinear && !set) ? PHASE_DECIDE : PHASE_CROSS_WRITE;
          PHASE_CROSS_WRITE:      phase <= PHASE_QUAD_MEASURE;
          PHASE_QUAD_MEASURE:     phase <= PHASE_QUAD_WRITE;
          PHASE_QUAD_WRITE: begin
            set   <= !set;
            phase <= set ? PHASE_ADJUGATE_MEASURE : PHASE_CROSS_MEASURE;
          end
          PHASE_ADJUGATE_MEASURE: phase <= PHASE_ADJUGATE_WRITE;
          PHASE_ADJUGATE_WRITE:   phase <= PHASE_SIGN;
          PHASE_SIGN:             phase <= PHASE_PRODUCT_MEASURE;
          PHASE_PRODUCT_MEASURE:  phase <= PHASE_PRODUCT_WRITE;
          PHASE_PRODUCT_WRITE:    phase <= PHASE_WAIT;
          PHASE_WAIT:             phase <= solve_fail ? PHASE_FINISH : PHASE_CHECK;
          PHASE_CHECK:            phase <= PHASE_WAIT_BUFFER;
          PHASE_WAIT_BUFFER:      phase <= solve_fail ? PHASE_FINISH : PHASE_WORDS;
          PHASE_WORDS:            phase <= PHASE_FINISH;
          PHASE_FINISH:           phase <= PHASE_DECIDE;
          default:                phase <= phase;
        endcase
      end
    end
  end

  assign stopped    = (phase == PHASE_STOP);
  assign solve_done = stopped;

  // ------------------------------------------------------------------
  // Counts and LFSR
  // ------------------------------------------------------------------

  logic [31:0] lfsr;
  logic [31:0] lfsr_next;
  logic        issue_now;
  logic        solve_ok;

  // 16 steps of s = (s >> 1) ^ (s[0] ? 0x80200003 : 0) make one index
  always_comb begin
    lfsr_next = lfsr;
    for (int i = 0; i < 16; i++) begin
      lfsr_next = (lfsr_next >> 1) ^ (lfsr_next[0] ? 32'h8020_0003 : 32'h0);
    end
  end

  assign issue_now = operation.issue & !hold;
  assign solve_ok  = (phase == PHASE_FINISH) & !hold & !solve_fail;

  always_ff @(posedge gated_clk) begin
    if (!reset_n || fit_start) begin
      solved_count     <= '0;
      draw_count       <= '0;
      hypothesis_valid <= 1'b0;
    end else begin
      if (phase == PHASE_DECIDE && !hypotheses_reached && !draws_exhausted) begin
        draw_count <= draw_count + 12'd1;
      end
      if (solve_ok) begin
        solved_count <= solved_count + 11'd1;
      end
      hypothesis_valid <= solve_ok | (hypothesis_valid & !hypothesis_take);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fit_start) begin
      lfsr <= fit_seed;
    end else if (phase == PHASE_INDEX) begin
      lfsr <= lfsr_next;
    end
  end

  // ------------------------------------------------------------------
  // Register file and operands
  // ------------------------------------------------------------------

  logic [31:0]        file [WORDS];
  logic [15:0]        coordinate [8];
  logic signed [16:0] x_plus;
  logic signed [16:0] x_minus;
  logic signed [17:0] b_plus;
  logic signed [17:0] b_minus;
  logic [31:0]        read_a;
  logic [31:0]        read_b;
  logic signed [33:0] wide_b;
  logic signed [31:0] operand_a;
  logic signed [17:0] operand_b;
  logic [32:0]        reciprocal;

  // x0..x3 then y0..y3 of the source (set 0) or destination (set 1) points
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      coordinate[k]     = file[2 * k + int'(set)][15:0];
      coordinate[k + 4] = file[2 * k + int'(set)][31:16];
    end
  end

  function automatic logic signed [17:0] pick(input logic [15:0] values [8],
                                              input logic [3:0]  code);
    case (code)
      ZERO:    return 18'sd0;
      SCALE:   return 18'sd4096;
      default: return $signed({2'b00, values[code[2:0]]});
    endcase
  endfunction

  assign x_plus  = $signed({1'b0, coordinate[{1'b0, operation.a_plus}]});
  assign x_minus = $signed({1'b0, coordinate[{1'b0, operation.a_minus}]});
  assign b_plus  = pick(coordinate, operation.b_plus);
  assign b_minus = pick(coordinate, operation.b_minus);

  // Port A reads D, G, Hn and both matrices, port B the adjugate and rows
  // 1 and 2 of the source matrix
  always_comb begin
    read_a = '0;
    read_b = '0;
    for (int r = 0; r < WORDS; r++) begin
      if (r >= int'(CROSS) && operation.a_register == 5'(r)) begin
        read_a = file[r];
      end
      if ((r <= int'(CROSS) || (r >= int'(SOURCE) + 3 && r < int'(TARGET)))
          && operation.b_register == 5'(r)) begin
        read_b = file[r];
      end
    end
  end

  always_comb begin
    case (operation.a_source)
      A_COORDINATE: operand_a = 32'(x_plus - x_minus);
      A_LFSR:       operand_a = $signed({16'd0, lfsr_next[31:16]});
      default:      operand_a = $signed(read_a);
    endcase
  end

  assign wide_b = (operation.b_source == B_RECIPROCAL) ? $signed({1'b0, reciprocal})
                                                       : 34'($signed(read_b));

  always_comb begin
    case (operation.b_source)
      B_COORDINATE: operand_b = b_plus - b_minus;
      B_PAIRS:      operand_b = $signed({8'd0, fit_pairs});
      default:      operand_b = operation.high ? 18'($signed(wide_b[33:17]))
                                               : $signed({1'b0, wide_b[16:0]});
    endcase
  end

  // ------------------------------------------------------------------
  // Multiplier and accumulator
  // ------------------------------------------------------------------

  // Operands registered, then the 32 x 18 product, then the accumulation,
  // then the result stage: four cycles from issue to write
  logic signed [31:0] stage1_a;
  logic signed [17:0] stage1_b;
  logic signed [49:0] product;
  logic signed [65:0] accumulator;
  logic [2:0]         stage_valid;
  sum_tag_t           sum_tag [2];
  result_tag_t        stage_tag [3];
  logic               sign_m22;
  logic               negate;
  logic signed [65:0] term;
  logic signed [65:0] base;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue_now};
    end
    sum_tag[0]   <= '{high:    operation.high,
                      negate:  operation.negate,
                      by_sign: operation.by_sign,
                      first:   operation.first};
    sum_tag[1]   <= sum_tag[0];
    stage_tag[0] <= '{last:   operation.last,
                      mode:   operation.mode,
                      clear:  operation.clear,
                      target: operation.target};
    stage_tag[1] <= stage_tag[0];
    stage_tag[2] <= stage_tag[1];
    stage1_a     <= operand_a;
    stage1_b     <= operand_b;
    product      <= stage1_a * stage1_b;
  end

  // A negated term is taken as its complement plus one
  assign negate = sum_tag[1].negate ^ (sum_tag[1].by_sign & sign_m22);
  assign term   = (sum_tag[1].high ? 66'(product) <<< 17 : 66'(product)) ^ {66{negate}};
  assign base   = sum_tag[1].first ? 66'sd0 : accumulator;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[1]) begin
      accumulator <= base + term + 66'(negate);
    end
  end

  assign pipeline_busy = (stage_valid != '0);

  // ------------------------------------------------------------------
  // Result stage
  // ------------------------------------------------------------------

  result_tag_t        result_tag;
  logic               result_valid;
  logic [6:0]         length;
  logic [64:0]        magnitude;
  logic [6:0]         maximum;
  logic [6:0]         shift;
  logic [31:0]        shifted;
  logic [96:0]        extended;
  logic [4:0]         exponent_n;
  logic [2:0]         word;
  logic [6:0]         word_limit;
  logic signed [24:0] area_limit;

  assign result_tag   = stage_tag[2];
  assign result_valid = stage_valid[2] & result_tag.last;
  assign word         = result_tag.target[2:0];

  // Signed length: bits of v for v >= 0 and of -v - 1 for v < 0
  assign magnitude = accumulator[64:0] ^ {65{accumulator[65]}};

  always_comb begin
    length = 7'd0;
    for (int i = 0; i < 65; i++) begin
      if (magnitude[i]) begin
        length = 7'(i + 1);
      end
    end
  end

  // The result is the accumulator shifted right by the amount, less 31,
  // so that a block normalization shifts by its largest length. A word
  // is P >> q with q = 62 - n - f.
  always_comb begin
    if (result_tag.mode == MODE_WORD) begin
      case (word)
        3'd2, 3'd5: shift = 7'd69 - 7'(exponent_n);
        3'd6, 3'd7: shift = 7'd67 - 7'(exponent_n);
        default:    shift = 7'd71 - 7'(exponent_n);
      endcase
    end else begin
      shift = maximum;
    end
  end

  assign extended = {accumulator, 31'd0};
  assign shifted  = 32'($signed(extended) >>> shift);

  // A word fits its width W when the product's length is at most W - 1 + q
  always_comb begin
    case (word)
      3'd2, 3'd5: word_limit = 7'd67 - 7'(exponent_n);
      3'd6, 3'd7: word_limit = 7'd61 - 7'(exponent_n);
      default:    word_limit = 7'd65 - 7'(exponent_n);
    endcase
  end

  assign area_limit = $signed({1'b0, fit_collinear_min, 8'd0});

  logic signed [25:0] word_short [6];
  logic signed [29:0] word_long [2];

  always_ff @(posedge gated_clk) begin
    if (!reset_n || phase == PHASE_DECIDE) begin
      collinear  <= 1'b0;
      solve_fail <= 1'b0;
    end else if (result_valid) begin
      case (result_tag.mode)
        MODE_AREA: begin
          if (accumulator < 66'(area_limit) && accumulator > -66'(area_limit)) begin
            collinear <= 1'b1;
          end
        end
        MODE_H8: begin
          if (shifted == '0) begin
            solve_fail <= 1'b1;
          end
        end
        MODE_WORD: begin
          if (length > word_limit) begin
            solve_fail <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (result_valid) begin
      case (result_tag.mode)
        MODE_INDEX: begin
          pair_index[result_tag.target[1:0]] <= accumulator[24:16];
        end
        MODE_MEASURE: begin
          if (result_tag.clear || length > maximum) begin
            maximum <= length;
          end
        end
        MODE_SIGN: begin
          sign_m22 <= accumulator[65];
        end
        MODE_WORD: begin
          if (!result_tag.clear) begin
            case (word)
              3'd2:    word_long[0] <= shifted[29:0];
              3'd5:    word_long[1] <= shifted[29:0];
              3'd6:    word_short[4] <= shifted[25:0];
              3'd7:    word_short[5] <= shifted[25:0];
              3'd0:    word_short[0] <= shifted[25:0];
              3'd1:    word_short[1] <= shifted[25:0];
              3'd3:    word_short[2] <= shifted[25:0];
              default: word_short[3] <= shifted[25:0];
            endcase
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign hypothesis_words[0] = 30'(word_short[0]);
  assign hypothesis_words[1] = 30'(word_short[1]);
  assign hypothesis_words[2] = word_long[0];
  assign hypothesis_words[3] = 30'(word_short[2]);
  assign hypothesis_words[4] = 30'(word_short[3]);
  assign hypothesis_words[5] = word_long[1];
  assign hypothesis_words[6] = 30'(word_short[4]);
  assign hypothesis_words[7] = 30'(word_short[5]);

  // Register file writes: pairs from the store, results from the stage
  logic       fetch_pending;
  logic [1:0] fetch_pair;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      fetch_pending <= 1'b0;
    end else begin
      fetch_pending <= draw_read & draw_grant;
    end
    fetch_pair <= step[1:0];
  end

  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < WORDS; r++) begin
      if (fetch_pending && r < 8 && r / 2 == int'(fetch_pair)) begin
        file[r] <= r[0] ? draw_pair[63:32] : draw_pair[31:0];
      end else if (result_valid && (result_tag.mode == MODE_WRITE || result_tag.mode == MODE_H8)
                   && int'(result_tag.target) == r) begin
        file[r] <= shifted;
      end
    end
  end

  // ------------------------------------------------------------------
  // Reciprocal
  // ------------------------------------------------------------------

  // R = floor(2^62 / (h8 << n)), two quotient bits a cycle. Starting from
  // 2^30 gives 34 bits of floor(2^63 / d), one more than R.
  typedef enum logic [1:0] {
    DIVIDE_IDLE,
    DIVIDE_NORMALIZE,
    DIVIDE_RUN
  } divide_t;

  divide_t     divide_state;
  logic [30:0] divisor;
  logic [31:0] remainder;
  logic [33:0] quotient;
  logic [4:0]  divide_count;
  logic [4:0]  leading;
  logic [31:0] remainder_one;
  logic [31:0] remainder_two;
  logic        bit_one;
  logic        bit_two;

  always_comb begin
    leading = 5'd0;
    for (int i = 0; i < 31; i++) begin
      if (divisor[i]) begin
        leading = 5'(30 - i);
      end
    end
  end

  assign bit_one       = (remainder >= {1'b0, divisor});
  assign remainder_one = (bit_one ? remainder - {1'b0, divisor} : remainder) << 1;
  assign bit_two       = (remainder_one >= {1'b0, divisor});
  assign remainder_two = (bit_two ? remainder_one - {1'b0, divisor} : remainder_one) << 1;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      divide_state <= DIVIDE_IDLE;
    end else if (result_valid && result_tag.mode == MODE_H8) begin
      divide_state <= DIVIDE_NORMALIZE;
    end else if (divide_state == DIVIDE_NORMALIZE) begin
      divide_state <= DIVIDE_RUN;
    end else if (divide_state == DIVIDE_RUN && divide_count == 5'd0) begin
      divide_state <= DIVIDE_IDLE;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (result_valid && result_tag.mode == MODE_H8) begin
      divisor <= shifted[30:0];
    end else if (divide_state == DIVIDE_NORMALIZE) begin
      divisor      <= divisor << leading;
      exponent_n   <= leading;
      remainder    <= 32'h4000_0000;
      divide_count <= 5'd16;
    end else if (divide_state == DIVIDE_RUN) begin
      remainder    <= remainder_two;
      quotient     <= {quotient[31:0], bit_one, bit_two};
      divide_count <= divide_count - 5'd1;
    end
  end

  assign divide_ready = (divide_state == DIVIDE_IDLE);
  assign reciprocal   = quotient[33:1];

endmodule
