module netlist_latency_monitor;

  localparam int CLUSTERS = 6;

  // The cluster ports are timed against the clock at its mean arrival over the
  // registers, so the block's clock pin is driven that much ahead of the bench
  // clock. The bench then drives and samples its ports where sign-off puts them.
  real advance_ns = 0.0;
  logic advanced_clock = 1'b0;

  initial begin
    void'($value$plusargs("clock_advance_ns=%f", advance_ns));
    $display("NETSIM clock_advance_ns %.3f", advance_ns);
    if (advance_ns > 0.0) begin
      #0;
      if (advance_ns >= litija_isc_tb.period_ns)
        $fatal(1, "NETSIM clock advance %.3f ns is not below the period %.3f ns", advance_ns, litija_isc_tb.period_ns);
      force litija_isc_tb.dut.netsim_clk = advanced_clock;

      // The delayed copy gives no pin edge for the bench's first rising edge,
      // and the reset would then see one edge less than the bench counts. That
      // edge is made here, 0.2 ns after time 0 so that the pin's first low level
      // has passed every tree stage ahead of it (a leaf that goes from unknown
      // straight to high takes no data), and it falls halfway to the next edge.
      #0.2 advanced_clock = 1'b1;
      #((1.5 * litija_isc_tb.period_ns - advance_ns - 0.2) / 2.0) advanced_clock = 1'b0;
    end
  end

  always @(litija_isc_tb.clk)
    advanced_clock <= #(litija_isc_tb.period_ns - advance_ns) litija_isc_tb.clk;

  // store load at a slow clock
  // While the ring loads the store and every port is idle, the clock period
  // can be raised to load_period_ns, which saves most of the run's edges in a
  // timed netlist. It falls back by at most 15% an edge, because the advanced
  // clock is a delay of period less advance, and a faster fall would let its
  // edges cross or leave a pulse too short for the tree.
  real run_period_ns = 0.0;
  real load_period_ns = 0.0;
  real next_period_ns;
  int load_edges = 0;
  bit ports_idle;

  initial begin
    void'($value$plusargs("load_period_ns=%f", load_period_ns));
    #0;
    run_period_ns = litija_isc_tb.period_ns;
    $display("NETSIM period_ns %.3f load_period_ns %.3f", run_period_ns, load_period_ns);
  end

  always @(negedge litija_isc_tb.clk) begin
    if (load_period_ns > 0.0) begin
      ports_idle = !litija_isc_tb.measure_latency && !litija_isc_tb.hit_window && !litija_isc_tb.fill_window;
      for (int c = 0; c < CLUSTERS; c++)
        if (litija_isc_tb.req_valid[c] !== 1'b0 || litija_isc_tb.order_count[c] != 0 || litija_isc_tb.dut_rsp_valid[c] !== 1'b0 ||
            litija_isc_tb.dut_wake_valid[c] !== 1'b0)
          ports_idle = 0;
      if (litija_isc_tb.ring_claimed && ports_idle)
        next_period_ns = load_period_ns;
      else if (litija_isc_tb.period_ns * 0.85 > run_period_ns)
        next_period_ns = litija_isc_tb.period_ns * 0.85;
      else
        next_period_ns = run_period_ns;
      if (next_period_ns != run_period_ns)
        load_edges++;
      litija_isc_tb.period_ns = next_period_ns;
    end
  end

  // progress, since vvp holds its output until the end
  int progress_edges = 0;

  always @(posedge litija_isc_tb.clk) begin
    progress_edges++;
    if (progress_edges % 1000 == 0) begin
      $display("NETSIM edge %0d at %.1f ns", progress_edges, $realtime);
      $fflush();
    end
  end

  final
    $display("NETSIM ended at edge %0d, %0d edges above the run period", progress_edges, load_edges);

  // output sample point
  // Each sample of the bench copy must come once a cycle, the output delay
  // short of the period that was in force at its edge. The period is read at
  // every edge because the store load changes it.
  real output_delay_ns = -1.0;
  realtime sample_edge = 0;
  real sample_period_ns = 0.0;
  int cycle_samples = 0;
  int samples = 0;
  int misplaced_samples = 0;

  initial begin
    void'($value$plusargs("output_delay_ns=%f", output_delay_ns));
    #0;
    if (output_delay_ns <= 0.0 || output_delay_ns >= litija_isc_tb.period_ns)
      $fatal(1, "NETSIM output delay %.3f ns leaves no sample point in %.3f ns", output_delay_ns, litija_isc_tb.period_ns);
  end

  always @(litija_isc_tb.output_sample) begin
    samples++;
    cycle_samples++;
    if ($realtime - sample_edge > sample_period_ns - output_delay_ns + 0.0011 ||
        $realtime - sample_edge < sample_period_ns - output_delay_ns - 0.0011)
      misplaced_samples++;
  end

  always @(posedge litija_isc_tb.clk) begin
    if (sample_edge > 0 && cycle_samples != 1)
      misplaced_samples++;
    cycle_samples = 0;
    sample_edge = $realtime;
    sample_period_ns = litija_isc_tb.period_ns;
  end

  final
    $display("NETSIM output_sample_ns %.3f output_delay_ns %.3f samples %0d misplaced %0d", run_period_ns - output_delay_ns,
             output_delay_ns, samples, misplaced_samples);

  // latency at each cluster port
  for (genvar c = 0; c < CLUSTERS; c++) begin : port

    logic sampled_req_ready;
    logic sampled_rsp_valid;
    logic sampled_rsp_hit;
    logic sampled_wake_valid;
    logic [31:0] sampled_wake_mask;

    int edge_count = 0;
    int request_edge [64];
    int request_thread [64];
    int head = 0;
    int count = 0;
    int miss_edge [32];

    int hits = 0;
    int worst_hit = 0;
    int miss_replies = 0;
    int worst_reply = 0;
    int fills = 0;
    int worst_fill = 0;
    int ready_low = 0;

    // rsp_line settling, against the output sample
    realtime line_change = 0;
    realtime edge_time = 0;
    realtime sample_time = 0;
    realtime fill_settle = 0;
    realtime hit_settle = 0;
    int late_fills = 0;
    int late_hits = 0;

    always @(litija_isc_tb.dut_rsp_line[c])
      line_change = $realtime;

    always @(posedge litija_isc_tb.clk) begin
      if (litija_isc_tb.period_ns == run_period_ns && line_change > edge_time) begin
        if (sampled_wake_valid === 1'b1) begin
          if (line_change - edge_time > fill_settle)
            fill_settle = line_change - edge_time;
          if (line_change > sample_time)
            late_fills++;
        end else if (sampled_rsp_valid === 1'b1 && sampled_rsp_hit === 1'b1) begin
          if (line_change - edge_time > hit_settle)
            hit_settle = line_change - edge_time;
          if (line_change > sample_time)
            late_hits++;
        end
      end
      edge_time = $realtime;
    end

    always @(litija_isc_tb.output_sample) begin
      sample_time = $realtime;
      sampled_req_ready = litija_isc_tb.dut_req_ready[c];
      sampled_rsp_valid = litija_isc_tb.dut_rsp_valid[c];
      sampled_rsp_hit = litija_isc_tb.dut_rsp_hit[c];
      sampled_wake_valid = litija_isc_tb.dut_wake_valid[c];
      sampled_wake_mask = litija_isc_tb.dut_wake_mask[c];
    end

    // transfers at one edge count reply, then fill, then request, as the bench counts them
    always @(posedge litija_isc_tb.clk) begin
      int latency;
      int thread;
      edge_count++;
      if (litija_isc_tb.rst_n !== 1'b1) begin
        head = 0;
        count = 0;
      end else begin
        if (litija_isc_tb.measure_latency && (litija_isc_tb.rsp_ready[c] !== 1'b1 || litija_isc_tb.wake_ready[c] !== 1'b1))
          ready_low++;

        if (sampled_rsp_valid === 1'b1 && litija_isc_tb.rsp_ready[c] === 1'b1 && count > 0) begin
          latency = edge_count - request_edge[head];
          thread = request_thread[head];
          head = (head + 1) % 64;
          count--;
          if (sampled_rsp_hit === 1'b1) begin
            if (litija_isc_tb.measure_latency) begin
              hits++;
              if (latency > worst_hit)
                worst_hit = latency;
            end
          end else begin
            miss_edge[thread] = edge_count - latency;
            if (litija_isc_tb.measure_latency) begin
              miss_replies++;
              if (latency > worst_reply)
                worst_reply = latency;
            end
          end
        end

        if (sampled_wake_valid === 1'b1 && litija_isc_tb.wake_ready[c] === 1'b1 && litija_isc_tb.measure_latency)
          for (int t = 0; t < 32; t++)
            if (sampled_wake_mask[t]) begin
              fills++;
              if (edge_count - miss_edge[t] > worst_fill)
                worst_fill = edge_count - miss_edge[t];
            end

        if (litija_isc_tb.req_valid[c] === 1'b1 && sampled_req_ready === 1'b1) begin
          request_edge[(head + count) % 64] = edge_count;
          request_thread[(head + count) % 64] = litija_isc_tb.req_thread[c];
          count++;
        end
      end
    end

    final begin
      $display("NETSIM cluster%0d hits %0d hit_cycles %0d miss_replies %0d miss_reply_cycles %0d fills %0d fill_cycles %0d ready_low %0d",
               c + 1, hits, worst_hit, miss_replies, worst_reply, fills, worst_fill, ready_low);
      $display("NETSIM cluster%0d rsp_line hit_settle_ns %.3f late_hits %0d fill_settle_ns %.3f late_fills %0d",
               c + 1, hit_settle, late_hits, fill_settle, late_fills);
    end
  end

endmodule
