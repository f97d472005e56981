// The probe lookup finds the probe's series and the block to search. The
// probe reads the probe copy of the directory, which the inserts of the
// probe's own grant cycle and of the cycle before have not yet written, so
// their records are compared beside the macro data and the set comparisons
// made a clock earlier pick the results. Valid bits, heads, fill counts and
// older boundaries come from the head array, or from the loop result of the
// insert of the probe's own grant cycle, which the array takes a clock later.
module asof_lane_probe_lookup #(
  parameter int WAYS = 2,
  parameter int WAY_BITS = 1,
  parameter int ADDRESS_BITS = 7
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      compare_exclusive,

  input  logic                      probe_valid,
  input  logic [63:0]               probe_key,
  input  logic [31:0]               probe_offset,
  input  logic [4:0]                probe_set,
  input  logic [15:0]               probe_tag,
  input  logic [1:0]                probe_port,
  input  logic                      probe_outside,

  input  logic                      insert_loop_valid,
  input  logic [4:0]                insert_loop_set,
  input  logic                      insert_record_valid,
  input  logic [4:0]                insert_record_set,
  input  logic [96*WAYS-1:0]        insert_record,
  input  logic [96*WAYS-1:0]        insert_previous_record,

  output logic                      directory_read_enable,
  output logic [4:0]                directory_read_set,
  input  logic [96*WAYS-1:0]        directory_record,

  output logic [4:0]                state_set,
  input  logic [WAYS-1:0]           state_valid,
  input  logic [WAYS-1:0][2:0]      state_head,
  input  logic [WAYS-1:0][3:0]      state_fill,
  input  logic [WAYS-1:0][31:0]     state_older,

  input  logic [WAYS-1:0]           insert_state_valid,
  input  logic [WAYS-1:0][2:0]      insert_state_head,
  input  logic [WAYS-1:0][3:0]      insert_state_fill,
  input  logic [WAYS-1:0][31:0]     insert_state_older,

  output logic                      lookup_valid,
  output logic [31:0]               lookup_offset,
  output logic [15:0]               lookup_tag,
  output logic [1:0]                lookup_port,
  output logic                      lookup_outside,
  output logic                      lookup_matched,
  output logic [ADDRESS_BITS-1:0]   lookup_address,
  output logic [3:0]                lookup_search
);

  // edge 4: alignment with the directory writes
  logic        valid_e4;
  logic [63:0] key_e4;
  logic [31:0] offset_e4;
  logic [4:0]  set_e4;
  logic [15:0] tag_e4;
  logic [1:0]  port_e4;
  logic        outside_e4;

  // edge 5: directory read
  logic        valid_e5;
  logic [63:0] key_e5;
  logic [31:0] offset_e5;
  logic [4:0]  set_e5;
  logic [15:0] tag_e5;
  logic [1:0]  port_e5;
  logic        outside_e5;
  logic        same_set_ahead_e5;
  logic        same_set_second_e5;

  logic align_clk;
  logic read_clk;
  logic lookup_clk;

  // stage clocks
  asof_clock_gate u_align_gate (
    .clk       (clk),
    .enable    (probe_valid),
    .scan_en   (scan_en),
    .gated_clk (align_clk)
  );

  asof_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (valid_e4),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  asof_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (valid_e5),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e4 <= 1'b0;
      valid_e5 <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      valid_e4 <= probe_valid;
      valid_e5 <= valid_e4;
      lookup_valid <= valid_e5;
    end
  end

  // edge 4 registers
  always_ff @(posedge align_clk) begin
    key_e4 <= probe_key;
    offset_e4 <= probe_offset;
    set_e4 <= probe_set;
    tag_e4 <= probe_tag;
    port_e4 <= probe_port;
    outside_e4 <= probe_outside;
  end

  assign directory_read_enable = valid_e4 && !outside_e4;
  assign directory_read_set = set_e4;

  // edge 5 registers
  always_ff @(posedge read_clk) begin
    key_e5 <= key_e4;
    offset_e5 <= offset_e4;
    set_e5 <= set_e4;
    tag_e5 <= tag_e4;
    port_e5 <= port_e4;
    outside_e5 <= outside_e4;
    same_set_ahead_e5 <= insert_loop_valid && (insert_loop_set == set_e4);
    same_set_second_e5 <= insert_record_valid && (insert_record_set == set_e4);
  end

  assign state_set = set_e5;

  // series state as of the probe's grant cycle
  logic [WAYS-1:0]        way_valid;
  logic [WAYS-1:0][2:0]   way_head;
  logic [WAYS-1:0][3:0]   way_fill;
  logic [WAYS-1:0][31:0]  way_older;

  assign way_valid = same_set_ahead_e5 ? insert_state_valid : state_valid;
  assign way_head = same_set_ahead_e5 ? insert_state_head : state_head;
  assign way_fill = same_set_ahead_e5 ? insert_state_fill : state_fill;
  assign way_older = same_set_ahead_e5 ? insert_state_older : state_older;

  // per way: key match and block choice
  logic [WAYS-1:0]                 way_matched;
  logic [WAYS-1:0]                 way_block;
  logic [WAYS-1:0][3:0]            way_search;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [31:0] boundary_direct;
    logic [31:0] boundary_ahead;
    logic [31:0] boundary_second;
    logic        key_direct;
    logic        key_ahead;
    logic        key_second;
    logic        key_equal;
    logic        newer_direct;
    logic        newer_ahead;
    logic        newer_second;
    logic        newer_reached;
    logic        older_reached;
    logic [2:0]  last;
    logic        older_exists;
    logic        wrapped;

    // key compares
    assign key_direct = (directory_record[96*w +: 64] == key_e5);
    assign key_ahead = (insert_record[96*w +: 64] == key_e5);
    assign key_second = (insert_previous_record[96*w +: 64] == key_e5);
    assign key_equal = same_set_ahead_e5 ? key_ahead : (same_set_second_e5 ? key_second : key_direct);

    assign way_matched[w] = way_valid[w] && key_equal;

    // T >= newer boundary
    assign boundary_direct = directory_record[96*w + 64 +: 32];
    assign boundary_ahead = insert_record[96*w + 64 +: 32];
    assign boundary_second = insert_previous_record[96*w + 64 +: 32];

    assign newer_direct = (offset_e5 > boundary_direct) || ((offset_e5 == boundary_direct) && !compare_exclusive);
    assign newer_ahead = (offset_e5 > boundary_ahead) || ((offset_e5 == boundary_ahead) && !compare_exclusive);
    assign newer_second = (offset_e5 > boundary_second) || ((offset_e5 == boundary_second) && !compare_exclusive);
    assign newer_reached = same_set_ahead_e5 ? newer_ahead : (same_set_second_e5 ? newer_second : newer_direct);

    // T >= older boundary
    assign older_reached = (offset_e5 > way_older[w]) || ((offset_e5 == way_older[w]) && !compare_exclusive);

    // Position last = head - 1 is the latest entry. Its block is the newer
    // block, and last[1:0] + 1 of its entries lie before the head.
    assign last = way_head[w] - 3'd1;
    assign older_exists = (way_fill[w] > ({2'b00, last[1:0]} + 4'd1));
    assign wrapped = (way_fill[w] == 4'd8) && (last[1:0] != 2'd3);

    // block choice
    always_comb begin
      if (newer_reached) begin
        way_block[w] = last[2];
        for (int e = 0; e < 4; e++) begin
          way_search[w][e] = (2'(e) <= last[1:0]);
        end
      end else if (older_exists && older_reached) begin
        way_block[w] = !last[2];
        way_search[w] = 4'b1111;
      end else begin
        way_block[w] = last[2];
        for (int e = 0; e < 4; e++) begin
          way_search[w][e] = wrapped && (2'(e) > last[1:0]);
        end
      end
    end
  end

  // matched way
  logic                matched;
  logic [WAY_BITS-1:0] matched_index;
  logic                matched_block;
  logic [3:0]          matched_search;

  always_comb begin
    matched_index = '0;
    matched_block = 1'b0;
    matched_search = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (way_matched[w]) begin
        matched_index |= WAY_BITS'(w);
        matched_block |= way_block[w];
        matched_search |= way_search[w];
      end
    end
  end

  assign matched = |way_matched;

  // edge 6 registers
  always_ff @(posedge lookup_clk) begin
    lookup_offset <= offset_e5;
    lookup_tag <= tag_e5;
    lookup_port <= port_e5;
    lookup_outside <= outside_e5;
    lookup_matched <= matched;
    lookup_address <= {set_e5, matched_index, matched_block};
    lookup_search <= matched_search;
  end

endmodule
