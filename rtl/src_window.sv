// Window register of one layer: eight history words, four per bank, and the
// six taps of the active bank at the current read position.
module src_window (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [255:0] read_data,
  input  logic [7:0]   slot_load,
  input  logic         active_bank,
  input  logic [1:0]   head,
  input  logic [3:0]   offset,
  output logic [191:0] taps
);

  // Word slots, bank in the top index bit
  logic [255:0] slot_word [8];

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic         slot_clk;
    logic [255:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= read_data;
    end

    assign slot_word[slot] = word;
  end

  // Two words from the read position on
  logic [2:0]   low_slot;
  logic [2:0]   high_slot;
  logic [511:0] window;

  assign low_slot = {active_bank, head};
  assign high_slot = {active_bank, head + 2'd1};
  assign window = {slot_word[high_slot], slot_word[low_slot]};

  // Taps from the sample at offset on
  assign taps = window[32*offset +: 192];

endmodule
