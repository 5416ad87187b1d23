// -----------------------------------------------------------------------------
// rast_regs.sv
// Register file, status and event counters
// -----------------------------------------------------------------------------

module rast_regs #(
  parameter  int LANES      = 8,
  localparam int STEP_WIDTH = $clog2(LANES + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   dft_scan_en,

  // handshake from the ctrl_clk domain
  input  logic                   request_level,
  input  logic                   hold_write,
  input  logic [5:0]             hold_addr,
  input  logic [8:0]             hold_wdata,
  output logic                   ack_level,
  output logic [31:0]            read_data,

  // state of the core
  input  logic [3:0]             part_clear_done,
  input  logic [3:0]             part_busy,
  input  logic                   front_busy,
  input  logic                   xbar_busy,
  input  logic                   fifo_full,
  input  logic                   status_frame,
  output logic                   core_ready,

  // events
  input  logic                   event_sample,
  input  logic                   event_segment,
  input  logic [STEP_WIDTH-1:0]  event_steps,
  input  logic [4:0]             event_updates,
  input  logic                   event_frame,
  input  logic                   event_strobe_drop,

  // configuration
  output logic                   cfg_draw,
  output logic                   cfg_display,
  output logic                   cfg_decay,
  output logic [3:0]             cfg_gain,
  output logic [7:0]             cfg_persist
);

  localparam logic [31:0] ID_VALUE = {16'h5241, 8'(LANES), 8'h01};

  localparam logic [5:0] INDEX_CONTROL      = 6'd0;
  localparam logic [5:0] INDEX_GAIN         = 6'd1;
  localparam logic [5:0] INDEX_PERSIST      = 6'd2;
  localparam logic [5:0] INDEX_STATUS       = 6'd3;
  localparam logic [5:0] INDEX_SAMPLES      = 6'd4;
  localparam logic [5:0] INDEX_SEGMENTS     = 6'd5;
  localparam logic [5:0] INDEX_STEPS        = 6'd6;
  localparam logic [5:0] INDEX_UPDATES      = 6'd7;
  localparam logic [5:0] INDEX_FRAMES       = 6'd8;
  localparam logic [5:0] INDEX_STROBE_DROPS = 6'd9;
  localparam logic [5:0] INDEX_ID           = 6'd10;

  // counters in register order, from INDEX_SAMPLES
  localparam int COUNTERS           = 6;
  localparam int COUNT_SAMPLES      = 0;
  localparam int COUNT_SEGMENTS     = 1;
  localparam int COUNT_STEPS        = 2;
  localparam int COUNT_UPDATES      = 3;
  localparam int COUNT_FRAMES       = 4;
  localparam int COUNT_STROBE_DROPS = 5;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  logic request_sync;
  logic access;

  rast_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &part_clear_done;
    end
  end

  assign access = request_sync & ~ack_level & core_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else if (access) begin
      ack_level <= 1'b1;
    end else if (~request_sync) begin
      ack_level <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------

  logic write_access;
  logic counter_clear;

  assign write_access  = access & hold_write;
  assign counter_clear = write_access & (hold_addr == INDEX_CONTROL) & hold_wdata[8];

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  // Gates stay open while the reset is asserted, so every flop is clocked
  // in reset even when the reset level was never seen to change.
  logic access_clk;

  rast_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access | ~rst_n),
    .test_enable (dft_scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_draw    <= 1'b1;
      cfg_display <= 1'b1;
      cfg_decay   <= 1'b1;
      cfg_gain    <= 4'd1;
      cfg_persist <= 8'hff;
    end else if (hold_write) begin
      if (hold_addr == INDEX_CONTROL) begin
        cfg_draw    <= hold_wdata[0];
        cfg_display <= hold_wdata[1];
        cfg_decay   <= hold_wdata[2];
      end
      if (hold_addr == INDEX_GAIN) begin
        cfg_gain <= hold_wdata[3:0];
      end
      if (hold_addr == INDEX_PERSIST) begin
        cfg_persist <= hold_wdata[7:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Event registers
  // ---------------------------------------------------------------------------

  // Events are registered outside the counter gate, since they open it.
  logic                   sample_q;
  logic                   segment_q;
  logic [STEP_WIDTH-1:0]  steps_q;
  logic [4:0]             updates_q;
  logic                   frame_q;
  logic                   strobe_drop_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q      <= 1'b0;
      segment_q     <= 1'b0;
      steps_q       <= '0;
      updates_q     <= '0;
      frame_q       <= 1'b0;
      strobe_drop_q <= 1'b0;
    end else begin
      sample_q      <= event_sample;
      segment_q     <= event_segment;
      steps_q       <= event_steps;
      updates_q     <= event_updates;
      frame_q       <= event_frame;
      strobe_drop_q <= event_strobe_drop;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // Each counter is split into 16-bit halves, and the carry out of the low
  // half is registered and added into the high half on the next clocked edge,
  // to keep a 32-bit ripple out of one cycle. A pending carry may wait while
  // the gate is closed, because reads add it to the high half.
  logic                        counter_enable;
  logic                        counter_clk;
  logic [COUNTERS-1:0][15:0]   count_increment;
  logic [COUNTERS-1:0][15:0]   count_low;
  logic [COUNTERS-1:0][15:0]   count_high;
  logic [COUNTERS-1:0]         count_carry;

  assign count_increment[COUNT_SAMPLES]      = 16'(sample_q);
  assign count_increment[COUNT_SEGMENTS]     = 16'(segment_q);
  assign count_increment[COUNT_STEPS]        = 16'(steps_q);
  assign count_increment[COUNT_UPDATES]      = 16'(updates_q);
  assign count_increment[COUNT_FRAMES]       = 16'(frame_q);
  assign count_increment[COUNT_STROBE_DROPS] = 16'(strobe_drop_q);

  assign counter_enable = sample_q
                        | segment_q
                        | (|steps_q)
                        | (|updates_q)
                        | frame_q
                        | strobe_drop_q
                        | counter_clear
                        | ~rst_n;

  rast_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (dft_scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_low   <= '0;
      count_high  <= '0;
      count_carry <= '0;
    end else if (counter_clear) begin
      count_low   <= '0;
      count_high  <= '0;
      count_carry <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        {count_carry[i], count_low[i]} <= {1'b0, count_low[i]} + {1'b0, count_increment[i]};
        count_high[i]                  <= count_high[i] + 16'(count_carry[i]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------

  logic [31:0] status;
  logic [15:0] counter_low;
  logic [15:0] counter_high;
  logic        counter_carry;
  logic [31:0] counter_read;
  logic [31:0] read_value;

  assign status = {28'd0,
                   fifo_full,
                   front_busy | xbar_busy | (|part_busy),
                   status_frame,
                   ~(&part_clear_done)};

  // A carry still pending from the low half is added to the selected counter,
  // so that a read returns the exact count.
  always_comb begin
    counter_low   = '0;
    counter_high  = '0;
    counter_carry = 1'b0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (hold_addr == INDEX_SAMPLES + 6'(i)) begin
        counter_low   = count_low[i];
        counter_high  = count_high[i];
        counter_carry = count_carry[i];
      end
    end
  end

  assign counter_read = {counter_high + 16'(counter_carry), counter_low};

  always_comb begin
    case (hold_addr)
      INDEX_CONTROL:      read_value = {29'd0, cfg_decay, cfg_display, cfg_draw};
      INDEX_GAIN:         read_value = {28'd0, cfg_gain};
      INDEX_PERSIST:      read_value = {24'd0, cfg_persist};
      INDEX_STATUS:       read_value = status;
      INDEX_SAMPLES:      read_value = counter_read;
      INDEX_SEGMENTS:     read_value = counter_read;
      INDEX_STEPS:        read_value = counter_read;
      INDEX_UPDATES:      read_value = counter_read;
      INDEX_FRAMES:       read_value = counter_read;
      INDEX_STROBE_DROPS: read_value = counter_read;
      INDEX_ID:           read_value = ID_VALUE;
      default:            read_value = '0;
    endcase
  end

  // The ctrl_clk domain may be sampling this register at any time, so it has
  // no reset and a gate of its own that opens only on a performed access,
  // never in reset.
  logic read_clk;

  rast_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (dft_scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (hold_write) begin
      read_data <= '0;
    end else begin
      read_data <= read_value;
    end
  end

endmodule
