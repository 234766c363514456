ECO revision of the egress pointer generator. After an underflow a path sends
path AIS, drops the cells still stored by moving its read position to the write
count, and stops reading until three new cells are stored, then recentres as
after an overflow. STATUS bit 12 (EGR_REFILL) is set with every counted
underflow, and AHB writes to PG_STATE leave bit 30 (refill) as it is.

--- a/rtl/ptr_generator.sv
+++ b/rtl/ptr_generator.sv
@@ -358,6 +358,7 @@
   logic [5:0]           align_from_second;
   logic                 align_force_ais;
   logic                 align_spare;
+  logic                 align_live;
   logic [9:0]           align_pointer;
   logic [1:0]           align_age;
   logic                 align_aligned;
@@ -556,7 +557,7 @@
   assign state_ais       = fetch_state[6];
   assign state_low_fill  = fetch_state[5:0];
 
-  // Fill in cells, recentred on overflow
+  // Fill in cells, recentred on overflow and at the end of a refill
   logic [3:0] stored_cells;
   logic       many_cells;
   logic       overflow;
@@ -570,11 +571,28 @@
   logic centre;
   assign stored_cells = fetch_write_count - state_count;
   assign overflow     = many_cells || (stored_cells > 4'd4);
-  assign centre       = overflow || (!state_run && stored_cells >= 4'd3);
+  assign centre       = overflow || ((!state_run || state_spare) && stored_cells >= 4'd3);
   assign read_count   = centre ? fetch_write_count - 4'd3 : state_count;
   assign read_offset  = centre ? 4'd8 : state_offset;
   assign cells        = centre ? 3'd3 : stored_cells[2:0];
-  assign run_next     = state_run || (cells >= 3'd3);
+  assign run_next     = (state_run && !state_spare) || (cells >= 3'd3);
+
+  // Refill after an underflow, in PG_STATE bit 30. The underflowed visit
+  // moves the read position to the write count, and the path recentres once
+  // three new cells are stored. That recentre goes down the pipeline as
+  // carry_overflow, so it clears aligned and low_fill as an overflow does, but
+  // only a true overflow is counted. The spare bits carry the flag as it
+  // stands after the visit. A path in refill reads and underflows only once
+  // it is centred. run_next says so from the early state bits alone, so the
+  // read decision keeps the base revision's logic, and the run bit written
+  // back is the one the base revision writes.
+  logic refill_wait;
+  logic refill_next;
+  logic recentre;
+
+  assign refill_wait = state_spare && !centre;
+  assign refill_next = underflow || refill_wait;
+  assign recentre    = overflow || (state_spare && centre);
 
   // Fewer than 18 stored positions
   assign underflow = run_next && ((cells < 3'd2) || ((cells == 3'd2) && (read_offset == 4'd15)));
@@ -616,7 +634,8 @@
   always_comb begin
     for (int i = 0; i < 4; i++) begin
       if (underflow) begin
-        // Repeat the last cell read, whole, in the first cycle
+        // Read the last cell again, whole, in the first cycle. Its data goes
+        // out under path AIS, since the visit starts a refill.
         read_a_en[i]   = 1'b1;
         read_a_cell[i] = 2'd3;
         read_b_en[i]   = 1'b0;
@@ -785,12 +804,12 @@
       carry_cells       <= cells;
       carry_read        <= read_now;
       carry_repeat      <= underflow;
-      carry_run         <= run_next;
-      carry_overflow    <= overflow;
+      carry_run         <= state_run || (cells >= 3'd3);
+      carry_overflow    <= recentre;
       carry_side_store  <= side_store;
       carry_from_second <= underflow ? 6'd0 : from_second;
       carry_force_ais   <= state_force_ais;
-      carry_spare       <= state_spare;
+      carry_spare       <= refill_next;
       carry_pointer     <= state_pointer;
       carry_age         <= state_age;
       carry_aligned     <= state_aligned;
@@ -803,7 +822,8 @@
 
   // Fill in stored positions, -15 to 64, and the lowest of the frame. A
   // restart or an overflow drops the readings taken before it, and block 16
-  // judges the frame and starts the next one.
+  // judges the frame and starts the next one. A refill keeps low_fill as it
+  // is, because the recentre at its end starts it again.
   logic signed [7:0] fill;
   logic [5:0]        fill_limited;
   logic [5:0]        low_fill_before;
@@ -825,7 +845,8 @@
 
   assign low_fill_before = (carry_idle || carry_overflow) ? LOW_FILL_START : carry_low_fill;
   assign lowest_fill     = (fill_limited < low_fill_before) ? fill_limited : low_fill_before;
-  assign low_fill_next   = (block16 || carry_idle || carry_overflow) ? LOW_FILL_START : lowest_fill;
+  assign low_fill_next   = carry_spare ? carry_low_fill
+                         : ((block16 || carry_idle || carry_overflow) ? LOW_FILL_START : lowest_fill);
   assign justify_ready   = block16 && !carry_ndf && (carry_age == 2'd3);
 
   // Pointer after a justification, and where J1 belongs for each candidate
@@ -859,8 +880,11 @@
       align_index          <= carry_index;
       align_path           <= carry_path;
       align_lane           <= carry_lane;
-      align_count          <= carry_count;
-      align_offset         <= carry_offset;
+      // An underflowed visit writes back the write count (read count plus
+      // cells stored) with offset 0. It is formed here from registers, so the
+      // fetch stage stays as it was.
+      align_count          <= carry_repeat ? carry_count + {1'b0, carry_cells} : carry_count;
+      align_offset         <= carry_repeat ? 4'd0 : carry_offset;
       align_read           <= carry_read;
       align_repeat         <= carry_repeat;
       align_run            <= carry_run;
@@ -933,7 +957,19 @@
   // again and sends NDF once the force is cleared.
   assign ais_next     = align_read ? side_byte[0][0] : align_ais;
   assign aligned_kept = align_aligned && !align_overflow && !(ais_next && !align_ais) && !align_force_ais;
-  assign path_ais     = align_force_ais || ais_next || !align_run || !aligned_kept;
+  // A refill sends path AIS through align_live, a register of its own in
+  // place of align_run, so that the change adds no gate behind the side
+  // bytes. It loads in every cycle on the ungated clock, as a spare flop
+  // must, and is read only in the cycle after a carry.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      align_live <= 1'b0;
+    end else begin
+      align_live <= carry_run && !carry_spare;
+    end
+  end
+
+  assign path_ais     = align_force_ais || ais_next || !align_live || !aligned_kept;
 
   // Pointer word of block 16
   logic       pointer_turn;
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -168,13 +168,14 @@
   assign overflow_next  = count_step(overflow_count, {6'd0, egr_overflow_inc}, write_overflow);
   assign side_wait_next = count_step(side_wait_count, {6'd0, side_wait_inc}, write_side_wait);
 
-  // Sticky status bits 11:8, written 1 clears. An event in the same cycle wins.
-  logic [3:0] sticky;
-  logic [3:0] sticky_set;
-  logic [3:0] sticky_next;
+  // Sticky status bits 12:8, written 1 clears. An event in the same cycle wins.
+  // Every counted underflow starts a refill, so its pulse also sets EGR_REFILL.
+  logic [4:0] sticky;
+  logic [4:0] sticky_set;
+  logic [4:0] sticky_next;
 
-  assign sticky_set  = {egr_overflow_inc, egr_underflow_inc, egr_discard_inc, ing_drop_add != 7'd0};
-  assign sticky_next = (sticky & ~(write_status ? ahb_hwdata[11:8] : 4'd0)) | sticky_set;
+  assign sticky_set  = {egr_underflow_inc, egr_overflow_inc, egr_underflow_inc, egr_discard_inc, ing_drop_add != 7'd0};
+  assign sticky_next = (sticky & ~(write_status ? ahb_hwdata[12:8] : 5'd0)) | sticky_set;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -183,7 +184,7 @@
       underflow_count <= 16'd0;
       overflow_count  <= 16'd0;
       side_wait_count <= 16'd0;
-      sticky          <= 4'd0;
+      sticky          <= 5'd0;
     end else begin
       drop_count      <= drop_next;
       discard_count   <= discard_next;
@@ -203,7 +204,7 @@
     if (register_page) begin
       case (ahb_haddr[9:2])
         REG_ID:        register_value = CHIP_ID;
-        REG_STATUS:    register_value = {20'd0, sticky_next, 6'd0, ing_locked, init_done};
+        REG_STATUS:    register_value = {19'd0, sticky_next, 6'd0, ing_locked, init_done};
         REG_DROP:      register_value = {16'd0, drop_next};
         REG_DISCARD:   register_value = {16'd0, discard_next};
         REG_UNDERFLOW: register_value = {16'd0, underflow_next};
@@ -223,7 +224,7 @@
     if (taken_register_page) begin
       case (taken_number)
         REG_ID:        release_value = CHIP_ID;
-        REG_STATUS:    release_value = {20'd0, sticky, 6'd0, ing_locked, init_done};
+        REG_STATUS:    release_value = {19'd0, sticky, 6'd0, ing_locked, init_done};
         REG_DROP:      release_value = {16'd0, drop_count};
         REG_DISCARD:   release_value = {16'd0, discard_count};
         REG_UNDERFLOW: release_value = {16'd0, underflow_count};
@@ -286,7 +287,10 @@
   assign pg_we    = taken_write;
   assign pg_addr  = window_addr;
   assign pg_wdata = window_wdata;
-  assign pg_wmask = byte_mask(taken_lanes);
+
+  // PG_STATE bit 30 (refill) is masked off, because it shares byte 3 with
+  // force_ais and a read-modify-write of force_ais could otherwise end a refill.
+  assign pg_wmask = byte_mask(taken_lanes) & ~32'h4000_0000;
 
   // Response. A window access waits for its answer, and any access taken in
   // reset waits until the slave is out of it.
