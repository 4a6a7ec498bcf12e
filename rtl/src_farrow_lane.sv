// One interpolator lane: the cubic Farrow structure on I and Q of one layer.
// The branches of each component give v[0] to v[3] after three stages, and
// three Horner steps of three stages each fold them in mu, so a sample
// leaves exactly 12 cycles after it enters. Only the valid chain has a reset.
// Every wide stage register loads on a clock gated by the valid of the data
// it captures.
module src_farrow_lane
  import src_farrow_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,
  input  logic                       scan_en,
  input  logic                       in_valid,
  input  logic [TAPS*SAMPLE_W-1:0]   in_i,
  input  logic [TAPS*SAMPLE_W-1:0]   in_q,
  input  logic [MU_W-1:0]            in_mu,
  output logic                       out_valid,
  output logic signed [H_W-1:0]      out_i,
  output logic signed [H_W-1:0]      out_q
);

  localparam int BRANCH_STAGES = 3;
  localparam int STEP_STAGES = 3;
  localparam int LATENCY = BRANCH_STAGES + (BRANCHES - 1) * STEP_STAGES;

  // Valid chain
  logic [LATENCY:0] valid;

  assign valid[0] = in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid[LATENCY:1] <= '0;
    end else begin
      valid[LATENCY:1] <= valid[LATENCY-1:0];
    end
  end

  assign out_valid = valid[LATENCY];

  // Stage clocks for the mu and v delays
  logic [LATENCY-STEP_STAGES:1] delay_clk;

  for (genvar stage = 1; stage <= LATENCY - STEP_STAGES; stage++) begin : g_delay_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (delay_clk[stage])
    );
  end

  // mu delay, shared by I and Q
  // Each delay register sits in a block of its own because each stage has its
  // own gated clock, and simulators reject one array written under several clocks.
  logic [MU_W-1:0] mu_delay [LATENCY-STEP_STAGES:0];

  assign mu_delay[0] = in_mu;

  for (genvar stage = 1; stage <= LATENCY - STEP_STAGES; stage++) begin : g_mu
    logic [MU_W-1:0] mu;

    always_ff @(posedge delay_clk[stage]) begin
      mu <= mu_delay[stage-1];
    end

    assign mu_delay[stage] = mu;
  end

  // Components
  logic [TAPS*SAMPLE_W-1:0] component_taps [2];
  logic signed [H_W-1:0]    component_out [2];

  assign component_taps[0] = in_i;
  assign component_taps[1] = in_q;
  assign out_i = component_out[0];
  assign out_q = component_out[1];

  for (genvar component = 0; component < 2; component++) begin : g_component
    logic signed [V_W-1:0] v [1:BRANCHES-1];

    for (genvar branch = 1; branch < BRANCHES; branch++) begin : g_branch
      src_farrow_branch #(
        .BRANCH (branch)
      ) u_branch (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (valid[BRANCH_STAGES-1:0]),
        .taps    (component_taps[component]),
        .v       (v[branch])
      );
    end

    // Branch 0 has the single tap 2^14 on x[p+2], so v[0] is that sample
    // times 8, and a delay of the 16-bit sample takes the place of its filter.
    logic signed [SAMPLE_W-1:0] centre_delay [BRANCH_STAGES+2*STEP_STAGES:0];

    assign centre_delay[0] = component_taps[component][CENTRE*SAMPLE_W +: SAMPLE_W];

    for (genvar stage = 1; stage <= BRANCH_STAGES + 2 * STEP_STAGES; stage++) begin : g_centre
      logic signed [SAMPLE_W-1:0] sample;

      always_ff @(posedge delay_clk[stage]) begin
        sample <= centre_delay[stage-1];
      end

      assign centre_delay[stage] = sample;
    end

    // v[1] waits for one Horner step
    logic signed [V_W-1:0] v1_delay [BRANCH_STAGES+STEP_STAGES:BRANCH_STAGES];

    assign v1_delay[BRANCH_STAGES] = v[1];

    for (genvar stage = BRANCH_STAGES + 1; stage <= BRANCH_STAGES + STEP_STAGES; stage++) begin : g_v1
      logic signed [V_W-1:0] v1;

      always_ff @(posedge delay_clk[stage]) begin
        v1 <= v1_delay[stage-1];
      end

      assign v1_delay[stage] = v1;
    end

    // Horner steps
    logic signed [H_W-1:0] h2;
    logic signed [H_W-1:0] h1;

    src_horner_step u_step2 (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (valid[BRANCH_STAGES+STEP_STAGES-1:BRANCH_STAGES]),
      .h_in    (H_W'(v[3])),
      .v_in    (v[2]),
      .mu      (mu_delay[BRANCH_STAGES]),
      .h_out   (h2)
    );

    src_horner_step u_step1 (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (valid[BRANCH_STAGES+2*STEP_STAGES-1:BRANCH_STAGES+STEP_STAGES]),
      .h_in    (h2),
      .v_in    (v1_delay[BRANCH_STAGES+STEP_STAGES]),
      .mu      (mu_delay[BRANCH_STAGES+STEP_STAGES]),
      .h_out   (h1)
    );

    src_horner_step u_step0 (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (valid[LATENCY-1:LATENCY-STEP_STAGES]),
      .h_in    (h1),
      .v_in    (V_W'(centre_delay[BRANCH_STAGES+2*STEP_STAGES]) <<< CENTRE_SHIFT),
      .mu      (mu_delay[BRANCH_STAGES+2*STEP_STAGES]),
      .h_out   (component_out[component])
    );
  end

endmodule
