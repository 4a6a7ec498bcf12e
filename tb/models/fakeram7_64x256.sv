// Simulation model of the 64x256 history macro
// A write leaves rd_out at its last read value.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  localparam logic [5:0] STUCK_WORD = 6'h29;
  localparam int         STUCK_BIT = 131;
  localparam real        COUNT_FROM_NS = 8000.0;

  logic [255:0] mem [64];

  // Injected fault
  // In the top bench's bist_fault run, carrier 2's layer 0 macro has bit 131
  // of word 0x29 stuck at 0 in the odd-numbered March C- runs that open from
  // COUNT_FROM_NS on. A run is counted at its opening write of word 0, the
  // only write of word 0 in March C- that does not follow a read of word 0
  // in the cycle before. The carriers stay disabled in that run, so no other
  // write counts. The count is held at 0 until then, since gate-level runs
  // start every variable at random.
  bit stuck_here;
  bit read_zero;
  int march_runs;

  function automatic bit path_has(string name);
    string path = $sformatf("%m");
    for (int i = 0; i + name.len() <= path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name) return 1;
    return 0;
  endfunction

  initial begin
    stuck_here = $test$plusargs("test=bist_fault") && path_has("u_carrier2.g_layer[0].");
  end

  function automatic logic [255:0] stored(logic [5:0] address, logic [255:0] word);
    logic [255:0] value = word;
    if (stuck_here && march_runs % 2 == 1 && address == STUCK_WORD)
      value[STUCK_BIT] = 1'b0;
    return value;
  endfunction

  always_ff @(posedge clk) begin
    read_zero <= ce_in && !we_in && addr_in == 6'd0;
    if ($realtime < COUNT_FROM_NS) march_runs <= 0;
    else if (ce_in && we_in && addr_in == 6'd0 && !read_zero) march_runs <= march_runs + 1;
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= stored(addr_in, wd_in);
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
