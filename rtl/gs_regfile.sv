// Register file in the core clock domain
//
// One access arrives per reg_valid pulse from the APB bridge, whose address
// and data are held from the cycle before the pulse until the next access.
// The address is decoded into registers in that earlier cycle. Reads return
// the registers as they were in the pulse cycle, and writes land at the end
// of the cycle after it, which keeps the decode off the clock gate enables.
// Per-carrier settings sit on gated clocks that open only for their own
// write, and settings_update marks the cycle after any such write so that the
// link stages downstream can be gated the same way.
module gs_regfile (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             reg_valid,
  input  logic             reg_write,
  input  logic [9:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,

  output logic [3:0]       enable,
  output logic [3:0][24:0] step,
  output logic [3:0][8:0]  depth,
  output logic [3:0][23:0] offset,
  output logic [3:0][9:0]  align,
  output logic [3:0][4:0]  kp,
  output logic [3:0][4:0]  ki,
  output logic [3:0]       jump_valid,
  output logic [3:0][9:0]  jump,
  output logic [3:0]       settings_update,

  input  logic [3:0]       history_overflow,
  input  logic [3:0]       underflow,
  input  logic [3:0]       jump_dropped,
  input  logic [3:0]       align_overflow,
  input  logic [3:0]       slip,

  output logic             bist_request,
  input  logic             bist_begin,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic             bist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h4753_0002;

  localparam logic [9:0] ADDR_ID      = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_BIST    = 10'h002;

  localparam int REG_STEP   = 0;
  localparam int REG_DEPTH  = 1;
  localparam int REG_OFFSET = 2;
  localparam int REG_ALIGN  = 3;
  localparam int REG_GAIN   = 4;
  localparam int REG_JUMP   = 5;
  localparam int REG_FLAGS  = 6;
  localparam int REG_SLIPS  = 7;

  // Address decode
  // Carrier N occupies words 0x40 + 8N to 0x47 + 8N (bytes 0x100 + 0x20 N).
  logic       select_id;
  logic       select_control;
  logic       select_bist;
  logic [3:0] select_carrier;
  logic [7:0] select_index;

  always_ff @(posedge clk) begin
    select_id      <= (reg_addr == ADDR_ID);
    select_control <= (reg_addr == ADDR_CONTROL);
    select_bist    <= (reg_addr == ADDR_BIST);
    for (int c = 0; c < 4; c++) begin
      select_carrier[c] <= (reg_addr[9:5] == 5'b00010) && (reg_addr[4:3] == 2'(c));
    end
    for (int k = 0; k < 8; k++) begin
      select_index[k] <= (reg_addr[2:0] == 3'(k));
    end
  end

  // Write strobes
  logic            write;
  logic [3:0][7:0] carrier_write;
  logic            control_write;
  logic            bist_write;

  assign write = reg_valid && reg_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carrier_write <= '0;
      control_write <= 1'b0;
      bist_write    <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        carrier_write[c] <= (write && select_carrier[c]) ? select_index : 8'd0;
      end
      control_write <= write && select_control;
      bist_write    <= write && select_control && reg_wdata[8];
    end
  end

  // Control
  assign bist_request = bist_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '0;
    end else if (bist_write || bist_begin) begin
      enable <= '0;
    end else if (control_write && !bist_busy) begin
      enable <= reg_wdata[3:0];
    end
  end

  // Per-carrier registers
  logic [3:0]       enable_before;
  logic [3:0][4:0]  flags;
  logic [3:0][15:0] slips;

  always_ff @(posedge clk) begin
    enable_before <= enable;
  end

  for (genvar c = 0; c < 4; c++) begin : g_carrier
    logic start;
    logic carrier_rst_n;

    assign start = enable[c] && !enable_before[c];

    // Local reset copy, to split the reset fanout
    always_ff @(posedge clk) begin
      carrier_rst_n <= rst_n;
    end

    gs_gated_reg #(.WIDTH(25), .RESET_VALUE(25'h100_0000)) u_step (
      .clk (clk), .rst_n (carrier_rst_n), .test_enable (scan_en),
      .load (carrier_write[c][REG_STEP]), .d (reg_wdata[24:0]), .q (step[c])
    );

    gs_gated_reg #(.WIDTH(9), .RESET_VALUE(9'd64)) u_depth (
      .clk (clk), .rst_n (carrier_rst_n), .test_enable (scan_en),
      .load (carrier_write[c][REG_DEPTH]), .d (reg_wdata[8:0]), .q (depth[c])
    );

    gs_gated_reg #(.WIDTH(24)) u_offset (
      .clk (clk), .rst_n (carrier_rst_n), .test_enable (scan_en),
      .load (carrier_write[c][REG_OFFSET]), .d (reg_wdata[23:0]), .q (offset[c])
    );

    gs_gated_reg #(.WIDTH(10)) u_align (
      .clk (clk), .rst_n (carrier_rst_n), .test_enable (scan_en),
      .load (carrier_write[c][REG_ALIGN]), .d (reg_wdata[9:0]), .q (align[c])
    );

    gs_gated_reg #(.WIDTH(10), .RESET_VALUE({5'd16, 5'd8})) u_gain (
      .clk (clk), .rst_n (carrier_rst_n), .test_enable (scan_en),
      .load (carrier_write[c][REG_GAIN]), .d ({reg_wdata[12:8], reg_wdata[4:0]}),
      .q ({ki[c], kp[c]})
    );

    gs_gated_reg #(.WIDTH(10)) u_jump (
      .clk (clk), .rst_n (carrier_rst_n), .test_enable (scan_en),
      .load (carrier_write[c][REG_JUMP]), .d (reg_wdata[9:0]), .q (jump[c])
    );

    always_ff @(posedge clk) begin
      if (!carrier_rst_n) begin
        jump_valid[c]      <= 1'b0;
        settings_update[c] <= 1'b0;
      end else begin
        jump_valid[c]      <= carrier_write[c][REG_JUMP];
        settings_update[c] <= carrier_write[c][REG_STEP]  || carrier_write[c][REG_DEPTH] ||
                              carrier_write[c][REG_OFFSET] || carrier_write[c][REG_GAIN] ||
                              carrier_write[c][REG_JUMP];
      end
    end

    // Sticky flags, an event in the cycle of a clearing write wins
    logic [4:0] events;
    logic [4:0] clear;

    assign events = {slip[c], align_overflow[c], jump_dropped[c], underflow[c],
                     history_overflow[c]};
    assign clear  = carrier_write[c][REG_FLAGS] ? reg_wdata[4:0] : 5'd0;

    always_ff @(posedge clk) begin
      if (!carrier_rst_n) flags[c] <= '0;
      else        flags[c] <= (flags[c] & ~clear) | events;
    end

    // Slip counter, cleared at the enable's rising edge
    gs_gated_reg #(.WIDTH(16)) u_slips (
      .clk (clk), .rst_n (carrier_rst_n), .test_enable (scan_en),
      .load (start || slip[c]), .d (start ? 16'd0 : slips[c] + 16'd1), .q (slips[c])
    );
  end

  // Read mux
  // An AND-OR over the registered selects.
  logic [3:0][7:0][31:0] carrier_words;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      carrier_words[c]              = '0;
      carrier_words[c][REG_STEP]    = 32'(step[c]);
      carrier_words[c][REG_DEPTH]   = 32'(depth[c]);
      carrier_words[c][REG_OFFSET]  = 32'(offset[c]);
      carrier_words[c][REG_ALIGN]   = 32'(align[c]);
      carrier_words[c][REG_GAIN]    = 32'({ki[c], 3'b000, kp[c]});
      carrier_words[c][REG_JUMP]    = 32'(jump[c]);
      carrier_words[c][REG_FLAGS]   = 32'(flags[c]);
      carrier_words[c][REG_SLIPS]   = 32'(slips[c]);
    end

    reg_rdata = '0;
    if (select_id)      reg_rdata |= ID_VALUE;
    if (select_control) reg_rdata |= 32'(enable);
    if (select_bist)    reg_rdata |= 32'({bist_fail, bist_done, bist_busy});
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 8; k++) begin
        if (select_carrier[c] && select_index[k]) reg_rdata |= carrier_words[c][k];
      end
    end
  end

endmodule
