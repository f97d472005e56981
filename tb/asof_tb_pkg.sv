// Shared types and constants of the engine testbench
package asof_tb_pkg;

  localparam int PORTS = 4;
  localparam int LANES = 4;
  localparam int SETS = 32;
  localparam int WAYS = 3;
  localparam int POSITIONS = 8;
  localparam int COUNTERS = 10;

  // result status codes
  localparam bit [2:0] STATUS_HIT = 3'd0;
  localparam bit [2:0] STATUS_STALE = 3'd1;
  localparam bit [2:0] STATUS_NO_SERIES = 3'd2;
  localparam bit [2:0] STATUS_BEFORE_HISTORY = 3'd3;
  localparam bit [2:0] STATUS_OUT_OF_WINDOW = 3'd4;

  // counter indices
  localparam int COUNT_PROBES_ACCEPTED = 0;
  localparam int COUNT_INSERTS_ACCEPTED = 1;
  localparam int COUNT_HITS = 2;
  localparam int COUNT_STALE = 3;
  localparam int COUNT_NO_SERIES = 4;
  localparam int COUNT_BEFORE_HISTORY = 5;
  localparam int COUNT_OUT_OF_WINDOW = 6;
  localparam int COUNT_INSERTS_DROPPED = 7;
  localparam int COUNT_REPLACEMENTS = 8;
  localparam int COUNT_STALL_CYCLES = 9;

  // register addresses
  localparam bit [15:0] REG_WINDOW_BASE_LO = 16'h0000;
  localparam bit [15:0] REG_WINDOW_BASE_HI = 16'h0001;
  localparam bit [15:0] REG_TOLERANCE = 16'h0002;
  localparam bit [15:0] REG_LANE_CONTROL = 16'h0004;
  localparam bit [15:0] REG_COUNTER = 16'h0010;

  // ring opcodes and response status
  localparam bit [1:0] OPCODE_READ = 2'd0;
  localparam bit [1:0] OPCODE_WRITE = 2'd1;
  localparam bit [1:0] OPCODE_RESPONSE = 2'd2;
  localparam bit [1:0] OPCODE_RESERVED = 2'd3;
  localparam bit [1:0] RING_OK = 2'd0;
  localparam bit [1:0] RING_ADDRESS_ERROR = 2'd1;
  localparam bit [1:0] RING_BUSY = 2'd2;
  localparam bit [1:0] RING_RESET = 2'd3;

  // one probe or insert, from its transfer to its grant
  typedef struct {
    bit is_probe;
    int port;
    bit [63:0] key;
    bit [63:0] ts;
    bit [15:0] tag;
    bit [31:0] row;
    longint accept_edge;
    int epoch;
    bit [31:0] offset;
    bit outside;
    int lane;
    int set;
    bit [31:0] tolerance;
  } request_t;

  // one expected result at a result port
  typedef struct {
    longint due_cycle;
    longint accept_edge;
    bit [63:0] key;
    bit [31:0] offset;
    bit [15:0] tag;
    bit [31:0] row;
    bit [31:0] delta;
    bit [2:0] status;
  } result_t;

  function automatic bit [63:0] ring_flit(bit [3:0] hop, bit [1:0] opcode, bit [1:0] status, bit [15:0] address,
                                          bit [31:0] data);
    return {hop, opcode, status, 8'h00, address, data};
  endfunction

  function automatic string status_name(bit [2:0] status);
    case (status)
      STATUS_HIT: return "HIT";
      STATUS_STALE: return "STALE";
      STATUS_NO_SERIES: return "NO_SERIES";
      STATUS_BEFORE_HISTORY: return "BEFORE_HISTORY";
      STATUS_OUT_OF_WINDOW: return "OUT_OF_WINDOW";
      default: return "ILLEGAL";
    endcase
  endfunction

endpackage
