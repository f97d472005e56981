// One copy of the directory: per set and way the series key (bits 63:0 of
// the way's word) and the newer block's boundary (bits 95:64). The record of
// a set is spread over as many 46-bit macros as it needs, and the bits past
// the record are written as zeros.
module asof_lane_directory #(
  parameter int WAYS = 2
) (
  input  logic                 clk,
  input  logic                 read_enable,
  input  logic [4:0]           read_set,
  output logic [96*WAYS-1:0]   read_record,
  input  logic                 write_enable,
  input  logic [4:0]           write_set,
  input  logic [96*WAYS-1:0]   write_record
);

  localparam int MACROS = (96 * WAYS + 45) / 46;

  logic [46*MACROS-1:0] padded_write;
  logic [46*MACROS-1:0] padded_read;

  always_comb begin
    padded_write = '0;
    padded_write[96*WAYS-1:0] = write_record;
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    asof_dir_ram u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_set),
      .read_data     (padded_read[46*m +: 46]),
      .write_enable  (write_enable),
      .write_address (write_set),
      .write_data    (padded_write[46*m +: 46])
    );
  end

  assign read_record = padded_read[96*WAYS-1:0];

endmodule
