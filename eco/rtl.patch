--- a/rtl/cfg_decoder.v
+++ b/rtl/cfg_decoder.v
@@ -22,10 +22,12 @@
   output wire [15:0] init_power,
   output wire [3:0]  shift_floor,
   input  wire [6:0]  live_context,
+  input  wire [7:0]  live_slot,
   input  wire        live_valid,
   input  wire        aligned,
   input  wire        switch_pending,
   input  wire        strobe_replaced,
+  input  wire        swap,
   input  wire        pair_drop,
   output wire        access_request,
   output wire [2:0]  access_target,
@@ -138,6 +140,7 @@
   reg  [18:0] init_tap_reg;
   reg  [19:0] init_power_reg;
   reg  [15:0] strobes_replaced;
+  reg  [15:0] switches;
   reg  [15:0] packets_dropped;
   reg  [15:0] pair_drops;
 
@@ -200,6 +203,7 @@
       strobes_replaced <= 16'd0;
       packets_dropped  <= 16'd0;
       pair_drops       <= 16'd0;
+      switches         <= 16'd0;
     end else begin
       if (strobe_replaced & (strobes_replaced != 16'hffff))
         strobes_replaced <= strobes_replaced + 16'd1;
@@ -207,6 +211,8 @@
         packets_dropped <= packets_dropped + 16'd1;
       if (pair_drop & (pair_drops != 16'hffff))
         pair_drops <= pair_drops + 16'd1;
+      if (swap & (switches != 16'hffff))
+        switches <= switches + 16'd1;
     end
   end
 
@@ -216,7 +222,7 @@
   always @(*) begin
     case (payload[7:0])
       8'h00:   read_value = 32'h1ca17e01;
-      8'h01:   read_value = {22'd0, switch_pending, aligned, live_valid, live_context};
+      8'h01:   read_value = {14'd0, live_slot, switch_pending, aligned, live_valid, live_context};
       8'h02:   read_value = {17'd0, ref_amp_reg};
       8'h03:   read_value = {17'd0, sosf_seed_reg};
       8'h04:   read_value = {14'd0, scrambler_init_reg};
@@ -228,6 +234,7 @@
       8'h0a:   read_value = {16'd0, strobes_replaced};
       8'h0b:   read_value = {16'd0, packets_dropped};
       8'h0c:   read_value = {16'd0, pair_drops};
+      8'h0d:   read_value = {16'd0, switches};
       default: read_value = 32'd0;
     endcase
   end
--- a/rtl/dwell_seq.v
+++ b/rtl/dwell_seq.v
@@ -16,6 +16,7 @@
   output wire [9:0]      switch_position,
   input  wire            swap,
   output reg  [6:0]      live_context,
+  output reg  [7:0]      live_slot,
   output reg             live_valid,
   output reg             live_train,
   output reg  [3:0]      live_step,
@@ -95,6 +96,7 @@
   reg  [3:0] pending_avg;
   reg        pending_train;
   reg        pending_fresh;
+  reg  [7:0] pending_slot;
 
   wire       keep_now = ~pending_fresh & live_valid & (pending_context == live_context);
   wire       save_busy = |swap_step[LOW_STEP-1:0];
@@ -149,6 +151,14 @@
     end
   end
 
+  // Plan entry of the pending switch, replaced with it by a later strobe
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      pending_slot <= 8'd0;
+    else if (strobe_port)
+      pending_slot <= slot_port;
+  end
+
   assign switch_pending = pending;
   assign switch_ready = ready & ~strobe_port;
   assign switch_position = position;
@@ -180,6 +190,7 @@
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       live_context <= 7'd0;
+      live_slot    <= 8'd0;
       live_valid   <= 1'b0;
       live_train   <= 1'b0;
       live_step    <= 4'd0;
@@ -189,6 +200,7 @@
       restore_step <= {(LOW_STEP + 1){1'b0}};
     end else if (swap) begin
       live_context <= pending_context;
+      live_slot    <= pending_slot;
       live_valid   <= 1'b1;
       live_train   <= pending_train;
       live_step    <= pending_step;
--- a/rtl/ikaite_eq.v
+++ b/rtl/ikaite_eq.v
@@ -319,6 +319,7 @@
   wire        access_done;
   wire [63:0] access_read_data;
   wire        strobe_replaced;
+  wire [7:0]  live_slot;
 
   dwell_seq #(.LANES(LANES)) dwell (
     .clk              (clk_eq_root),
@@ -332,6 +333,7 @@
     .switch_position  (switch_position),
     .swap             (swap),
     .live_context     (live_context),
+    .live_slot        (live_slot),
     .live_valid       (live_valid),
     .live_train       (live_train),
     .live_step        (live_step),
@@ -486,10 +488,12 @@
     .init_power       (init_power),
     .shift_floor      (shift_floor),
     .live_context     (live_context),
+    .live_slot        (live_slot),
     .live_valid       (live_valid),
     .aligned          (aligned),
     .switch_pending   (switch_pending),
     .strobe_replaced  (strobe_replaced),
+    .swap             (swap),
     .pair_drop        (pair_drop),
     .access_request   (access_request),
     .access_target    (access_target),
