// Cycle model of the Gemshorn-SRC top around the partition model
package gs_model_pkg;

  import src_model_pkg::*;

  localparam int CARRIERS = 4;
  localparam int ALIGN_CAPACITY = 512;
  localparam int ALIGN_LIMIT = 767;
  localparam int RECORD_DEPTH = 1024;
  localparam int HYPOTHESIS_LIMIT = 1000;
  localparam int RESET_SETTLE = 8;
  localparam int BIST_MAX_CYCLES = 40000;

  // BIST timing at the top, as the specification gives it. A run begins 3
  // cycles after a rising edge of mbist_start is sampled, counted from the
  // cycle in which the bench raises the port, so mbist_done falls 4 cycles
  // and rises 2572 cycles after that. From the register, mbist_done falls 2
  // cycles and rises 2570 cycles after the cycle in which the register file
  // takes the CONTROL write.
  localparam int BIST_PORT_BEGIN = 3;
  localparam int BIST_PORT_FALL = 4;
  localparam int BIST_PORT_CYCLES = 2572;
  localparam int BIST_WRITE_FALL = 2;
  localparam int BIST_WRITE_CYCLES = 2570;

  localparam bit [31:0] ID_VALUE = 32'h4753_0002;

  // register offsets
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CONTROL = 12'h004;
  localparam bit [11:0] ADDR_BIST = 12'h008;
  localparam bit [11:0] ADDR_CARRIER = 12'h100;
  localparam bit [4:0] REG_STEP = 5'h00;
  localparam bit [4:0] REG_DEPTH = 5'h04;
  localparam bit [4:0] REG_OFFSET = 5'h08;
  localparam bit [4:0] REG_ALIGN = 5'h0C;
  localparam bit [4:0] REG_GAIN = 5'h10;
  localparam bit [4:0] REG_JUMP = 5'h14;
  localparam bit [4:0] REG_FLAGS = 5'h18;
  localparam bit [4:0] REG_SLIPS = 5'h1C;

  localparam int FLAG_OVERFLOW = 0;
  localparam int FLAG_UNDERFLOW = 1;
  localparam int FLAG_DROPPED = 2;
  localparam int FLAG_ALIGN = 3;
  localparam int FLAG_SLIP = 4;

  typedef struct packed {
    bit        valid;
    bit [63:0] data;
    bit        optional;
  } slot_t;

  typedef struct {
    int        id;
    bit [11:0] addr;
    bit [31:0] data;
  } write_t;

  // settings as they leave the register file
  typedef struct packed {
    bit        enable;
    bit [24:0] step;
    bit [8:0]  depth;
    bit [23:0] offset;
    bit [4:0]  kp;
    bit [4:0]  ki;
    bit        jump_valid;
    bit [9:0]  jump;
  } settings_t;

  typedef struct packed {
    bit        valid;
    bit [23:0] slope;
  } pilot_t;

  typedef struct packed {
    bit        valid;
    bit [63:0] data;
  } sample_t;

  // Small generator shared by bench and model, so that every simulator sees
  // the same stimulus.
  class gs_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 1;
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      return limit == 0 ? 0 : int'(next() % limit);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  function automatic bit [31:0] carrier_addr(int carrier, bit [4:0] offset);
    return 32'(ADDR_CARRIER + 12'(carrier * 32) + 12'(offset));
  endfunction

  function automatic int clamp_delay(bit [9:0] align);
    return align > ALIGN_LIMIT ? ALIGN_LIMIT : int'(align);
  endfunction

  // Partition model adapter. The partition model holds the partition input
  // register, so it is clocked with the values on the partition ports.
  class gs_partition;
    src_carrier_model core;
    int               idle_cycles;

    function new(bit fresh = 1);
      carrier_in_t in = '0;
      idle_cycles = 0;
      if (!fresh) return;
      core = new();
      repeat (3) core.clock(in);
    endfunction

    function gs_partition copy();
      gs_partition other = new(0);
      other.core = core.copy();
      other.idle_cycles = idle_cycles;
      return other;
    endfunction

    // Outputs of this cycle, then the edge that ends it
    function void step(bit rst_n, settings_t cfg, sample_t ddc, pilot_t pilot, output sample_t out,
                       output bit [3:0] status);
      carrier_in_t in = '0;
      out.valid = core.out.out_valid;
      out.data = core.out.out_valid ? core.out.out_data : 64'h0;
      status = {core.out.sts_slip, core.out.sts_jump_dropped, core.out.sts_underflow,
                core.out.sts_overflow};
      in.rst_n = rst_n;
      in.ddc_valid = ddc.valid;
      in.ddc_data = ddc.data;
      in.pilot_valid = pilot.valid;
      in.pilot_slope = pilot.slope;
      in.cfg_enable = cfg.enable;
      in.cfg_step = cfg.step;
      in.cfg_depth = cfg.depth;
      in.cfg_offset = cfg.offset;
      in.cfg_kp = cfg.kp;
      in.cfg_ki = cfg.ki;
      in.cfg_jump_valid = cfg.jump_valid;
      in.cfg_jump = cfg.jump;
      core.clock(in);
      idle_cycles = cfg.enable ? 0 : idle_cycles + 1;
    endfunction

    // equal partitions give equal keys
    function longint key();
      longint value;
      if (idle_cycles >= 3) return 1;
      value = core.samples * 131 + core.pos[0] * 17 + core.pos[1] * 7 + core.frac[0] * 3 +
              core.frac[1] + core.step_now * 29 + core.loop.integral * 37;
      if (core.pending != PENDING_NONE)
        value += (longint'(core.pending) * 1000003 + core.pending_from - core.cycle) * 7919 + core.pending_amount;
      return value;
    endfunction

    // Two partitions that have both been disabled for a few cycles will act
    // alike from the next start on, whatever their history.
    function bit same(gs_partition other);
      src_carrier_model a = core;
      src_carrier_model b = other.core;
      longint shift = b.cycle - a.cycle;
      if (a.rst_local != b.rst_local || a.rst_input != b.rst_input || a.known != b.known) return 0;
      if (a.out != b.out || a.r != b.r || a.enabled_before != b.enabled_before) return 0;
      if (idle_cycles >= 3 && other.idle_cycles >= 3) return 1;
      if (a.samples != b.samples || a.pos[0] != b.pos[0] || a.pos[1] != b.pos[1] ||
          a.frac[0] != b.frac[0] || a.frac[1] != b.frac[1] || a.target != b.target ||
          a.depth != b.depth || a.step_now != b.step_now)
        return 0;
      if (a.loop.nominal != b.loop.nominal || a.loop.integral != b.loop.integral ||
          a.loop.step != b.loop.step)
        return 0;
      if (a.pending != b.pending) return 0;
      if (a.pending != PENDING_NONE &&
          (a.pending_amount != b.pending_amount || a.pending_from + shift != b.pending_from))
        return 0;
      if (a.step_due_cycle.size() != b.step_due_cycle.size()) return 0;
      foreach (a.step_due_cycle[i])
        if (a.step_due_cycle[i] + shift != b.step_due_cycle[i] ||
            a.step_due_value[i] != b.step_due_value[i])
          return 0;
      for (int k = 0; k < OUTPUT_DELAY; k++)
        if (a.line[k].valid != b.line[k].valid || a.line[k].data != b.line[k].data) return 0;
      for (longint index = a.samples - HISTORY - 8; index < a.samples; index++) begin
        int slot = int'(index & 2047);
        if (index < 0) continue;
        if (a.history_tag[slot] != b.history_tag[slot] || a.history[slot] != b.history[slot]) return 0;
      end
      return 1;
    endfunction

    function string problem();
      return core.problem;
    endfunction
  endclass

  // One carrier's path through the top, for one guess of when the pending
  // register write or reset took effect.
  class gs_path;
    int        carrier;

    // register file
    bit        enable;
    bit [24:0] step;
    bit [8:0]  depth;
    bit [23:0] offset;
    bit [9:0]  align;
    bit [4:0]  kp;
    bit [4:0]  ki;
    bit [9:0]  jump;
    bit [4:0]  flags;
    bit [15:0] slips;
    bit        jump_pulse;
    bit        enable_last;
    int        delay;

    // link stages
    settings_t settings_link [2];
    sample_t   ddc_link [1];
    pilot_t    pilot_link [3];
    bit [3:0]  status_link [2];
    sample_t   out_link [2];

    // alignment buffer
    longint    held_cycle [$];
    bit [63:0] held_data [$];
    bit [63:0] held_hash;
    slot_t     stage [4];

    gs_partition part;

    // guesses
    bit        pending;
    write_t    write;
    bit        land_now;
    bit        reset_pending;
    bit        reset_now;
    bit        in_reset;
    int        landed_id;
    int        reset_epoch;

    longint    last_ddc_cycle;
    longint    last_out_cycle;

    // per-cycle register state for reads
    bit [21:0] record [RECORD_DEPTH];
    longint    record_cycle [RECORD_DEPTH];

    function new(int carrier_index);
      carrier = carrier_index;
      clear_state();
      last_ddc_cycle = -1000;
      last_out_cycle = -1000;
      landed_id = -1;
      reset_epoch = 0;
      pending = 0;
      land_now = 0;
      reset_pending = 0;
      reset_now = 0;
      in_reset = 0;
      write = '{id: -1, addr: 0, data: 0};
      foreach (record_cycle[i]) record_cycle[i] = -1;
    endfunction

    function void clear_state();
      enable = 0;
      step = 25'h100_0000;
      depth = 9'd64;
      offset = 0;
      align = 0;
      kp = 5'd8;
      ki = 5'd16;
      jump = 0;
      flags = 0;
      slips = 0;
      jump_pulse = 0;
      enable_last = 0;
      delay = 0;
      foreach (settings_link[i]) settings_link[i] = '{default: 0};
      foreach (ddc_link[i]) ddc_link[i] = '{default: 0};
      foreach (pilot_link[i]) pilot_link[i] = '{default: 0};
      foreach (status_link[i]) status_link[i] = 0;
      foreach (out_link[i]) out_link[i] = '{default: 0};
      held_cycle.delete();
      held_data.delete();
      held_hash = 0;
      foreach (stage[i]) stage[i] = '{default: 0};
      part = new();
    endfunction

    function gs_path copy();
      gs_path other = new this;
      other.part = part.copy();
      return other;
    endfunction

    function slot_t predict();
      slot_t result = stage[3];
      if (!enable || in_reset) result = '{default: 0};
      return result;
    endfunction

    function settings_t settings();
      settings_t value;
      value.enable = enable;
      value.step = step;
      value.depth = depth;
      value.offset = offset;
      value.kp = kp;
      value.ki = ki;
      value.jump_valid = jump_pulse;
      value.jump = jump;
      return value;
    endfunction

    // Register write as it lands in this carrier's part of the register file
    function void apply_write(write_t w, bit bist_busy, bit [4:0] events);
      bit [11:0] addr = {w.addr[11:2], 2'b00};
      if (addr == ADDR_CONTROL) begin
        if (w.data[8]) enable = 0;
        else if (!bist_busy) enable = w.data[carrier];
        return;
      end
      if (addr[11:7] != 5'b00010 || addr[6:5] != carrier[1:0]) return;
      case (addr[4:0])
        REG_STEP: step = w.data[24:0];
        REG_DEPTH: depth = w.data[8:0];
        REG_OFFSET: offset = w.data[23:0];
        REG_ALIGN: align = w.data[9:0];
        REG_GAIN: begin
          kp = w.data[4:0];
          ki = w.data[12:8];
        end
        REG_JUMP: begin
          jump = w.data[9:0];
          jump_pulse = 1;
        end
        REG_FLAGS: flags = (flags & ~w.data[4:0]) | events;
        default: ;
      endcase
    endfunction

    // One core cycle. Returns the alignment overflow event for the log.
    function bit step_cycle(longint cycle, sample_t ddc_port, pilot_t pilot_port, bit bist_busy);
      sample_t   part_out;
      bit [3:0]  status;
      slot_t     popped;
      bit [4:0]  events;
      bit        overflow;
      bit        rise;

      record[cycle % RECORD_DEPTH] = {enable, flags, slips};
      record_cycle[cycle % RECORD_DEPTH] = cycle;

      if (in_reset) begin
        if (land_now) land_now = 0;
        return 0;
      end

      part.step(1'b1, settings_link[1], ddc_link[0], pilot_link[2], part_out, status);

      if (ddc_port.valid) last_ddc_cycle = cycle;
      if (part_out.valid) last_out_cycle = cycle;

      // alignment buffer
      popped = '{default: 0};
      overflow = 0;
      rise = enable && !enable_last;
      if (rise) delay = clamp_delay(align);
      if (!enable) begin
        held_cycle.delete();
        held_data.delete();
        held_hash = 0;
        foreach (stage[i]) stage[i] = '{default: 0};
      end else begin
        if (held_cycle.size() > 0 && held_cycle[0] + delay == cycle) begin
          popped.valid = 1;
          popped.data = held_data.pop_front();
          held_hash -= held_key(held_cycle.pop_front(), popped.data);
        end
        if (out_link[1].valid) begin
          if (held_cycle.size() + 1 > ALIGN_CAPACITY) begin
            overflow = 1;
            held_cycle.delete();
            held_data.delete();
            held_hash = 0;
            // Samples already replayed may or may not be dropped with the rest.
            if (popped.valid) popped.optional = 1;
            foreach (stage[i]) if (stage[i].valid) stage[i].optional = 1;
          end else if (delay == 0) begin
            popped.valid = 1;
            popped.data = out_link[1].data;
          end else begin
            held_cycle.push_back(cycle);
            held_data.push_back(out_link[1].data);
            held_hash += held_key(cycle, out_link[1].data);
          end
        end
      end
      stage[3] = stage[2];
      stage[2] = stage[1];
      stage[1] = stage[0];
      stage[0] = popped;

      // status
      events = {status_link[1][3], overflow, status_link[1][2:0]};
      if (status_link[1][3]) slips++;
      if (rise) slips = 0;
      if (land_now && {write.addr[11:2], 2'b00} == carrier_addr(carrier, REG_FLAGS))
        apply_write(write, bist_busy, events);
      else
        flags |= events;

      // link stages
      out_link[1] = out_link[0];
      out_link[0] = part_out;
      status_link[1] = status_link[0];
      status_link[0] = status;
      settings_link[1] = settings_link[0];
      settings_link[0] = settings();
      ddc_link[0] = ddc_port;
      pilot_link[2] = pilot_link[1];
      pilot_link[1] = pilot_link[0];
      pilot_link[0] = pilot_port;
      jump_pulse = 0;
      enable_last = enable;

      if (land_now) begin
        if ({write.addr[11:2], 2'b00} != carrier_addr(carrier, REG_FLAGS))
          apply_write(write, bist_busy, 0);
        land_now = 0;
        pending = 0;
        landed_id = write.id;
      end
      return overflow;
    endfunction

    function void enter_reset();
      clear_state();
      in_reset = 1;
      reset_epoch++;
      pending = 0;
      land_now = 0;
      landed_id = -1;
    endfunction

    // Register state seen by a read sampled in some cycle of [first, last]
    function bit read_matches(bit [11:0] addr, bit [31:0] value, longint first, longint last);
      bit [11:0] word = {addr[11:2], 2'b00};
      for (longint c = first; c <= last; c++) begin
        int index = int'(c % RECORD_DEPTH);
        bit [21:0] entry;
        if (record_cycle[index] != c) continue;
        entry = record[index];
        if (word == ADDR_CONTROL) begin
          if (value[carrier] == entry[21]) return 1;
        end else if (word == carrier_addr(carrier, REG_FLAGS)) begin
          if (value == {27'h0, entry[20:16]}) return 1;
        end else if (word == carrier_addr(carrier, REG_SLIPS)) begin
          if (value == {16'h0, entry[15:0]}) return 1;
        end
      end
      return 0;
    endfunction

    function bit [31:0] read_setting(bit [4:0] offset_in_block);
      case (offset_in_block)
        REG_STEP: return {7'h0, step};
        REG_DEPTH: return {23'h0, depth};
        REG_OFFSET: return {8'h0, offset};
        REG_ALIGN: return {22'h0, align};
        REG_GAIN: return {19'h0, ki, 3'h0, kp};
        REG_JUMP: return {22'h0, jump};
        default: return 0;
      endcase
    endfunction

    function bit [63:0] held_key(longint entered, bit [63:0] data);
      return (data ^ 64'(entered)) * 64'h9e37_79b9_7f4a_7c15;
    endfunction

    function longint key();
      longint value = part.key();
      value = value * 31 + longint'(held_hash);
      value = value * 31 + {enable, flags, slips, in_reset, jump_pulse, enable_last};
      value = value * 31 + held_cycle.size();
      value = value * 31 + (enable ? delay : 0);
      return value;
    endfunction

    function bit same(gs_path other);
      if (pending != other.pending || reset_pending != other.reset_pending || land_now || other.land_now)
        return 0;
      if ({enable, step, depth, offset, align, kp, ki, jump, flags, slips, jump_pulse,
           enable_last, in_reset} !=
          {other.enable, other.step, other.depth, other.offset, other.align, other.kp,
           other.ki, other.jump, other.flags, other.slips, other.jump_pulse,
           other.enable_last, other.in_reset})
        return 0;
      if (enable && delay != other.delay) return 0;
      if (settings_link[0] != other.settings_link[0] || settings_link[1] != other.settings_link[1] ||
          ddc_link[0] != other.ddc_link[0] || pilot_link[0] != other.pilot_link[0] ||
          pilot_link[1] != other.pilot_link[1] || pilot_link[2] != other.pilot_link[2] ||
          status_link[0] != other.status_link[0] || status_link[1] != other.status_link[1] ||
          out_link[0] != other.out_link[0] || out_link[1] != other.out_link[1])
        return 0;
      foreach (stage[i]) if (stage[i] != other.stage[i]) return 0;
      if (held_cycle.size() != other.held_cycle.size() || !part.same(other.part)) return 0;
      foreach (held_cycle[i])
        if (held_cycle[i] != other.held_cycle[i] || held_data[i] != other.held_data[i]) return 0;
      return 1;
    endfunction
  endclass

  typedef gs_path gs_path_list [$];

  // The whole top: four carriers, each with its live guesses, and the BIST
  // and reset state that the bench can only bound in time.
  class gs_model;
    gs_path    paths [CARRIERS][$];
    longint    cycle;
    int        errors;
    bit [3:0]  failed_carriers;
    int        overflow_events [CARRIERS];
    int        ticks [CARRIERS];

    // write in flight
    bit        write_open;
    bit        write_optional;
    write_t    write;
    longint    write_first;
    longint    write_deadline;
    bit [CARRIERS-1:0] write_forks;
    longint    quiet_from [CARRIERS];
    longint    quiet_until [CARRIERS];

    // core reset
    bit        reset_low;
    longint    reset_fall;
    longint    reset_rise;
    longint    reset_count;

    // BIST
    bit        bist_busy;
    bit        bist_window;
    bit        bist_from_port;
    longint    bist_start_first;
    longint    bist_start_last;
    bit        bist_done_expected;
    bit        bist_fault;
    bit        bist_run_fault;
    bit        bist_shown_fault;
    bit        bist_fail_wrong;
    bit        bist_done_last;
    longint    bist_begin;
    longint    bist_end;
    longint    bist_prev_end;
    bit        bist_prev_known;
    bit        bist_fell;
    longint    bist_rise;
    int        bist_runs;
    bit [2:0]  bist_record [RECORD_DEPTH];
    longint    bist_record_cycle [RECORD_DEPTH];

    int        verbose;

    function new();
      for (int n = 0; n < CARRIERS; n++) begin
        gs_path path = new(n);
        paths[n].push_back(path);
      end
      cycle = 0;
      errors = 0;
      failed_carriers = 0;
      write_open = 0;
      write_optional = 0;
      write_first = 0;
      write_deadline = -1;
      write_forks = 0;
      reset_low = 0;
      reset_fall = -1000;
      reset_rise = -1000;
      reset_count = 0;
      bist_busy = 0;
      bist_window = 0;
      bist_from_port = 0;
      bist_done_expected = 0;
      bist_fault = 0;
      bist_run_fault = 0;
      bist_shown_fault = 0;
      bist_fail_wrong = 0;
      bist_done_last = 0;
      bist_start_first = 0;
      bist_start_last = -1;
      bist_clear_run();
      bist_rise = -1;
      bist_runs = 0;
      foreach (bist_record_cycle[i]) bist_record_cycle[i] = -1;
      verbose = 0;
      foreach (ticks[i]) ticks[i] = 0;
      foreach (quiet_until[i]) quiet_until[i] = -1;
      foreach (quiet_from[i]) quiet_from[i] = -1;
      foreach (overflow_events[i]) overflow_events[i] = 0;
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    endfunction

    function bit any_enabled(int carrier);
      for (int i = 0; i < paths[carrier].size(); i++) if (paths[carrier][i].enable) return 1;
      return 0;
    endfunction

    function bit all_disabled(int carrier);
      for (int i = 0; i < paths[carrier].size(); i++) if (paths[carrier][i].enable) return 0;
      return 1;
    endfunction

    // No input for a while and no tick coming out: the carrier issues no tick
    // until new samples arrive, so the landing cycle of a jump does not
    // matter as long as the input stays away a little longer.
    function bit quiet(int carrier);
      for (int i = 0; i < paths[carrier].size(); i++)
        if (cycle - paths[carrier][i].last_ddc_cycle < 64 || cycle - paths[carrier][i].last_out_cycle < 32)
          return 0;
      return 1;
    endfunction

    function int guesses(int carrier);
      return paths[carrier].size();
    endfunction

    // A register write whose landing time can change what the core does is
    // tried in every cycle of its window, on every carrier it touches.
    function bit write_touches(int carrier, write_t w);
      bit [11:0] addr = {w.addr[11:2], 2'b00};
      gs_path    path = paths[carrier][0];
      if (addr == ADDR_CONTROL) begin
        if (w.data[8]) return any_enabled(carrier);
        if (bist_busy) return 0;
        for (int i = 0; i < paths[carrier].size(); i++)
          if (paths[carrier][i].enable != w.data[carrier]) return 1;
        return 0;
      end
      if (addr[11:7] != 5'b00010 || addr[6:5] != carrier[1:0]) return 0;
      case (addr[4:0])
        REG_GAIN: return any_enabled(carrier) || write_optional;
        REG_JUMP: return any_enabled(carrier) && !quiet(carrier) || write_optional;
        REG_FLAGS: return w.data[4:0] != 0;
        REG_STEP, REG_DEPTH, REG_OFFSET, REG_ALIGN: return write_optional;
        default: return 0;
      endcase
    endfunction

    function void write_begin(int id, bit [11:0] addr, bit [31:0] data);
      write.id = id;
      write.addr = addr;
      write.data = data;
      write_open = 1;
      write_optional = 0;
      write_first = cycle;
      write_deadline = -1;
      for (int n = 0; n < CARRIERS; n++) begin
        write_forks[n] = write_touches(n, write);
        // The bench holds the input of a quiet carrier off until the jump is in.
        if (!write_forks[n] && {addr[11:2], 2'b00} == carrier_addr(n, REG_JUMP) && any_enabled(n)) begin
          quiet_from[n] = cycle;
          quiet_until[n] = cycle + 1000000;
        end
        for (int i = 0; i < paths[n].size(); i++) begin
          paths[n][i].write = write;
          paths[n][i].pending = write_forks[n];
        end
      end
      if ({addr[11:2], 2'b00} == ADDR_CONTROL && data[8]) begin
        bist_replace();
        bist_window = 1;
        bist_busy = 1;
        bist_from_port = 0;
        bist_start_first = cycle;
        bist_start_last = -1;
      end
    endfunction

    // pslverr: the write never took effect. optional: the bus was reset in
    // the middle, so it may land late or not at all.
    function void write_end(bit error, bit optional);
      if (!write_open) return;
      for (int n = 0; n < CARRIERS; n++)
        if (quiet_until[n] > cycle + 84) quiet_until[n] = optional ? cycle + 84 : cycle + 20;
      if (optional) begin
        write_optional = 1;
        write_deadline = cycle + 64;
        for (int n = 0; n < CARRIERS; n++) begin
          if (!write_forks[n] && write_touches(n, write)) begin
            write_forks[n] = 1;
            for (int i = 0; i < paths[n].size(); i++) paths[n][i].pending = 1;
          end
        end
        return;
      end
      write_open = 0;
      for (int n = 0; n < CARRIERS; n++) begin
        gs_path kept [$];
        for (int i = 0; i < paths[n].size(); i++) begin
          gs_path path = paths[n][i];
          if (error) begin
            if (path.landed_id == write.id) continue;
            path.pending = 0;
          end else if (write_forks[n]) begin
            if (path.pending) continue;
          end else if (!reset_touched()) begin
            path.apply_write(write, bist_busy, 0);
          end
          kept.push_back(path);
        end
        if (kept.size() == 0) begin
          fail($sformatf("carrier %0d: no landing cycle of the write of 0x%08h to 0x%03h fits",
                         n, write.data, write.addr));
          kept.push_back(paths[n][0]);
          kept[0].pending = 0;
        end
        paths[n] = kept;
      end
      if ({write.addr[11:2], 2'b00} == ADDR_CONTROL && write.data[8]) begin
        if (error) begin
          bist_window = 0;
          bist_busy = 0;
        end else begin
          bist_start_last = cycle;
        end
      end
    endfunction

    function bit reset_touched();
      return reset_low || reset_rise >= write_first;
    endfunction

    function void bist_port_start();
      bist_replace();
      bist_window = 1;
      bist_busy = 1;
      bist_from_port = 1;
      bist_start_first = cycle;
      bist_start_last = cycle + 6;
      bist_begin = cycle + BIST_PORT_BEGIN;
      bist_end = cycle + BIST_PORT_CYCLES;
      for (int n = 0; n < CARRIERS; n++) begin
        if (!any_enabled(n)) continue;
        for (int i = 0; i < paths[n].size(); i++) begin
          paths[n][i].write.id = -2;
          paths[n][i].write.addr = ADDR_CONTROL;
          paths[n][i].write.data = 32'h100;
          paths[n][i].pending = 1;
        end
      end
    endfunction

    // One core cycle: check the outputs of this cycle against every guess,
    // keep the guesses that match, and advance them.
    function void step(bit rst_n, sample_t ddc [CARRIERS], pilot_t pilot [CARRIERS],
                       bit [3:0] fft_valid, bit [255:0] fft_data, bit mbist_done,
                       bit mbist_fail, bit check);
      // reset edges, as seen by the synchronizer at the end of this cycle
      if (!rst_n && !reset_low) begin
        reset_low = 1;
        reset_fall = cycle;
        reset_count++;
        for (int n = 0; n < CARRIERS; n++)
          for (int i = 0; i < paths[n].size(); i++) paths[n][i].reset_pending = 1;
        bist_window = 0;
        bist_busy = 0;
        bist_from_port = 0;
        bist_done_expected = 0;
        bist_clear_run();
      end
      if (rst_n && reset_low) begin
        reset_low = 0;
        reset_rise = cycle;
      end

      check_bist(mbist_done, mbist_fail, check);

      for (int n = 0; n < CARRIERS; n++) begin
        gs_path kept [$];
        gs_path spawned [$];
        slot_t  expected;
        bit     valid = fft_valid[n];
        bit [63:0] data = fft_data[64*n +: 64];

        if (ddc[n].valid && cycle > quiet_from[n] && cycle < quiet_until[n])
          fail($sformatf("carrier %0d: input resumed too soon after a jump written while idle", n));

        // fork guesses whose write or reset may take effect in this cycle
        for (int i = 0; i < paths[n].size(); i++) begin
          gs_path path = paths[n][i];
          if (path.reset_pending) begin
            gs_path other = path.copy();
            other.reset_pending = 0;
            other.reset_now = 1;
            spawned.push_back(other);
            if (cycle >= reset_fall + RESET_SETTLE) continue;
          end
          if (path.pending && !path.in_reset) begin
            gs_path other = path.copy();
            other.land_now = 1;
            spawned.push_back(other);
          end
          spawned.push_back(path);
        end

        // compare
        foreach (spawned[i]) begin
          slot_t p = spawned[i].predict();
          bit    match = p.valid ? (valid && data == p.data) : (!valid && data == 0);
          if (!match && p.optional && !valid && data == 0) match = 1;
          if (match || !check || failed_carriers[n]) kept.push_back(spawned[i]);
        end
        if (kept.size() == 0) begin
          expected = spawned[spawned.size() - 1].predict();
          fail($sformatf("carrier %0d: fft_valid %0b data %016h, expected %0b %016h (%0d guesses)",
                         n, valid, data, expected.valid, expected.data, spawned.size()));
          failed_carriers[n] = 1;
          kept = spawned;
        end

        // advance
        foreach (kept[i]) begin
          gs_path path = kept[i];
          if (path.reset_now) begin
            path.reset_now = 0;
            path.enter_reset();
          end
          if (path.in_reset && !reset_low && cycle > reset_rise) path.in_reset = 0;
          if (path.step_cycle(cycle, ddc[n], pilot[n], bist_busy) && i == 0)
            overflow_events[n]++;
        end
        if (valid) ticks[n]++;

        // a guess that reached a case the partition model cannot judge
        begin
          gs_path clean [$];
          foreach (kept[i]) if (kept[i].part.problem() == "") clean.push_back(kept[i]);
          if (clean.size() == 0) begin
            fail($sformatf("carrier %0d: partition model: %s", n, kept[0].part.problem()));
            foreach (kept[i]) kept[i].part.core.problem = "";
          end else begin
            kept = clean;
          end
        end

        // guesses that never took their write in the window
        if (write_optional && write_deadline >= 0 && cycle >= write_deadline) begin
          foreach (kept[i]) kept[i].pending = 0;
        end

        paths[n] = kept.size() > 32 || kept.size() > 1 && cycle % 8 == 0 ? merge(kept) : kept;
        if (paths[n].size() > HYPOTHESIS_LIMIT) begin
          fail($sformatf("carrier %0d: %0d timing guesses are still open", n, paths[n].size()));
          paths[n] = '{paths[n][0]};
        end
      end
      if (write_optional && write_deadline >= 0 && cycle >= write_deadline) begin
        write_optional = 0;
        write_open = 0;
      end
      bist_record[cycle % RECORD_DEPTH] = {bist_done_expected && !bist_busy && bist_shown_fault, bist_busy,
                                           bist_done_expected && !bist_busy};
      bist_record_cycle[cycle % RECORD_DEPTH] = cycle;
      cycle++;
    endfunction

    // Guesses that have become equal in every respect are kept once. Keys
    // sort them first, so that only likely twins are compared in full.
    function gs_path_list merge(gs_path list [$]);
      gs_path result [$];
      longint keys [$];
      int     first [longint];
      foreach (list[i]) begin
        longint key = list[i].key();
        bit     duplicate = 0;
        if (first.exists(key)) begin
          for (int j = first[key]; j < result.size(); j++) begin
            if (keys[j] == key && result[j].same(list[i])) begin
              duplicate = 1;
              break;
            end
          end
        end else begin
          first[key] = result.size();
        end
        if (!duplicate) begin
          result.push_back(list[i]);
          keys.push_back(key);
        end
      end
      return result;
    endfunction

    function void bist_clear_run();
      bist_begin = -1;
      bist_end = -1;
      bist_prev_end = -1;
      bist_prev_known = 1;
      bist_fell = 0;
    endfunction

    // A start takes over mbist_done from the run it replaces. Until the start
    // clears it, mbist_done keeps that run's level, which rises at its end if
    // the end comes first. A run whose end is not known yet leaves it open.
    // The new run has a faulty macro if bist_fault is set as it starts.
    function void bist_replace();
      bit known = 1;
      longint prev_end = -1;
      if (bist_busy) begin
        if (bist_end < 0 || bist_from_port && cycle - bist_start_first < BIST_PORT_FALL) known = 0;
        else prev_end = bist_end;
        if (known) bist_shown_fault = bist_run_fault;
        bist_done_expected = 0;
      end
      bist_clear_run();
      bist_prev_end = prev_end;
      bist_prev_known = known;
      bist_run_fault = bist_fault;
    endfunction

    function void bist_finish(bit done);
      bist_from_port = 0;
      bist_busy = 0;
      bist_window = 0;
      bist_done_expected = done;
      if (done) begin
        bist_rise = cycle;
        bist_runs++;
        bist_shown_fault = bist_run_fault;
      end
      bist_clear_run();
    endfunction

    // A port start is timed to the cycle. A start from the register lands
    // somewhere in its write's window, so the rise is bounded by that window,
    // unless mbist_done was high and its fall shows the begin cycle. After a
    // wrong level the run is judged no further.
    // mbist_fail is 0 while mbist_done is 0. With mbist_done it is set
    // exactly when the run that mbist_done reports had a faulty macro, and
    // a wrong level is reported once.
    function void check_bist(bit done, bit fail_out, bit check);
      bit settled = check && cycle >= reset_fall + RESET_SETTLE;
      bit starting = bist_window && (bist_start_last < 0 || cycle <= bist_start_last + RESET_SETTLE);
      bit old_level = bist_done_expected || bist_prev_end >= 0 && cycle >= bist_prev_end;
      bit fail_expected;
      longint age = cycle - bist_start_first;

      if (settled && bist_from_port) begin
        bit expected = age < BIST_PORT_FALL ? old_level : cycle >= bist_end;
        if (done != expected && (age >= BIST_PORT_FALL || bist_prev_known)) begin
          fail($sformatf("mbist_done is %0b %0d cycles after the port start, expected %0b", done, age, expected));
          if (age >= BIST_PORT_FALL) bist_finish(done);
        end else if (age >= BIST_PORT_FALL && expected) begin
          bist_finish(1);
        end

      // register start in flight
      end else if (settled && starting && bist_busy) begin
        if (bist_done_last && !done && !bist_fell) begin
          bist_fell = 1;
          bist_begin = cycle - BIST_WRITE_FALL + 1;
          bist_end = cycle - BIST_WRITE_FALL + BIST_WRITE_CYCLES;
          if (age < BIST_WRITE_FALL || bist_start_last >= 0 && cycle > bist_start_last + BIST_WRITE_FALL)
            fail($sformatf("mbist_done fell %0d cycles after the start write began and %0d after it ended",
                           age, cycle - bist_start_last));
        end else if (done && (bist_fell || bist_prev_known && !old_level)) begin
          fail($sformatf("mbist_done is 1 %0d cycles after the start write began, expected %0b", age,
                         bist_fell ? 1'b0 : old_level));
          bist_finish(done);
        end

      end else if (settled && bist_busy) begin
        if (done && !bist_done_last) begin
          if (bist_end >= 0 && cycle != bist_end)
            fail($sformatf("mbist_done rose %0d cycles after it fell for the start write, expected %0d",
                           cycle - bist_begin - 1, bist_end - bist_begin - 1));
          else if (age < BIST_WRITE_CYCLES || bist_start_last >= 0 && cycle > bist_start_last + BIST_WRITE_CYCLES)
            fail($sformatf("mbist_done rose %0d cycles after the start write began and %0d after it ended",
                           age, cycle - bist_start_last));
          bist_finish(1);
        end else if (done) begin
          fail("mbist_done did not fall when BIST started");
          bist_finish(1);
        end else if (bist_end >= 0 && cycle >= bist_end) begin
          fail($sformatf("mbist_done is still 0 %0d cycles after it fell for the start write",
                         cycle - bist_begin - 1));
          bist_finish(0);
        end else if (bist_start_last >= 0 && cycle > bist_start_last + BIST_WRITE_CYCLES ||
                     age > BIST_MAX_CYCLES) begin
          fail("BIST has not finished");
          bist_finish(0);
        end

      end else if (settled && !starting && done != bist_done_expected) begin
        fail($sformatf("mbist_done is %0b, expected %0b", done, bist_done_expected));
        bist_done_expected = done;
      end

      fail_expected = done && bist_shown_fault;
      if (settled && fail_out != fail_expected && !bist_fail_wrong) begin
        if (!done) fail("mbist_fail is set while mbist_done is 0");
        else fail($sformatf("mbist_fail is %0b with mbist_done, expected %0b", fail_out, fail_expected));
      end
      bist_fail_wrong = settled && fail_out != fail_expected;
      bist_done_last = done;
    endfunction

    // Check a completed read sampled by the core in some cycle of [first, last].
    function void read_check(bit [11:0] addr, bit [31:0] value, longint first, longint last);
      bit [11:0] word = {addr[11:2], 2'b00};
      if (word == ADDR_ID) begin
        if (value != ID_VALUE) fail($sformatf("ID reads 0x%08h", value));
        return;
      end
      if (word == ADDR_CONTROL) begin
        if (value[31:4] != 0) fail($sformatf("CONTROL reads 0x%08h", value));
        for (int n = 0; n < CARRIERS; n++) prune_reads(n, addr, value, first, last);
        return;
      end
      if (word == ADDR_BIST) begin
        bit found = 0;
        if (value[31:3] != 0) fail($sformatf("BIST reads 0x%08h", value));
        for (longint c = first - 4; c <= last + 4; c++) begin
          int index = int'(c % RECORD_DEPTH);
          if (c < 0 || bist_record_cycle[index] != c) continue;
          if (value[2:0] == {bist_record[index][2], bist_record[index][0], bist_record[index][1]}) found = 1;
        end
        if (!found) fail($sformatf("BIST reads 0x%08h", value));
        return;
      end
      if (word >= ADDR_CARRIER && word < ADDR_CARRIER + 12'h080) begin
        int n = (word - ADDR_CARRIER) / 32;
        bit [4:0] offset_in_block = word[4:0];
        if (offset_in_block == REG_FLAGS || offset_in_block == REG_SLIPS) begin
          prune_reads(n, addr, value, first, last);
        end else begin
          bit found = 0;
          for (int i = 0; i < paths[n].size(); i++) if (paths[n][i].read_setting(offset_in_block) == value) found = 1;
          if (!found)
            fail($sformatf("carrier %0d: register 0x%03h reads 0x%08h, expected 0x%08h", n, word,
                           value, paths[n][0].read_setting(offset_in_block)));
          else if (paths[n].size() > 1) begin
            gs_path kept [$];
            for (int i = 0; i < paths[n].size(); i++)
              if (paths[n][i].read_setting(offset_in_block) == value) kept.push_back(paths[n][i]);
            paths[n] = kept;
          end
        end
        return;
      end
      if (value != 0) fail($sformatf("unmapped address 0x%03h reads 0x%08h", addr, value));
    endfunction

    function void prune_reads(int n, bit [11:0] addr, bit [31:0] value, longint first, longint last);
      gs_path kept [$];
      for (int i = 0; i < paths[n].size(); i++)
        if (paths[n][i].read_matches(addr, value, first, last)) kept.push_back(paths[n][i]);
      if (kept.size() == 0) begin
        bit [21:0] entry = paths[n][0].record[last % RECORD_DEPTH];
        fail($sformatf("carrier %0d: register 0x%03h reads 0x%08h, expected enable %0b flags 0x%02h slips %0d",
                       n, addr, value, entry[21], entry[20:16], entry[15:0]));
        return;
      end
      paths[n] = kept;
    endfunction

    // State of the first guess, for the stimulus
    function gs_path lead(int carrier);
      return paths[carrier][0];
    endfunction
  endclass

endpackage
