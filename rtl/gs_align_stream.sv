// One layer's stream of the alignment buffer
//
// Samples are paired into 64-bit words, the even sample of a pair waiting in
// the forming register. A completed word goes straight into the two-word
// prefetch queue while nothing older is in the macro or on its way out, and
// into the macro otherwise. Reads refill the queue in order in the cycles
// that writes leave free. A pop takes its sample from the queue head, from
// the word that a read returns in that cycle, or from the forming register
// while its pair is incomplete.
module gs_align_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        pop,
  output logic [31:0] pop_data,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  // Pairing and pop position
  logic        forming;
  logic [31:0] forming_data;
  logic        odd_head;

  // Prefetch queue
  logic [1:0]  queued;
  logic        queue_head;
  wire  [63:0] queue_word [2];

  // Macro side
  logic        stored_any;
  logic [1:0]  committed;
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic        read_sent;
  logic        read_back;
  logic [63:0] read_data;

  // Pop source
  logic        from_queue;
  logic        head_done;
  logic        free_queue;
  logic        free_return;
  logic [63:0] head_word;

  assign from_queue  = queued != 2'd0;
  assign head_done   = pop && odd_head;
  assign free_queue  = head_done && from_queue;
  assign free_return = head_done && !from_queue;

  always_comb begin
    if (from_queue) begin
      head_word = queue_word[queue_head];
    end else if (read_back) begin
      head_word = read_data;
    end else begin
      head_word = {32'd0, forming_data};
    end
  end

  assign pop_data = odd_head ? head_word[63:32] : head_word[31:0];

  // Word completion and macro access
  // Writes win the port. They come every second cycle at most, because a
  // word needs two pushes. committed counts the words queued, returning and
  // in flight, which may not pass the two queue places.
  logic        complete;
  logic [63:0] new_word;
  logic        bypass;
  logic        write;
  logic        read;

  assign complete = push && forming;
  assign new_word = {push_data, forming_data};
  assign bypass   = complete && !stored_any && !read_sent && !read_back &&
                    (queued != 2'd2 || free_queue);
  assign write    = complete && !bypass;
  assign read     = stored_any && !write && (!committed[1] || head_done);

  // Queue fill
  logic        append;
  logic [63:0] append_word;
  logic        tail;

  assign append      = (read_back && !free_return) || bypass;
  assign append_word = read_back ? read_data : new_word;
  assign tail        = queue_head ^ queued[0];

  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic        slot_clk;
    logic [63:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (append && tail == 1'(k)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= append_word;
    end

    assign queue_word[k] = word;
  end

  // Forming register
  logic forming_clk;

  clock_gate u_forming_gate (
    .clk         (clk),
    .enable      (push && !forming),
    .test_enable (scan_en),
    .gated_clk   (forming_clk)
  );

  always_ff @(posedge forming_clk) begin
    forming_data <= push_data;
  end

  // Control state
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      forming    <= 1'b0;
      odd_head   <= 1'b0;
      queued     <= '0;
      queue_head <= 1'b0;
      committed  <= '0;
      read_sent  <= 1'b0;
      read_back  <= 1'b0;
    end else begin
      forming    <= forming ^ push;
      odd_head   <= odd_head ^ pop;
      queued     <= queued - 2'(free_queue) + 2'(append);
      queue_head <= queue_head ^ free_queue;
      committed  <= committed - 2'(head_done) + 2'(read) + 2'(bypass);
      read_sent  <= read;
      read_back  <= read_sent;
    end
  end

  // Macro addresses
  // The macro holds the words from the read address up to the write
  // address, all 256 when the two are equal and stored_any is set. The next
  // read address is formed ahead, so that write and read, which settle
  // late, only choose.
  logic [7:0] read_next;

  assign read_next = read_address + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      stored_any    <= 1'b0;
      write_address <= '0;
      read_address  <= '0;
    end else begin
      if (write) begin
        stored_any    <= 1'b1;
        write_address <= write_address + 8'd1;
      end else if (read) begin
        stored_any   <= read_next != write_address;
        read_address <= read_next;
      end
    end
  end

  // Macro and its BIST
  logic        bist_busy;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wdata;

  sram_256x64 u_sram (
    .clk         (clk),
    .ce          (write || read),
    .we          (write),
    .addr        (write ? write_address : read_address),
    .wdata       (new_word),
    .rdata       (read_data),
    .bist_active (bist_busy),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  mbist_march #(
    .ADDR_W       (8),
    .DATA_W       (64),
    .READ_LATENCY (2)
  ) u_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .busy      (bist_busy),
    .done      (bist_done),
    .fail      (bist_fail),
    .mem_ce    (bist_ce),
    .mem_we    (bist_we),
    .mem_addr  (bist_addr),
    .mem_wdata (bist_wdata),
    .mem_rdata (read_data)
  );

  // Checks
  // They start once the reset has been seen low and has acted.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
    wait (rst_n === 1'b0);
    @(posedge clk);
    @(posedge clk);
    reset_seen = 1'b1;
  end

  // A pop that finds nothing in the queue or returning must be the even
  // sample of the pair still forming, with nothing held anywhere else.
  a_pop_finds_sample: assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    pop && !from_queue && !read_back |-> forming && !odd_head && !stored_any && !read_sent);
  // Words are read in order, so a write into a full macro would overwrite
  // the oldest word before it was read.
  a_read_before_overwrite: assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    write && !restart |-> !(stored_any && write_address == read_address));
  a_single_port: assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(write && read));
  a_queue_room: assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) append |-> queued != 2'd2 || free_queue);
  a_committed_count: assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    3'(committed) == 3'(queued) + 3'(read_sent) + 3'(read_back) && committed != 2'd3);
  a_empty_macro: assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !stored_any |-> write_address == read_address);
  a_bist_while_held_clear: assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) bist_busy |-> restart);

endmodule
