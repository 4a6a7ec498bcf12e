// Phase accumulators, tick scheduler and window jump control.
// A tick is issued whenever the lag of the read position behind the sample
// count exceeds its target, and then both accumulators add the step and
// their carries advance the read positions. We keep the lag, lag - target
// and the jump margins as base registers a cycle behind and reduce every
// decision to compares with constants, so the carry only picks one-bit
// flags. Jumps and re-centres share one pending slot and move the positions
// at the first tick twelve or more cycles after they were taken. A jump is
// refused when the lag or the target it would leave lies outside 24 to 480.
module src_phase (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               running,
  input  logic               sample_valid,
  input  logic               write_next,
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
  output logic               layer1_ahead_next,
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
  // The lag can fall 26 samples between a re-centre's arm and its apply, and
  // this floor still lands it at 24 or more.
  localparam logic [8:0] DEPTH_MIN = 9'd56;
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
  logic                     eligible;
  logic                     armed;
  logic                     capture;
  logic signed [POS_W-1:0]  delta;
  logic signed [POS_W-1:0]  jump_low;

  assign shadow_delta = delta;

  // Lag and target difference
  // Both are kept one cycle behind: a base register plus the advance and
  // move of the last cycle, summed from registers in the next one. The jump
  // range and the re-centre target are tracked the same way as margins from
  // the lag. The carry then only selects one-bit flags, which are compares
  // of those sums with small constants, and never waits for an adder.
  logic signed [POS_W-1:0] lag_base;
  logic signed [POS_W-1:0] diff_base;
  logic signed [POS_W-1:0] low_base;
  logic signed [POS_W-1:0] centre_base;
  logic signed [POS_W-1:0] lag_moved_base;
  logic signed [POS_W-1:0] recentre_base;
  logic signed [POS_W-1:0] recentre_moved_base;
  logic signed [2:0]       back;
  logic                    moved;
  logic signed [POS_W-1:0] diff;
  logic signed [POS_W-1:0] low;
  logic signed [POS_W-1:0] centre;
  logic signed [POS_W-1:0] recentre_distance;
  logic signed [POS_W-1:0] back_wide;
  logic signed [2:0]       back_valid;

  assign back_wide = POS_W'(back);
  assign back_valid = back + $signed({2'b00, sample_valid});
  assign lag = (moved ? lag_moved_base : lag_base) + back_wide;
  assign recentre_distance = (moved ? recentre_moved_base : recentre_base) + back_wide;
  assign diff = diff_base + back_wide;
  assign low = low_base + back_wide;
  assign centre = centre_base + back_wide;

  // Compares of the bases with small constants
  // Entry j holds base > j - 2 (or base < j - 2). A flag of the sum
  // base + back + sample_valid against a is entry a - back - sample_valid.
  // The top of the jump range lies 456 samples above its bottom, so both
  // ends are tested on the one margin.
  logic [6:0] diff_above;
  logic [6:0] low_below;
  logic [6:0] low_above;
  logic [6:0] centre_above;
  logic [3:0] over_clear;
  logic [3:0] over_moved_clear;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      diff_above[j] = diff_base > $signed(POS_W'(j - 2));
      low_below[j] = low_base < $signed(POS_W'(j - 2));
      low_above[j] = low_base > LAG_MAX - LAG_MIN + $signed(POS_W'(j - 2));
      centre_above[j] = centre_base > $signed(POS_W'(j - 2));
    end
    for (int j = 0; j < 4; j++) begin
      over_clear[j] = lag_base > LAG_MAX - 12'sd1 + $signed(POS_W'(j));
      over_moved_clear[j] = lag_moved_base > LAG_MAX - 12'sd1 + $signed(POS_W'(j));
    end
  end

  // Flags for each advance a
  logic [2:0] due_plain;
  logic [2:0] due_centred;
  logic [2:0] below;
  logic [2:0] above;
  logic       over_found;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      case (back_valid)
        -3'sd2: begin
          due_plain[a] = diff_above[a + 4];
          due_centred[a] = centre_above[a + 4];
          below[a] = low_below[a + 4];
          above[a] = low_above[a + 4];
        end
        -3'sd1: begin
          due_plain[a] = diff_above[a + 3];
          due_centred[a] = centre_above[a + 3];
          below[a] = low_below[a + 3];
          above[a] = low_above[a + 3];
        end
        3'sd0: begin
          due_plain[a] = diff_above[a + 2];
          due_centred[a] = centre_above[a + 2];
          below[a] = low_below[a + 2];
          above[a] = low_above[a + 2];
        end
        3'sd1: begin
          due_plain[a] = diff_above[a + 1];
          due_centred[a] = centre_above[a + 1];
          below[a] = low_below[a + 1];
          above[a] = low_above[a + 1];
        end
        default: begin
          due_plain[a] = diff_above[a];
          due_centred[a] = centre_above[a];
          below[a] = low_below[a];
          above[a] = low_above[a];
        end
      endcase
    end
    case (back)
      -3'sd2: over_found = moved ? over_moved_clear[3] : over_clear[3];
      -3'sd1: over_found = moved ? over_moved_clear[2] : over_clear[2];
      3'sd0: over_found = moved ? over_moved_clear[1] : over_clear[1];
      default: over_found = moved ? over_moved_clear[0] : over_clear[0];
    endcase
  end

  // Selection by the carry
  logic due_plain_sel;
  logic due_centred_sel;
  logic below_sel;
  logic above_sel;

  always_comb begin
    case (advance)
      2'd0: begin
        due_plain_sel = due_plain[0];
        due_centred_sel = due_centred[0];
        below_sel = below[0];
        above_sel = above[0];
      end
      2'd1: begin
        due_plain_sel = due_plain[1];
        due_centred_sel = due_centred[1];
        below_sel = below[1];
        above_sel = above[1];
      end
      default: begin
        due_plain_sel = due_plain[2];
        due_centred_sel = due_centred[2];
        below_sel = below[2];
        above_sel = above[2];
      end
    endcase
  end

  // New target of a pending jump
  // low_base - diff_base is target - J - 24, and nothing else moves the
  // target while a jump waits. Its range is registered every cycle and is
  // in step from the third cycle of the wait. jump_fits also carries the
  // pending kind, so it takes the place of the kind's decode in the move
  // term and the carry meets no added gate.
  logic signed [POS_W-1:0] target_margin;
  logic                    target_below;
  logic                    jump_fits;

  assign target_margin = low_base - diff_base;

  always_ff @(posedge clk) begin
    target_below <= target_margin < 12'sd0;
    jump_fits <= (pending == PENDING_JUMP) && (target_margin >= 12'sd0) &&
                 (target_margin <= LAG_MAX - LAG_MIN);
  end

  // Apply, accept or refuse
  logic apply;
  logic apply_jump;
  logic apply_recentre;
  logic refuse;
  logic move;

  assign apply = tick && eligible;
  assign apply_jump = apply && (pending == PENDING_JUMP);
  assign apply_recentre = apply && (pending == PENDING_RECENTRE);
  assign refuse = apply_jump && (!jump_fits || below_sel || above_sel);
  assign move = apply_recentre || (apply && jump_fits && !below_sel && !above_sel);

  assign switch_window = move;
  assign shadow_release = refuse;
  // The arm waits while a history write is due in the next cycle, so that
  // the shadow's count of written words is rebuilt in a cycle without one.
  assign shadow_arm = running && (pending != PENDING_NONE) && !armed && !capture && !write_next;

  // Commands and events
  logic take_jump;
  logic found_overflow;

  assign take_jump = running && jump_valid && (pending == PENDING_NONE);
  assign found_overflow = running && !jump_valid && (pending == PENDING_NONE) && over_found;

  assign jump_dropped = running && jump_valid && (pending != PENDING_NONE);
  assign overflow = found_overflow || (refuse && !below_sel && !target_below);
  assign underflow = refuse && (below_sel || target_below);
  assign slip = tick && (advance != 2'd1);

  // Lag, target difference and accumulators
  logic [1:0] ahead_next;

  assign ahead_next = 2'(layer1_ahead) + advance1 - advance;
  assign layer1_ahead_next = running && (tick ? ahead_next[0] : layer1_ahead);

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      frac0 <= '0;
      frac1 <= offset;
      layer1_ahead <= 1'b0;
      lag_base <= '0;
      lag_moved_base <= '0;
      recentre_moved_base <= '0;
      recentre_base <= -$signed(POS_W'(depth_clamped));
      diff_base <= -$signed(POS_W'(depth_clamped));
      back <= '0;
      moved <= 1'b0;
      due <= 1'b0;
    end else begin
      lag_base <= lag;
      // The moved bases are read only in the cycle after a move, and a move
      // never follows another, so the move term can be left out here.
      lag_moved_base <= lag_base + back_wide - delta;
      recentre_moved_base <= recentre_base + back_wide - delta;
      recentre_base <= recentre_distance;
      diff_base <= apply_recentre ? centre : diff;
      moved <= move;
      if (tick) begin
        frac0 <= sum0[23:0];
        frac1 <= sum1[23:0];
        layer1_ahead <= ahead_next[0];
        back <= 3'(sample_valid) - $signed({1'b0, advance});
        due <= apply_recentre ? due_centred_sel : due_plain_sel;
      end else begin
        back <= 3'(sample_valid);
        due <= due_plain[0];
      end
    end
  end

  // Pending jump or re-centre
  // A refused jump arms its re-centre one cycle later, because the
  // re-centre distance is taken from the lag after the refusing tick.
  logic signed [POS_W-1:0] jump_wide;

  assign jump_wide = POS_W'($signed(jump));

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      pending <= PENDING_NONE;
      age <= '0;
      eligible <= 1'b0;
      armed <= 1'b0;
      capture <= 1'b0;
    end else if (take_jump) begin
      pending <= PENDING_JUMP;
      age <= 4'd1;
      eligible <= 1'b0;
      armed <= 1'b0;
    end else if (found_overflow) begin
      pending <= PENDING_RECENTRE;
      age <= 4'd1;
      eligible <= 1'b0;
      armed <= 1'b0;
    end else if (capture) begin
      age <= 4'd1;
      eligible <= 1'b0;
      capture <= 1'b0;
    end else if (apply) begin
      eligible <= 1'b0;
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
      eligible <= (age >= APPLY_WAIT - 4'd1);
      if (!write_next) begin
        armed <= 1'b1;
      end
    end
  end

  // Distance and margins of the pending slot
  always_ff @(posedge clk) begin
    if (take_jump) begin
      delta <= jump_wide;
      jump_low <= jump_wide + LAG_MIN;
    end else if (found_overflow || capture) begin
      delta <= recentre_distance;
    end
  end

  // The jump margins start in the cycle after the jump is taken, with the
  // jump already in delta and no move in the lag.
  always_ff @(posedge clk) begin
    if (age == 4'd1) begin
      low_base <= lag_base + back_wide - jump_low;
    end else begin
      low_base <= low;
    end
    if (found_overflow || capture) begin
      centre_base <= '0;
    end else begin
      centre_base <= centre;
    end
  end

  // Invariants
  // They hold once the reset has been seen low and has acted.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
    wait (rst_n === 1'b0);
    @(posedge clk);
    @(posedge clk);
    reset_seen = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && move) begin
      assert (!moved)
        else $error("two moves in a row");
    end
    if (reset_seen && rst_n && tick) begin
      assert (ahead_next <= 2'd1)
        else $error("layer 1 position left pos0 .. pos0 + 1");
      assert (advance != 2'd3)
        else $error("accumulator advance above 2");
    end
    if (reset_seen && rst_n && apply) begin
      assert (armed)
        else $error("jump or re-centre applied without a shadow window");
    end
    if (reset_seen && rst_n && apply_jump) begin
      assert (target_below == (lag - diff - delta < LAG_MIN) &&
              jump_fits == (lag - diff - delta >= LAG_MIN && lag - diff - delta <= LAG_MAX))
        else $error("new target flags out of step with the target");
    end
    if (reset_seen && rst_n && apply_recentre) begin
      assert (!jump_fits)
        else $error("jump flag set at a re-centre");
    end
    if (reset_seen && rst_n && running && moved) begin
      assert (lag >= LAG_MIN && lag <= LAG_MAX)
        else $error("lag after a jump or re-centre outside 24 .. 480");
    end
    if (reset_seen && rst_n && running && (age == 4'd1)) begin
      assert (!moved)
        else $error("jump margins started after a move");
    end
    if (reset_seen && rst_n && running) begin
      assert (eligible == ((pending != PENDING_NONE) && (age == APPLY_WAIT)))
        else $error("apply flag out of step with the pending age");
      assert (over_found == (lag > LAG_MAX))
        else $error("overflow flag out of step with the lag");
      assert (lag - diff >= LAG_MIN && lag - diff <= LAG_MAX)
        else $error("target outside 24 .. 480");
      assert (back_valid <= 3'sd2 && back_valid >= -3'sd2)
        else $error("lag step out of range");
    end
  end

endmodule
