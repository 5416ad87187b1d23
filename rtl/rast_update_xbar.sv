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
  // Sources padded to whole groups of four
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0]     slot_valid;
  logic [2*SLOTS-1:0]   slot_part;
  logic [2*SLOTS-1:0]   slot_bank;
  logic [10*SLOTS-1:0]  slot_addr;
  logic [16*SLOTS-1:0]  slot_weight;

  assign slot_valid  = SLOTS'(src_valid);
  assign slot_part   = (2 * SLOTS)'(src_part);
  assign slot_bank   = (2 * SLOTS)'(src_bank);
  assign slot_addr   = (10 * SLOTS)'(src_addr);
  assign slot_weight = (16 * SLOTS)'(src_weight);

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

      assign request[k] = slot_valid[SOURCE] & (slot_part[2*SOURCE +: 2] == 2'(PART));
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
          bank_next   = bank_next | slot_bank[2*(4*k+PORT) +: 2];
          addr_next   = addr_next | slot_addr[10*(4*k+PORT) +: 10];
          weight_next = weight_next | slot_weight[16*(4*k+PORT) +: 16];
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
  // Ready to the lanes
  // ---------------------------------------------------------------------------

  for (genvar source = 0; source < NSRC; source++) begin : g_ready
    localparam int PORT      = source % 4;
    localparam int CANDIDATE = source / 4;

    assign src_ready[source] = grant[PORT][CANDIDATE]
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

  assign busy = (|upd_valid) | (|credit_outstanding);

endmodule
