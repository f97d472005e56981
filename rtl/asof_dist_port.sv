// One distributor input port: a two-entry skid buffer (stage A) and the offset
// stage (stage B). Entry 0 of the skid buffer is always the head, so stage B
// computes the window offset, the window check and the key hash straight from a
// register. The ready register falls when both entries are held after an edge.
module asof_dist_port #(
  parameter int EXTRA_WIDTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [31:0]            base_low,
  input  logic [31:0]            base_high,
  input  logic [32:0]            base_high_next,
  input  logic                   cfg_hold,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [63:0]            in_key,
  input  logic [63:0]            in_ts,
  input  logic [EXTRA_WIDTH-1:0] in_extra,

  input  logic                   head_release,
  output logic                   head_valid,
  output logic [63:0]            head_key,
  output logic [31:0]            head_offset,
  output logic [4:0]             head_set,
  output logic [1:0]             head_lane,
  output logic                   head_outside,
  output logic [EXTRA_WIDTH-1:0] head_extra,

  output logic                   accept,
  output logic                   empty_next
);

  localparam int ENTRY_WIDTH = 128 + EXTRA_WIDTH;

  logic                   ready_reg;
  logic [1:0]             count;
  logic [1:0]             count_next;
  logic [ENTRY_WIDTH-1:0] entry0;
  logic [ENTRY_WIDTH-1:0] entry1;
  logic [ENTRY_WIDTH-1:0] in_entry;
  logic                   pop;
  logic                   load_entry0;
  logic                   load_entry1;
  logic                   head_valid_next;
  logic                   entry0_clock;
  logic                   entry1_clock;
  logic                   head_clock;

  // Ready and transfer. The reset gate on ready only has to stop the sender,
  // because every state register clears on an edge inside the reset.
  assign in_ready = ready_reg & rst_n;
  assign accept = in_valid & ready_reg;
  assign in_entry = {in_key, in_ts, in_extra};

  // Stage B takes the head when it is empty or leaving
  assign pop = (count != 2'd0) & (~head_valid | head_release);

  // Occupancy
  always_comb begin
    count_next = count;
    if (accept & ~pop) begin
      count_next = count + 2'd1;
    end else if (pop & ~accept) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      ready_reg <= 1'b0;
    end else begin
      count <= count_next;
      ready_reg <= (count_next != 2'd2) & ~cfg_hold;
    end
  end

  // Skid buffer entries
  assign load_entry0 = (accept & (count == 2'd0)) | (accept & pop & (count == 2'd1)) | (pop & (count == 2'd2));
  // Entry 1 also loads when the head leaves on the same edge, because it then
  // holds nothing; that keeps the grant off its clock enable
  assign load_entry1 = accept & (count == 2'd1);

  asof_clock_gate u_entry0_gate (
    .clk       (clk),
    .enable    (load_entry0),
    .scan_en   (scan_en),
    .gated_clk (entry0_clock)
  );

  asof_clock_gate u_entry1_gate (
    .clk       (clk),
    .enable    (load_entry1),
    .scan_en   (scan_en),
    .gated_clk (entry1_clock)
  );

  always_ff @(posedge entry0_clock) begin
    if (count == 2'd2) begin
      entry0 <= entry1;
    end else begin
      entry0 <= in_entry;
    end
  end

  always_ff @(posedge entry1_clock) begin
    entry1 <= in_entry;
  end

  // Offset stage
  logic [63:0]            a_key;
  logic [63:0]            a_ts;
  logic [EXTRA_WIDTH-1:0] a_extra;
  logic [32:0]            difference;
  logic                   same_high;
  logic                   next_high;
  logic                   outside;
  logic [6:0]             hash;

  assign a_key = entry0[ENTRY_WIDTH-1 -: 64];
  assign a_ts = entry0[EXTRA_WIDTH +: 64];
  assign a_extra = entry0[EXTRA_WIDTH-1:0];

  // The timestamp is inside the window when its high half equals the base's
  // and the low half does not borrow, or equals the base's plus one and does.
  // This needs only a 32-bit subtract next to two 32-bit compares.
  assign difference = {1'b0, a_ts[31:0]} - {1'b0, base_low};
  assign same_high = a_ts[63:32] == base_high;
  assign next_high = {1'b0, a_ts[63:32]} == base_high_next;
  assign outside = difference[32] ? ~next_high : ~same_high;

  // Key fold: hash bit i is the XOR of key bits j with j mod 7 == i
  always_comb begin
    hash = 7'd0;
    for (int j = 0; j < 64; j++) begin
      hash[j % 7] = hash[j % 7] ^ a_key[j];
    end
  end

  assign head_valid_next = pop | (head_valid & ~head_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
    end
  end

  asof_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_key <= a_key;
    head_offset <= difference[31:0];
    head_outside <= outside;
    head_lane <= hash[1:0];
    head_set <= hash[6:2];
    head_extra <= a_extra;
  end

  assign empty_next = (count_next == 2'd0) & ~head_valid_next;

endmodule
