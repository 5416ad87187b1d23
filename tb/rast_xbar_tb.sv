// -----------------------------------------------------------------------------
// rast_xbar_tb.sv
// Crossbar wait bound with every source offering
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module rast_xbar_tb;

  localparam int LANES       = 6;
  localparam int QUEUE_DEPTH = 8;
  localparam int NSRC        = 2 * LANES;
  localparam int CANDIDATES  = (NSRC + 3) / 4;
  localparam int RING        = 16;

  // Each phase sets where the words go and how often a partition returns a
  // credit (percent a cycle). Phase 0 sends every word to partition 0, so
  // that all three candidates of each of its destinations request in every
  // cycle while credits are scarce.
  localparam int PHASES        = 4;
  localparam int PHASE_CYCLES  = 5000;
  localparam int BOUND         = 2;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic [NSRC-1:0]     src_valid = '0;
  logic [2*NSRC-1:0]   src_part = '0;
  logic [2*NSRC-1:0]   src_bank = '0;
  logic [10*NSRC-1:0]  src_addr = '0;
  logic [16*NSRC-1:0]  src_weight = '0;
  logic [NSRC-1:0]     src_ready;
  logic [15:0]         upd_valid;
  logic [31:0]         upd_bank;
  logic [159:0]        upd_addr;
  logic [255:0]        upd_weight;
  logic [15:0]         upd_credit = '0;
  logic [4:0]          event_updates;
  logic                busy;

  rast_update_xbar #(
    .LANES       (LANES),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .dft_scan_en   (1'b0),
    .src_valid     (src_valid),
    .src_part      (src_part),
    .src_bank      (src_bank),
    .src_addr      (src_addr),
    .src_weight    (src_weight),
    .src_ready     (src_ready),
    .upd_valid     (upd_valid),
    .upd_bank      (upd_bank),
    .upd_addr      (upd_addr),
    .upd_weight    (upd_weight),
    .upd_credit    (upd_credit),
    .event_updates (event_updates),
    .busy          (busy)
  );

  always #5 clk = ~clk;

  // ===========================================================================
  // Bench state
  // ===========================================================================

  int     phase = 0;
  int     cycle = 0;
  int     errors = 0;
  string  first_error = "";

  // words of each source, by sequence number
  int     pushed [NSRC];
  int     granted [NSRC];
  int     part_of [NSRC][RING];

  // credits, counted at the ports
  int     outstanding [16];
  int     valid_seen [16];
  int     credit_seen_1 [16];
  int     credit_seen_2 [16];
  int     credit_seen_3 [16];

  // head of each source in the cycle under check
  bit     head_valid [NSRC];
  int     head_seq [NSRC];
  int     waited [NSRC];
  int     worst_wait [16];
  int     contended [16];
  int     grants [16];

  function automatic void error(string message);
    errors++;
    if (errors == 1) first_error = $sformatf("cycle %0d: %s", cycle, message);
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int choose_part(int source);
    case (phase)
      0:       return 0;
      1:       return ($urandom_range(99) < 70) ? 1 : $urandom_range(3);
      default: return $urandom_range(3);
    endcase
  endfunction

  function automatic int credit_pct(int destination);
    case (phase)
      0:       return 30;
      1:       return 20 + 20 * (destination % 3);
      2:       return 95;
      default: return 10 + $urandom_range(80);
    endcase
  endfunction

  // word tag: source and sequence number
  task automatic present(int source);
    src_part[2*source +: 2]    = 2'(part_of[source][pushed[source] % RING]);
    src_bank[2*source +: 2]    = 2'(source);
    src_addr[10*source +: 10]  = 10'(pushed[source]);
    src_weight[16*source +: 16] = {4'(source), 12'(pushed[source])};
  endtask

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Every source offers a word in every cycle after reset. Inputs change on
  // the falling edge.
  initial begin
    for (int source = 0; source < NSRC; source++) begin
      pushed[source] = 0;
      granted[source] = 0;
      head_valid[source] = 1'b0;
      waited[source] = 0;
      part_of[source][0] = 0;
      present(source);
    end
    for (int destination = 0; destination < 16; destination++) begin
      outstanding[destination] = 0;
      valid_seen[destination] = 0;
      credit_seen_1[destination] = 0;
      credit_seen_2[destination] = 0;
      credit_seen_3[destination] = 0;
      worst_wait[destination] = 0;
      contended[destination] = 0;
      grants[destination] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    src_valid = '1;
  end

  always @(negedge clk) begin
    for (int destination = 0; destination < 16; destination++) begin
      upd_credit[destination] = 1'b0;
      if (rst_n && outstanding[destination] > 0 && $urandom_range(99) < credit_pct(destination)) begin
        upd_credit[destination] = 1'b1;
        outstanding[destination]--;
      end
    end
    for (int source = 0; source < NSRC; source++) present(source);
  end

  // ===========================================================================
  // Wait bound
  // ===========================================================================

  // At the edge that ends cycle c the bench sees the grants of cycle c - 1
  // on upd_valid. The credit count of cycle c - 1 is the depth less the
  // updates seen up to cycle c - 1, plus the credits returned up to cycle
  // c - 3, because the crossbar registers upd_credit before counting it.
  always @(posedge clk) begin
    int  source;
    int  sequence_number;
    bit  available;
    bit  taken [NSRC];
    int  waiting;

    if (rst_n) begin
      for (int s = 0; s < NSRC; s++) taken[s] = 1'b0;

      for (int destination = 0; destination < 16; destination++) begin
        available = (QUEUE_DEPTH - valid_seen[destination] + credit_seen_3[destination]) != 0;

        // grant of cycle c - 1
        if (upd_valid[destination]) begin
          source = upd_weight[16*destination + 12 +: 4];
          sequence_number = upd_weight[16*destination +: 12];
          grants[destination]++;
          outstanding[destination]++;
          if (!available)
            error($sformatf("destination %0d granted without a credit", destination));
          if (source >= NSRC || source % 4 != destination % 4)
            error($sformatf("destination %0d took source %0d", destination, source));
          else if (!head_valid[source] || sequence_number != (head_seq[source] & 12'hfff))
            error($sformatf("destination %0d took word %0d of source %0d, whose head is %0d",
                            destination, sequence_number, source, head_seq[source]));
          else if (part_of[source][head_seq[source] % RING] != destination / 4)
            error($sformatf("word %0d of source %0d went to partition %0d", sequence_number, source, destination / 4));
          else
            taken[source] = 1'b1;
        end

        // requests of cycle c - 1 while the destination held a credit
        if (available) begin
          waiting = 0;
          for (int k = 0; k < CANDIDATES; k++) begin
            source = 4 * k + destination % 4;
            if (source < NSRC && head_valid[source] && part_of[source][head_seq[source] % RING] == destination / 4)
              waiting++;
          end
          if (waiting > 1) contended[destination]++;
          for (int k = 0; k < CANDIDATES; k++) begin
            source = 4 * k + destination % 4;
            if (source < NSRC && head_valid[source] && part_of[source][head_seq[source] % RING] == destination / 4
                && !taken[source]) begin
              waited[source]++;
              if (waited[source] > worst_wait[destination]) worst_wait[destination] = waited[source];
              if (waited[source] > BOUND)
                error($sformatf("head %0d of source %0d passed over in %0d cycles with a credit at destination %0d",
                                head_seq[source], source, waited[source], destination));
            end
          end
        end

        valid_seen[destination] += upd_valid[destination];
        credit_seen_3[destination] = credit_seen_2[destination];
        credit_seen_2[destination] = credit_seen_1[destination];
        credit_seen_1[destination] += upd_credit[destination];
      end

      // heads of cycle c, then the words pushed at this edge
      for (int s = 0; s < NSRC; s++) begin
        if (taken[s]) begin
          granted[s]++;
          waited[s] = 0;
        end
        head_valid[s] = granted[s] < pushed[s];
        head_seq[s] = granted[s];
        if (src_valid[s] && src_ready[s]) begin
          pushed[s]++;
          part_of[s][pushed[s] % RING] = choose_part(s);
        end
      end

      cycle++;
      if (cycle % PHASE_CYCLES == 0) phase++;
    end
  end

  // ===========================================================================
  // End of run
  // ===========================================================================

  initial begin
    wait (phase == PHASES);
    for (int destination = 0; destination < 16; destination++) begin
      $display("XBAR destination %2d: %5d grants, %5d cycles contended, longest wait %0d",
               destination, grants[destination], contended[destination], worst_wait[destination]);
      if (contended[destination] == 0) error($sformatf("destination %0d never saw two heads at once", destination));
    end
    if (errors > 0) $display("XBAR BOUND FAIL: %0d errors, first at %s", errors, first_error);
    else $display("XBAR BOUND PASS: %0d cycles, every head granted within %0d passes", cycle, BOUND);
    $finish;
  end

  initial begin
    #((PHASES * PHASE_CYCLES + 1000) * 10);
    $display("XBAR BOUND FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
