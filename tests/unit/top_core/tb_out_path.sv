// ----------------------------------------------------------------
// tb_out_path.sv  Output FIFO, serializer and output reset
// ----------------------------------------------------------------

`timescale 1ps/1ps

module tb_out_path;

  localparam int CorePeriod = 8474;
  localparam int RecPeriod  = 10000;

  logic        core_clk = 1'b0;
  logic        rec_clk  = 1'b0;
  logic        rst_n    = 1'b0;
  logic        core_rst_n;
  logic        rec_rst_n  = 1'b0;

  logic [63:0] out_record = '0;
  logic        out_write  = 1'b0;
  logic        out_full;
  logic        request = 1'b0;
  logic        req;
  logic        ack;
  logic        in_reset;
  logic        status_in_reset;
  logic [63:0] head;
  logic        empty;
  logic        pop;
  logic [15:0] out_data;
  logic        out_valid;

  int errors = 0;

  always #(CorePeriod / 2) core_clk = ~core_clk;

  initial begin
    #1234;
    forever #(RecPeriod / 2) rec_clk = ~rec_clk;
  end

  always @(posedge rec_clk) rec_rst_n <= rst_n;

  // ----------------------------------------------------------------
  // Units under test
  // ----------------------------------------------------------------

  // Only the output request of the reset controller is exercised here
  ttm_reset_ctrl u_reset (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .link_reset      (4'h0),
    .beam_reset      (4'h0),
    .out_reset       (request),
    .fe_clk          ({4{core_clk}}),
    .out_reset_ack   (ack),
    .core_rst_n      (core_rst_n),
    .beam_rst_n      (),
    .fe_rst_n        (),
    .link_core_rst_n (),
    .out_core_rst_n  (),
    .out_reset_req   (req),
    .link_in_reset   (),
    .beam_in_reset   (),
    .out_in_reset    (status_in_reset)
  );

  assign in_reset = req | status_in_reset;

  ttm_out_fifo u_fifo (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .out_record  (out_record),
    .out_write   (out_write),
    .out_full    (out_full),
    .write_block (in_reset),
    .scan_en     (1'b0),
    .rec_clk     (rec_clk),
    .rec_rst_n   (rec_rst_n),
    .head        (head),
    .empty       (empty),
    .pop         (pop)
  );

  ttm_serializer u_serializer (
    .rec_clk   (rec_clk),
    .rst_n     (rec_rst_n),
    .reset_req (req),
    .reset_ack (ack),
    .head      (head),
    .empty     (empty),
    .pop       (pop),
    .out_data  (out_data),
    .out_valid (out_valid)
  );

  // ----------------------------------------------------------------
  // Writer, the top merge side
  // ----------------------------------------------------------------

  function automatic logic [63:0] record_of(input logic [31:0] seq);
    return {seq, seq * 32'h9E37_79B1};
  endfunction

  int          write_mode = 0;
  logic [31:0] write_seq = 32'd1;
  logic [31:0] first_after_reset = '0;
  logic        was_in_reset = 1'b0;
  int          blocked_writes = 0;

  // out_write is driven between edges from the registered out_full
  always @(negedge core_clk) begin
    out_write  <= 1'b0;
    out_record <= record_of(write_seq);
    if (core_rst_n && !out_full) begin
      if (write_mode == 1) begin
        out_write <= 1'b1;
      end else if (write_mode == 2 && $urandom_range(7) == 0) begin
        out_write <= 1'b1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (in_reset) begin
      was_in_reset <= 1'b1;
      if (!out_full) begin
        $display("ERROR: out_full low while the output path is in reset");
        errors++;
      end
    end
    if (out_write) begin
      if (was_in_reset) begin
        first_after_reset = write_seq;
        was_in_reset <= 1'b0;
      end
      write_seq = write_seq + 32'd1;
    end
  end

  // ----------------------------------------------------------------
  // Recorder, samples on the falling edge
  // ----------------------------------------------------------------

  int          beat = 0;
  logic [63:0] assembled;
  logic [31:0] last_seq = '0;
  int          received = 0;
  int          run_length = 0;
  int          idle_length = 0;
  int          full_runs = 0;
  int          idle_beats = 0;
  logic        expect_first = 1'b0;
  logic        ack_last = 1'b0;
  logic        check_idle = 1'b0;
  int          resets_seen = 0;
  logic        sustained = 1'b0;

  always @(negedge rec_clk) begin
    if (rec_rst_n) begin
      if (check_idle && out_valid) begin
        $display("ERROR: no idle beat after an output reset");
        errors++;
      end
      check_idle = 1'b0;

      if (out_valid) begin
        if (sustained && idle_length > 1) begin
          $display("ERROR: %0d idle beats with the FIFO holding records", idle_length);
          errors++;
        end
        idle_length = 0;
        assembled = {assembled[47:0], out_data};
        beat++;
        if (beat == 4) begin
          beat = 0;
          received++;
          run_length++;
          if (assembled[31:0] != assembled[63:32] * 32'h9E37_79B1) begin
            $display("ERROR: altered record %h", assembled);
            errors++;
          end else if (expect_first) begin
            if (assembled[63:32] != first_after_reset) begin
              $display("ERROR: record %0d after an output reset, expected %0d",
                       assembled[63:32], first_after_reset);
              errors++;
            end
            expect_first = 1'b0;
          end else if (assembled[63:32] != last_seq + 32'd1) begin
            $display("ERROR: record %0d follows %0d", assembled[63:32], last_seq);
            errors++;
          end
          last_seq = assembled[63:32];
        end
      end else begin
        if (beat != 0) begin
          $display("ERROR: record cut after %0d beats", beat);
          errors++;
          beat = 0;
        end
        if (run_length > 1024) begin
          $display("ERROR: %0d records without an idle beat", run_length);
          errors++;
        end
        if (run_length == 1024) begin
          full_runs++;
        end
        if (run_length != 0) begin
          idle_beats++;
        end
        run_length = 0;
        idle_length++;
      end
    end

    // After the release the first beat must be idle
    if (ack_last && !ack) begin
      check_idle = 1'b1;
    end
    if (!ack_last && ack) begin
      expect_first = 1'b1;
      resets_seen++;
    end
    ack_last = ack;
  end

  // Beat in which each reset request arrives
  int   landed [4] = '{0, 0, 0, 0};
  logic request_last = 1'b0;

  always @(posedge rec_clk) begin
    if (u_serializer.request && !request_last) begin
      landed[u_serializer.beats_left]++;
    end
    request_last <= u_serializer.request;
  end

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  task automatic output_reset(input int hold_cycles);
    @(negedge core_clk);
    request = 1'b1;
    repeat (hold_cycles) @(negedge core_clk);
    request = 1'b0;
    wait (!in_reset);
  endtask

  initial begin
    int records_before;
    int runs_before;

    repeat (4) @(posedge core_clk);
    rst_n = 1'b1;
    repeat (4) @(posedge core_clk);

    // Sustained traffic: only the idle beat every 1,024 records
    write_mode = 1;
    wait (received == 200);
    records_before = received;
    runs_before    = full_runs;
    sustained      = 1'b1;
    #(RecPeriod * 4 * 3000);
    sustained      = 1'b0;
    if (full_runs - runs_before < 2) begin
      $display("ERROR: %0d full runs of 1,024 records", full_runs - runs_before);
      errors++;
    end
    $display("records per us of rec_clk: %0.3f",
             real'(received - records_before) / (4.0 * 3000 * RecPeriod / 1.0e6));
    if (received - records_before < 2997) begin
      $display("ERROR: %0d records in 12,000 beats", received - records_before);
      errors++;
    end

    // Sparse traffic
    write_mode = 2;
    #(RecPeriod * 4 * 500);

    // Output resets, several lengths, landing in every beat
    write_mode = 1;
    for (int k = 0; k < 16; k++) begin
      repeat ($urandom_range(40)) @(posedge core_clk);
      output_reset(k % 4 == 0 ? 1 : 30 * (k % 4));
      repeat ($urandom_range(40, 200)) @(posedge rec_clk);
    end

    // Back to back requests while the release is handshaken
    output_reset(1);
    output_reset(1);
    #(RecPeriod * 400);

    // Drain
    write_mode = 0;
    #(RecPeriod * 4 * 40);
    if (last_seq != write_seq - 32'd1 || beat != 0) begin
      $display("ERROR: last record %0d, last written %0d", last_seq, write_seq - 32'd1);
      errors++;
    end
    if (resets_seen != 18) begin
      $display("ERROR: %0d output resets acknowledged", resets_seen);
      errors++;
    end

    if (landed[0] == 0 || landed[1] == 0 || landed[2] == 0 || landed[3] == 0) begin
      $display("ERROR: resets by beats left %0d %0d %0d %0d, each needs one",
               landed[0], landed[1], landed[2], landed[3]);
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "tb_out_path FAIL, %0d errors", errors);
    end
    $display("tb_out_path PASS, %0d records, resets by beats left %0d %0d %0d %0d",
             received, landed[0], landed[1], landed[2], landed[3]);
    $finish;
  end

  initial begin
    #(50ms);
    $fatal(1, "tb_out_path FAIL, time-out");
  end

endmodule
