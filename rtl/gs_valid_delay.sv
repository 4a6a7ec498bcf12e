// Replays a carrier's valid pattern a programmed number of cycles later
//
// The pattern goes into a circular line of 768 one-bit entries at a write
// index, and comes back one cycle early from a read index D - 1 behind it,
// so that the replay leaves a register. The line itself is never cleared:
// after a start or a drop the replay is held low for D cycles, by which time
// every entry it reads has been written again.
module gs_valid_delay (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       enabled,
  input  logic [9:0] delay,
  input  logic       drop,
  input  logic       arrival,
  input  logic       valid,
  output logic       replay
);

  localparam int ENTRIES = 768;
  localparam int GROUP   = 16;
  localparam int GROUPS  = ENTRIES / GROUP;
  localparam logic [9:0] LAST = 10'(ENTRIES - 1);

  logic [9:0] delay_cycles;
  logic       delay_zero;
  logic       delay_one;
  logic [9:0] write_index;
  logic [9:0] read_index;
  logic [9:0] quiet;
  logic       echo;
  logic       line_valid;
  wire  [ENTRIES-1:0] line;
  logic [1023:0]      line_read;

  // Setting, taken while disabled
  always_ff @(posedge clk) begin
    if (!enabled) begin
      delay_cycles <= delay;
      delay_zero   <= delay == 10'd0;
      delay_one    <= delay == 10'd1;
    end
  end

  // Line indices
  always_ff @(posedge clk) begin
    if (!enabled) begin
      write_index <= (delay == 10'd0) ? LAST : delay - 10'd1;
      read_index  <= '0;
    end else begin
      write_index <= (write_index == LAST) ? '0 : write_index + 10'd1;
      read_index  <= (read_index == LAST) ? '0 : read_index + 10'd1;
    end
  end

  // Quiet window after a start or a drop
  always_ff @(posedge clk) begin
    if (!enabled) begin
      quiet <= delay;
    end else if (drop) begin
      quiet <= delay_cycles;
    end else if (quiet != 10'd0) begin
      quiet <= quiet - 10'd1;
    end
  end

  // Line input
  // The line takes its own copy of the registered valid, so that the load of
  // its 48 group inputs stays off the held-count path.
  always_ff @(posedge clk) begin
    line_valid <= arrival;
  end

  // Line
  // Each group of 16 entries is a shift register whose clock runs only while
  // the write index is inside the group, which saves a hold multiplexer per
  // entry. The entry written at offset o therefore sits at position
  // (last offset written - o) mod 16, and the last offset written is 15 for
  // every group but the one being filled.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic             group_clk;
    logic [GROUP-1:0] entries;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enabled && write_index[9:4] == 6'(g)),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      entries <= {entries[GROUP-2:0], line_valid};
    end

    assign line[g*GROUP +: GROUP] = entries;
  end

  // Replay
  // At D = 1 the entry to read is the one written in this cycle, and at
  // D = 0 the replay is the valid itself. The read group stays below 48,
  // and the padding only keeps the read defined for synthesis.
  logic       same_group;
  logic [3:0] position;

  assign same_group = read_index[9:4] == write_index[9:4];
  assign position   = (same_group ? write_index[3:0] : 4'd0) + ~read_index[3:0];
  assign line_read  = {256'd0, line};

  always_ff @(posedge clk) begin
    echo <= delay_one ? line_valid : line_read[{read_index[9:4], position}];
  end

  assign replay = enabled && quiet == 10'd0 && (delay_zero ? valid : echo);

  // Checks
  // The state needs no reset of its own, because enabled is reset and every
  // register here is loaded while it is low. rst_n only quiets the checks,
  // which start once it has been seen low and has acted.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
    wait (rst_n === 1'b0);
    @(posedge clk);
    @(posedge clk);
    reset_seen = 1'b1;
  end

  a_line_copy: assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) enabled |-> line_valid == valid);
  a_read_behind_write: assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) enabled && !delay_zero |->
      int'(read_index) == (int'(write_index) + ENTRIES + 1 - int'(delay_cycles)) % ENTRIES);

endmodule
