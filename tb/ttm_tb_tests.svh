// ----------------------------------------------------------------
// ttm_tb_tests.svh  Test sequences of the chip testbench
// ----------------------------------------------------------------

  // ------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------
  task automatic run_us(real us);
    #(us * 1000.0);
  endtask

  task automatic wait_fires(longint count);
    longint target;
    target = fires + count;
    while (fires < target)
      #(100.0);
  endtask

  task automatic start_laser(real spacing_ns);
    bit fired;
    fire_spacing_ns = spacing_ns;
    while (fire_hold > 0)
      #(100.0);
    fire(fired);
    laser_on = 1;
  endtask

  // Every beam with the same recipe, the same front-end shape for every link
  task automatic setup_all(ttm_random rng, int window, int codes, int delay_max, bit [3:0] gated,
                           int tof_high, int watermark);
    start_chip(window);
    shape_frontends(rng, codes);
    for (int b = 0; b < 4; b++)
      configure_beam(b, rng, delay_max, gated, 0, tof_high, watermark);
  endtask

  // Wait for the first beat of a word on link n, at full rate with no marker due
  task automatic align_to_word(int n);
    int beats_waited;
    beats_waited = 0;
    do begin
      @(posedge fe_clk[n]);
      beats_waited++;
    end while (link_word_beat(n) != 0 && beats_waited < 100);
  endtask

  function automatic int link_word_beat(int n);
    case (n)
      0: return g_link[0].u_driver.word_beat;
      1: return g_link[1].u_driver.word_beat;
      2: return g_link[2].u_driver.word_beat;
      default: return g_link[3].u_driver.word_beat;
    endcase
  endfunction

  // A scripted word on link n, its coarse count given from a base
  task automatic script_word(int n, logic [1:0] kind, int channel, longint coarse, int fine);
    frontend[n].script.push_back(word_pack(kind, 2'(channel), coarse[20:0], 7'(fine)));
    if (coarse > frontend[n].tdc_time)
      frontend[n].tdc_time = coarse;
    frontend[n].last_word_time = coarse;
    frontend[n].last_word_fine = 7'(fine);
    if (kind == KIND_HIT)
      frontend[n].last_channel_time[channel] = coarse;
  endtask

  // Soft reset bit of CTRL (links [3:0], beams [7:4], output path [8]) held for one frame,
  // the shortest the pins allow
  task automatic soft_reset(int bit_index);
    int effect_on;
    int effect_off;
    logic [3:0] links;
    links = 4'h0;
    effect_on = EFFECT_OUTPUT;
    effect_off = EFFECT_OUTPUT;
    if (bit_index < 4) begin
      links = 4'(1 << bit_index);
      effect_on = EFFECT_LINK_HOLD;
      effect_off = EFFECT_LINK_FREE;
    end else if (bit_index < 8) begin
      links = 4'(1 << (bit_index - 4));
      effect_on = EFFECT_BEAM_HOLD;
      effect_off = EFFECT_BEAM_FREE;
    end
    ctrl_write(ctrl_value | (32'h1 << bit_index), effect_on, links);
    ctrl_write(ctrl_value & ~(32'h1 << bit_index), effect_off, links);
  endtask

  // STATUS shows each part held in reset
  task automatic check_status_in_reset(logic [8:0] held);
    logic [31:0] data;
    top_read(TOP_STATUS, data);
    if (data[8:0] !== held)
      report_error($sformatf("STATUS[8:0] reads %03h while %03h are held in reset", data[8:0], held));
  endtask

  // ------------------------------------------------------------
  // workload: full word rate, solar background, throughput
  // ------------------------------------------------------------
  task automatic test_workload();
    ttm_random      rng;
    chip_counters_t counters;
    real            run_length_us;
    realtime        start;
    realtime        stop;
    realtime        measure_from;
    longint         measured;
    longint         accounted;
    real            output_rate;
    real            input_rate;

    rng = new(seed * 7 + 1);
    run_length_us = 100.0;
    void'($value$plusargs("workload_us=%f", run_length_us));
    setup_all(rng, 120, 1, 3 * 65536, 4'b0001, 320000, 96);

    traffic(1);
    start = $realtime;
    #(500.0);
    start_laser(8000.0);
    measure_from = start + 10000.0;
    run_us(run_length_us);
    stop = $realtime;
    laser_on = 0;
    traffic(0);
    #(200.0);
    fire_now();
    drain();

    measured = records_between(measure_from, stop);
    read_counters(counters);
    accounted = check_accounting(counters, zero_counters());
    output_rate = real'(measured) / ((stop - measure_from) / 1000.0);
    input_rate = real'(accounted) / ((stop - start) / 1000.0);
    $display("hits sent %0d, accounted %0d, records %0d", frontend[0].hits + frontend[1].hits +
             frontend[2].hits + frontend[3].hits, accounted, records_total);
    $display("FIGURE output_mrecords_per_s %0.2f", output_rate);
    $display("FIGURE input_mhits_per_s %0.2f", input_rate);
  endtask

  // ------------------------------------------------------------
  // gates: range gates, watermark and full FIFO
  // ------------------------------------------------------------
  task automatic drop_phase(int hits, output longint records, output longint outgate,
                            output longint watermark_drops, output longint full_drops);
    logic [31:0] wm_before;
    logic [31:0] full_before;
    logic [31:0] data;
    longint      seen_before;
    longint      outgate_before;
    beam_read(0, BEAM_CNT_WM_DROP, wm_before);
    beam_read(0, BEAM_CNT_FULL_DROP, full_before);
    seen_before = records_seen[0][0];
    outgate_before = outgate_seen[0][0];
    rec_clock_on = 0;
    #(2000.0);
    frontend[0].hit_budget = hits;
    frontend[0].active = 1;
    while (frontend[0].hit_budget != 0)
      #(200.0);
    #(2000.0);
    frontend[0].active = 0;
    rec_clock_on = 1;
    fire_now();
    drain();
    records = records_seen[0][0] - seen_before;
    outgate = outgate_seen[0][0] - outgate_before;
    beam_read(0, BEAM_CNT_WM_DROP, data);
    watermark_drops = counter_delta(data, wm_before);
    beam_read(0, BEAM_CNT_FULL_DROP, data);
    full_drops = counter_delta(data, full_before);
  endtask

  task automatic test_gates();
    ttm_random      rng;
    chip_counters_t counters;
    int             watermark;
    longint         records;
    longint         outgate;
    longint         wm_drops;
    longint         full_drops;
    longint         downstream;
    longint         records_b;
    longint         wm_total;
    longint         full_total;

    rng = new(seed * 7 + 2);
    start_chip(100);
    find_gates();
    shape_frontends(rng, 2);

    // every gate of beam 0, overlapping and empty windows among them
    for (int b = 0; b < 4; b++) begin
      set_marker_delay(b, rng.range(0, 65536));
      for (int c = 0; c < 4; c++)
        set_channel_delay(b, c, rng.range(0, 65536));
    end
    for (int c = 0; c < 4; c++) begin
      for (int g = 0; g < gates; g++) begin
        int start;
        start = rng.range(0, 300000);
        if (rng.chance(15))
          set_gate(0, c, g, start, start - rng.range(0, 1000));
        else
          set_gate(0, c, g, start, start + rng.range(1, 60000));
      end
      set_gate_enable(0, c, 8'(rng.range(1, (1 << gates) - 1)));
    end
    for (int b = 1; b < 4; b++) begin
      int c;
      c = rng.range(0, 3);
      set_gate(b, c, gates - 1, rng.range(0, 200000), rng.range(100000, 300000));
      set_gate_enable(b, c, 8'(1 << (gates - 1)));
    end
    for (int b = 0; b < 4; b++) begin
      load_cal_bins(b, rng);
      beam_enable(b, 1);
    end

    for (int n = 0; n < 4; n++)
      frontend[n].hit_percent = 20;
    traffic(1);
    start_laser(4000.0);
    run_us(14.0);

    // new windows while link 0 is paused, then any time writes of the watermark
    frontend[0].active = 0;
    #(1000.0);
    for (int c = 0; c < 4; c++) begin
      set_gate(0, c, 0, rng.range(0, 100000), rng.range(150000, 250000));
      set_gate_enable(0, c, 8'h01);
    end
    #(500.0);
    frontend[0].active = 1;
    set_watermark(3, 200);
    run_us(14.0);
    quiesce();

    // drop policy on beam 0 channel 0, with the other beams disabled and drained
    for (int b = 1; b < 4; b++)
      beam_enable(b, 0);
    for (int n = 0; n < 4; n++)
      frontend[n].hit_percent = 100;
    frontend[0].channel_weight = '{1, 0, 0, 0};
    watermark = rng.range(60, 200);
    set_watermark(0, watermark);
    set_gate(0, 0, 0, 0, TOF_MAX);
    set_gate_enable(0, 0, 8'h01);

    // in-gate hits stop only at a full FIFO
    drop_phase(720, records, outgate, wm_drops, full_drops);
    wm_total = wm_drops;
    full_total = full_drops;
    downstream = records - FIFO_DEPTH;
    $display("gates: watermark %0d, full FIFO passes %0d records, %0d held beyond the SRAM FIFO", watermark,
             records, downstream);
    if (outgate != 0 || wm_drops != 0 || full_drops != 720 - records || downstream < 0)
      report_error($sformatf("in-gate hits at a full FIFO: %0d records (%0d out of gate), %0d watermark drops, %0d full drops",
                             records, outgate, wm_drops, full_drops));

    // out-of-gate hits stop at the watermark
    set_gate_enable(0, 0, 8'h00);
    drop_phase(int'(watermark + downstream + 150), records_b, outgate, wm_drops, full_drops);
    wm_total += wm_drops;
    full_total += full_drops;
    if (records_b != watermark + downstream || wm_drops != watermark + downstream + 150 - records_b || full_drops != 0)
      report_error($sformatf("out-of-gate hits at watermark %0d: %0d records, expected %0d; %0d watermark drops, %0d full drops",
                             watermark, records_b, watermark + downstream, wm_drops, full_drops));

    // out-of-gate hits up to the watermark, then in-gate hits up to a full FIFO
    rec_clock_on = 0;
    #(2000.0);
    begin
      logic [31:0] wm_before;
      logic [31:0] full_before;
      logic [31:0] data;
      longint      seen_before;
      longint      outgate_before;
      int          outgate_hits;
      int          ingate_hits;
      outgate_hits = int'(watermark + downstream + 40);
      ingate_hits = FIFO_DEPTH - watermark + 60;
      beam_read(0, BEAM_CNT_WM_DROP, wm_before);
      beam_read(0, BEAM_CNT_FULL_DROP, full_before);
      seen_before = records_seen[0][0];
      outgate_before = outgate_seen[0][0];
      frontend[0].hit_budget = outgate_hits;
      frontend[0].active = 1;
      while (frontend[0].hit_budget != 0)
        #(200.0);
      #(1000.0);
      frontend[0].active = 0;
      #(500.0);
      set_gate_enable(0, 0, 8'h01);
      #(500.0);
      frontend[0].hit_budget = ingate_hits;
      frontend[0].active = 1;
      while (frontend[0].hit_budget != 0)
        #(200.0);
      #(2000.0);
      frontend[0].active = 0;
      rec_clock_on = 1;
      fire_now();
      drain();
      records = records_seen[0][0] - seen_before;
      outgate = outgate_seen[0][0] - outgate_before;
      beam_read(0, BEAM_CNT_WM_DROP, data);
      wm_drops = counter_delta(data, wm_before);
      beam_read(0, BEAM_CNT_FULL_DROP, data);
      full_drops = counter_delta(data, full_before);
      wm_total += wm_drops;
      full_total += full_drops;
      if (outgate != watermark + downstream || records - outgate != FIFO_DEPTH - watermark ||
          wm_drops != outgate_hits - outgate || full_drops != ingate_hits - (records - outgate))
        report_error($sformatf("mixed fill at watermark %0d: %0d out-of-gate and %0d in-gate records, %0d watermark and %0d full drops",
                               watermark, outgate, records - outgate, wm_drops, full_drops));
    end

    quiesce();
    frontend[0].channel_weight = '{1, 1, 1, 1};
    read_counters(counters, 0);
    counters.beam[0].watermark_drop[0] = 32'(wm_total);
    counters.beam[0].full_drop[0] = 32'(full_total);
    void'(check_accounting(counters, zero_counters()));
  endtask

  // ------------------------------------------------------------
  // stall: output held off for 200 and 300 shots
  // ------------------------------------------------------------
  task automatic test_stall();
    ttm_random      rng;
    chip_counters_t counters;
    longint         discards;

    rng = new(seed * 7 + 3);
    setup_all(rng, 30, 2, 65536, 4'b0011, 80000, 100);
    traffic(1);

    // the FIFO levels keep each record about 64 shots, so records turn stale at the heads
    start_laser(1000.0);
    run_us(95.0);
    fire_spacing_ns = 500.0;
    rec_clock_on = 0;
    wait_fires(200);
    rec_clock_on = 1;
    run_us(12.0);
    rec_clock_on = 0;
    wait_fires(300);
    rec_clock_on = 1;
    run_us(12.0);
    quiesce();
    read_counters(counters, READ_DROPS | READ_EXTRAS);
    void'(check_accounting(counters, zero_counters()));
    discards = counters.top_discard;
    for (int b = 0; b < 4; b++)
      discards += counters.beam[b].discard;
    $display("stall: %0d records discarded, top stale %0d, largest shot seen %0d, largest age at the pins %0d",
             discards, counters.top_stale, shot_seen_max, age_seen_max);
    if (discards == 0)
      report_error("stall: no record was discarded, so the stall did not reach the epoch rule");
    if (age_seen_max < 256)
      report_error($sformatf("stall: no record was held 256 shots (largest age %0d)", age_seen_max));
  endtask

  // ------------------------------------------------------------
  // links: lost marker, link reset on each beat, reserved words, beam and link reset
  // ------------------------------------------------------------
  task automatic release_on_beat(int n, int beat, ttm_random rng);
    real lead;
    ctrl_write(ctrl_value | (32'h1 << n), EFFECT_LINK_HOLD, 4'(1 << n));
    fire_hold++;
    align_to_word(n);
    lead = real'($ceil(u_spi.EFFECT_NS / 40.0) + 1.0) * 40.0 - u_spi.EFFECT_NS;
    #(lead + real'(beat) * 10.0 + real'(rng.range(0, 20)) * 0.1);
    fire_hold--;
    ctrl_write(ctrl_value & ~(32'h1 << n), EFFECT_LINK_FREE, 4'(1 << n));
  endtask

  task automatic test_links();
    ttm_random      rng;
    chip_counters_t now;
    int             resets[4];
    int             reserved[4];

    rng = new(seed * 7 + 4);
    setup_all(rng, 60, 1, 65536, 4'b0100, 160000, 1023);
    for (int n = 0; n < 4; n++) begin
      resets[n] = 0;
      reserved[n] = 0;
      frontend[n].hit_percent = 20;
    end
    traffic(1);
    start_laser(2000.0);
    run_us(5.0);

    // a lost marker on each link in turn: its hits are dropped and counted until the next one
    for (int n = 0; n < 4; n++) begin
      frontend[n].skip_markers = 1;
      run_us(5.0);
    end

    // link reset released on each beat of a word at full rate, then framed again by a marker
    for (int i = 0; i < 7; i++) begin
      int n;
      n = (i < 4) ? 0 : i - 3;
      frontend[n].hit_percent = 100;
      release_on_beat(n, i % 4, rng);
      resets[n]++;
      run_us(3.0);
      frontend[n].hit_percent = 20;
      begin
        logic [31:0] status;
        top_read(TOP_STATUS, status);
        if (status[9 + n] !== 1'b1 || status[3:0] !== 4'h0)
          report_error($sformatf("STATUS reads %08h: link %0d not framed after its release and a marker", status, n));
      end
    end

    // reserved words of both kinds at full rate, alone and just before a marker
    for (int n = 0; n < 4; n++) begin
      frontend[n].hit_percent = 100;
      frontend[n].reserved_kind = (n % 2 == 0) ? KIND_RESERVED : KIND_RESYNC;
      frontend[n].reserved_words = 1;
      reserved[n]++;
    end
    run_us(4.0);
    while (fire_hold > 0 || $realtime - last_fire < 1000.0 || $realtime - last_fire > 1400.0)
      #(50.0);
    for (int n = 0; n < 4; n++) begin
      frontend[n].reserved_kind = KIND_RESERVED;
      frontend[n].reserved_words = 1;
      reserved[n]++;
    end
    run_us(4.0);

    // every framing loss counter past 512: reserved words, each after an idle beat
    for (int n = 0; n < 4; n++) begin
      frontend[n].reserved_gap = 1;
      frontend[n].reserved_words = 520;
      reserved[n] += 520;
    end
    while (frontend[0].reserved_words + frontend[1].reserved_words + frontend[2].reserved_words +
           frontend[3].reserved_words != 0)
      #(500.0);
    for (int n = 0; n < 4; n++)
      frontend[n].reserved_gap = 0;
    run_us(3.0);

    quiesce();
    read_counters(now, READ_EXTRAS);
    void'(check_accounting(now, zero_counters()));
    $display("links: framing losses %0d %0d %0d %0d after %0d %0d %0d %0d resets and %0d reserved words each",
             now.framing_loss[0], now.framing_loss[1], now.framing_loss[2], now.framing_loss[3],
             resets[0], resets[1], resets[2], resets[3], reserved[0]);
    for (int n = 0; n < 4; n++) begin
      longint losses;
      losses = now.framing_loss[n];
      if (losses < reserved[n] || losses > resets[n] + reserved[n] + 1)
        report_error($sformatf("FRAMING_LOSS[%0d] counted %0d, expected %0d reserved words and at most %0d resets", n,
                               losses, reserved[n], resets[n]));
      if (now.beam[n].reserved != reserved[n])
        report_error($sformatf("beam %0d CNT_RESERVED counted %0d, expected %0d", n, now.beam[n].reserved, reserved[n]));
      if (now.missed_group[n] != 1)
        report_error($sformatf("MISSED_GROUP[%0d] counted %0d, expected 1", n, now.missed_group[n]));
      if (now.beam[n].no_marker == 0)
        report_error($sformatf("no hit of link %0d was dropped after its lost marker", n));
      if (now.beam[n].resync == 0)
        report_error($sformatf("beam %0d took no resynchronisation word for the missed group", n));
    end

    // beam 2 alone and link 1 alone in mid-traffic, shot numbers and order kept
    for (int n = 0; n < 4; n++)
      frontend[n].hit_percent = 40;
    traffic(1);
    start_laser(2000.0);
    run_us(5.0);
    soft_reset(6);
    configure_beam(2, rng, 65536, 4'b0100, 0, 160000, 1023, 1);
    run_us(6.0);
    soft_reset(1);
    run_us(6.0);
    quiesce();
  endtask

  // ------------------------------------------------------------
  // flush: at shot bytes 76 and 200, and a masked beam
  // ------------------------------------------------------------
  task automatic flush_at(int shot_byte);
    int held;
    fire_now();
    laser_on = 1;
    traffic(1);
    while (model.group[7:0] != 8'(shot_byte))
      #(50.0);
    laser_on = 0;
    #(300.0);
    traffic(0);
    drain();
    held = model.expected_left();
    $display("flush at shot %0d: %0d records held by bounds", model.group, held);
    if (held == 0)
      report_error($sformatf("flush at shot byte %0d: no record was held back, the case was not reached", shot_byte));
    for (int b = 0; b < 4; b++)
      beam_flush(b, 1);
    drain();
    if (model.expected_left() != 0)
      report_error($sformatf("flush at shot byte %0d: %0d records did not leave", shot_byte, model.expected_left()));
    for (int b = 0; b < 4; b++) begin
      logic [31:0] status;
      beam_read(b, BEAM_STATUS, status);
      if (status[0] !== 1'b1)
        report_error($sformatf("flush at shot byte %0d: beam %0d does not read drained", shot_byte, b));
      beam_flush(b, 0);
    end
  endtask

  task automatic test_order();
    ttm_random      rng;
    chip_counters_t counters;

    rng = new(seed * 7 + 6);
    setup_all(rng, 20, 1, 2 * 65536, 4'b0000, 2000, 1023);
    for (int n = 0; n < 4; n++) begin
      frontend[n].hit_percent = 20;
      frontend[n].step_high = 2;
    end
    fire_spacing_ns = 300.0;
    for (int n = 0; n < 4; n++)
      frontend[n].channel_weight = '{1, 0, 0, 0};
    flush_at(76);
    flush_at(200);
    for (int n = 0; n < 4; n++)
      frontend[n].channel_weight = '{1, 1, 1, 1};

    // link 2 dead and beam 2 masked: the others leave without waiting for it
    set_link_enable(4'b1011);
    set_beam_mask(4'b1011);
    latency_limit_ns = 10000.0;
    fire_now();
    traffic(1);
    laser_on = 1;
    run_us(20.0);
    latency_limit_ns = 0.0;
    quiesce();
    $display("masked beam: largest latency %0.0f ns", latency_max_ns);
    set_link_enable(4'hF);
    set_beam_mask(4'hF);

    // beam 0 owns the smallest keys and supplies nearly every record, from a backlog
    for (int n = 0; n < 4; n++) begin
      frontend[n].step_high = 50;
      frontend[n].hit_percent = 30;
    end
    frontend[0].step_high = 4;
    frontend[0].hit_percent = 100;
    start_laser(3000.0);
    rec_clock_on = 0;
    traffic(1);
    run_us(10.0);
    traffic(0);
    rec_clock_on = 1;
    drain();
    for (int n = 1; n < 4; n++)
      frontend[n].hit_percent = 15;
    traffic(1);
    run_us(15.0);
    quiesce();
    if (model.expected_left() != 0)
      report_error($sformatf("order: %0d hits did not leave, with no FIFO at its limit", model.expected_left()));

    // channel 1 of beam 0 alone, channel 0 beside it now and then
    set_beam_mask(4'b0001);
    frontend[0].channel_weight = '{1, 20, 0, 0};
    frontend[0].step_high = 50;
    start_laser(3000.0);
    rec_clock_on = 0;
    frontend[0].active = 1;
    run_us(14.0);
    frontend[0].active = 0;
    rec_clock_on = 1;
    drain();
    frontend[0].active = 1;
    run_us(8.0);
    quiesce();
    if (model.expected_left() != 0)
      report_error($sformatf("order: %0d hits of one channel did not leave", model.expected_left()));
    set_beam_mask(4'hF);
    read_counters(counters, 0);
    void'(check_accounting(counters, zero_counters()));
  endtask

  // ------------------------------------------------------------
  // calib: refused writes, draining, recalibration, TOF limits, SPI
  // ------------------------------------------------------------
  task automatic expect_refused(int b, int register, logic [31:0] value, logic [31:0] mask, string name);
    logic [31:0] earlier;
    logic [31:0] later;
    logic [31:0] status;
    beam_read(b, register, earlier);
    beam_write(b, register, value);
    beam_read(b, register, later);
    beam_read(b, BEAM_STATUS, status);
    if ((later & mask) !== (earlier & mask))
      report_error($sformatf("beam %0d %s changed from %08h to %08h although the write must be refused", b, name, earlier, later));
    if (status[2] !== 1'b1)
      report_error($sformatf("beam %0d STATUS[2] is not set after a refused %s write", b, name));
    beam_read(b, BEAM_STATUS, status);
    if (status[2] !== 1'b0)
      report_error($sformatf("beam %0d STATUS[2] is not cleared by a read", b));
  endtask

  task automatic test_calib();
    ttm_random      rng;
    chip_counters_t counters;
    logic [31:0]    data;
    int             bin;
    int             waited;

    rng = new(seed * 7 + 8);
    start_chip(60);
    shape_frontends(rng, 2);
    for (int b = 0; b < 4; b++)
      configure_beam(b, rng, 3 * 65536, 4'b1000, 0, 70000, 100);
    for (int n = 0; n < 4; n++)
      frontend[n].hit_percent = 50;
    traffic(1);
    start_laser(1000.0);
    run_us(5.0);

    // writes to an enabled beam: calibration and delays refused, gates and watermark taken
    bin = int'(frontend[1].fine_codes[0]);
    expect_refused(1, BEAM_CAL + bin, ~{16'h0, model.beams[1].cal[bin]}, 32'h0000FFFF, "CAL");
    expect_refused(1, BEAM_MARKER_DELAY, 32'h00ABCDEF, 32'h00FFFFFF, "MARKER_DELAY");
    expect_refused(1, BEAM_CHAN_DELAY + 2, 32'h00123456, 32'h00FFFFFF, "CHAN_DELAY[2]");
    set_gate(1, 1, 1, 1000, 2000);
    expect_beam(1, gate_stop_register(1, 1), 32'h007FFFFF, 2000, "GATE stop");
    set_watermark(1, 300);
    expect_beam(1, BEAM_WATERMARK, 32'h3FF, 300, "WATERMARK");

    // disabled with records queued while its link runs: refused until drained, then taken;
    // the other beams' records meanwhile reach the stale age at the heads
    run_us(60.0);
    rec_clock_on = 0;
    run_us(4.0);
    beam_enable(1, 0);
    beam_read(1, BEAM_STATUS, data);
    if (data[0] !== 1'b0)
      report_error("beam 1 reads drained with records held behind a stalled output");
    expect_refused(1, BEAM_CAL + bin, ~{16'h0, model.beams[1].cal[bin]}, 32'h0000FFFF, "CAL");
    rec_clock_on = 1;
    waited = 0;
    do begin
      run_us(20.0);
      beam_read(1, BEAM_STATUS, data);
      waited++;
    end while (data[0] !== 1'b1 && waited < 6);
    if (data[0] !== 1'b1)
      report_error("beam 1 never reads drained after it was disabled");

    // recalibrated the permitted way: new bins and delays, order kept
    foreach (model.beams[1].cal_known[i])
      model.beams[1].cal_known[i] = 0;
    cal_any_order = 1;
    load_cal_bins(1, rng);
    cal_any_order = 0;
    expect_beam(1, BEAM_CAL + bin, 32'hFFFF, model.beams[1].cal[bin], "CAL after draining");
    beam_read(1, BEAM_STATUS, data);
    if (data[2] !== 1'b0)
      report_error("beam 1 refused a calibration write while disabled and drained");
    set_marker_delay(1, rng.range(0, 3 * 65536));
    for (int c = 0; c < 4; c++)
      set_channel_delay(1, c, rng.range(0, 3 * 65536));
    beam_enable(1, 1);
    run_us(10.0);

    // beam 3 held in reset: its registers refuse access, reported at the top
    ctrl_write(ctrl_value | 32'h80, EFFECT_BEAM_HOLD, 4'b1000);
    top_read(TOP_STATUS, data);
    beam_read(3, BEAM_WATERMARK, data);
    if (data !== 32'h0)
      report_error($sformatf("beam 3 held in reset answers a read with %08h", data));
    top_read(TOP_STATUS, data);
    if (data[13] !== 1'b1)
      report_error("top STATUS[13] is not set after an access to a beam held in reset");
    top_read(TOP_STATUS, data);
    if (data[13] !== 1'b0)
      report_error("top STATUS[13] is not cleared by a read");
    ctrl_write(ctrl_value & ~32'h80, EFFECT_BEAM_FREE, 4'b1000);
    set_channel_delay(3, 3, 3 * 65536 + 1000);
    expect_accepted(3);
    configure_beam(3, rng, 0, 4'b0000, 0, 70000, 100);
    run_us(6.0);

    // long shots saturate the TOF, short steps after a marker clamp it at zero, and the coarse count wraps
    frontend[0].step_low = 2000;
    frontend[0].step_high = 8000;
    frontend[3].step_high = 3;
    frontend[3].channel_weight = '{1, 1, 1, 6};
    fire_spacing_ns = 6000.0;
    run_us(14.0);
    frontend[0].step_low = 0;
    frontend[0].step_high = 50;

    // SPI: a cut frame, the unused address bits and unlisted fields
    begin
      logic [31:0] unused;
      u_spi.shift({1'b1, top_address(TOP_BEAM_MASK), 8'h00, 32'h0000_0005}, 40, unused);
    end
    expect_top(TOP_BEAM_MASK, 32'hFFFF_FFFF, 32'hF, "BEAM_MASK after a cut frame");
    reg_write(top_address(TOP_BEAM_MASK) | 15'h2000, 32'h5);
    expect_top(TOP_BEAM_MASK, 32'hFFFF_FFFF, 32'hF, "BEAM_MASK after a write with address bit 13");
    reg_read(top_address(TOP_ID) | 15'h4000, data);
    if (data !== 32'h0)
      report_error($sformatf("a read with address bit 14 returns %08h", data));
    top_write(TOP_LINK_EN, 32'hFFFF_FFFF);
    expect_top(TOP_LINK_EN, 32'hFFFF_FFFF, 32'hF, "LINK_EN after writing all ones");

    // BIST: refused while a beam is enabled, then run over every SRAM of the disabled beams
    quiesce();
    expect_top(TOP_SHOT, 32'hFFFF_FFFF, model.group, "SHOT");
    top_write(TOP_BIST_CTRL, 32'h1);
    top_read(TOP_BIST_CTRL, data);
    if (data[3] !== 1'b1 || data[1] !== 1'b0)
      report_error($sformatf("BIST_CTRL reads %08h after a start with the beams enabled", data));
    for (int b = 0; b < 4; b++)
      beam_enable(b, 0);
    top_write(TOP_BIST_CTRL, 32'h1);
    top_read(TOP_BIST_CTRL, data);
    if (data[1] === 1'b1) begin
      logic [31:0] refused;
      beam_read(2, BEAM_WATERMARK, refused);
      top_read(TOP_STATUS, data);
      if (refused !== 32'h0 || data[13] !== 1'b1)
        report_error($sformatf("a beam read during BIST returns %08h with STATUS %08h", refused, data));
    end
    waited = 0;
    do begin
      run_us(20.0);
      top_read(TOP_BIST_CTRL, data);
      waited++;
    end while (data[2] !== 1'b1 && waited < 20);
    if (data[2] !== 1'b1 || data[3] !== 1'b0)
      report_error($sformatf("BIST does not finish: BIST_CTRL reads %08h", data));
    expect_top(TOP_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL");
    for (int b = 0; b < 4; b++)
      foreach (model.beams[b].cal_known[i])
        model.beams[b].cal_known[i] = 0;

    read_counters(counters);
    void'(check_accounting(counters, zero_counters()));
  endtask

  // ------------------------------------------------------------
  // resets: each alone, all together, from a random state, first access
  // ------------------------------------------------------------
  task automatic random_junk(ttm_random rng, real length_ns);
    realtime stop_time;
    bit fired;
    stop_time = $realtime + length_ns;
    for (int n = 0; n < 4; n++) begin
      frontend[n].reserved_words = rng.range(0, 3);
      frontend[n].hit_percent = rng.range(30, 100);
    end
    traffic(1);
    while ($realtime < stop_time) begin
      int register;
      register = rng.range(0, 3);
      case (register)
        0: beam_write(rng.range(0, 3), BEAM_CAL + rng.range(0, 511), rng.next());
        1: beam_write(rng.range(0, 3), BEAM_GATE + rng.range(0, 63), rng.next());
        2: beam_write(rng.range(0, 3), BEAM_CTRL, rng.next() & 32'h3);
        default: top_write(TOP_SHOT_WINDOW, rng.range(10, 200));
      endcase
      if (rng.chance(30))
        fire(fired);
    end
  endtask

  // Reset values seen at the registers
  task automatic check_reset_values();
    expect_top(TOP_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL");
    expect_top(TOP_LINK_EN, 32'hFFFF_FFFF, 32'hF, "LINK_EN");
    expect_top(TOP_BEAM_MASK, 32'hFFFF_FFFF, 32'hF, "BEAM_MASK");
    expect_top(TOP_SHOT_WINDOW, 32'hFFFF_FFFF, WINDOW_RESET, "SHOT_WINDOW");
    expect_top(TOP_SHOT, 32'hFFFF_FFFF, 32'h0, "SHOT");
    expect_top(TOP_OUT_RECORDS, 32'hFFFF_FFFF, 32'h0, "OUT_RECORDS");
    expect_beam(2, BEAM_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL");
    expect_beam(2, BEAM_WATERMARK, 32'hFFFF_FFFF, WATERMARK_RESET, "WATERMARK");
    expect_beam(2, BEAM_CNT_HITS, 32'hFFFF_FFFF, 32'h0, "CNT_HITS");
  endtask

  // Chip reset at its minimum length, with an SPI frame starting some cycles after release
  task automatic chip_reset_and_access(int cycles);
    logic [31:0] data;
    bit traffic_was;
    traffic_was = frontend[0].active;
    for (int n = 0; n < 4; n++)
      model.event_begin(n);
    cut_allowed_from = $realtime;
    cut_allowed_to = $realtime + RESET_PIN_NS + 300.0;
    rst_n = 1'b0;
    #(RESET_PIN_NS);
    if (spi_miso !== 1'b0 || out_valid !== 1'b0 || out_data !== 16'h0)
      report_error("spi_miso, out_valid or out_data is not 0 while rst_n is low");
    rst_n = 1'b1;
    model.chip_reset();
    reset_bench_state();
    clear_record_counts();
    for (int n = 0; n < 4; n++) begin
      model.ledger[n].records_lost = traffic_was;
      model.event_begin(n);
    end
    #(real'(cycles) * core_period);
    reg_read(top_address(TOP_ID), data);
    records_ignored = 0;
    for (int n = 0; n < 4; n++)
      model.event_end(n);
    if (out_valid !== 1'b0)
      report_error("out_valid is not low after a chip reset");
    if (cycles >= 3 && data !== CHIP_ID)
      report_error($sformatf("ID read %0d cycles after reset reads %08h", cycles, data));
    if (cycles < 3 && data !== CHIP_ID && data !== 32'h0)
      report_error($sformatf("ID read %0d cycles after reset reads %08h, neither the ID nor ignored", cycles, data));
  endtask

  task automatic quick_setup(ttm_random rng, bit check);
    set_window(60);
    for (int b = 0; b < 4; b++) begin
      load_cal_bins(b, rng);
      if (check)
        expect_accepted(b);
      beam_enable(b, 1);
    end
  endtask

  task automatic test_resets();
    ttm_random      rng;
    chip_counters_t base;
    chip_counters_t now;

    rng = new(seed * 7 + 10);
    #(RESET_PIN_NS);
    rst_n = 1'b1;
    #(100.0);

    // from a random state: junk on every link and register, then reset at once
    records_ignored = 1;
    random_junk(rng, 30000.0);
    chip_reset_and_access(4);
    check_reset_values();
    shape_frontends(rng, 1);
    for (int n = 0; n < 4; n++) begin
      frontend[n].reserved_words = 0;
      frontend[n].hit_percent = 20;
    end
    quick_setup(rng, 1);
    traffic(1);
    start_laser(2500.0);
    run_us(6.0);

    // each soft reset alone in mid-traffic, STATUS showing it while held
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      ctrl_write(ctrl_value | (32'h1 << bit_index), bit_index < 4 ? EFFECT_LINK_HOLD :
                 bit_index < 8 ? EFFECT_BEAM_HOLD : EFFECT_OUTPUT,
                 bit_index < 4 ? 4'(1 << bit_index) : bit_index < 8 ? 4'(1 << (bit_index - 4)) : 4'h0);
      check_status_in_reset(9'(1 << bit_index));
      ctrl_write(ctrl_value & ~(32'h1 << bit_index), bit_index < 4 ? EFFECT_LINK_FREE :
                 bit_index < 8 ? EFFECT_BEAM_FREE : EFFECT_OUTPUT,
                 bit_index < 4 ? 4'(1 << bit_index) : bit_index < 8 ? 4'(1 << (bit_index - 4)) : 4'h0);
      if (bit_index >= 4 && bit_index < 8) begin
        expect_accepted(bit_index - 4);
        beam_enable(bit_index - 4, 1);
      end
      run_us(4.0);
    end
    check_status_in_reset(9'h000);

    // output path reset on every beat of a record, in a saturated output
    run_us(5.0);
    for (int i = 0; i < 8; i++) begin
      real lead;
      int beats_waited;
      beats_waited = 0;
      do begin
        @(negedge out_fclk);
        beats_waited++;
      end while (!(u_recorder.beats == 0 && out_valid === 1'b1) && beats_waited < 2000);
      if (beats_waited >= 2000)
        report_error("no record started on the output link within 20 us");
      lead = real'($ceil(u_spi.EFFECT_NS / 40.0) + 1.0) * 40.0 - u_spi.EFFECT_NS;
      #(lead + real'(i) * 5.0 + real'(rng.range(0, 10)) * 0.1);
      ctrl_write(ctrl_value | 32'h100, EFFECT_OUTPUT, 4'h0);
      #(real'(rng.range(0, 400)) * 0.1);
      ctrl_write(ctrl_value & ~32'h100, EFFECT_OUTPUT, 4'h0);
      run_us(2.0);
    end

    // all soft resets together, then the chip reset on top of them
    ctrl_write(32'h1FF, EFFECT_LINK_HOLD, 4'hF);
    apply_effect(EFFECT_BEAM_HOLD, 4'hF);
    for (int b = 0; b < 4; b++)
      model.ledger[b].records_lost = 1;
    check_status_in_reset(9'h1FF);
    ctrl_write(32'h000, EFFECT_LINK_FREE, 4'hF);
    apply_effect(EFFECT_BEAM_FREE, 4'hF);
    for (int b = 0; b < 4; b++)
      beam_enable(b, 1);
    run_us(5.0);

    // chip reset in mid-traffic at each phase of a link word, an SPI access right after it
    for (int k = 0; k < 4; k++) begin
      laser_on = 0;
      frontend[k].hit_percent = 100;
      align_to_word(k);
      #(real'(k) * 10.0 + real'(rng.range(0, 20)) * 0.1);
      chip_reset_and_access(k);
      frontend[k].hit_percent = 20;
      quick_setup(rng, 0);
      start_laser(2500.0);
      run_us(4.0);
    end

    // a clean stretch after a last chip reset, with every hit accounted for
    quiesce();
    chip_reset_and_access(3);
    quick_setup(rng, 1);
    traffic(1);
    start_laser(2500.0);
    run_us(20.0);
    quiesce();
    read_counters(now, 0);
    void'(check_accounting(now, zero_counters()));
  endtask

  // ------------------------------------------------------------
  // merge: cases found by the merge model
  // ------------------------------------------------------------
  task automatic test_model_cases();
    ttm_random      rng;
    chip_counters_t counters;
    int             forbidden[$];
    int             required[$];

    rng = new(seed * 7 + 11);
    start_chip(20);
    shape_frontends(rng, 2);

    // the same words on every link, the same tables in every beam: equal keys meet at every top node;
    // channel 1's table lies half a Tc above channel 0's, both rising with the fine code
    frontend[0].marker_channel = 3;
    frontend[0].fine_codes = '{7'd20, 7'd100};
    for (int n = 1; n < 4; n++) begin
      frontend[n].tdc_time = frontend[0].tdc_time;
      frontend[n].rng = new(seed * 4 + 1);
      frontend[n].fine_codes = frontend[0].fine_codes;
      frontend[n].marker_fine = frontend[0].marker_fine;
      frontend[n].marker_channel = frontend[0].marker_channel;
    end
    frontend[0].rng = new(seed * 4 + 1);
    foreach (frontend[0].fine_codes[k]) begin
      set_cal(0, int'(frontend[0].fine_codes[k]), 16'(int'(frontend[0].fine_codes[k]) * 256));
      set_cal(0, 128 + int'(frontend[0].fine_codes[k]), 16'(32768 + int'(frontend[0].fine_codes[k]) * 256));
    end
    set_cal(0, 128 + 10, 16'(32768 + 10 * 256));
    load_cal_bins(0, rng);
    for (int b = 1; b < 4; b++)
      for (int i = 0; i < 512; i++)
        if (model.beams[0].cal_known[i])
          set_cal(b, i, model.beams[0].cal[i]);
    for (int b = 0; b < 4; b++)
      beam_enable(b, 1);
    for (int n = 0; n < 4; n++)
      frontend[n].hit_percent = 20;
    traffic(1);
    start_laser(2000.0);
    run_us(16.0);
    quiesce();

    // M1: a word of channel 0 that is still being read when a larger word of channel 1
    // waits and the beam bound jumps; they leave about 1330, 1418 and 1477 TOF units after the marker
    for (int k = 0; k < 4; k++) begin
      longint base;
      fire_now();
      base = frontend[0].last_word_time;
      script_word(0, KIND_HIT, 0, base + 10, 100);
      script_word(0, KIND_HIT, 1, base + 11, 10);
      script_word(0, KIND_HIT, 0, base + 11, 20);
      script_word(0, KIND_HIT, 2 + k % 2, base + 11 + 50 * (k + 1), int'(frontend[0].fine_codes[0]));
      run_us(1.0);
    end
    quiesce();
    if (model.expected_left() != 0)
      report_error($sformatf("M1: %0d scripted hits did not leave", model.expected_left()));

    // Across the epoch change at shot 64, records of beam 0 written before it wait at the
    // top for the markers of the other beams and then pass the nodes in a burst, one epoch
    // old. None of them may be discarded.
    advance_to_group(60);
    for (int n = 1; n < 4; n++)
      frontend[n].hit_percent = 5;
    frontend[0].hit_percent = 30;
    traffic(1);
    start_laser(2000.0);
    while (model.group < 67)
      #(100.0);
    quiesce();
    if (model.expected_left() != 0)
      report_error($sformatf("burst across an epoch change: %0d hits did not leave", model.expected_left()));

    // M2, M3: beam 0 streams on every channel while the output stops for a few cycles at random.
    // Halfway, the output stops from shot 127 to 129, so a backlog written before the epoch
    // change at shot 128 drains through full node buffers one epoch old. All of it must leave.
    advance_to_group(120);
    frontend[0].hit_percent = 100;
    traffic(1);
    start_laser(3000.0);
    for (int i = 0; i < 30; i++) begin
      if (i == 15) begin
        while (model.group < 127)
          #(100.0);
        rec_clock_on = 0;
        while (model.group < 129)
          #(100.0);
        rec_clock_on = 1;
      end
      run_us(real'(rng.range(3, 12)) * 0.1);
      rec_clock_on = 0;
      #(real'(rng.range(2, 8)) * 10.0);
      rec_clock_on = 1;
    end
    quiesce();
    if (model.expected_left() != 0)
      report_error($sformatf("M2: %0d hits did not leave", model.expected_left()));

    // M6: behind a stalled output, words written two epochs back are discarded, one epoch back they leave
    fire_spacing_ns = 300.0;
    laser_on = 1;
    while (model.group[5:0] != 6'd62)
      #(50.0);
    laser_on = 0;
    fire_now();
    rec_clock_on = 0;
    frontend[0].channel_weight = '{1, 0, 0, 0};
    frontend[0].hit_budget = 100;
    frontend[0].active = 1;
    while (frontend[0].hit_budget != 0)
      #(200.0);
    frontend[0].channel_weight = '{0, 1, 0, 0};
    begin
      int first;
      first = model.next_hit;
      frontend[0].hit_budget = 12;
      while (frontend[0].hit_budget != 0)
        #(100.0);
      for (int h = first; h < model.next_hit; h++)
        forbidden.push_back(h);
      fire_now();
      first = model.next_hit;
      frontend[0].hit_budget = 12;
      while (frontend[0].hit_budget != 0)
        #(100.0);
      for (int h = first; h < model.next_hit; h++)
        required.push_back(h);
    end
    frontend[0].active = 0;
    begin
      logic [31:0] next_epoch;
      next_epoch = model.group + 64;
      laser_on = 1;
      while (model.group != next_epoch)
        #(50.0);
      laser_on = 0;
    end
    #(2000.0);
    rec_clock_on = 1;
    fire_now();
    drain();
    foreach (forbidden[i])
      if (model.hit_done.exists(forbidden[i]))
        report_error($sformatf("M6: hit %0d, written two epochs back, left", forbidden[i]));
    foreach (required[i])
      if (!model.hit_done.exists(required[i]))
        report_error($sformatf("M6: hit %0d, written one epoch back, did not leave", required[i]));
    frontend[0].channel_weight = '{1, 1, 1, 1};

    read_counters(counters, 0);
    void'(check_accounting(counters, zero_counters()));
    if (counters.beam[0].discard < forbidden.size())
      report_error($sformatf("M6: CNT_DISCARD is %0d for %0d discarded words", counters.beam[0].discard, forbidden.size()));
  endtask

  // ------------------------------------------------------------
  // epochs: equal keys, watermark on channel 2, first reads after a
  // beam reset, old released keys, a beam bound aging through two epochs
  // ------------------------------------------------------------
  task automatic advance_to_group(logic [31:0] group);
    fire_spacing_ns = 300.0;
    laser_on = 1;
    while (model.group != group)
      #(50.0);
    laser_on = 0;
  endtask

  // A hit on link n, coarse counts after the last word sent
  task automatic script_hit(int n, int channel, int after);
    script_word(n, KIND_HIT, channel, frontend[n].last_word_time + after, int'(frontend[n].fine_codes[0]));
  endtask

  task automatic expect_all_left(string name);
    if (model.expected_left() != 0)
      report_error($sformatf("%s: %0d hits did not leave", name, model.expected_left()));
  endtask

  task automatic test_epochs();
    ttm_random      rng;
    chip_counters_t counters;
    logic [31:0]    data;
    logic [31:0]    discard_before;

    rng = new(seed * 7 + 12);
    start_chip(20);
    shape_frontends(rng, 1);
    set_channel_delay(0, 2, 3 * 65536);
    set_channel_delay(2, 0, 5 * 65536);
    for (int b = 0; b < 4; b++) begin
      load_cal_bins(b, rng);
      beam_enable(b, 1);
    end

    // A record leaves once a later word of its link moves the beam bound
    // past it. The later word, 10 Tc on, puts the bound one Tc and the
    // largest channel delay (at most 5 Tc here) below itself, above the
    // first record of every beam, and holds back only its own record.
    fire_now();
    for (int n = 0; n < 4; n++) begin
      script_hit(n, 1, 20);
      script_hit(n, 1, 10);
    end
    #(2000.0);
    if (model.expected_left() != 4)
      report_error($sformatf("bound of a later word: %0d records held, expected 4", model.expected_left()));
    fire_now();
    expect_all_left("records held by the bound of a later word");

    // A record whose key equals the bound of the other root input: a hit
    // clamped to TOF 0 right after the marker, out of gate, with the bound
    // at {shot, 0, 0}. The record wins the tie and leaves with no later word.
    fire_now();
    script_hit(0, 2, 1);
    #(3000.0);
    expect_all_left("record equal to the bound");

    // in-gate hits on channel 2 above a low watermark, written up to a full FIFO
    set_watermark(0, 8);
    set_gate(0, 2, 0, 0, TOF_MAX);
    set_gate_enable(0, 2, 8'h01);
    frontend[0].channel_weight = '{0, 0, 1, 0};
    rec_clock_on = 0;
    #(1000.0);
    frontend[0].hit_budget = 80;
    frontend[0].active = 1;
    while (frontend[0].hit_budget != 0)
      #(200.0);
    #(1000.0);
    frontend[0].active = 0;
    rec_clock_on = 1;
    fire_now();
    drain();
    expect_all_left("in-gate hits above the watermark");
    beam_read(0, BEAM_CNT_WM_DROP + 2, data);
    if (data != 0)
      report_error($sformatf("beam 0 CNT_WM_DROP[2] is %0d for in-gate hits", data));
    set_gate_enable(0, 2, 8'h00);
    set_watermark(0, WATERMARK_RESET);
    frontend[0].channel_weight = '{1, 1, 1, 1};

    // Beams 0 and 1 reset at shot byte 130, so that a released key of 0 would
    // read as ahead. The first word of a channel is read while the other
    // channel of its pair holds a larger key: the held record must wait.
    advance_to_group(130);
    ctrl_write(ctrl_value | 32'h30, EFFECT_BEAM_HOLD, 4'b0011);
    ctrl_write(ctrl_value & ~32'h30, EFFECT_BEAM_FREE, 4'b0011);
    set_channel_delay(0, 3, 5 * 65536);
    set_channel_delay(1, 2, 5 * 65536);
    beam_enable(0, 1);
    beam_enable(1, 1);
    fire_now();
    script_hit(0, 2, 20);
    script_hit(0, 3, 1);
    script_hit(1, 3, 20);
    script_hit(1, 2, 1);
    #(1500.0);
    fire_now();
    drain();
    expect_all_left("first records after a beam reset");

    // Channel 0 of beam 2 releases its last record at shot 191; link 0 is
    // then switched off just before an epoch change, so beam 0 keeps its
    // bound from shot 191 and it must age to 64 shots behind.
    advance_to_group(190);
    script_hit(2, 0, 20);

    // Link 3 leaves a backlog of shot 190 behind the stopped output, and
    // the epoch changes at shot 192 with beam 0 silent since marker 191.
    // A bound one epoch old is not yet aged, so the backlog, which lies
    // below it, leaves as soon as the output runs again.
    rec_clock_on = 0;
    frontend[3].hit_percent = 100;
    frontend[3].hit_budget = 60;
    frontend[3].active = 1;
    while (frontend[3].hit_budget != 0)
      #(100.0);
    frontend[3].active = 0;
    frontend[3].hit_budget = -1;
    fire_now();
    top_read(TOP_DISCARD, discard_before);
    set_link_enable(4'b1110);
    fire_now();
    rec_clock_on = 1;
    drain();
    expect_all_left("backlog below a bound one epoch old");

    // Only beam 3 sends records meanwhile. The aged bound releases a record
    // in the shot in which it turns stale, and records of two beams then
    // meet the stale flags of the top merge in different cycles.
    frontend[3].hit_percent = 5;
    frontend[3].active = 1;
    advance_to_group(model.group + 200);
    traffic(0);
    #(2000.0);
    top_read(TOP_DISCARD, data);
    $display("epochs: beam 0 silent from shot 191 to %0d, TOP_DISCARD %0d", model.group,
             counter_delta(data, discard_before));
    if (data != discard_before)
      report_error($sformatf("records were discarded at the top behind a silent beam (%0d)",
                             counter_delta(data, discard_before)));
    set_link_enable(4'hF);
    fire_now();
    drain();

    // Channel 0 of beam 2 is read again 200 shots after its last release,
    // while channel 1 holds a larger key
    fire_now();
    script_hit(2, 1, 20);
    script_hit(2, 0, 1);
    #(1500.0);
    fire_now();
    drain();
    if (model.hit_done.num() == 0)
      report_error("epochs: no record left");

    read_counters(counters, 0);
    void'(check_accounting(counters, zero_counters()));
  endtask

  // ------------------------------------------------------------
  // registers: every writable field read back, every gate of every beam
  // ------------------------------------------------------------
  task automatic expect_beam_fields(int b);
    expect_beam(b, BEAM_WATERMARK, 32'hFFFF_FFFF, model.beams[b].watermark, "WATERMARK");
    expect_beam(b, BEAM_MARKER_DELAY, 32'hFFFF_FFFF, model.beams[b].marker_delay, "MARKER_DELAY");
    for (int c = 0; c < 4; c++) begin
      expect_beam(b, BEAM_CHAN_DELAY + c, 32'hFFFF_FFFF, model.beams[b].channel_delay[c],
                  $sformatf("CHAN_DELAY[%0d]", c));
      expect_beam(b, BEAM_GATE_EN + c, 32'hFFFF_FFFF, model.beams[b].gate_enable[c],
                  $sformatf("GATE_EN[%0d]", c));
    end
  endtask

  // Enables of channel c in beam b: alternate bits, starting with 1 or 0
  function automatic bit [7:0] gate_pattern(int b, int c, bit inverse);
    bit [7:0] pattern;
    pattern = ((b + c) % 2 == 0) ? 8'h55 : 8'hAA;
    if (inverse)
      pattern = ~pattern;
    return pattern & 8'((1 << gates) - 1);
  endfunction

  task automatic test_registers();
    ttm_random      rng;
    chip_counters_t counters;

    rng = new(seed * 7 + 13);
    start_chip(40);
    find_gates();

    // top fields
    top_write(TOP_LINK_EN, 32'h5);
    expect_top(TOP_LINK_EN, 32'hFFFF_FFFF, 32'h5, "LINK_EN");
    top_write(TOP_LINK_EN, 32'hF);
    set_beam_mask(4'hA);
    expect_top(TOP_BEAM_MASK, 32'hFFFF_FFFF, 32'hA, "BEAM_MASK");
    set_beam_mask(4'h5);
    expect_top(TOP_BEAM_MASK, 32'hFFFF_FFFF, 32'h5, "BEAM_MASK");
    set_beam_mask(4'hF);
    top_write(TOP_SHOT_WINDOW, 32'h0000_A55A);
    expect_top(TOP_SHOT_WINDOW, 32'hFFFF_FFFF, 32'h0000_A55A, "SHOT_WINDOW");
    set_window(40);

    // beam fields, a different value in every beam, all read back after all writes
    for (int b = 0; b < 4; b++) begin
      set_watermark(b, int'(10'h155 ^ 10'(b * 67)));
      set_marker_delay(b, 24'hA5_5A_C3 ^ 24'(b << 9));
      for (int c = 0; c < 4; c++) begin
        set_channel_delay(b, c, 24'h5A_A5_3C ^ 24'((b * 4 + c) << 17));
        set_gate_enable(b, c, gate_pattern(b, c, 0));
      end
    end
    for (int b = 0; b < 4; b++)
      expect_beam_fields(b);

    // windows overlap by half: gate g covers [30000 g, 30000 g + 60000)
    // TOF units, and the shots give TOFs up to about 160000
    shape_frontends(rng, 2);
    for (int b = 0; b < 4; b++) begin
      set_watermark(b, WATERMARK_RESET);
      set_marker_delay(b, rng.range(0, 65536));
      for (int c = 0; c < 4; c++) begin
        set_channel_delay(b, c, rng.range(0, 65536));
        for (int g = 0; g < gates; g++) begin
          if (g > 0)
            beam_write(b, gate_start_register(c, g), 30000 * g);
          beam_write(b, gate_stop_register(c, g), 30000 * g + 60000);
          model.beams[b].gate_start[c][g] = 30000 * g;
          model.beams[b].gate_stop[c][g] = 30000 * g + 60000;
        end
      end
      load_cal_bins(b, rng);
      beam_enable(b, 1);
    end

    // the enables as written, then each bit inverted
    for (int n = 0; n < 4; n++)
      frontend[n].hit_percent = 30;
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1)
        for (int b = 0; b < 4; b++)
          for (int c = 0; c < 4; c++)
            set_gate_enable(b, c, gate_pattern(b, c, 1));
      traffic(1);
      start_laser(2000.0);
      run_us(10.0);
      quiesce();
      expect_all_left($sformatf("gate phase %0d", phase));
    end

    read_counters(counters, 0);
    void'(check_accounting(counters, zero_counters()));
    for (int b = 0; b < 4; b++)
      for (int c = 0; c < 4; c++)
        if (records_seen[b][c] == outgate_seen[b][c] || outgate_seen[b][c] == 0)
          report_error($sformatf("beam %0d channel %0d: %0d records, %0d out of gate: both kinds are needed",
                                 b, c, records_seen[b][c], outgate_seen[b][c]));
  endtask

  // ------------------------------------------------------------
  // dead_link: a link stops while its beam stays in BEAM_MASK
  // ------------------------------------------------------------
  localparam real DEAD_SPACING_NS = 600.0;

  // Fires in traffic, with records of different beams following each other
  task automatic run_fires(longint count, string name);
    longint crossings;
    crossings = order_crossings;
    wait_fires(count);
    if (order_crossings == crossings)
      report_error($sformatf("%s: no record followed one of another beam", name));
  endtask

  // A front end that stops sending, markers included, or starts again. The
  // change waits for the last group window to close, so that the model and
  // the chip agree on whether the link missed it.
  task automatic link_cable(int n, bit connected);
    fire_hold++;
    while ($realtime < last_fire + real'(window_cycles) * core_period + 800.0)
      #(50.0);
    frontend[n].active = connected;
    frontend[n].skip_markers = connected ? 0 : 32'h4000_0000;
    fire_hold--;
  endtask

  task automatic test_dead_link();
    ttm_random      rng;
    chip_counters_t counters;
    int             pulled;
    int             disabled;
    longint         fires_from;
    longint         missed;
    longint         stale_from;
    longint         possible_from;
    longint         age_before;

    rng = new(seed * 7 + 14);
    setup_all(rng, 20, 2, 65536, 4'b0010, 100000, 1023);
    pulled = rng.range(0, 3);
    disabled = (pulled + rng.range(1, 3)) % 4;
    for (int n = 0; n < 4; n++)
      frontend[n].hit_percent = 5;
    traffic(1);
    start_laser(DEAD_SPACING_NS);
    latency_limit_ns = 4.0 * DEAD_SPACING_NS + 2000.0;
    run_fires(20, "all links");

    // Cable pulled with LINK_EN set: every window closes without the
    // link's marker, the beam waits for one and its bound follows the shot.
    #(real'(rng.range(0, int'(DEAD_SPACING_NS) - 1)));
    link_cable(pulled, 0);
    fires_from = fires;
    run_fires(160, $sformatf("link %0d pulled", pulled));
    missed = fires - fires_from;
    link_cable(pulled, 1);
    $display("dead_link: link %0d pulled for %0d fires, largest latency %0.0f ns", pulled, missed,
             latency_max_ns);
    run_fires(20, "link back");

    // LINK_EN cleared on a live link with its beam left in BEAM_MASK: the
    // beam keeps the bound of its last word, held at 64 shots behind after
    // two epoch changes, and the other beams' records leave as they turn stale.
    // Until the bound has aged, records wait up to the top's limit of 120 shots.
    latency_limit_ns = 121.0 * DEAD_SPACING_NS + 2000.0;
    stale_from = stale_certain;
    possible_from = stale_possible;
    age_before = age_seen_max;
    age_seen_max = 0;
    set_link_enable(4'hF & ~(4'h1 << disabled));
    link_cable(disabled, 0);
    run_fires(140, $sformatf("link %0d off", disabled));
    // 68 shots, and the SPI frame that enables the link again, during which the laser waits
    latency_limit_ns = 68.0 * DEAD_SPACING_NS + 8000.0;
    run_fires(80, $sformatf("link %0d off, bound aged", disabled));
    $display("dead_link: link %0d off for 220 fires, %0d to %0d stale releases, largest age at the pins %0d",
             disabled, stale_certain - stale_from, stale_possible - possible_from, age_seen_max);
    if (stale_certain == stale_from || age_seen_max <= STALE_AGE)
      report_error("dead_link: no record was held until stale behind the silent beam's bound");
    if (age_before > age_seen_max)
      age_seen_max = age_before;

    // link enabled again: the top resynchronises the beam, which waits for a marker
    set_link_enable(4'hF);
    model.marker_missed(disabled);
    link_cable(disabled, 1);
    run_fires(30, "all links again");
    latency_limit_ns = 0.0;
    quiesce();

    read_counters(counters, READ_DROPS | READ_EXTRAS);
    void'(check_accounting(counters, zero_counters()));
    $display("dead_link: TOP_STALE %0d (%0d to %0d expected), TOP_DISCARD %0d, CNT_DISCARD %0d %0d %0d %0d, MISSED_GROUP %0d %0d %0d %0d",
             counters.top_stale, stale_certain, stale_possible, counters.top_discard, counters.beam[0].discard,
             counters.beam[1].discard, counters.beam[2].discard, counters.beam[3].discard, counters.missed_group[0],
             counters.missed_group[1], counters.missed_group[2], counters.missed_group[3]);
    check_range("TOP_STALE", counters.top_stale, stale_certain, stale_possible);
    for (int n = 0; n < 4; n++)
      if (n == pulled)
        check_range($sformatf("MISSED_GROUP[%0d]", n), counters.missed_group[n], missed - 2, missed + 1);
      else
        check_range($sformatf("MISSED_GROUP[%0d]", n), counters.missed_group[n], 0, 0);
    if (counters.beam[pulled].resync == 0)
      report_error($sformatf("beam %0d took no resynchronisation word while its link was pulled", pulled));
  endtask
