// ----------------------------------------------------------------
// ttm_beam_regs.sv  Beam registers, counters and access port
// ----------------------------------------------------------------

module ttm_beam_regs #(
  parameter int GATES = 4
) (
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        cfg_sel,
  input  logic                        cfg_write,
  input  logic [9:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic [31:0]                 cfg_rdata,
  output logic                        cfg_ack,
  output logic                        enable,
  output logic                        flush,
  output logic [9:0]                  watermark,
  output logic [23:0]                 marker_delay,
  output logic [3:0][23:0]            channel_delay,
  output logic [3:0][GATES-1:0]       gate_enable,
  output logic [3:0][GATES-1:0][22:0] gate_start,
  output logic [3:0][GATES-1:0][22:0] gate_stop,
  output logic                        table_request,
  output logic                        table_write,
  output logic [8:0]                  table_addr,
  output logic [15:0]                 table_wdata,
  input  logic                        table_grant,
  input  logic [15:0]                 table_rdata,
  input  logic                        drained,
  input  logic                        wait_marker,
  input  logic [15:0]                 count_event,
  input  logic [2:0]                  discard_count
);

  logic              sel_q;
  logic              write_q;
  logic [9:0]        addr_q;
  logic [23:0]       wdata_q;
  logic              unused_wdata;
  logic              ack_last;
  logic              table_read1;
  logic              table_read2;
  logic              refused;
  logic              start;
  logic              is_table;
  logic              is_gate;
  logic              protect;
  logic              refuse;
  logic              write_now;
  logic [31:0]       read_value;
  logic [22:0]       gate_value;
  logic [15:0]       event_q;
  logic [2:0]        discard_q;
  logic [15:0][15:0] counter;

  // Entry registers, held by the requester until the acknowledge
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
      event_q <= '0;
      discard_q <= '0;
    end else begin
      sel_q <= cfg_sel;
      write_q <= cfg_write;
      addr_q <= cfg_addr;
      wdata_q <= cfg_wdata[23:0];
      event_q <= count_event;
      discard_q <= discard_count;
    end
  end

  assign unused_wdata = ^cfg_wdata[31:24];

  // Access decode. The registered select is still high in the two
  // cycles from the acknowledge, so neither starts an access.
  assign start = sel_q && !cfg_ack && !ack_last && !table_request && !table_read1 && !table_read2;
  assign is_table = addr_q[9];
  assign is_gate = (addr_q[9:6] == 4'b0001);
  assign protect = is_table || (addr_q == 10'h003) || (addr_q[9:2] == 8'h01);
  assign refuse = write_q && protect && (enable || !drained);
  assign write_now = start && write_q && !refuse && !is_table;

  // Access sequence
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      ack_last <= 1'b0;
      table_request <= 1'b0;
      table_read1 <= 1'b0;
      table_read2 <= 1'b0;
      refused <= 1'b0;
    end else begin
      ack_last <= cfg_ack;
      cfg_ack <= (start && !(is_table && !refuse)) || (table_grant && table_write) || table_read2;
      if (start && is_table && !refuse) begin
        table_request <= 1'b1;
      end else if (table_grant) begin
        table_request <= 1'b0;
      end
      table_read1 <= table_grant && !table_write;
      table_read2 <= table_read1;
      if (start && refuse) begin
        refused <= 1'b1;
      end else if (start && !write_q && (addr_q == 10'h001)) begin
        refused <= 1'b0;
      end
    end
  end

  assign table_write = write_q;
  assign table_addr = addr_q[8:0];
  assign table_wdata = wdata_q[15:0];

  // Control and delay registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      flush <= 1'b0;
      watermark <= 10'd384;
      marker_delay <= '0;
      channel_delay <= '0;
      gate_enable <= '0;
    end else if (write_now) begin
      if (addr_q == 10'h000) begin
        enable <= wdata_q[0];
        flush <= wdata_q[1];
      end
      if (addr_q == 10'h002) begin
        watermark <= wdata_q[9:0];
      end
      if (addr_q == 10'h003) begin
        marker_delay <= wdata_q[23:0];
      end
      for (int c = 0; c < 4; c++) begin
        if (addr_q == 10'(4 + c)) begin
          channel_delay[c] <= wdata_q[23:0];
        end
        if (addr_q == 10'(8 + c)) begin
          gate_enable[c] <= wdata_q[GATES-1:0];
        end
      end
    end
  end

  // Range gates, start at 0x40+16c+2g and stop one above
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_start <= '0;
      gate_stop <= '0;
    end else if (write_now && is_gate) begin
      for (int c = 0; c < 4; c++) begin
        for (int g = 0; g < GATES; g++) begin
          if ((addr_q[5:4] == 2'(c)) && (addr_q[3:1] == 3'(g))) begin
            if (addr_q[0]) begin
              gate_stop[c][g] <= wdata_q[22:0];
            end else begin
              gate_start[c][g] <= wdata_q[22:0];
            end
          end
        end
      end
    end
  end

  // Counters, 16 bits and wrapping
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (i == 7) begin
          counter[i] <= counter[i] + {13'd0, discard_q};
        end else begin
          counter[i] <= counter[i] + {15'd0, event_q[i]};
        end
      end
    end
  end

  // Read multiplexer
  always_comb begin
    gate_value = '0;
    for (int g = 0; g < GATES; g++) begin
      if (addr_q[3:1] == 3'(g)) begin
        gate_value = addr_q[0] ? gate_stop[addr_q[5:4]][g] : gate_start[addr_q[5:4]][g];
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (addr_q[9:4] == 6'h01) begin
      read_value = {16'd0, counter[addr_q[3:0]]};
    end else if (is_gate) begin
      read_value = {9'd0, gate_value};
    end else begin
      case (addr_q)
        10'h000: read_value = {30'd0, flush, enable};
        10'h001: read_value = {29'd0, refused, wait_marker, drained};
        10'h002: read_value = {22'd0, watermark};
        10'h003: read_value = {8'd0, marker_delay};
        10'h004, 10'h005, 10'h006, 10'h007: read_value = {8'd0, channel_delay[addr_q[1:0]]};
        10'h008, 10'h009, 10'h00A, 10'h00B: read_value = {{(32 - GATES){1'b0}}, gate_enable[addr_q[1:0]]};
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (table_read2) begin
      cfg_rdata <= {16'd0, table_rdata};
    end else if (start) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
