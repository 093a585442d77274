// ----------------------------------------------------------------
// ttm_beam.sv  Beam partition
// ----------------------------------------------------------------

module ttm_beam
  import ttm_beam_pkg::*;
#(
  parameter int GATES = 2
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [31:0] in_word,
  input  logic        in_valid,
  input  logic [31:0] in_shot,
  output logic [63:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready,
  input  logic        cfg_sel,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,
  input  logic        bist_en,
  input  logic [8:0]  bist_addr,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [1:0]  bist_pattern,
  output logic [4:0]  bist_fail,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out,
  input  logic [1:0]  beam_id
);

  // ----------------------------------------------------------------
  // Signals
  // ----------------------------------------------------------------

  logic                        enable;
  logic                        flush;
  logic [9:0]                  watermark;
  logic [23:0]                 marker_delay;
  logic [3:0][23:0]            channel_delay;
  logic [3:0][GATES-1:0]       gate_enable;
  logic [3:0][GATES-1:0][22:0] gate_start;
  logic [3:0][GATES-1:0][22:0] gate_stop;
  logic                        table_request;
  logic                        table_write;
  logic [8:0]                  table_addr;
  logic [15:0]                 table_wdata;
  logic                        table_grant;

  logic [31:0] shot;
  logic        epoch_tick;

  logic        decode_valid;
  logic [1:0]  decode_type;
  logic        decode_timed;
  logic [1:0]  decode_channel;
  logic [20:0] decode_coarse;
  logic [6:0]  decode_fine;
  logic        compare_valid;
  logic [1:0]  compare_type;
  logic [1:0]  compare_channel;
  logic        extend_valid;
  logic [1:0]  extend_type;
  logic [1:0]  extend_channel;
  logic [39:0] extend_coarse;
  logic [7:0]  extend_shot;
  logic [15:0] calib_fraction;
  logic        correct_valid;
  logic [1:0]  correct_type;
  logic [1:0]  correct_channel;
  logic [7:0]  correct_shot;
  logic [55:0] correct_time;
  logic        tag_valid;
  word_kind_t  tag_kind;
  logic        saturate_valid;
  word_kind_t  saturate_kind;
  logic [1:0]  saturate_channel;
  logic [7:0]  saturate_shot;
  logic [22:0] saturate_tof;
  logic        gate_valid;
  word_kind_t  gate_kind;
  logic [1:0]  gate_channel;
  logic [31:0] gate_key;
  logic        wait_marker;

  logic [3:0]       fifo_write;
  logic [3:0]       fifo_full;
  logic [3:0]       fifo_above;
  logic [3:0]       fifo_empty;
  logic [3:0]       fifo_read;
  logic [3:0]       fifo_read_valid;
  logic [3:0][31:0] fifo_read_key;
  logic [3:0][1:0]  fifo_read_tag;
  logic [3:0]       fifo_idle;

  logic        count_hit;
  logic        count_marker;
  logic        count_reserved;
  logic        count_resync;
  logic        count_no_marker;
  logic        count_disabled;
  logic        entry_valid;
  logic [3:0]  count_watermark;
  logic [3:0]  count_full;
  logic [15:0] count_event;
  logic        leave_valid;
  logic        leave_marker;

  logic        pipe_empty;
  logic        marker_ahead;
  logic        accepted_ahead;
  logic        drained;
  logic [31:0] bound_key;
  logic        bound_none;
  logic        tree_empty;
  logic        stale_release;
  logic [2:0]  discard_count;

  logic        func_allow;
  logic        bist_mode;
  logic        bist_sram_write;
  logic        bist_sram_read;
  logic [8:0]  bist_sram_addr;
  logic [31:0] bist_sram_wdata;

  // ----------------------------------------------------------------
  // Pipeline
  // ----------------------------------------------------------------

  // A disabled beam drops hits and markers at its entry, so that the
  // pipeline empties and the beam can drain while its link runs on.
  // Reserved and resynchronisation words still pass.
  assign entry_valid = in_valid && (enable || in_word[31]);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_disabled <= 1'b0;
    end else begin
      count_disabled <= in_valid && !enable && !in_word[31];
    end
  end

  ttm_beam_decode u_decode (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .in_word        (in_word),
    .in_valid       (entry_valid),
    .in_shot        (in_shot),
    .decode_valid   (decode_valid),
    .decode_type    (decode_type),
    .decode_timed   (decode_timed),
    .decode_channel (decode_channel),
    .decode_coarse  (decode_coarse),
    .decode_fine    (decode_fine),
    .shot           (shot),
    .epoch_tick     (epoch_tick)
  );

  ttm_beam_extend u_extend (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .decode_valid    (decode_valid),
    .decode_timed    (decode_timed),
    .decode_type     (decode_type),
    .decode_channel  (decode_channel),
    .decode_coarse   (decode_coarse),
    .decode_shot     (shot[7:0]),
    .compare_valid   (compare_valid),
    .compare_type    (compare_type),
    .compare_channel (compare_channel),
    .extend_valid    (extend_valid),
    .extend_type     (extend_type),
    .extend_channel  (extend_channel),
    .extend_coarse   (extend_coarse),
    .extend_shot     (extend_shot)
  );

  ttm_beam_calib u_calib (
    .core_clk       (core_clk),
    .decode_timed   (decode_timed),
    .decode_channel (decode_channel),
    .decode_fine    (decode_fine),
    .calib_fraction (calib_fraction),
    .table_request  (table_request),
    .table_write    (table_write),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .table_grant    (table_grant),
    .func_allow     (func_allow),
    .bist_mode      (bist_mode),
    .bist_write     (bist_sram_write),
    .bist_read      (bist_sram_read),
    .bist_addr      (bist_sram_addr),
    .bist_wdata     (bist_sram_wdata[15:0])
  );

  ttm_beam_correct u_correct (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .compare_type    (compare_type),
    .compare_channel (compare_channel),
    .extend_valid    (extend_valid),
    .extend_type     (extend_type),
    .extend_channel  (extend_channel),
    .extend_coarse   (extend_coarse),
    .extend_shot     (extend_shot),
    .calib_fraction  (calib_fraction),
    .marker_delay    (marker_delay),
    .channel_delay   (channel_delay),
    .correct_valid   (correct_valid),
    .correct_type    (correct_type),
    .correct_channel (correct_channel),
    .correct_shot    (correct_shot),
    .correct_time    (correct_time)
  );

  ttm_beam_tag u_tag (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .enable           (enable),
    .correct_valid    (correct_valid),
    .correct_type     (correct_type),
    .correct_channel  (correct_channel),
    .correct_shot     (correct_shot),
    .correct_time     (correct_time),
    .tag_valid        (tag_valid),
    .tag_kind         (tag_kind),
    .saturate_valid   (saturate_valid),
    .saturate_kind    (saturate_kind),
    .saturate_channel (saturate_channel),
    .saturate_shot    (saturate_shot),
    .saturate_tof     (saturate_tof),
    .wait_marker      (wait_marker)
  );

  ttm_beam_gate #(
    .GATES (GATES)
  ) u_gate (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .saturate_valid   (saturate_valid),
    .saturate_kind    (saturate_kind),
    .saturate_channel (saturate_channel),
    .saturate_shot    (saturate_shot),
    .saturate_tof     (saturate_tof),
    .gate_enable      (gate_enable),
    .gate_start       (gate_start),
    .gate_stop        (gate_stop),
    .gate_valid       (gate_valid),
    .gate_kind        (gate_kind),
    .gate_channel     (gate_channel),
    .gate_key         (gate_key)
  );

  ttm_beam_admit u_admit (
    .gate_valid      (gate_valid),
    .gate_kind       (gate_kind),
    .gate_channel    (gate_channel),
    .gate_inside     (gate_key[0]),
    .fifo_full       (fifo_full),
    .fifo_above      (fifo_above),
    .fifo_write      (fifo_write),
    .count_hit       (count_hit),
    .count_marker    (count_marker),
    .count_reserved  (count_reserved),
    .count_resync    (count_resync),
    .count_no_marker (count_no_marker),
    .count_watermark (count_watermark),
    .count_full      (count_full),
    .leave_valid     (leave_valid),
    .leave_marker    (leave_marker)
  );

  // ----------------------------------------------------------------
  // Channel FIFOs
  // ----------------------------------------------------------------

  for (genvar c = 0; c < 4; c++) begin : g_fifo
    ttm_chan_fifo u_fifo (
      .core_clk        (core_clk),
      .rst_n           (rst_n),
      .write           (fifo_write[c]),
      .write_key       (gate_key),
      .watermark       (watermark),
      .full            (fifo_full[c]),
      .above_watermark (fifo_above[c]),
      .epoch_tick      (epoch_tick),
      .read            (fifo_read[c]),
      .empty           (fifo_empty[c]),
      .read_valid      (fifo_read_valid[c]),
      .read_key        (fifo_read_key[c]),
      .read_tag        (fifo_read_tag[c]),
      .idle            (fifo_idle[c]),
      .func_allow      (func_allow),
      .bist_mode       (bist_mode),
      .bist_write      (bist_sram_write),
      .bist_read       (bist_sram_read),
      .bist_addr       (bist_sram_addr),
      .bist_wdata      (bist_sram_wdata)
    );
  end

  // ----------------------------------------------------------------
  // Bound and merge tree
  // ----------------------------------------------------------------

  assign pipe_empty = !(decode_valid || compare_valid || extend_valid || correct_valid
                       || tag_valid || saturate_valid || gate_valid);

  // Words that will still move the bound
  assign marker_ahead = (decode_valid && (decode_type == 2'b01))
                     || (compare_valid && (compare_type == 2'b01))
                     || (extend_valid && (extend_type == 2'b01))
                     || (correct_valid && (correct_type == 2'b01));
  assign accepted_ahead = (tag_valid && ((tag_kind == KIND_HIT) || (tag_kind == KIND_MARKER)))
                       || (saturate_valid && ((saturate_kind == KIND_HIT) || (saturate_kind == KIND_MARKER)))
                       || (gate_valid && ((gate_kind == KIND_HIT) || (gate_kind == KIND_MARKER)));

  ttm_beam_bound u_bound (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .shot_low      (shot[7:0]),
    .epoch_tick    (epoch_tick),
    .enable        (enable),
    .flush         (flush),
    .pipe_empty    (pipe_empty),
    .wait_marker   (wait_marker),
    .pending       (marker_ahead || accepted_ahead),
    .leave_valid   (leave_valid),
    .leave_marker  (leave_marker),
    .leave_shot    (gate_key[31:24]),
    .leave_tof     (gate_key[23:1]),
    .channel_delay (channel_delay),
    .bound_key     (bound_key),
    .bound_none    (bound_none)
  );

  ttm_beam_tree u_tree (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .beam_id         (beam_id),
    .shot            (shot),
    .epoch_tick      (epoch_tick),
    .fifo_empty      (fifo_empty),
    .fifo_read       (fifo_read),
    .fifo_read_valid (fifo_read_valid),
    .fifo_read_key   (fifo_read_key),
    .fifo_read_tag   (fifo_read_tag),
    .bound_key       (bound_key),
    .bound_none      (bound_none),
    .rec_data        (rec_data),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .tree_empty      (tree_empty),
    .stale_release   (stale_release),
    .discard_count   (discard_count)
  );

  // ----------------------------------------------------------------
  // Registers and BIST
  // ----------------------------------------------------------------

  assign drained = pipe_empty && (&fifo_idle) && tree_empty;

  // One bit per counter from 0x010, discards are added apart
  assign count_event = {count_full, count_watermark, 1'b0, stale_release, count_disabled,
                        count_no_marker, count_resync, count_reserved, count_marker, count_hit};

  ttm_beam_regs #(
    .GATES (GATES)
  ) u_regs (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .cfg_sel       (cfg_sel),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .cfg_ack       (cfg_ack),
    .enable        (enable),
    .flush         (flush),
    .watermark     (watermark),
    .marker_delay  (marker_delay),
    .channel_delay (channel_delay),
    .gate_enable   (gate_enable),
    .gate_start    (gate_start),
    .gate_stop     (gate_stop),
    .table_request (table_request),
    .table_write   (table_write),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_grant   (table_grant),
    .table_rdata   (calib_fraction),
    .drained       (drained),
    .wait_marker   (wait_marker),
    .count_event   (count_event),
    .discard_count (discard_count)
  );

  ttm_bist_collar u_bist (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .bist_en      (bist_en),
    .bist_addr    (bist_addr),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_pattern (bist_pattern),
    .fifo_rdata   (fifo_read_key),
    .table_rdata  (calib_fraction),
    .func_allow   (func_allow),
    .bist_mode    (bist_mode),
    .sram_write   (bist_sram_write),
    .sram_read    (bist_sram_read),
    .sram_addr    (bist_sram_addr),
    .sram_wdata   (bist_sram_wdata),
    .bist_fail    (bist_fail)
  );

  // ----------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------

  // Chains are stitched after placement, so the ports wait for them
  logic unused_scan;
  assign unused_scan = test_mode ^ scan_en ^ scan_in;
  assign scan_out = 1'b0;

endmodule
