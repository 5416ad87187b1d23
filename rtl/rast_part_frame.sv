// -----------------------------------------------------------------------------
// rast_part_frame.sv
// Partition frame sequence, scaler and raster clear
// -----------------------------------------------------------------------------

module rast_part_frame (
  input  logic         clk,
  input  logic         rst_n,

  // ports
  input  logic         frm_start,
  input  logic [7:0]   cfg_persist,
  input  logic         cfg_enable,
  output logic         frm_valid,
  output logic [31:0]  frm_data,
  output logic         part_clear_done,

  // frame reads to the banks
  output logic [3:0]   frame_issue,
  output logic [9:0]   frame_addr,
  output logic         hold_grants,

  // merge stage of every bank
  input  logic [3:0]   merge_frame,
  input  logic [39:0]  merge_addr,
  input  logic [127:0] merge_word,

  // clear and write-back to the banks
  output logic [3:0]   sweep_write,
  output logic [9:0]   sweep_addr,
  output logic [31:0]  sweep_data,
  output logic         busy
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  localparam logic [11:0] LAST_CYCLE   = 12'd4095;
  localparam logic [2:0]  DRAIN_CYCLES = 3'd4;

  logic        start_request;
  logic [7:0]  persist_input;
  logic        enable_input;

  logic        start;
  logic        running;
  logic        frame_op;
  logic [11:0] frame_cycle;
  logic [2:0]  drain_count;
  logic [7:0]  persist;
  logic        decay;

  logic [7:0]  row;
  logic [3:0]  group;
  logic [1:0]  frame_bank;

  logic [31:0] selected_word;
  logic [9:0]  selected_addr;
  logic [1:0]  selected_bank;
  logic [9:0]  read_addr;
  logic [1:0]  read_bank;

  logic [31:0] scaled_word;
  logic        writeback_valid;
  logic [1:0]  writeback_bank;
  logic [9:0]  writeback_addr;
  logic [31:0] writeback_data;

  logic [9:0]  clear_addr;
  logic        clear_last;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_request <= 1'b0;
    end else begin
      start_request <= frm_start;
    end
  end

  always_ff @(posedge clk) begin
    persist_input <= cfg_persist;
    enable_input  <= cfg_enable;
  end

  // ---------------------------------------------------------------------------
  // Frame counter
  // ---------------------------------------------------------------------------

  assign start    = start_request & part_clear_done & ~running;
  assign frame_op = start | running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      frame_cycle <= '0;
      drain_count <= '0;
    end else begin
      running <= frame_op & (frame_cycle != LAST_CYCLE);
      if (frame_op) begin
        frame_cycle <= frame_cycle + 12'd1;
      end
      if (frame_op && frame_cycle == LAST_CYCLE) begin
        drain_count <= DRAIN_CYCLES;
      end else if (drain_count != 3'd0) begin
        drain_count <= drain_count - 3'd1;
      end
    end
  end

  // Persistence taken at the start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      persist <= '0;
      decay   <= 1'b0;
    end else if (start) begin
      persist <= persist_input;
      decay   <= enable_input;
    end
  end

  // Updates stop from the start request until the last write-back has landed,
  // so an update issued after the frame never needs the scaled word forwarded.
  // The hold is registered from the next state of each term, to keep the
  // start, frame and clear status out of the allocation path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_grants <= 1'b1;
    end else begin
      hold_grants <= frm_start | frame_op | (drain_count > 3'd1) | ~(part_clear_done | clear_last);
    end
  end

  // ---------------------------------------------------------------------------
  // Frame read address
  // ---------------------------------------------------------------------------

  assign row   = frame_cycle[11:4];
  assign group = frame_cycle[3:0];

  // Bank is the group XOR the upper two bits of the row hash
  assign frame_bank[1] = group[1] ^ row[3];
  assign frame_bank[0] = group[0] ^ row[2] ^ row[3];

  assign frame_addr = {group[3:2], row};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      frame_issue[bank] = frame_op & (frame_bank == bank[1:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Frame data register
  // ---------------------------------------------------------------------------

  always_comb begin
    selected_word = '0;
    selected_addr = '0;
    selected_bank = '0;
    for (int bank = 0; bank < 4; bank++) begin
      selected_word = selected_word | ({32{merge_frame[bank]}} & merge_word[32*bank +: 32]);
      selected_addr = selected_addr | ({10{merge_frame[bank]}} & merge_addr[10*bank +: 10]);
      selected_bank = selected_bank | ({2{merge_frame[bank]}} & bank[1:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_valid <= 1'b0;
      frm_data  <= '0;
    end else begin
      frm_valid <= |merge_frame;
      if (|merge_frame) begin
        frm_data <= selected_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= selected_addr;
    read_bank <= selected_bank;
  end

  // ---------------------------------------------------------------------------
  // Persistence scaler and write-back register
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0] pixel;
      pixel = {8'd0, frm_data[8*lane +: 8]};
      scaled_word[8*lane +: 8] = 8'((pixel * {8'd0, persist} + pixel) >> 8);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= frm_valid & decay;
    end
  end

  always_ff @(posedge clk) begin
    writeback_bank <= read_bank;
    writeback_addr <= read_addr;
    writeback_data <= scaled_word;
  end

  // ---------------------------------------------------------------------------
  // Raster clear
  // ---------------------------------------------------------------------------

  assign clear_last = (clear_addr == 10'd1023);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_addr      <= '0;
      part_clear_done <= 1'b0;
    end else if (!part_clear_done) begin
      clear_addr <= clear_addr + 10'd1;
      if (clear_last) begin
        part_clear_done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sweep write to the banks
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      sweep_write[bank] = ~part_clear_done | (writeback_valid & (writeback_bank == bank[1:0]));
    end
  end

  assign sweep_addr = part_clear_done ? writeback_addr : clear_addr;
  assign sweep_data = part_clear_done ? writeback_data : 32'd0;

  assign busy = start_request | running | (drain_count != 3'd0) | frm_valid | writeback_valid | ~part_clear_done;

endmodule
