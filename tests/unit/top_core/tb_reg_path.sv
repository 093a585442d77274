// ----------------------------------------------------------------
// tb_reg_path.sv  SPI, register bus, top registers and BIST
// ----------------------------------------------------------------

`timescale 1ps/1ps

module tb_reg_path;

  localparam int CorePeriod = 8474;
  localparam int SclkHalf   = 45000;

  logic         core_clk = 1'b0;
  logic         rst_n    = 1'b0;
  logic         spi_sclk = 1'b0;
  logic         spi_cs_n = 1'b1;
  logic         spi_mosi = 1'b0;
  logic         spi_miso;

  logic         req_valid;
  logic         req_write;
  logic [14:0]  req_addr;
  logic [31:0]  req_wdata;
  logic         rsp_valid;
  logic [31:0]  rsp_rdata;
  logic         top_read;
  logic         top_write;
  logic [11:0]  top_addr;
  logic [15:0]  top_wdata;
  logic         top_rvalid;
  logic [31:0]  top_rdata;
  logic         access_refused;
  logic [3:0]   beam_in_reset = 4'b0000;
  logic [3:0]   cfg_sel;
  logic         cfg_write;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [127:0] cfg_rdata;
  logic [3:0]   cfg_ack;

  logic [3:0]   link_reset;
  logic [3:0]   beam_reset;
  logic [3:0]   beam_enabled;
  logic         out_reset;
  logic [3:0]   link_enable;
  logic [3:0]   beam_mask;
  logic [15:0]  shot_window;
  logic         bist_start;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_refused;
  logic [19:0]  bist_fail;
  logic [19:0]  beam_fail = '0;
  logic         bist_en;
  logic [8:0]   bist_addr;
  logic         bist_write;
  logic         bist_read;
  logic [1:0]   bist_pattern;
  logic         out_record = 1'b0;

  int errors = 0;

  always #(CorePeriod / 2) core_clk = ~core_clk;

  // ----------------------------------------------------------------
  // Units under test
  // ----------------------------------------------------------------

  ttm_spi_slave u_spi (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .req_valid (req_valid),
    .req_write (req_write),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .rsp_valid (rsp_valid),
    .rsp_rdata (rsp_rdata)
  );

  ttm_reg_bus u_bus (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_rdata      (rsp_rdata),
    .top_read       (top_read),
    .top_write      (top_write),
    .top_addr       (top_addr),
    .top_wdata      (top_wdata),
    .top_rvalid     (top_rvalid),
    .top_rdata      (top_rdata),
    .access_refused (access_refused),
    .beam_in_reset  (beam_in_reset),
    .bist_busy      (bist_busy),
    .cfg_sel        (cfg_sel),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_ack        (cfg_ack),
    .beam_enabled   (beam_enabled)
  );

  ttm_top_regs u_regs (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .reg_read       (top_read),
    .reg_write      (top_write),
    .reg_addr       (top_addr),
    .reg_wdata      (top_wdata),
    .reg_rvalid     (top_rvalid),
    .reg_rdata      (top_rdata),
    .access_refused (access_refused),
    .link_reset     (link_reset),
    .beam_reset     (beam_reset),
    .out_reset      (out_reset),
    .link_enable    (link_enable),
    .beam_mask      (beam_mask),
    .shot_window    (shot_window),
    .bist_start     (bist_start),
    .shot           (32'h0001_2345),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_refused   (bist_refused),
    .bist_fail      (bist_fail),
    .link_in_reset  (4'b0000),
    .beam_in_reset  (beam_in_reset),
    .out_in_reset   (1'b0),
    .link_framed    (4'b1010),
    .framing_loss   (4'b0000),
    .missed_group   (4'b0000),
    .top_stale      (1'b0),
    .top_discard    (1'b0),
    .out_record     (out_record)
  );

  ttm_bist_seq u_bist (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .start        (bist_start),
    .beam_busy    (beam_enabled | beam_in_reset),
    .busy         (bist_busy),
    .done         (bist_done),
    .refused      (bist_refused),
    .bist_en      (bist_en),
    .bist_addr    (bist_addr),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_pattern (bist_pattern),
    .beam_fail    (beam_fail),
    .bist_fail    (bist_fail)
  );

  // Beams answer after 2, 3, 5 and 12 cycles
  for (genvar b = 0; b < 4; b++) begin : g_beam
    localparam int Latency = b == 0 ? 2 : b == 1 ? 3 : b == 2 ? 5 : 12;
    tb_cfg_beam #(.LATENCY(Latency)) u_beam (
      .core_clk  (core_clk),
      .rst_n     (rst_n & ~beam_in_reset[b]),
      .cfg_sel   (cfg_sel[b]),
      .cfg_write (cfg_write),
      .cfg_addr  (cfg_addr),
      .cfg_wdata (cfg_wdata),
      .cfg_rdata (cfg_rdata[32*b +: 32]),
      .cfg_ack   (cfg_ack[b])
    );
  end

  // ----------------------------------------------------------------
  // SPI master, mode 0
  // ----------------------------------------------------------------

  task automatic spi_frame(input logic write, input logic [14:0] addr,
                           input logic [31:0] wdata, input int bits,
                           output logic [31:0] rdata);
    logic [55:0] frame;
    logic [55:0] seen;
    frame = {write, addr, 8'h00, wdata};
    seen  = '0;
    spi_cs_n = 1'b0;
    #(SclkHalf);
    for (int i = 0; i < bits; i++) begin
      spi_mosi = frame[55 - i];
      #(SclkHalf);
      spi_sclk = 1'b1;
      seen[55 - i] = spi_miso;
      #(SclkHalf);
      spi_sclk = 1'b0;
    end
    #(SclkHalf);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * SclkHalf);
    if (bits == 56 && seen[55:32] != 24'h0) begin
      $display("ERROR: spi_miso high outside the read data: %h", seen);
      errors++;
    end
    rdata = seen[31:0];
  endtask

  task automatic reg_write(input logic [14:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    spi_frame(1'b1, addr, wdata, 56, unused);
  endtask

  task automatic reg_check(input logic [14:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    spi_frame(1'b0, addr, 32'h0, 56, rdata);
    if (rdata !== expected) begin
      $display("ERROR: %s: read %h at %h, expected %h", what, rdata, addr, expected);
      errors++;
    end
  endtask

  function automatic logic [14:0] beam_addr(input int beam, input logic [9:0] addr);
    return {3'b001, beam[1:0], addr};
  endfunction

  // miso stays low between frames
  always @(posedge core_clk) begin
    if (rst_n && spi_cs_n && u_spi.cs_n_sync && spi_miso !== 1'b0) begin
      $display("ERROR: spi_miso high while spi_cs_n is high");
      errors++;
    end
  end

  // ----------------------------------------------------------------
  // BIST port observer
  // ----------------------------------------------------------------

  int bist_writes = 0;
  int bist_reads  = 0;
  int bist_order_errors = 0;
  logic [11:0] bist_expect = '0;

  always @(posedge core_clk) begin
    if (bist_write || bist_read) begin
      if (!bist_en || {bist_pattern, bist_read, bist_addr} != bist_expect) begin
        bist_order_errors++;
      end
      bist_expect <= bist_expect + 12'd1;
      if (bist_write) bist_writes++;
      if (bist_read) bist_reads++;
    end
  end

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    logic [31:0] rdata;

    repeat (5) @(posedge core_clk);
    rst_n = 1'b1;
    repeat (5) @(posedge core_clk);

    // Reset values and identity
    reg_check(15'h000, 32'h54544D31, "ID");
    reg_check(15'h001, 32'h0, "CTRL reset");
    reg_check(15'h002, 32'hF, "LINK_EN reset");
    reg_check(15'h003, 32'hF, "BEAM_MASK reset");
    reg_check(15'h004, 32'h403, "SHOT_WINDOW reset");
    reg_check(15'h005, 32'h0001_2345, "SHOT");
    reg_check(15'h008, 32'h0000_1400, "STATUS");
    reg_check(15'h020, 32'h0, "unused top address");

    // Top writes
    reg_write(15'h004, 32'hFFFF_1234);
    reg_check(15'h004, 32'h1234, "SHOT_WINDOW");
    reg_write(15'h001, 32'h0000_0155);
    reg_check(15'h001, 32'h155, "CTRL");
    if (link_reset != 4'h5 || beam_reset != 4'h5 || out_reset != 1'b1) begin
      $display("ERROR: CTRL fields %h %h %b", link_reset, beam_reset, out_reset);
      errors++;
    end
    reg_write(15'h001, 32'h0);

    // Short frames are discarded
    for (int bits = 16; bits < 56; bits += 13) begin
      spi_frame(1'b1, 15'h004, 32'h0000_0077, bits, rdata);
    end
    spi_frame(1'b1, 15'h004, 32'h0000_0077, 55, rdata);
    reg_check(15'h004, 32'h1234, "SHOT_WINDOW after short frames");

    // A short read still leaves the next frame intact
    spi_frame(1'b0, 15'h000, 32'h0, 30, rdata);
    reg_check(15'h000, 32'h54544D31, "ID after a short read");

    // Beam space
    for (int b = 0; b < 4; b++) begin
      reg_write(beam_addr(b, 10'h040 + 10'(b)), 32'hB0B0_0000 + 32'(b));
      reg_write(beam_addr(b, 10'h3FF), 32'hCAFE_0000 + 32'(b));
    end
    for (int b = 0; b < 4; b++) begin
      reg_check(beam_addr(b, 10'h040 + 10'(b)), 32'hB0B0_0000 + 32'(b), "beam register");
      reg_check(beam_addr(b, 10'h3FF), 32'hCAFE_0000 + 32'(b), "beam CAL word");
    end

    // Beam in reset: read 0, write dropped, STATUS[13] set and cleared by a read
    beam_in_reset = 4'b0100;
    repeat (3) @(posedge core_clk);
    reg_check(15'h008, 32'h0000_1440, "STATUS beam 2 in reset");
    reg_check(beam_addr(2, 10'h042), 32'h0, "read of a beam in reset");
    reg_check(15'h008, 32'h0000_3440, "STATUS refused set");
    reg_check(15'h008, 32'h0000_1440, "STATUS refused cleared by the read");
    reg_write(beam_addr(2, 10'h3FF), 32'hDEAD_BEEF);
    reg_check(15'h008, 32'h0000_3440, "STATUS refused by a write");
    reg_check(beam_addr(1, 10'h041), 32'hB0B0_0001, "beam 1 while beam 2 is in reset");
    beam_in_reset = 4'b0000;
    @(posedge core_clk);
    reg_check(beam_addr(2, 10'h3FF), 32'hCAFE_0002, "beam 2 word kept, write dropped");

    // Address bits [14:13] set
    reg_write(15'h2000 | 15'h004, 32'h0000_0099);
    reg_check(15'h4000 | 15'h000, 32'h0, "address bit 14");
    reg_check(15'h004, 32'h1234, "SHOT_WINDOW after an ignored write");

    // BIST refused while a beam is enabled
    reg_write(beam_addr(1, 10'h000), 32'h1);
    reg_write(15'h006, 32'h1);
    reg_check(15'h006, 32'h8, "BIST refused");
    if (bist_en) begin
      $display("ERROR: bist_en raised by a refused start");
      errors++;
    end

    // BIST run with one injected miscompare
    reg_write(beam_addr(1, 10'h000), 32'h0);
    reg_write(15'h006, 32'h1);
    reg_check(15'h006, 32'h2, "BIST busy");
    wait (bist_read && bist_pattern == 2'd2 && bist_addr == 9'd100);
    beam_fail[13] = 1'b1;
    wait (!bist_busy);
    beam_fail[13] = 1'b0;
    reg_check(15'h006, 32'h4, "BIST done");
    reg_check(15'h007, 32'h0000_2000, "BIST_FAIL");
    if (bist_writes != 2048 || bist_reads != 2048 || bist_order_errors != 0 || bist_en) begin
      $display("ERROR: BIST sequence: %0d writes, %0d reads, %0d out of order",
               bist_writes, bist_reads, bist_order_errors);
      errors++;
    end

    errors += g_beam[0].u_beam.errors;
    errors += g_beam[1].u_beam.errors;
    errors += g_beam[2].u_beam.errors;
    errors += g_beam[3].u_beam.errors;
    if (g_beam[3].u_beam.accesses != 4) begin
      $display("ERROR: beam 3 saw %0d accesses", g_beam[3].u_beam.accesses);
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "tb_reg_path FAIL, %0d errors", errors);
    end
    $display("tb_reg_path PASS");
    $finish;
  end

  initial begin
    #(20ms);
    $fatal(1, "tb_reg_path FAIL, time-out");
  end

endmodule
