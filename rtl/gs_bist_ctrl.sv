// Memory BIST control for the whole block
//
// A start from the register file or a rising edge on the synchronized
// mbist_start port sends one start pulse to every BIST unit at once. Each
// unit reports done and fail as levels that its start clears, after up to
// SETTLE cycles of link delay there and back. Edges seen in those cycles
// belong to the run before, so a unit counts as finished only at a rising
// edge of its done after them. The run ends when all have finished.
module gs_bist_ctrl #(
  parameter int UNITS  = 8,
  parameter int SETTLE = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request,
  input  logic             port_start,
  output logic             run_begin,
  output logic             unit_start,
  input  logic [UNITS-1:0] unit_done,
  input  logic [UNITS-1:0] unit_fail,
  output logic             busy,
  output logic             done,
  output logic             fail
);

  // Port edge
  // A port held high through reset is not taken as a start.
  logic port_before;
  logic port_rise;

  always_ff @(posedge clk) begin
    port_before <= port_start;
    if (!rst_n) port_rise <= 1'b0;
    else        port_rise <= port_start && !port_before;
  end

  assign run_begin = request || port_rise;

  // Unit tracking
  logic [UNITS-1:0] done_before;
  logic [UNITS-1:0] finished;
  logic [UNITS-1:0] failed;
  logic [UNITS-1:0] rising;
  localparam int SETTLE_W = $clog2(SETTLE + 1);
  localparam logic [SETTLE_W-1:0] SETTLE_COUNT = SETTLE_W'(SETTLE);
  logic [SETTLE_W-1:0] settle;

  assign rising = unit_done & ~done_before;

  always_ff @(posedge clk) begin
    done_before <= unit_done;
    if (!rst_n) begin
      unit_start <= 1'b0;
      busy       <= 1'b0;
      done       <= 1'b0;
      fail       <= 1'b0;
      finished   <= '0;
      failed     <= '0;
      settle     <= '0;
    end else begin
      unit_start <= run_begin;
      if (run_begin) begin
        busy     <= 1'b1;
        done     <= 1'b0;
        fail     <= 1'b0;
        finished <= '0;
        failed   <= '0;
        settle   <= SETTLE_COUNT;
      end else if (settle != '0) begin
        settle   <= settle - 1'b1;
      end else if (busy) begin
        finished <= finished | rising;
        failed   <= failed | (rising & unit_fail);
        if (&finished) begin
          busy <= 1'b0;
          done <= 1'b1;
          fail <= |failed;
        end
      end
    end
  end

endmodule
