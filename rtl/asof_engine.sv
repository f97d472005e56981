// As-of join probe engine. The distributor feeds four lanes, whose results return
// through the result crossbar to the port that sent each probe. The ring node on
// ring_clk carries register accesses to the register block on clk through a
// four-phase handshake, and the register block stops and drains the ports for
// every write. Each clock domain has its own reset synchronizer.
module asof_engine (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  input  logic        probe0_valid,
  output logic        probe0_ready,
  input  logic [63:0] probe0_key,
  input  logic [63:0] probe0_ts,
  input  logic [15:0] probe0_tag,

  input  logic        probe1_valid,
  output logic        probe1_ready,
  input  logic [63:0] probe1_key,
  input  logic [63:0] probe1_ts,
  input  logic [15:0] probe1_tag,

  input  logic        probe2_valid,
  output logic        probe2_ready,
  input  logic [63:0] probe2_key,
  input  logic [63:0] probe2_ts,
  input  logic [15:0] probe2_tag,

  input  logic        probe3_valid,
  output logic        probe3_ready,
  input  logic [63:0] probe3_key,
  input  logic [63:0] probe3_ts,
  input  logic [15:0] probe3_tag,

  input  logic        insert0_valid,
  output logic        insert0_ready,
  input  logic [63:0] insert0_key,
  input  logic [63:0] insert0_ts,
  input  logic [31:0] insert0_row,

  input  logic        insert1_valid,
  output logic        insert1_ready,
  input  logic [63:0] insert1_key,
  input  logic [63:0] insert1_ts,
  input  logic [31:0] insert1_row,

  input  logic        insert2_valid,
  output logic        insert2_ready,
  input  logic [63:0] insert2_key,
  input  logic [63:0] insert2_ts,
  input  logic [31:0] insert2_row,

  input  logic        insert3_valid,
  output logic        insert3_ready,
  input  logic [63:0] insert3_key,
  input  logic [63:0] insert3_ts,
  input  logic [31:0] insert3_row,
  output logic        result0_valid,
  output logic [15:0] result0_tag,
  output logic [31:0] result0_row,
  output logic [31:0] result0_delta,
  output logic [2:0]  result0_status,

  output logic        result1_valid,
  output logic [15:0] result1_tag,
  output logic [31:0] result1_row,
  output logic [31:0] result1_delta,
  output logic [2:0]  result1_status,

  output logic        result2_valid,
  output logic [15:0] result2_tag,
  output logic [31:0] result2_row,
  output logic [31:0] result2_delta,
  output logic [2:0]  result2_status,

  output logic        result3_valid,
  output logic [15:0] result3_tag,
  output logic [31:0] result3_row,
  output logic [31:0] result3_delta,
  output logic [2:0]  result3_status,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data
);

  // Resets
  logic core_reset_n;
  logic ring_reset_n;
  logic core_state_n;

  asof_reset_sync u_core_reset_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (core_reset_n)
  );

  asof_reset_sync u_ring_reset_sync (
    .clk          (ring_clk),
    .reset_n      (ring_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (ring_reset_n)
  );

  // The ring side sees the core's reset state through its own synchronizer
  asof_reset_sync u_core_state_sync (
    .clk          (ring_clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (core_state_n)
  );

  // Register bus
  logic [63:0] cfg_base;
  logic [31:0] cfg_tolerance;
  logic        cfg_hold;
  logic        cfg_idle;
  logic [3:0]  cfg_flush;
  logic [3:0]  cfg_control_we;
  logic        cfg_control_wdata;
  logic [3:0]  cfg_control_rdata;

  // Events
  logic [3:0]  event_probe_accept;
  logic [3:0]  event_insert_accept;
  logic [3:0]  event_insert_drop;
  logic        event_stall;
  logic [3:0]  event_replace;

  // Distributor to lanes
  logic        lane_probe_valid [4];
  logic [63:0] lane_probe_key [4];
  logic [31:0] lane_probe_offset [4];
  logic [4:0]  lane_probe_set [4];
  logic [15:0] lane_probe_tag [4];
  logic [1:0]  lane_probe_port [4];
  logic        lane_probe_outside [4];
  logic        lane_insert_valid [4];
  logic [63:0] lane_insert_key [4];
  logic [31:0] lane_insert_offset [4];
  logic [4:0]  lane_insert_set [4];
  logic [31:0] lane_insert_row [4];

  // Scan chains 0 and 1 pass the distributor, then lane 0
  logic [1:0]  dist_scan_out;

  asof_dist u_dist (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in[1:0]),
    .scan_out              (dist_scan_out),
    .probe0_valid          (probe0_valid),
    .probe0_ready          (probe0_ready),
    .probe0_key            (probe0_key),
    .probe0_ts             (probe0_ts),
    .probe0_tag            (probe0_tag),
    .probe1_valid          (probe1_valid),
    .probe1_ready          (probe1_ready),
    .probe1_key            (probe1_key),
    .probe1_ts             (probe1_ts),
    .probe1_tag            (probe1_tag),
    .probe2_valid          (probe2_valid),
    .probe2_ready          (probe2_ready),
    .probe2_key            (probe2_key),
    .probe2_ts             (probe2_ts),
    .probe2_tag            (probe2_tag),
    .probe3_valid          (probe3_valid),
    .probe3_ready          (probe3_ready),
    .probe3_key            (probe3_key),
    .probe3_ts             (probe3_ts),
    .probe3_tag            (probe3_tag),
    .insert0_valid         (insert0_valid),
    .insert0_ready         (insert0_ready),
    .insert0_key           (insert0_key),
    .insert0_ts            (insert0_ts),
    .insert0_row           (insert0_row),
    .insert1_valid         (insert1_valid),
    .insert1_ready         (insert1_ready),
    .insert1_key           (insert1_key),
    .insert1_ts            (insert1_ts),
    .insert1_row           (insert1_row),
    .insert2_valid         (insert2_valid),
    .insert2_ready         (insert2_ready),
    .insert2_key           (insert2_key),
    .insert2_ts            (insert2_ts),
    .insert2_row           (insert2_row),
    .insert3_valid         (insert3_valid),
    .insert3_ready         (insert3_ready),
    .insert3_key           (insert3_key),
    .insert3_ts            (insert3_ts),
    .insert3_row           (insert3_row),
    .lane0_probe_valid     (lane_probe_valid[0]),
    .lane0_probe_key       (lane_probe_key[0]),
    .lane0_probe_offset    (lane_probe_offset[0]),
    .lane0_probe_set       (lane_probe_set[0]),
    .lane0_probe_tag       (lane_probe_tag[0]),
    .lane0_probe_port      (lane_probe_port[0]),
    .lane0_probe_outside   (lane_probe_outside[0]),
    .lane0_insert_valid    (lane_insert_valid[0]),
    .lane0_insert_key      (lane_insert_key[0]),
    .lane0_insert_offset   (lane_insert_offset[0]),
    .lane0_insert_set      (lane_insert_set[0]),
    .lane0_insert_row      (lane_insert_row[0]),
    .lane1_probe_valid     (lane_probe_valid[1]),
    .lane1_probe_key       (lane_probe_key[1]),
    .lane1_probe_offset    (lane_probe_offset[1]),
    .lane1_probe_set       (lane_probe_set[1]),
    .lane1_probe_tag       (lane_probe_tag[1]),
    .lane1_probe_port      (lane_probe_port[1]),
    .lane1_probe_outside   (lane_probe_outside[1]),
    .lane1_insert_valid    (lane_insert_valid[1]),
    .lane1_insert_key      (lane_insert_key[1]),
    .lane1_insert_offset   (lane_insert_offset[1]),
    .lane1_insert_set      (lane_insert_set[1]),
    .lane1_insert_row      (lane_insert_row[1]),
    .lane2_probe_valid     (lane_probe_valid[2]),
    .lane2_probe_key       (lane_probe_key[2]),
    .lane2_probe_offset    (lane_probe_offset[2]),
    .lane2_probe_set       (lane_probe_set[2]),
    .lane2_probe_tag       (lane_probe_tag[2]),
    .lane2_probe_port      (lane_probe_port[2]),
    .lane2_probe_outside   (lane_probe_outside[2]),
    .lane2_insert_valid    (lane_insert_valid[2]),
    .lane2_insert_key      (lane_insert_key[2]),
    .lane2_insert_offset   (lane_insert_offset[2]),
    .lane2_insert_set      (lane_insert_set[2]),
    .lane2_insert_row      (lane_insert_row[2]),
    .lane3_probe_valid     (lane_probe_valid[3]),
    .lane3_probe_key       (lane_probe_key[3]),
    .lane3_probe_offset    (lane_probe_offset[3]),
    .lane3_probe_set       (lane_probe_set[3]),
    .lane3_probe_tag       (lane_probe_tag[3]),
    .lane3_probe_port      (lane_probe_port[3]),
    .lane3_probe_outside   (lane_probe_outside[3]),
    .lane3_insert_valid    (lane_insert_valid[3]),
    .lane3_insert_key      (lane_insert_key[3]),
    .lane3_insert_offset   (lane_insert_offset[3]),
    .lane3_insert_set      (lane_insert_set[3]),
    .lane3_insert_row      (lane_insert_row[3]),
    .cfg_base              (cfg_base),
    .cfg_hold              (cfg_hold),
    .cfg_idle              (cfg_idle),
    .event_probe_accept    (event_probe_accept),
    .event_insert_accept   (event_insert_accept),
    .event_insert_drop     (event_insert_drop),
    .event_stall           (event_stall)
  );

  // Lanes
  logic [3:0]  lane_result_valid;
  logic [1:0]  lane_result_port [4];
  logic [15:0] lane_result_tag [4];
  logic [31:0] lane_result_row [4];
  logic [31:0] lane_result_delta [4];
  logic [2:0]  lane_result_status [4];
  logic [1:0]  lane_scan_in [4];
  logic [1:0]  lane_scan_out [4];

  assign lane_scan_in[0] = dist_scan_out;
  assign lane_scan_in[1] = scan_in[3:2];
  assign lane_scan_in[2] = scan_in[5:4];
  assign lane_scan_in[3] = scan_in[7:6];

  asof_lane u_lane0 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .scan_in           (lane_scan_in[0]),
    .scan_out          (lane_scan_out[0]),
    .probe_valid       (lane_probe_valid[0]),
    .probe_key         (lane_probe_key[0]),
    .probe_offset      (lane_probe_offset[0]),
    .probe_set         (lane_probe_set[0]),
    .probe_tag         (lane_probe_tag[0]),
    .probe_port        (lane_probe_port[0]),
    .probe_outside     (lane_probe_outside[0]),
    .insert_valid      (lane_insert_valid[0]),
    .insert_key        (lane_insert_key[0]),
    .insert_offset     (lane_insert_offset[0]),
    .insert_set        (lane_insert_set[0]),
    .insert_row        (lane_insert_row[0]),
    .cfg_tolerance     (cfg_tolerance),
    .cfg_flush         (cfg_flush[0]),
    .cfg_control_we    (cfg_control_we[0]),
    .cfg_control_wdata (cfg_control_wdata),
    .result_valid      (lane_result_valid[0]),
    .result_port       (lane_result_port[0]),
    .result_tag        (lane_result_tag[0]),
    .result_row        (lane_result_row[0]),
    .result_delta      (lane_result_delta[0]),
    .result_status     (lane_result_status[0]),
    .cfg_control_rdata (cfg_control_rdata[0]),
    .event_replace     (event_replace[0])
  );

  asof_lane u_lane1 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .scan_in           (lane_scan_in[1]),
    .scan_out          (lane_scan_out[1]),
    .probe_valid       (lane_probe_valid[1]),
    .probe_key         (lane_probe_key[1]),
    .probe_offset      (lane_probe_offset[1]),
    .probe_set         (lane_probe_set[1]),
    .probe_tag         (lane_probe_tag[1]),
    .probe_port        (lane_probe_port[1]),
    .probe_outside     (lane_probe_outside[1]),
    .insert_valid      (lane_insert_valid[1]),
    .insert_key        (lane_insert_key[1]),
    .insert_offset     (lane_insert_offset[1]),
    .insert_set        (lane_insert_set[1]),
    .insert_row        (lane_insert_row[1]),
    .cfg_tolerance     (cfg_tolerance),
    .cfg_flush         (cfg_flush[1]),
    .cfg_control_we    (cfg_control_we[1]),
    .cfg_control_wdata (cfg_control_wdata),
    .result_valid      (lane_result_valid[1]),
    .result_port       (lane_result_port[1]),
    .result_tag        (lane_result_tag[1]),
    .result_row        (lane_result_row[1]),
    .result_delta      (lane_result_delta[1]),
    .result_status     (lane_result_status[1]),
    .cfg_control_rdata (cfg_control_rdata[1]),
    .event_replace     (event_replace[1])
  );

  asof_lane u_lane2 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .scan_in           (lane_scan_in[2]),
    .scan_out          (lane_scan_out[2]),
    .probe_valid       (lane_probe_valid[2]),
    .probe_key         (lane_probe_key[2]),
    .probe_offset      (lane_probe_offset[2]),
    .probe_set         (lane_probe_set[2]),
    .probe_tag         (lane_probe_tag[2]),
    .probe_port        (lane_probe_port[2]),
    .probe_outside     (lane_probe_outside[2]),
    .insert_valid      (lane_insert_valid[2]),
    .insert_key        (lane_insert_key[2]),
    .insert_offset     (lane_insert_offset[2]),
    .insert_set        (lane_insert_set[2]),
    .insert_row        (lane_insert_row[2]),
    .cfg_tolerance     (cfg_tolerance),
    .cfg_flush         (cfg_flush[2]),
    .cfg_control_we    (cfg_control_we[2]),
    .cfg_control_wdata (cfg_control_wdata),
    .result_valid      (lane_result_valid[2]),
    .result_port       (lane_result_port[2]),
    .result_tag        (lane_result_tag[2]),
    .result_row        (lane_result_row[2]),
    .result_delta      (lane_result_delta[2]),
    .result_status     (lane_result_status[2]),
    .cfg_control_rdata (cfg_control_rdata[2]),
    .event_replace     (event_replace[2])
  );

  asof_lane u_lane3 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .scan_in           (lane_scan_in[3]),
    .scan_out          (lane_scan_out[3]),
    .probe_valid       (lane_probe_valid[3]),
    .probe_key         (lane_probe_key[3]),
    .probe_offset      (lane_probe_offset[3]),
    .probe_set         (lane_probe_set[3]),
    .probe_tag         (lane_probe_tag[3]),
    .probe_port        (lane_probe_port[3]),
    .probe_outside     (lane_probe_outside[3]),
    .insert_valid      (lane_insert_valid[3]),
    .insert_key        (lane_insert_key[3]),
    .insert_offset     (lane_insert_offset[3]),
    .insert_set        (lane_insert_set[3]),
    .insert_row        (lane_insert_row[3]),
    .cfg_tolerance     (cfg_tolerance),
    .cfg_flush         (cfg_flush[3]),
    .cfg_control_we    (cfg_control_we[3]),
    .cfg_control_wdata (cfg_control_wdata),
    .result_valid      (lane_result_valid[3]),
    .result_port       (lane_result_port[3]),
    .result_tag        (lane_result_tag[3]),
    .result_row        (lane_result_row[3]),
    .result_delta      (lane_result_delta[3]),
    .result_status     (lane_result_status[3]),
    .cfg_control_rdata (cfg_control_rdata[3]),
    .event_replace     (event_replace[3])
  );

  assign scan_out[1:0] = lane_scan_out[0];
  assign scan_out[3:2] = lane_scan_out[1];
  assign scan_out[5:4] = lane_scan_out[2];
  assign scan_out[7:6] = lane_scan_out[3];

  // Chain 8 holds the ring_clk flops and is stitched by the flow
  assign scan_out[8] = 1'b0;

  // Result crossbar
  logic [3:0]  result_valid;
  logic [15:0] result_tag [4];
  logic [31:0] result_row [4];
  logic [31:0] result_delta [4];
  logic [2:0]  result_status [4];

  asof_result_xbar u_result_xbar (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .lane_valid    (lane_result_valid),
    .lane_port     (lane_result_port),
    .lane_tag      (lane_result_tag),
    .lane_row      (lane_result_row),
    .lane_delta    (lane_result_delta),
    .lane_status   (lane_result_status),
    .result_valid  (result_valid),
    .result_tag    (result_tag),
    .result_row    (result_row),
    .result_delta  (result_delta),
    .result_status (result_status)
  );

  assign result0_valid = result_valid[0];
  assign result0_tag = result_tag[0];
  assign result0_row = result_row[0];
  assign result0_delta = result_delta[0];
  assign result0_status = result_status[0];

  assign result1_valid = result_valid[1];
  assign result1_tag = result_tag[1];
  assign result1_row = result_row[1];
  assign result1_delta = result_delta[1];
  assign result1_status = result_status[1];

  assign result2_valid = result_valid[2];
  assign result2_tag = result_tag[2];
  assign result2_row = result_row[2];
  assign result2_delta = result_delta[2];
  assign result2_status = result_status[2];

  assign result3_valid = result_valid[3];
  assign result3_tag = result_tag[3];
  assign result3_row = result_row[3];
  assign result3_delta = result_delta[3];
  assign result3_status = result_status[3];

  // Counters
  logic [23:0] count_low [10];
  logic [23:0] count_high [10];
  logic [9:0]  count_carry;

  asof_counters u_counters (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .event_probe_accept  (event_probe_accept),
    .event_insert_accept (event_insert_accept),
    .event_insert_drop   (event_insert_drop),
    .event_stall         (event_stall),
    .event_replace       (event_replace),
    .result_valid        (lane_result_valid),
    .result_status       (lane_result_status),
    .count_low           (count_low),
    .count_high          (count_high),
    .count_carry         (count_carry)
  );

  // Ring crossing
  logic        request;
  logic        request_sync;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        ack;
  logic        ack_sync;
  logic [1:0]  response_status;
  logic [31:0] response_data;

  asof_sync u_request_sync (
    .clk       (clk),
    .level_in  (request),
    .level_out (request_sync)
  );

  asof_sync u_ack_sync (
    .clk       (ring_clk),
    .level_in  (ack),
    .level_out (ack_sync)
  );

  asof_regs u_regs (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .request_sync       (request_sync),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .ack                (ack),
    .response_status    (response_status),
    .response_data      (response_data),
    .count_low          (count_low),
    .count_high         (count_high),
    .count_carry        (count_carry),
    .lane_control_rdata (cfg_control_rdata),
    .cfg_idle           (cfg_idle),
    .cfg_hold           (cfg_hold),
    .cfg_base           (cfg_base),
    .cfg_tolerance      (cfg_tolerance),
    .cfg_flush          (cfg_flush),
    .cfg_control_we     (cfg_control_we),
    .cfg_control_wdata  (cfg_control_wdata)
  );

  asof_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .core_state_n    (core_state_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .ack_sync        (ack_sync),
    .response_status (response_status),
    .response_data   (response_data)
  );

endmodule
