// ----------------------------------------------------------------
// tb_ttm_beam.sv  Self-checking unit test of the beam partition
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module tb_ttm_beam;

  localparam int GATES = 2;
  localparam int TIMEOUT = 12;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] in_word = '0;
  logic        in_valid = 1'b0;
  logic [31:0] in_shot = '0;
  logic [63:0] rec_data;
  logic        rec_valid;
  logic        rec_ready = 1'b1;
  logic        cfg_sel = 1'b0;
  logic        cfg_write = 1'b0;
  logic [9:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;
  logic        bist_en = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic        bist_write = 1'b0;
  logic        bist_read = 1'b0;
  logic [1:0]  bist_pattern = '0;
  logic [4:0]  bist_fail;
  logic        scan_out;

  always #4.237 core_clk = !core_clk;

  ttm_beam dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .in_word      (in_word),
    .in_valid     (in_valid),
    .in_shot      (in_shot),
    .rec_data     (rec_data),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .cfg_sel      (cfg_sel),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .cfg_ack      (cfg_ack),
    .bist_en      (bist_en),
    .bist_addr    (bist_addr),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_pattern (bist_pattern),
    .bist_fail    (bist_fail),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (1'b0),
    .scan_out     (scan_out),
    .beam_id      (2'd1)
  );

  // ----------------------------------------------------------------
  // Reference state
  // ----------------------------------------------------------------

  int          errors = 0;
  logic [31:0] seed = 32'h1F2E3D4C;
  logic [15:0] table_ref [512];
  logic [23:0] channel_delay_ref [4];
  logic [23:0] marker_delay_ref = '0;
  logic [22:0] gate_start_ref [4][GATES];
  logic [22:0] gate_stop_ref [4][GATES];
  logic [GATES-1:0] gate_enable_ref [4];
  logic        enable_ref = 1'b0;
  logic [9:0]  watermark_ref = 10'd384;
  logic        waiting_ref = 1'b1;
  logic [20:0] coarse_last_ref = '0;
  logic [18:0] epoch_ref = '0;
  logic [55:0] marker_time_ref = '0;
  logic [7:0]  marker_shot_ref = '0;
  logic [31:0] expected_keys [4][$];
  int          written = 0;
  int          count_ref [16];
  logic [31:0] bound_ref = '0;
  int          cycle = 0;
  logic        tick_seen [int];
  int          write_cycle [4][$];
  logic [31:0] write_key [4][$];
  int          read_cycle [4][$];
  int          read_from [4][$];
  logic [31:0] read_expect [4][$];
  int          tags_seen [3];

  function automatic logic [31:0] random32();
    seed = seed * 32'd1664525 + 32'd1013904223;
    return seed;
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("FAIL at %0t: %s", $time, text);
  endtask

  // ----------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------

  task automatic cfg_access(input logic write, input logic [9:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int cycles;
    @(posedge core_clk);
    #1;
    cfg_sel = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cycles = 0;
    do begin
      @(posedge core_clk);
      #1;
      cycles++;
    end while (!cfg_ack && (cycles < 40));
    if (cycles > TIMEOUT) begin
      fail($sformatf("access to 0x%03h took %0d cycles", addr, cycles));
    end
    rdata = cfg_rdata;
    @(posedge core_clk);
    #1;
    cfg_sel = 1'b0;
    if (cfg_ack) begin
      fail("cfg_ack longer than one cycle");
    end
  endtask

  task automatic reg_write(input logic [9:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_check(input logic [9:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    cfg_access(1'b0, addr, '0, value);
    if (value !== expected) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", addr, value, expected));
    end
  endtask

  task automatic reg_check_bits(input logic [9:0] addr, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    cfg_access(1'b0, addr, '0, value);
    if ((value & mask) !== expected) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", addr, value, expected, mask));
    end
  endtask

  // Words already in the pipeline see a register change at their own
  // stage, so the pipeline is left to empty around every change.
  task automatic settle();
    wait_cycles(12);
  endtask

  task automatic set_enable(input logic value);
    settle();
    reg_write(10'h000, {31'd0, value});
    if (value && !enable_ref) begin
      waiting_ref = 1'b1;
    end
    enable_ref = value;
  endtask

  // ----------------------------------------------------------------
  // Words and their expected keys
  // ----------------------------------------------------------------

  function automatic logic [22:0] expected_tof(input logic [55:0] hit_time);
    logic [55:0] difference;
    difference = hit_time - marker_time_ref;
    if (difference[55]) begin
      return '0;
    end else if (difference[54:32] != '0) begin
      return '1;
    end
    return difference[31:9];
  endfunction

  function automatic logic expected_gate(input logic [1:0] channel, input logic [22:0] tof);
    logic in_gate;
    in_gate = 1'b0;
    for (int g = 0; g < GATES; g++) begin
      if (gate_enable_ref[channel][g] && (tof >= gate_start_ref[channel][g]) && (tof < gate_stop_ref[channel][g])) begin
        in_gate = 1'b1;
      end
    end
    return in_gate;
  endfunction

  // Bound time of flight: less the largest delay rounded up, less one Tc
  function automatic logic [22:0] bound_tof(input logic [22:0] tof);
    int largest;
    int margin;
    largest = 0;
    for (int c = 0; c < 4; c++) begin
      if (int'(channel_delay_ref[c]) > largest) begin
        largest = int'(channel_delay_ref[c]);
      end
    end
    margin = (largest + 511) / 512 + 128;
    return (int'(tof) > margin) ? 23'(int'(tof) - margin) : 23'd0;
  endfunction

  task automatic check_bound(input logic [31:0] key, input logic none, input string where);
    if (dut.bound_none !== none || (!none && dut.bound_key !== key)) begin
      fail($sformatf("bound %08h none %b %s, expected %08h none %b", dut.bound_key, dut.bound_none, where, key, none));
    end
  endtask

  // Predict one word, then drive it for one cycle
  task automatic send(input logic [1:0] kind, input logic [1:0] channel, input logic [20:0] coarse, input logic [6:0] fine, input logic [31:0] shot, input logic back_to_back);
    logic [55:0] word_time;
    logic [23:0] delay;
    logic [22:0] tof;
    logic        in_gate;

    if (!kind[1]) begin
      if (coarse < coarse_last_ref) begin
        epoch_ref++;
      end
      coarse_last_ref = coarse;
      delay = kind[0] ? marker_delay_ref : channel_delay_ref[channel];
      word_time = {epoch_ref, coarse, table_ref[{channel, fine}]} - {32'd0, delay};
    end

    case (kind)
      2'b00: begin
        if (!enable_ref) begin
          count_ref[5]++;
        end else if (waiting_ref) begin
          count_ref[4]++;
        end else begin
          tof = expected_tof(word_time);
          bound_ref = {marker_shot_ref, bound_tof(tof), 1'b0};
          in_gate = expected_gate(channel, tof);
          if (in_gate || (watermark_ref == 10'd0)) begin
            if (in_gate) begin
              expected_keys[channel].push_back({marker_shot_ref, tof, 1'b1});
              count_ref[0]++;
            end else begin
              count_ref[8 + channel]++;
            end
          end else begin
            expected_keys[channel].push_back({marker_shot_ref, tof, 1'b0});
            count_ref[0]++;
          end
        end
      end
      2'b01: begin
        if (!enable_ref) begin
          count_ref[5]++;
        end else begin
          waiting_ref = 1'b0;
          marker_time_ref = word_time;
          marker_shot_ref = shot[7:0];
          bound_ref = {shot[7:0], 24'd0};
          count_ref[1]++;
        end
      end
      2'b10: begin
        count_ref[2]++;
      end
      default: begin
        waiting_ref = 1'b1;
        count_ref[3]++;
      end
    endcase

    if (!back_to_back) begin
      @(posedge core_clk);
      #1;
    end
    in_valid = 1'b1;
    in_word = {kind, channel, coarse, fine};
    in_shot = shot;
    @(posedge core_clk);
    #1;
    in_valid = 1'b0;
    in_word = random32();
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
    end
    #1;
  endtask

  // Read requests, epoch tags and data through each FIFO. A tag
  // counts the epoch ticks after the write cycle up to the cycle
  // after the request, at most two.
  always @(negedge core_clk) begin
    cycle++;
    tick_seen[cycle] = dut.epoch_tick;
    for (int c = 0; c < 4; c++) begin
      if (rst_n && dut.fifo_write[c]) begin
        write_cycle[c].push_back(cycle);
        write_key[c].push_back(dut.gate_key);
      end
      if (rst_n && dut.fifo_read_valid[c]) begin
        if (read_cycle[c].size() == 0 || read_cycle[c][0] != cycle - 2) begin
          fail($sformatf("channel %0d read data without a request two cycles before", c));
        end else begin
          int ticks;
          ticks = 0;
          for (int k = read_from[c][0] + 1; k <= cycle - 1; k++) begin
            if (tick_seen[k]) begin
              ticks++;
            end
          end
          ticks = (ticks > 2) ? 2 : ticks;
          tags_seen[ticks]++;
          if (dut.fifo_read_tag[c] !== 2'(ticks)) begin
            fail($sformatf("channel %0d tag %0d, expected %0d", c, dut.fifo_read_tag[c], ticks));
          end
          if (dut.fifo_read_key[c] !== read_expect[c][0]) begin
            fail($sformatf("channel %0d read 0x%08h, expected 0x%08h", c, dut.fifo_read_key[c], read_expect[c][0]));
          end
          void'(read_cycle[c].pop_front());
          void'(read_from[c].pop_front());
          void'(read_expect[c].pop_front());
        end
      end
      if (rst_n && dut.fifo_read[c]) begin
        if (write_cycle[c].size() == 0) begin
          fail($sformatf("channel %0d read while empty", c));
        end else begin
          read_cycle[c].push_back(cycle);
          read_from[c].push_back(write_cycle[c].pop_front());
          read_expect[c].push_back(write_key[c].pop_front());
        end
      end
    end
  end

  // FIFO writes against the prediction
  always @(negedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst_n && dut.fifo_write[c]) begin
        written++;
        if (expected_keys[c].size() == 0) begin
          fail($sformatf("channel %0d wrote 0x%08h, none expected", c, dut.gate_key));
        end else begin
          if (dut.gate_key !== expected_keys[c][0]) begin
            fail($sformatf("channel %0d wrote 0x%08h, expected 0x%08h", c, dut.gate_key, expected_keys[c][0]));
          end
          void'(expected_keys[c].pop_front());
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // BIST
  // ----------------------------------------------------------------

  task automatic bist_sweep(input logic write, input logic [1:0] pattern);
    for (int a = 0; a < 512; a++) begin
      bist_addr = 9'(a);
      bist_pattern = pattern;
      bist_write = write;
      bist_read = !write;
      @(posedge core_clk);
      #1;
    end
    bist_write = 1'b0;
    bist_read = 1'b0;
    wait_cycles(4);
  endtask

  task automatic bist_enter();
    bist_en = 1'b1;
    wait_cycles(4);
    if (bist_fail !== 5'd0) begin
      fail("bist_fail not cleared as bist_en rose");
    end
  endtask

  task automatic bist_leave();
    bist_en = 1'b0;
    wait_cycles(4);
  endtask

  task automatic wait_drained();
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      cfg_access(1'b0, 10'h001, '0, status);
      if (status[0]) begin
        return;
      end
    end
    fail("beam never drained");
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  logic [31:0] value;
  logic [20:0] coarse;
  logic [1:0]  channel;
  logic [31:0] shot;

  initial begin
    for (int i = 0; i < 16; i++) begin
      count_ref[i] = 0;
    end
    for (int c = 0; c < 4; c++) begin
      gate_enable_ref[c] = '0;
      for (int g = 0; g < GATES; g++) begin
        gate_start_ref[c][g] = '0;
        gate_stop_ref[c][g] = '0;
      end
    end

    // Reset values
    wait_cycles(5);
    if (rec_valid !== 1'b0 || cfg_ack !== 1'b0 || bist_fail !== 5'd0 || rec_data[32] !== 1'b1) begin
      fail("port values in reset");
    end
    rst_n = 1'b1;
    wait_cycles(3);
    check_bound('0, 1'b1, "disabled after reset");
    reg_check(10'h000, 32'h0);
    reg_check(10'h001, 32'h3);
    reg_check(10'h002, 32'd384);

    // Calibration table, delays and gates while disabled
    for (int a = 0; a < 512; a++) begin
      table_ref[a] = random32() >> 16;
      reg_write(10'h200 + 10'(a), {16'd0, table_ref[a]});
    end
    channel_delay_ref[0] = 24'd1000;
    channel_delay_ref[1] = 24'd70000;
    channel_delay_ref[2] = 24'd300;
    channel_delay_ref[3] = 24'd123456;
    marker_delay_ref = 24'd5000;
    for (int c = 0; c < 4; c++) begin
      reg_write(10'h004 + 10'(c), {8'd0, channel_delay_ref[c]});
    end
    reg_write(10'h003, {8'd0, marker_delay_ref});

    gate_start_ref[0][0] = 23'd100;
    gate_stop_ref[0][0] = 23'd2000;
    gate_start_ref[0][1] = 23'd5000;
    gate_stop_ref[0][1] = 23'd6000;
    gate_enable_ref[0] = 2'b11;
    gate_start_ref[2][1] = 23'd0;
    gate_stop_ref[2][1] = 23'h7FFFFF;
    gate_enable_ref[2] = 2'b10;
    gate_start_ref[3][0] = 23'd300;
    gate_stop_ref[3][0] = 23'd20000;
    gate_enable_ref[3] = 2'b01;
    for (int c = 0; c < 4; c++) begin
      for (int g = 0; g < GATES; g++) begin
        reg_write(10'h040 + 10'(16 * c + 2 * g), {9'd0, gate_start_ref[c][g]});
        reg_write(10'h041 + 10'(16 * c + 2 * g), {9'd0, gate_stop_ref[c][g]});
      end
      reg_write(10'h008 + 10'(c), 32'(gate_enable_ref[c]));
    end

    // Read back
    reg_check(10'h2AB, {16'd0, table_ref[9'h0AB]});
    reg_check(10'h200, {16'd0, table_ref[0]});
    reg_check(10'h005, 32'd70000);
    reg_check(10'h003, 32'd5000);
    reg_check(10'h043, 32'd6000);
    reg_check(10'h00A, 32'h2);
    reg_check(10'h04A, 32'h0);

    // Enable, then a hit before any marker
    set_enable(1'b1);
    reg_check(10'h001, 32'h3);
    check_bound(32'h0, 1'b0, "waiting after enable");
    shot = 32'h0012_3440;
    send(2'b00, 2'd1, 21'd900, 7'd3, shot, 1'b0);
    send(2'b01, 2'd0, 21'd1000, 7'd5, shot, 1'b0);
    settle();
    reg_check(10'h001, 32'h1);
    check_bound({shot[7:0], 24'd0}, 1'b0, "after the first marker");

    // Hits in time order, some back to back
    coarse = 21'd1000;
    for (int i = 0; i < 60; i++) begin
      value = random32();
      coarse = coarse + 21'(value[7:0]);
      send(2'b00, value[9:8], coarse, value[16:10], shot, value[17]);
    end

    settle();
    check_bound(bound_ref, 1'b0, "after a hit");

    // Flush empties the bound of an empty pipeline
    reg_write(10'h000, 32'h3);
    settle();
    check_bound('0, 1'b1, "flushing");
    reg_write(10'h000, 32'h1);
    settle();
    check_bound(bound_ref, 1'b0, "after the flush");

    // Negative time of flight, clamped to zero
    send(2'b00, 2'd2, 21'd1000, 7'd0, shot, 1'b0);

    // Saturation, far behind the marker
    send(2'b00, 2'd2, 21'd1000 + 21'd70000, 7'd9, shot, 1'b0);

    // Coarse count wraps between marker and hits
    shot = shot + 32'd1;
    send(2'b01, 2'd0, 21'h1FFF00, 7'd44, shot, 1'b0);
    coarse = 21'h1FFF00;
    for (int i = 0; i < 20; i++) begin
      value = random32();
      coarse = coarse + 21'(value[6:0]) + 21'd20;
      send(2'b00, value[9:8], coarse, value[16:10], shot, value[18]);
    end

    // Reserved word, then a resynchronisation until the next marker
    send(2'b10, 2'd3, 21'h12345, 7'd1, shot, 1'b0);
    send(2'b11, 2'd0, 21'd0, 7'd0, shot, 1'b1);
    send(2'b00, 2'd0, coarse + 21'd5, 7'd2, shot, 1'b1);
    send(2'b00, 2'd3, coarse + 21'd6, 7'd2, shot, 1'b0);
    settle();
    reg_check_bits(10'h001, 32'h2, 32'h2);
    shot = shot + 32'd1;
    coarse = coarse + 21'd100;
    send(2'b01, 2'd0, coarse, 7'd100, shot, 1'b0);
    for (int i = 0; i < 20; i++) begin
      value = random32();
      coarse = coarse + 21'(value[7:0]);
      send(2'b00, value[9:8], coarse, value[16:10], shot, 1'b1);
    end

    // Watermark at zero drops every out-of-gate hit
    settle();
    watermark_ref = 10'd0;
    reg_write(10'h002, 32'd0);
    for (int i = 0; i < 20; i++) begin
      value = random32();
      coarse = coarse + 21'(value[7:0]);
      send(2'b00, value[9:8], coarse, value[16:10], shot, value[19]);
    end
    settle();
    watermark_ref = 10'd384;
    reg_write(10'h002, 32'd384);

    // Writes refused while enabled, though drained. An enabled beam keeps
    // its last records until later words raise its bound, so it is flushed.
    reg_write(10'h000, 32'h3);
    wait_drained();
    reg_write(10'h006, 32'h55);
    reg_check(10'h006, {8'd0, channel_delay_ref[2]});
    reg_write(10'h2AB, 32'hBEEF);
    reg_check(10'h2AB, {16'd0, table_ref[9'h0AB]});
    reg_write(10'h003, 32'h77);
    reg_check(10'h003, {8'd0, marker_delay_ref});
    reg_check_bits(10'h001, 32'h7, 32'h5);
    reg_check_bits(10'h001, 32'h7, 32'h1);

    // Refused while disabled with records held, taken once drained
    rec_ready = 1'b0;
    for (int i = 0; i < 8; i++) begin
      coarse = coarse + 21'd40;
      send(2'b00, 2'(i), coarse, 7'(i), shot, 1'b1);
    end
    set_enable(1'b0);
    settle();
    reg_write(10'h007, 32'h99);
    reg_check_bits(10'h001, 32'h5, 32'h4);
    reg_check(10'h007, {8'd0, channel_delay_ref[3]});
    rec_ready = 1'b1;
    wait_drained();
    reg_write(10'h007, 32'h99);
    channel_delay_ref[3] = 24'h99;
    reg_check(10'h007, 32'h99);
    reg_check_bits(10'h001, 32'h4, 32'h0);

    // Epoch tags: words held in FIFO 0 across two epoch changes
    set_enable(1'b1);
    shot = (shot | 32'h3F) + 32'd1;
    coarse = coarse + 21'd100;
    send(2'b01, 2'd0, coarse, 7'd3, shot, 1'b0);
    rec_ready = 1'b0;
    for (int i = 0; i < 12; i++) begin
      coarse = coarse + 21'd30;
      send(2'b00, 2'd0, coarse, 7'(i), shot, 1'b1);
    end
    settle();
    shot = shot + 32'd64;
    in_shot = shot;
    settle();
    for (int i = 0; i < 2; i++) begin
      coarse = coarse + 21'd30;
      send(2'b00, 2'd0, coarse, 7'(i), shot, 1'b1);
    end
    settle();
    shot = shot + 32'd64;
    in_shot = shot;
    settle();
    coarse = coarse + 21'd30;
    send(2'b00, 2'd0, coarse, 7'd9, shot, 1'b0);
    settle();
    check_bound(bound_ref, 1'b0, "after the last hit");
    rec_ready = 1'b1;
    reg_write(10'h000, 32'h3);
    wait_drained();
    reg_write(10'h000, 32'h1);
    if (tags_seen[1] == 0 || tags_seen[2] == 0) begin
      fail($sformatf("epoch tags seen: %0d, %0d, %0d", tags_seen[0], tags_seen[1], tags_seen[2]));
    end

    // A bound two epochs old is held 64 shots behind
    shot = shot + 32'd64;
    in_shot = shot;
    settle();
    check_bound(bound_ref, 1'b0, "one epoch on");
    shot = shot + 32'd64;
    in_shot = shot;
    settle();
    check_bound({shot[7:0] - 8'd64, 24'd0}, 1'b0, "two epochs on");
    set_enable(1'b0);

    // Disabled words
    coarse = coarse + 21'd10;
    send(2'b00, 2'd1, coarse, 7'd1, shot, 1'b0);
    send(2'b01, 2'd0, coarse + 21'd1, 7'd1, shot, 1'b0);
    wait_drained();
    check_bound('0, 1'b1, "disabled and drained");

    // Counters and the predicted writes
    for (int i = 0; i < 16; i++) begin
      if (i != 6 && i != 7) begin
        reg_check(10'h010 + 10'(i), count_ref[i]);
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (expected_keys[c].size() != 0) begin
        fail($sformatf("channel %0d: %0d keys never written", c, expected_keys[c].size()));
      end
    end
    if (written < 40) begin
      fail($sformatf("only %0d FIFO writes", written));
    end

    // BIST: all ones written, then one word changed in the table
    // and one in FIFO 2 through the function
    bist_enter();
    bist_sweep(1'b1, 2'b01);
    bist_leave();
    for (int a = 0; a < 512; a++) begin
      table_ref[a] = 16'hFFFF;
    end
    reg_write(10'h2AB, 32'h1234);
    table_ref[9'h0AB] = 16'h1234;
    set_enable(1'b1);
    shot = shot + 32'd1;
    send(2'b01, 2'd0, coarse + 21'd2, 7'd1, shot, 1'b0);
    send(2'b00, 2'd2, coarse + 21'd3, 7'd1, shot, 1'b0);
    set_enable(1'b0);
    wait_drained();
    bist_enter();
    bist_sweep(1'b0, 2'b01);
    if (bist_fail !== 5'b10100) begin
      fail($sformatf("bist_fail 0x%02h after planted miscompares, expected 0x14", bist_fail));
    end
    bist_leave();

    // Alternating pattern passes, the wrong pattern fails in all five
    bist_enter();
    bist_sweep(1'b1, 2'b10);
    bist_sweep(1'b0, 2'b10);
    if (bist_fail !== 5'd0) begin
      fail($sformatf("bist_fail 0x%02h on a clean pattern", bist_fail));
    end
    bist_sweep(1'b0, 2'b11);
    if (bist_fail !== 5'h1F) begin
      fail($sformatf("bist_fail 0x%02h on the wrong pattern, expected 0x1F", bist_fail));
    end
    bist_leave();

    if (scan_out !== 1'b0) begin
      fail("scan_out not low");
    end

    if (errors == 0) begin
      $display("PASS tb_ttm_beam: %0d FIFO writes checked", written);
    end else begin
      $display("FAIL tb_ttm_beam: %0d errors", errors);
      $error("tb_ttm_beam failed");
    end
    $finish;
  end

endmodule
