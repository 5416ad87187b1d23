// -----------------------------------------------------------------------------
// rast_sample_fifo.sv
// Sample FIFO on one two-port SRAM
// -----------------------------------------------------------------------------

module rast_sample_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dft_scan_en,
  input  logic         core_ready,

  // samples from the west edge
  input  logic         smp_valid,
  input  logic [11:0]  smp_x,
  input  logic [11:0]  smp_y,
  output logic         smp_ready,

  // samples to the segment setup
  output logic         out_valid,
  output logic [11:0]  out_x,
  output logic [11:0]  out_y,
  input  logic         out_ready,

  output logic         fifo_full,
  output logic         event_sample,
  output logic         busy
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic         fifo_clk;
  logic         accept;
  logic         full;

  logic [10:0]  count;
  logic [10:0]  count_next;

  logic         write_valid;
  logic [23:0]  write_sample;
  logic [10:0]  write_pointer;

  logic         read_issue;
  logic [10:0]  read_pointer;
  logic         read_pending;
  logic [31:0]  read_data;
  logic [7:0]   unused_read_bits;
  logic [23:0]  read_word;
  logic         read_word_valid;

  logic [1:0]   held;
  logic [1:0]   in_flight;
  logic [23:0]  held_first;
  logic [23:0]  held_second;
  logic         pop;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  assign busy = write_valid | (count != 11'd0) | read_pending | read_word_valid | (held != 2'd0);

  rast_clock_gate u_gate (
    .clk         (clk),
    .enable      (accept | busy),
    .test_enable (dft_scan_en),
    .gated_clk   (fifo_clk)
  );

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  // count covers every sample accepted and not yet read from the array
  assign smp_ready  = core_ready & ~full;
  assign accept     = smp_valid & smp_ready;
  assign count_next = count + 11'(accept) - 11'(read_issue);
  assign fifo_full  = full;

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      full  <= 1'b0;
    end else begin
      count <= count_next;
      full  <= (count_next == 11'd1024);
    end
  end

  // ---------------------------------------------------------------------------
  // Write port
  // ---------------------------------------------------------------------------

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      write_sample <= '0;
    end else begin
      write_valid  <= accept;
      write_sample <= {smp_y, smp_x};
    end
  end

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 11'd1;
    end
  end

  assign event_sample = write_valid;

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------

  // A word becomes readable on the edge after its write, so a read never meets
  // the write of its own address. Two samples at most are held or in flight
  // beyond the array, counting the one leaving in this cycle.
  assign in_flight  = 2'(read_pending) + 2'(read_word_valid);
  assign read_issue = (write_pointer != read_pointer) & ((held + in_flight - 2'(pop)) < 2'd2);

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (read_issue) begin
      read_pointer <= read_pointer + 11'd1;
    end
  end

  rast_sram_2p u_sram (
    .clk     (fifo_clk),
    .rd_en   (read_issue),
    .rd_addr (read_pointer[9:0]),
    .rd_data (read_data),
    .wr_en   (write_valid),
    .wr_addr (write_pointer[9:0]),
    .wr_data ({8'd0, write_sample})
  );

  // read data goes straight into its register
  assign unused_read_bits = read_data[31:24];

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending    <= 1'b0;
      read_word       <= '0;
      read_word_valid <= 1'b0;
    end else begin
      read_pending    <= read_issue;
      read_word       <= read_data[23:0];
      read_word_valid <= read_pending;
    end
  end

  // ---------------------------------------------------------------------------
  // Prefetch buffer
  // ---------------------------------------------------------------------------

  assign out_valid       = (held != 2'd0) | read_word_valid;
  assign {out_y, out_x}  = (held != 2'd0) ? held_first : read_word;
  assign pop             = out_valid & out_ready;

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      held        <= '0;
      held_first  <= '0;
      held_second <= '0;
    end else begin
      case (held)
        2'd0: begin
          if (read_word_valid & ~pop) begin
            held       <= 2'd1;
            held_first <= read_word;
          end
        end
        2'd1: begin
          if (pop & read_word_valid) begin
            held_first <= read_word;
          end else if (pop) begin
            held <= 2'd0;
          end else if (read_word_valid) begin
            held        <= 2'd2;
            held_second <= read_word;
          end
        end
        default: begin
          if (pop) begin
            held_first <= held_second;
          end
          if (pop & read_word_valid) begin
            held_second <= read_word;
          end else if (pop) begin
            held <= 2'd1;
          end
        end
      endcase
    end
  end

endmodule
