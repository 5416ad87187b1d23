// -----------------------------------------------------------------------------
// rast_frame_ctrl.sv
// Strobe, frame sequence and pixel output register
// -----------------------------------------------------------------------------

module rast_frame_ctrl (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          dft_scan_en,

  // east strobe
  input  logic          disp_strobe,

  // state of the core
  input  logic          core_ready,
  input  logic          cfg_display,

  // to the spine and the counters
  output logic          frame_start,
  output logic          strobe_dropped,
  output logic          status_frame,

  // frame words by part_id
  input  logic [127:0]  part_data,

  // east output
  output logic          disp_valid,
  output logic          disp_last,
  output logic [127:0]  disp_data
);

  // Frame word 0 comes back from the partitions five edges after the start
  // edge, so the first launch waits that long.
  localparam logic [2:0] LEAD_CYCLES = 3'd5;

  // ---------------------------------------------------------------------------
  // Strobe input flop
  // ---------------------------------------------------------------------------

  logic strobe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= disp_strobe;
    end
  end

  // ---------------------------------------------------------------------------
  // Start decision
  // ---------------------------------------------------------------------------

  logic running;
  logic frame_busy;

  assign frame_busy     = running | disp_valid;
  assign frame_start    = strobe_q & core_ready & cfg_display & ~frame_busy;
  assign strobe_dropped = strobe_q & ~frame_start;
  assign status_frame   = frame_busy;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // Gates stay open while the reset is asserted, so every flop is clocked
  // in reset even when the reset level was never seen to change.
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = strobe_q | frame_busy | ~rst_n;

  rast_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (dft_scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Frame sequence
  // ---------------------------------------------------------------------------

  logic [2:0]  lead;
  logic [11:0] word;
  logic        launch;
  logic        last_word;

  assign launch    = running & (lead == '0);
  assign last_word = (word == 12'hfff);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      lead    <= '0;
      word    <= '0;
    end else if (frame_start) begin
      running <= 1'b1;
      lead    <= LEAD_CYCLES;
      word    <= '0;
    end else if (launch) begin
      running <= ~last_word;
      word    <= word + 1'b1;
    end else if (running) begin
      lead <= lead - 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot permutation
  // ---------------------------------------------------------------------------

  // row hash bits 1:0, H columns 1, 3, 6 and 12
  logic [1:0]   swap;
  logic [127:0] slot_data;

  assign swap[0] = word[4] ^ word[5];
  assign swap[1] = word[5] ^ word[6];

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [31:0] selected;

    always_comb begin
      case (2'(slot) ^ swap)
        2'd0:    selected = part_data[31:0];
        2'd1:    selected = part_data[63:32];
        2'd2:    selected = part_data[95:64];
        default: selected = part_data[127:96];
      endcase
    end

    assign slot_data[32*slot +: 32] = selected;
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
      disp_last  <= 1'b0;
      disp_data  <= '0;
    end else begin
      disp_valid <= launch;
      disp_last  <= launch & last_word;
      disp_data  <= slot_data;
    end
  end

endmodule
