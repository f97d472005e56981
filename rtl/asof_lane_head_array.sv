// The head array holds, for every set and way, the series' valid bit, ring
// head, fill count and older-block boundary, and for every set the insertion
// order of its ways. It takes the registered loop result of one insert a
// clock, a whole set at a time, and is read at two places: by an insert a
// clock ahead of its loop, and by the probe lookup. Flush and reset clear
// the valid bits and the insertion order only.
module asof_lane_head_array #(
  parameter int WAYS = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         flush_clear,

  input  logic [31:0]                  write_sets,
  input  logic [WAYS-1:0]              write_valid,
  input  logic [WAYS-1:0][2:0]         write_head,
  input  logic [WAYS-1:0][3:0]         write_fill,
  input  logic [WAYS-1:0][31:0]        write_older,
  input  logic [WAYS*(WAYS-1)/2-1:0]   write_order,

  input  logic [4:0]                   insert_set,
  output logic [WAYS-1:0]              insert_valid,
  output logic [WAYS-1:0][2:0]         insert_head,
  output logic [WAYS-1:0][3:0]         insert_fill,
  output logic [WAYS-1:0][31:0]        insert_older,
  output logic [WAYS*(WAYS-1)/2-1:0]   insert_order,

  input  logic [4:0]                   probe_set,
  output logic [WAYS-1:0]              probe_valid,
  output logic [WAYS-1:0][2:0]         probe_head,
  output logic [WAYS-1:0][3:0]         probe_fill,
  output logic [WAYS-1:0][31:0]        probe_older
);

  localparam int PAIRS = WAYS * (WAYS - 1) / 2;

  logic [WAYS-1:0]        valid_table [32];
  logic [WAYS-1:0][2:0]   head_table  [32];
  logic [WAYS-1:0][3:0]   fill_table  [32];
  logic [WAYS-1:0][31:0]  older_table [32];
  logic [PAIRS-1:0]       order_table [32];

  for (genvar s = 0; s < 32; s++) begin : g_set
    logic                   set_clk;
    logic [WAYS-1:0]        valid_q;
    logic [WAYS-1:0][2:0]   head_q;
    logic [WAYS-1:0][3:0]   fill_q;
    logic [WAYS-1:0][31:0]  older_q;
    logic [PAIRS-1:0]       order_q;

    // series state
    asof_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_sets[s]),
      .scan_en   (scan_en),
      .gated_clk (set_clk)
    );

    always_ff @(posedge set_clk) begin
      head_q <= write_head;
      fill_q <= write_fill;
      older_q <= write_older;
    end

    // valid bits and insertion order
    always_ff @(posedge clk) begin
      if (!rst_n || flush_clear) begin
        valid_q <= '0;
        order_q <= '0;
      end else if (write_sets[s]) begin
        valid_q <= write_valid;
        order_q <= write_order;
      end
    end

    assign valid_table[s] = valid_q;
    assign head_table[s] = head_q;
    assign fill_table[s] = fill_q;
    assign older_table[s] = older_q;
    assign order_table[s] = order_q;
  end

  // insert read
  assign insert_valid = valid_table[insert_set];
  assign insert_head = head_table[insert_set];
  assign insert_fill = fill_table[insert_set];
  assign insert_older = older_table[insert_set];
  assign insert_order = order_table[insert_set];

  // probe read
  assign probe_valid = valid_table[probe_set];
  assign probe_head = head_table[probe_set];
  assign probe_fill = fill_table[probe_set];
  assign probe_older = older_table[probe_set];

endmodule
