module litija_isc #(
  parameter int MISS_ENTRIES = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]   scan_out,
  input  logic [7:0]    ring_in_data,
  input  logic          ring_in_frame,
  output logic [7:0]    ring_out_data,
  output logic          ring_out_frame,
  input  logic          cluster1_req_valid,
  output logic          cluster1_req_ready,
  input  logic [9:0]    cluster1_req_line,
  input  logic [4:0]    cluster1_req_thread,
  output logic          cluster1_rsp_valid,
  input  logic          cluster1_rsp_ready,
  output logic          cluster1_rsp_hit,
  output logic [4:0]    cluster1_rsp_thread,
  output logic [255:0]  cluster1_rsp_line,
  output logic          cluster1_wake_valid,
  input  logic          cluster1_wake_ready,
  output logic [31:0]   cluster1_wake_mask,
  input  logic          cluster2_req_valid,
  output logic          cluster2_req_ready,
  input  logic [9:0]    cluster2_req_line,
  input  logic [4:0]    cluster2_req_thread,
  output logic          cluster2_rsp_valid,
  input  logic          cluster2_rsp_ready,
  output logic          cluster2_rsp_hit,
  output logic [4:0]    cluster2_rsp_thread,
  output logic [255:0]  cluster2_rsp_line,
  output logic          cluster2_wake_valid,
  input  logic          cluster2_wake_ready,
  output logic [31:0]   cluster2_wake_mask,
  input  logic          cluster3_req_valid,
  output logic          cluster3_req_ready,
  input  logic [9:0]    cluster3_req_line,
  input  logic [4:0]    cluster3_req_thread,
  output logic          cluster3_rsp_valid,
  input  logic          cluster3_rsp_ready,
  output logic          cluster3_rsp_hit,
  output logic [4:0]    cluster3_rsp_thread,
  output logic [255:0]  cluster3_rsp_line,
  output logic          cluster3_wake_valid,
  input  logic          cluster3_wake_ready,
  output logic [31:0]   cluster3_wake_mask,
  input  logic          cluster4_req_valid,
  output logic          cluster4_req_ready,
  input  logic [9:0]    cluster4_req_line,
  input  logic [4:0]    cluster4_req_thread,
  output logic          cluster4_rsp_valid,
  input  logic          cluster4_rsp_ready,
  output logic          cluster4_rsp_hit,
  output logic [4:0]    cluster4_rsp_thread,
  output logic [255:0]  cluster4_rsp_line,
  output logic          cluster4_wake_valid,
  input  logic          cluster4_wake_ready,
  output logic [31:0]   cluster4_wake_mask,
  input  logic          cluster5_req_valid,
  output logic          cluster5_req_ready,
  input  logic [9:0]    cluster5_req_line,
  input  logic [4:0]    cluster5_req_thread,
  output logic          cluster5_rsp_valid,
  input  logic          cluster5_rsp_ready,
  output logic          cluster5_rsp_hit,
  output logic [4:0]    cluster5_rsp_thread,
  output logic [255:0]  cluster5_rsp_line,
  output logic          cluster5_wake_valid,
  input  logic          cluster5_wake_ready,
  output logic [31:0]   cluster5_wake_mask,
  input  logic          cluster6_req_valid,
  output logic          cluster6_req_ready,
  input  logic [9:0]    cluster6_req_line,
  input  logic [4:0]    cluster6_req_thread,
  output logic          cluster6_rsp_valid,
  input  logic          cluster6_rsp_ready,
  output logic          cluster6_rsp_hit,
  output logic [4:0]    cluster6_rsp_thread,
  output logic [255:0]  cluster6_rsp_line,
  output logic          cluster6_wake_valid,
  input  logic          cluster6_wake_ready,
  output logic [31:0]   cluster6_wake_mask
);

  logic [8:0]           rst;
  logic                 rst_early;
  logic                 ring_rst;

  logic [5:0]           miss_valid;
  logic [5:0][9:0]      miss_line;
  logic [5:0]           miss_credit;
  logic [5:0]           fill_valid;
  logic [5:0][9:0]      fill_line;
  logic [5:0][255:0]    fill_data;
  logic [5:0]           fill_credit;
  logic [5:0]           cmd_valid;
  logic [5:0][1:0]      cmd_op;
  logic [5:0][9:0]      cmd_line;
  logic [5:0]           cmd_done;
  logic [5:0]           cmd_refused;
  logic [5:0]           miss_event;

  logic                 wr_valid;
  logic [9:0]           wr_line;
  logic                 wr_done;
  logic [3:0]           bank_ce;
  logic [3:0]           bank_we;
  logic [3:0][7:0]      bank_addr;
  logic [3:0][255:0]    bank_wdata;
  logic [3:0][255:0]    bank_rdata;
  logic [3:0]           read_valid;
  logic [3:0][9:0]      read_line;
  logic [3:0][5:0]      read_mask;

  logic                 ring_req;
  logic                 ring_ack;
  logic [2:0]           ring_op;
  logic [2:0]           ring_cluster;
  logic [9:0]           ring_line;
  logic [255:0]         ring_data;
  logic                 reply_refused;
  logic                 reply_dropped;
  logic [31:0]          reply_count;

  // the chains are stitched in the netlist
  assign scan_out = '0;

  // resets
  // core reset copies: fetch units 1 to 6, coalescer, crossbar, store control
  reset_sync #(
    .Copies (9)
  ) u_core_reset (
    .clk   (clk),
    .rst_n     (rst_n),
    .rst       (rst),
    .rst_early (rst_early)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .rst       (ring_rst),
    .rst_early ()
  );

  // cluster 1
  fetch_unit #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_fetch1 (
    .clk         (clk),
    .rst         (rst[0]),
    .rst_early   (rst_early),
    .scan_en     (scan_en),
    .req_valid   (cluster1_req_valid),
    .req_ready   (cluster1_req_ready),
    .req_line    (cluster1_req_line),
    .req_thread  (cluster1_req_thread),
    .rsp_valid   (cluster1_rsp_valid),
    .rsp_ready   (cluster1_rsp_ready),
    .rsp_hit     (cluster1_rsp_hit),
    .rsp_thread  (cluster1_rsp_thread),
    .rsp_line    (cluster1_rsp_line),
    .wake_valid  (cluster1_wake_valid),
    .wake_ready  (cluster1_wake_ready),
    .wake_mask   (cluster1_wake_mask),
    .miss_valid  (miss_valid[0]),
    .miss_line   (miss_line[0]),
    .miss_credit (miss_credit[0]),
    .fill_valid  (fill_valid[0]),
    .fill_line   (fill_line[0]),
    .fill_data   (fill_data[0]),
    .fill_credit (fill_credit[0]),
    .cmd_valid   (cmd_valid[0]),
    .cmd_op      (cmd_op[0]),
    .cmd_line    (cmd_line[0]),
    .cmd_done    (cmd_done[0]),
    .cmd_refused (cmd_refused[0]),
    .miss_event  (miss_event[0])
  );

  // cluster 2
  fetch_unit #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_fetch2 (
    .clk         (clk),
    .rst         (rst[1]),
    .rst_early   (rst_early),
    .scan_en     (scan_en),
    .req_valid   (cluster2_req_valid),
    .req_ready   (cluster2_req_ready),
    .req_line    (cluster2_req_line),
    .req_thread  (cluster2_req_thread),
    .rsp_valid   (cluster2_rsp_valid),
    .rsp_ready   (cluster2_rsp_ready),
    .rsp_hit     (cluster2_rsp_hit),
    .rsp_thread  (cluster2_rsp_thread),
    .rsp_line    (cluster2_rsp_line),
    .wake_valid  (cluster2_wake_valid),
    .wake_ready  (cluster2_wake_ready),
    .wake_mask   (cluster2_wake_mask),
    .miss_valid  (miss_valid[1]),
    .miss_line   (miss_line[1]),
    .miss_credit (miss_credit[1]),
    .fill_valid  (fill_valid[1]),
    .fill_line   (fill_line[1]),
    .fill_data   (fill_data[1]),
    .fill_credit (fill_credit[1]),
    .cmd_valid   (cmd_valid[1]),
    .cmd_op      (cmd_op[1]),
    .cmd_line    (cmd_line[1]),
    .cmd_done    (cmd_done[1]),
    .cmd_refused (cmd_refused[1]),
    .miss_event  (miss_event[1])
  );

  // cluster 3
  fetch_unit #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_fetch3 (
    .clk         (clk),
    .rst         (rst[2]),
    .rst_early   (rst_early),
    .scan_en     (scan_en),
    .req_valid   (cluster3_req_valid),
    .req_ready   (cluster3_req_ready),
    .req_line    (cluster3_req_line),
    .req_thread  (cluster3_req_thread),
    .rsp_valid   (cluster3_rsp_valid),
    .rsp_ready   (cluster3_rsp_ready),
    .rsp_hit     (cluster3_rsp_hit),
    .rsp_thread  (cluster3_rsp_thread),
    .rsp_line    (cluster3_rsp_line),
    .wake_valid  (cluster3_wake_valid),
    .wake_ready  (cluster3_wake_ready),
    .wake_mask   (cluster3_wake_mask),
    .miss_valid  (miss_valid[2]),
    .miss_line   (miss_line[2]),
    .miss_credit (miss_credit[2]),
    .fill_valid  (fill_valid[2]),
    .fill_line   (fill_line[2]),
    .fill_data   (fill_data[2]),
    .fill_credit (fill_credit[2]),
    .cmd_valid   (cmd_valid[2]),
    .cmd_op      (cmd_op[2]),
    .cmd_line    (cmd_line[2]),
    .cmd_done    (cmd_done[2]),
    .cmd_refused (cmd_refused[2]),
    .miss_event  (miss_event[2])
  );

  // cluster 4
  fetch_unit #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_fetch4 (
    .clk         (clk),
    .rst         (rst[3]),
    .rst_early   (rst_early),
    .scan_en     (scan_en),
    .req_valid   (cluster4_req_valid),
    .req_ready   (cluster4_req_ready),
    .req_line    (cluster4_req_line),
    .req_thread  (cluster4_req_thread),
    .rsp_valid   (cluster4_rsp_valid),
    .rsp_ready   (cluster4_rsp_ready),
    .rsp_hit     (cluster4_rsp_hit),
    .rsp_thread  (cluster4_rsp_thread),
    .rsp_line    (cluster4_rsp_line),
    .wake_valid  (cluster4_wake_valid),
    .wake_ready  (cluster4_wake_ready),
    .wake_mask   (cluster4_wake_mask),
    .miss_valid  (miss_valid[3]),
    .miss_line   (miss_line[3]),
    .miss_credit (miss_credit[3]),
    .fill_valid  (fill_valid[3]),
    .fill_line   (fill_line[3]),
    .fill_data   (fill_data[3]),
    .fill_credit (fill_credit[3]),
    .cmd_valid   (cmd_valid[3]),
    .cmd_op      (cmd_op[3]),
    .cmd_line    (cmd_line[3]),
    .cmd_done    (cmd_done[3]),
    .cmd_refused (cmd_refused[3]),
    .miss_event  (miss_event[3])
  );

  // cluster 5
  fetch_unit #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_fetch5 (
    .clk         (clk),
    .rst         (rst[4]),
    .rst_early   (rst_early),
    .scan_en     (scan_en),
    .req_valid   (cluster5_req_valid),
    .req_ready   (cluster5_req_ready),
    .req_line    (cluster5_req_line),
    .req_thread  (cluster5_req_thread),
    .rsp_valid   (cluster5_rsp_valid),
    .rsp_ready   (cluster5_rsp_ready),
    .rsp_hit     (cluster5_rsp_hit),
    .rsp_thread  (cluster5_rsp_thread),
    .rsp_line    (cluster5_rsp_line),
    .wake_valid  (cluster5_wake_valid),
    .wake_ready  (cluster5_wake_ready),
    .wake_mask   (cluster5_wake_mask),
    .miss_valid  (miss_valid[4]),
    .miss_line   (miss_line[4]),
    .miss_credit (miss_credit[4]),
    .fill_valid  (fill_valid[4]),
    .fill_line   (fill_line[4]),
    .fill_data   (fill_data[4]),
    .fill_credit (fill_credit[4]),
    .cmd_valid   (cmd_valid[4]),
    .cmd_op      (cmd_op[4]),
    .cmd_line    (cmd_line[4]),
    .cmd_done    (cmd_done[4]),
    .cmd_refused (cmd_refused[4]),
    .miss_event  (miss_event[4])
  );

  // cluster 6
  fetch_unit #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_fetch6 (
    .clk         (clk),
    .rst         (rst[5]),
    .rst_early   (rst_early),
    .scan_en     (scan_en),
    .req_valid   (cluster6_req_valid),
    .req_ready   (cluster6_req_ready),
    .req_line    (cluster6_req_line),
    .req_thread  (cluster6_req_thread),
    .rsp_valid   (cluster6_rsp_valid),
    .rsp_ready   (cluster6_rsp_ready),
    .rsp_hit     (cluster6_rsp_hit),
    .rsp_thread  (cluster6_rsp_thread),
    .rsp_line    (cluster6_rsp_line),
    .wake_valid  (cluster6_wake_valid),
    .wake_ready  (cluster6_wake_ready),
    .wake_mask   (cluster6_wake_mask),
    .miss_valid  (miss_valid[5]),
    .miss_line   (miss_line[5]),
    .miss_credit (miss_credit[5]),
    .fill_valid  (fill_valid[5]),
    .fill_line   (fill_line[5]),
    .fill_data   (fill_data[5]),
    .fill_credit (fill_credit[5]),
    .cmd_valid   (cmd_valid[5]),
    .cmd_op      (cmd_op[5]),
    .cmd_line    (cmd_line[5]),
    .cmd_done    (cmd_done[5]),
    .cmd_refused (cmd_refused[5]),
    .miss_event  (miss_event[5])
  );

  // centre
  miss_coalescer u_coalescer (
    .clk         (clk),
    .rst         (rst[6]),
    .miss_valid  (miss_valid),
    .miss_line   (miss_line),
    .miss_credit (miss_credit),
    .fill_credit (fill_credit),
    .wr_valid    (wr_valid),
    .wr_line     (wr_line),
    .wr_data     (ring_data),
    .wr_done     (wr_done),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .read_valid  (read_valid),
    .read_line   (read_line),
    .read_mask   (read_mask)
  );

  store_bank u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  store_bank u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  store_bank u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  store_bank u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  fill_crossbar u_crossbar (
    .clk        (clk),
    .rst        (rst[7]),
    .scan_en    (scan_en),
    .bank_rdata (bank_rdata),
    .read_valid (read_valid),
    .read_line  (read_line),
    .read_mask  (read_mask),
    .fill_valid (fill_valid),
    .fill_line  (fill_line),
    .fill_data  (fill_data)
  );

  // ring and control
  store_control u_store_control (
    .clk           (clk),
    .rst           (rst[8]),
    .scan_en       (scan_en),
    .ring_req      (ring_req),
    .ring_ack      (ring_ack),
    .ring_op       (ring_op),
    .ring_cluster  (ring_cluster),
    .ring_line     (ring_line),
    .reply_refused (reply_refused),
    .reply_dropped (reply_dropped),
    .reply_count   (reply_count),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_line      (cmd_line),
    .cmd_done      (cmd_done),
    .cmd_refused   (cmd_refused),
    .miss_event    (miss_event),
    .wr_valid      (wr_valid),
    .wr_line       (wr_line),
    .wr_done       (wr_done)
  );

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .ring_req       (ring_req),
    .ring_ack       (ring_ack),
    .cmd_op         (ring_op),
    .cmd_cluster    (ring_cluster),
    .cmd_line       (ring_line),
    .cmd_data       (ring_data),
    .reply_refused  (reply_refused),
    .reply_dropped  (reply_dropped),
    .reply_count    (reply_count)
  );

endmodule
