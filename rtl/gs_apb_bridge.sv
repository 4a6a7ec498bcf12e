// APB3 slave that crosses every access into the core clock domain
//
// The APB half holds the address, data and direction of an access and raises
// req. The core half synchronizes req, performs one register-bus access,
// keeps the read data in a register that the core reset leaves alone, and
// raises ack. The synchronized ack completes the access and req falls, and
// the next request waits until ack has fallen again. The core reset state is
// synchronized as well, so that an access the core cannot answer ends with
// apb_pslverr instead of hanging. An access is taken in its setup or its
// access phase, because a setup phase can fall in the reset synchronizer's
// lag after apb_rst_n rises.
module gs_apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // APB reset
  logic apb_reset_n;

  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_reset_n)
  );

  // Crossings
  logic req;
  logic ack;
  logic req_sync;
  logic ack_sync;
  logic core_running;

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk (apb_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_2ff #(.WIDTH(1)) u_core_reset_sync (
    .clk (apb_clk),
    .d   (rst_n),
    .q   (core_running)
  );

  // APB side
  typedef enum logic [1:0] {
    IDLE,
    REFUSE,
    WAIT
  } state_t;

  state_t      state;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_write;
  logic        start;
  logic        answered;
  logic        refused;

  assign start    = (state == IDLE) && apb_psel;
  assign answered = (state == WAIT) && req && ack_sync;
  assign refused  = (state == WAIT) && !answered && !core_running;

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      state <= IDLE;
      req   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (!core_running) begin
              state <= REFUSE;
            end else begin
              state <= WAIT;
              req   <= !ack_sync;
            end
          end
        end
        // One wait state before the error response
        REFUSE: state <= WAIT;
        WAIT: begin
          if (answered || refused) begin
            state <= IDLE;
            req   <= 1'b0;
          end else if (!req && !ack_sync && core_running) begin
            req <= 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge apb_clk) begin
    if (start) begin
      hold_addr  <= apb_paddr[11:2];
      hold_wdata <= apb_pwdata;
      hold_write <= apb_pwrite;
    end
  end

  // Core side
  // The request is captured, then held for one cycle before reg_valid, so
  // that the register file can decode the address from registers.
  logic        capture;
  logic        settle;
  logic        take;
  logic [31:0] read_hold;

  assign capture = req_sync && !ack && !settle && !take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 1'b0;
      take   <= 1'b0;
      ack    <= 1'b0;
    end else begin
      settle <= capture;
      take   <= settle;
      if (take)           ack <= 1'b1;
      else if (!req_sync) ack <= 1'b0;
    end
  end

  // hold_* are stable while req is high, so they cross without synchronizers
  gs_gated_reg #(.WIDTH(43)) u_request (
    .clk         (clk),
    .rst_n       (1'b1),
    .test_enable (scan_en),
    .load        (capture),
    .d           ({hold_write, hold_addr, hold_wdata}),
    .q           ({reg_write, reg_addr, reg_wdata})
  );

  assign reg_valid = take;

  // Read data survives the core reset, so that an acknowledged read completes
  gs_gated_reg #(.WIDTH(32)) u_read_hold (
    .clk         (clk),
    .rst_n       (1'b1),
    .test_enable (scan_en),
    .load        (take),
    .d           (reg_rdata),
    .q           (read_hold)
  );

  // Read data into the APB domain
  // We sample the held read data in every cycle of the wait. In the cycle
  // that ack_sync first shows the acknowledge, read_hold has been stable for
  // at least one APB period, so the sample taken at that edge is clean and no
  // extra cycle is spent.
  logic [31:0] read_data;

  gs_gated_reg #(.WIDTH(32)) u_read_data (
    .clk         (apb_clk),
    .rst_n       (1'b1),
    .test_enable (scan_en),
    .load        (state == WAIT),
    .d           (read_hold),
    .q           (read_data)
  );

  // Response
  // The synchronized reset gates the response too. It falls at the second
  // edge after the port, so apb_pready is already low when the third edge
  // samples it, the edge at which the state register clears. The raw port
  // stays off this path, because nothing would synchronize it on its way to
  // the APB outputs.
  assign apb_pready  = (answered || refused) && apb_reset_n;
  assign apb_pslverr = refused && apb_reset_n;
  assign apb_prdata  = (answered && !hold_write && apb_reset_n) ? read_data : '0;

  // Handshake checks
  // Each half's checks start two edges after its reset has first been seen,
  // because the registers start anywhere until then. The APB half's checks
  // also rest while the raw port is low, because the synchronized reset lags
  // it by two edges and the master abandons its access at once.
  bit apb_reset_seen;
  bit core_reset_seen;

  initial begin
    apb_reset_seen = 1'b0;
    wait (apb_reset_n === 1'b0);
    @(posedge apb_clk);
    @(posedge apb_clk);
    apb_reset_seen = 1'b1;
  end

  initial begin
    core_reset_seen = 1'b0;
    wait (rst_n === 1'b0);
    @(posedge clk);
    @(posedge clk);
    core_reset_seen = 1'b1;
  end

  a_req_waits_for_ack_low: assert property (
    @(posedge apb_clk) disable iff (!apb_reset_seen || !apb_rst_n || !apb_reset_n)
    (!req && ack_sync) |=> !req);
  a_req_held_until_end: assert property (
    @(posedge apb_clk) disable iff (!apb_reset_seen || !apb_rst_n || !apb_reset_n)
    (req && !answered && !refused) |=> req);
  a_request_held: assert property (
    @(posedge apb_clk) disable iff (!apb_reset_seen || !apb_rst_n || !apb_reset_n)
    req |=> $stable(hold_addr) && $stable(hold_wdata) && $stable(hold_write));
  a_ready_in_access: assert property (
    @(posedge apb_clk) disable iff (!apb_reset_seen || !apb_rst_n || !apb_reset_n)
    apb_pready |-> apb_psel && apb_penable);
  a_ready_one_cycle: assert property (
    @(posedge apb_clk) disable iff (!apb_reset_seen || !apb_rst_n || !apb_reset_n)
    apb_pready |=> !apb_pready);
  a_ack_follows_take: assert property (
    @(posedge clk) disable iff (!core_reset_seen || !rst_n) (!ack && !take) |=> !ack);
  a_request_stable_at_take: assert property (
    @(posedge clk) disable iff (!core_reset_seen || !rst_n)
    settle |=> $stable(reg_addr) && $stable(reg_wdata) && $stable(reg_write));
  a_ack_held_with_req: assert property (
    @(posedge clk) disable iff (!core_reset_seen || !rst_n) (ack && req_sync) |=> ack);
  a_read_hold_stable: assert property (
    @(posedge clk) disable iff (!core_reset_seen || !rst_n) ack |=> $stable(read_hold));

endmodule
