// Reset synchronizer, both edges through two flops
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_n_sync;

  // The assertion is synchronized too. Every register behind this uses a
  // synchronous reset, and an asynchronous edge could land mid-capture.
  sync_2ff #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_sync)
  );

  assign rst_n_out = test_mode ? rst_n_in : rst_n_sync;

endmodule
