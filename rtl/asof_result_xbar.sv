// Result crossbar: each lane's result goes to the result port that sent the probe,
// through one register per port. A port gets at most one result a cycle because
// every lane has the same latency. Outputs are forced to zero while the valid
// output is low, which includes the cycle in which the core reset asserts.
module asof_result_xbar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  lane_valid,
  input  logic [1:0]  lane_port [4],
  input  logic [15:0] lane_tag [4],
  input  logic [31:0] lane_row [4],
  input  logic [31:0] lane_delta [4],
  input  logic [2:0]  lane_status [4],

  output logic [3:0]  result_valid,
  output logic [15:0] result_tag [4],
  output logic [31:0] result_row [4],
  output logic [31:0] result_delta [4],
  output logic [2:0]  result_status [4]
);

  localparam int WIDTH = 83;

  logic [3:0]       valid_reg;
  logic [WIDTH-1:0] lane_data [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_data[lane] = {lane_tag[lane], lane_row[lane], lane_delta[lane], lane_status[lane]};
  end

  for (genvar port = 0; port < 4; port++) begin : g_port
    logic [3:0]       select;
    logic [WIDTH-1:0] selected;
    logic [WIDTH-1:0] data_reg;
    logic             data_clock;

    // Lanes carrying this port
    for (genvar lane = 0; lane < 4; lane++) begin : g_select
      assign select[lane] = lane_valid[lane] & (lane_port[lane] == 2'(port));
    end

    always_comb begin
      selected = '0;
      for (int lane = 0; lane < 4; lane++) begin
        selected = selected | (lane_data[lane] & {WIDTH{select[lane]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_reg[port] <= 1'b0;
      end else begin
        valid_reg[port] <= |select;
      end
    end

    asof_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (|select),
      .scan_en   (scan_en),
      .gated_clk (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data_reg <= selected;
    end

    // Port outputs
    logic [WIDTH-1:0] gated_data;

    assign result_valid[port] = valid_reg[port] & rst_n;
    assign gated_data = data_reg & {WIDTH{result_valid[port]}};
    assign {result_tag[port], result_row[port], result_delta[port], result_status[port]} = gated_data;
  end

endmodule
