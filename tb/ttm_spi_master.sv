// ----------------------------------------------------------------
// ttm_spi_master.sv  SPI mode 0 master for register frames
// ----------------------------------------------------------------
`timescale 1ns/1ps

module ttm_spi_master (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  // 10 MHz, high and low time 50 ns
  localparam real HALF_NS = 50.0;
  localparam real LEAD_NS = 100.0;
  localparam real GAP_NS  = 100.0;

  // from the start of a frame to its 56th rising edge, and to the end of the frame
  localparam real EFFECT_NS = LEAD_NS + 55.0 * 2.0 * HALF_NS;
  localparam real FRAME_NS  = LEAD_NS + 56.0 * 2.0 * HALF_NS + GAP_NS;

  int miso_errors;
  int frames;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    miso_errors = 0;
    frames = 0;
  end

  // Shift out length bits; MISO must be low outside the data bits of a read
  task automatic shift(input logic [55:0] bits, input int length, output logic [31:0] read_data);
    bit read;
    read = !bits[55];
    read_data = 32'h0;
    cs_n = 1'b0;
    mosi = bits[55];
    #(LEAD_NS);
    for (int i = 55; i > 55 - length; i--) begin
      sclk = 1'b1;
      if (read && i < 32)
        read_data[i] = miso;
      else if (miso !== 1'b0)
        miso_errors++;
      #(HALF_NS);
      sclk = 1'b0;
      #(10.0);
      if (i > 0)
        mosi = bits[i - 1];
      #(HALF_NS - 10.0);
    end
    cs_n = 1'b1;
    mosi = 1'b0;
    #(GAP_NS);
    if (miso !== 1'b0)
      miso_errors++;
    frames++;
  endtask

  task automatic frame(input bit write, input logic [14:0] address, input logic [31:0] data,
                       output logic [31:0] read_data);
    shift({write, address, 8'h00, write ? data : 32'h0}, 56, read_data);
  endtask

endmodule
