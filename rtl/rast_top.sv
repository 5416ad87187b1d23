// -----------------------------------------------------------------------------
// rast_top.sv
// Lairg-RAST rasterizer top level
// -----------------------------------------------------------------------------

module rast_top #(
  parameter int LANES = 6
) (
  // west edge
  input  logic          clk,
  input  logic          rst_n,
  input  logic          smp_valid,
  input  logic [11:0]   smp_x,
  input  logic [11:0]   smp_y,
  output logic          smp_ready,

  // east edge
  input  logic          disp_strobe,
  output logic          disp_valid,
  output logic          disp_last,
  output logic [127:0]  disp_data,

  // south edge, control port
  input  logic          ctrl_clk,
  input  logic          ctrl_rst_n,
  input  logic          ctrl_req,
  input  logic          ctrl_write,
  input  logic [5:0]    ctrl_addr,
  input  logic [31:0]   ctrl_wdata,
  output logic          ctrl_ack,
  output logic [31:0]   ctrl_rdata,

  // south edge, test
  input  logic          dft_scan_en,
  input  logic          dft_test_mode,
  input  logic [19:0]   dft_scan_in,
  output logic [19:0]   dft_scan_out
);

  localparam int NSRC       = 2 * LANES;
  localparam int STEP_WIDTH = $clog2(LANES + 1);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  logic core_reset_n;

  rast_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (dft_test_mode),
    .rst_n_out (core_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Shared signals
  // ---------------------------------------------------------------------------

  // configuration and state
  logic                   core_ready;
  logic                   cfg_draw;
  logic                   cfg_display;
  logic                   cfg_decay;
  logic [3:0]             cfg_gain;
  logic [7:0]             cfg_persist;

  // front end
  logic                   fifo_valid;
  logic [11:0]            fifo_x;
  logic [11:0]            fifo_y;
  logic                   fifo_ready;
  logic                   fifo_full;
  logic                   fifo_busy;
  logic                   setup_busy;
  logic                   seg_valid;
  logic                   seg_major;
  logic                   seg_backward;
  logic [7:0]             seg_column;
  logic [7:0]             seg_count;
  logic [24:0]            seg_minor;
  logic [17:0]            seg_slope;
  logic                   seg_ready;
  logic [LANES-1:0]       lane_load;
  logic [LANES-1:0]       lane_idle;
  logic [LANES-1:0]       lane_next_free;
  logic [LANES-1:0]       lane_stepped;
  logic [LANES-1:0]       lane_busy;
  logic                   front_busy;
  logic                   event_sample;
  logic                   event_segment;
  logic [STEP_WIDTH-1:0]  event_steps;

  // lane updates
  logic [NSRC-1:0]        src_valid;
  logic [2*NSRC-1:0]      src_part;
  logic [2*NSRC-1:0]      src_bank;
  logic [10*NSRC-1:0]     src_addr;
  logic [16*NSRC-1:0]     src_weight;
  logic [NSRC-1:0]        src_ready;

  // crossbar to spine
  logic [15:0]            xbar_valid;
  logic [31:0]            xbar_bank;
  logic [159:0]           xbar_addr;
  logic [255:0]           xbar_weight;
  logic [15:0]            xbar_credit;
  logic [4:0]             event_updates;
  logic                   xbar_busy;

  // spine to partitions
  logic [15:0]            upd_valid;
  logic [31:0]            upd_bank;
  logic [159:0]           upd_addr;
  logic [255:0]           upd_weight;
  logic [15:0]            upd_credit;
  logic                   frame_start;
  logic                   frm_start;

  // partitions to frame control and status
  logic [3:0]             frm_valid;
  logic [127:0]           frm_data;
  logic [3:0]             part_busy;
  logic [3:0]             part_clear_done;
  logic                   strobe_dropped;
  logic                   status_frame;

  // control handshake
  logic                   request_level;
  logic                   hold_write;
  logic [5:0]             hold_addr;
  logic [8:0]             hold_wdata;
  logic                   ack_level;
  logic [31:0]            read_data;

  // ---------------------------------------------------------------------------
  // Sample FIFO and segment setup
  // ---------------------------------------------------------------------------

  rast_sample_fifo u_fifo (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .dft_scan_en  (dft_scan_en),
    .core_ready   (core_ready),
    .smp_valid    (smp_valid),
    .smp_x        (smp_x),
    .smp_y        (smp_y),
    .smp_ready    (smp_ready),
    .out_valid    (fifo_valid),
    .out_x        (fifo_x),
    .out_y        (fifo_y),
    .out_ready    (fifo_ready),
    .fifo_full    (fifo_full),
    .event_sample (event_sample),
    .busy         (fifo_busy)
  );

  rast_segment_setup u_setup (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .dft_scan_en  (dft_scan_en),
    .in_valid     (fifo_valid),
    .in_x         (fifo_x),
    .in_y         (fifo_y),
    .in_ready     (fifo_ready),
    .cfg_draw     (cfg_draw),
    .seg_valid    (seg_valid),
    .seg_major    (seg_major),
    .seg_backward (seg_backward),
    .seg_column   (seg_column),
    .seg_count    (seg_count),
    .seg_minor    (seg_minor),
    .seg_slope    (seg_slope),
    .seg_ready    (seg_ready),
    .busy         (setup_busy)
  );

  // ---------------------------------------------------------------------------
  // Dispatcher and lanes
  // ---------------------------------------------------------------------------

  rast_lane_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .seg_valid      (seg_valid),
    .seg_ready      (seg_ready),
    .lane_idle      (lane_idle),
    .lane_next_free (lane_next_free),
    .lane_stepped   (lane_stepped),
    .lane_busy      (lane_busy),
    .lane_load      (lane_load),
    .fifo_busy      (fifo_busy),
    .setup_busy     (setup_busy),
    .event_segment  (event_segment),
    .event_steps    (event_steps),
    .front_busy     (front_busy)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rast_lane u_lane (
      .clk          (clk),
      .rst_n        (core_reset_n),
      .dft_scan_en  (dft_scan_en),
      .load         (lane_load[lane]),
      .seg_major    (seg_major),
      .seg_backward (seg_backward),
      .seg_column   (seg_column),
      .seg_count    (seg_count),
      .seg_minor    (seg_minor),
      .seg_slope    (seg_slope),
      .idle         (lane_idle[lane]),
      .next_free    (lane_next_free[lane]),
      .src_valid    (src_valid[2*lane +: 2]),
      .src_part     (src_part[4*lane +: 4]),
      .src_bank     (src_bank[4*lane +: 4]),
      .src_addr     (src_addr[20*lane +: 20]),
      .src_weight   (src_weight[32*lane +: 32]),
      .src_ready    (src_ready[2*lane +: 2]),
      .stepped      (lane_stepped[lane]),
      .busy         (lane_busy[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Update crossbar and spine
  // ---------------------------------------------------------------------------

  // The hardened partition takes no parameter override, so its queue depth is
  // repeated here for the credit counters
  localparam int QUEUE_DEPTH = 8;

  rast_update_xbar #(
    .LANES       (LANES),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_xbar (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .dft_scan_en   (dft_scan_en),
    .src_valid     (src_valid),
    .src_part      (src_part),
    .src_bank      (src_bank),
    .src_addr      (src_addr),
    .src_weight    (src_weight),
    .src_ready     (src_ready),
    .upd_valid     (xbar_valid),
    .upd_bank      (xbar_bank),
    .upd_addr      (xbar_addr),
    .upd_weight    (xbar_weight),
    .upd_credit    (xbar_credit),
    .event_updates (event_updates),
    .busy          (xbar_busy)
  );

  rast_spine_stage u_spine (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .dft_scan_en     (dft_scan_en),
    .upd_valid_in    (xbar_valid),
    .upd_bank_in     (xbar_bank),
    .upd_addr_in     (xbar_addr),
    .upd_weight_in   (xbar_weight),
    .upd_valid_out   (upd_valid),
    .upd_bank_out    (upd_bank),
    .upd_addr_out    (upd_addr),
    .upd_weight_out  (upd_weight),
    .credit_in       (upd_credit),
    .credit_out      (xbar_credit),
    .frame_start_in  (frame_start),
    .frame_start_out (frm_start)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  rast_part u_part_sw (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .upd_valid       (upd_valid[3:0]),
    .upd_bank        (upd_bank[7:0]),
    .upd_addr        (upd_addr[39:0]),
    .upd_weight      (upd_weight[63:0]),
    .upd_credit      (upd_credit[3:0]),
    .cfg_gain        (cfg_gain),
    .cfg_persist     (cfg_persist),
    .cfg_enable      (cfg_decay),
    .frm_start       (frm_start),
    .frm_valid       (frm_valid[0]),
    .frm_data        (frm_data[31:0]),
    .part_busy       (part_busy[0]),
    .part_clear_done (part_clear_done[0]),
    .dft_scan_en     (dft_scan_en),
    .dft_scan_in     (dft_scan_in[3:0]),
    .dft_scan_out    (dft_scan_out[3:0])
  );

  rast_part u_part_se (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .upd_valid       (upd_valid[7:4]),
    .upd_bank        (upd_bank[15:8]),
    .upd_addr        (upd_addr[79:40]),
    .upd_weight      (upd_weight[127:64]),
    .upd_credit      (upd_credit[7:4]),
    .cfg_gain        (cfg_gain),
    .cfg_persist     (cfg_persist),
    .cfg_enable      (cfg_decay),
    .frm_start       (frm_start),
    .frm_valid       (frm_valid[1]),
    .frm_data        (frm_data[63:32]),
    .part_busy       (part_busy[1]),
    .part_clear_done (part_clear_done[1]),
    .dft_scan_en     (dft_scan_en),
    .dft_scan_in     (dft_scan_in[7:4]),
    .dft_scan_out    (dft_scan_out[7:4])
  );

  rast_part u_part_nw (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .upd_valid       (upd_valid[11:8]),
    .upd_bank        (upd_bank[23:16]),
    .upd_addr        (upd_addr[119:80]),
    .upd_weight      (upd_weight[191:128]),
    .upd_credit      (upd_credit[11:8]),
    .cfg_gain        (cfg_gain),
    .cfg_persist     (cfg_persist),
    .cfg_enable      (cfg_decay),
    .frm_start       (frm_start),
    .frm_valid       (frm_valid[2]),
    .frm_data        (frm_data[95:64]),
    .part_busy       (part_busy[2]),
    .part_clear_done (part_clear_done[2]),
    .dft_scan_en     (dft_scan_en),
    .dft_scan_in     (dft_scan_in[11:8]),
    .dft_scan_out    (dft_scan_out[11:8])
  );

  rast_part u_part_ne (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .upd_valid       (upd_valid[15:12]),
    .upd_bank        (upd_bank[31:24]),
    .upd_addr        (upd_addr[159:120]),
    .upd_weight      (upd_weight[255:192]),
    .upd_credit      (upd_credit[15:12]),
    .cfg_gain        (cfg_gain),
    .cfg_persist     (cfg_persist),
    .cfg_enable      (cfg_decay),
    .frm_start       (frm_start),
    .frm_valid       (frm_valid[3]),
    .frm_data        (frm_data[127:96]),
    .part_busy       (part_busy[3]),
    .part_clear_done (part_clear_done[3]),
    .dft_scan_en     (dft_scan_en),
    .dft_scan_in     (dft_scan_in[15:12]),
    .dft_scan_out    (dft_scan_out[15:12])
  );

  // Top chains are stitched by the flow
  assign dft_scan_out[19:16] = '0;

  // ---------------------------------------------------------------------------
  // Frame control
  // ---------------------------------------------------------------------------

  rast_frame_ctrl u_frame (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .dft_scan_en    (dft_scan_en),
    .disp_strobe    (disp_strobe),
    .core_ready     (core_ready),
    .cfg_display    (cfg_display),
    .frame_start    (frame_start),
    .strobe_dropped (strobe_dropped),
    .status_frame   (status_frame),
    .part_data      (frm_data),
    .disp_valid     (disp_valid),
    .disp_last      (disp_last),
    .disp_data      (disp_data)
  );

  // ---------------------------------------------------------------------------
  // Control port and registers
  // ---------------------------------------------------------------------------

  rast_ctrl_port u_ctrl (
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .dft_scan_en   (dft_scan_en),
    .dft_test_mode (dft_test_mode),
    .ctrl_req      (ctrl_req),
    .ctrl_write    (ctrl_write),
    .ctrl_addr     (ctrl_addr),
    .ctrl_wdata    (ctrl_wdata[8:0]),
    .ctrl_ack      (ctrl_ack),
    .ctrl_rdata    (ctrl_rdata),
    .request_level (request_level),
    .hold_write    (hold_write),
    .hold_addr     (hold_addr),
    .hold_wdata    (hold_wdata),
    .ack_level     (ack_level),
    .read_data     (read_data),
    .core_ready    (core_ready)
  );

  rast_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .dft_scan_en       (dft_scan_en),
    .request_level     (request_level),
    .hold_write        (hold_write),
    .hold_addr         (hold_addr),
    .hold_wdata        (hold_wdata),
    .ack_level         (ack_level),
    .read_data         (read_data),
    .part_clear_done   (part_clear_done),
    .part_busy         (part_busy),
    .front_busy        (front_busy),
    .xbar_busy         (xbar_busy),
    .fifo_full         (fifo_full),
    .status_frame      (status_frame),
    .core_ready        (core_ready),
    .event_sample      (event_sample),
    .event_segment     (event_segment),
    .event_steps       (event_steps),
    .event_updates     (event_updates),
    .event_frame       (frame_start),
    .event_strobe_drop (strobe_dropped),
    .cfg_draw          (cfg_draw),
    .cfg_display       (cfg_display),
    .cfg_decay         (cfg_decay),
    .cfg_gain          (cfg_gain),
    .cfg_persist       (cfg_persist)
  );

endmodule
