// Gemshorn-SRC top-level testbench
module gemshorn_src_tb;

  timeunit 1ns;
  timeprecision 100fs;

  import gs_model_pkg::*;

  localparam int IDLE = 0;
  localparam int FULL = 1;
  localparam int TWO_THIRDS = 2;
  localparam int RANDOM = 3;
  localparam int BURST = 4;
  localparam int PATTERN = 5;

  localparam real APB_PERIOD_NS = 10.0;
  localparam real RESET_NS = 40.0;
  localparam real MSPS_PER_TICK = 2.0 * 1474.56;

  // clocks and resets
  logic clk = 0;
  logic apb_clk = 0;
  logic rst_n = 0;
  logic apb_rst_n = 0;

  // ports
  logic [63:0]  ddc_data [CARRIERS];
  logic         ddc_valid [CARRIERS];
  logic [23:0]  pilot_slope [CARRIERS];
  logic         pilot_valid [CARRIERS];
  logic [255:0] fft_data;
  logic [3:0]   fft_valid;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [36:0]  scan_in = 0;
  logic [36:0]  scan_out;
  logic         mbist_start = 0;
  logic         mbist_done;
  logic         mbist_fail;

  gemshorn_src dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ddc0_data    (ddc_data[0]),
    .ddc0_valid   (ddc_valid[0]),
    .ddc1_data    (ddc_data[1]),
    .ddc1_valid   (ddc_valid[1]),
    .ddc2_data    (ddc_data[2]),
    .ddc2_valid   (ddc_valid[2]),
    .ddc3_data    (ddc_data[3]),
    .ddc3_valid   (ddc_valid[3]),
    .pilot0_slope (pilot_slope[0]),
    .pilot0_valid (pilot_valid[0]),
    .pilot1_slope (pilot_slope[1]),
    .pilot1_valid (pilot_valid[1]),
    .pilot2_slope (pilot_slope[2]),
    .pilot2_valid (pilot_valid[2]),
    .pilot3_slope (pilot_slope[3]),
    .pilot3_valid (pilot_valid[3]),
    .fft_data     (fft_data),
    .fft_valid    (fft_valid),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  gs_model  model;
  gs_random rng;
  string    test_name;
  bit       trace;
  int       error_limit;
  int       seed;

  // Both clocks run on a 100 fs grid with clk edges on even and apb_clk
  // edges on odd steps, so the two never share an edge.
  real clk_period_ns;
  real clk_half_ns;

  initial begin
    clk_period_ns = 0.678168;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_half_ns = 2.0 * $rtoi(clk_period_ns * 10000.0 / 4.0 + 0.5) / 10000.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    #(1.2345);
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  // stimulus settings, per carrier
  int        ddc_mode [CARRIERS];
  int        ddc_phase [CARRIERS];
  int        ddc_percent [CARRIERS];
  int        burst_left [CARRIERS];
  int        gap_left [CARRIERS];
  int        gap_extra [CARRIERS];
  int        pilot_percent [CARRIERS];
  int        pilot_shift [CARRIERS];
  int        pilot_bias [CARRIERS];
  bit        checking;
  int        ddc_count [CARRIERS];
  bit        pattern [CARRIERS][$];

  // latency probe: the same carrier without the probed pilot update
  gs_path    shadow;
  int        shadow_carrier;
  longint    shadow_cycle;
  int        shadow_delay;
  int        latency_found;
  int        latency_max;
  int        latency_count [int];
  bit        probe_next;
  bit        probe_busy;
  int        probe_carrier;
  bit [23:0] probe_slope;

  // fft checks are suspended until the first reset has acted
  longint    first_check_cycle;

  initial begin
    foreach (ddc_mode[n]) begin
      ddc_mode[n] = IDLE;
      ddc_phase[n] = 0;
      ddc_percent[n] = 50;
      burst_left[n] = 0;
      gap_left[n] = 0;
      gap_extra[n] = 8;
      pilot_percent[n] = 0;
      pilot_shift[n] = 20;
      pilot_bias[n] = 0;
      ddc_count[n] = 0;
      ddc_valid[n] = 0;
      ddc_data[n] = 0;
      pilot_valid[n] = 0;
      pilot_slope[n] = 0;
    end
    checking = 0;
    first_check_cycle = -1;
    latency_found = -1;
    latency_max = 0;
    probe_next = 0;
    probe_busy = 0;
  end

  // Inputs change and outputs are read at the falling edge, so that nothing
  // the bench does shares a time step with the design's own edges.
  sample_t   ddc_now [CARRIERS];
  pilot_t    pilot_now [CARRIERS];
  bit [3:0]  fft_valid_seen;
  bit [255:0] fft_data_seen;
  bit        mbist_done_seen;
  bit        mbist_fail_seen;
  bit        core_unknown;

  always @(negedge clk) begin
    core_unknown = $isunknown(fft_valid) || $isunknown(fft_data) || $isunknown(mbist_done) ||
                   $isunknown(mbist_fail);
    fft_valid_seen = fft_valid;
    fft_data_seen = fft_data;
    mbist_done_seen = mbist_done;
    mbist_fail_seen = mbist_fail;
    drive_next();
  end

  // model step for the cycle that this edge ends
  always @(posedge clk) begin
    bit check_now;
    check_now = checking && first_check_cycle >= 0 && model.cycle >= first_check_cycle;
    if (check_now && core_unknown) model.fail("a core-domain output is unknown");
    if (shadow != null) probe_step();
    model.step(rst_n, ddc_now, pilot_now, fft_valid_seen, fft_data_seen, mbist_done_seen,
               mbist_fail_seen, check_now);
    if (model.errors >= error_limit) finish_run();
  end

  function automatic void drive_next();
    for (int n = 0; n < CARRIERS; n++) begin
      bit valid;
      case (model.cycle < model.quiet_until[n] ? IDLE : ddc_mode[n])
        FULL: valid = 1;
        TWO_THIRDS: valid = (model.cycle + ddc_phase[n]) % 3 != 0;
        RANDOM: valid = rng.chance(ddc_percent[n]);
        BURST: begin
          if (burst_left[n] > 0) begin
            valid = 1;
            burst_left[n]--;
            if (burst_left[n] == 0) gap_left[n] = int'(model.lead(n).delay) + 1 + rng.below(gap_extra[n]);
          end else if (gap_left[n] > 0) begin
            valid = 0;
            gap_left[n]--;
          end else begin
            valid = 1;
            burst_left[n] = 2 * rng.below(4);
            if (burst_left[n] == 0) gap_left[n] = int'(model.lead(n).delay) + 1 + rng.below(gap_extra[n]);
          end
        end
        PATTERN: valid = pattern[n].size() > 0 ? pattern[n].pop_front() : 1'b0;
        default: valid = 0;
      endcase
      ddc_valid[n] = valid;
      ddc_data[n] = rng.next();
      if (valid) ddc_count[n]++;

      if (probe_next && probe_carrier == n) begin
        pilot_valid[n] = 1;
        pilot_slope[n] = probe_slope;
      end else if (pilot_percent[n] > 0 && rng.chance(pilot_percent[n])) begin
        int slope = pilot_bias[n] + (int'(rng.below(1 << pilot_shift[n])) - (1 << (pilot_shift[n] - 1)));
        pilot_valid[n] = 1;
        pilot_slope[n] = 24'(slope);
      end else begin
        pilot_valid[n] = 0;
        pilot_slope[n] = 24'(rng.next());
      end
      ddc_now[n].valid = ddc_valid[n];
      ddc_now[n].data = ddc_data[n];
      pilot_now[n].valid = pilot_valid[n];
      pilot_now[n].slope = pilot_slope[n];
    end
    if (probe_next) begin
      probe_next = 0;
      shadow = model.lead(probe_carrier).copy();
      shadow_carrier = probe_carrier;
      shadow_cycle = model.cycle;
      shadow_delay = shadow.delay;
      latency_found = -1;
    end
  endfunction

  // The shadow misses the probed update, so the first output where it parts
  // from the device is the first that used the new step.
  function automatic void probe_step();
    slot_t  expected = shadow.predict();
    pilot_t pilot = pilot_now[shadow_carrier];
    bit     valid = fft_valid_seen[shadow_carrier];
    bit [63:0] data = fft_data_seen[64*shadow_carrier +: 64];
    if (model.cycle == shadow_cycle) pilot.valid = 0;
    if (model.cycle > shadow_cycle && valid && (!expected.valid || expected.data != data)) begin
      latency_found = int'(model.cycle - shadow_cycle) - shadow_delay;
      if (trace) $display("carrier %0d: the pilot update of cycle %0d first shows in cycle %0d (latency %0d)",
                          shadow_carrier, shadow_cycle, model.cycle, latency_found);
      if (latency_found > latency_max) latency_max = latency_found;
      if (latency_count.exists(latency_found)) latency_count[latency_found]++;
      else latency_count[latency_found] = 1;
      shadow = null;
      probe_busy = 0;
      return;
    end
    if (model.cycle > shadow_cycle + 200) begin
      model.fail($sformatf("carrier %0d: no output used the pilot update of cycle %0d",
                           shadow_carrier, shadow_cycle));
      shadow = null;
      probe_busy = 0;
      return;
    end
    void'(shadow.step_cycle(model.cycle, ddc_now[shadow_carrier], pilot, model.bist_busy));
  endfunction

  // APB master

  int        access_id;
  bit        apb_abort;
  bit        access_active;
  longint    apb_edges;
  longint    apb_reset_fall_edge;
  longint    apb_reset_rise_edge;
  realtime   rst_fall_time;
  realtime   rst_rise_time;
  int        error_responses;
  longint    setup_edge;
  longint    ready_edge;
  longint    shortest_access;

  initial begin
    access_id = 0;
    apb_abort = 0;
    access_active = 0;
    apb_edges = 0;
    apb_reset_fall_edge = -100;
    apb_reset_rise_edge = -100;
    rst_fall_time = 0;
    rst_rise_time = 0;
    error_responses = 0;
    setup_edge = -1;
    ready_edge = -1;
    shortest_access = -1;
  end

  always @(negedge rst_n) rst_fall_time = $realtime;
  always @(posedge rst_n) rst_rise_time = $realtime;
  always @(negedge apb_rst_n) begin
    apb_reset_fall_edge = apb_edges;
    if (access_active) apb_abort = 1;
  end
  always @(posedge apb_rst_n) apb_reset_rise_edge = apb_edges;

  // bus-side checks: outputs read at the falling edge, judged with the
  // control values that the next rising edge samples
  bit        pready_seen;
  bit        pslverr_seen;
  bit [31:0] prdata_seen;
  bit        apb_unknown;

  always @(negedge apb_clk) begin
    apb_unknown = $isunknown(apb_pready) || $isunknown(apb_prdata) ||
                  (apb_pready && $isunknown(apb_pslverr));
    pready_seen = apb_pready;
    pslverr_seen = apb_pslverr;
    prdata_seen = apb_prdata;
  end

  always @(posedge apb_clk) begin
    apb_edges++;
    if (trace) $display("%t apb edge %0d core %0d: psel %0b penable %0b pready %0b prdata %08h pslverr %0b",
                        $realtime, apb_edges, model.cycle, apb_psel, apb_penable, pready_seen,
                        prdata_seen, pslverr_seen);
    if (checking && first_check_cycle >= 0 && model.cycle >= first_check_cycle) begin
      bit settling;
      settling = apb_edges <= apb_reset_fall_edge + 2;
      if (apb_unknown)
        model.fail("an APB output is unknown");
      else begin
        if (pready_seen && !(apb_psel && apb_penable) && !settling)
          model.fail("apb_pready outside an access phase");
        if (!pready_seen && prdata_seen != 0)
          model.fail($sformatf("apb_prdata is 0x%08h without apb_pready", prdata_seen));
        if (!apb_rst_n && pready_seen && !settling)
          model.fail("apb_pready during the APB reset");
      end
    end
  end

  // One access, driven and observed at falling edges. A bus reset in the
  // middle abandons it.
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output bit done);
    longint first;
    longint last;
    int     waits;
    bit     core_reset_seen;
    bit     bridge_in_reset;
    realtime start_time;

    done = 0;
    error = 0;
    rdata = 0;
    @(negedge apb_clk);
    while (!apb_rst_n) @(negedge apb_clk);
    access_id++;
    apb_abort = 0;
    access_active = 1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    start_time = $realtime;
    setup_edge = apb_edges + 1;
    bridge_in_reset = !rst_n && ($realtime - rst_fall_time > 3.0 * APB_PERIOD_NS);
    core_reset_seen = !rst_n || ($realtime - rst_rise_time < 4.0 * APB_PERIOD_NS);

    // The bridge may start the crossing as soon as it samples the setup phase.
    first = model.cycle;
    if (write) model.write_begin(access_id, addr, wdata);

    @(negedge apb_clk);
    if (apb_abort) begin
      finish_abort(write);
      return;
    end
    apb_penable = 1;

    waits = 0;
    while (!apb_pready) begin
      @(negedge apb_clk);
      if (!rst_n) core_reset_seen = 1;
      if (apb_abort) begin
        finish_abort(write);
        return;
      end
      waits++;
      if (waits > 40) begin
        model.fail($sformatf("APB access to 0x%03h never completed", addr));
        apb_psel = 0;
        apb_penable = 0;
        access_active = 0;
        if (write) model.write_end(1, 0);
        return;
      end
    end
    last = model.cycle;
    ready_edge = apb_edges + 1;
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
    access_active = 0;
    done = 1;

    if (!rst_n) core_reset_seen = 1;
    if (!core_reset_seen && setup_edge > apb_reset_rise_edge + 2 &&
        (shortest_access < 0 || ready_edge - setup_edge < shortest_access))
      shortest_access = ready_edge - setup_edge;
    if (error) begin
      error_responses++;
      if (!core_reset_seen)
        model.fail($sformatf("apb_pslverr on an access to 0x%03h without a core reset", addr));
    end
    if (bridge_in_reset && !rst_n) begin
      if (!error) model.fail("an access during the core reset completed without apb_pslverr");
      if (waits != 1) model.fail($sformatf("an access during the core reset took %0d wait states", waits));
    end
    if (trace)
      $display("%t APB %s 0x%03h data 0x%08h%s, core cycles %0d to %0d, %0d wait states", $realtime,
               write ? "write" : "read", addr, write ? wdata : rdata, error ? " error" : "", first, last, waits);
    if (trace)
      $display("%t guesses %0d %0d %0d %0d", $realtime, model.guesses(0), model.guesses(1), model.guesses(2),
               model.guesses(3));
    if (write) model.write_end(error, 0);
    else if (!error) begin
      // A read that completed normally was sampled before the core saw a reset.
      if (core_reset_seen && model.reset_fall >= first && model.reset_fall < last)
        last = model.reset_fall + 2;
      model.read_check(addr, rdata, first, last);
    end
  endtask

  task automatic finish_abort(input bit write);
    apb_psel = 0;
    apb_penable = 0;
    access_active = 0;
    apb_abort = 0;
    if (write) model.write_end(0, 1);
  endtask

  task automatic write_register(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] rdata;
    bit        error;
    bit        done;
    apb_access(1, addr, data, rdata, error, done);
  endtask

  task automatic read_register(input bit [11:0] addr, output bit [31:0] data);
    bit error;
    bit done;
    apb_access(0, addr, 0, data, error, done);
  endtask

  task automatic read_check(input bit [11:0] addr);
    bit [31:0] data;
    read_register(addr, data);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_apb(input int count);
    repeat (count) @(posedge apb_clk);
  endtask

  task automatic configure(input int n, input bit [24:0] step, input bit [8:0] depth,
                           input bit [23:0] offset, input bit [9:0] align);
    write_register(carrier_addr(n, REG_STEP), 32'(step));
    write_register(carrier_addr(n, REG_DEPTH), 32'(depth));
    write_register(carrier_addr(n, REG_OFFSET), 32'(offset));
    write_register(carrier_addr(n, REG_ALIGN), 32'(align));
  endtask

  task automatic set_gain(input int n, input bit [4:0] kp, input bit [4:0] ki);
    write_register(carrier_addr(n, REG_GAIN), {19'h0, ki, 3'h0, kp});
  endtask

  task automatic enable_carriers(input bit [3:0] mask);
    write_register(ADDR_CONTROL, {28'h0, mask});
  endtask

  task automatic read_carrier(input int n);
    for (int r = 0; r < 8; r++) read_check(carrier_addr(n, 5'(4 * r)));
  endtask

  task automatic read_everything();
    read_check(ADDR_ID);
    read_check(ADDR_CONTROL);
    read_check(ADDR_BIST);
    for (int n = 0; n < CARRIERS; n++) read_carrier(n);
    read_check(12'h00C);
    read_check(12'h0FC);
    read_check(12'h180);
    read_check(12'hFFC);
  endtask

  task automatic clear_flags(input int n);
    write_register(carrier_addr(n, REG_FLAGS), 32'h1F);
  endtask

  task automatic set_traffic(input int n, input int mode, input int phase = 0);
    ddc_mode[n] = mode;
    ddc_phase[n] = phase;
  endtask

  task automatic all_traffic(input int mode);
    for (int n = 0; n < CARRIERS; n++) set_traffic(n, mode, n);
  endtask

  // Wait until every carrier's outputs have drained, after stopping its input.
  task automatic drain();
    int longest = 0;
    all_traffic(IDLE);
    for (int n = 0; n < CARRIERS; n++) if (model.lead(n).delay > longest) longest = model.lead(n).delay;
    wait_cycles(longest + 60);
  endtask

  task automatic apply_resets();
    rst_n = 0;
    apb_rst_n = 0;
    #(100.0);
    @(negedge clk);
    rst_n = 1;
    #(3.3);
    apb_rst_n = 1;
    first_check_cycle = model.cycle + 2;
    checking = 1;
    wait_apb(4);
  endtask

  task automatic finish_run();
    $display("cycles %0d, APB error responses %0d", model.cycle, error_responses);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", model.errors);
    $finish;
  endtask

  // watchdog
  initial begin
    #(400_000.0);
    model.fail("watchdog: the run did not finish");
    finish_run();
  end

  // tests

  task automatic test_virus();
    int measured [CARRIERS];
    longint window;
    real lowest;
    for (int n = 0; n < CARRIERS; n++) begin
      write_register(carrier_addr(n, REG_STEP), 32'h100_4000 + 32'(n * 32'h400));
      write_register(carrier_addr(n, REG_OFFSET), 32'h80_0000 + 32'(n * 32'h13_5791));
      write_register(carrier_addr(n, REG_ALIGN), 32'd480);
      pilot_percent[n] = 25;
      pilot_shift[n] = 22;
      set_traffic(n, FULL);
    end
    enable_carriers(4'hF);
    wait_cycles(700);
    foreach (measured[n]) measured[n] = model.ticks[n];
    window = 2000;
    wait_cycles(int'(window));
    lowest = 1.0e9;
    for (int n = 0; n < CARRIERS; n++) begin
      real msps = real'(model.ticks[n] - measured[n]) / real'(window) * MSPS_PER_TICK;
      $display("carrier %0d: %0.2f Msps", n, msps);
      if (msps < lowest) lowest = msps;
    end
    $display("FIGURE carrier_msps %0.2f", lowest);
    for (int n = 0; n < CARRIERS; n++) read_check(carrier_addr(n, REG_FLAGS));
  endtask

  task automatic test_workload();
    int  ticks_before [CARRIERS];
    int  samples_before [CARRIERS];
    longint window;
    int  drift [CARRIERS] = '{3355, -5033, 1678, -838};
    for (int n = 0; n < CARRIERS; n++) begin
      write_register(carrier_addr(n, REG_STEP), 32'(32'sh100_0000 + drift[n]));
      write_register(carrier_addr(n, REG_OFFSET), 32'(24'h40_0000 * n + 24'h1_2345));
      write_register(carrier_addr(n, REG_ALIGN), 32'(100 + 150 * n));
      pilot_percent[n] = 3;
      pilot_shift[n] = 16;
      pilot_bias[n] = -drift[n] * 4;
      set_traffic(n, TWO_THIRDS, n);
    end
    enable_carriers(4'hF);
    wait_cycles(900);
    foreach (ticks_before[n]) begin
      ticks_before[n] = model.ticks[n];
      samples_before[n] = ddc_count[n];
    end
    window = 3000;
    wait_cycles(int'(window));
    for (int n = 0; n < CARRIERS; n++) begin
      real delivered = real'(model.ticks[n] - ticks_before[n]) / real'(window) * 1474.56;
      real offered = real'(ddc_count[n] - samples_before[n]) / real'(window) * 1474.56;
      $display("carrier %0d: %0.2f Msps offered, %0.2f Msps delivered per layer", n, offered, delivered);
      if (delivered < 0.98 * offered || delivered > 1.02 * offered)
        model.fail($sformatf("carrier %0d delivers %0.2f Msps for %0.2f offered", n, delivered, offered));
    end
    for (int n = 0; n < CARRIERS; n++) read_carrier(n);
  endtask

  task automatic probe(input int n, input bit [23:0] slope);
    @(posedge clk);
    probe_carrier = n;
    probe_slope = slope;
    probe_next = 1;
    probe_busy = 1;
    while (probe_busy) @(posedge clk);
    wait_cycles(3);
  endtask

  task automatic test_latency();
    // carrier 0 at 983.04 Msps with slips every fourth tick, carrier 1 at full rate
    write_register(carrier_addr(0, REG_STEP), 32'h140_0000);
    write_register(carrier_addr(1, REG_STEP), 32'h100_1000);
    set_gain(0, 5'd2, 5'd20);
    set_gain(1, 5'd2, 5'd20);
    set_traffic(0, TWO_THIRDS, 0);
    set_traffic(1, FULL);
    enable_carriers(4'h3);
    wait_cycles(150);
    for (int k = 0; k < 24; k++) begin
      probe(0, k % 2 ? 24'h10_0000 : 24'hF0_0000);
      wait_cycles(k % 5);
    end
    for (int k = 0; k < 4; k++) probe(1, k % 2 ? 24'h10_0000 : 24'hF0_0000);
    foreach (latency_count[l]) $display("latency %0d cycles: %0d updates", l, latency_count[l]);
    $display("FIGURE loop_latency_cycles %0d", latency_max);
  endtask

  task automatic align_round(input int delays [CARRIERS], input int modes [CARRIERS], input int length);
    enable_carriers(4'h0);
    for (int n = 0; n < CARRIERS; n++) begin
      write_register(carrier_addr(n, REG_ALIGN), 32'(delays[n]));
      set_traffic(n, IDLE);
    end
    enable_carriers(4'hF);
    for (int n = 0; n < CARRIERS; n++) set_traffic(n, modes[n], n);
    wait_cycles(length);
    drain();
  endtask

  task automatic test_align();
    for (int n = 0; n < CARRIERS; n++) write_register(carrier_addr(n, REG_DEPTH), 32'd40);
    align_round('{0, 1, 2, 3}, '{FULL, FULL, FULL, FULL}, 150);
    align_round('{4, 5, 6, 7}, '{FULL, FULL, FULL, FULL}, 150);
    align_round('{8, 0, 1, 2}, '{FULL, TWO_THIRDS, TWO_THIRDS, TWO_THIRDS}, 150);
    align_round('{3, 4, 5, 6}, '{TWO_THIRDS, TWO_THIRDS, TWO_THIRDS, TWO_THIRDS}, 150);
    align_round('{7, 8, 0, 1}, '{TWO_THIRDS, TWO_THIRDS, BURST, BURST}, 200);
    align_round('{3, 5, 8, 2}, '{BURST, BURST, BURST, BURST}, 300);

    // capacity: carrier 2 overflows, then replays what entered after the restart
    enable_carriers(4'h0);
    write_register(carrier_addr(0, REG_ALIGN), 32'd767);
    write_register(carrier_addr(1, REG_ALIGN), 32'd504);
    write_register(carrier_addr(2, REG_ALIGN), 32'd600);
    write_register(carrier_addr(3, REG_ALIGN), 32'd1000);
    enable_carriers(4'hF);
    set_traffic(0, TWO_THIRDS, 1);
    set_traffic(1, FULL);
    set_traffic(2, FULL);
    set_traffic(3, TWO_THIRDS, 2);
    wait_cycles(900);
    set_traffic(2, IDLE);
    wait_cycles(400);
    for (int n = 0; n < CARRIERS; n++) read_check(carrier_addr(n, REG_FLAGS));
    drain();
    for (int n = 0; n < CARRIERS; n++) read_carrier(n);
    if (model.lead(2).flags[FLAG_ALIGN] != 1) model.fail("carrier 2 did not overflow its alignment buffer");
    for (int n = 0; n < CARRIERS; n++)
      if (n != 2 && model.lead(n).flags[FLAG_ALIGN]) model.fail($sformatf("carrier %0d overflowed", n));
  endtask

  task automatic test_settings();
    configure(0, 25'h100_0000, 9'd64, 24'h20_0000, 10'd3);
    configure(1, 25'h0F0_0000, 9'd100, 24'hC0_0000, 10'd40);
    configure(2, 25'h120_0000, 9'd20, 24'h00_0000, 10'd0);
    configure(3, 25'h100_8000, 9'd500, 24'h7F_FFFF, 10'd900);
    for (int n = 0; n < CARRIERS; n++) pilot_percent[n] = 5;
    set_traffic(0, TWO_THIRDS, 0);
    set_traffic(1, TWO_THIRDS, 1);
    set_traffic(2, FULL);
    set_traffic(3, TWO_THIRDS, 2);
    enable_carriers(4'hF);
    wait_cycles(300);

    // start-time settings mid-traffic take no effect yet
    configure(0, 25'h110_0000, 9'd33, 24'h55_5555, 10'd9);
    configure(1, 25'h100_0000, 9'd64, 24'h00_0000, 10'd1);
    configure(2, 25'h0FF_0000, 9'd200, 24'hAB_CDEF, 10'd12);
    set_gain(0, 5'd6, 5'd12);
    wait_cycles(200);
    for (int n = 0; n < CARRIERS; n++) read_carrier(n);

    // enable toggled with traffic running
    enable_carriers(4'hA);
    wait_cycles(100);
    enable_carriers(4'hF);
    wait_cycles(400);
    enable_carriers(4'h5);
    enable_carriers(4'hF);
    wait_cycles(300);

    // let carrier 1 settle with a biased loop, then start it again
    pilot_bias[1] = 24'sh4_0000;
    pilot_percent[1] = 20;
    set_gain(1, 5'd4, 5'd8);
    wait_cycles(400);
    pilot_bias[1] = 0;
    pilot_percent[1] = 0;
    wait_cycles(50);
    enable_carriers(4'hD);
    wait_cycles(20);
    enable_carriers(4'hF);
    wait_cycles(400);

    // loop filter at its limits: the integral saturates both ways and the
    // step clamps at both ends, with slips at every tick and overflows
    set_gain(3, 5'd0, 5'd0);
    pilot_shift[3] = 22;
    pilot_bias[3] = 24'sh50_0000;
    pilot_percent[3] = 100;
    wait_cycles(700);
    pilot_bias[3] = -24'sh50_0000;
    wait_cycles(1500);
    pilot_percent[3] = 0;
    wait_cycles(50);
    enable_carriers(4'h7);
    wait_cycles(20);
    set_gain(3, 5'd8, 5'd16);
    enable_carriers(4'hF);
    wait_cycles(400);
    read_everything();
  endtask

  task automatic test_bist();
    bit [31:0] value;
    int        guard;
    for (int n = 0; n < CARRIERS; n++) begin
      write_register(carrier_addr(n, REG_ALIGN), 32'(2 * n));
      set_traffic(n, TWO_THIRDS, n);
      pilot_percent[n] = 5;
    end
    enable_carriers(4'hF);
    wait_cycles(200);

    // from the register, with enables written alongside
    write_register(ADDR_CONTROL, 32'h10F);
    read_check(ADDR_CONTROL);
    read_check(ADDR_BIST);
    enable_carriers(4'hF);
    read_check(ADDR_CONTROL);
    guard = 0;
    while (!mbist_done && guard < 60000) begin
      wait_cycles(1);
      guard++;
    end
    wait_cycles(20);
    read_check(ADDR_BIST);
    read_check(ADDR_CONTROL);
    wait_cycles(100);
    enable_carriers(4'hF);
    wait_cycles(300);

    // from the port
    @(negedge clk);
    mbist_start = 1;
    model.bist_port_start();
    wait_cycles(40);
    mbist_start = 0;
    read_check(ADDR_CONTROL);
    read_check(ADDR_BIST);
    guard = 0;
    while (!mbist_done && guard < 60000) begin
      wait_cycles(1);
      guard++;
    end
    wait_cycles(20);
    read_check(ADDR_BIST);
    enable_carriers(4'h6);
    wait_cycles(300);
    read_everything();

    // from the port as the first run after a core reset, so that no unit
    // still shows the done of an earlier run
    @(negedge clk);
    rst_n = 0;
    #(RESET_NS);
    rst_n = 1;
    wait_apb(4);
    @(negedge clk);
    mbist_start = 1;
    model.bist_port_start();
    wait_cycles(40);
    mbist_start = 0;
    guard = 0;
    while (!mbist_done && guard < 60000) begin
      wait_cycles(1);
      guard++;
    end
    wait_cycles(20);
    read_check(ADDR_BIST);
    read_check(ADDR_CONTROL);
  endtask

  task automatic wait_bist_done();
    int guard = 0;
    while (!mbist_done && guard < 60000) begin
      wait_cycles(1);
      guard++;
    end
    wait_cycles(20);
  endtask

  task automatic check_bist_fail_bit(input string run);
    bit [31:0] value;
    read_register(ADDR_BIST, value);
    if (value[2:0] != 3'b110)
      model.fail($sformatf("BIST reads 0x%08h after the %s run over a faulty macro", value, run));
  endtask

  // BIST restarts
  // Offsets are counted from the begin cycle b of the run before, which ends
  // in b + 2569. The partitions' done reaches the top in b + 652.
  localparam int BIST_RUN_END = 2569;
  localparam int BIST_PARTITION_END = 652;

  // Core cycle in progress at time t, as the model counts it
  function automatic longint cycle_at(realtime t);
    longint step = longint'(t * 10000.0);
    longint half = longint'(clk_half_ns * 10000.0);
    if (step <= half) return 0;
    return (step - half - 1) / (2 * half) + 1;
  endfunction

  // Wait for the falling edge in the given cycle, reading BIST meanwhile
  task automatic bist_wait_until(input longint target);
    while (target - model.cycle > 400) begin
      read_check(ADDR_BIST);
      wait_cycles(250);
    end
    while (model.cycle < target) @(negedge clk);
    if (model.cycle != target) model.fail($sformatf("the bench missed cycle %0d for a BIST start", target));
  endtask

  // Called at a falling edge. The port drops again a few cycles later, ready
  // for the next edge.
  task automatic bist_port_pulse();
    mbist_start = 1;
    model.bist_port_start();
    fork
      begin
        wait_cycles(6);
        @(negedge clk);
        mbist_start = 0;
      end
    join_none
  endtask

  task automatic bist_wait_idle();
    int guard = 0;
    while (model.bist_busy && guard < 40) begin
      read_check(ADDR_BIST);
      wait_cycles(300);
      guard++;
    end
    if (model.bist_busy) model.fail("BIST is still busy");
  endtask

  // Port restarts in a chain, each at its offset from the begin of the run
  // before. The last run is left running.
  task automatic bist_port_sweep(inout longint begin_cycle, input int first, input int last);
    for (int offset = first; offset <= last; offset++) begin
      bist_wait_until(begin_cycle + offset - BIST_PORT_BEGIN);
      bist_port_pulse();
      begin_cycle = model.cycle + BIST_PORT_BEGIN;
      if (trace) $display("BIST port restart at offset %0d, begins in %0d", offset, begin_cycle);
    end
  endtask

  // One restart from a CONTROL write, over a run started from the port so
  // that its begin is known. The bench cannot see when the register file
  // takes the write, so the write is placed from the lag seen so far between
  // the bridge's sampling edge and the take, and the run's end gives the
  // take afterwards. Returns the offset met, or -1 if a run went wrong.
  task automatic bist_register_restart(input int offset, inout longint bridge_lag, output int met);
    realtime now;
    realtime sample;
    longint  begin_cycle;
    longint  taken;
    int      edges = 0;
    int      errors_before = model.errors;

    @(posedge apb_clk);
    now = $realtime;
    do begin
      edges++;
      sample = now + APB_PERIOD_NS * (edges + 1);
      begin_cycle = cycle_at(sample) + bridge_lag + 1 - offset;
    end while (begin_cycle - BIST_PORT_BEGIN < model.cycle + 8);

    bist_wait_until(begin_cycle - BIST_PORT_BEGIN);
    bist_port_pulse();
    while ($realtime < now + APB_PERIOD_NS * (edges - 0.5)) @(posedge apb_clk);
    write_register(ADDR_CONTROL, 32'h100);
    bist_wait_idle();

    taken = model.bist_rise - BIST_WRITE_CYCLES;
    met = -1;
    if (model.errors == errors_before) begin
      met = int'(taken + 1 - begin_cycle);
      bridge_lag = taken - cycle_at(sample);
    end
    if (mbist_fail) $display("mbist_fail is set after a CONTROL restart at offset %0d", met < 0 ? offset : met);
    if (trace) $display("BIST register restart for offset %0d: taken in %0d, offset %0d", offset, taken, met);
    read_check(ADDR_BIST);
  endtask

  task automatic bist_register_sweep(inout longint bridge_lag, input int first, input int last);
    bit seen [int];
    int met;
    for (int offset = first; offset <= last; offset++) begin
      for (int attempt = 0; attempt < 3 && !seen.exists(offset); attempt++) begin
        bist_register_restart(offset, bridge_lag, met);
        seen[met < 0 ? offset : met] = 1;
      end
      if (!seen.exists(offset))
        model.fail($sformatf("no CONTROL write started BIST at offset %0d of the run before", offset));
    end
  endtask

  // The write finds mbist_done high, so its fall gives the take.
  task automatic bist_measure_lag(output longint bridge_lag);
    longint sample_cycle;
    wait_apb(4);
    sample_cycle = cycle_at($realtime + APB_PERIOD_NS);
    write_register(ADDR_CONTROL, 32'h100);
    wait_cycles(8);
    if (model.bist_begin < 0) model.fail("mbist_done did not fall after the start write");
    bridge_lag = model.bist_begin - 1 - sample_cycle;
  endtask

  task automatic test_bist_restart();
    longint begin_cycle;
    longint bridge_lag;
    if (cycle_at($realtime) != model.cycle)
      model.fail($sformatf("clock arithmetic gives cycle %0d, the model is in %0d", cycle_at($realtime), model.cycle));

    // from the port
    @(negedge clk);
    bist_port_pulse();
    begin_cycle = model.cycle + BIST_PORT_BEGIN;
    bist_port_sweep(begin_cycle, BIST_RUN_END - 10, BIST_RUN_END + 5);
    bist_port_sweep(begin_cycle, BIST_PARTITION_END - 12, BIST_PARTITION_END + 4);
    bist_wait_idle();
    read_check(ADDR_BIST);

    // from the register
    bist_measure_lag(bridge_lag);
    bist_register_sweep(bridge_lag, BIST_RUN_END - 10, BIST_RUN_END + 5);
    bist_register_sweep(bridge_lag, BIST_PARTITION_END - 12, BIST_PARTITION_END + 4);
    read_check(ADDR_BIST);
    read_check(ADDR_CONTROL);
    $display("bist: %0d runs ended, bridge lag %0d cycles", model.bist_runs, bridge_lag);
  endtask

  // BIST over macros with faults put in by their models in this run, first
  // from the port and then from the register. Each run has exactly one
  // faulty macro, so its unit alone must carry the fail to mbist_fail and to
  // the register. The models switch faults at 5 us.
  task automatic test_bist_fault();
    real switch_ns = 5000.0;
    model.bist_fault = 1;

    @(negedge clk);
    mbist_start = 1;
    model.bist_port_start();
    wait_cycles(40);
    mbist_start = 0;
    wait_bist_done();
    check_bist_fail_bit("port");
    if ($realtime >= switch_ns) model.fail("the first faulty BIST run ended after the models switched faults");

    while ($realtime < switch_ns) wait_cycles(100);
    write_register(ADDR_CONTROL, 32'h100);
    wait_bist_done();
    check_bist_fail_bit("register");
  endtask

  task automatic test_jump();
    // Full rate at a step of exactly 1 holds the lag at depth + 1, so a jump
    // J lands with a new lag of depth + 1 - J and a new target of depth - J.
    int depth = 64;
    for (int n = 0; n < CARRIERS; n++) begin
      write_register(carrier_addr(n, REG_DEPTH), 32'(depth));
      write_register(carrier_addr(n, REG_ALIGN), 32'(n));
      set_traffic(n, FULL);
    end
    enable_carriers(4'hF);
    wait_cycles(600);
    write_register(carrier_addr(0, REG_JUMP), 32'(10'(depth - 24)));
    write_register(carrier_addr(1, REG_JUMP), 32'(10'(depth + 1 - 480)));
    write_register(carrier_addr(2, REG_JUMP), 32'(10'(depth - 23)));
    write_register(carrier_addr(3, REG_JUMP), 32'(10'(depth + 1 - 481)));
    wait_cycles(200);
    for (int n = 0; n < CARRIERS; n++) read_check(carrier_addr(n, REG_FLAGS));
    if (model.lead(0).flags != 0 || model.lead(1).flags != 0)
      model.fail("a jump to the buffer ends was refused in the model");
    if (!model.lead(2).flags[FLAG_UNDERFLOW] || !model.lead(3).flags[FLAG_OVERFLOW])
      model.fail("a jump past the buffer ends was accepted in the model");
    for (int n = 0; n < CARRIERS; n++) clear_flags(n);

    // dropped: a second command while the first waits for a tick
    set_traffic(0, IDLE);
    set_traffic(1, IDLE);
    wait_cycles(80);
    write_register(carrier_addr(0, REG_JUMP), 32'(10'(-20)));
    write_register(carrier_addr(0, REG_JUMP), 32'(10'(5)));
    write_register(carrier_addr(1, REG_JUMP), 32'(10'(30)));
    write_register(carrier_addr(1, REG_JUMP), 32'(10'(-30)));
    wait_cycles(30);
    read_check(carrier_addr(0, REG_FLAGS));
    read_check(carrier_addr(0, REG_JUMP));
    set_traffic(0, FULL);
    set_traffic(1, TWO_THIRDS, 1);
    wait_cycles(200);

    // backward and forward at 983.04 Msps with a long alignment delay; each
    // jump waits until the last one has shown at the output
    enable_carriers(4'h0);
    write_register(carrier_addr(2, REG_ALIGN), 32'd700);
    write_register(carrier_addr(2, REG_DEPTH), 32'd200);
    set_traffic(2, TWO_THIRDS, 2);
    enable_carriers(4'h4);
    wait_cycles(1100);
    write_register(carrier_addr(2, REG_JUMP), 32'(10'(-250)));
    wait_cycles(800);
    write_register(carrier_addr(2, REG_JUMP), 32'(10'(300)));
    wait_cycles(800);
    write_register(carrier_addr(2, REG_JUMP), 32'(10'(-100)));
    wait_cycles(800);
    read_everything();
    lag_peak();
  endtask

  task automatic settle_carrier(input int n);
    for (int k = 0; k < 400 && model.guesses(n) > 1; k++) wait_cycles(1);
    if (model.guesses(n) > 1) model.fail($sformatf("carrier %0d: %0d timing guesses left", n, model.guesses(n)));
  endtask

  // Highest lag, as in the specification's example: carrier 1 at depth 448
  // and step 0 has its lag held at 480 with the input stopped, and a jump of
  // 0 is written. The input resumes so that the first new sample brings the
  // lag to 481 in the cycle that registers the jump, which is then refused
  // at a new lag of 494, and its re-centre applies at a lag of 506. The
  // landing cycle of the write is not known to the bench, so the resume
  // moves by a cycle each try until the model, once it has pinned the
  // landing down, shows that case.
  task automatic lag_peak();
    int  resume = 6;
    int  tries = 0;
    bit  hit = 0;
    enable_carriers(4'h0);
    all_traffic(IDLE);
    configure(1, 25'h0, 9'd448, 24'h12_3456, 10'd0);
    enable_carriers(4'h2);
    set_traffic(1, FULL);
    wait_cycles(500);
    for (int attempt = 0; attempt < 16 && !hit; attempt++) begin
      src_model_pkg::src_carrier_model core;
      longint dropped;

      // lag 480 with nothing pending
      set_traffic(1, FULL);
      wait_cycles(40);
      set_traffic(1, IDLE);
      settle_carrier(1);
      wait_cycles(30);
      core = model.lead(1).part.core;
      pattern[1].delete();
      for (longint k = core.lag(); k < src_model_pkg::LAG_MAX; k++) pattern[1].push_back(1'b1);
      set_traffic(1, PATTERN);
      while (pattern[1].size() > 0) wait_cycles(1);
      wait_cycles(4);
      set_traffic(1, IDLE);
      core = model.lead(1).part.core;
      if (core.lag() != src_model_pkg::LAG_MAX || core.pending != src_model_pkg::PENDING_NONE)
        model.fail($sformatf("carrier 1: lag %0d before the jump, not %0d with nothing pending", core.lag(), src_model_pkg::LAG_MAX));
      dropped = core.dropped;
      tries++;

      fork
        write_register(carrier_addr(1, REG_JUMP), 32'h0);
        begin
          wait (apb_psel);
          @(posedge apb_clk);
          wait_cycles(resume);
          set_traffic(1, FULL);
        end
      join
      wait_cycles(60);
      settle_carrier(1);
      core = model.lead(1).part.core;
      if (core.dropped != dropped) begin
        resume++;
      end else if (core.last_jump_lag == 494 && !core.last_jump_accepted) begin
        hit = 1;
      end else begin
        resume--;
      end
      set_traffic(1, IDLE);
    end
    if (!hit)
      model.fail("carrier 1: no try registered its jump in the cycle where the lag reached 481");
    else if (model.lead(1).part.core.lag_peak != src_model_pkg::LAG_PEAK)
      model.fail($sformatf("carrier 1: lag peak %0d", model.lead(1).part.core.lag_peak));
    else
      $display("lag peak: %0d, reached on try %0d", model.lead(1).part.core.lag_peak, tries);
    read_check(carrier_addr(1, REG_FLAGS));
  endtask

  function automatic bit flags_raised(bit [4:0] mask);
    for (int n = 0; n < CARRIERS; n++) if ((model.lead(n).flags & mask) != mask) return 0;
    return 1;
  endfunction

  // Every flag of every carrier is raised, and then each bit takes W1C
  // writes of 0 and of 1 with the carriers idle, so that no new event can
  // hide a clear that went wrong.
  task automatic test_flags();
    int guard;
    for (int n = 0; n < CARRIERS; n++) begin
      configure(n, 25'h080_0000 + 25'(n) * 25'h8_0000, 9'd64, 24'(n) * 24'h30_0000, 10'd600);
      set_traffic(n, FULL);
    end
    enable_carriers(4'hF);

    // history overflow, alignment overflow, slips
    guard = 0;
    while (!flags_raised(5'b11001) && guard < 40) begin
      wait_cycles(100);
      guard++;
    end

    // Underflow from a jump far past the newest sample, and dropped from a
    // second jump while the first waits. Both are written while the carriers
    // are idle, because a jump that lands among running ticks forks the
    // model for as long as the alignment delay hides its effect.
    settle_carriers(0);
    for (int n = 0; n < CARRIERS; n++) begin
      write_register(carrier_addr(n, REG_JUMP), 32'd300);
      write_register(carrier_addr(n, REG_JUMP), 32'd0);
    end
    wait_cycles(24);
    all_traffic(FULL);
    wait_cycles(100);
    settle_carriers(0);
    for (int n = 0; n < CARRIERS; n++)
      if (model.lead(n).flags != 5'h1F)
        model.fail($sformatf("carrier %0d: flags 0x%02h raised, not all five", n, model.lead(n).flags));

    // W1C, reading back after every write
    for (int n = 0; n < CARRIERS; n++) begin
      read_check(carrier_addr(n, REG_FLAGS));
      write_register(carrier_addr(n, REG_FLAGS), 32'h0);
      read_check(carrier_addr(n, REG_FLAGS));
      write_register(carrier_addr(n, REG_FLAGS), 32'hFFFF_FFE0);
      read_check(carrier_addr(n, REG_FLAGS));
      for (int b = 0; b < 5; b++) begin
        write_register(carrier_addr(n, REG_FLAGS), 32'(1) << b);
        read_check(carrier_addr(n, REG_FLAGS));
      end
      if (model.lead(n).flags != 0)
        model.fail($sformatf("carrier %0d: flags 0x%02h left after clearing each", n, model.lead(n).flags));
    end

    // events against clears: slips at every tick set flag 4 again
    all_traffic(FULL);
    wait_cycles(200);
    for (int n = 0; n < CARRIERS; n++) begin
      clear_flags(n);
      read_check(carrier_addr(n, REG_FLAGS));
      write_register(carrier_addr(n, REG_FLAGS), 32'h10);
      read_check(carrier_addr(n, REG_FLAGS));
    end
    read_everything();
  endtask

  // Idle every carrier until it is quiet, with one timing guess left and
  // nothing pending. A pending re-centre waits for a tick, so its carrier
  // gets some samples first when feed is set.
  task automatic settle_carriers(input bit feed);
    for (int round = 0; round < 100; round++) begin
      bit busy = 0;
      all_traffic(IDLE);
      wait_cycles(16);
      for (int n = 0; n < CARRIERS; n++) if (!model.quiet(n) || model.guesses(n) > 1) busy = 1;
      if (busy) continue;
      if (!feed) return;
      for (int n = 0; n < CARRIERS; n++) begin
        if (model.lead(n).part.core.pending != src_model_pkg::PENDING_NONE) begin
          set_traffic(n, FULL);
          busy = 1;
        end
      end
      if (!busy) return;
      wait_cycles(24);
    end
    model.fail("the carriers did not settle");
  endtask

  // Jump edges. A jump written while its carrier is idle applies at the
  // first tick after the input resumes, where the lag is exactly
  // target + 1. With sample s and advance a in that tick the new lag is
  // target + 1 + s - a - J, so J puts the new lag or the new target on
  // either side of 24 or of 480. The steps give the carriers different
  // advances, and rounds go on until every edge has been met with every
  // sample and advance.
  localparam int EDGES [4] = '{23, 24, 480, 481};

  task automatic test_jump_edges();
    bit [24:0] steps [CARRIERS] = '{25'h080_0000, 25'h180_0000, 25'h040_0000, 25'h1C0_0000};
    bit [47:0] met = 0;
    int        rounds = 0;
    for (int n = 0; n < CARRIERS; n++) begin
      configure(n, steps[n], 9'd64, 24'(n) * 24'h25_0000, 10'(n));
      set_traffic(n, FULL);
    end
    enable_carriers(4'hF);
    wait_cycles(700);
    settle_carriers(1);

    while (met != '1 && rounds < 40) begin
      longint planned_lag [CARRIERS];
      longint planned_target [CARRIERS];
      longint decisions [CARRIERS];
      int     cases [CARRIERS];

      // plan and write one jump per carrier
      for (int n = 0; n < CARRIERS; n++) begin
        src_model_pkg::src_carrier_model core = model.lead(n).part.core;
        longint target = core.target;
        longint lag = core.lag();
        int     advance = int'((core.frac[0] + core.step_now) >>> 24);
        int     first = int'(rng.below(16));
        int     choice = first;
        int     kind;
        int     sample;
        longint jump;
        for (int k = 0; k < 16; k++) begin
          if (!met[((first + k) % 16) * 3 + advance]) begin
            choice = (first + k) % 16;
            break;
          end
        end
        kind = choice / 2;
        sample = choice % 2;
        jump = kind < 4 ? target + 1 + sample - advance - EDGES[kind] : target - EDGES[kind - 4];
        planned_lag[n] = target + 1 + sample - advance - jump;
        planned_target[n] = target - jump;
        decisions[n] = core.jumps_applied + core.jumps_refused;
        cases[n] = choice * 3 + advance;
        if (lag > target || jump < -512 || jump > 511)
          model.fail($sformatf("carrier %0d: no jump fits lag %0d and target %0d", n, lag, target));

        // samples up to target + 1 with gaps, then those of the apply tick and the next cycle
        pattern[n].delete();
        for (longint k = lag; k <= target; k++) begin
          if (rng.chance(30)) pattern[n].push_back(1'b0);
          pattern[n].push_back(1'b1);
        end
        pattern[n].push_back(sample[0]);
        pattern[n].push_back(rng.chance(50));
        write_register(carrier_addr(n, REG_JUMP), 32'(10'(jump)));
      end

      // apply
      wait_cycles(24);
      for (int n = 0; n < CARRIERS; n++) set_traffic(n, PATTERN);
      for (int n = 0; n < CARRIERS; n++) while (pattern[n].size() > 0) wait_cycles(1);
      wait_cycles(20);

      // each carrier decided its jump at the planned lag and target, as the rules say
      for (int n = 0; n < CARRIERS; n++) begin
        src_model_pkg::src_carrier_model core = model.lead(n).part.core;
        bit accept = planned_lag[n] >= 24 && planned_lag[n] <= 480 && planned_target[n] >= 24 &&
                     planned_target[n] <= 480;
        if (core.jumps_applied + core.jumps_refused != decisions[n] + 1)
          model.fail($sformatf("carrier %0d: the jump of round %0d was not decided", n, rounds));
        else if (core.last_jump_lag != planned_lag[n] || core.last_jump_target != planned_target[n] ||
                 core.last_jump_accepted != accept)
          model.fail($sformatf("carrier %0d: jump decided at lag %0d target %0d (%s), planned %0d %0d (%s)", n,
                               core.last_jump_lag, core.last_jump_target,
                               core.last_jump_accepted ? "taken" : "refused", planned_lag[n],
                               planned_target[n], accept ? "taken" : "refused"));
        else
          met[cases[n]] = 1;
      end
      for (int n = 0; n < CARRIERS; n++) begin
        read_check(carrier_addr(n, REG_FLAGS));
        clear_flags(n);
      end

      // move the accumulators on, and let refused jumps' re-centres apply
      all_traffic(FULL);
      wait_cycles(8 + int'(rng.below(40)));
      settle_carriers(1);
      rounds++;
    end
    if (met != '1)
      model.fail($sformatf("jump edges: %0d of 48 cases met in %0d rounds", $countones(met), rounds));
    else
      $display("jump edges: 48 cases met in %0d rounds", rounds);
    read_everything();
  endtask

  // Core reset with its falling edge in a given core cycle of an access
  task automatic reset_during_access(input bit write, input int offset, input bit [31:0] value);
    bit [31:0] rdata;
    bit        error;
    bit        done;
    fork
      apb_access(write, carrier_addr(0, REG_STEP), value, rdata, error, done);
      begin
        @(posedge apb_clk);
        repeat (offset) @(posedge clk);
        @(negedge clk);
        rst_n = 0;
        #(RESET_NS);
        rst_n = 1;
      end
    join
    wait_apb(4);
  endtask

  task automatic apb_reset_during_access(input bit write, input int offset, input bit [11:0] addr,
                                         input bit [31:0] value);
    bit [31:0] rdata;
    bit        error;
    bit        done;
    fork
      apb_access(write, addr, value, rdata, error, done);
      begin
        repeat (offset + 1) @(posedge apb_clk);
        #(APB_PERIOD_NS * 0.3 + 0.1 * offset);
        apb_rst_n = 0;
        #(RESET_NS);
        apb_rst_n = 1;
      end
    join
    // the first access after the release
    wait (apb_rst_n);
    read_check(addr);
    read_check(ADDR_CONTROL);
  endtask

  // An access whose setup phase falls in the first or the second apb_clk
  // edge after apb_rst_n rises. The bridge is held in reset through the
  // second edge by its synchronizer, so it can take the access at the third
  // edge at the earliest and then needs at least a plain access's length.
  task automatic access_after_apb_release(input int first_edge, input bit write, input bit [11:0] addr,
                                          input bit [31:0] value);
    bit [31:0] rdata;
    bit        error;
    bit        done;
    longint    release_edge;
    @(posedge apb_clk);
    #(1.0);
    apb_rst_n = 0;
    wait_apb(4);
    #(first_edge == 1 ? 1.0 : 6.0);
    apb_rst_n = 1;
    release_edge = apb_edges;
    apb_access(write, addr, value, rdata, error, done);
    if (setup_edge != release_edge + first_edge)
      model.fail($sformatf("the access after the APB reset was set up at edge %0d of the release, not %0d",
                           setup_edge - release_edge, first_edge));
    if (!done || error)
      model.fail($sformatf("the access set up at edge %0d after the APB reset did not complete cleanly",
                           first_edge));
    if (shortest_access < 0)
      model.fail("no plain access was timed before the APB reset");
    else if (ready_edge < release_edge + 3 + shortest_access)
      model.fail($sformatf("the access set up at edge %0d after the APB reset completed at edge %0d, before %0d",
                           first_edge, ready_edge - release_edge, 3 + shortest_access));
  endtask

  task automatic test_reset();
    bit [31:0] rdata;
    bit        error;
    bit        done;

    // core reset alone, mid-traffic, then an access at once
    configure(0, 25'h100_2000, 9'd50, 24'h12_3456, 10'd5);
    configure(1, 25'h0FF_F000, 9'd70, 24'h65_4321, 10'd0);
    for (int n = 0; n < CARRIERS; n++) begin
      set_traffic(n, n % 2 ? FULL : TWO_THIRDS, n);
      pilot_percent[n] = 5;
    end
    enable_carriers(4'hF);
    wait_cycles(150);
    @(negedge apb_clk);
    rst_n = 0;
    #(RESET_NS);
    rst_n = 1;
    @(posedge apb_clk);
    read_check(ADDR_CONTROL);
    wait_apb(4);
    read_everything();

    // accesses while the core is held in reset
    rst_n = 0;
    wait_apb(5);
    read_check(carrier_addr(1, REG_DEPTH));
    write_register(carrier_addr(1, REG_DEPTH), 32'd99);
    rst_n = 1;
    wait_apb(5);
    read_check(carrier_addr(1, REG_DEPTH));

    // bus reset alone, mid-traffic and mid-access
    configure(0, 25'h100_2000, 9'd50, 24'h12_3456, 10'd5);
    enable_carriers(4'hF);
    wait_cycles(150);
    fork
      write_register(carrier_addr(3, REG_OFFSET), 32'h11_1111);
      begin
        wait_apb(2);
        #(2.0);
        apb_rst_n = 0;
        #(RESET_NS);
        apb_rst_n = 1;
      end
    join
    @(posedge apb_clk);
    read_check(carrier_addr(3, REG_OFFSET));
    wait_cycles(100);

    // both together at the minimum length
    @(negedge clk);
    rst_n = 0;
    apb_rst_n = 0;
    #(RESET_NS);
    rst_n = 1;
    apb_rst_n = 1;
    @(posedge apb_clk);
    read_check(ADDR_CONTROL);
    read_everything();

    // BIST cut short by the core reset
    write_register(ADDR_CONTROL, 32'h100);
    wait_cycles(500);
    rst_n = 0;
    #(RESET_NS);
    rst_n = 1;
    wait_apb(4);
    read_check(ADDR_BIST);

    // core reset in every core cycle of a write and a read crossing
    for (int k = 0; k < 64; k++) begin
      reset_during_access(1, k, 32'h100_0000 + 32'(k + 1));
      reset_during_access(0, k, 0);
    end

    // bus reset in every bus cycle of a write and a read
    for (int k = 0; k < 6; k++) begin
      apb_reset_during_access(1, k, carrier_addr(k % 4, REG_OFFSET), 32'h00_1000 * (k + 1));
      apb_reset_during_access(0, k, carrier_addr(k % 4, REG_OFFSET), 0);
      apb_reset_during_access(1, k, ADDR_CONTROL, 32'h0);
    end
    read_everything();

    // accesses set up in the first two edges after the bus reset ends
    for (int first_edge = 1; first_edge <= 2; first_edge++) begin
      access_after_apb_release(first_edge, 1, carrier_addr(first_edge, REG_OFFSET), 32'h2A_0000 + 32'(first_edge));
      read_check(carrier_addr(first_edge, REG_OFFSET));
      access_after_apb_release(first_edge, 0, carrier_addr(first_edge, REG_OFFSET), 0);
    end

    // traffic again after all that
    configure(2, 25'h100_0800, 9'd40, 24'h40_0000, 10'd6);
    enable_carriers(4'hF);
    wait_cycles(300);
    read_everything();
  endtask

  // A command that forks the model waits until the last one is pinned down.
  function automatic bit settled(int n);
    for (int k = 0; k < CARRIERS; k++) if ((n < 0 || k == n) && model.guesses(k) > 1) return 0;
    return 1;
  endfunction

  task automatic test_random();
    int rounds = 0;
    for (int n = 0; n < CARRIERS; n++) begin
      configure(n, 25'h0F8_0000 + 25'(rng.below(25'h10_0000)), 9'(24 + rng.below(120)),
                24'(rng.next()), 10'(rng.below(300)));
      pilot_percent[n] = rng.below(10);
      pilot_shift[n] = 12 + rng.below(10);
      ddc_percent[n] = 40 + rng.below(60);
    end
    enable_carriers(4'hF);
    while (model.cycle < 20000) begin
      int n = rng.below(CARRIERS);
      int choice = rng.below(16);
      if (choice <= 6 && !settled(choice == 6 ? -1 : n)) choice = 15;
      case (choice)
        0, 1: set_traffic(n, rng.below(5), rng.below(3));
        2: write_register(carrier_addr(n, REG_GAIN), 32'(rng.next()));
        3: begin
          // A backward jump must stay within the samples written since the start.
          longint room = model.lead(n).part.core.pos[0] - 16;
          int back = room > 80 ? 80 : room < 0 ? 0 : int'(room);
          write_register(carrier_addr(n, REG_JUMP), 32'(10'(int'(rng.below(81 + back)) - back)));
        end
        4: write_register(carrier_addr(n, REG_FLAGS), 32'(rng.next()));
        5: write_register(carrier_addr(n, 5'(4 * rng.below(4))), 32'(rng.next()) &
                          (rng.chance(50) ? 32'h01FF_FFFF : 32'h0000_01FF));
        6: write_register(ADDR_CONTROL, 32'(rng.below(16)));
        7: read_check(12'(rng.next()));
        8, 9: read_check(carrier_addr(n, 5'(4 * rng.below(8))) | 12'(rng.below(4)));
        10: write_register(12'(rng.next()) | 12'h800, 32'(rng.next()));
        11: begin
          pilot_percent[n] = rng.below(30);
          pilot_bias[n] = int'(rng.below(1 << 16)) - (1 << 15);
        end
        default: wait_cycles(rng.below(120));
      endcase
      rounds++;
    end
    read_everything();
    $display("random: %0d actions", rounds);
  endtask

  initial begin
    seed = 1;
    trace = $test$plusargs("trace");
    error_limit = 8;
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    rng = new(64'(seed) * 64'h1_0000_0001 + 64'(test_name.len()));
    model = new();
    apply_resets();
    read_check(ADDR_ID);
    case (test_name)
      "virus": test_virus();
      "workload": test_workload();
      "latency": test_latency();
      "align": test_align();
      "settings": test_settings();
      "bist": begin
        test_bist();
        test_bist_restart();
      end
      "bist_fault": test_bist_fault();
      "jump": test_jump();
      "reset": test_reset();
      "random": test_random();
      "flags": test_flags();
      "jump_edges": test_jump_edges();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    finish_run();
  end

endmodule
