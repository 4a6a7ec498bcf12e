// March C- test of one single-port macro
//
// A start pulse runs the six March C- elements over the whole address range
// with solid all-zero and all-one words, one operation a cycle. Each read
// carries its expected bit down a delay line and is checked READ_LATENCY
// cycles after its request, reduced to a mismatch bit over two stages. done
// and fail are levels that the next start clears.
module mbist_march #(
  parameter int ADDR_W       = 6,
  parameter int DATA_W       = 256,
  parameter int READ_LATENCY = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              busy,
  output logic              done,
  output logic              fail,
  output logic              mem_ce,
  output logic              mem_we,
  output logic [ADDR_W-1:0] mem_addr,
  output logic [DATA_W-1:0] mem_wdata,
  input  logic [DATA_W-1:0] mem_rdata
);

  localparam int GROUP_W = 16;
  localparam int GROUPS  = (DATA_W + GROUP_W - 1) / GROUP_W;
  localparam logic [ADDR_W-1:0] ADDR_LAST = '1;

  // Sequencer state
  logic              running;
  logic [2:0]        element;
  logic [ADDR_W-1:0] address;
  logic              second_op;

  // Element decode
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic two_ops, going_down, op_write, op_value, element_end, next_down;

  always_comb begin
    two_ops     = (element >= 3'd1) && (element <= 3'd4);
    going_down  = (element == 3'd3) || (element == 3'd4);
    next_down   = (element == 3'd2) || (element == 3'd3);
    op_write    = (element == 3'd0) || second_op;
    op_value    = second_op ? (element == 3'd1 || element == 3'd3)
                            : (element == 3'd2 || element == 3'd4);
    element_end = (two_ops ? second_op : 1'b1) &&
                  (going_down ? (address == '0) : (address == ADDR_LAST));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running   <= 1'b1;
      element   <= 3'd0;
      address   <= '0;
      second_op <= 1'b0;
    end else if (running) begin
      if (two_ops && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (element_end) begin
          element <= element + 3'd1;
          address <= next_down ? ADDR_LAST : '0;
          if (element == 3'd5) running <= 1'b0;
        end else begin
          address <= going_down ? address - 1'b1 : address + 1'b1;
        end
      end
    end
  end

  // Macro request register
  logic write_value;
  logic last_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= running && !start;
      mem_we <= running && !start && op_write;
    end
    mem_addr    <= address;
    write_value <= op_value;
    last_op     <= (element == 3'd5) && element_end;
  end

  assign mem_wdata = {DATA_W{write_value}};

  // Expected data delay line
  logic [READ_LATENCY-1:0] check_valid;
  logic [READ_LATENCY-1:0] check_expect;
  logic [READ_LATENCY-1:0] check_last;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      check_valid <= '0;
    end else begin
      check_valid[0] <= mem_ce && !mem_we;
      for (int i = 1; i < READ_LATENCY; i++) check_valid[i] <= check_valid[i-1];
    end
    check_expect[0] <= write_value;
    check_last[0]   <= last_op;
    for (int i = 1; i < READ_LATENCY; i++) begin
      check_expect[i] <= check_expect[i-1];
      check_last[i]   <= check_last[i-1];
    end
  end

  // Compare, first stage per group of 16 bits
  logic [GROUPS*GROUP_W-1:0] mismatch;
  logic [GROUPS-1:0]         group_miss;
  logic                      group_valid;
  logic                      group_last;

  assign mismatch = (GROUPS*GROUP_W)'(mem_rdata ^ {DATA_W{check_expect[READ_LATENCY-1]}});

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= check_valid[READ_LATENCY-1];
    end
    group_last <= check_last[READ_LATENCY-1];
    for (int g = 0; g < GROUPS; g++) group_miss[g] <= |mismatch[g*GROUP_W +: GROUP_W];
  end

  // Second stage and result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (group_valid) begin
      if (|group_miss) fail <= 1'b1;
      if (group_last) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
