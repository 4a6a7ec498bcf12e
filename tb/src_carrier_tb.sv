// Self-checking testbench of src_carrier against src_model_pkg
module src_carrier_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import src_model_pkg::*;

  localparam int RESET_CYCLES = 58;
  localparam longint MAX_CYCLES = 60000;
  localparam int VECTOR_SLOTS = 1024;

  typedef enum int {VALID_OFF, VALID_FULL, VALID_TWO_THIRDS, VALID_RANDOM} valid_mode_t;

  // Bench random numbers, the same in every simulator
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h0123456789ABCDEF;
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int range(int low, int high);
      longint unsigned span = longint'(high) - longint'(low) + 1;
      return int'(longint'(low) + longint'(next() % span));
    endfunction

    function bit [63:0] bits64();
      return next();
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Ports
  logic        clk;
  logic        rst_n = 1'b0;
  logic [63:0] ddc_data = '0;
  logic        ddc_valid = 1'b0;
  logic [23:0] pilot_slope = '0;
  logic        pilot_valid = 1'b0;
  logic [63:0] out_data;
  logic        out_valid;
  logic        cfg_enable = 1'b0;
  logic [24:0] cfg_step = '0;
  logic [8:0]  cfg_depth = '0;
  logic [23:0] cfg_offset = '0;
  logic [4:0]  cfg_kp = '0;
  logic [4:0]  cfg_ki = '0;
  logic        cfg_jump_valid = 1'b0;
  logic [9:0]  cfg_jump = '0;
  logic        sts_overflow;
  logic        sts_underflow;
  logic        sts_jump_dropped;
  logic        sts_slip;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  src_carrier dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ddc_data         (ddc_data),
    .ddc_valid        (ddc_valid),
    .pilot_slope      (pilot_slope),
    .pilot_valid      (pilot_valid),
    .out_data         (out_data),
    .out_valid        (out_valid),
    .cfg_enable       (cfg_enable),
    .cfg_step         (cfg_step),
    .cfg_depth        (cfg_depth),
    .cfg_offset       (cfg_offset),
    .cfg_kp           (cfg_kp),
    .cfg_ki           (cfg_ki),
    .cfg_jump_valid   (cfg_jump_valid),
    .cfg_jump         (cfg_jump),
    .sts_overflow     (sts_overflow),
    .sts_underflow    (sts_underflow),
    .sts_jump_dropped (sts_jump_dropped),
    .sts_slip         (sts_slip),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .mbist_start      (mbist_start),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  // Clock
  real period_ns = 0.678168;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Bench state
  string test_name = "";
  bench_random rng;
  src_carrier_model model;
  src_carrier_model shadow;
  int shadow_cycles;
  carrier_in_t level;
  carrier_in_t drive;
  longint cycle_count;
  longint checked_cycles;
  bit gap_watch;

  // Traffic
  valid_mode_t valid_mode;
  int valid_percent;
  longint valid_phase;
  int pilot_gap_min;
  int pilot_gap_max;
  int pilot_wait;
  int pilot_quiet;
  int slope_bits;
  int slope_bias;
  int release_hold;
  bit [63:0] sample_queue [$];

  // One-cycle requests
  bit jump_request;
  int jump_amount;
  bit pilot_request;
  int pilot_value;
  bit bist_request;

  // Farrow vectors
  bit [127:0] vectors [VECTOR_SLOTS];
  int vector_count;

  bit failed = 1'b0;

  function automatic void fail(string message);
    if (!failed) $display("BENCH FAIL test=%s cycle=%0d: %s", test_name, cycle_count, message);
    failed = 1'b1;
    $error("src_carrier_tb failed");
    $finish;
  endfunction

  function automatic bit valid_at(longint phase);
    case (valid_mode)
      VALID_FULL: return 1'b1;
      VALID_TWO_THIRDS: return (phase % 3) != 2;
      default: return 1'b0;
    endcase
  endfunction

  function automatic int random_slope();
    longint value = longint'(slope_bias) + longint'(rng.range(-(1 << slope_bits), (1 << slope_bits) - 1));
    if (value > 32'sh7FFFFF) value = 32'sh7FFFFF;
    if (value < -32'sh800000) value = -32'sh800000;
    return int'(value);
  endfunction

  // Port values of the coming edge
  function automatic void build_drive();
    drive = level;

    if (valid_mode == VALID_RANDOM) begin
      drive.ddc_valid = rng.chance(valid_percent);
    end else begin
      drive.ddc_valid = valid_at(valid_phase);
    end
    valid_phase++;
    if (drive.ddc_valid && sample_queue.size() > 0) begin
      drive.ddc_data = sample_queue.pop_front();
    end else begin
      drive.ddc_data = rng.bits64();
    end

    drive.pilot_valid = 1'b0;
    drive.pilot_slope = rng.bits64();
    if (pilot_request) begin
      drive.pilot_valid = 1'b1;
      drive.pilot_slope = pilot_value;
    end else if (pilot_gap_max > 0 && pilot_quiet == 0) begin
      if (pilot_wait <= 0) begin
        drive.pilot_valid = 1'b1;
        drive.pilot_slope = random_slope();
        pilot_wait = rng.range(pilot_gap_min, pilot_gap_max) - 1;
      end else begin
        pilot_wait--;
      end
    end
    if (pilot_quiet > 0) pilot_quiet--;

    drive.cfg_jump_valid = jump_request;
    drive.cfg_jump = jump_request ? jump_amount : rng.bits64();
    drive.mbist_start = bist_request;

    // The partition logic leaves reset two cycles after rst_n rises
    if (release_hold > 0) begin
      drive.cfg_enable = 1'b0;
      drive.ddc_valid = 1'b0;
      drive.pilot_valid = 1'b0;
      drive.cfg_jump_valid = 1'b0;
      drive.mbist_start = 1'b0;
      release_hold--;
    end

    jump_request = 1'b0;
    pilot_request = 1'b0;
    bist_request = 1'b0;
  endfunction

  function automatic void apply_drive();
    rst_n = drive.rst_n;
    ddc_data = drive.ddc_data;
    ddc_valid = drive.ddc_valid;
    pilot_slope = drive.pilot_slope;
    pilot_valid = drive.pilot_valid;
    cfg_enable = drive.cfg_enable;
    cfg_step = drive.cfg_step;
    cfg_depth = drive.cfg_depth;
    cfg_offset = drive.cfg_offset;
    cfg_kp = drive.cfg_kp;
    cfg_ki = drive.cfg_ki;
    cfg_jump_valid = drive.cfg_jump_valid;
    cfg_jump = drive.cfg_jump;
    mbist_start = drive.mbist_start;
  endfunction

  // scan_out is left out. The layout stitches the chains onto it, so a
  // netlist drives it with flop contents where the RTL ties it low.
  function automatic string port_mismatch();
    carrier_out_t wanted = model.out;
    if (out_valid !== wanted.out_valid) return $sformatf("out_valid is %b, expected %b", out_valid, wanted.out_valid);
    if (out_data !== wanted.out_data) return $sformatf("out_data is %h, expected %h", out_data, wanted.out_data);
    if (sts_overflow !== wanted.sts_overflow) return $sformatf("sts_overflow is %b, expected %b", sts_overflow, wanted.sts_overflow);
    if (sts_underflow !== wanted.sts_underflow) return $sformatf("sts_underflow is %b, expected %b", sts_underflow, wanted.sts_underflow);
    if (sts_jump_dropped !== wanted.sts_jump_dropped) return $sformatf("sts_jump_dropped is %b, expected %b", sts_jump_dropped, wanted.sts_jump_dropped);
    if (sts_slip !== wanted.sts_slip) return $sformatf("sts_slip is %b, expected %b", sts_slip, wanted.sts_slip);
    if (mbist_done !== wanted.mbist_done) return $sformatf("mbist_done is %b, expected %b", mbist_done, wanted.mbist_done);
    if (mbist_fail !== wanted.mbist_fail) return $sformatf("mbist_fail is %b, expected %b", mbist_fail, wanted.mbist_fail);
    return "";
  endfunction

  function automatic void check_ports();
    string message;
    if (!model.known) return;

    // BIST length as the specification gives it
    if (model.bist_running && mbist_done === 1'b1) begin
      message = model.bist_done_seen();
      if (message != "") fail(message);
      $display("BIST finished after %0d cycles", model.last_bist_cycles);
    end
    if (model.bist_overdue()) fail($sformatf("BIST has not finished after %0d cycles", BIST_CYCLES));

    message = port_mismatch();
    if (message != "") begin
      if (model.out_issued >= 0) message = $sformatf("%s (tick issued in cycle %0d)", message, model.out_issued);
      fail(message);
    end
    if (gap_watch && !model.out.out_valid) fail("a cycle without a tick at full rate and step 1.0");
    checked_cycles++;
  endfunction

  // One cycle: check the outputs, then drive the next inputs
  task automatic step_cycle();
    carrier_in_t shadow_drive;

    @(negedge clk);
    check_ports();
    build_drive();
    apply_drive();
    model.clock(drive);
    if (model.problem != "") fail({"the stimulus reached a case the model leaves open: ", model.problem});

    if (shadow != null) begin
      shadow_drive = drive;
      shadow_drive.cfg_jump_valid = 1'b0;
      shadow.clock(shadow_drive);
      if (shadow.out.out_valid != model.out.out_valid) fail("an applied jump changed the tick pattern");
      shadow_cycles--;
      if (shadow_cycles == 0) shadow = null;
    end

    cycle_count++;
    if (cycle_count > MAX_CYCLES) fail("watchdog: the run exceeds its cycle budget");
  endtask

  task automatic run(int cycles);
    repeat (cycles) step_cycle();
  endtask

  // Bench helpers
  task automatic reset_partition(int length);
    level.rst_n = 1'b0;
    run(length);
    level.rst_n = 1'b1;
    release_hold = 2;
    run(2);
  endtask

  task automatic start_carrier(int step, int depth, int offset);
    level.cfg_step = step;
    level.cfg_depth = depth;
    level.cfg_offset = offset;
    level.cfg_enable = 1'b1;
    run(1);
  endtask

  // Pilots pause first, so that no step update is in flight at the next start
  task automatic stop_carrier(int off_cycles);
    pilot_quiet = STEP_DELAY + 2;
    run(STEP_DELAY + 2);
    level.cfg_enable = 1'b0;
    run(off_cycles);
  endtask

  task automatic pilots(int gap_min, int gap_max, int bits, int bias);
    pilot_gap_min = gap_min;
    pilot_gap_max = gap_max;
    slope_bits = bits;
    slope_bias = bias;
    pilot_wait = 0;
  endtask

  task automatic send_jump(int amount);
    jump_request = 1'b1;
    jump_amount = amount;
    run(1);
  endtask

  task automatic send_pilot(int slope);
    pilot_request = 1'b1;
    pilot_value = slope;
    run(1);
  endtask

  task automatic run_bist(output longint length);
    bist_request = 1'b1;
    run(3);
    for (int k = 0; k < BIST_MAX_CYCLES + 8 && !model.bist_done; k++) run(1);
    if (!model.bist_done) fail("mbist_done never rose");
    length = model.last_bist_cycles;
    run(3);
  endtask

  task automatic settle_outputs();
    run(OUTPUT_DELAY + 4);
  endtask

  // What a jump command sent in the coming cycle would meet at its tick:
  // the new lag and target, the layer 0 advance and whether a sample came
  function automatic bit predict_jump(int amount, output longint lag_met, output longint target_met,
                                      output int advance, output bit sample);
    src_carrier_model probe = model.copy();
    carrier_in_t in;
    longint decisions = probe.jumps_applied + probe.jumps_refused;
    lag_met = 0;
    target_met = 0;
    advance = 0;
    sample = 1'b0;
    for (int k = 0; k < 64; k++) begin
      in = level;
      in.ddc_valid = valid_at(valid_phase + k);
      in.cfg_jump_valid = (k == 0);
      in.cfg_jump = amount;
      probe.clock(in);
      if (probe.jumps_applied + probe.jumps_refused != decisions) begin
        lag_met = probe.last_jump_lag;
        target_met = probe.last_jump_target;
        advance = int'(probe.last_jump_advance);
        sample = probe.last_jump_sample;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit in_window(longint value);
    return value >= LAG_MIN && value <= LAG_MAX;
  endfunction

  // Jump so that the new lag (by_target 0) or the new target (by_target 1)
  // is exactly value at the switch, in a cycle where the other one is in
  // range and so does not decide. want_advance and want_sample (-1 for any)
  // pick the kind of tick that the jump meets.
  task automatic jump_to(bit by_target, longint value, bit watch_pattern, int want_advance = -1,
                         int want_sample = -1, int attempts = 120);
    longint lag_met;
    longint target_met;
    longint amount;
    longint other;
    int advance;
    bit sample;
    bit found;
    bit ready;

    ready = 1'b0;
    for (int attempt = 0; attempt < attempts && !ready; attempt++) begin
      if (!predict_jump(0, lag_met, target_met, advance, sample)) fail("no tick to apply a jump on");
      amount = by_target ? target_met - value : lag_met - value;
      other = by_target ? lag_met - amount : target_met - amount;
      ready = in_window(other) && amount >= -512 && amount <= 511 && model.pos[0] + amount >= 8 &&
              (want_advance < 0 || advance == want_advance) && (want_sample < 0 || sample == want_sample);
      if (!ready) run(1);
    end
    if (!ready) begin
      fail($sformatf("found no cycle to jump to %s %0d at advance %0d, sample %0d",
                     by_target ? "target" : "lag", value, want_advance, want_sample));
    end
    found = predict_jump(int'(amount), lag_met, target_met, advance, sample);
    if (!found || (by_target ? target_met : lag_met) != value) fail("jump prediction is inconsistent");

    if (watch_pattern && in_window(value)) begin
      shadow = model.copy();
      shadow_cycles = 40;
    end
    send_jump(int'(amount));
    run(JUMP_DELAY + 6);
    if ((by_target ? model.last_jump_target : model.last_jump_lag) != value) fail("jump did not meet its planned value");
    if (in_window(value) != model.last_jump_accepted) fail("jump decision differs from its bounds");
  endtask

  // Step of the coming ticks, set through one pilot (kp 0, ki 31)
  task automatic steer_step(longint wanted);
    longint slope = wanted - model.loop.nominal - model.loop.integral;
    if (slope < 0) slope = wanted - model.loop.nominal - (model.loop.integral - 1);
    if (slope < -(64'sd1 <<< 23) || slope >= (64'sd1 <<< 23)) fail("steered step out of the pilot's reach");
    send_pilot(int'(slope));
    run(STEP_DELAY + 1);
  endtask

  // Tests

  task automatic test_virus();
    longint ticks_before;
    longint window;
    longint last_mu;
    int mu_repeats;
    int step;
    int depth;

    reset_partition(RESET_CYCLES);
    valid_mode = VALID_FULL;
    level.cfg_kp = 8;
    level.cfg_ki = 16;
    pilots(2, 5, 23, 0);
    step = 32'h1000000 + rng.range(32'h10000, 32'h3FFFF);
    depth = rng.range(64, 127);
    start_carrier(step, depth, rng.range(0, 32'hFFFFFF));
    run(200);

    ticks_before = model.ticks;
    window = 4000;
    mu_repeats = 0;
    last_mu = -1;
    repeat (window) begin
      run(1);
      if (model.line[0].valid) begin
        if (model.frac[0][23:8] == last_mu) mu_repeats++;
        last_mu = model.frac[0][23:8];
      end
    end
    $display("virus: %0d ticks in %0d cycles, %0d slips", model.ticks - ticks_before, window, model.slips);
    if ((model.ticks - ticks_before) * 100 < window * 95) fail("virus runs under 0.95 ticks a cycle");
    if (mu_repeats > 0) fail($sformatf("mu repeated at %0d ticks", mu_repeats));
  endtask

  task automatic test_workload();
    longint ticks_before;
    longint window;
    real msps;

    reset_partition(RESET_CYCLES);
    valid_mode = VALID_TWO_THIRDS;
    level.cfg_kp = 4;
    level.cfg_ki = 12;
    pilots(8, 16, 10, 0);
    start_carrier(32'h1000000 + 503, 96, rng.range(0, 32'hFFFFFF));
    run(300);

    ticks_before = model.ticks;
    window = 0;
    for (int segment = 0; segment < 16; segment++) begin
      // Drift of the pilot slope, a triangle over the run
      slope_bias = (segment < 8 ? segment : 16 - segment) * 1024 - 4096;
      run(270);
      window += 270;
    end
    msps = real'(model.ticks - ticks_before) / real'(window) * 1474.56;
    $display("workload: %0d ticks in %0d cycles, %0.2f Msps per layer", model.ticks - ticks_before, window, msps);
    if (msps < 983.04 * 0.995 || msps > 983.04 * 1.005) fail($sformatf("delivered %0.2f Msps per layer, expected 983.04", msps));
  endtask

  // Pilot update to the first output whose tick used it
  task automatic measure_latency(int updates, bit full_rate, inout int worst, inout int waits [3], inout int phases [3]);
    longint tick_cycles [$];
    longint pilot_cycle;
    int update_id;
    int latency;
    int wait_cycles;
    bit seen;

    for (int n = 0; n < updates; n++) begin
      update_id = model.step_update_count + 1;
      pilot_cycle = cycle_count;
      phases[valid_phase % 3]++;
      send_pilot((n % 2) ? 32'sh10000 : -32'sh10000);
      seen = 1'b0;
      tick_cycles.delete();
      for (int k = 0; k < 40 && !seen; k++) begin
        run(1);
        if (model.line[0].valid) tick_cycles.push_back(model.line[0].issued);
        if (model.out.out_valid && model.out_step_update >= update_id) begin
          seen = 1'b1;
          latency = int'(cycle_count - pilot_cycle);
          wait_cycles = int'(model.out_issued - (pilot_cycle + 1 + STEP_DELAY));
          if (wait_cycles < 0) fail("a tick used a step before it was due");
          foreach (tick_cycles[i]) begin
            if (tick_cycles[i] >= pilot_cycle + 1 + STEP_DELAY && tick_cycles[i] < model.out_issued) begin
              fail("a tick after the step was due used the old step");
            end
          end
          if (latency != OUTPUT_DELAY + 1 + STEP_DELAY + wait_cycles) fail("latency does not add up");
          if (full_rate && wait_cycles != 0) fail($sformatf("full rate waited %0d cycles for a tick", wait_cycles));
          if (!full_rate && wait_cycles > 2) fail($sformatf("waited %0d cycles for a tick", wait_cycles));
          if (wait_cycles <= 2) waits[wait_cycles]++;
          if (latency > worst) worst = latency;
        end
      end
      if (!seen) fail("no output used the pilot update");
      run(int'(rng.range(0, 2)));
    end
  endtask

  task automatic test_latency();
    int worst;
    int waits [3];
    int full_waits [3];
    int steps [3];
    int phases [3];
    int full_phases [3];

    reset_partition(RESET_CYCLES);
    level.cfg_kp = 4;
    level.cfg_ki = 31;
    pilots(0, 0, 0, 0);
    worst = 0;
    waits = '{0, 0, 0};
    full_waits = '{0, 0, 0};
    phases = '{0, 0, 0};
    full_phases = '{0, 0, 0};

    // Two valid cycles in three, with and without slips
    steps = '{32'h1000000, 32'h1200000, 32'h0F00000};
    valid_mode = VALID_TWO_THIRDS;
    foreach (steps[i]) begin
      start_carrier(steps[i], 48, rng.range(0, 32'hFFFFFF));
      run(120);
      measure_latency(40, 1'b0, worst, waits, phases);
      stop_carrier(3);
    end

    // Full rate
    valid_mode = VALID_FULL;
    start_carrier(32'h0FC0000, 48, rng.range(0, 32'hFFFFFF));
    run(120);
    measure_latency(20, 1'b1, worst, full_waits, full_phases);

    $display("latency: worst %0d cycles from pilot_valid to out_valid, waits 0/1/2 seen %0d/%0d/%0d, input phases %0d/%0d/%0d, full rate %0d",
             worst, waits[0], waits[1], waits[2], phases[0], phases[1], phases[2], full_waits[0]);
    if (waits[0] == 0 || waits[1] == 0 || waits[2] == 0) fail("the latency runs missed a wait of 0, 1 or 2 cycles");
    if (phases[0] == 0 || phases[1] == 0 || phases[2] == 0) fail("the latency runs missed a phase of the input pattern");
    if (worst > OUTPUT_DELAY + 1 + STEP_DELAY + 2) fail("latency over its bound");
  endtask

  task automatic rapid_jump();
    longint amount;
    for (int k = 0; k < 60 && model.pending != PENDING_NONE; k++) run(1);
    amount = model.lag() - rng.range(30, 470);
    if (model.pos[0] + amount < 16) amount = 0;
    send_jump(int'(amount));
    run(JUMP_DELAY + 1);
  endtask

  // A backlog (lag above target + 1) lets the new lag decide at the upper
  // bound and the new target at the lower one, at every kind of tick. The
  // step comes from pilots: half a sample builds the backlog at two valid
  // cycles in three, and 1.25 drains it with advances of 2.
  task automatic jump_bounds_by_tick();
    longint values [4] = '{LAG_MIN - 1, LAG_MIN, LAG_MAX + 1, LAG_MAX};
    longint half = FRAC_ONE / 2;
    longint fast = FRAC_ONE + FRAC_ONE / 4;

    valid_mode = VALID_TWO_THIRDS;
    pilots(0, 0, 0, 0);
    level.cfg_kp = 0;
    level.cfg_ki = 31;
    stop_carrier(2);
    start_carrier(32'h1000000, 200, rng.range(0, 32'hFFFFFF));
    run(420);

    foreach (values[i]) begin
      for (int advance = 0; advance < 3; advance++) begin
        for (int sample = 0; sample < 2; sample++) begin
          int backlog = (advance == 2) ? 30 : 8;
          if (model.lag() - model.target < backlog) begin
            steer_step(half);
            for (int k = 0; k < 1200 && model.lag() - model.target < backlog; k++) run(1);
          end
          steer_step(advance == 2 ? fast : half);
          jump_to(i < 2, values[i], 1'b0, advance, sample, 40);
          run(30);
        end
      end
    end
  endtask

  task automatic test_jump();
    longint overflows_seen;

    reset_partition(RESET_CYCLES);
    valid_mode = VALID_FULL;
    pilots(0, 0, 0, 0);
    level.cfg_kp = 8;
    level.cfg_ki = 16;
    start_carrier(32'h1000000, 64, rng.range(0, 32'hFFFFFF));
    run(100);

    // Applied jumps keep one tick a cycle. At full rate and step 1.0 the
    // target trails the lag by one, so the target decides at the low end.
    gap_watch = 1'b1;
    send_jump(10);
    run(30);
    send_jump(-10);
    run(30);
    jump_to(1'b1, LAG_MIN, 1'b1);
    run(20);
    jump_to(1'b0, 65, 1'b1);
    run(20);
    gap_watch = 1'b0;
    if (model.jumps_applied != 4) fail("forward and backward jumps were not applied");

    // Refused at the lower end, then a command while the re-centre is pending
    jump_to(1'b1, LAG_MIN - 1, 1'b0);
    if (model.underflows != 1) fail("underflow not seen");
    send_jump(4);
    run(40);
    if (model.dropped != 1) fail("jump during a re-centre was not dropped");

    // A command while a jump is pending
    send_jump(3);
    run(4);
    send_jump(5);
    run(40);
    if (model.dropped != 2) fail("jump during a jump was not dropped");

    // Upper end once the history is full
    run(460);
    gap_watch = 1'b1;
    jump_to(1'b0, LAG_MAX, 1'b1);
    run(30);
    jump_to(1'b0, 65, 1'b1);
    run(20);
    gap_watch = 1'b0;
    overflows_seen = model.overflows;
    jump_to(1'b0, LAG_MAX + 1, 1'b0);
    run(40);
    if (model.overflows != overflows_seen + 1 || model.recentres < 2) fail("refused jump at the upper end did not re-centre");

    // Largest commands
    send_jump(511);
    run(40);
    send_jump(-512);
    run(40);

    // Two valid cycles in three with slips, where lag and target part by
    // one either way. Jumps to a lag or target over 480 leave the lag above
    // 480, so an overflow and a re-centre follow them.
    valid_mode = VALID_TWO_THIRDS;
    stop_carrier(2);
    start_carrier(32'h1080000, 100, rng.range(0, 32'hFFFFFF));
    run(900);
    for (int bound = 0; bound < 8; bound++) begin
      bit by_target = bound[0];
      longint value = bound[2] ? (bound[1] ? LAG_MAX + 1 : LAG_MAX) : (bound[1] ? LAG_MIN - 1 : LAG_MIN);
      jump_to(by_target, value, !bound[2] && !bound[1]);
      run(40);
      if (model.pending != PENDING_NONE || model.lag() > 200) run(40);
    end
    for (int n = 0; n < 10; n++) begin
      jump_to(1'b0, rng.range(LAG_MIN, LAG_MAX - 10), 1'b1);
      run(rng.range(0, 20));
    end

    // Jumps back to back, each sent in the first cycle with nothing pending
    for (int n = 0; n < 24; n++) begin
      if (n == 12) valid_mode = VALID_FULL;
      rapid_jump();
    end

    // Each bound that can decide alone, met at every advance with and
    // without a sample in that cycle
    jump_bounds_by_tick();

    // A backlog parts lag and target, and a forward jump that keeps the lag
    // in range is refused for its target
    valid_mode = VALID_FULL;
    stop_carrier(2);
    start_carrier(32'h0E00000, 100, rng.range(0, 32'hFFFFFF));
    run(300);
    jump_to(1'b1, LAG_MIN - 1, 1'b0);
    if (model.last_jump_lag < LAG_MIN) fail("backlog jump was not refused for its target alone");
    run(40);
    jump_to(1'b1, LAG_MIN, 1'b0);
    run(40);
    $display("jump: %0d applied, %0d refused, %0d dropped, %0d re-centres",
             model.jumps_applied, model.jumps_refused, model.dropped, model.recentres);
  endtask

  task automatic run_until_lag(longint lag_wanted, int limit);
    for (int k = 0; k < limit && model.lag() < lag_wanted; k++) run(1);
    if (model.lag() < lag_wanted) fail($sformatf("lag did not reach %0d", lag_wanted));
  endtask

  task automatic test_overflow();
    longint overflows;

    reset_partition(RESET_CYCLES);
    valid_mode = VALID_FULL;
    pilots(0, 0, 0, 0);
    level.cfg_kp = 8;
    level.cfg_ki = 16;

    // Backlog at three quarters of the input rate
    start_carrier(32'h0C00000, 440, rng.range(0, 32'hFFFFFF));
    for (int k = 0; k < 2000 && model.recentres < 3; k++) run(1);
    if (model.recentres < 3) fail("backlog did not re-centre three times");
    run(20);

    // No advance at all, and a jump command while the re-centre is pending
    stop_carrier(2);
    start_carrier(0, 400, rng.range(0, 32'hFFFFFF));
    overflows = model.overflows;
    for (int k = 0; k < 500 && model.overflows == overflows; k++) run(1);
    run(3);
    send_jump(5);
    run(40);
    if (model.dropped != 1) fail("jump during a re-centre was not dropped");

    // The overflow waits for a pending jump that is then applied
    run_until_lag(470, 200);
    send_jump(12);
    run(40);
    if (model.last_jump_accepted != 1'b1) fail("jump before the overflow was not applied");

    // The overflow waits for a pending jump that is then refused
    run_until_lag(471, 200);
    send_jump(2);
    run(40);
    if (model.last_jump_accepted != 1'b0) fail("jump into the overflow was not refused");

    // A jump command registered in the cycle that would find the overflow
    // goes first, applied and then refused
    run_until_lag(LAG_MAX, 200);
    overflows = model.overflows;
    send_jump(20);
    run(1);
    if (model.overflows != overflows || model.pending != PENDING_JUMP) fail("overflow did not yield to the jump command");
    run(40);
    if (model.last_jump_accepted != 1'b1) fail("jump in the overflow cycle was not applied");
    run_until_lag(LAG_MAX, 200);
    overflows = model.overflows;
    send_jump(2);
    run(1);
    if (model.overflows != overflows || model.pending != PENDING_JUMP) fail("overflow did not yield to the jump command");
    run(40);
    if (model.last_jump_accepted != 1'b0) fail("jump in the overflow cycle was not refused");

    // Backlog with gaps in the input
    valid_mode = VALID_TWO_THIRDS;
    stop_carrier(2);
    start_carrier(32'h0800000, 440, rng.range(0, 32'hFFFFFF));
    overflows = model.overflows;
    for (int k = 0; k < 2000 && model.overflows < overflows + 2; k++) run(1);
    run(40);
    $display("overflow: %0d overflows, %0d re-centres, %0d slips", model.overflows, model.recentres, model.slips);
  endtask

  // Highest lag, as in the specification's example: depth 448, step 0 and
  // a sample in every cycle. A jump of 0 registered in cycle c, where the
  // lag first reaches 481, is refused at the tick of c + 12 with a new lag
  // of 494, and its re-centre applies at the tick of c + 25 at a lag of 506,
  // reading the moved positions. The next overflow is found in c + 46. The
  // outputs are compared with the model in every cycle on the way.
  task automatic test_lag_peak();
    longint jump_cycle;

    reset_partition(RESET_CYCLES);
    valid_mode = VALID_FULL;
    pilots(0, 0, 0, 0);
    for (int round = 0; round < 2; round++) begin
      stop_carrier(2);
      start_carrier(0, 448, rng.range(0, 32'hFFFFFF));
      run_until_lag(LAG_MAX, 600);
      send_jump(0);
      run(1);
      if (model.pending != PENDING_JUMP || model.lag() != LAG_MAX + 2)
        fail("the jump was not taken in the cycle where the lag reached 481");
      jump_cycle = model.pending_from;
      run(30);
      if (model.last_jump_cycle != jump_cycle + JUMP_DELAY || model.last_jump_lag != 494 ||
          model.last_jump_accepted)
        fail($sformatf("jump decided in cycle c + %0d at lag %0d (%s), expected c + 12 at 494 and refused",
                       model.last_jump_cycle - jump_cycle, model.last_jump_lag,
                       model.last_jump_accepted ? "taken" : "refused"));
      if (model.last_recentre_cycle != jump_cycle + 25 || model.last_recentre_lag != LAG_PEAK ||
          model.lag_peak != LAG_PEAK)
        fail($sformatf("re-centre applied in cycle c + %0d at lag %0d, peak %0d, expected c + 25 at %0d",
                       model.last_recentre_cycle - jump_cycle, model.last_recentre_lag, model.lag_peak,
                       LAG_PEAK));
      run(30);
      if (model.last_overflow_cycle != jump_cycle + 46)
        fail($sformatf("the next overflow was found in cycle c + %0d, expected c + 46",
                       model.last_overflow_cycle - jump_cycle));
    end
    $display("lag peak: %0d", model.lag_peak);
  endtask

  task automatic test_enable();
    int off_lengths [7] = '{1, 2, 3, 5, 9, 16, 17};
    int depths [7] = '{0, 55, 56, 57, 447, 448, 511};

    reset_partition(RESET_CYCLES);
    valid_mode = VALID_TWO_THIRDS;
    level.cfg_kp = 6;
    level.cfg_ki = 0;

    // The integral saturates high, then low
    start_carrier(32'h1000000, 80, 32'h400000);
    pilots(1, 1, 4, 32'h7FFFF0);
    run(300);
    pilots(1, 1, 4, -32'h7FFFF0);
    run(700);

    // Start-time settings written mid-traffic do nothing until the next start
    level.cfg_step = 32'h1012345;
    level.cfg_depth = 200;
    level.cfg_offset = 32'hABCDEF;
    pilots(3, 9, 12, 32'h1000);
    level.cfg_ki = 9;
    run(200);

    // Live gains
    level.cfg_kp = 2;
    level.cfg_ki = 5;
    run(100);

    // Pilots, jumps and samples while disabled are ignored
    stop_carrier(0);
    pilots(1, 2, 22, 0);
    run(10);
    send_jump(20);
    run(20);

    // Inputs in the start cycle are ignored
    pilots(0, 0, 0, 0);
    level.cfg_enable = 1'b1;
    run(1);
    pilot_request = 1'b1;
    pilot_value = 32'h7FFFFF;
    jump_request = 1'b1;
    jump_amount = 30;
    run(1);
    pilots(3, 9, 12, 0);
    run(400);

    // Enable toggled mid-traffic, ticks and samples in flight are dropped.
    // The depths sit at both ends of the clamp.
    foreach (off_lengths[i]) begin
      stop_carrier(off_lengths[i]);
      level.cfg_step = 32'h1000000 + rng.range(-32'h40000, 32'h40000);
      level.cfg_depth = depths[i];
      level.cfg_offset = rng.range(0, 32'hFFFFFF);
      level.cfg_enable = 1'b1;
      run(depths[i] > 200 ? 760 : rng.range(100, 200));
    end

    // A jump pending at the disable is cleared by the start
    level.cfg_depth = 40;
    stop_carrier(1);
    level.cfg_enable = 1'b1;
    run(100);
    send_jump(6);
    run(2);
    stop_carrier(1);
    level.cfg_enable = 1'b1;
    run(100);
    send_jump(-6);
    run(30);
    if (model.dropped != 0) fail("a pending jump survived the start");

    // Disabled without the pause, pilots in flight land while disabled
    pilots(1, 1, 20, 0);
    run(50);
    level.cfg_enable = 1'b0;
    run(10);
    pilots(0, 0, 0, 0);
    level.cfg_enable = 1'b1;
    run(200);

    // Pilot updates still in the loop pipeline at a start are lost
    for (int off_cycles = 1; off_cycles <= 4; off_cycles++) begin
      pilots(1, 1, 22, 0);
      run(30);
      level.cfg_enable = 1'b0;
      run(off_cycles);
      pilots(0, 0, 0, 0);
      level.cfg_enable = 1'b1;
      run(150);
    end
    $display("enable: %0d starts, %0d ticks", model.starts, model.ticks);
  endtask

  task automatic test_reset();
    longint bist_length;

    // Reset alone at its minimum length
    reset_partition(RESET_CYCLES);
    run(20);
    reset_partition(RESET_CYCLES);
    run(20);

    // A start in the first cycle after reset, with every input active
    valid_mode = VALID_FULL;
    level.cfg_kp = 8;
    level.cfg_ki = 16;
    pilots(2, 6, 16, 0);
    level.cfg_step = 32'h1008000;
    level.cfg_depth = 48;
    level.cfg_offset = 32'h123456;
    level.cfg_enable = 1'b1;
    jump_request = 1'b1;
    jump_amount = 4;
    run(300);
    send_jump(-3);
    run(5);

    // Mid-traffic, with ticks, a pending jump and pilots in flight
    reset_partition(RESET_CYCLES);
    jump_request = 1'b1;
    jump_amount = 4;
    run(300);
    send_jump(8);
    run(3);

    // The enable and traffic stay up through the reset
    level.rst_n = 1'b0;
    run(RESET_CYCLES);
    level.rst_n = 1'b1;
    run(300);

    // Longer reset, then BIST from the first cycle
    stop_carrier(0);
    reset_partition(RESET_CYCLES + 40);
    run_bist(bist_length);
    reset_partition(RESET_CYCLES);
    if (model.out.mbist_done) fail("reset left mbist_done set");
    run(20);
  endtask

  task automatic test_bist();
    longint first;
    longint length;

    // BIST right after reset, then traffic
    reset_partition(RESET_CYCLES);
    bist_request = 1'b1;
    run(1);
    for (int k = 0; k < BIST_MAX_CYCLES + 8 && !model.bist_done; k++) run(1);
    if (!model.bist_done) fail("mbist_done never rose");
    first = model.last_bist_cycles;
    valid_mode = VALID_TWO_THIRDS;
    level.cfg_kp = 8;
    level.cfg_ki = 16;
    pilots(4, 12, 14, 0);
    start_carrier(32'h0FF0000, 40, rng.range(0, 32'hFFFFFF));
    run(300);

    // BIST with traffic at the disabled ports, then a fresh start
    stop_carrier(2);
    pilots(1, 3, 20, 0);
    run_bist(length);
    if (length != first) fail($sformatf("BIST took %0d cycles, earlier %0d", length, first));
    pilots(4, 12, 14, 0);
    start_carrier(32'h1010000, 100, rng.range(0, 32'hFFFFFF));
    run(400);

    // Reset in the middle of a run, then a whole run
    stop_carrier(2);
    bist_request = 1'b1;
    run(300);
    reset_partition(RESET_CYCLES);
    if (model.bist_running || model.out.mbist_done) fail("reset did not clear BIST");
    run_bist(length);
    if (length != first) fail($sformatf("BIST took %0d cycles, earlier %0d", length, first));
    start_carrier(32'h1000000, 32, rng.range(0, 32'hFFFFFF));
    run(200);
    $display("bist: %0d cycles per run", first);
  endtask

  task automatic random_jump();
    int amount;
    // A refused jump re-centres at the depth, which must not reach back before the start
    if (!level.cfg_enable || model.samples < model.depth + 64) return;
    amount = rng.range(-300, 300);
    if (model.pos[0] + amount < 16) amount = rng.range(0, 300);
    send_jump(amount);
  endtask

  function automatic int random_step();
    int choice = rng.range(0, 9);
    if (choice < 6) return 32'h1000000 + rng.range(-32'h100000, 32'h100000);
    if (choice < 8) return rng.range(32'h0800000, 32'h0FFFFFF);
    return rng.range(32'h1000000, 32'h1FFFFFF);
  endfunction

  task automatic test_random();
    int gap_min;
    int gap_max;
    int step;
    int depth;
    longint bist_length;

    reset_partition(RESET_CYCLES);
    for (int segment = 0; segment < 60; segment++) begin
      int choice = rng.range(0, 99);
      if (choice < 30 || !level.cfg_enable) begin
        // New start with random settings and traffic
        if (level.cfg_enable) stop_carrier(rng.range(0, 12));
        valid_mode = valid_mode_t'(rng.range(1, 3));
        valid_percent = rng.range(30, 100);
        level.cfg_kp = rng.range(0, 31);
        level.cfg_ki = rng.range(0, 31);
        // Arguments are drawn one by one, since simulators differ in their order
        if (rng.chance(60)) begin
          gap_min = rng.range(1, 20);
          gap_max = rng.range(20, 40);
          pilots(gap_min, gap_max, rng.range(0, 23), 0);
        end else begin
          pilots(0, 0, 0, 0);
        end
        step = random_step();
        depth = rng.chance(70) ? rng.range(20, 128) : rng.range(0, 511);
        start_carrier(step, depth, rng.range(0, 32'hFFFFFF));
        if (rng.chance(30)) level.cfg_step = rng.range(0, 32'h1FFFFFF);
        run(rng.range(200, 500));
      end else if (choice < 55) begin
        random_jump();
        run(rng.range(1, 30));
        if (rng.chance(30)) random_jump();
        run(rng.range(10, 60));
      end else if (choice < 70) begin
        level.cfg_kp = rng.range(0, 31);
        level.cfg_ki = rng.range(0, 31);
        level.cfg_depth = rng.range(0, 511);
        run(rng.range(20, 120));
      end else if (choice < 80) begin
        valid_mode = valid_mode_t'(rng.range(0, 3));
        valid_percent = rng.range(10, 100);
        run(rng.range(20, 200));
      end else if (choice < 90) begin
        stop_carrier(rng.range(0, 30));
        run(rng.range(0, 20));
      end else if (choice < 93) begin
        stop_carrier(2);
        run_bist(bist_length);
      end else if (choice < 96) begin
        reset_partition(RESET_CYCLES + rng.range(0, 20));
        level.cfg_enable = 1'b0;
      end else begin
        run(rng.range(100, 400));
      end
    end
    $display("random: %0d starts, %0d ticks, %0d slips, %0d overflows, %0d underflows, %0d dropped, %0d applied",
             model.starts, model.ticks, model.slips, model.overflows, model.underflows, model.dropped, model.jumps_applied);
  endtask

  // Farrow vectors: the model against the file, then the design at each vector
  function automatic void load_vectors();
    int file;
    string text;
    bit [127:0] word;

    file = $fopen("tests/cases/farrow_vectors.hex", "r");
    if (file == 0) begin
      fail("cannot open tests/cases/farrow_vectors.hex");
      return;
    end
    vector_count = 0;
    while ($fgets(text, file) > 0) begin
      if (text.len() < 32 || text.substr(0, 1) == "//") continue;
      if ($sscanf(text, "%h", word) != 1) fail({"unreadable Farrow vector line: ", text});
      if (vector_count == VECTOR_SLOTS) fail("more Farrow vectors than the bench holds");
      vectors[vector_count] = word;
      vector_count++;
    end
    $fclose(file);
    if (vector_count < 600) fail($sformatf("only %0d Farrow vectors read", vector_count));
  endfunction

  function automatic void vector_fields(int index, output taps_t taps, output int unsigned mu, output shortint y);
    logic [127:0] word = vectors[index];
    for (int n = 0; n < 6; n++) taps[n] = shortint'(word[127 - 16 * n -: 16]);
    mu = word[31:16];
    y = shortint'(word[15:0]);
  endfunction

  // Step for the coming pilot, so that tick n lands where the plan wants it
  function automatic longint planned_step(longint tick);
    taps_t taps;
    int unsigned mu;
    shortint y;
    longint frac_from;
    longint frac_to;
    longint total;
    longint index = tick / 4;
    int part = int'(tick % 4);

    if (index >= vector_count) return FRAC_ONE + (FRAC_ONE >> 1);
    vector_fields(int'(index), taps, mu, y);
    frac_to = longint'(mu) << 8;
    if (index == 0) begin
      frac_from = 0;
    end else begin
      vector_fields(int'(index - 1), taps, mu, y);
      frac_from = longint'(mu) << 8;
    end

    // Four ticks advance six samples: the fraction moves by (to - from + 2) / 4 each
    total = frac_to - frac_from + 2 * FRAC_ONE;
    if (part < 3) return FRAC_ONE + total / 4;
    return FRAC_ONE + total - 3 * (total / 4);
  endfunction

  task automatic test_farrow();
    taps_t taps;
    int unsigned mu;
    shortint y;
    shortint got;
    longint nominal;
    longint outputs;
    int checked;

    load_vectors();
    for (int i = 0; i < vector_count; i++) begin
      vector_fields(i, taps, mu, y);
      got = src_farrow::interpolate(taps, mu);
      if (got !== y) fail($sformatf("model gives %0d for Farrow vector %0d, the file %0d", got, i, y));
    end
    $display("farrow: model matches %0d vectors", vector_count);

    // A pilot every cycle sets the step of the cycle it lands in (kp 0, ki 31)
    reset_partition(RESET_CYCLES);
    pilots(0, 0, 0, 0);
    level.cfg_kp = 0;
    level.cfg_ki = 31;
    nominal = FRAC_ONE + (FRAC_ONE >> 1);
    start_carrier(int'(nominal), DEPTH_MIN, 0);

    // Sample stream: six filler samples, then each vector on every component
    valid_mode = VALID_FULL;
    for (int n = 0; n < 6; n++) sample_queue.push_back('0);
    for (int i = 0; i < vector_count; i++) begin
      vector_fields(i, taps, mu, y);
      for (int n = 0; n < 6; n++) sample_queue.push_back({4{taps[n]}});
    end
    for (int n = 0; n < 200; n++) sample_queue.push_back(rng.bits64());

    outputs = 0;
    checked = 0;
    while (checked < vector_count) begin
      src_carrier_model probe = model.copy();
      carrier_in_t in;
      longint integral;
      longint wanted;
      longint slope;

      // Where the step lands, and the tick it serves
      for (int k = 0; k <= STEP_DELAY; k++) begin
        in = level;
        in.ddc_valid = 1'b1;
        probe.clock(in);
        if (k == 0) integral = probe.loop.integral;
      end
      wanted = (probe.lag() > probe.target) ? planned_step(probe.ticks) : nominal;
      slope = wanted - nominal - integral;
      if (slope < 0) slope = wanted - nominal - (integral - 1);
      if (slope == 0 && wanted != nominal + integral) fail("planned step falls between two pilot values");
      if (slope < -(1 <<< 23) || slope >= (1 <<< 23)) fail("planned step out of the pilot's reach");
      pilot_request = 1'b1;
      pilot_value = int'(slope);
      run(1);

      // Every fourth output is a vector window, checked against the file
      if (model.out.out_valid) begin
        if (outputs % 4 == 3) begin
          vector_fields(int'(outputs / 4), taps, mu, y);
          if (model.out.out_data !== {4{y}}) fail($sformatf("planned tick missed Farrow vector %0d: %h, file %h", outputs / 4, model.out.out_data, y));
          checked++;
        end
        outputs++;
      end
      if (cycle_count > 20 * vector_count + 1000) fail("Farrow vectors did not all come out");
    end
    run(4);
    $display("farrow: design matches %0d vectors on all four components", checked);
  endtask

  // Run
  initial begin
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    rng = new(longint'(seed) + 64'd1000 * longint'(test_name.len()));
    model = new();
    shadow = null;
    cycle_count = 0;
    checked_cycles = 0;
    gap_watch = 1'b0;
    valid_mode = VALID_OFF;
    valid_percent = 100;
    valid_phase = 0;
    pilots(0, 0, 0, 0);
    pilot_quiet = 0;
    release_hold = 0;
    jump_request = 1'b0;
    pilot_request = 1'b0;
    bist_request = 1'b0;
    level = '0;
    level.cfg_step = 32'h1000000;
    level.cfg_depth = 64;
    level.cfg_kp = 8;
    level.cfg_ki = 16;

    case (test_name)
      "virus": test_virus();
      "workload": test_workload();
      "latency": test_latency();
      "jump": test_jump();
      "overflow": test_overflow();
      "lag_peak": test_lag_peak();
      "enable": test_enable();
      "reset": test_reset();
      "bist": test_bist();
      "random": test_random();
      "farrow": test_farrow();
      default: fail({"unknown test ", test_name});
    endcase
    settle_outputs();

    if (checked_cycles < 100) fail("too few cycles checked");
    if (!failed) begin
      $display("checked %0d cycles, %0d ticks", checked_cycles, model.ticks);
      $display("FIGURE cycles %0d", cycle_count);
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog in simulated time, for a stalled clock or bench
  initial begin
    #1;
    #(period_ns * (MAX_CYCLES + 1000));
    fail("watchdog: simulated time ran out");
  end

endmodule
