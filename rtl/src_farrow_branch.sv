// One Farrow branch: six fixed taps on one component, three stages.
// Each constant multiply is written as its canonical signed digits, one
// shifted copy of the sample per nonzero digit, so synthesis sees short
// adder trees and never a general multiplier. Stage 1 adds the digit terms
// of each pair of taps, and stage 2 adds the three pair sums and drops the
// 11 fraction bits that the branch does not keep.
module src_farrow_branch
  import src_farrow_pkg::*;
#(
  parameter int BRANCH = 0
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic [2:0]                 load,
  input  logic [TAPS*SAMPLE_W-1:0]   taps,
  output logic signed [V_W-1:0]      v
);

  logic [2:0] stage_clk;

  for (genvar stage = 0; stage < 3; stage++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Constant multiplies and group sums
  localparam int GROUPS = 3;
  localparam int GROUP_TAPS = TAPS / GROUPS;

  logic signed [SUM_W-1:0] term [TAPS][DIGITS];
  logic signed [SUM_W-1:0] group_sum [GROUPS];

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic signed [SUM_W-1:0] sample;

    assign sample = SUM_W'($signed(taps[tap*SAMPLE_W +: SAMPLE_W]));

    for (genvar position = 0; position < DIGITS; position++) begin : g_digit
      localparam int DIGIT = csd_digit(coefficient(BRANCH, tap), position);
      if (DIGIT > 0) begin : g_plus
        assign term[tap][position] = sample <<< position;
      end else if (DIGIT < 0) begin : g_minus
        assign term[tap][position] = -(sample <<< position);
      end else begin : g_zero
        assign term[tap][position] = '0;
      end
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic signed [SUM_W-1:0] group_next;

    always_comb begin
      group_next = '0;
      for (int tap = group * GROUP_TAPS; tap < (group + 1) * GROUP_TAPS; tap++) begin
        for (int position = 0; position < DIGITS; position++) begin
          group_next = group_next + term[tap][position];
        end
      end
    end

    always_ff @(posedge stage_clk[0]) begin
      group_sum[group] <= group_next;
    end
  end

  // Final sum and scaling
  logic signed [SUM_W-1:0] total;
  logic signed [V_W-1:0]   v_early;

  always_comb begin
    total = '0;
    for (int group = 0; group < GROUPS; group++) begin
      total = total + group_sum[group];
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    v_early <= V_W'(total >>> BRANCH_SHIFT);
  end

  // Stage 3 only holds v. Two stages are enough for the adds, and the third
  // keeps the branch at the three cycles that the lane latency counts on.
  always_ff @(posedge stage_clk[2]) begin
    v <= v_early;
  end

endmodule
