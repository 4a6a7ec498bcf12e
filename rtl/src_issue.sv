// Lane issue register: the taps and mu of both layers, one cycle after the
// tick that moved the window.
module src_issue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         tick,
  input  logic [191:0] taps0,
  input  logic [191:0] taps1,
  input  logic [15:0]  mu0,
  input  logic [15:0]  mu1,
  output logic         issue_load,
  output logic         issue_valid,
  output logic [95:0]  lane0_i,
  output logic [95:0]  lane0_q,
  output logic [15:0]  lane0_mu,
  output logic [95:0]  lane1_i,
  output logic [95:0]  lane1_q,
  output logic [15:0]  lane1_mu
);

  logic tick_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_delay <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      tick_delay <= tick;
      issue_valid <= issue_load;
    end
  end

  assign issue_load = tick_delay && !flush;

  // Tap and mu registers
  logic issue_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    for (int n = 0; n < 6; n++) begin
      lane0_i[16*n +: 16] <= taps0[32*n +: 16];
      lane0_q[16*n +: 16] <= taps0[32*n+16 +: 16];
      lane1_i[16*n +: 16] <= taps1[32*n +: 16];
      lane1_q[16*n +: 16] <= taps1[32*n+16 +: 16];
    end
    lane0_mu <= mu0;
    lane1_mu <= mu1;
  end

endmodule
