// ----------------------------------------------------------------
// ttm_beam_tag.sv  Shot number, time of flight, marker wait
// ----------------------------------------------------------------

module ttm_beam_tag
  import ttm_beam_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        correct_valid,
  input  logic [1:0]  correct_type,
  input  logic [1:0]  correct_channel,
  input  logic [7:0]  correct_shot,
  input  logic [55:0] correct_time,
  output logic        tag_valid,
  output word_kind_t  tag_kind,
  output logic        saturate_valid,
  output word_kind_t  saturate_kind,
  output logic [1:0]  saturate_channel,
  output logic [7:0]  saturate_shot,
  output logic [22:0] saturate_tof,
  output logic        wait_marker
);

  logic [55:0] marker_time;
  logic [7:0]  marker_shot;
  logic        enable_last;
  logic        take_marker;
  logic        start_wait;
  logic [55:0] difference;
  logic        unused_difference;
  word_kind_t  kind;

  logic [1:0]  tag_channel;
  logic [7:0]  tag_shot;
  logic        tag_negative;
  logic        tag_large;
  logic [22:0] tag_tof;

  // Classification
  always_comb begin
    case (correct_type)
      2'b00: begin
        kind = wait_marker ? KIND_NO_MARKER : KIND_HIT;
      end
      2'b01: begin
        kind = KIND_MARKER;
      end
      2'b10: begin
        kind = KIND_RESERVED;
      end
      default: begin
        kind = KIND_RESYNC;
      end
    endcase
  end

  // A marker in the first enabled cycle counts as after the rise
  assign take_marker = correct_valid && (kind == KIND_MARKER);
  assign start_wait = (correct_valid && (kind == KIND_RESYNC)) || (enable && !enable_last);

  assign difference = correct_time - marker_time;
  assign unused_difference = ^difference[8:0];

  // Marker state
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_marker <= 1'b1;
      enable_last <= 1'b0;
      marker_shot <= '0;
    end else begin
      enable_last <= enable;
      if (take_marker) begin
        wait_marker <= 1'b0;
        marker_shot <= correct_shot;
      end else if (start_wait) begin
        wait_marker <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_marker) begin
      marker_time <= correct_time;
    end
  end

  // Difference stage
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= correct_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    tag_kind <= kind;
    tag_channel <= correct_channel;
    tag_shot <= take_marker ? correct_shot : marker_shot;
    tag_negative <= difference[55];
    tag_large <= |difference[54:32];
    tag_tof <= difference[31:9];
  end

  // Saturation stage
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      saturate_valid <= 1'b0;
    end else begin
      saturate_valid <= tag_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    saturate_kind <= tag_kind;
    saturate_channel <= tag_channel;
    saturate_shot <= tag_shot;
    if (tag_negative) begin
      saturate_tof <= '0;
    end else if (tag_large) begin
      saturate_tof <= '1;
    end else begin
      saturate_tof <= tag_tof;
    end
  end

endmodule
