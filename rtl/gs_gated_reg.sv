// Register on a gated clock, loaded when load is high
module gs_gated_reg #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  // The gate stays open during reset so that the synchronous reset lands
  clock_gate u_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) q <= RESET_VALUE;
    else        q <= d;
  end

endmodule
