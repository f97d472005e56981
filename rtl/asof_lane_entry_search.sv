// The entry search compares the four entries of the block read from the run
// memory with the probe's offset and keeps the latest searched entry at or
// before it. Within a block the entries were written in index order, so the
// latest is the highest index. An insert of the probe's own grant cycle
// writes its entry on the edge of the read, so that entry is compared a
// clock early from the insert's run-memory write and its result is selected.
module asof_lane_entry_search #(
  parameter int ADDRESS_BITS = 7
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      compare_exclusive,

  input  logic                      lookup_valid,
  input  logic [31:0]               lookup_offset,
  input  logic [15:0]               lookup_tag,
  input  logic [1:0]                lookup_port,
  input  logic                      lookup_outside,
  input  logic                      lookup_matched,
  input  logic [ADDRESS_BITS-1:0]   lookup_address,
  input  logic [3:0]                lookup_search,

  input  logic                      insert_write_valid,
  input  logic [ADDRESS_BITS-1:0]   insert_write_address,
  input  logic [1:0]                insert_write_entry,
  input  logic [63:0]               insert_write_data,

  output logic                      run_read_enable,
  output logic [ADDRESS_BITS-1:0]   run_read_address,
  input  logic [3:0][63:0]          run_read_entries,

  output logic                      search_valid,
  output logic [31:0]               search_offset,
  output logic [15:0]               search_tag,
  output logic [1:0]                search_port,
  output logic                      search_outside,
  output logic                      search_matched,
  output logic                      search_found,
  output logic [63:0]               search_entry
);

  // edge 7: run-memory read
  logic        valid_e7;
  logic [31:0] offset_e7;
  logic [15:0] tag_e7;
  logic [1:0]  port_e7;
  logic        outside_e7;
  logic        matched_e7;
  logic [3:0]  search_e7;
  logic [3:0]  forwarded_e7;
  logic        forward_fits_e7;
  logic [63:0] forward_entry_e7;

  logic read_clk;
  logic compare_clk;

  // stage clocks
  asof_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (lookup_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  asof_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (valid_e7),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  assign run_read_enable = lookup_valid && lookup_matched && !lookup_outside;
  assign run_read_address = lookup_address;

  // entry written on the read edge
  logic [3:0]  forwarded;
  logic [31:0] forward_offset;
  logic        forward_fits;

  for (genvar e = 0; e < 4; e++) begin : g_forward
    assign forwarded[e] = insert_write_valid && (insert_write_address == lookup_address) && (insert_write_entry == 2'(e));
  end

  assign forward_offset = insert_write_data[63:32];
  assign forward_fits = (forward_offset < lookup_offset) || ((forward_offset == lookup_offset) && !compare_exclusive);

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e7 <= 1'b0;
      search_valid <= 1'b0;
    end else begin
      valid_e7 <= lookup_valid;
      search_valid <= valid_e7;
    end
  end

  // edge 7 registers
  always_ff @(posedge read_clk) begin
    offset_e7 <= lookup_offset;
    tag_e7 <= lookup_tag;
    port_e7 <= lookup_port;
    outside_e7 <= lookup_outside;
    matched_e7 <= lookup_matched;
    search_e7 <= lookup_search;
    forwarded_e7 <= forwarded;
    forward_fits_e7 <= forward_fits;
    forward_entry_e7 <= insert_write_data;
  end

  // offset <= T for each entry
  logic [3:0] fits;
  logic [3:0] candidate;
  logic [3:0] latest;

  for (genvar e = 0; e < 4; e++) begin : g_compare
    logic [31:0] entry_offset;
    logic        entry_fits;

    assign entry_offset = run_read_entries[e][63:32];
    assign entry_fits = (entry_offset < offset_e7) || ((entry_offset == offset_e7) && !compare_exclusive);
    assign fits[e] = forwarded_e7[e] ? forward_fits_e7 : entry_fits;
  end

  assign candidate = search_e7 & fits;

  // latest candidate
  assign latest[3] = candidate[3];
  assign latest[2] = candidate[2] && !candidate[3];
  assign latest[1] = candidate[1] && !(|candidate[3:2]);
  assign latest[0] = candidate[0] && !(|candidate[3:1]);

  logic [63:0] entry;

  always_comb begin
    entry = '0;
    for (int e = 0; e < 4; e++) begin
      if (latest[e]) begin
        entry |= forwarded_e7[e] ? forward_entry_e7 : run_read_entries[e];
      end
    end
  end

  // edge 8 registers
  always_ff @(posedge compare_clk) begin
    search_offset <= offset_e7;
    search_tag <= tag_e7;
    search_port <= port_e7;
    search_outside <= outside_e7;
    search_matched <= matched_e7;
    search_found <= |candidate;
    search_entry <= entry;
  end

endmodule
