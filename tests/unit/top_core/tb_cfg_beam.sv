// ----------------------------------------------------------------
// tb_cfg_beam.sv  Beam register port model for unit tests
// ----------------------------------------------------------------

`timescale 1ps/1ps

module tb_cfg_beam #(
  parameter int LATENCY = 3
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        cfg_sel,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack
);

  logic [31:0] word [1024];
  int          wait_count;
  logic [42:0] held;
  logic        ack_last;
  int          errors;
  int          accesses;

  initial begin
    errors   = 0;
    accesses = 0;
    for (int a = 0; a < 1024; a++) begin
      word[a] = 32'h0;
    end
  end

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack    <= 1'b0;
      cfg_rdata  <= '0;
      wait_count <= 0;
      ack_last   <= 1'b0;
    end else begin
      cfg_ack  <= 1'b0;
      ack_last <= cfg_ack;

      // cfg_sel must be low in the cycle after the acknowledge
      if (ack_last && cfg_sel) begin
        $display("ERROR %m: cfg_sel high in the cycle after cfg_ack");
        errors++;
      end

      // Request held steady until the acknowledge
      if (cfg_sel && !cfg_ack && wait_count > 0 && held != {cfg_write, cfg_addr, cfg_wdata}) begin
        $display("ERROR %m: cfg request changed before cfg_ack");
        errors++;
      end
      held <= {cfg_write, cfg_addr, cfg_wdata};

      if (cfg_sel && !cfg_ack && !ack_last) begin
        if (wait_count == LATENCY - 1) begin
          cfg_ack    <= 1'b1;
          wait_count <= 0;
          accesses++;
          if (cfg_write) begin
            word[cfg_addr] = cfg_wdata;
          end else begin
            cfg_rdata <= word[cfg_addr];
          end
        end else begin
          wait_count <= wait_count + 1;
        end
      end
    end
  end

  // No access reaches a beam in reset
  always @(posedge core_clk) begin
    if (!rst_n && cfg_sel) begin
      $display("ERROR %m: cfg_sel high while the beam is in reset");
      errors++;
    end
  end

endmodule
