--- a/tb/tnr_tb.sv
+++ b/tb/tnr_tb.sv
@@ -54,18 +54,20 @@
   localparam int CHROMA_SAMPLES = 256 * 64;
 
   // Register names, reset values and writable bits, by word offset
-  string       register_name  [32];
-  logic [31:0] register_reset [32];
-  logic [31:0] register_mask  [32];
-  bit          register_rw    [32];
+  localparam int REGISTERS = 33;
+
+  string       register_name  [REGISTERS];
+  logic [31:0] register_reset [REGISTERS];
+  logic [31:0] register_mask  [REGISTERS];
+  bit          register_rw    [REGISTERS];
 
   initial begin
     register_name = '{"CTRL", "IRQ_ENABLE", "STATUS", "EVENTS", "PAIR_COUNT", "FIT_INLIERS",
                       "FIT_COUNTS", "FIT_UNBLENDED", "FRAME_SIZE", "STRIDE", "REF_LUMA", "REF_CHROMA",
                       "CUR_LUMA", "CUR_CHROMA", "OUT_LUMA", "OUT_CHROMA", "FIT_CONFIG", "SEED",
                       "COLLINEAR_MIN", "HW_CONFIG", "CURVE0", "CURVE1", "CURVE2", "CURVE3",
-                      "H_A", "H_B", "H_C", "H_D", "H_E", "H_F", "H_G", "H_H"};
-    for (int i = 0; i < 32; i++) begin
+                      "H_A", "H_B", "H_C", "H_D", "H_E", "H_F", "H_G", "H_H", "IRQ_MASK"};
+    for (int i = 0; i < REGISTERS; i++) begin
       register_reset[i] = 32'h0;
       register_mask[i]  = 32'h0;
       register_rw[i]    = 1'b0;
@@ -82,7 +84,8 @@
     for (int i = 20; i < 24; i++) begin
       register_mask[i] = 32'hffff_ffff;
     end
-    for (int i = 0; i < 32; i++) begin
+    register_mask[32] = 32'h0000_0001;
+    for (int i = 0; i < REGISTERS; i++) begin
       register_rw[i] = register_mask[i] != 32'h0;
     end
     register_reset[16] = 32'h0010_0100;
@@ -426,16 +429,16 @@
       lite.write(register_address, register_value, register_response, register_strobe);
       if (register_response !== OKAY) begin
         fail($sformatf("write of %h to %s answered %b",
-                       register_value, register_name[register_address[6:2]], register_response));
+                       register_value, register_name[register_address[7:2]], register_response));
       end
     end else begin
       lite.read(register_address, register_data, register_response);
       if (register_response !== OKAY) begin
-        fail($sformatf("read of %s answered %b", register_name[register_address[6:2]], register_response));
+        fail($sformatf("read of %s answered %b", register_name[register_address[7:2]], register_response));
       end else if (register_step == REGISTER_EXPECT
                    && (register_data & register_bits) !== (register_value & register_bits)) begin
         fail($sformatf("%s reads %h, expected %h (bits %h) [case %s]",
-                       register_name[register_address[6:2]], register_data, register_value,
+                       register_name[register_address[7:2]], register_data, register_value,
                        register_bits, case_name));
       end
     end
@@ -1160,7 +1163,7 @@
       fail($sformatf("cfg_reset: the first access was taken %0d cfg_clk edges after cfg_rst_n rose, not 4",
                      (lite.read_taken_cycle - lite.release_cycle) / 2));
     end
-    for (int i = 0; i < 32; i++) begin
+    for (int i = 0; i < REGISTERS; i++) begin
       if (register_rw[i]) expect_register(8'(4 * i), register_reset[i]);
     end
     expect_register(CTRL, 32'h0);
@@ -1230,22 +1233,22 @@
       end
     join
     if (write_response !== OKAY || read_response !== OKAY) begin
-      fail($sformatf("collision on %s answered %b and %b", register_name[address[6:2]], write_response, read_response));
+      fail($sformatf("collision on %s answered %b and %b", register_name[address[7:2]], write_response, read_response));
     end
     if (lite.read_taken_cycle == lite.write_taken_cycle) begin
       same = 1'b1;
       if (data !== previous) begin
         fail($sformatf("%s read with its write in one cycle gave %h, expected the old %h",
-                       register_name[address[6:2]], data, previous));
+                       register_name[address[7:2]], data, previous));
       end
     end else if (lite.read_taken_cycle >= lite.write_response_cycle + 2 && lite.write_response_cycle >= lite.write_taken_cycle) begin
       if (data !== next) begin
         fail($sformatf("%s read after its write's response gave %h, expected %h",
-                       register_name[address[6:2]], data, next));
+                       register_name[address[7:2]], data, next));
       end
     end else if (data !== previous && data !== next) begin
       fail($sformatf("%s read beside a write gave %h, neither %h nor %h",
-                     register_name[address[6:2]], data, previous, next));
+                     register_name[address[7:2]], data, previous, next));
     end
   endtask
 
@@ -1255,14 +1258,16 @@
     logic [1:0]  response;
     logic [31:0] expected;
     bit          same = 1'b0;
-    logic [7:0]  unmapped [3] = '{8'h80, 8'ha7, 8'hfc};
+    logic [7:0]  unmapped [3] = '{8'h84, 8'ha7, 8'hfc};
     memory.latency = 20;
 
     // reset values
-    for (int i = 0; i < 32; i++) begin
+    for (int i = 0; i < REGISTERS; i++) begin
       if (i == 19) begin
         reg_read(HW_CONFIG, data);
-        if (data[1:0] == 2'd0 || data[31:2] != 30'h0) fail($sformatf("HW_CONFIG reads %h, not LANES of 1 to 3", data));
+        if (data[1:0] == 2'd0 || data[7:2] != 6'h0 || data[11:8] != 4'd1 || data[31:12] != 20'h0) begin
+          fail($sformatf("HW_CONFIG reads %h, not REVISION 1 with LANES of 1 to 3", data));
+        end
       end else begin
         expect_register(8'(4 * i), register_reset[i]);
       end
@@ -1270,7 +1275,7 @@
     if (irq !== 1'b0) fail("irq is high after reset");
 
     // every writable bit, byte by byte
-    for (int i = 0; i < 32; i++) begin
+    for (int i = 0; i < REGISTERS; i++) begin
       if (!register_rw[i]) continue;
       reg_write(8'(4 * i), 32'h0);
       expect_register(8'(4 * i), 32'h0);
@@ -1306,7 +1311,7 @@
     // read-only registers ignore writes
     reg_write(CTRL, 32'hffff_fffc);
     expect_register(CTRL, 32'h0);
-    for (int i = 0; i < 32; i++) begin
+    for (int i = 0; i < REGISTERS; i++) begin
       if (register_rw[i] || i == 0 || i == 3) continue;
       reg_read(8'(4 * i), previous);
       reg_write(8'(4 * i), 32'hffff_ffff);
--- a/tests/extra/tnr_extra_tb.sv
+++ b/tests/extra/tnr_extra_tb.sv
@@ -22,10 +22,20 @@
   localparam logic [7:0] HW_CONFIG     = 8'h4c;
   localparam logic [7:0] CURVE0        = 8'h50;
   localparam logic [7:0] H_A           = 8'h60;
+  localparam logic [7:0] H_H           = 8'h7c;
+  localparam logic [7:0] IRQ_MASK      = 8'h80;
   localparam logic [7:0] UNMAPPED      = 8'h84;
 
-  localparam logic [31:0] START = 32'h1;
-  localparam int          DONE  = 0;
+  localparam logic [31:0] START         = 32'h1;
+  localparam int          DONE          = 0;
+  localparam int          START_IGNORED = 2;
+  localparam int          REVISION      = 1;
+
+`ifdef TNR_LANES
+  localparam int LANES = `TNR_LANES;
+`else
+  localparam int LANES = 1;
+`endif
 
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -42,6 +52,7 @@
     "CURVE1", "CURVE2", "CURVE3", "H_A", "H_B", "H_C", "H_D", "H_E", "H_F", "H_G", "H_H"};
 
   function automatic string name_of(logic [7:0] address);
+    if (address[7:2] == IRQ_MASK[7:2]) return "IRQ_MASK";
     return address[7] ? $sformatf("unmapped %h", address) : register_name[address[6:2]];
   endfunction
 
@@ -374,6 +385,44 @@
     end
   end
 
+  // ------------------------------------------------------------------
+  // Interrupt and register timing
+  // ------------------------------------------------------------------
+
+  // clk cycles of the edges that took the last AXI4-Lite requests, that
+  // first sampled cfg_rst_n high after a reset, that last sampled rst_n
+  // low and that first sampled irq at its present level
+  longint aw_taken_cycle = -1;
+  longint w_taken_cycle = -1;
+  longint read_taken_cycle = -1;
+  longint cfg_release_cycle = -1;
+  longint core_low_cycle = -1;
+  longint irq_change_cycle = -1;
+  logic   irq_level = 1'b0;
+  logic   cfg_reset_seen = 1'b0;
+  bit     irq_held_low = 1'b0;
+
+  always @(posedge cfg_clk) begin
+    if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) aw_taken_cycle = cycle;
+    if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) w_taken_cycle = cycle;
+    if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) read_taken_cycle = cycle;
+    if (cfg_rst_n === 1'b1 && cfg_reset_seen) cfg_release_cycle = cycle;
+    cfg_reset_seen = cfg_rst_n !== 1'b1;
+  end
+
+  always @(posedge clk) begin
+    if (rst_n !== 1'b1) core_low_cycle = cycle;
+    if (irq !== irq_level) begin
+      irq_level        = irq;
+      irq_change_cycle = cycle;
+    end
+    if (irq_held_low && irq !== 1'b0) fail($sformatf("irq is %b while IRQ_MASK is 1", irq));
+  end
+
+  function automatic longint write_taken_cycle();
+    return aw_taken_cycle > w_taken_cycle ? aw_taken_cycle : w_taken_cycle;
+  endfunction
+
   // ====================================================================
   // AXI4-Lite master
   // ====================================================================
@@ -409,13 +458,20 @@
     if (count >= LITE_TIMEOUT) fail({"AXI4-Lite ", names[which], " never came"});
   endtask
 
-  task automatic reg_write(logic [7:0] address, logic [31:0] data, output logic [1:0] response);
+  task automatic reg_write(logic [7:0] address, logic [31:0] data, output logic [1:0] response,
+                           input logic [3:0] strobe = 4'hf);
     @(posedge cfg_clk);
     #(skew);
+    write_now(address, data, response, strobe);
+  endtask
+
+  // Raised at once, for a request in a given cycle
+  task automatic write_now(logic [7:0] address, logic [31:0] data, output logic [1:0] response,
+                           input logic [3:0] strobe = 4'hf);
     s_axil_awaddr  = address;
     s_axil_awvalid = 1'b1;
     s_axil_wdata   = data;
-    s_axil_wstrb   = 4'hf;
+    s_axil_wstrb   = strobe;
     s_axil_wvalid  = 1'b1;
     s_axil_bready  = 1'b1;
     fork
@@ -439,6 +495,10 @@
   task automatic reg_read(logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
     @(posedge cfg_clk);
     #(skew);
+    read_now(address, data, response);
+  endtask
+
+  task automatic read_now(logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
     s_axil_araddr  = address;
     s_axil_arvalid = 1'b1;
     s_axil_rready  = 1'b1;
@@ -452,9 +512,9 @@
     s_axil_rready = 1'b0;
   endtask
 
-  task automatic write_register(logic [7:0] address, logic [31:0] data);
+  task automatic write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
     logic [1:0] response;
-    reg_write(address, data, response);
+    reg_write(address, data, response, strobe);
     if (response !== OKAY) fail($sformatf("write of %h to %s answered %b", data, name_of(address), response));
   endtask
 
@@ -838,6 +898,631 @@
   endtask
 
   // ====================================================================
+  // Interrupt mask and revision
+  // ====================================================================
+
+  // Waits for an event by reading EVENTS, for frames that end while irq
+  // is held low
+  task automatic wait_event(int index);
+    logic [31:0] events;
+    logic [1:0]  response;
+    longint      deadline = cycle + frame_limit();
+    do begin
+      reg_read(EVENTS, events, response);
+    end while (events[index] !== 1'b1 && cycle < deadline);
+    if (events[index] !== 1'b1) begin
+      fail($sformatf("%s: EVENTS bit %0d not set within %0d cycles", case_name, index, frame_limit()));
+      return;
+    end
+    memory.expect_idle = 1'b1;
+  endtask
+
+  task automatic wait_warp(int beats);
+    longint deadline = cycle + frame_limit();
+    while (memory.w_count < beats && cycle < deadline) @(posedge clk);
+    if (memory.w_count < beats) fail($sformatf("%s: fewer than %0d W beats written", case_name, beats));
+  endtask
+
+  // A register write that moves irq to the given level. Returns the clk
+  // cycles from the edge that takes the write to the first edge that
+  // samples irq at that level.
+  task automatic write_until_irq(logic [7:0] address, logic [31:0] data, logic level, output int delay);
+    longint taken;
+    longint deadline;
+    delay = -1;
+    if (irq !== !level) begin
+      fail($sformatf("irq is %b before the write of %h to %s", irq, data, name_of(address)));
+      return;
+    end
+    write_register(address, data);
+    taken    = write_taken_cycle();
+    deadline = cycle + 64;
+    while (irq_level !== level && cycle < deadline) @(posedge clk);
+    if (irq_level !== level || irq_change_cycle <= taken) begin
+      fail($sformatf("irq not %b within 64 cycles of the write of %h to %s", level, data, name_of(address)));
+      return;
+    end
+    delay = int'(irq_change_cycle - taken);
+  endtask
+
+  // IRQ_MASK and IRQ_ENABLE against their expected values, and irq against
+  // the enabled events unless MASK is set
+  task automatic expect_mask(logic mask, logic [5:0] enable, logic [5:0] events, string what);
+    logic expected;
+    expect_register(IRQ_MASK, {31'h0, mask});
+    expect_register(IRQ_ENABLE, {26'h0, enable});
+    expected = !mask && (enable & events) != 6'h0;
+    repeat (16) @(posedge clk);
+    if (irq !== expected) fail($sformatf("irq is %b %s with MASK %b, expected %b", irq, what, mask, expected));
+  endtask
+
+  // A read and a write of IRQ_MASK raised in one cycle. Taken together,
+  // the read returns the value from before the write.
+  task automatic collide_mask(logic previous, logic next);
+    logic [31:0] data;
+    logic [1:0]  read_response;
+    logic [1:0]  write_response;
+    fork
+      reg_write(IRQ_MASK, {4{7'h0, next}}, write_response);
+      reg_read(IRQ_MASK, data, read_response);
+    join
+    if (read_response !== OKAY || write_response !== OKAY) begin
+      fail($sformatf("IRQ_MASK read and write together answered %b and %b", read_response, write_response));
+    end
+    if (read_taken_cycle != write_taken_cycle()) begin
+      fail("IRQ_MASK read and write raised together were taken in different cycles");
+    end else if (data !== {31'h0, previous}) begin
+      fail($sformatf("IRQ_MASK read with its write of %b in one cycle gave %h, expected %b", next, data, previous));
+    end
+    expect_register(IRQ_MASK, {31'h0, next});
+  endtask
+
+  // A write with AW and W taken 16 cfg_clk cycles apart, during which MASK
+  // must stay 0 and irq high, whatever the beat or address before it held
+  task automatic write_apart(logic [7:0] address, logic [31:0] data, bit aw_first);
+    logic [31:0] mask_data;
+    logic [1:0]  response;
+    string       order = aw_first ? "AW before W" : "W before AW";
+    @(posedge cfg_clk);
+    #(skew);
+    if (aw_first) begin
+      s_axil_awaddr  = address;
+      s_axil_awvalid = 1'b1;
+    end else begin
+      s_axil_wdata  = data;
+      s_axil_wstrb  = 4'hf;
+      s_axil_wvalid = 1'b1;
+    end
+    lite_wait(aw_first ? AWREADY : WREADY);
+    #(skew);
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid  = 1'b0;
+
+    // the write is open
+    repeat (32) begin
+      @(posedge clk);
+      if (irq !== 1'b1) fail($sformatf("irq is %b with a write to %s open, %s", irq, name_of(address), order));
+    end
+    reg_read(IRQ_MASK, mask_data, response);
+    if (response !== OKAY || mask_data !== 32'h0) begin
+      fail($sformatf("IRQ_MASK reads %h with a write to %s open, %s", mask_data, name_of(address), order));
+    end
+
+    @(posedge cfg_clk);
+    #(skew);
+    if (aw_first) begin
+      s_axil_wdata  = data;
+      s_axil_wstrb  = 4'hf;
+      s_axil_wvalid = 1'b1;
+    end else begin
+      s_axil_awaddr  = address;
+      s_axil_awvalid = 1'b1;
+    end
+    s_axil_bready = 1'b1;
+    lite_wait(aw_first ? WREADY : AWREADY);
+    #(skew);
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid  = 1'b0;
+    lite_wait(BVALID);
+    response = s_axil_bresp;
+    #(skew);
+    s_axil_bready = 1'b0;
+    if (response !== OKAY) fail($sformatf("write to %s, %s, answered %b", name_of(address), order, response));
+  endtask
+
+  // IRQ_MASK from reset, then written with every WSTRB value and each byte
+  // copied onto every lane. Only bit 0 of lane 0 is MASK, and irq shows it.
+  task automatic test_mask_lanes();
+    logic [7:0]  bytes [4] = '{8'h01, 8'hfe, 8'hff, 8'h00};
+    logic [7:0]  neighbours [3] = '{H_H, HW_CONFIG, UNMAPPED};
+    logic [1:0]  response;
+    logic [5:0]  events;
+    logic [5:0]  enable = 6'h1;
+    logic        mask = 1'b0;
+    string       what;
+
+    // reset value, then an enabled event
+    expect_register(IRQ_MASK, 32'h0);
+    memory.latency = 20;
+    load_case("extra_inlier_edge");
+    run_frame();
+    events = case_word[18][5:0];
+    expect_register(EVENTS, case_word[18]);
+    expect_mask(1'b0, enable, events, "at DONE");
+
+    // IRQ_MASK, each write from the value that the byte would change
+    for (int strobe = 0; strobe < 16; strobe++) begin
+      foreach (bytes[b]) begin
+        mask = !bytes[b][0];
+        write_register(IRQ_MASK, {31'h0, mask});
+        if (strobe[0]) mask = bytes[b][0];
+        write_register(IRQ_MASK, {4{bytes[b]}}, 4'(strobe));
+        what = $sformatf("after IRQ_MASK written with %h and WSTRB %b", {4{bytes[b]}}, 4'(strobe));
+        expect_mask(mask, enable, events, what);
+      end
+    end
+
+    // its neighbours, with MASK at 0 and at 1
+    for (int level = 0; level < 2; level++) begin
+      mask = 1'(level);
+      write_register(IRQ_MASK, {31'h0, mask});
+      for (int strobe = 0; strobe < 16; strobe++) begin
+        foreach (bytes[b]) begin
+          write_register(IRQ_ENABLE, {4{bytes[b]}}, 4'(strobe));
+          if (strobe[0]) enable = bytes[b][5:0];
+          what = $sformatf("after IRQ_ENABLE written with %h and WSTRB %b", {4{bytes[b]}}, 4'(strobe));
+          expect_mask(mask, enable, events, what);
+        end
+        foreach (neighbours[n]) begin
+          reg_write(neighbours[n], 32'hffff_ffff, response, 4'(strobe));
+          if (response !== (neighbours[n] == UNMAPPED ? SLVERR : OKAY)) begin
+            fail($sformatf("write of ones to %s answered %b", name_of(neighbours[n]), response));
+          end
+          what = $sformatf("after %s written with ones and WSTRB %b", name_of(neighbours[n]), 4'(strobe));
+          expect_mask(mask, enable, events, what);
+        end
+      end
+    end
+
+    // one bit written against the others, so that only bit 0 sets MASK
+    for (int k = 0; k < 32; k++) begin
+      write_register(IRQ_MASK, 32'h1 << k);
+      expect_mask(k == 0, enable, events, $sformatf("after IRQ_MASK written with bit %0d alone", k));
+      write_register(IRQ_MASK, ~(32'h1 << k));
+      expect_mask(k != 0, enable, events, $sformatf("after IRQ_MASK written with all bits but %0d", k));
+    end
+
+    // address bits 1:0 are ignored
+    write_register(IRQ_MASK + 8'd3, 32'h0000_0001);
+    expect_register(IRQ_MASK + 8'd1, 32'h1);
+    write_register(IRQ_MASK + 8'd2, 32'h0000_0100);
+    expect_register(IRQ_MASK + 8'd3, 32'h0);
+
+    // read and write of IRQ_MASK together
+    collide_mask(1'b0, 1'b1);
+    collide_mask(1'b1, 1'b0);
+
+    // AW and W apart, after a beat with bit 0 set and then after an
+    // address of IRQ_MASK
+    write_register(IRQ_ENABLE, 32'h1 << DONE);
+    write_apart(IRQ_MASK, 32'h0, 1'b1);
+    write_apart(IRQ_ENABLE, 32'h1 << DONE, 1'b0);
+    expect_mask(1'b0, 6'h1, events, "after writes with AW and W apart");
+    write_register(EVENTS, 32'h3f);
+  endtask
+
+  // irq is held low while MASK is 1 and follows a write of MASK by the
+  // delay of a write of the enables. EVENTS and IRQ_ENABLE keep their
+  // values and function through it.
+  task automatic test_mask_irq();
+    int enable_fall;
+    int enable_rise;
+    int mask_fall;
+    int mask_rise;
+    int delay;
+    memory.latency = 20;
+    load_case("extra_inlier_edge");
+    run_frame();
+    expect_register(EVENTS, case_word[18]);
+
+    // the enables' delay, then MASK's
+    write_until_irq(IRQ_ENABLE, 32'h0, 1'b0, enable_fall);
+    write_until_irq(IRQ_ENABLE, 32'h1 << DONE, 1'b1, enable_rise);
+    write_until_irq(IRQ_MASK, 32'h1, 1'b0, mask_fall);
+    irq_held_low = 1'b1;
+    note($sformatf("mask_irq: irq falls %0d cycles after IRQ_ENABLE is taken and %0d after IRQ_MASK",
+                   enable_fall, mask_fall));
+    if (mask_fall != enable_fall) fail("mask_irq: irq falls after IRQ_MASK and IRQ_ENABLE by different delays");
+
+    // enables and events while MASK is 1
+    expect_register(EVENTS, case_word[18]);
+    expect_register(IRQ_ENABLE, 32'h1 << DONE);
+    write_register(IRQ_ENABLE, 32'h3f);
+    expect_register(IRQ_ENABLE, 32'h3f);
+    repeat (200) @(posedge clk);
+    expect_register(EVENTS, case_word[18]);
+    write_register(EVENTS, 32'h3f);
+    expect_register(EVENTS, 32'h0);
+
+    // a frame ends while MASK is 1
+    program_frame();
+    link.send();
+    start_frame();
+    write_register(CTRL, START);
+    wait_event(DONE);
+    expect_register(EVENTS, case_word[18] | (32'h1 << START_IGNORED));
+    expect_register(IRQ_ENABLE, 32'h1 << DONE);
+    expect_register(IRQ_MASK, 32'h1);
+    expect_register(STATUS, 32'h0, 32'h3);
+    irq_held_low = 1'b0;
+    write_until_irq(IRQ_MASK, 32'h0, 1'b1, mask_rise);
+    note($sformatf("mask_irq: irq rises %0d cycles after IRQ_ENABLE is taken and %0d after IRQ_MASK",
+                   enable_rise, mask_rise));
+    if (mask_rise != enable_rise) fail("mask_irq: irq rises after IRQ_MASK and IRQ_ENABLE by different delays");
+    write_until_irq(IRQ_ENABLE, 32'h0, 1'b0, delay);
+    write_until_irq(IRQ_ENABLE, 32'h1 << START_IGNORED, 1'b1, delay);
+    write_until_irq(EVENTS, 32'h1 << START_IGNORED, 1'b0, delay);
+    write_until_irq(IRQ_ENABLE, 32'h1 << DONE, 1'b1, delay);
+    write_until_irq(IRQ_MASK, 32'h1, 1'b0, delay);
+    if (delay != mask_fall) fail("mask_irq: irq falls after IRQ_MASK by a delay that changes");
+    write_until_irq(IRQ_MASK, 32'h0, 1'b1, delay);
+    if (delay != mask_rise) fail("mask_irq: irq rises after IRQ_MASK by a delay that changes");
+    check_frame();
+
+    // MASK cleared with no enabled event set, and set again
+    write_register(IRQ_MASK, 32'h1);
+    expect_mask(1'b1, 6'h1, 6'h0, "with no event set");
+    write_register(IRQ_MASK, 32'h0);
+    expect_mask(1'b0, 6'h1, 6'h0, "with no event set");
+  endtask
+
+  // Ones written into every register but CTRL, as a driver of release 1.2
+  // may do, leave MASK at 0 and irq following the enabled events.
+  task automatic test_enable_ones();
+    write_register(IRQ_ENABLE, 32'hffff_ffff);
+    expect_register(IRQ_ENABLE, 32'h3f);
+    for (int word = 2; word < 32; word++) begin
+      write_register(8'(4 * word), 32'hffff_ffff);
+    end
+    expect_register(IRQ_MASK, 32'h0);
+    expect_register(IRQ_ENABLE, 32'h3f);
+    expect_register(HW_CONFIG, {20'h0, 4'(REVISION), 6'h0, 2'(LANES)});
+
+    memory.latency = 20;
+    load_case("extra_inlier_edge");
+    program_frame();
+    write_register(IRQ_ENABLE, 32'hffff_ffff);
+    link.send();
+    start_frame();
+    wait_done();
+    expect_register(IRQ_MASK, 32'h0);
+    check_frame();
+    repeat (16) @(posedge clk);
+    if (irq !== 1'b0) fail("enable_ones: irq is high after EVENTS are cleared");
+
+    // START while busy sets START_IGNORED, which the ones enable
+    program_frame();
+    write_register(IRQ_ENABLE, 32'hffff_ffff);
+    link.send();
+    start_frame();
+    write_register(CTRL, START);
+    begin
+      longint deadline = cycle + 400;
+      while (irq !== 1'b1 && cycle < deadline) @(posedge clk);
+    end
+    if (irq !== 1'b1) fail("enable_ones: irq did not rise with START_IGNORED");
+    wait_event(DONE);
+    expect_register(EVENTS, case_word[18] | (32'h1 << START_IGNORED));
+    write_register(EVENTS, 32'h3f);
+    repeat (16) @(posedge clk);
+    if (irq !== 1'b0) fail("enable_ones: irq is high after EVENTS are cleared");
+  endtask
+
+  // Every word from 0x84 up, and bytes within words, answer SLVERR with
+  // read data 0, with MASK at 0 and at 1, and their writes reach no register.
+  task automatic test_unmapped();
+    logic [31:0] kept [33];
+    logic [31:0] value [PLAIN_REGISTERS];
+    logic [31:0] data;
+    logic [1:0]  response;
+    logic [7:0]  address;
+    logic [7:0]  offsets [4] = '{8'h85, 8'ha6, 8'hc7, 8'hff};
+    for (int i = 0; i < PLAIN_REGISTERS; i++) begin
+      value[i] = (32'h9e37_79b9 * (i + 3) ^ 32'h0f0f_5a5a) & plain_mask[i];
+      write_register(plain_address[i], value[i]);
+    end
+    write_register(IRQ_ENABLE, 32'h3e);
+
+    for (int level = 0; level < 2; level++) begin
+      write_register(IRQ_MASK, level);
+
+      // MASK shows in IRQ_MASK alone
+      expect_register(CTRL, 32'h0);
+      expect_register(IRQ_ENABLE, 32'h3e);
+      expect_register(STATUS, 32'h0);
+      expect_register(EVENTS, 32'h0);
+      expect_register(HW_CONFIG, {20'h0, 4'(REVISION), 6'h0, 2'(LANES)});
+      for (int i = 0; i < PLAIN_REGISTERS; i++) begin
+        expect_register(plain_address[i], value[i]);
+      end
+      for (int word = 0; word < 33; word++) begin
+        reg_read(8'(4 * word), kept[word], response);
+      end
+      for (int i = 0; i < 35; i++) begin
+        address = i < 31 ? 8'h84 + 8'(4 * i) : offsets[i - 31];
+        reg_read(address, data, response);
+        if (response !== SLVERR || data !== 32'h0) begin
+          fail($sformatf("read of unmapped %h with MASK %0d gave %b and %h", address, level, response, data));
+        end
+        reg_write(address, 32'hffff_ffff, response);
+        if (response !== SLVERR) fail($sformatf("write to unmapped %h answered %b", address, response));
+        expect_register(IRQ_MASK, level);
+      end
+      for (int word = 0; word < 33; word++) begin
+        if (word != 2 && word != 3) expect_register(8'(4 * word), kept[word]);
+      end
+    end
+    write_register(IRQ_MASK, 32'h0);
+  endtask
+
+  // HW_CONFIG holds REVISION and LANES, reads 0 elsewhere and ignores
+  // writes and the register reset
+  task automatic test_revision();
+    logic [31:0] expected = {20'h0, 4'(REVISION), 6'h0, 2'(LANES)};
+    expect_register(HW_CONFIG, expected);
+    for (int strobe = 0; strobe < 16; strobe++) begin
+      write_register(HW_CONFIG, 32'hffff_ffff, 4'(strobe));
+      expect_register(HW_CONFIG, expected);
+      write_register(HW_CONFIG, 32'h0, 4'(strobe));
+      expect_register(HW_CONFIG, expected);
+    end
+    write_register(IRQ_MASK, 32'h1);
+    expect_register(HW_CONFIG, expected);
+    cfg_reset();
+    repeat (8) @(posedge cfg_clk);
+    expect_register(HW_CONFIG, expected);
+    expect_register(IRQ_MASK, 32'h0);
+  endtask
+
+  // ------------------------------------------------------------------
+  // Resets
+  // ------------------------------------------------------------------
+
+  // A read of IRQ_MASK and a write of 1 to it taken, with their responses
+  // held off, and a read of IRQ_ENABLE offered behind them
+  task automatic owe_responses();
+    @(posedge cfg_clk);
+    #(skew);
+    s_axil_araddr  = IRQ_MASK;
+    s_axil_arvalid = 1'b1;
+    s_axil_rready  = 1'b0;
+    s_axil_awaddr  = IRQ_MASK;
+    s_axil_awvalid = 1'b1;
+    s_axil_wdata   = 32'h0101_0101;
+    s_axil_wstrb   = 4'hf;
+    s_axil_wvalid  = 1'b1;
+    s_axil_bready  = 1'b0;
+    fork
+      begin
+        lite_wait(ARREADY);
+        #(skew);
+        s_axil_arvalid = 1'b0;
+      end
+      begin
+        lite_wait(AWREADY);
+        #(skew);
+        s_axil_awvalid = 1'b0;
+      end
+      begin
+        lite_wait(WREADY);
+        #(skew);
+        s_axil_wvalid = 1'b0;
+      end
+    join
+    while (s_axil_bvalid !== 1'b1 || s_axil_rvalid !== 1'b1) @(posedge cfg_clk);
+    #(skew);
+    s_axil_araddr  = IRQ_ENABLE;
+    s_axil_arvalid = 1'b1;
+    @(posedge cfg_clk);
+  endtask
+
+  // cfg_rst_n low for 4 cfg_clk cycles from the next edge. The requests
+  // are dropped after the first edge that samples it low, and the task
+  // returns after the first edge that samples it high, where a master may
+  // raise its first request.
+  task automatic cfg_reset();
+    @(posedge cfg_clk);
+    #(skew);
+    cfg_rst_n = 1'b0;
+    @(posedge cfg_clk);
+    #(skew);
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid  = 1'b0;
+    s_axil_arvalid = 1'b0;
+    s_axil_bready  = 1'b0;
+    s_axil_rready  = 1'b0;
+    repeat (3) @(posedge cfg_clk);
+    #(skew);
+    cfg_rst_n = 1'b1;
+    @(posedge cfg_clk);
+    #(skew);
+  endtask
+
+  function automatic void expect_first_access(longint taken, string what);
+    if (taken != cfg_release_cycle + 8) begin
+      fail($sformatf("mask_cfg_reset: %s taken %0d cfg_clk edges after cfg_rst_n rose, not 4",
+                     what, (taken - cfg_release_cycle) / 2));
+    end
+  endfunction
+
+  // The register domain reset alone in mid-frame with MASK set and AXI4-Lite
+  // responses owed. It clears MASK with the enables and keeps the events,
+  // and IRQ_MASK is accessed in the first cycle after it.
+  task automatic test_mask_cfg_reset();
+    logic [31:0] data;
+    logic [1:0]  read_response;
+    logic [1:0]  write_response;
+    int          tiles;
+    int          delay;
+    memory.latency = 20;
+
+    // first access a read
+    load_case("extra_turn");
+    tiles = int'(case_word[31]);
+    program_frame();
+    write_register(IRQ_MASK, 32'h1);
+    link.send();
+    start_frame();
+    wait_warp(tiles * 24);
+    owe_responses();
+    note("mask_cfg_reset: cfg_rst_n low for 4 cfg_clk cycles in mid-frame, MASK set, responses owed");
+    cfg_reset();
+    read_now(IRQ_MASK, data, read_response);
+    expect_first_access(read_taken_cycle, "the read of IRQ_MASK");
+    if (read_response !== OKAY || data !== 32'h0) begin
+      fail($sformatf("mask_cfg_reset: first read of IRQ_MASK gave %b and %h, expected OKAY and 0",
+                     read_response, data));
+    end
+    if (memory.w_count >= tiles * 96) fail("mask_cfg_reset: the frame ended before the register reset");
+    expect_register(IRQ_ENABLE, 32'h0);
+    if (irq !== 1'b0) fail("mask_cfg_reset: irq is high after the register reset");
+    write_register(IRQ_ENABLE, 32'h1 << DONE);
+    wait_done();
+    check_frame();
+
+    // first accesses a write of 1 and a read, in one cycle
+    program_frame();
+    write_register(IRQ_MASK, 32'h1);
+    link.send();
+    start_frame();
+    wait_warp(tiles * 24);
+    owe_responses();
+    note("mask_cfg_reset: cfg_rst_n low again, then a write and a read of IRQ_MASK together");
+    cfg_reset();
+    fork
+      write_now(IRQ_MASK, 32'h0101_0101, write_response);
+      read_now(IRQ_MASK, data, read_response);
+    join
+    expect_first_access(read_taken_cycle, "the read of IRQ_MASK");
+    expect_first_access(write_taken_cycle(), "the write of IRQ_MASK");
+    if (read_response !== OKAY || write_response !== OKAY || data !== 32'h0) begin
+      fail($sformatf("mask_cfg_reset: first write and read of IRQ_MASK gave %b, %b and %h, expected OKAY and 0",
+                     write_response, read_response, data));
+    end
+    if (memory.w_count >= tiles * 96) fail("mask_cfg_reset: the frame ended before the register reset");
+    expect_register(IRQ_MASK, 32'h1);
+    expect_register(IRQ_ENABLE, 32'h0);
+    wait_event(DONE);
+    irq_held_low = 1'b1;
+    write_register(IRQ_ENABLE, 32'h1 << DONE);
+    repeat (64) @(posedge clk);
+    irq_held_low = 1'b0;
+    write_until_irq(IRQ_MASK, 32'h0, 1'b1, delay);
+    check_frame();
+  endtask
+
+  // The core reset alone keeps the register file, MASK included, and an
+  // access to IRQ_MASK offered in the first cycle after it is taken once
+  // the core has left reset.
+  task automatic expect_after_core_reset(string what);
+    if (read_taken_cycle <= core_low_cycle + 3) begin
+      fail($sformatf("mask_core_reset: %s taken %0d clk edges after rst_n was last sampled low",
+                     what, read_taken_cycle - core_low_cycle));
+    end
+    if (read_taken_cycle > core_low_cycle + 16) begin
+      fail($sformatf("mask_core_reset: %s taken only %0d clk edges after rst_n was last sampled low",
+                     what, read_taken_cycle - core_low_cycle));
+    end
+  endtask
+
+  task automatic test_mask_core_reset();
+    logic [31:0] data;
+    logic [1:0]  read_response;
+    logic [1:0]  write_response;
+    bit          read_done = 1'b0;
+    bit          write_done = 1'b0;
+    int          tiles;
+    int          delay;
+    memory.latency = 20;
+
+    // in mid-warp, with a write and a read of IRQ_MASK offered
+    load_case("extra_turn");
+    tiles = int'(case_word[31]);
+    program_frame();
+    write_register(IRQ_MASK, 32'h1);
+    link.send();
+    start_frame();
+    wait_warp(tiles * 24);
+    fork
+      begin
+        reg_write(IRQ_MASK, 32'h0101_0101, write_response);
+        write_done = 1'b1;
+      end
+      begin
+        reg_read(IRQ_MASK, data, read_response);
+        read_done = 1'b1;
+      end
+    join_none
+    while (s_axil_awvalid !== 1'b1 || s_axil_arvalid !== 1'b1) @(posedge clk);
+    note("mask_core_reset: rst_n low for 8 cycles in mid-warp, MASK set, IRQ_MASK accessed");
+    #(skew);
+    rst_n = 1'b0;
+    repeat (8) @(posedge clk);
+    #(skew);
+    rst_n = 1'b1;
+    memory.expect_idle = 1'b1;
+    if (read_done) read_now(IRQ_MASK, data, read_response);
+    while (!(read_done && write_done)) @(posedge clk);
+    expect_after_core_reset("the read of IRQ_MASK");
+    if (read_response !== OKAY || write_response !== OKAY || data !== 32'h1) begin
+      fail($sformatf("mask_core_reset: IRQ_MASK across the reset gave %b, %b and %h, expected OKAY and 1",
+                     write_response, read_response, data));
+    end
+    expect_register(IRQ_MASK, 32'h1);
+    expect_register(IRQ_ENABLE, 32'h1 << DONE);
+    expect_register(EVENTS, 32'h0);
+    expect_register(STATUS, 32'h0, 32'h3);
+    if (irq !== 1'b0) fail("mask_core_reset: irq is high after the core reset");
+
+    // MASK still holds irq low
+    load_case("extra_inlier_edge");
+    program_frame();
+    link.send();
+    start_frame();
+    irq_held_low = 1'b1;
+    wait_event(DONE);
+    expect_register(IRQ_ENABLE, 32'h1 << DONE);
+    irq_held_low = 1'b0;
+    write_until_irq(IRQ_MASK, 32'h0, 1'b1, delay);
+    check_frame();
+
+    // idle, then a write of 0 and a read of IRQ_MASK in the first cycle
+    write_register(IRQ_MASK, 32'h1);
+    @(posedge cfg_clk);
+    note("mask_core_reset: rst_n low for 8 cycles, then a write and a read of IRQ_MASK together");
+    #(skew);
+    rst_n = 1'b0;
+    repeat (8) @(posedge clk);
+    #(skew);
+    rst_n = 1'b1;
+    fork
+      write_now(IRQ_MASK, 32'h0, write_response);
+      read_now(IRQ_MASK, data, read_response);
+    join
+    expect_after_core_reset("the read of IRQ_MASK");
+    if (read_taken_cycle != write_taken_cycle()) begin
+      fail("mask_core_reset: the write and read of IRQ_MASK were taken in different cycles");
+    end
+    if (read_response !== OKAY || write_response !== OKAY || data !== 32'h1) begin
+      fail($sformatf("mask_core_reset: IRQ_MASK after the reset gave %b, %b and %h, expected OKAY and 1",
+                     write_response, read_response, data));
+    end
+    expect_register(IRQ_MASK, 32'h0);
+    run_frame();
+    check_frame();
+  endtask
+
+  // ====================================================================
   // Sequence
   // ====================================================================
 
@@ -863,6 +1548,13 @@
       "write_ahead":       test_write_ahead();
       "read_hold":         test_read_hold();
       "turn":              test_turn();
+      "mask_lanes":        test_mask_lanes();
+      "mask_irq":          test_mask_irq();
+      "enable_ones":       test_enable_ones();
+      "unmapped":          test_unmapped();
+      "revision":          test_revision();
+      "mask_cfg_reset":    test_mask_cfg_reset();
+      "mask_core_reset":   test_mask_core_reset();
       default:             fail({"unknown test ", test});
     endcase
     finish();
--- a/tests/extra/README.rst
+++ b/tests/extra/README.rst
@@ -18,6 +18,12 @@
 ``tnr`` and ``tnr_l2`` list it as an extra bench, so the mutant and
 coverage checks of both designs count its runs.
 
+Release 1.3 adds the register IRQ_MASK at 0x80, whose bit 0 holds ``irq``
+low while it is set, and the field REVISION in bits 11:8 of HW_CONFIG.
+Seven more runs test them from the interface, and the sign-off
+configurations of the ECO name all twelve runs. These seven fail on the
+RTL of release 1.2, where 0x80 answers SLVERR.
+
 The bench instantiates ``tnr`` once as ``dut`` with the lane count of the
 build. It reuses the memory model, link driver and handshake checks of the
 locked testbench unchanged, and has its own AXI4-Lite master, because the
@@ -57,6 +63,50 @@
 The sign-off configurations of both designs name all five runs, so the
 turned frame has a run of its own after its own reset.
 
+The runs of release 1.3 are listed below. Each byte written in mask_lanes
+is copied onto every lane, and each write starts from the MASK value that
+its byte would change, so a MASK that takes another bit or lane, or that
+misses its strobe, is seen.
+
+=================== =============================================================
+Run                 Stimulus and check
+=================== =============================================================
+mask_lanes          IRQ_MASK from reset, then written with every WSTRB value and
+                    the bytes 01, FE, FF and 00; IRQ_ENABLE, H_H, HW_CONFIG and
+                    0x84 written the same way with MASK at 0 and at 1; each bit
+                    written alone and cleared alone; address bits 1:0; a read and
+                    a write of IRQ_MASK taken in one cycle; IRQ_MASK, IRQ_ENABLE
+                    and ``irq`` after every write
+mask_irq            delay of ``irq`` after writes of IRQ_ENABLE and of IRQ_MASK,
+                    which must be equal; ``irq`` low at every edge while MASK is
+                    1, through writes of the enables, cleared events and a frame
+                    that ends with DONE and START_IGNORED; EVENTS and IRQ_ENABLE
+                    unchanged through it
+enable_ones         ones written into every register but CTRL; IRQ_ENABLE reads
+                    0x3F, MASK stays 0, and ``irq`` rises with DONE and with
+                    START_IGNORED
+unmapped            every word from 0x84 to 0xFC and the bytes 0x85, 0xA6, 0xC7
+                    and 0xFF read and written with ones, with MASK at 0 and at 1;
+                    SLVERR with read data 0, no register changed, and MASK seen
+                    in IRQ_MASK alone
+revision            HW_CONFIG reads REVISION 1 and the LANES of the build
+                    (``TNR_LANES``), 0 elsewhere, through writes with every WSTRB
+                    value, with MASK set and after a register reset
+mask_cfg_reset      ``cfg_rst_n`` alone in mid-warp with MASK set, a read and a
+                    write response owed and a read waiting, twice; the first
+                    access (a read of IRQ_MASK, then a write and a read of it
+                    together) raised after the edge that samples ``cfg_rst_n``
+                    high and taken on the fourth edge after it; MASK and
+                    IRQ_ENABLE read 0, the frame ends with its events, and
+                    ``irq`` follows the enables and MASK after the reset
+mask_core_reset     ``rst_n`` alone in mid-warp with a write and a read of
+                    IRQ_MASK offered, then alone while idle with a write of 0
+                    and a read raised in the first cycle after it; IRQ_MASK and
+                    IRQ_ENABLE keep their values, the access is taken 4 to 16
+                    clk edges after ``rst_n`` is last sampled low, and ``irq``
+                    stays low through a frame until MASK is cleared
+=================== =============================================================
+
 In inlier_edge the frame has a WIDTH and HEIGHT of 0, so only the fit
 runs, with one hypothesis. Its four base pairs are exact pairs of a mild
 perspective map, placed at the indices of the first draw, so the one
