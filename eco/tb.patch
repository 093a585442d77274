diff --git a/tb/runs.txt b/tb/runs.txt
index 8d024b5..b62a8f1 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -12,3 +12,4 @@
 +test=epochs +seed=9
 +test=registers +seed=10
 +test=dead_link +seed=11
++test=bist_queued +seed=12
diff --git a/tb/ttm_ref_pkg.sv b/tb/ttm_ref_pkg.sv
index 9c073d4..b4cd567 100644
--- a/tb/ttm_ref_pkg.sv
+++ b/tb/ttm_ref_pkg.sv
@@ -637,6 +637,19 @@ package ttm_ref_pkg;
     function int expected_left();
       return next_hit - hit_done.num();
     endfunction
+
+    // Hits still expected are given up, so that none of them may leave later
+    function int withdraw_expected();
+      int count;
+      count = 0;
+      foreach (hit_choices[hit])
+        if (!hit_done.exists(hit)) begin
+          hit_done[hit] = 1;
+          count++;
+        end
+      expected.delete();
+      return count;
+    endfunction
   endclass
 
 endpackage
diff --git a/tb/ttm_tb.sv b/tb/ttm_tb.sv
index 02c6708..0ffaa61 100644
--- a/tb/ttm_tb.sv
+++ b/tb/ttm_tb.sv
@@ -474,9 +474,59 @@ module ttm_tb;
     fire_hold--;
   endtask
 
+  // ------------------------------------------------------------
+  // out_data after an output-path reset
+  // ------------------------------------------------------------
+  // Beats are watched from just before the write takes effect. out_data
+  // may keep its last value for OUT_DATA_CLEAR_CYCLES idle beats after
+  // out_valid falls and must then read 0 until the first record after the
+  // release. If out_valid was already low, the rule applies from the time
+  // by which the request has surely reached rec_clk.
+  localparam real OUT_RESET_REACH_NS    = 300.0;
+  localparam int  OUT_DATA_CLEAR_CYCLES = 2;
+
+  int out_resets_requested = 0;
+  int out_resets_checked   = 0;
+
+  task automatic check_out_data_cleared();
+    realtime reached;
+    bit      idle_from_start;
+    bit      failed;
+    int      idle_beats;
+    #(u_spi.EFFECT_NS - 100.0);
+    reached = $realtime + 100.0 + OUT_RESET_REACH_NS;
+    idle_from_start = 1;
+    failed = 0;
+    idle_beats = 0;
+    forever begin
+      @(negedge out_fclk);
+      if (out_valid === 1'b1) begin
+        if ($realtime > reached)
+          break;
+        idle_from_start = 0;
+        idle_beats = 0;
+      end else begin
+        idle_beats++;
+        if ((idle_from_start ? $realtime > reached : idle_beats > OUT_DATA_CLEAR_CYCLES) &&
+            out_data !== 16'h0 && !failed) begin
+          failed = 1;
+          report_error($sformatf("out_data reads %04h on idle beat %0d after an output-path reset", out_data,
+                                 idle_beats));
+        end
+      end
+    end
+    out_resets_checked++;
+  endtask
+
   task automatic ctrl_write(logic [31:0] value, int effect, logic [3:0] links);
     bit output_path;
     output_path = value[8] || ctrl_value[8];
+    if (value[8] && !ctrl_value[8]) begin
+      out_resets_requested++;
+      fork
+        check_out_data_cleared();
+      join_none
+    end
     ctrl_value = value;
     write_effect(top_address(TOP_CTRL), value, effect, links, output_path);
   endtask
@@ -969,6 +1019,7 @@ module ttm_tb;
       "epochs":      test_epochs();
       "registers":   test_registers();
       "dead_link":   test_dead_link();
+      "bist_queued": test_bist_queued();
       default:    report_error($sformatf("unknown test %s", test_name));
     endcase
     finish();
diff --git a/tb/ttm_tb_tests.svh b/tb/ttm_tb_tests.svh
index e4cdc87..605c44c 100644
--- a/tb/ttm_tb_tests.svh
+++ b/tb/ttm_tb_tests.svh
@@ -930,6 +930,10 @@
     quiesce();
     read_counters(now, 0);
     void'(check_accounting(now, zero_counters()));
+    $display("resets: out_data checked after %0d of %0d output-path resets", out_resets_checked, out_resets_requested);
+    if (out_resets_requested < 10 || out_resets_checked != out_resets_requested)
+      report_error($sformatf("out_data was checked after %0d of %0d output-path resets, 10 expected",
+                             out_resets_checked, out_resets_requested));
   endtask
 
   // ------------------------------------------------------------
@@ -1114,6 +1118,7 @@
   task automatic test_epochs();
     ttm_random      rng;
     chip_counters_t counters;
+    chip_counters_t base;
     logic [31:0]    data;
     logic [31:0]    discard_before;
 
@@ -1251,6 +1256,50 @@
 
     read_counters(counters, 0);
     void'(check_accounting(counters, zero_counters()));
+
+    // First read of every channel after a beam reset, at a shot byte of
+    // 128 or more, so that a released key of 0 reads as ahead. Each channel
+    // also keeps its last key in the prefetch from 130 shots before, which
+    // reads as ahead too, and the other channel of its pair holds a larger
+    // key meanwhile. Even channels are read first in one round and odd ones
+    // in the next.
+    base = counters;
+    clear_record_counts();
+    for (int round = 0; round < 2; round++) begin
+      advance_to_group((model.group | 32'hFF) + 1);
+      fire_now();
+      for (int n = 0; n < 4; n++)
+        for (int c = 0; c < 4; c++)
+          script_hit(n, c, 10);
+      #(1500.0);
+      fire_now();
+      drain();
+      expect_all_left("keys left in every channel");
+      advance_to_group(model.group + 130);
+      ctrl_write(ctrl_value | 32'hF0, EFFECT_BEAM_HOLD, 4'hF);
+      ctrl_write(ctrl_value & ~32'hF0, EFFECT_BEAM_FREE, 4'hF);
+      for (int b = 0; b < 4; b++) begin
+        // every record had left, so the reset lost none
+        model.ledger[b].records_lost = 0;
+        base.beam[b] = zero_counters().beam[b];
+        set_channel_delay(b, round, 5 * 65536);
+        set_channel_delay(b, 2 + round, 5 * 65536);
+        beam_enable(b, 1);
+      end
+      fire_now();
+      for (int n = 0; n < 4; n++) begin
+        script_hit(n, 1 - round, 20);
+        script_hit(n, round, 1);
+        script_hit(n, 3 - round, 20);
+        script_hit(n, 2 + round, 1);
+      end
+      #(1500.0);
+      fire_now();
+      drain();
+      expect_all_left($sformatf("first reads of the %s channels after a beam reset", round == 0 ? "even" : "odd"));
+    end
+    read_counters(counters, 0);
+    void'(check_accounting(counters, base));
   endtask
 
   // ------------------------------------------------------------
@@ -1458,3 +1507,148 @@
     if (counters.beam[pulled].resync == 0)
       report_error($sformatf("beam %0d took no resynchronisation word while its link was pulled", pulled));
   endtask
+
+  // ------------------------------------------------------------
+  // bist_queued: BIST on disabled beams that still hold words
+  // ------------------------------------------------------------
+  // Records that can sit downstream of one channel FIFO: prefetch and two
+  // reads in flight, beam nodes and output register, then the top (port
+  // buffer, nodes, output FIFO and the record in the serializer).
+  localparam int BELOW_FIFO = 3 + 2 + 3 * 2 + 1 + 5 + 3 * 2 + 32 + 1;
+
+  // Records that the top can hold for all beams together
+  localparam int TOP_HELD = 4 * 5 + 3 * 2 + 32 + 1;
+
+  // time in which the top's records leave once rec_clk runs again
+  localparam real TOP_DRAIN_US = 20.0;
+
+  task automatic test_bist_queued();
+    ttm_random      rng;
+    chip_counters_t counters;
+    chip_counters_t base;
+    logic [31:0]    data;
+    longint         seen_at_stop;
+    longint         left;
+    longint         queued;
+    int             withdrawn;
+    int             waited;
+    bit             over_top;
+
+    rng = new(seed * 7 + 15);
+    setup_all(rng, 60, 1, 65536, 4'b0000, 70000, WATERMARK_RESET);
+    for (int n = 0; n < 4; n++)
+      frontend[n].hit_percent = 25;
+    traffic(1);
+    start_laser(2000.0);
+    run_us(10.0);
+
+    // The laser stops, so that no key ages while the beams hold their
+    // words, and the output is held off while every link sends at full rate.
+    laser_on = 0;
+    while ($realtime < last_fire + real'(window_cycles) * core_period + 500.0)
+      #(100.0);
+    rec_clock_on = 0;
+    seen_at_stop = u_recorder.record_count;
+    for (int n = 0; n < 4; n++) begin
+      frontend[n].hit_percent = 100;
+      frontend[n].hit_budget = 400;
+    end
+    for (int n = 0; n < 4; n++)
+      while (frontend[n].hit_budget != 0)
+        #(200.0);
+    #(1000.0);
+    traffic(0);
+    for (int n = 0; n < 4; n++)
+      frontend[n].hit_budget = -1;
+    for (int b = 0; b < 4; b++)
+      for (int c = 0; c < 4; c++) begin
+        queued = model.ledger[b].admit_possible[c] - records_seen[b][c];
+        if (queued <= BELOW_FIFO)
+          report_error($sformatf("bist_queued: beam %0d channel %0d holds %0d records, so its FIFO may be empty",
+                                 b, c, queued));
+      end
+
+    // every beam disabled and BIST started at once, well before the beams could drain
+    for (int b = 0; b < 4; b++)
+      beam_enable(b, 0);
+    top_write(TOP_BIST_CTRL, 32'h1);
+    top_read(TOP_BIST_CTRL, data);
+    if (data[3] !== 1'b0 || data[1] !== 1'b1)
+      report_error($sformatf("bist_queued: BIST_CTRL reads %08h after a start on disabled beams", data));
+    waited = 0;
+    do begin
+      run_us(10.0);
+      top_read(TOP_BIST_CTRL, data);
+      waited++;
+    end while (data[2] !== 1'b1 && waited < 10);
+    if (data[2] !== 1'b1)
+      report_error($sformatf("bist_queued: BIST does not finish: BIST_CTRL reads %08h", data));
+    expect_top(TOP_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL");
+
+    // the queued words are gone, so every beam is drained with the output still held off
+    for (int b = 0; b < 4; b++) begin
+      beam_read(b, BEAM_STATUS, data);
+      if (data[0] !== 1'b1)
+        report_error($sformatf("beam %0d STATUS reads %08h after BIST, not drained", b, data));
+    end
+    for (int b = 0; b < 4; b++) begin
+      foreach (model.beams[b].cal_known[i])
+        model.beams[b].cal_known[i] = 0;
+      load_cal_bins(b, rng);
+      expect_accepted(b);
+    end
+
+    // Only the records held in the top may leave, all of them soon after
+    // rec_clk runs again. Every other hit queued before BIST is lost.
+    rec_clock_on = 1;
+    over_top = 0;
+    repeat (int'(TOP_DRAIN_US * 10.0)) begin
+      #(100.0);
+      if (!over_top && u_recorder.record_count - seen_at_stop > TOP_HELD) begin
+        over_top = 1;
+        report_error($sformatf("bist_queued: more than the %0d records that the top holds left after BIST started",
+                               TOP_HELD));
+      end
+    end
+    left = u_recorder.record_count - seen_at_stop;
+    withdrawn = model.withdraw_expected();
+    $display("bist_queued: %0d records left after BIST, %0d queued hits given up", left, withdrawn);
+    run_us(5.0);
+    if (u_recorder.record_count != seen_at_stop + left)
+      report_error($sformatf("bist_queued: %0d records left more than %0.0f us after rec_clk ran again",
+                             u_recorder.record_count - seen_at_stop - left, TOP_DRAIN_US));
+
+    // Fewer than 64 shots have passed since the chip reset, so no record
+    // can have turned stale or been discarded, and none of their counters moves.
+    if (model.group >= STALE_AGE)
+      report_error($sformatf("bist_queued: %0d shots before BIST, so records could turn stale", model.group));
+    read_counters(counters, READ_DROPS | READ_EXTRAS);
+    check_range("TOP_STALE", counters.top_stale, 0, 0);
+    check_range("TOP_DISCARD", counters.top_discard, 0, 0);
+    for (int b = 0; b < 4; b++) begin
+      check_range($sformatf("beam %0d CNT_STALE", b), counters.beam[b].stale, 0, 0);
+      check_range($sformatf("beam %0d CNT_DISCARD", b), counters.beam[b].discard, 0, 0);
+    end
+    check_range("OUT_RECORDS", counters.out_records, records_total & 64'hFFFF, records_total & 64'hFFFF);
+    for (int b = 0; b < 4; b++)
+      model.ledger[b].records_lost = 1;
+    void'(check_accounting(counters, zero_counters()));
+
+    // enabled again: every new hit accounted for from the counters read above
+    base = counters;
+    for (int b = 0; b < 4; b++)
+      model.ledger[b].clear();
+    clear_record_counts();
+    for (int b = 0; b < 4; b++)
+      beam_enable(b, 1);
+    for (int n = 0; n < 4; n++)
+      frontend[n].hit_percent = 25;
+    traffic(1);
+    start_laser(2000.0);
+    run_us(12.0);
+    quiesce();
+    read_counters(counters, READ_DROPS | READ_EXTRAS);
+    void'(check_accounting(counters, base));
+    if (records_total == 0)
+      report_error("bist_queued: no record left after the beams were enabled again");
+  endtask
