// Event counters. Each cycle's increments are registered first. A counter is
// kept as two 24-bit halves with the carry between them registered, so its value
// is {high + carry, low}; the register block adds the carry when it reads.
module asof_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  event_probe_accept,
  input  logic [3:0]  event_insert_accept,
  input  logic [3:0]  event_insert_drop,
  input  logic        event_stall,
  input  logic [3:0]  event_replace,
  input  logic [3:0]  result_valid,
  input  logic [2:0]  result_status [4],

  output logic [23:0] count_low [10],
  output logic [23:0] count_high [10],
  output logic [9:0]  count_carry
);

  localparam int COUNTERS = 10;

  // Status codes
  localparam logic [2:0] STATUS_HIT = 3'd0;
  localparam logic [2:0] STATUS_STALE = 3'd1;
  localparam logic [2:0] STATUS_NO_SERIES = 3'd2;
  localparam logic [2:0] STATUS_BEFORE_HISTORY = 3'd3;
  localparam logic [2:0] STATUS_OUT_OF_WINDOW = 3'd4;

  function automatic logic [2:0] ones(input logic [3:0] bits);
    ones = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // Results by status
  logic [3:0] hit;
  logic [3:0] stale;
  logic [3:0] no_series;
  logic [3:0] before_history;
  logic [3:0] out_of_window;

  for (genvar lane = 0; lane < 4; lane++) begin : g_status
    assign hit[lane] = result_valid[lane] & (result_status[lane] == STATUS_HIT);
    assign stale[lane] = result_valid[lane] & (result_status[lane] == STATUS_STALE);
    assign no_series[lane] = result_valid[lane] & (result_status[lane] == STATUS_NO_SERIES);
    assign before_history[lane] = result_valid[lane] & (result_status[lane] == STATUS_BEFORE_HISTORY);
    assign out_of_window[lane] = result_valid[lane] & (result_status[lane] == STATUS_OUT_OF_WINDOW);
  end

  // Increments this cycle
  logic [2:0] increment [COUNTERS];

  assign increment[0] = ones(event_probe_accept);
  assign increment[1] = ones(event_insert_accept);
  assign increment[2] = ones(hit);
  assign increment[3] = ones(stale);
  assign increment[4] = ones(no_series);
  assign increment[5] = ones(before_history);
  assign increment[6] = ones(out_of_window);
  assign increment[7] = ones(event_insert_drop);
  assign increment[8] = ones(event_replace);
  assign increment[9] = {2'b00, event_stall};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [2:0]  increment_reg;
    logic [23:0] low;
    logic [23:0] high;
    logic        carry;
    logic        count_clock;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        increment_reg <= 3'd0;
      end else begin
        increment_reg <= increment[index];
      end
    end

    // The clock runs during reset so that the counter clears
    asof_clock_gate u_count_gate (
      .clk       (clk),
      .enable    ((increment_reg != 3'd0) | carry | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (!rst_n) begin
        low <= 24'd0;
        carry <= 1'b0;
        high <= 24'd0;
      end else begin
        {carry, low} <= {1'b0, low} + 25'(increment_reg);
        high <= high + 24'(carry);
      end
    end

    assign count_low[index] = low;
    assign count_high[index] = high;
    assign count_carry[index] = carry;
  end

endmodule
