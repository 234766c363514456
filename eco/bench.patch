Testbench and reference model of the ECO revision, in which an underflow sends path AIS and holds the read
position until the store holds three cells, then recentres, with the new run eco_recentre and the store,
ahb_inflight and j0move expectations moved from the repeated cell and the spare bit to refill and EGR_REFILL.
A run may name a second test (+then=offset15), which starts after both resets and a restart of the clocks
in the phase of a fresh run, so collision and offset15 share one run and the revision keeps to twelve.

diff --git a/model/sar_model_check.sv b/model/sar_model_check.sv
index 4509a77..b5bb55b 100644
--- a/model/sar_model_check.sv
+++ b/model/sar_model_check.sv
@@ -56,6 +56,83 @@ module sar_model_check;
   pointer_action_t expected_action[6] = '{POINTER_KEEP, POINTER_INC, POINTER_INC, POINTER_INC, POINTER_INC,
                                           POINTER_INC};
 
+  // A path at 24 positions loses one cell in block 30. It reads 8 in block 31,
+  // waits in block 32, recentres at 40 in block 33 and finds J1 in byte 12 of
+  // cell 17 in block 35. Block 16 of the next frame sends NDF. Then a refill that a burst
+  // of cells ends as an overflow.
+  task automatic check_refill();
+    sar_generator_path path;
+    pg_state_t start;
+    pg_visit_t v;
+    int written;
+    int ais_blocks;
+    int pointer;
+    bit ais_expected[8] = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0};
+
+    start = pg_default();
+    start.run = 1'b1;
+    start.aligned = 1'b1;
+    start.age = 2'd3;
+    start.ptr = 10'd300;
+    start.rd_count = 4'd14;
+    start.rd_offset = 4'd8;
+    path = new(start);
+    for (int c = 0; c < 64; c++) path.store(c, {16'hA000, 6'(c % CELLS), 2'd0, 8'h00});
+    path.store(17, {16'hA000, 6'd17, 2'd0, 1'b1, 4'd12, 3'b000});
+
+    // Written counts at the visits of blocks 30 to 37, one cell lost after block 30
+    written = 16;
+    ais_blocks = 0;
+    for (int k = 30; k < 38; k++) begin
+      v = path.visit(written, k);
+      if (v.path_ais) ais_blocks++;
+      if (v.path_ais != ais_expected[k - 30])
+        fail($sformatf("refill: block %0d path AIS %0d, expected %0d", k, v.path_ais, ais_expected[k - 30]));
+      case (k)
+        30: if (v.fill != 24 || !v.read || path.state.rd_count != 4'd15) fail("refill: block 30 not read at 24");
+        31: begin
+          if (!v.underflow || v.read || !path.state.refill || path.state.rd_count != 4'd15 ||
+              path.state.rd_offset != 4'd8 || path.state.low_fill != 6'd24)
+            fail($sformatf("refill: block 31 reading %0d gave state %08h", v.fill, path.state));
+        end
+        32: if (v.underflow || v.read || !path.state.refill || path.state.rd_count != 4'd15 ||
+                path.state.low_fill != 6'd24)
+          fail($sformatf("refill: block 32 with two cells gave state %08h", path.state));
+        33: begin
+          if (!v.recentre || !v.read || v.fill != 40 || v.overflow || path.state.refill || path.state.aligned ||
+              path.state.low_fill != LOW_FILL_START || path.state.rd_count != 4'd0 || path.state.rd_offset != 4'd8)
+            fail($sformatf("refill: block 33 with three cells gave state %08h", path.state));
+        end
+        35: begin
+          pointer = 16 * 35 + 4 - STUFF_POSITION;
+          if (!v.j1_found || v.j1_position != 16 * 35 + 4 || path.state.ptr != 10'(pointer) ||
+              !path.state.aligned || !path.state.ndf)
+            fail($sformatf("refill: J1 in block 35 gave position %0d and state %08h", v.j1_position, path.state));
+        end
+        default: ;
+      endcase
+      if (k != 30) written++;
+    end
+    if (ais_blocks != 5) fail($sformatf("refill: %0d path AIS blocks, expected 5", ais_blocks));
+
+    // Block 16 of the next frame sends the found pointer with NDF
+    for (int k = 38; k < CELLS + 17; k++) begin
+      v = path.visit(written, k % CELLS);
+      written++;
+      if (v.underflow || v.overflow || v.path_ais) fail($sformatf("refill: block %0d after the recentre", k % CELLS));
+      if (k % CELLS == 16 && (v.action != POINTER_NDF || path.state.ptr != 10'(pointer) || path.state.ndf))
+        fail($sformatf("refill: block 16 gave %s with state %08h", v.action.name(), path.state));
+    end
+
+    // An overflow during a refill counts as an overflow and ends the refill
+    path.state.refill = 1'b1;
+    written += 6;
+    v = path.visit(written, 20);
+    if (!v.overflow || v.underflow || v.recentre || path.state.refill || path.state.aligned)
+      fail($sformatf("refill: a burst of six cells gave state %08h", path.state));
+    if (path.missing_tags != 0) fail("refill: a visit read a cell that was never stored");
+  endtask
+
   initial begin
     // Tagger against the source's J1 placement
     source = new();
@@ -199,6 +276,7 @@ module sar_model_check;
         generator.low_fill = 6'(low);
         lowest = (fill < low) ? ((fill < 0) ? 0 : fill) : low;
         want = (lowest < 24) ? POINTER_INC : ((lowest > 40) ? POINTER_DEC : POINTER_KEEP);
+        if (fill < UNDERFLOW_FILL) want = POINTER_AIS;
         if (pointer_action(generator, fill) != want)
           fail($sformatf("lowest reading %0d and block 16 reading %0d gave %s", low, fill,
                          pointer_action(generator, fill).name()));
@@ -208,18 +286,21 @@ module sar_model_check;
     // Rules taken before the fill
     generator.low_fill = 6'd10;
     generator.age = 2'd2;
-    if (pointer_action(generator, 10) != POINTER_KEEP) fail("justified before age 3");
+    if (pointer_action(generator, 20) != POINTER_KEEP) fail("justified before age 3");
     generator.age = 2'd3;
     generator.ndf = 1'b1;
-    if (pointer_action(generator, 10) != POINTER_NDF) fail("NDF not sent first");
+    if (pointer_action(generator, 20) != POINTER_NDF) fail("NDF not sent first");
     generator.force_ais = 1'b1;
-    if (pointer_action(generator, 10) != POINTER_AIS) fail("forced AIS not sent");
+    if (pointer_action(generator, 20) != POINTER_AIS) fail("forced AIS not sent");
     generator.force_ais = 1'b0;
+    generator.refill = 1'b1;
+    if (pointer_action(generator, 40) != POINTER_AIS) fail("path AIS not sent while the store refills");
+    generator.refill = 1'b0;
     generator.aligned = 1'b0;
-    if (pointer_action(generator, 10) != POINTER_AIS) fail("path AIS not sent before J1");
+    if (pointer_action(generator, 20) != POINTER_AIS) fail("path AIS not sent before J1");
     generator.aligned = 1'b1;
     generator.run = 1'b0;
-    if (pointer_action(generator, 10) != POINTER_AIS) fail("path AIS not sent before the start");
+    if (pointer_action(generator, 20) != POINTER_AIS) fail("path AIS not sent before the start");
     if (next_low_fill(generator, 10, 1'b0, 1'b0) != LOW_FILL_START) fail("a path not running kept a reading");
 
     // J1 found in block 16 against the next J1, 783 data bytes on. Frame n
@@ -253,6 +334,8 @@ module sar_model_check;
       end
     end
 
+    check_refill();
+
     $display("model check: %0d good SPEs over %0d paths", total_good, PATHS);
     if (failures == 0) $display("MODEL PASS");
     else $display("MODEL FAIL (%0d)", failures);
diff --git a/model/sar_model_pkg.sv b/model/sar_model_pkg.sv
index 80b7b6c..13c7374 100644
--- a/model/sar_model_pkg.sv
+++ b/model/sar_model_pkg.sv
@@ -37,7 +37,7 @@ package sar_model_pkg;
 
   typedef struct packed {
     logic        force_ais;
-    logic        spare;
+    logic        refill;
     logic [9:0]  ptr;
     logic [1:0]  age;
     logic [3:0]  rd_count;
@@ -104,17 +104,23 @@ package sar_model_pkg;
     return (limited < int'(s.low_fill)) ? limited : int'(s.low_fill);
   endfunction
 
-  // low_fill after a visit. A start and an overflow drop the earlier readings,
-  // and block 16 begins the next frame's.
+  // low_fill after a visit. A start, an overflow and a recentre drop the
+  // earlier readings, and block 16 begins the next frame's. A visit that
+  // underflows or waits for the store to refill keeps the value it had.
   function automatic logic [5:0] next_low_fill(pg_state_t s, int fill, bit block16, bit overflow);
-    if (block16 || !s.run || overflow) return LOW_FILL_START;
+    if (!s.run || overflow) return LOW_FILL_START;
+    if (s.refill) return ((fill + int'(s.rd_offset)) / 16 >= 3) ? LOW_FILL_START : s.low_fill;
+    if (fill < UNDERFLOW_FILL) return s.low_fill;
+    if (block16) return LOW_FILL_START;
     return 6'(judged_fill(s, fill));
   endfunction
 
-  // Pointer word of block 16, by the rules in order
+  // Pointer word of block 16, by the rules in order. A path that waits for
+  // its store to refill, or underflows in this visit, sends path AIS.
   function automatic pointer_action_t pointer_action(pg_state_t s, int fill);
     int lowest;
-    if (s.force_ais || s.ais || !s.run || !s.aligned) return POINTER_AIS;
+    if (s.force_ais || s.ais || !s.run || !s.aligned || s.refill) return POINTER_AIS;
+    if (fill < UNDERFLOW_FILL) return POINTER_AIS;
     if (s.ndf) return POINTER_NDF;
     lowest = judged_fill(s, fill);
     if (s.age == 2'd3 && lowest < JUSTIFY_BELOW) return POINTER_INC;
@@ -132,6 +138,182 @@ package sar_model_pkg;
     return position + 522;
   endfunction
 
+  // Stored byte of a cell that its justification code marks as an ingress void
+  function automatic bit stored_void(logic [31:0] tag, int index);
+    if (tag[9:8] == 2'd1) return index == 5;
+    if (tag[9:8] == 2'd2) return index == 5 || index == 6;
+    return 1'b0;
+  endfunction
+
+  // Outcome of one generator visit
+  typedef struct {
+    int              fill;
+    bit              read;
+    bit              overflow;
+    bit              underflow;
+    bit              recentre;
+    bit              path_ais;
+    pointer_action_t action;
+    bit              j1_found;
+    int              j1_position;
+  } pg_visit_t;
+
+  // Generator of one egress path, visit by visit, with the refill rules of
+  // the ECO revision. It knows the tag of every cell written to the store.
+  class sar_generator_path;
+    pg_state_t state;
+    logic [31:0] stored_tag[int];
+    int missing_tags;
+
+    function new(pg_state_t start);
+      state = start;
+      missing_tags = 0;
+    endfunction
+
+    function void store(int write_index, logic [31:0] tag);
+      stored_tag[write_index] = tag;
+    endfunction
+
+    local function logic [31:0] tag_of(int write_index);
+      if (stored_tag.exists(write_index)) return stored_tag[write_index];
+      missing_tags++;
+      return '0;
+    endfunction
+
+    // One visit in output block k, with write_count cells written since reset
+    function pg_visit_t visit(int write_count, int block);
+      pg_visit_t v;
+      pg_state_t s;
+      logic [3:0] written;
+      logic [3:0] cells;
+      bit ais_next;
+      bit aligned_kept;
+
+      s = state;
+      written = 4'(write_count);
+      v.fill = store_fill(written, state);
+      v.read = 1'b0;
+      v.underflow = 1'b0;
+      v.recentre = 1'b0;
+      v.action = POINTER_AIS;
+      v.j1_found = 1'b0;
+      v.j1_position = -1;
+
+      // Overflow first, which also ends a refill
+      cells = written - s.rd_count;
+      v.overflow = cells > 4'd4;
+      if (v.overflow) begin
+        s.rd_count = written - 4'd3;
+        s.rd_offset = 4'd8;
+        s.aligned = 1'b0;
+        s.refill = 1'b0;
+        cells = 4'd3;
+      end
+
+      if (s.refill) begin
+        if (cells >= 4'd3) begin
+          v.recentre = 1'b1;
+          s.rd_count = written - 4'd3;
+          s.rd_offset = 4'd8;
+          s.aligned = 1'b0;
+          s.refill = 1'b0;
+          v.read = 1'b1;
+        end
+      end else if (!s.run) begin
+        if (cells >= 4'd3) begin
+          s.run = 1'b1;
+          s.rd_count = written - 4'd3;
+          s.rd_offset = 4'd8;
+          v.read = 1'b1;
+        end
+      end else if (store_fill(written, s) < UNDERFLOW_FILL) begin
+        v.underflow = 1'b1;
+        s.refill = 1'b1;
+      end else begin
+        v.read = 1'b1;
+      end
+
+      if (v.overflow || v.recentre) s.low_fill = LOW_FILL_START;
+      else s.low_fill = next_low_fill(state, v.fill, block == 16, 1'b0);
+
+      // Path AIS, with aligned as it stood before the visit
+      cells = written - s.rd_count;
+      ais_next = v.read ? tag_of(write_count - int'(cells))[2] : s.ais;
+      aligned_kept = s.aligned && !(ais_next && !s.ais) && !s.force_ais;
+      v.path_ais = s.force_ais || ais_next || !s.run || !aligned_kept || state.refill || s.refill;
+      s.ais = ais_next;
+      s.aligned = aligned_kept;
+
+      // Pointer word
+      if (block == 16 && !v.path_ais) begin
+        if (s.ndf) begin
+          v.action = POINTER_NDF;
+          s.ndf = 1'b0;
+          s.age = 2'd0;
+        end else begin
+          v.action = pointer_action(state, v.fill);
+          if (v.action == POINTER_INC) s.ptr = (s.ptr == 10'd782) ? 10'd0 : s.ptr + 10'd1;
+          if (v.action == POINTER_DEC) s.ptr = (s.ptr == 10'd0) ? 10'd782 : s.ptr - 10'd1;
+          if (v.action == POINTER_INC || v.action == POINTER_DEC) s.age = 2'd0;
+          else if (s.age != 2'd3) s.age++;
+        end
+      end
+
+      if (v.read) read_block(s, v, write_count, block);
+      state = s;
+      return v;
+    endfunction
+
+    // Data bytes of one path block from the read position, past the ingress
+    // voids, and the J1 among them
+    local function void read_block(ref pg_state_t s, ref pg_visit_t v, input int write_count, input int block);
+      int egress_voids;
+      int needed;
+      int taken;
+      int used;
+      int first_cell;
+      int position;
+      logic [3:0] behind;
+
+      egress_voids = 0;
+      if (block == 16) egress_voids = (v.action == POINTER_INC) ? 2 : ((v.action == POINTER_DEC) ? 0 : 1);
+      needed = 16 - egress_voids;
+      behind = 4'(write_count) - s.rd_count;
+      first_cell = write_count - int'(behind);
+      taken = 0;
+      used = 0;
+      position = int'(s.rd_offset);
+      while (taken < needed) begin
+        logic [31:0] tag;
+        int index;
+        tag = tag_of(first_cell + position / 16);
+        index = position % 16;
+        position++;
+        used++;
+        if (stored_void(tag, index)) continue;
+        if (!v.j1_found && tag[7] && int'(tag[6:3]) == index) begin
+          v.j1_found = 1'b1;
+          v.j1_position = 16 * block + ((block == 16 && taken >= 5) ? taken + egress_voids : taken);
+        end
+        taken++;
+      end
+      s.rd_count += 4'((int'(s.rd_offset) + used) / 16);
+      s.rd_offset = 4'((int'(s.rd_offset) + used) % 16);
+
+      // J1 at H3 matches. Elsewhere it sets the pointer when the path is not
+      // aligned or the pointer differs.
+      if (v.j1_found && v.j1_position != H3_POSITION) begin
+        int offset;
+        offset = j1_pointer(v.j1_position, v.action);
+        if (!s.aligned || s.ptr != 10'(offset)) begin
+          s.ptr = 10'(offset);
+          s.aligned = 1'b1;
+          s.ndf = 1'b1;
+        end
+      end
+    endfunction
+  endclass
+
   // Path of the i-th cell of a block, in group order
   function automatic int order_path(int order);
     int group;
diff --git a/tb/tb_mudbanker_sar.sv b/tb/tb_mudbanker_sar.sv
index 5b02683..8d87500 100644
--- a/tb/tb_mudbanker_sar.sv
+++ b/tb/tb_mudbanker_sar.sv
@@ -24,19 +24,41 @@ module tb_mudbanker_sar;
   logic fab_clk;
   logic line_clk;
 
-  initial begin
-    fab_period = 8.333;
-    void'($value$plusargs("period_ns=%f", fab_period));
+  // A run that carries two tests stops the clocks between them and starts
+  // them again in the phase of a fresh run. A clock loop whose start number
+  // is no longer current ends at its next wake-up without an edge.
+  int clock_start;
+
+  task automatic run_fab_clock(int start);
     fab_clk = 1'b0;
-    forever #(fab_period / 2.0) fab_clk = ~fab_clk;
-  end
+    while (start == clock_start) begin
+      #(fab_period / 2.0);
+      if (start == clock_start) fab_clk = ~fab_clk;
+    end
+  endtask
 
-  initial begin
-    line_period = 12.86;
+  task automatic run_line_clock(int start);
     line_clk = 1'b0;
     #3.1;
-    forever #(line_period / 2.0) line_clk = ~line_clk;
-  end
+    while (start == clock_start) begin
+      #(line_period / 2.0);
+      if (start == clock_start) line_clk = ~line_clk;
+    end
+  endtask
+
+  task automatic start_clocks();
+    clock_start++;
+    fork
+      run_fab_clock(clock_start);
+      run_line_clock(clock_start);
+    join_none
+  endtask
+
+  task automatic stop_clocks();
+    clock_start++;
+    fab_clk = 1'b0;
+    line_clk = 1'b0;
+  endtask
 
   // Design under test
   logic        line_rst_n;
@@ -156,6 +178,8 @@ module tb_mudbanker_sar;
 
   // Test state
   string test_name;
+  int test_count;
+  realtime test_start;
   int failures;
   int frames_to_run;
   int event_frame;
@@ -172,7 +196,7 @@ module tb_mudbanker_sar;
 
   function automatic void fail(string what);
     failures++;
-    if (failures <= 40) $display("CHECK FAILED at %0.3f us: %s", $realtime / 1000.0, what);
+    if (failures <= 40) $display("CHECK FAILED at %0.3f us: %s", ($realtime - test_start) / 1000.0, what);
   endfunction
 
   function automatic logic [15:0] conn_tag_of(int path, bit alternate);
@@ -243,6 +267,27 @@ module tb_mudbanker_sar;
     end
   endfunction
 
+  // Refill of one egress path after a lost cell, followed visit by visit against the model
+  typedef struct {
+    int              frame;
+    int              block;
+    bit              path_ais;
+    pointer_action_t action;
+    logic [9:0]      pointer;
+  } eco_block_t;
+
+  int eco_path;
+  sar_generator_path eco_model;
+  bit log_tags;
+  logic [31:0] delivered_tags[PATHS][$];
+  bit eco_drop_armed;
+  int eco_dropped;
+  eco_block_t eco_blocks[$];
+  int eco_ais_blocks;
+  int eco_data_blocks;
+  int eco_ndf_frame;
+  logic [9:0] eco_ndf_pointer;
+
   // Paths that justify in block 16 and find a new J1 ahead of H3 in the same visit
   int ahead_paths[$];
   int ahead_frame[PATHS];
@@ -367,6 +412,7 @@ module tb_mudbanker_sar;
       if (egress_word == FRAME_WORDS) begin
         receiver.process_frame();
         watch_ahead_of_h3();
+        if (eco_path >= 0) watch_eco_blocks();
         if (repeat_egress >= 0) find_repeats();
         egress_frames++;
       end
@@ -715,7 +761,11 @@ module tb_mudbanker_sar;
       if (last_cell_frame == event_frame && tag[15:10] == 6'd15) cell15_index[egress] = cells_to[egress];
       cells_to[egress]++;
     end
-    if (egress < PATHS && hold_cells[egress] > 0 && frames_started - 1 >= hold_from_frame[egress]) begin
+    if (egress == eco_path && eco_drop_armed) begin
+      eco_drop_armed = 1'b0;
+      eco_dropped++;
+      $display("egress path %0d: cell %0d of frame %0d not forwarded", egress, tag[15:10], last_cell_frame);
+    end else if (egress < PATHS && hold_cells[egress] > 0 && frames_started - 1 >= hold_from_frame[egress]) begin
       held_queue.push_back(c);
       held_count[egress]++;
       if (held_count[egress] == hold_cells[egress]) begin
@@ -823,6 +873,9 @@ module tb_mudbanker_sar;
     if (fi_valid === 1'b1 && fi_ready === 1'b1) begin
       if (fi_state == 2 && fi_cell.tag[22:16] >= 7'(PATHS)) discards_taken++;
       if (fi_state == 2 && fi_cell.tag[22:16] < 7'(PATHS)) begin
+        if (log_tags) delivered_tags[fi_cell.tag[22:16]].push_back(fi_cell.tag);
+        if (eco_model != null && int'(fi_cell.tag[22:16]) == eco_path)
+          eco_model.store(delivered[fi_cell.tag[22:16]], fi_cell.tag);
         delivered_cycle[fi_cell.tag[22:16]][delivered[fi_cell.tag[22:16]] % 16] = fab_cycle;
         delivered[fi_cell.tag[22:16]]++;
       end
@@ -1066,9 +1119,10 @@ module tb_mudbanker_sar;
     if (underflow_baseline > PATHS) fail($sformatf("%0d underflows at the start", underflow_baseline));
   endtask
 
-  // STATUS with the underflow bit expected only from the start
+  // STATUS with the underflow and refill bits expected only from the start
   task automatic check_status(logic [31:0] expected, string what);
     expected[10] = expected[10] | (underflow_baseline > 0);
+    expected[12] = expected[12] | (underflow_baseline > 0);
     check_read(REG_STATUS, expected, 32'h00001F03, what);
   endtask
 
@@ -1147,7 +1201,7 @@ module tb_mudbanker_sar;
     pointer_ok = (s.ptr == 10'(seen) && (!settled || s.age == 2'd3)) ||
                  (settled && s.age == 2'd0 && (s.ptr == 10'((seen + 1) % SPE_BYTES) ||
                                                s.ptr == 10'((seen + SPE_BYTES - 1) % SPE_BYTES)));
-    if (s.force_ais || s.spare || !s.run || !s.aligned || s.ndf || s.ais || !pointer_ok)
+    if (s.force_ais || s.refill || !s.run || !s.aligned || s.ndf || s.ais || !pointer_ok)
       fail($sformatf("%s: PG_STATE[%0d] reads %08h, egress pointer %0d", what, e, data, seen));
   endtask
 
@@ -1426,7 +1480,7 @@ module tb_mudbanker_sar;
     read_register(REG_EGR_UNDERFLOW, value);
     $display("phase %0d: %0d underflows before egress frame %0d", phase, value, settled_frame);
     ahb_write(REG_EGR_UNDERFLOW, 32'h0);
-    ahb_write(REG_STATUS, 32'h0C00);
+    ahb_write(REG_STATUS, 32'h1C00);
     underflow_baseline = 0;
     follow_until(settled_frame + 2, what, next_phase);
     check_counters(0, 0, 0, 0);
@@ -1526,13 +1580,14 @@ module tb_mudbanker_sar;
     if (overflow != 1) fail($sformatf("EGR_OVERFLOW_COUNT %0d after one burst of six cells", overflow));
     underflow -= underflow_baseline;
 
-    // Only the six held cells empty a store, for four visits give or take one
-    if (underflow < 3 || underflow > 5)
+    // Only the six held cells empty a store. It underflows once and then waits for them.
+    if (underflow != 1)
       fail($sformatf("EGR_UNDERFLOW_COUNT %0d after holding 6, 2 and 1 cells", underflow));
     ahb_read(REG_STATUS, status);
-    if (status[11:10] !== 2'b11) fail($sformatf("STATUS %08h lacks the underflow and overflow bits", status));
-    ahb_write(REG_STATUS, 32'h0C00);
-    check_read(REG_STATUS, 32'h0, 32'h0C00, "store bits after write one to clear");
+    if (status[12:10] !== 3'b111)
+      fail($sformatf("STATUS %08h lacks the underflow, overflow and refill bits", status));
+    ahb_write(REG_STATUS, 32'h1C00);
+    check_read(REG_STATUS, 32'h0, 32'h1C00, "store bits after write one to clear");
     ahb_write(REG_EGR_UNDERFLOW, 32'h0);
     ahb_write(REG_EGR_OVERFLOW, 32'h0);
     underflow_baseline = 0;
@@ -1542,9 +1597,9 @@ module tb_mudbanker_sar;
     check_counters(0, 0, 0, 0);
     check_status(32'h3, "STATUS after recovery");
 
-    // Path 40 is the only one that underflows, and each underflow sends the last cell read once more
-    $display("store: %0d output blocks repeat cell %0d of egress path %0d", repeat_blocks, repeat_cell, repeat_egress);
-    if (repeat_blocks != underflow)
+    // Path 40 is the only one that underflows, and it sends path AIS instead of a stored cell
+    $display("store: %0d output blocks repeat a stored cell of egress path %0d", repeat_blocks, repeat_egress);
+    if (repeat_blocks != 0)
       fail($sformatf("%0d output blocks repeat a stored cell after %0d underflows", repeat_blocks, underflow));
     check_egress_intact(receiver.frame_number - 2, "store, other paths");
     for (int i = 0; i < 3; i++) check_egress_recovered(40 + i, receiver.frame_number - 2, "store recovery");
@@ -1587,7 +1642,7 @@ module tb_mudbanker_sar;
       fail($sformatf("EGR_OVERFLOW_COUNT %0d after %0d extra cells for one path", overflow, extra));
     ahb_read(REG_STATUS, status);
     if (status[11] !== 1'b1) fail("STATUS EGR_OVERFLOW not set by the overloaded path");
-    ahb_write(REG_STATUS, 32'h0C00);
+    ahb_write(REG_STATUS, 32'h1C00);
     ahb_write(REG_EGR_OVERFLOW, 32'h0);
     ahb_write(REG_EGR_UNDERFLOW, 32'h0);
     underflow_baseline = 0;
@@ -1626,7 +1681,9 @@ module tb_mudbanker_sar;
     int most_waits;
     int least_waits;
 
-    // Forced AIS and the spare bit, with path 5 written over a whole block period of generator visits
+    // Forced AIS and refill, with path 5 written over a whole block period of generator visits. Refill
+    // belongs to the generator, which recentres the path and clears it once three cells are stored, so
+    // only force_ais is read back at once.
     most_waits = 0;
     least_waits = 1000;
     for (int p = 0; p < 24; p++) begin
@@ -1639,7 +1696,7 @@ module tb_mudbanker_sar;
     end
     $display("60 generator state writes to path 5 took %0d to %0d wait states", least_waits, most_waits);
     if (most_waits == least_waits) fail("no generator state write was held by the generator");
-    for (int p = 0; p < 24; p++) check_read(12'h800 + 12'(4 * p), 32'hC000_0000, 32'hC000_0000, "force_ais and spare");
+    for (int p = 0; p < 24; p++) check_read(12'h800 + 12'(4 * p), 32'h8000_0000, 32'h8000_0000, "force_ais");
     forced_frame = receiver.frame_number;
     for (int e = 0; e < 24; e++) excuse_egress(e, forced_frame + 3);
 
@@ -1648,11 +1705,13 @@ module tb_mudbanker_sar;
     for (int e = 0; e < 24; e++) begin
       if (!receiver.all_ones[e]) fail($sformatf("egress path %0d not all-ones with force_ais set", e));
     end
+    for (int p = 0; p < 24; p++)
+      check_read(12'h800 + 12'(4 * p), 32'h8000_0000, 32'hC000_0000, "force_ais kept and refill ended by a recentre");
     for (int p = 0; p < 24; p++) begin
       ahb_read(12'h800 + 12'(4 * p), data);
       ahb_write(12'h803 + 12'(4 * p), {2'b01, data[29:24], 24'h0}, 3'd0);
     end
-    for (int p = 0; p < 24; p++) check_read(12'h800 + 12'(4 * p), 32'h4000_0000, 32'hC000_0000, "force_ais cleared");
+    for (int p = 0; p < 24; p++) check_read(12'h800 + 12'(4 * p), 32'h0, 32'h8000_0000, "force_ais cleared");
 
     // One connection tag written over and over while block 16 passes through the interpreter
     target = order_path(44);
@@ -1692,7 +1751,7 @@ module tb_mudbanker_sar;
 
     wait_frame(frames_to_run);
     repeat (1500) @(posedge fab_clk);
-    for (int p = 0; p < 24; p++) check_read(12'h800 + 12'(4 * p), 32'h4000_0000, 32'hC000_0000, "spare bit kept");
+    for (int p = 0; p < 24; p++) check_read(12'h800 + 12'(4 * p), 32'h0, 32'hC000_0000, "refill ended by a recentre");
     check_counters(0, 0, 0, 0);
     check_egress_intact(receiver.frame_number - 2, "after AHB writes in flight");
     for (int e = 0; e < 24; e++) begin
@@ -1847,6 +1906,8 @@ module tb_mudbanker_sar;
   int level_blocks[PATHS];
   int level_unsure[PATHS];
   int level_block16[PATHS];
+  int low_run[PATHS];
+  int longest_low_run[PATHS];
 
   function automatic void classify_visits(int block, longint production_end, int index);
     for (int e = 0; e < PATHS; e++) begin
@@ -1865,6 +1926,8 @@ module tb_mudbanker_sar;
         continue;
       end
       level = cells - index - level_start[e];
+      low_run[e] = (level < 0) ? low_run[e] + 1 : 0;
+      if (low_run[e] > longest_low_run[e]) longest_low_run[e] = low_run[e];
       if (level < level_low[e]) level_low[e] = level;
       if (level > level_high[e]) level_high[e] = level;
       if (cells_by(e, visit - VISIT_MARGIN) != cells_by(e, visit + VISIT_MARGIN)) level_unsure[e]++;
@@ -2173,6 +2236,284 @@ module tb_mudbanker_sar;
     end
   endtask
 
+  // Refill after a lost cell
+
+  // Bytes of the path blocks that the model has followed, once their egress frame is in
+  function automatic void watch_eco_blocks();
+    int frame;
+    frame = receiver.frame_number - 1;
+    while (eco_blocks.size() > 0 && eco_blocks[0].frame <= frame) begin
+      eco_block_t b;
+      bit ones;
+      logic [7:0] h1;
+      logic [7:0] h2;
+      b = eco_blocks.pop_front();
+      if (b.frame < frame) continue;
+      ones = 1'b1;
+      for (int i = 0; i < 16; i++) ones = ones && receiver.frame_bytes[eco_path][16 * b.block + i] == 8'hFF;
+      h1 = receiver.frame_h1[eco_path];
+      h2 = receiver.frame_h2[eco_path];
+      if (b.block == 16) ones = ones && h1 == 8'hFF && h2 == 8'hFF;
+      if (b.path_ais) eco_ais_blocks++;
+      else eco_data_blocks++;
+      if (b.path_ais && !ones)
+        fail($sformatf("egress path %0d frame %0d block %0d: path bytes, the model gives path AIS", eco_path, frame,
+                       b.block));
+      if (!b.path_ais && ones)
+        fail($sformatf("egress path %0d frame %0d block %0d: all-ones, the model gives path bytes", eco_path, frame,
+                       b.block));
+      if (b.block == 16 && b.action == POINTER_NDF) begin
+        if (h1 != {4'b1001, 2'b00, b.pointer[9:8]} || h2 != b.pointer[7:0])
+          fail($sformatf("egress path %0d frame %0d: H1 H2 %02h %02h, the model gives NDF %0d", eco_path, frame, h1,
+                         h2, b.pointer));
+        else
+          $display("egress path %0d frame %0d: NDF %0d", eco_path, frame, b.pointer);
+        eco_ndf_frame = frame;
+        eco_ndf_pointer = b.pointer;
+        receiver.excuse_until[eco_path] = frame;
+      end
+    end
+  endfunction
+
+  // A path at a lowest fill of 24 with no visit too close to a cell to tell, and readings a cell apart.
+  // One with two low readings in a row comes first, so that a visit finds the store still refilling.
+  function automatic int choose_eco_path();
+    int found;
+    found = -1;
+    for (int e = 0; e < PATHS; e++) begin
+      if (level_blocks[e] >= CELLS && level_unsure[e] == 0 && level_low[e] == -1 && level_high[e] == 0) begin
+        if (longest_low_run[e] >= 2 && longest_low_run[e] < 8) return e;
+        if (found < 0) found = e;
+      end
+    end
+    return found;
+  endfunction
+
+  // The model's visit against the state read back. A cell that lands within
+  // VISIT_MARGIN of the visit is tried on both sides.
+  function automatic bit eco_visit(int block, longint production_end, pg_state_t seen, output pg_visit_t v);
+    longint visit;
+    int counts[2];
+    pg_state_t kept_state;
+    visit = visit_cycle(eco_path, block, production_end);
+    counts[0] = cells_by(eco_path, visit);
+    counts[1] = cells_by(eco_path, visit - VISIT_MARGIN);
+    if (counts[1] == counts[0]) counts[1] = cells_by(eco_path, visit + VISIT_MARGIN);
+    kept_state = eco_model.state;
+    for (int i = 0; i < 2; i++) begin
+      eco_model.state = kept_state;
+      v = eco_model.visit(counts[i], block);
+      if (eco_model.state == seen) return 1'b1;
+    end
+    eco_model.state = kept_state;
+    v = eco_model.visit(counts[0], block);
+    return 1'b0;
+  endfunction
+
+  task automatic test_eco_recentre();
+    logic [31:0] data;
+    logic [31:0] status;
+    longint production_end;
+    int block;
+    int previous;
+    int index;
+    int stage;
+    int misses;
+    int lost;
+    int steady_visits;
+    int steady_lowest;
+    int steady_underflows;
+    int low_block[CELLS];
+    int drop_after;
+    int underflow_block;
+    int wait_visits;
+    int held_reads;
+    logic [7:0] held_position;
+    int recentre_block;
+    int j1_block;
+    int later_underflows;
+    int refill_set_seen;
+    int refill_clear_seen;
+    int value;
+    bit baseline_taken;
+
+    previous = -1;
+    index = 0;
+    stage = 0;
+    misses = 0;
+    lost = 0;
+    steady_visits = 0;
+    steady_lowest = 1000;
+    steady_underflows = 0;
+    drop_after = -1;
+    underflow_block = -1;
+    wait_visits = 0;
+    held_reads = 0;
+    recentre_block = -1;
+    j1_block = -1;
+    later_underflows = 0;
+    refill_set_seen = 0;
+    refill_clear_seen = 0;
+    baseline_taken = 1'b0;
+    foreach (low_block[k]) low_block[k] = 0;
+
+    // Stages: 0 choose, 1 follow one frame at 24, 2 drop armed, 3 refill, 4 recentred, 5 J1 found
+    while (frames_started <= frames_to_run) begin
+      pg_state_t seen;
+      pg_visit_t v;
+      bit missed;
+      do ahb_read(12'h800, data); while (ahb_last_waits < 20);
+      production_end = fab_cycle;
+      block = produced_block(egress_word);
+      missed = previous >= 0 && (block - previous + CELLS) % CELLS != 1;
+      index += (previous < 0) ? 1 : (block - previous + CELLS) % CELLS;
+      previous = block;
+
+      if (!baseline_taken && frames_started == 1 && word_index >= 40 * BLOCK_WORDS) begin
+        read_register(REG_EGR_UNDERFLOW, underflow_baseline);
+        if (underflow_baseline > PATHS) fail($sformatf("%0d underflows at the start", underflow_baseline));
+        baseline_taken = 1'b1;
+      end
+
+      if (stage == 0) begin
+        classify_visits(block, production_end, index);
+        if (frames_started >= 2 && word_index >= 8 * BLOCK_WORDS) begin
+          eco_path = choose_eco_path();
+          if (eco_path < 0) begin
+            fail("no egress path reads a lowest fill of 24 at this frame phase");
+            break;
+          end
+          $display("egress path %0d (from %0d, visit %0d of the block): lowest fill 24, highest 40", eco_path,
+                   receiver.source_path[eco_path], order_of[eco_path]);
+          ahb_read(12'h800 + 12'(4 * eco_path), data);
+          eco_model = new(pg_state_t'(data));
+          foreach (delivered_tags[eco_path][i]) eco_model.store(i, delivered_tags[eco_path][i]);
+          stage = 1;
+        end
+        continue;
+      end
+
+      ahb_read(12'h800 + 12'(4 * eco_path), data);
+      seen = pg_state_t'(data);
+      if (missed || ahb_last_waits >= 20) begin
+        // A visit went by unread, so the model restarts from the state read
+        lost++;
+        if ((stage >= 2 && stage < 5) || lost > 3) fail($sformatf("egress path %0d: visit of block %0d not followed", eco_path, block));
+        eco_model.state = seen;
+        continue;
+      end
+      if (!eco_visit(block, production_end, seen, v)) begin
+        misses++;
+        if (misses <= 6)
+          fail($sformatf("egress path %0d block %0d: PG_STATE reads %08h, the model gives %08h (fill %0d)", eco_path,
+                         block, seen, eco_model.state, v.fill));
+        eco_model.state = seen;
+      end
+      eco_blocks.push_back('{frame: receiver.frame_number + ((block == 0 && egress_word > FRAME_WORDS / 2) ? 1 : 0),
+                             block: block, path_ais: v.path_ais, action: v.action, pointer: eco_model.state.ptr});
+      if (seen.refill) refill_set_seen++;
+      else if (stage >= 4) refill_clear_seen++;
+
+      case (stage)
+        1: begin
+          // A frame of visits at a lowest fill of 24 before the drop
+          steady_visits++;
+          if (v.fill < steady_lowest) steady_lowest = v.fill;
+          if (v.underflow || v.path_ais) steady_underflows++;
+          low_block[block] = (v.fill < 32);
+          // The next cell is dropped when the next low readings are three blocks on, past block 16
+          if (steady_visits >= CELLS && block >= 15 && block <= 41 && !low_block[block + 1] && !low_block[block + 2] &&
+              low_block[block + 3] && (low_block[block + 4] || longest_low_run[eco_path] < 2)) begin
+            read_register(REG_EGR_UNDERFLOW, value);
+            ahb_read(REG_STATUS, status);
+            $display("egress path %0d: %0d visits followed, lowest fill %0d, %0d underflows since the start", eco_path,
+                     steady_visits, steady_lowest, value);
+            if (steady_lowest != 24 || steady_underflows != 0)
+              fail($sformatf("egress path %0d not steady at 24 before the drop (lowest %0d, %0d visits in path AIS)",
+                             eco_path, steady_lowest, steady_underflows));
+            if (value != underflow_baseline)
+              fail($sformatf("EGR_UNDERFLOW_COUNT %0d before the drop after %0d at the start", value, underflow_baseline));
+            ahb_write(REG_EGR_UNDERFLOW, 32'h0);
+            ahb_write(REG_STATUS, 32'h1C00);
+            underflow_baseline = 0;
+            check_read(REG_STATUS, 32'h0, 32'h1C00, "STATUS before the drop");
+            excuse_egress(eco_path, frames_to_run + 4);
+            eco_drop_armed = 1'b1;
+            drop_after = block;
+            stage = 2;
+          end
+        end
+        2, 3: begin
+          if (v.underflow) begin
+            if (stage == 3) later_underflows++;
+            underflow_block = block;
+            if ({seen.rd_count, seen.rd_offset} == held_position) held_reads++;
+            $display("egress path %0d block %0d: fill %0d, underflow", eco_path, block, v.fill);
+            check_read(REG_STATUS, 32'h1400, 32'h1C00, "STATUS after the underflow");
+            stage = 3;
+          end else if (stage == 3 && v.recentre) begin
+            recentre_block = block;
+            $display("egress path %0d block %0d: recentred at fill %0d after %0d visits in refill", eco_path, block,
+                     v.fill, wait_visits);
+            ahb_write(REG_STATUS, 32'h1000);
+            check_read(REG_STATUS, 32'h0400, 32'h1400, "STATUS after writing one to EGR_REFILL");
+            stage = 4;
+          end else if (stage == 3 && v.read) begin
+            fail($sformatf("egress path %0d block %0d: read before the store refilled", eco_path, block));
+            stage = 4;
+          end else if (stage == 3) begin
+            wait_visits++;
+            if ({seen.rd_count, seen.rd_offset} == held_position) held_reads++;
+          end
+        end
+        4, 5: begin
+          if (v.underflow) later_underflows++;
+          if (stage == 4 && v.j1_found && eco_model.state.ndf) begin
+            j1_block = block;
+            $display("egress path %0d block %0d: J1 at position %0d, pointer %0d", eco_path, block, v.j1_position,
+                     eco_model.state.ptr);
+            stage = 5;
+          end
+        end
+        default: ;
+      endcase
+      if (stage <= 2) held_position = {seen.rd_count, seen.rd_offset};
+    end
+
+    wait_frame(frames_to_run);
+    repeat (1500) @(posedge fab_clk);
+    $display("eco_recentre: drop after block %0d, underflow in block %0d, %0d visits in refill with %0d reads held, recentre in block %0d, J1 in block %0d, NDF in egress frame %0d",
+             drop_after, underflow_block, wait_visits, held_reads, recentre_block, j1_block, eco_ndf_frame);
+    $display("eco_recentre: %0d blocks in path AIS and %0d with path bytes checked, refill read set %0d times and clear %0d times after, %0d visits lost, %0d model misses",
+             eco_ais_blocks, eco_data_blocks, refill_set_seen, refill_clear_seen, lost, misses);
+
+    // The scenario must have been reached in full
+    if (eco_dropped != 1) fail($sformatf("%0d cells dropped, expected one", eco_dropped));
+    if (underflow_block < 0) fail("the lost cell caused no underflow");
+    if (recentre_block < 0) fail("no recentre after the underflow");
+    if (underflow_block >= 0 && held_reads != wait_visits + 1)
+      fail($sformatf("%0d of %0d visits from the underflow held the read position", held_reads, wait_visits + 1));
+    if (refill_set_seen == 0) fail("PG_STATE refill never read as set");
+    if (refill_clear_seen == 0) fail("PG_STATE refill never read as clear after the recentre");
+    if (j1_block < 0) fail("J1 not found after the recentre");
+    if (eco_ndf_frame < 0) fail("no NDF after the recentre");
+    if (eco_ais_blocks < 3) fail($sformatf("%0d blocks in path AIS, at least three expected", eco_ais_blocks));
+    if (later_underflows != 0) fail($sformatf("%0d further underflows", later_underflows));
+    if (eco_model.missing_tags != 0) fail("the model read a cell whose tag it never saw");
+
+    // One underflow counted, EGR_REFILL cleared and not set again, the path and all others back
+    check_counters(0, 0, 1, 0);
+    check_status(32'h403, "STATUS at the end");
+    if (eco_ndf_frame >= 0 && (receiver.last_good_frame[eco_path] <= eco_ndf_frame || receiver.bad[eco_path] +
+        receiver.protocol[eco_path] + receiver.relocks[eco_path] + receiver.seq_skips[eco_path] != 0))
+      fail($sformatf("egress path %0d after NDF in frame %0d: good %0d bad %0d protocol %0d relocks %0d skips %0d last good frame %0d",
+                     eco_path, eco_ndf_frame, receiver.good[eco_path], receiver.bad[eco_path],
+                     receiver.protocol[eco_path], receiver.relocks[eco_path], receiver.seq_skips[eco_path],
+                     receiver.last_good_frame[eco_path]));
+    check_egress_intact(receiver.frame_number - 2, "eco_recentre, other paths");
+    check_generator_states("eco_recentre");
+  endtask
+
   // Scripts
   task automatic plan_test();
     frames_to_run = 6;
@@ -2282,6 +2623,12 @@ module tb_mudbanker_sar;
         for (int i = 0; i < 17; i++) sweep_base[i] = 17 * i;
         collision_sweep = 1'b1;
       end
+      "eco_recentre": begin
+        // The frame phase of justify, at which some paths read a cell less in some blocks
+        fp_word += 100;
+        frames_to_run = 6;
+        log_tags = 1'b1;
+      end
       "offset15": begin
         event_frame = 2;
         frames_to_run = 5;
@@ -2305,21 +2652,49 @@ module tb_mudbanker_sar;
     endcase
   endtask
 
-  // Watchdog
-  initial begin
+  // Watchdog of one test, which a later test makes void
+  task automatic watch_test(int number);
     #50us;
     wait (frames_to_run > 0);
     #(real'(frames_to_run + 3) * 125000.0);
+    if (number != test_count) return;
     $display("BENCH FAIL watchdog after %0d frames started, %0d cells checked", frames_started, sb_checked);
     $finish;
-  end
+  endtask
 
-  initial begin
-    int total;
+  // Both resets asserted with the ports idle, then the clocks stopped
+  task automatic reset_between_tests();
+    fi_high_expected = 1'b0;
+    egress_timing_checked = 1'b0;
+    egress_word = -1;
+    source_running = 1'b0;
+    source_armed = 1'b0;
+    fp_running = 1'b0;
+    stall_length = 0;
+    hold_ready_cycles = 0;
+    inject_every = 0;
+    fi_state = 0;
+    loop_queue.delete();
+    held_queue.delete();
+    extra_queue.delete();
+    line_rst_n = 1'b0;
+    fab_rst_n = 1'b0;
+    repeat (16) @(posedge line_clk);
+    stop_clocks();
+    #100;
+  endtask
+
+  // One test from the state of a fresh run
+  task automatic run_test(output int total);
+    test_count++;
+    test_start = $realtime;
+    fork
+      watch_test(test_count);
+    join_none
+    start_clocks();
 
     failures = 0;
     frames_to_run = 0;
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     $display("test %s, fabric clock %0.3f ns", test_name, fab_period);
 
     // Idle ports
@@ -2395,6 +2770,14 @@ module tb_mudbanker_sar;
     repeat_egress = -1;
     repeat_blocks = 0;
     repeat_cell = -1;
+    eco_path = -1;
+    eco_model = null;
+    log_tags = 1'b0;
+    eco_drop_armed = 1'b0;
+    eco_dropped = 0;
+    eco_ais_blocks = 0;
+    eco_data_blocks = 0;
+    eco_ndf_frame = -1;
     forwarded = 0;
     collision_sweep = 1'b0;
     fo_in_cell = 1'b0;
@@ -2406,6 +2789,30 @@ module tb_mudbanker_sar;
     fi_high_expected = 1'b0;
     fi_low_seen = 0;
 
+    // Left behind by an earlier test
+    event_frame = 0;
+    underflow_baseline = 0;
+    ahb_last_waits = 0;
+    ahb_last_address_waits = 0;
+    line_frame = null;
+    frames.delete();
+    preload.delete();
+    repeat_cells.delete();
+    eco_blocks.delete();
+    eco_ndf_pointer = '0;
+    ahead_paths.delete();
+    ahead_raising.delete();
+    ahead_lowering.delete();
+    loop_queue.delete();
+    held_queue.delete();
+    extra_queue.delete();
+    fi_cell = '{default: '0};
+    offset_paths.delete();
+    moved_paths.delete();
+    fill_targets.delete();
+    fo_first_data = '0;
+    fo_first_tag = '0;
+
     source = new();
     ingress = new();
     receiver = new();
@@ -2427,6 +2834,8 @@ module tb_mudbanker_sar;
       order_of[order_path(p)] = p;
       scripted_source[p] = 1'b0;
       level_blocks[p] = -1;
+      low_run[p] = 0;
+      longest_low_run[p] = 0;
       level_unsure[p] = 0;
       fill_known[p] = 1'b0;
       fill_lowest[p] = 63;
@@ -2438,6 +2847,16 @@ module tb_mudbanker_sar;
       ahead_frame[p] = -1;
       ahead_ndf_frame[p] = -1;
       ahead_last_pointer[p] = -1;
+      ahead_pointer[p] = 0;
+      moved_offset[p] = 0;
+      pre_write_state[p] = '0;
+      delivered_tags[p].delete();
+      foreach (delivered_cycle[p][i]) delivered_cycle[p][i] = 0;
+      level_start[p] = 0;
+      level_low[p] = 0;
+      level_high[p] = 0;
+      level_block16[p] = 0;
+      fill_before[p] = '0;
     end
     fill_visits = 0;
     fill_unsure = 0;
@@ -2456,7 +2875,7 @@ module tb_mudbanker_sar;
     underflow_baseline = 0;
     if (test_name == "offset15") move_read_offsets();
     if (test_name == "justify") follow_generator();
-    else take_baseline(test_name == "stall_under" ? 1 : 0);
+    else if (test_name != "eco_recentre") take_baseline(test_name == "stall_under" ? 1 : 0);
     case (test_name)
       "workload": test_workload();
       "justify": test_justify();
@@ -2470,6 +2889,7 @@ module tb_mudbanker_sar;
       "ahb_inflight": test_ahb_inflight();
       "collision": test_collision();
       "offset15": test_offset15();
+      "eco_recentre": test_eco_recentre();
       default: ;
     endcase
 
@@ -2480,7 +2900,30 @@ module tb_mudbanker_sar;
     total = failures + receiver.errors + receiver.overhead_errors + source.errors;
     $display("test %s: %0d cells checked, %0d dropped, %0d egress frames, %0d good SPEs, %0d excused, %0d failures",
              test_name, sb_checked, sb_dropped, egress_frames, sum_good(), sum_excused(), total);
-    if (total == 0) $display("BENCH PASS");
+  endtask
+
+  // A second test (+then=NAME) follows the first after a full reset
+  initial begin
+    string second;
+    int first_total;
+    int second_total;
+
+    fab_period = 8.333;
+    void'($value$plusargs("period_ns=%f", fab_period));
+    line_period = 12.86;
+    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    run_test(first_total);
+
+    second_total = 0;
+    if ($value$plusargs("then=%s", second)) begin
+      failures = 0;
+      reset_between_tests();
+      first_total += failures;
+      test_name = second;
+      run_test(second_total);
+    end
+
+    if (first_total + second_total == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
     $finish;
   end
