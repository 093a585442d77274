// ----------------------------------------------------------------
// tb_top_link.sv  Unit test of link FIFO, receiver and shot unit
// ----------------------------------------------------------------

`timescale 1ns/1ps

module tb_top_link;

  localparam real CORE_PERIOD = 8.474;
  localparam real FE_PERIOD   = 10.0;
  localparam logic [31:0] RESYNC = 32'hC000_0000;

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $error("%0t: %s", $time, what);
    end
  endtask

  logic core_clk = 1'b0;
  logic fe_clk   = 1'b0;
  logic rst_n    = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(FE_PERIOD / 2.0) fe_clk = ~fe_clk;

  // ----------------------------------------------------------------
  // Link FIFO across two clocks
  // ----------------------------------------------------------------

  logic        fifo_write_rst_n = 1'b0;
  logic        fifo_read_rst_n  = 1'b0;
  logic        fifo_write_en    = 1'b0;
  logic [31:0] fifo_write_data  = 32'd0;
  logic        fifo_full;
  logic        fifo_pop         = 1'b0;
  logic [31:0] fifo_read_data;
  logic        fifo_read_valid;

  ttm_link_fifo u_fifo (
    .write_clk   (fe_clk),
    .write_rst_n (fifo_write_rst_n),
    .write_en    (fifo_write_en),
    .write_data  (fifo_write_data),
    .write_full  (fifo_full),
    .read_clk    (core_clk),
    .read_rst_n  (fifo_read_rst_n),
    .read_pop    (fifo_pop),
    .read_data   (fifo_read_data),
    .read_valid  (fifo_read_valid)
  );

  logic [31:0] fifo_expect[$];
  realtime     fifo_written[$];
  int          fifo_count;
  bit          fifo_reader_on = 1'b0;
  int          fifo_pop_percent = 50;

  always @(posedge fe_clk) begin
    if (fifo_write_rst_n && fifo_write_en && !fifo_full) begin
      fifo_expect.push_back(fifo_write_data);
      fifo_written.push_back($realtime);
    end
  end

  always @(posedge core_clk) begin
    if (fifo_read_rst_n && fifo_pop && fifo_read_valid) begin
      check(fifo_expect.size() > 0, "FIFO gave a word that was never written");
      if (fifo_expect.size() > 0) begin
        check(fifo_read_data == fifo_expect[0], $sformatf("FIFO word %h, expected %h", fifo_read_data, fifo_expect[0]));
        check($realtime - fifo_written[0] >= CORE_PERIOD, "FIFO word read within one core cycle of its write");
        void'(fifo_expect.pop_front());
        void'(fifo_written.pop_front());
        fifo_count++;
      end
    end
  end

  always @(negedge core_clk) begin
    fifo_pop <= fifo_reader_on && ($urandom_range(99) < fifo_pop_percent);
  end

  task automatic test_fifo();
    int filled;
    fifo_write_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    fifo_read_rst_n = 1'b1;

    // reader stalled, so the FIFO fills and refuses the rest
    repeat (20) begin
      @(negedge fe_clk);
      fifo_write_en   = 1'b1;
      fifo_write_data = $urandom;
    end
    @(negedge fe_clk);
    fifo_write_en = 1'b0;
    check(fifo_full, "FIFO not full after 20 writes with no read");
    filled = fifo_expect.size();
    check(filled == 8, $sformatf("FIFO took %0d words, expected 8", filled));

    // random traffic on both sides
    fifo_reader_on = 1'b1;
    repeat (2000) begin
      @(negedge fe_clk);
      fifo_write_en   = ($urandom_range(99) < 60);
      fifo_write_data = $urandom;
    end
    @(negedge fe_clk);
    fifo_write_en = 1'b0;
    fifo_pop_percent = 100;
    repeat (20) @(posedge core_clk);
    check(fifo_expect.size() == 0, "FIFO words left unread");
    check(!fifo_read_valid, "FIFO valid with nothing written");
    check(fifo_count > 1000, $sformatf("FIFO moved only %0d words", fifo_count));
    fifo_reader_on = 1'b0;
    $display("FIFO: %0d words across the clocks", fifo_count);
  endtask

  // ----------------------------------------------------------------
  // Link receiver with its resets
  // ----------------------------------------------------------------

  logic [7:0]  lane      = 8'd0;
  logic        valid     = 1'b0;
  logic [3:0]  link_reset = 4'd0;
  logic        capture_clk;
  logic        core_rst_n;
  logic [3:0]  beam_rst_n;
  logic [3:0]  fe_rst_n;
  logic [3:0]  link_core_rst_n;
  logic        out_core_rst_n;
  logic        out_reset_req;
  logic [3:0]  link_in_reset;
  logic [3:0]  beam_in_reset;
  logic        out_in_reset;
  logic [31:0] link_word;
  logic        link_word_valid;
  logic        link_word_pop = 1'b0;
  logic        framing_loss_event;
  logic        framed;

  ttm_reset_ctrl u_reset (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .link_reset      (link_reset),
    .beam_reset      (4'd0),
    .out_reset       (1'b0),
    .fe_clk          ({3'd0, capture_clk}),
    .out_reset_ack   (out_reset_req),
    .core_rst_n      (core_rst_n),
    .beam_rst_n      (beam_rst_n),
    .fe_rst_n        (fe_rst_n),
    .link_core_rst_n (link_core_rst_n),
    .out_core_rst_n  (out_core_rst_n),
    .out_reset_req   (out_reset_req),
    .link_in_reset   (link_in_reset),
    .beam_in_reset   (beam_in_reset),
    .out_in_reset    (out_in_reset)
  );

  ttm_link_rx u_link (
    .fe_clk             (fe_clk),
    .lane               (lane),
    .valid              (valid),
    .capture_clk        (capture_clk),
    .fe_rst_n           (fe_rst_n[0]),
    .core_clk           (core_clk),
    .core_rst_n         (link_core_rst_n[0]),
    .word               (link_word),
    .word_valid         (link_word_valid),
    .word_pop           (link_word_pop),
    .framing_loss_event (framing_loss_event),
    .framed             (framed)
  );

  // Beat-level model of the framing rules, run on every sampled beat
  logic [31:0] link_expect[$];
  bit          model_framed;
  int          model_beat;
  logic [31:0] model_acc;
  int          model_losses;
  int          seen_losses;
  int          link_count;
  int          drive_beat;
  int          first_beat_after_reset = -1;
  bit          first_word_after_reset;
  bit [3:0]    release_beats_seen;

  task automatic model_loss();
    model_losses++;
    link_expect.push_back(RESYNC);
  endtask

  // The assembler takes a beat one capture edge after sampling it
  logic        sampled_valid;
  logic [7:0]  sampled_lane;
  int          sampled_beat;

  always @(posedge capture_clk) begin
    if (!fe_rst_n[0]) begin
      model_framed = 1'b0;
      model_beat   = 0;
      first_beat_after_reset = -1;
    end else begin
      model_beat_in(sampled_valid, sampled_lane, sampled_beat);
    end
    sampled_valid = valid;
    sampled_lane  = lane;
    sampled_beat  = drive_beat;
  end

  task automatic model_beat_in(input logic beat_valid, input logic [7:0] beat_lane, input int beat_index);
    if (first_beat_after_reset < 0) begin
      first_beat_after_reset = beat_valid ? beat_index : 4;
      if (beat_valid) begin
        release_beats_seen[beat_index] = 1'b1;
      end
    end
    if (!beat_valid) begin
      if (model_framed && model_beat != 0) begin
        model_loss();
      end
      model_framed = 1'b1;
      model_beat   = 0;
    end else if (model_framed) begin
      model_acc = {model_acc[23:0], beat_lane};
      model_beat++;
      if (model_beat == 4) begin
        model_beat = 0;
        if (model_acc[31]) begin
          link_expect.push_back({2'b10, model_acc[29:0]});
          model_loss();
          model_framed = 1'b0;
        end else begin
          link_expect.push_back(model_acc);
        end
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (framing_loss_event) begin
      seen_losses++;
    end
    if (link_word_pop && link_word_valid) begin
      check(link_expect.size() > 0, $sformatf("link gave %h that was never sent", link_word));
      if (link_expect.size() > 0) begin
        check(link_word == link_expect[0], $sformatf("link word %h, expected %h", link_word, link_expect[0]));
        void'(link_expect.pop_front());
      end
      if (first_word_after_reset) begin
        check(link_word[31:30] == 2'b01, "first word after a link reset is not the marker after the first idle beat");
        first_word_after_reset = 1'b0;
      end
      link_count++;
    end
  end

  always @(negedge core_clk) begin
    link_word_pop <= ($urandom_range(99) < 70);
  end

  task automatic drive(input logic v, input logic [7:0] d, input int beat);
    @(posedge fe_clk);
    #1;
    valid      = v;
    lane       = d;
    drive_beat = beat;
  endtask

  task automatic send_word(input logic [31:0] w);
    for (int b = 0; b < 4; b++) begin
      drive(1'b1, w[31-8*b -: 8], b);
    end
  endtask

  task automatic send_idle();
    drive(1'b0, 8'hxx, 0);
  endtask

  function automatic logic [31:0] hit_word(input int n);
    return {2'b00, n[1:0], n[20:0] + 21'd100, n[6:0]};
  endfunction

  function automatic logic [31:0] marker_word(input int n);
    return {2'b01, 2'b00, n[20:0], 7'd0};
  endfunction

  // Full rate: words back to back, one idle beat ahead of each marker
  task automatic send_shot(input int first, input int hits);
    send_idle();
    send_word(marker_word(first));
    for (int h = 1; h <= hits; h++) begin
      send_word(hit_word(first + h));
    end
  endtask

  task automatic wait_link_settled();
    repeat (40) @(posedge core_clk);
    check(link_expect.size() == 0, $sformatf("%0d link words not delivered", link_expect.size()));
    check(seen_losses == model_losses, $sformatf("framing losses %0d, expected %0d", seen_losses, model_losses));
  endtask

  task automatic test_link();
    int  next = 0;
    int  delay_fe;

    wait (link_in_reset[0] == 1'b0);
    check(!out_in_reset, "output path still in reset with its acknowledge looped back");
    check(beam_in_reset == 4'd0, "beams still in reset");

    // plain traffic
    repeat (3) begin
      send_shot(next, 6);
      next += 7;
    end
    send_idle();
    wait_link_settled();
    check(framed, "link not framed after plain traffic");

    // link reset released on every beat of a full-rate stream
    for (int k = 0; k < 12; k++) begin
      fork
        begin
          repeat (4) begin
            send_shot(next, 9);
            next += 10;
          end
        end
        begin
          delay_fe = 3 + k;
          repeat (delay_fe) @(posedge fe_clk);
          #3.3;
          link_reset[0] = 1'b1;
          repeat (4) @(posedge core_clk);
          check(link_in_reset[0], "link status not in reset");
          link_expect.delete();
          link_reset[0] = 1'b0;
          first_word_after_reset = 1'b1;
        end
      join
      send_idle();
      wait_link_settled();
      check(!link_in_reset[0], "link status still in reset");
    end
    check(release_beats_seen == 4'hF, $sformatf("reset released only on beats %b", release_beats_seen));

    // reserved words of both types in a full-rate stream
    send_shot(next, 2);
    send_word({2'b11, 30'h1234567});
    send_word(hit_word(next + 5));
    send_word(hit_word(next + 6));
    send_shot(next + 10, 3);
    send_word({2'b10, 30'h0abcdef});
    send_word(hit_word(next + 20));
    send_shot(next + 30, 2);
    next += 40;
    send_idle();
    wait_link_settled();
    check(model_losses >= 2, "reserved words did not lose framing");

    // an idle beat inside a word realigns
    send_shot(next, 2);
    drive(1'b1, 8'h11, 0);
    drive(1'b1, 8'h22, 1);
    send_idle();
    send_word(hit_word(next + 5));
    send_word(hit_word(next + 6));
    send_shot(next + 10, 2);
    next += 20;
    send_idle();
    wait_link_settled();
    check(framed, "link not framed after realignment");
    $display("link: %0d words, %0d framing losses", link_count, seen_losses);
  endtask

  // ----------------------------------------------------------------
  // Shot unit with modelled link FIFOs
  // ----------------------------------------------------------------

  logic         shot_rst_n = 1'b0;
  logic [127:0] su_link_word  = '0;
  logic [3:0]   su_link_valid = '0;
  logic [3:0]   su_link_pop;
  logic [3:0]   su_in_reset = 4'hF;
  logic [3:0]   su_enable   = 4'hF;
  logic [15:0]  su_window   = 16'd20;
  logic [127:0] su_beam_word;
  logic [3:0]   su_beam_valid;
  logic [31:0]  su_shot;
  logic [3:0]   su_missed;

  ttm_shot_unit u_shot (
    .core_clk           (core_clk),
    .rst_n              (shot_rst_n),
    .link_word          (su_link_word),
    .link_valid         (su_link_valid),
    .link_pop           (su_link_pop),
    .link_in_reset      (su_in_reset),
    .link_enable        (su_enable),
    .shot_window        (su_window),
    .beam_word          (su_beam_word),
    .beam_valid         (su_beam_valid),
    .shot               (su_shot),
    .missed_group_event (su_missed)
  );

  logic [31:0] su_queue[4][$];
  logic [63:0] su_seen[4][$];
  int          su_missed_count[4];

  // Link heads change after a push on the falling edge or a pop on the rising edge
  always @(posedge core_clk) begin
    for (int n = 0; n < 4; n++) begin
      if (su_link_pop[n]) begin
        check(su_queue[n].size() > 0, "shot unit popped an empty link");
        void'(su_queue[n].pop_front());
      end
      su_link_valid[n]         <= (su_queue[n].size() > 0);
      su_link_word[32*n +: 32] <= (su_queue[n].size() > 0) ? su_queue[n][0] : 32'd0;
      if (su_beam_valid[n]) begin
        su_seen[n].push_back({su_beam_word[32*n +: 32], (su_beam_word[32*n+30 +: 2] == 2'b01) ? su_shot : 32'd0});
      end
      if (su_missed[n]) begin
        su_missed_count[n]++;
      end
    end
  end

  function automatic logic [63:0] seen_marker(input int group);
    return {marker_word(group), group[31:0]};
  endfunction

  function automatic logic [63:0] seen_word(input logic [31:0] w);
    return {w, 32'd0};
  endfunction

  task automatic expect_beam(input int n, input logic [63:0] want[$]);
    check(su_seen[n].size() == want.size(), $sformatf("beam %0d got %0d words, expected %0d", n, su_seen[n].size(), want.size()));
    foreach (want[i]) begin
      if (i < su_seen[n].size()) begin
        check(su_seen[n][i] == want[i], $sformatf("beam %0d word %0d is %h, expected %h", n, i, su_seen[n][i], want[i]));
      end
    end
    su_seen[n].delete();
  endtask

  task automatic expect_missed(input int m0, input int m1, input int m2, input int m3);
    check(su_missed_count[0] == m0 && su_missed_count[1] == m1 && su_missed_count[2] == m2 && su_missed_count[3] == m3,
          $sformatf("missed groups %0d %0d %0d %0d, expected %0d %0d %0d %0d",
                    su_missed_count[0], su_missed_count[1], su_missed_count[2], su_missed_count[3], m0, m1, m2, m3));
    su_missed_count = '{default: 0};
  endtask

  task automatic push(input int n, input logic [31:0] w);
    @(negedge core_clk);
    su_queue[n].push_back(w);
    su_link_valid[n]         = 1'b1;
    su_link_word[32*n +: 32] = su_queue[n][0];
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic test_shot_unit();
    logic [63:0] none[$];

    shot_rst_n = 1'b1;
    idle(3);
    su_in_reset = 4'h0;
    idle(5);

    // every link leaves reset with one resync to its beam
    for (int n = 0; n < 4; n++) begin
      expect_beam(n, '{seen_word(RESYNC)});
    end

    // group window: links 0 to 2 inside, link 3 late
    push(0, marker_word(1));
    push(0, hit_word(1));
    idle(4);
    push(1, marker_word(1));
    idle(9);
    push(2, marker_word(1));
    push(2, hit_word(2));
    idle(15);
    push(3, hit_word(3));
    push(3, marker_word(2));
    idle(30);
    check(su_shot == 32'd2, $sformatf("shot %0d after two groups, expected 2", su_shot));
    expect_beam(0, '{seen_marker(1), seen_word(hit_word(1)), seen_word(RESYNC)});
    expect_beam(1, '{seen_marker(1), seen_word(RESYNC)});
    expect_beam(2, '{seen_marker(1), seen_word(hit_word(2)), seen_word(RESYNC)});
    expect_beam(3, '{seen_word(RESYNC), seen_word(hit_word(3)), seen_marker(2)});
    expect_missed(1, 1, 1, 1);

    // four markers in one cycle share a group
    @(negedge core_clk);
    for (int n = 0; n < 4; n++) begin
      su_queue[n].push_back(marker_word(3));
      su_link_valid[n]         = 1'b1;
      su_link_word[32*n +: 32] = su_queue[n][0];
    end
    idle(30);
    for (int n = 0; n < 4; n++) begin
      expect_beam(n, '{seen_marker(3)});
    end
    expect_missed(0, 0, 0, 0);

    // a second marker from a link inside the window opens the next group
    push(0, marker_word(4));
    idle(3);
    push(1, marker_word(4));
    idle(3);
    push(0, marker_word(5));
    idle(30);
    expect_beam(0, '{seen_marker(4), seen_marker(5)});
    expect_beam(1, '{seen_marker(4), seen_word(RESYNC)});
    expect_beam(2, '{seen_word(RESYNC), seen_word(RESYNC)});
    expect_beam(3, '{seen_word(RESYNC), seen_word(RESYNC)});
    expect_missed(0, 1, 2, 2);

    // a disabled link is drained and opens no group
    su_enable = 4'b0111;
    push(3, marker_word(9));
    push(3, hit_word(9));
    idle(30);
    check(su_queue[3].size() == 0, "disabled link not drained");
    check(su_shot == 32'd5, "marker of a disabled link opened a group");
    expect_beam(3, none);
    expect_missed(0, 0, 0, 0);

    // enabling it again and resetting a link send a resync first
    su_in_reset[2] = 1'b1;
    push(2, hit_word(20));
    idle(5);
    check(su_queue[2].size() == 1, "word popped from a link in reset");
    su_enable = 4'hF;
    su_in_reset[2] = 1'b0;
    push(3, hit_word(21));
    idle(10);
    expect_beam(2, '{seen_word(RESYNC), seen_word(hit_word(20))});
    expect_beam(3, '{seen_word(RESYNC), seen_word(hit_word(21))});
    expect_beam(0, none);
    expect_beam(1, none);
    expect_missed(0, 0, 0, 0);

    // window edge: a marker 20 cycles after the first joins, one 21 cycles after opens the next group
    push(0, marker_word(6));
    idle(19);
    push(1, marker_word(6));
    push(2, marker_word(7));
    idle(30);
    check(su_shot == 32'd7, $sformatf("shot %0d after the window edge, expected 7", su_shot));
    expect_beam(0, '{seen_marker(6), seen_word(RESYNC)});
    expect_beam(1, '{seen_marker(6), seen_word(RESYNC)});
    expect_beam(2, '{seen_marker(7)});
    expect_beam(3, '{seen_word(RESYNC), seen_word(RESYNC)});
    expect_missed(1, 1, 1, 2);
    $display("shot unit: shot %0d", su_shot);
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    repeat (3) @(posedge core_clk);
    rst_n = 1'b1;
    test_fifo();
    test_link();
    test_shot_unit();
    if (errors == 0) begin
      $display("PASS tb_top_link");
    end else begin
      $fatal(1, "FAIL tb_top_link: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL tb_top_link: time-out");
  end

endmodule
