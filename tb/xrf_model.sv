// ---------------------------------------------------------------------------
// xrf_model.sv  Reference model of the spectrum accumulator
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

package xrf_model_pkg;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam longint TS_MODULUS    = 64'd1 << 20;
  localparam int     LANES         = 4;
  localparam int     BINS          = 1024;
  localparam int     COUNTER_MAX   = 16'hFFFF;
  localparam int     QUEUE_DEPTH   = 32;

  typedef enum int {ITEM_SAMPLE, ITEM_RUN_SET, ITEM_RUN_CLEAR, ITEM_FLUSH} item_kind_e;
  typedef enum int {WORD_ACCEPT, WORD_REFUSED, WORD_UNSURE, WORD_CUT} word_fate_e;
  typedef enum int {CNT_ACCEPT, CNT_CUT, CNT_REFUSED, CNT_OVERFLOW, CNT_OLD, CNT_OUTSIDE, CNT_CORRECTED} counter_e;

  // ===========================================================================
  // Arithmetic of the interface
  // ===========================================================================

  // Pixel coordinate of an encoder count, signed Q16.16
  function automatic int position_to_u(int x, int origin, int unsigned inv_pitch);
    longint difference;
    longint product;
    difference = longint'(x) - longint'(origin);
    product    = difference * longint'(inv_pitch);
    return int'(product >>> 8);
  endfunction

  // Reciprocal of a sample interval
  function automatic int unsigned reciprocal(longint dt);
    longint quotient;
    quotient = (longint'(1) << 24) / dt;
    if (quotient > (longint'(1) << 24) - 1) begin
      quotient = (longint'(1) << 24) - 1;
    end
    return 32'(quotient);
  endfunction

  // Interpolated coordinate of a stamp between two samples
  function automatic int interpolate(int u_before, longint a, int du, int unsigned r);
    longint weight;
    longint step;
    weight = (a * longint'(r)) >> 8;
    if (weight > 65535) begin
      weight = 65535;
    end
    step = (longint'(du) * weight) >>> 16;
    return u_before + int'(step);
  endfunction

  function automatic int pixel_of(int u);
    return int'(shortint'(u >>> 16));
  endfunction

  function automatic int fraction_of(int u);
    return (u >> 8) & 8'hFF;
  endfunction

  function automatic int bin_of(int energy);
    return (energy >> 2) & 10'h3FF;
  endfunction

  function automatic int saturate(int value);
    return (value > COUNTER_MAX) ? COUNTER_MAX : value;
  endfunction

  // ===========================================================================
  // Logged items
  // ===========================================================================

  typedef struct {
    item_kind_e  kind;
    longint      count;        // timestamp counter at completion or action
    int          x;
    int          origin;
    int unsigned inv_pitch;
    int unsigned enc_latency;
    int unsigned pixels;
    int unsigned lines;
  } timeline_item_t;

  typedef struct {
    longint      stamp;
    longint      count;
    int          u;
    int          du;
    int unsigned r;
    int          line_id;
    int          assigned;
  } sample_t;

  typedef struct {
    int          lane;
    int          energy;
    longint      stamp;
    longint      arrival;
    word_fate_e  fate;
    int          retired_below;
  } word_t;

  typedef struct {
    int          epoch;
    int          line;
    int unsigned pixels;
    longint      start_stamp;
  } line_t;

  typedef struct {
    int          epoch;
    int          line;
    int          pixel;
  } record_key_t;

  // Words of one lane whose shares for a swept pixel become corrections
  // while the queue cannot drain
  typedef struct {
    int          lane;
    int          first;
    int          last;
    int          pixel;
    int          queued;
  } queue_burst_t;

  typedef struct {
    longint      count;
    int          values [LANES][7];
    bit          exact_core [LANES];
    bit          exact_sys [LANES];
  } snapshot_t;

  // ===========================================================================
  // Model of one reset segment
  // ===========================================================================

  class xrf_model;

    string          name;
    timeline_item_t timeline [$];
    word_t          words [$];
    snapshot_t      snapshots [$];
    longint         clear_counts [$];
    queue_burst_t   bursts [$];

    sample_t        samples [$];
    line_t          lines [$];
    record_key_t    records [$];
    int unsigned    expected [longint];

    int             word_old [$];
    int             word_outside [$];
    int             unsure_events;
    int             ambiguous_events;
    int             errors;
    bit             trace;

    function new(string name);
      this.name = name;
      errors = 0;
    endfunction

    // Logging
    function void add_sample(longint count, int x, int origin, int unsigned inv_pitch, int unsigned enc_latency);
      timeline_item_t item;
      item.kind        = ITEM_SAMPLE;
      item.count       = count;
      item.x           = x;
      item.origin      = origin;
      item.inv_pitch   = inv_pitch;
      item.enc_latency = enc_latency;
      timeline.push_back(item);
    endfunction

    function void add_marker(item_kind_e kind, longint count, int unsigned pixels, int unsigned lines);
      timeline_item_t item;
      item.kind   = kind;
      item.count  = count;
      item.pixels = pixels;
      item.lines  = lines;
      timeline.push_back(item);
    endfunction

    // Pixels below retired_below have left their banks when the word arrives
    function void add_word(int lane, int energy, longint stamp, longint arrival, word_fate_e fate,
                           int retired_below = 0);
      word_t word;
      word.lane          = lane;
      word.energy        = energy;
      word.stamp         = stamp;
      word.arrival       = arrival;
      word.fate          = fate;
      word.retired_below = retired_below;
      words.push_back(word);
    endfunction

    function void add_clear(longint count);
      clear_counts.push_back(count);
    endfunction

    function void add_snapshot(snapshot_t snapshot);
      snapshots.push_back(snapshot);
    endfunction

    // The lane's words from index first to last each send a correction for
    // pixel, and the queue is empty before the first of them
    function void add_correction_burst(int lane, int first, int last, int pixel);
      queue_burst_t burst;
      burst.lane   = lane;
      burst.first  = first;
      burst.last   = last;
      burst.pixel  = pixel;
      burst.queued = 0;
      bursts.push_back(burst);
    endfunction

    static function longint key(int epoch, int line, int pixel, int lane, int bin);
      return (longint'(epoch & 16'hFFFF) << 42) | (longint'(line & 14'h3FFF) << 28)
           | (longint'(pixel & 16'hFFFF) << 12) | (longint'(lane & 2'h3) << 10) | longint'(bin & 10'h3FF);
    endfunction

    function int unsigned expected_value(int epoch, int line, int pixel, int lane, int bin);
      longint k;
      k = key(epoch, line, pixel, lane, bin);
      return expected.exists(k) ? expected[k] : 0;
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR model %s: %s", name, message);
    endfunction

    // =========================================================================
    // Line states over the samples
    // =========================================================================

    function void end_line(ref int state, ref int line, ref int assigned, ref int line_id, input int unsigned map_lines);
      for (int pixel = 0; pixel <= assigned; pixel++) begin
        record_key_t record;
        record.epoch = lines[line_id].epoch;
        record.line  = lines[line_id].line;
        record.pixel = pixel;
        records.push_back(record);
      end
      line++;
      state    = (line < int'(map_lines)) ? 1 : 0;
      assigned = -1;
      line_id  = -1;
    endfunction

    function void build_samples();
      // 0 IDLE, 1 ARMED, 2 LINE
      int          state;
      int          epoch;
      int          line;
      int          line_id;
      int          assigned;
      int unsigned map_pixels;
      int unsigned map_lines;
      bit          have_previous;
      sample_t     previous;

      state         = 0;
      epoch         = -1;
      line          = 0;
      line_id       = -1;
      assigned      = -1;
      map_pixels    = 16;
      map_lines     = 1;
      have_previous = 0;

      foreach (timeline[i]) begin
        timeline_item_t item;
        item = timeline[i];
        case (item.kind)
          ITEM_RUN_SET: begin
            epoch++;
            line       = 0;
            map_pixels = item.pixels;
            map_lines  = item.lines;
            state      = 1;
          end
          ITEM_RUN_CLEAR: begin
            if (state == 2) begin
              end_line(state, line, assigned, line_id, map_lines);
            end
            state = 0;
          end
          ITEM_FLUSH: begin
            if (state == 2) begin
              end_line(state, line, assigned, line_id, map_lines);
            end
          end
          ITEM_SAMPLE: begin
            sample_t sample;
            sample.stamp = longint'(item.count) - longint'(item.enc_latency);
            sample.count = item.count;
            sample.u     = position_to_u(item.x, item.origin, item.inv_pitch);
            if (have_previous) begin
              longint dt;
              dt = (sample.stamp - previous.stamp) % TS_MODULUS;
              if (dt < 0) begin
                dt += TS_MODULUS;
              end
              if (dt == 0) begin
                continue;
              end
              sample.du = sample.u - previous.u;
              sample.r  = reciprocal(dt);
            end else begin
              sample.du = 0;
              sample.r  = 0;
            end

            // Line start
            if (state == 1 && have_previous && sample.u < 0 && sample.u > previous.u) begin
              line_t entry;
              entry.epoch       = epoch;
              entry.line        = line;
              entry.pixels      = map_pixels;
              entry.start_stamp = sample.stamp;
              lines.push_back(entry);
              line_id  = lines.size() - 1;
              assigned = 0;
              state    = 2;
            end

            // Crossings, one centre at a time
            sample.line_id  = -1;
            sample.assigned = -1;
            if (state == 2) begin
              sample.line_id = line_id;
              if (have_previous && sample.u > previous.u) begin
                int first_centre;
                int last_centre;
                first_centre = (previous.u >>> 16) + 1;
                last_centre  = sample.u >>> 16;
                for (int centre = first_centre; centre <= last_centre; centre++) begin
                  if (centre >= int'(map_pixels)) begin
                    sample.assigned = assigned;
                    end_line(state, line, assigned, line_id, map_lines);
                    break;
                  end
                  if (centre + 1 < int'(map_pixels) && centre + 1 > assigned) begin
                    assigned = centre + 1;
                  end
                end
              end
              if (sample.assigned < 0) begin
                sample.assigned = assigned;
              end
            end
            samples.push_back(sample);
            previous      = sample;
            have_previous = 1;
          end
        endcase
      end
    endfunction

    // =========================================================================
    // Events
    // =========================================================================

    // Index of the first sample later than a stamp, or the sample count
    function int bracket(longint stamp);
      int low;
      int high;
      low  = 0;
      high = samples.size();
      while (low < high) begin
        int middle;
        middle = (low + high) / 2;
        if (samples[middle].stamp > stamp) begin
          high = middle;
        end else begin
          low = middle + 1;
        end
      end
      return low;
    endfunction

    // Newest sample completed by a timestamp counter value
    function int newest_by(longint count);
      int low;
      int high;
      low  = 0;
      high = samples.size();
      while (low < high) begin
        int middle;
        middle = (low + high) / 2;
        if (samples[middle].count > count) begin
          high = middle;
        end else begin
          low = middle + 1;
        end
      end
      return low - 1;
    endfunction

    // A correction that finds the queue full is dropped
    function bit queue_full(int word, int pixel);
      foreach (bursts[b]) begin
        if (words[word].lane == bursts[b].lane && word >= bursts[b].first && word <= bursts[b].last
            && pixel == bursts[b].pixel) begin
          bursts[b].queued++;
          return bursts[b].queued > QUEUE_DEPTH;
        end
      end
      return 1'b0;
    endfunction

    function void add_share(int word, int line_id, int assigned, int retired_below, int pixel, int lane, int bin,
                            int units, ref int outside);
      if (line_id >= 0 && pixel >= retired_below && pixel < int'(lines[line_id].pixels) && pixel <= assigned
          && !queue_full(word, pixel)) begin
        longint k;
        k = key(lines[line_id].epoch, lines[line_id].line, pixel, lane, bin);
        if (!expected.exists(k)) begin
          expected[k] = 0;
        end
        expected[k] += units;
      end else begin
        outside++;
      end
    endfunction

    function void process_words();
      unsure_events    = 0;
      ambiguous_events = 0;
      foreach (words[i]) begin
        int old;
        int outside;
        old     = 0;
        outside = 0;
        if (words[i].fate == WORD_ACCEPT) begin
          int j;
          int newest;
          int newest_early;
          int newest_late;
          j            = bracket(words[i].stamp);
          newest       = newest_by(words[i].arrival);
          newest_early = newest_by(words[i].arrival - 12);
          newest_late  = newest_by(words[i].arrival + 12);
          if (j > newest) begin
            newest = j;
          end

          // The two paths into the core differ by a few cycles, so an event
          // that arrives next to a sample completion has no certain outcome.
          if (j > 0 && j < samples.size() && (j - 1 < newest_early - 3) != (j - 1 < newest_late - 3)) begin
            ambiguous_events++;
          end
          if (j >= samples.size()) begin
            unsure_events++;
          end else if (j == 0 || j - 1 < newest - 3) begin
            old = 1;
            if (trace) begin
              $display("model: lane %0d stamp %0d arrival %0d OLD, bracket %0d (%0d..%0d), newest %0d (%0d)",
                       words[i].lane, words[i].stamp, words[i].arrival, j, samples[j > 0 ? j - 1 : 0].stamp,
                       samples[j].stamp, newest, samples[newest].stamp);
            end
          end else begin
            sample_t earlier;
            sample_t later;
            int      line_id;
            longint  a;
            int      u;
            int      pixel;
            int      f;
            int      bin;
            earlier = samples[j - 1];
            later   = samples[j];
            a       = (words[i].stamp - earlier.stamp) % TS_MODULUS;
            u       = interpolate(earlier.u, a, later.du, later.r);
            pixel  = pixel_of(u);
            f      = fraction_of(u);
            bin    = bin_of(words[i].energy);

            // A line holds the events whose pair lies within it, at any
            // length, so no stamps are compared
            line_id = (earlier.line_id == later.line_id) ? later.line_id : -1;
            add_share(i, line_id, later.assigned, words[i].retired_below, pixel, words[i].lane, bin, 256 - f, outside);
            if (f != 0) begin
              add_share(i, line_id, later.assigned, words[i].retired_below, pixel + 1, words[i].lane, bin, f, outside);
            end
          end
        end
        word_old.push_back(old);
        word_outside.push_back(outside);
      end
    endfunction

    // Tests may evaluate before the final checks do, so every result is
    // built afresh
    function void evaluate();
      samples.delete();
      lines.delete();
      records.delete();
      expected.delete();
      word_old.delete();
      word_outside.delete();
      foreach (bursts[b]) begin
        bursts[b].queued = 0;
      end
      build_samples();
      process_words();
    endfunction

    // =========================================================================
    // Counters
    // =========================================================================

    function int counter(int lane, counter_e which, longint from_count, longint to_count);
      int total;
      total = 0;
      foreach (words[i]) begin
        if (words[i].lane != lane || words[i].arrival <= from_count || words[i].arrival > to_count) begin
          continue;
        end
        case (which)
          CNT_ACCEPT:  total += (words[i].fate == WORD_ACCEPT);
          CNT_CUT:     total += (words[i].fate == WORD_CUT);
          CNT_REFUSED: total += (words[i].fate == WORD_REFUSED);
          CNT_OLD:     total += word_old[i];
          CNT_OUTSIDE: total += word_outside[i];
          default:     total += 0;
        endcase
      end
      return saturate(total);
    endfunction

    function void check_snapshots();
      string names [7] = '{"ACCEPT", "CUT", "REFUSED", "OVERFLOW", "OLD", "OUTSIDE", "CORRECTED"};
      foreach (snapshots[s]) begin
        longint from_count;
        from_count = -(longint'(1) << 40);
        foreach (clear_counts[c]) begin
          if (clear_counts[c] < snapshots[s].count) begin
            from_count = clear_counts[c];
          end
        end
        for (int lane = 0; lane < LANES; lane++) begin
          for (int which = 0; which < 6; which++) begin
            int model_value;
            bit sys_counter;
            sys_counter = (which <= CNT_OVERFLOW);
            if (sys_counter && !snapshots[s].exact_sys[lane]) begin
              continue;
            end
            if (!sys_counter && !snapshots[s].exact_core[lane]) begin
              continue;
            end
            model_value = (which == CNT_OVERFLOW) ? 0 : counter(lane, counter_e'(which), from_count, snapshots[s].count);
            if (snapshots[s].values[lane][which] != model_value) begin
              fail($sformatf("snapshot %0d lane %0d %s read %0d, expected %0d", s, lane, names[which],
                             snapshots[s].values[lane][which], model_value));
            end
          end
        end
      end
    endfunction

  endclass

endpackage
