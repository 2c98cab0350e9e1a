module litija_isc_tb #(
  // the design's miss table size, which the bench can neither read nor override
  parameter int MISS_ENTRIES = 8
);

  localparam int CLUSTERS = 6;
  localparam int THREADS = 32;
  localparam int LINES = 1024;
  localparam int WATCHDOG_EDGES = 120000;
  localparam int MAX_ERRORS = 25;
  localparam real RING_PERIOD_NS = 10.0;

  // thread states
  localparam int FREE = 0;
  localparam int OFFERED = 1;
  localparam int WAITING = 2;
  localparam int PARKED = 3;

  // traffic modes
  localparam int QUIET = 0;
  localparam int RANDOM = 1;
  localparam int SEQUENCE = 2;

  // ready modes
  localparam int HIGH = 0;
  localparam int COIN = 1;
  localparam int LOW = 2;
  localparam int DELAYED = 3;

  // ring ops and reply bits
  localparam int OP_NOP = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_LOCK = 2;
  localparam int OP_UNLOCK = 3;
  localparam int OP_INVALIDATE = 4;
  localparam int OP_COUNT = 5;
  localparam int OP_READ = 6;
  localparam int OP_UNKNOWN = 7;
  localparam int BUSY = 0;
  localparam int REFUSED = 1;
  localparam int DROPPED = 2;
  localparam int MALFORMED = 3;

  // loop bounds are variables so that the compiler does not unroll every loop body
  int cluster_count = CLUSTERS;
  int thread_count = THREADS;

  real period_ns = 0.943;
  string test_name = "";
  int seed = 1;
  int error_count = 0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic req_valid [CLUSTERS];
  logic [9:0] req_line [CLUSTERS];
  logic [4:0] req_thread [CLUSTERS];
  logic rsp_ready [CLUSTERS];
  logic wake_ready [CLUSTERS];

  wire dut_req_ready [CLUSTERS];
  wire dut_rsp_valid [CLUSTERS];
  wire dut_rsp_hit [CLUSTERS];
  wire [4:0] dut_rsp_thread [CLUSTERS];
  wire [255:0] dut_rsp_line [CLUSTERS];
  wire dut_wake_valid [CLUSTERS];
  wire [31:0] dut_wake_mask [CLUSTERS];

  // outputs as sampled in the middle of the cycle, so that gate-level cell models cannot race the checks
  logic s_req_ready [CLUSTERS];
  logic s_rsp_valid [CLUSTERS];
  logic s_rsp_hit [CLUSTERS];
  logic [4:0] s_rsp_thread [CLUSTERS];
  logic [255:0] s_rsp_line [CLUSTERS];
  logic s_wake_valid [CLUSTERS];
  logic [31:0] s_wake_mask [CLUSTERS];
  logic s_ring_out_frame;
  logic [7:0] s_ring_out_data;

  logic [7:0] ring_in_data = 8'd0;
  logic ring_in_frame = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  wire [15:0] scan_out;

  litija_isc dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .cluster1_req_valid(req_valid[0]),
    .cluster1_req_ready(dut_req_ready[0]),
    .cluster1_req_line(req_line[0]),
    .cluster1_req_thread(req_thread[0]),
    .cluster1_rsp_valid(dut_rsp_valid[0]),
    .cluster1_rsp_ready(rsp_ready[0]),
    .cluster1_rsp_hit(dut_rsp_hit[0]),
    .cluster1_rsp_thread(dut_rsp_thread[0]),
    .cluster1_rsp_line(dut_rsp_line[0]),
    .cluster1_wake_valid(dut_wake_valid[0]),
    .cluster1_wake_ready(wake_ready[0]),
    .cluster1_wake_mask(dut_wake_mask[0]),
    .cluster2_req_valid(req_valid[1]),
    .cluster2_req_ready(dut_req_ready[1]),
    .cluster2_req_line(req_line[1]),
    .cluster2_req_thread(req_thread[1]),
    .cluster2_rsp_valid(dut_rsp_valid[1]),
    .cluster2_rsp_ready(rsp_ready[1]),
    .cluster2_rsp_hit(dut_rsp_hit[1]),
    .cluster2_rsp_thread(dut_rsp_thread[1]),
    .cluster2_rsp_line(dut_rsp_line[1]),
    .cluster2_wake_valid(dut_wake_valid[1]),
    .cluster2_wake_ready(wake_ready[1]),
    .cluster2_wake_mask(dut_wake_mask[1]),
    .cluster3_req_valid(req_valid[2]),
    .cluster3_req_ready(dut_req_ready[2]),
    .cluster3_req_line(req_line[2]),
    .cluster3_req_thread(req_thread[2]),
    .cluster3_rsp_valid(dut_rsp_valid[2]),
    .cluster3_rsp_ready(rsp_ready[2]),
    .cluster3_rsp_hit(dut_rsp_hit[2]),
    .cluster3_rsp_thread(dut_rsp_thread[2]),
    .cluster3_rsp_line(dut_rsp_line[2]),
    .cluster3_wake_valid(dut_wake_valid[2]),
    .cluster3_wake_ready(wake_ready[2]),
    .cluster3_wake_mask(dut_wake_mask[2]),
    .cluster4_req_valid(req_valid[3]),
    .cluster4_req_ready(dut_req_ready[3]),
    .cluster4_req_line(req_line[3]),
    .cluster4_req_thread(req_thread[3]),
    .cluster4_rsp_valid(dut_rsp_valid[3]),
    .cluster4_rsp_ready(rsp_ready[3]),
    .cluster4_rsp_hit(dut_rsp_hit[3]),
    .cluster4_rsp_thread(dut_rsp_thread[3]),
    .cluster4_rsp_line(dut_rsp_line[3]),
    .cluster4_wake_valid(dut_wake_valid[3]),
    .cluster4_wake_ready(wake_ready[3]),
    .cluster4_wake_mask(dut_wake_mask[3]),
    .cluster5_req_valid(req_valid[4]),
    .cluster5_req_ready(dut_req_ready[4]),
    .cluster5_req_line(req_line[4]),
    .cluster5_req_thread(req_thread[4]),
    .cluster5_rsp_valid(dut_rsp_valid[4]),
    .cluster5_rsp_ready(rsp_ready[4]),
    .cluster5_rsp_hit(dut_rsp_hit[4]),
    .cluster5_rsp_thread(dut_rsp_thread[4]),
    .cluster5_rsp_line(dut_rsp_line[4]),
    .cluster5_wake_valid(dut_wake_valid[4]),
    .cluster5_wake_ready(wake_ready[4]),
    .cluster5_wake_mask(dut_wake_mask[4]),
    .cluster6_req_valid(req_valid[5]),
    .cluster6_req_ready(dut_req_ready[5]),
    .cluster6_req_line(req_line[5]),
    .cluster6_req_thread(req_thread[5]),
    .cluster6_rsp_valid(dut_rsp_valid[5]),
    .cluster6_rsp_ready(rsp_ready[5]),
    .cluster6_rsp_hit(dut_rsp_hit[5]),
    .cluster6_rsp_thread(dut_rsp_thread[5]),
    .cluster6_rsp_line(dut_rsp_line[5]),
    .cluster6_wake_valid(dut_wake_valid[5]),
    .cluster6_wake_ready(wake_ready[5]),
    .cluster6_wake_mask(dut_wake_mask[5]),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 0.943;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  always @(negedge clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      s_req_ready[c] = dut_req_ready[c];
      s_rsp_valid[c] = dut_rsp_valid[c];
      s_rsp_hit[c] = dut_rsp_hit[c];
      s_rsp_thread[c] = dut_rsp_thread[c];
      s_rsp_line[c] = dut_rsp_line[c];
      s_wake_valid[c] = dut_wake_valid[c];
      s_wake_mask[c] = dut_wake_mask[c];
    end
  end

  always @(negedge ring_clk) begin
    s_ring_out_frame = ring_out_frame;
    s_ring_out_data = ring_out_data;
  end

  // scoreboard state
  int unsigned edge_count = 0;
  int reset_edges = 0;
  int release_edges = 0;
  bit core_armed = 0;
  bit port_open [CLUSTERS];

  // requests offered through a core reset
  string ready_in_reset;
  bit reset_offer = 0;
  int reset_thread [CLUSTERS];
  int reset_line [CLUSTERS];

  int thread_state [CLUSTERS][THREADS];
  int thread_line [CLUSTERS][THREADS];
  int unsigned thread_request_edge [CLUSTERS][THREADS];
  int reply_seq [CLUSTERS][THREADS];
  int fill_seq [CLUSTERS][THREADS];
  bit last_hit [CLUSTERS][THREADS];
  int last_latency [CLUSTERS][THREADS];
  int last_fill_latency [CLUSTERS][THREADS];
  int unsigned last_fill_edge [CLUSTERS][THREADS];
  logic [255:0] last_fill_data [CLUSTERS][THREADS];

  // request order of each port, as ring buffers
  int order_thread [CLUSTERS][64];
  int order_line [CLUSTERS][64];
  int unsigned order_edge [CLUSTERS][64];
  int order_head [CLUSTERS];
  int order_count [CLUSTERS];

  int outstanding [CLUSTERS][LINES];
  int unsigned last_request_edge [CLUSTERS][LINES];
  bit seen [CLUSTERS][LINES];
  bit old_ok [CLUSTERS][LINES];
  bit locked_by_bench [CLUSTERS][LINES];

  bit known [LINES];
  logic [255:0] value_table [LINES];
  bit old_known [LINES];
  logic [255:0] old_table [LINES];
  bit write_pending [LINES];
  bit preloaded [LINES];

  bit held_rsp [CLUSTERS];
  logic held_rsp_hit [CLUSTERS];
  logic [4:0] held_rsp_thread [CLUSTERS];
  logic [255:0] held_rsp_line [CLUSTERS];
  bit held_wake [CLUSTERS];
  logic [31:0] held_wake_mask [CLUSTERS];
  logic [255:0] held_wake_line [CLUSTERS];
  bit held_req [CLUSTERS];
  logic [9:0] held_req_line [CLUSTERS];
  logic [4:0] held_req_thread [CLUSTERS];
  bit wake_seen [CLUSTERS];

  int miss_replies [CLUSTERS];
  int hit_replies [CLUSTERS];
  int fill_transfers [CLUSTERS];
  int empty_fills [CLUSTERS];
  bit lock_fetch_since_reset [CLUSTERS];
  int unsigned last_unready_edge [CLUSTERS];

  // miss order
  bit lock_open [CLUSTERS][LINES];
  int unsigned lock_done_edge [CLUSTERS][LINES];
  int unsigned line_fill_edge [CLUSTERS][LINES];
  int order_checked [CLUSTERS];
  int order_shared [CLUSTERS];
  int wait_cluster = -1;
  int longest_wait = 0;

  // traffic controls, written by the test process at falling edges
  int traffic_mode [CLUSTERS];
  int request_rate [CLUSTERS];
  int thread_low [CLUSTERS];
  int thread_high [CLUSTERS];
  int pool [CLUSTERS][128];
  int pool_size [CLUSTERS];
  int sequence_index [CLUSTERS];
  bit sequence_wrap [CLUSTERS];
  int request_gap [CLUSTERS];
  int gap_count [CLUSTERS];
  int rsp_mode [CLUSTERS];
  int wake_mode [CLUSTERS];
  int ready_percent [CLUSTERS];
  int directed_thread [CLUSTERS][16];
  int directed_line [CLUSTERS][16];
  int directed_head [CLUSTERS];
  int directed_count [CLUSTERS];

  // measurement windows
  bit measure_latency = 0;
  int worst_hit_latency = 0;
  int worst_reply_latency = 0;
  bit hit_window = 0;
  int hit_window_edges = 0;
  int window_hits [CLUSTERS];
  int window_misses = 0;
  bit fill_window = 0;
  int fill_window_edges = 0;
  int window_fills = 0;
  int window_fill_hits = 0;
  int worst_victim = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL t=%0t edge=%0d %s", $time, edge_count, message);
    error_count++;
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic int make_line(input int tag, input int set);
    return ((tag & 15) << 6) | (set & 63);
  endfunction

  function automatic logic [255:0] random_line_data();
    logic [255:0] data;
    for (int word = 0; word < 8; word++)
      data[word * 32 +: 32] = $urandom;
    return data;
  endfunction

  // line value check
  function automatic void check_line(input int c, input int line, input logic [255:0] data, input string what);
    if (!known[line]) begin
      known[line] = 1;
      value_table[line] = data;
    end else if (data !== value_table[line]) begin
      if (old_ok[c][line] && !old_known[line]) begin
        old_known[line] = 1;
        old_table[line] = data;
      end else if (!(old_ok[c][line] && data === old_table[line])) begin
        fail($sformatf("cluster%0d %s of line 0x%03h carries %h, expected %h", c + 1, what, line, data,
                       value_table[line]));
      end
    end
    seen[c][line] = 1;
  endfunction

  function automatic void clear_cluster(input int c);
    for (int t = 0; t < thread_count; t++) begin
      thread_state[c][t] = FREE;
      reply_seq[c][t]++;
      fill_seq[c][t]++;
    end
    order_head[c] = 0;
    order_count[c] = 0;
    for (int line = 0; line < LINES; line++) begin
      outstanding[c][line] = 0;
      seen[c][line] = 0;
      locked_by_bench[c][line] = 0;
      lock_open[c][line] = 0;
      lock_done_edge[c][line] = 0;
      if (!write_pending[line])
        old_ok[c][line] = 0;
    end
    held_rsp[c] = 0;
    held_wake[c] = 0;
    held_req[c] = 0;
    wake_seen[c] = 0;
    miss_replies[c] = 0;
    last_unready_edge[c] = edge_count;
    lock_fetch_since_reset[c] = 0;
    port_open[c] = 0;
  endfunction

  // reply, fill and request transfers
  function automatic void take_reply(input int c);
    int thread;
    int line;
    int unsigned request_edge;
    int latency;
    if (order_count[c] == 0) begin
      fail($sformatf("cluster%0d reply for thread %0d with no request outstanding", c + 1, s_rsp_thread[c]));
      return;
    end
    thread = order_thread[c][order_head[c]];
    line = order_line[c][order_head[c]];
    request_edge = order_edge[c][order_head[c]];
    order_head[c] = (order_head[c] + 1) % 64;
    order_count[c]--;
    latency = int'(edge_count - request_edge);
    if (s_rsp_thread[c] != 5'(thread))
      fail($sformatf("cluster%0d reply carries thread %0d, the oldest request is thread %0d (line 0x%03h)", c + 1,
                     s_rsp_thread[c], thread, line));
    if (measure_latency && latency > worst_reply_latency)
      worst_reply_latency = latency;
    if (latency > 4 && int'(request_edge) > int'(last_unready_edge[c]) + 8)
      fail($sformatf("cluster%0d reply of thread %0d took %0d edges with rsp_ready and wake_ready high", c + 1,
                     thread, latency));
    last_latency[c][thread] = latency;
    last_hit[c][thread] = s_rsp_hit[c];
    if (s_rsp_hit[c]) begin
      check_line(c, line, s_rsp_line[c], "hit reply");
      thread_state[c][thread] = FREE;
      outstanding[c][line]--;
      hit_replies[c]++;
      if (hit_window)
        window_hits[c]++;
      if (fill_window)
        window_fill_hits++;
      if (measure_latency && latency > worst_hit_latency)
        worst_hit_latency = latency;
    end else begin
      thread_state[c][thread] = PARKED;
      miss_replies[c]++;
      if (hit_window) begin
        window_misses++;
        fail($sformatf("cluster%0d thread %0d missed line 0x%03h inside the hit window", c + 1, thread, line));
      end
    end
    reply_seq[c][thread]++;
  endfunction

  function automatic void take_fill(input int c);
    logic [31:0] mask;
    int line;
    int first;
    mask = s_wake_mask[c];
    line = -1;
    first = -1;
    fill_transfers[c]++;
    if (fill_window)
      window_fills++;
    // a LOCK fill has no thread and must stay inside the fetch unit
    if (mask == 32'd0) begin
      empty_fills[c]++;
      fail($sformatf("cluster%0d offers a fill with an empty wake mask", c + 1));
      return;
    end
    for (int t = 0; t < thread_count; t++) begin
      if (mask[t]) begin
        if (thread_state[c][t] != PARKED) begin
          fail($sformatf("cluster%0d fill wakes thread %0d, which is not parked (state %0d)", c + 1, t,
                         thread_state[c][t]));
        end else if (line < 0) begin
          line = thread_line[c][t];
          first = t;
        end else if (thread_line[c][t] != line) begin
          fail($sformatf("cluster%0d fill wakes thread %0d (line 0x%03h) with thread %0d (line 0x%03h)", c + 1, t,
                         thread_line[c][t], first, line));
        end
      end
    end
    if (line >= 0) begin
      check_line(c, line, s_rsp_line[c], "fill");
      check_miss_order(c, line, mask);
      line_fill_edge[c][line] = edge_count;
    end
    for (int t = 0; t < thread_count; t++) begin
      if (mask[t] && thread_state[c][t] == PARKED) begin
        last_fill_latency[c][t] = int'(edge_count - thread_request_edge[c][t]);
        if (c == wait_cluster && last_fill_latency[c][t] > longest_wait)
          longest_wait = last_fill_latency[c][t];
        last_fill_edge[c][t] = edge_count;
        last_fill_data[c][t] = s_rsp_line[c];
        thread_state[c][t] = FREE;
        outstanding[c][thread_line[c][t]]--;
        fill_seq[c][t]++;
      end
    end
  endfunction

  // Miss requests of a cluster leave in the order its misses were taken, and a station and a bank table keep
  // that order within one bank. So when a fill arrives, no earlier miss of the cluster in the same bank may still
  // wait. A line that another cluster or a LOCK also asked for while the miss was outstanding may have joined an
  // older read, and is skipped. A LOCK counts from its frame until the READ that finds it done.
  function automatic void check_miss_order(input int c, input int line, input logic [31:0] mask);
    int unsigned taken;
    bit shared;
    taken = edge_count;
    for (int t = 0; t < thread_count; t++)
      if (mask[t] && thread_state[c][t] == PARKED && thread_request_edge[c][t] < taken)
        taken = thread_request_edge[c][t];
    shared = lock_open[c][line] || lock_done_edge[c][line] >= taken;
    for (int d = 0; d < cluster_count; d++)
      if (d != c && (outstanding[d][line] > 0 || line_fill_edge[d][line] >= taken))
        shared = 1;
    if (shared) begin
      order_shared[c]++;
      return;
    end
    order_checked[c]++;
    for (int t = 0; t < thread_count; t++)
      if (thread_state[c][t] == PARKED && !mask[t] && thread_line[c][t] != line &&
          thread_line[c][t] % 4 == line % 4 && thread_request_edge[c][t] < taken)
        fail($sformatf("cluster%0d fill of line 0x%03h (miss taken at edge %0d) overtakes the earlier miss of thread %0d on line 0x%03h in the same bank (taken at edge %0d)",
                       c + 1, line, taken, t, thread_line[c][t], thread_request_edge[c][t]));
  endfunction

  function automatic void take_request(input int c);
    int thread;
    int line;
    int slot;
    thread = int'(req_thread[c]);
    line = int'(req_line[c]);
    if (thread_state[c][thread] != OFFERED)
      fail($sformatf("bench: cluster%0d thread %0d transferred a request while in state %0d", c + 1, thread,
                     thread_state[c][thread]));
    thread_state[c][thread] = WAITING;
    thread_line[c][thread] = line;
    thread_request_edge[c][thread] = edge_count;
    slot = (order_head[c] + order_count[c]) % 64;
    order_thread[c][slot] = thread;
    order_line[c][slot] = line;
    order_edge[c][slot] = edge_count;
    order_count[c]++;
    outstanding[c][line]++;
    last_request_edge[c][line] = edge_count;
    seen[c][line] = 1;
    if (write_pending[line])
      old_ok[c][line] = 1;
  endfunction

  // next request of a cluster
  function automatic int pick_thread(input int c);
    int span;
    int start;
    int t;
    span = thread_high[c] - thread_low[c] + 1;
    start = $urandom_range(span - 1);
    for (int i = 0; i < span; i++) begin
      t = thread_low[c] + (start + i) % span;
      if (thread_state[c][t] == FREE)
        return t;
    end
    return -1;
  endfunction

  function automatic bit choose_request(input int c, output int thread, output int line);
    thread = -1;
    line = 0;
    if (directed_count[c] > 0) begin
      if (thread_state[c][directed_thread[c][directed_head[c]]] == FREE) begin
        thread = directed_thread[c][directed_head[c]];
        line = directed_line[c][directed_head[c]];
        directed_head[c] = (directed_head[c] + 1) % 16;
        directed_count[c]--;
        return 1;
      end
    end
    if (gap_count[c] > 0) begin
      gap_count[c]--;
      return 0;
    end
    case (traffic_mode[c])
      RANDOM: begin
        if (pool_size[c] == 0 || $urandom_range(99) >= request_rate[c])
          return 0;
        thread = pick_thread(c);
        if (thread < 0)
          return 0;
        line = pool[c][$urandom_range(pool_size[c] - 1)];
      end
      SEQUENCE: begin
        if (sequence_index[c] >= pool_size[c]) begin
          if (!sequence_wrap[c] || pool_size[c] == 0)
            return 0;
          sequence_index[c] = 0;
        end
        line = pool[c][sequence_index[c]];
        if (outstanding[c][line] > 0)
          return 0;
        thread = pick_thread(c);
        if (thread < 0)
          return 0;
        sequence_index[c]++;
      end
      default: return 0;
    endcase
    gap_count[c] = request_gap[c];
    return 1;
  endfunction

  function automatic logic ready_value(input int mode, input int percent, input logic valid_seen);
    case (mode)
      HIGH: return 1'b1;
      COIN: return $urandom_range(99) < percent;
      DELAYED: return valid_seen;
      default: return 1'b0;
    endcase
  endfunction

  // core-side monitor and driver
  logic next_req_valid [CLUSTERS];
  logic [9:0] next_req_line [CLUSTERS];
  logic [4:0] next_req_thread [CLUSTERS];
  logic next_rsp_ready [CLUSTERS];
  logic next_wake_ready [CLUSTERS];

  always @(posedge clk) begin
    edge_count++;
    if (edge_count > WATCHDOG_EDGES) begin
      fail("watchdog: the run did not finish");
      $finish;
    end

    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
      ready_in_reset = "";
      for (int c = 0; c < cluster_count; c++) begin
        // The interface drops the cluster ports from the fourth edge of a core reset. The internal reset acts
        // at that edge, so no request may transfer there.
        if (reset_edges >= 4 && s_req_ready[c] !== 1'b0)
          ready_in_reset = {ready_in_reset, $sformatf(" cluster%0d", c + 1)};
        if (reset_edges >= 5 && (s_rsp_valid[c] !== 1'b0 || s_wake_valid[c] !== 1'b0))
          fail($sformatf("cluster%0d rsp_valid %b wake_valid %b during core reset", c + 1, s_rsp_valid[c],
                         s_wake_valid[c]));
        clear_cluster(c);
        next_req_valid[c] = 1'b0;
        next_req_line[c] = 10'd0;
        next_req_thread[c] = 5'd0;
        next_rsp_ready[c] = 1'b0;
        next_wake_ready[c] = 1'b0;
        if (reset_offer)
          offer_in_reset(c);
      end
      if (ready_in_reset != "")
        fail($sformatf("req_ready not 0 at edge %0d of a core reset, with the fetch units in reset, on%s", reset_edges,
                       ready_in_reset));
    end else begin
      if (reset_edges >= 4)
        core_armed = 1;
      reset_edges = 0;
      release_edges++;
      for (int c = 0; c < cluster_count; c++) begin
        if (core_armed)
          step_cluster(c);
        else begin
          next_req_valid[c] = 1'b0;
          next_rsp_ready[c] = 1'b0;
          next_wake_ready[c] = 1'b0;
        end
      end
    end

    for (int c = 0; c < cluster_count; c++) begin
      req_valid[c] <= next_req_valid[c];
      req_line[c] <= next_req_line[c];
      req_thread[c] <= next_req_thread[c];
      rsp_ready[c] <= next_rsp_ready[c];
      wake_ready[c] <= next_wake_ready[c];
    end
  end

  // a request offered in every cycle of a core reset; one that transfers before the reset acts is lost with it,
  // and the next thread offers at once. The last one offered is held until it transfers after the reset.
  function automatic void offer_in_reset(input int c);
    if (req_valid[c] === 1'b1 && s_req_ready[c] === 1'b1)
      reset_thread[c] = (reset_thread[c] + 1) % THREADS;
    thread_state[c][reset_thread[c]] = OFFERED;
    next_req_valid[c] = 1'b1;
    next_req_line[c] = 10'(reset_line[c]);
    next_req_thread[c] = 5'(reset_thread[c]);
  endfunction

  function automatic void step_cluster(input int c);
    bit req_x;
    bit rsp_x;
    bit wake_x;
    int thread;
    int line;

    // tag clear after reset
    if (!port_open[c]) begin
      if (s_rsp_valid[c] !== 1'b0 || s_wake_valid[c] !== 1'b0)
        fail($sformatf("cluster%0d offers a reply or fill before it has taken a request after reset", c + 1));
      if (s_req_ready[c] === 1'b1)
        port_open[c] = 1;
      else if (release_edges > 71)
        fail($sformatf("cluster%0d req_ready still 0 %0d cycles after rst_n rose", c + 1, release_edges - 1));
    end

    // bench obligations
    if (held_req[c] && (req_valid[c] !== 1'b1 || req_line[c] !== held_req_line[c] || req_thread[c] !== held_req_thread[c]))
      fail($sformatf("bench: cluster%0d dropped or changed a request before it transferred", c + 1));
    if (req_valid[c] === 1'b1 && thread_state[c][req_thread[c]] != OFFERED)
      fail($sformatf("bench: cluster%0d thread %0d requests while in state %0d", c + 1, req_thread[c],
                     thread_state[c][req_thread[c]]));

    // offers hold until taken
    if (held_rsp[c]) begin
      if (s_rsp_valid[c] !== 1'b1)
        fail($sformatf("cluster%0d rsp_valid fell before the reply transferred", c + 1));
      else if (s_rsp_hit[c] !== held_rsp_hit[c] || s_rsp_thread[c] !== held_rsp_thread[c] ||
               (held_rsp_hit[c] && s_rsp_line[c] !== held_rsp_line[c]))
        fail($sformatf("cluster%0d reply payload changed while rsp_valid was held", c + 1));
    end
    if (held_wake[c]) begin
      if (s_wake_valid[c] !== 1'b1)
        fail($sformatf("cluster%0d wake_valid fell before the fill transferred", c + 1));
      else if (s_wake_mask[c] !== held_wake_mask[c] || s_rsp_line[c] !== held_wake_line[c])
        fail($sformatf("cluster%0d fill payload changed while wake_valid was held", c + 1));
    end
    if (s_rsp_valid[c] === 1'b1 && s_rsp_hit[c] === 1'b1 && s_wake_valid[c] === 1'b1)
      fail($sformatf("cluster%0d offers a hit reply and a fill in the same cycle", c + 1));
    if (s_rsp_valid[c] === 1'bx || s_wake_valid[c] === 1'bx || s_req_ready[c] === 1'bx)
      fail($sformatf("cluster%0d control output unknown", c + 1));

    if (rsp_ready[c] !== 1'b1 || wake_ready[c] !== 1'b1)
      last_unready_edge[c] = edge_count;

    // transfers, reply first
    req_x = req_valid[c] === 1'b1 && s_req_ready[c] === 1'b1;
    rsp_x = s_rsp_valid[c] === 1'b1 && rsp_ready[c] === 1'b1;
    wake_x = s_wake_valid[c] === 1'b1 && wake_ready[c] === 1'b1;
    if (rsp_x)
      take_reply(c);
    if (wake_x)
      take_fill(c);
    if (req_x)
      take_request(c);

    held_rsp[c] = s_rsp_valid[c] === 1'b1 && !rsp_x;
    held_rsp_hit[c] = s_rsp_hit[c];
    held_rsp_thread[c] = s_rsp_thread[c];
    held_rsp_line[c] = s_rsp_line[c];
    held_wake[c] = s_wake_valid[c] === 1'b1 && !wake_x;
    held_wake_mask[c] = s_wake_mask[c];
    held_wake_line[c] = s_rsp_line[c];
    wake_seen[c] = held_wake[c];

    // next request
    if (req_valid[c] === 1'b1 && !req_x) begin
      held_req[c] = 1;
      held_req_line[c] = req_line[c];
      held_req_thread[c] = req_thread[c];
      next_req_valid[c] = 1'b1;
      next_req_line[c] = req_line[c];
      next_req_thread[c] = req_thread[c];
    end else begin
      held_req[c] = 0;
      if (choose_request(c, thread, line)) begin
        if (thread_state[c][thread] != FREE)
          fail($sformatf("bench: cluster%0d offers thread %0d while in state %0d", c + 1, thread,
                         thread_state[c][thread]));
        thread_state[c][thread] = OFFERED;
        next_req_valid[c] = 1'b1;
        next_req_line[c] = 10'(line);
        next_req_thread[c] = 5'(thread);
      end else begin
        next_req_valid[c] = 1'b0;
      end
    end

    next_rsp_ready[c] = ready_value(rsp_mode[c], ready_percent[c], held_rsp[c]);
    next_wake_ready[c] = ready_value(wake_mode[c], ready_percent[c], wake_seen[c]);

    if (hit_window && c == 0)
      hit_window_edges++;
    if (fill_window && c == 0)
      fill_window_edges++;
  endfunction

  // ring monitor
  int ring_edges = 0;
  int ring_reset_edges = 0;
  bit ring_armed = 0;
  logic [7:0] rx_current [64];
  int rx_current_length = 0;
  logic [7:0] rx_frame [16][64];
  int rx_length [16];
  int rx_frames = 0;

  always @(posedge ring_clk) begin
    ring_edges++;
    if (!ring_rst_n) begin
      ring_reset_edges++;
      if (ring_reset_edges >= 4 && (s_ring_out_frame !== 1'b0 || s_ring_out_data !== 8'd0))
        fail($sformatf("ring_out_frame %b ring_out_data %h during ring reset", s_ring_out_frame, s_ring_out_data));
      rx_current_length = 0;
      reply_counter_known = 1;
      reply_counter = 32'd0;
    end else begin
      if (ring_reset_edges >= 4)
        ring_armed = 1;
      ring_reset_edges = 0;
      if (ring_armed) begin
        if (s_ring_out_frame === 1'b1) begin
          if (rx_current_length < 64)
            rx_current[rx_current_length] = s_ring_out_data;
          rx_current_length++;
        end else begin
          if (s_ring_out_frame !== 1'b0 || s_ring_out_data !== 8'd0)
            fail($sformatf("ring_out_frame %b ring_out_data %h outside a frame", s_ring_out_frame, s_ring_out_data));
          if (rx_current_length > 0) begin
            for (int i = 0; i < 64; i++)
              rx_frame[rx_frames % 16][i] = rx_current[i];
            rx_length[rx_frames % 16] = rx_current_length;
            rx_frames++;
            rx_current_length = 0;
          end
        end
      end
    end
  end

  function automatic void direct(input int c, input int thread, input int line);
    if (directed_count[c] == 16) begin
      fail($sformatf("bench: directed queue of cluster%0d full", c + 1));
      return;
    end
    directed_thread[c][(directed_head[c] + directed_count[c]) % 16] = thread;
    directed_line[c][(directed_head[c] + directed_count[c]) % 16] = line;
    directed_count[c]++;
  endfunction

  function automatic void add_pool(input int c, input int line);
    if (pool_size[c] < 128) begin
      pool[c][pool_size[c]] = line;
      pool_size[c]++;
    end
  endfunction

  // waiting
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_thread_free(input int c, input int thread);
    int waited;
    waited = 0;
    while (thread_state[c][thread] != FREE) begin
      cycles(1);
      waited++;
      if (waited == 5000) begin
        fail($sformatf("cluster%0d thread %0d never became free", c + 1, thread));
        return;
      end
    end
  endtask

  // one directed request, waiting for its reply and, on a miss, its fill
  task automatic access(input int c, input int thread, input int line, input int expect_hit, input bit wait_fill,
                        output bit hit, input string what);
    int reply_before;
    int fill_before;
    int waited;
    hit = 0;
    wait_thread_free(c, thread);
    reply_before = reply_seq[c][thread];
    fill_before = fill_seq[c][thread];
    direct(c, thread, line);
    waited = 0;
    while (reply_seq[c][thread] == reply_before) begin
      cycles(1);
      waited++;
      if (waited == 3000) begin
        fail($sformatf("cluster%0d thread %0d line 0x%03h got no reply (%s)", c + 1, thread, line, what));
        return;
      end
    end
    hit = last_hit[c][thread];
    if (expect_hit == 1 && !hit)
      fail($sformatf("cluster%0d line 0x%03h missed, expected a hit (%s)", c + 1, line, what));
    if (expect_hit == 0 && hit)
      fail($sformatf("cluster%0d line 0x%03h hit, expected a miss (%s)", c + 1, line, what));
    if (!hit && wait_fill) begin
      waited = 0;
      while (fill_seq[c][thread] == fill_before) begin
        cycles(1);
        waited++;
        if (waited == 3000) begin
          fail($sformatf("cluster%0d thread %0d line 0x%03h was never woken (%s)", c + 1, thread, line, what));
          return;
        end
      end
    end
  endtask

  task automatic wait_fill(input int c, input int thread, input int fill_before, input string what);
    int waited;
    waited = 0;
    while (fill_seq[c][thread] == fill_before) begin
      cycles(1);
      waited++;
      if (waited == 3000) begin
        fail($sformatf("cluster%0d thread %0d was never woken (%s)", c + 1, thread, what));
        return;
      end
    end
  endtask

  // settle a line into a cluster cache: with idle cycles after its fill, the write buffer must write it
  task automatic settle(input int c, input int thread, input int line, input string what);
    bit hit;
    access(c, thread, line, -1, 1, hit, what);
    cycles(8);
    access(c, thread, line, 1, 1, hit, {what, ", after idle cycles"});
    cycles(4);
  endtask

  function automatic bit cluster_idle(input int c);
    if (order_count[c] != 0 || directed_count[c] != 0 || req_valid[c] === 1'b1)
      return 0;
    for (int t = 0; t < thread_count; t++)
      if (thread_state[c][t] != FREE)
        return 0;
    return 1;
  endfunction

  task automatic stop_traffic(input int c);
    traffic_mode[c] = QUIET;
    rsp_mode[c] = HIGH;
    wake_mode[c] = HIGH;
  endtask

  task automatic drain(input string what);
    int waited;
    bit idle;
    for (int c = 0; c < cluster_count; c++)
      stop_traffic(c);
    waited = 0;
    idle = 0;
    while (!idle) begin
      cycles(1);
      waited++;
      idle = 1;
      for (int c = 0; c < cluster_count; c++)
        if (!cluster_idle(c))
          idle = 0;
      if (waited == 4000) begin
        for (int c = 0; c < cluster_count; c++)
          for (int t = 0; t < thread_count; t++)
            if (thread_state[c][t] != FREE)
              fail($sformatf("cluster%0d thread %0d still in state %0d on line 0x%03h after drain (%s)", c + 1, t,
                             thread_state[c][t], thread_line[c][t], what));
        return;
      end
    end
  endtask

  task automatic wait_sequence(input int c, input int limit);
    int waited;
    waited = 0;
    while (sequence_index[c] < pool_size[c] || !cluster_idle(c)) begin
      cycles(1);
      waited++;
      if (waited == limit) begin
        fail($sformatf("cluster%0d request sequence did not finish", c + 1));
        return;
      end
    end
  endtask

  task automatic set_random(input int c, input int low, input int high, input int rate);
    thread_low[c] = low;
    thread_high[c] = high;
    request_rate[c] = rate;
    request_gap[c] = 0;
    gap_count[c] = 0;
    traffic_mode[c] = RANDOM;
  endtask

  task automatic set_sequence(input int c, input int low, input int high, input int gap, input bit wrap);
    thread_low[c] = low;
    thread_high[c] = high;
    request_gap[c] = gap;
    gap_count[c] = 0;
    sequence_index[c] = 0;
    sequence_wrap[c] = wrap;
    traffic_mode[c] = SEQUENCE;
  endtask

  // fill every cluster's pool into its cache and confirm that every line hits
  task automatic prime_pools(input string what);
    int misses_before [CLUSTERS];
    bit all_hit;
    for (int pass = 0; pass < 4; pass++) begin
      for (int c = 0; c < cluster_count; c++)
        if (pool_size[c] > 0)
          set_sequence(c, 0, 31, 3, 0);
      for (int c = 0; c < cluster_count; c++)
        wait_sequence(c, 20000);
      cycles(10);
      for (int c = 0; c < cluster_count; c++) begin
        misses_before[c] = miss_replies[c];
        if (pool_size[c] > 0)
          set_sequence(c, 0, 31, 0, 0);
      end
      for (int c = 0; c < cluster_count; c++)
        wait_sequence(c, 20000);
      all_hit = 1;
      for (int c = 0; c < cluster_count; c++)
        if (miss_replies[c] != misses_before[c])
          all_hit = 0;
      for (int c = 0; c < cluster_count; c++)
        traffic_mode[c] = QUIET;
      cycles(10);
      if (all_hit)
        return;
    end
    fail($sformatf("pools do not stay in the caches (%s)", what));
  endtask

  // ring master
  logic [7:0] tx_frame [64];
  int tx_length = 0;
  logic [7:0] last_rx [64];
  int last_rx_length = 0;
  bit reply_counter_known = 1;
  logic [31:0] reply_counter = 32'd0;

  function automatic logic [7:0] header(input int op, input int hop, input bit done, input int status);
    return {done, 2'(hop), 3'(op), 2'(status)};
  endfunction

  // a LOCK of an absent line allocates a miss entry of its own, older than the misses that merge into it
  function automatic void note_lock(input logic [7:0] head, input logic [7:0] cluster_byte, input logic [7:0] low,
                                    input logic [7:0] high);
    if (head[4:2] == 3'(OP_LOCK) && cluster_byte < 8'(CLUSTERS))
      lock_open[cluster_byte][{high[1:0], low}] = 1;
  endfunction

  task automatic ring_drive_body();
    if (tx_length >= 4)
      note_lock(tx_frame[0], tx_frame[1], tx_frame[2], tx_frame[3]);
    for (int i = 0; i < tx_length; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = tx_frame[i];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'd0;
  endtask

  // send tx_frame and collect what leaves ring_out
  task automatic ring_send_body(input bit expect_out, input string what);
    int frames_before;
    int waited;
    frames_before = rx_frames;
    ring_drive_body();
    waited = 0;
    while (rx_frames == frames_before && waited < 8) begin
      ring_cycles(1);
      waited++;
    end
    if (!expect_out) begin
      if (rx_frames != frames_before)
        fail($sformatf("ring forwarded a frame that had to be dropped (%s)", what));
      last_rx_length = 0;
      return;
    end
    if (rx_frames == frames_before) begin
      fail($sformatf("ring frame did not come out (%s)", what));
      last_rx_length = 0;
      return;
    end
    last_rx_length = rx_length[frames_before % 16];
    for (int i = 0; i < 64; i++)
      last_rx[i] = rx_frame[frames_before % 16][i];
    if (rx_frames != frames_before + 1)
      fail($sformatf("ring sent %0d frames for one (%s)", rx_frames - frames_before, what));
    ring_cycles(1);
  endtask

  // two frames with one idle cycle between them
  logic [7:0] second_frame [64];
  int second_length = 0;
  logic [7:0] second_rx [64];
  int second_rx_length = 0;

  task automatic ring_send_pair_body(input string what);
    int frames_before;
    int waited;
    frames_before = rx_frames;
    ring_drive_body();
    if (second_length >= 4)
      note_lock(second_frame[0], second_frame[1], second_frame[2], second_frame[3]);
    for (int i = 0; i < second_length; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = second_frame[i];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'd0;
    waited = 0;
    while (rx_frames < frames_before + 2 && waited < 8) begin
      ring_cycles(1);
      waited++;
    end
    last_rx_length = 0;
    second_rx_length = 0;
    if (rx_frames != frames_before + 2) begin
      fail($sformatf("ring sent %0d frames for two (%s)", rx_frames - frames_before, what));
      return;
    end
    last_rx_length = rx_length[frames_before % 16];
    second_rx_length = rx_length[(frames_before + 1) % 16];
    for (int i = 0; i < 64; i++) begin
      last_rx[i] = rx_frame[frames_before % 16][i];
      second_rx[i] = rx_frame[(frames_before + 1) % 16][i];
    end
    ring_cycles(1);
  endtask

  // header and payload rules of a forwarded frame; returns the status of a served frame
  task automatic ring_check(input int expect_status, output int status, input string what);
    logic [7:0] sent;
    logic [7:0] got;
    int op;
    status = -1;
    if (last_rx_length == 0)
      return;
    if (last_rx_length != tx_length) begin
      fail($sformatf("ring frame of %0d bytes left with %0d (%s)", tx_length, last_rx_length, what));
      return;
    end
    sent = tx_frame[0];
    got = last_rx[0];
    op = int'(sent[4:2]);
    if (sent[7]) begin
      if (got !== sent)
        fail($sformatf("done header %h left as %h (%s)", sent, got, what));
    end else if (sent[6:5] != 2'd0) begin
      if (got !== {1'b0, sent[6:5] - 2'd1, sent[4:0]})
        fail($sformatf("header %h with hop %0d left as %h (%s)", sent, sent[6:5], got, what));
    end else begin
      if (got[7:2] !== {1'b1, 2'd0, sent[4:2]})
        fail($sformatf("served header %h left as %h (%s)", sent, got, what));
      status = int'(got[1:0]);
      if (op == OP_UNKNOWN && status != 2)
        fail($sformatf("unknown op answered with status %0d (%s)", status, what));
      if (op != OP_UNKNOWN && status == 2)
        fail($sformatf("op %0d answered with status unknown (%s)", op, what));
      if (expect_status >= 0 && status != expect_status)
        fail($sformatf("ring command status %0d, expected %0d (%s)", status, expect_status, what));
    end
    for (int i = 1; i < tx_length; i++) begin
      if (op == OP_READ && !sent[7] && sent[6:5] == 2'd0 && i <= 5)
        continue;
      if (last_rx[i] !== tx_frame[i])
        fail($sformatf("ring byte %0d %h left as %h (%s)", i, tx_frame[i], last_rx[i], what));
    end
  endtask

  task automatic ring_command_body(input int op, input int cluster_byte, input int line, input logic [255:0] data,
                              input int expect_status, output int status, input string what);
    if (op == OP_COUNT && cluster_byte >= 0 && cluster_byte < CLUSTERS)
      reply_counter_known = 0;
    tx_frame[0] = header(op, 0, 0, 0);
    tx_length = 1;
    case (op)
      OP_WRITE: begin
        tx_frame[1] = 8'(line);
        tx_frame[2] = {6'd0, 2'(line >> 8)};
        for (int i = 0; i < 32; i++)
          tx_frame[3 + i] = data[i * 8 +: 8];
        tx_length = 35;
      end
      OP_LOCK, OP_UNLOCK: begin
        tx_frame[1] = 8'(cluster_byte);
        tx_frame[2] = 8'(line);
        tx_frame[3] = {6'd0, 2'(line >> 8)};
        tx_length = 4;
      end
      OP_INVALIDATE, OP_COUNT: begin
        tx_frame[1] = 8'(cluster_byte);
        tx_length = 2;
      end
      OP_READ: begin
        for (int i = 1; i <= 5; i++)
          tx_frame[i] = 8'hA5;
        tx_length = 6;
      end
      default: ;
    endcase
    ring_send_body(1, what);
    ring_check(expect_status, status, what);
  endtask

  task automatic ring_read_body(output logic [7:0] flags, output logic [31:0] counter, input string what);
    int status;
    ring_command_body(OP_READ, 0, 0, '0, 0, status, what);
    flags = last_rx[1];
    counter = {last_rx[5], last_rx[4], last_rx[3], last_rx[2]};
    if (last_rx_length == 0)
      return;
    if (flags[7:4] != 4'd0)
      fail($sformatf("reply register byte 1 is %h, bits 7:4 must be 0 (%s)", flags, what));
    if (reply_counter_known && counter !== reply_counter)
      fail($sformatf("reply register counter %0d, expected %0d from the last COUNT (%s)", counter, reply_counter,
                     what));
    if (!flags[BUSY] && !reply_counter_known) begin
      reply_counter_known = 1;
      reply_counter = counter;
    end
  endtask

  task automatic ring_wait_idle_body(output logic [7:0] flags, output logic [31:0] counter, input string what);
    for (int attempt = 0; attempt < 30; attempt++) begin
      ring_read_body(flags, counter, what);
      if (last_rx_length == 0 || !flags[BUSY])
        return;
    end
    fail($sformatf("ring command still busy after 30 reads (%s)", what));
  endtask

  // ring server: every frame goes through one process, so that the frame code exists once
  localparam int RING_DRIVE = 1;
  localparam int RING_SEND = 2;
  localparam int RING_PAIR = 3;
  localparam int RING_COMMAND = 4;
  localparam int RING_READ = 5;
  localparam int RING_IDLE = 6;

  int ring_kind = 0;
  bit ring_arg_expect_out;
  int ring_arg_op;
  int ring_arg_cluster;
  int ring_arg_line;
  logic [255:0] ring_arg_data;
  int ring_arg_status;
  string ring_arg_what;
  int ring_result_status;
  logic [7:0] ring_result_flags;
  logic [31:0] ring_result_counter;

  initial begin
    forever begin
      wait (ring_kind != 0);
      case (ring_kind)
        RING_DRIVE: ring_drive_body();
        RING_SEND: ring_send_body(ring_arg_expect_out, ring_arg_what);
        RING_PAIR: ring_send_pair_body(ring_arg_what);
        RING_COMMAND: ring_command_body(ring_arg_op, ring_arg_cluster, ring_arg_line, ring_arg_data,
                                        ring_arg_status, ring_result_status, ring_arg_what);
        RING_READ: ring_read_body(ring_result_flags, ring_result_counter, ring_arg_what);
        RING_IDLE: ring_wait_idle_body(ring_result_flags, ring_result_counter, ring_arg_what);
        default: ;
      endcase
      ring_kind = 0;
    end
  end

  // a command and the READs that follow it belong to one caller, since several processes share the ring
  bit ring_claimed = 0;

  task automatic ring_claim();
    while (ring_claimed)
      @(negedge ring_clk);
    ring_claimed = 1;
  endtask

  task automatic ring_call(input int kind, input string what);
    ring_arg_what = what;
    ring_kind = kind;
    wait (ring_kind == 0);
  endtask

  task automatic ring_drive();
    ring_call(RING_DRIVE, "");
  endtask

  task automatic ring_send(input bit expect_out, input string what);
    ring_arg_expect_out = expect_out;
    ring_call(RING_SEND, what);
  endtask

  task automatic ring_send_pair(input string what);
    ring_call(RING_PAIR, what);
  endtask

  task automatic ring_command(input int op, input int cluster_byte, input int line, input logic [255:0] data,
                              input int expect_status, output int status, input string what);
    ring_arg_op = op;
    ring_arg_cluster = cluster_byte;
    ring_arg_line = line;
    ring_arg_data = data;
    ring_arg_status = expect_status;
    ring_call(RING_COMMAND, what);
    status = ring_result_status;
  endtask

  task automatic ring_read(output logic [7:0] flags, output logic [31:0] counter, input string what);
    ring_call(RING_READ, what);
    flags = ring_result_flags;
    counter = ring_result_counter;
  endtask

  task automatic ring_wait_idle(output logic [7:0] flags, output logic [31:0] counter, input string what);
    ring_call(RING_IDLE, what);
    flags = ring_result_flags;
    counter = ring_result_counter;
  endtask


  // WRITE through the ring, with the scoreboard told of the new value
  task automatic ring_write(input int line, input logic [255:0] data, input string what);
    int status;
    logic [7:0] flags;
    logic [31:0] counter;
    ring_claim();
    begin_write(line, data);
    ring_command(OP_WRITE, 0, line, data, 0, status, what);
    ring_wait_idle(flags, counter, what);
    ring_claimed = 0;
    if (flags[3:0] != 4'd0)
      fail($sformatf("WRITE of line 0x%03h ended with flags %h (%s)", line, flags, what));
    write_pending[line] = 0;
  endtask

  // store load: WRITE frames back to back, each resent while the node answers busy
  task automatic preload(input int lines [$], input string what);
    int status;
    int busy;
    logic [7:0] flags;
    logic [31:0] counter;
    logic [255:0] data;
    ring_claim();
    busy = 0;
    foreach (lines[i]) begin
      if (lines[i] < 0 || lines[i] >= LINES || preloaded[lines[i]])
        continue;
      data = random_line_data();
      begin_write(lines[i], data);
      status = 1;
      while (status == 1) begin
        ring_command(OP_WRITE, 0, lines[i], data, -1, status, what);
        if (status == 1) begin
          busy++;
          if (busy > 4 * lines.size() + 8) begin
            fail($sformatf("store load: WRITE of line 0x%03h still busy (%s)", lines[i], what));
            ring_claimed = 0;
            return;
          end
          ring_cycles(2);
        end else if (status != 0) begin
          fail($sformatf("store load: WRITE of line 0x%03h answered status %0d (%s)", lines[i], status, what));
        end
      end
      preloaded[lines[i]] = 1;
      ring_cycles(2);
    end
    $display("store load of %0d lines: %0d busy answers (%s)", lines.size(), busy, what);
    ring_wait_idle(flags, counter, what);
    ring_claimed = 0;
    if (flags[3:0] != 4'd0)
      fail($sformatf("store load ended with flags %h (%s)", flags, what));
    foreach (lines[i])
      if (lines[i] >= 0 && lines[i] < LINES)
        write_pending[lines[i]] = 0;
  endtask

  task automatic preload_pools(input string what);
    int lines [$];
    for (int c = 0; c < cluster_count; c++)
      for (int k = 0; k < pool_size[c]; k++)
        lines.push_back(pool[c][k]);
    preload(lines, what);
  endtask

  function automatic void begin_write(input int line, input logic [255:0] data);
    old_known[line] = known[line];
    old_table[line] = value_table[line];
    known[line] = 1;
    value_table[line] = data;
    write_pending[line] = 1;
    for (int c = 0; c < cluster_count; c++)
      if (seen[c][line] || outstanding[c][line] > 0)
        old_ok[c][line] = 1;
  endfunction

  task automatic ring_simple(input int op, input int c, input int line, input string what);
    int status;
    logic [7:0] flags;
    logic [31:0] counter;
    ring_claim();
    ring_command(op, c, line, '0, 0, status, what);
    ring_wait_idle(flags, counter, what);
    ring_claimed = 0;
    if (flags[3:0] != 4'd0)
      fail($sformatf("op %0d ended with flags %h (%s)", op, flags, what));
  endtask

  // INVALIDATE, after which lines that were neither locked nor outstanding show only the store value
  task automatic ring_invalidate(input int c, input string what);
    int unsigned sent_edge;
    bit candidate [LINES];
    sent_edge = edge_count;
    for (int line = 0; line < LINES; line++)
      candidate[line] = old_ok[c][line] && !locked_by_bench[c][line] && outstanding[c][line] == 0;
    ring_simple(OP_INVALIDATE, c, 0, what);
    for (int line = 0; line < LINES; line++)
      if (candidate[line] && !write_pending[line] && (!seen[c][line] || last_request_edge[c][line] < sent_edge))
        old_ok[c][line] = 0;
  endtask

  task automatic ring_lock(input int op, input int c, input int line, output logic [7:0] flags, input string what);
    int status;
    logic [31:0] counter;
    ring_claim();
    ring_command(op, c, line, '0, 0, status, what);
    ring_wait_idle(flags, counter, what);
    ring_claimed = 0;
    if (flags[MALFORMED] || flags[DROPPED] || flags[BUSY] || (op == OP_UNLOCK && flags[REFUSED]))
      fail($sformatf("op %0d of line 0x%03h ended with flags %h (%s)", op, line, flags, what));
    if (op == OP_LOCK && !flags[BUSY]) begin
      lock_open[c][line] = 0;
      lock_done_edge[c][line] = edge_count;
    end
    if (op == OP_LOCK && !flags[REFUSED])
      locked_by_bench[c][line] = 1;
    if (op == OP_UNLOCK)
      locked_by_bench[c][line] = 0;
  endtask

  // resets
  task automatic core_reset(input int length, input bit offer_first);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(length);
    if (offer_first)
      for (int c = 0; c < cluster_count; c++) begin
        direct(c, c, make_line(c, 40 + c));
      end
    rst_n = 1'b1;
  endtask

  task automatic wait_ports_open(input string what);
    bit all_open;
    for (int waited = 0; waited < 200; waited++) begin
      all_open = 1;
      for (int c = 0; c < cluster_count; c++)
        if (!port_open[c])
          all_open = 0;
      if (all_open)
        return;
      cycles(1);
    end
    fail($sformatf("ports did not open after reset (%s)", what));
  endtask

  // every piece of bench state is set here, since gate-level runs start variables at random
  function automatic void initialize();
    for (int line = 0; line < LINES; line++) begin
      known[line] = 0;
      old_known[line] = 0;
      write_pending[line] = 0;
      preloaded[line] = 0;
    end
    for (int c = 0; c < cluster_count; c++) begin
      for (int t = 0; t < thread_count; t++) begin
        reply_seq[c][t] = 0;
        fill_seq[c][t] = 0;
        last_hit[c][t] = 0;
        last_latency[c][t] = 0;
        last_fill_latency[c][t] = 0;
        last_fill_edge[c][t] = 0;
        last_fill_data[c][t] = '0;
        thread_request_edge[c][t] = 0;
        thread_line[c][t] = 0;
      end
      for (int line = 0; line < LINES; line++) begin
        old_ok[c][line] = 0;
        last_request_edge[c][line] = 0;
        line_fill_edge[c][line] = 0;
      end
      clear_cluster(c);
      order_checked[c] = 0;
      order_shared[c] = 0;
      directed_head[c] = 0;
      directed_count[c] = 0;
      reset_thread[c] = 0;
      reset_line[c] = 0;
      pool_size[c] = 0;
      sequence_index[c] = 0;
      sequence_wrap[c] = 0;
      request_gap[c] = 0;
      gap_count[c] = 0;
      request_rate[c] = 0;
      hit_replies[c] = 0;
      fill_transfers[c] = 0;
      empty_fills[c] = 0;
      req_valid[c] = 1'b0;
      req_line[c] = 10'd0;
      req_thread[c] = 5'd0;
      rsp_ready[c] = 1'b0;
      wake_ready[c] = 1'b0;
    end
  endfunction

  task automatic startup();
    initialize();
    for (int c = 0; c < cluster_count; c++) begin
      traffic_mode[c] = QUIET;
      rsp_mode[c] = HIGH;
      wake_mode[c] = HIGH;
      ready_percent[c] = 100;
      thread_low[c] = 0;
      thread_high[c] = 31;
      window_hits[c] = 0;
    end
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(6);
    ring_rst_n = 1'b1;
    ring_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
    cycles(2);
    wait_ports_open("startup");
  endtask

  // runs
  task automatic run_latency();
    int load_lines [$];
    bit hit;
    int worst_miss;
    int miss_line;
    for (int c = 0; c < cluster_count; c++) begin
      pool_size[c] = 0;
      for (int s = 0; s < 16; s++)
        add_pool(c, make_line(c, s));
    end
    for (int c = 0; c < cluster_count; c++)
      for (int k = 0; k < 8; k++)
        load_lines.push_back(make_line(15 - k / 4, 16 + c * 4 + k % 4));
    preload(load_lines, "latency misses");
    prime_pools("latency hit pools");

    worst_miss = 0;
    for (int c = 0; c < cluster_count; c++) begin
      for (int other = 0; other < cluster_count; other++)
        set_random(other, 4, 19, 100);
      cycles(40);
      measure_latency = 1;
      for (int k = 0; k < 8; k++) begin
        miss_line = make_line(15 - k / 4, 16 + c * 4 + k % 4);
        access(c, 0, miss_line, 0, 1, hit, "latency miss");
        if (last_fill_latency[c][0] > worst_miss)
          worst_miss = last_fill_latency[c][0];
        $display("cluster%0d miss of line 0x%03h: reply %0d, fill %0d cycles", c + 1, miss_line,
                 last_latency[c][0], last_fill_latency[c][0]);

        // a lone miss follows the pipeline to the port at edge 8, and a hit that is ready then gives way to it
        if (last_fill_latency[c][0] != 8)
          fail($sformatf("cluster%0d fill of a lone miss transferred at edge %0d, the pipeline gives 8", c + 1,
                         last_fill_latency[c][0]));
        cycles(20);
      end
      measure_latency = 0;
      drain("latency");
    end

    $display("FIGURE hit_cycles %0d", worst_hit_latency);
    $display("FIGURE miss_cycles %0d", worst_miss);
    if (worst_hit_latency > 4)
      fail($sformatf("hit latency %0d above the bound of 4", worst_hit_latency));
    if (worst_reply_latency > 4)
      fail($sformatf("miss reply latency %0d above the bound of 4", worst_reply_latency));
    if (worst_miss > 9)
      fail($sformatf("miss latency %0d above the bound of 9", worst_miss));
  endtask

  task automatic run_workload();
    int slowest;
    real gbps;
    real fills_per_cycle;
    int tag;
    for (int c = 0; c < cluster_count; c++) begin
      pool_size[c] = 0;
      for (int s = 0; s < 64; s++)
        for (int way = 0; way < 2; way++)
          add_pool(c, make_line(2 * c + way, s));
    end
    prime_pools("workload hit pools");

    // hit window
    for (int c = 0; c < cluster_count; c++)
      set_random(c, 0, 31, 100);
    cycles(20);
    hit_window = 1;
    cycles(1900);
    hit_window = 0;
    slowest = window_hits[0];
    for (int c = 0; c < cluster_count; c++) begin
      $display("cluster%0d hit replies in the window: %0d of %0d cycles", c + 1, window_hits[c], hit_window_edges);
      if (window_hits[c] < slowest)
        slowest = window_hits[c];
    end
    gbps = 256.0 * slowest / (hit_window_edges * period_ns);
    $display("FIGURE hit_gbps %.3f", gbps);
    drain("hit window");
    if (window_misses != 0)
      fail($sformatf("%0d misses inside the hit window", window_misses));

    // all-miss window: each cluster owns eight sets, two in each bank, and cycles through them
    for (int c = 0; c < cluster_count; c++) begin
      pool_size[c] = 0;
      for (int t = 0; t < 16; t++) begin
        tag = (t + 2 * c + 2) % 16;
        for (int group = 0; group < 2; group++)
          for (int bank = 0; bank < 4; bank++)
            if (tag != 2 * c && tag != 2 * c + 1)
              add_pool(c, make_line(tag, (2 * c + group) * 4 + bank));
      end
      set_sequence(c, 0, 31, 0, 1);
    end
    cycles(300);
    fill_window = 1;
    cycles(1200);
    fill_window = 0;
    fills_per_cycle = real'(window_fills) / fill_window_edges;
    $display("fill window: %0d fills and %0d hits in %0d cycles", window_fills, window_fill_hits, fill_window_edges);
    $display("FIGURE fill_lines_per_cycle %.3f", fills_per_cycle);
    drain("fill window");
  endtask

  task automatic run_core_reset();
    logic [7:0] flags;
    logic [31:0] counter;
    logic [255:0] data;
    int write_line;
    int lock_line;
    int waited;
    bit hit;
    int status;
    for (int c = 0; c < cluster_count; c++) begin
      pool_size[c] = 0;
      for (int k = 0; k < 24; k++)
        add_pool(c, make_line(k % 5 + 1, (k * 7 + c) % 40));
      set_random(c, 8, 31, 60);
      rsp_mode[c] = COIN;
      wake_mode[c] = COIN;
      ready_percent[c] = 80;
    end
    cycles(300);

    // core reset in mid-traffic and in the middle of a WRITE frame
    write_line = make_line(12, 50);
    data = random_line_data();
    begin_write(write_line, data);
    fork
      begin
        ring_command(OP_WRITE, 0, write_line, data, 0, status, "WRITE across a core reset");
      end
      begin
        ring_cycles(12);
        core_reset(20, 1);
      end
    join
    wait_ports_open("reset in mid-traffic");
    cycles(200);
    ring_wait_idle(flags, counter, "WRITE across a core reset");
    write_pending[write_line] = 0;
    if (flags[DROPPED])
      fail("WRITE whose frame ended after the core reset was reported dropped");
    access(2, 0, write_line, 0, 1, hit, "line written across a core reset");
    drain("reset in mid-traffic");

    // short core reset while a LOCK of an absent line runs
    for (int c = 0; c < cluster_count; c++)
      if (c != 3) begin
        set_random(c, 8, 31, 60);
        rsp_mode[c] = HIGH;
        wake_mode[c] = HIGH;
      end
    lock_line = make_line(9, 60);
    fork
      ring_command(OP_LOCK, 3, lock_line, '0, 0, status, "LOCK cut by a core reset");
      begin
        ring_cycles(4);
        waited = 0;
        while (dut_req_ready[3] === 1'b1 && waited < 400) begin
          cycles(1);
          waited++;
        end
        if (waited == 400)
          fail("cluster4 req_ready never fell while its LOCK ran");
        $display("core reset of 10 cycles starts %0d cycles after the last LOCK byte", waited);
        core_reset(10, 1);
      end
    join
    core_reset(10, 1);
    wait_ports_open("short reset");
    ring_wait_idle(flags, counter, "LOCK cut by a core reset");
    $display("LOCK cut by a core reset: %s", flags[DROPPED] ? "dropped" : "taken");
    if (flags[MALFORMED])
      fail("LOCK cut by a core reset reported malformed");
    drain("short reset");

    // locks are lost on a core reset, so a LOCK run again would show here as a line that keeps hitting
    access(3, 0, lock_line, 0, 1, hit, "line of a LOCK cut by a core reset");
    cycles(8);
    access(3, 0, make_line(10, 60), -1, 1, hit, "set filler");
    cycles(8);
    access(3, 0, make_line(11, 60), -1, 1, hit, "set filler");
    cycles(8);
    access(3, 0, make_line(12, 60), -1, 1, hit, "set filler");
    cycles(8);
    access(3, 0, lock_line, 0, 1, hit, "LOCK cut by a core reset was run again");
    drain("after short reset");
  endtask

  // Every cluster offers a request in each cycle of a core reset. The internal reset acts at the fourth edge
  // after rst_n falls, so the request offered there must wait and transfer once the port opens again.
  task automatic run_reset_edge();
    real fall [3];
    int unsigned release_edge;
    int thread;
    fall = '{0.1, 0.5, 0.9};
    for (int length = 4; length <= 8; length++)
      for (int phase = 0; phase < 3; phase++) begin
        drain("before a core reset with requests offered");
        for (int c = 0; c < cluster_count; c++) begin
          reset_thread[c] = 3 * length + phase;
          reset_line[c] = make_line(length, 8 * phase + c);
        end
        reset_offer = 1;
        @(posedge clk);
        #(period_ns * fall[phase]);
        rst_n = 1'b0;
        repeat (length) @(posedge clk);
        #(period_ns * fall[phase]);
        rst_n = 1'b1;
        release_edge = edge_count;
        wait_ports_open("requests offered through a core reset");
        reset_offer = 0;
        for (int c = 0; c < cluster_count; c++) begin
          thread = reset_thread[c];
          wait_thread_free(c, thread);
          if (thread_request_edge[c][thread] <= release_edge)
            fail($sformatf("cluster%0d request held through a core reset of %0d cycles was not taken after it",
                           c + 1, length));
        end
        $display("core reset of %0d cycles, rst_n falling %.1f of a cycle after an edge: held requests taken %0d edges after rst_n rose",
                 length, fall[phase], thread_request_edge[0][reset_thread[0]] - release_edge);
      end
    drain("core resets with requests offered");
  endtask

  // rst_n falls the given number of clk cycles after the ring node takes the last byte of a frame, which starts
  // now, and stays low for the given number of cycles
  task automatic cut_after_frame(input int length, input int offset, input int hold);
    realtime last_byte;
    do
      @(posedge ring_clk);
    while (ring_in_frame !== 1'b1);
    last_byte = $realtime + (length - 1) * RING_PERIOD_NS;
    #(last_byte + offset * period_ns - $realtime);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(hold);
    rst_n = 1'b1;
  endtask

  // A core reset that cuts a WRITE before its acknowledge reaches the ring. The store keeps its contents over the
  // reset, so dropped must be set exactly when the line still holds its old data. A COUNT cut the same way must
  // report dropped exactly when it did not copy the counter.
  task automatic run_reset_write();
    logic [7:0] flags;
    logic [31:0] counter;
    logic [31:0] previous;
    logic [255:0] old_data;
    logic [255:0] new_data;
    logic [255:0] got;
    int line;
    int status;
    int c;
    int misses;
    int expected;
    string dropped_at;
    bit written;
    bit hit;
    line = make_line(14, 33);
    old_data = random_line_data();
    ring_write(line, old_data, "line before WRITEs cut by a core reset");
    dropped_at = "";
    for (int offset = -6; offset <= 40; offset++) begin
      new_data = random_line_data();
      begin_write(line, new_data);
      ring_claim();
      fork
        ring_command(OP_WRITE, 0, line, new_data, 0, status, "WRITE cut by a core reset");
        cut_after_frame(35, offset, 4 + (offset + 6) % 5);
      join
      wait_ports_open("WRITE cut by a core reset");
      ring_wait_idle(flags, counter, "WRITE cut by a core reset");
      ring_claimed = 0;

      // a miss reads the store, since the reset cleared the caches
      c = (offset + 6) % CLUSTERS;
      access(c, 0, line, 0, 1, hit, "line of a WRITE cut by a core reset");
      got = last_fill_data[c][0];
      written = got === new_data;
      if (!written && got !== old_data)
        fail($sformatf("WRITE cut by a core reset %0d cycles after its last byte: line holds neither the old nor the new data",
                       offset));
      else if (flags[DROPPED] == written)
        fail($sformatf("WRITE cut by a core reset %0d cycles after its last byte: dropped %0d, but the line holds the %s data",
                       offset, flags[DROPPED], written ? "new" : "old"));
      if (flags[DROPPED])
        dropped_at = {dropped_at, $sformatf(" %0d", offset)};
      write_pending[line] = 0;
      value_table[line] = got;
      for (int k = 0; k < cluster_count; k++)
        old_ok[k][line] = 0;
      old_data = got;
    end
    $display("WRITE cut by a core reset 6 cycles before to 40 after its last byte: dropped at offsets%s", dropped_at);

    dropped_at = "";
    for (int offset = -6; offset <= 40; offset++) begin
      c = (offset + 6) % CLUSTERS;
      ring_read(flags, previous, "reply register before a COUNT cut by a core reset");
      misses = 1;
      while (32'(miss_replies[c] + misses) == previous)
        misses++;
      for (int k = 0; k < misses; k++)
        access(c, 1, make_line(k, 60 + c), 0, 1, hit, "misses before a COUNT cut by a core reset");
      expected = miss_replies[c];
      ring_claim();
      fork
        ring_command(OP_COUNT, c, 0, '0, 0, status, "COUNT cut by a core reset");
        cut_after_frame(2, offset, 4 + (offset + 6) % 5);
      join
      wait_ports_open("COUNT cut by a core reset");
      ring_wait_idle(flags, counter, "COUNT cut by a core reset");
      ring_claimed = 0;

      // a COUNT that ran after the reset finds the counter cleared
      if (flags[DROPPED] && counter != previous)
        fail($sformatf("COUNT cut by a core reset %0d cycles after its last byte: dropped, but it copied counter %0d",
                       offset, counter));
      if (!flags[DROPPED] && counter != 32'(expected) && counter != 32'd0)
        fail($sformatf("COUNT cut by a core reset %0d cycles after its last byte: counter %0d, expected %0d or 0",
                       offset, counter, expected));
      if (flags[DROPPED])
        dropped_at = {dropped_at, $sformatf(" %0d", offset)};
    end
    $display("COUNT cut by a core reset 6 cycles before to 40 after its last byte: dropped at offsets%s", dropped_at);
    drain("commands cut by a core reset");
  endtask

  task automatic run_ring_reset();
    logic [7:0] flags;
    logic [31:0] counter;
    logic [255:0] data;
    int cut_line;
    int replies_before;
    int status;
    bit hit;
    int fill_before [8];
    for (int c = 0; c < cluster_count; c++) begin
      pool_size[c] = 0;
      for (int k = 0; k < 24; k++)
        add_pool(c, make_line(k % 6 + 2, (k * 5 + c) % 48));
      set_random(c, 8, 31, 70);
      rsp_mode[c] = COIN;
      wake_mode[c] = COIN;
      ready_percent[c] = 85;
    end

    // learn a line, then cut a WRITE to it with a ring reset
    cut_line = make_line(13, 55);
    access(1, 0, cut_line, -1, 1, hit, "line before a cut WRITE");
    ring_simple(OP_COUNT, 1, 0, "COUNT before the ring reset");
    ring_read(flags, counter, "counter before the ring reset");
    if (counter == 32'd0)
      fail("miss counter of cluster2 is 0 after misses");
    data = random_line_data();
    tx_frame[0] = header(OP_WRITE, 0, 0, 0);
    tx_frame[1] = 8'(cut_line);
    tx_frame[2] = {6'd0, 2'(cut_line >> 8)};
    for (int i = 0; i < 32; i++)
      tx_frame[3 + i] = data[i * 8 +: 8];
    tx_length = 35;
    replies_before = hit_replies[0] + hit_replies[5];
    fork
      ring_drive();
      begin
        ring_cycles(12);
        ring_rst_n = 1'b0;
        ring_cycles(5);
        ring_rst_n = 1'b1;
      end
    join
    ring_cycles(4);
    if (hit_replies[0] + hit_replies[5] == replies_before)
      fail("cluster traffic stopped during the ring reset");

    // frame in the first ring_clk cycle after the reset: it overlaps the internal reset and is dropped whole
    ring_cycles(2);
    ring_rst_n = 1'b0;
    ring_cycles(5);
    ring_rst_n = 1'b1;
    tx_frame[0] = header(OP_COUNT, 0, 0, 0);
    tx_frame[1] = 8'd1;
    tx_length = 2;
    ring_send(0, "frame in the first cycle after the ring reset");
    ring_read(flags, counter, "reply register after the ring reset");
    if (flags[3:1] != 3'd0 || counter != 32'd0)
      fail($sformatf("reply register after the ring reset: flags %h counter %0d, expected cleared", flags, counter));

    // the cut WRITE must not have reached the store
    ring_invalidate(1, "after the cut WRITE");
    access(1, 0, cut_line, 0, 1, hit, "line of a WRITE cut by a ring reset");

    // ring works again
    data = random_line_data();
    ring_write(make_line(13, 56), data, "WRITE after the ring reset");
    access(4, 0, make_line(13, 56), 0, 1, hit, "line written after the ring reset");

    // ring reset while the core runs a LOCK that waits for its fill. The LOCK may finish or not, but the
    // next command must get its own answer.
    stop_traffic(2);
    cycles(20);
    wake_mode[2] = LOW;
    for (int t = 0; t < 5; t++) begin
      fill_before[t] = fill_seq[2][t];
      direct(2, t, make_line(14, 56 + t));
    end
    cycles(30);
    ring_claim();
    tx_frame[0] = header(OP_LOCK, 0, 0, 0);
    tx_frame[1] = 8'd2;
    tx_frame[2] = 8'(make_line(14, 61));
    tx_frame[3] = {6'd0, 2'(make_line(14, 61) >> 8)};
    tx_length = 4;
    ring_send(1, "LOCK cut by a ring reset");
    ring_check(0, status, "LOCK cut by a ring reset");
    ring_cycles(6);
    ring_rst_n = 1'b0;
    ring_cycles(5);
    ring_rst_n = 1'b1;
    ring_cycles(4);
    ring_claimed = 0;
    cycles(40);
    wake_mode[2] = HIGH;
    for (int t = 0; t < 5; t++)
      wait_fill(2, t, fill_before[t], "fills held while a LOCK was cut by a ring reset");
    drain("LOCK cut by a ring reset");
    check_counters("after a LOCK cut by a ring reset");
    ring_lock(OP_UNLOCK, 2, make_line(14, 61), flags, "UNLOCK after a LOCK cut by a ring reset");
    drain("ring reset");
  endtask

  task automatic run_backpressure();
    int load_lines [$];
    bit hit;
    int first_fill;
    int second_fill;
    int held_fill [12];
    int waited;
    for (int c = 0; c < cluster_count; c++) begin
      pool_size[c] = 0;
      for (int s = 0; s < 12; s++)
        add_pool(c, make_line(c + 1, s));
    end
    for (int k = 0; k < 7; k++)
      load_lines.push_back(make_line(12, 32 + k));
    for (int k = 0; k < 6; k++) begin
      load_lines.push_back(make_line(14, 20 + k));
      load_lines.push_back(make_line(13, 20 + k));
    end
    load_lines.push_back(make_line(14, 30));
    load_lines.push_back(make_line(14, 31));
    for (int c = 0; c < CLUSTERS; c++)
      load_lines.push_back(make_line(15, 40 + c));
    for (int k = 0; k < 4; k++)
      load_lines.push_back(make_line(11, 32 + k));
    preload(load_lines, "back-pressure misses");
    prime_pools("back-pressure pools");

    // a hit stream everywhere; cluster1 takes fills one cycle after it sees them
    for (int c = 0; c < cluster_count; c++)
      set_random(c, 4, 31, 100);
    wake_mode[0] = DELAYED;
    wake_mode[5] = DELAYED;
    rsp_mode[5] = COIN;
    ready_percent[5] = 60;
    for (int k = 0; k < 6; k++) begin
      fork
        access(0, 0, make_line(14, 20 + k), 0, 1, hit, "delayed wake_ready");
        access(5, 1, make_line(13, 20 + k), 0, 1, hit, "delayed wake_ready and random rsp_ready");
      join
      cycles(5);
    end

    // miss replies held back while wake_ready is high
    traffic_mode[2] = QUIET;
    cycles(10);
    rsp_mode[2] = LOW;
    first_fill = fill_seq[2][0];
    second_fill = fill_seq[2][1];
    direct(2, 0, make_line(14, 30));
    direct(2, 1, make_line(14, 31));
    cycles(60);
    rsp_mode[2] = COIN;
    ready_percent[2] = 50;
    set_random(2, 4, 31, 100);
    wait_fill(2, 0, first_fill, "fill behind a held miss reply");
    wait_fill(2, 1, second_fill, "fill behind a held miss reply");

    // wake_ready low on cluster3 with more than five fills waiting; cluster4 uses the same banks meanwhile
    wake_mode[2] = LOW;
    traffic_mode[2] = QUIET;
    cycles(10);
    for (int k = 0; k < 7; k++) begin
      direct(2, k, make_line(12, 32 + k));
    end
    cycles(40);
    for (int k = 0; k < 4; k++)
      access(3, k, make_line(11, 32 + k), 0, 1, hit, "fill for cluster4 while cluster3 holds wake_ready low");
    wake_mode[2] = DELAYED;
    drain("back-pressure");

    // a fill that transfers while lookups take every cycle waits in the write buffer for the first idle cycle
    for (int c = 0; c < cluster_count; c++) begin
      set_random(c, 4, 31, 100);
      wake_mode[c] = HIGH;
      rsp_mode[c] = HIGH;
    end
    cycles(10);
    fork
      access(0, 0, make_line(15, 40), 0, 1, hit, "miss under a hit stream");
      access(1, 0, make_line(15, 41), 0, 1, hit, "miss under a hit stream");
      access(2, 0, make_line(15, 42), 0, 1, hit, "miss under a hit stream");
      access(3, 0, make_line(15, 43), 0, 1, hit, "miss under a hit stream");
      access(4, 0, make_line(15, 44), 0, 1, hit, "miss under a hit stream");
      access(5, 0, make_line(15, 45), 0, 1, hit, "miss under a hit stream");
    join
    cycles(6);
    drain("miss under a hit stream");
    cycles(8);
    for (int c = 0; c < cluster_count; c++)
      access(c, 0, make_line(15, 40 + c), 1, 1, hit, "fill written after the hit stream stopped");

    // cluster3 holds wake_ready low with twelve misses in bank 0, enough to fill that bank's line table.
    // cluster4 then misses on one of those lines and on another line of the bank, and both of its fills
    // must arrive while cluster3 still holds.
    drain("before a full bank table");
    wake_mode[2] = LOW;
    for (int k = 0; k < 12; k++) begin
      held_fill[k] = fill_seq[2][k];
      direct(2, k, make_line(9, 4 * k));
    end
    cycles(80);
    first_fill = fill_seq[3][0];
    second_fill = fill_seq[3][1];
    direct(3, 0, make_line(9, 4 * 7));
    direct(3, 1, make_line(10, 4));
    waited = 0;
    while ((fill_seq[3][0] == first_fill || fill_seq[3][1] == second_fill) && waited < 300) begin
      cycles(1);
      waited++;
    end
    if (waited == 300)
      fail("cluster4 fills blocked while cluster3 holds wake_ready low over a full bank table");
    else
      $display("cluster4 fills beside a full bank table of cluster3: both within %0d cycles", waited);
    wake_mode[2] = HIGH;
    for (int k = 0; k < 12; k++)
      wait_fill(2, k, held_fill[k], "fills held over a full bank table");
    drain("full bank table");
  endtask

  // replacement and lock rules, run on one cluster; six of these run side by side
  task automatic cluster_probe(input int c);
    logic [7:0] flags;
    bit hit;
    int first_fill [8];
    int held_line;

    // pseudo-LRU victim with all miss entries in use: the line hit last must stay
    for (int s = 0; s < 8; s++) begin
      settle(c, 8, make_line(1, s), "way 0 line");
      settle(c, 8, make_line(2, s), "way 1 line");
      access(c, 8, make_line(1, s), 1, 1, hit, "way 0 line made most recent");
    end
    for (int t = 0; t < 8; t++) begin
      first_fill[t] = fill_seq[c][t];
      direct(c, t, make_line(3, t));
    end
    for (int t = 0; t < 8; t++)
      wait_fill(c, t, first_fill[t], "eight misses at once");
    cycles(12);
    for (int s = 0; s < 8; s++)
      access(c, 8, make_line(1, s), 1, 1, hit, "most recent line kept by a fill into its set");

    // an invalid way is filled before the way that pseudo-LRU names
    settle(c, 8, make_line(1, 16), "way 0 line");
    settle(c, 8, make_line(2, 16), "way 1 line");
    ring_lock(OP_LOCK, c, make_line(2, 16), flags, "LOCK of way 1");
    access(c, 8, make_line(1, 16), 1, 1, hit, "way 0 line made most recent");
    ring_invalidate(c, "INVALIDATE leaves way 0 empty");
    ring_lock(OP_UNLOCK, c, make_line(2, 16), flags, "UNLOCK of way 1");
    access(c, 8, make_line(3, 16), 0, 1, hit, "fill into a set with an empty way");
    cycles(10);
    access(c, 8, make_line(2, 16), 1, 1, hit, "valid line kept while the other way was empty");

    // two LOCKs fill a set, the third is refused
    ring_lock(OP_LOCK, c, make_line(1, 17), flags, "first LOCK in a set");
    if (flags[REFUSED])
      fail($sformatf("cluster%0d first LOCK in a set refused", c + 1));
    ring_lock(OP_LOCK, c, make_line(2, 17), flags, "second LOCK in a set");
    if (flags[REFUSED])
      fail($sformatf("cluster%0d second LOCK in a set refused", c + 1));
    ring_lock(OP_LOCK, c, make_line(3, 17), flags, "third LOCK in a set");
    if (!flags[REFUSED])
      fail($sformatf("cluster%0d third LOCK in a set with both ways locked not refused", c + 1));
    access(c, 8, make_line(3, 17), 0, 1, hit, "line of a refused LOCK");
    cycles(10);
    access(c, 8, make_line(3, 17), 0, 1, hit, "line of a refused LOCK stays uncached");
    access(c, 8, make_line(1, 17), 1, 1, hit, "first locked line");
    access(c, 8, make_line(2, 17), 1, 1, hit, "second locked line");
    ring_lock(OP_UNLOCK, c, make_line(1, 17), flags, "UNLOCK");
    ring_lock(OP_UNLOCK, c, make_line(2, 17), flags, "UNLOCK");

    // LOCK of a line whose miss waits in the miss table, behind five fills held by wake_ready
    wake_mode[c] = LOW;
    for (int t = 0; t < 7; t++) begin
      first_fill[t] = fill_seq[c][t];
      direct(c, t, make_line(4, 18 + t));
    end
    held_line = make_line(4, 24);
    cycles(40);
    fork
      ring_lock(OP_LOCK, c, held_line, flags, "LOCK of a line in the miss table");
      begin
        cycles(150);
        wake_mode[c] = HIGH;
      end
    join
    if (flags[REFUSED])
      fail($sformatf("cluster%0d LOCK of a line in the miss table refused", c + 1));
    for (int t = 0; t < 7; t++)
      wait_fill(c, t, first_fill[t], "fills held by wake_ready");
    for (int k = 5; k < 9; k++) begin
      access(c, 8, make_line(k, 24), -1, 1, hit, "set thrash around a lock");
      cycles(8);
    end
    access(c, 8, held_line, 1, 1, hit, "line locked while its miss waited");

    // a refused LOCK locks none of the misses outstanding at the time
    ring_lock(OP_LOCK, c, make_line(1, 17), flags, "first LOCK in a set");
    ring_lock(OP_LOCK, c, make_line(2, 17), flags, "second LOCK in a set");
    wake_mode[c] = LOW;
    for (int t = 0; t < 7; t++) begin
      first_fill[t] = fill_seq[c][t];
      direct(c, t, make_line(9, 25 + t));
    end
    cycles(40);
    ring_lock(OP_LOCK, c, make_line(3, 17), flags, "LOCK refused while misses wait");
    if (!flags[REFUSED])
      fail($sformatf("cluster%0d third LOCK in a set with both ways locked not refused", c + 1));
    wake_mode[c] = HIGH;
    for (int t = 0; t < 7; t++)
      wait_fill(c, t, first_fill[t], "fills after a refused LOCK");
    cycles(10);
    for (int t = 0; t < 7; t++) begin
      access(c, 8, make_line(10, 25 + t), 0, 1, hit, "fill into a set beside an unlocked line");
      cycles(8);
      access(c, 8, make_line(11, 25 + t), 0, 1, hit, "fill into a set beside an unlocked line");
      cycles(8);
      access(c, 8, make_line(9, 25 + t), 0, 1, hit, "line fetched during a refused LOCK is replaceable");
    end
    ring_lock(OP_UNLOCK, c, make_line(1, 17), flags, "UNLOCK");
    ring_lock(OP_UNLOCK, c, make_line(2, 17), flags, "UNLOCK");
    ring_lock(OP_UNLOCK, c, held_line, flags, "UNLOCK");

    // mirror case, with the first line locked and the line hit last cleared by INVALIDATE
    settle(c, 8, make_line(1, 9), "first line of a set");
    settle(c, 8, make_line(2, 9), "second line of a set");
    ring_lock(OP_LOCK, c, make_line(1, 9), flags, "LOCK of the first line");
    access(c, 8, make_line(2, 9), 1, 1, hit, "second line made most recent");
    ring_invalidate(c, "INVALIDATE empties the way of the second line");
    ring_lock(OP_UNLOCK, c, make_line(1, 9), flags, "UNLOCK of the first line");
    access(c, 8, make_line(3, 9), 0, 1, hit, "fill into a set with an empty way");
    cycles(10);
    access(c, 8, make_line(1, 9), 1, 1, hit, "valid line kept while the other way was empty");
    access(c, 8, make_line(3, 9), 1, 1, hit, "fill written into the empty way");
  endtask

  task automatic run_replacement();
    fork
      cluster_probe(0);
      cluster_probe(1);
      cluster_probe(2);
      cluster_probe(3);
      cluster_probe(4);
      cluster_probe(5);
    join
    drain("replacement");
  endtask

  task automatic lock_in_flight(input int c, input int entry, input int set, input string what);
    logic [7:0] flags;
    int fill_before [16];
    bit hit;
    int target;
    target = make_line(12, set);
    wake_mode[c] = LOW;

    // five held fills use every fill place, so the misses behind them keep their entries
    for (int t = 0; t < 5; t++) begin
      fill_before[t] = fill_seq[c][t];
      direct(c, t, make_line(entry, 56 + t));
    end
    cycles(30);
    for (int t = 5; t <= entry + 5; t++) begin
      fill_before[t] = fill_seq[c][t];
      direct(c, t, t == entry + 5 ? target : make_line(entry, 48 + t - 5));
    end
    cycles(20);
    fork
      ring_lock(OP_LOCK, c, target, flags, what);
      begin
        cycles(120);
        wake_mode[c] = HIGH;
      end
    join
    if (flags[REFUSED])
      fail($sformatf("cluster%0d %s refused", c + 1, what));
    for (int t = 0; t <= entry + 5; t++)
      wait_fill(c, t, fill_before[t], what);
    cycles(8);
    for (int tag = 13; tag < 16; tag++) begin
      access(c, 20, make_line(tag, set), -1, 1, hit, "set thrash around a lock");
      cycles(8);
    end
    access(c, 20, target, 1, 1, hit, what);
    ring_lock(OP_UNLOCK, c, target, flags, "UNLOCK");
  endtask

  task automatic run_locks();
    logic [7:0] flags;
    bit hit;
    int c;
    int a;
    int b;
    int refused_line;
    int other;
    c = 3;
    a = make_line(1, 21);
    b = make_line(2, 21);
    refused_line = make_line(3, 21);
    other = make_line(1, 22);

    // lock a present line and an absent one
    settle(c, 0, a, "line to lock");
    settle(c, 0, other, "unlocked line in another set");
    ring_lock(OP_LOCK, c, a, flags, "LOCK of a present line");
    if (flags[REFUSED])
      fail("LOCK of a present line refused");
    ring_lock(OP_LOCK, c, b, flags, "LOCK of an absent line");
    if (flags[REFUSED])
      fail("LOCK of an absent line refused");
    access(c, 0, b, 1, 1, hit, "line fetched by LOCK");
    access(c, 0, a, 1, 1, hit, "locked line");

    // third lock in a full set
    ring_lock(OP_LOCK, c, refused_line, flags, "third LOCK in a set");
    if (!flags[REFUSED])
      fail("third LOCK in a set with both ways locked not refused");
    access(c, 1, refused_line, 0, 1, hit, "line of a refused LOCK");
    cycles(8);
    access(c, 1, refused_line, 0, 1, hit, "line in a set with both ways locked stays uncached");

    // thrash the set, with idle cycles so that fills could be written
    for (int k = 4; k < 10; k++) begin
      access(c, 2, make_line(k, 21), 0, 1, hit, "set thrash with both ways locked");
      cycles(6);
    end
    access(c, 0, a, 1, 1, hit, "locked line after thrash");
    access(c, 0, b, 1, 1, hit, "locked line after thrash");

    // lock is idempotent; unlocked lines go on INVALIDATE
    ring_lock(OP_LOCK, c, a, flags, "LOCK of a locked line");
    if (flags[REFUSED])
      fail("LOCK of a line that is locked already refused");
    ring_invalidate(c, "INVALIDATE with locked lines");
    access(c, 0, a, 1, 1, hit, "locked line after INVALIDATE");
    access(c, 0, b, 1, 1, hit, "locked line after INVALIDATE");
    access(c, 0, other, 0, 1, hit, "unlocked line after INVALIDATE");

    // one lock in a set, the other way thrashed
    ring_lock(OP_UNLOCK, c, b, flags, "UNLOCK");
    for (int k = 4; k < 9; k++) begin
      access(c, 2, make_line(k, 21), -1, 1, hit, "set thrash with one way locked");
      cycles(8);
    end
    access(c, 0, a, 1, 1, hit, "locked line after thrash of the other way");
    access(c, 0, b, 0, 1, hit, "unlocked line after thrash");

    // unlock, then the line can be replaced
    ring_lock(OP_UNLOCK, c, a, flags, "UNLOCK of the last lock");
    ring_lock(OP_UNLOCK, c, make_line(7, 33), flags, "UNLOCK of an absent line");
    for (int k = 10; k < 14; k++) begin
      access(c, 2, make_line(k, 21), -1, 1, hit, "set thrash after UNLOCK");
      cycles(8);
    end
    access(c, 0, a, 0, 1, hit, "unlocked line after thrash");

    // LOCK of a line whose miss still holds its entry
    for (int k = 0; k < 7; k++)
      lock_in_flight(k == 0 ? 0 : 2, k, 30 + k, "LOCK of a line whose miss waits for a fill credit");
    for (int c = 1; c < cluster_count; c++)
      if (c != 2)
        lock_in_flight(c, 0, 40 + c, "LOCK of a line whose miss waits for a fill credit");

    // lock on a second cluster while traffic runs on it
    pool_size[0] = 0;
    for (int s = 0; s < 8; s++)
      add_pool(0, make_line(6, s));
    set_random(0, 8, 31, 50);
    ring_lock(OP_LOCK, 0, make_line(5, 9), flags, "LOCK of an absent line under traffic");
    if (flags[REFUSED])
      fail("LOCK under traffic refused");
    traffic_mode[0] = QUIET;
    cycles(20);
    for (int k = 6; k < 12; k++) begin
      access(0, 2, make_line(k, 9), -1, 1, hit, "set thrash under a lock");
      cycles(8);
    end
    access(0, 0, make_line(5, 9), 1, 1, hit, "line locked under traffic");

    // LOCK of an absent line behind 0 to 7 waiting misses, the last with a full miss table
    for (int waiting = 0; waiting < 8; waiting++)
      lock_behind_misses(3, waiting, 10 + waiting, "LOCK of an absent line behind waiting misses");
    for (int other = 0; other < cluster_count; other++)
      if (other != 3)
        lock_behind_misses(other, other + 1, 10 + other, "LOCK of an absent line behind waiting misses");

    // LOCK of a line whose waiting miss an INVALIDATE marked as not to be cached
    lock_after_invalidate(4, make_line(11, 20));
    lock_after_invalidate(1, make_line(11, 27));

    // a LOCK fill that locks the second way while the next fill of that set waits behind it
    for (int k = 0; k < 3; k++)
      lock_fill_ahead_of_fill(4, 50 + k);
    drain("locks");
  endtask

  // held replies stall the lookups, so the LOCK fill cannot be written before the later fill of its set has
  // reached the fill buffer. The later fill then enters the output register at the edge that writes the
  // LOCK fill, and must find both ways locked.
  task automatic lock_fill_ahead_of_fill(input int c, input int set);
    logic [7:0] flags;
    bit hit;
    int kept;
    int locked;
    int later;
    int fill_before;
    int waited;
    kept = make_line(1, set);
    locked = make_line(2, set);
    later = make_line(3, set);
    settle(c, 0, kept, "line locked first");
    for (int k = 0; k < 4; k++)
      settle(c, 0, make_line(5, (set + 4 + k) % 64), "line that hits while replies are held");
    ring_lock(OP_LOCK, c, kept, flags, "LOCK of the first way");
    fill_before = fill_seq[c][1];
    fork
      ring_lock(OP_LOCK, c, locked, flags, "LOCK that locks the second way");
      begin
        waited = 0;
        while (s_req_ready[c] === 1'b1 && waited < 400) begin
          cycles(1);
          waited++;
        end
        rsp_mode[c] = LOW;
        direct(c, 1, later);
        for (int k = 0; k < 4; k++)
          direct(c, 2 + k, make_line(5, (set + 4 + k) % 64));
        cycles(40);
        rsp_mode[c] = HIGH;
      end
    join
    if (flags[REFUSED])
      fail($sformatf("cluster%0d LOCK into the last free way of set %0d refused", c + 1, set));
    wait_fill(c, 1, fill_before, "fill behind a LOCK fill");
    cycles(10);
    access(c, 1, later, 0, 1, hit, "line of a set whose ways are both locked");
    for (int tag = 6; tag < 9; tag++) begin
      access(c, 1, make_line(tag, set), 0, 1, hit, "set thrash with both ways locked");
      cycles(8);
    end
    access(c, 0, kept, 1, 1, hit, "first locked line");
    access(c, 0, locked, 1, 1, hit, "second locked line");
    ring_lock(OP_UNLOCK, c, kept, flags, "UNLOCK");
    ring_lock(OP_UNLOCK, c, locked, flags, "UNLOCK");
  endtask

  // five held fills use every fill place, so the misses behind them keep their entries and the LOCK takes the next
  task automatic lock_behind_misses(input int c, input int waiting, input int set, input string what);
    logic [7:0] flags;
    int fill_before [16];
    bit hit;
    int target;
    target = make_line(12, set);
    wake_mode[c] = LOW;
    for (int t = 0; t < 5; t++) begin
      fill_before[t] = fill_seq[c][t];
      direct(c, t, make_line(7 + waiting, 56 + t));
    end
    cycles(30);
    for (int t = 5; t < waiting + 5; t++) begin
      fill_before[t] = fill_seq[c][t];
      direct(c, t, make_line(7 + waiting, 48 + t - 5));
    end
    cycles(20);
    fork
      ring_lock(OP_LOCK, c, target, flags, what);
      begin
        cycles(120);
        wake_mode[c] = HIGH;
      end
    join
    if (flags[REFUSED])
      fail($sformatf("cluster%0d %s refused (%0d misses waiting)", c + 1, what, waiting));
    for (int t = 0; t < waiting + 5; t++)
      wait_fill(c, t, fill_before[t], what);
    cycles(8);
    for (int tag = 13; tag < 16; tag++) begin
      access(c, 20, make_line(tag, set), -1, 1, hit, "set thrash around a lock");
      cycles(8);
    end
    access(c, 20, target, 1, 1, hit, $sformatf("%s (%0d misses waiting)", what, waiting));
    ring_lock(OP_UNLOCK, c, target, flags, "UNLOCK");
  endtask

  task automatic lock_after_invalidate(input int c, input int target);
    logic [7:0] flags;
    int fill_before [8];
    bit hit;
    wake_mode[c] = LOW;
    for (int t = 0; t < 5; t++) begin
      fill_before[t] = fill_seq[c][t];
      direct(c, t, make_line(15, 56 + t));
    end
    cycles(30);
    fill_before[5] = fill_seq[c][5];
    direct(c, 5, target);
    cycles(20);
    ring_invalidate(c, "INVALIDATE while a miss waits for a fill credit");
    fork
      ring_lock(OP_LOCK, c, target, flags, "LOCK of a line whose miss is not to be cached");
      begin
        cycles(120);
        wake_mode[c] = HIGH;
      end
    join
    if (flags[REFUSED])
      fail($sformatf("cluster%0d LOCK of a line whose miss is not to be cached refused", c + 1));
    for (int t = 0; t < 6; t++)
      wait_fill(c, t, fill_before[t], "fills outstanding at INVALIDATE");
    cycles(8);
    for (int tag = 12; tag < 15; tag++) begin
      access(c, 20, make_line(tag, target & 63), -1, 1, hit, "set thrash around a lock");
      cycles(8);
    end
    access(c, 20, target, 1, 1, hit, "line locked after its uncached fill passed");
    ring_lock(OP_UNLOCK, c, target, flags, "UNLOCK");
  endtask

  // A LOCK that takes the last free miss entry counts against req_ready like a lookup, so a request behind it
  // waits for an entry. Five held fills take the fill places, and the fill register keeps its entry, so
  // MISS_ENTRIES + 4 misses fill the table. In the full case the LOCK arrives at a full table and takes the entry
  // that the first fill frees once wake_ready rises.
  task automatic lock_last_entry(input int c, input bit full);
    logic [7:0] flags;
    int fill_before [THREADS];
    int misses;
    int tag;
    int target;
    int late_thread;
    int late_line;
    int late_fill;
    int waited;
    int unsigned wake_edge;
    bit hit;
    misses = full ? MISS_ENTRIES + 4 : MISS_ENTRIES + 3;
    tag = full ? 15 : 14;
    target = make_line(tag, 8 * c + 4);
    late_thread = misses;
    late_line = make_line(tag, 8 * c + 5);
    ring_invalidate(c, "before a LOCK of the last miss entry");
    wake_mode[c] = LOW;
    for (int t = 0; t < misses; t++) begin
      fill_before[t] = fill_seq[c][t];
      direct(c, t, make_line(t / 4, 8 * c + t % 4));
    end
    waited = 0;
    while ((directed_count[c] != 0 || order_count[c] != 0 || req_valid[c] === 1'b1) && waited < 400) begin
      cycles(1);
      waited++;
    end
    $display("cluster%0d %0d misses behind held fills taken in %0d cycles, req_ready %b", c + 1, misses, waited,
             s_req_ready[c]);
    if (full && s_req_ready[c] !== 1'b0)
      fail($sformatf("cluster%0d req_ready %b with %0d misses behind held fills, which fill the miss table", c + 1,
                     s_req_ready[c], misses));
    cycles(120);
    fork
      ring_lock(OP_LOCK, c, target, flags, "LOCK of the last miss entry");
      begin
        // with a free entry the request must be offered before the LOCK decides, which is soon after req_ready falls
        waited = 0;
        while (s_req_ready[c] === 1'b1 && waited < 400) begin
          cycles(1);
          waited++;
        end
        if (full)
          cycles(60);
        late_fill = fill_seq[c][late_thread];
        direct(c, late_thread, late_line);
        for (int k = 0; k < 60; k++) begin
          cycles(1);
          if (thread_state[c][late_thread] != OFFERED) begin
            fail($sformatf("cluster%0d request taken with the miss table full (LOCK of the last entry, wake_ready low)",
                           c + 1));
            break;
          end
        end
        wake_edge = edge_count;
        wake_mode[c] = HIGH;
      end
    join
    if (flags[REFUSED])
      fail($sformatf("cluster%0d LOCK of the last miss entry refused", c + 1));
    wait_fill(c, late_thread, late_fill, "request behind a LOCK of the last miss entry");
    if (last_hit[c][late_thread])
      fail($sformatf("cluster%0d line 0x%03h behind a LOCK of the last miss entry hit", c + 1, late_line));
    $display("cluster%0d request behind a LOCK of the last miss entry taken %0d edges after wake_ready rose", c + 1,
             int'(thread_request_edge[c][late_thread]) - int'(wake_edge));
    for (int t = 0; t < misses; t++)
      wait_fill(c, t, fill_before[t], "fills held during a LOCK of the last miss entry");
    cycles(8);
    access(c, 20, target, 1, 1, hit, "line locked in the last miss entry");
    ring_lock(OP_UNLOCK, c, target, flags, "UNLOCK");
  endtask

  task automatic run_lock_last_entry();
    for (int c = 0; c < cluster_count; c++) begin
      lock_last_entry(c, 0);
      lock_last_entry(c, 1);
    end
    drain("LOCK of the last miss entry");
  endtask

  // A LOCK completes when its own fill is written (interface, section Lock, unlock and invalidate), and other
  // fills written while it waits do not end it. Five held fills of a set whose two ways are locked take the fill
  // places: the output register, the three buffer places and the fill register. A LOCK of an absent line in
  // another set then takes a miss entry, whose fill waits for a fill credit. When wake_ready rises, each held fill
  // in turn enters the output register with a cache write owed, and the write finds no way that it may replace,
  // as a refused LOCK fill would. Only after them does the LOCK's own fill arrive and get written with its lock
  // bit, so the LOCK must end neither early nor refused.
  task automatic lock_beside_jammed_fills(input int c, input int set, input int target_set);
    logic [7:0] flags;
    int fill_before [5];
    bit hit;
    int target;
    int waited;
    target = make_line(12, target_set);
    ring_invalidate(c, "before a LOCK beside fills of a set with both ways locked");
    for (int tag = 1; tag < 3; tag++) begin
      ring_lock(OP_LOCK, c, make_line(tag, set), flags, "LOCK of a way of the set to fill with locks");
      if (flags[REFUSED])
        fail($sformatf("cluster%0d LOCK of line 0x%03h into a set with a free way refused", c + 1,
                       make_line(tag, set)));
    end
    wake_mode[c] = LOW;
    for (int t = 0; t < 5; t++) begin
      fill_before[t] = fill_seq[c][t];
      direct(c, t, make_line(3 + t, set));
    end
    cycles(30);
    fork
      ring_lock(OP_LOCK, c, target, flags, "LOCK beside fills of a set with both ways locked");
      begin
        // req_ready falls when the LOCK arrives and rises again when it waits for its fill
        waited = 0;
        while (s_req_ready[c] === 1'b1 && waited < 400) begin
          cycles(1);
          waited++;
        end
        if (waited == 400)
          fail($sformatf("cluster%0d req_ready did not fall for a LOCK within 400 cycles", c + 1));
        waited = 0;
        while (s_req_ready[c] !== 1'b1 && waited < 400) begin
          cycles(1);
          waited++;
        end
        if (waited == 400)
          fail($sformatf("cluster%0d req_ready did not rise while a LOCK waits for its fill", c + 1));
        cycles(10);
        wake_mode[c] = HIGH;
      end
    join
    if (flags[REFUSED])
      fail($sformatf("cluster%0d LOCK of line 0x%03h refused after fills of a set with both ways locked passed",
                     c + 1, target));
    for (int t = 0; t < 5; t++)
      wait_fill(c, t, fill_before[t], "fills of a set with both ways locked, beside a LOCK");
    cycles(8);
    access(c, 20, make_line(3, set), 0, 1, hit, "line of a set with both ways locked");
    for (int tag = 13; tag < 16; tag++) begin
      access(c, 20, make_line(tag, target_set), -1, 1, hit, "set thrash around a lock");
      cycles(8);
    end
    access(c, 20, target, 1, 1, hit, "line locked beside fills of a set with both ways locked");
    ring_lock(OP_UNLOCK, c, target, flags, "UNLOCK");
    for (int tag = 1; tag < 3; tag++)
      ring_lock(OP_UNLOCK, c, make_line(tag, set), flags, "UNLOCK");
  endtask

  // A LOCK fill stays in the output register until it is written, in a cycle with no lookup, and the LOCK
  // completes only when that write is done (specification, sections Write buffer and Commands). Five held fills
  // take the fill places, so the LOCK's fill waits for a fill credit. Once the LOCK waits, five misses are sent and
  // their replies held, which fills the reply register, the skid register and the compare stage and stalls the
  // lookups. wake_ready then rises: the held fills pass and the LOCK's fill enters the output register, where it
  // cannot be written while the replies are held. The ring must not report the LOCK done before they are released.
  task automatic lock_fill_unwritten(input int c, input int target_set);
    logic [7:0] flags;
    int fill_before [10];
    bit hit;
    int target;
    int waited;
    int unsigned hold_end;
    int unsigned done_edge;
    target = make_line(12, target_set);
    ring_invalidate(c, "before a LOCK whose fill cannot be written");
    wake_mode[c] = LOW;
    for (int t = 0; t < 5; t++) begin
      fill_before[t] = fill_seq[c][t];
      direct(c, t, make_line(9, 56 + t));
    end
    cycles(30);
    hold_end = 0;
    fork
      begin
        ring_lock(OP_LOCK, c, target, flags, "LOCK whose fill waits behind held replies");
        done_edge = edge_count;
      end
      begin
        waited = 0;
        while (s_req_ready[c] === 1'b1 && waited < 400) begin
          cycles(1);
          waited++;
        end
        if (waited == 400)
          fail($sformatf("cluster%0d req_ready did not fall for a LOCK within 400 cycles", c + 1));
        waited = 0;
        while (s_req_ready[c] !== 1'b1 && waited < 400) begin
          cycles(1);
          waited++;
        end
        if (waited == 400)
          fail($sformatf("cluster%0d req_ready did not rise while a LOCK waits for its fill", c + 1));
        // misses of the LOCK's bank, so that their fills come after the LOCK's
        rsp_mode[c] = LOW;
        for (int t = 5; t < 10; t++) begin
          fill_before[t] = fill_seq[c][t];
          direct(c, t, make_line(10, ((target_set & 3) + 4 * (t - 5)) & 63));
        end
        cycles(20);
        wake_mode[c] = HIGH;
        cycles(800);
        hold_end = edge_count;
        rsp_mode[c] = HIGH;
      end
    join
    if (done_edge < hold_end || hold_end == 0)
      fail($sformatf("cluster%0d LOCK of line 0x%03h reported done at edge %0d, while replies held since before its fill arrived kept that fill from being written (released at edge %0d)",
                     c + 1, target, done_edge, hold_end));
    $display("cluster%0d LOCK whose fill waited behind held replies reported done %0d edges after their release",
             c + 1, int'(done_edge) - int'(hold_end));
    if (flags[REFUSED])
      fail($sformatf("cluster%0d LOCK of line 0x%03h refused, with its fill held behind held replies", c + 1, target));
    for (int t = 0; t < 10; t++)
      wait_fill(c, t, fill_before[t], "fills around a LOCK whose fill waits behind held replies");
    cycles(8);
    for (int tag = 13; tag < 16; tag++) begin
      access(c, 20, make_line(tag, target_set), -1, 1, hit, "set thrash around a lock");
      cycles(8);
    end
    access(c, 20, target, 1, 1, hit, "line locked while its fill waited behind held replies");
    ring_lock(OP_UNLOCK, c, target, flags, "UNLOCK");
  endtask

  task automatic run_lock_fill_unwritten();
    for (int c = 0; c < cluster_count; c++)
      lock_fill_unwritten(c, 62);
    drain("LOCK whose fill waits behind held replies");
  endtask

  task automatic run_lock_jammed_fills();
    for (int c = 0; c < cluster_count; c++)
      lock_beside_jammed_fills(c, 61, 62);
    drain("LOCK beside fills of a set with both ways locked");
  endtask

  task automatic run_ring();
    logic [7:0] flags;
    logic [31:0] counter;
    logic [31:0] first_count;
    logic [255:0] data;
    bit hit;
    int held_fill [8];
    int status;
    int m1;
    int m2;
    int m3;
    int fill_before;

    // WRITE, then a miss reads it
    data = random_line_data();
    ring_write(make_line(4, 44), data, "WRITE");
    access(1, 0, make_line(4, 44), 0, 1, hit, "line read after WRITE");

    // miss counters
    for (int k = 0; k < 5; k++)
      access(4, 0, make_line(5, k), 0, 1, hit, "misses to count");
    ring_simple(OP_COUNT, 4, 0, "COUNT");
    ring_read(flags, counter, "READ of the counter");
    if (counter != 32'(miss_replies[4]))
      fail($sformatf("COUNT of cluster5 gave %0d, %0d miss replies were seen", counter, miss_replies[4]));
    first_count = counter;

    // a command behind a running LOCK is busy and is not run
    tx_frame[0] = header(OP_LOCK, 0, 0, 0);
    tx_frame[1] = 8'd2;
    tx_frame[2] = 8'(make_line(6, 45));
    tx_frame[3] = {6'd0, 2'(make_line(6, 45) >> 8)};
    tx_length = 4;
    second_frame[0] = header(OP_COUNT, 0, 0, 0);
    second_frame[1] = 8'd0;
    second_length = 2;
    ring_send_pair("LOCK then COUNT");
    ring_check(0, status, "LOCK of an absent line");
    locked_by_bench[2][make_line(6, 45)] = 1;
    lock_fetch_since_reset[2] = 1;
    for (int i = 0; i < 64; i++) begin
      tx_frame[i] = second_frame[i];
      last_rx[i] = second_rx[i];
    end
    tx_length = second_length;
    last_rx_length = second_rx_length;
    ring_check(1, status, "COUNT behind a running LOCK");
    ring_wait_idle(flags, counter, "after the busy COUNT");
    if (counter != first_count)
      fail($sformatf("busy COUNT was run: counter %0d, expected %0d", counter, first_count));

    // malformed frames
    tx_frame[0] = header(OP_LOCK, 0, 0, 0);
    tx_frame[1] = 8'd1;
    tx_frame[2] = 8'h10;
    tx_length = 3;
    ring_send(1, "short LOCK");
    ring_check(0, status, "short LOCK");
    ring_wait_idle(flags, counter, "short LOCK");
    if (!flags[MALFORMED])
      fail("short LOCK frame did not set malformed");
    ring_simple(OP_COUNT, 4, 0, "COUNT clears malformed");
    ring_read(flags, counter, "COUNT clears malformed");
    if (flags[MALFORMED])
      fail("malformed not cleared by the next command");
    tx_frame[0] = header(OP_COUNT, 0, 0, 0);
    tx_frame[1] = 8'd6;
    tx_length = 2;
    ring_send(1, "COUNT of cluster byte 6");
    ring_check(0, status, "COUNT of cluster byte 6");
    ring_wait_idle(flags, counter, "COUNT of cluster byte 6");
    if (!flags[MALFORMED])
      fail("cluster byte 6 did not set malformed");
    settle(5, 0, make_line(3, 3), "line kept through a long INVALIDATE");
    tx_frame[0] = header(OP_INVALIDATE, 0, 0, 0);
    tx_frame[1] = 8'd5;
    tx_frame[2] = 8'd0;
    tx_length = 3;
    ring_send(1, "long INVALIDATE");
    ring_check(0, status, "long INVALIDATE");
    ring_wait_idle(flags, counter, "long INVALIDATE");
    if (!flags[MALFORMED])
      fail("long INVALIDATE frame did not set malformed");
    access(5, 0, make_line(3, 3), 1, 1, hit, "line after a malformed INVALIDATE");

    // unknown op, NOP, hop forwarding and done frames
    tx_frame[0] = header(OP_UNKNOWN, 0, 0, 0);
    tx_frame[1] = 8'h33;
    tx_length = 2;
    ring_send(1, "unknown op");
    ring_check(2, status, "unknown op");
    tx_frame[0] = header(OP_NOP, 0, 0, 0);
    tx_frame[1] = 8'h5A;
    tx_frame[2] = 8'hC3;
    tx_length = 3;
    ring_send(1, "NOP");
    ring_check(0, status, "NOP");
    tx_frame[0] = header(OP_INVALIDATE, 2, 0, 0);
    tx_frame[1] = 8'd5;
    tx_length = 2;
    ring_send(1, "hop 2");
    ring_check(-1, status, "hop 2");
    tx_frame[0] = header(OP_INVALIDATE, 1, 0, 3);
    ring_send(1, "hop 1");
    ring_check(-1, status, "hop 1");
    tx_frame[0] = header(OP_INVALIDATE, 0, 1, 1);
    ring_send(1, "done frame");
    ring_check(-1, status, "done frame");
    access(5, 0, make_line(3, 3), 1, 1, hit, "line after forwarded INVALIDATE frames");

    // INVALIDATE walks 64 sets at three cycles each, so a READ soon after it must find it running
    for (int c = 0; c < cluster_count; c++) begin
      ring_claim();
      tx_frame[0] = header(OP_INVALIDATE, 0, 0, 0);
      tx_frame[1] = 8'(c);
      tx_length = 2;
      ring_send(1, "INVALIDATE then READ");
      ring_check(0, status, "INVALIDATE then READ");
      ring_read(flags, counter, "READ while INVALIDATE runs");
      if (!flags[BUSY])
        fail($sformatf("reply register %h shortly after INVALIDATE of cluster%0d, expected busy", flags, c + 1));
      ring_wait_idle(flags, counter, "INVALIDATE then READ");
      ring_claimed = 0;
      if (flags[3:0] != 4'd0)
        fail($sformatf("INVALIDATE of cluster%0d ended with flags %h", c + 1, flags));
      for (int line = 0; line < LINES; line++)
        if (!write_pending[line] && !locked_by_bench[c][line] && outstanding[c][line] == 0)
          old_ok[c][line] = 0;
    end

    // INVALIDATE with misses outstanding: their fills reach the threads and are not cached
    m1 = make_line(8, 46);
    m2 = make_line(8, 47);
    m3 = make_line(8, 48);
    wake_mode[0] = LOW;
    access(0, 0, m1, 0, 0, hit, "miss held by wake_ready");
    access(0, 1, m2, 0, 0, hit, "miss held by wake_ready");
    cycles(30);
    data = random_line_data();
    ring_write(m1, data, "WRITE to a line with a fill in flight");
    ring_invalidate(0, "INVALIDATE with fills outstanding");
    fill_before = fill_seq[0][0];
    wake_mode[0] = HIGH;
    wait_fill(0, 0, fill_before, "fill outstanding at INVALIDATE");
    cycles(12);
    old_ok[0][m1] = 0;
    access(0, 0, m1, 0, 1, hit, "line whose fill was outstanding at INVALIDATE");
    access(0, 1, m2, 0, 1, hit, "line whose fill was outstanding at INVALIDATE");
    cycles(8);
    access(0, 0, m1, 1, 1, hit, "line fetched after INVALIDATE");
    settle(0, 2, m3, "line fetched after INVALIDATE");
    drain("ring");

    // INVALIDATE while misses still hold miss-table entries: behind the held wake_ready five fills take the fetch
    // unit's places and three more wait in the bank tables, and none of the eight may be cached afterwards
    for (int c = 0; c < cluster_count; c++) begin
      wake_mode[c] = LOW;
      for (int k = 0; k < 8; k++) begin
        held_fill[k] = fill_seq[c][4 + k];
        direct(c, 4 + k, make_line(11, 49 + k));
      end
      cycles(40);
      ring_invalidate(c, "INVALIDATE with misses in the miss table");
      wake_mode[c] = HIGH;
      for (int k = 0; k < 8; k++)
        wait_fill(c, 4 + k, held_fill[k], "misses in the miss table at INVALIDATE");
      cycles(12);
      for (int k = 0; k < 8; k++)
        access(c, 4 + k, make_line(11, 49 + k), 0, 1, hit, "line whose miss held an entry at INVALIDATE");
      drain("INVALIDATE with misses in the miss table");
    end

    // every miss counter against the miss replies seen, with counts that differ from cluster to cluster
    for (int c = 0; c < cluster_count; c++)
      for (int k = 0; k < c + 3; k++)
        access(c, 3, make_line(13, 8 * c + k), 0, 1, hit, "misses to count");
    for (int c = 0; c < cluster_count; c++) begin
      ring_simple(OP_COUNT, c, 0, "COUNT of every cluster");
      ring_read(flags, counter, "COUNT of every cluster");
      if (counter != 32'(miss_replies[c]))
        fail($sformatf("COUNT of cluster%0d gave %0d, %0d miss replies were seen", c + 1, counter, miss_replies[c]));
    end

    // READ frames that end early or run long are taken and set malformed, which the next command clears
    for (int length = 3; length <= 8; length += 5) begin
      tx_frame[0] = header(OP_READ, 0, 0, 0);
      for (int i = 1; i < length; i++)
        tx_frame[i] = 8'(8'h60 + i);
      tx_length = length;
      ring_send(1, "READ of the wrong length");
      ring_check(0, status, "READ of the wrong length");
      ring_read(flags, counter, "READ after a READ of the wrong length");
      if (!flags[MALFORMED])
        fail($sformatf("READ frame of %0d bytes did not set malformed", length));
      ring_simple(OP_COUNT, 2, 0, "COUNT clears malformed");
      ring_read(flags, counter, "COUNT clears malformed");
      if (flags[MALFORMED])
        fail("malformed not cleared by the next command");
    end
  endtask

  task automatic run_banks();
    int load_lines [$];
    bit hit;
    int l1;
    int l2;
    int f0;
    int f1;
    int first;
    int fills_before [4];

    // store load of every line that the run reads
    load_lines = '{make_line(1, 4), make_line(2, 8), make_line(7, 20), make_line(10, 36), make_line(10, 37),
                   make_line(8, 20), make_line(9, 20)};
    for (int k = 0; k < 4; k++)
      for (int tag = 3; tag < 7; tag++)
        load_lines.push_back(make_line(tag, 12 + k + (tag > 3 ? 4 : 0)));
    for (int joiner = 0; joiner < CLUSTERS; joiner++)
      for (int tag = 11; tag < 16; tag++)
        load_lines.push_back(make_line(tag, 4 * joiner));
    for (int k = 0; k < 16; k++)
      load_lines.push_back(make_line(10 + k % 4, 24 + k));
    preload(load_lines, "bank lines");

    // two lines of one bank in one cycle
    l1 = make_line(1, 4);
    l2 = make_line(2, 8);
    direct(0, 0, l1);
    direct(2, 0, l2);
    f0 = fill_seq[0][0];
    f1 = fill_seq[2][0];
    wait_fill(0, 0, f0, "two lines of one bank");
    wait_fill(2, 0, f1, "two lines of one bank");
    if (thread_request_edge[0][0] != thread_request_edge[2][0])
      fail("two lines of one bank: requests did not transfer in one cycle");
    first = last_fill_latency[0][0] < last_fill_latency[2][0] ? last_fill_latency[0][0] : last_fill_latency[2][0];
    $display("two lines of one bank: fills after %0d and %0d cycles", last_fill_latency[0][0], last_fill_latency[2][0]);
    if (first > 9)
      fail($sformatf("first of two lines in one bank took %0d cycles", first));
    cycles(20);

    // four banks for one cluster
    for (int k = 0; k < 4; k++) begin
      fills_before[k] = fill_seq[1][k];
      direct(1, k, make_line(3, 12 + k));
    end
    for (int k = 0; k < 4; k++)
      wait_fill(1, k, fills_before[k], "four banks for one cluster");
    $display("four banks for one cluster: fills after %0d %0d %0d %0d cycles", last_fill_latency[1][0],
             last_fill_latency[1][1], last_fill_latency[1][2], last_fill_latency[1][3]);

    // four banks for one cluster while others miss in the same banks
    for (int k = 0; k < 4; k++) begin
      direct(4, k, make_line(4, 16 + k));
      direct(5, k, make_line(5, 16 + k));
      direct(3, k, make_line(6, 16 + k));
    end
    drain("four banks");

    // two clusters, one line, same cycle
    l1 = make_line(7, 20);
    direct(0, 3, l1);
    direct(5, 3, l1);
    drain("one line, two clusters, same cycle");
    if (thread_request_edge[0][3] != thread_request_edge[5][3])
      fail("one line, two clusters: requests did not transfer in one cycle");
    else if (last_fill_edge[0][3] != last_fill_edge[5][3])
      fail($sformatf("one line, two clusters, same cycle: fills at edges %0d and %0d", last_fill_edge[0][3],
                     last_fill_edge[5][3]));
    $display("one line, two clusters: fills after %0d and %0d cycles", last_fill_latency[0][3], last_fill_latency[5][3]);

    // all six clusters, one line, same cycle
    for (int parity = 0; parity < 2; parity++) begin
      l1 = make_line(10, 36 + parity);
      for (int c = 0; c < cluster_count; c++)
        direct(c, 7, l1);
      drain("one line, six clusters, same cycle");
      for (int c = 1; c < cluster_count; c++)
        if (thread_request_edge[c][7] != thread_request_edge[0][7] || last_fill_edge[c][7] != last_fill_edge[0][7])
          fail($sformatf("one line 0x%03h, six clusters: cluster%0d request %0d fill %0d, cluster1 request %0d fill %0d",
                         l1, c + 1, thread_request_edge[c][7], last_fill_edge[c][7], thread_request_edge[0][7],
                         last_fill_edge[0][7]));
    end

    // consecutive misses to one line behind a bank backlog; joining the first read or not is free
    for (int joiner = 0; joiner < cluster_count; joiner++) begin
      first = (joiner + 1) % CLUSTERS;
      l1 = make_line(11, 4 * joiner);
      f0 = 0;
      for (int c = 0; c < cluster_count; c++)
        if (c != joiner && c != first) begin
          direct(c, 9, make_line(12 + f0, 4 * joiner));
          f0++;
        end
      cycles(1);
      direct(first, 10, l1);
      cycles(1);
      direct(joiner, 10, l1);
      drain("miss joining a waiting entry");
      if (thread_request_edge[joiner][10] != thread_request_edge[first][10] + 1)
        fail("miss joining a waiting entry: requests not in consecutive cycles");
      $display("line 0x%03h from cluster%0d then cluster%0d behind a backlog: fills %0d cycles apart", l1, first + 1,
               joiner + 1, int'(last_fill_edge[joiner][10]) - int'(last_fill_edge[first][10]));
    end

    // two clusters, one line, consecutive cycles
    l1 = make_line(8, 20);
    direct(2, 4, l1);
    cycles(1);
    direct(3, 4, l1);
    drain("one line, two clusters, consecutive cycles");
    if (thread_request_edge[3][4] != thread_request_edge[2][4] + 1)
      fail("one line, two clusters: requests not in consecutive cycles");

    // two threads, one line
    l1 = make_line(9, 20);
    direct(1, 5, l1);
    direct(1, 6, l1);
    drain("two threads, one line");
    if (last_hit[1][5] || last_hit[1][6])
      fail("two threads, one line: a request hit");
    else if (last_fill_edge[1][5] != last_fill_edge[1][6])
      fail("two threads, one line: woken by different fills");

    // heavier mix over the banks
    for (int c = 0; c < cluster_count; c++) begin
      pool_size[c] = 0;
      for (int k = 0; k < 16; k++)
        add_pool(c, make_line(10 + k % 4, 24 + k));
      set_random(c, 0, 31, 50);
    end
    cycles(1500);
    drain("bank mix");
  endtask

  task automatic run_mixed();
    int load_lines [$];
    logic [7:0] flags;
    logic [31:0] counter;
    int line;
    int reader;
    bit hit;
    for (int k = 0; k < 80; k++)
      load_lines.push_back($urandom_range(LINES - 1 - 64));
    preload(load_lines, "mixed lines");
    for (int c = 0; c < cluster_count; c++) begin
      pool_size[c] = 0;
      for (int k = 0; k < 40; k++)
        add_pool(c, load_lines[$urandom_range(load_lines.size() - 1)]);
      set_random(c, 1, 31, 30 + $urandom_range(70));
      rsp_mode[c] = COIN;
      wake_mode[c] = ($urandom_range(3) == 0) ? DELAYED : COIN;
      ready_percent[c] = 50 + $urandom_range(50);
    end
    for (int phase = 0; phase < 6; phase++) begin
      cycles(1200);
      for (int c = 0; c < cluster_count; c++) begin
        if ($urandom_range(3) == 0)
          pool[c][$urandom_range(pool_size[c] - 1)] = load_lines[$urandom_range(load_lines.size() - 1)];
        ready_percent[c] = 30 + $urandom_range(70);
      end
      if (phase == 2) begin
        ring_simple(OP_COUNT, $urandom_range(5), 0, "COUNT under traffic");
        ring_read(flags, counter, "READ under traffic");
      end

      // a WRITE to each bank while the banks serve misses, read back by a cluster that never asked for the line
      if (phase == 3)
        for (int bank = 0; bank < 4; bank++) begin
          line = make_line(15, 48 + 4 * $urandom_range(3) + bank);
          ring_write(line, random_line_data(), "WRITE under traffic");
          reader = $urandom_range(5);
          if (!seen[reader][line])
            access(reader, 0, line, -1, 1, hit, "line written under traffic");
        end
    end
    drain("mixed");
  endtask

  // miss counters against the miss replies seen, at the end of every run
  task automatic check_counters(input string what);
    logic [7:0] flags;
    logic [31:0] counter;
    for (int c = 0; c < cluster_count; c++) begin
      ring_simple(OP_COUNT, c, 0, what);
      ring_read(flags, counter, what);
      if (counter !== 32'(miss_replies[c]))
        fail($sformatf("COUNT of cluster%0d gave %0d, %0d miss replies were seen (%s)", c + 1, counter,
                       miss_replies[c], what));
    end
  endtask

  // one miss against streams of misses in the same bank; banks and stations both rotate, so it must get through
  task automatic victim_miss(input int c, input int thread, input int line, input int bound, input string what);
    int fill_before;
    int waited;
    fill_before = fill_seq[c][thread];
    wait_thread_free(c, thread);
    direct(c, thread, line);
    waited = 0;
    while (fill_seq[c][thread] == fill_before) begin
      cycles(1);
      waited++;
      if (waited == bound) begin
        fail($sformatf("cluster%0d line 0x%03h not filled within %0d cycles (%s)", c + 1, line, bound, what));
        break;
      end
    end
    if (waited > worst_victim)
      worst_victim = waited;
  endtask

  function automatic void stream_pool(input int c, input int bank, input int group);
    pool_size[c] = 0;
    for (int tag = 0; tag < 16; tag++)
      for (int k = 0; k < 2; k++)
        add_pool(c, make_line(tag, bank + 4 * (2 * group + k)));
  endfunction

  task automatic run_fairness();
    int victim_tag;
    int load_lines [$];
    for (int k = 0; k < 24; k++)
      load_lines.push_back(make_line(k % 16, k / 6 + 4 * 13));
    victim_tag = 24;
    for (int flood = 0; flood < 4; flood++)
      for (int bank = 0; bank < 4; bank++)
        if (bank != flood) begin
          load_lines.push_back(make_line(victim_tag % 16, bank + 4 * 14));
          victim_tag++;
        end
    for (int bank = 0; bank < 4; bank++)
      for (int k = 0; k < 16; k++)
        load_lines.push_back(make_line(k / 2, bank + 4 * (15 - k % 2)));
    preload(load_lines, "victim and flood lines");
    victim_tag = 0;

    // stations: five clusters flood one bank while the sixth misses in it
    for (int bank = 0; bank < 4; bank++)
      for (int victim = 0; victim < cluster_count; victim++) begin
        for (int c = 0; c < cluster_count; c++)
          if (c != victim) begin
            stream_pool(c, bank, c);
            set_random(c, 0, 27, 100);
          end
        cycles(60);
        victim_miss(victim, 31, make_line(victim_tag, bank + 4 * 13), 200, "station priority");
        victim_tag = (victim_tag + 1) % 16;
        drain("station priority");
      end

    // banks: a cluster floods one bank with misses while one of its threads misses in another
    for (int flood = 0; flood < 4; flood++)
      for (int bank = 0; bank < 4; bank++)
        if (bank != flood) begin
          for (int c = 0; c < cluster_count; c++) begin
            stream_pool(c, flood, c);
            set_random(c, 0, 27, 100);
          end
          cycles(60);
          victim_miss((flood + bank) % CLUSTERS, 31, make_line(victim_tag, bank + 4 * 14), 200, "bank priority");
          victim_tag = (victim_tag + 1) % 16;
          drain("bank priority");
        end

    // every cluster floods the same lines of one bank, so heads merge into full tables
    for (int bank = 0; bank < 4; bank++) begin
      for (int c = 0; c < cluster_count; c++) begin
        pool_size[c] = 0;
        for (int k = 0; k < 16; k++)
          add_pool(c, make_line(k / 2, bank + 4 * (15 - k % 2)));
        set_random(c, 0, 31, 100);
      end
      cycles(250);
      drain("shared flood");
    end

    $display("fairness: longest wait of a single miss behind the floods %0d cycles", worst_victim);
  endtask

  // one cluster's misses in one bank while the other five flood that bank; its fills must come back in the
  // order of its misses, and the order check in take_fill fails any that overtakes an earlier one
  task automatic run_miss_order();
    int victim;
    int bank;
    int misses_before;
    int checked_before;
    for (int round = 0; round < 2; round++) begin
      victim = 3 * round;
      bank = 1 + 2 * round;
      ring_invalidate(victim, "miss order");
      pool_size[victim] = 0;
      for (int tag = 0; tag < 16; tag++) begin
        add_pool(victim, make_line(tag, 8 * victim + bank));
        add_pool(victim, make_line(tag, 8 * victim + 4 + bank));
        add_pool(victim, make_line(tag, 48 + bank));
      end
      for (int c = 0; c < cluster_count; c++)
        if (c != victim) begin
          stream_pool(c, bank, c);
          set_random(c, 0, 27, 100);
        end
      cycles(60);

      misses_before = miss_replies[victim];
      checked_before = order_checked[victim];
      wait_cluster = victim;
      longest_wait = 0;
      set_sequence(victim, 0, 31, 0, 0);
      wait_sequence(victim, 20000);
      wait_cluster = -1;
      drain("miss order");
      $display("miss order: cluster%0d took %0d misses in bank %0d, %0d fills checked, longest wait %0d cycles",
               victim + 1, miss_replies[victim] - misses_before, bank, order_checked[victim] - checked_before,
               longest_wait);
      if (miss_replies[victim] - misses_before < 40)
        fail($sformatf("miss order: cluster%0d took only %0d misses", victim + 1, miss_replies[victim] - misses_before));
    end
  endtask

  // Two clusters hold wake_ready low over eight and six misses in one bank, which fills that bank's line table
  // with lines that cannot be read and leaves no other station head in the bank. A third cluster, with its fill
  // credits used up, misses on one of those lines and then on a line of another bank. The first miss joins its
  // entry and leaves the station, so once the cluster takes its fills again both lines must arrive while the
  // table stays full.
  task automatic full_table_join(input int joiner, input int bank);
    int holder [2];
    int held_fill [2][8];
    int own_fill [8];
    int tag;
    int joined;
    int other;
    int waited;
    holder[0] = (joiner + 1) % CLUSTERS;
    holder[1] = (joiner + 2) % CLUSTERS;
    tag = joiner < 4 ? 2 : 5;
    for (int h = 0; h < 2; h++) begin
      wake_mode[holder[h]] = LOW;
      for (int k = 0; k < 8 - 2 * h; k++) begin
        held_fill[h][k] = fill_seq[holder[h]][k];
        direct(holder[h], k, make_line(tag + h, bank + 4 * k));
      end
      cycles(30);
    end

    // five held fills of its own take every fill credit of the joining cluster
    wake_mode[joiner] = LOW;
    for (int t = 2; t < 7; t++) begin
      own_fill[t] = fill_seq[joiner][t];
      direct(joiner, t, make_line(9, (bank + 2) % 4 + 4 * (t - 2)));
    end
    cycles(30);
    joined = make_line(tag, bank + 4 * 6);
    other = make_line(8, (bank + 1) % 4 + 4 * joiner);
    own_fill[0] = fill_seq[joiner][0];
    own_fill[1] = fill_seq[joiner][1];
    direct(joiner, 0, joined);
    direct(joiner, 1, other);
    cycles(30);
    wake_mode[joiner] = HIGH;

    waited = 0;
    while ((fill_seq[joiner][0] == own_fill[0] || fill_seq[joiner][1] == own_fill[1]) && waited < 300) begin
      cycles(1);
      waited++;
    end
    if (waited == 300)
      fail($sformatf("cluster%0d misses behind a join into the full table of bank %0d not filled while cluster%0d and cluster%0d hold wake_ready low",
                     joiner + 1, bank, holder[0] + 1, holder[1] + 1));
    else
      $display("cluster%0d join into the full table of bank %0d and the miss behind it: both filled within %0d cycles",
               joiner + 1, bank, waited);
    for (int t = 2; t < 7; t++)
      wait_fill(joiner, t, own_fill[t], "fills held by the joining cluster");

    for (int h = 0; h < 2; h++)
      wake_mode[holder[h]] = HIGH;
    for (int h = 0; h < 2; h++)
      for (int k = 0; k < 8 - 2 * h; k++)
        wait_fill(holder[h], k, held_fill[h][k], "fills held over a full bank table");
    drain("join into a full bank table");
  endtask

  task automatic run_full_table();
    for (int c = 0; c < cluster_count; c++)
      ring_invalidate(c, "full table");
    for (int joiner = 0; joiner < cluster_count; joiner++)
      full_table_join(joiner, joiner % 4);
  endtask

  // A cluster holds wake_ready low over five fills, so that its next four misses, one in each bank, wait in the
  // four line tables with no fill credit. When it takes its fills again, all four banks want the cluster in the
  // same cycle. The banks take turns by rotating priority, so over bursts released on four consecutive cycle
  // phases every bank must deliver the first of the four fills at least once.
  task automatic run_bank_turns();
    int first_count [4];
    int held_fill [9];
    int c;
    int tag;
    int first;
    for (int k = 0; k < cluster_count; k++)
      ring_invalidate(k, "bank turns");
    for (int b = 0; b < 4; b++)
      first_count[b] = 0;
    for (int burst = 0; burst < 8; burst++) begin
      c = burst % CLUSTERS;
      tag = 10 + burst / CLUSTERS;
      wake_mode[c] = LOW;
      for (int t = 0; t < 9; t++) begin
        held_fill[t] = fill_seq[c][t];
        direct(c, t, t < 5 ? make_line(tag, 40 + t) : make_line(tag, 48 + t - 5));
      end
      cycles(40);
      while (edge_count % 4 != burst % 4)
        cycles(1);
      wake_mode[c] = HIGH;
      for (int t = 0; t < 9; t++)
        wait_fill(c, t, held_fill[t], "bank turns");
      first = 0;
      for (int b = 1; b < 4; b++)
        if (last_fill_edge[c][5 + b] < last_fill_edge[c][5 + first])
          first = b;
      first_count[first]++;
      $display("bank turns: cluster%0d fills from banks 0 to 3 at edges %0d %0d %0d %0d", c + 1,
               last_fill_edge[c][5], last_fill_edge[c][6], last_fill_edge[c][7], last_fill_edge[c][8]);
      drain("bank turns");
    end
    for (int b = 0; b < 4; b++)
      if (first_count[b] == 0)
        fail($sformatf("bank %0d never delivered the first of four fills that met at one cluster in 8 bursts", b));
  endtask

  // test selection; several tests, separated by commas, run one after the other
  initial begin
    string tests [$];
    int start;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    startup();
    foreach (tests[k]) begin
      case (tests[k])
        "latency": run_latency();
        "workload": run_workload();
        "core_reset": run_core_reset();
        "reset_edge": run_reset_edge();
        "reset_write": run_reset_write();
        "ring_reset": run_ring_reset();
        "backpressure": run_backpressure();
        "locks": run_locks();
        "lock_last_entry": run_lock_last_entry();
        "lock_jammed_fills": run_lock_jammed_fills();
        "lock_fill_unwritten": run_lock_fill_unwritten();
        "replacement": run_replacement();
        "ring": run_ring();
        "banks": run_banks();
        "mixed": run_mixed();
        "fairness": run_fairness();
        "miss_order": run_miss_order();
        "full_table": run_full_table();
        "bank_turns": run_bank_turns();
        default: fail($sformatf("unknown test '%s'", tests[k]));
      endcase
      drain({"end of ", tests[k]});
    end
    for (int c = 0; c < cluster_count; c++)
      $display("cluster%0d miss order: %0d fills checked, %0d skipped as shared", c + 1, order_checked[c],
               order_shared[c]);
    check_counters("end of run");
    $display("run ends at edge %0d", edge_count);
    for (int c = 0; c < cluster_count; c++)
      $display("cluster%0d: %0d hits, %0d misses, %0d fills (%0d with an empty mask)", c + 1, hit_replies[c],
               miss_replies[c], fill_transfers[c], empty_fills[c]);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
