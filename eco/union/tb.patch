--- a/tb/lane/walker_lane_tb.sv
+++ b/tb/lane/walker_lane_tb.sv
@@ -577,6 +577,8 @@
   longint lost_probe = 0;
   longint lost_emit = 0;
   longint busy = 0;
+  logic refused_previous = 1'b0;
+  logic refused_earlier = 1'b0;
 
   // per task, when tasks are sent one at a time
   int walk_task = 0;
@@ -608,6 +610,8 @@
 
     if (loaded && reset_acted && !rst_n) begin
       held = 0;
+      refused_previous = 1'b0;
+      refused_earlier = 1'b0;
       lane_idle <= 1'b1;
       if (rst_n_before) begin
         for (int t = 0; t < task_count; t++) begin
@@ -682,6 +686,14 @@
       if (ctl_counted_s && !ctl_step_s && !(ctl_lost_window_s || ctl_lost_probe_s || ctl_lost_emit_s))
         fail("a counted cycle with neither a step nor a cause");
       if (ctl_counted_s && runs_pending) fail("a cycle counted while a run is still arriving");
+
+      // ctl_lost_emit describes the cycle before, and an emitter is full only after the merge has refused
+      // a slot. The refusal may lie one cycle earlier still, as the emitter judges its room before the handshake.
+      if (ctl_lost_emit_s && !(refused_previous || refused_earlier))
+        fail("a cycle lost to a full emitter without a slot refused in that cycle or the one before");
+      refused_earlier = refused_previous;
+      refused_previous = tuple_valid_s && !tuple_ready;
+
       if (ctl_counted_s) counted++;
       if (ctl_counted_s && ctl_step_s) steps++;
       if (!ctl_counted_s && ctl_step_s) uncounted_steps++;
@@ -744,7 +756,14 @@
     rst_port_n = 1'b1;
 
     if (flags[FLAG_RESET]) begin
-      wait (accepted_count >= reset_after_tasks && slots_received >= case_parameter);
+      while (accepted_count < reset_after_tasks || slots_received < case_parameter) begin
+        @(posedge sample_clock);
+        if (cycle - last_progress > STALL_CYCLES) begin
+          fail($sformatf("no progress for %0d cycles before the reset: %0d of %0d slots received", STALL_CYCLES,
+                         slots_received, case_parameter));
+          break;
+        end
+      end
       #100ps;
       if (completed_count >= reset_after_tasks) fail("the reset found no walk in flight");
       $display("reset at cycle %0d after %0d slots, %0d tasks done", cycle, slots_received, completed_count);
--- a/tb/top/fiber_walker_tb.sv
+++ b/tb/top/fiber_walker_tb.sv
@@ -130,6 +130,7 @@
   logic [31:0] last_position [MAX_TASKS][4];
   logic [31:0] last_coordinate [MAX_TASKS];
   bit     seen_tuple [MAX_TASKS];
+  bit     seen_operand [MAX_TASKS][4];
   logic [191:0] exp_slot [MAX_SLOTS];
   int     task_count = 0;
   int     slot_count = 0;
@@ -386,6 +387,7 @@
     task_state[owner] = SENT;
     exp_next[owner] = exp_first[owner];
     seen_tuple[owner] = 0;
+    seen_operand[owner] = '{0, 0, 0, 0};
     if (task_reserved[owner]) begin
       reserved_model++;
       irq_model[IRQ_RESERVED_TASK] = 1'b1;
@@ -439,14 +441,19 @@
       if (seen_tuple[owner]) begin
         for (int operand = 0; operand < 4; operand++) begin
           position = 32 + 32 * operand;
-          if (mask[operand] && desc1[owner][8 + operand] && slot[position +: 32] <= last_position[owner][operand])
+          if (mask[operand] && desc1[owner][8 + operand] && seen_operand[owner][operand] &&
+              slot[position +: 32] <= last_position[owner][operand])
             fail($sformatf("tag %0d: leaf position of operand %0d does not ascend", tag, operand));
         end
         if (desc1[owner][7:4] == 4'd1 && slot[31:0] <= last_coordinate[owner])
           fail($sformatf("tag %0d: coordinate %0d does not ascend", tag, slot[31:0]));
       end
       for (int operand = 0; operand < 4; operand++) begin
-        if (mask[operand]) last_position[owner][operand] = slot[32 + 32 * operand +: 32];
+        // a union tuple carries only its present operands, so each operand's position is judged from its own last one
+        if (mask[operand]) begin
+          last_position[owner][operand] = slot[32 + 32 * operand +: 32];
+          seen_operand[owner][operand] = 1;
+        end
       end
       last_coordinate[owner] = slot[31:0];
       seen_tuple[owner] = 1;
@@ -1559,7 +1566,11 @@
       depth = 4'd1 + 4'(next_random() % 8);
       mask = 4'd1 + 4'(next_random() % 15);
       case (index % 4)
-        0: opcode = 4'd1 + 4'(index / 4 % 15);
+        0: begin
+          opcode = 4'd1 + 4'(index / 4 % 15);
+          // union walks with +union, so opcode 1 stays reserved through its depth
+          if (union_enabled && opcode == 4'd1) depth = 4'd0;
+        end
         1: depth = (index / 4) % 2 == 0 ? 4'd0 : 4'd9 + 4'(next_random() % 7);
         2: mask = 4'd0;
         default: begin
@@ -2295,6 +2306,7 @@
       run_tasks_rotated(first_task, task_total, rotations[index], 100000);
       check_counters(names[index]);
       lane_figures(block_rate, lowest_rate, 0);
+      $display("case %s: %0.3f steps per counted cycle over the lanes", names[index], block_rate);
       clear_counters_idle();
     end
     finish_cases("cases");
