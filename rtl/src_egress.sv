// Output rounding and the partition output register
module src_egress
  import src_farrow_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   flush,
  input  logic                   in_valid,
  input  logic signed [H_W-1:0]  layer0_i,
  input  logic signed [H_W-1:0]  layer0_q,
  input  logic signed [H_W-1:0]  layer1_i,
  input  logic signed [H_W-1:0]  layer1_q,
  output logic                   out_valid,
  output logic [4*OUT_W-1:0]     out_data
);

  localparam int ROUNDED_W = H_W - ROUND_SHIFT;
  localparam int OUT_MAX = 2 ** (OUT_W - 1) - 1;
  localparam int OUT_MIN = -(2 ** (OUT_W - 1));

  function automatic logic [OUT_W-1:0] round_saturate(logic signed [H_W-1:0] value);
    logic signed [H_W-1:0]       biased;
    logic signed [ROUNDED_W-1:0] rounded;
    biased = value + H_W'(2 ** (ROUND_SHIFT - 1));
    rounded = ROUNDED_W'(biased >>> ROUND_SHIFT);
    if (rounded > ROUNDED_W'(OUT_MAX)) begin
      return OUT_W'(OUT_MAX);
    end else if (rounded < ROUNDED_W'(OUT_MIN)) begin
      return OUT_W'(OUT_MIN);
    end else begin
      return OUT_W'(rounded);
    end
  endfunction

  logic accept;

  assign accept = rst_n && !flush && in_valid;

  always_ff @(posedge clk) begin
    out_valid <= accept;
    if (accept) begin
      out_data <= {round_saturate(layer1_q), round_saturate(layer1_i), round_saturate(layer0_q), round_saturate(layer0_i)};
    end else begin
      out_data <= '0;
    end
  end

endmodule
