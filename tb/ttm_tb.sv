// ----------------------------------------------------------------
// ttm_tb.sv  Self-checking chip testbench
// ----------------------------------------------------------------
`timescale 1ns/1ps

module ttm_tb;
  import ttm_ref_pkg::*;
  import ttm_tb_pkg::*;

  // ------------------------------------------------------------
  // Run options and fixed timing
  // ------------------------------------------------------------
  string test_name;
  int    seed;
  real   core_period;
  real   watchdog_us;

  localparam real FE_PERIOD   = 10.0;
  localparam real REC_PERIOD  = 10.0;
  localparam real FE_PHASE[4] = '{0.0, 2.5, 5.0, 7.5};
  localparam real REC_PHASE   = 1.25;

  // minimum lengths: rst_n two cycles of the slowest clock it clears
  localparam real RESET_PIN_NS = 20.0;

  // an SPI write reaches the links and beams within this time of its 56th bit
  localparam real EVENT_BEFORE_NS = 500.0;
  localparam real EVENT_AFTER_NS  = 400.0;

  // a record leaves the top root at most this long before the recorder sees it,
  // and a laser fire opens its group in the chip within it
  localparam real ROOT_TO_PIN_NS = 1800.0;

  // ------------------------------------------------------------
  // Pins
  // ------------------------------------------------------------
  logic        core_clk;
  logic        rst_n;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic [10:0] scan_out;
  logic [3:0]  fe_clk;
  logic [7:0]  fe_lane[4];
  logic [3:0]  fe_valid;
  logic        rec_clk;
  logic        out_fclk;
  logic [15:0] out_data;
  logic        out_valid;

  ttm_top dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (11'h000),
    .scan_out  (scan_out),
    .fe_clk0   (fe_clk[0]),
    .fe_lane0  (fe_lane[0]),
    .fe_valid0 (fe_valid[0]),
    .fe_clk1   (fe_clk[1]),
    .fe_lane1  (fe_lane[1]),
    .fe_valid1 (fe_valid[1]),
    .fe_clk2   (fe_clk[2]),
    .fe_lane2  (fe_lane[2]),
    .fe_valid2 (fe_valid[2]),
    .fe_clk3   (fe_clk[3]),
    .fe_lane3  (fe_lane[3]),
    .fe_valid3 (fe_valid[3]),
    .rec_clk   (rec_clk),
    .out_fclk  (out_fclk),
    .out_data  (out_data),
    .out_valid (out_valid)
  );

  // ------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------
  bit rec_clock_on = 1;

  initial begin
    core_period = 8.474;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_fe_clock
    initial begin
      fe_clk[n] = 1'b0;
      #(FE_PHASE[n]);
      forever begin
        #(FE_PERIOD / 2.0);
        fe_clk[n] = ~fe_clk[n];
      end
    end
  end

  always @(rec_clock_on)
    if (trace_records)
      $display("%0.1f ns rec_clk %s", $realtime, rec_clock_on ? "runs" : "stops");

  // rec_clk stops low while the recorder holds off
  initial begin
    rec_clk = 1'b0;
    #(REC_PHASE);
    forever begin
      #(REC_PERIOD / 2.0);
      if (rec_clock_on || rec_clk)
        rec_clk = ~rec_clk;
    end
  end

  // ------------------------------------------------------------
  // spi_miso leaves a core_clk register
  // ------------------------------------------------------------
  // A change away from a rising edge of core_clk is allowed only where
  // rst_n clears the register asynchronously.
  realtime last_core_rise = -1.0;
  realtime last_reset_fall = -1.0;
  int      miso_phase_errors = 0;

  always @(posedge core_clk)
    last_core_rise = $realtime;

  always @(negedge rst_n)
    last_reset_fall = $realtime;

  always @(spi_miso)
    if ($realtime > 0.0 && rst_n === 1'b1 && $realtime != last_core_rise && $realtime != last_reset_fall)
      miso_phase_errors++;

  // ------------------------------------------------------------
  // Bench parts
  // ------------------------------------------------------------
  ttm_spi_master u_spi (
    .sclk (spi_sclk),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  ttm_recorder u_recorder (
    .out_fclk  (out_fclk),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  ttm_chip_model model;
  ttm_frontend   frontend[4];

  for (genvar n = 0; n < 4; n++) begin : g_link
    ttm_link_driver u_driver (
      .fe_clk (fe_clk[n]),
      .lane   (fe_lane[n]),
      .valid  (fe_valid[n])
    );
  end

  // ------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------
  logic [31:0] ctrl_value;
  logic [3:0]  beam_mask;
  logic [3:0]  link_enable;
  int          window_cycles;
  int          gates;

  // laser
  bit          laser_on;
  real         fire_spacing_ns;
  int          fire_hold;
  realtime     last_fire;
  longint      fires;

  // records
  longint      records_seen[4][4];
  longint      outgate_seen[4][4];
  longint      records_total;
  logic [63:0] last_record[4];
  bit          have_last[4];
  logic [63:0] last_ordered;
  bit          have_ordered;
  realtime     cut_allowed_from;
  realtime     cut_allowed_to;
  int          cuts_checked;
  real         latency_limit_ns;
  real         latency_max_ns;
  longint      shot_seen_max;
  longint      age_seen_max;
  int          unmatched_records = 0;
  int          unordered_records = 0;
  bit          records_ignored;
  longint      stale_possible;
  longint      stale_certain;
  longint      order_crossings;
  realtime     group_time[int unsigned];
  realtime     seen_times[$];

  function automatic longint records_between(realtime from, realtime to);
    longint count;
    count = 0;
    foreach (seen_times[i])
      if (seen_times[i] >= from && seen_times[i] <= to)
        count++;
    return count;
  endfunction

  function void clear_record_counts();
    for (int b = 0; b < 4; b++)
      for (int c = 0; c < 4; c++) begin
        records_seen[b][c] = 0;
        outgate_seen[b][c] = 0;
      end
    records_total = 0;
    stale_possible = 0;
    stale_certain = 0;
    order_crossings = 0;
  endfunction

  // The model's shot number at an earlier time
  function automatic longint group_at(realtime when);
    int unsigned group;
    group = model.group;
    while (group > 0 && group_time.exists(group) && group_time[group] > when)
      group--;
    return longint'(group);
  endfunction

  function void forget_order();
    for (int b = 0; b < 4; b++)
      have_last[b] = 0;
    have_ordered = 0;
  endfunction

  // ------------------------------------------------------------
  // Record checks
  // ------------------------------------------------------------
  bit trace_records = 0;

  function void check_record(logic [63:0] record, realtime seen);
    int hit;
    int b;
    int c;
    if (records_ignored)
      return;
    b = record_beam(record);
    c = record_channel(record);
    seen_times.push_back(seen);
    hit = model.take_record(record);
    if (trace_records)
      $display("%0.1f ns record %s hit %0d sent %0.1f ns chip shot %0d", seen, record_text(record), hit,
               frontend[b].hit_time.exists(hit) ? frontend[b].hit_time[hit] : -1.0, model.group);
    if (hit < 0) begin
      unmatched_records++;
      if (unmatched_records <= 5)
        report_error($sformatf("record matches no expected hit: %s", record_text(record)));
      else
        error_count++;
      return;
    end
    records_seen[b][c]++;
    if (!record[0])
      outgate_seen[b][c]++;
    records_total++;
    if (longint'(record_shot(record)) > shot_seen_max)
      shot_seen_max = longint'(record_shot(record));
    if (longint'(model.group) - longint'(record_shot(record)) > age_seen_max)
      age_seen_max = longint'(model.group) - longint'(record_shot(record));

    // stale at the top root: surely if it was already stale before the path to the pins
    if (longint'(model.group) - longint'(record_shot(record)) > STALE_AGE)
      stale_possible++;
    if (group_at(seen - ROOT_TO_PIN_NS) - longint'(record_shot(record)) > STALE_AGE)
      stale_certain++;

    if (latency_limit_ns > 0.0 && frontend[b].hit_time.exists(hit)) begin
      real latency;
      latency = seen - frontend[b].hit_time[hit];
      if (latency > latency_max_ns)
        latency_max_ns = latency;
      if (latency > latency_limit_ns)
        report_error($sformatf("record left %0.0f ns after its hit: %s", latency, record_text(record)));
    end

    // each beam in order, and all beams that the top respects
    if (have_last[b] && record_before(record, last_record[b])) begin
      unordered_records++;
      if (unordered_records <= 5)
        report_error($sformatf("beam %0d out of order: %s after %s", b, record_text(record), record_text(last_record[b])));
      else
        error_count++;
    end
    last_record[b] = record;
    have_last[b] = 1;
    if (beam_mask[b]) begin
      if (have_ordered && record_beam(last_ordered) != b)
        order_crossings++;
      if (have_ordered && record_before(record, last_ordered)) begin
        unordered_records++;
        if (unordered_records <= 5)
          report_error($sformatf("records out of order: %s after %s", record_text(record), record_text(last_ordered)));
        else
          error_count++;
      end
      last_ordered = record;
      have_ordered = 1;
    end
  endfunction

  initial begin
    cuts_checked = 0;
    forever begin
      @(u_recorder.taken);
      while (u_recorder.records.size() != 0)
        check_record(u_recorder.records.pop_front(), u_recorder.record_times.pop_front());
      while (cuts_checked < u_recorder.cut_records) begin
        cuts_checked++;
        if (u_recorder.last_cut_time < cut_allowed_from || u_recorder.last_cut_time > cut_allowed_to)
          report_error("a record was cut short outside an output-path or chip reset");
      end
    end
  end

  // ------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------
  task automatic reg_write(logic [14:0] address, logic [31:0] data);
    logic [31:0] unused;
    if (trace_records)
      $display("%0.1f ns SPI write %04h %08h", $realtime, address, data);
    u_spi.frame(1'b1, address, data, unused);
  endtask

  task automatic reg_read(logic [14:0] address, output logic [31:0] data);
    u_spi.frame(1'b0, address, 32'h0, data);
  endtask

  task automatic top_write(int register, logic [31:0] data);
    reg_write(top_address(register), data);
  endtask

  task automatic top_read(int register, output logic [31:0] data);
    reg_read(top_address(register), data);
  endtask

  task automatic beam_write(int b, int register, logic [31:0] data);
    reg_write(beam_address(b, register), data);
  endtask

  task automatic beam_read(int b, int register, output logic [31:0] data);
    reg_read(beam_address(b, register), data);
  endtask

  task automatic expect_top(int register, logic [31:0] mask, logic [31:0] value, string name);
    logic [31:0] data;
    top_read(register, data);
    if ((data & mask) !== (value & mask))
      report_error($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, value, mask));
  endtask

  task automatic expect_beam(int b, int register, logic [31:0] mask, logic [31:0] value, string name);
    logic [31:0] data;
    beam_read(b, register, data);
    if ((data & mask) !== (value & mask))
      report_error($sformatf("beam %0d %s reads %08h, expected %08h under mask %08h", b, name, data, value, mask));
  endtask

  // Registers written with the model kept alongside; the beam is disabled and drained
  task automatic set_cal(int b, int index, logic [15:0] value);
    beam_write(b, BEAM_CAL + index, {16'h0, value});
    model.beams[b].cal[index] = value;
    model.beams[b].cal_known[index] = 1;
  endtask

  task automatic set_marker_delay(int b, int unsigned value);
    beam_write(b, BEAM_MARKER_DELAY, value);
    model.beams[b].marker_delay = value;
  endtask

  task automatic set_channel_delay(int b, int c, int unsigned value);
    beam_write(b, BEAM_CHAN_DELAY + c, value);
    model.beams[b].channel_delay[c] = value;
  endtask

  task automatic set_gate(int b, int c, int g, int unsigned start, int unsigned stop);
    beam_write(b, gate_start_register(c, g), start);
    beam_write(b, gate_stop_register(c, g), stop);
    model.beams[b].gate_start[c][g] = start;
    model.beams[b].gate_stop[c][g] = stop;
  endtask

  task automatic set_gate_enable(int b, int c, bit [7:0] value);
    beam_write(b, BEAM_GATE_EN + c, value);
    model.beams[b].gate_enable[c] = value;
  endtask

  task automatic set_watermark(int b, int value);
    beam_write(b, BEAM_WATERMARK, value);
    model.beams[b].watermark = value;
  endtask

  // ------------------------------------------------------------
  // Writes whose effect on the links is known only roughly
  // ------------------------------------------------------------
  localparam int EFFECT_LINK_HOLD  = 1;
  localparam int EFFECT_LINK_FREE  = 2;
  localparam int EFFECT_BEAM_HOLD  = 3;
  localparam int EFFECT_BEAM_FREE  = 4;
  localparam int EFFECT_ENABLE     = 5;
  localparam int EFFECT_DISABLE    = 6;
  localparam int EFFECT_OUTPUT     = 7;
  localparam int EFFECT_FORWARD    = 8;
  localparam int EFFECT_NO_FORWARD = 9;

  function void apply_effect(int effect, logic [3:0] links);
    for (int n = 0; n < 4; n++) begin
      if (!links[n])
        continue;
      case (effect)
        EFFECT_LINK_HOLD:  model.link_reset(n, 1);
        EFFECT_LINK_FREE:  model.link_reset(n, 0);
        EFFECT_BEAM_HOLD: begin
          // the beam's counters restart from zero, so its ledger does too
          model.beam_reset(n, 1);
          model.ledger[n].clear();
          model.ledger[n].records_lost = 1;
          for (int c = 0; c < 4; c++) begin
            records_seen[n][c] = 0;
            outgate_seen[n][c] = 0;
          end
        end
        EFFECT_BEAM_FREE:  model.beam_reset(n, 0);
        EFFECT_ENABLE:     model.beam_enable(n, 1);
        EFFECT_DISABLE:    model.beam_enable(n, 0);
        EFFECT_FORWARD:    model.forward[n] = 1;
        EFFECT_NO_FORWARD: model.forward[n] = 0;
        default: ;
      endcase
    end
  endfunction

  task automatic write_effect(logic [14:0] address, logic [31:0] data, int effect, logic [3:0] links,
                              bit output_path = 0);
    fire_hold++;
    fork
      reg_write(address, data);
      begin
        #(u_spi.EFFECT_NS - EVENT_BEFORE_NS);
        for (int n = 0; n < 4; n++)
          if (links[n])
            model.event_begin(n);
        if (effect == EFFECT_OUTPUT || output_path) begin
          cut_allowed_from = $realtime;
          cut_allowed_to = $realtime + EVENT_BEFORE_NS + EVENT_AFTER_NS;
          for (int b = 0; b < 4; b++)
            model.ledger[b].records_lost = 1;
        end
        #(EVENT_BEFORE_NS + EVENT_AFTER_NS);
        apply_effect(effect, links);
        for (int n = 0; n < 4; n++)
          if (links[n])
            model.event_end(n);
      end
    join
    fire_hold--;
  endtask

  task automatic ctrl_write(logic [31:0] value, int effect, logic [3:0] links);
    bit output_path;
    output_path = value[8] || ctrl_value[8];
    ctrl_value = value;
    write_effect(top_address(TOP_CTRL), value, effect, links, output_path);
  endtask

  task automatic beam_enable(int b, bit on);
    logic [31:0] value;
    value = {30'h0, model.beams[b].flush, on};
    write_effect(beam_address(b, BEAM_CTRL), value, on ? EFFECT_ENABLE : EFFECT_DISABLE, 4'(1 << b));
  endtask

  task automatic beam_flush(int b, bit on);
    model.beams[b].flush = on;
    beam_write(b, BEAM_CTRL, {30'h0, on, model.beams[b].enable});
  endtask

  task automatic set_link_enable(logic [3:0] value);
    logic [3:0] turned_off;
    logic [3:0] turned_on;
    turned_off = link_enable & ~value;
    turned_on = value & ~link_enable;
    link_enable = value;
    if (turned_off != 0)
      write_effect(top_address(TOP_LINK_EN), value, EFFECT_NO_FORWARD, turned_off);
    else
      write_effect(top_address(TOP_LINK_EN), value, EFFECT_FORWARD, turned_on);
  endtask

  task automatic set_beam_mask(logic [3:0] value);
    top_write(TOP_BEAM_MASK, value);
    beam_mask = value;
  endtask

  // ------------------------------------------------------------
  // Laser fires and shot groups
  // ------------------------------------------------------------
  // A link that misses a group drops its hits from the end of the window
  task automatic missed_window(int n, real close_ns);
    #(close_ns - 300.0);
    model.event_begin(n);
    #(700.0);
    model.marker_missed(n);
    model.event_end(n);
  endtask

  task automatic fire(output bit fired);
    bit any;
    logic [31:0] group;
    any = 0;
    fired = 0;
    for (int n = 0; n < 4; n++)
      if (model.marker_delivered(n) && frontend[n].skip_markers == 0)
        any = 1;
    if (!any)
      return;
    group = model.open_group();
    for (int n = 0; n < 4; n++) begin
      if (model.forward[n] && model.framing[n] != FRAME_RESET && frontend[n].skip_markers > 0) begin
        automatic int link = n;
        fork
          missed_window(link, 200.0 + real'(window_cycles) * core_period);
        join_none
      end
      frontend[n].fire_queue.push_back(group);
    end
    group_time[group] = $realtime;
    last_fire = $realtime;
    fires++;
    fired = 1;
  endtask

  initial begin
    bit fired;
    laser_on = 0;
    fire_hold = 0;
    fires = 0;
    fire_spacing_ns = 4000.0;
    forever begin
      wait (laser_on);
      #(fire_spacing_ns);
      while (fire_hold > 0)
        #(100.0);
      if (laser_on)
        fire(fired);
    end
  end

  // Fire at once, apart from the laser, once the last window has closed, and wait for this one
  task automatic fire_now();
    bit fired;
    while (fire_hold > 0 || $realtime < last_fire + real'(window_cycles) * core_period + 500.0)
      #(100.0);
    fire(fired);
    #(real'(window_cycles) * core_period + 1000.0);
  endtask

  // ------------------------------------------------------------
  // Chip reset and setup
  // ------------------------------------------------------------
  task automatic reset_bench_state();
    ctrl_value = 0;
    beam_mask = 4'hF;
    link_enable = 4'hF;
    window_cycles = WINDOW_RESET;
    forget_order();
  endtask

  task automatic chip_reset(real low_ns);
    bit traffic;
    traffic = 0;
    for (int n = 0; n < 4; n++) begin
      traffic |= frontend[n].active;
      model.event_begin(n);
    end
    cut_allowed_from = $realtime;
    cut_allowed_to = $realtime + low_ns + 300.0;
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    #(200.0);
    model.chip_reset();
    reset_bench_state();
    clear_record_counts();
    for (int n = 0; n < 4; n++) begin
      model.ledger[n].records_lost = traffic;
      model.event_end(n);
    end
  endtask

  // Number of range gates, from the bits of GATE_EN that hold a 1
  task automatic find_gates();
    logic [31:0] data;
    beam_write(0, BEAM_GATE_EN, 32'hFFFF_FFFF);
    beam_read(0, BEAM_GATE_EN, data);
    beam_write(0, BEAM_GATE_EN, 32'h0);
    gates = 0;
    while (gates < 32 && data[gates])
      gates++;
    if (data !== (32'hFFFF_FFFF >> (32 - gates)) || gates < 2 || gates > 8) begin
      report_error($sformatf("GATE_EN reads %08h after writing all ones; GATES must be 2 to 8", data));
      gates = 2;
    end
    model.set_gates(gates);
  endtask

  task automatic set_window(int cycles);
    top_write(TOP_SHOT_WINDOW, cycles);
    window_cycles = cycles;
  endtask

  // A disabled and drained beam takes every write: STATUS[2] stays clear after one more
  task automatic expect_accepted(int b);
    logic [31:0] status;
    int index;
    index = int'(frontend[b].marker_channel) * 128 + int'(frontend[b].marker_fine);
    if (model.beams[b].cal_known[index])
      set_cal(b, index, model.beams[b].cal[index]);
    beam_read(b, BEAM_STATUS, status);
    if (status[2] !== 1'b0)
      report_error($sformatf("beam %0d refused a calibration or delay write while disabled (STATUS %08h)", b, status));
  endtask

  // Calibration bins that the front ends use: rising with the fine code, or falling
  bit cal_any_order = 0;

  task automatic load_cal_bins(int b, ttm_random rng);
    bit used[512];
    foreach (used[i])
      used[i] = 0;
    for (int c = 0; c < 4; c++)
      foreach (frontend[b].fine_codes[k])
        used[c * 128 + int'(frontend[b].fine_codes[k])] = 1;
    used[int'(frontend[b].marker_channel) * 128 + int'(frontend[b].marker_fine)] = 1;
    for (int i = 0; i < 512; i++)
      if (used[i] && !model.beams[b].cal_known[i])
        set_cal(b, i, cal_any_order ? 16'((127 - i % 128) * 512 + rng.range(0, 511)) :
                                      16'((i % 128) * 512 + rng.range(0, 511)));
  endtask

  // Beam setup: delays, gates over [low, high) of TOF on chosen channels, calibration, enable
  task automatic configure_beam(int b, ttm_random rng, int delay_max, bit [3:0] gated,
                                int tof_low, int tof_high, int watermark, bit check = 0);
    if (watermark != WATERMARK_RESET)
      set_watermark(b, watermark);
    if (delay_max > 0) begin
      set_marker_delay(b, rng.range(0, delay_max));
      set_channel_delay(b, 0, rng.range(0, delay_max));
      set_channel_delay(b, 3, rng.range(0, delay_max));
    end
    for (int c = 0; c < 4; c++) begin
      if (gated[c]) begin
        int start;
        start = rng.range(tof_low, tof_high);
        set_gate(b, c, 0, start, start + (tof_high - tof_low) / 4);
        set_gate_enable(b, c, 8'h01);
      end
    end
    load_cal_bins(b, rng);
    if (check)
      expect_accepted(b);
    beam_enable(b, 1);
  endtask

  // Front ends: a few fine codes for every channel, and one for markers
  task automatic shape_frontends(ttm_random rng, int codes);
    for (int n = 0; n < 4; n++) begin
      frontend[n].fine_codes.delete();
      for (int k = 0; k < codes; k++)
        frontend[n].fine_codes.push_back(7'(rng.range(0, 127)));
      frontend[n].marker_fine = 7'(rng.range(0, 127));
      frontend[n].marker_channel = 2'(rng.range(0, 3));
    end
  endtask

  task automatic traffic(bit on);
    for (int n = 0; n < 4; n++)
      frontend[n].active = on;
  endtask

  // Wait until the output has been quiet for a while
  task automatic drain(real quiet_ns = 3000.0);
    longint seen;
    realtime quiet_since;
    seen = u_recorder.record_count;
    quiet_since = $realtime;
    while ($realtime - quiet_since < quiet_ns) begin
      #(500.0);
      if (u_recorder.record_count != seen) begin
        seen = u_recorder.record_count;
        quiet_since = $realtime;
      end
    end
  endtask

  // Stop the front ends, close the last shot with one more fire and let the output drain
  task automatic quiesce();
    laser_on = 0;
    traffic(0);
    #(200.0);
    fire_now();
    drain();
  endtask

  // ------------------------------------------------------------
  // Counters and accounting
  // ------------------------------------------------------------
  // Counters over SPI: the accounting set, and on request the drops per channel and the rest
  localparam int READ_DROPS  = 1;
  localparam int READ_EXTRAS = 2;

  task automatic read_counters(output chip_counters_t counters, input int detail = READ_DROPS);
    logic [31:0] data;
    counters = zero_counters();
    if (detail & READ_EXTRAS) begin
      for (int n = 0; n < 4; n++) begin
        top_read(TOP_FRAMING_LOSS + n, data);
        counters.framing_loss[n] = data;
        top_read(TOP_MISSED_GROUP + n, data);
        counters.missed_group[n] = data;
        if (data > 32'hFFFF)
          report_error("a top counter reads more than 16 bits");
      end
      top_read(TOP_STALE, data);
      counters.top_stale = data;
    end
    top_read(TOP_DISCARD, data);
    counters.top_discard = data;
    top_read(TOP_OUT_RECORDS, data);
    counters.out_records = data;
    for (int b = 0; b < 4; b++) begin
      beam_read(b, BEAM_CNT_HITS, data);
      counters.beam[b].hits = data;
      beam_read(b, BEAM_CNT_MARKERS, data);
      counters.beam[b].markers = data;
      beam_read(b, BEAM_CNT_NO_MARKER, data);
      counters.beam[b].no_marker = data;
      beam_read(b, BEAM_CNT_DISABLED, data);
      counters.beam[b].disabled = data;
      beam_read(b, BEAM_CNT_DISCARD, data);
      counters.beam[b].discard = data;
      if (detail & READ_EXTRAS) begin
        beam_read(b, BEAM_CNT_RESERVED, data);
        counters.beam[b].reserved = data;
        beam_read(b, BEAM_CNT_RESYNC, data);
        counters.beam[b].resync = data;
        beam_read(b, BEAM_CNT_STALE, data);
        counters.beam[b].stale = data;
      end
      if (detail & READ_DROPS)
        for (int c = 0; c < 4; c++) begin
          beam_read(b, BEAM_CNT_WM_DROP + c, data);
          counters.beam[b].watermark_drop[c] = data;
          beam_read(b, BEAM_CNT_FULL_DROP + c, data);
          counters.beam[b].full_drop[c] = data;
        end
    end
    counters.detail = detail;
  endtask

  function automatic chip_counters_t zero_counters();
    chip_counters_t counters;
    for (int n = 0; n < 4; n++) begin
      counters.framing_loss[n] = 0;
      counters.missed_group[n] = 0;
    end
    counters.top_stale = 0;
    counters.top_discard = 0;
    counters.out_records = 0;
    counters.detail = 0;
    for (int b = 0; b < 4; b++) begin
      counters.beam[b].hits = 0;
      counters.beam[b].markers = 0;
      counters.beam[b].reserved = 0;
      counters.beam[b].resync = 0;
      counters.beam[b].no_marker = 0;
      counters.beam[b].disabled = 0;
      counters.beam[b].stale = 0;
      counters.beam[b].discard = 0;
      for (int c = 0; c < 4; c++) begin
        counters.beam[b].watermark_drop[c] = 0;
        counters.beam[b].full_drop[c] = 0;
      end
    end
    return counters;
  endfunction

  function automatic void check_range(string name, longint value, longint low, longint high);
    if (value < low || value > high)
      report_error($sformatf("%s is %0d, expected %0d to %0d", name, value, low, high));
  endfunction

  // Hits and markers against counters and records; returns the hits accounted for
  function automatic longint check_accounting(chip_counters_t now, chip_counters_t base);
    longint accounted;
    longint top_share;
    bit     output_exact;
    accounted = 0;
    top_share = 0;
    output_exact = 1;
    for (int b = 0; b < 4; b++) begin
      ttm_beam_ledger book;
      longint hits;
      longint markers;
      longint no_marker;
      longint disabled;
      longint discard;
      longint dropped_sum;
      longint admitted;
      longint beam_records;
      string  name;
      book = model.ledger[b];
      name = $sformatf("beam %0d", b);
      hits = counter_delta(now.beam[b].hits, base.beam[b].hits);
      markers = counter_delta(now.beam[b].markers, base.beam[b].markers);
      no_marker = counter_delta(now.beam[b].no_marker, base.beam[b].no_marker);
      disabled = counter_delta(now.beam[b].disabled, base.beam[b].disabled);
      discard = counter_delta(now.beam[b].discard, base.beam[b].discard);
      dropped_sum = 0;
      beam_records = 0;
      for (int c = 0; c < 4; c++) begin
        longint wm;
        longint full;
        wm = counter_delta(now.beam[b].watermark_drop[c], base.beam[b].watermark_drop[c]);
        full = counter_delta(now.beam[b].full_drop[c], base.beam[b].full_drop[c]);
        dropped_sum += wm + full;
        beam_records += records_seen[b][c];
        if (!book.records_lost) begin
          if (wm + full > book.admit_possible[c] - records_seen[b][c])
            report_error($sformatf("%s channel %0d: %0d dropped at the FIFO, but only %0d admitted hits did not leave",
                                   name, c, wm + full, book.admit_possible[c] - records_seen[b][c]));
          if (wm > book.admit_outgate_possible[c] - outgate_seen[b][c])
            report_error($sformatf("%s channel %0d: %0d watermark drops, but only %0d out-of-gate hits did not leave",
                                   name, c, wm, book.admit_outgate_possible[c] - outgate_seen[b][c]));
        end
      end
      admitted = hits + dropped_sum;
      check_range({name, " CNT_MARKERS"}, markers, book.marker_taken.low, book.marker_taken.high);
      if (now.detail & READ_EXTRAS)
        check_range({name, " CNT_RESERVED"}, counter_delta(now.beam[b].reserved, base.beam[b].reserved),
                    book.reserved.low, book.reserved.high);
      check_range({name, " CNT_NO_MARKER"}, no_marker, book.hit_fate[FATE_NO_MARKER].low,
                  book.hit_fate[FATE_NO_MARKER].high);
      check_range({name, " CNT_DISABLED"}, disabled,
                  book.hit_fate[FATE_DISABLED].low + book.marker_disabled.low,
                  book.hit_fate[FATE_DISABLED].high + book.marker_disabled.high);
      check_range({name, " hits admitted (CNT_HITS, CNT_WM_DROP, CNT_FULL_DROP)"}, admitted,
                  book.hit_fate[FATE_ADMIT].low, book.hit_fate[FATE_ADMIT].high);
      if (!book.any_lost() && admitted + no_marker + disabled + markers != book.hits + book.markers)
        report_error($sformatf("%s: %0d hits and %0d markers went in, counters account for %0d",
                               name, book.hits, book.markers, admitted + no_marker + disabled + markers));
      if (book.records_lost)
        output_exact = 0;
      else begin
        if (beam_records + discard > hits)
          report_error($sformatf("%s: %0d records left and %0d were discarded, but CNT_HITS is %0d",
                                 name, beam_records, discard, hits));
        top_share += hits - beam_records - discard;
      end
      accounted += no_marker + admitted + disabled - book.marker_disabled.low;
    end
    if (output_exact) begin
      if (top_share != counter_delta(now.top_discard, base.top_discard))
        report_error($sformatf("records written but not seen at the pins: %0d, TOP_DISCARD counts %0d",
                               top_share, counter_delta(now.top_discard, base.top_discard)));
      if (counter_delta(now.out_records, base.out_records) != (records_total & 64'hFFFF))
        report_error($sformatf("OUT_RECORDS counts %0d, the recorder saw %0d",
                               counter_delta(now.out_records, base.out_records), records_total));
    end
    return accounted;
  endfunction

  // ------------------------------------------------------------
  // Common start: reset, identity, gates, window
  // ------------------------------------------------------------
  task automatic start_chip(int window);
    chip_reset(RESET_PIN_NS);
    #(100.0);
    expect_top(TOP_ID, 32'hFFFF_FFFF, CHIP_ID, "ID");
    set_window(window);
  endtask

  task automatic finish();
    #(1000.0);
    if (u_spi.miso_errors != 0)
      report_error($sformatf("spi_miso was not low outside read data in %0d bits", u_spi.miso_errors));
    if (miso_phase_errors != 0)
      report_error($sformatf("spi_miso changed away from a rising edge of core_clk %0d times", miso_phase_errors));
    if (u_recorder.long_runs != 0)
      report_error($sformatf("out_valid stayed high for more than 1,024 records %0d times", u_recorder.long_runs));
    if (u_recorder.unknown_beats != 0)
      report_error($sformatf("out_valid or out_data unknown on %0d beats", u_recorder.unknown_beats));
    $display("records %0d, cut %0d, hits expected but not seen %0d, fires %0d, SPI frames %0d, %0.1f us simulated",
             records_total, u_recorder.cut_records, model.expected_left(), fires, u_spi.frames, $realtime / 1000.0);
    if (unmatched_records + unordered_records != 0)
      $display("records matching no expected hit %0d, records out of order %0d", unmatched_records, unordered_records);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  `include "ttm_tb_tests.svh"

  // ------------------------------------------------------------
  // Run
  // ------------------------------------------------------------
  initial begin
    // The reset pin starts high and falls 1 ns later, so that from any
    // start state the chip's asynchronous reset sees an edge.
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    watchdog_us = 6000.0;
    trace_records = $test$plusargs("trace_records");
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    model = new(MAX_GATES);
    for (int n = 0; n < 4; n++) begin
      frontend[n] = new(n, seed);
      frontend[n].model = model;
    end
    g_link[0].u_driver.source = frontend[0];
    g_link[1].u_driver.source = frontend[1];
    g_link[2].u_driver.source = frontend[2];
    g_link[3].u_driver.source = frontend[3];
    reset_bench_state();
    clear_record_counts();
    latency_limit_ns = 0.0;
    latency_max_ns = 0.0;
    shot_seen_max = 0;
    age_seen_max = 0;
    records_ignored = 0;
    last_fire = 0;
    cut_allowed_from = 0;
    cut_allowed_to = 0;
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    model_self_check();
    case (test_name)
      "workload":    test_workload();
      "gates":       test_gates();
      "resets":      test_resets();
      "links":       test_links();
      "order":       test_order();
      "stall":       test_stall();
      "calib":       test_calib();
      "model_cases": test_model_cases();
      "epochs":      test_epochs();
      "registers":   test_registers();
      "dead_link":   test_dead_link();
      default:    report_error($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

  initial begin
    // after the run block has read its options at 1 ns
    #2;
    #(watchdog_us * 1000.0);
    report_error($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
