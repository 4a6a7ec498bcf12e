// Reset synchronizer, both edges through two flops
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_n_sync;
  logic test_mode_n;

  // The assertion is synchronized too. Every register behind this uses a
  // synchronous reset, and an asynchronous edge could land mid-capture.
  sync_2ff #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_sync)
  );

  // Test-mode bypass
  // The bypass is built from kit cells so that synthesis keeps its two arms
  // apart. Written as a mux, it was mapped with a consensus term that kept
  // the raw reset on the output with test_mode low.
  INVx1_ASAP7_75t_L u_test_mode_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (test_mode_n),
    .B2 (rst_n_sync),
    .Y  (rst_n_out)
  );

endmodule
