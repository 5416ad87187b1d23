// -----------------------------------------------------------------------------
// rast_update_xbar.sv
// Lane updates to partition ports with credits
// -----------------------------------------------------------------------------

module rast_update_xbar #(
  parameter  int LANES       = 8,
  parameter  int QUEUE_DEPTH = 8,
  localparam int NSRC        = 2 * LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                dft_scan_en,

  // lane sources
  input  logic [NSRC-1:0]     src_valid,
  input  logic [2*NSRC-1:0]   src_part,
  input  logic [2*NSRC-1:0]   src_bank,
  input  logic [10*NSRC-1:0]  src_addr,
  input  logic [16*NSRC-1:0]  src_weight,
  output logic [NSRC-1:0]     src_ready,

  // partition ports, destination 4 * partition + port
  output logic [15:0]         upd_valid,
  output logic [31:0]         upd_bank,
  output logic [159:0]        upd_addr,
  output logic [255:0]        upd_weight,
  input  logic [15:0]         upd_credit,

  // activity
  output logic [4:0]          event_updates,
  output logic                busy
);

  localparam int CANDIDATES  = (NSRC + 3) / 4;
  localparam int SLOTS       = 4 * CANDIDATES;
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  localparam logic [COUNT_WIDTH-1:0] FULL_CREDIT = COUNT_WIDTH'(QUEUE_DEPTH);

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // Gates stay open while the reset is asserted, so every flop is clocked
  // in reset even when the reset level was never seen to change.
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = (|src_valid) | busy | ~rst_n;

  rast_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (dft_scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Ingress buffers, two words a source
  // ---------------------------------------------------------------------------

  // Every source lands in a two-word buffer before the arbitration, because
  // the lanes are placed far from it. src_ready is a flop that promises room
  // for one more word on the next edge, and the arbitration reads only the
  // buffer heads.
  logic [SLOTS-1:0]     head_valid;
  logic [2*SLOTS-1:0]   head_part;
  logic [2*SLOTS-1:0]   head_bank;
  logic [10*SLOTS-1:0]  head_addr;
  logic [16*SLOTS-1:0]  head_weight;
  logic [NSRC-1:0]      taken;

  for (genvar source = 0; source < NSRC; source++) begin : g_source
    logic         held;
    logic         space;
    logic         push;
    logic         head_clk;
    logic         tail_clk;
    logic [29:0]  incoming;
    logic [29:0]  head;
    logic [29:0]  tail;

    // fill, space is low only with both words held
    assign push = src_valid[source] & space;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        held  <= 1'b0;
        space <= 1'b1;
      end else begin
        held  <= ~space | push | (held & ~taken[source]);
        space <= taken[source] | (space & ~(push & held));
      end
    end

    // words
    assign incoming = {src_part[2*source +: 2], src_bank[2*source +: 2], src_addr[10*source +: 10], src_weight[16*source +: 16]};

    rast_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (taken[source] | (push & ~held) | ~rst_n),
      .test_enable (dft_scan_en),
      .gated_clk   (head_clk)
    );

    rast_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      ((push & held) | ~rst_n),
      .test_enable (dft_scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        head <= '0;
      end else begin
        head <= space ? incoming : tail;
      end
    end

    always_ff @(posedge tail_clk or negedge rst_n) begin
      if (!rst_n) begin
        tail <= '0;
      end else begin
        tail <= incoming;
      end
    end

    assign src_ready[source]             = space;
    assign head_valid[source]            = held;
    assign head_part[2*source +: 2]      = head[29:28];
    assign head_bank[2*source +: 2]      = head[27:26];
    assign head_addr[10*source +: 10]    = head[25:16];
    assign head_weight[16*source +: 16]  = head[15:0];
  end

  // sources padded to whole groups of four
  for (genvar source = NSRC; source < SLOTS; source++) begin : g_pad
    assign head_valid[source]            = 1'b0;
    assign head_part[2*source +: 2]      = '0;
    assign head_bank[2*source +: 2]      = '0;
    assign head_addr[10*source +: 10]    = '0;
    assign head_weight[16*source +: 16]  = '0;
  end

  // ---------------------------------------------------------------------------
  // Destinations
  // ---------------------------------------------------------------------------

  logic [15:0][CANDIDATES-1:0]   grant;
  logic [15:0]                   grant_any;
  logic [15:0]                   credit_return;
  logic [15:0]                   credit_outstanding;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= upd_credit;
    end
  end

  for (genvar destination = 0; destination < 16; destination++) begin : g_destination
    localparam int PART = destination / 4;
    localparam int PORT = destination % 4;

    logic [CANDIDATES-1:0]   request;
    logic [CANDIDATES-1:0]   request_high;
    logic [CANDIDATES-1:0]   priority_mask;
    logic [CANDIDATES-1:0]   mask_next;
    logic [CANDIDATES-1:0]   pick;
    logic                    credit_available;
    logic [COUNT_WIDTH-1:0]  credit_count;
    logic [1:0]              bank_next;
    logic [9:0]              addr_next;
    logic [15:0]             weight_next;
    logic                    data_clk;
    logic                    valid_q;
    logic [1:0]              bank_q;
    logic [9:0]              addr_q;
    logic [15:0]             weight_q;

    // requests
    for (genvar k = 0; k < CANDIDATES; k++) begin : g_request
      localparam int SOURCE = 4 * k + PORT;

      assign request[k] = head_valid[SOURCE] & (head_part[2*SOURCE +: 2] == 2'(PART));
    end

    // round robin, first request at or above the mask, else the first one
    assign request_high = request & priority_mask;

    always_comb begin
      pick = '0;
      for (int k = CANDIDATES - 1; k >= 0; k--) begin
        if (request[k]) begin
          pick = '0;
          pick[k] = 1'b1;
        end
      end
      for (int k = CANDIDATES - 1; k >= 0; k--) begin
        if (request_high[k]) begin
          pick = '0;
          pick[k] = 1'b1;
        end
      end
    end

    assign credit_available = (credit_count != '0);
    assign grant[destination] = credit_available ? pick : '0;
    assign grant_any[destination] = |grant[destination];

    // mask keeps the candidates above the last grant
    always_comb begin
      mask_next = '0;
      for (int k = 1; k < CANDIDATES; k++) begin
        mask_next[k] = mask_next[k-1] | grant[destination][k-1];
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        priority_mask <= '1;
      end else if (grant_any[destination]) begin
        priority_mask <= mask_next;
      end
    end

    // credit counter
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_count <= FULL_CREDIT;
      end else if (grant_any[destination] & ~credit_return[destination]) begin
        credit_count <= credit_count - 1'b1;
      end else if (~grant_any[destination] & credit_return[destination]) begin
        credit_count <= credit_count + 1'b1;
      end
    end

    assign credit_outstanding[destination] = (credit_count != FULL_CREDIT);

    // data select
    always_comb begin
      bank_next   = '0;
      addr_next   = '0;
      weight_next = '0;
      for (int k = 0; k < CANDIDATES; k++) begin
        if (pick[k]) begin
          bank_next   = bank_next | head_bank[2*(4*k+PORT) +: 2];
          addr_next   = addr_next | head_addr[10*(4*k+PORT) +: 10];
          weight_next = weight_next | head_weight[16*(4*k+PORT) +: 16];
        end
      end
    end

    // output register
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= grant_any[destination];
      end
    end

    rast_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (grant_any[destination] | ~rst_n),
      .test_enable (dft_scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_q   <= '0;
        addr_q   <= '0;
        weight_q <= '0;
      end else begin
        bank_q   <= bank_next;
        addr_q   <= addr_next;
        weight_q <= weight_next;
      end
    end

    assign upd_valid[destination]            = valid_q;
    assign upd_bank[2*destination +: 2]      = bank_q;
    assign upd_addr[10*destination +: 10]    = addr_q;
    assign upd_weight[16*destination +: 16]  = weight_q;
  end

  // ---------------------------------------------------------------------------
  // Grants back to the buffers
  // ---------------------------------------------------------------------------

  for (genvar source = 0; source < NSRC; source++) begin : g_taken
    localparam int PORT      = source % 4;
    localparam int CANDIDATE = source / 4;

    assign taken[source] = grant[PORT][CANDIDATE]
                         | grant[4 + PORT][CANDIDATE]
                         | grant[8 + PORT][CANDIDATE]
                         | grant[12 + PORT][CANDIDATE];
  end

  // ---------------------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------------------

  always_comb begin
    event_updates = '0;
    for (int destination = 0; destination < 16; destination++) begin
      event_updates = event_updates + 5'(upd_valid[destination]);
    end
  end

  assign busy = (|head_valid) | (|upd_valid) | (|credit_outstanding);

endmodule
