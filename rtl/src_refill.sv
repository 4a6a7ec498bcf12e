// Read scheduling for the two window banks of both layers.
// Each bank follows a read position and keeps the four history words from
// the one holding that position in four slots, word w in slot w mod 4, so a
// word never moves once read. The active bank feeds the ticks and the shadow
// bank is loaded at the jump or re-centre target while ticks go on, then
// takes over at the apply tick. Both layers read the same word of their own
// macro in the same cycle, so one schedule serves both.
module src_refill (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               running,
  input  logic               tick,
  input  logic [1:0]         advance,
  input  logic               shadow_arm,
  input  logic signed [11:0] shadow_delta,
  input  logic               shadow_release,
  input  logic               switch_window,
  input  logic               write_valid,
  input  logic [8:0]         written_words,
  output logic               read_valid,
  output logic [5:0]         read_address,
  output logic [7:0]         slot_load,
  output logic               active_bank,
  output logic [1:0]         window_head,
  output logic [2:0]         window_offset,
  output logic [1:0]         window_valid
);

  localparam int POS_W = 12;
  localparam int WORD_W = POS_W - 3;

  // Bank state
  logic [POS_W-1:0] base [2];
  logic [3:0]       valid [2];
  logic [3:0]       requested [2];
  logic [1:0]       tracking;

  // In-flight reads, one stage per cycle of read latency
  logic [1:0]        flight_valid;
  logic [1:0]        flight_bank;
  logic [WORD_W-1:0] flight_word [2];

  // Word requests and advance
  logic [WORD_W-1:0] word_base [2];
  logic [1:0]        shift;
  logic [1:0]        request;
  logic [WORD_W-1:0] request_word [2];
  logic [POS_W-1:0]  base_next [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [2:0] offset;
    logic [3:0] need;

    assign word_base[bank] = base[bank][POS_W-1:3];
    assign offset = base[bank][2:0];
    assign shift[bank] = tick && tracking[bank] &&
                         (((offset == 3'd7) && (advance != 2'd0)) || ((offset == 3'd6) && (advance == 2'd2)));
    assign base_next[bank] = tick ? base[bank] + POS_W'(advance) : base[bank];

    // Lowest word first, once the ingress has written it
    logic [WORD_W-1:0] candidate [4];
    logic [WORD_W-1:0] written_ahead [4];

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        candidate[k] = word_base[bank] + WORD_W'(k);
        written_ahead[k] = written_words - candidate[k] - WORD_W'(1);
        need[k] = tracking[bank] && !valid[bank][candidate[k][1:0]] && !requested[bank][candidate[k][1:0]] &&
                  !written_ahead[k][WORD_W-1];
      end
      request_word[bank] = candidate[0];
      for (int k = 3; k >= 0; k--) begin
        if (need[k]) begin
          request_word[bank] = candidate[k];
        end
      end
    end

    assign request[bank] = |need;
  end

  // Port arbitration
  // Writes go first, then the active bank, whose ticks cannot wait.
  logic              read_bank;
  logic [WORD_W-1:0] read_word;

  assign read_valid = running && !write_valid && (request[0] || request[1]);
  assign read_bank = request[active_bank] ? active_bank : !active_bank;
  assign read_word = request_word[read_bank];
  assign read_address = read_word[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[0], read_valid};
    end
    flight_bank <= {flight_bank[0], read_bank};
    flight_word[0] <= read_word;
    flight_word[1] <= flight_word[0];
  end

  // Arrival
  // The read data is visible in the cycle after the last flight stage. A
  // word that the bank has moved past meanwhile is dropped.
  logic              arrival_bank;
  logic [WORD_W-1:0] arrival_word;
  logic [1:0]        arrival_slot;
  logic [WORD_W-1:0] arrival_distance;
  logic              arrival_load;
  logic              arrival_settle;

  assign arrival_bank = flight_bank[1];
  assign arrival_word = flight_word[1];
  assign arrival_slot = arrival_word[1:0];
  assign arrival_distance = arrival_word - word_base[arrival_bank];
  assign arrival_load = flight_valid[1] && tracking[arrival_bank] && (arrival_distance < WORD_W'(4)) &&
                        !valid[arrival_bank][arrival_slot];
  assign arrival_settle = arrival_load && !(shift[arrival_bank] && (arrival_distance == '0));

  always_comb begin
    slot_load = '0;
    if (arrival_load) begin
      slot_load[{arrival_bank, arrival_slot}] = 1'b1;
    end
  end

  // Shadow target
  logic [POS_W-1:0] arm_base;

  assign arm_base = base_next[active_bank] + POS_W'(shadow_delta);

  // Bank update
  for (genvar bank = 0; bank < 2; bank++) begin : g_update
    logic       armed_here;
    logic [3:0] valid_next;
    logic [3:0] requested_next;

    assign armed_here = shadow_arm && (active_bank != 1'(bank));

    always_comb begin
      valid_next = valid[bank];
      requested_next = requested[bank];
      if (read_valid && (read_bank == 1'(bank))) begin
        requested_next[read_word[1:0]] = 1'b1;
      end
      if (arrival_settle && (arrival_bank == 1'(bank))) begin
        valid_next[arrival_slot] = 1'b1;
      end
      if (shift[bank]) begin
        valid_next[word_base[bank][1:0]] = 1'b0;
        requested_next[word_base[bank][1:0]] = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || !running) begin
        base[bank] <= '0;
        valid[bank] <= '0;
        requested[bank] <= '0;
        tracking[bank] <= (bank == 0);
      end else if (armed_here) begin
        base[bank] <= arm_base;
        valid[bank] <= '0;
        requested[bank] <= '0;
        tracking[bank] <= 1'b1;
      end else begin
        base[bank] <= base_next[bank];
        valid[bank] <= valid_next;
        requested[bank] <= requested_next;
        if ((switch_window && (active_bank == 1'(bank))) || (shadow_release && (active_bank != 1'(bank)))) begin
          tracking[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      active_bank <= 1'b0;
    end else if (switch_window) begin
      active_bank <= !active_bank;
    end
  end

  // Active window
  logic [1:0] head_next;

  assign window_head = word_base[active_bank][1:0];
  assign window_offset = base[active_bank][2:0];
  assign head_next = window_head + 2'd1;
  assign window_valid = {valid[active_bank][head_next], valid[active_bank][window_head]};

  // Invariants
  always_ff @(posedge clk) begin
    if (rst_n && running) begin
      assert (!(shadow_arm && switch_window))
        else $error("shadow armed in the apply cycle");
      assert (tracking[active_bank])
        else $error("active bank does not follow the read position");
      if (switch_window) begin
        assert (tracking[!active_bank])
          else $error("switch to a bank that was never loaded");
      end
    end
  end

endmodule
