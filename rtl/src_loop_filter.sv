// PI loop filter from the pilot slope to the accumulator step.
// A pilot is scaled by the two gains, integrated, and added to the nominal
// step over three stages, and the step register takes the result one cycle
// later, so a pilot registered in cycle n moves the step seen in cycle n + 4.
// The nominal step is held from the start cycle, because the setting may
// change while the carrier runs and must not act before the next start.
module src_loop_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        start,
  input  logic [24:0] nominal,
  input  logic [4:0]  kp,
  input  logic [4:0]  ki,
  input  logic        pilot_valid,
  input  logic [23:0] pilot_slope,
  output logic [24:0] step
);

  localparam int SLOPE_W = 24;
  localparam int INTEGRAL_W = 32;
  localparam int STEP_W = 25;
  localparam int SUM_W = INTEGRAL_W + 2;

  localparam logic signed [INTEGRAL_W-1:0] INTEGRAL_MAX = {1'b0, {(INTEGRAL_W - 1){1'b1}}};
  localparam logic signed [INTEGRAL_W-1:0] INTEGRAL_MIN = {1'b1, {(INTEGRAL_W - 1){1'b0}}};
  localparam logic signed [SUM_W-1:0]    STEP_MAX = SUM_W'(2 ** STEP_W - 1);

  logic accept;

  assign accept = enable && !start && pilot_valid;

  // Scale
  logic                       scale_valid;
  logic signed [SLOPE_W-1:0]  increment;
  logic signed [SLOPE_W-1:0]  proportional;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      increment <= $signed(pilot_slope) >>> ki;
      proportional <= $signed(pilot_slope) >>> kp;
    end
  end

  // Integrate
  logic                          integrate_valid;
  logic signed [INTEGRAL_W-1:0]  integral;
  logic signed [SLOPE_W-1:0]     proportional_delay;
  logic signed [INTEGRAL_W:0]    integral_next;

  assign integral_next = (INTEGRAL_W + 1)'(integral) + (INTEGRAL_W + 1)'(increment);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      integrate_valid <= 1'b0;
      integral <= '0;
    end else begin
      integrate_valid <= scale_valid;
      if (scale_valid) begin
        if (integral_next[INTEGRAL_W] != integral_next[INTEGRAL_W-1]) begin
          integral <= integral_next[INTEGRAL_W] ? INTEGRAL_MIN : INTEGRAL_MAX;
        end else begin
          integral <= INTEGRAL_W'(integral_next);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scale_valid) begin
      proportional_delay <= proportional;
    end
  end

  // Sum and clamp
  logic                   sum_valid;
  logic [STEP_W-1:0]      base;
  logic [STEP_W-1:0]      sum;
  logic signed [SUM_W-1:0] sum_next;

  assign sum_next = SUM_W'($signed({1'b0, base})) + SUM_W'(proportional_delay) + SUM_W'(integral);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      base <= '0;
      sum <= '0;
    end else if (start) begin
      sum_valid <= 1'b0;
      base <= nominal;
      sum <= nominal;
    end else begin
      sum_valid <= integrate_valid;
      if (integrate_valid) begin
        if (sum_next < 0) begin
          sum <= '0;
        end else if (sum_next > STEP_MAX) begin
          sum <= STEP_W'(STEP_MAX);
        end else begin
          sum <= STEP_W'(sum_next);
        end
      end
    end
  end

  // Step register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start) begin
      step <= nominal;
    end else if (sum_valid) begin
      step <= sum;
    end
  end

endmodule
