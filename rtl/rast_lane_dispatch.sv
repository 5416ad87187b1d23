// -----------------------------------------------------------------------------
// rast_lane_dispatch.sv
// Segment hand-over to the lanes and front-end activity
// -----------------------------------------------------------------------------

module rast_lane_dispatch #(
  parameter  int LANES      = 8,
  localparam int STEP_WIDTH = $clog2(LANES + 1)
) (
  // segment from the setup
  input  logic                   seg_valid,
  output logic                   seg_ready,

  // lanes
  input  logic [LANES-1:0]       lane_idle,
  input  logic [LANES-1:0]       lane_next_free,
  input  logic [LANES-1:0]       lane_stepped,
  input  logic [LANES-1:0]       lane_busy,
  output logic [LANES-1:0]       lane_load,

  // activity
  input  logic                   fifo_busy,
  input  logic                   setup_busy,
  output logic                   event_segment,
  output logic [STEP_WIDTH-1:0]  event_steps,
  output logic                   front_busy
);

  // ---------------------------------------------------------------------------
  // Lane choice
  // ---------------------------------------------------------------------------

  // An idle lane is preferred, so a segment waits in a next register only
  // while every lane is stepping. Lower lanes win, which keeps the upper
  // lanes gated under light load.
  logic [LANES-1:0] candidate;
  logic [LANES-1:0] choice;

  assign candidate = (|lane_idle) ? lane_idle : lane_next_free;

  always_comb begin
    choice = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (candidate[lane]) begin
        choice       = '0;
        choice[lane] = 1'b1;
      end
    end
  end

  assign seg_ready     = |lane_next_free;
  assign lane_load     = seg_valid ? choice : '0;
  assign event_segment = seg_valid & seg_ready;

  // ---------------------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------------------

  always_comb begin
    event_steps = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      event_steps = event_steps + STEP_WIDTH'(lane_stepped[lane]);
    end
  end

  assign front_busy = fifo_busy | setup_busy | (|lane_busy);

endmodule
