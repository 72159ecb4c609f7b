ECO 1: clipped-code event, RTL changes against release 1.0

--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -50,7 +50,8 @@
   input  logic        fit_accum,
   input  logic        realign_toggle,
   input  logic        block_toggle,
-  input  logic [7:0]  block_gray
+  input  logic [7:0]  block_gray,
+  input  logic        clip_toggle
 );
 
   localparam logic [3:0] RegId      = 4'd0;
@@ -89,6 +90,7 @@
   logic table_ack_seen;
   logic realign_seen;
   logic block_seen;
+  logic clip_seen;
   logic [7:0] gray_seen;
 
   assign drst_seen = drst_hclk;
@@ -177,6 +179,13 @@
     .q   (block_seen)
   );
 
+  sync_bit u_clip_sync (
+    .clk (hclk),
+    .rst (1'b0),
+    .d   (clip_toggle),
+    .q   (clip_seen)
+  );
+
   for (genvar k = 0; k < 8; k++) begin : g_gray
     sync_bit u_gray_sync (
       .clk (hclk),
@@ -206,17 +215,25 @@
   // drst never shows before the reset itself.
   logic [1:0] realign_trail;
   logic [1:0] block_trail;
+  logic [1:0] clip_trail;
   logic       realign_event;
   logic       block_event;
+  logic       clip_event;
 
   always_ff @(posedge hclk) begin
     realign_trail <= {realign_trail[0], realign_seen};
     block_trail <= {block_trail[0], block_seen};
+    clip_trail <= {clip_trail[0], clip_seen};
   end
 
   assign realign_event = (realign_trail[0] ^ realign_trail[1]) & ~drst_mask;
   assign block_event = (block_trail[0] ^ block_trail[1]) & ~drst_mask;
 
+  // The clip toggle is reset on a free branch at the first edge of a dclk reset and keeps its value when the
+  // reset ends, so its change is masked only while hclk sees the reset. The first clip after the reset comes
+  // too late for the longer mask, which would drop it.
+  assign clip_event = (clip_trail[0] ^ clip_trail[1]) & ~drst_seen;
+
   // Decode the address phase
   logic       take;
   logic [3:0] index;
@@ -447,19 +464,19 @@
   end
 
   // Update the events
-  logic [2:0] events;
-  logic [2:0] events_clear;
-  logic [2:0] events_set;
-  logic [2:0] events_next;
+  logic [3:0] events;
+  logic [3:0] events_clear;
+  logic [3:0] events_set;
+  logic [3:0] events_next;
 
-  assign events_clear = (data_write && (data_index == RegEvents)) ? hwdata[2:0] : 3'd0;
-  assign events_set = {block_event, drst_seen, realign_event};
+  assign events_clear = (data_write && (data_index == RegEvents)) ? hwdata[3:0] : 4'd0;
+  assign events_set = {clip_event, block_event, drst_seen, realign_event};
 
   assign events_next = (events & ~events_clear) | events_set;
 
   always_ff @(posedge hclk) begin
     if (hrst) begin
-      events <= 3'b010;
+      events <= 4'b0010;
     end else begin
       events <= events_next;
     end
@@ -497,7 +514,7 @@
       RegFloor: stored_word = {7'd0, sh_energy_floor};
       RegStepmax: stored_word = {16'd0, sh_step_max};
       RegStatus: stored_word = {25'd0, status};
-      RegEvents: stored_word = {29'd0, events_next};
+      RegEvents: stored_word = {28'd0, events_next};
       RegBlocks: stored_word = {24'd0, blocks & {8{~drst_mask}}};
       RegSnap: stored_word = snap_valid_seen ? {1'b1, 3'd0, snap_cur, snap_adc} : 32'd0;
       default: stored_word = 32'd0;
--- a/rtl/dpd.sv
+++ b/rtl/dpd.sv
@@ -200,6 +200,7 @@
   logic        realign_toggle;
   logic        block_toggle;
   logic [7:0]  block_gray;
+  logic        clip_toggle;
 
   ahb_regs #(
     .LANES (LANES)
@@ -251,7 +252,8 @@
     .fit_accum         (fit_accum),
     .realign_toggle    (realign_toggle),
     .block_toggle      (block_toggle),
-    .block_gray        (block_gray)
+    .block_gray        (block_gray),
+    .clip_toggle       (clip_toggle)
   );
 
   logic        cap_en;
@@ -350,29 +352,64 @@
   logic [13:0] lane_out_code [LANES];
   logic [1:0]  lane_out_marker [LANES];
   logic        lane_out_valid [LANES];
+  logic        lane_out_clipped [LANES];
 
   for (genvar i = 0; i < LANES; i++) begin : u_lane
     lane u_lane (
-      .clk        (dclk_lane),
-      .rst        (drst),
-      .in_code    (lane_in_code[i]),
-      .in_marker  (lane_in_marker[i]),
-      .in_prev    (lane_in_prev[i]),
-      .in_valid   (s0_valid),
-      .in_rd      (s0_rd),
-      .bus_valid  (bus_valid),
-      .bus_write  (bus_write),
-      .bus_bank   (bus_bank),
-      .bus_addr   (bus_addr),
-      .bus_wdata  (bus_wdata),
-      .out_code   (lane_out_code[i]),
-      .out_marker (lane_out_marker[i]),
-      .out_valid  (lane_out_valid[i]),
-      .rd_even    (rd_even[i]),
-      .rd_odd     (rd_odd[i])
+      .clk         (dclk_lane),
+      .rst         (drst),
+      .in_code     (lane_in_code[i]),
+      .in_marker   (lane_in_marker[i]),
+      .in_prev     (lane_in_prev[i]),
+      .in_valid    (s0_valid),
+      .in_rd       (s0_rd),
+      .bus_valid   (bus_valid),
+      .bus_write   (bus_write),
+      .bus_bank    (bus_bank),
+      .bus_addr    (bus_addr),
+      .bus_wdata   (bus_wdata),
+      .out_code    (lane_out_code[i]),
+      .out_marker  (lane_out_marker[i]),
+      .out_valid   (lane_out_valid[i]),
+      .out_clipped (lane_out_clipped[i]),
+      .rd_even     (rd_even[i]),
+      .rd_odd      (rd_odd[i])
     );
   end
 
+  // Pace the clipped-code toggle
+  // Lanes can clip in every cycle, so the toggle flips at most once in 16 cycles and clips in between wait as
+  // one pending flip. Each level then lasts more than four hclk cycles, and hclk sees every change.
+  logic       clip_any;
+  logic       clip_flip;
+  logic       clip_pending;
+  logic [3:0] clip_wait;
+
+  always_comb begin
+    clip_any = 1'b0;
+    for (int i = 0; i < LANES; i++) begin
+      clip_any = clip_any | lane_out_clipped[i];
+    end
+  end
+
+  assign clip_flip = (clip_any | clip_pending) & (clip_wait == 4'd0);
+
+  always_ff @(posedge dclk_free) begin
+    if (drst) begin
+      clip_toggle <= 1'b0;
+      clip_pending <= 1'b0;
+      clip_wait <= 4'd0;
+    end else begin
+      if (clip_flip) begin
+        clip_toggle <= ~clip_toggle;
+        clip_wait <= 4'd15;
+      end else if (clip_wait != 4'd0) begin
+        clip_wait <= clip_wait - 4'd1;
+      end
+      clip_pending <= (clip_pending | clip_any) & ~clip_flip;
+    end
+  end
+
   // Output register
   logic [Width-1:0] dac_word;
 
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -16,6 +16,7 @@
   output logic [13:0] out_code,
   output logic [1:0]  out_marker,
   output logic        out_valid,
+  output logic        out_clipped,
   output logic [31:0] rd_even,
   output logic [31:0] rd_odd
 );
@@ -161,17 +162,18 @@
 
   // Interpolator
   lane_interp u_interp (
-    .clk      (clk),
-    .n00      (low_pair_s4[15:0]),
-    .n01      (low_pair_s4[31:16]),
-    .n10      (high_pair_s4[15:0]),
-    .n11      (high_pair_s4[31:16]),
-    .fr       (fr_s4),
-    .fc       (fc_s4),
-    .code_s7  (code[7]),
-    .code_s8  (code[8]),
-    .rd_s8    (rd[8]),
-    .out_code (out_code)
+    .clk         (clk),
+    .n00         (low_pair_s4[15:0]),
+    .n01         (low_pair_s4[31:16]),
+    .n10         (high_pair_s4[15:0]),
+    .n11         (high_pair_s4[31:16]),
+    .fr          (fr_s4),
+    .fc          (fc_s4),
+    .code_s7     (code[7]),
+    .code_s8     (code[8]),
+    .rd_s8       (rd[8]),
+    .out_code    (out_code),
+    .out_clipped (out_clipped)
   );
 
   // Output stage
--- a/rtl/lane_interp.sv
+++ b/rtl/lane_interp.sv
@@ -11,7 +11,8 @@
   input  logic [13:0] code_s7,
   input  logic [13:0] code_s8,
   input  logic        rd_s8,
-  output logic [13:0] out_code
+  output logic [13:0] out_code,
+  output logic        out_clipped
 );
 
   logic [16:0] d0_s5;
@@ -187,4 +188,9 @@
     out_code <= rd_s8 ? corrected : code_s8;
   end
 
+  // Flag a corrected code that saturated
+  always_ff @(posedge clk) begin
+    out_clipped <= rd_s8 & (level[15] | level[14]);
+  end
+
 endmodule
