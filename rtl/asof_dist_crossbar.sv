// One lane's side of a distributor crossbar: a round-robin arbiter over the four
// ports and the output register toward the lane. The first requesting port in the
// order pointer, pointer + 1, ... is granted, and the pointer then moves to the
// port after the granted one. The output register holds the granted request.
module asof_dist_crossbar #(
  parameter int WIDTH = 120
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [3:0]         request,
  input  logic [4*WIDTH-1:0] request_data,
  output logic [3:0]         grant,

  output logic               out_valid,
  output logic [WIDTH-1:0]   out_data
);

  logic [1:0]       pointer;
  logic [1:0]       granted_port;
  logic             any_request;
  logic [WIDTH-1:0] selected;
  logic             out_clock;

  // Round-robin choice
  always_comb begin
    granted_port = pointer;
    for (int step = 3; step >= 0; step--) begin
      if (request[2'(pointer + 2'(step))]) begin
        granted_port = 2'(pointer + 2'(step));
      end
    end
  end

  assign any_request = |request;

  always_comb begin
    grant = 4'd0;
    grant[granted_port] = any_request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
      out_valid <= 1'b0;
    end else begin
      if (any_request) begin
        pointer <= granted_port + 2'd1;
      end
      out_valid <= any_request;
    end
  end

  // The data multiplexer takes the encoded port, which keeps its large fan-out
  // off the one-hot grant that releases the ports' offset stages
  assign selected = request_data[granted_port*WIDTH +: WIDTH];

  asof_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (any_request),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= selected;
  end

endmodule
