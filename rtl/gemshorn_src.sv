// Gemshorn-SRC top: four carrier partitions, alignment, merge, registers and test control
module gemshorn_src (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  ddc0_data,
  input  logic         ddc0_valid,
  input  logic [63:0]  ddc1_data,
  input  logic         ddc1_valid,
  input  logic [63:0]  ddc2_data,
  input  logic         ddc2_valid,
  input  logic [63:0]  ddc3_data,
  input  logic         ddc3_valid,

  input  logic [23:0]  pilot0_slope,
  input  logic         pilot0_valid,
  input  logic [23:0]  pilot1_slope,
  input  logic         pilot1_valid,
  input  logic [23:0]  pilot2_slope,
  input  logic         pilot2_valid,
  input  logic [23:0]  pilot3_slope,
  input  logic         pilot3_valid,

  output logic [255:0] fft_data,
  output logic [3:0]   fft_valid,

  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Core reset
  // The partitions take the reset from a boundary register of their own, and
  // the top's units from local registers, all one stage behind the
  // synchronizer.
  logic       core_rst_n_sync;
  logic [3:0] carrier_rst_n;
  logic       bridge_rst_n;
  logic       regfile_rst_n;
  logic       bist_rst_n;
  logic [3:0] lane_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  always_ff @(posedge clk) begin
    carrier_rst_n <= {4{core_rst_n_sync}};
    bridge_rst_n  <= core_rst_n_sync;
    regfile_rst_n <= core_rst_n_sync;
    bist_rst_n    <= core_rst_n_sync;
    lane_rst_n    <= {4{core_rst_n_sync}};
  end

  // Ports by carrier
  logic [3:0][63:0] ddc_data;
  logic [3:0]       ddc_valid;
  logic [3:0][23:0] pilot_slope;
  logic [3:0]       pilot_valid;

  assign ddc_data    = {ddc3_data, ddc2_data, ddc1_data, ddc0_data};
  assign ddc_valid   = {ddc3_valid, ddc2_valid, ddc1_valid, ddc0_valid};
  assign pilot_slope = {pilot3_slope, pilot2_slope, pilot1_slope, pilot0_slope};
  assign pilot_valid = {pilot3_valid, pilot2_valid, pilot1_valid, pilot0_valid};

  // Register access
  logic        reg_valid;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  gs_apb_bridge u_apb_bridge (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst_n       (bridge_rst_n),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata)
  );

  logic [3:0]       enable;
  logic [3:0][24:0] step;
  logic [3:0][8:0]  depth;
  logic [3:0][23:0] offset;
  logic [3:0][9:0]  align_delay;
  logic [3:0][4:0]  kp;
  logic [3:0][4:0]  ki;
  logic [3:0]       jump_valid;
  logic [3:0][9:0]  jump;
  logic [3:0]       settings_update;
  logic [3:0]       history_overflow;
  logic [3:0]       underflow;
  logic [3:0]       jump_dropped;
  logic [3:0]       align_overflow;
  logic [3:0]       slip;
  logic             bist_request;
  logic             bist_begin;
  logic             bist_busy;
  logic             bist_done;
  logic             bist_fail;

  gs_regfile u_regfile (
    .clk              (clk),
    .rst_n            (regfile_rst_n),
    .scan_en          (scan_en),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .enable           (enable),
    .step             (step),
    .depth            (depth),
    .offset           (offset),
    .align            (align_delay),
    .kp               (kp),
    .ki               (ki),
    .jump_valid       (jump_valid),
    .jump             (jump),
    .settings_update  (settings_update),
    .history_overflow (history_overflow),
    .underflow        (underflow),
    .jump_dropped     (jump_dropped),
    .align_overflow   (align_overflow),
    .slip             (slip),
    .bist_request     (bist_request),
    .bist_begin       (bist_begin),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // BIST control
  // Units 0 to 3 are the alignment buffers, 4 to 7 the partitions. A
  // partition's done shows a new start 6 cycles after the start pulse leaves
  // the controller (two link stages out, its input and done registers, two
  // link stages back); an alignment buffer's takes 2. SETTLE covers the
  // longer.
  logic       mbist_start_sync;
  logic       bist_unit_start;
  logic [7:0] bist_unit_done;
  logic [7:0] bist_unit_fail;

  sync_2ff #(.WIDTH(1)) u_mbist_start_sync (
    .clk (clk),
    .d   (mbist_start),
    .q   (mbist_start_sync)
  );

  gs_bist_ctrl #(.UNITS(8), .SETTLE(6)) u_bist_ctrl (
    .clk        (clk),
    .rst_n      (bist_rst_n),
    .request    (bist_request),
    .port_start (mbist_start_sync),
    .run_begin  (bist_begin),
    .unit_start (bist_unit_start),
    .unit_done  (bist_unit_done),
    .unit_fail  (bist_unit_fail),
    .busy       (bist_busy),
    .done       (bist_done),
    .fail       (bist_fail)
  );

  assign mbist_done = bist_done;
  assign mbist_fail = bist_fail;

  // Partition and alignment connections
  logic [3:0][63:0] ddc_data_in;
  logic [3:0]       ddc_valid_in;
  logic [3:0][23:0] pilot_slope_out;
  logic [3:0]       pilot_valid_out;
  logic [3:0]       cfg_enable;
  logic [3:0][24:0] cfg_step;
  logic [3:0][8:0]  cfg_depth;
  logic [3:0][23:0] cfg_offset;
  logic [3:0][4:0]  cfg_kp;
  logic [3:0][4:0]  cfg_ki;
  logic [3:0]       cfg_jump_valid;
  logic [3:0][9:0]  cfg_jump;
  logic [3:0][63:0] carrier_data;
  logic [3:0]       carrier_valid;
  logic [3:0][3:0]  carrier_status;
  logic [3:0]       carrier_mbist_start;
  logic [3:0]       carrier_mbist_done;
  logic [3:0]       carrier_mbist_fail;
  logic [3:0][7:0]  carrier_scan_out;
  logic [3:0][63:0] align_in_data;
  logic [3:0]       align_in_valid;
  logic [3:0][63:0] align_out_data;
  logic [3:0]       align_out_valid;
  logic [3:0]       align_bist_done;
  logic [3:0]       align_bist_fail;
  logic [3:0]       carrier_bist_done;
  logic [3:0]       carrier_bist_fail;

  assign bist_unit_done = {carrier_bist_done, align_bist_done};
  assign bist_unit_fail = {carrier_bist_fail, align_bist_fail};

  for (genvar c = 0; c < 4; c++) begin : g_lane

    // DDC input register
    always_ff @(posedge clk) begin
      ddc_data_in[c] <= ddc_data[c];
      if (!lane_rst_n[c]) ddc_valid_in[c] <= 1'b0;
      else                ddc_valid_in[c] <= ddc_valid[c];
    end

    // Pilot input register and two link stages
    logic [23:0] pilot_slope_in;
    logic        pilot_valid_in;
    logic [23:0] pilot_slope_link;
    logic        pilot_valid_link;

    always_ff @(posedge clk) begin
      pilot_slope_in <= pilot_slope[c];
      if (!lane_rst_n[c]) begin
        pilot_valid_in     <= 1'b0;
        pilot_valid_link   <= 1'b0;
        pilot_valid_out[c] <= 1'b0;
      end else begin
        pilot_valid_in     <= pilot_valid[c];
        pilot_valid_link   <= pilot_valid_in;
        pilot_valid_out[c] <= pilot_valid_link;
      end
    end

    gs_gated_reg #(.WIDTH(24)) u_pilot_link1 (
      .clk (clk), .rst_n (1'b1), .test_enable (scan_en),
      .load (pilot_valid_in), .d (pilot_slope_in), .q (pilot_slope_link)
    );

    gs_gated_reg #(.WIDTH(24)) u_pilot_link2 (
      .clk (clk), .rst_n (1'b1), .test_enable (scan_en),
      .load (pilot_valid_link), .d (pilot_slope_link), .q (pilot_slope_out[c])
    );

    // Settings, two link stages
    // The wide settings change only after a register write, which
    // settings_update marks, and during reset.
    localparam int SETTINGS_W = 25 + 9 + 24 + 5 + 5 + 10;

    logic [SETTINGS_W-1:0] settings;
    logic [SETTINGS_W-1:0] settings_link;
    logic                  update_link;
    logic                  enable_link;
    logic                  jump_valid_link;

    assign settings = {step[c], depth[c], offset[c], kp[c], ki[c], jump[c]};

    always_ff @(posedge clk) begin
      if (!lane_rst_n[c]) begin
        update_link       <= 1'b0;
        enable_link       <= 1'b0;
        jump_valid_link   <= 1'b0;
        cfg_enable[c]     <= 1'b0;
        cfg_jump_valid[c] <= 1'b0;
      end else begin
        update_link       <= settings_update[c];
        enable_link       <= enable[c];
        jump_valid_link   <= jump_valid[c];
        cfg_enable[c]     <= enable_link;
        cfg_jump_valid[c] <= jump_valid_link;
      end
    end

    gs_gated_reg #(.WIDTH(SETTINGS_W)) u_settings_link1 (
      .clk (clk), .rst_n (1'b1), .test_enable (scan_en),
      .load (settings_update[c] || !lane_rst_n[c]), .d (settings), .q (settings_link)
    );

    gs_gated_reg #(.WIDTH(SETTINGS_W)) u_settings_link2 (
      .clk (clk), .rst_n (1'b1), .test_enable (scan_en),
      .load (update_link || !lane_rst_n[c]), .d (settings_link),
      .q ({cfg_step[c], cfg_depth[c], cfg_offset[c], cfg_kp[c], cfg_ki[c], cfg_jump[c]})
    );

    // Status, two link stages
    logic [3:0] status_link;
    logic [3:0] status_out;

    always_ff @(posedge clk) begin
      if (!lane_rst_n[c]) begin
        status_link <= '0;
        status_out  <= '0;
      end else begin
        status_link <= carrier_status[c];
        status_out  <= status_link;
      end
    end

    assign {slip[c], jump_dropped[c], underflow[c], history_overflow[c]} = status_out;

    // BIST start and result, two link stages each way
    logic mbist_start_link;
    logic mbist_done_link;
    logic mbist_fail_link;

    always_ff @(posedge clk) begin
      if (!lane_rst_n[c]) begin
        mbist_start_link       <= 1'b0;
        carrier_mbist_start[c] <= 1'b0;
        mbist_done_link        <= 1'b0;
        mbist_fail_link        <= 1'b0;
        carrier_bist_done[c]   <= 1'b0;
        carrier_bist_fail[c]   <= 1'b0;
      end else begin
        mbist_start_link       <= bist_unit_start;
        carrier_mbist_start[c] <= mbist_start_link;
        mbist_done_link        <= carrier_mbist_done[c];
        mbist_fail_link        <= carrier_mbist_fail[c];
        carrier_bist_done[c]   <= mbist_done_link;
        carrier_bist_fail[c]   <= mbist_fail_link;
      end
    end

    // Partition output, two link stages gated by valid
    logic        carrier_valid_link;
    logic [63:0] carrier_data_link;

    always_ff @(posedge clk) begin
      if (!lane_rst_n[c]) begin
        carrier_valid_link <= 1'b0;
        align_in_valid[c]  <= 1'b0;
      end else begin
        carrier_valid_link <= carrier_valid[c];
        align_in_valid[c]  <= carrier_valid_link;
      end
    end

    gs_gated_reg #(.WIDTH(64)) u_output_link1 (
      .clk (clk), .rst_n (1'b1), .test_enable (scan_en),
      .load (carrier_valid[c]), .d (carrier_data[c]), .q (carrier_data_link)
    );

    gs_gated_reg #(.WIDTH(64)) u_output_link2 (
      .clk (clk), .rst_n (1'b1), .test_enable (scan_en),
      .load (carrier_valid_link), .d (carrier_data_link), .q (align_in_data[c])
    );

    // Merge and output register
    always_ff @(posedge clk) begin
      if (!lane_rst_n[c] || !enable[c] || !align_out_valid[c]) begin
        fft_valid[c]          <= 1'b0;
        fft_data[64*c +: 64]  <= '0;
      end else begin
        fft_valid[c]          <= 1'b1;
        fft_data[64*c +: 64]  <= align_out_data[c];
      end
    end
  end

  // Partitions
  src_carrier u_carrier0 (
    .clk              (clk),
    .rst_n            (carrier_rst_n[0]),
    .ddc_data         (ddc_data_in[0]),
    .ddc_valid        (ddc_valid_in[0]),
    .pilot_slope      (pilot_slope_out[0]),
    .pilot_valid      (pilot_valid_out[0]),
    .out_data         (carrier_data[0]),
    .out_valid        (carrier_valid[0]),
    .cfg_enable       (cfg_enable[0]),
    .cfg_step         (cfg_step[0]),
    .cfg_depth        (cfg_depth[0]),
    .cfg_offset       (cfg_offset[0]),
    .cfg_kp           (cfg_kp[0]),
    .cfg_ki           (cfg_ki[0]),
    .cfg_jump_valid   (cfg_jump_valid[0]),
    .cfg_jump         (cfg_jump[0]),
    .sts_overflow     (carrier_status[0][0]),
    .sts_underflow    (carrier_status[0][1]),
    .sts_jump_dropped (carrier_status[0][2]),
    .sts_slip         (carrier_status[0][3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:0]),
    .scan_out         (carrier_scan_out[0]),
    .mbist_start      (carrier_mbist_start[0]),
    .mbist_done       (carrier_mbist_done[0]),
    .mbist_fail       (carrier_mbist_fail[0])
  );

  src_carrier u_carrier1 (
    .clk              (clk),
    .rst_n            (carrier_rst_n[1]),
    .ddc_data         (ddc_data_in[1]),
    .ddc_valid        (ddc_valid_in[1]),
    .pilot_slope      (pilot_slope_out[1]),
    .pilot_valid      (pilot_valid_out[1]),
    .out_data         (carrier_data[1]),
    .out_valid        (carrier_valid[1]),
    .cfg_enable       (cfg_enable[1]),
    .cfg_step         (cfg_step[1]),
    .cfg_depth        (cfg_depth[1]),
    .cfg_offset       (cfg_offset[1]),
    .cfg_kp           (cfg_kp[1]),
    .cfg_ki           (cfg_ki[1]),
    .cfg_jump_valid   (cfg_jump_valid[1]),
    .cfg_jump         (cfg_jump[1]),
    .sts_overflow     (carrier_status[1][0]),
    .sts_underflow    (carrier_status[1][1]),
    .sts_jump_dropped (carrier_status[1][2]),
    .sts_slip         (carrier_status[1][3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:8]),
    .scan_out         (carrier_scan_out[1]),
    .mbist_start      (carrier_mbist_start[1]),
    .mbist_done       (carrier_mbist_done[1]),
    .mbist_fail       (carrier_mbist_fail[1])
  );

  src_carrier u_carrier2 (
    .clk              (clk),
    .rst_n            (carrier_rst_n[2]),
    .ddc_data         (ddc_data_in[2]),
    .ddc_valid        (ddc_valid_in[2]),
    .pilot_slope      (pilot_slope_out[2]),
    .pilot_valid      (pilot_valid_out[2]),
    .out_data         (carrier_data[2]),
    .out_valid        (carrier_valid[2]),
    .cfg_enable       (cfg_enable[2]),
    .cfg_step         (cfg_step[2]),
    .cfg_depth        (cfg_depth[2]),
    .cfg_offset       (cfg_offset[2]),
    .cfg_kp           (cfg_kp[2]),
    .cfg_ki           (cfg_ki[2]),
    .cfg_jump_valid   (cfg_jump_valid[2]),
    .cfg_jump         (cfg_jump[2]),
    .sts_overflow     (carrier_status[2][0]),
    .sts_underflow    (carrier_status[2][1]),
    .sts_jump_dropped (carrier_status[2][2]),
    .sts_slip         (carrier_status[2][3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:16]),
    .scan_out         (carrier_scan_out[2]),
    .mbist_start      (carrier_mbist_start[2]),
    .mbist_done       (carrier_mbist_done[2]),
    .mbist_fail       (carrier_mbist_fail[2])
  );

  src_carrier u_carrier3 (
    .clk              (clk),
    .rst_n            (carrier_rst_n[3]),
    .ddc_data         (ddc_data_in[3]),
    .ddc_valid        (ddc_valid_in[3]),
    .pilot_slope      (pilot_slope_out[3]),
    .pilot_valid      (pilot_valid_out[3]),
    .out_data         (carrier_data[3]),
    .out_valid        (carrier_valid[3]),
    .cfg_enable       (cfg_enable[3]),
    .cfg_step         (cfg_step[3]),
    .cfg_depth        (cfg_depth[3]),
    .cfg_offset       (cfg_offset[3]),
    .cfg_kp           (cfg_kp[3]),
    .cfg_ki           (cfg_ki[3]),
    .cfg_jump_valid   (cfg_jump_valid[3]),
    .cfg_jump         (cfg_jump[3]),
    .sts_overflow     (carrier_status[3][0]),
    .sts_underflow    (carrier_status[3][1]),
    .sts_jump_dropped (carrier_status[3][2]),
    .sts_slip         (carrier_status[3][3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:24]),
    .scan_out         (carrier_scan_out[3]),
    .mbist_start      (carrier_mbist_start[3]),
    .mbist_done       (carrier_mbist_done[3]),
    .mbist_fail       (carrier_mbist_fail[3])
  );

  // Alignment buffers
  gs_align u_align0 (
    .clk        (clk),
    .rst_n      (lane_rst_n[0]),
    .scan_en    (scan_en),
    .enable     (enable[0]),
    .delay      (align_delay[0]),
    .in_valid   (align_in_valid[0]),
    .in_data    (align_in_data[0]),
    .out_valid  (align_out_valid[0]),
    .out_data   (align_out_data[0]),
    .overflow   (align_overflow[0]),
    .bist_start (bist_unit_start),
    .bist_done  (align_bist_done[0]),
    .bist_fail  (align_bist_fail[0])
  );

  gs_align u_align1 (
    .clk        (clk),
    .rst_n      (lane_rst_n[1]),
    .scan_en    (scan_en),
    .enable     (enable[1]),
    .delay      (align_delay[1]),
    .in_valid   (align_in_valid[1]),
    .in_data    (align_in_data[1]),
    .out_valid  (align_out_valid[1]),
    .out_data   (align_out_data[1]),
    .overflow   (align_overflow[1]),
    .bist_start (bist_unit_start),
    .bist_done  (align_bist_done[1]),
    .bist_fail  (align_bist_fail[1])
  );

  gs_align u_align2 (
    .clk        (clk),
    .rst_n      (lane_rst_n[2]),
    .scan_en    (scan_en),
    .enable     (enable[2]),
    .delay      (align_delay[2]),
    .in_valid   (align_in_valid[2]),
    .in_data    (align_in_data[2]),
    .out_valid  (align_out_valid[2]),
    .out_data   (align_out_data[2]),
    .overflow   (align_overflow[2]),
    .bist_start (bist_unit_start),
    .bist_done  (align_bist_done[2]),
    .bist_fail  (align_bist_fail[2])
  );

  gs_align u_align3 (
    .clk        (clk),
    .rst_n      (lane_rst_n[3]),
    .scan_en    (scan_en),
    .enable     (enable[3]),
    .delay      (align_delay[3]),
    .in_valid   (align_in_valid[3]),
    .in_data    (align_in_data[3]),
    .out_valid  (align_out_valid[3]),
    .out_data   (align_out_data[3]),
    .overflow   (align_overflow[3]),
    .bist_start (bist_unit_start),
    .bist_done  (align_bist_done[3]),
    .bist_fail  (align_bist_fail[3])
  );

endmodule
