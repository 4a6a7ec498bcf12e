// One Farrow branch: six fixed taps on one component, three stages.
// Each constant multiply is written as its canonical signed digits, one
// shifted copy of the sample per nonzero digit, so the products are short
// adder trees and never general multipliers. Stage 1 forms the six
// products, stage 2 adds them in two groups of three and stage 3 adds the
// groups and drops the 11 fraction bits that the branch does not keep.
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

  // Constant multiplies
  logic signed [PRODUCT_W-1:0] product_next [TAPS];
  logic signed [PRODUCT_W-1:0] product [TAPS];

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic signed [PRODUCT_W-1:0] sample;
    logic signed [PRODUCT_W-1:0] term [DIGITS];

    assign sample = PRODUCT_W'($signed(taps[tap*SAMPLE_W +: SAMPLE_W]));

    for (genvar position = 0; position < DIGITS; position++) begin : g_digit
      localparam int DIGIT = csd_digit(coefficient(BRANCH, tap), position);
      if (DIGIT > 0) begin : g_plus
        assign term[position] = sample <<< position;
      end else if (DIGIT < 0) begin : g_minus
        assign term[position] = -(sample <<< position);
      end else begin : g_zero
        assign term[position] = '0;
      end
    end

    always_comb begin
      product_next[tap] = '0;
      for (int position = 0; position < DIGITS; position++) begin
        product_next[tap] = product_next[tap] + term[position];
      end
    end

    always_ff @(posedge stage_clk[0]) begin
      product[tap] <= product_next[tap];
    end
  end

  // Adder tree
  logic signed [SUM_W-1:0] lower_sum;
  logic signed [SUM_W-1:0] upper_sum;

  always_ff @(posedge stage_clk[1]) begin
    lower_sum <= SUM_W'(product[0]) + SUM_W'(product[1]) + SUM_W'(product[2]);
    upper_sum <= SUM_W'(product[3]) + SUM_W'(product[4]) + SUM_W'(product[5]);
  end

  // Final sum and scaling
  logic signed [SUM_W-1:0] total;

  assign total = lower_sum + upper_sum;

  always_ff @(posedge stage_clk[2]) begin
    v <= V_W'(total >>> BRANCH_SHIFT);
  end

endmodule
