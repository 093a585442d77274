diff --git a/rtl/merge/ttm_beam_tree.sv b/rtl/merge/ttm_beam_tree.sv
--- a/rtl/merge/ttm_beam_tree.sv
+++ b/rtl/merge/ttm_beam_tree.sv
@@ -264,9 +264,13 @@
   logic [3:0] dropped_total;
   logic [2:0] dropped_carry;
 
-  assign dropped = 4'(arrival_discard[0]) + 4'(arrival_discard[1]) + 4'(arrival_discard[2])
-                 + 4'(arrival_discard[3]) + 4'(leaf_dropped[0]) + 4'(leaf_dropped[1])
-                 + 4'(root_dropped) + 4'(port_drop);
+  // While the clear holds the channels empty, words read before it are
+  // discarded uncounted: no discard of this cycle is counted, and only
+  // the carry of earlier cycles drains.
+  assign dropped = clear ? 4'd0
+                 : (4'(arrival_discard[0]) + 4'(arrival_discard[1]) + 4'(arrival_discard[2])
+                 +  4'(arrival_discard[3]) + 4'(leaf_dropped[0]) + 4'(leaf_dropped[1])
+                 +  4'(root_dropped) + 4'(port_drop));
   assign dropped_total = dropped + {1'b0, dropped_carry};
 
   always_ff @(posedge core_clk or negedge rst_n) begin
diff --git a/rtl/merge/ttm_top_merge.sv b/rtl/merge/ttm_top_merge.sv
--- a/rtl/merge/ttm_top_merge.sv
+++ b/rtl/merge/ttm_top_merge.sv
@@ -196,4 +196,36 @@
 
   pending_overflow: assert property (@(posedge core_clk) disable iff (!rst_n) dropped_pending < 8'd252);
 
+  // ----------------------------------------------------------------
+  // Record rate
+  // ----------------------------------------------------------------
+
+  // A credit is answered when the beam sends a record two cycles after it,
+  // which a beam does only from a backlog. A port without a credit in
+  // flight has nothing to answer, and counts as answered in flowing only.
+  let delivered(b, k) = $past(beam_rec_ready[b], k + 2) && $past(beam_rec_valid[b], k);
+  let taken(b, k) = $past(port_pop[b], k) && delivered(b, k);
+  let flowing(k) = $past(ignore, k) == 4'h0 && !$past(out_full, k) && $past(pair_dropped, k) == 2'b00
+                 && !$past(root_dropped, k) && ($past(beam_rec_ready, k + 2) & ~$past(beam_rec_valid, k)) == 4'h0;
+
+  // A port that the merge pops gives its credit back in the next cycle, and
+  // one popped in four cycles running, each with a record arriving for a
+  // credit, still holds a record: the port passes one record per cycle.
+  for (genvar b = 0; b < 4; b++) begin : g_rate
+    port_credit: assert property (@(posedge core_clk) disable iff (!rst_n)
+      port_pop[b] && !ignore[b] |=> beam_rec_ready[b] || ignore[b]);
+
+    port_rate: assert property (@(posedge core_clk) disable iff (!rst_n || ignore[b])
+      taken(b, 1) && taken(b, 2) && taken(b, 3) && taken(b, 4) |-> port_record[b]);
+  end
+
+  // Once the root has written, and for eight cycles every port is in use
+  // and has its credits answered, no record is dropped and the output FIFO
+  // has room, the root writes a record in every cycle.
+  root_rate: assert property (@(posedge core_clk) disable iff (!rst_n)
+    $past(out_write, 7) && flowing(7) && flowing(6) && flowing(5) && flowing(4) && flowing(3) && flowing(2)
+    && flowing(1) && ignore == 4'h0 && !out_full && pair_dropped == 2'b00 && !root_dropped
+    && ($past(beam_rec_ready, 2) & ~beam_rec_valid) == 4'h0
+    |-> out_write);
+
 endmodule
diff --git a/rtl/top/ttm_shot_unit.sv b/rtl/top/ttm_shot_unit.sv
--- a/rtl/top/ttm_shot_unit.sv
+++ b/rtl/top/ttm_shot_unit.sv
@@ -32,6 +32,7 @@
   logic [3:0]  forward;
   logic [3:0]  discard;
   logic [3:0]  missed;
+  logic [3:0]  missed_active;
 
   logic        group_open;
   logic [3:0]  joined;
@@ -81,7 +82,10 @@
   assign join_group     = marker_taken & group_open & ~window_expired & ~|(grant & joined);
   assign open_group     = marker_taken & ~join_group;
   assign close          = window_expired | (open_group & group_open);
-  assign missed         = close ? (active & ~joined) : 4'd0;
+  // Every enabled link that has not joined misses the closing group,
+  // one in soft reset too; only an active link owes its beam a resync.
+  assign missed         = close ? (link_enable & ~joined) : 4'd0;
+  assign missed_active  = missed & active;
 
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -118,7 +122,7 @@
       open_q             <= 1'b0;
     end else begin
       active_q           <= active;
-      resync_pending     <= (start | (missed & ~grant)) & ~resync_pending;
+      resync_pending     <= (start | (missed_active & ~grant)) & ~resync_pending;
       missed_group_event <= missed;
       valid_q            <= resync_pending | forward;
       open_q             <= open_group;
diff --git a/rtl/top/ttm_spi_slave.sv b/rtl/top/ttm_spi_slave.sv
--- a/rtl/top/ttm_spi_slave.sv
+++ b/rtl/top/ttm_spi_slave.sv
@@ -44,7 +44,9 @@
     .q     (sclk_sync)
   );
 
-  ttm_sync2 #(.RESET_VALUE(1'b1)) u_sync_cs_n (
+  // The cs_n synchronizer resets to 0, so that a spi_cs_n held low
+  // across reset never shows a fall; see the bit counter.
+  ttm_sync2 #(.RESET_VALUE(1'b0)) u_sync_cs_n (
     .clk   (core_clk),
     .rst_n (rst_n),
     .d     (spi_cs_n),
@@ -71,9 +73,12 @@
   assign sclk_fall = ~sclk_sync & sclk_last & ~cs_n_sync;
 
   // Bit counter
+  // It leaves reset at FrameBits, where a frame's bits are ignored, and
+  // starts a frame at 0 only once the synchronized spi_cs_n has been
+  // high: a frame is accepted only if spi_cs_n falls after reset.
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
-      bit_count <= '0;
+      bit_count <= FrameBits;
     end else if (cs_n_sync) begin
       bit_count <= '0;
     end else if (sclk_rise && bit_count != FrameBits) begin
