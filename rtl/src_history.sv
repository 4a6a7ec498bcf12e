// History buffer of one layer: the macro with its BIST engine and the
// single-port access of the ingress writes and the window reads.
module src_history (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_valid,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_word,
  input  logic         read_request,
  input  logic [5:0]   read_base,
  input  logic [1:0]   read_step,
  output logic [255:0] read_data,
  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_fail
);

  // Read request register
  // The read decision is made a cycle ahead, so the macro pins see only
  // registers and the port mux.
  logic       read_valid;
  logic [5:0] read_base_q;
  logic [1:0] read_step_q;
  logic [5:0] read_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_request;
    end
    read_base_q <= read_base;
    read_step_q <= read_step;
  end

  assign read_address = read_base_q + 6'(read_step_q);

  // Port access
  logic       ce;
  logic [5:0] address;

  assign ce = write_valid || read_valid;
  assign address = write_valid ? write_address : read_address;

  // Memory BIST
  logic         bist_ce;
  logic         bist_we;
  logic [5:0]   bist_address;
  logic [255:0] bist_wdata;

  mbist_march #(
    .ADDR_W       (6),
    .DATA_W       (256),
    .READ_LATENCY (2)
  ) u_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .busy      (bist_busy),
    .done      (bist_done),
    .fail      (bist_fail),
    .mem_ce    (bist_ce),
    .mem_we    (bist_we),
    .mem_addr  (bist_address),
    .mem_wdata (bist_wdata),
    .mem_rdata (read_data)
  );

  sram_64x256 u_sram (
    .clk         (clk),
    .ce          (ce),
    .we          (write_valid),
    .addr        (address),
    .wdata       (write_word),
    .rdata       (read_data),
    .bist_active (bist_busy),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_address),
    .bist_wdata  (bist_wdata)
  );

  // Check
  // It starts once the reset has been seen low and has acted.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
    wait (rst_n === 1'b0);
    @(posedge clk);
    @(posedge clk);
    reset_seen = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(write_valid && read_valid))
        else $error("history read requested in a write cycle");
    end
  end

endmodule
