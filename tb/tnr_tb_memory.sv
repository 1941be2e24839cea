// ----------------------------------------------------------------------
// tnr_tb_memory.sv: AXI4 memory holding the frame planes
// ----------------------------------------------------------------------

module tnr_tb_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,

  // read channels
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  // write channels
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  import tnr_tb_pkg::*;

  // ====================================================================
  // Planes
  // ====================================================================

  localparam int LUMA_SAMPLES   = 256 * 128;
  localparam int CHROMA_SAMPLES = 256 * 64;
  localparam logic [15:0] UNWRITTEN = 16'hdead;

  localparam int REF_LUMA   = 0;
  localparam int REF_CHROMA = 1;
  localparam int CUR_LUMA   = 2;
  localparam int CUR_CHROMA = 3;
  localparam int OUT_LUMA   = 4;
  localparam int OUT_CHROMA = 5;

  // Each master keeps at most this many bursts outstanding, and the memory
  // takes more reads so that the bound is the design's.
  localparam int OUTSTANDING_LIMIT = 32;

  logic [15:0] ref_luma   [LUMA_SAMPLES];
  logic [15:0] ref_chroma [CHROMA_SAMPLES];
  logic [15:0] cur_luma   [LUMA_SAMPLES];
  logic [15:0] cur_chroma [CHROMA_SAMPLES];
  logic [15:0] out_luma   [LUMA_SAMPLES];
  logic [15:0] out_chroma [CHROMA_SAMPLES];

  int          width = 0;
  int          height = 0;
  int          stride = 0;
  logic [31:0] base [6];

  // ====================================================================
  // Settings
  // ====================================================================

  int unsigned latency        = 150;
  int unsigned latency_spread = 0;
  int unsigned capacity       = 2 * OUTSTANDING_LIMIT;
  int unsigned rgap_pct       = 0;
  int unsigned stall_pct      = 0;
  int unsigned w_hold_pct     = 0;
  int unsigned w_hold_max     = 0;
  int unsigned bdelay_max     = 0;
  bit          noise          = 1'b0;
  bit          hold_w         = 1'b0;
  int          aw_hold_count  = -1;
  bit          expect_idle    = 1'b0;

  // Error responses, by R beat or B response number since clear_stats
  int          read_error_beat  [4] = '{-1, -1, -1, -1};
  logic [1:0]  read_error_code  [4] = '{2'b10, 2'b10, 2'b10, 2'b10};
  int          write_error_burst[4] = '{-1, -1, -1, -1};
  logic [1:0]  write_error_code [4] = '{2'b10, 2'b10, 2'b10, 2'b10};

  // ====================================================================
  // Statistics
  // ====================================================================

  int     ar_count = 0;
  int     r_count = 0;
  int     aw_count = 0;
  int     w_count = 0;
  int     b_count = 0;
  longint first_ar_cycle = -1;
  longint first_w_cycle = -1;
  longint last_w_cycle = -1;
  int     peak_outstanding = 0;

  // ====================================================================
  // Queues
  // ====================================================================

  typedef struct packed {
    logic [31:0] address;
    logic [7:0]  length;
    longint      due;
  } burst_t;

  typedef struct packed {
    logic [127:0] data;
    logic         last;
  } beat_t;

  typedef struct packed {
    logic [1:0] code;
    longint     due;
  } response_t;

  burst_t    read_queue[$];
  burst_t    write_queue[$];
  beat_t     beat_queue[$];
  response_t response_queue[$];
  int        read_beat = 0;
  int        write_beat = 0;
  int        w_hold_left = 0;
  int        writes_open = 0;
  beat_t     beat;
  burst_t    burst;
  bit        final_beat;

  initial begin
    arready = 1'b0;
    rdata   = '0;
    rresp   = 2'b00;
    rlast   = 1'b0;
    rvalid  = 1'b0;
    awready = 1'b0;
    wready  = 1'b0;
    bresp   = 2'b00;
    bvalid  = 1'b0;
    for (int plane = 0; plane < 6; plane++) begin
      base[plane] = '0;
    end
  end

  // ====================================================================
  // Case loading
  // ====================================================================

  function automatic bit load_plane(string file, int plane, int samples);
    if (plane == REF_LUMA || plane == CUR_LUMA) begin
      for (int i = 0; i < LUMA_SAMPLES; i++) begin
        if (plane == REF_LUMA) ref_luma[i] = UNWRITTEN;
        else cur_luma[i] = UNWRITTEN;
      end
      if (plane == REF_LUMA) $readmemh(file, ref_luma, 0, samples - 1);
      else $readmemh(file, cur_luma, 0, samples - 1);
      return (plane == REF_LUMA ? ref_luma[samples - 1] : cur_luma[samples - 1]) !== UNWRITTEN;
    end
    for (int i = 0; i < CHROMA_SAMPLES; i++) begin
      if (plane == REF_CHROMA) ref_chroma[i] = UNWRITTEN;
      else cur_chroma[i] = UNWRITTEN;
    end
    if (plane == REF_CHROMA) $readmemh(file, ref_chroma, 0, samples - 1);
    else $readmemh(file, cur_chroma, 0, samples - 1);
    return (plane == REF_CHROMA ? ref_chroma[samples - 1] : cur_chroma[samples - 1]) !== UNWRITTEN;
  endfunction

  // Words 0 to 8 of case.hex give the geometry.
  task automatic load(string folder, logic [31:0] words [32]);
    width  = int'(words[0]);
    height = int'(words[1]);
    stride = int'(words[2]);
    for (int plane = 0; plane < 6; plane++) begin
      base[plane] = words[3 + plane];
    end
    for (int i = 0; i < LUMA_SAMPLES; i++) begin
      out_luma[i] = UNWRITTEN;
    end
    for (int i = 0; i < CHROMA_SAMPLES; i++) begin
      out_chroma[i] = UNWRITTEN;
    end
    if (width * height == 0) begin
      return;
    end
    if (!load_plane({folder, "/ref_luma.hex"}, REF_LUMA, width * height)) begin
      fail({folder, "/ref_luma.hex is missing or short"});
    end
    if (!load_plane({folder, "/ref_chroma.hex"}, REF_CHROMA, width * height / 2)) begin
      fail({folder, "/ref_chroma.hex is missing or short"});
    end
    if (!load_plane({folder, "/cur_luma.hex"}, CUR_LUMA, width * height)) begin
      fail({folder, "/cur_luma.hex is missing or short"});
    end
    if (!load_plane({folder, "/cur_chroma.hex"}, CUR_CHROMA, width * height / 2)) begin
      fail({folder, "/cur_chroma.hex is missing or short"});
    end
  endtask

  task automatic clear_stats();
    ar_count         = 0;
    r_count          = 0;
    aw_count         = 0;
    w_count          = 0;
    b_count          = 0;
    first_ar_cycle   = -1;
    first_w_cycle    = -1;
    last_w_cycle     = -1;
    peak_outstanding = 0;
  endtask

  function automatic bit is_idle();
    return read_queue.size() == 0 && write_queue.size() == 0 && beat_queue.size() == 0
        && response_queue.size() == 0 && rvalid == 1'b0 && bvalid == 1'b0;
  endfunction

  function automatic bit write_pending();
    return write_queue.size() != 0;
  endfunction

  // ====================================================================
  // Address map
  // ====================================================================

  // Plane of a 16-byte beat at address, searched from first to last, and
  // the index of its first sample; -1 where the beat lies in no plane row.
  function automatic int locate(logic [31:0] address, int first, int last, output int index);
    index = 0;
    for (int plane = first; plane <= last; plane++) begin
      longint offset = longint'(address) - longint'(base[plane]);
      longint rows = (plane % 2 == 0) ? height : height / 2;
      if (offset >= 0 && stride > 0) begin
        longint row = offset / stride;
        longint column = offset % stride;
        if (row < rows && column + 16 <= 2 * width) begin
          index = int'(row * width + column / 2);
          return plane;
        end
      end
    end
    return -1;
  endfunction

  function automatic logic [15:0] sample(int plane, int index);
    case (plane)
      REF_LUMA:   return ref_luma[index];
      REF_CHROMA: return ref_chroma[index];
      CUR_LUMA:   return cur_luma[index];
      CUR_CHROMA: return cur_chroma[index];
      default:    return UNWRITTEN;
    endcase
  endfunction

  function automatic logic [127:0] read_data(logic [31:0] address);
    logic [127:0] data;
    int index;
    int plane = locate(address, REF_LUMA, CUR_CHROMA, index);
    for (int j = 0; j < 8; j++) begin
      logic [15:0] value = (plane < 0) ? UNWRITTEN : sample(plane, index + j);
      // Bits 15:10 of a container are not part of the sample.
      if (noise) value[15:10] = 6'($urandom);
      data[16 * j +: 16] = value;
    end
    return data;
  endfunction

  function automatic void write_data(logic [31:0] address, logic [127:0] data);
    int index;
    int plane = locate(address, OUT_LUMA, OUT_CHROMA, index);
    for (int j = 0; j < 8; j++) begin
      if (plane == OUT_LUMA) out_luma[index + j] = data[16 * j +: 16];
      if (plane == OUT_CHROMA) out_chroma[index + j] = data[16 * j +: 16];
    end
  endfunction

  // ====================================================================
  // Request checks
  // ====================================================================

  function automatic void check_read_request(logic [31:0] address, logic [7:0] length);
    int index;
    if (address[3:0] != 4'h0) begin
      fail($sformatf("AR address %h is not 16-byte aligned", address));
    end
    if (length > 8'd7) begin
      fail($sformatf("AR at %h has ARLEN %0d, above 7", address, length));
    end
    if (int'(address[11:0]) + 16 * (int'(length) + 1) > 4096) begin
      fail($sformatf("AR at %h with ARLEN %0d crosses a 4 KB boundary", address, length));
    end
    for (int beat = 0; beat <= int'(length); beat++) begin
      if (locate(address + 32'(16 * beat), REF_LUMA, CUR_CHROMA, index) < 0) begin
        fail($sformatf("AR at %h with ARLEN %0d reads %h, outside the reference and current planes",
                       address, length, address + 32'(16 * beat)));
        break;
      end
    end
  endfunction

  function automatic void check_write_request(logic [31:0] address, logic [7:0] length);
    int index;
    if (address[5:0] != 6'h00) begin
      fail($sformatf("AW address %h is not 64-byte aligned", address));
    end
    if (length != 8'd3) begin
      fail($sformatf("AW at %h has AWLEN %0d, not 3", address, length));
    end
    if (int'(address[11:0]) + 16 * (int'(length) + 1) > 4096) begin
      fail($sformatf("AW at %h with AWLEN %0d crosses a 4 KB boundary", address, length));
    end
    for (int beat = 0; beat <= int'(length); beat++) begin
      if (locate(address + 32'(16 * beat), OUT_LUMA, OUT_CHROMA, index) < 0) begin
        fail($sformatf("AW at %h with AWLEN %0d writes %h, outside the output planes",
                       address, length, address + 32'(16 * beat)));
        break;
      end
    end
  endfunction

  function automatic bit chance(int unsigned pct);
    return pct != 0 && $urandom_range(99) < pct;
  endfunction

  function automatic logic [1:0] read_code(int beat);
    for (int i = 0; i < 4; i++) begin
      if (read_error_beat[i] == beat) return read_error_code[i];
    end
    return 2'b00;
  endfunction

  function automatic logic [1:0] write_code(int burst);
    for (int i = 0; i < 4; i++) begin
      if (write_error_burst[i] == burst) return write_error_code[i];
    end
    return 2'b00;
  endfunction

  // ====================================================================
  // Read channels
  // ====================================================================

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      read_queue.delete();
      read_beat = 0;
      arready <= 1'b0;
      rvalid  <= 1'b0;
      rlast   <= 1'b0;
    end else begin
      if (expect_idle && arvalid === 1'b1) begin
        fail($sformatf("AR at %h requested while no frame runs", araddr));
      end

      // address
      if (arvalid === 1'b1 && arready) begin
        check_read_request(araddr, arlen);
        read_queue.push_back('{address: araddr, length: arlen,
                               due: cycle + longint'(latency) - 1
                                    + longint'($urandom_range(latency_spread))});
        ar_count++;
      end
      if (arvalid === 1'b1 && first_ar_cycle < 0) begin
        first_ar_cycle = cycle;
      end
      arready <= read_queue.size() < capacity && !chance(stall_pct);

      // data
      if (rvalid && rready === 1'b1) begin
        r_count++;
        if (read_beat == int'(read_queue[0].length)) begin
          void'(read_queue.pop_front());
          read_beat = 0;
        end else begin
          read_beat++;
        end
      end
      if (!rvalid || rready === 1'b1) begin
        if (read_queue.size() != 0 && read_queue[0].due <= cycle && !chance(rgap_pct)) begin
          rvalid <= 1'b1;
          rdata  <= read_data(read_queue[0].address + 32'(16 * read_beat));
          rlast  <= read_beat == int'(read_queue[0].length);
          rresp  <= read_code(r_count);
        end else begin
          rvalid <= 1'b0;
          rdata  <= {4{$urandom}};
          rlast  <= 1'b0;
        end
      end

      // outstanding bursts, from AR taken to last R beat taken
      if (read_queue.size() > OUTSTANDING_LIMIT) begin
        fail($sformatf("%0d read bursts outstanding, above %0d", read_queue.size(), OUTSTANDING_LIMIT));
      end
      if (read_queue.size() > peak_outstanding) begin
        peak_outstanding = read_queue.size();
      end
    end
  end

  // ====================================================================
  // Write channels
  // ====================================================================

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      write_queue.delete();
      beat_queue.delete();
      response_queue.delete();
      write_beat  = 0;
      w_hold_left = 0;
      writes_open = 0;
      awready <= 1'b0;
      wready  <= 1'b0;
      bvalid  <= 1'b0;
    end else begin
      if (expect_idle && awvalid === 1'b1) begin
        fail($sformatf("AW at %h requested while no frame runs", awaddr));
      end
      if (expect_idle && wvalid === 1'b1) begin
        fail("W beat sent while no frame runs");
      end

      // address and data
      if (awvalid === 1'b1 && awready) begin
        check_write_request(awaddr, awlen);
        write_queue.push_back('{address: awaddr, length: awlen, due: 0});
        aw_count++;
        writes_open++;
      end
      if (wvalid === 1'b1 && wready) begin
        beat_queue.push_back('{data: wdata, last: wlast});
        if (first_w_cycle < 0) first_w_cycle = cycle;
        last_w_cycle = cycle;
        w_count++;
      end

      // W held off in stretches of up to w_hold_max cycles
      if (w_hold_left > 0) begin
        w_hold_left--;
      end else if (chance(w_hold_pct)) begin
        w_hold_left = $urandom_range(w_hold_max, 1);
      end
      // AW held off once aw_hold_count addresses have been taken
      awready <= aw_count != aw_hold_count && !chance(stall_pct);
      wready  <= !hold_w && w_hold_left == 0 && !chance(stall_pct);

      // W beats to their bursts
      while (write_queue.size() != 0 && beat_queue.size() != 0) begin
        beat       = beat_queue.pop_front();
        burst      = write_queue[0];
        final_beat = write_beat == int'(burst.length);
        write_data(burst.address + 32'(16 * write_beat), beat.data);
        if (beat.last !== final_beat) begin
          fail($sformatf("W beat %0d of the burst at %h has WLAST %b, AWLEN is %0d",
                         write_beat, burst.address, beat.last, burst.length));
        end
        if (final_beat) begin
          void'(write_queue.pop_front());
          write_beat = 0;
          response_queue.push_back('{code: 2'b00,
                                     due: cycle + longint'($urandom_range(bdelay_max))});
        end else begin
          write_beat++;
        end
      end

      // response
      if (bvalid && bready === 1'b1) begin
        b_count++;
        writes_open--;
      end
      if (!bvalid || bready === 1'b1) begin
        if (response_queue.size() != 0 && response_queue[0].due <= cycle) begin
          void'(response_queue.pop_front());
          bvalid <= 1'b1;
          bresp  <= write_code(b_count);
        end else begin
          bvalid <= 1'b0;
        end
      end

      // write bursts from AW taken to B taken
      if (writes_open > OUTSTANDING_LIMIT) begin
        fail($sformatf("%0d write bursts await their response, above %0d", writes_open, OUTSTANDING_LIMIT));
      end
    end
  end

endmodule
