// -----------------------------------------------------------------------------
// rast_tb_model.sv
// Reference raster model and frame bounds
// -----------------------------------------------------------------------------

package rast_tb_model;

  localparam int SIZE   = 256;
  localparam int PIXELS = SIZE * SIZE;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // Own xorshift generator, so every simulator and start state draws the
  // same traffic.
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h9e37_79b9 : seed;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Segments and counters
  // ---------------------------------------------------------------------------

  typedef struct {
    int x0;
    int y0;
    int x1;
    int y1;
    int gain;
    int sample_index;
    int steps;
    int words;
    bit straddled;
  } segment_t;

  typedef struct {
    longint samples;
    longint segments;
    longint steps;
    longint words;
    longint hits;
    longint frames;
    longint drops;
    longint confirmed_segments;
    longint confirmed_steps;
    longint confirmed_words;
    int     next_sample;
    bit     drained;
  } counters_t;

  function automatic int saturate(int value);
    return (value > 255) ? 255 : value;
  endfunction

  function automatic int scale(int value, int persist);
    return (value * (persist + 1)) >> 8;
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int sign(int value);
    return (value > 0) ? 1 : ((value < 0) ? -1 : 0);
  endfunction

  // ---------------------------------------------------------------------------
  // Raster model
  // ---------------------------------------------------------------------------

  // The low raster holds the hits known to be drawn, the high raster every
  // hit that may have landed. Frames that scale and the hits of segments
  // pending across them can land in either order, so both rasters follow the
  // monotone bound of each order.
  class raster_model;

    logic [7:0] low [PIXELS];
    logic [7:0] high [PIXELS];
    logic [7:0] frame_low [PIXELS];
    logic [7:0] frame_high [PIXELS];

    segment_t pending [$];

    // pixels of the last traced segment
    int hit_count;
    int hit_x [512];
    int hit_y [512];
    int hit_weight [512];
    int step_count;
    int word_count;

    // trace state
    bit trace_open;
    bit trace_broken;
    int last_x;
    int last_y;

    // sample order
    int next_sample;
    int confirmed_sample;

    counters_t count;

    function new();
      clear();
    endfunction

    // -------------------------------------------------------------------------
    // Reset and counter clear
    // -------------------------------------------------------------------------

    function void clear();
      for (int i = 0; i < PIXELS; i++) begin
        low[i]  = 8'd0;
        high[i] = 8'd0;
      end
      pending.delete();
      trace_open         = 1'b0;
      trace_broken       = 1'b0;
      last_x             = 0;
      last_y             = 0;
      next_sample      = 0;
      confirmed_sample = 0;
      clear_counters();
    endfunction

    function void clear_counters();
      count.samples            = 0;
      count.segments           = 0;
      count.steps              = 0;
      count.words              = 0;
      count.hits               = 0;
      count.frames             = 0;
      count.drops              = 0;
      count.confirmed_segments = 0;
      count.confirmed_steps    = 0;
      count.confirmed_words    = 0;
    endfunction

    function counters_t snapshot();
      counters_t result;
      result               = count;
      result.next_sample = next_sample;
      result.drained       = drained();
      return result;
    endfunction

    function bit drained();
      return confirmed_sample == next_sample;
    endfunction

    // -------------------------------------------------------------------------
    // Segment steps
    // -------------------------------------------------------------------------

    function void add_pixel(bit x_major, int column, int minor, int weight);
      if (weight == 0 || minor < 0 || minor >= SIZE || column < 0 || column >= SIZE) return;
      hit_x[hit_count]      = x_major ? column : minor;
      hit_y[hit_count]      = x_major ? minor : column;
      hit_weight[hit_count] = weight;
      hit_count++;
    endfunction

    function void trace(int x0, int y0, int x1, int y1);
      int     dx;
      int     dy;
      bit     x_major;
      int     major0;
      int     major1;
      int     minor0;
      int     major_delta;
      int     minor_delta;
      int     column0;
      int     column1;
      int     direction;
      int     slope_sign;
      longint slope;
      longint position;
      longint offset;
      int     column;
      int     row;
      int     fraction;

      hit_count = 0;

      // major axis
      dx      = x1 - x0;
      dy      = y1 - y0;
      x_major = magnitude(dx) >= magnitude(dy);
      major0      = x_major ? x0 : y0;
      major1      = x_major ? x1 : y1;
      minor0      = x_major ? y0 : x0;
      major_delta = x_major ? dx : dy;
      minor_delta = x_major ? dy : dx;

      // columns and slope
      column0    = major0 >> 4;
      column1    = major1 >> 4;
      step_count = magnitude(column1 - column0);
      direction  = (column1 >= column0) ? 1 : -1;
      if (step_count == 0) begin
        step_count = 1;
        slope      = 0;
        slope_sign = 0;
      end else begin
        slope      = (longint'(magnitude(minor_delta)) * 65536) / magnitude(major_delta);
        slope_sign = sign(minor_delta);
      end

      // steps
      position = longint'(minor0) * 65536
               + slope_sign * slope * (direction * (16 * column0 + 8 - major0));
      for (int k = 0; k < step_count; k++) begin
        column   = column0 + direction * k;
        offset   = position - 8 * 65536;
        row      = int'(offset >>> 20);
        fraction = int'((offset >>> 16) & 15);
        add_pixel(x_major, column, row, 15 - fraction);
        add_pixel(x_major, column, row + 1, fraction);
        position = position + slope_sign * slope * 16;
      end

      // Distinct words touched. The hits of one word come from at most four
      // successive steps, so only the last eight hits need a look.
      word_count = 0;
      for (int i = 0; i < hit_count; i++) begin
        if (!seen_word(hit_y[i] * 64 + (hit_x[i] >> 2), i)) word_count++;
      end
    endfunction

    function bit seen_word(int word, int limit);
      for (int i = (limit > 8) ? limit - 8 : 0; i < limit; i++) begin
        if (hit_y[i] * 64 + (hit_x[i] >> 2) == word) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void apply(bit to_low, bit to_high, int gain);
      for (int i = 0; i < hit_count; i++) begin
        int index;
        int increment;
        index     = hit_y[i] * SIZE + hit_x[i];
        increment = hit_weight[i] * gain;
        if (to_low)  low[index]  = 8'(saturate(int'(low[index]) + increment));
        if (to_high) high[index] = 8'(saturate(int'(high[index]) + increment));
      end
    endfunction

    // -------------------------------------------------------------------------
    // Samples
    // -------------------------------------------------------------------------

    function void accept(int x, int y, bit draw, int gain);
      segment_t segment;
      int       sample_index;

      sample_index = next_sample;
      next_sample++;
      count.samples++;

      // discarded sample breaks the trace
      if (!draw) begin
        trace_broken = 1'b1;
        return;
      end

      // first sample of a trace
      if (!trace_open || trace_broken) begin
        trace_open   = 1'b1;
        trace_broken = 1'b0;
        last_x       = x;
        last_y       = y;
        return;
      end

      trace(last_x, last_y, x, y);
      apply(1'b0, 1'b1, gain);
      count.segments++;
      count.steps += step_count;
      count.words += word_count;
      count.hits += hit_count;

      segment.x0        = last_x;
      segment.y0        = last_y;
      segment.x1        = x;
      segment.y1        = y;
      segment.gain      = gain;
      segment.sample_index  = sample_index;
      segment.steps     = step_count;
      segment.words     = word_count;
      segment.straddled = 1'b0;
      pending.push_back(segment);

      last_x = x;
      last_y = y;
    endfunction

    // Every sample below mark is drawn (STATUS.BUSY read 0).
    function void confirm(int mark);
      segment_t segment;
      while (pending.size() > 0 && pending[0].sample_index < mark) begin
        segment = pending.pop_front();
        if (!segment.straddled) begin
          trace(segment.x0, segment.y0, segment.x1, segment.y1);
          apply(1'b1, 1'b0, segment.gain);
        end
        count.confirmed_segments++;
        count.confirmed_steps += segment.steps;
        count.confirmed_words += segment.words;
      end
      if (mark > confirmed_sample) confirmed_sample = mark;
    endfunction

    // -------------------------------------------------------------------------
    // Frames
    // -------------------------------------------------------------------------

    // Takes the frame image bounds and applies the write-back. Returns 1 when
    // the image is exact.
    function bit start_frame(bit decay, int persist);
      bit exact;

      exact = 1'b1;
      for (int i = 0; i < PIXELS; i++) begin
        frame_low[i]  = low[i];
        frame_high[i] = high[i];
        if (low[i] != high[i]) exact = 1'b0;
      end
      count.frames++;

      // Hits of pending segments may land before or after the scale, so the
      // high raster takes them after it as well and the low one never.
      if (decay && persist != 255) begin
        for (int i = 0; i < PIXELS; i++) begin
          low[i]  = 8'(scale(int'(low[i]), persist));
          high[i] = 8'(scale(int'(high[i]), persist));
        end
        foreach (pending[i]) begin
          pending[i].straddled = 1'b1;
          trace(pending[i].x0, pending[i].y0, pending[i].x1, pending[i].y1);
          apply(1'b0, 1'b1, pending[i].gain);
        end
      end
      return exact;
    endfunction

    function int check_word(int cycle, logic [127:0] data, output string note);
      int errors;
      int y;
      errors = 0;
      note   = "";
      y      = cycle >> 4;
      for (int j = 0; j < 16; j++) begin
        int x;
        int index;
        int value;
        x     = 16 * (cycle & 15) + j;
        index = y * SIZE + x;
        value = int'(data[8*j +: 8]);
        if (value < int'(frame_low[index]) || value > int'(frame_high[index])) begin
          if (errors == 0) begin
            note = $sformatf("pixel (%0d,%0d) is %0d, expected %0d to %0d",
                             x, y, value, frame_low[index], frame_high[index]);
          end
          errors++;
        end
      end
      return errors;
    endfunction

    function int uncertain_pixels();
      int result;
      result = 0;
      for (int i = 0; i < PIXELS; i++) begin
        if (frame_low[i] != frame_high[i]) result++;
      end
      return result;
    endfunction

    function int pixel(int x, int y);
      return int'(low[y * SIZE + x]);
    endfunction

  endclass

endpackage
