// Requests waiting at the engine's ports, hand-written expectations and the random source
class asof_tb_stimulus;

  typedef struct {
    bit [63:0] key;
    bit [63:0] ts;
    bit [15:0] tag;
    bit [31:0] row;
    longint release_cycle;
  } stimulus_t;

  typedef struct {
    bit [2:0] status;
    bit [31:0] row;
    bit [31:0] delta;
  } hand_result_t;

  localparam int PORTS = asof_tb_pkg::PORTS;

  stimulus_t probe_source [PORTS][$];
  stimulus_t insert_source [PORTS][$];
  hand_result_t hand_result [bit [15:0]];
  bit [15:0] next_tag;
  bit [31:0] next_row;
  bit [63:0] random_state;

  function new(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
    next_tag = 16'h0100;
    next_row = 32'h0001_0000;
  endfunction

  // xorshift, independent of the simulator's own generator
  function bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function int random_below(int limit);
    bit [63:0] value;
    value = random64();
    return int'(value[62:32] % limit);
  endfunction

  function bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function bit [63:0] fresh_key(int lane, int set);
    return asof_ref_model::key_for(lane, set, random64());
  endfunction

  function bit [15:0] push_probe(int port, bit [63:0] key, bit [63:0] ts, longint release_cycle);
    stimulus_t stimulus;
    stimulus.key = key;
    stimulus.ts = ts;
    stimulus.tag = next_tag;
    next_tag++;
    stimulus.row = '0;
    stimulus.release_cycle = release_cycle;
    probe_source[port].push_back(stimulus);
    return stimulus.tag;
  endfunction

  function bit [31:0] push_insert(int port, bit [63:0] key, bit [63:0] ts, longint release_cycle);
    stimulus_t stimulus;
    stimulus.key = key;
    stimulus.ts = ts;
    stimulus.tag = '0;
    stimulus.row = next_row;
    next_row++;
    stimulus.release_cycle = release_cycle;
    insert_source[port].push_back(stimulus);
    return stimulus.row;
  endfunction

  // A probe whose result the test also states by hand
  function void expect_probe(int port, bit [63:0] key, bit [63:0] ts, longint release_cycle, bit [2:0] status,
                             bit [31:0] row, bit [31:0] delta);
    bit [15:0] tag;
    tag = push_probe(port, key, ts, release_cycle);
    hand_result[tag] = '{status: status, row: row, delta: delta};
  endfunction

  function bit empty();
    for (int port = 0; port < PORTS; port++)
      if (probe_source[port].size() != 0 || insert_source[port].size() != 0)
        return 0;
    return 1;
  endfunction

endclass
