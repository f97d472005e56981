// One lane of the probe engine: 32 sets of WAYS series, each series holding
// its eight latest inserts. Inserts run through the insert loop, which
// updates the directory, the head array and the run memory, and probes look
// up their series and search one block of its entries. Every request takes
// six clocks from the input register to the result register.
// The derivatives set the ways per set when the RTL is read (ASOF_WAYS=4), because
// the lane is also a top of its own, whose parameters keep their defaults there.
`ifndef ASOF_WAYS
`define ASOF_WAYS 3
`endif

module asof_lane #(
  parameter int WAYS = `ASOF_WAYS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        probe_valid,
  input  logic [63:0] probe_key,
  input  logic [31:0] probe_offset,
  input  logic [4:0]  probe_set,
  input  logic [15:0] probe_tag,
  input  logic [1:0]  probe_port,
  input  logic        probe_outside,

  input  logic        insert_valid,
  input  logic [63:0] insert_key,
  input  logic [31:0] insert_offset,
  input  logic [4:0]  insert_set,
  input  logic [31:0] insert_row,

  input  logic [31:0] cfg_tolerance,
  input  logic        cfg_flush,
  input  logic        cfg_control_we,
  input  logic        cfg_control_wdata,
  output logic        cfg_control_rdata,

  output logic        result_valid,
  output logic [1:0]  result_port,
  output logic [15:0] result_tag,
  output logic [31:0] result_row,
  output logic [31:0] result_delta,
  output logic [2:0]  result_status,

  output logic        event_replace
);

  localparam int WAY_BITS = (WAYS > 2) ? 2 : 1;
  localparam int ADDRESS_BITS = 5 + WAY_BITS + 1;
  localparam int PAIRS = WAYS * (WAYS - 1) / 2;

  // The flow stitches the scan chains.
  assign scan_out = 2'b00;

  // exclusive-compare hook
  logic compare_exclusive;

  asof_tie_low u_exclusive_tie (
    .low (compare_exclusive)
  );

  assign cfg_control_rdata = compare_exclusive;

  // input registers
  logic        probe_valid_e3;
  logic [63:0] probe_key_e3;
  logic [31:0] probe_offset_e3;
  logic [4:0]  probe_set_e3;
  logic [15:0] probe_tag_e3;
  logic [1:0]  probe_port_e3;
  logic        probe_outside_e3;

  logic        insert_valid_e3;
  logic [63:0] insert_key_e3;
  logic [31:0] insert_offset_e3;
  logic [4:0]  insert_set_e3;
  logic [31:0] insert_row_e3;

  logic [31:0] tolerance;
  logic        flush_e3;
  logic        flush_e4;

  logic probe_clk;
  logic insert_clk;

  asof_clock_gate u_probe_gate (
    .clk       (clk),
    .enable    (probe_valid),
    .scan_en   (scan_en),
    .gated_clk (probe_clk)
  );

  asof_clock_gate u_insert_gate (
    .clk       (clk),
    .enable    (insert_valid),
    .scan_en   (scan_en),
    .gated_clk (insert_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid_e3 <= 1'b0;
      insert_valid_e3 <= 1'b0;
      flush_e3 <= 1'b0;
      flush_e4 <= 1'b0;
    end else begin
      probe_valid_e3 <= probe_valid;
      insert_valid_e3 <= insert_valid;
      flush_e3 <= cfg_flush;
      flush_e4 <= flush_e3;
    end
  end

  always_ff @(posedge probe_clk) begin
    probe_key_e3 <= probe_key;
    probe_offset_e3 <= probe_offset;
    probe_set_e3 <= probe_set;
    probe_tag_e3 <= probe_tag;
    probe_port_e3 <= probe_port;
    probe_outside_e3 <= probe_outside;
  end

  always_ff @(posedge insert_clk) begin
    insert_key_e3 <= insert_key;
    insert_offset_e3 <= insert_offset;
    insert_set_e3 <= insert_set;
    insert_row_e3 <= insert_row;
  end

  always_ff @(posedge clk) begin
    tolerance <= cfg_tolerance;
  end

  // head array
  logic [31:0]               write_sets;
  logic [WAYS-1:0]           write_valid;
  logic [WAYS-1:0][2:0]      write_head;
  logic [WAYS-1:0][3:0]      write_fill;
  logic [WAYS-1:0][31:0]     write_older;
  logic [PAIRS-1:0]          write_order;

  logic [WAYS-1:0]           insert_state_valid;
  logic [WAYS-1:0][2:0]      insert_state_head;
  logic [WAYS-1:0][3:0]      insert_state_fill;
  logic [WAYS-1:0][31:0]     insert_state_older;
  logic [PAIRS-1:0]          insert_state_order;

  logic [4:0]                probe_state_set;
  logic [WAYS-1:0]           probe_state_valid;
  logic [WAYS-1:0][2:0]      probe_state_head;
  logic [WAYS-1:0][3:0]      probe_state_fill;
  logic [WAYS-1:0][31:0]     probe_state_older;

  // The flush is carried to the edge at which the inserts of its own cycle
  // end their loop, so it acts after them and before the probes of its
  // cycle.
  asof_lane_head_array #(
    .WAYS (WAYS)
  ) u_head_array (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .flush_clear  (flush_e4),
    .write_sets   (write_sets),
    .write_valid  (write_valid),
    .write_head   (write_head),
    .write_fill   (write_fill),
    .write_older  (write_older),
    .write_order  (write_order),
    .insert_set   (insert_set_e3),
    .insert_valid (insert_state_valid),
    .insert_head  (insert_state_head),
    .insert_fill  (insert_state_fill),
    .insert_older (insert_state_older),
    .insert_order (insert_state_order),
    .probe_set    (probe_state_set),
    .probe_valid  (probe_state_valid),
    .probe_head   (probe_state_head),
    .probe_fill   (probe_state_fill),
    .probe_older  (probe_state_older)
  );

  // insert copy of the directory
  logic [96*WAYS-1:0] insert_directory_record;
  logic               loop_valid;
  logic [4:0]         loop_set;
  logic               record_valid;
  logic [4:0]         record_set;
  logic [96*WAYS-1:0] record;
  logic [96*WAYS-1:0] previous_record;

  asof_lane_directory #(
    .WAYS (WAYS)
  ) u_insert_directory (
    .clk          (clk),
    .read_enable  (insert_valid_e3),
    .read_set     (insert_set_e3),
    .read_record  (insert_directory_record),
    .write_enable (record_valid),
    .write_set    (record_set),
    .write_record (record)
  );

  // insert loop
  logic                    run_write_valid;
  logic [ADDRESS_BITS-1:0] run_write_address;
  logic [1:0]              run_write_entry;
  logic [63:0]             run_write_data;

  asof_lane_insert_loop #(
    .WAYS         (WAYS),
    .WAY_BITS     (WAY_BITS),
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_insert_loop (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .flush_clear       (flush_e4),
    .insert_valid      (insert_valid_e3),
    .insert_key        (insert_key_e3),
    .insert_offset     (insert_offset_e3),
    .insert_set        (insert_set_e3),
    .insert_row        (insert_row_e3),
    .directory_record  (insert_directory_record),
    .state_valid       (insert_state_valid),
    .state_head        (insert_state_head),
    .state_fill        (insert_state_fill),
    .state_older       (insert_state_older),
    .state_order       (insert_state_order),
    .write_sets        (write_sets),
    .write_valid       (write_valid),
    .write_head        (write_head),
    .write_fill        (write_fill),
    .write_older       (write_older),
    .write_order       (write_order),
    .loop_valid        (loop_valid),
    .loop_set          (loop_set),
    .record_valid      (record_valid),
    .record_set        (record_set),
    .record            (record),
    .previous_record   (previous_record),
    .run_write_valid   (run_write_valid),
    .run_write_address (run_write_address),
    .run_write_entry   (run_write_entry),
    .run_write_data    (run_write_data),
    .event_replace     (event_replace)
  );

  // probe copy of the directory
  logic               probe_directory_enable;
  logic [4:0]         probe_directory_set;
  logic [96*WAYS-1:0] probe_directory_record;

  asof_lane_directory #(
    .WAYS (WAYS)
  ) u_probe_directory (
    .clk          (clk),
    .read_enable  (probe_directory_enable),
    .read_set     (probe_directory_set),
    .read_record  (probe_directory_record),
    .write_enable (record_valid),
    .write_set    (record_set),
    .write_record (record)
  );

  // probe lookup
  logic                    lookup_valid;
  logic [31:0]             lookup_offset;
  logic [15:0]             lookup_tag;
  logic [1:0]              lookup_port;
  logic                    lookup_outside;
  logic                    lookup_matched;
  logic [ADDRESS_BITS-1:0] lookup_address;
  logic [3:0]              lookup_search;

  asof_lane_probe_lookup #(
    .WAYS         (WAYS),
    .WAY_BITS     (WAY_BITS),
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_probe_lookup (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .compare_exclusive      (compare_exclusive),
    .probe_valid            (probe_valid_e3),
    .probe_key              (probe_key_e3),
    .probe_offset           (probe_offset_e3),
    .probe_set              (probe_set_e3),
    .probe_tag              (probe_tag_e3),
    .probe_port             (probe_port_e3),
    .probe_outside          (probe_outside_e3),
    .insert_loop_valid      (loop_valid),
    .insert_loop_set        (loop_set),
    .insert_record_valid    (record_valid),
    .insert_record_set      (record_set),
    .insert_record          (record),
    .insert_previous_record (previous_record),
    .directory_read_enable  (probe_directory_enable),
    .directory_read_set     (probe_directory_set),
    .directory_record       (probe_directory_record),
    .state_set              (probe_state_set),
    .state_valid            (probe_state_valid),
    .state_head             (probe_state_head),
    .state_fill             (probe_state_fill),
    .state_older            (probe_state_older),
    .insert_state_valid     (write_valid),
    .insert_state_head      (write_head),
    .insert_state_fill      (write_fill),
    .insert_state_older     (write_older),
    .lookup_valid           (lookup_valid),
    .lookup_offset          (lookup_offset),
    .lookup_tag             (lookup_tag),
    .lookup_port            (lookup_port),
    .lookup_outside         (lookup_outside),
    .lookup_matched         (lookup_matched),
    .lookup_address         (lookup_address),
    .lookup_search          (lookup_search)
  );

  // run memory
  logic                    run_read_enable;
  logic [ADDRESS_BITS-1:0] run_read_address;
  logic [3:0][63:0]        run_read_entries;

  asof_lane_run_memory #(
    .WAYS         (WAYS),
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_run_memory (
    .clk           (clk),
    .read_enable   (run_read_enable),
    .read_address  (run_read_address),
    .read_entries  (run_read_entries),
    .write_enable  (run_write_valid),
    .write_address (run_write_address),
    .write_entry   (run_write_entry),
    .write_data    (run_write_data)
  );

  // entry search
  logic        search_valid;
  logic [31:0] search_offset;
  logic [15:0] search_tag;
  logic [1:0]  search_port;
  logic        search_outside;
  logic        search_matched;
  logic        search_found;
  logic [63:0] search_entry;

  asof_lane_entry_search #(
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_entry_search (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .compare_exclusive    (compare_exclusive),
    .lookup_valid         (lookup_valid),
    .lookup_offset        (lookup_offset),
    .lookup_tag           (lookup_tag),
    .lookup_port          (lookup_port),
    .lookup_outside       (lookup_outside),
    .lookup_matched       (lookup_matched),
    .lookup_address       (lookup_address),
    .lookup_search        (lookup_search),
    .insert_write_valid   (run_write_valid),
    .insert_write_address (run_write_address),
    .insert_write_entry   (run_write_entry),
    .insert_write_data    (run_write_data),
    .run_read_enable      (run_read_enable),
    .run_read_address     (run_read_address),
    .run_read_entries     (run_read_entries),
    .search_valid         (search_valid),
    .search_offset        (search_offset),
    .search_tag           (search_tag),
    .search_port          (search_port),
    .search_outside       (search_outside),
    .search_matched       (search_matched),
    .search_found         (search_found),
    .search_entry         (search_entry)
  );

  // result register
  asof_lane_result u_result (
    .clk            (clk),
    .rst_n          (rst_n),
    .tolerance      (tolerance),
    .search_valid   (search_valid),
    .search_offset  (search_offset),
    .search_tag     (search_tag),
    .search_port    (search_port),
    .search_outside (search_outside),
    .search_matched (search_matched),
    .search_found   (search_found),
    .search_entry   (search_entry),
    .result_valid   (result_valid),
    .result_port    (result_port),
    .result_tag     (result_tag),
    .result_row     (result_row),
    .result_delta   (result_delta),
    .result_status  (result_status)
  );

endmodule
