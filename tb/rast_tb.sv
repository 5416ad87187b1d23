// -----------------------------------------------------------------------------
// rast_tb.sv
// Self-checking testbench of rast_top
// -----------------------------------------------------------------------------

module rast_tb;

  import rast_tb_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Ports and clocks
  // ===========================================================================

  logic         clk           = 1'b0;
  logic         rst_n         = 1'b1;
  logic         smp_valid     = 1'b0;
  logic [11:0]  smp_x         = '0;
  logic [11:0]  smp_y         = '0;
  logic         smp_ready;
  logic         disp_strobe   = 1'b0;
  logic         disp_valid;
  logic         disp_last;
  logic [127:0] disp_data;
  logic         ctrl_clk      = 1'b0;
  logic         ctrl_rst_n    = 1'b1;
  logic         ctrl_req      = 1'b0;
  logic         ctrl_write    = 1'b0;
  logic [5:0]   ctrl_addr     = '0;
  logic [31:0]  ctrl_wdata    = '0;
  logic         ctrl_ack;
  logic [31:0]  ctrl_rdata;
  logic         dft_scan_en   = 1'b0;
  logic         dft_test_mode = 1'b0;
  logic [19:0]  dft_scan_in   = '0;
  logic [19:0]  dft_scan_out;

  rast_top dut (.*);

  real clk_period_ns   = 10.0;
  real ctrl_period_ns  = 40.0;
  real ctrl_stretch_ns = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 10.0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Control clock starts at an odd phase. The reset runs stretch one low
  // phase at a time to move it against clk.
  initial begin
    #(13.7);
    forever begin
      ctrl_clk = 1'b1;
      #(ctrl_period_ns / 2.0);
      ctrl_clk = 1'b0;
      #(ctrl_period_ns / 2.0 + ctrl_stretch_ns);
      ctrl_stretch_ns = 0.0;
    end
  end

  // ===========================================================================
  // Register map and fixed numbers
  // ===========================================================================

  localparam int REG_CONTROL      = 0;
  localparam int REG_GAIN         = 1;
  localparam int REG_PERSIST      = 2;
  localparam int REG_STATUS       = 3;
  localparam int REG_SAMPLES      = 4;
  localparam int REG_SEGMENTS     = 5;
  localparam int REG_STEPS        = 6;
  localparam int REG_UPDATES      = 7;
  localparam int REG_FRAMES       = 8;
  localparam int REG_STROBE_DROPS = 9;
  localparam int REG_ID           = 10;

  localparam int          LANES         = 6;
  localparam logic [31:0] ID_VALUE      = {16'h5241, 8'(LANES), 8'h01};
  localparam int          CLEAR_CYCLES  = 1024;
  localparam int          FRAME_WORDS   = 4096;
  localparam int          LATENCY       = 7;
  localparam int          LATENCY_LIMIT = 9;
  localparam int          ACK_LIMIT     = 10;
  localparam int          PORT_SAMPLES  = 1500;
  localparam int          PORT_WINDOW   = 100;
  localparam int          PORT_MINIMUM  = 90;

  localparam int SOURCE_NONE   = 0;
  localparam int SOURCE_RANDOM = 1;
  localparam int SOURCE_LOCAL  = 2;
  localparam int SOURCE_WAVE   = 3;
  localparam int SOURCE_LIST   = 4;

  // ===========================================================================
  // Bench state
  // ===========================================================================

  raster_model  model;
  random_source generator;
  random_source noise;
  bit           bus_noise = 1'b1;
  string        test_name;
  longint       edge_count  = 0;
  longint       watchdog_cycles = 200000;
  longint       watchdog_limit  = 0;
  int           error_count = 0;
  string        first_error = "";
  event         engine_done;

  // register shadows
  logic [2:0]  shadow_control = 3'b111;
  logic [3:0]  shadow_gain    = 4'd1;
  logic [7:0]  shadow_persist = 8'hff;
  logic [2:0]  saved_control;
  logic [3:0]  saved_gain;
  logic [7:0]  saved_persist;
  bit          alternative_valid [64];
  logic [31:0] alternative_value [64];

  // core reset and clear
  bit     core_up       = 1'b0;
  bit     core_up_rose  = 1'b0;
  bit     release_known = 1'b0;
  bit     clear_late    = 1'b0;
  int     clear_length  = -1;
  longint release_edge  = 0;
  int     core_resets   = 0;

  // frames
  bit     frame_active        = 1'b0;
  bit     frame_waiting       = 1'b0;
  bit     frame_running       = 1'b0;
  bit     frame_exact         = 1'b0;
  bit     frame_require_exact = 1'b0;
  longint frame_strobe_edge   = 0;
  int     frame_cycle         = 0;
  int     frame_errors        = 0;
  int     frames_started      = 0;
  int     frames_done         = 0;
  int     frames_exact        = 0;
  int     latency_worst       = -1;

  // strobes
  bit     strobe_request  = 1'b0;
  bit     strobe_on_up    = 1'b0;
  bit     strobe_on_last  = 1'b0;
  longint strobe_targets [$];
  int     strobes_ignored = 0;

  // samples
  int     source_kind     = SOURCE_NONE;
  int     source_interval = 1;
  int     source_gap_pct  = 0;
  int     source_timer    = 0;
  int     source_left     = -1;
  int     local_x         = 0;
  int     local_y         = 0;
  int     local_width     = 4096;
  int     local_height    = 4096;
  real    wave_phase      = 0.0;
  real    wave_step       = 0.05;
  int     list_x [$];
  int     list_y [$];
  bit     head_valid      = 1'b0;
  int     head_x          = 0;
  int     head_y          = 0;
  longint accepted_total  = 0;
  longint full_cycles     = 0;

  // control transfers
  bit        transfer_active  = 1'b0;
  bit        ctrl_abort       = 1'b0;
  bit        ctrl_checks_on   = 1'b0;
  bit        last_completed   = 1'b0;
  bit        last_straddled   = 1'b0;
  bit        last_ack_up      = 1'b0;
  longint    last_req_edge    = 0;
  longint    last_ack_edge    = 0;
  int        ack_worst        = 0;
  int        transfers        = 0;
  counters_t last_begin;
  counters_t last_end;

  // status windows, sampled every clk cycle of a transfer
  bit window_open       = 1'b0;
  bit window_ready_high = 1'b0;
  bit window_ready_low  = 1'b0;
  bit window_frame_on   = 1'b0;
  bit window_frame_off  = 1'b0;
  bit window_core_up    = 1'b0;

  // golden case
  logic [23:0]  golden_trace [0:320];
  logic [31:0]  golden_image [0:16383];
  logic [31:0]  golden_frame2 [0:16383];
  bit           golden_check  = 1'b0;
  int           golden_pass   = 0;
  int           golden_errors = 0;

  // quiet outputs
  bit           quiet_check = 1'b0;
  logic         quiet_ready;
  logic [127:0] quiet_data;

  always @(posedge clk) edge_count <= edge_count + 1;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25) begin
      $display("ERROR %0.1f ns, cycle %0d: %s", $realtime, edge_count, message);
    end
    if (error_count == 1) first_error = message;
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0.1f ns, cycle %0d: %s", $realtime, edge_count, message);
  endfunction

  task automatic finish_run();
    if (latency_worst >= 0) $display("FIGURE frame_latency_cycles %0d", latency_worst);
    $display("FIGURE cycles %0d", edge_count);
    note($sformatf("%0d samples accepted, %0d frames checked (%0d exact), %0d strobes ignored",
                   accepted_total, frames_done, frames_exact, strobes_ignored));
    note($sformatf("longest wait for ctrl_ack with the core ready: %0d ctrl_clk cycles", ack_worst));
    if (error_count > 0) begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, error_count, first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ===========================================================================
  // Sample source
  // ===========================================================================

  function automatic int clamp(int value);
    return (value < 0) ? 0 : ((value > 4095) ? 4095 : value);
  endfunction

  function automatic void source_draw();
    head_valid = 1'b1;
    case (source_kind)
      SOURCE_RANDOM: begin
        head_x = generator.below(4096);
        head_y = generator.below(4096);
      end
      SOURCE_LOCAL: begin
        head_x = clamp(local_x + generator.below(local_width));
        head_y = clamp(local_y + generator.below(local_height));
      end
      SOURCE_WAVE: begin
        wave_phase = wave_phase + wave_step;
        head_x = clamp(2048 + int'(2040.0 * $sin(wave_phase)));
        head_y = clamp(2048 + int'(2040.0 * $sin(1.37 * wave_phase + 0.6)));
      end
      SOURCE_LIST: begin
        if (list_x.size() > 0) begin
          head_x = list_x.pop_front();
          head_y = list_y.pop_front();
        end else begin
          head_valid = 1'b0;
        end
      end
      default: head_valid = 1'b0;
    endcase
  endfunction

  // ===========================================================================
  // Cycle engine
  // ===========================================================================

  // Runs at every falling edge of clk. Outputs seen here were launched at the
  // last rising edge, and inputs driven here are sampled at the next one.

  // The clear has one length, so smp_ready rises the same number of cycles
  // after every release, whether the synchronizer or test mode ended the reset.
  function automatic void check_clear_length(int length);
    if (clear_length < 0) begin
      clear_length = length;
    end else if (length != clear_length) begin
      fail($sformatf("smp_ready rose %0d cycles after the core left reset, %0d cycles after an earlier reset",
                     length, clear_length));
    end
  endfunction

  function automatic string frame_kind();
    if (frame_exact) return "exact";
    return "bounded";
  endfunction

  function automatic void engine_outputs();
    string note_text;
    int    errors;
    int    latency;

    core_up_rose = 1'b0;
    if (edge_count < 4) return;

    // reset and clear
    if (!rst_n) begin
      if (smp_ready) fail("smp_ready high while rst_n is low");
      if (disp_valid || disp_last) fail("disp_valid or disp_last high while rst_n is low");
    end else if (!core_up) begin
      if (disp_valid || disp_last) fail("disp_valid or disp_last high during the raster clear");
      if (smp_ready) begin
        if (!release_known || edge_count < release_edge + CLEAR_CYCLES) begin
          fail($sformatf("smp_ready rose %0d cycles after the core left reset, before the clear of %0d cycles ended",
                         edge_count - release_edge, CLEAR_CYCLES));
        end
        if (!clear_late) begin
          note($sformatf("clear ended, smp_ready high %0d cycles after the core left reset",
                         edge_count - release_edge));
          check_clear_length(int'(edge_count - release_edge));
        end
        core_up      = 1'b1;
        core_up_rose = 1'b1;
      end else if (release_known && !clear_late && edge_count > release_edge + CLEAR_CYCLES + 64) begin
        fail("smp_ready still low 64 cycles after the raster clear should have ended");
        clear_late = 1'b1;
      end
    end

    // frame words
    if (disp_valid) begin
      if (frame_waiting) begin
        latency = int'(edge_count - frame_strobe_edge);
        if (latency > latency_worst) latency_worst = latency;
        if (latency != LATENCY) begin
          fail($sformatf("frame latency %0d cycles, specified %0d (limit %0d)", latency, LATENCY, LATENCY_LIMIT));
        end
        frame_waiting = 1'b0;
        frame_running = 1'b1;
        frame_cycle   = 0;
        frame_errors  = 0;
      end
      if (frame_running) begin
        errors = model.check_word(frame_cycle, disp_data, note_text);
        if (errors > 0) begin
          if (frame_errors == 0) begin
            fail($sformatf("frame %0d (%s), cycle %0d: %s", frames_started, frame_kind(),
                           frame_cycle, note_text));
          end
          frame_errors += errors;
        end
        if (golden_check) begin
          logic [127:0] expected;
          for (int i = 0; i < 4; i++) begin
            expected[32*i +: 32] = (golden_pass == 0) ? golden_image[4 * frame_cycle + i]
                                                      : golden_frame2[4 * frame_cycle + i];
          end
          if (disp_data !== expected) begin
            if (golden_errors == 0) begin
              fail($sformatf("golden frame %0d, cycle %0d: disp_data %032x, stored image %032x",
                             golden_pass + 1, frame_cycle, disp_data, expected));
            end
            golden_errors++;
          end
        end
        if (disp_last != (frame_cycle == FRAME_WORDS - 1)) begin
          fail($sformatf("disp_last is %0d in frame cycle %0d", disp_last, frame_cycle));
        end
        if (frame_cycle == FRAME_WORDS - 1) begin
          frame_running = 1'b0;
          frame_active  = 1'b0;
          frames_done++;
          if (frame_exact) frames_exact++;
          if (frame_errors > 0) begin
            fail($sformatf("frame %0d: %0d pixels outside the model's bounds", frames_started, frame_errors));
          end
          if (golden_check) begin
            if (golden_errors > 0) fail($sformatf("golden frame %0d: %0d words differ", golden_pass + 1, golden_errors));
            else note($sformatf("golden frame %0d matches the stored image", golden_pass + 1));
            golden_check  = 1'b0;
            golden_errors = 0;
          end
          note($sformatf("frame %0d checked, %s, %0d pixels open between bounds", frames_started,
                         frame_kind(), frame_exact ? 0 : model.uncertain_pixels()));
        end
        frame_cycle++;
      end else begin
        fail("disp_valid high with no frame started");
      end
    end else begin
      if (disp_last) fail("disp_last high without disp_valid");
      if (frame_running) begin
        fail($sformatf("disp_valid low in frame cycle %0d", frame_cycle));
        frame_running = 1'b0;
        frame_active  = 1'b0;
        frames_done++;
      end
      if (frame_waiting && edge_count - frame_strobe_edge > 16) begin
        fail("no frame word within 16 cycles of a strobe that should start a frame");
        frame_waiting = 1'b0;
        frame_active  = 1'b0;
        frames_done++;
      end
    end

    // quiet outputs
    if (quiet_check) begin
      if (smp_ready !== quiet_ready || disp_data !== quiet_data || disp_valid || disp_last) begin
        fail("an output moved while the design was idle");
        quiet_check = 1'b0;
      end
    end
  endfunction

  function automatic void engine_samples();
    bit ready;

    ready = smp_ready;
    if (core_up && rst_n && !ready) full_cycles++;

    // next sample
    if (!head_valid) begin
      source_timer++;
      if (source_kind != SOURCE_NONE && source_left != 0 && source_timer >= source_interval) begin
        if (source_gap_pct == 0 || generator.below(100) >= source_gap_pct) begin
          source_draw();
          if (head_valid) begin
            source_timer = 0;
            if (source_left > 0) source_left--;
          end
        end
      end
    end

    // offer, with noise on the idle bus
    smp_valid = head_valid;
    smp_x     = head_valid ? 12'(head_x) : (bus_noise ? 12'(noise.below(4096)) : 12'd0);
    smp_y     = head_valid ? 12'(head_y) : (bus_noise ? 12'(noise.below(4096)) : 12'd0);

    // accepted at the next edge
    if (head_valid && ready && rst_n) begin
      model.accept(head_x, head_y, shadow_control[0], int'(shadow_gain));
      accepted_total++;
      head_valid = 1'b0;
    end
  endfunction

  function automatic void start_strobe(longint strobe_edge);
    string reason;
    if (rst_n && core_up && !frame_active && shadow_control[1]) begin
      frame_exact       = model.start_frame(shadow_control[2], int'(shadow_persist));
      frame_active      = 1'b1;
      frame_waiting     = 1'b1;
      frame_strobe_edge = strobe_edge;
      frames_started++;
      if (frame_require_exact && !frame_exact) fail("frame meant to be exact was taken with hits pending");
      frame_require_exact = 1'b0;
    end else begin
      reason = !rst_n ? "reset" : (!core_up ? "clear" : (frame_active ? "frame" : "DISPLAY 0"));
      if (rst_n && release_known && strobe_edge > release_edge) model.count.drops++;
      strobes_ignored++;
      note($sformatf("strobe at cycle %0d ignored (%s)", strobe_edge, reason));
    end
  endfunction

  function automatic void engine_strobe();
    bit fire;
    fire = strobe_request;
    strobe_request = 1'b0;
    if (strobe_on_up && core_up_rose) begin
      fire         = 1'b1;
      strobe_on_up = 1'b0;
    end
    if (strobe_on_last && disp_valid && disp_last) begin
      fire           = 1'b1;
      strobe_on_last = 1'b0;
    end
    foreach (strobe_targets[i]) begin
      if (strobe_targets[i] == edge_count + 1) fire = 1'b1;
    end
    disp_strobe = fire;
    if (fire) start_strobe(edge_count + 1);
  endfunction

  function automatic void engine_window();
    if (!window_open) return;
    if (smp_ready) window_ready_low = 1'b0;
    else window_ready_high = 1'b0;
    if (frame_active) window_frame_off = 1'b0;
    else window_frame_on = 1'b0;
    if (!core_up || !rst_n) window_core_up = 1'b0;
  endfunction

  always @(negedge clk) begin
    engine_outputs();
    engine_samples();
    engine_strobe();
    engine_window();
    if (edge_count > watchdog_cycles || (watchdog_limit > 0 && edge_count > watchdog_limit)) begin
      fail($sformatf("watchdog: run still going after %0d cycles", edge_count));
      finish_run();
    end
    if (error_count >= 60) finish_run();
    -> engine_done;
  end

  task automatic cycles(int count);
    repeat (count) @(engine_done);
  endtask

  // ===========================================================================
  // Control port
  // ===========================================================================

  always @(negedge ctrl_clk) begin
    if (ctrl_checks_on) begin
      if (!ctrl_rst_n && ctrl_ack) fail("ctrl_ack high while ctrl_rst_n is low");
      else if (ctrl_ack && !transfer_active) fail("ctrl_ack high with no transfer in progress");
    end
  end

  // One agent process runs every transfer, so the runs share one copy of
  // the handshake.
  localparam int AGENT_RAW   = 0;
  localparam int AGENT_READ  = 1;
  localparam int AGENT_WRITE = 2;

  bit          agent_busy  = 1'b0;
  int          agent_mode  = AGENT_RAW;
  bit          agent_write = 1'b0;
  int          agent_index = 0;
  logic [31:0] agent_data  = '0;
  logic [31:0] agent_rdata = '0;

  initial begin
    forever begin
      wait (agent_busy);
      agent_transfer();
      if (agent_mode == AGENT_READ) finish_read();
      if (agent_mode == AGENT_WRITE) finish_write();
      agent_busy = 1'b0;
    end
  end

  task automatic agent_call(input int mode, input bit write, input int index, input logic [31:0] data,
                            output logic [31:0] rdata);
    agent_mode  = mode;
    agent_write = write;
    agent_index = index;
    agent_data  = data;
    agent_busy  = 1'b1;
    wait (!agent_busy);
    rdata = agent_rdata;
  endtask

  task automatic ctrl_transfer(input bit write, input int index, input logic [31:0] data,
                               output logic [31:0] rdata);
    agent_call(AGENT_RAW, write, index, data, rdata);
  endtask

  // Four-phase transfer. A control reset during it sets ctrl_abort, and the
  // transfer then ends without an acknowledge.
  task automatic agent_transfer();
    bit          write;
    int          index;
    logic [31:0] data;
    logic [31:0] rdata;
    int          waited;
    int          ready_waited;
    int          resets_before;
    bit          late_reported;

    write          = agent_write;
    index          = agent_index;
    data           = agent_data;
    last_completed = 1'b0;
    rdata          = '0;
    agent_rdata    = '0;
    @(negedge ctrl_clk);
    while (ctrl_ack || !ctrl_rst_n) @(negedge ctrl_clk);

    // request
    resets_before     = core_resets;
    ctrl_abort        = 1'b0;
    ctrl_write        = write;
    ctrl_addr         = 6'(index);
    ctrl_wdata        = data;
    ctrl_req          = 1'b1;
    transfer_active   = 1'b1;
    last_begin        = model.snapshot();
    last_req_edge     = edge_count;
    window_ready_high = 1'b1;
    window_ready_low  = 1'b1;
    window_frame_on   = 1'b1;
    window_frame_off  = 1'b1;
    window_core_up    = 1'b1;
    window_open       = 1'b1;

    // acknowledge
    waited        = 0;
    ready_waited  = 0;
    late_reported = 1'b0;
    forever begin
      @(negedge ctrl_clk);
      if (ctrl_abort) begin
        window_open     = 1'b0;
        transfer_active = 1'b0;
        return;
      end
      waited++;
      if (core_up && rst_n) ready_waited++;
      else ready_waited = 0;
      if (ctrl_ack) break;
      if (ready_waited > ACK_LIMIT && !late_reported) begin
        fail($sformatf("ctrl_ack not high within %0d ctrl_clk cycles of ctrl_req (index %0d)", ACK_LIMIT, index));
        late_reported = 1'b1;
      end
      if (waited > 2000) begin
        fail($sformatf("ctrl_ack never rose (index %0d)", index));
        ctrl_req        = 1'b0;
        window_open     = 1'b0;
        transfer_active = 1'b0;
        return;
      end
    end
    if (ready_waited > ack_worst && core_resets == resets_before) ack_worst = ready_waited;
    rdata           = ctrl_rdata;
    agent_rdata     = rdata;
    window_open     = 1'b0;
    last_end        = model.snapshot();
    last_ack_edge   = edge_count;
    last_straddled  = core_resets != resets_before;
    last_ack_up     = core_up && rst_n;
    last_completed  = 1'b1;
    transfers++;

    // the host keeps ctrl_req up for a while on some transfers
    repeat (transfers % 3) begin
      @(negedge ctrl_clk);
      if (ctrl_abort) begin
        transfer_active = 1'b0;
        return;
      end
      if (!ctrl_ack) fail("ctrl_ack fell while ctrl_req was high");
      if (ctrl_rdata !== rdata) fail("ctrl_rdata changed while ctrl_ack was high");
    end
    ctrl_req = 1'b0;

    // release
    waited = 0;
    forever begin
      @(negedge ctrl_clk);
      if (ctrl_abort) begin
        transfer_active = 1'b0;
        return;
      end
      if (!ctrl_ack) break;
      if (ctrl_rdata !== rdata) fail("ctrl_rdata changed while ctrl_ack was high");
      waited++;
      if (waited > ((core_up && rst_n) ? ACK_LIMIT : 2000)) begin
        fail("ctrl_ack did not fall after ctrl_req fell");
        break;
      end
    end
    transfer_active = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Register checks
  // ---------------------------------------------------------------------------

  function automatic void check_range(string name, logic [31:0] value, longint lower, longint upper);
    if (longint'(value) < lower || longint'(value) > upper) begin
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, lower, upper));
    end
  endfunction

  function automatic void check_status(logic [31:0] value);
    bit exact_window;
    exact_window = last_begin.drained && last_begin.next_sample == last_end.next_sample;
    if (value[31:4] != 0 || value[0]) fail($sformatf("STATUS reads 0x%08x, reserved bits set", value));
    if (window_frame_on && !value[1]) fail("STATUS.FRAME read 0 during a frame");
    if (window_frame_off && value[1]) fail("STATUS.FRAME read 1 with no frame");
    if (window_frame_on && !value[2]) fail("STATUS.BUSY read 0 during a frame");
    if (exact_window && window_frame_off && value[2]) begin
      fail("STATUS.BUSY read 1 with no frame, every sample drawn and none accepted since");
    end
    if (window_core_up && window_ready_low && !value[2]) fail("STATUS.BUSY read 0 while the sample FIFO was full");
    if (window_core_up && window_ready_low && !value[3]) fail("STATUS.FIFO_FULL read 0 while smp_ready was low");
    if (window_ready_high && value[3]) fail("STATUS.FIFO_FULL read 1 while smp_ready was high");
    if (!value[2]) model.confirm(last_begin.next_sample);
  endfunction

  function automatic void check_counter(int index, logic [31:0] value);
    bit exact_window;
    exact_window = last_begin.drained && last_begin.next_sample == last_end.next_sample;
    case (index)
      REG_SAMPLES: check_range("SAMPLES", value, last_begin.samples, last_end.samples);
      REG_SEGMENTS: begin
        if (exact_window) check_range("SEGMENTS", value, last_end.segments, last_end.segments);
        else check_range("SEGMENTS", value, last_begin.confirmed_segments, last_end.segments);
      end
      REG_STEPS: begin
        if (exact_window) check_range("STEPS", value, last_end.steps, last_end.steps);
        else check_range("STEPS", value, last_begin.confirmed_steps, last_end.steps);
      end
      // every update carries at least one kept pixel
      REG_UPDATES: begin
        if (exact_window) check_range("UPDATES", value, last_end.words, last_end.hits);
        else check_range("UPDATES", value, last_begin.confirmed_words, last_end.hits);
      end
      REG_FRAMES: check_range("FRAMES", value, last_begin.frames, last_end.frames);
      REG_STROBE_DROPS: check_range("STROBE_DROPS", value, last_begin.drops, last_end.drops);
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] expected_register(int index);
    case (index)
      REG_CONTROL: return {29'd0, shadow_control};
      REG_GAIN:    return {28'd0, shadow_gain};
      REG_PERSIST: return {24'd0, shadow_persist};
      REG_ID:      return ID_VALUE;
      default:     return 32'd0;
    endcase
  endfunction

  function automatic void apply_write(int index, logic [31:0] value);
    case (index)
      REG_CONTROL: begin
        shadow_control = value[2:0];
        if (value[8]) model.clear_counters();
      end
      REG_GAIN:    shadow_gain    = value[3:0];
      REG_PERSIST: shadow_persist = value[7:0];
      default: ;
    endcase
  endfunction

  function automatic void check_register(int index, logic [31:0] value);
    logic [31:0] expected;
    logic [31:0] before_reset;

    // status and counters
    if (index == REG_STATUS) begin
      if (!last_straddled) check_status(value);
      return;
    end
    if (index >= REG_SAMPLES && index <= REG_STROBE_DROPS) begin
      if (!last_straddled) check_counter(index, value);
      return;
    end

    // A read across a core reset may return the value captured before it.
    expected     = expected_register(index);
    before_reset = (index == REG_CONTROL) ? {29'd0, saved_control} :
                   (index == REG_GAIN)    ? {28'd0, saved_gain}    :
                   (index == REG_PERSIST) ? {24'd0, saved_persist} : expected;
    if (value == expected) begin
      alternative_valid[index] = 1'b0;
    end else if (alternative_valid[index] && value == alternative_value[index]) begin
      apply_write(index, value);
      alternative_valid[index] = 1'b0;
    end else if (last_straddled && value == before_reset) begin
    end else begin
      fail($sformatf("register %0d reads 0x%08x, expected 0x%08x%s", index, value, expected,
                     alternative_valid[index] ? $sformatf(" or 0x%08x", alternative_value[index]) : ""));
      alternative_valid[index] = 1'b0;
    end
  endfunction

  function automatic void finish_read();
    if (!last_completed) begin
      fail($sformatf("read of register %0d not completed", agent_index));
      return;
    end
    check_register(agent_index, agent_rdata);
  endfunction

  // A write performed before a core reset is undone by it.
  function automatic void finish_write();
    if (!last_completed) begin
      fail($sformatf("write of register %0d not completed", agent_index));
      return;
    end
    if (agent_rdata != 0) fail($sformatf("ctrl_rdata is 0x%08x after a write, expected 0", agent_rdata));
    if (!(last_straddled && !last_ack_up)) apply_write(agent_index, agent_data);
  endfunction

  task automatic read_register(input int index, output logic [31:0] value);
    agent_call(AGENT_READ, 1'b0, index, 32'd0, value);
  endtask

  task automatic read_check(input int index);
    logic [31:0] value;
    read_register(index, value);
  endtask

  task automatic write_register(input int index, input logic [31:0] value);
    logic [31:0] rdata;
    agent_call(AGENT_WRITE, 1'b1, index, value, rdata);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic core_reset_assert();
    saved_control  = shadow_control;
    saved_gain     = shadow_gain;
    saved_persist  = shadow_persist;
    rst_n          = 1'b0;
    core_resets++;
    core_up        = 1'b0;
    release_known  = 1'b0;
    clear_late     = 1'b0;
    shadow_control = 3'b111;
    shadow_gain    = 4'd1;
    shadow_persist = 8'hff;
    model.clear();
    if (frame_running || frame_waiting) frames_done++;
    frame_active  = 1'b0;
    frame_waiting = 1'b0;
    frame_running = 1'b0;
    #0.5;
    if (disp_valid || disp_last) fail("disp_valid or disp_last did not fall with rst_n");
    if (smp_ready) fail("smp_ready did not fall with rst_n");
  endtask

  // The core leaves reset on the second rising edge after rst_n rises.
  task automatic core_reset_release();
    rst_n         = 1'b1;
    release_edge  = edge_count + 2;
    release_known = 1'b1;
  endtask

  // In test mode the core's reset follows rst_n, so the core leaves reset
  // as rst_n rises, two edges ahead of the synchronizer.
  task automatic core_reset_release_direct();
    rst_n         = 1'b1;
    release_edge  = edge_count;
    release_known = 1'b1;
  endtask

  task automatic wait_core_up();
    longint start;
    start = edge_count;
    while (!core_up) begin
      @(engine_done);
      if (edge_count - start > CLEAR_CYCLES + 4000) begin
        fail("core never left the raster clear");
        finish_run();
      end
    end
  endtask

  task automatic ctrl_reset_assert();
    ctrl_rst_n = 1'b0;
    ctrl_req   = 1'b0;
    ctrl_abort = 1'b1;
    #0.5;
    if (ctrl_ack) fail("ctrl_ack did not fall with ctrl_rst_n");
  endtask

  // Both resets fall once at the start, so flops behind closed clock gates
  // see an edge.
  initial begin
    #(1.0);
    rst_n      = 1'b0;
    ctrl_rst_n = 1'b0;
  end

  task automatic power_up();
    cycles(6);
    #(1.3);
    ctrl_rst_n = 1'b1;
    #(1.9);
    core_reset_release();
    repeat (3) @(posedge ctrl_clk);
    ctrl_checks_on = 1'b1;
    wait_core_up();
  endtask

  // Moves the control clock so that its rising edge falls the given time
  // after a rising edge of clk.
  task automatic move_ctrl_phase(real target_ns);
    real phase;
    real delta;
    @(posedge ctrl_clk);
    phase = $realtime - clk_period_ns / 2.0;
    phase = phase - clk_period_ns * $floor(phase / clk_period_ns);
    delta = target_ns - phase;
    while (delta < 0.5) delta = delta + clk_period_ns;
    ctrl_stretch_ns = delta;
  endtask

  // ===========================================================================
  // Shared run tasks
  // ===========================================================================

  task automatic start_source(int kind, int interval, int gap_pct);
    source_kind     = kind;
    source_interval = interval;
    source_gap_pct  = gap_pct;
    source_left     = -1;
    source_timer    = interval;
  endtask

  task automatic stop_source();
    source_kind = SOURCE_NONE;
  endtask

  task automatic add_sample(real x, real y);
    list_x.push_back(clamp(int'($floor(x * 16.0))));
    list_y.push_back(clamp(int'($floor(y * 16.0))));
  endtask

  task automatic send_list(int interval);
    start_source(SOURCE_LIST, interval, 0);
    while (list_x.size() > 0 || head_valid) @(engine_done);
    stop_source();
  endtask

  // Waits until STATUS.BUSY reads 0 after the last sample.
  task automatic drain(int limit);
    longint start;
    start = edge_count;
    stop_source();
    while (head_valid) begin
      @(engine_done);
      if (edge_count - start > limit) begin
        fail("sample never accepted while draining");
        return;
      end
    end
    while (!model.drained()) begin
      read_check(REG_STATUS);
      if (edge_count - start > limit) begin
        fail($sformatf("STATUS.BUSY still 1 %0d cycles after the last sample", limit));
        return;
      end
    end
  endtask

  task automatic wait_frame_end();
    longint start;
    start = edge_count;
    while (frame_active) begin
      @(engine_done);
      if (edge_count - start > FRAME_WORDS + 200) begin
        fail("frame did not end");
        return;
      end
    end
  endtask

  task automatic take_frame(bit exact);
    frame_require_exact = exact;
    strobe_request      = 1'b1;
    @(engine_done);
    if (!frame_active) fail("strobe meant to start a frame started none");
    wait_frame_end();
  endtask

  task automatic wait_frame_cycle(int cycle);
    longint start;
    start = edge_count;
    while (!(frame_running && frame_cycle >= cycle)) begin
      @(engine_done);
      if (edge_count - start > FRAME_WORDS + 200) begin
        fail("frame cycle never reached");
        return;
      end
    end
  endtask

  task automatic wait_frames_done(int count);
    longint start;
    start = edge_count;
    while (frames_done < count) begin
      @(engine_done);
      if (edge_count - start > 2 * FRAME_WORDS + 200) begin
        fail("frame did not end");
        return;
      end
    end
  endtask

  // Starts a new trace: a sample taken with DRAW 0 is discarded.
  task automatic break_trace();
    write_register(REG_CONTROL, {29'd0, shadow_control & 3'b110});
    add_sample(1.0, 1.0);
    send_list(1);
    drain(2000);
    write_register(REG_CONTROL, {29'd0, shadow_control | 3'b001});
  endtask

  task automatic check_counters();
    for (int index = REG_SAMPLES; index <= REG_STROBE_DROPS; index++) read_check(index);
  endtask

  task automatic check_configuration();
    read_check(REG_CONTROL);
    read_check(REG_GAIN);
    read_check(REG_PERSIST);
  endtask

  // Word columns of a hashed bank in row y: xw & 15 = bank ^ H(y & 15)
  function automatic int bank_word(int bank, int y);
    int columns [4] = '{1, 3, 6, 12};
    int result;
    result = bank;
    for (int i = 0; i < 4; i++) begin
      if (y[i]) result = result ^ columns[i];
    end
    return result;
  endfunction

  task automatic expect_pixel(int x, int y, int value);
    if (model.pixel(x, y) != value) begin
      fail($sformatf("model pixel (%0d,%0d) is %0d, the case needs %0d", x, y, model.pixel(x, y), value));
    end
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // full_load: one random full-screen sample per cycle, a frame in 20,000
  // ---------------------------------------------------------------------------

  task automatic run_full_load();
    watchdog_cycles = 60000;
    power_up();
    write_register(REG_GAIN, 32'd2);
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    start_source(SOURCE_RANDOM, 1, 0);
    for (int frame = 0; frame < 2; frame++) begin
      cycles(frame == 0 ? 20000 : 20000 - FRAME_WORDS - 16);
      take_frame(1'b0);
    end
    read_check(REG_STATUS);
    check_counters();
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    note($sformatf("sample FIFO full in %0d cycles", full_cycles));
  endtask

  // ---------------------------------------------------------------------------
  // partial_load: one sample every eight cycles on a Lissajous trace
  // ---------------------------------------------------------------------------

  task automatic run_partial_load();
    watchdog_cycles = 40000;
    power_up();
    write_register(REG_GAIN, 32'd2);
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    wave_step = 0.05;
    start_source(SOURCE_WAVE, 8, 0);
    cycles(20000);
    take_frame(1'b0);
    read_check(REG_STATUS);
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    drain(20000);
    check_counters();
    take_frame(1'b1);
    note($sformatf("sample FIFO full in %0d cycles", full_cycles));
  endtask

  // ---------------------------------------------------------------------------
  // idle: configured, no samples and no strobes
  // ---------------------------------------------------------------------------

  task automatic run_idle();
    logic [31:0] value;
    watchdog_cycles = 8000;
    bus_noise       = 1'b0;
    power_up();
    write_register(REG_GAIN, 32'd5);
    write_register(REG_PERSIST, 32'hc0);
    write_register(REG_CONTROL, 32'h7);
    check_configuration();
    cycles(20);
    quiet_ready = smp_ready;
    quiet_data  = disp_data;
    quiet_check = 1'b1;
    if (!smp_ready) fail("smp_ready low while idle");
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    cycles(3000);
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    if (!quiet_check) fail("outputs were not quiet while idle");
    quiet_check = 1'b0;
    read_register(REG_STATUS, value);
    if (value != 0) fail($sformatf("STATUS reads 0x%08x while idle, expected 0", value));
    for (int index = REG_SAMPLES; index <= REG_STROBE_DROPS; index++) begin
      read_register(index, value);
      if (value != 0) fail($sformatf("counter %0d reads %0d while idle, expected 0", index, value));
    end
  endtask

  // ---------------------------------------------------------------------------
  // random_trace: lane step rate with no frame in the window
  // ---------------------------------------------------------------------------

  task automatic run_random_trace();
    logic [31:0] id;
    logic [31:0] steps_begin;
    logic [31:0] steps_end;
    real         edge_begin;
    real         edge_end;
    real         percent;
    int          lanes;
    watchdog_cycles = 60000;
    power_up();
    read_register(REG_ID, id);
    lanes = int'(id[15:8]);
    if (lanes < 1) begin
      fail("ID reports no lanes");
      lanes = LANES;
    end
    start_source(SOURCE_RANDOM, 1, 0);
    cycles(3000);

    // measured window
    full_cycles = 0;
    read_register(REG_STEPS, steps_begin);
    edge_begin = (real'(last_req_edge) + real'(last_ack_edge)) / 2.0;
    cycles(12000);
    read_register(REG_STEPS, steps_end);
    edge_end = (real'(last_ack_edge) + real'(last_req_edge)) / 2.0;
    percent = 100.0 * real'(steps_end - steps_begin) / (real'(lanes) * (edge_end - edge_begin));
    $display("FIGURE lane_step_pct %0.1f", percent);
    note($sformatf("%0d lanes, %0d steps in %0.0f cycles, sample FIFO full in %0d cycles",
                   lanes, steps_end - steps_begin, edge_end - edge_begin, full_cycles));
    if (percent < 75.0) fail($sformatf("lane step rate %0.1f%% is below 75%%", percent));

    // A frame under traffic, then the exact image. Grants registered with
    // the frame start issue after it, and their slots are refilled while it
    // runs, so every held update must land once.
    take_frame(1'b0);
    check_counters();
    drain(30000);
    check_counters();
    take_frame(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // frame_latency: strobes idle and under traffic, the first word's hazard
  // ---------------------------------------------------------------------------

  task automatic run_frame_latency();
    watchdog_cycles = 55000;

    // strobes during the clear are ignored and counted
    cycles(6);
    #(1.3);
    ctrl_rst_n = 1'b1;
    #(1.9);
    core_reset_release();
    strobe_targets = '{release_edge + 1, release_edge + 500, release_edge + CLEAR_CYCLES - 8};
    repeat (3) @(posedge ctrl_clk);
    ctrl_checks_on = 1'b1;
    wait_core_up();
    strobe_targets.delete();

    // idle frame with strobes inside it, then one on the cycle after disp_last
    frame_require_exact = 1'b1;
    strobe_request      = 1'b1;
    wait_frame_cycle(100);
    strobe_request = 1'b1;
    read_check(REG_STATUS);
    wait_frame_cycle(FRAME_WORDS - 40);
    strobe_request      = 1'b1;
    strobe_on_last      = 1'b1;
    frame_require_exact = 1'b1;
    wait_frames_done(frames_done + 1);
    wait_frame_cycle(1000);
    add_sample(40.5, 40.5);
    add_sample(44.5, 41.5);
    add_sample(48.5, 40.5);
    add_sample(52.5, 42.5);
    send_list(1);
    cycles(100);
    read_check(REG_STATUS);
    check_counters();
    wait_frame_end();
    drain(4000);

    // DISPLAY 0
    write_register(REG_CONTROL, 32'h5);
    strobe_request = 1'b1;
    cycles(20);
    write_register(REG_CONTROL, 32'h7);

    // Updates to row 0, words 0 to 3 (bank 0, address 0 of every partition)
    // run at the strobe, so the first frame op meets queued updates.
    for (int round = 0; round < 6; round++) begin
      local_x      = 0;
      local_y      = 20;
      local_width  = 16 * 16;
      local_height = 3;
      start_source(SOURCE_LOCAL, 1, 0);
      source_left = 40;
      cycles(12 + 5 * round);
      take_frame(1'b0);
      drain(4000);
    end

    // Backlog on hashed bank 2 (partition nw, bank 0) at the strobe. Rows
    // 2j and 2j + 1 hold words of that bank side by side, so each
    // three-step segment across a pair hits it twice and the lanes outrun
    // it. The grant held over the frame must issue its own entry, not the
    // one that refills its slot, and with GAIN 1 no pixel comes near 255.
    for (int block = 4; block < 8; block++) begin
      for (int pair = 0; pair < 8; pair++) begin
        int  row;
        int  word;
        real near_x;
        real far_x;
        row  = 16 * block + 2 * pair;
        word = 16 + bank_word(2, row);
        if (word % 2 == 0) begin
          near_x = 4.0 * word + 2.5;
          far_x  = 4.0 * word + 5.5;
        end else begin
          near_x = 4.0 * word + 1.5;
          far_x  = 4.0 * word - 1.5;
        end
        for (int i = 0; i < 7; i++) begin
          real offset;
          offset = real'(i % 3) / 16.0;
          if (i % 2 == 0) add_sample(near_x, real'(row) + 0.5 + offset);
          else add_sample(far_x, real'(row) + 1.5 + offset);
        end
      end
    end
    start_source(SOURCE_LIST, 1, 0);
    cycles(150);
    take_frame(1'b0);
    drain(8000);

    check_counters();
    take_frame(1'b1);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // hazards: forwarding, saturation, persistence, edges, trace breaks
  // ---------------------------------------------------------------------------

  task automatic run_hazards();
    watchdog_cycles = 40000;
    power_up();

    // an end step whose lower pixel lies on row -1, which must not wrap to 255
    break_trace();
    add_sample(10.4375, 0.0);
    add_sample(26.4375, 8.0);
    send_list(1);
    drain(2000);
    expect_pixel(10, 0, 8);
    expect_pixel(10, 255, 0);

    // edges of the raster, clipped on the far side
    break_trace();
    add_sample(0.0, 0.0);
    add_sample(255.9375, 0.0);
    add_sample(255.9375, 255.9375);
    add_sample(0.0, 255.9375);
    add_sample(0.0, 0.0);
    send_list(1);
    drain(4000);
    expect_pixel(17, 0, 8);
    expect_pixel(17, 255, 8);
    expect_pixel(255, 17, 8);
    expect_pixel(0, 17, 8);

    // Columns -1 and 0 on six lanes at once. Every step keeps one pixel,
    // so no word update may go to the dropped column.
    break_trace();
    for (int i = 0; i < 13; i++) add_sample(0.25, (i % 2 == 0) ? 2.0 : 250.0);
    send_list(1);
    drain(4000);
    check_counters();
    expect_pixel(0, 100, 152);
    expect_pixel(255, 100, 8);

    // one word hit every cycle: a stationary input draws one step a sample
    break_trace();
    for (int i = 0; i < 21; i++) add_sample(128.0, 128.0);
    send_list(1);
    drain(2000);
    check_counters();
    expect_pixel(128, 127, 140);
    expect_pixel(128, 128, 160);

    // saturation at 255
    break_trace();
    for (int i = 0; i < 30; i++) add_sample(64.5, 200.5);
    send_list(1);
    drain(2000);
    expect_pixel(64, 200, 255);

    // faint pixels of intensity 1
    break_trace();
    add_sample(100.5, 100.5625);
    add_sample(120.5, 100.5625);
    send_list(1);
    drain(2000);
    expect_pixel(101, 101, 1);

    // drawing off, then on: the discarded samples break the trace
    write_register(REG_CONTROL, 32'h6);
    for (int i = 0; i < 5; i++) add_sample(30.0 + 40.0 * i, 240.0);
    send_list(1);
    drain(2000);
    write_register(REG_CONTROL, 32'h7);
    add_sample(200.5, 40.5);
    add_sample(230.5, 60.5);
    send_list(1);
    drain(2000);
    expect_pixel(195, 140, 0);

    // drawing off and on with no sample between keeps the trace
    write_register(REG_CONTROL, 32'h6);
    write_register(REG_CONTROL, 32'h7);
    add_sample(230.5, 90.5);
    send_list(1);
    drain(2000);
    expect_pixel(230, 75, 15);

    // shared endpoints with GAIN 8
    break_trace();
    write_register(REG_GAIN, 32'd8);
    add_sample(10.5, 10.5);
    add_sample(20.5, 10.5);
    add_sample(30.5, 10.5);
    send_list(1);
    drain(2000);
    expect_pixel(20, 10, 120);
    expect_pixel(30, 10, 0);
    write_register(REG_GAIN, 32'd1);
    check_counters();

    // Persistence 255, 128 and 0 on intensities 1 and 255. Each PERSIST
    // write lands inside a frame and must wait for the next one.
    frame_require_exact = 1'b1;
    strobe_request      = 1'b1;
    wait_frame_cycle(50);
    write_register(REG_PERSIST, 32'd128);
    wait_frame_end();
    frame_require_exact = 1'b1;
    strobe_request      = 1'b1;
    wait_frame_cycle(50);
    write_register(REG_PERSIST, 32'd0);
    wait_frame_end();
    expect_pixel(64, 200, 128);
    expect_pixel(101, 101, 0);
    expect_pixel(101, 100, 7);
    take_frame(1'b1);
    expect_pixel(64, 200, 0);

    // DECAY 0 only reads
    break_trace();
    for (int i = 0; i < 6; i++) add_sample(180.5 + 3.0 * i, 180.5 + 2.0 * i);
    send_list(1);
    drain(2000);
    write_register(REG_CONTROL, 32'h3);
    take_frame(1'b1);
    write_register(REG_CONTROL, 32'h7);
    take_frame(1'b1);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // core_reset: rst_n alone in traffic, frames, transfers and test mode
  // ---------------------------------------------------------------------------

  // Round 0 resets inside a frame with a write pending, round 1 with no
  // transfer and an access on the first cycle out of reset, round 2 with
  // the write's acknowledge on its way and an access right after the clear.
  task automatic run_core_reset();
    real offsets [3] = '{7.0, 0.0, 86.0};
    real phases [3]  = '{2.2, 6.7, 9.1};
    watchdog_cycles = 40000;
    power_up();
    local_x      = 600;
    local_y      = 900;
    local_width  = 400;
    local_height = 400;

    for (int round = 0; round < 3; round++) begin
      write_register(REG_GAIN, 32'd3);
      write_register(REG_PERSIST, 32'h80);
      move_ctrl_phase(phases[round]);
      start_source(SOURCE_LOCAL, 3, 0);
      cycles(400);
      if (round == 0) begin
        strobe_request = 1'b1;
        wait_frame_cycle(1500);
      end

      // reset
      if (round != 1) begin
        fork
          write_register(REG_PERSIST, 32'h33 + round);
          begin
            @(posedge ctrl_req);
            #(offsets[round]);
            core_reset_assert();
            frame_require_exact = 1'b1;
            strobe_on_up        = 1'b1;
            cycles(5);
            strobe_request = 1'b1;
            cycles(3);
            #(3.1);
            core_reset_release();
          end
        join
      end else begin
        #(2.7);
        core_reset_assert();
        frame_require_exact = 1'b1;
        strobe_on_up        = 1'b1;
        cycles(5);
        #(3.3);
        core_reset_release();
        strobe_targets = '{release_edge + 1};
        while (edge_count < release_edge) @(posedge ctrl_clk);
        read_check(REG_STATUS);
        strobe_targets.delete();
      end

      // first cycle after the clear: sample, strobe and control access
      wait_core_up();
      read_check(REG_PERSIST);
      read_check(REG_GAIN);
      read_check(REG_CONTROL);
      cycles(300);
      drain(8000);
      wait_frame_end();
      check_counters();
    end

    // A reset pulse between two edges in test mode, while busy lanes stall
    // the FIFO output. Nothing taken before it may be drawn after it, and
    // the clear after the direct release is as long as after the others.
    start_source(SOURCE_RANDOM, 1, 0);
    cycles(600);
    dft_test_mode = 1'b1;
    @(posedge clk);
    #(1.1);
    core_reset_assert();
    stop_source();
    #(1.4);
    core_reset_release_direct();
    cycles(4);
    dft_test_mode = 1'b0;
    wait_core_up();
    start_source(SOURCE_LOCAL, 3, 0);
    cycles(300);
    drain(8000);
    take_frame(1'b1);
    check_counters();

    // reset again in the middle of the clear, which starts it over
    #(1.9);
    core_reset_assert();
    cycles(4);
    #(2.3);
    core_reset_release();
    cycles(400);
    #(4.1);
    core_reset_assert();
    cycles(3);
    #(1.7);
    core_reset_release();
    wait_core_up();
    check_configuration();
    check_counters();
    start_source(SOURCE_LOCAL, 3, 0);
    cycles(300);
    drain(8000);
    take_frame(1'b1);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // core_reset_read: rst_n swept across the acknowledge of a read
  // ---------------------------------------------------------------------------

  localparam int SWEEP_POINTS = 76;

  // A read acknowledged before the clear ends returns the value from before
  // the reset, and one acknowledged after it the reset value. The host raises
  // ctrl_req on a falling edge of ctrl_clk and the port takes it on a rising
  // one, so a reset ahead of that edge comes before any access.
  function automatic void check_reset_read(int index, real offset, logic [31:0] value,
                                           logic [31:0] value_before, logic [31:0] value_after);
    string transfer;
    transfer = $sformatf("read of register %0d with rst_n %0.1f ns after ctrl_req", index, offset);
    if (!last_completed) begin
      fail($sformatf("%s not completed", transfer));
    end else if (last_straddled && last_ack_up) begin
      if (value !== value_after) begin
        fail($sformatf("%s, acknowledged after the clear, reads 0x%08x, expected 0x%08x", transfer, value,
                       value_after));
      end
    end else if (offset < ctrl_period_ns / 2.0) begin
      fail($sformatf("%s acknowledged before the clear ended", transfer));
    end else if (value !== value_before) begin
      fail($sformatf("%s, acknowledged %s, reads 0x%08x, expected 0x%08x from before the reset", transfer,
                     last_straddled ? "in reset or clear" : "before the reset", value, value_before));
    end
  endfunction

  // Each point reads the next register of the list, at a new ctrl_clk phase
  // and reset length.
  task automatic run_core_reset_read();
    int    registers [5]     = '{REG_PERSIST, REG_GAIN, REG_CONTROL, REG_STATUS, REG_SAMPLES};
    string names [5]         = '{"PERSIST", "GAIN", "CONTROL", "STATUS", "SAMPLES"};
    real   phases [7]        = '{2.2, 6.7, 9.1, 4.4, 0.8, 7.3, 3.6};
    string outcome_names [3] = '{"before the reset", "in reset or clear", "after the clear"};
    int    outcomes [5][3]   = '{default: '{default: 0}};
    watchdog_cycles = 120000;
    power_up();

    for (int point = 0; point < SWEEP_POINTS; point++) begin
      int          slot;
      int          index;
      int          outcome;
      real         offset;
      logic [31:0] value_before;
      logic [31:0] value_after;
      logic [31:0] value;
      slot   = point % 5;
      index  = registers[slot];
      offset = 1.3 + 2.5 * point;

      // a value other than the reset value
      case (index)
        REG_PERSIST: write_register(REG_PERSIST, 32'he0);
        REG_GAIN:    write_register(REG_GAIN, 32'ha);
        REG_CONTROL: write_register(REG_CONTROL, 32'h2);
        REG_STATUS: begin
          read_register(REG_STATUS, value);
          if (value != 0) fail($sformatf("STATUS reads 0x%08x at rest, expected 0", value));
        end
        default: begin
          for (int i = 0; i < 3; i++) add_sample(20.5 + 10.0 * i, 40.5 + real'(point));
          send_list(1);
        end
      endcase
      value_before = (index == REG_SAMPLES) ? 32'(model.count.samples) : expected_register(index);
      value_after  = (index == REG_CONTROL) ? 32'h7 :
                     (index == REG_GAIN)    ? 32'h1 :
                     (index == REG_PERSIST) ? 32'hff : 32'h0;
      move_ctrl_phase(phases[point % 7]);
      @(posedge ctrl_clk);

      // read with the reset at the swept time
      fork
        ctrl_transfer(1'b0, index, 32'd0, value);
        begin
          @(posedge ctrl_req);
          #(offset);
          core_reset_assert();
          #(10.0 + 8.0 * (point % 11));
          core_reset_release();
        end
      join
      check_reset_read(index, offset, value, value_before, value_after);
      outcome = !last_straddled ? 0 : (last_ack_up ? 2 : 1);
      outcomes[slot][outcome]++;
      note($sformatf("rst_n %0.1f ns after ctrl_req: %s reads 0x%08x, acknowledged %s", offset, names[slot], value,
                     outcome_names[outcome]));

      // first read after the clear
      wait_core_up();
      read_check(index);
    end

    foreach (names[slot]) begin
      note($sformatf("%s: %0d reads acknowledged before the reset, %0d in reset or clear, %0d after the clear",
                     names[slot], outcomes[slot][0], outcomes[slot][1], outcomes[slot][2]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // ctrl_reset: ctrl_rst_n alone across the handshake synchronizers
  // ---------------------------------------------------------------------------

  task automatic run_ctrl_reset();
    logic [31:0] rdata;
    logic [31:0] value;
    real         phases [10] = '{1.3, 3.1, 4.4, 6.7, 8.2, 9.6, 2.4, 5.9, 7.3, 0.8};
    int          rounds;
    int          acknowledged;
    int          applied;
    int          dropped;
    watchdog_cycles = 20000;
    power_up();
    write_register(REG_GAIN, 32'd2);
    local_x      = 1000;
    local_y      = 200;
    local_width  = 900;
    local_height = 700;
    start_source(SOURCE_LOCAL, 2, 0);
    rounds       = 40;
    acknowledged = 0;
    applied      = 0;
    dropped      = 0;

    for (int round = 0; round < rounds; round++) begin
      real delay;
      bit  is_write;
      bit  completed;
      delay    = 3.0 + 8.7 * round;
      is_write = (round % 4) != 3;
      value    = 32'(8'h15 + 8'(37 * round)) | 32'h1;
      move_ctrl_phase(phases[round % 10]);

      // reset at a swept time after the request rises
      fork
        ctrl_transfer(is_write, is_write ? REG_PERSIST : REG_SAMPLES, value, rdata);
        begin
          @(posedge ctrl_req);
          #(delay);
          ctrl_reset_assert();
          #(27.0 + 3.1 * (round % 5));
          ctrl_rst_n = 1'b1;
        end
      join
      completed = last_completed;
      if (completed && is_write) begin
        // acknowledged before the reset: the write stands
        apply_write(REG_PERSIST, value);
        if (rdata != 0) fail("ctrl_rdata not 0 after a write");
        acknowledged++;
      end else if (is_write && value[7:0] != shadow_persist) begin
        alternative_valid[REG_PERSIST] = 1'b1;
        alternative_value[REG_PERSIST] = {24'd0, value[7:0]};
      end

      // access in the first ctrl_clk cycle after the reset ends
      @(posedge ctrl_clk);
      @(posedge ctrl_clk);
      read_check(REG_PERSIST);
      read_check(REG_CONTROL);
      read_check(REG_GAIN);
      if (is_write && !completed) begin
        if (shadow_persist == value[7:0]) applied++;
        else dropped++;
      end
    end
    note($sformatf("writes cut by ctrl_rst_n: %0d acknowledged, %0d applied without acknowledge, %0d dropped",
                   acknowledged, applied, dropped));

    // the core ran on undisturbed
    drain(8000);
    check_counters();
    read_check(REG_STATUS);
    take_frame(1'b1);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // registers: reset values, fields, read-only and unused indices
  // ---------------------------------------------------------------------------

  task automatic run_registers();
    logic [31:0] value;
    watchdog_cycles = 90000;
    power_up();

    // reset values
    for (int index = 0; index <= REG_ID; index++) read_check(index);

    // fields
    write_register(REG_CONTROL, 32'hffff_feff);
    read_check(REG_CONTROL);
    write_register(REG_CONTROL, 32'h0000_0002);
    read_check(REG_CONTROL);
    write_register(REG_GAIN, 32'hffff_fff0);
    read_check(REG_GAIN);
    write_register(REG_GAIN, 32'h5a5a_a5a9);
    read_check(REG_GAIN);
    write_register(REG_PERSIST, 32'hffff_ff00);
    read_check(REG_PERSIST);
    write_register(REG_PERSIST, 32'h1234_5677);
    read_check(REG_PERSIST);
    write_register(REG_CONTROL, 32'h0000_0007);
    write_register(REG_GAIN, 32'd1);

    // activity for every counter
    local_x      = 300;
    local_y      = 300;
    local_width  = 800;
    local_height = 800;
    start_source(SOURCE_LOCAL, 1, 0);
    source_left = 40;
    cycles(100);
    drain(4000);
    take_frame(1'b1);
    write_register(REG_CONTROL, 32'h5);
    strobe_request = 1'b1;
    cycles(4);
    write_register(REG_CONTROL, 32'h7);
    check_counters();
    read_register(REG_SAMPLES, value);
    if (value != 40) fail($sformatf("SAMPLES reads %0d after 40 samples", value));

    // read-only and unused indices ignore writes
    for (int index = REG_STATUS; index < 64; index++) begin
      write_register(index, 32'hffff_ffff);
    end
    check_configuration();
    check_counters();
    read_check(REG_ID);
    for (int index = REG_ID + 1; index < 64; index++) read_check(index);

    // counter clear reads back 0 and clears every counter
    write_register(REG_CONTROL, 32'h0000_0107);
    read_check(REG_CONTROL);
    for (int index = REG_SAMPLES; index <= REG_STROBE_DROPS; index++) begin
      read_register(index, value);
      if (value != 0) fail($sformatf("counter %0d reads %0d after COUNTER_CLEAR", index, value));
    end
    read_check(REG_STATUS);

    // Exactly 65,536 samples with drawing off, so SAMPLES is the only
    // counter that moves. Its low half wraps on the last sample and no later
    // event clocks the carry into the high half, which leaves the read to
    // add it.
    write_register(REG_CONTROL, 32'h0000_0006);
    local_x      = 0;
    local_y      = 0;
    local_width  = 4096;
    local_height = 4096;
    start_source(SOURCE_LOCAL, 1, 0);
    source_left = 65536;
    while (source_left != 0 || head_valid) @(engine_done);
    drain(4000);
    read_register(REG_SAMPLES, value);
    if (value != 32'h0001_0000) fail($sformatf("SAMPLES reads %0d after 65536 samples with drawing off", value));
    for (int index = REG_SEGMENTS; index <= REG_STROBE_DROPS; index++) begin
      read_register(index, value);
      if (value != 0) fail($sformatf("counter %0d reads %0d after samples with drawing off only", index, value));
    end
    check_counters();
    write_register(REG_CONTROL, 32'h0000_0007);
  endtask

  // ---------------------------------------------------------------------------
  // backpressure: full FIFO and queues, gaps, frames over stalled traffic
  // ---------------------------------------------------------------------------

  task automatic run_backpressure();
    longint start;
    watchdog_cycles = 80000;
    power_up();
    local_x      = 1200;
    local_y      = 1500;
    local_width  = 1024;
    local_height = 1024;
    start_source(SOURCE_LOCAL, 1, 30);

    // fill the FIFO
    start = edge_count;
    while (smp_ready) begin
      @(engine_done);
      if (edge_count - start > 8000) begin
        fail("sample FIFO never filled");
        break;
      end
    end
    cycles(20);
    read_check(REG_STATUS);

    // frame with the FIFO full, another strobe inside it
    take_frame(1'b0);
    read_check(REG_STATUS);
    strobe_request = 1'b1;
    wait_frame_cycle(1200);
    strobe_request = 1'b1;
    read_check(REG_STATUS);
    check_counters();
    wait_frame_end();
    cycles(200);

    // empty it and take the exact image
    drain(16000);
    check_counters();
    take_frame(1'b1);
    check_counters();

    // Partition queues filled behind frames, one bank at a time. The pixels
    // of a block of 8 x 2 pixels at row 16n and column 16k or 16k + 8 lie in
    // bank k & 3 of two partitions only, so the frame holds queues that carry
    // that bank in every slot. DECAY is 0, so frames leave the raster as it
    // is and the last image is exact.
    write_register(REG_CONTROL, 32'h3);
    for (int round = 0; round < 8; round++) begin
      int block_x;
      int block_y;
      block_x = 80 * (round % 4) + ((round < 4) ? 8 : 0);
      block_y = 16 + 32 * round;

      // the jump into the block is drawn ahead of the frame
      add_sample(real'(block_x) + 4.0, real'(block_y) + 1.0);
      send_list(1);
      drain(4000);

      local_x      = 16 * block_x + 8;
      local_y      = 16 * block_y + 8;
      local_width  = 112;
      local_height = 16;
      frame_require_exact = 1'b1;
      strobe_request      = 1'b1;
      @(engine_done);
      start_source(SOURCE_LOCAL, 1, 0);
      source_left = 48;
      wait_frame_end();
    end
    drain(8000);
    check_counters();
    take_frame(1'b1);
    write_register(REG_CONTROL, 32'h7);

    // One bank fed by one port. Long segments hold lanes 0, 2 and 4, so the
    // stationary input at (252.5, 198.0) is drawn by lanes 1, 3 and 5, and
    // its lower word (63, 197), bank 2 of u_part_sw, arrives on port 2
    // alone. A frame fills the sample FIFO, and after it smp_ready shows the
    // rate at which that bank retires updates.
    begin
      longint accepted_start;
      break_trace();
      accepted_start = accepted_total;
      add_sample(2.5, 200.5);
      add_sample(252.5, 200.5);
      add_sample(252.5, 196.5);
      add_sample(2.5, 196.5);
      add_sample(2.5, 192.5);
      add_sample(252.5, 192.5);
      for (int i = 0; i < PORT_SAMPLES; i++) add_sample(252.5, 198.0);
      start_source(SOURCE_LIST, 1, 0);
      while (accepted_total == accepted_start) @(engine_done);
      cycles(20);
      strobe_request = 1'b1;
      @(engine_done);
      wait_frame_end();
      if (smp_ready) fail("sample FIFO not full at the end of a frame over a stationary input");
      cycles(20);
      accepted_start = accepted_total;
      cycles(PORT_WINDOW);
      $display("FIGURE single_port_samples %0d", accepted_total - accepted_start);
      if (accepted_total - accepted_start < PORT_MINIMUM) begin
        fail($sformatf("%0d samples taken in %0d cycles with one port feeding the bank, at least %0d required",
                       accepted_total - accepted_start, PORT_WINDOW, PORT_MINIMUM));
      end
      while (list_x.size() > 0 || head_valid) @(engine_done);
      drain(8000);
      check_counters();
      take_frame(1'b1);
    end
    note($sformatf("sample FIFO full in %0d cycles", full_cycles));
  endtask

  // ---------------------------------------------------------------------------
  // golden: fixed trace against stored images
  // ---------------------------------------------------------------------------

  function automatic bit file_present(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic check_golden_counters(longint samples, longint segments, longint steps, longint frames);
    logic [31:0] value;
    read_register(REG_SAMPLES, value);
    if (value != samples) fail($sformatf("golden SAMPLES reads %0d, the case gives %0d", value, samples));
    read_register(REG_SEGMENTS, value);
    if (value != segments) fail($sformatf("golden SEGMENTS reads %0d, the case gives %0d", value, segments));
    read_register(REG_STEPS, value);
    if (value != steps) fail($sformatf("golden STEPS reads %0d, the case gives %0d", value, steps));
    read_register(REG_FRAMES, value);
    if (value != frames) fail($sformatf("golden FRAMES reads %0d, the case gives %0d", value, frames));
    check_counters();
  endtask

  // The stored images come from the project's reference model, so the
  // bench's own model is held to them as well.
  task automatic compare_model_golden(int pass);
    int differences;
    differences = 0;
    for (int line = 0; line < 16384; line++) begin
      logic [31:0] word;
      word = (pass == 0) ? golden_image[line] : golden_frame2[line];
      for (int k = 0; k < 4; k++) begin
        if (model.pixel(4 * (line % 64) + k, line / 64) != int'(word[8*k +: 8])) differences++;
      end
    end
    if (differences > 0) fail($sformatf("bench model differs from golden image %0d at %0d pixels", pass + 1, differences));
  endtask

  task automatic run_golden();
    string names [3] = '{"tests/cases/golden_trace.hex", "tests/cases/golden_image.hex",
                         "tests/cases/golden_frame2.hex"};
    watchdog_cycles = 30000;
    foreach (names[i]) begin
      if (!file_present(names[i])) begin
        fail($sformatf("%s is missing", names[i]));
        return;
      end
    end
    $readmemh(names[0], golden_trace, 0, 320);
    $readmemh(names[1], golden_image, 0, 16383);
    $readmemh(names[2], golden_frame2, 0, 16383);
    power_up();
    write_register(REG_GAIN, 32'h3);
    write_register(REG_PERSIST, 32'h80);

    // two passes of the trace, the second with gaps
    for (int pass = 0; pass < 2; pass++) begin
      foreach (golden_trace[i]) begin
        list_x.push_back(int'(golden_trace[i][23:12]));
        list_y.push_back(int'(golden_trace[i][11:0]));
      end
      start_source(SOURCE_LIST, 1, pass == 0 ? 0 : 40);
      while (list_x.size() > 0 || head_valid) @(engine_done);
      drain(30000);
      if (pass == 0) check_golden_counters(321, 320, 12961, 0);
      else check_golden_counters(642, 641, 26167, 1);
      compare_model_golden(pass);
      golden_pass = pass;
      golden_check = 1'b1;
      take_frame(1'b1);
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    model     = new();
    generator = new(32'h5241_0801);
    noise     = new(32'h0bad_cafe);
    if (!$value$plusargs("test=%s", test_name)) test_name = "full_load";
    if ($value$plusargs("watchdog_cycles=%d", watchdog_limit)) note($sformatf("watchdog at %0d cycles", watchdog_limit));
    note($sformatf("run %s, clk period %0.2f ns", test_name, clk_period_ns));
    case (test_name)
      "full_load":       run_full_load();
      "partial_load":    run_partial_load();
      "idle":            run_idle();
      "random_trace":    run_random_trace();
      "frame_latency":   run_frame_latency();
      "hazards":         run_hazards();
      "core_reset":      run_core_reset();
      "core_reset_read": run_core_reset_read();
      "ctrl_reset":      run_ctrl_reset();
      "registers":       run_registers();
      "backpressure":    run_backpressure();
      "golden":          run_golden();
      default:           fail($sformatf("unknown run %s", test_name));
    endcase
    cycles(10);
    if (frame_active) wait_frame_end();
    finish_run();
  end

endmodule
