// The run memory holds eight entries per series as two blocks of four. The
// address is {set, way, block}, and macro e of a bank holds entry e of every
// block. A bank holds two ways, so more than two ways add banks, and the read
// bank is registered with the read to pick the data.
module asof_lane_run_memory #(
  parameter int WAYS = 2,
  parameter int ADDRESS_BITS = 7
) (
  input  logic                     clk,
  input  logic                     read_enable,
  input  logic [ADDRESS_BITS-1:0]  read_address,
  output logic [3:0][63:0]         read_entries,
  input  logic                     write_enable,
  input  logic [ADDRESS_BITS-1:0]  write_address,
  input  logic [1:0]               write_entry,
  input  logic [63:0]              write_data
);

  localparam int BANKS = (WAYS + 1) / 2;

  logic [6:0] read_row;
  logic [6:0] write_row;

  logic [BANKS-1:0] read_banks;
  logic [BANKS-1:0] write_banks;

  logic [BANKS-1:0][3:0][63:0] bank_entries;

  // macro row is {set, lowest way bit, block}
  assign read_row = {read_address[ADDRESS_BITS-1 -: 5], read_address[1:0]};
  assign write_row = {write_address[ADDRESS_BITS-1 -: 5], write_address[1:0]};

  if (BANKS == 1) begin : g_one_bank
    assign read_banks = 1'b1;
    assign write_banks = 1'b1;
    assign read_entries = bank_entries[0];
  end else begin : g_banks
    localparam int BANK_BITS = ADDRESS_BITS - 7;

    logic [BANK_BITS-1:0] read_bank;
    logic [BANK_BITS-1:0] write_bank;
    logic [BANK_BITS-1:0] read_bank_q;

    assign read_bank = read_address[2 +: BANK_BITS];
    assign write_bank = write_address[2 +: BANK_BITS];

    for (genvar b = 0; b < BANKS; b++) begin : g_select
      assign read_banks[b] = (read_bank == BANK_BITS'(b));
      assign write_banks[b] = (write_bank == BANK_BITS'(b));
    end

    // bank of the data now at the macro outputs
    always_ff @(posedge clk) begin
      if (read_enable) begin
        read_bank_q <= read_bank;
      end
    end

    assign read_entries = bank_entries[read_bank_q];
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar e = 0; e < 4; e++) begin : g_entry
      asof_run_ram u_ram (
        .clk           (clk),
        .read_enable   (read_enable & read_banks[b]),
        .read_address  (read_row),
        .read_data     (bank_entries[b][e]),
        .write_enable  (write_enable & write_banks[b] & (write_entry == 2'(e))),
        .write_address (write_row),
        .write_data    (write_data)
      );
    end
  end

endmodule
