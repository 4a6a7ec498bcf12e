// Four-state reset check of the partition: no output unknown after reset
`timescale 1ps/1fs

module src_carrier_xprop_tb;

  localparam realtime CORE_PERIOD = 678.168;

  // The top holds a partition's rst_n low for about its own minimum reset
  // length of 40 ns, which is 59 cycles.
  localparam int RESET_CYCLES = 59;
  localparam int CYCLES_AFTER = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Data inputs stay unknown while their valid is low
  logic [63:0] ddc_data = 'x;
  logic        ddc_valid = 1'b0;
  logic [23:0] pilot_slope = 'x;
  logic        pilot_valid = 1'b0;
  logic        cfg_enable = 1'b0;
  logic [24:0] cfg_step = 'x;
  logic [8:0]  cfg_depth = 'x;
  logic [23:0] cfg_offset = 'x;
  logic [4:0]  cfg_kp = 'x;
  logic [4:0]  cfg_ki = 'x;
  logic        cfg_jump_valid = 1'b0;
  logic [9:0]  cfg_jump = 'x;
  logic [7:0]  scan_in = 'x;

  wire [63:0] out_data;
  wire        out_valid;
  wire        sts_overflow;
  wire        sts_underflow;
  wire        sts_jump_dropped;
  wire        sts_slip;
  wire [7:0]  scan_out;
  wire        mbist_done;
  wire        mbist_fail;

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
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .mbist_start      (1'b0),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;

  // Checks from the end of the minimum reset length on
  bit checking = 0;
  int errors = 0;

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({out_valid, sts_overflow, sts_underflow, sts_jump_dropped, sts_slip,
                      mbist_done, mbist_fail})) begin
        errors++;
        if (errors <= 10) $error("unknown output: out_valid %b sts %b%b%b%b mbist %b%b", out_valid,
                                 sts_overflow, sts_underflow, sts_jump_dropped, sts_slip,
                                 mbist_done, mbist_fail);
      end
      if (out_valid !== 1'b1 && out_data !== 64'd0) begin
        errors++;
        if (errors <= 10) $error("out_data is %h while not valid", out_data);
      end
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    checking = 1;
    rst_n <= 1'b1;
    repeat (CYCLES_AFTER) @(posedge clk);
    if (errors == 0) begin
      $display("XPROP PASS: src_carrier");
    end else begin
      $display("XPROP FAIL: src_carrier, %0d errors", errors);
    end
    $finish;
  end

endmodule
