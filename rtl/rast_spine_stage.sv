// -----------------------------------------------------------------------------
// rast_spine_stage.sv
// Mid-spine register for updates, credits and frame start
// -----------------------------------------------------------------------------

module rast_spine_stage (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          dft_scan_en,

  // updates from the crossbar
  input  logic [15:0]   upd_valid_in,
  input  logic [31:0]   upd_bank_in,
  input  logic [159:0]  upd_addr_in,
  input  logic [255:0]  upd_weight_in,

  // updates to the partitions
  output logic [15:0]   upd_valid_out,
  output logic [31:0]   upd_bank_out,
  output logic [159:0]  upd_addr_out,
  output logic [255:0]  upd_weight_out,

  // credits back from the partitions
  input  logic [15:0]   credit_in,
  output logic [15:0]   credit_out,

  // frame start
  input  logic          frame_start_in,
  output logic          frame_start_out
);

  // ---------------------------------------------------------------------------
  // Valid, credit and frame start
  // ---------------------------------------------------------------------------

  // Gates stay open while the reset is asserted, so every flop is clocked
  // in reset even when the reset level was never seen to change.
  logic control_enable;
  logic control_clk;

  assign control_enable = (|upd_valid_in)
                        | (|upd_valid_out)
                        | (|credit_in)
                        | (|credit_out)
                        | frame_start_in
                        | frame_start_out
                        | ~rst_n;

  rast_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (dft_scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid_out   <= '0;
      credit_out      <= '0;
      frame_start_out <= 1'b0;
    end else begin
      upd_valid_out   <= upd_valid_in;
      credit_out      <= credit_in;
      frame_start_out <= frame_start_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Update data, one gate per partition
  // ---------------------------------------------------------------------------

  for (genvar part = 0; part < 4; part++) begin : g_part
    logic        data_clk;
    logic [7:0]  bank_q;
    logic [39:0] addr_q;
    logic [63:0] weight_q;

    rast_clock_gate u_data_gate (
      .clk         (clk),
      .enable      ((|upd_valid_in[4*part +: 4]) | ~rst_n),
      .test_enable (dft_scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_q   <= '0;
        addr_q   <= '0;
        weight_q <= '0;
      end else begin
        bank_q   <= upd_bank_in[8*part +: 8];
        addr_q   <= upd_addr_in[40*part +: 40];
        weight_q <= upd_weight_in[64*part +: 64];
      end
    end

    assign upd_bank_out[8*part +: 8]     = bank_q;
    assign upd_addr_out[40*part +: 40]   = addr_q;
    assign upd_weight_out[64*part +: 64] = weight_q;
  end

endmodule
