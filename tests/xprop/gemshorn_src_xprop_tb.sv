// Four-state reset check of the top: no control output unknown after reset
`timescale 1ps/1fs

module gemshorn_src_xprop_tb;

  localparam realtime CORE_PERIOD = 678.168;
  localparam realtime APB_PERIOD = 10000.0;
  localparam realtime RESET_LENGTH = 4 * APB_PERIOD;
  localparam int CORE_CYCLES_AFTER = 400;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // Data inputs stay unknown while their valid is low
  logic [3:0][63:0] ddc_data = 'x;
  logic [3:0]       ddc_valid = '0;
  logic [3:0][23:0] pilot_slope = 'x;
  logic [3:0]       pilot_valid = '0;
  logic             apb_psel = 1'b0;
  logic             apb_penable = 1'b0;
  logic             apb_pwrite = 1'b0;
  logic [11:0]      apb_paddr = 'x;
  logic [31:0]      apb_pwdata = 'x;
  logic [36:0]      scan_in = 'x;

  wire [255:0] fft_data;
  wire [3:0]   fft_valid;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [36:0]  scan_out;
  wire         mbist_done;
  wire         mbist_fail;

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
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_start  (1'b0),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  // Checks from the end of the minimum reset length on
  bit checking = 0;
  int core_errors = 0;
  int apb_errors = 0;
  int reads_done = 0;

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({fft_valid, mbist_done, mbist_fail})) begin
        core_errors++;
        if (core_errors <= 10) $error("unknown core output: fft_valid %b mbist_done %b mbist_fail %b",
                                      fft_valid, mbist_done, mbist_fail);
      end
      for (int carrier = 0; carrier < 4; carrier++) begin
        if (fft_valid[carrier] !== 1'b1 && fft_data[64*carrier +: 64] !== 64'd0) begin
          core_errors++;
          if (core_errors <= 10) $error("fft_data of carrier %0d is %h while not valid", carrier,
                                        fft_data[64*carrier +: 64]);
        end
      end
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      if ($isunknown({apb_pready, apb_pslverr})) begin
        apb_errors++;
        if (apb_errors <= 10) $error("unknown APB output: pready %b pslverr %b", apb_pready, apb_pslverr);
      end
      if (apb_pready !== 1'b1 && apb_prdata !== 32'd0) begin
        apb_errors++;
        if (apb_errors <= 10) $error("apb_prdata is %h without pready", apb_prdata);
      end
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        apb_errors++;
        if (apb_errors <= 10) $error("apb_prdata is %h with pready", apb_prdata);
      end
    end
  end

  // One read, so that the response path leaves its reset state too
  task automatic apb_read(input logic [11:0] address);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < 20; wait_cycles++) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) begin
        reads_done++;
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr <= 'x;
  endtask

  initial begin
    #(RESET_LENGTH);
    checking = 1;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (100) @(posedge clk);
    apb_read(12'h000);
    apb_read(12'h008);
    repeat (CORE_CYCLES_AFTER) @(posedge clk);
    if (reads_done != 2) $error("%0d of 2 APB reads completed", reads_done);
    if (core_errors == 0 && apb_errors == 0 && reads_done == 2) begin
      $display("XPROP PASS: gemshorn_src");
    end else begin
      $display("XPROP FAIL: gemshorn_src, %0d core and %0d APB errors", core_errors, apb_errors);
    end
    $finish;
  end

endmodule
