diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -17,6 +17,11 @@
 epochs run (section 4.1), and where this document describes those, it
 describes the ECO bench.
 
+Release 1.2 changes the RTL by a second functional ECO. Its bench is the
+ECO bench with eco/tb2.patch applied, built on the RTL with eco/rtl.patch
+and eco/rtl2.patch. It adds the checks of section 4.3, and where this
+document describes those, it describes the release 1.2 bench.
+
 1 Structure
 ===========
 
@@ -96,7 +101,10 @@
   beats for it.
 * spi_miso is low outside the read data bits and after spi_cs_n rises.
   It leaves a core_clk register, so it changes only at a rising edge of
-  core_clk, apart from the clear when rst_n falls.
+  core_clk, apart from the clear when rst_n falls. After every frame,
+  complete or cut short, it reads 0 from the third rising edge of core_clk
+  after spi_cs_n rises, sampled 2 ns after that edge for the pad, until
+  spi_cs_n falls again.
 * At start the model's compare rule is checked on the cases of the plan's
   review.
 
@@ -185,7 +193,8 @@
 The one-record-per-cycle rate at the partition port and the top root
 (cases R4, R7, M5 and M8) is not visible at the pins, which carry 25
 records per microsecond. The bench checks there that no record is lost or
-reordered while a beam or a channel streams from a backlog. The node cases
+reordered while a beam or a channel streams from a backlog. From release
+1.2 on, assertions in the top merge check the rate itself (section 4.3). The node cases
 N1 to N6 of the merge models are covered by the merge's own unit benches.
 
 Some faults change nothing at the pins, so no run can show them. A beam
@@ -289,11 +298,13 @@
 condition of the bound update          and out_stale only while the root holds no record. The top leaves
                                        out_none open and uses out_key and out_stale only with
                                        out_write, which needs a record.
-top port buffer: room_popped stuck     Unobservable. The port gives no credit in a cycle in which it is
-at 0                                   popped, so it passes about one record every two cycles instead of
-                                       one each cycle. No record is lost or added, and the rate stays
-                                       far above that of the output, one record every 4.7 core_clk
-                                       cycles behind a 32-record FIFO.
+top port buffer: room_popped stuck     Unobservable at the pins. The port gives no credit in a cycle in
+at 0                                   which it is popped, so it passes about one record every two cycles
+                                       instead of one each cycle. No record is lost or added, and the rate
+                                       stays far above that of the output, one record every 4.7 core_clk
+                                       cycles behind a 32-record FIFO. The rate assertions of release 1.2
+                                       catch it in every run (section 4.3), but the mutant check reads
+                                       the RTL without its assertions, so there it may still survive.
 prefetch: bit 7 of the age stuck at    Unreachable. It reads keys 193 to 255 shots behind as stale. An
 0 in the stale test of an entry        entry's key carries the shot of its beam's last marker, at most
                                        one shot behind the chip's when written into the FIFO. Before
@@ -324,6 +335,176 @@
                                        and once rec_clk runs both send the same records.
 =====================================  ================================================================
 
+4.3 Release 1.2 bench
+---------------------
+
+The release 1.2 bench changes the runs below. Each was run in the team's
+simulator on the RTL of release 1.1 and on the RTL of release 1.2, which
+carries the rate assertions of the top merge, and in Verilator 5.046 with
+the command of section 5 on release 1.2. Times are those of release 1.2 in
+Verilator, one run after another.
+
+================  ====  ============================================  ================  ======  =======
+Run               Seed  Change                                        RTL 1.1           1.2     Seconds
+================  ====  ============================================  ================  ======  =======
+every run         --    spi_miso after spi_cs_n rises (section 3)     pass              pass    --
+test=resets       3     SPI frames across rst_n, and the refill       fail, 3 errors    pass    4.1
+                        after an output-path reset with every beam
+                        backlogged
+test=links        4     link 2 held in soft reset for six fires       fail, 1 error     pass    4.9
+test=calib        7     a read of ID cut inside its data bits         pass              pass    6.5
+test=epochs       9     a channel 2 backlog read across an epoch      pass              pass    5.2
+                        change, then held through the next one
+test=bist_queued  12    BIST entry inside a discard burst             fail, 4 errors    pass    7.4
+================  ====  ============================================  ================  ======  =======
+
+The twelve runs took 45.2 s together on the ECO bench and 48.6 s on the
+release 1.2 bench, measured back to back, one run after another, on a
+shared machine with a load of about 10, where the same runs vary by 20 %
+from one measurement to the next. The simulated time of the twelve runs
+grew from 13.56 ms to 13.96 ms (2.9 %).
+
+The resets run sends two frames across a chip reset, each with rst_n
+pulsed for 20 ns while the sclk pauses and spi_cs_n stays low. The first
+is a write of CTRL[8] whose spi_cs_n fell before the pulse and whose 56
+bits all follow it. The second is a write cut by the pulse after 24 bits,
+whose last 32 bits would make a read of ID if they were counted as a new
+frame. Neither may be decoded, so CTRL and SHOT_WINDOW keep their reset
+values, STATUS shows no part in reset, and spi_miso stays low throughout
+each frame. The frame after each reads ID. A read-to-clear bit cannot be
+set between the pulse and the end of the frame, since rst_n clears them
+all and only an SPI access sets one, so a read that clears one unseen is
+shown through the data that it drives on spi_miso. On release 1.1 the
+write of CTRL takes effect and ID bits appear inside the second frame.
+
+The links run holds link 2 in soft reset with LINK_EN[2] set while six
+fires open groups on the other links. No fire comes within 400 ns after
+the hold takes effect or after the start of the release frame, and a
+window lasts 0.5 us, so every window that closes in the hold belongs to
+one of the six, and MISSED_GROUP[2] must count exactly seven with the lost
+marker of the first part. Release 1.1 counts one.
+
+The bist_queued run ends with a BIST entry inside a discard burst. With
+rec_clk stopped, every link sends 400 hits in the last shot of an epoch,
+the laser runs through the next epoch, and the beams are disabled. The
+fire that changes the epoch again comes 406 ns before the 56th bit of the
+BIST start, so every channel has discarded words for about 40 cycles when BIST
+starts. The specification fixes neither the latency from a marker to the
+epoch change nor that from the 56th bit to BIST entry, so the expected
+count, 158 in every beam, is this RTL's for the run's timing, and it must
+be derived again if either latency changes. The range allows one cycle
+(four words) either way and the words that a beam discards at entry are
+three a channel, so release 1.1, which counts them, reads 170 in every
+beam. Every beam holds at least 341 queued words, so the burst has not
+ended at entry.
+
+The rate at the partition ports and the top root is checked by three
+assertions in the top merge. A popped port gives a credit in the next
+cycle (port_credit). A port popped in four cycles running, each with a
+record arriving for a credit given two cycles before, which a beam does
+only from a backlog, still holds a record (port_rate). Once the root writes, and for eight cycles every port
+is in use with its credits answered, no record is dropped and the output
+FIFO has room, the root writes in every cycle (root_rate). The resets run
+makes that burst: the output drains, beam 0 alone sends at the full word
+rate for three shots behind a stopped rec_clk, every beam then sends, and
+an output-path reset empties the output FIFO. After the release the run
+requires a backlog in every beam larger than the top holds, no change of
+TOP_DISCARD, and a run of at least 32 records of beam 0 at the pins. With
+room_popped stuck at 0, port_credit fails in every run, and root_rate
+fails in this refill from 180 ns after the release. port_rate does not
+fail on that fault, since with a credit only every other cycle no four
+cycles running each bring a record. In its first form, which took a
+cycle with no credit in flight as answered, port_rate failed on the fault
+in this refill too, and on release 1.2 a copy of that form with both
+consequents inverted failed in every cycle of the refill, which shows
+that the antecedents are met there.
+
+The epochs run ends with four rounds of the epoch rule on one channel.
+With rec_clk stopped, link 0 writes 100 hits into channel 2 of beam 0 in
+the middle of an epoch. rec_clk runs again two shots before the epoch
+changes, so that the channel is read while the change comes, and stops
+150 ns after the fire that changes it. It runs again after the next epoch
+change, when the records still held in the beam have been discarded. A
+channel passes the epoch rule in the order in which its hits were written,
+so the hits of the backlog that leave must be the oldest ones, and
+CNT_DISCARD must count at least the others. Each round starts the laser
+2.5 ns later, which moves the epoch change against the reads. In all four
+rounds a read arrives in the prefetch in the very cycle of the change.
+The rounds add 229 us to the run, which now simulates 1,259.5 us, and the
+twelve runs simulate 14.19 ms instead of 13.96 ms (1.6 %). The time of
+the epochs run in the table was taken during a mutant check, with a load
+of about 12.
+Beams 1 to 3 are taken out of BEAM_MASK for these rounds. With them in
+it, the records of beam 0 wait at the top for the other beams' markers,
+the port of beam 0 fills and its credits stop, and when the other beams'
+markers release it the merge pops it four times running. The first form
+of port_rate failed there on release 1.2, because it took a cycle with
+no credit in flight as answered although the beam held no backlog. The
+assertion now requires a record arriving for a credit in each of the
+four cycles.
+
+The mutant check of the beam partition's release 1.2 configuration draws
+30 mutants over all modules. One expression of the beam merge tree that
+release 1.2 rewrote moves the draw, so that it differs from that of
+release 1.0. With the epoch rule rounds the check catches 26 of the 30
+(86.7 %, at least 85 % required) and 16 of 20 in control logic (80 %, at
+least 70 %). Without them the bench caught 25 of the 30 and the same 16
+of 20. The survivors of the draw over all modules are listed below with
+the test that catches each or the reason why none does.
+
+==========================================  ======================================================
+Survivor                                    Test or reason
+==========================================  ======================================================
+prefetch of channel 2: arrival tag stuck    Caught by the epochs run in all four epoch rule
+below 1 when read with tag 0 in the cycle   rounds. A word read in the cycle of an epoch change
+of an epoch change (tag != 0 for != 2)      keeps tag 0, so after the next change it is kept while
+                                            the older words held with it are discarded.
+beam: a marker in the saturate stage not    Not reached. A marker ends the wait as it enters the
+counted as pending                          tag stage, so the fault needs a resynchronisation word
+                                            right behind the marker, which starts a new wait while
+                                            the marker is in the saturate stage. The wait bound
+                                            then takes {in_shot[7:0], 0, 0} one cycle before the
+                                            marker sets the same value, unless a new group opened
+                                            in those two cycles. No run makes a link lose framing
+                                            right after a marker while another group opens.
+partition port: bit 7 of the held bound     Not reached. The held bound is shown only while the
+stuck at 1                                  root head is a record dropped by the epoch rule and
+                                            rec_ready was low. The top uses a beam's bound only
+                                            while that beam's port buffer is empty, which it must
+                                            reach in the cycles before the drop. The raised bound
+                                            can then reorder records only if the beam later sends
+                                            a record no more than 64 TOF units above the dropped
+                                            key, which the epoch rule keeps. That needs two hits
+                                            of one shot written on either side of an epoch change
+                                            and held in the beam through the next one, with a
+                                            record of another beam between their keys.
+root node: discard flag of a record loaded  Unobservable at the pins. The record loaded into the
+in the cycle of an epoch change stuck at 0  root in the cycle of the change is sent if the port
+                                            pops it in the next cycle. Every record ahead of it
+                                            has left, so the records that leave are still the
+                                            oldest ones, and the pins show the same as an epoch
+                                            change one cycle later, a latency that the
+                                            specification does not fix.
+leaf node 0: discard flag of a buffered     Equivalent at the pins. The record whose tag reaches
+record stuck at 0 in the cycle of an epoch  2 is marked one cycle late. If the root takes it in
+change                                      that cycle, it carries tag 2 and is dropped at the
+                                            root or the port instead, and CNT_DISCARD counts it
+                                            in the same way.
+==========================================  ======================================================
+
+The mutant check of the chip's release 1.2 configuration (ttm_top-eco2)
+draws almost the same mutants as release 1.1. The shot unit's missed
+group expression, which release 1.2 rewrote, moves one mutant of the
+draw over all modules to its resync term (bit 1 of missed_active and not
+grant stuck at 0), which the dead_link run catches; one mutant of the
+SPI slave keeps its expression under a new line number. It catches 27 of 30 over all modules and 14 of 20 in control
+logic, and its survivors are those of section 4.2, with the reasons
+given there: the discard carry, the lane AND and the rec_clk
+synchronizer over all modules, and the six control survivors of the
+table. The top port buffer's room_popped stuck at 0 among them is now
+caught by the rate assertions in every run, applied by hand, but the
+mutant check reads the RTL without its assertions, so it survives there.
+
 5 Commands
 ==========
 
@@ -343,5 +524,7 @@
 rtl/ and tb/ and both patches applied.
 
 ``+trace_records`` prints every record with the time its hit was sent,
-and every SPI write. ``+workload_us`` sets the length of the workload's
+and every SPI write. ``+miso_quiet_edge=2`` samples spi_miso at the second
+core_clk edge after spi_cs_n rises, where the cut read of the calib run
+must fail. ``+workload_us`` sets the length of the workload's
 traffic (100 us) and ``+watchdog_us`` the watchdog (6,000 us).
diff --git a/tb/ttm_spi_master.sv b/tb/ttm_spi_master.sv
--- a/tb/ttm_spi_master.sv
+++ b/tb/ttm_spi_master.sv
@@ -59,6 +59,42 @@
     frames++;
   endtask
 
+  // A full frame whose sclk stops low for pause_ns before bit pause_bit,
+  // which the event paused marks. spi_miso must be low in every bit, read
+  // data included, because the bench pulses rst_n in the pause.
+  event paused;
+  int   quiet_errors;
+
+  initial
+    quiet_errors = 0;
+
+  task automatic shift_paused(input logic [55:0] bits, input int pause_bit, input real pause_ns);
+    cs_n = 1'b0;
+    mosi = bits[55];
+    #(LEAD_NS);
+    for (int i = 55; i >= 0; i--) begin
+      if (i == pause_bit) begin
+        -> paused;
+        #(pause_ns);
+      end
+      sclk = 1'b1;
+      if (miso !== 1'b0)
+        quiet_errors++;
+      #(HALF_NS);
+      sclk = 1'b0;
+      #(10.0);
+      if (i > 0)
+        mosi = bits[i - 1];
+      #(HALF_NS - 10.0);
+    end
+    cs_n = 1'b1;
+    mosi = 1'b0;
+    #(GAP_NS);
+    if (miso !== 1'b0)
+      quiet_errors++;
+    frames++;
+  endtask
+
   task automatic frame(input bit write, input logic [14:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
     shift({write, address, 8'h00, write ? data : 32'h0}, 56, read_data);
diff --git a/tb/ttm_tb.sv b/tb/ttm_tb.sv
--- a/tb/ttm_tb.sv
+++ b/tb/ttm_tb.sv
@@ -139,6 +139,63 @@
       miso_phase_errors++;
 
   // ------------------------------------------------------------
+  // spi_miso after spi_cs_n rises
+  // ------------------------------------------------------------
+  // After every frame, complete or cut short, spi_miso must read 0 from
+  // the third rising edge of core_clk after spi_cs_n rises until spi_cs_n
+  // falls again. It is sampled MISO_PAD_NS after that edge to allow for the
+  // pad. +miso_quiet_edge=N samples at the Nth edge instead, which shows the
+  // check failing on a cut read with N = 2.
+  localparam int  MISO_QUIET_EDGE = 3;
+  localparam real MISO_PAD_NS     = 2.0;
+
+  int miso_quiet_edge    = MISO_QUIET_EDGE;
+  int miso_quiet_rises   = 0;
+  int miso_quiet_frames  = 0;
+  int miso_quiet_errors  = 0;
+  bit miso_quiet         = 0;
+
+  initial
+    void'($value$plusargs("miso_quiet_edge=%d", miso_quiet_edge));
+
+  task automatic check_miso_quiet();
+    repeat (miso_quiet_edge)
+      @(posedge core_clk);
+    #(MISO_PAD_NS);
+    if (spi_cs_n !== 1'b1)
+      return;
+    miso_quiet_frames++;
+    miso_quiet = 1;
+    if (spi_miso !== 1'b0)
+      miso_quiet_error("at");
+  endtask
+
+  function void miso_quiet_error(string where);
+    miso_quiet_errors++;
+    if (miso_quiet_errors <= 5)
+      report_error($sformatf("spi_miso reads %b %s core_clk edge %0d after spi_cs_n rose", spi_miso, where,
+                             miso_quiet_edge));
+    else
+      error_count++;
+  endfunction
+
+  always @(posedge spi_cs_n)
+    if ($realtime > 0.0) begin
+      miso_quiet = 0;
+      miso_quiet_rises++;
+      fork
+        check_miso_quiet();
+      join_none
+    end
+
+  always @(negedge spi_cs_n)
+    miso_quiet = 0;
+
+  always @(spi_miso)
+    if (miso_quiet && spi_miso !== 1'b0)
+      miso_quiet_error("after");
+
+  // ------------------------------------------------------------
   // Bench parts
   // ------------------------------------------------------------
   ttm_spi_master u_spi (
@@ -204,6 +261,7 @@
   longint      order_crossings;
   realtime     group_time[int unsigned];
   realtime     seen_times[$];
+  int          seen_beams[$];
 
   function automatic longint records_between(realtime from, realtime to);
     longint count;
@@ -255,6 +313,7 @@
     b = record_beam(record);
     c = record_channel(record);
     seen_times.push_back(seen);
+    seen_beams.push_back(b);
     hit = model.take_record(record);
     if (trace_records)
       $display("%0.1f ns record %s hit %0d sent %0.1f ns chip shot %0d", seen, record_text(record), hit,
@@ -953,6 +1012,9 @@
       report_error($sformatf("spi_miso was not low outside read data in %0d bits", u_spi.miso_errors));
     if (miso_phase_errors != 0)
       report_error($sformatf("spi_miso changed away from a rising edge of core_clk %0d times", miso_phase_errors));
+    if (miso_quiet_frames == 0 || miso_quiet_frames != miso_quiet_rises)
+      report_error($sformatf("spi_miso checked after %0d of %0d rises of spi_cs_n", miso_quiet_frames,
+                             miso_quiet_rises));
     if (u_recorder.long_runs != 0)
       report_error($sformatf("out_valid stayed high for more than 1,024 records %0d times", u_recorder.long_runs));
     if (u_recorder.unknown_beats != 0)
diff --git a/tb/ttm_tb_tests.svh b/tb/ttm_tb_tests.svh
--- a/tb/ttm_tb_tests.svh
+++ b/tb/ttm_tb_tests.svh
@@ -381,6 +381,8 @@
     chip_counters_t now;
     int             resets[4];
     int             reserved[4];
+    longint         fires_from;
+    longint         held_groups;
 
     rng = new(seed * 7 + 4);
     setup_all(rng, 60, 1, 65536, 4'b0100, 160000, 1023);
@@ -446,6 +448,19 @@
       frontend[n].reserved_gap = 0;
     run_us(3.0);
 
+    // Link 2 held in soft reset for six fires with LINK_EN set, the others
+    // running: each group closes without it and counts as missed. No fire
+    // comes within 400 ns after the hold takes effect or from the start of
+    // the release frame, and a window lasts 0.5 us, so every window that
+    // closes in the hold belongs to one of the fires counted.
+    ctrl_write(ctrl_value | 32'h4, EFFECT_LINK_HOLD, 4'b0100);
+    fires_from = fires;
+    wait_fires(6);
+    held_groups = fires - fires_from;
+    ctrl_write(ctrl_value & ~32'h4, EFFECT_LINK_FREE, 4'b0100);
+    resets[2]++;
+    run_us(3.0);
+
     quiesce();
     read_counters(now, READ_EXTRAS);
     void'(check_accounting(now, zero_counters()));
@@ -460,8 +475,9 @@
                                losses, reserved[n], resets[n]));
       if (now.beam[n].reserved != reserved[n])
         report_error($sformatf("beam %0d CNT_RESERVED counted %0d, expected %0d", n, now.beam[n].reserved, reserved[n]));
-      if (now.missed_group[n] != 1)
-        report_error($sformatf("MISSED_GROUP[%0d] counted %0d, expected 1", n, now.missed_group[n]));
+      if (now.missed_group[n] != 1 + (n == 2 ? held_groups : 0))
+        report_error($sformatf("MISSED_GROUP[%0d] counted %0d, expected %0d", n, now.missed_group[n],
+                               1 + (n == 2 ? held_groups : 0)));
       if (now.beam[n].no_marker == 0)
         report_error($sformatf("no hit of link %0d was dropped after its lost marker", n));
       if (now.beam[n].resync == 0)
@@ -705,6 +721,8 @@
     begin
       logic [31:0] unused;
       u_spi.shift({1'b1, top_address(TOP_BEAM_MASK), 8'h00, 32'h0000_0005}, 40, unused);
+      // a read of ID cut after data bit 15, with bit 14 of ID, a 1, on spi_miso
+      u_spi.shift({1'b0, top_address(TOP_ID), 8'h00, 32'h0}, 41, unused);
     end
     expect_top(TOP_BEAM_MASK, 32'hFFFF_FFFF, 32'hF, "BEAM_MASK after a cut frame");
     reg_write(top_address(TOP_BEAM_MASK) | 15'h2000, 32'h5);
@@ -823,6 +841,34 @@
       report_error($sformatf("ID read %0d cycles after reset reads %08h, neither the ID nor ignored", cycles, data));
   endtask
 
+  // A frame begun before a chip reset: rst_n pulses while the sclk pauses
+  // before bit pause_bit, spi_cs_n staying low, and the frame's bits go on
+  // after the release. Nothing of it may be decoded, and spi_miso stays low.
+  bit frame_ignored = 0;
+  int ignored_frame_miso = 0;
+
+  always @(spi_miso)
+    if (frame_ignored && spi_miso !== 1'b0)
+      ignored_frame_miso++;
+
+  task automatic frame_across_reset(logic [55:0] bits, int pause_bit, string name);
+    int errors_before;
+    errors_before = u_spi.quiet_errors + ignored_frame_miso;
+    frame_ignored = 1;
+    fork
+      u_spi.shift_paused(bits, pause_bit, 400.0);
+      begin
+        @(u_spi.paused);
+        #(100.0);
+        chip_reset(RESET_PIN_NS);
+      end
+    join
+    frame_ignored = 0;
+    if (u_spi.quiet_errors + ignored_frame_miso != errors_before)
+      report_error($sformatf("%s: spi_miso went high in a frame begun before rst_n", name));
+    expect_top(TOP_ID, 32'hFFFF_FFFF, CHIP_ID, {"ID in the frame after ", name});
+  endtask
+
   task automatic quick_setup(ttm_random rng, bit check);
     set_window(60);
     for (int b = 0; b < 4; b++) begin
@@ -920,8 +966,101 @@
       run_us(4.0);
     end
 
-    // a clean stretch after a last chip reset, with every hit accounted for
     quiesce();
+
+    // Refill after an output-path reset. With the output drained, it is held
+    // off while beam 0 alone sends at the full word rate for three shots,
+    // and then every beam sends, so that each builds a backlog and beam 0
+    // holds the oldest keys. The reset empties the output FIFO while rec_clk
+    // is still stopped. After the release the top root and the port of beam
+    // 0 must pass one record per cycle into the FIFO, which the rate
+    // assertions of the top merge check. The run shows the conditions of
+    // that burst: a backlog in every beam larger than the top can hold, no
+    // discard, and a long run of records of beam 0 at the pins.
+    begin
+      longint      admitted[4];
+      longint      seen[4];
+      longint      backlog[4];
+      logic [31:0] discard_before;
+      logic [31:0] data;
+      realtime     released;
+      int          run;
+      int          longest;
+      int          refill;
+
+      for (int n = 0; n < 4; n++)
+        frontend[n].hit_percent = 0;
+      traffic(1);
+      start_laser(2500.0);
+      for (int b = 0; b < 4; b++) begin
+        admitted[b] = -model.ledger[b].hit_fate[FATE_ADMIT].low;
+        seen[b] = -(records_seen[b][0] + records_seen[b][1] + records_seen[b][2] + records_seen[b][3]);
+      end
+      top_read(TOP_DISCARD, discard_before);
+      rec_clock_on = 0;
+      frontend[0].hit_percent = 100;
+      frontend[0].step_high = 4;
+      run_us(8.0);
+      for (int n = 1; n < 4; n++)
+        frontend[n].hit_percent = 20;
+      run_us(4.0);
+      fork
+        ctrl_write(ctrl_value | 32'h100, EFFECT_OUTPUT, 4'h0);
+        begin
+          #(u_spi.EFFECT_NS + 200.0);
+          rec_clock_on = 1;
+        end
+      join
+      fork
+        ctrl_write(ctrl_value & ~32'h100, EFFECT_OUTPUT, 4'h0);
+        begin
+          #(u_spi.EFFECT_NS - EVENT_BEFORE_NS);
+          for (int b = 0; b < 4; b++)
+            admitted[b] += model.ledger[b].hit_fate[FATE_ADMIT].low;
+          #(EVENT_BEFORE_NS);
+          released = $realtime;
+          #(EVENT_AFTER_NS);
+          for (int b = 0; b < 4; b++)
+            seen[b] += records_seen[b][0] + records_seen[b][1] + records_seen[b][2] + records_seen[b][3];
+        end
+      join
+
+      // less the records of the output FIFO and the serializer, lost in the reset
+      for (int b = 0; b < 4; b++)
+        backlog[b] = admitted[b] - seen[b] - 33;
+      frontend[0].step_high = 50;
+      for (int n = 0; n < 4; n++)
+        frontend[n].hit_percent = 20;
+      run_us(2.0);
+      quiesce();
+      top_read(TOP_DISCARD, data);
+      run = 0;
+      longest = 0;
+      refill = 0;
+      foreach (seen_times[i])
+        if (seen_times[i] > released && seen_times[i] < released + 2000.0) begin
+          refill++;
+          run = (seen_beams[i] == 0) ? run + 1 : 0;
+          if (run > longest)
+            longest = run;
+        end
+      $display("resets: refill after an output-path reset, backlogs of at least %0d %0d %0d %0d records, %0d records, %0d of beam 0 in a row",
+               backlog[0], backlog[1], backlog[2], backlog[3], refill, longest);
+      if (backlog[0] < 64 || backlog[1] < 8 || backlog[2] < 8 || backlog[3] < 8 || data != discard_before ||
+          refill < 40 || longest < 32)
+        report_error("resets: the refill after an output-path reset did not find every beam backlogged");
+    end
+
+    // SPI frames across a chip reset: a write of the output-path reset
+    // whose spi_cs_n fell before rst_n, and a write cut by rst_n after 24
+    // bits whose last 32 would read ID if they were taken as a new frame
+    frame_across_reset({1'b1, top_address(TOP_CTRL), 8'h00, 32'h0000_0100}, 55, "CTRL write across rst_n");
+    expect_top(TOP_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after a write begun before rst_n");
+    check_status_in_reset(9'h000);
+    frame_across_reset({1'b1, top_address(TOP_SHOT_WINDOW), 8'h00, 32'h0000_0000}, 31, "write cut by rst_n");
+    expect_top(TOP_SHOT_WINDOW, 32'hFFFF_FFFF, WINDOW_RESET, "SHOT_WINDOW after a write cut by rst_n");
+
+    // a clean stretch after a last chip reset, with every hit accounted for
     chip_reset_and_access(3);
     quick_setup(rng, 1);
     traffic(1);
@@ -1300,6 +1439,71 @@
     end
     read_counters(counters, 0);
     void'(check_accounting(counters, base));
+
+    // A backlog of channel 2 of beam 0, written in the middle of an epoch,
+    // drains while the next epoch begins, and the output then stops until
+    // the epoch after it has begun. The records still in the beam are
+    // discarded, and the rest leave. One channel meets the epoch rule in
+    // the order in which its hits were written, so no hit may leave after
+    // an older hit of the backlog was discarded. Each round starts the
+    // laser 2.5 ns later, which moves the epoch change against the reads.
+    set_beam_mask(4'h1);
+    frontend[0].channel_weight = '{0, 0, 1, 0};
+    for (int round = 0; round < 4; round++) begin
+      int          first;
+      int          last;
+      int          discarded;
+      bit          reported;
+      logic [31:0] epoch_start;
+
+      epoch_start = (model.group | 32'h3F) + 1;
+      advance_to_group(epoch_start - 24);
+      #(real'(round) * 2.5);
+      beam_read(0, BEAM_CNT_DISCARD, discard_before);
+      rec_clock_on = 0;
+      first = model.next_hit;
+      frontend[0].hit_budget = 100;
+      frontend[0].active = 1;
+      laser_on = 1;
+      while (frontend[0].hit_budget != 0)
+        #(100.0);
+      frontend[0].active = 0;
+      last = model.next_hit;
+      while (model.group != epoch_start - 2)
+        #(10.0);
+      rec_clock_on = 1;
+      while (model.group != epoch_start)
+        #(1.0);
+      #(150.0);
+      rec_clock_on = 0;
+      while (model.group != epoch_start + 66)
+        #(50.0);
+      laser_on = 0;
+      rec_clock_on = 1;
+      fire_now();
+      drain();
+
+      discarded = 0;
+      reported = 0;
+      for (int h = first; h < last; h++)
+        if (!model.hit_done.exists(h))
+          discarded++;
+        else if (discarded != 0 && !reported) begin
+          report_error($sformatf("epoch rule, round %0d: hit %0d left after %0d older hits of its channel were discarded",
+                                 round, h, discarded));
+          reported = 1;
+        end
+      if (discarded == 0)
+        report_error($sformatf("epoch rule, round %0d: no hit of the backlog was discarded", round));
+      beam_read(0, BEAM_CNT_DISCARD, data);
+      if (counter_delta(data, discard_before) < discarded)
+        report_error($sformatf("epoch rule, round %0d: CNT_DISCARD rose by %0d for %0d discarded hits",
+                               round, counter_delta(data, discard_before), discarded));
+      $display("epoch rule, round %0d: %0d of %0d hits discarded", round, discarded, last - first);
+      void'(model.withdraw_expected());
+    end
+    frontend[0].channel_weight = '{1, 1, 1, 1};
+    set_beam_mask(4'hF);
   endtask
 
   // ------------------------------------------------------------
@@ -1651,4 +1855,99 @@
     void'(check_accounting(counters, base));
     if (records_total == 0)
       report_error("bist_queued: no record left after the beams were enabled again");
+    bist_in_burst();
+  endtask
+
+  // ------------------------------------------------------------
+  // BIST entry inside a discard burst
+  // ------------------------------------------------------------
+  // With rec_clk stopped, every channel fills in the last shot of an epoch.
+  // Two epoch changes later its words carry tag 2, and from the second one
+  // every beam discards them at one word per cycle in each channel. BIST
+  // starts within that burst, 406 ns after the fire that changes the epoch,
+  // in the middle of a step of one core_clk cycle. Words discarded before
+  // BIST entry are counted, and those discarded at entry are not.
+  //
+  // The specification fixes neither the latency from a marker to the epoch
+  // change nor that from the 56th SPI bit to BIST entry, so BURST_DISCARDS
+  // is this RTL's count for the run's timing, four words a cycle, and a
+  // change of either latency moves it. The range allows one cycle either
+  // way. Words counted at entry, three a channel, lie outside it.
+  localparam real BURST_LEAD_NS  = 406.0;
+  localparam int  BURST_DISCARDS = 158;
+  localparam int  BURST_SLACK    = 4;
+
+  task automatic bist_in_burst();
+    logic [31:0] data;
+    logic [31:0] discard_before[4];
+    longint      queued[4];
+    int          waited;
+    bit          fired;
+
+    if (model.group[5:0] != 6'd63)
+      advance_to_group(model.group | 32'h3F);
+    while ($realtime < last_fire + real'(window_cycles) * core_period + 500.0)
+      #(100.0);
+    rec_clock_on = 0;
+    for (int b = 0; b < 4; b++)
+      queued[b] = -model.ledger[b].hit_fate[FATE_ADMIT].low;
+    for (int n = 0; n < 4; n++) begin
+      frontend[n].hit_percent = 100;
+      frontend[n].hit_budget = 400;
+    end
+    traffic(1);
+    for (int n = 0; n < 4; n++)
+      while (frontend[n].hit_budget != 0)
+        #(200.0);
+    #(1000.0);
+    traffic(0);
+    for (int n = 0; n < 4; n++)
+      frontend[n].hit_budget = -1;
+    for (int b = 0; b < 4; b++) begin
+      queued[b] += model.ledger[b].hit_fate[FATE_ADMIT].low - TOP_HELD;
+      beam_read(b, BEAM_CNT_DISCARD, discard_before[b]);
+    end
+
+    // every word of the fill turns tag 2 with the fire during the BIST frame
+    advance_to_group(model.group + 64);
+    for (int b = 0; b < 4; b++)
+      beam_enable(b, 0);
+    while ($realtime < last_fire + real'(window_cycles) * core_period + 500.0)
+      #(100.0);
+    fork
+      top_write(TOP_BIST_CTRL, 32'h1);
+      begin
+        #(u_spi.EFFECT_NS - BURST_LEAD_NS);
+        fire(fired);
+      end
+    join
+    if (!fired || model.group[5:0] != 6'd0)
+      report_error($sformatf("bist_queued: no epoch change during the BIST frame (shot %0d)", model.group));
+    waited = 0;
+    do begin
+      run_us(10.0);
+      top_read(TOP_BIST_CTRL, data);
+      waited++;
+    end while (data[2] !== 1'b1 && waited < 10);
+    if (data[2] !== 1'b1 || data[3] !== 1'b0)
+      report_error($sformatf("bist_queued: BIST in a discard burst does not finish: BIST_CTRL reads %08h", data));
+    expect_top(TOP_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL after BIST in a discard burst");
+
+    for (int b = 0; b < 4; b++) begin
+      longint discarded;
+      beam_read(b, BEAM_CNT_DISCARD, data);
+      discarded = counter_delta(data, discard_before[b]);
+      $display("bist_queued: beam %0d discarded %0d of at least %0d queued words before BIST entry", b, discarded,
+               queued[b]);
+      if (queued[b] <= BURST_DISCARDS + BURST_SLACK)
+        report_error($sformatf("bist_queued: beam %0d queued only %0d words, so the burst may have ended", b,
+                               queued[b]));
+      check_range($sformatf("beam %0d CNT_DISCARD rise in a burst cut by BIST", b), discarded,
+                  BURST_DISCARDS - BURST_SLACK, BURST_DISCARDS + BURST_SLACK);
+    end
+
+    // the run ends here, with the records held in the top still behind rec_clk
+    for (int b = 0; b < 4; b++)
+      model.ledger[b].records_lost = 1;
+    void'(model.withdraw_expected());
   endtask
