// Two-flop synchronizer for one level signal
module asof_sync (
  input  logic clk,
  input  logic level_in,
  output logic level_out
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= level_in;
    level_out <= first_stage;
  end

endmodule
