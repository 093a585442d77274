// ----------------------------------------------------------------
// ttm_beam_correct.sv  Time of a word less its delay
// ----------------------------------------------------------------

module ttm_beam_correct (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic [1:0]       compare_type,
  input  logic [1:0]       compare_channel,
  input  logic             extend_valid,
  input  logic [1:0]       extend_type,
  input  logic [1:0]       extend_channel,
  input  logic [39:0]      extend_coarse,
  input  logic [7:0]       extend_shot,
  input  logic [15:0]      calib_fraction,
  input  logic [23:0]      marker_delay,
  input  logic [3:0][23:0] channel_delay,
  output logic             correct_valid,
  output logic [1:0]       correct_type,
  output logic [1:0]       correct_channel,
  output logic [7:0]       correct_shot,
  output logic [55:0]      correct_time
);

  logic [23:0] delay;

  // Delay chosen a stage early to keep the select off the subtract.
  // Markers use their own delay.
  always_ff @(posedge core_clk) begin
    delay <= (compare_type == 2'b01) ? marker_delay : channel_delay[compare_channel];
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      correct_valid <= 1'b0;
    end else begin
      correct_valid <= extend_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    correct_type <= extend_type;
    correct_channel <= extend_channel;
    correct_shot <= extend_shot;
    correct_time <= {extend_coarse, calib_fraction} - {32'd0, delay};
  end

endmodule
