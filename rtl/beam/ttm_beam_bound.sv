// ----------------------------------------------------------------
// ttm_beam_bound.sv  Beam bound for empty channels
// ----------------------------------------------------------------

module ttm_beam_bound (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic [7:0]       shot_low,
  input  logic             epoch_tick,
  input  logic             enable,
  input  logic             flush,
  input  logic             pipe_empty,
  input  logic             wait_marker,
  input  logic             pending,
  input  logic             leave_valid,
  input  logic             leave_marker,
  input  logic [7:0]       leave_shot,
  input  logic [22:0]      leave_tof,
  input  logic [3:0][23:0] channel_delay,
  output logic [31:0]      bound_key,
  output logic             bound_none
);

  logic [23:0] delay_max01;
  logic [23:0] delay_max23;
  logic [23:0] delay_max;
  logic [15:0] margin;
  logic [23:0] tof_less;
  logic [1:0]  age;

  // Largest channel delay in TOF units, rounded up, plus one Tc.
  // Delays change only while the beam is disabled and drained, so
  // three cycles of latency are harmless.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_max01 <= '0;
      delay_max23 <= '0;
      delay_max <= '0;
      margin <= '0;
    end else begin
      delay_max01 <= (channel_delay[0] > channel_delay[1]) ? channel_delay[0] : channel_delay[1];
      delay_max23 <= (channel_delay[2] > channel_delay[3]) ? channel_delay[2] : channel_delay[3];
      delay_max <= (delay_max01 > delay_max23) ? delay_max01 : delay_max23;
      margin <= {1'b0, delay_max[23:9]} + 16'd128 + {15'd0, |delay_max[8:0]};
    end
  end

  assign tof_less = {1'b0, leave_tof} - {8'd0, margin};

  // Bound of the last accepted word. A wait bound moves with in_shot
  // but freezes while a marker or an accepted word is on its way, so
  // it never passes a key still to be written.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_key <= '0;
      bound_none <= 1'b1;
      age <= '0;
    end else begin
      bound_none <= (flush || !enable) && pipe_empty;
      if (leave_valid) begin
        age <= '0;
        if (leave_marker || tof_less[23]) begin
          bound_key <= {leave_shot, 24'd0};
        end else begin
          bound_key <= {leave_shot, tof_less[22:0], 1'b0};
        end
      end else if (wait_marker && !pending) begin
        age <= '0;
        bound_key <= {shot_low, 24'd0};
      end else if (age == 2'd2) begin
        bound_key <= {shot_low - 8'd64, 24'd0};
      end else if (epoch_tick) begin
        age <= age + 2'd1;
      end
    end
  end

endmodule
