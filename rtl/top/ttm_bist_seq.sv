// ----------------------------------------------------------------
// ttm_bist_seq.sv  SRAM BIST sequencer for all beams
// ----------------------------------------------------------------

module ttm_bist_seq (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [3:0]  beam_busy,
  output logic        busy,
  output logic        done,
  output logic        refused,
  output logic        bist_en,
  output logic [8:0]  bist_addr,
  output logic        bist_write,
  output logic        bist_read,
  output logic [1:0]  bist_pattern,
  input  logic [19:0] beam_fail,
  output logic [19:0] bist_fail
);

  typedef enum logic [1:0] {
    Idle,
    Settle,
    Run,
    Drain
  } state_t;

  // Settle covers bist_en reaching the beams and clearing their flags.
  // Drain covers the beam input register, the compare two cycles after
  // the read and the bist_fail output register.
  localparam logic [3:0] SettleCycles = 4'd7;
  localparam logic [3:0] DrainCycles  = 4'd11;

  state_t      state;
  logic [3:0]  wait_count;
  logic [11:0] step;
  logic        accept;

  assign accept = start & state == Idle & beam_busy == 4'b0000;

  // Sequence
  // step is {pattern, read pass, address}
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= Idle;
      wait_count <= '0;
      step       <= '0;
    end else begin
      case (state)
        Idle: begin
          if (accept) begin
            state      <= Settle;
            wait_count <= '0;
          end
        end
        Settle: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == SettleCycles) begin
            state <= Run;
            step  <= '0;
          end
        end
        Run: begin
          step <= step + 12'd1;
          if (step == 12'hFFF) begin
            state      <= Drain;
            wait_count <= '0;
          end
        end
        Drain: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == DrainCycles) begin
            state <= Idle;
          end
        end
        default: state <= Idle;
      endcase
    end
  end

  // BIST port
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en      <= 1'b0;
      bist_write   <= 1'b0;
      bist_read    <= 1'b0;
      bist_addr    <= '0;
      bist_pattern <= '0;
    end else begin
      bist_en      <= accept | (state != Idle & !(state == Drain & wait_count == DrainCycles));
      bist_write   <= state == Run & ~step[9];
      bist_read    <= state == Run & step[9];
      bist_addr    <= step[8:0];
      bist_pattern <= step[11:10];
    end
  end

  // Status
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      done    <= 1'b0;
      refused <= 1'b0;
    end else if (start && state == Idle) begin
      done    <= 1'b0;
      refused <= ~accept;
    end else if (state == Drain && wait_count == DrainCycles) begin
      done <= 1'b1;
    end
  end

  assign busy = state != Idle;

  // Sticky miscompares, gathered from the first write to the end of drain
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (accept) begin
      bist_fail <= '0;
    end else if (state == Run || state == Drain) begin
      bist_fail <= bist_fail | beam_fail;
    end
  end

endmodule
