// Register file in the core clock domain
//
// One access arrives per reg_valid pulse from the APB bridge. Writes land at
// the end of that cycle and reads return the registers as they were during
// it. Per-carrier settings sit on gated clocks that open only for their own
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
  logic       write;
  logic       carrier_space;
  logic [1:0] carrier;
  logic [2:0] index;
  logic [3:0][7:0] carrier_write;

  assign write         = reg_valid && reg_write;
  assign carrier_space = (reg_addr[9:5] == 5'b00010);
  assign carrier       = reg_addr[4:3];
  assign index         = reg_addr[2:0];

  always_comb begin
    carrier_write = '0;
    if (write && carrier_space) carrier_write[carrier][index] = 1'b1;
  end

  // Control
  logic control_write;

  assign control_write = write && (reg_addr == ADDR_CONTROL);
  assign bist_request  = control_write && reg_wdata[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '0;
    end else if (bist_request || bist_begin) begin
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

    assign start = enable[c] && !enable_before[c];

    gs_gated_reg #(.WIDTH(25), .RESET_VALUE(25'h100_0000)) u_step (
      .clk (clk), .rst_n (rst_n), .test_enable (scan_en),
      .load (carrier_write[c][REG_STEP]), .d (reg_wdata[24:0]), .q (step[c])
    );

    gs_gated_reg #(.WIDTH(9), .RESET_VALUE(9'd64)) u_depth (
      .clk (clk), .rst_n (rst_n), .test_enable (scan_en),
      .load (carrier_write[c][REG_DEPTH]), .d (reg_wdata[8:0]), .q (depth[c])
    );

    gs_gated_reg #(.WIDTH(24)) u_offset (
      .clk (clk), .rst_n (rst_n), .test_enable (scan_en),
      .load (carrier_write[c][REG_OFFSET]), .d (reg_wdata[23:0]), .q (offset[c])
    );

    gs_gated_reg #(.WIDTH(10)) u_align (
      .clk (clk), .rst_n (rst_n), .test_enable (scan_en),
      .load (carrier_write[c][REG_ALIGN]), .d (reg_wdata[9:0]), .q (align[c])
    );

    gs_gated_reg #(.WIDTH(10), .RESET_VALUE({5'd16, 5'd8})) u_gain (
      .clk (clk), .rst_n (rst_n), .test_enable (scan_en),
      .load (carrier_write[c][REG_GAIN]), .d ({reg_wdata[12:8], reg_wdata[4:0]}),
      .q ({ki[c], kp[c]})
    );

    gs_gated_reg #(.WIDTH(10)) u_jump (
      .clk (clk), .rst_n (rst_n), .test_enable (scan_en),
      .load (carrier_write[c][REG_JUMP]), .d (reg_wdata[9:0]), .q (jump[c])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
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
      if (!rst_n) flags[c] <= '0;
      else        flags[c] <= (flags[c] & ~clear) | events;
    end

    // Slip counter, cleared at the enable's rising edge
    gs_gated_reg #(.WIDTH(16)) u_slips (
      .clk (clk), .rst_n (rst_n), .test_enable (scan_en),
      .load (start || slip[c]), .d (start ? 16'd0 : slips[c] + 16'd1), .q (slips[c])
    );
  end

  // Read mux
  always_comb begin
    reg_rdata = '0;
    if (carrier_space) begin
      case (index)
        3'(REG_STEP):   reg_rdata[24:0] = step[carrier];
        3'(REG_DEPTH):  reg_rdata[8:0]  = depth[carrier];
        3'(REG_OFFSET): reg_rdata[23:0] = offset[carrier];
        3'(REG_ALIGN):  reg_rdata[9:0]  = align[carrier];
        3'(REG_GAIN):   {reg_rdata[12:8], reg_rdata[4:0]} = {ki[carrier], kp[carrier]};
        3'(REG_JUMP):   reg_rdata[9:0]  = jump[carrier];
        3'(REG_FLAGS):  reg_rdata[4:0]  = flags[carrier];
        3'(REG_SLIPS):  reg_rdata[15:0] = slips[carrier];
        default:        reg_rdata = '0;
      endcase
    end else begin
      case (reg_addr)
        ADDR_ID:      reg_rdata = ID_VALUE;
        ADDR_CONTROL: reg_rdata[3:0] = enable;
        ADDR_BIST:    reg_rdata[2:0] = {bist_fail, bist_done, bist_busy};
        default:      reg_rdata = '0;
      endcase
    end
  end

endmodule
