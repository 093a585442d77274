diff --git a/rtl/beam/ttm_beam.sv b/rtl/beam/ttm_beam.sv
index fde29aa..db7e986 100644
--- a/rtl/beam/ttm_beam.sv
+++ b/rtl/beam/ttm_beam.sv
@@ -346,6 +346,7 @@ module ttm_beam
     .beam_id         (beam_id),
     .shot            (shot),
     .epoch_tick      (epoch_tick),
+    .clear           (!func_allow),
     .fifo_empty      (fifo_empty),
     .fifo_read       (fifo_read),
     .fifo_read_valid (fifo_read_valid),
diff --git a/rtl/beam/ttm_chan_fifo.sv b/rtl/beam/ttm_chan_fifo.sv
index 76a2b8a..a339f76 100644
--- a/rtl/beam/ttm_chan_fifo.sv
+++ b/rtl/beam/ttm_chan_fifo.sv
@@ -77,6 +77,13 @@ module ttm_chan_fifo (
       level <= level_next;
       full <= level_next[9];
       above_watermark <= level_next >= watermark;
+
+      // Words queued when BIST starts are discarded uncounted
+      if (!func_allow) begin
+        write_pointer <= '0;
+        read_pointer <= '0;
+        level <= '0;
+      end
     end
   end
 
@@ -87,6 +94,9 @@ module ttm_chan_fifo (
     if (!rst_n) begin
       before_latest <= '0;
       before_older <= '0;
+    end else if (!func_allow) begin
+      before_latest <= '0;
+      before_older <= '0;
     end else if (epoch_tick) begin
       before_older <= (read && (before_latest != 10'd0)) ? before_latest - 10'd1 : before_latest;
       before_latest <= read ? level - 10'd1 : level;
diff --git a/rtl/merge/ttm_beam_tree.sv b/rtl/merge/ttm_beam_tree.sv
index d8bdea7..1eca493 100644
--- a/rtl/merge/ttm_beam_tree.sv
+++ b/rtl/merge/ttm_beam_tree.sv
@@ -8,6 +8,7 @@ module ttm_beam_tree (
   input  logic [1:0]   beam_id,
   input  logic [31:0]  shot,
   input  logic         epoch_tick,
+  input  logic         clear,
   input  logic [3:0]   fifo_empty,
   output logic [3:0]   fifo_read,
   input  logic [3:0]   fifo_read_valid,
@@ -78,6 +79,7 @@ module ttm_beam_tree (
       .shot            (shot[7:0]),
       .floor_byte      (floor_byte),
       .epoch_tick      (epoch_tick),
+      .clear           (clear),
       .fifo_empty      (fifo_empty[c]),
       .fifo_read       (fifo_read[c]),
       .read_valid      (fifo_read_valid[c]),
@@ -121,6 +123,7 @@ module ttm_beam_tree (
       .rst_n       (rst_n),
       .shot        (shot),
       .epoch_tick  (epoch_tick),
+      .clear       (clear),
       .a_record    (channel_record[2*n]),
       .a_none      (channel_none[2*n]),
       .a_key       (channel_key[2*n]),
@@ -166,6 +169,7 @@ module ttm_beam_tree (
     .rst_n       (rst_n),
     .shot        (shot),
     .epoch_tick  (epoch_tick),
+    .clear       (clear),
     .a_record    (leaf_record[0]),
     .a_none      (leaf_none[0]),
     .a_key       (leaf_key[0]),
diff --git a/rtl/merge/ttm_merge_node.sv b/rtl/merge/ttm_merge_node.sv
index 5294d89..479e251 100644
--- a/rtl/merge/ttm_merge_node.sv
+++ b/rtl/merge/ttm_merge_node.sv
@@ -11,6 +11,7 @@ module ttm_merge_node #(
   input  logic               rst_n,
   input  logic [31:0]        shot,
   input  logic               epoch_tick,
+  input  logic               clear,
 
   input  logic               a_record,
   input  logic               a_none,
@@ -154,6 +155,8 @@ module ttm_merge_node #(
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
       count <= 2'd0;
+    end else if (clear) begin
+      count <= 2'd0;
     end else begin
       count <= count - {1'b0, out_pop} + {1'b0, move};
     end
diff --git a/rtl/merge/ttm_prefetch.sv b/rtl/merge/ttm_prefetch.sv
index d0bd4aa..0da8ae0 100644
--- a/rtl/merge/ttm_prefetch.sv
+++ b/rtl/merge/ttm_prefetch.sv
@@ -8,6 +8,7 @@ module ttm_prefetch (
   input  logic [7:0]  shot,
   input  logic [7:0]  floor_byte,
   input  logic        epoch_tick,
+  input  logic        clear,
 
   input  logic        fifo_empty,
   output logic        fifo_read,
@@ -94,6 +95,8 @@ module ttm_prefetch (
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
       count <= 2'd0;
+    end else if (clear) begin
+      count <= 2'd0;
     end else begin
       count <= count - {1'b0, pop} + {1'b0, keep};
     end
diff --git a/rtl/merge/ttm_top_merge.sv b/rtl/merge/ttm_top_merge.sv
index 3430e8c..d9902ad 100644
--- a/rtl/merge/ttm_top_merge.sv
+++ b/rtl/merge/ttm_top_merge.sv
@@ -93,6 +93,7 @@ module ttm_top_merge (
       .rst_n       (rst_n),
       .shot        (shot),
       .epoch_tick  (1'b0),
+      .clear       (1'b0),
       .a_record    (port_record[2*n]),
       .a_none      (port_none[2*n]),
       .a_key       (port_key[2*n]),
@@ -135,6 +136,7 @@ module ttm_top_merge (
     .rst_n       (rst_n),
     .shot        (shot),
     .epoch_tick  (1'b0),
+    .clear       (1'b0),
     .a_record    (pair_record[0]),
     .a_none      (pair_none[0]),
     .a_key       (pair_key[0]),
diff --git a/rtl/top/ttm_serializer.sv b/rtl/top/ttm_serializer.sv
index 4189cfc..75f624e 100644
--- a/rtl/top/ttm_serializer.sv
+++ b/rtl/top/ttm_serializer.sv
@@ -66,18 +66,25 @@ module ttm_serializer (
       rest       <= '0;
       out_data   <= '0;
       out_valid  <= 1'b0;
-    end else if (!boundary) begin
-      beats_left <= beats_left - 2'd1;
-      rest       <= {rest[31:0], 16'd0};
-      out_data   <= rest[47:32];
-      out_valid  <= 1'b1;
-    end else if (send) begin
-      beats_left <= 2'd3;
-      rest       <= head[47:0];
-      out_data   <= head[63:48];
-      out_valid  <= 1'b1;
     end else begin
-      out_valid  <= 1'b0;
+      if (!boundary) begin
+        beats_left <= beats_left - 2'd1;
+        rest       <= {rest[31:0], 16'd0};
+        out_data   <= rest[47:32];
+        out_valid  <= 1'b1;
+      end else if (send) begin
+        beats_left <= 2'd3;
+        rest       <= head[47:0];
+        out_data   <= head[63:48];
+        out_valid  <= 1'b1;
+      end else begin
+        out_valid  <= 1'b0;
+      end
+
+      // A halted path shows 0 on the lanes
+      if (halted) begin
+        out_data <= '0;
+      end
     end
   end
 
