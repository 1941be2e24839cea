diff -ruN a/rtl/tnr.sv b/rtl/tnr.sv
--- a/rtl/tnr.sv
+++ b/rtl/tnr.sv
@@ -113,6 +113,7 @@
   logic [15:0]       cfg_collinear_min;
   logic [15:0][7:0]  cfg_curve;
   logic [5:0]        cfg_irq_enable;
+  logic              cfg_irq_mask;
   logic              start_pulse;
   logic              discard_pulse;
   logic              clear_pulse;
@@ -170,6 +171,7 @@
     .cfg_collinear_min (cfg_collinear_min),
     .cfg_curve         (cfg_curve),
     .cfg_irq_enable    (cfg_irq_enable),
+    .cfg_irq_mask      (cfg_irq_mask),
     .start_pulse       (start_pulse),
     .discard_pulse     (discard_pulse),
     .clear_pulse       (clear_pulse),
@@ -243,6 +245,7 @@
     .cfg_collinear_min  (cfg_collinear_min),
     .cfg_curve          (cfg_curve),
     .cfg_irq_enable     (cfg_irq_enable),
+    .cfg_irq_mask       (cfg_irq_mask),
     .start_pulse        (start_pulse),
     .discard_pulse      (discard_pulse),
     .clear_pulse        (clear_pulse),
diff -ruN a/rtl/tnr_ctrl.sv b/rtl/tnr_ctrl.sv
--- a/rtl/tnr_ctrl.sv
+++ b/rtl/tnr_ctrl.sv
@@ -24,6 +24,7 @@
   input  logic [15:0]       cfg_collinear_min,
   input  logic [15:0][7:0]  cfg_curve,
   input  logic [5:0]        cfg_irq_enable,
+  input  logic              cfg_irq_mask,
   input  logic              start_pulse,
   input  logic              discard_pulse,
   input  logic              clear_pulse,
@@ -313,7 +314,7 @@
       irq    <= 1'b0;
     end else begin
       events <= events & ~event_clear | event_set;
-      irq    <= |(events & cfg_irq_enable);
+      irq    <= !cfg_irq_mask & |(events & cfg_irq_enable);
     end
   end
 
diff -ruN a/rtl/tnr_regs.sv b/rtl/tnr_regs.sv
--- a/rtl/tnr_regs.sv
+++ b/rtl/tnr_regs.sv
@@ -47,6 +47,7 @@
   output logic [15:0]       cfg_collinear_min,
   output logic [15:0][7:0]  cfg_curve,
   output logic [5:0]        cfg_irq_enable,
+  output logic              cfg_irq_mask,
 
   // commands to the core
   output logic              start_pulse,
@@ -104,6 +105,12 @@
   localparam logic [4:0] REG_H_G           = 5'h1E;
   localparam logic [4:0] REG_H_H           = 5'h1F;
 
+  // IRQ_MASK is the first word above the file, so a driver written for
+  // the earlier revision, which got SLVERR there, never writes it
+  localparam logic [5:0] REG_IRQ_MASK      = 6'h20;
+
+  localparam logic [3:0] REVISION          = 4'd1;
+
   // Reset values
   localparam logic [9:0]        HYPOTHESES_RESET    = 10'd256;
   localparam logic [7:0]        THRESHOLD_RESET     = 8'd16;
@@ -182,13 +189,16 @@
   end
 
   // Responses are OKAY (00) or SLVERR (10), so bit 0 is tied low
+  logic write_unmapped;
   logic write_error;
 
+  assign write_unmapped = aw_index[5] & (aw_index[4:0] != 5'h00);
+
   always_ff @(posedge cfg_clk) begin
     if (!reset_n) begin
       write_error <= 1'b0;
     end else if (write_do) begin
-      write_error <= aw_index[5];
+      write_error <= write_unmapped;
     end
   end
 
@@ -287,6 +297,19 @@
     end
   end
 
+  // Interrupt mask
+  logic mask_write;
+
+  assign mask_write = write_do & (aw_index == REG_IRQ_MASK) & w_strb[0];
+
+  always_ff @(posedge regs_clk) begin
+    if (!reset_n) begin
+      cfg_irq_mask <= 1'b0;
+    end else if (mask_write) begin
+      cfg_irq_mask <= w_data[0];
+    end
+  end
+
   // ------------------------------------------------------------------
   // Commands to the core
   // ------------------------------------------------------------------
@@ -368,7 +391,7 @@
       REG_FIT_CONFIG:    read_value        = {8'd0, cfg_threshold, 6'd0, cfg_hypotheses};
       REG_SEED:          read_value        = cfg_seed;
       REG_COLLINEAR_MIN: read_value[15:0]  = cfg_collinear_min;
-      REG_HW_CONFIG:     read_value[1:0]   = 2'(LANES);
+      REG_HW_CONFIG:     read_value[11:0]  = {REVISION, 6'd0, 2'(LANES)};
       REG_CURVE0:        read_value        = cfg_curve[3:0];
       REG_CURVE1:        read_value        = cfg_curve[7:4];
       REG_CURVE2:        read_value        = cfg_curve[11:8];
@@ -386,17 +409,23 @@
     if (ar_index[5]) begin
       read_value = '0;
     end
+    if (ar_index == REG_IRQ_MASK) begin
+      read_value[0] = cfg_irq_mask;
+    end
   end
 
+  logic read_unmapped;
   logic read_error;
 
+  assign read_unmapped = ar_index[5] & (ar_index[4:0] != 5'h00);
+
   always_ff @(posedge cfg_clk) begin
     if (!reset_n) begin
       s_axil_rdata <= '0;
       read_error   <= 1'b0;
     end else if (ar_full) begin
       s_axil_rdata <= read_value;
-      read_error   <= ar_index[5];
+      read_error   <= read_unmapped;
     end
   end
 
