// Cycle model of the engine: distributor grant rule, lane store, counters and registers
class asof_ref_model;

  typedef asof_tb_pkg::request_t request_t;
  typedef asof_tb_pkg::result_t result_t;

  localparam int PORTS = asof_tb_pkg::PORTS;
  localparam int LANES = asof_tb_pkg::LANES;
  localparam int SETS = asof_tb_pkg::SETS;
  localparam int WAYS = asof_tb_pkg::WAYS;
  localparam int POSITIONS = asof_tb_pkg::POSITIONS;
  localparam int COUNTERS = asof_tb_pkg::COUNTERS;
  localparam int HISTORY = 8;

  // registers
  bit [63:0] base;
  bit [31:0] staged_high;
  bit [31:0] tolerance;
  int epoch;

  // distributor queues, head first (stage B, then the skid buffer)
  request_t probe_queue[PORTS][$];
  request_t insert_queue[PORTS][$];
  int probe_pointer[LANES];
  int insert_pointer[LANES];
  bit [LANES-1:0] flush_pending;
  int flush_epoch;

  // lane store
  bit way_valid[LANES][SETS][WAYS];
  bit [63:0] way_key[LANES][SETS][WAYS];
  int way_head[LANES][SETS][WAYS];
  int way_fill[LANES][SETS][WAYS];
  bit [31:0] newer_boundary[LANES][SETS][WAYS];
  bit [31:0] older_boundary[LANES][SETS][WAYS];
  bit [31:0] entry_offset[LANES][SETS][WAYS][POSITIONS];
  bit [31:0] entry_row[LANES][SETS][WAYS][POSITIONS];
  longint insert_stamp[LANES][SETS][WAYS];
  longint stamp_counter;

  // Latest inserts of each series since its allocation, oldest first. These are fixed arrays rather than
  // queues because Verilator applies a queue method on an element of an array sized three (not a power
  // of two) to a copy, which left every history one entry long.
  bit [31:0] history_offset[LANES][SETS][WAYS][HISTORY];
  bit [31:0] history_row[LANES][SETS][WAYS][HISTORY];
  int history_count[LANES][SETS][WAYS];

  // results in flight, per port in grant order
  result_t result_queue[PORTS][$];

  longint unsigned counter[COUNTERS];
  int weak_check_failures;

  function new();
    weak_check_failures = 0;
    stamp_counter = 0;
    reset();
  endfunction

  // Core reset: everything in flight is dropped, the macros keep their contents
  function void reset();
    base = '0;
    staged_high = '0;
    tolerance = '1;
    epoch = 0;
    flush_pending = '0;
    flush_epoch = 0;
    for (int port = 0; port < PORTS; port++) begin
      probe_queue[port].delete();
      insert_queue[port].delete();
      result_queue[port].delete();
    end
    for (int lane = 0; lane < LANES; lane++) begin
      probe_pointer[lane] = 0;
      insert_pointer[lane] = 0;
      flush_lane(lane);
    end
    for (int k = 0; k < COUNTERS; k++)
      counter[k] = 0;
  endfunction

  // Hash
  static function bit [6:0] hash(bit [63:0] key);
    bit [6:0] folded;
    folded = '0;
    for (int j = 0; j < 64; j++)
      folded[j % 7] ^= key[j];
    return folded;
  endfunction

  static function int lane_of(bit [63:0] key);
    bit [6:0] folded;
    folded = hash(key);
    return int'(folded[1:0]);
  endfunction

  static function int set_of(bit [63:0] key);
    bit [6:0] folded;
    folded = hash(key);
    return int'(folded[6:2]);
  endfunction

  // A key near the given one that hashes to this lane and set
  static function bit [63:0] key_for(int lane, int set, bit [63:0] start_key);
    bit [6:0] target;
    bit [6:0] folded;
    target = {set[4:0], lane[1:0]};
    folded = hash(start_key);
    return start_key ^ {57'd0, folded ^ target};
  endfunction

  // Transfer at an edge
  function void accept(bit is_probe, int port, bit [63:0] key, bit [63:0] ts, bit [15:0] tag, bit [31:0] row,
                       longint accept_edge);
    request_t request;
    bit [63:0] difference;
    request.is_probe = is_probe;
    request.port = port;
    request.key = key;
    request.ts = ts;
    request.tag = tag;
    request.row = row;
    request.accept_edge = accept_edge;
    request.epoch = epoch;
    request.tolerance = tolerance;
    difference = ts - base;
    request.offset = difference[31:0];
    request.outside = (ts < base) || (difference[63:32] != 0);
    request.lane = lane_of(key);
    request.set = set_of(key);
    if (is_probe) begin
      probe_queue[port].push_back(request);
      counter[asof_tb_pkg::COUNT_PROBES_ACCEPTED]++;
    end else begin
      insert_queue[port].push_back(request);
      counter[asof_tb_pkg::COUNT_INSERTS_ACCEPTED]++;
    end
  endfunction

  // Skid-buffer entries after the edge that starts this cycle (the head sits in stage B once it is a cycle old)
  function int skid_entries(bit is_probe, int port, longint cycle);
    int entries;
    if (is_probe) begin
      entries = probe_queue[port].size();
      if (entries > 0 && probe_queue[port][0].accept_edge <= cycle - 1)
        entries--;
    end else begin
      entries = insert_queue[port].size();
      if (entries > 0 && insert_queue[port][0].accept_edge <= cycle - 1)
        entries--;
    end
    return entries;
  endfunction

  function bit ready(bit is_probe, int port, longint cycle);
    return skid_entries(is_probe, port, cycle) < 2;
  endfunction

  function bit idle();
    for (int port = 0; port < PORTS; port++)
      if (probe_queue[port].size() != 0 || insert_queue[port].size() != 0 || result_queue[port].size() != 0)
        return 0;
    return 1;
  endfunction

  function bit old_epoch_queued(int limit);
    for (int port = 0; port < PORTS; port++) begin
      for (int i = 0; i < probe_queue[port].size(); i++)
        if (probe_queue[port][i].epoch < limit)
          return 1;
      for (int i = 0; i < insert_queue[port].size(); i++)
        if (insert_queue[port][i].epoch < limit)
          return 1;
    end
    return 0;
  endfunction

  // Arbitration of cycle c, with its lane effects; results are due in cycle c+9
  function void arbitrate(longint cycle);
    int probe_grant[LANES];
    int insert_grant[LANES];
    bit insert_drop[PORTS];
    bit stall;
    request_t request;
    result_t result;

    if (flush_pending != 0 && !old_epoch_queued(flush_epoch)) begin
      for (int lane = 0; lane < LANES; lane++)
        if (flush_pending[lane])
          flush_lane(lane);
      flush_pending = '0;
    end

    stall = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      probe_grant[lane] = -1;
      insert_grant[lane] = -1;
    end

    // insert crossbar
    for (int port = 0; port < PORTS; port++) begin
      insert_drop[port] = 0;
      if (insert_queue[port].size() != 0 && insert_queue[port][0].accept_edge <= cycle - 1 &&
          insert_queue[port][0].outside)
        insert_drop[port] = 1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < PORTS; k++) begin
        int port;
        port = (insert_pointer[lane] + k) % PORTS;
        if (insert_queue[port].size() != 0 && insert_queue[port][0].accept_edge <= cycle - 1 &&
            !insert_queue[port][0].outside && insert_queue[port][0].lane == lane) begin
          if (insert_grant[lane] < 0)
            insert_grant[lane] = port;
          else
            stall = 1;
        end
      end
      if (insert_grant[lane] >= 0)
        insert_pointer[lane] = (insert_grant[lane] + 1) % PORTS;
    end

    // probe crossbar
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < PORTS; k++) begin
        int port;
        port = (probe_pointer[lane] + k) % PORTS;
        if (probe_queue[port].size() != 0 && probe_queue[port][0].accept_edge <= cycle - 1 &&
            probe_queue[port][0].lane == lane) begin
          if (probe_grant[lane] < 0)
            probe_grant[lane] = port;
          else
            stall = 1;
        end
      end
      if (probe_grant[lane] >= 0)
        probe_pointer[lane] = (probe_grant[lane] + 1) % PORTS;
    end

    // lanes: the insert of a grant cycle is seen by the probe of the same cycle
    for (int lane = 0; lane < LANES; lane++) begin
      if (insert_grant[lane] >= 0) begin
        request = insert_queue[insert_grant[lane]].pop_front();
        lane_insert(request.lane, request.set, request.key, request.offset, request.row);
      end
      if (probe_grant[lane] >= 0) begin
        request = probe_queue[probe_grant[lane]].pop_front();
        result = lane_probe(request);
        result.due_cycle = cycle + 9;
        result_queue[request.port].push_back(result);
      end
    end

    for (int port = 0; port < PORTS; port++)
      if (insert_drop[port]) begin
        void'(insert_queue[port].pop_front());
        counter[asof_tb_pkg::COUNT_INSERTS_DROPPED]++;
      end

    if (stall)
      counter[asof_tb_pkg::COUNT_STALL_CYCLES]++;
  endfunction

  // Flush: valid bits and set state only
  function void flush_lane(int lane);
    for (int set = 0; set < SETS; set++)
      for (int way = 0; way < WAYS; way++) begin
        way_valid[lane][set][way] = 0;
        insert_stamp[lane][set][way] = 0;
        history_count[lane][set][way] = 0;
      end
  endfunction

  function void lane_insert(int lane, int set, bit [63:0] key, bit [31:0] offset, bit [31:0] row);
    int way;
    bit hit;
    int position;

    // way choice
    way = -1;
    hit = 0;
    for (int w = 0; w < WAYS; w++)
      if (way < 0 && way_valid[lane][set][w] && way_key[lane][set][w] == key) begin
        way = w;
        hit = 1;
      end
    if (way < 0)
      for (int w = 0; w < WAYS; w++)
        if (way < 0 && !way_valid[lane][set][w])
          way = w;
    if (way < 0) begin
      way = 0;
      for (int w = 1; w < WAYS; w++)
        if (insert_stamp[lane][set][w] < insert_stamp[lane][set][way])
          way = w;
      counter[asof_tb_pkg::COUNT_REPLACEMENTS]++;
    end
    stamp_counter++;
    insert_stamp[lane][set][way] = stamp_counter;

    if (!hit) begin
      way_valid[lane][set][way] = 1;
      way_key[lane][set][way] = key;
      entry_offset[lane][set][way][0] = offset;
      entry_row[lane][set][way][0] = row;
      way_head[lane][set][way] = 1;
      way_fill[lane][set][way] = 1;
      newer_boundary[lane][set][way] = offset;
      history_count[lane][set][way] = 0;
    end else begin
      position = way_head[lane][set][way];
      entry_offset[lane][set][way][position] = offset;
      entry_row[lane][set][way][position] = row;
      way_head[lane][set][way] = (position + 1) % POSITIONS;
      if (way_fill[lane][set][way] < POSITIONS)
        way_fill[lane][set][way]++;
      if (position == 0 || position == 4) begin
        older_boundary[lane][set][way] = newer_boundary[lane][set][way];
        newer_boundary[lane][set][way] = offset;
      end
    end

    if (history_count[lane][set][way] == HISTORY) begin
      for (int i = 1; i < HISTORY; i++) begin
        history_offset[lane][set][way][i - 1] = history_offset[lane][set][way][i];
        history_row[lane][set][way][i - 1] = history_row[lane][set][way][i];
      end
      history_count[lane][set][way]--;
    end
    history_offset[lane][set][way][history_count[lane][set][way]] = offset;
    history_row[lane][set][way][history_count[lane][set][way]] = row;
    history_count[lane][set][way]++;
  endfunction

  function result_t lane_probe(request_t request);
    result_t result;
    int lane;
    int set;
    int way;
    int head;
    int fill;
    int last;
    int newer_block;
    int before_head;
    bit older_exists;
    bit after_exists;
    int first;
    int final_position;
    int found;
    bit [31:0] time_offset;

    lane = request.lane;
    set = request.set;
    time_offset = request.offset;
    result.accept_edge = request.accept_edge;
    result.key = request.key;
    result.offset = request.offset;
    result.tag = request.tag;
    result.row = '0;
    result.delta = '0;

    if (request.outside) begin
      result.status = asof_tb_pkg::STATUS_OUT_OF_WINDOW;
      return result;
    end

    way = -1;
    for (int w = 0; w < WAYS; w++)
      if (way < 0 && way_valid[lane][set][w] && way_key[lane][set][w] == request.key)
        way = w;
    if (way < 0) begin
      result.status = asof_tb_pkg::STATUS_NO_SERIES;
      return result;
    end

    // block choice
    head = way_head[lane][set][way];
    fill = way_fill[lane][set][way];
    last = (head + POSITIONS - 1) % POSITIONS;
    newer_block = last / 4;
    before_head = last % 4 + 1;
    older_exists = fill > before_head;
    after_exists = (fill == POSITIONS) && (before_head < 4);
    first = 0;
    final_position = -1;
    if (time_offset >= newer_boundary[lane][set][way]) begin
      first = newer_block * 4;
      final_position = newer_block * 4 + before_head - 1;
    end else if (older_exists && time_offset >= older_boundary[lane][set][way]) begin
      first = (1 - newer_block) * 4;
      final_position = first + 3;
    end else if (after_exists) begin
      first = newer_block * 4 + before_head;
      final_position = newer_block * 4 + 3;
    end

    // latest entry at or before the probe time
    found = -1;
    for (int position = final_position; position >= first; position--)
      if (found < 0 && entry_offset[lane][set][way][position] <= time_offset)
        found = position;
    if (found < 0) begin
      result.status = asof_tb_pkg::STATUS_BEFORE_HISTORY;
      return result;
    end

    result.row = entry_row[lane][set][way][found];
    result.delta = time_offset - entry_offset[lane][set][way][found];
    result.status = (result.delta <= request.tolerance) ? asof_tb_pkg::STATUS_HIT : asof_tb_pkg::STATUS_STALE;

    // weaker promise, kept for series whose timestamps decrease
    begin
      bit held;
      held = 0;
      for (int i = 0; i < history_count[lane][set][way]; i++)
        if (history_row[lane][set][way][i] == result.row && history_offset[lane][set][way][i] <= time_offset &&
            time_offset - history_offset[lane][set][way][i] == result.delta)
          held = 1;
      if (!held)
        weak_check_failures++;
    end
    return result;
  endfunction

  // Count a result as it leaves its port
  function void retire(bit [2:0] status);
    if (status == asof_tb_pkg::STATUS_HIT)
      counter[asof_tb_pkg::COUNT_HITS]++;
    else if (status == asof_tb_pkg::STATUS_STALE)
      counter[asof_tb_pkg::COUNT_STALE]++;
    else if (status == asof_tb_pkg::STATUS_NO_SERIES)
      counter[asof_tb_pkg::COUNT_NO_SERIES]++;
    else if (status == asof_tb_pkg::STATUS_BEFORE_HISTORY)
      counter[asof_tb_pkg::COUNT_BEFORE_HISTORY]++;
    else
      counter[asof_tb_pkg::COUNT_OUT_OF_WINDOW]++;
  endfunction

  // Registers
  static function bit address_valid(bit [15:0] address);
    return address <= 16'h0002 || (address >= 16'h0004 && address <= 16'h0007) ||
           (address >= 16'h0010 && address <= 16'h0023);
  endfunction

  static function bit address_writable(bit [15:0] address);
    return address <= 16'h0002 || (address >= 16'h0004 && address <= 16'h0007);
  endfunction

  // Takes effect once the engine has stopped: new transfers see it at once, lanes flush once older requests are gone
  function void register_write(bit [15:0] address, bit [31:0] data);
    epoch++;
    if (address == asof_tb_pkg::REG_WINDOW_BASE_LO) begin
      base = {staged_high, data};
      flush_pending = '1;
      flush_epoch = epoch;
    end else if (address == asof_tb_pkg::REG_WINDOW_BASE_HI) begin
      staged_high = data;
    end else if (address == asof_tb_pkg::REG_TOLERANCE) begin
      tolerance = data;
    end else if (address >= asof_tb_pkg::REG_LANE_CONTROL && address <= asof_tb_pkg::REG_LANE_CONTROL + 3) begin
      if (data[0]) begin
        flush_pending[address - asof_tb_pkg::REG_LANE_CONTROL] = 1;
        flush_epoch = epoch;
      end
    end
  endfunction

  // Read value of a register other than a counter
  function bit [31:0] register_value(bit [15:0] address);
    if (address == asof_tb_pkg::REG_WINDOW_BASE_LO)
      return base[31:0];
    if (address == asof_tb_pkg::REG_WINDOW_BASE_HI)
      return base[63:32];
    if (address == asof_tb_pkg::REG_TOLERANCE)
      return tolerance;
    return '0;
  endfunction

endclass
