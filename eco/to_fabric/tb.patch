Tests of the to_fabric bit (pass setup bit 9)

The bench takes each group's out_dest from its own setup: 1 only for a
final pass with to_fabric at 0. Setups are now built with an explicit bit 9,
and the random setups of the earlier runs draw it, so stalls, columns,
single, errors and reset check it at random on every beat. Multipass sends
the final pass of a forward transform to the hash engine and that of an
inverse one to the fabric.

New cases, in the existing runs:
- single: each bit on final and earlier passes, forward and inverse
- tables: buffers closed full, by a later setup, by a table write and at
  the last group of their setup, with the bit changing from one buffer to
  the next; both buffers held in flight with different bits; a setup with
  the other bit taken at a random beat of a drain
- errors: an invalid setup and clears carrying the other bit 9, between
  final-pass setups of different bits; a valid setup of 65,536 groups
  among the setups at the field limits
- reset: a reset in mid-drain, then a setup with the other bit (to_fabric
  at 0 first) offered in the first cycle after reset

--- a/tb/ntt_ref_pkg.sv
+++ b/tb/ntt_ref_pkg.sv
@@ -155,12 +155,14 @@
   // Beat builders
 
   function automatic bit [255:0] pass_setup_beat(bit [255:0] filler, int log16_length, bit inverse, int columns,
-                                                 int pass_index, int unsigned first_group, int unsigned group_count);
+                                                 int pass_index, int unsigned first_group, int unsigned group_count,
+                                                 bit to_fabric = 1'b0);
     bit [255:0] beat;
     beat = filler;
     beat[3:0] = 4'd0;
     beat[7:4] = 4'(log16_length);
     beat[8] = inverse;
+    beat[9] = to_fabric;
     beat[20:16] = 5'(columns / 8 - 1);
     beat[26:24] = 3'(pass_index);
     beat[47:32] = 16'(first_group);
@@ -179,6 +181,11 @@
     return beat;
   endfunction
 
+  // out_dest of every beat of a group: the hash engine for a final pass, unless the setup sends it to the fabric
+  function automatic bit setup_destination(bit [255:0] beat);
+    return int'(beat[26:24]) == int'(beat[7:4]) - 1 && !beat[9];
+  endfunction
+
   function automatic bit setup_is_valid(bit [255:0] beat);
     int log16_length;
     int unsigned groups;
--- a/tb/garcinia_ntt_tb.sv
+++ b/tb/garcinia_ntt_tb.sv
@@ -111,6 +111,7 @@
   int in_gap_max;
   int out_stall_percent;
   int out_stall_max;
+  bit egress_held;
 
   // Activity bookkeeping
   int last_ingress_cycle;
@@ -283,7 +284,7 @@
         row = bit_reverse(m, 4);
         for (int column = 0; column < 8; column++)
           beat.data[32 * column +: 32] = results[8 * block + column][row];
-        beat.dest = setup_pass == setup_log16 - 1;
+        beat.dest = setup_destination(setup_beat);
         beat.last = block == setup_columns / 8 - 1 && m == 15;
         beat.serial = group_serial;
         beat.group = next_group;
@@ -371,8 +372,8 @@
     if (data !== head.data || dest !== head.dest || last !== head.last) begin
       fail($sformatf("egress mismatch in group %0d (index %0d), block %0d, beat %0d (row %0d)",
                      head.serial, head.group, head.block, head.beat, bit_reverse(head.beat, 4)));
-      $display("  setup: log16_length %0d inverse %0d columns %0d pass_index %0d first_group %0d group_count %0d",
-                 head.setup[7:4], head.setup[8], 8 * (head.setup[20:16] + 1), head.setup[26:24],
+      $display("  setup: log16_length %0d inverse %0d to_fabric %0d columns %0d pass_index %0d first_group %0d group_count %0d",
+                 head.setup[7:4], head.setup[8], head.setup[9], 8 * (head.setup[20:16] + 1), head.setup[26:24],
                  head.setup[47:32], head.setup[80:64]);
       if (dest !== head.dest || last !== head.last)
         $display("  out_dest %b out_last %b, expected %b %b", dest, last, head.dest, head.last);
@@ -529,7 +530,9 @@
       in_data = random256();
     end
 
-    if (out_hold_left > 0) begin
+    if (egress_held) begin
+      out_ready = 1'b0;
+    end else if (out_hold_left > 0) begin
       out_hold_left--;
       out_ready = 1'b0;
     end else if (chance(out_stall_percent)) begin
@@ -575,6 +578,20 @@
     end
   endtask
 
+  task automatic wait_checked(int count, int limit);
+    int target;
+    int start;
+    target = beats_checked + count;
+    start = cycle;
+    while (beats_checked < target) begin
+      if (cycle - start > limit) begin
+        fail($sformatf("time-out: %0d egress beats expected within %0d cycles", count, limit));
+        finish_run();
+      end
+      step();
+    end
+  endtask
+
   function automatic void push_beat(bit kind, bit [255:0] data, int gap = 0, bit exact = 1'b0);
     beat_t beat;
     beat.kind = kind;
@@ -585,9 +602,19 @@
   endfunction
 
   function automatic void push_setup(int log16_length, bit inverse, int columns, int pass_index,
-                                     int unsigned first_group, int unsigned group_count);
+                                     int unsigned first_group, int unsigned group_count, bit to_fabric = 1'b0);
     push_beat(1'b1, pass_setup_beat(random256(), log16_length, inverse, columns, pass_index,
-                                    first_group, group_count));
+                                    first_group, group_count, to_fabric));
+  endfunction
+
+  // A final-pass setup of random length and direction
+  function automatic void push_final_setup(int columns, int unsigned count, bit to_fabric);
+    int log16_length;
+    int unsigned groups;
+    log16_length = random_range(2, 5);
+    groups = 1 << (4 * log16_length - 4);
+    push_setup(log16_length, random32() % 2, columns, log16_length - 1, random32() % (groups - count + 1), count,
+               to_fabric);
   endfunction
 
   function automatic void push_table_word(bit high_table, int word, bit [3:0][31:0] entries);
@@ -640,7 +667,7 @@
     if (count > groups)
       count = groups;
     first = random32() % (groups - count + 1);
-    push_setup(log16_length, random32() % 2, columns, pass_index, first, count);
+    push_setup(log16_length, random32() % 2, columns, pass_index, first, count, random32() % 2);
     return count;
   endfunction
 
@@ -705,10 +732,10 @@
   // Multi-pass transforms with the bench as the fabric
 
   function automatic void push_pass(int log16_length, int pass_index, bit inverse, int unsigned first_group,
-                                    int unsigned group_count);
+                                    int unsigned group_count, bit to_fabric);
     bit [255:0] data;
     int unsigned element;
-    push_setup(log16_length, inverse, fabric_columns, pass_index, first_group, group_count);
+    push_setup(log16_length, inverse, fabric_columns, pass_index, first_group, group_count, to_fabric);
     for (int unsigned group = first_group; group < first_group + group_count; group++)
       for (int row = 0; row < 16; row++) begin
         element = element_index(log16_length, pass_index, group, row);
@@ -798,30 +825,31 @@
     if (log16_length == 2) begin
       // Forward over all groups, then the inverse of the result in natural order
       pass_limit = 16 * 2 * 128 + 2000;
-      push_pass(2, 0, 1'b0, 0, 16);
+      push_pass(2, 0, 1'b0, 0, 16, random32() % 2);
       wait_drained(pass_limit);
-      push_pass(2, 1, 1'b0, 0, 16);
+      push_pass(2, 1, 1'b0, 0, 16, 1'b0);
       wait_drained(pass_limit);
       mismatches = check_against_direct(2, 1'b0, 0, length, fabric_columns);
       for (int index = 0; index < length; index++)
         for (int column = 0; column < fabric_columns; column++)
           transform_input[index * fabric_columns + column] = fabric[bit_reverse(index, 8) * fabric_columns + column];
       fabric = transform_input;
-      push_pass(2, 0, 1'b1, 0, 16);
+      push_pass(2, 0, 1'b1, 0, 16, random32() % 2);
       wait_drained(pass_limit);
-      push_pass(2, 1, 1'b1, 0, 16);
+      push_pass(2, 1, 1'b1, 0, 16, 1'b1);
       wait_drained(pass_limit);
       mismatches += check_against_direct(2, 1'b1, 0, length, fabric_columns);
       $display("bench: length 256 forward and back, %0d mismatches against the direct transform", mismatches);
     end else begin
       // After pass 0 only the groups behind one 256-element slice of the result are sent
       subset = random_below(16);
-      push_pass(3, 0, inverse, 0, 128);
-      push_pass(3, 0, inverse, 128, 128);
+      push_pass(3, 0, inverse, 0, 128, random32() % 2);
+      push_pass(3, 0, inverse, 128, 128, random32() % 2);
       wait_drained(256 * 128 + 2000);
-      push_pass(3, 1, inverse, 16 * subset, 16);
+      push_pass(3, 1, inverse, 16 * subset, 16, random32() % 2);
       wait_drained(16 * 128 + 2000);
-      push_pass(3, 2, inverse, 16 * subset, 16);
+      // A forward result goes to the hash engine, an inverse one back to memory
+      push_pass(3, 2, inverse, 16 * subset, 16, inverse);
       wait_drained(16 * 128 + 2000);
       mismatches = check_against_direct(3, inverse, 256 * subset, 256, 2);
       $display("bench: length 4096 %s, final groups %0d to %0d, %0d mismatches against the direct transform",
@@ -839,7 +867,8 @@
     load_tables();
     for (int index = 0; index < 6; index++) begin
       count = count_list[index];
-      push_setup(random_range(3, 5), random32() % 2, columns_list[index], random_below(3), random_below(200), count);
+      push_setup(random_range(3, 5), random32() % 2, columns_list[index], random_below(3), random_below(200), count,
+                 random32() % 2);
       for (int group = 0; group < count; group++)
         push_random_group(columns_list[index]);
     end
@@ -872,9 +901,30 @@
       for (int group = 0; group < count; group++)
         push_random_group(columns);
     end
+    /*verilator unroll_disable*/
+    for (int combination = 0; combination < 16; combination++)
+      push_destination_case(combination);
     wait_drained(20000);
   endtask
 
+  // Bit 0 is to_fabric, bit 1 a final pass, bit 2 the inverse direction, bit 3 two groups of 24 columns
+  function automatic void push_destination_case(int combination);
+    int log16_length;
+    int pass_index;
+    int columns;
+    int unsigned count;
+    int unsigned groups;
+    log16_length = random_range(2, 5);
+    pass_index = combination[1] ? log16_length - 1 : random_below(log16_length - 1);
+    columns = combination[3] ? 24 : 8;
+    count = combination[3] ? 2 : 1;
+    groups = 1 << (4 * log16_length - 4);
+    push_setup(log16_length, combination[2], columns, pass_index, random32() % (groups - count + 1), count,
+               combination[0]);
+    for (int group = 0; group < count; group++)
+      push_random_group(columns);
+  endfunction
+
   // Random traffic with ingress gaps and egress back-pressure
 
   task automatic push_random_traffic(int setups, int block_budget);
@@ -915,7 +965,7 @@
     log16_length = random_range(2, 5);
     groups = 1 << (4 * log16_length - 4);
     beat = pass_setup_beat(random256(), log16_length, random32() % 2, 8, random_below(log16_length),
-                           random_below(groups - 1), 2);
+                           random_below(groups - 1), 2, random32() % 2);
 
     if (kind == 0) begin
       // Data before any setup, offered as reset ends
@@ -973,11 +1023,14 @@
       default: begin
         // Setups at the field limits are valid
         push_random_group(8);
-        push_setup(5, 1'b0, 8, 4, 16'hFFFF, 1);
+        push_setup(5, 1'b0, 8, 4, 16'hFFFF, 1, 1'b1);
         push_random_group(8);
         push_setup(2, 1'b1, 8, 1, 0, 16);
         push_random_group(8);
-        push_setup(4, 1'b0, 8, 3, 4095, 1);
+        push_setup(5, 1'b1, 8, random_below(5), 0, 17'h10000, random32() % 2);
+        push_random_group(8);
+        push_random_group(8);
+        push_setup(4, 1'b0, 8, 3, 4095, 1, 1'b1);
       end
     endcase
     if (kind != 11 && kind != 12)
@@ -1021,12 +1074,14 @@
 
   function automatic bit [255:0] invalid_setup_beat();
     int log16_length;
+    bit to_fabric;
     log16_length = random_range(2, 5);
+    to_fabric = random32() % 2;
     case (random_below(4))
-      0: return pass_setup_beat(random256(), 1, 1'b0, 16, 0, 0, 1);
-      1: return pass_setup_beat(random256(), random_range(6, 15), 1'b1, 16, 0, 0, 1);
-      2: return pass_setup_beat(random256(), log16_length, 1'b0, 16, random_range(log16_length, 7), 0, 1);
-      default: return pass_setup_beat(random256(), log16_length, 1'b1, 16, 0, 0, 0);
+      0: return pass_setup_beat(random256(), 1, 1'b0, 16, 0, 0, 1, to_fabric);
+      1: return pass_setup_beat(random256(), random_range(6, 15), 1'b1, 16, 0, 0, 1, to_fabric);
+      2: return pass_setup_beat(random256(), log16_length, 1'b0, 16, random_range(log16_length, 7), 0, 1, to_fabric);
+      default: return pass_setup_beat(random256(), log16_length, 1'b1, 16, 0, 0, 0, to_fabric);
     endcase
   endfunction
 
@@ -1037,7 +1092,8 @@
     log16_length = random_range(count > 16 || first_pass ? 3 : 2, 5);
     groups = 1 << (4 * log16_length - 4);
     return pass_setup_beat(random256(), log16_length, random32() % 2, columns,
-                           first_pass ? 0 : random_below(log16_length), random32() % (groups - count + 1), count);
+                           first_pass ? 0 : random_below(log16_length), random32() % (groups - count + 1), count,
+                           random32() % 2);
   endfunction
 
   function automatic void push_rows(int count);
@@ -1216,6 +1272,37 @@
     wait_drained(4000);
   endtask
 
+  function automatic void push_clear_with_bit(bit value);
+    bit [255:0] beat;
+    beat = clear_beat();
+    beat[9] = value;
+    push_beat(1'b1, beat, 0, 1'b1);
+  endfunction
+
+  // An invalid setup and clears whose bit 9 differs, between final-pass
+  // setups of different bits, leave the earlier bit in force
+  task automatic clear_keeps_destination(bit first_bit);
+    bit [255:0] beat;
+    push_final_setup(16, 4, first_bit);
+    push_random_group(16);
+    beat = invalid_setup_beat();
+    beat[9] = !first_bit;
+    push_beat(1'b1, beat);
+    settle();
+    expect_error_flag(1'b1, "invalid setup between final-pass groups");
+    push_clear_with_bit(!first_bit);
+    settle();
+    expect_error_flag(1'b0, "clear after the invalid setup");
+    push_random_group(16);
+    push_clear_with_bit(!first_bit);
+    push_random_group(16);
+    push_final_setup(16, 2, !first_bit);
+    push_random_group(16);
+    push_clear_with_bit(first_bit);
+    push_random_group(16);
+    wait_drained(4000);
+  endtask
+
   // Full buffers ahead of a table write keep it waiting for thousands of
   // cycles, and the clear or stray data beat behind it must not be judged
   // before the write is applied. That edge is not seen at the ports. It comes
@@ -1334,6 +1421,8 @@
     clear_back_to_back();
     clear_after_reset();
     clear_keeps_buffer_open();
+    clear_keeps_destination(1'b0);
+    clear_keeps_destination(1'b1);
     judged_behind_table_write(1, 256, 1'b0);
     judged_behind_table_write(2, 32, 1'b0);
     judged_behind_table_write(1, 32, 1'b1);
@@ -1408,6 +1497,87 @@
     for (int group = 0; group < 3; group++)
       push_random_group(8);
     wait_drained(20000);
+
+    run_destinations();
+  endtask
+
+  // Destination bit kept with each closed buffer
+
+  // Two groups of 128 columns fill a buffer, and the buffers alternate, so
+  // the second buffer is closed by a setup under the first bit, then by a
+  // table write under the other, then at the last group under the first
+  // again. The first buffer is closed full and at the last group. A buffer
+  // that took the bit only when a setup or table write closed it shows the
+  // wrong bit at the end.
+  task automatic destination_closings(bit first_bit);
+    bit [3:0][31:0] entries;
+    int word;
+    push_final_setup(128, 3, first_bit);
+    for (int group = 0; group < 3; group++)
+      push_random_group(128);
+    push_final_setup(128, 4, !first_bit);
+    for (int group = 0; group < 3; group++)
+      push_random_group(128);
+    word = random_below(256);
+    for (int entry = 0; entry < 4; entry++)
+      entries[entry] = host_low[4 * word + entry];
+    push_table_word(1'b0, word, entries);
+    push_random_group(128);
+    push_final_setup(128, 1, first_bit);
+    push_random_group(128);
+    wait_drained(20000);
+  endtask
+
+  // Both buffers closed and held in flight under different bits
+  task automatic destination_in_flight(bit first_bit);
+    egress_held = 1'b1;
+    push_final_setup(128, 2, first_bit);
+    push_random_group(128);
+    push_random_group(128);
+    push_final_setup(128, 2, !first_bit);
+    push_random_group(128);
+    push_random_group(128);
+    wait_drained_ingress(6000);
+    // Compute of the second buffer, 16 blocks
+    run_cycles(1200);
+    egress_held = 1'b0;
+    wait_drained(8000);
+  endtask
+
+  // A setup with the other bit taken while a buffer drains, at a random beat of the drain
+  task automatic destination_during_drain(bit first_bit);
+    int next_serial;
+    int left;
+    push_final_setup(64, 4, first_bit);
+    for (int group = 0; group < 4; group++)
+      push_random_group(64);
+    wait_drained_ingress(6000);
+    wait_checked(random_range(1, 500), 8000);
+    egress_held = 1'b1;
+    next_serial = group_serial;
+    push_final_setup(64, 4, !first_bit);
+    for (int group = 0; group < 4; group++)
+      push_random_group(64);
+    wait_drained_ingress(6000);
+    left = 0;
+    foreach (expected_queue[index])
+      if (expected_queue[index].serial < next_serial)
+        left++;
+    $display("bench: setup with to_fabric %0d taken with %0d beats of the draining buffer left", !first_bit, left);
+    if (left == 0)
+      fail("the setup was not taken during the drain");
+    run_cycles(random_below(200));
+    egress_held = 1'b0;
+    wait_drained(8000);
+  endtask
+
+  task automatic run_destinations();
+    destination_closings(1'b0);
+    destination_closings(1'b1);
+    destination_in_flight(1'b0);
+    destination_in_flight(1'b1);
+    destination_during_drain(1'b0);
+    destination_during_drain(1'b1);
   endtask
 
   task automatic wait_drained_ingress(int limit);
@@ -1424,11 +1594,34 @@
 
   // Resets of minimum length in mid-traffic, with a setup offered as reset ends
 
+  // A reset in mid-drain of a final-pass buffer, then a final-pass setup
+  // with the other bit offered in the first cycle after reset
+  task automatic reset_in_drain(bit drained_bit);
+    int log16_length;
+    int unsigned groups;
+    int unsigned count;
+    push_final_setup(64, 4, drained_bit);
+    for (int group = 0; group < 4; group++)
+      push_random_group(64);
+    wait_drained_ingress(6000);
+    wait_checked(random_range(1, 500), 8000);
+    log16_length = random_range(2, 5);
+    groups = 1 << (4 * log16_length - 4);
+    count = random_range(2, 8);
+    apply_reset(4, 1'b1, pass_setup_beat(random256(), log16_length, random32() % 2, 32, log16_length - 1,
+                                         random32() % (groups - count + 1), count, !drained_bit));
+    for (int group = 0; group < count; group++)
+      push_random_group(32);
+    wait_drained(8000);
+  endtask
+
   task automatic run_reset();
     int columns;
     int count;
     set_traffic(20, 4, 25, 6);
     load_tables();
+    reset_in_drain(1'b1);
+    reset_in_drain(1'b0);
     push_random_traffic(4, 8);
     /*verilator unroll_disable*/
     for (int round = 0; round < 6; round++) begin
@@ -1436,7 +1629,7 @@
       columns = 8 * random_range(1, 4);
       count = random_range(2, 8);
       apply_reset(4, 1'b1, pass_setup_beat(random256(), 4, random32() % 2, columns, random_below(4),
-                                           random_below(1000), count));
+                                           random_below(1000), count, random32() % 2));
       for (int group = 0; group < count; group++)
         push_random_group(columns);
       push_random_traffic(3, 8);
@@ -1464,6 +1657,7 @@
     last_ingress_cycle = 0;
     last_busy_cycle = 0;
     egress_forbidden = 1'b0;
+    egress_held = 1'b0;
     capture_enabled = 1'b0;
     fabric_columns = 8;
     last_in_ready = 1'b0;
