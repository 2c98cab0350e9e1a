module fetch_unit #(
  parameter int MISS_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [9:0]   req_line,
  input  logic [4:0]   req_thread,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic         rsp_hit,
  output logic [4:0]   rsp_thread,
  output logic [255:0] rsp_line,
  output logic         wake_valid,
  input  logic         wake_ready,
  output logic [31:0]  wake_mask,

  output logic         miss_valid,
  output logic [9:0]   miss_line,
  input  logic         miss_credit,

  input  logic         fill_valid,
  input  logic [9:0]   fill_line,
  input  logic [255:0] fill_data,
  output logic         fill_credit,

  input  logic         cmd_valid,
  input  logic [1:0]   cmd_op,
  input  logic [9:0]   cmd_line,
  output logic         cmd_done,
  output logic         cmd_refused,
  output logic         miss_event
);

  localparam int Entries = MISS_ENTRIES;
  localparam int BufferDepth = 3;
  localparam int CountBits = $clog2(Entries + 1);
  localparam int IndexBits = $clog2(Entries);

  localparam logic [1:0] OpLock = 2'd0;
  localparam logic [1:0] OpUnlock = 2'd1;
  localparam logic [1:0] OpInvalidate = 2'd2;

  typedef enum logic [3:0] {
    CmdIdle,
    CmdDrain,
    CmdRead,
    CmdLatch,
    CmdDecide,
    CmdWaitFill,
    CmdSweepRead,
    CmdSweepLatch,
    CmdSweepWrite,
    CmdFinish
  } command_state_t;

  // tag word: way 0 in [5:0], way 1 in [11:6], each {lock, valid, tag[3:0]}
  function automatic logic way_valid(input logic [11:0] tags, input logic way);
    way_valid = tags[6 * way + 4];
  endfunction

  function automatic logic way_locked(input logic [11:0] tags, input logic way);
    way_locked = tags[6 * way + 5];
  endfunction

  function automatic logic way_holds(input logic [11:0] tags, input logic way, input logic [3:0] tag);
    way_holds = tags[6 * way + 4] && tags[6 * way +: 4] == tag;
  endfunction

  function automatic logic [11:0] with_lock(input logic [11:0] tags, input logic way, input logic lock);
    with_lock = tags;
    if (way) begin
      with_lock[11] = lock;
    end else begin
      with_lock[5] = lock;
    end
  endfunction

  logic                 clear_active;
  logic [5:0]           clear_set;

  logic                 request_taken;
  logic                 lookup_valid;
  logic [9:0]           lookup_line;
  logic [4:0]           lookup_thread;
  logic [Entries-1:0]   lookup_match;
  logic                 lookup_follows;

  logic                 compare_valid;
  logic [9:0]           compare_line;
  logic [4:0]           compare_thread;
  logic [Entries-1:0]   compare_match;
  logic                 compare_follows;
  logic                 compare_stalled;
  logic [Entries-1:0]   last_allocation;

  logic [5:0]           macro_set;
  logic                 lookup_read;
  logic [5:0]           write_set;
  logic [1:0]           data_write;
  logic                 tag_enable;
  logic [27:0]          tag_read;
  logic [255:0]         way_data [2];

  logic                 tag_write;
  logic [11:0]          tag_write_word;

  logic [11:0]          read_tags;
  (* keep *) logic [1:0] hit_way;
  (* keep *) logic      lookup_hit;
  logic [255:0]         hit_line;
  (* keep *) logic      lookup_miss;
  logic [Entries-1:0]   merge_target;
  logic                 merge;
  logic                 allocate;
  logic [Entries-1:0]   free_slot;
  logic [Entries-1:0]   allocation;
  logic [11:0]          allocated_tags;
  logic [31:0]          thread_bit;

  logic [Entries-1:0]   entry_valid;
  logic [9:0]           entry_line [Entries];
  logic [31:0]          entry_mask [Entries];
  logic [11:0]          entry_tags [Entries];
  logic [Entries-1:0]   entry_lock;
  logic [Entries-1:0]   entry_uncached;
  logic [Entries-1:0]   entry_load;
  logic [CountBits-1:0] free_count;
  logic [Entries-1:0]   table_short;
  logic                 entry_freed;
  logic                 entry_taken;
  (* keep *) logic [Entries-1:0] short_kept;
  (* keep *) logic [Entries-1:0] short_taken;

  logic [2:0]           station_credits;
  logic [IndexBits-1:0] send_order [Entries];
  logic [IndexBits-1:0] order_head;
  logic [IndexBits-1:0] order_tail;
  logic [IndexBits-1:0] order_second;
  logic [IndexBits-1:0] free_index;
  logic                 order_push;
  logic                 order_several;
  logic [IndexBits-1:0] send_entry;
  logic                 send_pending;
  logic [9:0]           send_line;
  logic                 send_waiting;
  logic                 send_direct;
  (* keep *) logic      direct_possible;
  (* keep *) logic [2:0] credits_kept;
  (* keep *) logic [2:0] credits_spent;

  logic                 fill_reg_valid;
  logic [9:0]           fill_reg_line;
  logic [255:0]         fill_reg_data;
  logic [Entries-1:0]   fill_match;
  logic [Entries-1:0]   fill_match_next;
  logic [Entries-1:0]   fill_take;
  logic [31:0]          fill_mask;
  logic [31:0]          fill_mask_held;
  logic                 fill_merge;
  (* keep *) logic      fill_merge_possible;
  logic [11:0]          fill_tags;
  logic                 fill_lock;
  logic                 fill_uncached;
  logic                 fill_move;

  logic [9:0]           buffer_line [BufferDepth];
  logic [255:0]         buffer_data [BufferDepth];
  logic [31:0]          buffer_mask [BufferDepth];
  logic [11:0]          buffer_tags [BufferDepth];
  logic [BufferDepth-1:0] buffer_lock;
  logic [BufferDepth-1:0] buffer_uncached;
  logic [1:0]           buffer_head;
  logic [1:0]           buffer_tail;
  logic [1:0]           buffer_count;
  logic                 buffer_push;
  logic                 buffer_pop;
  logic [BufferDepth-1:0] head_select;
  logic                 buffer_empty;
  logic [1:0]           buffer_count_next;

  logic                 out_valid;
  logic [9:0]           out_line;
  logic [255:0]         out_data;
  logic [31:0]          out_mask;
  logic [11:0]          out_tags;
  logic [11:0]          out_tags_held;
  logic [11:0]          out_tags_loaded;
  logic                 out_tags_fresh;
  logic                 out_lock;
  logic                 out_uncached;
  logic                 out_write_pending;
  logic                 out_delivered;
  logic                 out_space;
  // kept through synthesis, so that wake_ready, rsp_ready and the hit compare only pick between them at the end
  (* keep *) logic      out_load;
  logic                 out_direct;
  logic                 out_leave;
  logic                 out_transfer;
  logic                 out_write_pending_now;
  logic                 out_valid_next;
  logic [31:0]          out_mask_next;
  logic [31:0]          out_mask_held;
  logic                 out_merge;
  logic                 out_lock_next;
  logic                 out_uncached_next;
  logic                 out_delivered_next;
  logic                 out_write_pending_next;
  logic [9:0]           out_line_next;
  logic [255:0]         out_data_next;
  (* keep *) logic [11:0] out_tags_next;
  (* keep *) logic [11:0] out_tags_kept;
  logic                 lookup_same_line;

  logic [63:0]          replace_way;
  logic                 hit_pending;
  logic [5:0]           hit_set;
  logic                 hit_replace;
  logic                 replace_now;
  logic [1:0]           out_present;
  logic [1:0]           out_present_held;
  logic [1:0]           out_present_loaded;
  logic                 out_replace;
  logic                 out_replace_held;
  logic                 out_replace_loaded;
  logic                 out_present_way;
  logic                 out_victim_found;
  logic                 out_jammed_held;
  logic                 out_jammed_loaded;
  logic [1:0]           out_present_next;
  logic                 out_jammed_next;
  logic                 out_victim;
  logic                 write_slot;
  logic                 write_useless;
  logic                 fill_tag_write;
  logic [11:0]          fill_word;
  logic                 lock_fill_written;
  logic                 lock_fill_refused;

  logic                 reply_valid;
  logic                 reply_hit;
  logic [4:0]           reply_thread;
  logic [255:0]         reply_line;
  logic                 skid_valid;
  logic                 skid_hit;
  logic [4:0]           skid_thread;
  logic [255:0]         skid_line;
  logic                 reply_taken;
  logic                 reply_from_skid;
  logic                 reply_direct;
  logic                 skid_push;
  logic                 reply_valid_next;
  logic                 reply_hit_next;
  logic                 skid_valid_next;
  logic                 stall;
  logic                 compare_done;

  logic [31:0]          pending_reply;
  logic [31:0]          pending_now;
  logic                 reply_done;
  logic [4:0]           done_thread;
  logic                 wake_next;
  logic [1:0]           port_case;
  (* keep *) logic [3:0] case_wake;
  (* keep *) logic [3:0] case_response;
  (* keep *) logic [3:0] case_ready_idle;
  (* keep *) logic [3:0] case_ready_taken;

  command_state_t       command_state;
  command_state_t       command_state_next;
  logic [5:0]           sweep_set;
  logic [11:0]          command_tags;
  logic                 command_owns;
  logic                 command_sweeps;
  logic [9:0]           command_line;
  logic [1:0]           command_op;
  logic                 command_read;
  logic                 command_tag_write;
  logic [11:0]          command_word;
  logic                 command_complete;
  logic                 command_refuse;
  logic [Entries-1:0]   command_allocation;
  logic [Entries-1:0]   command_lock_target;
  logic [Entries-1:0]   command_line_match;
  logic [Entries-1:0]   command_line_equal;
  logic [1:0]           command_present;
  logic                 invalidate_mark;

  logic                 ready_blocked;
  logic                 ready_next;
  logic                 command_taking;

  // tag clear after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_active <= 1'b1;
      clear_set <= '0;
    end else if (clear_active) begin
      clear_set <= clear_set + 6'd1;
      clear_active <= clear_set != 6'd63;
    end
  end

  // request register
  assign request_taken = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= request_taken || (lookup_valid && stall);
    end
  end

  always_ff @(posedge clk) begin
    if (request_taken) begin
      lookup_line <= req_line;
      lookup_thread <= req_thread;
    end
  end

  // early miss table compare
  always_comb begin
    for (int e = 0; e < Entries; e++) begin
      lookup_match[e] = entry_valid[e] && entry_line[e] == lookup_line;
    end
  end

  assign lookup_follows = compare_valid && compare_line == lookup_line;

  // compare stage
  // a stalled lookup keeps its read data on the macro outputs, because no macro is enabled until it moves on.
  // the stall ignores a reply leaving at this edge, to keep rsp_ready out of the macro enables.
  assign stall = compare_valid && skid_valid && reply_valid;
  assign compare_done = compare_valid && !stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      compare_stalled <= 1'b0;
      last_allocation <= '0;
    end else if (!stall) begin
      compare_valid <= lookup_valid;
      compare_stalled <= 1'b0;
      last_allocation <= allocation;
    end else begin
      compare_stalled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid && !stall) begin
      compare_line <= lookup_line;
      compare_thread <= lookup_thread;
      compare_match <= lookup_match;
      compare_follows <= lookup_follows;
    end
  end

  // macros
  always_comb begin
    if (clear_active) begin
      write_set = clear_set;
    end else if (command_sweeps) begin
      write_set = sweep_set;
    end else if (command_owns) begin
      write_set = command_line[5:0];
    end else begin
      write_set = out_line[5:0];
    end
  end

  assign lookup_read = lookup_valid && !stall;
  assign macro_set = lookup_valid ? lookup_line[5:0] : write_set;
  assign tag_enable = lookup_read || command_read || tag_write;

  sram_64x256 u_way0 (
    .clk  (clk),
    .ce   (lookup_read || data_write[0]),
    .we   (data_write[0]),
    .addr (macro_set),
    .wdata(out_data),
    .rdata(way_data[0])
  );

  sram_64x256 u_way1 (
    .clk  (clk),
    .ce   (lookup_read || data_write[1]),
    .we   (data_write[1]),
    .addr (macro_set),
    .wdata(out_data),
    .rdata(way_data[1])
  );

  sram_64x28 u_tags (
    .clk  (clk),
    .ce   (tag_enable),
    .we   (tag_write),
    .addr (macro_set),
    .wdata({16'd0, tag_write_word}),
    .rdata(tag_read)
  );

  // tag write bus
  assign tag_write = clear_active || command_tag_write || fill_tag_write;

  always_comb begin
    if (clear_active) begin
      tag_write_word = '0;
    end else if (command_tag_write) begin
      tag_write_word = command_word;
    end else begin
      tag_write_word = fill_word;
    end
  end

  // hit check and way select
  assign read_tags = tag_read[11:0];
  assign hit_way[0] = way_holds(read_tags, 1'b0, compare_line[9:6]);
  assign hit_way[1] = way_holds(read_tags, 1'b1, compare_line[9:6]);
  assign lookup_hit = compare_done && (hit_way[0] || hit_way[1]);
  assign hit_line = hit_way[1] ? way_data[1] : way_data[0];

  // merge or allocate
  // a lookup that stalled may find its entry taken by the fill meanwhile, so both sources are checked against valid
  assign merge_target = (compare_match | (compare_follows ? last_allocation : '0)) & entry_valid;
  assign lookup_miss = compare_done && !(hit_way[0] || hit_way[1]);
  assign merge = lookup_miss && merge_target != '0;
  assign allocate = lookup_miss && merge_target == '0;
  assign allocation = allocate ? free_slot : '0;
  assign thread_bit = 32'd1 << compare_thread;

  always_comb begin
    free_slot = '0;
    for (int e = Entries - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_slot = '0;
        free_slot[e] = 1'b1;
      end
    end
  end

  // a tag write in the compare cycle is not in the read word, so it is bypassed into the new entry
  assign allocated_tags = (tag_write && write_set == compare_line[5:0]) ? tag_write_word : read_tags;

  // miss table
  always_comb begin
    free_count = '0;
    for (int e = 0; e < Entries; e++) begin
      free_count = free_count + CountBits'(!entry_valid[e]);
    end
  end

  // free entry thermometer
  // table_short[k] is set while fewer than k + 1 entries are free. it moves by one place for an entry freed or
  // taken, with the allocation of the compare stage picking last, so req_ready does not wait on a count.
  assign entry_freed = fill_move && fill_match != '0;
  assign entry_taken = allocate || command_allocation != '0;
  assign short_kept = entry_freed ? {table_short[Entries-2:0], 1'b0} : table_short;
  assign short_taken = entry_freed ? table_short : {1'b1, table_short[Entries-1:1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      table_short <= '0;
    end else begin
      table_short <= entry_taken ? short_taken : short_kept;
    end
  end

  for (genvar e = 0; e < Entries; e++) begin : g_entry
    logic        entry_clk;
    logic [9:0]  line;
    logic [31:0] mask;
    logic [11:0] tags;

    assign entry_line[e] = line;
    assign entry_mask[e] = mask;
    assign entry_tags[e] = tags;

    assign entry_load[e] = allocation[e] || command_allocation[e] || (merge && merge_target[e]);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_load[e]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    // an invalid entry can only be loaded by an allocation, so the hit result stays out of the data selects
    always_ff @(posedge entry_clk) begin
      if (command_allocation[e]) begin
        line <= command_line;
        mask <= '0;
      end else if (!entry_valid[e]) begin
        line <= compare_line;
        mask <= thread_bit;
      end else begin
        mask <= mask | thread_bit;
      end
    end

    // a free entry copies the compare stage's tag word on every cycle, so that the copy is in place if it is allocated
    always_ff @(posedge clk) begin
      if (command_allocation[e]) begin
        tags <= command_tags;
      end else if (!entry_valid[e]) begin
        tags <= allocated_tags;
      end else if (tag_write && write_set == line[5:0]) begin
        tags <= tag_write_word;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[e] <= 1'b0;
        entry_lock[e] <= 1'b0;
        entry_uncached[e] <= 1'b0;
      end else begin
        if (allocation[e] || command_allocation[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (fill_take[e]) begin
          entry_valid[e] <= 1'b0;
        end

        if (allocation[e]) begin
          entry_lock[e] <= 1'b0;
        end else if (command_allocation[e] || command_lock_target[e]) begin
          entry_lock[e] <= 1'b1;
        end

        if (allocation[e] || command_allocation[e]) begin
          entry_uncached[e] <= 1'b0;
        end else if (invalidate_mark) begin
          entry_uncached[e] <= 1'b1;
        end
      end
    end
  end

  // miss request order
  // entries that still owe their miss request wait in a queue of entry numbers, oldest at the head
  always_comb begin
    free_index = '0;
    for (int e = 0; e < Entries; e++) begin
      if (free_slot[e]) begin
        free_index = free_index | IndexBits'(e);
      end
    end
  end

  assign order_push = (allocate && !send_direct) || command_allocation != '0;
  assign order_second = (order_head == IndexBits'(Entries - 1)) ? '0 : order_head + 1'b1;
  assign order_several = send_pending && order_second != order_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head <= '0;
      order_tail <= '0;
      send_pending <= 1'b0;
    end else begin
      if (send_waiting) begin
        order_head <= order_second;
      end
      if (order_push) begin
        order_tail <= (order_tail == IndexBits'(Entries - 1)) ? '0 : order_tail + 1'b1;
      end
      send_pending <= order_push || order_several || (send_pending && !send_waiting);
    end
  end

  // the tail slot takes the lowest free entry in every cycle that has one, so that the hit compare stays off its
  // enable. the queue holds only entries in use, so while one is free the tail slot lies outside the queue.
  always_ff @(posedge clk) begin
    if (!table_short[0]) begin
      send_order[order_tail] <= free_index;
    end
  end

  assign send_entry = send_order[order_head];
  assign send_line = entry_line[send_entry];

  assign send_waiting = station_credits != '0 && send_pending;
  assign direct_possible = station_credits != '0 && !send_pending && merge_target == '0;
  assign send_direct = direct_possible && lookup_miss;
  assign credits_kept = station_credits + 3'(miss_credit);
  assign credits_spent = station_credits - 3'd1 + 3'(miss_credit);

  always_ff @(posedge clk) begin
    if (rst) begin
      station_credits <= 3'd4;
      miss_valid <= 1'b0;
    end else begin
      station_credits <= (send_waiting || send_direct) ? credits_spent : credits_kept;
      miss_valid <= send_waiting || send_direct;
    end
  end

  always_ff @(posedge clk) begin
    if (send_waiting) begin
      miss_line <= send_line;
    end else if (send_direct) begin
      miss_line <= compare_line;
    end
  end

  // fill register
  logic fill_reg_clk;

  clock_gate u_gate_fill (
    .clk        (clk),
    .enable     (fill_valid),
    .test_enable(scan_en),
    .gated_clk  (fill_reg_clk)
  );

  always_ff @(posedge fill_reg_clk) begin
    fill_reg_data <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_reg_line <= fill_line;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_reg_valid <= 1'b0;
    end else begin
      fill_reg_valid <= fill_valid || (fill_reg_valid && !fill_move);
    end
  end

  // fill entry lookup
  // the entry is found as the fill enters the fill register. its line and valid bit cannot change while the
  // fill waits there, because only this fill frees the entry and no other entry may hold the line meanwhile.
  always_comb begin
    for (int e = 0; e < Entries; e++) begin
      if (fill_valid) begin
        fill_match_next[e] = entry_valid[e] && !fill_take[e] && entry_line[e] == fill_line;
      end else begin
        fill_match_next[e] = fill_match[e] && !fill_move;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_match <= '0;
    end else begin
      fill_match <= fill_match_next;
    end
  end

  assign fill_take = fill_move ? fill_match : '0;

  // fill entry contents
  always_comb begin
    fill_mask_held = '0;
    fill_tags = '0;
    fill_lock = 1'b0;
    fill_uncached = fill_match == '0;
    for (int e = 0; e < Entries; e++) begin
      if (fill_match[e]) begin
        fill_mask_held = fill_mask_held | entry_mask[e];
        fill_tags = fill_tags | entry_tags[e];
        fill_lock = fill_lock || entry_lock[e] || command_lock_target[e];
        fill_uncached = fill_uncached || entry_uncached[e];
      end
    end
    if (tag_write && write_set == fill_reg_line[5:0]) begin
      fill_tags = tag_write_word;
    end
    if (invalidate_mark) begin
      fill_uncached = 1'b1;
    end
  end

  // a lookup that merges into a fill as it goes straight to the output register adds its thread to the mask.
  // its miss reply is not out yet, so such a fill is held back for a cycle, judged on the line alone
  // to keep the hit compare out of the offer.
  assign lookup_same_line = compare_done && compare_line == fill_reg_line;

  // a lookup that merges into the entry as its fill leaves the fill register is bypassed into the mask
  assign fill_merge_possible = compare_done && (merge_target & fill_match) != '0;
  assign fill_merge = lookup_miss && fill_merge_possible;
  assign fill_mask = fill_mask_held | (fill_merge ? thread_bit : '0);

  // fill buffer and output register moves
  // a fill leaves the fill register only if the buffer has room before this edge's pop, to keep wake_ready
  // out of the miss table. the five fill credits leave no fill waiting behind it.
  assign fill_move = fill_reg_valid && buffer_count != 2'(BufferDepth);
  assign out_space = !out_valid || out_leave;
  assign buffer_pop = out_space && buffer_count != 2'd0;
  assign out_direct = out_space && buffer_count == 2'd0 && fill_reg_valid;
  assign buffer_push = fill_move && !out_direct;
  assign buffer_count_next = buffer_count + 2'(buffer_push) - 2'(buffer_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_push) begin
        buffer_tail <= (buffer_tail == 2'(BufferDepth - 1)) ? 2'd0 : buffer_tail + 2'd1;
      end
      if (buffer_pop) begin
        buffer_head <= (buffer_head == 2'(BufferDepth - 1)) ? 2'd0 : buffer_head + 2'd1;
      end
      buffer_count <= buffer_count_next;
    end
  end

  for (genvar b = 0; b < BufferDepth; b++) begin : g_buffer
    logic         buffer_clk;
    logic         buffer_write;
    logic [9:0]   line;
    logic [255:0] data;
    logic [31:0]  mask;
    logic [11:0]  tags;
    logic         lock;
    logic         uncached;

    assign buffer_line[b] = line;
    assign buffer_data[b] = data;
    assign buffer_mask[b] = mask;
    assign buffer_tags[b] = tags;
    assign buffer_lock[b] = lock;
    assign buffer_uncached[b] = uncached;

    // the tail entry is written on every move, and a fill that goes straight on leaves it free
    assign buffer_write = fill_move && buffer_tail == 2'(b);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (buffer_write),
      .test_enable(scan_en),
      .gated_clk  (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      line <= fill_reg_line;
      data <= fill_reg_data;
      mask <= fill_mask;
      lock <= fill_lock;
    end

    always_ff @(posedge clk) begin
      if (buffer_write) begin
        tags <= fill_tags;
      end else if (tag_write && write_set == line[5:0]) begin
        tags <= tag_write_word;
      end
    end

    always_ff @(posedge clk) begin
      if (buffer_write) begin
        uncached <= fill_uncached;
      end else if (invalidate_mark) begin
        uncached <= 1'b1;
      end
    end
  end

  // output register next contents, as an and-or of one-hot sources
  // the source depends only on the buffer state, so wake_ready reaches the gate enable and not the data select
  assign buffer_empty = buffer_count == 2'd0;

  for (genvar b = 0; b < BufferDepth; b++) begin : g_head
    assign head_select[b] = !buffer_empty && buffer_head == 2'(b);
  end

  always_comb begin
    out_line_next = buffer_empty ? fill_reg_line : '0;
    out_data_next = buffer_empty ? fill_reg_data : '0;
    out_mask_held = buffer_empty ? fill_mask_held : '0;
    out_lock_next = buffer_empty && fill_lock;
    out_uncached_next = buffer_empty && fill_uncached;
    out_tags_next = buffer_empty ? fill_tags : '0;
    for (int b = 0; b < BufferDepth; b++) begin
      if (head_select[b]) begin
        out_line_next = out_line_next | buffer_line[b];
        out_data_next = out_data_next | buffer_data[b];
        out_mask_held = out_mask_held | buffer_mask[b];
        out_lock_next = out_lock_next || buffer_lock[b];
        out_uncached_next = out_uncached_next || buffer_uncached[b] || invalidate_mark;
        out_tags_next = out_tags_next | buffer_tags[b];
      end
    end
    if (!buffer_empty && tag_write && write_set == out_line_next[5:0]) begin
      out_tags_next = tag_write_word;
    end
  end

  // a lookup merging into the fill is known late, so it is added to the mask last
  assign out_merge = buffer_empty && fill_merge;
  assign out_mask_next = out_mask_held | (out_merge ? thread_bit : '0);

  // fill write from the output register
  assign out_present = out_tags_fresh ? out_present_loaded : out_present_held;
  assign out_replace = out_tags_fresh ? out_replace_loaded : out_replace_held;
  assign out_present_way = out_present[1];

  assign out_victim_found = !(out_tags_fresh ? out_jammed_loaded : out_jammed_held);

  always_comb begin
    out_victim = 1'b0;
    if (!way_valid(out_tags, 1'b0)) begin
      out_victim = 1'b0;
    end else if (!way_valid(out_tags, 1'b1)) begin
      out_victim = 1'b1;
    end else if (!way_locked(out_tags, out_replace)) begin
      out_victim = out_replace;
    end else begin
      out_victim = !out_replace;
    end
  end

  // writes use only cycles without a lookup, so a lookup never waits for a fill
  assign write_slot = out_valid && out_write_pending && !lookup_valid && !(compare_valid && stall) && !clear_active && !command_owns;
  assign write_useless = !out_lock && (out_uncached || out_present != 2'b00 || !out_victim_found);
  assign data_write[0] = write_slot && !out_uncached && out_present == 2'b00 && out_victim_found && !out_victim;
  assign data_write[1] = write_slot && !out_uncached && out_present == 2'b00 && out_victim_found && out_victim;
  assign fill_tag_write = data_write[0] || data_write[1] || (write_slot && !out_uncached && out_lock && out_present != 2'b00);
  assign lock_fill_written = write_slot && out_lock;
  assign lock_fill_refused = out_uncached || (out_present == 2'b00 && !out_victim_found);

  always_comb begin
    fill_word = out_tags;
    if (out_present != 2'b00) begin
      fill_word = with_lock(out_tags, out_present_way, 1'b1);
    end else if (out_victim) begin
      fill_word[11:6] = {out_lock, 1'b1, out_line[9:6]};
    end else begin
      fill_word[5:0] = {out_lock, 1'b1, out_line[9:6]};
    end
  end

  // pseudo-LRU, naming the way to replace next
  // a hit is written into its set a cycle late, to keep the hit compare off the 64 bit enables. readers apply
  // the pending hit themselves, and a fill write to the same set in the hit's own cycle cancels it.
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_pending <= 1'b0;
    end else begin
      hit_pending <= lookup_hit && !(data_write != 2'b00 && out_line[5:0] == compare_line[5:0]);
    end
    hit_set <= compare_line[5:0];
    hit_replace <= hit_way[0];
  end

  assign replace_now = (hit_pending && hit_set == out_line[5:0]) ? hit_replace : replace_way[out_line[5:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      replace_way <= '0;
    end else begin
      if (hit_pending) begin
        replace_way[hit_set] <= hit_replace;
      end
      if (data_write != 2'b00) begin
        replace_way[out_line[5:0]] <= !out_victim;
      end
    end
  end

  // output register
  assign out_write_pending_now = out_write_pending && !write_slot && !write_useless;
  assign out_leave = out_transfer ? g_case[2].leave : g_case[0].leave;
  assign out_valid_next = out_transfer ? g_case[2].out_valid_next : g_case[0].out_valid_next;
  assign out_delivered_next = out_transfer ? g_case[2].delivered_next : g_case[0].delivered_next;
  assign out_write_pending_next = out_transfer ? g_case[2].write_pending_next : g_case[0].write_pending_next;

  logic out_clk;

  clock_gate u_gate_out (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_line <= out_line_next;
    out_data <= out_data_next;
    out_mask <= out_mask_next;
    out_lock <= out_lock_next;
  end

  // output tag word
  // both candidates are registered and out_load only picks between them a cycle later, to keep wake_ready off
  // the tag word and the tag write bus behind it
  assign out_tags_kept = (tag_write && write_set == out_line[5:0]) ? tag_write_word : out_tags;

  always_ff @(posedge clk) begin
    out_tags_held <= out_tags_kept;
    out_tags_loaded <= out_tags_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_tags_fresh <= 1'b0;
    end else begin
      out_tags_fresh <= out_load;
    end
  end

  assign out_tags = out_tags_fresh ? out_tags_loaded : out_tags_held;

  // line compare and pseudo-LRU bit of the output register
  // both are worked out a cycle ahead for the two candidates of the tag word, so that the fill write starts from
  // flops and not from a tag compare and a 64-way select
  always_ff @(posedge clk) begin
    out_present_held[0] <= way_holds(out_tags_kept, 1'b0, out_line[9:6]);
    out_present_held[1] <= way_holds(out_tags_kept, 1'b1, out_line[9:6]);
    out_present_loaded <= out_present_next;
    out_jammed_held <= &{out_tags_kept[11:10], out_tags_kept[5:4]};
    out_jammed_loaded <= out_jammed_next;
  end

  // loaded candidate, compared at each source before the buffer head select
  always_comb begin
    out_present_next[0] = buffer_empty && way_holds(fill_tags, 1'b0, fill_reg_line[9:6]);
    out_present_next[1] = buffer_empty && way_holds(fill_tags, 1'b1, fill_reg_line[9:6]);
    out_jammed_next = buffer_empty && &{fill_tags[11:10], fill_tags[5:4]};
    for (int b = 0; b < BufferDepth; b++) begin
      if (head_select[b]) begin
        if (tag_write && write_set == buffer_line[b][5:0]) begin
          out_present_next[0] = way_holds(tag_write_word, 1'b0, buffer_line[b][9:6]);
          out_present_next[1] = way_holds(tag_write_word, 1'b1, buffer_line[b][9:6]);
          out_jammed_next = &{tag_write_word[11:10], tag_write_word[5:4]};
        end else begin
          out_present_next[0] = way_holds(buffer_tags[b], 1'b0, buffer_line[b][9:6]);
          out_present_next[1] = way_holds(buffer_tags[b], 1'b1, buffer_line[b][9:6]);
          out_jammed_next = &{buffer_tags[b][11:10], buffer_tags[b][5:4]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_write != 2'b00) begin
      out_replace_held <= !out_victim;
    end else if (lookup_hit && compare_line[5:0] == out_line[5:0]) begin
      out_replace_held <= hit_way[0];
    end else if (hit_pending && hit_set == out_line[5:0]) begin
      out_replace_held <= hit_replace;
    end else begin
      out_replace_held <= replace_way[out_line[5:0]];
    end

    if (data_write != 2'b00 && out_line[5:0] == out_line_next[5:0]) begin
      out_replace_loaded <= !out_victim;
    end else if (lookup_hit && compare_line[5:0] == out_line_next[5:0]) begin
      out_replace_loaded <= hit_way[0];
    end else if (hit_pending && hit_set == out_line_next[5:0]) begin
      out_replace_loaded <= hit_replace;
    end else begin
      out_replace_loaded <= replace_way[out_line_next[5:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_uncached <= 1'b0;
      out_write_pending <= 1'b0;
      out_delivered <= 1'b0;
      fill_credit <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      out_uncached <= out_load ? out_uncached_next : (out_uncached || invalidate_mark);
      out_write_pending <= out_write_pending_next;
      out_delivered <= out_delivered_next;
      fill_credit <= out_leave;
    end
  end

  // transfers at the port
  assign reply_taken = rsp_valid && rsp_ready;
  assign out_transfer = wake_valid && wake_ready;
  assign port_case = {out_transfer, reply_taken};

  // port decisions
  // each decision is made from registered state for all four outcomes of rsp_ready and wake_ready,
  // and the ready inputs only pick one at the end, to keep them a few gates from the flops.
  for (genvar c = 0; c < 4; c++) begin : g_case
    localparam bit ReplyTaken = c % 2;
    localparam bit FillTaken = c / 2;

    logic        free;
    logic        from_skid;
    logic        direct;
    logic        push;
    logic        skid_next;
    logic        valid_next;
    (* keep *) logic hit_next;
    logic        delivered_now;
    (* keep *) logic leave;
    (* keep *) logic load;
    logic        out_valid_next;
    logic        delivered_next;
    logic        settled_next;
    logic        write_pending_next;
    logic [31:0] offer;
    logic [31:0] pending_kept;
    logic        offerable;
    logic        held_reply;
    logic        held_fill;
    logic        passed;
    logic        late;
    logic        lock_waiting;
    logic [1:0]  room;
    (* keep *) logic [1:0] wake_if;
    (* keep *) logic [1:0] response_if;
    (* keep *) logic [1:0] ready_idle_if;
    (* keep *) logic [1:0] ready_taken_if;

    // reply register and skid
    assign free = !reply_valid || ReplyTaken;
    assign from_skid = free && skid_valid;
    assign direct = free && !skid_valid && compare_valid;
    assign push = compare_done && !direct;
    assign skid_next = push || (skid_valid && !from_skid);
    assign valid_next = (reply_valid && !ReplyTaken) || from_skid || direct;

    always_comb begin
      if (from_skid) begin
        hit_next = skid_hit;
      end else if (direct) begin
        hit_next = lookup_hit;
      end else begin
        hit_next = reply_hit && !ReplyTaken;
      end
    end

    // output register
    assign delivered_now = out_delivered || FillTaken || out_mask == '0;
    assign leave = out_valid && delivered_now && (!out_write_pending_now || (!out_lock && (buffer_count != 2'd0 || fill_reg_valid)));
    assign load = (!out_valid || leave) && (buffer_count != 2'd0 || fill_reg_valid);
    assign out_valid_next = (out_valid && !leave) || load;
    assign settled_next = load ? out_mask_held == '0 : delivered_now;
    assign delivered_next = settled_next && !(load && out_merge);
    assign write_pending_next = load ? !out_uncached_next : out_write_pending_now;

    // pending miss replies
    always_comb begin
      pending_kept = pending_now;
      if (ReplyTaken && !reply_hit) begin
        pending_kept[reply_thread] = 1'b0;
      end
    end

    // arbitration
    // a hit reply gives way to a fill only when it is on time, so it is late by one edge at most.
    // a reply from the skid or from a stalled lookup is already late, and so are the replies behind a full skid.
    // a merge into the fill implies the same-line hold below, so the offer can ignore the merged thread
    assign offer = load ? out_mask_held : out_mask;
    assign offerable = out_valid_next && !settled_next && (offer & pending_kept) == '0 && !(load && buffer_empty && lookup_same_line);
    assign held_reply = rsp_valid && !ReplyTaken;
    assign held_fill = wake_valid && !FillTaken;
    assign passed = reply_valid && reply_hit && !rsp_valid;
    assign late = from_skid || (direct && compare_stalled) || skid_next;

    // request ready, without and with a request at this edge
    assign lock_waiting = out_valid_next && (load ? out_lock_next : out_lock) && write_pending_next;

    for (genvar q = 0; q < 2; q++) begin : g_request
      logic room_for_reply;
      logic room_in_table;

      assign room_for_reply = 3'(q == 1 || (lookup_valid && stall)) + 3'(lookup_valid || stall) + 3'(valid_next) + 3'(skid_next) <= 3'd3;
      assign room_in_table = !table_short[2'(compare_valid) + 2'(lookup_valid) + 2'(q) + 2'(command_taking)];
      assign room[q] = room_for_reply && room_in_table && !lock_waiting && !ready_blocked;
    end

    // outcomes with and without a hit in the next reply
    // the hit compare comes late from the tag macro, so it only picks between these at the end.
    for (genvar h = 0; h < 2; h++) begin : g_hit
      logic slot_open;
      logic preempt;

      assign slot_open = !(h == 1 && valid_next && (held_reply || passed || late));
      assign wake_if[h] = held_fill || (offerable && slot_open);
      assign preempt = h == 1 && wake_if[h] && !held_fill && valid_next;
      assign response_if[h] = valid_next && !(h == 1 && wake_if[h]);
      assign ready_idle_if[h] = room[0] && !preempt;
      assign ready_taken_if[h] = room[1] && !preempt;
    end

    assign case_wake[c] = hit_next ? wake_if[1] : wake_if[0];
    assign case_response[c] = hit_next ? response_if[1] : response_if[0];
    assign case_ready_idle[c] = hit_next ? ready_idle_if[1] : ready_idle_if[0];
    assign case_ready_taken[c] = hit_next ? ready_taken_if[1] : ready_taken_if[0];
  end

  assign reply_from_skid = reply_taken ? g_case[1].from_skid : g_case[0].from_skid;
  assign reply_direct = reply_taken ? g_case[1].direct : g_case[0].direct;
  assign skid_push = reply_taken ? g_case[1].push : g_case[0].push;
  assign skid_valid_next = reply_taken ? g_case[1].skid_next : g_case[0].skid_next;
  assign reply_valid_next = reply_taken ? g_case[1].valid_next : g_case[0].valid_next;
  assign reply_hit_next = reply_taken ? g_case[1].hit_next : g_case[0].hit_next;
  assign out_load = out_transfer ? g_case[2].load : g_case[0].load;
  assign wake_next = case_wake[port_case];

  logic reply_clk;

  clock_gate u_gate_reply (
    .clk        (clk),
    .enable     (reply_from_skid || reply_direct),
    .test_enable(scan_en),
    .gated_clk  (reply_clk)
  );

  // the skid select is settled long before the way select arrives
  always_ff @(posedge reply_clk) begin
    reply_line <= skid_valid ? skid_line : hit_line;
    reply_thread <= skid_valid ? skid_thread : compare_thread;
  end

  logic skid_clk;

  clock_gate u_gate_skid (
    .clk        (clk),
    .enable     (skid_push),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_line <= hit_line;
    skid_thread <= compare_thread;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_valid <= 1'b0;
      reply_hit <= 1'b0;
      skid_valid <= 1'b0;
      skid_hit <= 1'b0;
    end else begin
      reply_valid <= reply_valid_next;
      reply_hit <= reply_hit_next;
      skid_valid <= skid_valid_next;
      if (skid_push) begin
        skid_hit <= lookup_hit;
      end
    end
  end

  // pending miss replies
  // a miss reply that transfers clears its bit a cycle later, to keep rsp_ready off the 32 pending flops
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_reply <= '0;
      reply_done <= 1'b0;
    end else begin
      pending_reply <= pending_now | (lookup_miss ? thread_bit : '0);
      reply_done <= reply_taken && !reply_hit;
    end
  end

  always_ff @(posedge clk) begin
    done_thread <= reply_thread;
  end

  always_comb begin
    pending_now = pending_reply;
    if (reply_done) begin
      pending_now[done_thread] = 1'b0;
    end
  end

  // port valids
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      wake_valid <= 1'b0;
    end else begin
      rsp_valid <= case_response[port_case];
      wake_valid <= wake_next;
    end
  end

  // rsp_line select
  // wake_valid is copied once for every 16 bits of rsp_line, and the copies are kept apart in synthesis,
  // so that no flop drives more than 16 of the 256 output selects.
  for (genvar g = 0; g < 16; g++) begin : g_line_select
    logic fill_shown;

    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        fill_shown <= 1'b0;
      end else begin
        fill_shown <= wake_next;
      end
    end

    assign rsp_line[16 * g +: 16] = fill_shown ? out_data[16 * g +: 16] : reply_line[16 * g +: 16];
  end

  assign rsp_hit = reply_hit;
  assign rsp_thread = reply_thread;
  assign wake_mask = out_mask;

  // miss events
  always_ff @(posedge clk) begin
    if (rst) begin
      miss_event <= 1'b0;
    end else begin
      miss_event <= lookup_miss;
    end
  end

  // commands
  // the store control keeps cmd_line and cmd_op from cmd_valid until the command is done, so a copy taken
  // while idle is good for the whole command and sits by its loads rather than at the centre
  always_ff @(posedge clk) begin
    if (command_state == CmdIdle) begin
      command_line <= cmd_line;
      command_op <= cmd_op;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_owns <= 1'b0;
      command_sweeps <= 1'b0;
    end else begin
      command_owns <= command_state_next inside {CmdRead, CmdLatch, CmdDecide, CmdSweepRead, CmdSweepLatch, CmdSweepWrite};
      command_sweeps <= command_state_next inside {CmdSweepRead, CmdSweepLatch, CmdSweepWrite};
    end
  end
  assign command_read = command_state == CmdRead || command_state == CmdSweepRead;

  // the tag word is registered before any decision, so that the macro read stays off the tag write bus
  always_ff @(posedge clk) begin
    if (command_state == CmdLatch || command_state == CmdSweepLatch) begin
      command_tags <= read_tags;
      command_present[0] <= way_holds(read_tags, 1'b0, command_line[9:6]);
      command_present[1] <= way_holds(read_tags, 1'b1, command_line[9:6]);
    end
  end

  // no lookup allocates between the drain and the decision, so the line compare can be a cycle old
  always_ff @(posedge clk) begin
    for (int e = 0; e < Entries; e++) begin
      command_line_equal[e] <= entry_line[e] == command_line;
    end
  end

  assign command_line_match = entry_valid & command_line_equal;

  always_comb begin
    command_state_next = command_state;
    command_tag_write = 1'b0;
    command_word = command_tags;
    command_complete = 1'b0;
    command_refuse = 1'b0;
    command_allocation = '0;
    command_lock_target = '0;
    invalidate_mark = 1'b0;
    case (command_state)
      CmdIdle: begin
        if (cmd_valid && !clear_active) begin
          command_state_next = CmdDrain;
        end
      end
      CmdDrain: begin
        if (!lookup_valid && !compare_valid) begin
          if (command_op == OpInvalidate) begin
            invalidate_mark = 1'b1;
            command_state_next = CmdSweepRead;
          end else if (command_op == OpLock || command_op == OpUnlock) begin
            command_state_next = CmdRead;
          end else begin
            command_complete = 1'b1;
            command_state_next = CmdFinish;
          end
        end
      end
      CmdRead: begin
        command_state_next = CmdLatch;
      end
      CmdLatch: begin
        command_state_next = CmdDecide;
      end
      CmdDecide: begin
        if (command_op == OpUnlock) begin
          if (command_present != 2'b00) begin
            command_tag_write = way_locked(command_tags, command_present[1]);
            command_word = with_lock(command_tags, command_present[1], 1'b0);
          end
          command_complete = 1'b1;
          command_state_next = CmdFinish;
        end else if (command_present != 2'b00) begin
          command_tag_write = !way_locked(command_tags, command_present[1]);
          command_word = with_lock(command_tags, command_present[1], 1'b1);
          command_complete = 1'b1;
          command_state_next = CmdFinish;
        end else if (way_locked(command_tags, 1'b0) && way_locked(command_tags, 1'b1)) begin
          command_complete = 1'b1;
          command_refuse = 1'b1;
          command_state_next = CmdFinish;
        end else if ((command_line_match & entry_uncached) != '0) begin
          // a fill marked by an invalidate must not be cached by a later lock, so the lock waits for it to pass
          command_state_next = CmdDecide;
        end else if (command_line_match != '0) begin
          command_lock_target = command_line_match;
          command_state_next = CmdWaitFill;
        end else if (free_slot != '0) begin
          command_allocation = free_slot;
          command_state_next = CmdWaitFill;
        end
      end
      CmdWaitFill: begin
        if (lock_fill_written) begin
          command_complete = 1'b1;
          command_refuse = lock_fill_refused;
          command_state_next = CmdFinish;
        end
      end
      CmdSweepRead: begin
        command_state_next = CmdSweepLatch;
      end
      CmdSweepLatch: begin
        command_state_next = CmdSweepWrite;
      end
      CmdSweepWrite: begin
        command_tag_write = 1'b1;
        command_word = command_tags;
        command_word[4] = command_tags[4] && command_tags[5];
        command_word[10] = command_tags[10] && command_tags[11];
        if (sweep_set == 6'd63) begin
          command_complete = 1'b1;
          command_state_next = CmdFinish;
        end else begin
          command_state_next = CmdSweepRead;
        end
      end
      CmdFinish: begin
        command_state_next = CmdIdle;
      end
      default: begin
        command_state_next = CmdIdle;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_state <= CmdIdle;
      sweep_set <= '0;
      cmd_done <= 1'b0;
      cmd_refused <= 1'b0;
    end else begin
      command_state <= command_state_next;
      cmd_done <= command_complete;
      cmd_refused <= command_complete && command_refuse;
      if (command_state == CmdSweepWrite) begin
        sweep_set <= sweep_set + 6'd1;
      end else if (command_state == CmdDrain) begin
        sweep_set <= '0;
      end
    end
  end

  // request ready
  // a command leaves req_ready low from its drain on, so request_taken is not needed in command_state_next
  always_comb begin
    ready_blocked = 1'b0;
    if (clear_active && clear_set != 6'd63) begin
      ready_blocked = 1'b1;
    end
    if (command_state_next != CmdIdle && command_state_next != CmdWaitFill && command_state_next != CmdFinish) begin
      ready_blocked = 1'b1;
    end
  end

  // a command allocates only with the pipeline empty, and its entry is in table_short from the next edge,
  // so room_in_table counts it in the cycle of its decision like a lookup in the pipeline
  assign command_taking = command_allocation != '0;

  assign ready_next = request_taken ? case_ready_taken[port_case] : case_ready_idle[port_case];

  // rst_early is the core reset one clk edge before rst, so req_ready is 0 as sampled at the edge at which rst
  // acts, and no request transfers into a unit in reset
  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ready_next;
    end
  end

  // invariants
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(allocate && free_slot == '0))
        else $error("miss table full at allocation");
      assert (!(allocate && command_allocation != '0))
        else $error("lookup and command allocation in one cycle");
      assert (!(command_taking && (lookup_valid || compare_valid)))
        else $error("command allocation with a lookup in the pipeline");
      assert (!(send_pending && !entry_valid[send_entry]))
        else $error("send queue head names a free entry");
      assert (!(fill_valid && fill_reg_valid && !fill_move))
        else $error("fill arrived with no place");
      assert ($countones(fill_match) <= 1)
        else $error("fill line held by two miss entries");
      assert (!(fill_move && fill_match == '0))
        else $error("fill for a line with no miss entry");
      assert (!(rsp_valid && rsp_hit && wake_valid))
        else $error("hit reply and fill offered together");
      assert (!(wake_valid && (wake_mask & pending_now) != '0))
        else $error("fill offered before a miss reply of its mask");
      assert (!(fill_merge && !lookup_same_line))
        else $error("merge into a fill without the same-line hold");
      assert (!(request_taken && lookup_valid && stall))
        else $error("request taken while the request register holds");
      assert (!(request_taken && clear_active))
        else $error("request taken during tag clear");
      assert (!(request_taken && command_state == CmdDrain))
        else $error("request taken during a command drain");
      assert (!(compare_valid && tag_read[27:12] != '0))
        else $error("unused tag bits read back nonzero");
      assert (!(out_valid && out_present != {way_holds(out_tags, 1'b1, out_line[9:6]), way_holds(out_tags, 1'b0, out_line[9:6])}))
        else $error("output register line compare disagrees with its tag word");
      assert (!(out_valid && out_replace != replace_now))
        else $error("output register pseudo-LRU bit disagrees with its set");
      for (int k = 0; k < Entries; k++) begin
        assert (table_short[k] == (free_count < CountBits'(k + 1)))
          else $error("free entry thermometer disagrees with the miss table");
      end
      for (int e = 0; e < Entries; e++) begin
        assert (fill_match[e] == (fill_reg_valid && entry_valid[e] && entry_line[e] == fill_reg_line))
          else $error("registered fill match of entry %0d disagrees with the miss table", e);
        assert (!(command_state == CmdDecide && command_line_equal[e] != (entry_line[e] == command_line)))
          else $error("registered command line compare of entry %0d is stale", e);
      end
      assert (!(out_valid && out_victim_found != !(&{out_tags[11:10], out_tags[5:4]})))
        else $error("output register victim flag disagrees with its tag word");
      assert (!(command_state == CmdDecide && command_present != {way_holds(command_tags, 1'b1, command_line[9:6]), way_holds(command_tags, 1'b0, command_line[9:6])}))
        else $error("registered command line compare disagrees with its tag word");
      assert (command_sweeps == (command_state inside {CmdSweepRead, CmdSweepLatch, CmdSweepWrite}))
        else $error("command sweep flag disagrees with the command state");
      assert (command_owns == (command_state inside {CmdRead, CmdLatch, CmdDecide, CmdSweepRead, CmdSweepLatch, CmdSweepWrite}))
        else $error("command owner flag disagrees with the command state");
    end
  end

endmodule
