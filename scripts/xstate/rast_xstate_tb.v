// -----------------------------------------------------------------------------
// rast_xstate_tb.v
// Four-state reset check of rast_top outputs
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module rast_xstate_tb;

  // ===== Ports ===============================================================

  reg          clk           = 1'b0;
  reg          ctrl_clk      = 1'b0;
  reg          rst_n         = 1'bx;
  reg          ctrl_rst_n    = 1'bx;
  reg          smp_valid     = 1'bx;
  reg  [11:0]  smp_x         = 12'bx;
  reg  [11:0]  smp_y         = 12'bx;
  reg          disp_strobe   = 1'bx;
  reg          ctrl_req      = 1'bx;
  reg          ctrl_write    = 1'bx;
  reg  [5:0]   ctrl_addr     = 6'bx;
  reg  [31:0]  ctrl_wdata    = 32'bx;
  reg          dft_scan_en   = 1'b0;
  reg          dft_test_mode = 1'b0;
  reg  [19:0]  dft_scan_in   = 20'bx;
  wire         smp_ready;
  wire         disp_valid;
  wire         disp_last;
  wire [127:0] disp_data;
  wire         ctrl_ack;
  wire [31:0]  ctrl_rdata;
  wire [19:0]  dft_scan_out;

  rast_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_x         (smp_x),
    .smp_y         (smp_y),
    .smp_ready     (smp_ready),
    .disp_strobe   (disp_strobe),
    .disp_valid    (disp_valid),
    .disp_last     (disp_last),
    .disp_data     (disp_data),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .ctrl_req      (ctrl_req),
    .ctrl_write    (ctrl_write),
    .ctrl_addr     (ctrl_addr),
    .ctrl_wdata    (ctrl_wdata),
    .ctrl_ack      (ctrl_ack),
    .ctrl_rdata    (ctrl_rdata),
    .dft_scan_en   (dft_scan_en),
    .dft_test_mode (dft_test_mode),
    .dft_scan_in   (dft_scan_in),
    .dft_scan_out  (dft_scan_out)
  );

  // ===== Clocks ==============================================================

  always #5.0 clk = ~clk;

  // Control clock at an odd phase to clk
  initial begin
    #13.7;
    forever begin
      ctrl_clk = 1'b1;
      #20.0;
      ctrl_clk = 1'b0;
      #20.0;
    end
  end

  // ===== Output monitor ======================================================

  reg          watching      = 1'b0;
  integer      failures      = 0;
  reg  [5:0]   unknown_seen  = 6'b0;
  reg  [255:0] phase         = "start";

  task report_unknown;
    input integer index;
    input [127:0] name;
    input [127:0] value;
    begin
      failures = failures + 1;
      if (!unknown_seen[index]) begin
        unknown_seen[index] = 1'b1;
        $display("XSTATE unknown %0s = %0h at %0t (%0s)", name, value, $time, phase);
      end
    end
  endtask

  // Outputs are read half a cycle after their launching edge
  always @(negedge clk) begin
    if (watching) begin
      if (^smp_ready  === 1'bx) report_unknown(0, "smp_ready", smp_ready);
      if (^disp_valid === 1'bx) report_unknown(1, "disp_valid", disp_valid);
      if (^disp_last  === 1'bx) report_unknown(2, "disp_last", disp_last);
      if (^disp_data  === 1'bx) report_unknown(3, "disp_data", disp_data);
    end
  end

  always @(negedge ctrl_clk) begin
    if (watching) begin
      if (^ctrl_ack   === 1'bx) report_unknown(4, "ctrl_ack", ctrl_ack);
      if (^ctrl_rdata === 1'bx) report_unknown(5, "ctrl_rdata", ctrl_rdata);
    end
  end

  task wait_clk;
    input integer cycles;
    integer count;
    begin
      for (count = 0; count < cycles; count = count + 1) begin
        @(posedge clk);
      end
      #1;
    end
  endtask

  task wait_ctrl;
    input integer cycles;
    integer count;
    begin
      for (count = 0; count < cycles; count = count + 1) begin
        @(posedge ctrl_clk);
      end
      #1;
    end
  endtask

  // Every output must be known at each checkpoint, not only in between
  task checkpoint;
    input [255:0] name;
    begin
      phase = name;
      if ((^{smp_ready, disp_valid, disp_last, disp_data, ctrl_ack, ctrl_rdata}) === 1'bx) begin
        $display("XSTATE unknown outputs at checkpoint %0s", name);
        failures = failures + 1;
      end else begin
        $display("XSTATE checkpoint %0s: all outputs known at %0t", name, $time);
      end
    end
  endtask

  task finish;
    begin
      if (failures == 0) begin
        $display("XSTATE PASS");
      end else begin
        $display("XSTATE failures: %0d", failures);
        $display("XSTATE FAIL");
      end
      $finish;
    end
  endtask

  // ===== Watchdog ============================================================

  initial begin
    #200000;
    $display("XSTATE watchdog at %0t in %0s", $time, phase);
    $display("XSTATE FAIL");
    $finish;
  end

  // ===== Sequence ============================================================

  integer timeout;
  reg     reset_unknown;

  initial begin
    $timeformat(-9, 0, " ns", 0);

    // Every flop, memory and input starts unknown
    wait_clk(3);

    // Both resets with clocks running. The host drives its requests low.
    phase = "reset";
    reset_unknown = $test$plusargs("reset_unknown");
    if (!reset_unknown) begin
      rst_n = 1'b0;
    end
    ctrl_rst_n  = 1'b0;
    smp_valid   = 1'b0;
    disp_strobe = 1'b0;
    ctrl_req    = 1'b0;
    wait_ctrl(3);
    if (!reset_unknown) begin
      rst_n = 1'b1;
    end
    ctrl_rst_n = 1'b1;

    // Synchronizers release on the second edge
    wait_ctrl(4);
    checkpoint("after reset release");
    watching = 1'b1;

    // Raster clear of 1,024 cycles
    phase   = "clear";
    timeout = 0;
    while (smp_ready !== 1'b1 && timeout < 1200) begin
      wait_clk(1);
      timeout = timeout + 1;
    end
    if (smp_ready !== 1'b1) begin
      $display("XSTATE smp_ready not high %0d cycles after reset", timeout);
      failures = failures + 1;
      finish;
    end
    wait_clk(4);
    checkpoint("after clear");

    // One control read (ID)
    phase      = "control read";
    @(posedge ctrl_clk);
    #1;
    ctrl_write = 1'b0;
    ctrl_addr  = 6'd10;
    ctrl_req   = 1'b1;
    timeout    = 0;
    while (ctrl_ack !== 1'b1 && timeout < 20) begin
      wait_ctrl(1);
      timeout = timeout + 1;
    end
    if (ctrl_ack !== 1'b1) begin
      $display("XSTATE ctrl_ack not high %0d ctrl_clk cycles after ctrl_req", timeout);
      failures = failures + 1;
    end
    $display("XSTATE read ID = %h", ctrl_rdata);
    ctrl_req   = 1'b0;
    ctrl_write = 1'bx;
    ctrl_addr  = 6'bx;
    wait_ctrl(8);

    // Two samples, so one segment runs through a lane and the raster
    phase = "samples";
    @(negedge clk);
    smp_valid = 1'b1;
    smp_x     = 12'h105;
    smp_y     = 12'h208;
    @(posedge clk);
    while (smp_ready !== 1'b1) @(posedge clk);
    #1;
    smp_x     = 12'h3a0;
    smp_y     = 12'h251;
    @(posedge clk);
    while (smp_ready !== 1'b1) @(posedge clk);
    #1;
    smp_valid = 1'b0;
    smp_x     = 12'bx;
    smp_y     = 12'bx;
    wait_clk(200);
    checkpoint("after samples");

    // One frame, so the cleared raster is read out
    phase = "frame";
    @(negedge clk);
    disp_strobe = 1'b1;
    @(negedge clk);
    disp_strobe = 1'b0;
    timeout     = 0;
    while (disp_last !== 1'b1 && timeout < 4200) begin
      wait_clk(1);
      timeout = timeout + 1;
    end
    if (disp_last !== 1'b1) begin
      $display("XSTATE disp_last not seen %0d cycles after the strobe", timeout);
      failures = failures + 1;
    end
    wait_clk(20);
    checkpoint("after frame");

    finish;
  end

endmodule
