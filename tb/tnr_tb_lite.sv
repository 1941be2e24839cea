// ----------------------------------------------------------------------
// tnr_tb_lite.sv: AXI4-Lite master tasks
// ----------------------------------------------------------------------

module tnr_tb_lite (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  longint      cycle,

  output logic [7:0]  s_axil_awaddr,
  output logic        s_axil_awvalid,
  input  logic        s_axil_awready,
  output logic [31:0] s_axil_wdata,
  output logic [3:0]  s_axil_wstrb,
  output logic        s_axil_wvalid,
  input  logic        s_axil_wready,
  input  logic [1:0]  s_axil_bresp,
  input  logic        s_axil_bvalid,
  output logic        s_axil_bready,
  output logic [7:0]  s_axil_araddr,
  output logic        s_axil_arvalid,
  input  logic        s_axil_arready,
  input  logic [31:0] s_axil_rdata,
  input  logic [1:0]  s_axil_rresp,
  input  logic        s_axil_rvalid,
  output logic        s_axil_rready
);

  import tnr_tb_pkg::*;

  localparam int TIMEOUT = 4000;

  localparam int TOGETHER = 0;
  localparam int AW_FIRST = 1;
  localparam int W_FIRST  = 2;

  // Settings
  int unsigned delay_max = 0;

  // Edges of the last transfers, in clk cycles
  longint write_taken_cycle = -1;
  longint write_response_cycle = -1;
  longint read_taken_cycle = -1;
  longint read_response_cycle = -1;
  longint release_cycle = -1;

  initial begin
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
  end

  function automatic int unsigned delay();
    return delay_max == 0 ? 0 : $urandom_range(delay_max);
  endfunction

  // ====================================================================
  // Requests
  // ====================================================================

  // Each task hands its transfer to the process of its channels and waits
  // for it, so the transfer's code stands once in the bench. A write and a
  // read may run together, two writes or two reads may not.
  logic [7:0]  write_address = '0;
  logic [31:0] write_value = '0;
  logic [3:0]  write_strobe = '0;
  int          write_order = 0;
  logic [1:0]  write_response = '0;
  bit          write_busy = 1'b0;
  bit          write_aborted = 1'b0;

  logic [7:0]  read_address = '0;
  logic [31:0] read_value = '0;
  logic [1:0]  read_response = '0;
  bit          read_busy = 1'b0;
  bit          read_aborted = 1'b0;

  // order: TOGETHER, AW_FIRST or W_FIRST, or -1 for a random one
  task automatic write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response,
                       input logic [3:0] strobe = 4'hf, input int order = -1);
    if (write_busy) fail("AXI4-Lite write started while another runs");
    write_address = address;
    write_value   = data;
    write_strobe  = strobe;
    write_order   = order < 0 ? $urandom_range(2) : order;
    write_busy    = 1'b1;
    wait (!write_busy);
    response = write_response;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    if (read_busy) fail("AXI4-Lite read started while another runs");
    read_address = address;
    read_busy    = 1'b1;
    wait (!read_busy);
    data     = read_value;
    response = read_response;
  endtask

  // ====================================================================
  // Write channels
  // ====================================================================

  // A transfer starts at the next cfg_clk edge at which cfg_rst_n is high
  // and gives up at the first edge where it is low.
  int unsigned aw_wait;
  int unsigned w_wait;
  longint      aw_taken;
  longint      w_taken;
  int          write_count;
  int          data_count;

  initial forever begin
    wait (write_busy);
    aw_wait = delay();
    w_wait  = delay();
    if (write_order == TOGETHER) w_wait = aw_wait;
    if (write_order == AW_FIRST) w_wait = aw_wait + 1 + delay();
    if (write_order == W_FIRST) aw_wait = w_wait + 1 + delay();
    write_response = 2'bxx;
    write_aborted  = 1'b0;
    do begin
      @(posedge cfg_clk);
    end while (cfg_rst_n !== 1'b1);

    // address and data
    fork
      begin
        repeat (aw_wait) @(posedge cfg_clk);
        #(skew);
        s_axil_awaddr  = write_address;
        s_axil_awvalid = 1'b1;
        write_count = 0;
        do begin
          @(posedge cfg_clk);
          write_count++;
          if (cfg_rst_n !== 1'b1) write_aborted = 1'b1;
        end while (!write_aborted && s_axil_awready !== 1'b1 && write_count < TIMEOUT);
        if (write_count >= TIMEOUT) fail($sformatf("AXI4-Lite AW to %h was never taken", write_address));
        aw_taken = cycle;
        #(skew);
        s_axil_awvalid = 1'b0;
        s_axil_awaddr  = 8'($urandom);
      end
      begin
        repeat (w_wait) @(posedge cfg_clk);
        #(skew);
        s_axil_wdata  = write_value;
        s_axil_wstrb  = write_strobe;
        s_axil_wvalid = 1'b1;
        data_count = 0;
        do begin
          @(posedge cfg_clk);
          data_count++;
          if (cfg_rst_n !== 1'b1) write_aborted = 1'b1;
        end while (!write_aborted && s_axil_wready !== 1'b1 && data_count < TIMEOUT);
        if (data_count >= TIMEOUT) fail($sformatf("AXI4-Lite W of %h was never taken", write_value));
        w_taken = cycle;
        #(skew);
        s_axil_wvalid = 1'b0;
        s_axil_wdata  = $urandom;
        s_axil_wstrb  = 4'($urandom);
      end
    join
    write_taken_cycle = aw_taken > w_taken ? aw_taken : w_taken;

    // response
    if (!write_aborted) begin
      repeat (delay()) @(posedge cfg_clk);
      #(skew);
      s_axil_bready = 1'b1;
      write_count = 0;
      do begin
        @(posedge cfg_clk);
        write_count++;
        if (cfg_rst_n !== 1'b1) write_aborted = 1'b1;
      end while (!write_aborted && s_axil_bvalid !== 1'b1 && write_count < TIMEOUT);
      if (write_count >= TIMEOUT) fail($sformatf("AXI4-Lite write to %h got no response", write_address));
      write_response = write_aborted ? 2'bxx : s_axil_bresp;
      #(skew);
      s_axil_bready = 1'b0;
    end
    write_busy = 1'b0;
  end

  // ====================================================================
  // Read channels
  // ====================================================================

  int read_count;

  initial forever begin
    wait (read_busy);
    read_value    = 'x;
    read_response = 2'bxx;
    read_aborted  = 1'b0;
    do begin
      @(posedge cfg_clk);
    end while (cfg_rst_n !== 1'b1);

    // address
    repeat (delay()) @(posedge cfg_clk);
    #(skew);
    s_axil_araddr  = read_address;
    s_axil_arvalid = 1'b1;
    read_count = 0;
    do begin
      @(posedge cfg_clk);
      read_count++;
      if (cfg_rst_n !== 1'b1) read_aborted = 1'b1;
    end while (!read_aborted && s_axil_arready !== 1'b1 && read_count < TIMEOUT);
    if (read_count >= TIMEOUT) fail($sformatf("AXI4-Lite AR to %h was never taken", read_address));
    read_taken_cycle = cycle;
    #(skew);
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = 8'($urandom);

    // data
    if (!read_aborted) begin
      repeat (delay()) @(posedge cfg_clk);
      #(skew);
      s_axil_rready = 1'b1;
      read_count = 0;
      do begin
        @(posedge cfg_clk);
        read_count++;
        if (cfg_rst_n !== 1'b1) read_aborted = 1'b1;
      end while (!read_aborted && s_axil_rvalid !== 1'b1 && read_count < TIMEOUT);
      if (read_count >= TIMEOUT) fail($sformatf("AXI4-Lite read of %h got no response", read_address));
      read_value    = read_aborted ? 'x : s_axil_rdata;
      read_response = read_aborted ? 2'bxx : s_axil_rresp;
      #(skew);
      s_axil_rready = 1'b0;
    end
    read_busy = 1'b0;
  end

  // First edge of each response, and the first edge after a reset
  logic bvalid_seen = 1'b0;
  logic rvalid_seen = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b1 && reset_seen) release_cycle = cycle;
    reset_seen <= cfg_rst_n !== 1'b1;
    if (s_axil_bvalid === 1'b1 && !bvalid_seen) write_response_cycle = cycle;
    if (s_axil_rvalid === 1'b1 && !rvalid_seen) read_response_cycle = cycle;
    bvalid_seen <= s_axil_bvalid === 1'b1 && !(s_axil_bready === 1'b1);
    rvalid_seen <= s_axil_rvalid === 1'b1 && !(s_axil_rready === 1'b1);
  end

endmodule
