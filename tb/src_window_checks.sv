// Range check of the window register's tap read, bound into every src_window
module src_window_checks (
  input logic       clk,
  input logic [7:0] low_select,
  input logic [7:0] high_select,
  input logic [7:0] offset_select,
  input logic       ahead
);

  // The taps are six samples of 32 bits from the selected offset on, one
  // sample further when the layer is ahead, read out of the 512 bits of the
  // two selected words.
  int first_bit;
  int low_slot;
  int high_slot;

  always_comb begin
    first_bit = -1;
    low_slot = -1;
    high_slot = -1;
    for (int k = 0; k < 8; k++) begin
      if (offset_select[k]) first_bit = 32 * (k + int'(ahead));
      if (low_select[k]) low_slot = k;
      if (high_select[k]) high_slot = k;
    end
  end

  // The select registers have no reset and load in every cycle, so the
  // check starts at the second edge. Until the partition's first cycle out
  // of reset a four-state simulation can still hold them at X, and such
  // cycles are left out.
  int edges;

  initial edges = 0;

  always @(posedge clk) begin
    if (edges < 2) edges++;
    if (edges >= 2 && !$isunknown({low_select, high_select, offset_select, ahead})) begin
      assert ($onehot(offset_select) && first_bit >= 0 && first_bit + 192 <= 512)
        else $error("window tap read from bit %0d with offset select %08b, outside the 512 window bits",
                    first_bit, offset_select);
      assert ($onehot(low_select) && $onehot(high_select) && high_slot / 4 == low_slot / 4 &&
              high_slot % 4 == (low_slot + 1) % 4)
        else $error("window words %08b and %08b are not one apart in one bank", low_select, high_select);
    end
  end

endmodule

bind src_window src_window_checks u_window_checks (
  .clk           (clk),
  .low_select    (low_select),
  .high_select   (high_select),
  .offset_select (offset_select),
  .ahead         (ahead)
);
