// ----------------------------------------------------------------
// ttm_top.sv  Pokhara-TTM chip with its pad ring
// ----------------------------------------------------------------

module ttm_top (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [10:0] scan_in,
  output wire [10:0] scan_out,
  input  wire        fe_clk0,
  input  wire        fe_clk1,
  input  wire        fe_clk2,
  input  wire        fe_clk3,
  input  wire [7:0]  fe_lane0,
  input  wire [7:0]  fe_lane1,
  input  wire [7:0]  fe_lane2,
  input  wire [7:0]  fe_lane3,
  input  wire        fe_valid0,
  input  wire        fe_valid1,
  input  wire        fe_valid2,
  input  wire        fe_valid3,
  input  wire        rec_clk,
  output wire        out_fclk,
  output wire [15:0] out_data,
  output wire        out_valid
);

  // out_fclk leaves through delay cells that match the clock-to-output
  // of an output register, about 0.45 ns at the slow corner.
  localparam int ForwardDelayCells = 1;
  localparam int ForwardDelayCell  = 2;

  // ----------------------------------------------------------------
  // Signals
  // ----------------------------------------------------------------

  logic         core_clk_in;
  logic         rst_n_in;
  logic         spi_sclk_in;
  logic         spi_cs_n_in;
  logic         spi_mosi_in;
  logic         spi_miso_out;
  logic         test_mode_in;
  logic         scan_en_in;
  logic [10:0]  scan_in_in;
  logic [10:0]  scan_out_out;
  logic [3:0]   fe_clk_in;
  logic [31:0]  fe_lane_in;
  logic [3:0]   fe_valid_in;
  logic         rec_clk_in;
  logic         out_fclk_out;
  logic [15:0]  out_data_out;
  logic         out_valid_out;

  logic         core_rst_n;
  logic         rec_rst_n;
  logic         out_core_rst_n;
  logic [3:0]   beam_rst_n;
  logic [3:0]   fe_rst_n;
  logic [3:0]   link_core_rst_n;
  logic         out_reset_req;
  logic         out_reset_ack;
  logic [3:0]   link_in_reset;
  logic [3:0]   beam_in_reset;
  logic [3:0]   beam_enabled;
  logic         out_in_reset;

  logic [3:0]   capture_clk;
  logic [127:0] link_word;
  logic [3:0]   link_valid;
  logic [3:0]   link_pop;
  logic [3:0]   framing_loss;
  logic [3:0]   link_framed;
  logic [127:0] beam_word;
  logic [3:0]   beam_valid;
  logic [31:0]  shot;
  logic [3:0]   missed_group;

  logic [255:0] beam_rec_data;
  logic [3:0]   beam_rec_valid;
  logic [3:0]   beam_rec_ready;
  logic [63:0]  out_record;
  logic         out_write;
  logic         out_full;
  logic         stale_release;
  logic         discard_event;
  logic [63:0]  fifo_head;
  logic         fifo_empty;
  logic         fifo_pop;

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
  logic [3:0]   cfg_sel;
  logic         cfg_write;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [127:0] cfg_rdata;
  logic [3:0]   cfg_ack;

  logic [3:0]   link_reset;
  logic [3:0]   beam_reset;
  logic         out_reset;
  logic [3:0]   link_enable;
  logic [3:0]   beam_mask;
  logic [15:0]  shot_window;
  logic         bist_start;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_refused;
  logic         bist_en;
  logic [8:0]   bist_addr;
  logic         bist_write;
  logic         bist_read;
  logic [1:0]   bist_pattern;
  logic [19:0]  beam_fail;
  logic [19:0]  bist_fail;

  // ----------------------------------------------------------------
  // Signal pads
  // ----------------------------------------------------------------

  // control
  ttm_pad_in  u_pad_core_clk  (.pad (core_clk),  .p2c (core_clk_in));
  ttm_pad_in  u_pad_rst_n     (.pad (rst_n),     .p2c (rst_n_in));
  ttm_pad_in  u_pad_spi_sclk  (.pad (spi_sclk),  .p2c (spi_sclk_in));
  ttm_pad_in  u_pad_spi_cs_n  (.pad (spi_cs_n),  .p2c (spi_cs_n_in));
  ttm_pad_in  u_pad_spi_mosi  (.pad (spi_mosi),  .p2c (spi_mosi_in));
  ttm_pad_out u_pad_spi_miso  (.c2p (spi_miso_out), .pad (spi_miso));

  // test
  ttm_pad_in  u_pad_test_mode (.pad (test_mode), .p2c (test_mode_in));
  ttm_pad_in  u_pad_scan_en   (.pad (scan_en),   .p2c (scan_en_in));

  for (genvar i = 0; i < 11; i++) begin : g_pad_scan
    ttm_pad_in  u_pad_scan_in  (.pad (scan_in[i]),      .p2c (scan_in_in[i]));
    ttm_pad_out u_pad_scan_out (.c2p (scan_out_out[i]), .pad (scan_out[i]));
  end

  // links
  ttm_pad_in  u_pad_fe_clk0   (.pad (fe_clk0),   .p2c (fe_clk_in[0]));
  ttm_pad_in  u_pad_fe_clk1   (.pad (fe_clk1),   .p2c (fe_clk_in[1]));
  ttm_pad_in  u_pad_fe_clk2   (.pad (fe_clk2),   .p2c (fe_clk_in[2]));
  ttm_pad_in  u_pad_fe_clk3   (.pad (fe_clk3),   .p2c (fe_clk_in[3]));
  ttm_pad_in  u_pad_fe_valid0 (.pad (fe_valid0), .p2c (fe_valid_in[0]));
  ttm_pad_in  u_pad_fe_valid1 (.pad (fe_valid1), .p2c (fe_valid_in[1]));
  ttm_pad_in  u_pad_fe_valid2 (.pad (fe_valid2), .p2c (fe_valid_in[2]));
  ttm_pad_in  u_pad_fe_valid3 (.pad (fe_valid3), .p2c (fe_valid_in[3]));

  for (genvar i = 0; i < 8; i++) begin : g_pad_lane
    ttm_pad_in u_pad_fe_lane0 (.pad (fe_lane0[i]), .p2c (fe_lane_in[i]));
    ttm_pad_in u_pad_fe_lane1 (.pad (fe_lane1[i]), .p2c (fe_lane_in[8 + i]));
    ttm_pad_in u_pad_fe_lane2 (.pad (fe_lane2[i]), .p2c (fe_lane_in[16 + i]));
    ttm_pad_in u_pad_fe_lane3 (.pad (fe_lane3[i]), .p2c (fe_lane_in[24 + i]));
  end

  // output link
  ttm_pad_in  u_pad_rec_clk   (.pad (rec_clk),   .p2c (rec_clk_in));
  ttm_pad_out u_pad_out_fclk  (.c2p (out_fclk_out),  .pad (out_fclk));
  ttm_pad_out u_pad_out_valid (.c2p (out_valid_out), .pad (out_valid));

  for (genvar i = 0; i < 16; i++) begin : g_pad_out_data
    ttm_pad_out u_pad_out_data (.c2p (out_data_out[i]), .pad (out_data[i]));
  end

  // ----------------------------------------------------------------
  // Supply pads
  // ----------------------------------------------------------------

  // The floorplan places each supply pad on the edge that its name gives.

  // core supply, six pairs
  for (genvar i = 0; i < 1; i++) begin : g_pad_core_north
    ttm_pad_vdd u_pad_vdd ();
    ttm_pad_vss u_pad_vss ();
  end

  for (genvar i = 0; i < 1; i++) begin : g_pad_core_east
    ttm_pad_vdd u_pad_vdd ();
    ttm_pad_vss u_pad_vss ();
  end

  for (genvar i = 0; i < 2; i++) begin : g_pad_core_south
    ttm_pad_vdd u_pad_vdd ();
    ttm_pad_vss u_pad_vss ();
  end

  for (genvar i = 0; i < 2; i++) begin : g_pad_core_west
    ttm_pad_vdd u_pad_vdd ();
    ttm_pad_vss u_pad_vss ();
  end

  // Pad ring supply, twelve pairs: one per four outputs on the east edge
  // (out_data, out_valid, out_fclk) and the north edge (spi_miso,
  // scan_out), and two on each of the other edges.
  for (genvar i = 0; i < 3; i++) begin : g_pad_io_north
    ttm_pad_iovdd u_pad_iovdd ();
    ttm_pad_iovss u_pad_iovss ();
  end

  for (genvar i = 0; i < 5; i++) begin : g_pad_io_east
    ttm_pad_iovdd u_pad_iovdd ();
    ttm_pad_iovss u_pad_iovss ();
  end

  for (genvar i = 0; i < 2; i++) begin : g_pad_io_south
    ttm_pad_iovdd u_pad_iovdd ();
    ttm_pad_iovss u_pad_iovss ();
  end

  for (genvar i = 0; i < 2; i++) begin : g_pad_io_west
    ttm_pad_iovdd u_pad_iovdd ();
    ttm_pad_iovss u_pad_iovss ();
  end

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  ttm_reset_ctrl u_reset_ctrl (
    .core_clk        (core_clk_in),
    .rst_n           (rst_n_in),
    .test_mode       (test_mode_in),
    .link_reset      (link_reset),
    .beam_reset      (beam_reset),
    .out_reset       (out_reset),
    .fe_clk          (capture_clk),
    .out_reset_ack   (out_reset_ack),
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

  ttm_reset_sync u_rec_reset (
    .clk       (rec_clk_in),
    .arst_n    (rst_n_in),
    .test_mode (test_mode_in),
    .rst_n     (rec_rst_n)
  );

  // ----------------------------------------------------------------
  // Link receivers and shot unit
  // ----------------------------------------------------------------

  for (genvar n = 0; n < 4; n++) begin : g_link
    ttm_link_rx u_link_rx (
      .fe_clk             (fe_clk_in[n]),
      .lane               (fe_lane_in[8*n +: 8]),
      .valid              (fe_valid_in[n]),
      .capture_clk        (capture_clk[n]),
      .fe_rst_n           (fe_rst_n[n]),
      .core_clk           (core_clk_in),
      .core_rst_n         (link_core_rst_n[n]),
      .word               (link_word[32*n +: 32]),
      .word_valid         (link_valid[n]),
      .word_pop           (link_pop[n]),
      .framing_loss_event (framing_loss[n]),
      .framed             (link_framed[n])
    );
  end

  ttm_shot_unit u_shot_unit (
    .core_clk           (core_clk_in),
    .rst_n              (core_rst_n),
    .link_word          (link_word),
    .link_valid         (link_valid),
    .link_pop           (link_pop),
    .link_in_reset      (link_in_reset),
    .link_enable        (link_enable),
    .shot_window        (shot_window),
    .beam_word          (beam_word),
    .beam_valid         (beam_valid),
    .shot               (shot),
    .missed_group_event (missed_group)
  );

  // ----------------------------------------------------------------
  // Beams
  // ----------------------------------------------------------------

  ttm_beam u_beam0 (
    .core_clk     (core_clk_in),
    .rst_n        (beam_rst_n[0]),
    .in_word      (beam_word[31:0]),
    .in_valid     (beam_valid[0]),
    .in_shot      (shot),
    .rec_data     (beam_rec_data[63:0]),
    .rec_valid    (beam_rec_valid[0]),
    .rec_ready    (beam_rec_ready[0]),
    .cfg_sel      (cfg_sel[0]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[31:0]),
    .cfg_ack      (cfg_ack[0]),
    .bist_en      (bist_en),
    .bist_addr    (bist_addr),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_pattern (bist_pattern),
    .bist_fail    (beam_fail[4:0]),
    .test_mode    (test_mode_in),
    .scan_en      (scan_en_in),
    .scan_in      (scan_in_in[0]),
    .scan_out     (scan_out_out[0]),
    .beam_id      (2'd0)
  );

  ttm_beam u_beam1 (
    .core_clk     (core_clk_in),
    .rst_n        (beam_rst_n[1]),
    .in_word      (beam_word[63:32]),
    .in_valid     (beam_valid[1]),
    .in_shot      (shot),
    .rec_data     (beam_rec_data[127:64]),
    .rec_valid    (beam_rec_valid[1]),
    .rec_ready    (beam_rec_ready[1]),
    .cfg_sel      (cfg_sel[1]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[63:32]),
    .cfg_ack      (cfg_ack[1]),
    .bist_en      (bist_en),
    .bist_addr    (bist_addr),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_pattern (bist_pattern),
    .bist_fail    (beam_fail[9:5]),
    .test_mode    (test_mode_in),
    .scan_en      (scan_en_in),
    .scan_in      (scan_in_in[1]),
    .scan_out     (scan_out_out[1]),
    .beam_id      (2'd1)
  );

  ttm_beam u_beam2 (
    .core_clk     (core_clk_in),
    .rst_n        (beam_rst_n[2]),
    .in_word      (beam_word[95:64]),
    .in_valid     (beam_valid[2]),
    .in_shot      (shot),
    .rec_data     (beam_rec_data[191:128]),
    .rec_valid    (beam_rec_valid[2]),
    .rec_ready    (beam_rec_ready[2]),
    .cfg_sel      (cfg_sel[2]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[95:64]),
    .cfg_ack      (cfg_ack[2]),
    .bist_en      (bist_en),
    .bist_addr    (bist_addr),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_pattern (bist_pattern),
    .bist_fail    (beam_fail[14:10]),
    .test_mode    (test_mode_in),
    .scan_en      (scan_en_in),
    .scan_in      (scan_in_in[2]),
    .scan_out     (scan_out_out[2]),
    .beam_id      (2'd2)
  );

  ttm_beam u_beam3 (
    .core_clk     (core_clk_in),
    .rst_n        (beam_rst_n[3]),
    .in_word      (beam_word[127:96]),
    .in_valid     (beam_valid[3]),
    .in_shot      (shot),
    .rec_data     (beam_rec_data[255:192]),
    .rec_valid    (beam_rec_valid[3]),
    .rec_ready    (beam_rec_ready[3]),
    .cfg_sel      (cfg_sel[3]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[127:96]),
    .cfg_ack      (cfg_ack[3]),
    .bist_en      (bist_en),
    .bist_addr    (bist_addr),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_pattern (bist_pattern),
    .bist_fail    (beam_fail[19:15]),
    .test_mode    (test_mode_in),
    .scan_en      (scan_en_in),
    .scan_in      (scan_in_in[3]),
    .scan_out     (scan_out_out[3]),
    .beam_id      (2'd3)
  );

  // The top's own chains are stitched after placement
  logic unused_scan_in;
  assign unused_scan_in = ^scan_in_in[10:4];
  assign scan_out_out[10:4] = '0;

  // ----------------------------------------------------------------
  // Top merge and output path
  // ----------------------------------------------------------------

  ttm_top_merge u_top_merge (
    .core_clk       (core_clk_in),
    .rst_n          (core_rst_n),
    .shot           (shot),
    .beam_mask      (beam_mask),
    .beam_in_reset  (beam_in_reset),
    .beam_rec_data  (beam_rec_data),
    .beam_rec_valid (beam_rec_valid),
    .beam_rec_ready (beam_rec_ready),
    .out_record     (out_record),
    .out_write      (out_write),
    .out_full       (out_full),
    .stale_release  (stale_release),
    .discard_event  (discard_event)
  );

  // Writes stop from the cycle the request leaves until the release
  // has come back from rec_clk. The write side is never reset alone,
  // because the read side empties the FIFO by stepping its pointer, so
  // out_core_rst_n stays unused.
  logic unused_out_core_rst_n;
  assign unused_out_core_rst_n = out_core_rst_n;

  ttm_out_fifo u_out_fifo (
    .core_clk    (core_clk_in),
    .core_rst_n  (core_rst_n),
    .out_record  (out_record),
    .out_write   (out_write),
    .out_full    (out_full),
    .write_block (out_reset_req | out_in_reset),
    .scan_en     (scan_en_in),
    .rec_clk     (rec_clk_in),
    .rec_rst_n   (rec_rst_n),
    .head        (fifo_head),
    .empty       (fifo_empty),
    .pop         (fifo_pop)
  );

  ttm_serializer u_serializer (
    .rec_clk   (rec_clk_in),
    .rst_n     (rec_rst_n),
    .reset_req (out_reset_req),
    .reset_ack (out_reset_ack),
    .head      (fifo_head),
    .empty     (fifo_empty),
    .pop       (fifo_pop),
    .out_data  (out_data_out),
    .out_valid (out_valid_out)
  );

  ttm_delay_line #(
    .COUNT      (ForwardDelayCells),
    .DELAY_CELL (ForwardDelayCell)
  ) u_forward_delay (
    .data_in  (rec_clk_in),
    .data_out (out_fclk_out)
  );

  // ----------------------------------------------------------------
  // Registers and BIST
  // ----------------------------------------------------------------

  ttm_spi_slave u_spi (
    .core_clk  (core_clk_in),
    .rst_n     (core_rst_n),
    .spi_sclk  (spi_sclk_in),
    .spi_cs_n  (spi_cs_n_in),
    .spi_mosi  (spi_mosi_in),
    .spi_miso  (spi_miso_out),
    .req_valid (req_valid),
    .req_write (req_write),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .rsp_valid (rsp_valid),
    .rsp_rdata (rsp_rdata)
  );

  ttm_reg_bus u_reg_bus (
    .core_clk       (core_clk_in),
    .rst_n          (core_rst_n),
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

  ttm_top_regs u_top_regs (
    .core_clk       (core_clk_in),
    .rst_n          (core_rst_n),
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
    .shot           (shot),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_refused   (bist_refused),
    .bist_fail      (bist_fail),
    .link_in_reset  (link_in_reset),
    .beam_in_reset  (beam_in_reset),
    .out_in_reset   (out_in_reset),
    .link_framed    (link_framed),
    .framing_loss   (framing_loss),
    .missed_group   (missed_group),
    .top_stale      (stale_release),
    .top_discard    (discard_event),
    .out_record     (out_write & ~out_full)
  );

  ttm_bist_seq u_bist_seq (
    .core_clk     (core_clk_in),
    .rst_n        (core_rst_n),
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

endmodule
