// Window register of one layer: eight history words, four per bank, and the
// six taps of the active bank at the current read position.
module src_window (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [255:0] read_data,
  input  logic [7:0]   slot_load,
  input  logic         next_bank,
  input  logic [1:0]   next_head,
  input  logic [2:0]   next_offset,
  input  logic         next_ahead,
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

  // Select registers
  // These hold the read position of the cycle, decoded, so that the wide
  // muxes below start from a register.
  logic [7:0] low_select;
  logic [7:0] high_select;
  logic [7:0] offset_select;
  logic       ahead;

  always_ff @(posedge clk) begin
    low_select <= 8'b1 << {next_bank, next_head};
    high_select <= 8'b1 << {next_bank, next_head + 2'd1};
    offset_select <= 8'b1 << next_offset;
    ahead <= next_ahead;
  end

  // Two words from the read position on
  logic [255:0] window_low;
  logic [255:0] window_high;
  logic [511:0] window;

  always_comb begin
    window_low = '0;
    window_high = '0;
    for (int slot = 0; slot < 8; slot++) begin
      window_low = window_low | (slot_word[slot] & {256{low_select[slot]}});
      window_high = window_high | (slot_word[slot] & {256{high_select[slot]}});
    end
  end

  assign window = {window_high, window_low};

  // Taps from the sample at the offset on, one further when the layer is ahead
  logic [479:0] window_from;

  assign window_from = ahead ? window[511:32] : window[479:0];

  always_comb begin
    taps = '0;
    for (int offset = 0; offset < 8; offset++) begin
      taps = taps | (window_from[32*offset +: 192] & {192{offset_select[offset]}});
    end
  end

endmodule
