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

  logic [8:0]  ctrl;
  logic        refused_flag;
  logic        status_read;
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
  assign status_read = reg_read & reg_addr == AddrStatus;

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

  // Read multiplexer
  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      AddrId:         reg_rdata = IdValue;
      AddrCtrl:       reg_rdata[8:0] = ctrl;
      AddrLinkEn:     reg_rdata[3:0] = link_enable;
      AddrBeamMask:   reg_rdata[3:0] = beam_mask;
      AddrShotWindow: reg_rdata[15:0] = shot_window;
      AddrShot:       reg_rdata = shot;
      AddrBistCtrl:   reg_rdata[3:1] = {bist_refused, bist_done, bist_busy};
      AddrBistFail:   reg_rdata[19:0] = bist_fail;
      AddrStatus:     reg_rdata[13:0] = {refused_flag, link_framed, out_in_reset, beam_in_reset, link_in_reset};
      12'h010:        reg_rdata[15:0] = framing_loss_count[0];
      12'h011:        reg_rdata[15:0] = framing_loss_count[1];
      12'h012:        reg_rdata[15:0] = framing_loss_count[2];
      12'h013:        reg_rdata[15:0] = framing_loss_count[3];
      12'h014:        reg_rdata[15:0] = missed_group_count[0];
      12'h015:        reg_rdata[15:0] = missed_group_count[1];
      12'h016:        reg_rdata[15:0] = missed_group_count[2];
      12'h017:        reg_rdata[15:0] = missed_group_count[3];
      AddrTopStale:   reg_rdata[15:0] = top_stale_count;
      AddrTopDiscard: reg_rdata[15:0] = top_discard_count;
      AddrOutRecords: reg_rdata[15:0] = out_record_count;
      default:        ;
    endcase
  end

endmodule
