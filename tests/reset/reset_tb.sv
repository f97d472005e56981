// Four-state reset test of asof_engine: outputs from a start with every state unknown
`timescale 1ns/1ps
module reset_tb;

  parameter real PERIOD_NS = 1.111;
  parameter real RING_PERIOD_NS = 5.0;
  parameter real RING_PHASE_NS = 1.3;
  parameter real RESET_NS = 80.0;
  parameter real ASSERT_NS = 0.2;
  parameter real DRIVE_NS = 0.15;
  parameter int IDLE_CYCLES = 400;
  parameter int TRAFFIC_CYCLES = 400;
  parameter int LAST_CYCLES = 100;
  parameter int MAX_REPORTS = 10;

  localparam int PORTS = 4;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  logic probe_valid [PORTS];
  wire probe_ready [PORTS];
  logic [63:0] probe_key [PORTS];
  logic [63:0] probe_ts [PORTS];
  logic [15:0] probe_tag [PORTS];
  logic insert_valid [PORTS];
  wire insert_ready [PORTS];
  logic [63:0] insert_key [PORTS];
  logic [63:0] insert_ts [PORTS];
  logic [31:0] insert_row [PORTS];
  wire result_valid [PORTS];
  wire [15:0] result_tag [PORTS];
  wire [31:0] result_row [PORTS];
  wire [31:0] result_delta [PORTS];
  wire [2:0] result_status [PORTS];
  logic ring_in_valid;
  logic [63:0] ring_in_data;
  wire ring_out_valid;
  wire [63:0] ring_out_data;

  asof_engine dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .probe0_valid   (probe_valid[0]),
    .probe0_ready   (probe_ready[0]),
    .probe0_key     (probe_key[0]),
    .probe0_ts      (probe_ts[0]),
    .probe0_tag     (probe_tag[0]),
    .probe1_valid   (probe_valid[1]),
    .probe1_ready   (probe_ready[1]),
    .probe1_key     (probe_key[1]),
    .probe1_ts      (probe_ts[1]),
    .probe1_tag     (probe_tag[1]),
    .probe2_valid   (probe_valid[2]),
    .probe2_ready   (probe_ready[2]),
    .probe2_key     (probe_key[2]),
    .probe2_ts      (probe_ts[2]),
    .probe2_tag     (probe_tag[2]),
    .probe3_valid   (probe_valid[3]),
    .probe3_ready   (probe_ready[3]),
    .probe3_key     (probe_key[3]),
    .probe3_ts      (probe_ts[3]),
    .probe3_tag     (probe_tag[3]),
    .insert0_valid  (insert_valid[0]),
    .insert0_ready  (insert_ready[0]),
    .insert0_key    (insert_key[0]),
    .insert0_ts     (insert_ts[0]),
    .insert0_row    (insert_row[0]),
    .insert1_valid  (insert_valid[1]),
    .insert1_ready  (insert_ready[1]),
    .insert1_key    (insert_key[1]),
    .insert1_ts     (insert_ts[1]),
    .insert1_row    (insert_row[1]),
    .insert2_valid  (insert_valid[2]),
    .insert2_ready  (insert_ready[2]),
    .insert2_key    (insert_key[2]),
    .insert2_ts     (insert_ts[2]),
    .insert2_row    (insert_row[2]),
    .insert3_valid  (insert_valid[3]),
    .insert3_ready  (insert_ready[3]),
    .insert3_key    (insert_key[3]),
    .insert3_ts     (insert_ts[3]),
    .insert3_row    (insert_row[3]),
    .result0_valid  (result_valid[0]),
    .result0_tag    (result_tag[0]),
    .result0_row    (result_row[0]),
    .result0_delta  (result_delta[0]),
    .result0_status (result_status[0]),
    .result1_valid  (result_valid[1]),
    .result1_tag    (result_tag[1]),
    .result1_row    (result_row[1]),
    .result1_delta  (result_delta[1]),
    .result1_status (result_status[1]),
    .result2_valid  (result_valid[2]),
    .result2_tag    (result_tag[2]),
    .result2_row    (result_row[2]),
    .result2_delta  (result_delta[2]),
    .result2_status (result_status[2]),
    .result3_valid  (result_valid[3]),
    .result3_tag    (result_tag[3]),
    .result3_row    (result_row[3]),
    .result3_delta  (result_delta[3]),
    .result3_status (result_status[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // +reset_requests=busy drives requests with valid high from the start,
  // through the reset. With +reset_requests=idle every valid stays low until
  // the idle cycles after the reset have been checked.
  string reset_requests;
  bit busy_reset;
  bit traffic;
  bit finished;
  int errors;
  int reports;
  int transfers;
  int results;
  int ring_flits;

  // Clocks, asynchronous to each other
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  task automatic report(input string message);
    errors++;
    reports++;
    if (reports <= MAX_REPORTS) $error("%s", message);
  endtask

  // Random requests: few keys, so that series fill and probes find them, and
  // timestamps inside the window that the base register gives after reset
  function automatic void new_probe(input int port);
    probe_key[port] = 64'($urandom_range(15, 0));
    probe_ts[port] = 64'($urandom_range(4095, 0));
    probe_tag[port] = 16'($urandom);
  endfunction

  function automatic void new_insert(input int port);
    insert_key[port] = 64'($urandom_range(15, 0));
    insert_ts[port] = 64'($urandom_range(4095, 0));
    insert_row[port] = $urandom;
  endfunction

  // Ring flits: half of them for this engine (hop count 0), with any opcode,
  // at a register address or just past the map
  function automatic logic [63:0] new_flit();
    logic [3:0] hop;
    logic [15:0] address;
    hop = $urandom_range(1, 0) ? 4'd0 : 4'($urandom_range(15, 1));
    address = 16'($urandom_range(36, 0));
    return {hop, 2'($urandom_range(3, 0)), 2'b00, 8'h00, address, 32'($urandom)};
  endfunction

  // Core requests: a new request after each transfer, seen as valid and ready
  // at the edge. Ready is sampled at the falling edge before it.
  logic probe_ready_seen [PORTS];
  logic insert_ready_seen [PORTS];

  initial begin
    if (!$value$plusargs("reset_requests=%s", reset_requests) || !(reset_requests inside {"idle", "busy"}))
      $fatal(1, "+reset_requests=idle or +reset_requests=busy is required");
    busy_reset = reset_requests == "busy";
    traffic = busy_reset;
    finished = 1'b0;
    errors = 0;
    reports = 0;
    transfers = 0;
    results = 0;
    ring_flits = 0;
    $timeformat(-9, 3, " ns", 0);
    for (int port = 0; port < PORTS; port++) begin
      probe_ready_seen[port] = 1'b0;
      insert_ready_seen[port] = 1'b0;
    end

    // Every input unknown at time 0
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    scan_en = 1'bx;
    test_mode = 1'bx;
    scan_in = 'x;
    ring_in_valid = 1'bx;
    ring_in_data = 'x;
    for (int port = 0; port < PORTS; port++) begin
      probe_valid[port] = 1'bx;
      probe_key[port] = 'x;
      probe_ts[port] = 'x;
      probe_tag[port] = 'x;
      insert_valid[port] = 1'bx;
      insert_key[port] = 'x;
      insert_ts[port] = 'x;
      insert_row[port] = 'x;
    end

    #(ASSERT_NS);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int port = 0; port < PORTS; port++) begin
      probe_valid[port] = traffic;
      insert_valid[port] = traffic;
      new_probe(port);
      new_insert(port);
    end

    // Minimum reset length
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  always @(posedge clk) begin
    bit probe_moved [PORTS];
    bit insert_moved [PORTS];
    if (rst_n === 1'b0 || rst_n === 1'b1) begin
      for (int port = 0; port < PORTS; port++) begin
        probe_moved[port] = probe_valid[port] === 1'b1 && probe_ready_seen[port] === 1'b1;
        insert_moved[port] = insert_valid[port] === 1'b1 && insert_ready_seen[port] === 1'b1;
      end
      #(DRIVE_NS);
      for (int port = 0; port < PORTS; port++) begin
        probe_valid[port] = traffic;
        insert_valid[port] = traffic;
        if (probe_moved[port]) new_probe(port);
        if (insert_moved[port]) new_insert(port);
        transfers += probe_moved[port] + insert_moved[port];
      end
    end
  end

  always @(negedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      probe_ready_seen[port] = probe_ready[port];
      insert_ready_seen[port] = insert_ready[port];
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0 || ring_rst_n === 1'b1) begin
      #(DRIVE_NS);
      ring_in_valid = traffic ? $urandom_range(3, 0) != 0 : 1'b0;
      ring_in_data = new_flit();
    end
  end

  // Core outputs, checked at each falling edge of clk. The first rising edge
  // after rst_n falls ends the cycle in which the outputs must have fallen.
  // Readies stay low until the third rising edge after rst_n rises.
  int core_edges_in_reset;
  int core_edges_after_reset;
  int core_checks;

  initial begin
    core_edges_in_reset = 0;
    core_edges_after_reset = 0;
    core_checks = 0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) core_edges_in_reset++;
    if (rst_n === 1'b1) core_edges_after_reset++;
  end

  always @(negedge rst_n) core_edges_after_reset = 0;

  always @(negedge clk) begin
    if (core_edges_in_reset > 0 && !finished) begin
      core_checks++;
      for (int port = 0; port < PORTS; port++) begin
        if (core_edges_after_reset < 3) begin
          if (probe_ready[port] !== 1'b0)
            report($sformatf("%t: probe%0d_ready is %b before the third clk edge after reset", $realtime, port, probe_ready[port]));
          if (insert_ready[port] !== 1'b0)
            report($sformatf("%t: insert%0d_ready is %b before the third clk edge after reset", $realtime, port, insert_ready[port]));
          if (result_valid[port] !== 1'b0)
            report($sformatf("%t: result%0d_valid is %b before the third clk edge after reset", $realtime, port, result_valid[port]));
        end else begin
          if ($isunknown(probe_ready[port]))
            report($sformatf("%t: probe%0d_ready is %b", $realtime, port, probe_ready[port]));
          if ($isunknown(insert_ready[port]))
            report($sformatf("%t: insert%0d_ready is %b", $realtime, port, insert_ready[port]));
          if ($isunknown(result_valid[port]))
            report($sformatf("%t: result%0d_valid is %b", $realtime, port, result_valid[port]));
          if (!traffic && (probe_ready[port] !== 1'b1 || insert_ready[port] !== 1'b1))
            report($sformatf("%t: port %0d not ready after reset with no traffic", $realtime, port));
        end

        // Result fields: zero with valid low, known with valid high
        if (result_valid[port] === 1'b1) begin
          results++;
          if ($isunknown({result_tag[port], result_row[port], result_delta[port], result_status[port]}))
            report($sformatf("%t: result%0d is valid with unknown bits: tag %h row %h delta %h status %b", $realtime, port,
                             result_tag[port], result_row[port], result_delta[port], result_status[port]));
        end else if ({result_tag[port], result_row[port], result_delta[port], result_status[port]} !== '0) begin
          report($sformatf("%t: result%0d_valid low with tag %h row %h delta %h status %b", $realtime, port,
                           result_tag[port], result_row[port], result_delta[port], result_status[port]));
        end
      end
    end
  end

  // Ring outputs, checked at each falling edge of ring_clk in the same way
  int ring_edges_in_reset;
  int ring_edges_after_reset;
  int ring_checks;

  initial begin
    ring_edges_in_reset = 0;
    ring_edges_after_reset = 0;
    ring_checks = 0;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) ring_edges_in_reset++;
    if (ring_rst_n === 1'b1) ring_edges_after_reset++;
  end

  always @(negedge ring_rst_n) ring_edges_after_reset = 0;

  always @(negedge ring_clk) begin
    if (ring_edges_in_reset > 0 && !finished) begin
      ring_checks++;
      if (ring_edges_after_reset < 3 && ring_out_valid !== 1'b0)
        report($sformatf("%t: ring_out_valid is %b before the third ring_clk edge after reset", $realtime, ring_out_valid));
      if ($isunknown(ring_out_valid))
        report($sformatf("%t: ring_out_valid is %b", $realtime, ring_out_valid));
      if (ring_out_valid === 1'b1) ring_flits++;
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        report($sformatf("%t: ring_out_valid high with data %h", $realtime, ring_out_data));
      if (ring_out_valid !== 1'b1 && ring_out_data !== '0)
        report($sformatf("%t: ring_out_valid low with data %h", $realtime, ring_out_data));
    end
  end

  // Phases after the reset: idle cycles, then requests with valid high, then
  // a second reset under traffic
  int cycles;
  bit found;

  initial begin
    wait (core_edges_after_reset == 3);
    if (!busy_reset) begin
      repeat (IDLE_CYCLES) @(posedge clk);
      traffic = 1'b1;
      $display("%t: %0d idle cycles after reset checked, requests follow", $realtime, IDLE_CYCLES);
    end
    repeat (TRAFFIC_CYCLES) @(posedge clk);

    // The second reset asserts early in a clk cycle and in the high half of
    // ring_clk, so the next falling edge of each clock samples the outputs in
    // the cycle in which the reset asserts. It waits for a cycle in which a
    // result and a ring flit are out and some port is ready.
    found = 1'b0;
    for (int attempt = 0; attempt < 2000 && !found; attempt++) begin
      @(posedge clk);
      #(ASSERT_NS);
      found = ring_clk === 1'b1 && ring_out_valid === 1'b1;
      found &= result_valid[0] === 1'b1 || result_valid[1] === 1'b1 || result_valid[2] === 1'b1 || result_valid[3] === 1'b1;
      found &= probe_ready[0] === 1'b1 || insert_ready[0] === 1'b1;
    end
    if (!found) report("no cycle with a result, a ring flit and a ready port to assert the second reset in");
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("%t: %0d cycles with requests checked, reset asserts again", $realtime, TRAFFIC_CYCLES);
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (core_edges_after_reset == 3);
    repeat (LAST_CYCLES) @(posedge clk);
    @(negedge clk);
    #(PERIOD_NS / 4.0);
    finished = 1'b1;
    cycles = (busy_reset ? 0 : IDLE_CYCLES) + TRAFFIC_CYCLES + LAST_CYCLES + int'(RESET_NS / PERIOD_NS);
    if (core_checks < cycles || ring_checks < int'(cycles * PERIOD_NS / RING_PERIOD_NS))
      report($sformatf("only %0d clk and %0d ring_clk cycles checked", core_checks, ring_checks));
    $display("reset %s: %0d clk and %0d ring_clk cycles checked, %0d transfers, %0d results, %0d ring flits out, %0d errors",
             busy_reset ? "with requests" : "with valid low", core_checks, ring_checks, transfers, results, ring_flits,
             errors);
    if (errors == 0) $display("reset test passed");
    else $error("reset test failed: %0d errors", errors);
    $finish;
  end

endmodule
