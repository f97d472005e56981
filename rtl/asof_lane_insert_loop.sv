// The insert loop takes one insert a clock and must finish its way choice in
// the clock after the directory read, with no stall for inserts to the same
// set. The two inserts ahead have not reached the directory yet, so the key
// is compared against the macro data and both of their records in parallel,
// and the set comparisons made a clock earlier pick the match bits. The way
// state is read from the head array a clock early, with the states of the
// two inserts ahead taken in where they have the same set, so that after the
// key compare the loop only selects among precomputed updates.
module asof_lane_insert_loop #(
  parameter int WAYS = 2,
  parameter int WAY_BITS = 1,
  parameter int ADDRESS_BITS = 7
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         flush_clear,

  input  logic                         insert_valid,
  input  logic [63:0]                  insert_key,
  input  logic [31:0]                  insert_offset,
  input  logic [4:0]                   insert_set,
  input  logic [31:0]                  insert_row,

  input  logic [96*WAYS-1:0]           directory_record,

  input  logic [WAYS-1:0]              state_valid,
  input  logic [WAYS-1:0][2:0]         state_head,
  input  logic [WAYS-1:0][3:0]         state_fill,
  input  logic [WAYS-1:0][31:0]        state_older,
  input  logic [WAYS*(WAYS-1)/2-1:0]   state_order,

  output logic [31:0]                  write_sets,
  output logic [WAYS-1:0]              write_valid,
  output logic [WAYS-1:0][2:0]         write_head,
  output logic [WAYS-1:0][3:0]         write_fill,
  output logic [WAYS-1:0][31:0]        write_older,
  output logic [WAYS*(WAYS-1)/2-1:0]   write_order,

  output logic                         loop_valid,
  output logic [4:0]                   loop_set,
  output logic                         record_valid,
  output logic [4:0]                   record_set,
  output logic [96*WAYS-1:0]           record,
  output logic [96*WAYS-1:0]           previous_record,

  output logic                         run_write_valid,
  output logic [ADDRESS_BITS-1:0]      run_write_address,
  output logic [1:0]                   run_write_entry,
  output logic [63:0]                  run_write_data,

  output logic                         event_replace
);

  localparam int PAIRS = WAYS * (WAYS - 1) / 2;

  // index of the order bit of ways i < j; set when j was inserted after i
  function automatic int pair_index(input int i, input int j);
    return i * WAYS - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  // edge 4: loop inputs
  logic                        valid_e4;
  logic [63:0]                 key_e4;
  logic [31:0]                 offset_e4;
  logic [4:0]                  set_e4;
  logic [31:0]                 row_e4;
  logic                        same_set_ahead_e4;
  logic                        same_set_second_e4;
  logic [WAYS-1:0]             valid_before_e4;
  logic [WAYS-1:0][2:0]        head_before_e4;
  logic [WAYS-1:0][3:0]        fill_before_e4;
  logic [WAYS-1:0][31:0]       older_before_e4;
  logic [PAIRS-1:0]            order_before_e4;

  // edge 5: loop results
  logic                        valid_e5;
  logic [4:0]                  set_e5;
  logic [96*WAYS-1:0]          record_e5;
  logic [WAYS-1:0]             valid_state_e5;
  logic [WAYS-1:0][2:0]        head_state_e5;
  logic [WAYS-1:0][3:0]        fill_state_e5;
  logic [WAYS-1:0][31:0]       older_state_e5;
  logic [PAIRS-1:0]            order_state_e5;
  logic [WAY_BITS-1:0]         way_e5;
  logic [2:0]                  position_e5;
  logic [31:0]                 offset_e5;
  logic [31:0]                 row_e5;

  // edge 6: record two ahead and run-memory write
  logic [96*WAYS-1:0]          record_e6;

  logic loop_clk;
  logic result_clk;
  logic write_clk;

  // stage clocks
  asof_clock_gate u_loop_gate (
    .clk       (clk),
    .enable    (insert_valid),
    .scan_en   (scan_en),
    .gated_clk (loop_clk)
  );

  asof_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (valid_e4),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  asof_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (valid_e5),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // edge 4 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e4 <= 1'b0;
    end else begin
      valid_e4 <= insert_valid;
    end
  end

  // The head array lags the loop by one clock, so the state of the insert
  // two ahead is taken from its loop result when it has the same set.
  logic same_set_second;

  assign same_set_second = valid_e5 && (set_e5 == insert_set);

  // A flush on this edge clears the head array and the loop results, so
  // neither is taken into the early state.
  always_ff @(posedge loop_clk) begin
    key_e4 <= insert_key;
    offset_e4 <= insert_offset;
    set_e4 <= insert_set;
    row_e4 <= insert_row;
    same_set_ahead_e4 <= valid_e4 && (set_e4 == insert_set);
    same_set_second_e4 <= same_set_second;
    valid_before_e4 <= flush_clear ? '0 : (same_set_second ? valid_state_e5 : state_valid);
    head_before_e4 <= same_set_second ? head_state_e5 : state_head;
    fill_before_e4 <= same_set_second ? fill_state_e5 : state_fill;
    older_before_e4 <= same_set_second ? older_state_e5 : state_older;
    order_before_e4 <= flush_clear ? '0 : (same_set_second ? order_state_e5 : state_order);
  end

  // current way state
  logic [WAYS-1:0]        way_valid;
  logic [WAYS-1:0][2:0]   way_head;
  logic [WAYS-1:0][3:0]   way_fill;
  logic [WAYS-1:0][31:0]  way_older;
  logic [PAIRS-1:0]       way_order;

  assign way_valid = same_set_ahead_e4 ? valid_state_e5 : valid_before_e4;
  assign way_head = same_set_ahead_e4 ? head_state_e5 : head_before_e4;
  assign way_fill = same_set_ahead_e4 ? fill_state_e5 : fill_before_e4;
  assign way_older = same_set_ahead_e4 ? older_state_e5 : older_before_e4;
  assign way_order = same_set_ahead_e4 ? order_state_e5 : order_before_e4;

  // updates for a hit, made before the key compare ends
  logic [WAYS-1:0][2:0] head_step;
  logic [WAYS-1:0][3:0] fill_step;
  logic [WAYS-1:0]      enters_block;

  for (genvar w = 0; w < WAYS; w++) begin : g_update
    assign head_step[w] = way_head[w] + 3'd1;
    assign fill_step[w] = (way_fill[w] == 4'd8) ? 4'd8 : way_fill[w] + 4'd1;
    assign enters_block[w] = (way_head[w][1:0] == 2'd0);
  end

  // victim for a miss: lowest invalid way, else least recently inserted
  logic [WAYS-1:0] first_invalid;
  logic [WAYS-1:0] least_recent;
  logic [WAYS-1:0] victim;
  logic            all_valid;

  always_comb begin
    first_invalid = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!way_valid[w]) begin
        first_invalid = '0;
        first_invalid[w] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      least_recent[w] = 1'b1;
      for (int v = 0; v < WAYS; v++) begin
        if (v > w) begin
          least_recent[w] &= way_order[pair_index(w, v)];
        end else if (v < w) begin
          least_recent[w] &= !way_order[pair_index(v, w)];
        end
      end
    end
  end

  assign all_valid = &way_valid;
  assign victim = all_valid ? least_recent : first_invalid;

  // key compares, against the macro and the two records ahead
  logic [WAYS-1:0] key_direct;
  logic [WAYS-1:0] key_ahead;
  logic [WAYS-1:0] key_second;
  logic [WAYS-1:0] key_equal;

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    assign key_direct[w] = (directory_record[96*w +: 64] == key_e4);
    assign key_ahead[w] = (record_e5[96*w +: 64] == key_e4);
    assign key_second[w] = (record_e6[96*w +: 64] == key_e4);
    assign key_equal[w] = same_set_ahead_e4 ? key_ahead[w] : (same_set_second_e4 ? key_second[w] : key_direct[w]);
  end

  // record of the set as the insert finds it
  logic [96*WAYS-1:0] source_record;

  assign source_record = same_set_ahead_e4 ? record_e5 : (same_set_second_e4 ? record_e6 : directory_record);

  // way choice
  logic [WAYS-1:0] hit_way;
  logic [WAYS-1:0] new_way;
  logic [WAYS-1:0] chosen_way;
  logic            hit;

  assign hit_way = way_valid & key_equal;
  assign hit = |hit_way;
  assign new_way = hit ? '0 : victim;
  assign chosen_way = hit_way | new_way;

  // new way state and record
  logic [WAYS-1:0]        valid_next;
  logic [WAYS-1:0][2:0]   head_next;
  logic [WAYS-1:0][3:0]   fill_next;
  logic [WAYS-1:0][31:0]  older_next;
  logic [PAIRS-1:0]       order_next;
  logic [96*WAYS-1:0]     record_next;

  for (genvar w = 0; w < WAYS; w++) begin : g_write
    logic [31:0] source_boundary;

    assign source_boundary = source_record[96*w + 64 +: 32];

    assign valid_next[w] = way_valid[w] | new_way[w];
    assign head_next[w] = hit_way[w] ? head_step[w] : (new_way[w] ? 3'd1 : way_head[w]);
    assign fill_next[w] = hit_way[w] ? fill_step[w] : (new_way[w] ? 4'd1 : way_fill[w]);
    assign older_next[w] = (hit_way[w] && enters_block[w]) ? source_boundary : way_older[w];

    assign record_next[96*w +: 64] = new_way[w] ? key_e4 : source_record[96*w +: 64];
    assign record_next[96*w + 64 +: 32] = (new_way[w] || (hit_way[w] && enters_block[w])) ? offset_e4 : source_boundary;
  end

  // the chosen way becomes the most recent
  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      for (int j = i + 1; j < WAYS; j++) begin
        if (chosen_way[j]) begin
          order_next[pair_index(i, j)] = 1'b1;
        end else if (chosen_way[i]) begin
          order_next[pair_index(i, j)] = 1'b0;
        end else begin
          order_next[pair_index(i, j)] = way_order[pair_index(i, j)];
        end
      end
    end
  end

  // entry position and way for the run memory
  logic [WAY_BITS-1:0] chosen_index;
  logic [2:0]          position;

  always_comb begin
    chosen_index = '0;
    position = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (chosen_way[w]) begin
        chosen_index |= WAY_BITS'(w);
      end
      if (hit_way[w]) begin
        position |= way_head[w];
      end
    end
  end

  // edge 5 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e5 <= 1'b0;
      write_sets <= '0;
      event_replace <= 1'b0;
    end else begin
      valid_e5 <= valid_e4;
      for (int s = 0; s < 32; s++) begin
        write_sets[s] <= valid_e4 && (set_e4 == 5'(s));
      end
      event_replace <= valid_e4 && !hit && all_valid;
    end
  end

  // A flush on this edge also clears the set's new state, which the head
  // array takes one clock later.
  always_ff @(posedge result_clk) begin
    set_e5 <= set_e4;
    record_e5 <= record_next;
    valid_state_e5 <= flush_clear ? '0 : valid_next;
    head_state_e5 <= head_next;
    fill_state_e5 <= fill_next;
    older_state_e5 <= older_next;
    order_state_e5 <= flush_clear ? '0 : order_next;
    way_e5 <= chosen_index;
    position_e5 <= position;
    offset_e5 <= offset_e4;
    row_e5 <= row_e4;
  end

  // edge 6 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_write_valid <= 1'b0;
    end else begin
      run_write_valid <= valid_e5;
    end
  end

  always_ff @(posedge write_clk) begin
    record_e6 <= record_e5;
    run_write_address <= {set_e5, way_e5, position_e5[2]};
    run_write_entry <= position_e5[1:0];
    run_write_data <= {offset_e5, row_e5};
  end

  // head array write, one clock after the loop
  assign write_valid = valid_state_e5;
  assign write_head = head_state_e5;
  assign write_fill = fill_state_e5;
  assign write_older = older_state_e5;
  assign write_order = order_state_e5;

  assign loop_valid = valid_e4;
  assign loop_set = set_e4;
  assign record_valid = valid_e5;
  assign record_set = set_e5;
  assign record = record_e5;
  assign previous_record = record_e6;

endmodule
