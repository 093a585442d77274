// ----------------------------------------------------------------
// ttm_ref_pkg.sv  Reference model of the time-tag merger
// ----------------------------------------------------------------
`timescale 1ns/1ps

package ttm_ref_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------
  // Errors found by the model or the bench
  // ------------------------------------------------------------
  int error_count = 0;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 30)
      $display("ERROR %0.0f ns: %s", $realtime, text);
    else if (error_count == 31)
      $display("ERROR: further errors not shown");
  endfunction

  // ------------------------------------------------------------
  // Formats and limits
  // ------------------------------------------------------------
  localparam logic [1:0] KIND_HIT      = 2'b00;
  localparam logic [1:0] KIND_MARKER   = 2'b01;
  localparam logic [1:0] KIND_RESERVED = 2'b10;
  localparam logic [1:0] KIND_RESYNC   = 2'b11;

  localparam int TOF_MAX         = (1 << 23) - 1;
  localparam int STALE_AGE       = 64;
  localparam int FIFO_DEPTH      = 512;
  localparam int MAX_GATES       = 8;

  localparam logic [31:0] CHIP_ID = 32'h54544D31;

  // top registers
  localparam int TOP_ID           = 'h000;
  localparam int TOP_CTRL         = 'h001;
  localparam int TOP_LINK_EN      = 'h002;
  localparam int TOP_BEAM_MASK    = 'h003;
  localparam int TOP_SHOT_WINDOW  = 'h004;
  localparam int TOP_SHOT         = 'h005;
  localparam int TOP_BIST_CTRL    = 'h006;
  localparam int TOP_BIST_FAIL    = 'h007;
  localparam int TOP_STATUS       = 'h008;
  localparam int TOP_FRAMING_LOSS = 'h010;
  localparam int TOP_MISSED_GROUP = 'h014;
  localparam int TOP_STALE        = 'h018;
  localparam int TOP_DISCARD      = 'h019;
  localparam int TOP_OUT_RECORDS  = 'h01A;

  // beam registers
  localparam int BEAM_CTRL          = 'h000;
  localparam int BEAM_STATUS        = 'h001;
  localparam int BEAM_WATERMARK     = 'h002;
  localparam int BEAM_MARKER_DELAY  = 'h003;
  localparam int BEAM_CHAN_DELAY    = 'h004;
  localparam int BEAM_GATE_EN       = 'h008;
  localparam int BEAM_CNT_HITS      = 'h010;
  localparam int BEAM_CNT_MARKERS   = 'h011;
  localparam int BEAM_CNT_RESERVED  = 'h012;
  localparam int BEAM_CNT_RESYNC    = 'h013;
  localparam int BEAM_CNT_NO_MARKER = 'h014;
  localparam int BEAM_CNT_DISABLED  = 'h015;
  localparam int BEAM_CNT_STALE     = 'h016;
  localparam int BEAM_CNT_DISCARD   = 'h017;
  localparam int BEAM_CNT_WM_DROP   = 'h018;
  localparam int BEAM_CNT_FULL_DROP = 'h01C;
  localparam int BEAM_GATE          = 'h040;
  localparam int BEAM_CAL           = 'h200;

  localparam int WATERMARK_RESET = 384;
  localparam int WINDOW_RESET    = 1027;

  // SPI word address of a top or beam register
  function automatic logic [14:0] top_address(int register);
    return 15'(register & 'hFFF);
  endfunction

  function automatic logic [14:0] beam_address(int beam, int register);
    return {2'b00, 1'b1, 2'(beam), 10'(register)};
  endfunction

  function automatic int gate_start_register(int channel, int gate);
    return BEAM_GATE + 16 * channel + 2 * gate;
  endfunction

  function automatic int gate_stop_register(int channel, int gate);
    return BEAM_GATE + 16 * channel + 2 * gate + 1;
  endfunction

  // ------------------------------------------------------------
  // Words, keys and records
  // ------------------------------------------------------------
  function automatic logic [31:0] word_pack(logic [1:0] kind, logic [1:0] channel,
                                            logic [20:0] coarse, logic [6:0] fine);
    return {kind, channel, coarse, fine};
  endfunction

  function automatic logic [31:0] key_pack(logic [7:0] shot, logic [22:0] tof, logic in_gate);
    return {shot, tof, in_gate};
  endfunction

  function automatic logic [63:0] record_pack(logic [1:0] beam, logic [1:0] channel,
                                              logic [31:0] shot, logic [22:0] tof, logic in_gate);
    return {KIND_HIT, beam, channel, 2'b00, shot, tof, in_gate};
  endfunction

  function automatic logic [1:0] record_beam(logic [63:0] record);
    return record[61:60];
  endfunction

  function automatic logic [1:0] record_channel(logic [63:0] record);
    return record[59:58];
  endfunction

  function automatic logic [31:0] record_shot(logic [63:0] record);
    return record[55:24];
  endfunction

  function automatic logic [22:0] record_tof(logic [63:0] record);
    return record[23:1];
  endfunction

  function automatic string record_text(logic [63:0] record);
    return $sformatf("%016h (beam %0d ch %0d shot %0d tof %0d gate %0d)", record,
                     record[61:60], record[59:58], record[55:24], record[23:1], record[0]);
  endfunction

  // ------------------------------------------------------------
  // Merge order
  // ------------------------------------------------------------
  // Age of a key behind the chip's shot, ages of 128 and more read as ahead
  function automatic int key_age(logic [31:0] key, logic [31:0] shot);
    logic [7:0] age;
    age = shot[7:0] - key[31:24];
    return age[7] ? 0 : int'(age);
  endfunction

  function automatic bit key_stale(logic [31:0] key, logic [31:0] shot);
    return key_age(key, shot) > STALE_AGE;
  endfunction

  // Section 4 rule: stale wins, else the sign of the modular difference
  function automatic bit key_less(logic [31:0] a, logic [31:0] b, logic [31:0] shot);
    bit a_stale;
    bit b_stale;
    logic [31:0] difference;
    a_stale = key_stale(a, shot);
    b_stale = key_stale(b, shot);
    if (a_stale != b_stale)
      return a_stale;
    difference = a - b;
    return difference[31];
  endfunction

  // Node input: record, bound or no-bound
  typedef struct packed {
    logic       is_record;
    logic       no_bound;
    logic [31:0] key;
  } node_input_t;

  // Outcome of one 2:1 node compare: 0 take input 0, 1 take input 1, 2 wait
  function automatic int node_select(node_input_t in0, node_input_t in1, logic [31:0] shot);
    bit zero_first;
    if (in0.no_bound && in1.no_bound)
      return 2;
    if (in1.no_bound)
      return in0.is_record ? 0 : 2;
    if (in0.no_bound)
      return in1.is_record ? 1 : 2;
    if (in0.key == in1.key)
      zero_first = in0.is_record || !in1.is_record;
    else
      zero_first = key_less(in0.key, in1.key, shot);
    if (zero_first)
      return in0.is_record ? 0 : 2;
    return in1.is_record ? 1 : 2;
  endfunction

  // The rule on cases of section 4 and of the plan's review
  function automatic void model_self_check();
    node_input_t record_in;
    node_input_t bound_in;
    node_input_t none_in;
    logic [31:0] shot;
    shot = 32'd300;
    record_in = '{1'b1, 1'b0, key_pack(8'(shot - 70), 23'd5, 1'b0)};
    bound_in = '{1'b0, 1'b0, key_pack(8'(shot - 10), 23'd0, 1'b0)};
    none_in = '{1'b0, 1'b1, 32'hFFFF_FFFF};
    if (!key_less(record_in.key, bound_in.key, shot) || key_less(bound_in.key, record_in.key, shot))
      report_error("model: a stale key does not win against a fresh one");
    if (!key_less(key_pack(8'h05, 23'd1, 1'b0), key_pack(8'h06, 23'd0, 1'b0), 32'h06))
      report_error("model: the modular compare fails across one shot");
    if (node_select(record_in, none_in, shot) != 0 || node_select(none_in, record_in, shot) != 1 ||
        node_select(none_in, none_in, shot) != 2 || node_select(bound_in, none_in, shot) != 2)
      report_error("model: the no-bound flag does not lose to every key");
    bound_in.key = record_in.key;
    if (node_select(bound_in, record_in, shot) != 1 || node_select(record_in, record_in, shot) != 0)
      report_error("model: ties go to a record over a bound, and to input 0 between records");
    bound_in.key = key_pack(8'(shot - 71), 23'd0, 1'b0);
    if (node_select(record_in, bound_in, shot) != 2)
      report_error("model: a node takes a record above a bound");
  endfunction

  // Full order that a record carries: shot, then TOF, then in_gate
  function automatic bit record_before(logic [63:0] a, logic [63:0] b);
    return a[55:0] < b[55:0];
  endfunction

  // ------------------------------------------------------------
  // Random numbers, the same in every simulator
  // ------------------------------------------------------------
  class ttm_random;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
      if (state == 0)
        state = 1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // ------------------------------------------------------------
  // Beam function
  // ------------------------------------------------------------
  // What a hit can become, as far as the model can tell
  localparam int FATE_ADMIT     = 0;  // channel FIFO stage: CNT_HITS, CNT_WM_DROP or CNT_FULL_DROP
  localparam int FATE_NO_MARKER = 1;
  localparam int FATE_DISABLED  = 2;
  localparam int FATE_LOST      = 3;  // never counted: link in reset, without framing, or not enabled
  localparam int FATE_COUNT     = 4;

  class ttm_beam_model;
    int beam;
    int gates;

    // registers
    bit          enable;
    bit          flush;
    int unsigned watermark;
    int unsigned marker_delay;
    int unsigned channel_delay[4];
    bit [7:0]    gate_enable[4];
    int unsigned gate_start[4][MAX_GATES];
    int unsigned gate_stop[4][MAX_GATES];
    bit [15:0]   cal[FIFO_DEPTH];
    bit          cal_known[FIFO_DEPTH];

    // pipeline state
    bit          seen_word;
    bit [20:0]   last_coarse;
    longint      epoch;
    bit          armed;
    logic [31:0] shot;
    longint      marker_time;

    function new(int beam_number, int gate_count);
      beam = beam_number;
      gates = gate_count;
      foreach (cal_known[i])
        cal_known[i] = 0;
      reset();
    endfunction

    // Register reset values; the calibration SRAM keeps its contents
    function void reset();
      enable = 0;
      flush = 0;
      watermark = WATERMARK_RESET;
      marker_delay = 0;
      for (int c = 0; c < 4; c++) begin
        channel_delay[c] = 0;
        gate_enable[c] = 0;
        for (int g = 0; g < MAX_GATES; g++) begin
          gate_start[c][g] = 0;
          gate_stop[c][g] = 0;
        end
      end
      armed = 0;
      seen_word = 0;
      epoch = 0;
    endfunction

    // Coarse extension to 40 bits
    function longint extend(bit [20:0] coarse);
      if (seen_word && coarse < last_coarse)
        epoch = epoch + 1;
      seen_word = 1;
      last_coarse = coarse;
      return (epoch << 21) + longint'(coarse);
    endfunction

    // T in units of Tc/65536, with the channel or marker delay taken off
    function longint correct(logic [31:0] word, longint coarse_extended);
      int unsigned index;
      longint value;
      index = {word[29:28], word[6:0]};
      if (!cal_known[index])
        report_error($sformatf("model: calibration bin %0d of beam %0d used before it was written", index, beam));
      value = (coarse_extended << 16) + longint'(cal[index]);
      if (word[31:30] == KIND_MARKER)
        value = value - longint'(marker_delay);
      else
        value = value - longint'(channel_delay[word[29:28]]);
      return value;
    endfunction

    // TOF in units of Tc/128: difference first, then bits [..:9]
    function int tof_of(longint hit_time);
      longint difference;
      difference = hit_time - marker_time;
      if (difference < 0)
        return 0;
      difference = difference >>> 9;
      if (difference > longint'(TOF_MAX))
        return TOF_MAX;
      return int'(difference);
    endfunction

    function bit in_gate(int channel, int tof);
      for (int g = 0; g < gates; g++)
        if (gate_enable[channel][g] && int'(gate_start[channel][g]) <= tof && tof < int'(gate_stop[channel][g]))
          return 1;
      return 0;
    endfunction

    // Marker: loads the shot register from in_shot and keeps its T
    function void take_marker(logic [31:0] word, logic [31:0] group);
      longint extended;
      extended = extend(word[27:7]);
      marker_time = correct(word, extended);
      shot = group;
      armed = 1;
    endfunction

    // Hit: the record that it becomes when admitted
    function logic [63:0] hit_record(logic [31:0] word, output bit gate);
      longint extended;
      int tof;
      extended = extend(word[27:7]);
      tof = tof_of(correct(word, extended));
      gate = in_gate(word[29:28], tof);
      return record_pack(2'(beam), word[29:28], shot, 23'(tof), gate);
    endfunction

  endclass

  // ------------------------------------------------------------
  // Counts, as ranges: low is certain, high is possible
  // ------------------------------------------------------------
  class ttm_range;
    longint low;
    longint high;

    function new();
      low = 0;
      high = 0;
    endfunction

    function void add(bit certain, bit possible);
      if (certain)
        low++;
      if (possible)
        high++;
    endfunction

    function void clear();
      low = 0;
      high = 0;
    endfunction
  endclass

  // Per-beam ledger of what went in, for the counters
  class ttm_beam_ledger;
    longint   hits;
    longint   markers;
    ttm_range hit_fate[FATE_COUNT];
    ttm_range marker_taken;
    ttm_range marker_disabled;
    ttm_range marker_lost;
    ttm_range reserved;
    longint   admit_possible[4];
    longint   admit_outgate_possible[4];
    longint   admit_ingate_certain[4];
    bit       records_lost;

    function new();
      for (int f = 0; f < FATE_COUNT; f++)
        hit_fate[f] = new();
      marker_taken = new();
      marker_disabled = new();
      marker_lost = new();
      reserved = new();
      clear();
    endfunction

    function void clear();
      hits = 0;
      markers = 0;
      for (int f = 0; f < FATE_COUNT; f++)
        hit_fate[f].clear();
      marker_taken.clear();
      marker_disabled.clear();
      marker_lost.clear();
      reserved.clear();
      for (int c = 0; c < 4; c++) begin
        admit_possible[c] = 0;
        admit_outgate_possible[c] = 0;
        admit_ingate_certain[c] = 0;
      end
      records_lost = 0;
    endfunction

    function bit any_lost();
      return hit_fate[FATE_LOST].high != 0 || marker_lost.high != 0 || records_lost;
    endfunction
  endclass

  // ------------------------------------------------------------
  // Chip: links, shot groups and beams
  // ------------------------------------------------------------
  // Framing of a link receiver
  localparam int FRAME_LOCKED = 0;  // assembling words
  localparam int FRAME_SEEK   = 1;  // discards beats until an idle beat
  localparam int FRAME_RESET  = 2;  // held in reset

  class ttm_chip_model;
    ttm_beam_model  beams[4];
    ttm_beam_ledger ledger[4];
    int             framing[4];
    bit             forward[4];
    bit             beam_in_reset[4];
    bit             unsure[4];
    logic [31:0]    group;
    int             gates;

    // expected records: record -> hit numbers; hit -> its alternative records
    int             expected[logic [63:0]][$];
    logic [63:0]    hit_choices[int][$];
    bit             hit_done[int];
    int             next_hit;

    function new(int gate_count);
      gates = gate_count;
      for (int b = 0; b < 4; b++) begin
        beams[b] = new(b, gate_count);
        ledger[b] = new();
      end
      next_hit = 0;
      chip_reset();
    endfunction

    function void set_gates(int gate_count);
      gates = gate_count;
      for (int b = 0; b < 4; b++)
        beams[b].gates = gate_count;
    endfunction

    // Everything returns to its reset value, and the counters start from zero
    function void chip_reset();
      group = 0;
      for (int b = 0; b < 4; b++) begin
        beams[b].reset();
        ledger[b].clear();
        framing[b] = FRAME_SEEK;
        forward[b] = 1;
        beam_in_reset[b] = 0;
        unsure[b] = 0;
      end
    endfunction

    // Next group number, for a laser fire that at least one link delivers
    function logic [31:0] open_group();
      group = group + 1;
      return group;
    endfunction

    // Would a marker sent now on link n reach its beam
    function bit marker_delivered(int link);
      return forward[link] && framing[link] != FRAME_RESET;
    endfunction

    function void expect_record(logic [63:0] record);
      expected[record].push_back(next_hit);
      hit_choices[next_hit].push_back(record);
    endfunction

    function void expect_alternative(logic [63:0] record);
      expected[record].push_back(next_hit - 1);
      hit_choices[next_hit - 1].push_back(record);
    endfunction

    // Each word leaves link n's front end in link order
    function void word_sent(int link, logic [31:0] word, logic [31:0] marker_group);
      ttm_beam_model  beam;
      ttm_beam_ledger book;
      bit             reaches;
      beam = beams[link];
      book = ledger[link];
      reaches = forward[link] && framing[link] == FRAME_LOCKED && !beam_in_reset[link];

      case (word[31:30])
        KIND_MARKER: begin
          book.markers++;
          if (unsure[link])
            report_error($sformatf("bench: marker on link %0d while an event takes effect", link));
          if (!reaches)
            book.marker_lost.add(1, 1);
          else if (!beam.enable)
            book.marker_disabled.add(1, 1);
          else begin
            book.marker_taken.add(1, 1);
            beam.take_marker(word, marker_group);
          end
        end

        KIND_HIT: begin
          bit gate;
          bit can_admit;
          bit certain;
          logic [63:0] record;
          book.hits++;
          certain = !unsure[link];
          can_admit = reaches && beam.enable && beam.armed;
          if (!certain) begin
            book.hit_fate[FATE_LOST].add(0, 1);
            book.hit_fate[FATE_NO_MARKER].add(0, 1);
            book.hit_fate[FATE_DISABLED].add(0, 1);
          end else if (!reaches)
            book.hit_fate[FATE_LOST].add(1, 1);
          else if (!beam.enable)
            book.hit_fate[FATE_DISABLED].add(1, 1);
          else if (!beam.armed)
            book.hit_fate[FATE_NO_MARKER].add(1, 1);
          book.hit_fate[FATE_ADMIT].add(certain && can_admit, can_admit);
          if (!can_admit) begin
            void'(beam.extend(word[27:7]));
            return;
          end
          record = beam.hit_record(word, gate);
          book.admit_possible[word[29:28]]++;
          if (!gate)
            book.admit_outgate_possible[word[29:28]]++;
          else if (certain)
            book.admit_ingate_certain[word[29:28]]++;
          expect_record(record);
          next_hit++;
        end

        default: begin
          // reserved word: counted in the beam; the link loses framing and the beam its marker
          book.reserved.add(!unsure[link] && reaches && beam.enable, reaches);
          if (reaches) begin
            framing[link] = FRAME_SEEK;
            beam.armed = 0;
          end
        end
      endcase
    endfunction

    // An idle beat lets a link that lost framing find it again
    function void idle_sent(int link);
      if (framing[link] == FRAME_SEEK)
        framing[link] = FRAME_LOCKED;
    endfunction

    // Events that take effect at a time known only roughly
    function void event_begin(int link);
      unsure[link] = 1;
    endfunction

    function void event_end(int link);
      unsure[link] = 0;
    endfunction

    function void link_reset(int link, bit held);
      framing[link] = held ? FRAME_RESET : FRAME_SEEK;
      beams[link].armed = 0;
    endfunction

    // A beam reset loses its queued records and returns its registers to reset values
    function void beam_reset(int beam, bit held);
      beam_in_reset[beam] = held;
      if (held) begin
        beams[beam].reset();
        ledger[beam].records_lost = 1;
      end
    endfunction

    function void beam_enable(int beam, bit on);
      if (on && !beams[beam].enable)
        beams[beam].armed = 0;
      beams[beam].enable = on;
    endfunction

    function void marker_missed(int link);
      beams[link].armed = 0;
    endfunction

    // A record seen at the pins: the hit that it belongs to, or -1
    function int take_record(logic [63:0] record);
      int hit;
      if (!expected.exists(record))
        return -1;
      while (expected[record].size() != 0) begin
        hit = expected[record].pop_front();
        if (!hit_done.exists(hit)) begin
          hit_done[hit] = 1;
          return hit;
        end
      end
      return -1;
    endfunction

    function int expected_left();
      return next_hit - hit_done.num();
    endfunction
  endclass

endpackage
