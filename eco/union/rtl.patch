diff -ru a/rtl/lane/intersect_core.sv b/rtl/lane/intersect_core.sv
--- a/rtl/lane/intersect_core.sv	2026-12-21 02:28:52.714985184 +0000
+++ b/rtl/lane/intersect_core.sv	2026-12-21 02:28:52.694197398 +0000
@@ -6,6 +6,8 @@
   input  logic [NUM_OPS-1:0][WINDOW_DEPTH-1:0][COORD_W-1:0] window,
   input  logic [NUM_OPS-1:0][WINDOW_DEPTH-1:0]              window_valid,
   input  logic [NUM_OPS-1:0]                                active,
+  input  logic [NUM_OPS-1:0]                                live,
+  input  logic                                              union_mode,
   input  logic [NUM_OPS-1:0]                                complete,
   input  logic [NUM_OPS-1:0]                                window_final,
   input  logic [NUM_OPS-1:0]                                window_behind,
@@ -19,10 +21,12 @@
   output logic                                              inner_match,
   output logic                                              emit_stall,
   output logic [NUM_OPS-1:0]                                gallop_start,
+  output logic [NUM_OPS-1:0]                                present,
   output logic [COORD_W-1:0]                                head_max,
   output logic [COORD_W-1:0]                                match_coordinate
 );
 
+  logic [NUM_OPS-1:0][WINDOW_DEPTH-1:0][NUM_OPS-1:0] below;
   logic [NUM_OPS-1:0][WINDOW_DEPTH-1:0] hit;
   logic [NUM_OPS-1:0][WINDOW_DEPTH-1:0] first_hit;
   logic [NUM_OPS-1:0]                   no_hit;
@@ -32,9 +36,13 @@
   logic [WINDOW_DEPTH:0]                match_shift;
   logic [WINDOW_DEPTH:0]                hold_shift;
   logic                                 all_ready;
+  logic                                 any_live;
   logic                                 match;
   logic                                 take_match;
   logic                                 take_advance;
+  logic                                 take_union;
+  logic [NUM_OPS-1:0]                   union_move;
+  logic [NUM_OPS-1:0]                   match_select;
   logic [NUM_OPS-1:0][COORD_W-1:0]      head_candidate;
   logic [1:0][COORD_W-1:0]              pair_max;
 
@@ -44,9 +52,19 @@
   always_comb begin
     for (int k = 0; k < NUM_OPS; k++) begin
       for (int j = 0; j < WINDOW_DEPTH; j++) begin
+        for (int m = 0; m < NUM_OPS; m++) begin
+          below[k][j][m] = window[k][j] < window[m][0];
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    for (int k = 0; k < NUM_OPS; k++) begin
+      for (int j = 0; j < WINDOW_DEPTH; j++) begin
         hit[k][j] = window_valid[k][j];
         for (int m = 0; m < NUM_OPS; m++) begin
-          if (m != k && active[m] && window[k][j] < window[m][0]) begin
+          if (m != k && active[m] && below[k][j][m]) begin
             hit[k][j] = 1'b0;
           end
         end
@@ -54,6 +72,21 @@
     end
   end
 
+  // union presence
+  // A live head that no other live head lies below holds the smallest
+  // coordinate. The head compares of the intersect rule serve, so no minimum
+  // is formed.
+  always_comb begin
+    for (int k = 0; k < NUM_OPS; k++) begin
+      present[k] = live[k];
+      for (int m = 0; m < NUM_OPS; m++) begin
+        if (m != k && live[m] && below[m][0][k]) begin
+          present[k] = 1'b0;
+        end
+      end
+    end
+  end
+
   // first candidate per operand
   always_comb begin
     for (int k = 0; k < NUM_OPS; k++) begin
@@ -71,24 +104,27 @@
 
   // match and advance
   // A window behind a run still arriving holds the core, because it can't
-  // refill while the fill takes the buffer port.
+  // refill while the fill takes the buffer port. An exhausted union operand
+  // is not live, so it never holds the core.
   always_comb begin
     match = |active;
     for (int k = 0; k < NUM_OPS; k++) begin
-      head_ready[k] = (window_valid[k][0] & ~window_behind[k]) | ~active[k];
+      head_ready[k] = (window_valid[k][0] & ~window_behind[k]) | ~live[k];
       if (active[k] && !hit[k][0]) begin
         match = 1'b0;
       end
     end
   end
 
+  assign any_live = |live;
   assign all_ready = core_enable & (&head_ready);
-  assign emit_stall = all_ready & match & leaf & ~emit_space;
-  assign take_match = all_ready & match & ~(leaf & ~emit_space);
-  assign take_advance = all_ready & ~match;
-  assign leaf_match = take_match & leaf;
-  assign inner_match = take_match & ~leaf;
-  assign matched = take_match;
+  assign emit_stall = all_ready & leaf & ~emit_space & (union_mode ? any_live : match);
+  assign take_match = all_ready & ~union_mode & match & ~(leaf & ~emit_space);
+  assign take_advance = all_ready & ~union_mode & ~match;
+  assign take_union = all_ready & union_mode & any_live & ~(leaf & ~emit_space);
+  assign leaf_match = (take_match | take_union) & leaf;
+  assign inner_match = (take_match | take_union) & ~leaf;
+  assign matched = take_match | take_union;
 
   // heads that move
   // A lagging window without a candidate only waits until it is full or holds
@@ -130,12 +166,18 @@
   assign match_shift = leaf ? (WINDOW_DEPTH+1)'(2) : (WINDOW_DEPTH+1)'(1);
 
   // final select between rules
+  // Union moves only present heads and only at the leaf. Its select comes
+  // last, as it rests on the head compares alone and settles early.
+  assign union_move = present & {NUM_OPS{take_union & leaf}};
+
   always_comb begin
     for (int k = 0; k < NUM_OPS; k++) begin
       if (active[k] && take_match) begin
         shift[k] = match_shift;
       end else if (active[k] && take_advance) begin
         shift[k] = intersect_shift[k];
+      end else if (union_move[k]) begin
+        shift[k] = match_shift;
       end else begin
         shift[k] = hold_shift;
       end
@@ -156,10 +198,12 @@
   end
 
   // tuple coordinate
+  assign match_select = union_mode ? present : active;
+
   always_comb begin
     match_coordinate = '0;
     for (int k = NUM_OPS - 1; k >= 0; k--) begin
-      if (active[k]) begin
+      if (match_select[k]) begin
         match_coordinate = window[k][0];
       end
     end
diff -ru a/rtl/lane/level_sequencer.sv b/rtl/lane/level_sequencer.sv
--- a/rtl/lane/level_sequencer.sv	2026-12-21 02:28:52.715037913 +0000
+++ b/rtl/lane/level_sequencer.sv	2026-12-21 02:28:52.694257803 +0000
@@ -32,15 +32,19 @@
   input  logic [NUM_OPS-1:0][7:0]         head_index,
   output logic                            buffer_read,
   output logic                            buffer_read_head,
+  output logic [NUM_OPS-1:0]              descend_mask,
   input  logic [NUM_OPS-1:0][POS_W-1:0]   buffer_child_end,
 
   // core and emitter
   output logic                            core_enable,
   output logic                            level_exit,
   output logic [NUM_OPS-1:0]              walk_mask,
+  output logic [NUM_OPS-1:0]              live,
+  output logic                            walk_union,
   output logic                            leaf,
   output logic [TAG_W-1:0]                walk_tag,
   input  logic                            inner_match,
+  input  logic [NUM_OPS-1:0]              present,
   input  logic                            emit_space,
   output logic                            end_push,
   input  logic                            task_done,
@@ -84,6 +88,7 @@
   logic [NUM_OPS-1:0]             context_mask [NUM_CONTEXTS];
   logic [TAG_W-1:0]               context_tag [NUM_CONTEXTS];
   logic                           context_reserved [NUM_CONTEXTS];
+  logic                           context_union [NUM_CONTEXTS];
   logic [DEPTH_W-1:0]             walk_depth;
   logic                           walk_reserved;
   logic [LEVEL_W-1:0]             level;
@@ -98,7 +103,11 @@
   logic [1:0]                     refill_operand;
   logic                           data_clock;
   logic [NUM_OPS-1:0]             empty;
-  logic                           any_empty;
+  logic [NUM_OPS-1:0]             fiber_empty;
+  logic [NUM_OPS-1:0]             level_set;
+  logic                           skip;
+  logic [NUM_OPS-1:0]             set_stack [NUM_LEVELS];
+  logic [NUM_OPS-1:0]             resume_step;
   logic                           quiet;
   logic [NUM_OPS-1:0]             exhausted;
   logic [NUM_OPS-1:0]             refill;
@@ -115,7 +124,7 @@
   logic [NUM_OPS*2*POS_W-1:0]     stack_read_data;
 
   // task intake
-  assign reserved = (task_opcode != OP_INTERSECT) | (task_depth == '0) | (task_depth > DEPTH_W'(NUM_LEVELS)) | (task_opmask == '0);
+  assign reserved = ((task_opcode != OP_INTERSECT) & (task_opcode != OP_UNION)) | (task_depth == '0) | (task_depth > DEPTH_W'(NUM_LEVELS)) | (task_opmask == '0);
   assign task_ready = ready_hold & rst_n;
   assign accept = task_valid & task_ready;
 
@@ -150,6 +159,7 @@
     logic [NUM_OPS-1:0]       mask;
     logic [TAG_W-1:0]         tag;
     logic                     reserved_task;
+    logic                     union_task;
 
     always_ff @(posedge context_clock[c]) begin
       root <= task_root;
@@ -157,6 +167,7 @@
       mask <= task_opmask;
       tag <= task_tag;
       reserved_task <= reserved;
+      union_task <= task_opcode == OP_UNION;
     end
 
     assign context_root[c] = root;
@@ -164,6 +175,7 @@
     assign context_mask[c] = mask;
     assign context_tag[c] = tag;
     assign context_reserved[c] = reserved_task;
+    assign context_union[c] = union_task;
   end
 
   // fiber state
@@ -174,12 +186,19 @@
   end
 
   always_ff @(posedge clk) begin
-    any_empty <= |empty;
+    fiber_empty <= empty;
   end
 
+  // A union level walks the operands whose fibers hold entries, and is
+  // skipped only when none does. An intersect level is skipped on any empty
+  // fiber.
+  assign level_set = walk_union ? walk_mask & ~fiber_empty : walk_mask;
+  assign skip = walk_union ? level_set == '0 : |fiber_empty;
+
   assign quiet = &(~walk_mask | (complete & ~gallop_busy));
   assign exhausted = walk_mask & run_done & last_run;
   assign refill = walk_mask & run_done & ~last_run;
+  assign live = walk_union ? walk_mask & ~exhausted : walk_mask;
   assign leaf = level == walk_depth;
 
   always_comb begin
@@ -209,9 +228,14 @@
   assign stack_enable = stack_write | ((state == WALK_ASCEND) & (level > LEVEL_W'(1)));
   assign stack_address = (state == WALK_ASCEND) ? {run_pointer, 3'(level - LEVEL_W'(2))} : {run_pointer, 3'(level - LEVEL_W'(1))};
 
+  // resume positions
+  // After a union descent only the present heads move on. An absent or
+  // exhausted head resumes where it stands.
+  assign resume_step = walk_union ? descend_mask : '1;
+
   always_comb begin
     for (int k = 0; k < NUM_OPS; k++) begin
-      stack_write_data[2*POS_W*k +: POS_W] = run_position[k] + POS_W'(head_index[k]) + POS_W'(1);
+      stack_write_data[2*POS_W*k +: POS_W] = run_position[k] + POS_W'(head_index[k]) + POS_W'(resume_step[k]);
       stack_write_data[2*POS_W*k+POS_W +: POS_W] = fiber_end[k];
     end
   end
@@ -225,6 +249,22 @@
     .rdata (stack_read_data)
   );
 
+  // operand set of each parent level
+  always_ff @(posedge clk) begin
+    if (stack_write) begin
+      set_stack[3'(level - LEVEL_W'(1))] <= walk_mask;
+    end
+  end
+
+  // operands of the next descent
+  always_ff @(posedge clk) begin
+    if (state == WALK_CHECK) begin
+      descend_mask <= level_set;
+    end else if (inner_match && walk_union) begin
+      descend_mask <= present;
+    end
+  end
+
   // buffer reads for a descent
   assign buffer_read = ((state == WALK_DESCEND) & quiet) | (state == WALK_READ_BEGIN);
   assign buffer_read_head = state == WALK_READ_BEGIN;
@@ -241,6 +281,7 @@
       request_valid <= 1'b0;
       load <= '0;
       walk_mask <= '0;
+      walk_union <= 1'b0;
     end else begin
       load <= '0;
       waiting <= waiting + 4'(accept) - 4'(end_push);
@@ -249,6 +290,7 @@
           if (waiting != '0) begin
             state <= WALK_START;
             walk_mask <= context_reserved[run_pointer] ? '0 : context_mask[run_pointer];
+            walk_union <= context_union[run_pointer];
           end
         end
         WALK_START: begin
@@ -265,9 +307,10 @@
           state <= WALK_CHECK;
         end
         WALK_CHECK: begin
-          if (any_empty) begin
+          if (skip) begin
             state <= WALK_ASCEND;
           end else begin
+            walk_mask <= level_set;
             state <= WALK_PREPARE;
           end
         end
@@ -294,7 +337,7 @@
         WALK_RUN: begin
           if (inner_match) begin
             state <= WALK_DESCEND;
-          end else if (|exhausted) begin
+          end else if (walk_union ? live == '0 : |exhausted) begin
             state <= WALK_DRAIN;
           end else if (|refill) begin
             state <= WALK_NEXT;
@@ -317,6 +360,7 @@
           state <= WALK_READ_END;
         end
         WALK_READ_END: begin
+          walk_mask <= descend_mask;
           state <= WALK_SETTLE;
         end
         WALK_ASCEND: begin
@@ -327,6 +371,7 @@
           end
         end
         WALK_POP: begin
+          walk_mask <= set_stack[3'(level - LEVEL_W'(2))];
           state <= WALK_SETTLE;
         end
         default: begin
@@ -343,7 +388,7 @@
   // pending operands
   always_ff @(posedge clk) begin
     if (state == WALK_CHECK) begin
-      pending <= walk_mask;
+      pending <= level_set;
     end else if (state == WALK_REQUEST && request_ready) begin
       pending[operand] <= 1'b0;
     end else if (state == WALK_RUN) begin
diff -ru a/rtl/lane/tuple_emitter.sv b/rtl/lane/tuple_emitter.sv
--- a/rtl/lane/tuple_emitter.sv	2026-12-21 02:28:52.715221693 +0000
+++ b/rtl/lane/tuple_emitter.sv	2026-12-21 02:28:52.694422351 +0000
@@ -10,6 +10,8 @@
   input  logic [NUM_OPS-1:0][7:0]         head_index,
   input  logic                            end_push,
   input  logic [NUM_OPS-1:0]              walk_mask,
+  input  logic                            walk_union,
+  input  logic [NUM_OPS-1:0]              present,
   input  logic [TAG_W-1:0]                walk_tag,
   input  logic [NUM_OPS-1:0][POS_W-1:0]   run_position,
   output logic                            space,
@@ -27,6 +29,7 @@
   logic [COORD_W-1:0]            stage_coordinate;
   logic [NUM_OPS-1:0][7:0]       stage_index;
   logic [NUM_OPS-1:0]            stage_mask;
+  logic [NUM_OPS-1:0]            stage_presence;
   logic [TAG_W-1:0]              stage_tag;
   logic [NUM_OPS-1:0][POS_W-1:0] leaf_position;
   logic [FIFO_DEPTH-1:0]         entry_clock;
@@ -34,6 +37,7 @@
   logic [COORD_W-1:0]            entry_coordinate [FIFO_DEPTH];
   logic [NUM_OPS*POS_W-1:0]      entry_position [FIFO_DEPTH];
   logic                          entry_end [FIFO_DEPTH];
+  logic [NUM_OPS-1:0]            entry_presence [FIFO_DEPTH];
   logic [TAG_W-1:0]              entry_tag [FIFO_DEPTH];
   logic [1:0]                    write_pointer;
   logic [1:0]                    read_pointer;
@@ -53,7 +57,16 @@
     stage_end <= end_push;
     stage_coordinate <= end_push ? '0 : match_coordinate;
     stage_index <= head_index;
-    stage_mask <= end_push ? '0 : walk_mask;
+    if (end_push) begin
+      stage_mask <= '0;
+      stage_presence <= '0;
+    end else if (walk_union) begin
+      stage_mask <= present;
+      stage_presence <= present;
+    end else begin
+      stage_mask <= walk_mask;
+      stage_presence <= '1;
+    end
     stage_tag <= walk_tag;
   end
 
@@ -90,18 +103,21 @@
     logic [COORD_W-1:0]       coordinate;
     logic [NUM_OPS*POS_W-1:0] position;
     logic                     end_flag;
+    logic [NUM_OPS-1:0]       presence;
     logic [TAG_W-1:0]         tag;
 
     always_ff @(posedge entry_clock[i]) begin
       coordinate <= stage_coordinate;
       position <= leaf_position;
       end_flag <= stage_end;
+      presence <= stage_presence;
       tag <= stage_tag;
     end
 
     assign entry_coordinate[i] = coordinate;
     assign entry_position[i] = position;
     assign entry_end[i] = end_flag;
+    assign entry_presence[i] = presence;
     assign entry_tag[i] = tag;
   end
 
@@ -135,7 +151,7 @@
     tuple_data = '0;
     tuple_data[SLOT_COORD_LSB +: COORD_W] = entry_coordinate[read_pointer];
     tuple_data[SLOT_POS_LSB +: NUM_OPS*POS_W] = entry_position[read_pointer];
-    tuple_data[SLOT_MASK_LSB +: NUM_OPS] = {NUM_OPS{~entry_end[read_pointer]}};
+    tuple_data[SLOT_MASK_LSB +: NUM_OPS] = entry_presence[read_pointer];
     tuple_data[SLOT_VALID_BIT] = 1'b1;
     tuple_data[SLOT_END_BIT] = entry_end[read_pointer];
     tuple_data[SLOT_TAG_LSB +: TAG_W] = entry_tag[read_pointer];
diff -ru a/rtl/lane/walker_lane.sv b/rtl/lane/walker_lane.sv
--- a/rtl/lane/walker_lane.sv	2026-12-21 02:28:52.715283337 +0000
+++ b/rtl/lane/walker_lane.sv	2026-12-21 02:28:52.694523459 +0000
@@ -86,6 +86,10 @@
   logic                                              buffer_read_head;
   logic                                              core_enable;
   logic [NUM_OPS-1:0]                                walk_mask;
+  logic [NUM_OPS-1:0]                                live;
+  logic                                              walk_union;
+  logic [NUM_OPS-1:0]                                present;
+  logic [NUM_OPS-1:0]                                descend_mask;
   logic                                              leaf;
   logic [TAG_W-1:0]                                  walk_tag;
   logic                                              step;
@@ -155,13 +159,17 @@
     .head_index       (head_index),
     .buffer_read      (buffer_read),
     .buffer_read_head (buffer_read_head),
+    .descend_mask     (descend_mask),
     .buffer_child_end (child_end),
     .core_enable      (core_enable),
     .level_exit       (level_exit),
     .walk_mask        (walk_mask),
+    .live             (live),
+    .walk_union       (walk_union),
     .leaf             (leaf),
     .walk_tag         (walk_tag),
     .inner_match      (inner_match),
+    .present          (present),
     .emit_space       (emit_space),
     .end_push         (end_push),
     .task_done        (ctl_task_done),
@@ -187,7 +195,7 @@
       .fill_valid      (fill_valid[k]),
       .fill_last       (return_last),
       .fill_entry      (return_entry),
-      .sequencer_read  (buffer_read & walk_mask[k]),
+      .sequencer_read  (buffer_read & descend_mask[k]),
       .sequencer_index (sequencer_index),
       .probe_request   (probe_request[k]),
       .probe_index     (probe_index[k]),
@@ -256,6 +264,8 @@
     .window       (window),
     .window_valid (window_valid),
     .active       (walk_mask),
+    .live         (live),
+    .union_mode   (walk_union),
     .complete     (complete),
     .window_final  (window_final),
     .window_behind (window_behind),
@@ -269,6 +279,7 @@
     .inner_match  (inner_match),
     .emit_stall   (emit_stall),
     .gallop_start (gallop_start),
+    .present      (present),
     .head_max     (head_max),
     .match_coordinate  (match_coordinate)
   );
@@ -284,6 +295,8 @@
     .head_index   (head_index),
     .end_push     (end_push),
     .walk_mask    (walk_mask),
+    .walk_union   (walk_union),
+    .present      (present),
     .walk_tag     (walk_tag),
     .run_position (run_position),
     .space        (emit_space),
@@ -328,8 +341,9 @@
 
   // throughput status
   // A head at the end of its run is not counted, as it waits for the next
-  // run or ends the level.
-  assign counted = core_enable & (&((complete & ~run_done) | ~walk_mask));
+  // run or ends the level. In union mode an exhausted operand is not live and
+  // takes no part, but a level with no live head counts no cycle.
+  assign counted = core_enable & (|live) & (&((complete & ~run_done) | ~live));
   assign probing = |(gallop_busy & walk_mask);
 
   always_ff @(posedge clk_core) begin
