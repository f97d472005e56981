module asof_lane_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] tolerance,

  input  logic        search_valid,
  input  logic [31:0] search_offset,
  input  logic [15:0] search_tag,
  input  logic [1:0]  search_port,
  input  logic        search_outside,
  input  logic        search_matched,
  input  logic        search_found,
  input  logic [63:0] search_entry,

  output logic        result_valid,
  output logic [1:0]  result_port,
  output logic [15:0] result_tag,
  output logic [31:0] result_row,
  output logic [31:0] result_delta,
  output logic [2:0]  result_status
);

  localparam logic [2:0] STATUS_HIT = 3'd0;
  localparam logic [2:0] STATUS_STALE = 3'd1;
  localparam logic [2:0] STATUS_NO_SERIES = 3'd2;
  localparam logic [2:0] STATUS_BEFORE_HISTORY = 3'd3;
  localparam logic [2:0] STATUS_OUT_OF_WINDOW = 3'd4;

  // delta and status
  logic [31:0] delta;
  logic        answered;
  logic [2:0]  status;

  assign delta = search_offset - search_entry[63:32];
  assign answered = !search_outside && search_matched && search_found;

  always_comb begin
    if (search_outside) begin
      status = STATUS_OUT_OF_WINDOW;
    end else if (!search_matched) begin
      status = STATUS_NO_SERIES;
    end else if (!search_found) begin
      status = STATUS_BEFORE_HISTORY;
    end else if (delta <= tolerance) begin
      status = STATUS_HIT;
    end else begin
      status = STATUS_STALE;
    end
  end

  // Every field is zero while the result is not valid. The reset clears the
  // fields through the valid term on its first edge.
  logic valid_next;

  assign valid_next = rst_n && search_valid;

  always_ff @(posedge clk) begin
    result_valid <= valid_next;
    result_port <= valid_next ? search_port : '0;
    result_tag <= valid_next ? search_tag : '0;
    result_row <= (valid_next && answered) ? search_entry[31:0] : '0;
    result_delta <= (valid_next && answered) ? delta : '0;
    result_status <= valid_next ? status : '0;
  end

endmodule
