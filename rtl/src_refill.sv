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
  input  logic               write_next,
  input  logic [8:0]         written_words,
  output logic               read_request,
  output logic [5:0]         read_base,
  output logic [1:0]         read_step,
  output logic [7:0]         slot_load,
  output logic               next_bank,
  output logic [1:0]         next_head,
  output logic [2:0]         next_offset,
  output logic [2:0]         window_offset,
  output logic [1:0]         window_valid
);

  localparam int POS_W = 12;
  localparam int WORD_W = POS_W - 3;
  localparam int READ_STAGES = 3;

  // Bank state
  // A bank's read position is base_last plus the advance of the last cycle,
  // added a cycle late so that the carry only reaches a two-bit register.
  // ahead counts the words written from the bank's first word on; it is
  // rebuilt in the cycle after an arm, when no request is made and no word
  // is written.
  logic [POS_W-1:0]  base_last [2];
  logic [1:0]        stepped [2];
  logic [POS_W-1:0]  base [2];
  logic [3:0]        valid [2];
  logic [3:0]        requested [2];
  logic [WORD_W-1:0] ahead [2];
  logic [1:0]        shifted;
  logic [1:0]        settling;
  logic [1:0]        tracking;
  logic              active_bank;

  // In-flight reads: request register, macro and read-data register
  logic [READ_STAGES-1:0] flight_valid;
  logic [READ_STAGES-1:0] flight_bank;
  logic [WORD_W-1:0]      flight_base [READ_STAGES];
  logic [1:0]             flight_step [READ_STAGES];

  // Word requests and advance
  logic [WORD_W-1:0] word_base [2];
  logic [WORD_W-1:0] word_last [2];
  logic [1:0]        word_carry;
  logic [WORD_W-1:0] ahead_now [2];
  logic [1:0]        shift;
  logic [1:0]        request;
  logic [1:0]        request_step [2];
  logic [1:0]        tick_advance;

  assign tick_advance = tick ? advance : 2'd0;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [2:0]        offset;
    logic [1:0]        head;
    logic [3:0]        need;

    // The word part of the position moves by the carry out of its low bits.
    assign base[bank] = base_last[bank] + POS_W'(stepped[bank]);
    assign word_last[bank] = base_last[bank][POS_W-1:3];
    assign word_carry[bank] = ({1'b0, base_last[bank][2:0]} + 4'(stepped[bank])) >= 4'd8;
    assign word_base[bank] = base[bank][POS_W-1:3];
    assign offset = base[bank][2:0];
    assign head = base[bank][4:3];
    assign shift[bank] = tick && tracking[bank] &&
                         (((offset == 3'd7) && (advance != 2'd0)) || ((offset == 3'd6) && (advance == 2'd2)));

    // A word written in this cycle can be read at the next edge. The shift
    // of the last cycle is taken off here, a cycle late, to keep the carry
    // away from this sum. The test of each step is a compare of the
    // register with a constant, picked by the write and the shift.
    logic [5:0] ahead_above;
    logic [3:0] readable;

    assign ahead_now[bank] = ahead[bank] + WORD_W'(write_valid) - WORD_W'(shifted[bank]);

    always_comb begin
      for (int j = 0; j < 6; j++) begin
        ahead_above[j] = $signed(ahead[bank]) > $signed(WORD_W'(j - 1));
      end
      for (int k = 0; k < 4; k++) begin
        case ({write_valid, shifted[bank]})
          2'b10: readable[k] = ahead_above[k];
          2'b01: readable[k] = ahead_above[k + 2];
          default: readable[k] = ahead_above[k + 1];
        endcase
      end
    end

    // Lowest word first, once the ingress has written it
    logic [1:0] slot [4];

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        slot[k] = head + 2'(k);
        need[k] = tracking[bank] && !settling[bank] && !valid[bank][slot[k]] && !requested[bank][slot[k]] &&
                  readable[k];
      end
      request_step[bank] = 2'd0;
      for (int k = 3; k >= 0; k--) begin
        if (need[k]) begin
          request_step[bank] = 2'(k);
        end
      end
    end

    assign request[bank] = |need;
  end

  // Port arbitration
  // Writes go first, then the active bank, whose ticks cannot wait. The
  // request is registered next to the macro, so it is made in the cycle
  // before the access. The word is sent as the bank's first word and a
  // step, added up behind the registers.
  logic       read_bank;
  logic [1:0] read_slot;

  assign read_request = running && !write_next && (request[0] || request[1]);
  assign read_bank = request[active_bank] ? active_bank : !active_bank;
  assign read_step = request_step[read_bank];
  assign read_base = word_base[read_bank][5:0];
  assign read_slot = word_base[read_bank][1:0] + read_step;

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[READ_STAGES-2:0], read_request};
    end
    flight_bank <= {flight_bank[READ_STAGES-2:0], read_bank};
    flight_base[0] <= word_base[read_bank];
    flight_step[0] <= read_step;
    for (int stage = 1; stage < READ_STAGES; stage++) begin
      flight_base[stage] <= flight_base[stage-1];
      flight_step[stage] <= flight_step[stage-1];
    end
  end

  // Arrival
  // The read data is visible while the last flight stage holds the word. A
  // word that the bank has moved past meanwhile is dropped. The distance is
  // taken from the registered word and the carry then picks the range.
  logic              arrival_valid;
  logic              arrival_bank;
  logic [WORD_W-1:0] arrival_word;
  logic [1:0]        arrival_slot;
  logic [WORD_W-1:0] arrival_from_last;
  logic              arrival_in_window;
  logic              arrival_first;
  logic              arrival_load;
  logic              arrival_settle;

  assign arrival_valid = flight_valid[READ_STAGES-1];
  assign arrival_bank = flight_bank[READ_STAGES-1];
  assign arrival_word = flight_base[READ_STAGES-1] + WORD_W'(flight_step[READ_STAGES-1]);
  assign arrival_slot = arrival_word[1:0];
  assign arrival_from_last = arrival_word - word_last[arrival_bank];

  always_comb begin
    if (word_carry[arrival_bank]) begin
      arrival_in_window = (arrival_from_last >= WORD_W'(1)) && (arrival_from_last <= WORD_W'(4));
      arrival_first = arrival_from_last == WORD_W'(1);
    end else begin
      arrival_in_window = arrival_from_last <= WORD_W'(3);
      arrival_first = arrival_from_last == '0;
    end
  end

  assign arrival_load = arrival_valid && tracking[arrival_bank] && arrival_in_window &&
                        !valid[arrival_bank][arrival_slot];
  assign arrival_settle = arrival_load && !(shift[arrival_bank] && arrival_first);

  always_comb begin
    slot_load = '0;
    if (arrival_load) begin
      slot_load[{arrival_bank, arrival_slot}] = 1'b1;
    end
  end

  // Shadow target
  logic [POS_W-1:0] arm_base;

  assign arm_base = base[active_bank] + POS_W'(shadow_delta);

  // Bank update
  for (genvar bank = 0; bank < 2; bank++) begin : g_update
    logic              armed_here;
    logic [3:0]        valid_next;
    logic [3:0]        requested_next;
    logic [WORD_W-1:0] ahead_rebuilt;

    assign armed_here = shadow_arm && (active_bank != 1'(bank));
    assign ahead_rebuilt = written_words - word_base[bank];

    always_comb begin
      valid_next = valid[bank];
      requested_next = requested[bank];
      if (read_request && (read_bank == 1'(bank))) begin
        requested_next[read_slot] = 1'b1;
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
        base_last[bank] <= '0;
        stepped[bank] <= '0;
        valid[bank] <= '0;
        requested[bank] <= '0;
        ahead[bank] <= '0;
        shifted[bank] <= 1'b0;
        settling[bank] <= 1'b0;
        tracking[bank] <= (bank == 0);
      end else if (armed_here) begin
        base_last[bank] <= arm_base;
        stepped[bank] <= tick_advance;
        valid[bank] <= '0;
        requested[bank] <= '0;
        shifted[bank] <= 1'b0;
        settling[bank] <= 1'b1;
        tracking[bank] <= 1'b1;
      end else begin
        base_last[bank] <= base[bank];
        stepped[bank] <= tick_advance;
        valid[bank] <= valid_next;
        requested[bank] <= requested_next;
        settling[bank] <= 1'b0;
        shifted[bank] <= shift[bank];
        if (settling[bank]) begin
          ahead[bank] <= ahead_rebuilt;
        end else begin
          ahead[bank] <= ahead_now[bank];
        end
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

  // Window select for the next cycle
  // The windows keep their own decoded copy of the active bank's position.
  logic [4:0] window_base [2][3];
  logic [4:0] window_base_next;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int a = 0; a < 3; a++) begin
        window_base[bank][a] = base[bank][4:0] + 5'(a);
      end
    end
  end

  assign next_bank = running && (active_bank ^ switch_window);

  always_comb begin
    case (tick_advance)
      2'd0: window_base_next = window_base[next_bank][0];
      2'd1: window_base_next = window_base[next_bank][1];
      default: window_base_next = window_base[next_bank][2];
    endcase
    if (!running) begin
      window_base_next = '0;
    end
  end

  assign next_head = window_base_next[4:3];
  assign next_offset = window_base_next[2:0];

  // Active window words
  logic [1:0] head_low;
  logic [1:0] head_high;

  assign head_low = word_base[active_bank][1:0];
  assign head_high = head_low + 2'd1;
  assign window_valid = {valid[active_bank][head_high], valid[active_bank][head_low]};
  assign window_offset = base[active_bank][2:0];

  // Invariants
  // They hold once the reset has been seen low and has acted.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
    wait (rst_n === 1'b0);
    @(posedge clk);
    @(posedge clk);
    reset_seen = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && running) begin
      assert (!(shadow_arm && switch_window))
        else $error("shadow armed in the apply cycle");
      assert (tracking[active_bank])
        else $error("active bank does not follow the read position");
      if (switch_window) begin
        assert (tracking[!active_bank] && !settling[!active_bank])
          else $error("switch to a bank that was never loaded");
      end
      assert (!(shadow_arm && write_next))
        else $error("shadow armed before a write cycle");
      assert (word_base[0] == word_last[0] + WORD_W'(word_carry[0]))
        else $error("word carry out of step with the read position");
    end
  end

endmodule
