ECO 2: direction of clipped codes, RTL changes against release 1.2

--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -51,7 +51,9 @@ module ahb_regs #(
   input  logic        realign_toggle,
   input  logic        block_toggle,
   input  logic [7:0]  block_gray,
-  input  logic        clip_toggle
+  input  logic        clip_toggle,
+  input  logic        clip_high_toggle,
+  input  logic        clip_low_toggle
 );
 
   localparam logic [3:0] RegId      = 4'd0;
@@ -91,6 +93,8 @@ module ahb_regs #(
   logic realign_seen;
   logic block_seen;
   logic clip_seen;
+  logic clip_high_seen;
+  logic clip_low_seen;
   logic [7:0] gray_seen;
 
   assign drst_seen = drst_hclk;
@@ -186,6 +190,20 @@ module ahb_regs #(
     .q   (clip_seen)
   );
 
+  sync_bit u_clip_high_sync (
+    .clk (hclk),
+    .rst (1'b0),
+    .d   (clip_high_toggle),
+    .q   (clip_high_seen)
+  );
+
+  sync_bit u_clip_low_sync (
+    .clk (hclk),
+    .rst (1'b0),
+    .d   (clip_low_toggle),
+    .q   (clip_low_seen)
+  );
+
   for (genvar k = 0; k < 8; k++) begin : g_gray
     sync_bit u_gray_sync (
       .clk (hclk),
@@ -216,14 +234,20 @@ module ahb_regs #(
   logic [1:0] realign_trail;
   logic [1:0] block_trail;
   logic [1:0] clip_trail;
+  logic [1:0] clip_high_trail;
+  logic [1:0] clip_low_trail;
   logic       realign_event;
   logic       block_event;
   logic       clip_event;
+  logic       clip_high_event;
+  logic       clip_low_event;
 
   always_ff @(posedge hclk) begin
     realign_trail <= {realign_trail[0], realign_seen};
     block_trail <= {block_trail[0], block_seen};
     clip_trail <= {clip_trail[0], clip_seen};
+    clip_high_trail <= {clip_high_trail[0], clip_high_seen};
+    clip_low_trail <= {clip_low_trail[0], clip_low_seen};
   end
 
   assign realign_event = (realign_trail[0] ^ realign_trail[1]) & ~drst_mask;
@@ -233,6 +257,8 @@ module ahb_regs #(
   // reset ends, so its change is masked only while hclk sees the reset. The first clip after the reset comes
   // too late for the longer mask, which would drop it.
   assign clip_event = (clip_trail[0] ^ clip_trail[1]) & ~drst_seen;
+  assign clip_high_event = (clip_high_trail[0] ^ clip_high_trail[1]) & ~drst_seen;
+  assign clip_low_event = (clip_low_trail[0] ^ clip_low_trail[1]) & ~drst_seen;
 
   // Decode the address phase
   logic       take;
@@ -464,19 +490,19 @@ module ahb_regs #(
   end
 
   // Update the events
-  logic [3:0] events;
-  logic [3:0] events_clear;
-  logic [3:0] events_set;
-  logic [3:0] events_next;
+  logic [5:0] events;
+  logic [5:0] events_clear;
+  logic [5:0] events_set;
+  logic [5:0] events_next;
 
-  assign events_clear = (data_write && (data_index == RegEvents)) ? hwdata[3:0] : 4'd0;
-  assign events_set = {clip_event, block_event, drst_seen, realign_event};
+  assign events_clear = (data_write && (data_index == RegEvents)) ? hwdata[5:0] : 6'd0;
+  assign events_set = {clip_low_event, clip_high_event, clip_event, block_event, drst_seen, realign_event};
 
   assign events_next = (events & ~events_clear) | events_set;
 
   always_ff @(posedge hclk) begin
     if (hrst) begin
-      events <= 4'b0010;
+      events <= 6'b000010;
     end else begin
       events <= events_next;
     end
@@ -514,7 +540,7 @@ module ahb_regs #(
       RegFloor: stored_word = {7'd0, sh_energy_floor};
       RegStepmax: stored_word = {16'd0, sh_step_max};
       RegStatus: stored_word = {25'd0, status};
-      RegEvents: stored_word = {28'd0, events_next};
+      RegEvents: stored_word = {26'd0, events_next};
       RegBlocks: stored_word = {24'd0, blocks & {8{~drst_mask}}};
       RegSnap: stored_word = snap_valid_seen ? {1'b1, 3'd0, snap_cur, snap_adc} : 32'd0;
       default: stored_word = 32'd0;
--- a/rtl/dpd.sv
+++ b/rtl/dpd.sv
@@ -201,6 +201,8 @@ module dpd #(
   logic        block_toggle;
   logic [7:0]  block_gray;
   logic        clip_toggle;
+  logic        clip_high_toggle;
+  logic        clip_low_toggle;
 
   ahb_regs #(
     .LANES (LANES)
@@ -253,7 +255,9 @@ module dpd #(
     .realign_toggle    (realign_toggle),
     .block_toggle      (block_toggle),
     .block_gray        (block_gray),
-    .clip_toggle       (clip_toggle)
+    .clip_toggle       (clip_toggle),
+    .clip_high_toggle  (clip_high_toggle),
+    .clip_low_toggle   (clip_low_toggle)
   );
 
   logic        cap_en;
@@ -410,6 +414,47 @@ module dpd #(
     end
   end
 
+  // Tell the direction of each clip
+  // A corrected code that clipped leaves the lane as 16383 or as 0, so its top bit gives the direction.
+  logic clip_high_any;
+  logic clip_low_any;
+
+  always_comb begin
+    clip_high_any = 1'b0;
+    clip_low_any = 1'b0;
+    for (int i = 0; i < LANES; i++) begin
+      clip_high_any = clip_high_any | (lane_out_clipped[i] & lane_out_code[i][13]);
+      clip_low_any = clip_low_any | (lane_out_clipped[i] & ~lane_out_code[i][13]);
+    end
+  end
+
+  // Pace the direction toggles
+  // Each flips only in a cycle in which clip_toggle flips, so that its levels last as long. A direction seen
+  // while the pacing waits is kept until the wait ends.
+  logic clip_wait_done;
+  logic clip_high_seen;
+  logic clip_low_seen;
+  logic clip_high_pending;
+  logic clip_low_pending;
+
+  assign clip_wait_done = (clip_wait == 4'd0);
+  assign clip_high_seen = clip_high_any | clip_high_pending;
+  assign clip_low_seen = clip_low_any | clip_low_pending;
+
+  always_ff @(posedge dclk_free) begin
+    if (drst) begin
+      clip_high_toggle <= 1'b0;
+      clip_low_toggle <= 1'b0;
+      clip_high_pending <= 1'b0;
+      clip_low_pending <= 1'b0;
+    end else begin
+      clip_high_toggle <= clip_high_toggle ^ (clip_high_seen & clip_wait_done);
+      clip_low_toggle <= clip_low_toggle ^ (clip_low_seen & clip_wait_done);
+      clip_high_pending <= clip_high_seen & ~clip_wait_done;
+      clip_low_pending <= clip_low_seen & ~clip_wait_done;
+    end
+  end
+
   // Output register
   logic [Width-1:0] dac_word;
 
