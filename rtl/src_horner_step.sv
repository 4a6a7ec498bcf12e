// One Horner step, h_out = v + ((h_in * mu) >>> 16), over three stages.
// Stage 1 multiplies h_in by each part of mu, stage 2 adds the shifted
// partial products and keeps the integer part, and stage 3 adds v, which
// rides along through the first two stages.
module src_horner_step
  import src_farrow_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [2:0]             load,
  input  logic signed [H_W-1:0]  h_in,
  input  logic signed [V_W-1:0]  v_in,
  input  logic [MU_W-1:0]        mu,
  output logic signed [H_W-1:0]  h_out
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

  // Partial products
  logic signed [PARTIAL_W-1:0] partial [MU_PARTS];
  logic signed [V_W-1:0]       v_product;

  for (genvar part = 0; part < MU_PARTS; part++) begin : g_part
    logic signed [MU_PART_W:0] mu_part;

    assign mu_part = $signed({1'b0, mu[part*MU_PART_W +: MU_PART_W]});

    always_ff @(posedge stage_clk[0]) begin
      partial[part] <= h_in * mu_part;
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    v_product <= v_in;
  end

  // Product sum
  logic signed [HORNER_PRODUCT_W-1:0] product;
  logic signed [H_W-1:0]              scaled;
  logic signed [V_W-1:0]              v_scaled;

  always_comb begin
    product = '0;
    for (int part = 0; part < MU_PARTS; part++) begin
      product = product + (HORNER_PRODUCT_W'(partial[part]) <<< (part * MU_PART_W));
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    scaled <= product[HORNER_PRODUCT_W-1:MU_W];
    v_scaled <= v_product;
  end

  // Add v
  always_ff @(posedge stage_clk[2]) begin
    h_out <= H_W'(v_scaled) + scaled;
  end

endmodule
