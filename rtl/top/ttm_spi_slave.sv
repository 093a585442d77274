// ----------------------------------------------------------------
// ttm_spi_slave.sv  SPI mode 0 frame slave on core_clk
// ----------------------------------------------------------------

module ttm_spi_slave (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        req_valid,
  output logic        req_write,
  output logic [14:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata
);

  localparam logic [5:0] LastHeaderBit = 6'd15;
  localparam logic [5:0] FirstDataBit  = 6'd24;
  localparam logic [5:0] LastBit       = 6'd55;
  localparam logic [5:0] FrameBits     = 6'd56;

  logic        sclk_sync;
  logic        cs_n_sync;
  logic        mosi_sync;
  logic        sclk_last;
  logic        sclk_rise;
  logic        sclk_fall;
  logic [5:0]  bit_count;
  logic [15:0] header;
  logic [31:0] data;
  logic [31:0] read_shift;
  logic        miso_q;
  logic        read_bit;
  logic        request;

  // Pin synchronizers
  ttm_sync2 #(.RESET_VALUE(1'b0)) u_sync_sclk (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (spi_sclk),
    .q     (sclk_sync)
  );

  ttm_sync2 #(.RESET_VALUE(1'b1)) u_sync_cs_n (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (cs_n_sync)
  );

  ttm_sync2 #(.RESET_VALUE(1'b0)) u_sync_mosi (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (spi_mosi),
    .q     (mosi_sync)
  );

  // Clock edges
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_last <= 1'b0;
    end else begin
      sclk_last <= sclk_sync;
    end
  end

  assign sclk_rise = sclk_sync & ~sclk_last & ~cs_n_sync;
  assign sclk_fall = ~sclk_sync & sclk_last & ~cs_n_sync;

  // Bit counter
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= '0;
    end else if (cs_n_sync) begin
      bit_count <= '0;
    end else if (sclk_rise && bit_count != FrameBits) begin
      bit_count <= bit_count + 6'd1;
    end
  end

  // Header and write data
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      header <= '0;
      data   <= '0;
    end else if (sclk_rise) begin
      if (bit_count <= LastHeaderBit) begin
        header <= {header[14:0], mosi_sync};
      end
      if (bit_count > LastHeaderBit && bit_count <= LastBit) begin
        data <= {data[30:0], mosi_sync};
      end
    end
  end

  // Requests to the register bus
  // A read leaves after the 16th bit and a write after the 56th. The
  // header bit [55] is still in header[14] while the 16th bit shifts in.
  assign request = sclk_rise
                 & ((bit_count == LastHeaderBit & ~header[14])
                 |  (bit_count == LastBit & header[15]));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= request;
    end
  end

  assign req_write = header[15];
  assign req_addr  = header[14:0];
  assign req_wdata = data;

  // Read data out
  assign read_bit = ~header[15] & bit_count >= FirstDataBit & bit_count <= LastBit;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_shift <= '0;
    end else if (rsp_valid) begin
      read_shift <= rsp_rdata;
    end else if (sclk_fall && read_bit) begin
      read_shift <= {read_shift[30:0], 1'b0};
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      miso_q <= 1'b0;
    end else if (cs_n_sync) begin
      miso_q <= 1'b0;
    end else if (sclk_fall) begin
      miso_q <= read_bit & read_shift[31];
    end
  end

  assign spi_miso = miso_q;

  // Read data in time
  // Eight bits of at least 90 ns lie between the request and the first
  // data bit, far more than a beam access of 12 cycles.
  property response_before_data;
    @(posedge core_clk) disable iff (!rst_n) rsp_valid |-> bit_count < FirstDataBit || cs_n_sync;
  endproperty

  assert property (response_before_data);

endmodule
