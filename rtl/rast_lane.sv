// -----------------------------------------------------------------------------
// rast_lane.sv
// Antialiased stepper lane with word merging
// -----------------------------------------------------------------------------

module rast_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dft_scan_en,

  // segment from the dispatcher
  input  logic         load,
  input  logic         seg_major,
  input  logic         seg_backward,
  input  logic [7:0]   seg_column,
  input  logic [7:0]   seg_count,
  input  logic [24:0]  seg_minor,
  input  logic [17:0]  seg_slope,
  output logic         idle,
  output logic         next_free,

  // word updates, one source per slot
  output logic [1:0]   src_valid,
  output logic [3:0]   src_part,
  output logic [3:0]   src_bank,
  output logic [19:0]  src_addr,
  output logic [31:0]  src_weight,
  input  logic [1:0]   src_ready,

  output logic         stepped,
  output logic         busy
);

  // ---------------------------------------------------------------------------
  // Word placement and hash
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] place(input logic [3:0] weight, input logic [1:0] lane);
    place = 16'(weight) << {lane, 2'b00};
  endfunction

  function automatic logic [3:0] row_hash(input logic [3:0] y);
    row_hash = (y[0] ? 4'd1 : 4'd0)
             ^ (y[1] ? 4'd3 : 4'd0)
             ^ (y[2] ? 4'd6 : 4'd0)
             ^ (y[3] ? 4'd12 : 4'd0);
  endfunction

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic         lane_clk;
  logic         next_clk;

  logic         next_valid;
  logic         next_major;
  logic         next_backward;
  logic [7:0]   next_column;
  logic [7:0]   next_count;
  logic [24:0]  next_minor;
  logic [17:0]  next_slope;

  logic         active;
  logic         current_major;
  logic         current_backward;
  logic [7:0]   current_column;
  logic [7:0]   current_count;
  logic [24:0]  current_minor;
  logic [17:0]  current_slope;

  logic [24:0]  minor_following;
  logic         row_moves;
  logic         last;
  logic         group_end;
  logic         closes_both;
  logic         step_fire;
  logic         take_next;

  logic         step_valid;
  logic         step_major;
  logic [7:0]   step_column;
  logic [8:0]   step_row;
  logic [3:0]   step_fraction;
  logic         step_close_low;
  logic         step_close_high;
  logic         step_low_pixel;
  logic         step_high_pixel;
  logic         step_advance;

  logic         low_live;
  logic         high_live;
  logic         row_low_edge;
  logic         row_high_edge;

  logic [15:0]  merge_low;
  logic [15:0]  merge_high;
  logic         merge_low_any;
  logic         merge_high_any;

  logic [3:0]   low_weight;
  logic [3:0]   high_weight;
  logic [5:0]   word_low_x;
  logic [5:0]   word_high_x;
  logic [7:0]   word_low_y;
  logic [7:0]   word_high_y;
  logic [15:0]  word_low_weight;
  logic [15:0]  word_high_weight;
  logic         word_low_any;
  logic         word_high_any;
  logic         emit_low;
  logic         emit_high;

  logic [3:0]   low_bank_index;
  logic [3:0]   high_bank_index;
  logic [29:0]  low_update;
  logic [29:0]  high_update;

  logic [1:0]   slot_held;
  logic [1:0]   slot_full;
  logic [1:0]   slot_free;
  logic [1:0]   slot_load;
  logic [29:0]  slot_in [2];
  logic         prefer_high;
  logic         single_high;
  logic         stepped_reg;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  assign busy = active | next_valid | step_valid | (|slot_held);

  rast_clock_gate u_gate (
    .clk         (clk),
    .enable      (load | busy),
    .test_enable (dft_scan_en),
    .gated_clk   (lane_clk)
  );

  // the next register is written only on a load, so it has a gate of its own
  rast_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (dft_scan_en),
    .gated_clk   (next_clk)
  );

  // ---------------------------------------------------------------------------
  // Segment registers
  // ---------------------------------------------------------------------------

  // The dispatcher loads only a lane whose next register is empty. The
  // current segment follows on the edge of its last step, or on the next
  // edge when the lane is idle.
  assign idle      = ~active & ~next_valid;
  assign next_free = ~next_valid;
  assign take_next = next_valid & (~active | (step_fire & last));

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (load) begin
      next_valid <= 1'b1;
    end else if (take_next) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_major    <= 1'b0;
      next_backward <= 1'b0;
      next_column   <= '0;
      next_count    <= '0;
      next_minor    <= '0;
      next_slope    <= '0;
    end else begin
      next_major    <= seg_major;
      next_backward <= seg_backward;
      next_column   <= seg_column;
      next_count    <= seg_count;
      next_minor    <= seg_minor;
      next_slope    <= seg_slope;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (take_next) begin
      active <= 1'b1;
    end else if (step_fire & last) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_major    <= 1'b0;
      current_backward <= 1'b0;
      current_column   <= '0;
      current_count    <= '0;
      current_minor    <= '0;
      current_slope    <= '0;
    end else if (take_next) begin
      current_major    <= next_major;
      current_backward <= next_backward;
      current_column   <= next_column;
      current_count    <= next_count;
      current_minor    <= next_minor;
      current_slope    <= next_slope;
    end else if (step_fire) begin
      current_column   <= current_backward ? (current_column - 8'd1) : (current_column + 8'd1);
      current_count    <= current_count - 8'd1;
      current_minor    <= minor_following;
    end
  end

  // ---------------------------------------------------------------------------
  // Step
  // ---------------------------------------------------------------------------

  // The following step's row decides which words of this step stay open, so
  // a word leaves as soon as no later step of the segment can reach it.
  assign minor_following = current_minor + {{7{current_slope[17]}}, current_slope};
  assign row_moves       = (minor_following[24:16] != current_minor[24:16]);
  assign last            = (current_count == 8'd0);
  assign group_end       = current_backward ? (current_column[1:0] == 2'd0) : (current_column[1:0] == 2'd3);
  assign closes_both     = ~current_major | last | group_end;
  assign step_fire       = active & (~step_valid | step_advance);

  // Which words of the step carry weight is found a stage early, to keep the
  // slot decision short ahead of the stepper enables.
  assign row_low_edge  = (current_minor[24:16] == 9'h1ff);
  assign row_high_edge = (current_minor[24:16] == 9'h0ff);
  assign low_live      = ~row_low_edge & (current_minor[15:12] != 4'd15);
  assign high_live     = ~row_high_edge & (current_minor[15:12] != 4'd0);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else if (step_fire) begin
      step_valid <= 1'b1;
    end else if (step_advance) begin
      step_valid <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_major      <= 1'b0;
      step_column     <= '0;
      step_row        <= '0;
      step_fraction   <= '0;
      step_close_low  <= 1'b0;
      step_close_high <= 1'b0;
      step_low_pixel  <= 1'b0;
      step_high_pixel <= 1'b0;
    end else if (step_fire) begin
      step_major      <= current_major;
      step_column     <= current_column;
      step_row        <= current_minor[24:16];
      step_fraction   <= current_minor[15:12];
      step_close_low  <= closes_both | (row_moves & ~current_slope[17]);
      step_close_high <= closes_both | (row_moves & current_slope[17]);
      step_low_pixel  <= current_major ? low_live : (low_live | (high_live & (current_minor[17:16] != 2'd3)));
      step_high_pixel <= current_major ? high_live : (high_live & (current_minor[17:16] == 2'd3));
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      stepped_reg <= 1'b0;
    end else begin
      stepped_reg <= step_fire;
    end
  end

  assign stepped = stepped_reg;

  // ---------------------------------------------------------------------------
  // Pixels to words
  // ---------------------------------------------------------------------------

  // rows -1 and 256 fall outside the raster and carry no weight
  assign low_weight  = (step_row == 9'h1ff) ? 4'd0 : (4'd15 - step_fraction);
  assign high_weight = (step_row == 9'h0ff) ? 4'd0 : step_fraction;

  always_comb begin
    if (step_major) begin
      word_low_x       = step_column[7:2];
      word_high_x      = step_column[7:2];
      word_low_y       = step_row[7:0];
      word_high_y      = step_row[7:0] + 8'd1;
      word_low_weight  = merge_low | place(low_weight, step_column[1:0]);
      word_high_weight = merge_high | place(high_weight, step_column[1:0]);
    end else begin
      word_low_x       = step_row[7:2];
      word_high_x      = step_row[7:2] + 6'd1;
      word_low_y       = step_column;
      word_high_y      = step_column;
      word_low_weight  = place(low_weight, step_row[1:0]);
      word_high_weight = '0;
      if (step_row[1:0] == 2'd3) begin
        word_high_weight = {12'd0, high_weight};
      end else begin
        word_low_weight = word_low_weight | place(high_weight, step_row[1:0] + 2'd1);
      end
    end
  end

  assign word_low_any  = step_low_pixel | merge_low_any;
  assign word_high_any = step_high_pixel | merge_high_any;
  assign emit_low      = step_valid & step_close_low & word_low_any;
  assign emit_high     = step_valid & step_close_high & word_high_any;

  // ---------------------------------------------------------------------------
  // Open words of an X-major segment
  // ---------------------------------------------------------------------------

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_low      <= '0;
      merge_high     <= '0;
      merge_low_any  <= 1'b0;
      merge_high_any <= 1'b0;
    end else if (step_valid & step_advance) begin
      case ({step_close_high, step_close_low})
        2'b00: begin
          merge_low      <= word_low_weight;
          merge_high     <= word_high_weight;
          merge_low_any  <= word_low_any;
          merge_high_any <= word_high_any;
        end
        2'b01: begin
          merge_low      <= word_high_weight;
          merge_high     <= '0;
          merge_low_any  <= word_high_any;
          merge_high_any <= 1'b0;
        end
        2'b10: begin
          merge_low      <= '0;
          merge_high     <= word_low_weight;
          merge_low_any  <= 1'b0;
          merge_high_any <= word_low_any;
        end
        default: begin
          merge_low      <= '0;
          merge_high     <= '0;
          merge_low_any  <= 1'b0;
          merge_high_any <= 1'b0;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Hash
  // ---------------------------------------------------------------------------

  assign low_bank_index  = word_low_x[3:0] ^ row_hash(word_low_y[3:0]);
  assign high_bank_index = word_high_x[3:0] ^ row_hash(word_high_y[3:0]);

  // update fields: partition, bank, address, weight
  assign low_update    = {low_bank_index[1:0], low_bank_index[3:2], word_low_x[5:4], word_low_y, word_low_weight};
  assign high_update   = {high_bank_index[1:0], high_bank_index[3:2], word_high_x[5:4], word_high_y, word_high_weight};

  // ---------------------------------------------------------------------------
  // Update slots
  // ---------------------------------------------------------------------------

  // Each slot queues two words, and the step stage sees only the registered
  // fill. src_ready arrives over a long wire from the crossbar and drives
  // nothing beyond the queue.
  assign slot_free    = ~slot_full;
  assign step_advance = (emit_low & emit_high) ? (&slot_free) : ((emit_low | emit_high) ? (|slot_free) : 1'b1);

  // A lone update goes to the emptier slot, and alternates between the
  // slots while both are empty, so the two crossbar ports share the load.
  always_comb begin
    if (~&slot_free) begin
      single_high = slot_free[1];
    end else if (slot_held[0] ^ slot_held[1]) begin
      single_high = slot_held[0];
    end else begin
      single_high = prefer_high;
    end
  end

  always_comb begin
    slot_load = 2'b00;
    if (step_valid & step_advance) begin
      if (emit_low & emit_high) begin
        slot_load = 2'b11;
      end else if (emit_low | emit_high) begin
        slot_load = single_high ? 2'b10 : 2'b01;
      end
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_high <= 1'b0;
    end else if (slot_load == 2'b01) begin
      prefer_high <= 1'b1;
    end else if (slot_load == 2'b10) begin
      prefer_high <= 1'b0;
    end
  end

  assign slot_in[0] = emit_low ? low_update : high_update;
  assign slot_in[1] = emit_high ? high_update : low_update;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         held;
    logic         full;
    logic         sent;
    logic         head_load;
    logic         head_clk;
    logic         tail_clk;
    logic [29:0]  head;
    logic [29:0]  tail;

    // fill
    assign sent = held & src_ready[slot];

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= 1'b0;
        full <= 1'b0;
      end else begin
        held <= full | slot_load[slot] | (held & ~src_ready[slot]);
        full <= (full | (slot_load[slot] & held)) & ~sent;
      end
    end

    assign slot_held[slot] = held;
    assign slot_full[slot] = full;

    // words
    assign head_load = (slot_load[slot] | full) & (~held | src_ready[slot]);

    rast_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (dft_scan_en),
      .gated_clk   (head_clk)
    );

    rast_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (slot_load[slot]),
      .test_enable (dft_scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        head <= '0;
      end else begin
        head <= full ? tail : slot_in[slot];
      end
    end

    always_ff @(posedge tail_clk or negedge rst_n) begin
      if (!rst_n) begin
        tail <= '0;
      end else begin
        tail <= slot_in[slot];
      end
    end

    // crossbar source
    assign src_valid[slot]           = held;
    assign src_part[2*slot +: 2]     = head[29:28];
    assign src_bank[2*slot +: 2]     = head[27:26];
    assign src_addr[10*slot +: 10]   = head[25:16];
    assign src_weight[16*slot +: 16] = head[15:0];
  end

endmodule
