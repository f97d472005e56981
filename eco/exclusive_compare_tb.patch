--- a/tb/asof_tb_pkg.sv
+++ b/tb/asof_tb_pkg.sv
@@ -59,6 +59,7 @@
     int lane;
     int set;
     bit [31:0] tolerance;
+    bit exclusive;
   } request_t;
 
   // one expected result at a result port
--- a/tb/asof_ref_model.sv
+++ b/tb/asof_ref_model.sv
@@ -16,6 +16,7 @@
   bit [63:0] base;
   bit [31:0] staged_high;
   bit [31:0] tolerance;
+  bit exclusive [LANES];
   int epoch;
 
   // distributor queues, head first (stage B, then the skid buffer)
@@ -73,6 +74,7 @@
     for (int lane = 0; lane < LANES; lane++) begin
       probe_pointer[lane] = 0;
       insert_pointer[lane] = 0;
+      exclusive[lane] = 0;
       flush_lane(lane);
     end
     for (int k = 0; k < COUNTERS; k++)
@@ -128,6 +130,7 @@
     request.outside = (ts < base) || (difference[63:32] != 0);
     request.lane = lane_of(key);
     request.set = set_of(key);
+    request.exclusive = exclusive[request.lane];
     if (is_probe) begin
       probe_queue[port].push_back(request);
       counter[asof_tb_pkg::COUNT_PROBES_ACCEPTED]++;
@@ -332,6 +335,11 @@
     history_count[lane][set][way]++;
   endfunction
 
+  // Offset at or before the probe time, or strictly before it in exclusive mode
+  static function bit fits(bit [31:0] offset, bit [31:0] time_offset, bit strict);
+    return strict ? offset < time_offset : offset <= time_offset;
+  endfunction
+
   function result_t lane_probe(request_t request);
     result_t result;
     int lane;
@@ -348,10 +356,12 @@
     int final_position;
     int found;
     bit [31:0] time_offset;
+    bit strict;
 
     lane = request.lane;
     set = request.set;
     time_offset = request.offset;
+    strict = request.exclusive;
     result.accept_edge = request.accept_edge;
     result.key = request.key;
     result.offset = request.offset;
@@ -383,10 +393,10 @@
     after_exists = (fill == POSITIONS) && (before_head < 4);
     first = 0;
     final_position = -1;
-    if (time_offset >= newer_boundary[lane][set][way]) begin
+    if (fits(newer_boundary[lane][set][way], time_offset, strict)) begin
       first = newer_block * 4;
       final_position = newer_block * 4 + before_head - 1;
-    end else if (older_exists && time_offset >= older_boundary[lane][set][way]) begin
+    end else if (older_exists && fits(older_boundary[lane][set][way], time_offset, strict)) begin
       first = (1 - newer_block) * 4;
       final_position = first + 3;
     end else if (after_exists) begin
@@ -394,10 +404,10 @@
       final_position = newer_block * 4 + 3;
     end
 
-    // latest entry at or before the probe time
+    // latest entry at or before the probe time, strictly before it in exclusive mode
     found = -1;
     for (int position = final_position; position >= first; position--)
-      if (found < 0 && entry_offset[lane][set][way][position] <= time_offset)
+      if (found < 0 && fits(entry_offset[lane][set][way][position], time_offset, strict))
         found = position;
     if (found < 0) begin
       result.status = asof_tb_pkg::STATUS_BEFORE_HISTORY;
@@ -413,7 +423,8 @@
       bit held;
       held = 0;
       for (int i = 0; i < history_count[lane][set][way]; i++)
-        if (history_row[lane][set][way][i] == result.row && history_offset[lane][set][way][i] <= time_offset &&
+        if (history_row[lane][set][way][i] == result.row &&
+            fits(history_offset[lane][set][way][i], time_offset, strict) &&
             time_offset - history_offset[lane][set][way][i] == result.delta)
           held = 1;
       if (!held)
@@ -458,6 +469,7 @@
     end else if (address == asof_tb_pkg::REG_TOLERANCE) begin
       tolerance = data;
     end else if (address >= asof_tb_pkg::REG_LANE_CONTROL && address <= asof_tb_pkg::REG_LANE_CONTROL + 3) begin
+      exclusive[address - asof_tb_pkg::REG_LANE_CONTROL] = data[1];
       if (data[0]) begin
         flush_pending[address - asof_tb_pkg::REG_LANE_CONTROL] = 1;
         flush_epoch = epoch;
@@ -473,6 +485,8 @@
       return base[63:32];
     if (address == asof_tb_pkg::REG_TOLERANCE)
       return tolerance;
+    if (address >= asof_tb_pkg::REG_LANE_CONTROL && address <= asof_tb_pkg::REG_LANE_CONTROL + 3)
+      return {30'd0, exclusive[address - asof_tb_pkg::REG_LANE_CONTROL], 1'b0};
     return '0;
   endfunction
 
--- a/tb/asof_tb.sv
+++ b/tb/asof_tb.sv
@@ -1786,21 +1786,29 @@
         stimulus.expect_probe(lane, lane_key[lane], model.base + 64'd60, 0, STATUS_HIT, lane_row[lane], 10);
     drain();
 
-    // the exclusive bit reads 0 and changes nothing in this revision
+    // the exclusive bit reads back, and the lane then skips entries at the probe's timestamp
     register_write(REG_LANE_CONTROL + 16'd1, 32'd2);
-    check_register(REG_LANE_CONTROL + 16'd1, 32'd0);
+    check_register(REG_LANE_CONTROL + 16'd1, 32'd2);
+    check_register(REG_LANE_CONTROL + 16'd0, 32'd0);
     key = stimulus.fresh_key(1, 9);
     for (int i = 1; i <= 6; i++)
       row = stimulus.push_insert(3, key, model.base + 64'(10 * i), 0);
     drain();
+    stimulus.expect_probe(3, key, model.base + 64'd60, 0, STATUS_HIT, row - 1, 10);
+    stimulus.expect_probe(3, key, model.base + 64'd50, 0, STATUS_HIT, row - 2, 10);
+    stimulus.expect_probe(3, key, model.base + 64'd65, 0, STATUS_HIT, row, 5);
+    stimulus.expect_probe(3, key, model.base + 64'd10, 0, STATUS_BEFORE_HISTORY, 0, 0);
+    drain();
+    register_write(REG_LANE_CONTROL + 16'd1, 32'd0);
+    check_register(REG_LANE_CONTROL + 16'd1, 32'd0);
     stimulus.expect_probe(3, key, model.base + 64'd60, 0, STATUS_HIT, row, 0);
     stimulus.expect_probe(3, key, model.base + 64'd50, 0, STATUS_HIT, row - 1, 0);
     stimulus.expect_probe(3, key, model.base + 64'd10, 0, STATUS_HIT, row - 5, 0);
     drain();
     register_write(REG_LANE_CONTROL + 16'd3, 32'hFFFF_FFFF);
-    check_register(REG_LANE_CONTROL + 16'd3, 32'd0);
+    check_register(REG_LANE_CONTROL + 16'd3, 32'd2);
     register_write(REG_LANE_CONTROL + 16'd1, 32'd3);
-    check_register(REG_LANE_CONTROL + 16'd1, 32'd0);
+    check_register(REG_LANE_CONTROL + 16'd1, 32'd2);
     stimulus.expect_probe(3, key, model.base + 64'd60, 0, STATUS_NO_SERIES, 0, 0);
     drain();
 
@@ -2169,6 +2177,152 @@
     quiet_counters();
   endtask
 
+  // A found entry, judged against the tolerance in force
+  function automatic void expect_entry(int port, bit [63:0] key, bit [63:0] ts, longint release_cycle, bit [31:0] row,
+                                       bit [31:0] delta);
+    stimulus.expect_probe(port, key, ts, release_cycle, (delta <= model.tolerance) ? STATUS_HIT : STATUS_STALE, row,
+                          delta);
+  endfunction
+
+  // Exclusive compare: the worked example and equal timestamps per lane mode, boundaries at equality, mode
+  // changes under traffic, core reset
+  task automatic test_exclusive();
+    bit [3:0] modes [5];
+    bit [63:0] example_key [LANES];
+    bit [31:0] example_row [LANES][10];
+    bit [63:0] equal_key [LANES];
+    bit [31:0] equal_row [LANES][3];
+    bit [63:0] same_key [LANES];
+    bit [31:0] same_row [LANES];
+    bit [63:0] boundary_key [LANES][WAYS];
+    bit [31:0] rows [10];
+    bit [31:0] value;
+    bit [3:0] mode;
+    longint start;
+
+    start_resets(100.0);
+    for (int lane = 0; lane < LANES; lane++)
+      check_register(REG_LANE_CONTROL + 16'(lane), 32'd0);
+    register_write(REG_TOLERANCE, 32'd9);
+
+    // per lane: offsets 10 to 90, then 10, 20, 20, then five inserts at 100
+    for (int lane = 0; lane < LANES; lane++) begin
+      example_key[lane] = stimulus.fresh_key(lane, 4);
+      for (int i = 1; i <= 9; i++)
+        example_row[lane][i] = stimulus.push_insert(lane, example_key[lane], 64'(10 * i), 0);
+      equal_key[lane] = stimulus.fresh_key(lane, 5);
+      equal_row[lane][0] = stimulus.push_insert(lane, equal_key[lane], 64'd10, 0);
+      equal_row[lane][1] = stimulus.push_insert(lane, equal_key[lane], 64'd20, 0);
+      equal_row[lane][2] = stimulus.push_insert(lane, equal_key[lane], 64'd20, 0);
+      same_key[lane] = stimulus.fresh_key(lane, 6);
+      for (int i = 0; i < 5; i++)
+        same_row[lane] = stimulus.push_insert(lane, same_key[lane], 64'd100, 0);
+    end
+    drain();
+
+    // the same probes with the bit set on some lanes and not others
+    modes = '{4'b0000, 4'b1010, 4'b0101, 4'b1111, 4'b0000};
+    foreach (modes[m]) begin
+      mode = modes[m];
+      for (int lane = 0; lane < LANES; lane++)
+        register_write(REG_LANE_CONTROL + 16'(lane), {30'd0, mode[lane], 1'b0});
+      for (int lane = 0; lane < LANES; lane++)
+        check_register(REG_LANE_CONTROL + 16'(lane), {30'd0, mode[lane], 1'b0});
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (mode[lane]) begin
+          expect_entry(lane, example_key[lane], 64'd90, 0, example_row[lane][8], 10);
+          expect_entry(lane, example_key[lane], 64'd50, 0, example_row[lane][4], 10);
+          expect_entry(lane, example_key[lane], 64'd95, 0, example_row[lane][9], 5);
+          stimulus.expect_probe(lane, example_key[lane], 64'd20, 0, STATUS_BEFORE_HISTORY, 0, 0);
+          expect_entry(lane, equal_key[lane], 64'd20, 0, equal_row[lane][0], 10);
+          stimulus.expect_probe(lane, equal_key[lane], 64'd10, 0, STATUS_BEFORE_HISTORY, 0, 0);
+          stimulus.expect_probe(lane, same_key[lane], 64'd100, 0, STATUS_BEFORE_HISTORY, 0, 0);
+        end else begin
+          expect_entry(lane, example_key[lane], 64'd90, 0, example_row[lane][9], 0);
+          expect_entry(lane, example_key[lane], 64'd50, 0, example_row[lane][5], 0);
+          expect_entry(lane, example_key[lane], 64'd95, 0, example_row[lane][9], 5);
+          expect_entry(lane, example_key[lane], 64'd20, 0, example_row[lane][2], 0);
+          expect_entry(lane, equal_key[lane], 64'd20, 0, equal_row[lane][2], 0);
+          expect_entry(lane, equal_key[lane], 64'd10, 0, equal_row[lane][0], 0);
+          expect_entry(lane, same_key[lane], 64'd100, 0, same_row[lane], 0);
+        end
+        expect_entry(lane, example_key[lane], 64'd85, 0, example_row[lane][8], 5);
+        expect_entry(lane, equal_key[lane], 64'd21, 0, equal_row[lane][2], 1);
+        expect_entry(lane, same_key[lane], 64'd101, 0, same_row[lane], 1);
+      end
+      drain();
+    end
+    if (latency_min != 10 || latency_max != 10)
+      fail($sformatf("uncontended latency %0d to %0d cycles, expected 10", latency_min, latency_max));
+
+    // boundaries at equality in exclusive mode, the insert that set the boundary granted in the probe's
+    // cycle or one or two cycles earlier: newer boundaries, then older ones
+    for (int lane = 0; lane < LANES; lane++)
+      register_write(REG_LANE_CONTROL + 16'(lane), 32'd2);
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int lane = 0; lane < LANES; lane++)
+        for (int way = 0; way < WAYS; way++)
+          boundary_key[lane][way] = stimulus.fresh_key(lane, 20 + pass);
+      start = cycle + 4;
+      for (int lane = 0; lane < LANES; lane++)
+        for (int way = 0; way < WAYS; way++)
+          for (int i = 1; i <= 9; i++) begin
+            longint slot;
+            slot = start + 3 * (9 * way + i - 1);
+            rows[i] = stimulus.push_insert(lane, boundary_key[lane][way], 64'(10 * i), slot);
+            for (int delay = 0; delay < 3; delay++)
+              if (pass == 0 && i == 1)
+                stimulus.expect_probe(lane, boundary_key[lane][way], 64'd10, slot + delay, STATUS_BEFORE_HISTORY,
+                                      0, 0);
+              else if (pass == 0)
+                expect_entry(lane, boundary_key[lane][way], 64'(10 * i), slot + delay, rows[i - 1], 10);
+              else if (i == 9)
+                expect_entry(lane, boundary_key[lane][way], 64'd50, slot + delay, rows[4], 10);
+              else if (i >= 5)
+                stimulus.expect_probe(lane, boundary_key[lane][way], 64'd10, slot + delay, STATUS_BEFORE_HISTORY,
+                                      0, 0);
+          end
+      drain();
+    end
+
+    // mode changes under traffic, with probes close behind the inserts so that timestamps often meet
+    repeat (24)
+      key_pool.push_back(stimulus.fresh_key(stimulus.random_below(LANES), stimulus.random_below(SETS)));
+    traffic_mode = TRAFFIC_RANDOM;
+    valid_percent = 90;
+    request_percent = 90;
+    future_percent = 5;
+    decrease_percent = 3;
+    probe_lag = 16;
+    wait_cycles(100);
+    for (int i = 0; i < 10; i++) begin
+      register_write(REG_LANE_CONTROL + 16'(stimulus.random_below(LANES)),
+                     {30'd0, stimulus.chance(50), stimulus.chance(10)});
+      wait_cycles(30 + stimulus.random_below(50));
+      register_read(REG_LANE_CONTROL + 16'(stimulus.random_below(LANES)), value);
+      if (i == 5) begin
+        register_write(REG_TOLERANCE, 32'd3);
+        probe_lag = 60;
+      end
+    end
+    traffic_mode = TRAFFIC_NONE;
+    quiet_counters();
+
+    // a core reset returns every lane to inclusive compares
+    for (int lane = 0; lane < LANES; lane++)
+      register_write(REG_LANE_CONTROL + 16'(lane), 32'd2);
+    core_reset_minimum(0.4);
+    wait_cycles(20);
+    for (int lane = 0; lane < LANES; lane++)
+      check_register(REG_LANE_CONTROL + 16'(lane), 32'd0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      same_row[lane] = stimulus.push_insert(lane, same_key[lane], 64'd100, 0);
+      drain();
+      stimulus.expect_probe(lane, same_key[lane], 64'd100, 0, STATUS_HIT, same_row[lane], 0);
+    end
+    drain();
+  endtask
+
   task automatic finish_run();
     drain();
     wait_ring_quiet();
@@ -2226,6 +2380,7 @@
       "ring_reset": test_ring_reset();
       "both_reset": test_both_reset();
       "drain": test_drain();
+      "exclusive": test_exclusive();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
