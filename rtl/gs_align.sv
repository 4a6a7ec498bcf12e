// Slot-alignment buffer of one carrier
//
// Every sample pair that arrives is sent out exactly D + 3 cycles later, D
// being taken from delay when enable rises. enable and delay are sampled
// with in_valid, and nothing leaves after a cycle with enable low. A
// valid-delay line replays the arrival pattern D cycles later, and each
// replayed valid pops one sample from each layer's stream, which keeps its
// samples in a 256x64 macro. A sample that would take the held count above
// 512 is dropped, pulses overflow two cycles later and restarts the
// alignment state, as disabling does.
module gs_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [9:0]  delay,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        overflow,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  localparam logic [9:0] DELAY_MAX = 10'd767;

  // Input register
  logic        enabled;
  logic        sample_valid;
  logic [63:0] sample_data;
  logic        input_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled      <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      enabled      <= enable;
      sample_valid <= in_valid && enable;
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    sample_data <= in_data;
  end

  // Replayed valids
  logic [9:0] delay_clamped;
  logic       leaving;
  logic       drop;

  assign delay_clamped = (delay > DELAY_MAX) ? DELAY_MAX : delay;

  gs_valid_delay u_valid_delay (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enabled (enabled),
    .delay   (delay_clamped),
    .drop    (drop),
    .arrival (in_valid && enable),
    .valid   (sample_valid),
    .replay  (leaving)
  );

  // Held count
  // The count never passes 512, so bit 9 alone marks a full buffer. A sample
  // leaving in the same cycle makes room for one entering.
  logic [9:0] held;

  assign drop = sample_valid && held[9] && !leaving;

  always_ff @(posedge clk) begin
    if (!rst_n || !enabled || drop) begin
      held <= '0;
    end else if (sample_valid && !leaving) begin
      held <= held + 10'd1;
    end else if (leaving && !sample_valid) begin
      held <= held - 10'd1;
    end
  end

  // Pop stage
  // A falling enable also stops the samples already replayed, so that
  // nothing leaves after the cycle in which enable is seen low.
  logic popping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popping  <= 1'b0;
      overflow <= 1'b0;
    end else begin
      popping  <= leaving && enable;
      overflow <= drop;
    end
  end

  // Layer streams
  logic        restart;
  logic [31:0] layer0_data;
  logic [31:0] layer1_data;
  logic        layer0_done;
  logic        layer1_done;
  logic        layer0_fail;
  logic        layer1_fail;

  assign restart = !enabled || drop;

  gs_align_stream u_layer0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .restart    (restart),
    .push       (sample_valid),
    .push_data  (sample_data[31:0]),
    .pop        (popping),
    .pop_data   (layer0_data),
    .bist_start (bist_start),
    .bist_done  (layer0_done),
    .bist_fail  (layer0_fail)
  );

  gs_align_stream u_layer1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .restart    (restart),
    .push       (sample_valid),
    .push_data  (sample_data[63:32]),
    .pop        (popping),
    .pop_data   (layer1_data),
    .bist_start (bist_start),
    .bist_done  (layer1_done),
    .bist_fail  (layer1_fail)
  );

  // Output register
  // Its clock runs only while a sample is popped or the last one is still
  // shown, because out_data is already 0 otherwise.
  logic sending;

  assign sending = popping && enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sending;
    end
  end

  gs_gated_reg #(
    .WIDTH (64)
  ) u_out_data (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .load        (popping || out_valid),
    .d           (sending ? {layer1_data, layer0_data} : 64'd0),
    .q           (out_data)
  );

  // BIST result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= layer0_done && layer1_done;
      bist_fail <= layer0_fail || layer1_fail;
    end
  end

  // Checks
  // Every check here and below waits until the reset has been seen low and
  // has acted, because the synchronized reset of the top is X for its first
  // edges and the registers may start anywhere.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
    wait (rst_n === 1'b0);
    @(posedge clk);
    @(posedge clk);
    reset_seen = 1'b1;
  end

  a_held_bound: assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) held <= 10'd512);
  a_output_zero_when_idle: assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !out_valid |-> out_data == 64'd0);

endmodule
