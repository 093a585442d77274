// ----------------------------------------------------------------
// ttm_tb_pkg.sv  Front-end stimulus and bench counters
// ----------------------------------------------------------------
`timescale 1ns/1ps

package ttm_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import ttm_ref_pkg::*;

  // One transfer on a link: an idle beat, a word, or an idle beat and a marker
  typedef struct packed {
    logic [2:0]      beats;
    logic [4:0][8:0] beat;
    logic            leading_idle;
    logic            has_word;
    logic [31:0]     word;
    logic [31:0]     group;
  } link_item_t;

  // ------------------------------------------------------------
  // TDC front end of one link
  // ------------------------------------------------------------
  class ttm_frontend;
    int          link;
    ttm_random   rng;

    // time base in TDC periods; words leave in order of coarse count and fine code,
    // and one channel takes at most one hit per coarse count
    longint      tdc_time;
    int          step_low;
    int          step_high;
    longint      last_word_time;
    bit [6:0]    last_word_fine;
    longint      last_channel_time[4];

    // traffic shape
    bit          active;
    int          hit_percent;
    int          hit_budget;
    int          channel_weight[4];
    bit [6:0]    fine_codes[$];
    bit [6:0]    marker_fine;
    bit [1:0]    marker_channel;

    // requests from the test: scripted words go out in order, markers first
    logic [31:0] fire_queue[$];
    logic [31:0] script[$];
    int          skip_markers;
    int          reserved_words;
    logic [1:0]  reserved_kind;
    bit          reserved_gap;

    // the model follows every word as it is queued
    ttm_chip_model model;
    realtime     hit_time[int];

    // totals
    longint      words;
    longint      hits;
    longint      markers;
    longint      idle_beats;

    function new(int link_number, longint unsigned seed);
      link = link_number;
      rng = new(seed * 4 + link_number + 1);
      tdc_time = (longint'(1) << 21) - longint'(rng.range(20000, 400000));
      step_low = 0;
      step_high = 50;
      last_word_time = -1;
      last_word_fine = 0;
      for (int c = 0; c < 4; c++)
        last_channel_time[c] = -1;
      active = 0;
      hit_percent = 100;
      hit_budget = -1;
      for (int c = 0; c < 4; c++)
        channel_weight[c] = 1;
      fine_codes.push_back(7'd0);
      marker_fine = 7'd0;
      marker_channel = 2'd0;
      skip_markers = 0;
      reserved_words = 0;
      reserved_kind = KIND_RESERVED;
      reserved_gap = 0;
      words = 0;
      hits = 0;
      markers = 0;
      idle_beats = 0;
    endfunction

    function int pick_channel();
      int total;
      int pick;
      total = 0;
      for (int c = 0; c < 4; c++)
        total += channel_weight[c];
      pick = rng.range(0, total - 1);
      for (int c = 0; c < 4; c++) begin
        if (pick < channel_weight[c])
          return c;
        pick -= channel_weight[c];
      end
      return 3;
    endfunction

    function link_item_t word_item(logic [31:0] word, bit leading_idle);
      link_item_t item;
      item = '0;
      item.leading_idle = leading_idle;
      item.has_word = 1;
      item.word = word;
      if (leading_idle) begin
        item.beats = 5;
        item.beat[0] = 9'h000;
        for (int k = 0; k < 4; k++)
          item.beat[k + 1] = {1'b1, word[31 - 8 * k -: 8]};
      end else begin
        item.beats = 4;
        for (int k = 0; k < 4; k++)
          item.beat[k] = {1'b1, word[31 - 8 * k -: 8]};
      end
      return item;
    endfunction

    function link_item_t idle_item();
      link_item_t item;
      item = '0;
      item.beats = 1;
      item.beat[0] = 9'h000;
      idle_beats++;
      if (active)
        tdc_time += longint'(step_high / 4);
      return item;
    endfunction

    // Next transfer, with the model told of it
    function link_item_t pull();
      link_item_t item;
      int first;
      item = next_item();
      if (item.leading_idle || !item.has_word)
        model.idle_sent(link);
      if (item.has_word) begin
        first = model.next_hit;
        model.word_sent(link, item.word, item.group);
        if (model.next_hit != first)
          hit_time[first] = $realtime;
      end
      return item;
    endfunction

    // Coarse count and fine code of the next word, in TDC order
    function void stamp(int channel, bit fixed_fine, bit [6:0] wanted, output logic [20:0] coarse,
                        output bit [6:0] fine);
      bit [6:0] choices[$];
      tdc_time += longint'(rng.range(step_low, step_high));
      if (channel >= 0 && tdc_time <= last_channel_time[channel])
        tdc_time = last_channel_time[channel] + 1;
      if (fixed_fine)
        choices.push_back(wanted);
      else
        foreach (fine_codes[k])
          choices.push_back(fine_codes[k]);
      if (tdc_time == last_word_time) begin
        bit [6:0] later[$];
        foreach (choices[k])
          if (choices[k] >= last_word_fine)
            later.push_back(choices[k]);
        if (later.size() == 0)
          tdc_time++;
        else
          choices = later;
      end
      fine = choices[rng.range(0, choices.size() - 1)];
      coarse = tdc_time[20:0];
      last_word_time = tdc_time;
      last_word_fine = fine;
      if (channel >= 0)
        last_channel_time[channel] = tdc_time;
    endfunction

    // Next transfer; markers go first, each after one idle beat
    function link_item_t next_item();
      link_item_t item;
      logic [31:0] word;
      logic [20:0] coarse;
      bit [6:0] fine;
      int channel;
      if (fire_queue.size() != 0) begin
        logic [31:0] group;
        group = fire_queue.pop_front();
        if (skip_markers > 0)
          skip_markers--;
        else begin
          stamp(-1, 1, marker_fine, coarse, fine);
          word = word_pack(KIND_MARKER, marker_channel, coarse, fine);
          item = word_item(word, 1);
          item.group = group;
          words++;
          markers++;
          idle_beats++;
          return item;
        end
      end
      if (script.size() != 0) begin
        word = script.pop_front();
        words++;
        if (word[31:30] == KIND_HIT)
          hits++;
        return word_item(word, 0);
      end
      if (reserved_words > 0) begin
        reserved_words--;
        stamp(-1, 1, 7'(rng.range(0, 127)), coarse, fine);
        word = word_pack(reserved_kind, 2'(rng.range(0, 3)), coarse, fine);
        words++;
        return word_item(word, reserved_gap);
      end
      if (!active || hit_budget == 0 || !rng.chance(hit_percent))
        return idle_item();
      if (hit_budget > 0)
        hit_budget--;
      channel = pick_channel();
      stamp(channel, 0, 7'd0, coarse, fine);
      word = word_pack(KIND_HIT, 2'(channel), coarse, fine);
      words++;
      hits++;
      return word_item(word, 0);
    endfunction
  endclass

  // ------------------------------------------------------------
  // Counters read over SPI
  // ------------------------------------------------------------
  typedef struct {
    int unsigned hits;
    int unsigned markers;
    int unsigned reserved;
    int unsigned resync;
    int unsigned no_marker;
    int unsigned disabled;
    int unsigned stale;
    int unsigned discard;
    int unsigned watermark_drop[4];
    int unsigned full_drop[4];
  } beam_counters_t;

  typedef struct {
    int unsigned    framing_loss[4];
    int unsigned    missed_group[4];
    int unsigned    top_stale;
    int unsigned    top_discard;
    int unsigned    out_records;
    beam_counters_t beam[4];
    int             detail;
  } chip_counters_t;

  // Difference of two 16-bit counter readings
  function automatic longint counter_delta(int unsigned now, int unsigned earlier);
    return longint'((now - earlier) & 32'hFFFF);
  endfunction

  // Is a 16-bit counter value inside [low, high]
  function automatic bit counter_in(int unsigned value, longint low, longint high);
    longint offset;
    if (high - low >= 65535)
      return 1;
    offset = longint'((longint'(value) - low) & 64'hFFFF);
    return offset <= high - low;
  endfunction

endpackage
