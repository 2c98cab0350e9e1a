module store_control (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  ring_req,
  output logic                  ring_ack,
  input  logic [2:0]            ring_op,
  input  logic [2:0]            ring_cluster,
  input  logic [9:0]            ring_line,
  output logic                  reply_refused,
  output logic                  reply_dropped,
  output logic [31:0]           reply_count,
  output logic [5:0]            cmd_valid,
  output logic [5:0][1:0]       cmd_op,
  output logic [5:0][9:0]       cmd_line,
  input  logic [5:0]            cmd_done,
  input  logic [5:0]            cmd_refused,
  input  logic [5:0]            miss_event,
  output logic                  wr_valid,
  output logic [9:0]            wr_line,
  input  logic                  wr_done
);

  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_LOCK = 3'd2;
  localparam logic [2:0] OP_INVALIDATE = 3'd4;
  localparam logic [2:0] OP_COUNT = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    ACK
  } state_t;

  state_t       state;
  logic         req_seen;
  logic         stale;
  logic         withdrawn;
  logic         ran;
  logic         finish;
  logic [2:0]   op;
  logic [2:0]   cluster;
  logic [5:0]   cluster_select;
  logic [5:0]   ring_cluster_select;
  logic         fetch_op;
  logic         count_clk;
  logic [5:0]   counter_clk;
  logic [5:0][31:0] counter;

  sync_cell u_req_sync (
    .clk (clk),
    .d   (ring_req),
    .q   (req_seen)
  );

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      cluster_select[c] = cluster == 3'(c);
      ring_cluster_select[c] = ring_cluster == 3'(c);
    end
    fetch_op = ring_op >= OP_LOCK && ring_op <= OP_INVALIDATE;

    if (op == OP_WRITE) begin
      finish = wr_done;
    end else if (op >= OP_LOCK && op <= OP_INVALIDATE) begin
      finish = |(cmd_done & cluster_select);
    end else begin
      finish = 1'b1;
    end
  end

  // a request that is high during the core reset belongs to a command from before it, so it is acknowledged and not run,
  // as dropped unless its command had run (ran below).
  // a request that falls while its command runs was withdrawn by a ring reset. the command finishes without an
  // acknowledge, which would otherwise answer the next request.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ring_ack <= 1'b0;
      stale <= req_seen;
      cmd_valid <= '0;
      wr_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_seen && stale) begin
            if (!ran) begin
              reply_refused <= 1'b0;
            end
            reply_dropped <= !ran;
            ring_ack <= 1'b1;
            state <= ACK;
          end else if (req_seen) begin
            op <= ring_op;
            cluster <= ring_cluster;
            for (int c = 0; c < 6; c++) begin
              if (ring_cluster_select[c]) begin
                cmd_op[c] <= 2'(ring_op - OP_LOCK);
                cmd_line[c] <= ring_line;
              end
            end
            wr_line <= ring_line;
            reply_refused <= 1'b0;
            reply_dropped <= 1'b0;
            wr_valid <= ring_op == OP_WRITE;
            withdrawn <= 1'b0;
            cmd_valid <= fetch_op ? ring_cluster_select : 6'd0;
            state <= RUN;
          end else begin
            stale <= 1'b0;
          end
        end

        RUN: begin
          if (!req_seen) begin
            withdrawn <= 1'b1;
          end
          if (finish) begin
            wr_valid <= 1'b0;
            cmd_valid <= '0;
            reply_refused <= |(cmd_refused & cluster_select);
            if (withdrawn || !req_seen) begin
              state <= IDLE;
            end else begin
              ring_ack <= 1'b1;
              state <= ACK;
            end
          end
        end

        default: begin
          if (!req_seen) begin
            ring_ack <= 1'b0;
            stale <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ran is set once the request's command has had its effect and is kept over a core reset until the request falls,
  // so a command cut by a core reset after it ran is not reported dropped. the store takes a WRITE at the edge that
  // ends a cycle with wr_valid, even an edge at which the core reset acts. an UNLOCK, INVALIDATE or COUNT has run
  // when it finishes. a LOCK's effect is lost with the core reset, so a LOCK is reported dropped.
  always_ff @(posedge clk) begin
    if (!req_seen) begin
      ran <= 1'b0;
    end else if (wr_valid || (state == RUN && finish && op != OP_LOCK)) begin
      ran <= 1'b1;
    end
  end

  // counter copy
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (state == RUN && op == OP_COUNT),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int c = 0; c < 6; c++) begin
      if (cluster_select[c]) begin
        reply_count <= counter[c];
      end
    end
  end

  // miss counters
  for (genvar c = 0; c < 6; c++) begin : gen_counter
    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || miss_event[c]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk[c])
    );

    logic [31:0] count_q;

    always_ff @(posedge counter_clk[c]) begin
      if (rst) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 32'd1;
      end
    end

    assign counter[c] = count_q;
  end

endmodule
