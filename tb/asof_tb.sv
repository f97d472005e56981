// Top-level testbench of the as-of join probe engine
module asof_tb;

  import asof_tb_pkg::*;

  typedef struct {
    bit valid;
    bit [63:0] data;
    int id;
  } ring_slot_t;

  typedef struct {
    int id;
    bit lost;
    bit immediate;
    bit core_reset_seen;
    bit [63:0] request;
    bit [63:0] response;
  } ring_answer_t;

  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_BALANCED = 2;

  localparam int EXPECT_EMPTY = 0;
  localparam int EXPECT_FLIT = 1;
  localparam int EXPECT_ANSWER = 2;
  localparam int EXPECT_EMPTY_OR_RESPONSE = 3;
  localparam int EXPECT_BUSY_OR_TAKE = 4;

  localparam int HOST_READ = 0;
  localparam int HOST_WRITE = 1;
  localparam int HOST_ACCESS = 2;
  localparam int HOST_WAIT = 3;
  localparam int HOST_CHECK = 4;
  localparam int HOST_COUNTERS = 5;

  typedef struct {
    int kind;
    bit [1:0] opcode;
    bit [15:0] address;
    bit [31:0] data;
    int id;
  } host_command_t;

  localparam int RING_QUIET_CYCLES = 10;
  localparam int RING_TIMEOUT_CYCLES = 1000;
  localparam int COUNTER_LAG = 24;
  localparam int HISTORY_DEPTH = 64;
  localparam int MAX_ERRORS = 10;
  localparam int WORKLOAD_WINDOW = 4000;
  localparam real WATCHDOG_NS = 150000.0;
  localparam real RESET_MINIMUM_NS = 80.0;
  localparam int RING_WRITE_CYCLES = 14;

  // clocks, resets and run options
  real period_ns;
  real ring_period_ns;
  real ring_phase_ns;
  string test_name;
  int seed;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  // engine ports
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
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .probe0_valid(probe_valid[0]),
    .probe0_ready(probe_ready[0]),
    .probe0_key(probe_key[0]),
    .probe0_ts(probe_ts[0]),
    .probe0_tag(probe_tag[0]),
    .probe1_valid(probe_valid[1]),
    .probe1_ready(probe_ready[1]),
    .probe1_key(probe_key[1]),
    .probe1_ts(probe_ts[1]),
    .probe1_tag(probe_tag[1]),
    .probe2_valid(probe_valid[2]),
    .probe2_ready(probe_ready[2]),
    .probe2_key(probe_key[2]),
    .probe2_ts(probe_ts[2]),
    .probe2_tag(probe_tag[2]),
    .probe3_valid(probe_valid[3]),
    .probe3_ready(probe_ready[3]),
    .probe3_key(probe_key[3]),
    .probe3_ts(probe_ts[3]),
    .probe3_tag(probe_tag[3]),
    .insert0_valid(insert_valid[0]),
    .insert0_ready(insert_ready[0]),
    .insert0_key(insert_key[0]),
    .insert0_ts(insert_ts[0]),
    .insert0_row(insert_row[0]),
    .insert1_valid(insert_valid[1]),
    .insert1_ready(insert_ready[1]),
    .insert1_key(insert_key[1]),
    .insert1_ts(insert_ts[1]),
    .insert1_row(insert_row[1]),
    .insert2_valid(insert_valid[2]),
    .insert2_ready(insert_ready[2]),
    .insert2_key(insert_key[2]),
    .insert2_ts(insert_ts[2]),
    .insert2_row(insert_row[2]),
    .insert3_valid(insert_valid[3]),
    .insert3_ready(insert_ready[3]),
    .insert3_key(insert_key[3]),
    .insert3_ts(insert_ts[3]),
    .insert3_row(insert_row[3]),
    .result0_valid(result_valid[0]),
    .result0_tag(result_tag[0]),
    .result0_row(result_row[0]),
    .result0_delta(result_delta[0]),
    .result0_status(result_status[0]),
    .result1_valid(result_valid[1]),
    .result1_tag(result_tag[1]),
    .result1_row(result_row[1]),
    .result1_delta(result_delta[1]),
    .result1_status(result_status[1]),
    .result2_valid(result_valid[2]),
    .result2_tag(result_tag[2]),
    .result2_row(result_row[2]),
    .result2_delta(result_delta[2]),
    .result2_status(result_status[2]),
    .result3_valid(result_valid[3]),
    .result3_tag(result_tag[3]),
    .result3_row(result_row[3]),
    .result3_delta(result_delta[3]),
    .result3_status(result_status[3]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  asof_ref_model model;
  asof_tb_stimulus stimulus;

  // run state
  int errors;
  bit stopped;
  longint core_reset_cycles;
  longint ring_reset_cycles;
  longint cycle;
  bit [2:0] core_edge_level;
  int core_reset_edges;
  bit core_judge;
  longint last_reset_cycle;
  longint transfer_count;
  longint result_count;
  int latency_min;
  int latency_max;
  int hand_checked;

  // port drive
  bit probe_presented [PORTS];
  bit insert_presented [PORTS];

  // traffic generator
  int traffic_mode;
  int valid_percent;
  int request_percent;
  int outside_percent;
  int decrease_percent;
  int future_percent;
  int probe_lag;
  bit [63:0] key_pool [$];
  bit [63:0] lane_pool [LANES][$];
  longint now_offset;
  longint balanced_count [PORTS];

  // register write in progress, as seen from the ports
  bit write_window;
  bit [15:0] write_address;
  bit [31:0] write_data;
  bit hold_seen;
  bit hold_done;
  bit drain_timed;
  bit idle_before;
  bit release_known;
  longint release_cycle;
  longint unsigned counter_history [HISTORY_DEPTH][COUNTERS];
  bit [15:0] counter_snapshot;

  // ring
  longint ring_cycle;
  bit [2:0] ring_edge_level;
  bit [2:0] ring_core_level;
  int ring_reset_edges;
  bit ring_judge;
  ring_slot_t ring_tx [$];
  ring_slot_t ring_last_in;
  int ring_expect_kind;
  bit [63:0] ring_expect_flit;
  bit [1:0] ring_expect_status;
  bit [63:0] ring_expect_request;
  int ring_expect_id;
  bit ring_outstanding;
  bit [63:0] ring_request;
  int ring_request_id;
  bit ring_request_core_reset;
  longint ring_quiet_after;
  bit ring_response_now;
  ring_answer_t ring_answers [$];
  int ring_next_id;
  longint ring_forwarded;
  host_command_t host_queue [$];
  int host_posted;
  int host_completed;
  bit [31:0] host_value;
  ring_answer_t host_answer;

  function automatic void fail(string message);
    if (stopped)
      return;
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d, ring cycle %0d: %s", $realtime, cycle, ring_cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: test %s stopped after %0d errors", test_name, errors);
      stopped = 1;
      $finish;
    end
  endfunction

  function automatic void initialize();
    errors = 0;
    stopped = 0;
    core_reset_cycles = 0;
    ring_reset_cycles = 0;
    cycle = 0;
    core_edge_level = '0;
    core_reset_edges = 0;
    core_judge = 0;
    last_reset_cycle = 0;
    transfer_count = 0;
    result_count = 0;
    latency_min = 1000000;
    latency_max = 0;
    hand_checked = 0;
    for (int port = 0; port < PORTS; port++) begin
      probe_presented[port] = 0;
      insert_presented[port] = 0;
      balanced_count[port] = 0;
      probe_valid[port] = 0;
      probe_key[port] = '0;
      probe_ts[port] = '0;
      probe_tag[port] = '0;
      insert_valid[port] = 0;
      insert_key[port] = '0;
      insert_ts[port] = '0;
      insert_row[port] = '0;
    end
    traffic_mode = TRAFFIC_NONE;
    valid_percent = 100;
    request_percent = 100;
    outside_percent = 0;
    decrease_percent = 0;
    future_percent = 0;
    probe_lag = 300;
    key_pool.delete();
    for (int lane = 0; lane < LANES; lane++)
      lane_pool[lane].delete();
    now_offset = 1000;
    write_window = 0;
    write_address = '0;
    write_data = '0;
    hold_seen = 0;
    hold_done = 0;
    drain_timed = 0;
    idle_before = 0;
    release_known = 0;
    release_cycle = 0;
    counter_snapshot = '0;
    for (int i = 0; i < HISTORY_DEPTH; i++)
      for (int k = 0; k < COUNTERS; k++)
        counter_history[i][k] = 0;
    ring_cycle = 0;
    ring_edge_level = '0;
    ring_core_level = '0;
    ring_reset_edges = 0;
    ring_judge = 0;
    ring_tx.delete();
    ring_last_in = '{valid: 1'b0, data: 64'd0, id: 0};
    ring_expect_kind = EXPECT_EMPTY;
    ring_expect_flit = '0;
    ring_expect_status = '0;
    ring_expect_request = '0;
    ring_expect_id = 0;
    ring_outstanding = 0;
    ring_request = '0;
    ring_request_id = 0;
    ring_request_core_reset = 0;
    ring_quiet_after = 0;
    ring_response_now = 0;
    ring_answers.delete();
    ring_next_id = 0;
    ring_forwarded = 0;
    host_queue.delete();
    host_posted = 0;
    host_completed = 0;
    host_value = '0;
    host_answer = '{id: 0, lost: 1'b0, immediate: 1'b0, core_reset_seen: 1'b0, request: 64'd0, response: 64'd0};
    clk = 0;
    ring_clk = 0;
    rst_n = 1;
    ring_rst_n = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    ring_in_valid = 0;
    ring_in_data = '0;
  endfunction

  // Clocks
  task automatic run_core_clock();
    real high_ns;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  endtask

  task automatic run_ring_clock();
    #(ring_phase_ns) ring_clk = 1'b1;
    forever begin
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
      #(ring_period_ns / 2.0) ring_clk = 1'b1;
    end
  endtask

  // Traffic generator
  function automatic bit [63:0] outside_ts();
    if (model.base != 0 && stimulus.chance(50))
      return model.base - 64'(1 + stimulus.random_below(5000));
    return model.base + 64'h1_0000_0000 + 64'(stimulus.random_below(5000));
  endfunction

  function automatic bit [63:0] window_ts(longint offset);
    if (offset < 0)
      offset = 0;
    return model.base + 64'(offset);
  endfunction

  function automatic void random_request(int port);
    asof_tb_stimulus::stimulus_t request;
    if (key_pool.size() == 0)
      return;
    if (stimulus.probe_source[port].size() < 2 && stimulus.chance(request_percent)) begin
      request.key = key_pool[stimulus.random_below(key_pool.size())];
      if (stimulus.chance(outside_percent))
        request.ts = outside_ts();
      else if (stimulus.chance(future_percent))
        request.ts = window_ts(now_offset + stimulus.random_below(64));
      else
        request.ts = window_ts(now_offset - stimulus.random_below(probe_lag));
      request.tag = stimulus.next_tag;
      stimulus.next_tag++;
      request.row = '0;
      request.release_cycle = 0;
      stimulus.probe_source[port].push_back(request);
    end
    if (stimulus.insert_source[port].size() < 2 && stimulus.chance(request_percent)) begin
      request.key = key_pool[stimulus.random_below(key_pool.size())];
      if (stimulus.chance(outside_percent))
        request.ts = outside_ts();
      else if (stimulus.chance(decrease_percent))
        request.ts = window_ts(now_offset - stimulus.random_below(200));
      else
        request.ts = window_ts(now_offset + stimulus.random_below(4));
      request.tag = '0;
      request.row = stimulus.next_row;
      stimulus.next_row++;
      request.release_cycle = 0;
      stimulus.insert_source[port].push_back(request);
    end
  endfunction

  // Port p's k-th request goes to lane (p + k) mod 4, so the four ports never meet in a lane
  function automatic void balanced_request(int port);
    asof_tb_stimulus::stimulus_t request;
    int lane;
    longint step;
    while (stimulus.probe_source[port].size() < 3) begin
      step = balanced_count[port];
      lane = int'((port + step) % LANES);
      request.key = lane_pool[lane][stimulus.random_below(lane_pool[lane].size())];
      request.ts = window_ts(now_offset + 8 * step - stimulus.random_below(400));
      request.tag = stimulus.next_tag;
      stimulus.next_tag++;
      request.row = '0;
      request.release_cycle = 0;
      stimulus.probe_source[port].push_back(request);
      request.key = lane_pool[lane][stimulus.random_below(lane_pool[lane].size())];
      request.ts = window_ts(now_offset + 8 * step + port);
      request.tag = '0;
      request.row = stimulus.next_row;
      stimulus.next_row++;
      stimulus.insert_source[port].push_back(request);
      balanced_count[port]++;
    end
  endfunction

  function automatic void generate_traffic();
    if (traffic_mode == TRAFFIC_RANDOM) begin
      now_offset += 3;
      for (int port = 0; port < PORTS; port++)
        random_request(port);
    end else if (traffic_mode == TRAFFIC_BALANCED) begin
      for (int port = 0; port < PORTS; port++)
        balanced_request(port);
    end
  endfunction

  // Port drive, a quarter cycle after the edge
  function automatic void drive_core();
    bit present;
    generate_traffic();
    for (int port = 0; port < PORTS; port++) begin
      present = stimulus.probe_source[port].size() != 0 && stimulus.probe_source[port][0].release_cycle <= cycle &&
                (probe_presented[port] || stimulus.chance(valid_percent));
      probe_presented[port] = present;
      probe_valid[port] = present;
      if (present) begin
        probe_key[port] = stimulus.probe_source[port][0].key;
        probe_ts[port] = stimulus.probe_source[port][0].ts;
        probe_tag[port] = stimulus.probe_source[port][0].tag;
      end else begin
        probe_key[port] = stimulus.random64();
        probe_ts[port] = stimulus.random64();
        probe_tag[port] = stimulus.random64();
      end

      present = stimulus.insert_source[port].size() != 0 && stimulus.insert_source[port][0].release_cycle <= cycle &&
                (insert_presented[port] || stimulus.chance(valid_percent));
      insert_presented[port] = present;
      insert_valid[port] = present;
      if (present) begin
        insert_key[port] = stimulus.insert_source[port][0].key;
        insert_ts[port] = stimulus.insert_source[port][0].ts;
        insert_row[port] = stimulus.insert_source[port][0].row;
      end else begin
        insert_key[port] = stimulus.random64();
        insert_ts[port] = stimulus.random64();
        insert_row[port] = stimulus.random64();
      end
    end
  endfunction

  // Result port check for one cycle
  function automatic void check_result(int port, bit reset_fell);
    result_t expected;
    bit expect_valid;

    while (model.result_queue[port].size() != 0 && model.result_queue[port][0].due_cycle < cycle) begin
      expected = model.result_queue[port].pop_front();
      fail($sformatf("result port %0d: result for tag 0x%04h due in cycle %0d never checked", port, expected.tag,
                     expected.due_cycle));
    end
    expect_valid = model.result_queue[port].size() != 0 && model.result_queue[port][0].due_cycle == cycle;

    // in the cycle in which rst_n falls only the valid is forced low
    if (!expect_valid) begin
      if (core_judge && (result_valid[port] !== 1'b0 ||
                         (!reset_fell && (result_tag[port] !== '0 || result_row[port] !== '0 ||
                                          result_delta[port] !== '0 || result_status[port] !== '0))))
        fail($sformatf("result port %0d: expected no result, seen valid %b tag 0x%h row 0x%h delta 0x%h status %b",
                       port, result_valid[port], result_tag[port], result_row[port], result_delta[port],
                       result_status[port]));
      return;
    end

    expected = model.result_queue[port].pop_front();
    model.retire(expected.status);
    result_count++;
    if (!core_judge)
      return;
    if (result_valid[port] !== 1'b1 || result_tag[port] !== expected.tag || result_row[port] !== expected.row ||
        result_delta[port] !== expected.delta || result_status[port] !== expected.status)
      fail($sformatf("result port %0d, tag 0x%04h (key 0x%h, offset 0x%h, accepted at edge %0d): expected %s row 0x%h delta 0x%h, seen valid %b tag 0x%h status %0d row 0x%h delta 0x%h",
                     port, expected.tag, expected.key, expected.offset, expected.accept_edge, status_name(expected.status),
                     expected.row, expected.delta, result_valid[port], result_tag[port], result_status[port],
                     result_row[port], result_delta[port]));

    if (cycle - expected.accept_edge < latency_min)
      latency_min = int'(cycle - expected.accept_edge);
    if (cycle - expected.accept_edge > latency_max)
      latency_max = int'(cycle - expected.accept_edge);

    // expectation written by hand in the test, independent of the model
    if (stimulus.hand_result.exists(expected.tag)) begin
      asof_tb_stimulus::hand_result_t hand;
      hand = stimulus.hand_result[expected.tag];
      stimulus.hand_result.delete(expected.tag);
      hand_checked++;
      if (hand.status !== result_status[port] || hand.row !== result_row[port] || hand.delta !== result_delta[port])
        fail($sformatf("tag 0x%04h: by hand %s row 0x%h delta %0d, seen %s row 0x%h delta %0d", expected.tag,
                       status_name(hand.status), hand.row, hand.delta, status_name(result_status[port]),
                       result_row[port], result_delta[port]));
    end
  endfunction

  // A probe, or an insert inside the window, in some port's offset stage this cycle
  function automatic bit lane_requested();
    for (int port = 0; port < PORTS; port++) begin
      if (model.probe_queue[port].size() != 0 && model.probe_queue[port][0].accept_edge <= cycle - 1)
        return 1;
      if (model.insert_queue[port].size() != 0 && model.insert_queue[port][0].accept_edge <= cycle - 1 &&
          !model.insert_queue[port][0].outside)
        return 1;
    end
    return 0;
  endfunction

  function automatic bit distributor_empty();
    for (int port = 0; port < PORTS; port++)
      if (model.probe_queue[port].size() != 0 || model.insert_queue[port].size() != 0)
        return 0;
    return 1;
  endfunction

  // Sample just before the next edge: readies, results, transfers, then this cycle's arbitration
  function automatic void sample_core();
    bit core_active;
    bit idle_now;
    bit expect_probe_ready [PORTS];
    bit expect_insert_ready [PORTS];
    bit any_expected;
    bit all_low;
    bit check_exact;
    asof_tb_stimulus::stimulus_t request;

    // test_mode takes the synchronizers out of the reset paths
    core_active = (rst_n === 1'b1) && (test_mode ? core_edge_level[0] : core_edge_level == 3'b111);
    if (rst_n !== 1'b1) begin
      model.reset();
      last_reset_cycle = cycle;
      if (write_window) begin
        write_window = 0;
        hold_seen = 0;
      end
    end

    any_expected = 0;
    all_low = 1;
    for (int port = 0; port < PORTS; port++) begin
      expect_probe_ready[port] = core_active && model.ready(1, port, cycle);
      expect_insert_ready[port] = core_active && model.ready(0, port, cycle);
      any_expected |= expect_probe_ready[port] | expect_insert_ready[port];
      if (probe_ready[port] !== 1'b0 || insert_ready[port] !== 1'b0)
        all_low = 0;
    end

    // a register write stops every port while it drains and applies
    check_exact = 1;
    if (write_window && core_active) begin
      if (!hold_seen && all_low && any_expected) begin
        hold_seen = 1;
        model.register_write(write_address, write_data);
        release_known = idle_before;
        release_cycle = cycle + 13;
      end
      if (hold_seen && !hold_done) begin
        if (drain_timed) begin
          // readies rise exactly 14 cycles after the first idle cycle from the one before they fell
          if (!release_known || cycle < release_cycle) begin
            check_exact = 0;
            if (!all_low)
              fail($sformatf("readies rose during the drain for the write to 0x%04h, expected %s", write_address,
                             release_known ? $sformatf("in cycle %0d", release_cycle) :
                                             "14 cycles after the distributor is idle"));
          end
          hold_done = !all_low;
        end else if (all_low) begin
          check_exact = 0;
        end else begin
          hold_done = 1;
        end
      end
    end

    if (core_judge && check_exact)
      for (int port = 0; port < PORTS; port++) begin
        if (probe_ready[port] !== expect_probe_ready[port])
          fail($sformatf("probe%0d_ready is %b, expected %b", port, probe_ready[port], expect_probe_ready[port]));
        if (insert_ready[port] !== expect_insert_ready[port])
          fail($sformatf("insert%0d_ready is %b, expected %b", port, insert_ready[port], expect_insert_ready[port]));
      end

    for (int port = 0; port < PORTS; port++)
      check_result(port, rst_n !== 1'b1 && core_edge_level[0]);

    // transfers on the coming edge
    for (int port = 0; port < PORTS; port++) begin
      if (probe_valid[port] && probe_ready[port] === 1'b1) begin
        request = stimulus.probe_source[port].pop_front();
        probe_presented[port] = 0;
        model.accept(1, port, request.key, request.ts, request.tag, '0, cycle + 1);
        transfer_count++;
      end
      if (insert_valid[port] && insert_ready[port] === 1'b1) begin
        request = stimulus.insert_source[port].pop_front();
        insert_presented[port] = 0;
        model.accept(0, port, request.key, request.ts, '0, request.row, cycle + 1);
        transfer_count++;
      end
    end

    // idle as cfg_idle takes it: nothing held after the coming edge and no lane request in this cycle
    idle_now = 0;
    if (rst_n === 1'b1) begin
      idle_now = !lane_requested();
      model.arbitrate(cycle);
      idle_now &= distributor_empty();
    end
    if (drain_timed && hold_seen && !hold_done && !release_known && idle_now) begin
      release_known = 1;
      release_cycle = cycle + 14;
    end
    idle_before = idle_now;

    for (int k = 0; k < COUNTERS; k++)
      counter_history[cycle % HISTORY_DEPTH][k] = model.counter[k];
  endfunction

  task automatic run_core_loop();
    forever begin
      @(posedge clk);
      cycle++;
      if (rst_n !== 1'b1)
        core_reset_cycles++;
      core_edge_level = {core_edge_level[1:0], rst_n === 1'b1};
      if (rst_n !== 1'b1)
        core_reset_edges++;
      if (core_reset_edges >= 3)
        core_judge = 1;
      #(period_ns * 0.25);
      drive_core();
      #(period_ns * 0.6);
      sample_core();
    end
  endtask

  // Ring node expectation for the slot leaving after this ring edge
  function automatic void ring_expect();
    bit active;
    bit core_reset;
    bit [63:0] flit;

    active = test_mode ? ring_edge_level[0] : ring_edge_level == 3'b111;
    core_reset = test_mode ? !ring_core_level[0] : ring_core_level != 3'b111;
    ring_expect_kind = EXPECT_EMPTY;
    ring_expect_request = ring_last_in.data;
    ring_expect_id = ring_last_in.id;

    if (!active) begin
      if (ring_outstanding)
        ring_answers.push_back('{id: ring_request_id, lost: 1'b1, immediate: 1'b0,
                                 core_reset_seen: ring_request_core_reset, request: ring_request, response: 64'd0});
      if (ring_last_in.valid && ring_last_in.data[63:60] == 4'd0 && ring_last_in.data[59:58] != OPCODE_RESPONSE)
        ring_answers.push_back('{id: ring_last_in.id, lost: 1'b1, immediate: 1'b0, core_reset_seen: 1'b0,
                                 request: ring_last_in.data, response: 64'd0});
      ring_outstanding = 0;
      ring_response_now = 0;
      return;
    end
    if (core_reset && ring_outstanding)
      ring_request_core_reset = 1;

    if (!ring_last_in.valid) begin
      if (ring_outstanding)
        ring_expect_kind = EXPECT_EMPTY_OR_RESPONSE;
      return;
    end

    flit = ring_last_in.data;
    if (flit[59:58] == OPCODE_RESPONSE) begin
      ring_expect_kind = EXPECT_FLIT;
      ring_expect_flit = flit;
    end else if (flit[63:60] != 0) begin
      ring_expect_kind = EXPECT_FLIT;
      ring_expect_flit = {flit[63:60] - 4'd1, flit[59:0]};
    end else if (core_reset) begin
      ring_expect_kind = EXPECT_ANSWER;
      ring_expect_status = RING_RESET;
    end else if (ring_outstanding) begin
      ring_expect_kind = EXPECT_ANSWER;
      ring_expect_status = RING_BUSY;
    end else if (ring_cycle <= ring_quiet_after) begin
      ring_expect_kind = EXPECT_BUSY_OR_TAKE;
    end else if (flit[59:58] == OPCODE_RESERVED) begin
      ring_expect_kind = EXPECT_ANSWER;
      ring_expect_status = RING_ADDRESS_ERROR;
    end else begin
      ring_outstanding = 1;
      ring_request = flit;
      ring_request_id = ring_last_in.id;
      ring_request_core_reset = 0;
    end
  endfunction

  // Fields that do not depend on the register contents; data is the request's unless a READ is answered OK
  function automatic void check_response_fields(bit [63:0] response, bit [63:0] request);
    if (response[63:60] != 4'd0 || response[59:58] != OPCODE_RESPONSE || response[55:48] != 8'd0 ||
        response[47:32] != request[47:32])
      fail($sformatf("ring response 0x%h to request 0x%h: expected hop 0, opcode RESPONSE, zero bits 55:48, address 0x%h",
                     response, request, request[47:32]));
    if (!(request[59:58] == OPCODE_READ && response[57:56] == RING_OK) && response[31:0] != request[31:0])
      fail($sformatf("ring response 0x%h to request 0x%h: data should echo the request", response, request));
  endfunction

  function automatic void take_answer(bit [63:0] response, bit immediate);
    ring_answers.push_back('{id: ring_expect_id, lost: 1'b0, immediate: immediate, core_reset_seen: 1'b0,
                             request: ring_expect_request, response: response});
  endfunction

  function automatic void drive_ring();
    if (ring_tx.size() != 0)
      ring_last_in = ring_tx.pop_front();
    else
      ring_last_in = '{valid: 1'b0, data: 64'd0, id: 0};
    ring_in_valid = ring_last_in.valid;
    ring_in_data = ring_last_in.valid ? ring_last_in.data : stimulus.random64();
  endfunction

  function automatic void sample_ring();
    bit reset_now;
    bit seen_valid;
    bit [63:0] seen;

    if (!ring_judge)
      return;
    // a ring reset asserted during this cycle may also empty the slot at once
    reset_now = ring_rst_n !== 1'b1;
    seen = ring_out_data;
    seen_valid = ring_out_valid === 1'b1;
    if (ring_out_valid !== 1'b1 && ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid is %b", ring_out_valid));
    if (!seen_valid && ring_out_data !== 64'd0)
      fail($sformatf("ring_out_data is 0x%h while ring_out_valid is low", ring_out_data));

    case (ring_expect_kind)
      EXPECT_EMPTY: begin
        if (seen_valid)
          fail($sformatf("ring slot should be empty, seen 0x%h", seen));
      end
      EXPECT_FLIT: begin
        if (!(reset_now && !seen_valid)) begin
          if (!seen_valid || seen !== ring_expect_flit)
            fail($sformatf("ring should forward 0x%h, seen valid %b data 0x%h", ring_expect_flit, seen_valid, seen));
          else
            ring_forwarded++;
        end
      end
      EXPECT_ANSWER: begin
        if (!(reset_now && !seen_valid)) begin
          if (!seen_valid || seen[57:56] != ring_expect_status)
            fail($sformatf("ring request 0x%h should be answered at once with status %0d, seen valid %b data 0x%h",
                           ring_expect_request, ring_expect_status, seen_valid, seen));
          if (seen_valid) begin
            check_response_fields(seen, ring_expect_request);
            take_answer(seen, 1);
          end
        end
      end
      EXPECT_BUSY_OR_TAKE: begin
        if (seen_valid) begin
          if (seen[57:56] != RING_BUSY)
            fail($sformatf("ring request 0x%h right after a response: expected BUSY or taken, seen 0x%h",
                           ring_expect_request, seen));
          check_response_fields(seen, ring_expect_request);
          take_answer(seen, 1);
        end else if (!reset_now) begin
          ring_outstanding = 1;
          ring_request = ring_expect_request;
          ring_request_id = ring_expect_id;
          ring_request_core_reset = 0;
        end
      end
      EXPECT_EMPTY_OR_RESPONSE: begin
        if (seen_valid) begin
          check_response_fields(seen, ring_request);
          ring_answers.push_back('{id: ring_request_id, lost: 1'b0, immediate: 1'b0,
                                   core_reset_seen: ring_request_core_reset, request: ring_request, response: seen});
          ring_outstanding = 0;
          ring_response_now = 0;
          ring_quiet_after = ring_cycle + RING_QUIET_CYCLES;
        end else if (ring_response_now && !reset_now) begin
          fail("a completed ring response did not take the first free slot");
          ring_response_now = 0;
        end
      end
      default: ;
    endcase
  endfunction

  task automatic run_ring_loop();
    forever begin
      @(posedge ring_clk);
      ring_cycle++;
      if (ring_rst_n !== 1'b1)
        ring_reset_cycles++;
      ring_edge_level = {ring_edge_level[1:0], ring_rst_n === 1'b1};
      ring_core_level = {ring_core_level[1:0], rst_n === 1'b1};
      if (ring_rst_n !== 1'b1)
        ring_reset_edges++;
      if (ring_reset_edges >= 3)
        ring_judge = 1;
      ring_expect();
      #(ring_period_ns * 0.25);
      drive_ring();
      #(ring_period_ns * 0.6);
      sample_ring();
    end
  endtask

  // Ring host
  function automatic bit [63:0] passing_flit();
    bit [63:0] flit;
    flit = stimulus.random64();
    if (flit[59:58] != OPCODE_RESPONSE && flit[63:60] == 4'd0)
      flit[63:60] = 4'(1 + stimulus.random_below(15));
    return flit;
  endfunction

  function automatic int ring_send(bit [63:0] flit);
    ring_next_id++;
    ring_tx.push_back('{valid: 1'b1, data: flit, id: ring_next_id});
    return ring_next_id;
  endfunction

  function automatic void ring_gap(int slots);
    repeat (slots)
      ring_tx.push_back('{valid: 1'b0, data: 64'd0, id: 0});
  endfunction

  function automatic void ring_pass(int count, int gap_percent);
    repeat (count) begin
      if (stimulus.chance(gap_percent))
        ring_gap(1);
      void'(ring_send(passing_flit()));
    end
  endfunction

  task automatic wait_ring_quiet();
    while (ring_outstanding || ring_tx.size() != 0 || ring_cycle < ring_quiet_after || ring_rst_n !== 1'b1 ||
           ring_edge_level[0] != 1'b1 || (!test_mode && ring_edge_level != 3'b111))
      @(posedge ring_clk);
  endtask

  task automatic host_wait_answer(int id, output ring_answer_t answer);
    int waited;
    int index;
    waited = 0;
    forever begin
      index = -1;
      foreach (ring_answers[i])
        if (index < 0 && ring_answers[i].id == id)
          index = i;
      if (index >= 0) begin
        answer = ring_answers[index];
        ring_answers.delete(index);
        return;
      end
      @(posedge ring_clk);
      waited++;
      if (waited > RING_TIMEOUT_CYCLES) begin
        fail($sformatf("no answer to ring request %0d", id));
        answer.lost = 1;
        return;
      end
    end
  endtask

  task automatic host_ring_access(bit [1:0] opcode, bit [15:0] address, bit [31:0] data, output ring_answer_t answer);
    int id;
    wait_ring_quiet();
    id = ring_send(ring_flit(4'd0, opcode, 2'd0, address, data));
    host_wait_answer(id, answer);
  endtask

  function automatic void open_write_window(bit [15:0] address, bit [31:0] data);
    write_window = 1;
    write_address = address;
    write_data = data;
    hold_seen = 0;
    hold_done = 0;
  endfunction

  function automatic void close_write(ring_answer_t answer, bit [15:0] address, bit [31:0] data);
    bit [1:0] status;
    status = answer.response[57:56];
    if (answer.lost)
      return;
    if (status == RING_OK && !answer.immediate) begin
      if (!asof_ref_model::address_writable(address))
        fail($sformatf("write to 0x%04h answered OK, expected ADDRESS_ERROR", address));
      if (answer.response[31:0] != data)
        fail($sformatf("write response data 0x%h does not echo 0x%h", answer.response[31:0], data));
      if (write_window && !hold_seen)
        fail($sformatf("write to 0x%04h completed without stopping the ports", address));
    end else if (status == RING_ADDRESS_ERROR && !answer.immediate) begin
      if (asof_ref_model::address_writable(address))
        fail($sformatf("write to 0x%04h answered ADDRESS_ERROR", address));
    end else if (status == RING_RESET) begin
      if (!answer.core_reset_seen && !answer.immediate)
        fail($sformatf("write to 0x%04h answered RESET without a core reset", address));
    end else begin
      fail($sformatf("write to 0x%04h answered with status %0d (immediate %b)", address, status, answer.immediate));
    end
    write_window = 0;
  endfunction

  task automatic host_register_write(bit [15:0] address, bit [31:0] data);
    ring_answer_t answer;
    int id;
    wait_ring_quiet();
    open_write_window(address, data);
    id = ring_send(ring_flit(4'd0, OPCODE_WRITE, 2'd0, address, data));
    host_wait_answer(id, answer);
    close_write(answer, address, data);
  endtask

  task automatic host_register_read(bit [15:0] address, output bit [31:0] value);
    ring_answer_t answer;
    longint unsigned lower [COUNTERS];
    int k;
    bit [1:0] status;

    // an immediate RESET (checked by the monitor) means the core was still in reset: ask again
    for (int attempt = 0; attempt < 8; attempt++) begin
      wait_ring_quiet();
      for (int i = 0; i < COUNTERS; i++)
        lower[i] = (cycle - COUNTER_LAG > last_reset_cycle) ? counter_history[(cycle - COUNTER_LAG) % HISTORY_DEPTH][i] : 0;
      host_ring_access(OPCODE_READ, address, 32'd0, answer);
      if (!(answer.immediate && answer.response[57:56] == RING_RESET))
        break;
      repeat (4) @(posedge ring_clk);
    end
    value = answer.response[31:0];
    status = answer.response[57:56];
    if (answer.lost)
      return;
    if (answer.core_reset_seen && status == RING_RESET)
      return;
    if (!asof_ref_model::address_valid(address)) begin
      if (status != RING_ADDRESS_ERROR || answer.immediate)
        fail($sformatf("read of 0x%04h: expected ADDRESS_ERROR, seen status %0d", address, status));
      return;
    end
    if (status != RING_OK || answer.immediate) begin
      fail($sformatf("read of 0x%04h: expected OK, seen status %0d (immediate %b)", address, status, answer.immediate));
      return;
    end
    if (address >= REG_COUNTER) begin
      k = (address - REG_COUNTER) / 2;
      if (address[0] == 1'b0) begin
        if (value < lower[k][31:0] || value > model.counter[k][31:0])
          fail($sformatf("counter %0d LO reads %0d, expected %0d to %0d", k, value, lower[k][31:0],
                         model.counter[k][31:0]));
        counter_snapshot = model.counter[k][47:32];
      end else if (value != {16'd0, counter_snapshot}) begin
        fail($sformatf("counter %0d HI reads 0x%h, expected the snapshot 0x%h", k, value, counter_snapshot));
      end
    end else if (value != model.register_value(address)) begin
      fail($sformatf("read of 0x%04h gives 0x%h, expected 0x%h", address, value, model.register_value(address)));
    end
  endtask

  // Ring host: one process carries out every register access, so the tests stay small
  task automatic run_ring_host();
    host_command_t command;
    bit [31:0] value;
    forever begin
      while (host_queue.size() == 0)
        @(posedge ring_clk);
      command = host_queue[0];
      case (command.kind)
        HOST_READ: host_register_read(command.address, host_value);
        HOST_WRITE: host_register_write(command.address, command.data);
        HOST_ACCESS: host_ring_access(command.opcode, command.address, command.data, host_answer);
        HOST_WAIT: host_wait_answer(command.id, host_answer);
        HOST_CHECK: begin
          host_register_read(command.address, value);
          if (value != command.data)
            fail($sformatf("register 0x%04h reads 0x%h, test expects 0x%h", command.address, value, command.data));
        end
        HOST_COUNTERS: begin
          for (int k = 0; k < 2 * COUNTERS; k++)
            host_register_read(REG_COUNTER + 16'(k), value);
        end
        default: ;
      endcase
      void'(host_queue.pop_front());
      host_completed++;
    end
  endtask

  task automatic host_call(int kind, bit [1:0] opcode, bit [15:0] address, bit [31:0] data, int id);
    int ticket;
    host_queue.push_back('{kind: kind, opcode: opcode, address: address, data: data, id: id});
    host_posted++;
    ticket = host_posted;
    while (host_completed < ticket)
      @(posedge ring_clk);
  endtask

  task automatic register_read(bit [15:0] address, output bit [31:0] value);
    host_call(HOST_READ, OPCODE_READ, address, 32'd0, 0);
    value = host_value;
  endtask

  task automatic register_write(bit [15:0] address, bit [31:0] data);
    host_call(HOST_WRITE, OPCODE_WRITE, address, data, 0);
  endtask

  task automatic check_register(bit [15:0] address, bit [31:0] expected);
    host_call(HOST_CHECK, OPCODE_READ, address, expected, 0);
  endtask

  task automatic read_counters();
    host_call(HOST_COUNTERS, OPCODE_READ, REG_COUNTER, 32'd0, 0);
  endtask

  task automatic ring_access(bit [1:0] opcode, bit [15:0] address, bit [31:0] data, output ring_answer_t answer);
    host_call(HOST_ACCESS, opcode, address, data, 0);
    answer = host_answer;
  endtask

  task automatic ring_wait_answer(int id, output ring_answer_t answer);
    host_call(HOST_WAIT, OPCODE_READ, 16'd0, 32'd0, id);
    answer = host_answer;
  endtask

  // Test helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (!stimulus.empty() || !model.idle()) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail("the engine did not drain");
        return;
      end
    end
    wait_cycles(4);
  endtask

  // Quiet long enough for every counter to settle, then read them all
  task automatic quiet_counters();
    drain();
    wait_cycles(COUNTER_LAG + 8);
    read_counters();
  endtask

  function automatic real ring_edge_distance(real time_ns);
    real position;
    position = time_ns - ring_phase_ns;
    position = position - $floor(position / ring_period_ns) * ring_period_ns;
    return (position < ring_period_ns - position) ? position : ring_period_ns - position;
  endfunction

  // Wait from a clk edge to a phase of the cycle, kept clear of ring_clk edges and of the sample point
  task automatic wait_phase(real phase);
    real start;
    real target;
    real candidate;
    start = $realtime;
    target = start + phase * period_ns;
    candidate = target;
    while (ring_edge_distance(candidate) < 0.15 || candidate < start + 0.05 || candidate > start + 0.8 * period_ns) begin
      candidate += 0.01;
      if (candidate > start + 0.8 * period_ns)
        candidate = start + 0.05;
    end
    #(candidate - start);
  endtask

  // Resets
  task automatic both_resets(real length_ns);
    @(posedge clk);
    wait_phase(0.3);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  task automatic start_resets(real length_ns);
    both_resets(length_ns);
    wait_cycles(8);
  endtask

  task automatic core_reset_pulse(real fall_phase, real length_ns, real rise_phase);
    @(posedge clk);
    wait_phase(fall_phase);
    rst_n = 1'b0;
    #(length_ns);
    @(posedge clk);
    wait_phase(rise_phase);
    rst_n = 1'b1;
  endtask

  // Minimum-length core reset, starting at a phase of the clk cycle
  task automatic core_reset_minimum(real fall_phase);
    @(posedge clk);
    wait_phase(fall_phase);
    rst_n = 1'b0;
    #(RESET_MINIMUM_NS);
    rst_n = 1'b1;
  endtask

  // Ring reset from now until a quarter cycle after the given number of ring edges
  task automatic ring_reset_hold(int ring_cycles);
    ring_rst_n = 1'b0;
    repeat (ring_cycles) @(posedge ring_clk);
    #(ring_period_ns * 0.25);
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(int ring_cycles);
    @(posedge ring_clk);
    #(ring_period_ns * 0.25);
    ring_reset_hold(ring_cycles);
  endtask

  // Returns a quarter ring cycle after the edge at which the node took the request
  task automatic wait_taken();
    forever begin
      @(posedge ring_clk);
      #(0.5);
      if (ring_outstanding)
        break;
    end
    #(ring_period_ns * 0.25 - 0.5);
  endtask

  // A ring read that the node samples on the first ring edge after its reset synchronizer releases
  task automatic access_after_ring_release(bit [15:0] address);
    ring_answer_t answer;
    int id;
    @(posedge ring_clk);
    @(posedge ring_clk);
    id = ring_send(ring_flit(4'd0, OPCODE_READ, 2'd0, address, 32'd0));
    ring_wait_answer(id, answer);
    if (answer.lost || answer.immediate || answer.response[57:56] != RING_OK ||
        answer.response[31:0] != model.register_value(address))
      fail($sformatf("first ring read after the ring reset: lost %b immediate %b response 0x%h", answer.lost,
                     answer.immediate, answer.response));
  endtask

  // Two ring reads right after rst_n rises: the ring side still sees the core in reset on the first, not the second
  task automatic access_after_core_release(bit [15:0] address);
    ring_answer_t answer;
    int first;
    int second;
    @(posedge ring_clk);
    first = ring_send(ring_flit(4'd0, OPCODE_READ, 2'd0, address, 32'd0));
    @(posedge ring_clk);
    second = ring_send(ring_flit(4'd0, OPCODE_READ, 2'd0, address, 32'd0));
    ring_wait_answer(first, answer);
    if (answer.lost || !answer.immediate || answer.response[57:56] != RING_RESET)
      fail($sformatf("ring read one edge after the core reset synchronizer: expected RESET, response 0x%h",
                     answer.response));
    ring_wait_answer(second, answer);
    if (answer.lost || answer.immediate || answer.response[57:56] != RING_OK ||
        answer.response[31:0] != model.register_value(address))
      fail($sformatf("first ring read after the core reset: lost %b immediate %b response 0x%h", answer.lost,
                     answer.immediate, answer.response));
  endtask

  // Sustained lane-balanced stream, every valid high
  task automatic test_workload();
    longint start_transfers;
    longint operations;
    start_resets(100.0);
    register_write(REG_TOLERANCE, 32'd200);
    for (int lane = 0; lane < LANES; lane++)
      repeat (48)
        lane_pool[lane].push_back(stimulus.fresh_key(lane, stimulus.random_below(SETS)));

    traffic_mode = TRAFFIC_BALANCED;
    valid_percent = 100;
    wait_cycles(200);
    start_transfers = transfer_count;
    fork
      wait_cycles(WORKLOAD_WINDOW);
      begin
        bit [31:0] value;
        repeat (3) begin
          wait_cycles(WORKLOAD_WINDOW / 4);
          register_read(REG_COUNTER + 2 * COUNT_PROBES_ACCEPTED, value);
          register_read(REG_COUNTER + 2 * COUNT_HITS, value);
          register_read(REG_COUNTER + 2 * COUNT_STALE, value);
          register_read(REG_COUNTER + 2 * COUNT_STALL_CYCLES, value);
        end
      end
    join
    operations = (transfer_count - start_transfers) * 1000 / WORKLOAD_WINDOW;
    traffic_mode = TRAFFIC_NONE;
    quiet_counters();

    if (latency_min != latency_max)
      fail($sformatf("latency varies from %0d to %0d cycles in the balanced stream", latency_min, latency_max));
    $display("FIGURE ops_per_kcycle %0d", operations);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // The i-th way of an insertion order. Rotations, forward and reversed, give all six orders of three ways.
  function automatic int order_of(int pick, int i);
    int rotated;
    rotated = (i + pick) % WAYS;
    return ((pick / WAYS) % 2 == 1) ? WAYS - 1 - rotated : rotated;
  endfunction

  // Hand-checked sequences: latency, visibility, contention, replacement, wrap, ties, window, decreasing times
  task automatic test_directed();
    bit [63:0] key;
    bit [63:0] key_a;
    bit [63:0] key_b;
    bit [63:0] key_c;
    bit [31:0] row;
    bit [31:0] row_a;
    bit [31:0] row_b;
    bit [31:0] row_c;
    bit [31:0] rows [20];
    bit [63:0] wrap_key [18];
    bit [31:0] wrap_row [18][18];
    bit [63:0] key_d;
    bit [63:0] key_e;
    bit [31:0] row_d;
    bit [31:0] row_e;
    bit [63:0] order_key [LANES][SETS][2 * WAYS];
    bit [31:0] order_row [LANES][SETS][2 * WAYS];
    bit [63:0] boundary_key [LANES][WAYS];
    bit [63:0] every_key [LANES][SETS];
    bit [31:0] every_row [LANES][SETS][11];
    longint start;

    start_resets(100.0);

    // single requests
    key = stimulus.fresh_key(1, 5);
    stimulus.expect_probe(2, key, 64'd1000, 0, STATUS_NO_SERIES, 0, 0);
    drain();
    row = stimulus.push_insert(3, key, 64'd1000, 0);
    drain();
    stimulus.expect_probe(0, key, 64'd1000, 0, STATUS_HIT, row, 0);
    stimulus.expect_probe(0, key, 64'd999, 0, STATUS_BEFORE_HISTORY, 0, 0);
    stimulus.expect_probe(0, key, 64'd1500, 0, STATUS_HIT, row, 500);
    drain();
    if (latency_min != 10 || latency_max != 10)
      fail($sformatf("uncontended latency %0d to %0d cycles, expected 10", latency_min, latency_max));

    // insert granted in the same cycle as the probe, one later, one earlier
    start = cycle + 4;
    key_a = stimulus.fresh_key(1, 3);
    row_a = stimulus.push_insert(0, key_a, 64'd100, start);
    stimulus.expect_probe(0, key_a, 64'd100, start, STATUS_HIT, row_a, 0);
    key_b = stimulus.fresh_key(2, 3);
    stimulus.expect_probe(1, key_b, 64'd100, start, STATUS_NO_SERIES, 0, 0);
    void'(stimulus.push_insert(1, key_b, 64'd100, start + 1));
    key_c = stimulus.fresh_key(3, 3);
    row_c = stimulus.push_insert(2, key_c, 64'd100, start);
    stimulus.expect_probe(2, key_c, 64'd100, start + 1, STATUS_HIT, row_c, 0);
    drain();

    // a probe each cycle beside an insert each cycle to one series: every bypass distance
    start = cycle + 4;
    key = stimulus.fresh_key(0, 11);
    for (int i = 0; i < 6; i++) begin
      rows[i] = stimulus.push_insert(3, key, 64'(10 * (i + 1)), start + i);
      stimulus.expect_probe(3, key, 64'd65, start + i, STATUS_HIT, rows[i], 32'(65 - 10 * (i + 1)));
    end
    stimulus.expect_probe(3, key, 64'd65, start + 6, STATUS_HIT, rows[5], 5);
    stimulus.expect_probe(3, key, 64'd25, start + 7, STATUS_HIT, rows[1], 5);
    drain();

    // four ports into one lane: round robin, per-port order, latencies 10 to 13
    start = cycle + 4;
    key = stimulus.fresh_key(2, 9);
    for (int port = 0; port < PORTS; port++)
      void'(stimulus.push_insert(port, key, 64'd200, start));
    for (int i = 0; i < 8; i++)
      for (int port = 0; port < PORTS; port++)
        void'(stimulus.push_probe(port, key, 64'(200 + i), start + i));
    drain();

    // back-to-back inserts to one series, probed every cycle from every port
    start = cycle + 4;
    key = stimulus.fresh_key(0, 17);
    for (int i = 0; i < 30; i++) begin
      void'(stimulus.push_insert(0, key, 64'(10 * (i + 1)), start + i));
      for (int port = 0; port < PORTS; port++)
        void'(stimulus.push_probe(port, key, 64'(stimulus.random_below(330)), start + i));
    end
    drain();
    start = cycle + 4;
    for (int i = 0; i < 10; i++)
      for (int port = 0; port < PORTS; port++)
        void'(stimulus.push_insert(port, key, 64'(400 + 10 * i), start + i));
    for (int i = 0; i < 40; i++)
      void'(stimulus.push_probe(i % PORTS, key, 64'(380 + stimulus.random_below(120)), start + i));
    drain();

    // replacement of the least recently inserted of three ways, with probes of the old key in flight
    key_a = stimulus.fresh_key(2, 7);
    key_b = stimulus.fresh_key(2, 7);
    key_c = stimulus.fresh_key(2, 7);
    key_d = stimulus.fresh_key(2, 7);
    key_e = stimulus.fresh_key(2, 7);
    row_a = stimulus.push_insert(0, key_a, 64'd10, 0);
    row_b = stimulus.push_insert(0, key_b, 64'd10, 0);
    row_c = stimulus.push_insert(0, key_c, 64'd10, 0);
    drain();
    stimulus.expect_probe(0, key_a, 64'd15, 0, STATUS_HIT, row_a, 5);
    stimulus.expect_probe(0, key_b, 64'd15, 0, STATUS_HIT, row_b, 5);
    stimulus.expect_probe(0, key_c, 64'd15, 0, STATUS_HIT, row_c, 5);
    drain();
    row_a = stimulus.push_insert(0, key_a, 64'd12, 0);
    drain();
    start = cycle + 8;
    row_d = stimulus.push_insert(1, key_d, 64'd20, start);
    for (int j = -3; j <= 3; j++)
      if (j < 0)
        stimulus.expect_probe(1, key_b, 64'd15, start + j, STATUS_HIT, row_b, 5);
      else
        stimulus.expect_probe(1, key_b, 64'd15, start + j, STATUS_NO_SERIES, 0, 0);
    drain();
    stimulus.expect_probe(0, key_a, 64'd20, 0, STATUS_HIT, row_a, 8);
    stimulus.expect_probe(0, key_c, 64'd20, 0, STATUS_HIT, row_c, 10);
    stimulus.expect_probe(0, key_d, 64'd20, 0, STATUS_HIT, row_d, 0);
    drain();
    row_e = stimulus.push_insert(0, key_e, 64'd30, 0);
    drain();
    stimulus.expect_probe(0, key_c, 64'd30, 0, STATUS_NO_SERIES, 0, 0);
    stimulus.expect_probe(0, key_a, 64'd30, 0, STATUS_HIT, row_a, 18);
    stimulus.expect_probe(0, key_d, 64'd30, 0, STATUS_HIT, row_d, 10);
    stimulus.expect_probe(0, key_e, 64'd30, 0, STATUS_HIT, row_e, 0);
    drain();
    row_a = stimulus.push_insert(0, key_a, 64'd40, 0);
    row_b = stimulus.push_insert(0, key_b, 64'd40, 0);
    drain();
    stimulus.expect_probe(0, key_d, 64'd40, 0, STATUS_NO_SERIES, 0, 0);
    stimulus.expect_probe(0, key_e, 64'd41, 0, STATUS_HIT, row_e, 11);
    stimulus.expect_probe(0, key_a, 64'd41, 0, STATUS_HIT, row_a, 1);
    stimulus.expect_probe(0, key_b, 64'd41, 0, STATUS_HIT, row_b, 1);
    drain();

    // boundary compares at equality, the insert that set the boundary granted in the probe's cycle, one
    // cycle earlier or two earlier, in every way of one set a lane: newer boundaries, then older ones
    for (int pass = 0; pass < 2; pass++) begin
      for (int lane = 0; lane < LANES; lane++)
        for (int way = 0; way < WAYS; way++)
          boundary_key[lane][way] = stimulus.fresh_key(lane, 12 + pass);
      start = cycle + 4;
      for (int lane = 0; lane < LANES; lane++)
        for (int way = 0; way < WAYS; way++)
          for (int i = 1; i <= 9; i++) begin
            longint slot;
            slot = start + 3 * (9 * way + i - 1);
            rows[i] = stimulus.push_insert(lane, boundary_key[lane][way], 64'(10 * i), slot);
            for (int delay = 0; delay < 3; delay++)
              if (pass == 0)
                stimulus.expect_probe(lane, boundary_key[lane][way], 64'(10 * i), slot + delay, STATUS_HIT, rows[i], 0);
              else if (i == 9)
                stimulus.expect_probe(lane, boundary_key[lane][way], 64'd50, slot + delay, STATUS_HIT, rows[5], 0);
              else if (i >= 5)
                stimulus.expect_probe(lane, boundary_key[lane][way], 64'd10, slot + delay, STATUS_HIT, rows[1], 0);
          end
      drain();
    end

    // insertion order in every set of every lane: three series, hit again in one of the six orders, then
    // three new series replace them, the least recently inserted first
    for (int set = 0; set < SETS; set++)
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < 2 * WAYS; i++)
          order_key[lane][set][i] = stimulus.fresh_key(lane, set);
        for (int i = 0; i < WAYS; i++)
          void'(stimulus.push_insert(lane, order_key[lane][set][i], 64'd1000, 0));
        for (int i = 0; i < WAYS; i++)
          order_row[lane][set][i] = stimulus.push_insert(lane, order_key[lane][set][order_of(set + lane, i)],
                                                         64'(1001 + i), 0);
      end
    drain();
    for (int step = 0; step < WAYS; step++) begin
      for (int set = 0; set < SETS; set++)
        for (int lane = 0; lane < LANES; lane++)
          order_row[lane][set][WAYS + step] = stimulus.push_insert(lane, order_key[lane][set][WAYS + step],
                                                                   64'(1010 + step), 0);
      drain();
      for (int set = 0; set < SETS; set++)
        for (int lane = 0; lane < LANES; lane++)
          for (int i = 0; i < WAYS; i++) begin
            int old_series;
            old_series = order_of(set + lane, i);
            if (i <= step)
              stimulus.expect_probe(lane, order_key[lane][set][old_series], 64'd1020, 0, STATUS_NO_SERIES, 0, 0);
            else
              stimulus.expect_probe(lane, order_key[lane][set][old_series], 64'd1020, 0, STATUS_HIT,
                                    order_row[lane][set][i], 32'(19 - i));
            if (i <= step)
              stimulus.expect_probe(lane, order_key[lane][set][WAYS + i], 64'd1020, 0, STATUS_HIT,
                                    order_row[lane][set][WAYS + i], 32'(10 - i));
          end
      drain();
    end

    // a wrapped series in every way of every set: newer block, older block, wrapped positions, none
    for (int way = 0; way < WAYS; way++) begin
      for (int set = 0; set < SETS; set++)
        for (int lane = 0; lane < LANES; lane++) begin
          every_key[lane][set] = stimulus.fresh_key(lane, set);
          for (int i = 1; i <= 10; i++)
            every_row[lane][set][i] = stimulus.push_insert(lane, every_key[lane][set], 64'(10 * i), 0);
        end
      drain();
      for (int set = 0; set < SETS; set++)
        for (int lane = 0; lane < LANES; lane++) begin
          stimulus.expect_probe(lane, every_key[lane][set], 64'd105, 0, STATUS_HIT, every_row[lane][set][10], 5);
          stimulus.expect_probe(lane, every_key[lane][set], 64'd65, 0, STATUS_HIT, every_row[lane][set][6], 5);
          stimulus.expect_probe(lane, every_key[lane][set], 64'd45, 0, STATUS_HIT, every_row[lane][set][4], 5);
          stimulus.expect_probe(lane, every_key[lane][set], 64'd25, 0, STATUS_BEFORE_HISTORY, 0, 0);
        end
      drain();
    end

    // ring wrap after 8 to 17 inserts: every head position, probes at every entry and between
    for (int n = 8; n <= 17; n++) begin
      wrap_key[n] = stimulus.fresh_key(n % LANES, n);
      for (int i = 1; i <= n; i++)
        wrap_row[n][i] = stimulus.push_insert(n % LANES, wrap_key[n], 64'(10 * i), 0);
    end
    drain();
    for (int n = 8; n <= 17; n++)
      for (int m = 0; m <= n + 1; m++)
        for (int shift = -1; shift <= 5; shift += 3) begin
          int probe_time;
          int entry;
          probe_time = 10 * m + shift;
          if (probe_time < 0)
            continue;
          entry = probe_time / 10;
          if (entry > n)
            entry = n;
          if (entry >= 1 && entry >= n - 7)
            stimulus.expect_probe(n % LANES, wrap_key[n], 64'(probe_time), 0, STATUS_HIT, wrap_row[n][entry],
                         32'(probe_time - 10 * entry));
          else
            stimulus.expect_probe(n % LANES, wrap_key[n], 64'(probe_time), 0, STATUS_BEFORE_HISTORY, 0, 0);
        end
    drain();

    // equal timestamps: the later insert wins, also across blocks and after a wrap
    for (int count = 5; count <= 9; count += 2) begin
      key = stimulus.fresh_key(1, 20 + count);
      for (int i = 0; i < count; i++)
        rows[i] = stimulus.push_insert(1, key, 64'd100, 0);
      drain();
      stimulus.expect_probe(1, key, 64'd100, 0, STATUS_HIT, rows[count - 1], 0);
      stimulus.expect_probe(1, key, 64'd99, 0, STATUS_BEFORE_HISTORY, 0, 0);
      stimulus.expect_probe(1, key, 64'd101, 0, STATUS_HIT, rows[count - 1], 1);
      drain();
    end
    key = stimulus.fresh_key(3, 29);
    rows[0] = stimulus.push_insert(2, key, 64'd10, 0);
    rows[1] = stimulus.push_insert(2, key, 64'd20, 0);
    rows[2] = stimulus.push_insert(2, key, 64'd20, 0);
    rows[3] = stimulus.push_insert(2, key, 64'd20, 0);
    rows[4] = stimulus.push_insert(2, key, 64'd30, 0);
    rows[5] = stimulus.push_insert(2, key, 64'd30, 0);
    drain();
    stimulus.expect_probe(2, key, 64'd20, 0, STATUS_HIT, rows[3], 0);
    stimulus.expect_probe(2, key, 64'd25, 0, STATUS_HIT, rows[3], 5);
    stimulus.expect_probe(2, key, 64'd30, 0, STATUS_HIT, rows[5], 0);
    stimulus.expect_probe(2, key, 64'd19, 0, STATUS_HIT, rows[0], 9);
    drain();

    // outside the window (base 0)
    key = stimulus.fresh_key(3, 30);
    stimulus.expect_probe(0, key, 64'h1_0000_0005, 0, STATUS_OUT_OF_WINDOW, 0, 0);
    void'(stimulus.push_insert(0, key, 64'h1_0000_0001, 0));
    drain();
    stimulus.expect_probe(0, key, 64'd100, 0, STATUS_NO_SERIES, 0, 0);
    drain();
    row = stimulus.push_insert(1, key, 64'hFFFF_FFFF, 0);
    drain();
    stimulus.expect_probe(1, key, 64'hFFFF_FFFF, 0, STATUS_HIT, row, 0);
    stimulus.expect_probe(1, key, 64'hFFFF_FFFF_FFFF_FFFF, 0, STATUS_OUT_OF_WINDOW, 0, 0);
    stimulus.expect_probe(1, key, 64'h1_0000_0000, 0, STATUS_OUT_OF_WINDOW, 0, 0);
    stimulus.expect_probe(1, key, 64'h0, 0, STATUS_BEFORE_HISTORY, 0, 0);
    drain();

    // decreasing timestamps
    key = stimulus.fresh_key(0, 31);
    rows[0] = stimulus.push_insert(2, key, 64'd100, 0);
    rows[1] = stimulus.push_insert(2, key, 64'd50, 0);
    drain();
    stimulus.expect_probe(2, key, 64'd60, 0, STATUS_BEFORE_HISTORY, 0, 0);
    stimulus.expect_probe(2, key, 64'd100, 0, STATUS_HIT, rows[1], 50);
    drain();
    for (int i = 0; i < 20; i++) begin
      void'(stimulus.push_insert(2, key, 64'(stimulus.random_below(500)), 0));
      void'(stimulus.push_probe(2, key, 64'(stimulus.random_below(520)), 0));
    end
    drain();

    // one series on two insert ports: accepted at 100 then 200, granted 200 then 100 by the round robin
    key = stimulus.fresh_key(3, 21);
    key_b = stimulus.fresh_key(3, 22);
    void'(stimulus.push_insert(0, key_b, 64'd5, 0));
    drain();
    start = cycle + 4;
    row_a = stimulus.push_insert(0, key, 64'd100, start);
    void'(stimulus.push_insert(1, key_b, 64'd6, start));
    row_b = stimulus.push_insert(2, key, 64'd200, start + 1);
    drain();
    stimulus.expect_probe(3, key, 64'd250, 0, STATUS_HIT, row_a, 150);
    stimulus.expect_probe(3, key, 64'd200, 0, STATUS_HIT, row_a, 100);
    stimulus.expect_probe(3, key, 64'd150, 0, STATUS_BEFORE_HISTORY, 0, 0);
    stimulus.expect_probe(3, key, 64'd100, 0, STATUS_BEFORE_HISTORY, 0, 0);
    drain();

    quiet_counters();
  endtask

  // Random traffic with contention, replacement, decreasing and outside timestamps
  task automatic test_random();
    bit [31:0] value;
    int lanes_used;
    int sets_used;
    start_resets(100.0);
    lanes_used = (seed % 2 == 1) ? 2 : LANES;
    sets_used = (seed % 2 == 1) ? 3 : SETS;
    repeat ((seed % 2 == 1) ? 16 : 80)
      key_pool.push_back(stimulus.fresh_key(stimulus.random_below(lanes_used), stimulus.random_below(sets_used)));
    register_write(REG_TOLERANCE, 32'd40);

    traffic_mode = TRAFFIC_RANDOM;
    valid_percent = 75;
    request_percent = 80;
    outside_percent = 3;
    decrease_percent = 5;
    future_percent = 5;
    probe_lag = 150;
    wait_cycles(1000);
    register_read(REG_COUNTER + 2 * COUNT_REPLACEMENTS, value);
    register_read(REG_COUNTER + 2 * COUNT_INSERTS_DROPPED, value);
    register_write(REG_LANE_CONTROL + 16'(stimulus.random_below(LANES)), 32'd1);
    wait_cycles(500);
    valid_percent = 100;
    request_percent = 100;
    register_write(REG_TOLERANCE, 32'd10);
    wait_cycles(1000);
    register_read(REG_COUNTER + 2 * COUNT_STALL_CYCLES, value);
    register_read(REG_COUNTER + 2 * COUNT_OUT_OF_WINDOW, value);
    traffic_mode = TRAFFIC_NONE;
    quiet_counters();
  endtask

  // Register map, window base, tolerance, lane control, counters
  task automatic test_registers();
    bit [63:0] key;
    bit [63:0] lane_key [LANES];
    bit [31:0] lane_row [LANES];
    bit [31:0] row;
    bit [31:0] row_b;
    bit [31:0] value;
    bit [15:0] bad_address [8];
    bit [63:0] bit_key [PORTS][32];
    bit [31:0] bit_row [PORTS][32];
    bit [63:0] dropped_key [PORTS];
    ring_answer_t answer;

    start_resets(100.0);

    // reset values
    check_register(REG_WINDOW_BASE_LO, 32'd0);
    check_register(REG_WINDOW_BASE_HI, 32'd0);
    check_register(REG_TOLERANCE, 32'hFFFF_FFFF);
    for (int lane = 0; lane < LANES; lane++)
      check_register(REG_LANE_CONTROL + 16'(lane), 32'd0);
    read_counters();

    // addresses outside the map, writes to counters, reserved opcode
    bad_address = '{16'h0003, 16'h0008, 16'h000C, 16'h000F, 16'h0024, 16'h0100, 16'h8002, 16'hFFFF};
    foreach (bad_address[i])
      register_read(bad_address[i], value);
    register_write(16'h0010, 32'h1234_5678);
    register_write(16'h0023, 32'h1234_5678);
    register_write(16'h0003, 32'h1234_5678);
    register_write(16'h0031, 32'h1234_5678);
    ring_access(OPCODE_RESERVED, REG_TOLERANCE, 32'h0000_0005, answer);
    if (!answer.immediate || answer.response[57:56] != RING_ADDRESS_ERROR)
      fail($sformatf("reserved opcode: response 0x%h", answer.response));
    check_register(REG_TOLERANCE, 32'hFFFF_FFFF);
    check_register(REG_WINDOW_BASE_LO, 32'd0);

    // every offset bit and every high timestamp bit on every port, with the base at 0
    for (int port = 0; port < PORTS; port++) begin
      dropped_key[port] = stimulus.fresh_key(port, 0);
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        bit_key[port][bit_index] = stimulus.fresh_key(bit_index % LANES, 8 * port + bit_index / 4);
        bit_row[port][bit_index] = stimulus.push_insert(port, bit_key[port][bit_index], 64'd1 << bit_index, 0);
      end
    end
    drain();
    for (int port = 0; port < PORTS; port++)
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        stimulus.expect_probe(port, bit_key[port][bit_index], 64'd1 << bit_index, 0, STATUS_HIT,
                              bit_row[port][bit_index], 0);
        stimulus.expect_probe(port, bit_key[port][bit_index], (64'd1 << (32 + bit_index)) + 64'd7, 0,
                              STATUS_OUT_OF_WINDOW, 0, 0);
        void'(stimulus.push_insert(port, dropped_key[port], (64'd1 << (32 + bit_index)) + 64'd7, 0));
      end
    drain();
    for (int port = 0; port < PORTS; port++)
      stimulus.expect_probe(port, dropped_key[port], 64'd100, 0, STATUS_NO_SERIES, 0, 0);
    drain();

    // tolerance boundary
    key = stimulus.fresh_key(2, 4);
    row = stimulus.push_insert(0, key, 64'd1000, 0);
    drain();
    register_write(REG_TOLERANCE, 32'd15);
    check_register(REG_TOLERANCE, 32'd15);
    stimulus.expect_probe(1, key, 64'd1000, 0, STATUS_HIT, row, 0);
    stimulus.expect_probe(1, key, 64'd1015, 0, STATUS_HIT, row, 15);
    stimulus.expect_probe(1, key, 64'd1016, 0, STATUS_STALE, row, 16);
    stimulus.expect_probe(1, key, 64'd999, 0, STATUS_BEFORE_HISTORY, 0, 0);
    drain();

    // tolerance writes under full traffic
    repeat (40)
      key_pool.push_back(stimulus.fresh_key(stimulus.random_below(LANES), stimulus.random_below(SETS)));
    traffic_mode = TRAFFIC_RANDOM;
    valid_percent = 100;
    request_percent = 100;
    probe_lag = 60;
    wait_cycles(150);
    register_write(REG_TOLERANCE, 32'd20);
    wait_cycles(60);
    register_write(REG_TOLERANCE, 32'd5);
    wait_cycles(60);
    register_write(REG_TOLERANCE, 32'd0);
    wait_cycles(60);
    traffic_mode = TRAFFIC_NONE;
    drain();
    register_write(REG_TOLERANCE, 32'hFFFF_FFFF);

    // a base change empties the store, and only the low-half write moves the base
    key = stimulus.fresh_key(1, 12);
    row = stimulus.push_insert(0, key, 64'd1000, 0);
    drain();
    register_write(REG_WINDOW_BASE_HI, 32'd0);
    register_write(REG_WINDOW_BASE_LO, 32'd500);
    check_register(REG_WINDOW_BASE_LO, 32'd500);
    stimulus.expect_probe(0, key, 64'd1700, 0, STATUS_NO_SERIES, 0, 0);
    drain();
    row = stimulus.push_insert(0, key, 64'd1600, 0);
    drain();
    stimulus.expect_probe(0, key, 64'd1700, 0, STATUS_HIT, row, 100);
    stimulus.expect_probe(0, key, 64'd499, 0, STATUS_OUT_OF_WINDOW, 0, 0);
    drain();
    register_write(REG_WINDOW_BASE_HI, 32'd1);
    check_register(REG_WINDOW_BASE_HI, 32'd0);
    check_register(REG_WINDOW_BASE_LO, 32'd500);
    stimulus.expect_probe(0, key, 64'd1700, 0, STATUS_HIT, row, 100);
    drain();
    register_write(REG_WINDOW_BASE_LO, 32'h0000_0100);
    check_register(REG_WINDOW_BASE_HI, 32'd1);
    check_register(REG_WINDOW_BASE_LO, 32'h0000_0100);
    stimulus.expect_probe(0, key, 64'h1_0000_0105, 0, STATUS_NO_SERIES, 0, 0);
    stimulus.expect_probe(0, key, 64'd1700, 0, STATUS_OUT_OF_WINDOW, 0, 0);
    void'(stimulus.push_insert(1, key, 64'h1_0000_0000, 0));
    drain();
    stimulus.expect_probe(0, key, 64'h1_0000_0105, 0, STATUS_NO_SERIES, 0, 0);
    drain();
    register_write(REG_WINDOW_BASE_LO, 32'h0000_0200);
    check_register(REG_WINDOW_BASE_HI, 32'd1);
    check_register(REG_WINDOW_BASE_LO, 32'h0000_0200);

    // a window across a 2^32 boundary
    register_write(REG_WINDOW_BASE_HI, 32'd0);
    register_write(REG_WINDOW_BASE_LO, 32'hFFFF_FF00);
    check_register(REG_WINDOW_BASE_HI, 32'd0);
    key = stimulus.fresh_key(3, 1);
    row = stimulus.push_insert(2, key, 64'hFFFF_FFF0, 0);
    row_b = stimulus.push_insert(2, key, 64'h1_0000_0010, 0);
    drain();
    stimulus.expect_probe(2, key, 64'h1_0000_0000, 0, STATUS_HIT, row, 32'h10);
    stimulus.expect_probe(2, key, 64'h1_0000_0011, 0, STATUS_HIT, row_b, 1);
    stimulus.expect_probe(2, key, 64'h1_FFFF_FEFF, 0, STATUS_HIT, row_b, 32'hFFFF_FEEF);
    stimulus.expect_probe(2, key, 64'h1_FFFF_FF00, 0, STATUS_OUT_OF_WINDOW, 0, 0);
    stimulus.expect_probe(2, key, 64'hFFFF_FEFF, 0, STATUS_OUT_OF_WINDOW, 0, 0);
    drain();

    // high timestamp bits against both halves of this window on every port: without a borrow the high
    // half must equal the base's, with one it must be one more
    key = stimulus.fresh_key(0, 2);
    for (int port = 0; port < PORTS; port++) begin
      dropped_key[port] = stimulus.fresh_key(port, 3);
      stimulus.expect_probe(port, key, 64'h1_0000_0010, 0, STATUS_NO_SERIES, 0, 0);
      stimulus.expect_probe(port, key, 64'h0_FFFF_FF80, 0, STATUS_NO_SERIES, 0, 0);
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        stimulus.expect_probe(port, key, {32'd1 ^ (32'd1 << bit_index), 32'h0000_0010}, 0, STATUS_OUT_OF_WINDOW, 0, 0);
        stimulus.expect_probe(port, key, {32'd1 << bit_index, 32'hFFFF_FF80}, 0, STATUS_OUT_OF_WINDOW, 0, 0);
        void'(stimulus.push_insert(port, dropped_key[port], {32'd1 ^ (32'd1 << bit_index), 32'h0000_0010}, 0));
        void'(stimulus.push_insert(port, dropped_key[port], {32'd1 << bit_index, 32'hFFFF_FF80}, 0));
      end
    end
    drain();
    for (int port = 0; port < PORTS; port++)
      stimulus.expect_probe(port, dropped_key[port], 64'h1_0000_0020, 0, STATUS_NO_SERIES, 0, 0);
    drain();

    // base changes under traffic
    key_pool.delete();
    repeat (24)
      key_pool.push_back(stimulus.fresh_key(stimulus.random_below(LANES), stimulus.random_below(SETS)));
    now_offset = 1000;
    traffic_mode = TRAFFIC_RANDOM;
    valid_percent = 90;
    outside_percent = 5;
    wait_cycles(120);
    register_write(REG_WINDOW_BASE_HI, 32'd1);
    wait_cycles(40);
    register_write(REG_WINDOW_BASE_LO, 32'h0000_0400);
    now_offset = 200;
    wait_cycles(120);
    traffic_mode = TRAFFIC_NONE;
    outside_percent = 0;
    drain();

    // lane flush, alone and under traffic
    for (int lane = 0; lane < LANES; lane++) begin
      lane_key[lane] = stimulus.fresh_key(lane, 6);
      lane_row[lane] = stimulus.push_insert(lane, lane_key[lane], model.base + 64'd50, 0);
    end
    drain();
    register_write(REG_LANE_CONTROL + 16'd2, 32'd1);
    check_register(REG_LANE_CONTROL + 16'd2, 32'd0);
    for (int lane = 0; lane < LANES; lane++)
      if (lane == 2)
        stimulus.expect_probe(lane, lane_key[lane], model.base + 64'd60, 0, STATUS_NO_SERIES, 0, 0);
      else
        stimulus.expect_probe(lane, lane_key[lane], model.base + 64'd60, 0, STATUS_HIT, lane_row[lane], 10);
    drain();

    // the exclusive bit reads 0 and changes nothing in this revision
    register_write(REG_LANE_CONTROL + 16'd1, 32'd2);
    check_register(REG_LANE_CONTROL + 16'd1, 32'd0);
    key = stimulus.fresh_key(1, 9);
    for (int i = 1; i <= 6; i++)
      row = stimulus.push_insert(3, key, model.base + 64'(10 * i), 0);
    drain();
    stimulus.expect_probe(3, key, model.base + 64'd60, 0, STATUS_HIT, row, 0);
    stimulus.expect_probe(3, key, model.base + 64'd50, 0, STATUS_HIT, row - 1, 0);
    stimulus.expect_probe(3, key, model.base + 64'd10, 0, STATUS_HIT, row - 5, 0);
    drain();
    register_write(REG_LANE_CONTROL + 16'd3, 32'hFFFF_FFFF);
    check_register(REG_LANE_CONTROL + 16'd3, 32'd0);
    register_write(REG_LANE_CONTROL + 16'd1, 32'd3);
    check_register(REG_LANE_CONTROL + 16'd1, 32'd0);
    stimulus.expect_probe(3, key, model.base + 64'd60, 0, STATUS_NO_SERIES, 0, 0);
    drain();

    traffic_mode = TRAFFIC_RANDOM;
    valid_percent = 100;
    wait_cycles(100);
    register_write(REG_LANE_CONTROL + 16'd0, 32'd1);
    wait_cycles(50);
    register_write(REG_LANE_CONTROL + 16'd3, 32'd1);
    wait_cycles(50);
    register_read(REG_COUNTER + 2 * COUNT_INSERTS_ACCEPTED, value);
    register_read(REG_COUNTER + 2 * COUNT_NO_SERIES + 1, value);
    traffic_mode = TRAFFIC_NONE;
    quiet_counters();

    // the high word comes from the snapshot of the latest low-word read, of any counter
    register_read(REG_COUNTER + 2 * COUNT_HITS, value);
    register_read(REG_COUNTER + 2 * COUNT_PROBES_ACCEPTED + 1, value);
    register_read(REG_COUNTER + 2 * COUNT_STALL_CYCLES + 1, value);
  endtask

  // Ring node: forwarding, immediate answers, held responses, busy
  task automatic test_ring();
    ring_answer_t answer;
    bit [31:0] value;
    int first;
    int second;
    int third;

    start_resets(100.0);
    repeat (24)
      key_pool.push_back(stimulus.fresh_key(stimulus.random_below(LANES), stimulus.random_below(SETS)));
    traffic_mode = TRAFFIC_RANDOM;
    valid_percent = 60;
    request_percent = 60;

    // flits for other engines and responses passing through
    ring_pass(120, 30);
    ring_pass(60, 0);
    wait_ring_quiet();

    // answered at once
    ring_access(OPCODE_RESERVED, 16'h0002, 32'h0, answer);
    if (!answer.immediate || answer.response[57:56] != RING_ADDRESS_ERROR)
      fail($sformatf("reserved opcode at hop 0: response 0x%h", answer.response));
    check_register(REG_TOLERANCE, 32'hFFFF_FFFF);

    // a second request while one is outstanding gets BUSY, whatever its opcode
    wait_ring_quiet();
    first = ring_send(ring_flit(4'd0, OPCODE_READ, 2'd0, REG_TOLERANCE, 32'd0));
    second = ring_send(ring_flit(4'd0, OPCODE_WRITE, 2'd0, REG_TOLERANCE, 32'd7));
    third = ring_send(ring_flit(4'd0, OPCODE_RESERVED, 2'd0, REG_TOLERANCE, 32'd0));
    ring_wait_answer(second, answer);
    if (!answer.immediate || answer.response[57:56] != RING_BUSY)
      fail($sformatf("second request: response 0x%h, expected BUSY", answer.response));
    ring_wait_answer(third, answer);
    if (!answer.immediate || answer.response[57:56] != RING_BUSY)
      fail($sformatf("third request: response 0x%h, expected BUSY", answer.response));
    ring_wait_answer(first, answer);
    if (answer.immediate || answer.response[57:56] != RING_OK || answer.response[31:0] != 32'hFFFF_FFFF)
      fail($sformatf("first request: response 0x%h", answer.response));

    // a completed response waits for the first slot with no arriving flit
    for (int gap = 0; gap < 3; gap++) begin
      wait_ring_quiet();
      first = ring_send(ring_flit(4'd0, OPCODE_READ, 2'd0, REG_WINDOW_BASE_HI, 32'd0));
      ring_pass(40, 0);
      void'(ring_send(ring_flit(4'd0, OPCODE_READ, 2'd0, REG_TOLERANCE, 32'd0)));
      void'(ring_send(ring_flit(4'd0, OPCODE_RESPONSE, RING_OK, REG_TOLERANCE, 32'h55)));
      void'(ring_send(ring_flit(4'd3, OPCODE_WRITE, 2'd0, REG_TOLERANCE, 32'h66)));
      while (ring_tx.size() != 0)
        @(posedge ring_clk);
      ring_response_now = 1;
      ring_wait_answer(first, answer);
      if (answer.immediate || answer.response[57:56] != RING_OK || answer.response[31:0] != 32'd0)
        fail($sformatf("held response 0x%h", answer.response));
      foreach (ring_answers[i])
        if (ring_answers[i].response[57:56] != RING_BUSY)
          fail($sformatf("request during a held response: answer 0x%h, expected BUSY", ring_answers[i].response));
      ring_answers.delete();
    end

    // the read completes while every slot is full: first flits for other engines, then requests for this
    // engine, answered BUSY in their own slots, so that completion falls on each kind of slot in turn
    for (int passing = 0; passing <= 12; passing++) begin
      wait_ring_quiet();
      first = ring_send(ring_flit(4'd0, OPCODE_READ, 2'd0, REG_TOLERANCE, 32'd0));
      ring_pass(passing, 0);
      for (int i = passing; i < 24; i++)
        void'(ring_send(ring_flit(4'd0, (i % 2 == 0) ? OPCODE_READ : OPCODE_WRITE, 2'd0, REG_WINDOW_BASE_LO,
                                  32'(i))));
      while (ring_tx.size() != 0)
        @(posedge ring_clk);
      ring_response_now = 1;
      ring_wait_answer(first, answer);
      if (answer.immediate || answer.response[57:56] != RING_OK || answer.response[31:0] != model.tolerance)
        fail($sformatf("response held behind %0d passing flits: 0x%h", passing, answer.response));
      if (ring_answers.size() != 24 - passing)
        fail($sformatf("%0d answers to %0d requests sent while a response was held", ring_answers.size(),
                       24 - passing));
      foreach (ring_answers[i])
        if (!ring_answers[i].immediate || ring_answers[i].response[57:56] != RING_BUSY)
          fail($sformatf("request during a held response: answer 0x%h, expected BUSY", ring_answers[i].response));
      ring_answers.delete();
    end

    // writes and reads with passing traffic between them
    for (int i = 0; i < 12; i++) begin
      register_write(REG_TOLERANCE, stimulus.random64());
      ring_pass(stimulus.random_below(6), 50);
      check_register(REG_TOLERANCE, model.tolerance);
      register_read(REG_COUNTER + 16'(2 * stimulus.random_below(COUNTERS)), value);
      register_read(16'h0024 + 16'(stimulus.random_below(100)), value);
    end
    register_write(REG_WINDOW_BASE_HI, 32'h0000_0002);
    check_register(REG_WINDOW_BASE_HI, 32'd0);

    traffic_mode = TRAFFIC_NONE;
    drain();
    wait_ring_quiet();
    if (ring_forwarded < 200)
      fail($sformatf("only %0d flits forwarded", ring_forwarded));
  endtask

  // Core reset alone in mid-traffic, at several phases of the clk cycle
  task automatic test_core_reset();
    real fall_phase [6];
    real rise_phase [6];
    bit [63:0] old_key;
    ring_answer_t answer;
    int id;

    fall_phase = '{0.1, 0.3, 0.5, 0.7, 0.2, 0.6};
    rise_phase = '{0.7, 0.5, 0.3, 0.1, 0.6, 0.2};
    start_resets(100.0);
    repeat (32)
      key_pool.push_back(stimulus.fresh_key(stimulus.random_below(LANES), stimulus.random_below(SETS)));

    for (int i = 0; i < 6; i++) begin
      old_key = stimulus.fresh_key(i % LANES, 13);
      void'(stimulus.push_insert(0, old_key, model.base + 64'(now_offset), 0));
      register_write(REG_TOLERANCE, 32'(30 + i));
      register_write(REG_WINDOW_BASE_HI, 32'(i + 1));
      traffic_mode = TRAFFIC_RANDOM;
      valid_percent = 100;
      request_percent = 100;
      wait_cycles(120 + stimulus.random_below(20));
      fork
        core_reset_pulse(fall_phase[i], 80.0, rise_phase[i]);
        begin
          #(30.0);
          ring_access(OPCODE_READ, REG_TOLERANCE, 32'd0, answer);
          if (!answer.immediate || answer.response[57:56] != RING_RESET)
            fail($sformatf("ring read during core reset: response 0x%h, expected RESET", answer.response));
        end
      join
      access_after_core_release(REG_TOLERANCE);
      wait_cycles(60);
      if (i == 2) begin
        register_write(REG_WINDOW_BASE_LO, 32'h0000_0040);
        check_register(REG_WINDOW_BASE_HI, 32'd0);
      end
      traffic_mode = TRAFFIC_NONE;
      drain();
      stimulus.expect_probe(1, old_key, model.base + 64'(now_offset), 0, STATUS_NO_SERIES, 0, 0);
      drain();
      if (i == 0 || i == 5)
        quiet_counters();
    end

    // test_mode passes both resets around their synchronizers: one ring edge less to wait
    test_mode = 1'b1;
    traffic_mode = TRAFFIC_RANDOM;
    wait_cycles(100);
    core_reset_pulse(0.4, 80.0, 0.4);
    @(posedge ring_clk);
    id = ring_send(ring_flit(4'd0, OPCODE_READ, 2'd0, REG_TOLERANCE, 32'd0));
    ring_wait_answer(id, answer);
    if (answer.lost || answer.immediate || answer.response[57:56] != RING_OK || answer.response[31:0] != 32'hFFFF_FFFF)
      fail($sformatf("ring read right after a core reset in test mode: response 0x%h", answer.response));
    wait_cycles(50);
    ring_reset_pulse(16);
    @(posedge ring_clk);
    id = ring_send(ring_flit(4'd0, OPCODE_READ, 2'd0, REG_TOLERANCE, 32'd0));
    ring_wait_answer(id, answer);
    if (answer.lost || answer.immediate || answer.response[57:56] != RING_OK || answer.response[31:0] != 32'hFFFF_FFFF)
      fail($sformatf("ring read right after a ring reset in test mode: response 0x%h", answer.response));
    wait_cycles(50);
    traffic_mode = TRAFFIC_NONE;
    drain();
    test_mode = 1'b0;
  endtask

  // Ring reset alone, in each cycle of a write under full traffic and while a response is held
  task automatic test_ring_reset();
    ring_answer_t answer;
    int id;
    int busy_lane;

    start_resets(100.0);

    // every request goes to one lane, so a write drains the longest queues
    busy_lane = stimulus.random_below(LANES);
    repeat (16)
      key_pool.push_back(stimulus.fresh_key(busy_lane, stimulus.random_below(SETS)));
    traffic_mode = TRAFFIC_RANDOM;
    valid_percent = 100;
    request_percent = 100;
    wait_cycles(50);

    // the access comes first because the node samples it on the first edge that it can handle
    for (int d = 0; d < RING_WRITE_CYCLES; d++) begin
      wait_ring_quiet();
      open_write_window(REG_TOLERANCE, 32'(100 + d));
      id = ring_send(ring_flit(4'd0, OPCODE_WRITE, 2'd0, REG_TOLERANCE, 32'(100 + d)));
      wait_taken();
      repeat (d)
        @(posedge ring_clk);
      if (d > 0)
        #(ring_period_ns * 0.25);
      fork
        ring_reset_hold(16);
        begin
          #(12.0);
          ring_pass(4, 0);
        end
      join
      ring_tx.delete();
      access_after_ring_release(REG_TOLERANCE);
      ring_wait_answer(id, answer);
      close_write(answer, REG_TOLERANCE, 32'(100 + d));
      write_window = 0;
      wait_cycles(20);
    end

    key_pool.delete();
    repeat (32)
      key_pool.push_back(stimulus.fresh_key(stimulus.random_below(LANES), stimulus.random_below(SETS)));
    valid_percent = 80;
    request_percent = 80;
    for (int d = 0; d < 4; d++) begin
      wait_ring_quiet();
      id = ring_send(ring_flit(4'd0, OPCODE_READ, 2'd0, REG_TOLERANCE, 32'd0));
      ring_pass(40, 0);
      repeat (20 + 3 * d)
        @(posedge ring_clk);
      ring_reset_pulse(16);
      ring_tx.delete();
      access_after_ring_release(REG_TOLERANCE);
      ring_wait_answer(id, answer);
      if (!answer.lost)
        fail($sformatf("held response 0x%h survived a ring reset", answer.response));
      wait_cycles(20);
    end

    traffic_mode = TRAFFIC_NONE;
    quiet_counters();
  endtask

  // Both resets at the minimum length: from the start state, and in each ring cycle of a ring-to-core write
  task automatic test_both_reset();
    ring_answer_t answer;
    int id;

    repeat (32)
      key_pool.push_back(stimulus.fresh_key(stimulus.random_below(LANES), stimulus.random_below(SETS)));
    traffic_mode = TRAFFIC_RANDOM;
    valid_percent = 100;
    request_percent = 100;
    both_resets(RESET_MINIMUM_NS);
    access_after_ring_release(REG_TOLERANCE);

    for (int both = 0; both < 2; both++)
      for (int d = 0; d < RING_WRITE_CYCLES; d++) begin
        wait_ring_quiet();
        wait_cycles(60);
        open_write_window(REG_TOLERANCE, 32'(16'h0100 + d));
        id = ring_send(ring_flit(4'd0, OPCODE_WRITE, 2'd0, REG_TOLERANCE, 32'(16'h0100 + d)));
        wait_taken();
        repeat (d)
          @(posedge ring_clk);
        #(0.37 * d);
        if (both == 1) begin
          both_resets(RESET_MINIMUM_NS);
          ring_tx.delete();
          access_after_ring_release(REG_TOLERANCE);
        end else begin
          core_reset_minimum(0.4);
          access_after_core_release(REG_TOLERANCE);
        end
        ring_wait_answer(id, answer);
        if (both == 0 && answer.lost)
          fail("a request pending over a core reset was never answered");
        close_write(answer, REG_TOLERANCE, 32'(16'h0100 + d));
        write_window = 0;
        wait_ring_quiet();
        check_register(REG_TOLERANCE, 32'hFFFF_FFFF);
      end

    traffic_mode = TRAFFIC_NONE;
    quiet_counters();
  endtask

  // Stop and drain, timed to the cycle: empty, behind twelve probes for one lane, beside inserts that a port
  // holds while no offset stage requests a lane, and under random traffic
  task automatic test_drain();
    bit [63:0] lane_key [LANES];
    bit [63:0] stream_key [PORTS];
    longint start;

    start_resets(100.0);
    drain_timed = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_key[lane] = stimulus.fresh_key(lane, 8);
      void'(stimulus.push_insert(lane, lane_key[lane], 64'd1000, 0));
    end
    drain();
    register_write(REG_TOLERANCE, 32'd100);

    // probes 50 after the entry, so that a tolerance of 100 gives HIT and one of 20 gives STALE
    for (int round = 0; round < 4; round++) begin
      start = cycle + 4;
      for (int i = 0; i < 40; i++)
        for (int port = 0; port < PORTS; port++)
          void'(stimulus.push_probe(port, lane_key[2], 64'd1050, start + i));
      wait_cycles(12 + 5 * round);
      register_write(REG_TOLERANCE, (round % 2 == 0) ? 32'd20 : 32'd100);
      drain();
    end

    // inserts alone, every other cycle on each port to its own lane, so that in every second cycle the
    // ports hold entries but no offset stage requests a lane
    for (int round = 0; round < 4; round++) begin
      for (int port = 0; port < PORTS; port++)
        stream_key[port] = stimulus.fresh_key(port, 16 + round);
      start = cycle + 4;
      for (int i = 0; i < 24; i++)
        for (int port = 0; port < PORTS; port++)
          void'(stimulus.push_insert(port, stream_key[port], 64'(2000 + 10 * i), start + 2 * i));
      wait_cycles(10 + 3 * round);
      if (round % 2 == 0)
        register_write(REG_TOLERANCE, 32'(30 + round));
      else
        register_write(REG_LANE_CONTROL + 16'(round), 32'd1);
      drain();
      for (int port = 0; port < PORTS; port++)
        void'(stimulus.push_probe(port, stream_key[port], 64'd2500, 0));
      drain();
    end

    // random traffic on every port
    repeat (24)
      key_pool.push_back(stimulus.fresh_key(stimulus.random_below(LANES), stimulus.random_below(SETS)));
    traffic_mode = TRAFFIC_RANDOM;
    valid_percent = 100;
    request_percent = 100;
    probe_lag = 60;
    wait_cycles(50);
    register_write(REG_TOLERANCE, 32'd8);
    register_write(REG_LANE_CONTROL + 16'd1, 32'd1);
    valid_percent = 50;
    register_write(REG_WINDOW_BASE_HI, 32'd0);
    register_write(REG_TOLERANCE, 32'd40);
    traffic_mode = TRAFFIC_NONE;
    drain_timed = 0;
    quiet_counters();
  endtask

  task automatic finish_run();
    drain();
    wait_ring_quiet();
    wait_cycles(20);
    if (stimulus.hand_result.size() != 0)
      fail($sformatf("%0d hand-checked probes never returned", stimulus.hand_result.size()));
    if (model.weak_check_failures != 0)
      fail($sformatf("%0d results broke the held-entry promise", model.weak_check_failures));
    if (2 * core_reset_cycles >= cycle || 2 * ring_reset_cycles >= ring_cycle)
      fail("a reset was low for half of the run or more");
    $display("test %s seed %0d: %0d cycles, %0d transfers, %0d results (%0d checked by hand), %0d replacements, %0d ring flits forwarded",
             test_name, seed, cycle, transfer_count, result_count, hand_checked, model.counter[COUNT_REPLACEMENTS],
             ring_forwarded);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin : main
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    ring_period_ns = 5.0;
    ring_phase_ns = 0.37 + 0.61 * (seed % 7);
    model = new();
    stimulus = new(seed);
    initialize();

    fork
      run_core_clock();
      run_ring_clock();
      run_core_loop();
      run_ring_loop();
      run_ring_host();
      begin
        #(WATCHDOG_NS);
        $display("BENCH FAIL: watchdog expired in test %s", test_name);
        stopped = 1;
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "directed": test_directed();
      "random": test_random();
      "registers": test_registers();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_reset": test_both_reset();
      "drain": test_drain();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
