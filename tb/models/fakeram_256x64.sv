// Simulation model of the 256x64 macro
//
// A write stores the word as given. The output holds while the macro is not
// selected and is unknown after a write, so that a design which samples it
// then reads X. An unknown select, write enable or address while selected
// spoils the whole array.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  timeunit 1ns;
  timeprecision 100fs;

  localparam logic [7:0] STUCK_WORD = 8'hA6;
  localparam int         STUCK_BIT = 17;
  localparam logic [7:0] AGGRESSOR_WORD = 8'h5B;
  localparam logic [7:0] VICTIM_WORD = 8'h53;
  localparam int         COUPLED_BIT = 5;

  logic [63:0] memory [256];

  // Injected faults
  // In the top bench's bist_fault run, carrier 3's layer 0 macro has bit 17
  // of word 0xA6 stuck at 1 until FAULT_SWITCH_NS. From then on, carrier 1's
  // layer 1 macro has a coupling fault: a rising write of bit 5 of word 0x5B
  // sets bit 5 of word 0x53. Because the aggressor lies above the victim,
  // March C- finds it only in its descending elements. The bench times its
  // two BIST runs to the same switch.
  localparam real FAULT_SWITCH_NS = 5000.0;

  bit stuck_here;
  bit coupling_here;

  function automatic bit path_has(string name);
    string path = $sformatf("%m");
    for (int i = 0; i + name.len() <= path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name) return 1;
    return 0;
  endfunction

  initial begin
    stuck_here = $test$plusargs("test=bist_fault") && path_has("u_align3.u_layer0.");
    coupling_here = $test$plusargs("test=bist_fault") && path_has("u_align1.u_layer1.");
  end

  function automatic logic [63:0] stored(logic [7:0] address, logic [63:0] word);
    logic [63:0] value = word;
    if (stuck_here && $realtime < FAULT_SWITCH_NS && address == STUCK_WORD) value[STUCK_BIT] = 1'b1;
    return value;
  endfunction

  always @(posedge clk) begin
    if (ce_in !== 1'b0 && (ce_in !== 1'b1 || ^{we_in, addr_in} === 1'bx)) begin
      for (int i = 0; i < 256; i++) begin
        memory[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      memory[addr_in] <= stored(addr_in, wd_in);
      if (coupling_here && $realtime >= FAULT_SWITCH_NS && addr_in == AGGRESSOR_WORD &&
          memory[addr_in][COUPLED_BIT] === 1'b0 && wd_in[COUPLED_BIT] === 1'b1)
        memory[VICTIM_WORD][COUPLED_BIT] <= 1'b1;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
