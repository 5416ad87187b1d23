// -----------------------------------------------------------------------------
// rast_slope_divider.sv
// Pipelined restoring divider for the segment slope
// -----------------------------------------------------------------------------

module rast_slope_divider #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  input  logic [11:0]            dividend,
  input  logic [11:0]            divisor,
  input  logic [SIDE_WIDTH-1:0]  in_side,

  output logic                   out_valid,
  output logic [16:0]            quotient,
  output logic [SIDE_WIDTH-1:0]  out_side,
  output logic                   busy
);

  // Computes floor(dividend * 65536 / divisor) for dividend <= divisor and a
  // nonzero divisor. The caller stalls the pipeline by gating its clock.

  localparam int STAGES = 17;

  // ---------------------------------------------------------------------------
  // Pipeline registers, stage 0 holds the integer quotient bit
  // ---------------------------------------------------------------------------

  logic [STAGES-1:0]                  stage_valid;
  logic [STAGES-2:0][11:0]            stage_remainder;
  logic [STAGES-2:0][11:0]            stage_divisor;
  logic [STAGES-1:0][16:0]            stage_quotient;
  logic [STAGES-1:0][SIDE_WIDTH-1:0]  stage_side;

  // integer bit, set only when dividend equals divisor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0]     <= 1'b0;
      stage_remainder[0] <= '0;
      stage_divisor[0]   <= '0;
      stage_quotient[0]  <= '0;
      stage_side[0]      <= '0;
    end else begin
      stage_valid[0]     <= in_valid;
      stage_remainder[0] <= (dividend == divisor) ? 12'd0 : dividend;
      stage_divisor[0]   <= divisor;
      stage_quotient[0]  <= {16'd0, dividend == divisor};
      stage_side[0]      <= in_side;
    end
  end

  // ---------------------------------------------------------------------------
  // One fraction bit a stage
  // ---------------------------------------------------------------------------

  for (genvar i = 1; i < STAGES; i++) begin : g_stage
    logic [12:0] doubled;
    logic [12:0] difference;
    logic        fits;

    assign doubled    = {stage_remainder[i-1], 1'b0};
    assign difference = doubled - {1'b0, stage_divisor[i-1]};
    assign fits       = ~difference[12];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[i]    <= 1'b0;
        stage_quotient[i] <= '0;
        stage_side[i]     <= '0;
      end else begin
        stage_valid[i]    <= stage_valid[i-1];
        stage_quotient[i] <= {stage_quotient[i-1][15:0], fits};
        stage_side[i]     <= stage_side[i-1];
      end
    end

    // the last stage keeps only its quotient bit
    if (i == STAGES - 1) begin : g_last
      logic [11:0] unused_remainder;

      assign unused_remainder = difference[11:0];
    end else begin : g_remainder
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage_remainder[i] <= '0;
          stage_divisor[i]   <= '0;
        end else begin
          stage_remainder[i] <= fits ? difference[11:0] : doubled[11:0];
          stage_divisor[i]   <= stage_divisor[i-1];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign out_valid = stage_valid[STAGES-1];
  assign quotient  = stage_quotient[STAGES-1];
  assign out_side  = stage_side[STAGES-1];
  assign busy      = |stage_valid;

endmodule
