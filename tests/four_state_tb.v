`timescale 1ns/1ps

`define CLUSTER(n) \
  reg         cluster``n``_req_valid; \
  wire        cluster``n``_req_ready; \
  reg  [9:0]  cluster``n``_req_line; \
  reg  [4:0]  cluster``n``_req_thread; \
  wire        cluster``n``_rsp_valid; \
  reg         cluster``n``_rsp_ready; \
  wire        cluster``n``_rsp_hit; \
  wire [4:0]  cluster``n``_rsp_thread; \
  wire [255:0] cluster``n``_rsp_line; \
  wire        cluster``n``_wake_valid; \
  reg         cluster``n``_wake_ready; \
  wire [31:0] cluster``n``_wake_mask;

`define QUIET(n) \
  cluster``n``_req_valid = 1'b0; \
  cluster``n``_req_line = 10'd0; \
  cluster``n``_req_thread = 5'd0; \
  cluster``n``_rsp_ready = 1'b1; \
  cluster``n``_wake_ready = 1'b1;

`define ASK(n) \
  cluster``n``_req_valid = 1'b1; \
  cluster``n``_req_line = 10'd``n; \
  cluster``n``_req_thread = 5'd``n;

`define JUDGE(n) \
  if (^{cluster``n``_req_ready, cluster``n``_rsp_valid, cluster``n``_wake_valid} === 1'bx) \
    fail(`"cluster``n`` ready or valid unknown`"); \
  if (cluster``n``_rsp_valid === 1'b1 && ^{cluster``n``_rsp_hit, cluster``n``_rsp_thread} === 1'bx) \
    fail(`"cluster``n`` reply hit or thread unknown`"); \
  if (cluster``n``_wake_valid === 1'b1 && ^cluster``n``_wake_mask === 1'bx) \
    fail(`"cluster``n`` wake mask unknown`"); \
  if (cluster``n``_req_valid && cluster``n``_req_ready) \
    cluster``n``_req_valid = 1'b0;

module four_state_tb;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg scan_en = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;
  reg [7:0] ring_in_data = 8'd0;
  reg ring_in_frame = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_frame;

  `CLUSTER(1)
  `CLUSTER(2)
  `CLUSTER(3)
  `CLUSTER(4)
  `CLUSTER(5)
  `CLUSTER(6)

  litija_isc dut (.*);

  always #0.4715 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  integer errors = 0;
  integer edges = 0;
  reg judging = 1'b0;
  reg ring_judging = 1'b0;

  task fail(input [8*40-1:0] what);
    begin
      errors = errors + 1;
      if (errors <= 10)
        $display("FOUR-STATE FAIL at edge %0d: %0s", edges, what);
    end
  endtask

  // outputs are judged a little after each edge, from the fourth clk edge and
  // the third ring_clk edge of reset on, as the interface gives them
  always @(posedge clk) begin
    edges = edges + 1;
    #0.2;
    if (judging) begin
      `JUDGE(1)
      `JUDGE(2)
      `JUDGE(3)
      `JUDGE(4)
      `JUDGE(5)
      `JUDGE(6)
    end
  end

  always @(posedge ring_clk) begin
    #0.2;
    if (ring_judging && ^ring_out_frame === 1'bx)
      fail("ring_out_frame unknown");
  end

  initial begin
    `QUIET(1)
    `QUIET(2)
    `QUIET(3)
    `QUIET(4)
    `QUIET(5)
    `QUIET(6)

    // a run with +no_reset never resets, and must fail
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end

    repeat (4) @(posedge clk);
    judging = 1'b1;
    repeat (3) @(posedge ring_clk);
    ring_judging = 1'b1;
    repeat (2) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // past the tag clear, one request a cluster
    repeat (80) @(posedge clk);
    @(negedge clk);
    `ASK(1)
    `ASK(2)
    `ASK(3)
    `ASK(4)
    `ASK(5)
    `ASK(6)
    repeat (40) @(posedge clk);
    if ({cluster1_req_valid, cluster2_req_valid, cluster3_req_valid,
         cluster4_req_valid, cluster5_req_valid, cluster6_req_valid} !== 6'd0)
      fail("a request was never taken");

    if (errors == 0)
      $display("FOUR-STATE PASS after %0d clk edges", edges);
    else
      $display("FOUR-STATE FAIL %0d unknown outputs", errors);
    $finish;
  end

endmodule
