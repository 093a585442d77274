// ----------------------------------------------------------------
// ttm_recorder.sv  Output link recorder with framing checks
// ----------------------------------------------------------------
`timescale 1ns/1ps

module ttm_recorder (
  input  logic        out_fclk,
  input  logic        out_valid,
  input  logic [15:0] out_data
);

  localparam int MAX_RUN_BEATS = 4 * 1024;

  logic [63:0] records[$];
  realtime     record_times[$];
  longint      record_count;
  realtime     last_record_time;
  realtime     last_cut_time;
  int          cut_records;
  int          long_runs;
  int          unknown_beats;
  bit          armed;
  int          beats;
  int          run_beats;
  logic [63:0] shift;
  event        taken;

  initial begin
    record_count = 0;
    last_record_time = 0;
    last_cut_time = 0;
    cut_records = 0;
    long_runs = 0;
    unknown_beats = 0;
    armed = 0;
    beats = 0;
    run_beats = 0;
  end

  // The recorder finds the record edge at an idle beat; until the first one it takes nothing
  always @(negedge out_fclk) begin
    if (out_valid === 1'b1 && armed) begin
      if ($isunknown(out_data))
        unknown_beats++;
      shift = {shift[47:0], out_data};
      beats++;
      run_beats++;
      if (run_beats == MAX_RUN_BEATS + 1)
        long_runs++;
      if (beats == 4) begin
        records.push_back(shift);
        record_times.push_back($realtime);
        record_count++;
        last_record_time = $realtime;
        beats = 0;
        -> taken;
      end
    end else if (out_valid === 1'b0) begin
      if (beats != 0) begin
        cut_records++;
        last_cut_time = $realtime;
        -> taken;
      end
      armed = 1;
      beats = 0;
      run_beats = 0;
    end else if (out_valid !== 1'b1) begin
      if (armed)
        unknown_beats++;
      armed = 0;
      beats = 0;
      run_beats = 0;
    end
  end

endmodule
