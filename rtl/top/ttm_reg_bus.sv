// ----------------------------------------------------------------
// ttm_reg_bus.sv  Register access to top and beam spaces
// ----------------------------------------------------------------

module ttm_reg_bus (
  input  logic         core_clk,
  input  logic         rst_n,

  // requests from SPI
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [14:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         rsp_valid,
  output logic [31:0]  rsp_rdata,

  // top registers
  output logic         top_read,
  output logic         top_write,
  output logic [11:0]  top_addr,
  output logic [15:0]  top_wdata,
  input  logic         top_rvalid,
  input  logic [31:0]  top_rdata,
  output logic         access_refused,

  // beam cfg ports
  input  logic [3:0]   beam_in_reset,
  input  logic         bist_busy,
  output logic [3:0]   cfg_sel,
  output logic         cfg_write,
  output logic [9:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [127:0] cfg_rdata,
  input  logic [3:0]   cfg_ack,
  output logic [3:0]   beam_enabled
);

  logic       space_valid;
  logic       top_space;
  logic [1:0] beam;
  logic       beam_refused;
  logic       cfg_busy;
  logic       cfg_read;
  logic       zero_read;

  // Decode
  assign space_valid  = req_addr[14:13] == 2'b00;
  assign top_space    = ~req_addr[12];
  assign beam         = req_addr[11:10];
  // A beam in reset, or any beam during BIST, takes no register access
  assign beam_refused = beam_in_reset[beam] | bist_busy;

  // Top register strobes
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      top_read  <= 1'b0;
      top_write <= 1'b0;
    end else begin
      top_read  <= req_valid & space_valid & top_space & ~req_write;
      top_write <= req_valid & space_valid & top_space & req_write;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      top_addr  <= '0;
      top_wdata <= '0;
    end else if (req_valid) begin
      top_addr  <= req_addr[11:0];
      top_wdata <= req_wdata[15:0];
    end
  end

  // Beam access
  // cfg_ack clears cfg_sel at once, so cfg_sel is low in the cycle after
  // the acknowledge as the cfg handshake requires.
  assign cfg_busy = |cfg_sel;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_sel <= '0;
    end else if (req_valid && space_valid && !top_space && !beam_refused) begin
      cfg_sel <= 4'b0001 << beam;
    end else begin
      cfg_sel <= cfg_sel & ~cfg_ack;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
      cfg_read  <= 1'b0;
      cfg_addr  <= '0;
      cfg_wdata <= '0;
    end else if (req_valid && space_valid && !top_space && !beam_refused) begin
      cfg_write <= req_write;
      cfg_read  <= ~req_write;
      cfg_addr  <= req_addr[9:0];
      cfg_wdata <= req_wdata;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_refused <= 1'b0;
      zero_read      <= 1'b0;
    end else begin
      access_refused <= req_valid & space_valid & ~top_space & beam_refused;
      zero_read      <= req_valid & ~req_write & (~space_valid | (~top_space & beam_refused));
    end
  end

  // Beam answers, registered on arrival because the beams lie up to
  // 1.8 mm away. Each beam's data is kept only in its acknowledge cycle,
  // so the answers and the top registers' data are joined by an OR with
  // no select reaching across the chip.
  logic [127:0] cfg_rdata_q;
  logic [3:0]   cfg_ack_q;
  logic [31:0]  cfg_answer_data;
  logic         cfg_answer;

  for (genvar b = 0; b < 4; b++) begin : g_answer
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_rdata_q[32*b +: 32] <= '0;
        cfg_ack_q[b]            <= 1'b0;
      end else begin
        cfg_rdata_q[32*b +: 32] <= cfg_rdata[32*b +: 32] & {32{cfg_ack[b]}};
        cfg_ack_q[b]            <= cfg_ack[b];
      end
    end
  end

  assign cfg_answer_data = cfg_rdata_q[31:0] | cfg_rdata_q[63:32] | cfg_rdata_q[95:64] | cfg_rdata_q[127:96];
  assign cfg_answer      = |cfg_ack_q & cfg_read;

  // Read response
  // The top registers' data is 0 outside top_rvalid, and the beams' data
  // outside their acknowledge, so a refused beam read or an access outside
  // both spaces reads 0. rsp_rdata is taken only with rsp_valid and
  // carries no enable, which would span all its bits.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_rdata <= '0;
    end else begin
      rsp_valid <= top_rvalid | cfg_answer | zero_read;
      rsp_rdata <= top_rdata | cfg_answer_data;
    end
  end

  // One access at a time
  // SPI frames put at least 16 bits between requests, far longer than a
  // beam access, so a request never meets a busy bus.
  property request_when_idle;
    @(posedge core_clk) disable iff (!rst_n) req_valid |-> !cfg_busy && !top_read;
  endproperty

  assert property (request_when_idle);

  // Beam resets come from CTRL writes on this bus, so none starts while
  // the bus waits for that beam's acknowledge.
  property no_reset_during_access;
    @(posedge core_clk) disable iff (!rst_n) cfg_busy |-> !(|(cfg_sel & beam_in_reset));
  endproperty

  assert property (no_reset_during_access);

  // Beam enables, as last written to each beam's CTRL register, so that
  // BIST can refuse to start while a beam may still use its SRAMs
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_enabled <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (beam_in_reset[b]) begin
          beam_enabled[b] <= 1'b0;
        end else if (cfg_sel[b] && cfg_ack[b] && cfg_write && (cfg_addr == 10'h000)) begin
          beam_enabled[b] <= cfg_wdata[0];
        end
      end
    end
  end

endmodule
