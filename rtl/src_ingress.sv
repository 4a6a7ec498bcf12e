// Sample capture and packing of eight samples of each layer into one
// history word, with the count of words written.
module src_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         running,
  input  logic         sample_valid,
  input  logic [63:0]  sample,
  output logic         write_valid,
  output logic         write_next,
  output logic [5:0]   write_address,
  output logic [255:0] write_word0,
  output logic [255:0] write_word1,
  output logic [8:0]   written_words
);

  logic       append;
  logic [2:0] fill;

  assign append = running && sample_valid;
  assign write_next = append && (fill == 3'd7);

  // Packing slots, one pair of layer samples each
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        slot_clk;
    logic [63:0] pair;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (append && (fill == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      pair <= sample;
    end

    assign write_word0[32*slot +: 32] = pair[31:0];
    assign write_word1[32*slot +: 32] = pair[63:32];
  end

  // Sample and word counts
  // The word is written in the cycle after its eighth sample lands.
  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      fill <= '0;
      write_valid <= 1'b0;
      written_words <= '0;
    end else begin
      if (append) begin
        fill <= fill + 3'd1;
      end
      write_valid <= write_next;
      if (write_valid) begin
        written_words <= written_words + 9'd1;
      end
    end
  end

  assign write_address = written_words[5:0];

endmodule
