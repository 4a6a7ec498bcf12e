// Phase accumulators, tick scheduler and window jump control.
// A tick is issued whenever the lag of the read position behind the sample
// count exceeds its target, and then both accumulators add the step and
// their carries advance the read positions. We hold lag - target in a
// register of its own and precompute every value that depends on the
// advance, so the accumulator carry only drives a few narrow muxes. Jumps and
// re-centres share one pending slot and move the positions at the first tick
// twelve or more cycles after they were taken.
module src_phase (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               running,
  input  logic               sample_valid,
  input  logic [24:0]        step,
  input  logic [23:0]        offset,
  input  logic [8:0]         depth_setting,
  input  logic               jump_valid,
  input  logic [9:0]         jump,
  output logic               tick,
  output logic [1:0]         advance,
  output logic [15:0]        mu0,
  output logic [15:0]        mu1,
  output logic               layer1_ahead,
  output logic signed [11:0] lag,
  output logic               shadow_arm,
  output logic signed [11:0] shadow_delta,
  output logic               shadow_release,
  output logic               switch_window,
  output logic               overflow,
  output logic               underflow,
  output logic               jump_dropped,
  output logic               slip
);

  localparam int POS_W = 12;
  localparam logic signed [POS_W-1:0] LAG_MIN = 12'sd24;
  localparam logic signed [POS_W-1:0] LAG_MAX = 12'sd480;
  localparam logic [8:0] DEPTH_MIN = 9'd32;
  localparam logic [8:0] DEPTH_MAX = 9'd448;
  localparam logic [3:0] APPLY_WAIT = 4'd12;

  typedef enum logic [1:0] {
    PENDING_NONE,
    PENDING_JUMP,
    PENDING_RECENTRE
  } pending_kind_t;

  // Accumulators
  logic [23:0] frac0;
  logic [23:0] frac1;
  logic [25:0] sum0;
  logic [25:0] sum1;
  logic [1:0]  advance1;

  assign sum0 = 26'(frac0) + 26'(step);
  assign sum1 = 26'(frac1) + 26'(step);
  assign advance = sum0[25:24];
  assign advance1 = sum1[25:24];
  assign mu0 = frac0[23:8];
  assign mu1 = frac1[23:8];

  // Tick decision
  logic due;

  assign tick = running && due;

  // Depth
  logic [8:0]  depth_clamped;
  logic [8:0]  depth;

  always_comb begin
    if (depth_setting < DEPTH_MIN) begin
      depth_clamped = DEPTH_MIN;
    end else if (depth_setting > DEPTH_MAX) begin
      depth_clamped = DEPTH_MAX;
    end else begin
      depth_clamped = depth_setting;
    end
  end

  // Pending slot
  pending_kind_t            pending;
  logic [3:0]               age;
  logic                     armed;
  logic                     capture;
  logic signed [POS_W-1:0]  delta;

  assign shadow_delta = delta;

  // Candidates for each advance
  // Index a is the value after a tick that advances layer 0 by a samples.
  logic signed [POS_W-1:0] diff;
  logic signed [POS_W-1:0] lag_in;
  logic signed [POS_W-1:0] diff_in;
  logic signed [POS_W-1:0] lag_plain [3];
  logic signed [POS_W-1:0] lag_moved [3];
  logic signed [POS_W-1:0] diff_plain [3];
  logic signed [POS_W-1:0] diff_centred [3];
  logic                    due_plain [3];
  logic                    due_centred [3];
  logic                    below [3];
  logic                    above [3];
  logic                    due_in;

  assign lag_in = lag + POS_W'(sample_valid);
  assign diff_in = diff + POS_W'(sample_valid);
  assign due_in = diff_in > 0;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      lag_plain[a] = lag_in - POS_W'(a);
      lag_moved[a] = lag_plain[a] - delta;
      diff_plain[a] = diff_in - POS_W'(a);
      diff_centred[a] = lag_moved[a] - $signed(POS_W'(depth));
      due_plain[a] = diff_plain[a] > 0;
      due_centred[a] = diff_centred[a] > 0;
      below[a] = lag_moved[a] < LAG_MIN;
      above[a] = lag_moved[a] > LAG_MAX;
    end
  end

  // Selection by the carry
  logic signed [POS_W-1:0] lag_plain_sel;
  logic signed [POS_W-1:0] lag_moved_sel;
  logic signed [POS_W-1:0] diff_plain_sel;
  logic signed [POS_W-1:0] diff_centred_sel;
  logic                    due_plain_sel;
  logic                    due_centred_sel;
  logic                    below_sel;
  logic                    above_sel;

  always_comb begin
    case (advance)
      2'd0: begin
        lag_plain_sel = lag_plain[0];
        lag_moved_sel = lag_moved[0];
        diff_plain_sel = diff_plain[0];
        diff_centred_sel = diff_centred[0];
        due_plain_sel = due_plain[0];
        due_centred_sel = due_centred[0];
        below_sel = below[0];
        above_sel = above[0];
      end
      2'd1: begin
        lag_plain_sel = lag_plain[1];
        lag_moved_sel = lag_moved[1];
        diff_plain_sel = diff_plain[1];
        diff_centred_sel = diff_centred[1];
        due_plain_sel = due_plain[1];
        due_centred_sel = due_centred[1];
        below_sel = below[1];
        above_sel = above[1];
      end
      default: begin
        lag_plain_sel = lag_plain[2];
        lag_moved_sel = lag_moved[2];
        diff_plain_sel = diff_plain[2];
        diff_centred_sel = diff_centred[2];
        due_plain_sel = due_plain[2];
        due_centred_sel = due_centred[2];
        below_sel = below[2];
        above_sel = above[2];
      end
    endcase
  end

  // Apply, accept or refuse
  logic eligible;
  logic apply;
  logic apply_jump;
  logic apply_recentre;
  logic refuse;
  logic move;

  assign eligible = (pending != PENDING_NONE) && (age == APPLY_WAIT);
  assign apply = tick && eligible;
  assign apply_jump = apply && (pending == PENDING_JUMP);
  assign apply_recentre = apply && (pending == PENDING_RECENTRE);
  assign refuse = apply_jump && (below_sel || above_sel);
  assign move = apply_recentre || (apply_jump && !below_sel && !above_sel);

  assign switch_window = move;
  assign shadow_release = refuse;
  assign shadow_arm = running && (pending != PENDING_NONE) && !armed && !capture;

  // Commands and events
  logic take_jump;
  logic found_overflow;

  assign take_jump = running && jump_valid && (pending == PENDING_NONE);
  assign found_overflow = running && !jump_valid && (pending == PENDING_NONE) && (lag > LAG_MAX);

  assign jump_dropped = running && jump_valid && (pending != PENDING_NONE);
  assign overflow = found_overflow || (refuse && above_sel);
  assign underflow = refuse && below_sel;
  assign slip = tick && (advance != 2'd1);

  // Lag, target difference and accumulators
  logic [1:0] ahead_next;

  assign ahead_next = 2'(layer1_ahead) + advance1 - advance;

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      frac0 <= '0;
      frac1 <= offset;
      layer1_ahead <= 1'b0;
      lag <= '0;
      diff <= -$signed(POS_W'(depth_clamped));
      due <= 1'b0;
      depth <= depth_clamped;
    end else if (tick) begin
      frac0 <= sum0[23:0];
      frac1 <= sum1[23:0];
      layer1_ahead <= ahead_next[0];
      if (move) begin
        lag <= lag_moved_sel;
      end else begin
        lag <= lag_plain_sel;
      end
      if (apply_recentre) begin
        diff <= diff_centred_sel;
        due <= due_centred_sel;
      end else begin
        diff <= diff_plain_sel;
        due <= due_plain_sel;
      end
    end else begin
      lag <= lag_in;
      diff <= diff_in;
      due <= due_in;
    end
  end

  // Pending jump or re-centre
  // A refused jump arms its re-centre one cycle later, because the
  // re-centre distance is taken from the lag after the refusing tick.
  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      pending <= PENDING_NONE;
      age <= '0;
      armed <= 1'b0;
      capture <= 1'b0;
      delta <= '0;
    end else if (take_jump) begin
      pending <= PENDING_JUMP;
      delta <= POS_W'($signed(jump));
      age <= 4'd1;
      armed <= 1'b0;
    end else if (found_overflow) begin
      pending <= PENDING_RECENTRE;
      delta <= lag - $signed(POS_W'(depth));
      age <= 4'd1;
      armed <= 1'b0;
    end else if (capture) begin
      delta <= lag - $signed(POS_W'(depth));
      age <= 4'd1;
      capture <= 1'b0;
    end else if (apply) begin
      armed <= 1'b0;
      if (refuse) begin
        pending <= PENDING_RECENTRE;
        capture <= 1'b1;
        age <= '0;
      end else begin
        pending <= PENDING_NONE;
      end
    end else if (pending != PENDING_NONE) begin
      if (age != APPLY_WAIT) begin
        age <= age + 4'd1;
      end
      armed <= 1'b1;
    end
  end

  // Invariants
  always_ff @(posedge clk) begin
    if (rst_n && tick) begin
      assert (ahead_next <= 2'd1)
        else $error("layer 1 position left pos0 .. pos0 + 1");
      assert (advance != 2'd3)
        else $error("accumulator advance above 2");
    end
    if (rst_n && apply) begin
      assert (armed)
        else $error("jump or re-centre applied without a shadow window");
    end
  end

endmodule
