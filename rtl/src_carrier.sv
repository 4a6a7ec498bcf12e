// Carrier partition: history, phase and window control, two Farrow lanes and
// the output register of one carrier. Every input except the clock and the
// test controls is registered on arrival, and every unit takes its reset
// from a local register fed by the input register of rst_n. The tick in
// cycle c moves the window at the end of c, the issue register takes the
// taps at the end of c + 1, and the output register shows the result in
// cycle c + 15.
module src_carrier
  import src_farrow_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] ddc_data,
  input  logic        ddc_valid,
  input  logic [23:0] pilot_slope,
  input  logic        pilot_valid,
  output logic [63:0] out_data,
  output logic        out_valid,
  input  logic        cfg_enable,
  input  logic [24:0] cfg_step,
  input  logic [8:0]  cfg_depth,
  input  logic [23:0] cfg_offset,
  input  logic [4:0]  cfg_kp,
  input  logic [4:0]  cfg_ki,
  input  logic        cfg_jump_valid,
  input  logic [9:0]  cfg_jump,
  output logic        sts_overflow,
  output logic        sts_underflow,
  output logic        sts_jump_dropped,
  output logic        sts_slip,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // One lane per layer is the only arrangement built
  if (LANES != 2) begin : g_lanes_unsupported
    $error("src_carrier is built for LANES = 2 only");
  end

  // The chains are stitched in the layout
  assign scan_out = '0;

  // Reset
  logic rst_n_input;
  logic rst_n_ports;
  logic rst_n_ingress;
  logic rst_n_phase;
  logic rst_n_refill;
  logic rst_n_issue;
  logic rst_n_filter;
  logic rst_n_lane0;
  logic rst_n_lane1;
  logic rst_n_egress;
  logic rst_n_bist;
  logic rst_n_status;

  always_ff @(posedge clk) begin
    rst_n_input <= rst_n;
    rst_n_ports <= rst_n_input;
    rst_n_ingress <= rst_n_input;
    rst_n_phase <= rst_n_input;
    rst_n_refill <= rst_n_input;
    rst_n_issue <= rst_n_input;
    rst_n_filter <= rst_n_input;
    rst_n_lane0 <= rst_n_input;
    rst_n_lane1 <= rst_n_input;
    rst_n_egress <= rst_n_input;
    rst_n_bist <= rst_n_input;
    rst_n_status <= rst_n_input;
  end

  // Input registers
  logic [63:0] ddc_data_r;
  logic        ddc_valid_r;
  logic [23:0] pilot_slope_r;
  logic        pilot_valid_r;
  logic        cfg_enable_r;
  logic [24:0] cfg_step_r;
  logic [8:0]  cfg_depth_r;
  logic [23:0] cfg_offset_r;
  logic [4:0]  cfg_kp_r;
  logic [4:0]  cfg_ki_r;
  logic        cfg_jump_valid_r;
  logic [9:0]  cfg_jump_r;
  logic        mbist_start_r;

  always_ff @(posedge clk) begin
    if (!rst_n_ports) begin
      ddc_valid_r <= 1'b0;
      pilot_valid_r <= 1'b0;
      cfg_enable_r <= 1'b0;
      cfg_jump_valid_r <= 1'b0;
      mbist_start_r <= 1'b0;
    end else begin
      ddc_valid_r <= ddc_valid;
      pilot_valid_r <= pilot_valid;
      cfg_enable_r <= cfg_enable;
      cfg_jump_valid_r <= cfg_jump_valid;
      mbist_start_r <= mbist_start;
    end
    ddc_data_r <= ddc_data;
    pilot_slope_r <= pilot_slope;
    cfg_step_r <= cfg_step;
    cfg_depth_r <= cfg_depth;
    cfg_offset_r <= cfg_offset;
    cfg_kp_r <= cfg_kp;
    cfg_ki_r <= cfg_ki;
    cfg_jump_r <= cfg_jump;
  end

  // Enable and start
  logic enable_last;
  logic start;
  logic running;

  always_ff @(posedge clk) begin
    if (!rst_n_phase) begin
      enable_last <= 1'b0;
    end else begin
      enable_last <= cfg_enable_r;
    end
  end

  assign start = cfg_enable_r && !enable_last;
  assign running = cfg_enable_r && enable_last;

  // Ingress
  logic         write_valid;
  logic         write_next;
  logic [5:0]   write_address;
  logic [255:0] write_word [2];
  logic [8:0]   written_words;

  src_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n_ingress),
    .scan_en       (scan_en),
    .running       (running),
    .sample_valid  (ddc_valid_r),
    .sample        (ddc_data_r),
    .write_valid   (write_valid),
    .write_next    (write_next),
    .write_address (write_address),
    .write_word0   (write_word[0]),
    .write_word1   (write_word[1]),
    .written_words (written_words)
  );

  // Loop filter
  logic [24:0] step;

  src_loop_filter u_filter (
    .clk         (clk),
    .rst_n       (rst_n_filter),
    .enable      (cfg_enable_r),
    .start       (start),
    .nominal     (cfg_step_r),
    .kp          (cfg_kp_r),
    .ki          (cfg_ki_r),
    .pilot_valid (pilot_valid_r),
    .pilot_slope (pilot_slope_r),
    .step        (step)
  );

  // Phase accumulators and ticks
  logic               tick;
  logic [1:0]         advance;
  logic [15:0]        mu [2];
  logic               layer1_ahead;
  logic               layer1_ahead_next;
  logic signed [11:0] lag;
  logic               shadow_arm;
  logic signed [11:0] shadow_delta;
  logic               shadow_release;
  logic               switch_window;
  logic               overflow;
  logic               underflow;
  logic               jump_dropped;
  logic               slip;

  src_phase u_phase (
    .clk            (clk),
    .rst_n          (rst_n_phase),
    .running        (running),
    .sample_valid   (ddc_valid_r),
    .write_next     (write_next),
    .step           (step),
    .offset         (cfg_offset_r),
    .depth_setting  (cfg_depth_r),
    .jump_valid     (cfg_jump_valid_r),
    .jump           (cfg_jump_r),
    .tick           (tick),
    .advance        (advance),
    .mu0            (mu[0]),
    .mu1            (mu[1]),
    .layer1_ahead   (layer1_ahead),
    .layer1_ahead_next (layer1_ahead_next),
    .lag            (lag),
    .shadow_arm     (shadow_arm),
    .shadow_delta   (shadow_delta),
    .shadow_release (shadow_release),
    .switch_window  (switch_window),
    .overflow       (overflow),
    .underflow      (underflow),
    .jump_dropped   (jump_dropped),
    .slip           (slip)
  );

  // Window refill
  logic       read_request;
  logic [5:0] read_base;
  logic [1:0] read_step;
  logic [7:0] slot_load;
  logic       next_bank;
  logic [1:0] next_head;
  logic [2:0] next_offset;
  logic [2:0] window_offset;
  logic [1:0] window_valid;

  src_refill u_refill (
    .clk            (clk),
    .rst_n          (rst_n_refill),
    .running        (running),
    .tick           (tick),
    .advance        (advance),
    .shadow_arm     (shadow_arm),
    .shadow_delta   (shadow_delta),
    .shadow_release (shadow_release),
    .switch_window  (switch_window),
    .write_valid    (write_valid),
    .write_next     (write_next),
    .written_words  (written_words),
    .read_request   (read_request),
    .read_base      (read_base),
    .read_step      (read_step),
    .slot_load      (slot_load),
    .next_bank      (next_bank),
    .next_head      (next_head),
    .next_offset    (next_offset),
    .window_offset  (window_offset),
    .window_valid   (window_valid)
  );

  // History and window of each layer
  logic [255:0] read_data [2];
  logic [191:0] taps [2];
  logic [1:0]   layer_ahead_next;
  logic [1:0]   bist_busy;
  logic [1:0]   bist_done;
  logic [1:0]   bist_fail;

  assign layer_ahead_next = {layer1_ahead_next, 1'b0};

  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    src_history u_history (
      .clk           (clk),
      .rst_n         (rst_n_bist),
      .write_valid   (write_valid),
      .write_address (write_address),
      .write_word    (write_word[layer]),
      .read_request  (read_request),
      .read_base     (read_base),
      .read_step     (read_step),
      .read_data     (read_data[layer]),
      .bist_start    (mbist_start_r),
      .bist_busy     (bist_busy[layer]),
      .bist_done     (bist_done[layer]),
      .bist_fail     (bist_fail[layer])
    );

    src_window u_window (
      .clk         (clk),
      .scan_en     (scan_en),
      .read_data   (read_data[layer]),
      .slot_load   (slot_load),
      .next_bank   (next_bank),
      .next_head   (next_head),
      .next_offset (next_offset),
      .next_ahead  (layer_ahead_next[layer]),
      .taps        (taps[layer])
    );
  end

  // Lane issue register
  logic        issue_load;
  logic        issue_valid;
  logic [95:0] issue_i [2];
  logic [95:0] issue_q [2];
  logic [15:0] issue_mu [2];

  src_issue u_issue (
    .clk         (clk),
    .rst_n       (rst_n_issue),
    .scan_en     (scan_en),
    .flush       (!cfg_enable_r),
    .tick        (tick),
    .taps0       (taps[0]),
    .taps1       (taps[1]),
    .mu0         (mu[0]),
    .mu1         (mu[1]),
    .issue_load  (issue_load),
    .issue_valid (issue_valid),
    .lane0_i     (issue_i[0]),
    .lane0_q     (issue_q[0]),
    .lane0_mu    (issue_mu[0]),
    .lane1_i     (issue_i[1]),
    .lane1_q     (issue_q[1]),
    .lane1_mu    (issue_mu[1])
  );

  // Lanes, one per layer
  logic                  lane_valid [2];
  logic signed [H_W-1:0] lane_i [2];
  logic signed [H_W-1:0] lane_q [2];
  logic                  lane_rst_n [2];

  assign lane_rst_n[0] = rst_n_lane0;
  assign lane_rst_n[1] = rst_n_lane1;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    src_farrow_lane u_lane (
      .clk       (clk),
      .rst_n     (lane_rst_n[lane]),
      .flush     (!cfg_enable_r),
      .scan_en   (scan_en),
      .in_valid  (issue_valid),
      .in_i      (issue_i[lane]),
      .in_q      (issue_q[lane]),
      .in_mu     (issue_mu[lane]),
      .out_valid (lane_valid[lane]),
      .out_i     (lane_i[lane]),
      .out_q     (lane_q[lane])
    );
  end

  // Output register
  src_egress u_egress (
    .clk       (clk),
    .rst_n     (rst_n_egress),
    .flush     (!cfg_enable_r),
    .in_valid  (lane_valid[0]),
    .layer0_i  (lane_i[0]),
    .layer0_q  (lane_q[0]),
    .layer1_i  (lane_i[1]),
    .layer1_q  (lane_q[1]),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // Status pulses
  always_ff @(posedge clk) begin
    if (!rst_n_status) begin
      sts_overflow <= 1'b0;
      sts_underflow <= 1'b0;
      sts_jump_dropped <= 1'b0;
      sts_slip <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      sts_overflow <= overflow;
      sts_underflow <= underflow;
      sts_jump_dropped <= jump_dropped;
      sts_slip <= slip;
      if (mbist_start_r) begin
        mbist_done <= 1'b0;
        mbist_fail <= 1'b0;
      end else begin
        mbist_done <= &bist_done;
        mbist_fail <= (&bist_done) && (|bist_fail);
      end
    end
  end

  // Invariants
  // The issue register reads the two window words at the read position. We
  // check that they are loaded whenever the lag is at least 24, the margin
  // that the refill is built for.
  logic [3:0] last_tap [2];

  assign last_tap[0] = 4'(window_offset) + 4'd5;
  assign last_tap[1] = 4'(window_offset) + 4'(layer1_ahead) + 4'd5;

  // The invariants hold once the port reset has been seen low and has
  // passed the input register and the local copies to the units.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
    wait (rst_n === 1'b0);
    @(posedge clk);
    @(posedge clk);
    @(posedge clk);
    reset_seen = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n_issue && running && issue_load && (lag >= 12'sd24)) begin
      assert (window_valid[0] && (window_valid[1] || ((last_tap[0] < 4'd8) && (last_tap[1] < 4'd8))))
        else $error("window words of the tick not loaded");
    end
    if (reset_seen && rst_n_issue) begin
      assert (lane_valid[0] == lane_valid[1])
        else $error("lanes out of step");
      assert (!((bist_busy[0] || bist_busy[1]) && running))
        else $error("carrier running during memory BIST");
    end
  end

endmodule
