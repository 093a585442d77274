// ----------------------------------------------------------------
// ttm_serializer.sv  Record to 16-lane beats, output registers
// ----------------------------------------------------------------

module ttm_serializer (
  input  logic        rec_clk,
  input  logic        rst_n,

  // output reset handshake
  input  logic        reset_req,
  output logic        reset_ack,

  // output FIFO
  input  logic [63:0] head,
  input  logic        empty,
  output logic        pop,

  // output registers, one per pin
  output logic [15:0] out_data,
  output logic        out_valid
);

  localparam logic [9:0] LastRecordOfRun = 10'd1023;

  logic        request;
  logic        halted;
  logic [1:0]  beats_left;
  logic [47:0] rest;
  logic [9:0]  run_count;
  logic        gap_due;
  logic        boundary;
  logic        stop;
  logic        send;

  ttm_sync2 u_sync_req (
    .clk   (rec_clk),
    .rst_n (rst_n),
    .d     (reset_req),
    .q     (request)
  );

  // Output reset
  // A record in flight is sent to its end, then out_valid falls, and from
  // the next edge on the FIFO is emptied one entry per cycle. Stepping the
  // read pointer keeps every pointer change a single Gray step.
  assign boundary = beats_left == 2'd0;
  assign stop     = request | halted;

  always_ff @(posedge rec_clk or negedge rst_n) begin
    if (!rst_n) begin
      halted    <= 1'b0;
      reset_ack <= 1'b0;
    end else begin
      halted    <= request & boundary;
      reset_ack <= request & halted & empty;
    end
  end

  // Beats
  assign send = boundary & ~stop & ~gap_due & ~empty;
  assign pop  = send | (halted & ~empty);

  always_ff @(posedge rec_clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_left <= '0;
      rest       <= '0;
      out_data   <= '0;
      out_valid  <= 1'b0;
    end else if (!boundary) begin
      beats_left <= beats_left - 2'd1;
      rest       <= {rest[31:0], 16'd0};
      out_data   <= rest[47:32];
      out_valid  <= 1'b1;
    end else if (send) begin
      beats_left <= 2'd3;
      rest       <= head[47:0];
      out_data   <= head[63:48];
      out_valid  <= 1'b1;
    end else begin
      out_valid  <= 1'b0;
    end
  end

  // Record edge marking
  // At most 1,024 records leave between idle beats, and the first beat
  // after an output reset is idle.
  always_ff @(posedge rec_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_count <= '0;
      gap_due   <= 1'b1;
    end else if (halted) begin
      run_count <= '0;
      gap_due   <= 1'b1;
    end else if (send) begin
      run_count <= run_count + 10'd1;
      gap_due   <= run_count == LastRecordOfRun;
    end else if (boundary && !stop) begin
      run_count <= '0;
      gap_due   <= 1'b0;
    end
  end

endmodule
