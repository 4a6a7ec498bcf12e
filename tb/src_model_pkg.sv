// Bit-exact reference model of the carrier partition
package src_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Farrow coefficients C[k][n], scaled by 2^14
  localparam int FARROW_COEF [4][6] = '{
    '{0, 0, 16384, 0, 0, 0},
    '{3668, -14221, 612, 12934, -3245, 252},
    '{-7085, 25199, -37441, 23895, -7733, 3165},
    '{3417, -10978, 20445, -20445, 10978, -3417}
  };

  // Scheduler limits
  localparam int DEPTH_MIN = 56;
  localparam int DEPTH_MAX = 448;
  localparam int LAG_MIN = 24;
  localparam int LAG_MAX = 480;
  localparam int HISTORY = 512;

  // Latencies in cycles
  localparam int OUTPUT_DELAY = 15;
  localparam int STEP_DELAY = 4;
  localparam int JUMP_DELAY = 12;

  // Memory BIST length. A start sampled at the end of cycle c gives
  // mbist_done in cycle c + 647, so 646 cycles after the cycle that holds
  // the registered start. The longer bound only limits the bench's waits.
  localparam int BIST_CYCLES = 646;
  localparam int BIST_MAX_CYCLES = 4096;

  // Highest lag in any enabled cycle, reached when a jump refused above 480
  // arms its re-centre a cycle late
  localparam int LAG_PEAK = 506;

  localparam longint STEP_MAX = (64'sd1 <<< 25) - 1;
  localparam longint FRAC_ONE = 64'sd1 <<< 24;

  typedef shortint taps_t [6];

  // Partition inputs as driven in one cycle
  typedef struct packed {
    bit        rst_n;
    bit [63:0] ddc_data;
    bit        ddc_valid;
    bit [23:0] pilot_slope;
    bit        pilot_valid;
    bit        cfg_enable;
    bit [24:0] cfg_step;
    bit [8:0]  cfg_depth;
    bit [23:0] cfg_offset;
    bit [4:0]  cfg_kp;
    bit [4:0]  cfg_ki;
    bit        cfg_jump_valid;
    bit [9:0]  cfg_jump;
    bit        mbist_start;
  } carrier_in_t;

  // Partition outputs in one cycle
  typedef struct packed {
    bit        out_valid;
    bit [63:0] out_data;
    bit        sts_overflow;
    bit        sts_underflow;
    bit        sts_jump_dropped;
    bit        sts_slip;
    bit [7:0]  scan_out;
    bit        mbist_done;
    bit        mbist_fail;
  } carrier_out_t;

  typedef enum int {PENDING_NONE, PENDING_JUMP, PENDING_RECENTRE} pending_t;

  // One tick on its way through the lanes
  typedef struct {
    bit        valid;
    bit [63:0] data;
    longint    issued;
    int        step_update;
  } tick_t;

  // Cubic Farrow interpolation of one 16-bit component.
  //
  //   src_farrow::interpolate(taps, mu)   taps are x[p] to x[p+5], mu 0 to 65535
  //   src_farrow::interpolate_pair(w, mu) the same on I (15:0) and Q (31:16) of
  //                                       six 32-bit complex samples
  //
  // Branch sums reach 3.4e9, so every product is taken in 64 bits.
  class src_farrow;

    static function shortint interpolate(taps_t taps, int unsigned mu);
      longint v [4];
      longint h;
      longint y;

      for (int k = 0; k < 4; k++) begin
        longint sum = 0;
        for (int n = 0; n < 6; n++) begin
          sum += longint'(FARROW_COEF[k][n]) * longint'(taps[n]);
        end
        v[k] = sum >>> 11;
      end

      h = v[3];
      for (int k = 2; k >= 0; k--) begin
        h = v[k] + ((h * longint'(mu)) >>> 16);
      end

      y = (h + 4) >>> 3;
      if (y > 32767) y = 32767;
      if (y < -32768) y = -32768;
      return shortint'(y);
    endfunction

    static function bit [31:0] interpolate_pair(bit [31:0] window [6], int unsigned mu);
      taps_t in_phase;
      taps_t quadrature;
      for (int n = 0; n < 6; n++) begin
        in_phase[n] = shortint'(window[n][15:0]);
        quadrature[n] = shortint'(window[n][31:16]);
      end
      return {interpolate(quadrature, mu), interpolate(in_phase, mu)};
    endfunction

  endclass

  // PI loop filter of the tick step.
  //
  //   start(nominal)           integral 0, step = nominal (a start cycle)
  //   update(slope, kp, ki)    one pilot slope (24-bit signed, sign-extended);
  //                            returns the new step, also left in .step
  //   .integral, .step         state after the last update
  //
  // The filter has no latency of its own. The carrier model delays the new
  // step by STEP_DELAY cycles.
  class src_loop_filter;

    longint nominal;
    longint integral;
    longint step;

    function new();
      start(FRAC_ONE);
    endfunction

    function void start(longint nominal_step);
      nominal = nominal_step;
      integral = 0;
      step = nominal_step;
    endfunction

    function longint update(int slope, int kp, int ki);
      longint increment;
      longint proportional;
      longint sum;

      increment = longint'(slope) >>> ki;
      proportional = longint'(slope) >>> kp;

      integral += increment;
      if (integral > 64'sd2147483647) integral = 64'sd2147483647;
      if (integral < -64'sd2147483648) integral = -64'sd2147483648;

      sum = nominal + proportional + integral;
      if (sum < 0) sum = 0;
      if (sum > STEP_MAX) sum = STEP_MAX;
      step = sum;
      return step;
    endfunction

    function src_loop_filter copy();
      copy = new();
      copy.nominal = nominal;
      copy.integral = integral;
      copy.step = step;
    endfunction

  endclass

  // Cycle model of one src_carrier, stated on its port values.
  //
  //   clock(in)         call once per rising clock edge with the input values
  //                     that edge samples; afterwards .out holds the outputs
  //                     of the cycle that the edge starts
  //   .known            the reset has acted, so .out is defined
  //   .problem          non-empty once the inputs reached a case that the
  //                     specification leaves open, or a tick needed a sample
  //                     that was never written; .out is not trustworthy then
  //   bist_done_seen()  tells the model that mbist_done rose at the port.
  //                     The BIST length is not specified, so the model
  //                     accepts the rise inside its bounds and returns ""
  //                     or a message
  //   lag(), .pending   scheduler state at the start of the coming cycle
  //   copy()            an independent copy, to try inputs ahead
  //
  // Counters (.ticks, .slips, .jumps_applied ...) and the record of the last
  // jump decision (.last_jump_*) serve the testbench's own checks.
  //
  // rst_n passes the input register and a local stage, so a low at the port
  // clears the state two edges later. The control input registers are cleared
  // with the rest, so the first input the model takes after a reset is the one
  // driven two cycles after rst_n rises.
  class src_carrier_model;

    // Reset stages in the partition: input register, local register
    bit rst_input;
    bit rst_local;
    int rst_known;
    bit known;
    string problem;

    // Registered inputs and the cycle count
    carrier_in_t r;
    longint cycle;
    bit enabled_before;

    // Scheduler and accumulators
    longint samples;
    longint pos [2];
    longint frac [2];
    longint target;
    longint depth;

    // History, tagged with the sample index that was written
    bit [63:0] history [2048];
    longint history_tag [2048];

    // Loop filter and step updates in flight
    src_loop_filter loop;
    longint step_now;
    longint step_due_cycle [$];
    longint step_due_value [$];
    int step_update_count;
    int step_update_now;

    // Pending jump or re-centre
    pending_t pending;
    longint pending_amount;
    longint pending_from;

    // Lane pipeline: entry k holds the tick issued k cycles ago
    tick_t line [OUTPUT_DELAY];

    // BIST
    bit bist_running;
    longint bist_age;
    bit bist_done;

    // Outputs of the current cycle
    carrier_out_t out;
    int out_step_update;
    longint out_issued;

    // Counters
    longint ticks;
    longint slips;
    longint overflows;
    longint underflows;
    longint dropped;
    longint jumps_applied;
    longint jumps_refused;
    longint recentres;
    longint starts;
    longint last_bist_cycles;
    longint lag_peak;
    longint last_overflow_cycle;
    longint last_recentre_cycle;
    longint last_recentre_lag;

    // Last jump decision
    longint last_jump_cycle;
    longint last_jump_lag;
    longint last_jump_target;
    longint last_jump_advance;
    bit last_jump_sample;
    bit last_jump_accepted;

    function new();
      loop = new();
      rst_input = 1'b0;
      rst_local = 1'b0;
      rst_known = 0;
      known = 1'b0;
      problem = "";
      cycle = 0;
      for (int i = 0; i < 2048; i++) history_tag[i] = -1;
      clear_state();
      ticks = 0;
      slips = 0;
      overflows = 0;
      underflows = 0;
      dropped = 0;
      jumps_applied = 0;
      jumps_refused = 0;
      recentres = 0;
      starts = 0;
      last_bist_cycles = 0;
      lag_peak = 0;
      last_overflow_cycle = -1;
      last_recentre_cycle = -1;
      last_recentre_lag = 0;
      last_jump_cycle = -1;
      last_jump_lag = 0;
      last_jump_target = 0;
      last_jump_advance = 0;
      last_jump_sample = 1'b0;
      last_jump_accepted = 1'b0;
    endfunction

    function void clear_state();
      r = '0;
      enabled_before = 1'b0;
      samples = 0;
      pos = '{0, 0};
      frac = '{0, 0};
      target = DEPTH_MIN;
      depth = DEPTH_MIN;
      loop.start(FRAC_ONE);
      step_now = FRAC_ONE;
      step_due_cycle.delete();
      step_due_value.delete();
      step_update_count = 0;
      step_update_now = 0;
      pending = PENDING_NONE;
      pending_amount = 0;
      pending_from = 0;
      clear_line();
      bist_running = 1'b0;
      bist_age = 0;
      bist_done = 1'b0;
      out = '0;
      out_step_update = 0;
      out_issued = -1;
    endfunction

    function void clear_line();
      for (int k = 0; k < OUTPUT_DELAY; k++) begin
        line[k].valid = 1'b0;
        line[k].data = '0;
        line[k].issued = -1;
        line[k].step_update = 0;
      end
    endfunction

    function void flag(string message);
      if (problem == "") problem = $sformatf("cycle %0d: %s", cycle, message);
    endfunction

    function longint lag();
      return samples - pos[0];
    endfunction

    function bit [31:0] sample(int layer, longint index);
      longint slot = index & 2047;
      if (history_tag[slot] != index || index < 0 || index >= samples) begin
        flag($sformatf("a tick reads sample %0d, which was never written", index));
        return '0;
      end
      if (index < samples - HISTORY) begin
        flag($sformatf("a tick reads sample %0d, which the history no longer holds", index));
      end
      return layer == 0 ? history[slot][31:0] : history[slot][63:32];
    endfunction

    function bit [31:0] interpolate_layer(int layer);
      bit [31:0] window [6];
      for (int n = 0; n < 6; n++) begin
        window[n] = sample(layer, pos[layer] + n);
      end
      return src_farrow::interpolate_pair(window, int'(frac[layer][23:8]));
    endfunction

    // One edge: the cycle just ending is processed, then the inputs are registered
    function void clock(carrier_in_t in);
      if (rst_local || rst_known < 2) begin
        process_cycle();
      end else begin
        clear_state();
        known = 1'b1;
      end

      // Control inputs are held clear while the partition is in reset
      if (!rst_local && rst_known >= 2) begin
        r = '0;
      end else begin
        r = in;
      end
      rst_local = rst_input;
      rst_input = in.rst_n;
      if (rst_known < 2) rst_known++;
      cycle++;
    endfunction

    function void process_cycle();
      bit enabled;
      bit start;
      bit tick;
      bit [63:0] tick_data;
      longint tick_advance;
      carrier_out_t next;
      pending_t pending_before;

      next = '0;
      enabled = r.cfg_enable;
      start = enabled && !enabled_before;
      tick = 1'b0;
      tick_data = '0;
      pending_before = pending;

      // Step updates that land now
      while (step_due_cycle.size() > 0 && step_due_cycle[0] <= cycle) begin
        step_now = step_due_value[0];
        step_update_now++;
        void'(step_due_cycle.pop_front());
        void'(step_due_value.pop_front());
      end

      // BIST
      if (r.mbist_start) begin
        if (enabled) flag("BIST started on an enabled carrier");
        if (bist_running) flag("BIST started while BIST runs");
        bist_running = 1'b1;
        bist_age = 0;
        bist_done = 1'b0;
      end else if (bist_running) begin
        bist_age++;
        if (enabled) flag("carrier enabled while BIST runs");
      end

      if (!enabled) begin
        // Ticks in flight are dropped
      end else if (start) begin
        starts++;
        samples = 0;
        for (int i = 0; i < 2048; i++) history_tag[i] = -1;
        pos = '{0, 0};
        frac[0] = 0;
        frac[1] = longint'(r.cfg_offset);
        depth = longint'(r.cfg_depth);
        if (depth < DEPTH_MIN) depth = DEPTH_MIN;
        if (depth > DEPTH_MAX) depth = DEPTH_MAX;
        target = depth;
        lag_peak = 0;
        // The start also clears the loop pipeline, so updates in flight are lost
        step_due_cycle.delete();
        step_due_value.delete();
        loop.start(longint'(r.cfg_step));
        step_now = longint'(r.cfg_step);
        step_update_count++;
        step_update_now = step_update_count;
        pending = PENDING_NONE;
      end else begin
        longint lag_now;
        longint samples_after;

        lag_now = samples - pos[0];
        tick = lag_now > target;
        if (lag_now > lag_peak) lag_peak = lag_now;
        if (lag_now > LAG_PEAK) flag($sformatf("lag %0d, above the highest reachable %0d", lag_now, LAG_PEAK));

        // History overflow, which yields to a jump command in the same cycle
        if (pending_before == PENDING_NONE && !r.cfg_jump_valid && lag_now > LAG_MAX) begin
          next.sts_overflow = 1'b1;
          overflows++;
          last_overflow_cycle = cycle;
          pending = PENDING_RECENTRE;
          pending_amount = lag_now - depth;
          pending_from = cycle;
        end

        // Jump command
        if (r.cfg_jump_valid) begin
          if (pending_before != PENDING_NONE) begin
            next.sts_jump_dropped = 1'b1;
            dropped++;
          end else begin
            pending = PENDING_JUMP;
            pending_amount = longint'($signed(r.cfg_jump));
            pending_from = cycle;
          end
        end

        // Pilot
        if (r.pilot_valid) begin
          step_due_cycle.push_back(cycle + STEP_DELAY);
          step_due_value.push_back(loop.update(int'($signed(r.pilot_slope)), int'(r.cfg_kp), int'(r.cfg_ki)));
          step_update_count++;
        end

        // Sample
        samples_after = samples + longint'(r.ddc_valid);
        if (r.ddc_valid) begin
          history[samples & 2047] = r.ddc_data;
          history_tag[samples & 2047] = samples;
        end

        // Tick
        if (tick) begin
          for (int layer = 0; layer < 2; layer++) begin
            longint sum = frac[layer] + step_now;
            longint advance = sum >>> 24;
            frac[layer] = sum & (FRAC_ONE - 1);
            pos[layer] += advance;
            if (layer == 0) tick_advance = advance;
            if (layer == 0 && advance != 1) begin
              next.sts_slip = 1'b1;
              slips++;
            end
          end

          if (pending_before != PENDING_NONE && cycle >= pending_from + JUMP_DELAY) begin
            if (pending_before == PENDING_JUMP) begin
              longint new_lag = samples_after - (pos[0] + pending_amount);
              longint new_target = target - pending_amount;
              last_jump_cycle = cycle;
              last_jump_lag = new_lag;
              last_jump_target = new_target;
              last_jump_advance = tick_advance;
              last_jump_sample = r.ddc_valid;
              if (new_lag >= LAG_MIN && new_lag <= LAG_MAX && new_target >= LAG_MIN && new_target <= LAG_MAX) begin
                pos[0] += pending_amount;
                pos[1] += pending_amount;
                target -= pending_amount;
                pending = PENDING_NONE;
                last_jump_accepted = 1'b1;
                jumps_applied++;
              end else begin
                // The re-centre counts from the next cycle and measures the lag there
                if (new_lag < LAG_MIN || new_target < LAG_MIN) begin
                  next.sts_underflow = 1'b1;
                  underflows++;
                end else begin
                  next.sts_overflow = 1'b1;
                  overflows++;
                  last_overflow_cycle = cycle;
                end
                pending = PENDING_RECENTRE;
                pending_amount = samples_after - pos[0] - depth;
                pending_from = cycle + 1;
                last_jump_accepted = 1'b0;
                jumps_refused++;
              end
            end else begin
              pos[0] += pending_amount;
              pos[1] += pending_amount;
              target = depth;
              pending = PENDING_NONE;
              recentres++;
              last_recentre_cycle = cycle;
              last_recentre_lag = lag_now;
            end
          end

          tick_data = {interpolate_layer(1), interpolate_layer(0)};
          ticks++;
        end

        samples = samples_after;
      end

      // Lane pipeline
      for (int k = OUTPUT_DELAY - 1; k > 0; k--) begin
        line[k] = line[k - 1];
      end
      line[0].valid = tick;
      line[0].data = tick_data;
      line[0].issued = tick ? cycle : -1;
      line[0].step_update = step_update_now;
      if (!enabled || start) clear_line();

      next.out_valid = line[OUTPUT_DELAY - 1].valid;
      next.out_data = line[OUTPUT_DELAY - 1].valid ? line[OUTPUT_DELAY - 1].data : '0;
      next.mbist_done = bist_done;
      next.mbist_fail = 1'b0;
      next.scan_out = '0;
      out = next;
      out_step_update = line[OUTPUT_DELAY - 1].step_update;
      out_issued = line[OUTPUT_DELAY - 1].issued;

      enabled_before = enabled;
    endfunction

    function string bist_done_seen();
      if (!bist_running) return "mbist_done rose with no BIST running";
      // bist_age counts cycles after the start cycle; the rise shows one later
      if (bist_age + 1 != BIST_CYCLES) return $sformatf("BIST finished after %0d cycles, not %0d", bist_age + 1, BIST_CYCLES);
      last_bist_cycles = bist_age + 1;
      bist_running = 1'b0;
      bist_done = 1'b1;
      out.mbist_done = 1'b1;
      return "";
    endfunction

    function bit bist_overdue();
      return bist_running && bist_age + 1 > BIST_CYCLES;
    endfunction

    function src_carrier_model copy();
      copy = new();
      copy.rst_input = rst_input;
      copy.rst_local = rst_local;
      copy.rst_known = rst_known;
      copy.known = known;
      copy.problem = problem;
      copy.r = r;
      copy.cycle = cycle;
      copy.enabled_before = enabled_before;
      copy.samples = samples;
      copy.pos = pos;
      copy.frac = frac;
      copy.target = target;
      copy.depth = depth;
      copy.history = history;
      copy.history_tag = history_tag;
      copy.loop = loop.copy();
      copy.step_now = step_now;
      copy.step_due_cycle = step_due_cycle;
      copy.step_due_value = step_due_value;
      copy.step_update_count = step_update_count;
      copy.step_update_now = step_update_now;
      copy.pending = pending;
      copy.pending_amount = pending_amount;
      copy.pending_from = pending_from;
      copy.line = line;
      copy.bist_running = bist_running;
      copy.bist_age = bist_age;
      copy.bist_done = bist_done;
      copy.out = out;
      copy.out_step_update = out_step_update;
      copy.out_issued = out_issued;
      copy.ticks = ticks;
      copy.slips = slips;
      copy.overflows = overflows;
      copy.underflows = underflows;
      copy.dropped = dropped;
      copy.jumps_applied = jumps_applied;
      copy.jumps_refused = jumps_refused;
      copy.recentres = recentres;
      copy.starts = starts;
      copy.last_bist_cycles = last_bist_cycles;
      copy.lag_peak = lag_peak;
      copy.last_overflow_cycle = last_overflow_cycle;
      copy.last_recentre_cycle = last_recentre_cycle;
      copy.last_recentre_lag = last_recentre_lag;
      copy.last_jump_cycle = last_jump_cycle;
      copy.last_jump_lag = last_jump_lag;
      copy.last_jump_target = last_jump_target;
      copy.last_jump_advance = last_jump_advance;
      copy.last_jump_sample = last_jump_sample;
      copy.last_jump_accepted = last_jump_accepted;
    endfunction

  endclass

endpackage
