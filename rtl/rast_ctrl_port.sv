// -----------------------------------------------------------------------------
// rast_ctrl_port.sv
// Control port handshake in the ctrl_clk domain
// -----------------------------------------------------------------------------

module rast_ctrl_port (
  input  logic         ctrl_clk,
  input  logic         ctrl_rst_n,
  input  logic         dft_scan_en,
  input  logic         dft_test_mode,

  // host side
  input  logic         ctrl_req,
  input  logic         ctrl_write,
  input  logic [5:0]   ctrl_addr,
  input  logic [8:0]   ctrl_wdata,
  output logic         ctrl_ack,
  output logic [31:0]  ctrl_rdata,

  // to the core domain
  output logic         request_level,
  output logic         hold_write,
  output logic [5:0]   hold_addr,
  output logic [8:0]   hold_wdata,

  // from the core domain
  input  logic         ack_level,
  input  logic [31:0]  read_data,
  input  logic         core_ready
);

  // ---------------------------------------------------------------------------
  // Reset and synchronizers
  // ---------------------------------------------------------------------------

  logic ctrl_reset_n;
  logic ack_sync;
  logic ready_sync;

  rast_reset_sync u_reset_sync (
    .clk       (ctrl_clk),
    .rst_n     (ctrl_rst_n),
    .test_mode (dft_test_mode),
    .rst_n_out (ctrl_reset_n)
  );

  // The acknowledge leaves reset high, so after a control reset no request
  // is taken until the core domain has closed any transfer it still holds.
  rast_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (ctrl_clk),
    .rst_n (ctrl_reset_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  rast_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk   (ctrl_clk),
    .rst_n (ctrl_reset_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  logic take;
  logic complete;

  assign take     = ctrl_req & ~ctrl_ack & ~request_level & ~ack_sync & ready_sync;
  assign complete = request_level & ack_sync;

  always_ff @(posedge ctrl_clk or negedge ctrl_reset_n) begin
    if (!ctrl_reset_n) begin
      request_level <= 1'b0;
      ctrl_ack      <= 1'b0;
    end else begin
      if (take) begin
        request_level <= 1'b1;
      end else if (complete) begin
        request_level <= 1'b0;
      end
      if (complete) begin
        ctrl_ack <= 1'b1;
      end else if (~ctrl_req) begin
        ctrl_ack <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request holding registers
  // ---------------------------------------------------------------------------

  // These have no reset, because the core domain may be sampling them. Only
  // the write data bits that a register uses are held.
  always_ff @(posedge ctrl_clk) begin
    if (take) begin
      hold_write <= ctrl_write;
      hold_addr  <= ctrl_addr;
      hold_wdata <= ctrl_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data register
  // ---------------------------------------------------------------------------

  // Gates stay open while the reset is asserted, so every flop is clocked
  // in reset even when the reset level was never seen to change.
  logic response_clk;

  rast_clock_gate u_response_gate (
    .clk         (ctrl_clk),
    .enable      (complete | ~ctrl_reset_n),
    .test_enable (dft_scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge ctrl_reset_n) begin
    if (!ctrl_reset_n) begin
      ctrl_rdata <= '0;
    end else begin
      ctrl_rdata <= read_data;
    end
  end

endmodule
