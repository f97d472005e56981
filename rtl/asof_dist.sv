// Distributor partition. Each of the eight ports has a skid buffer and an offset
// stage that rebases the timestamp to the window and hashes the key to a lane and
// a set. Per lane, one round-robin crossbar for probes and one for inserts
// register the granted request toward the lane. Inserts outside the window are
// dropped in the offset stage, and probes outside it go on to the lane flagged.
module asof_dist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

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

  output logic        lane0_probe_valid,
  output logic [63:0] lane0_probe_key,
  output logic [31:0] lane0_probe_offset,
  output logic [4:0]  lane0_probe_set,
  output logic [15:0] lane0_probe_tag,
  output logic [1:0]  lane0_probe_port,
  output logic        lane0_probe_outside,
  output logic        lane0_insert_valid,
  output logic [63:0] lane0_insert_key,
  output logic [31:0] lane0_insert_offset,
  output logic [4:0]  lane0_insert_set,
  output logic [31:0] lane0_insert_row,

  output logic        lane1_probe_valid,
  output logic [63:0] lane1_probe_key,
  output logic [31:0] lane1_probe_offset,
  output logic [4:0]  lane1_probe_set,
  output logic [15:0] lane1_probe_tag,
  output logic [1:0]  lane1_probe_port,
  output logic        lane1_probe_outside,
  output logic        lane1_insert_valid,
  output logic [63:0] lane1_insert_key,
  output logic [31:0] lane1_insert_offset,
  output logic [4:0]  lane1_insert_set,
  output logic [31:0] lane1_insert_row,

  output logic        lane2_probe_valid,
  output logic [63:0] lane2_probe_key,
  output logic [31:0] lane2_probe_offset,
  output logic [4:0]  lane2_probe_set,
  output logic [15:0] lane2_probe_tag,
  output logic [1:0]  lane2_probe_port,
  output logic        lane2_probe_outside,
  output logic        lane2_insert_valid,
  output logic [63:0] lane2_insert_key,
  output logic [31:0] lane2_insert_offset,
  output logic [4:0]  lane2_insert_set,
  output logic [31:0] lane2_insert_row,

  output logic        lane3_probe_valid,
  output logic [63:0] lane3_probe_key,
  output logic [31:0] lane3_probe_offset,
  output logic [4:0]  lane3_probe_set,
  output logic [15:0] lane3_probe_tag,
  output logic [1:0]  lane3_probe_port,
  output logic        lane3_probe_outside,
  output logic        lane3_insert_valid,
  output logic [63:0] lane3_insert_key,
  output logic [31:0] lane3_insert_offset,
  output logic [4:0]  lane3_insert_set,
  output logic [31:0] lane3_insert_row,
  input  logic [63:0] cfg_base,
  input  logic        cfg_hold,
  output logic        cfg_idle,

  output logic [3:0]  event_probe_accept,
  output logic [3:0]  event_insert_accept,
  output logic [3:0]  event_insert_drop,
  output logic        event_stall
);

  localparam int PROBE_WIDTH = 120;
  localparam int INSERT_WIDTH = 133;

  // Scan chains are stitched by the flow
  assign scan_out = 2'b00;

  // Port inputs as arrays
  logic [3:0]  probe_valid;
  logic [3:0]  probe_ready;
  logic [63:0] probe_key [4];
  logic [63:0] probe_ts [4];
  logic [15:0] probe_tag [4];
  logic [3:0]  insert_valid;
  logic [3:0]  insert_ready;
  logic [63:0] insert_key [4];
  logic [63:0] insert_ts [4];
  logic [31:0] insert_row [4];

  assign probe_valid = {probe3_valid, probe2_valid, probe1_valid, probe0_valid};
  assign probe_key[0] = probe0_key;
  assign probe_key[1] = probe1_key;
  assign probe_key[2] = probe2_key;
  assign probe_key[3] = probe3_key;
  assign probe_ts[0] = probe0_ts;
  assign probe_ts[1] = probe1_ts;
  assign probe_ts[2] = probe2_ts;
  assign probe_ts[3] = probe3_ts;
  assign probe_tag[0] = probe0_tag;
  assign probe_tag[1] = probe1_tag;
  assign probe_tag[2] = probe2_tag;
  assign probe_tag[3] = probe3_tag;
  assign probe0_ready = probe_ready[0];
  assign probe1_ready = probe_ready[1];
  assign probe2_ready = probe_ready[2];
  assign probe3_ready = probe_ready[3];

  assign insert_valid = {insert3_valid, insert2_valid, insert1_valid, insert0_valid};
  assign insert_key[0] = insert0_key;
  assign insert_key[1] = insert1_key;
  assign insert_key[2] = insert2_key;
  assign insert_key[3] = insert3_key;
  assign insert_ts[0] = insert0_ts;
  assign insert_ts[1] = insert1_ts;
  assign insert_ts[2] = insert2_ts;
  assign insert_ts[3] = insert3_ts;
  assign insert_row[0] = insert0_row;
  assign insert_row[1] = insert1_row;
  assign insert_row[2] = insert2_row;
  assign insert_row[3] = insert3_row;
  assign insert0_ready = insert_ready[0];
  assign insert1_ready = insert_ready[1];
  assign insert2_ready = insert_ready[2];
  assign insert3_ready = insert_ready[3];

  // Local copies of the window base, one beside the probe ports and one beside
  // the insert ports, and the high half plus one for the window check. The base
  // changes only while the ports are stopped, and the copies settle two edges
  // after it, before the first request accepted after the change reaches stage B.
  logic [31:0] probe_base_low;
  logic [31:0] probe_base_high;
  logic [32:0] probe_base_high_next;
  logic [31:0] insert_base_low;
  logic [31:0] insert_base_high;
  logic [32:0] insert_base_high_next;

  always_ff @(posedge clk) begin
    probe_base_low <= cfg_base[31:0];
    probe_base_high <= cfg_base[63:32];
    probe_base_high_next <= {1'b0, probe_base_high} + 33'd1;
    insert_base_low <= cfg_base[31:0];
    insert_base_high <= cfg_base[63:32];
    insert_base_high_next <= {1'b0, insert_base_high} + 33'd1;
  end

  // Port stages
  logic [3:0]  probe_accept;
  logic [3:0]  probe_empty_next;
  logic [3:0]  probe_release;
  logic [3:0]  probe_head_valid;
  logic [63:0] probe_head_key [4];
  logic [31:0] probe_head_offset [4];
  logic [4:0]  probe_head_set [4];
  logic [1:0]  probe_head_lane [4];
  logic [3:0]  probe_head_outside;
  logic [15:0] probe_head_tag [4];

  logic [3:0]  insert_accept;
  logic [3:0]  insert_empty_next;
  logic [3:0]  insert_release;
  logic [3:0]  insert_head_valid;
  logic [63:0] insert_head_key [4];
  logic [31:0] insert_head_offset [4];
  logic [4:0]  insert_head_set [4];
  logic [1:0]  insert_head_lane [4];
  logic [3:0]  insert_head_outside;
  logic [31:0] insert_head_row [4];

  for (genvar port = 0; port < 4; port++) begin : g_port
    asof_dist_port #(
      .EXTRA_WIDTH (16)
    ) u_probe_port (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .base_low       (probe_base_low),
      .base_high      (probe_base_high),
      .base_high_next (probe_base_high_next),
      .cfg_hold       (cfg_hold),
      .in_valid       (probe_valid[port]),
      .in_ready       (probe_ready[port]),
      .in_key         (probe_key[port]),
      .in_ts          (probe_ts[port]),
      .in_extra       (probe_tag[port]),
      .head_release   (probe_release[port]),
      .head_valid     (probe_head_valid[port]),
      .head_key       (probe_head_key[port]),
      .head_offset    (probe_head_offset[port]),
      .head_set       (probe_head_set[port]),
      .head_lane      (probe_head_lane[port]),
      .head_outside   (probe_head_outside[port]),
      .head_extra     (probe_head_tag[port]),
      .accept         (probe_accept[port]),
      .empty_next     (probe_empty_next[port])
    );

    asof_dist_port #(
      .EXTRA_WIDTH (32)
    ) u_insert_port (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .base_low       (insert_base_low),
      .base_high      (insert_base_high),
      .base_high_next (insert_base_high_next),
      .cfg_hold       (cfg_hold),
      .in_valid       (insert_valid[port]),
      .in_ready       (insert_ready[port]),
      .in_key         (insert_key[port]),
      .in_ts          (insert_ts[port]),
      .in_extra       (insert_row[port]),
      .head_release   (insert_release[port]),
      .head_valid     (insert_head_valid[port]),
      .head_key       (insert_head_key[port]),
      .head_offset    (insert_head_offset[port]),
      .head_set       (insert_head_set[port]),
      .head_lane      (insert_head_lane[port]),
      .head_outside   (insert_head_outside[port]),
      .head_extra     (insert_head_row[port]),
      .accept         (insert_accept[port]),
      .empty_next     (insert_empty_next[port])
    );
  end

  // Requests per lane
  logic [3:0]                probe_request [4];
  logic [3:0]                probe_grant [4];
  logic [4*PROBE_WIDTH-1:0]  probe_data;
  logic [3:0]                insert_eligible;
  logic [3:0]                insert_drop;
  logic [3:0]                insert_request [4];
  logic [3:0]                insert_grant [4];
  logic [4*INSERT_WIDTH-1:0] insert_data;

  assign insert_eligible = insert_head_valid & ~insert_head_outside;
  assign insert_drop = insert_head_valid & insert_head_outside;

  for (genvar port = 0; port < 4; port++) begin : g_data
    assign probe_data[port*PROBE_WIDTH +: PROBE_WIDTH] = {
      probe_head_key[port],
      probe_head_offset[port],
      probe_head_set[port],
      probe_head_tag[port],
      2'(port),
      probe_head_outside[port]
    };

    assign insert_data[port*INSERT_WIDTH +: INSERT_WIDTH] = {
      insert_head_key[port],
      insert_head_offset[port],
      insert_head_set[port],
      insert_head_row[port]
    };
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_request
    for (genvar port = 0; port < 4; port++) begin : g_port
      assign probe_request[lane][port] = probe_head_valid[port] & (probe_head_lane[port] == 2'(lane));
      assign insert_request[lane][port] = insert_eligible[port] & (insert_head_lane[port] == 2'(lane));
    end
  end

  // Crossbars
  logic [3:0]              lane_probe_valid;
  logic [PROBE_WIDTH-1:0]  lane_probe_data [4];
  logic [3:0]              lane_insert_valid;
  logic [INSERT_WIDTH-1:0] lane_insert_data [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    asof_dist_crossbar #(
      .WIDTH (PROBE_WIDTH)
    ) u_probe_crossbar (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .request      (probe_request[lane]),
      .request_data (probe_data),
      .grant        (probe_grant[lane]),
      .out_valid    (lane_probe_valid[lane]),
      .out_data     (lane_probe_data[lane])
    );

    asof_dist_crossbar #(
      .WIDTH (INSERT_WIDTH)
    ) u_insert_crossbar (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .request      (insert_request[lane]),
      .request_data (insert_data),
      .grant        (insert_grant[lane]),
      .out_valid    (lane_insert_valid[lane]),
      .out_data     (lane_insert_data[lane])
    );
  end

  // Heads leave on a grant, or as a drop
  assign probe_release = probe_grant[0] | probe_grant[1] | probe_grant[2] | probe_grant[3];
  assign insert_release = insert_grant[0] | insert_grant[1] | insert_grant[2] | insert_grant[3] | insert_drop;

  // Events and idle
  logic stall;
  logic any_request;
  logic idle_next;

  assign stall = |((probe_head_valid & ~probe_release) | (insert_eligible & ~insert_release));
  assign any_request = |(probe_head_valid | insert_eligible);
  assign idle_next = (&probe_empty_next) & (&insert_empty_next) & ~any_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_probe_accept <= 4'd0;
      event_insert_accept <= 4'd0;
      event_insert_drop <= 4'd0;
      event_stall <= 1'b0;
      cfg_idle <= 1'b0;
    end else begin
      event_probe_accept <= probe_accept;
      event_insert_accept <= insert_accept;
      event_insert_drop <= insert_drop;
      event_stall <= stall;
      cfg_idle <= idle_next;
    end
  end

  // Lane outputs
  assign lane0_probe_valid = lane_probe_valid[0];
  assign {lane0_probe_key, lane0_probe_offset, lane0_probe_set, lane0_probe_tag, lane0_probe_port, lane0_probe_outside} = lane_probe_data[0];
  assign lane0_insert_valid = lane_insert_valid[0];
  assign {lane0_insert_key, lane0_insert_offset, lane0_insert_set, lane0_insert_row} = lane_insert_data[0];

  assign lane1_probe_valid = lane_probe_valid[1];
  assign {lane1_probe_key, lane1_probe_offset, lane1_probe_set, lane1_probe_tag, lane1_probe_port, lane1_probe_outside} = lane_probe_data[1];
  assign lane1_insert_valid = lane_insert_valid[1];
  assign {lane1_insert_key, lane1_insert_offset, lane1_insert_set, lane1_insert_row} = lane_insert_data[1];

  assign lane2_probe_valid = lane_probe_valid[2];
  assign {lane2_probe_key, lane2_probe_offset, lane2_probe_set, lane2_probe_tag, lane2_probe_port, lane2_probe_outside} = lane_probe_data[2];
  assign lane2_insert_valid = lane_insert_valid[2];
  assign {lane2_insert_key, lane2_insert_offset, lane2_insert_set, lane2_insert_row} = lane_insert_data[2];

  assign lane3_probe_valid = lane_probe_valid[3];
  assign {lane3_probe_key, lane3_probe_offset, lane3_probe_set, lane3_probe_tag, lane3_probe_port, lane3_probe_outside} = lane_probe_data[3];
  assign lane3_insert_valid = lane_insert_valid[3];
  assign {lane3_insert_key, lane3_insert_offset, lane3_insert_set, lane3_insert_row} = lane_insert_data[3];

endmodule
