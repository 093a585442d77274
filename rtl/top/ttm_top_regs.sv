// ----------------------------------------------------------------
// ttm_top_regs.sv  Top control, status and event counters
// ----------------------------------------------------------------

module ttm_top_regs (
  input  logic        core_clk,
  input  logic        rst_n,

  // register bus
  input  logic        reg_read,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_rvalid,
  output logic [31:0] reg_rdata,
  input  logic        access_refused,

  // control
  output logic [3:0]  link_reset,
  output logic [3:0]  beam_reset,
  output logic        out_reset,
  output logic [3:0]  link_enable,
  output logic [3:0]  beam_mask,
  output logic [15:0] shot_window,
  output logic        bist_start,

  // status
  input  logic [31:0] shot,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_refused,
  input  logic [19:0] bist_fail,
  input  logic [3:0]  link_in_reset,
  input  logic [3:0]  beam_in_reset,
  input  logic        out_in_reset,
  input  logic [3:0]  link_framed,

  // counted events
  input  logic [3:0]  framing_loss,
  input  logic [3:0]  missed_group,
  input  logic        top_stale,
  input  logic        top_discard,
  input  logic        out_record
);

  localparam logic [31:0] IdValue = 32'h54544D31;

  localparam logic [11:0] AddrId         = 12'h000;
  localparam logic [11:0] AddrCtrl       = 12'h001;
  localparam logic [11:0] AddrLinkEn     = 12'h002;
  localparam logic [11:0] AddrBeamMask   = 12'h003;
  localparam logic [11:0] AddrShotWindow = 12'h004;
  localparam logic [11:0] AddrShot       = 12'h005;
  localparam logic [11:0] AddrBistCtrl   = 12'h006;
  localparam logic [11:0] AddrBistFail   = 12'h007;
  localparam logic [11:0] AddrStatus     = 12'h008;
  localparam logic [11:0] AddrTopStale   = 12'h018;
  localparam logic [11:0] AddrTopDiscard = 12'h019;
  localparam logic [11:0] AddrOutRecords = 12'h01A;

  // Readable registers in the order of the read select
  localparam int Readable   = 20;
  localparam int ReadStatus = 8;

  localparam logic [11:0] ReadAddress [Readable] = '{
    AddrId,         AddrCtrl,       AddrLinkEn,     AddrBeamMask,   AddrShotWindow,
    AddrShot,       AddrBistCtrl,   AddrBistFail,   AddrStatus,     12'h010,
    12'h011,        12'h012,        12'h013,        12'h014,        12'h015,
    12'h016,        12'h017,        AddrTopStale,   AddrTopDiscard, AddrOutRecords
  };

  logic [8:0]  ctrl;
  logic        refused_flag;
  logic        status_read;
  logic        read_1;
  logic [Readable-1:0] read_select;
  logic [31:0] read_value [Readable];
  logic [31:0] read_data;
  logic [15:0] framing_loss_count [4];
  logic [15:0] missed_group_count [4];
  logic [15:0] top_stale_count;
  logic [15:0] top_discard_count;
  logic [15:0] out_record_count;

  // Writable registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl        <= '0;
      link_enable <= 4'hF;
      beam_mask   <= 4'hF;
      shot_window <= 16'h0403;
    end else if (reg_write) begin
      case (reg_addr)
        AddrCtrl:       ctrl        <= reg_wdata[8:0];
        AddrLinkEn:     link_enable <= reg_wdata[3:0];
        AddrBeamMask:   beam_mask   <= reg_wdata[3:0];
        AddrShotWindow: shot_window <= reg_wdata[15:0];
        default:        ;
      endcase
    end
  end

  assign link_reset = ctrl[3:0];
  assign beam_reset = ctrl[7:4];
  assign out_reset  = ctrl[8];
  assign bist_start = reg_write & reg_addr == AddrBistCtrl & reg_wdata[0];

  // Refused beam access, sticky until STATUS is read
  assign status_read = read_select[ReadStatus];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_flag <= 1'b0;
    end else if (access_refused) begin
      refused_flag <= 1'b1;
    end else if (status_read) begin
      refused_flag <= 1'b0;
    end
  end

  // Event counters
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        framing_loss_count[n] <= '0;
        missed_group_count[n] <= '0;
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (framing_loss[n]) begin
          framing_loss_count[n] <= framing_loss_count[n] + 16'd1;
        end
        if (missed_group[n]) begin
          missed_group_count[n] <= missed_group_count[n] + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      top_stale_count   <= '0;
      top_discard_count <= '0;
      out_record_count  <= '0;
    end else begin
      if (top_stale) begin
        top_stale_count <= top_stale_count + 16'd1;
      end
      if (top_discard) begin
        top_discard_count <= top_discard_count + 16'd1;
      end
      if (out_record) begin
        out_record_count <= out_record_count + 16'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Read path
  // ----------------------------------------------------------------

  // The read takes two registers, a decoded select and the data, so no
  // path runs from the bus address through the multiplexer to the bus.
  // The data register is 0 outside reg_rvalid.
  for (genvar i = 0; i < Readable; i++) begin : g_select
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_select[i] <= 1'b0;
      end else begin
        read_select[i] <= reg_read && (reg_addr == ReadAddress[i]);
      end
    end
  end

  assign read_value[0]  = IdValue;
  assign read_value[1]  = {23'd0, ctrl};
  assign read_value[2]  = {28'd0, link_enable};
  assign read_value[3]  = {28'd0, beam_mask};
  assign read_value[4]  = {16'd0, shot_window};
  assign read_value[5]  = shot;
  assign read_value[6]  = {28'd0, bist_refused, bist_done, bist_busy, 1'b0};
  assign read_value[7]  = {12'd0, bist_fail};
  assign read_value[8]  = {18'd0, refused_flag, link_framed, out_in_reset, beam_in_reset, link_in_reset};
  assign read_value[9]  = {16'd0, framing_loss_count[0]};
  assign read_value[10] = {16'd0, framing_loss_count[1]};
  assign read_value[11] = {16'd0, framing_loss_count[2]};
  assign read_value[12] = {16'd0, framing_loss_count[3]};
  assign read_value[13] = {16'd0, missed_group_count[0]};
  assign read_value[14] = {16'd0, missed_group_count[1]};
  assign read_value[15] = {16'd0, missed_group_count[2]};
  assign read_value[16] = {16'd0, missed_group_count[3]};
  assign read_value[17] = {16'd0, top_stale_count};
  assign read_value[18] = {16'd0, top_discard_count};
  assign read_value[19] = {16'd0, out_record_count};

  always_comb begin
    read_data = '0;
    for (int i = 0; i < Readable; i++) begin
      read_data = read_data | (read_value[i] & {32{read_select[i]}});
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1     <= 1'b0;
      reg_rvalid <= 1'b0;
      reg_rdata  <= '0;
    end else begin
      read_1     <= reg_read;
      reg_rvalid <= read_1;
      reg_rdata  <= read_data;
    end
  end

endmodule
