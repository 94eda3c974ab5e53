Tests of the error clear (configuration operation 2)

The run errors gains the tests of the clear after release 1.0's error
cases: a clear after each kind of error, with no error pending, inside a
group, back to back with a faulty beat on either side, in the first cycle
after a reset, between two groups of one buffer (no egress in 500 cycles),
behind a waiting table write with one and with two full buffers closed
ahead, a data beat beyond the group count behind a waiting write, and a
clear after every group of 128 at full rate (at most 64 cycles a block).

Release 1.0's tests change only where the clear changes the expected
outcome: the invalid-operation case draws its operation from 3 to 15, the
reference takes operation 2 between groups as a clear, and the sticky-flag
monitor starts again at each clear.

--- a/tb/garcinia_ntt_tb.sv
+++ b/tb/garcinia_ntt_tb.sv
@@ -132,6 +132,9 @@
   int beats_in_group;
   int group_serial;
   int error_edge;
+  int clear_deadline;
+  int recent_ingress[$];
+  bit error_flag_watched;
   column_t group_columns[256];
   bit [31:0] low_table[TABLE_ENTRIES];
   bit [31:0] high_table[TABLE_ENTRIES];
@@ -243,6 +246,7 @@
     groups_left = 0;
     beats_in_group = 0;
     error_edge = -1;
+    clear_deadline = -1;
     error_seen_latency = -1;
     expected_queue.delete();
   endfunction
@@ -252,6 +256,20 @@
       error_edge = cycle;
   endfunction
 
+  // Beats taken in the last few edges can still wait ahead of the clear, and
+  // each can hold it back by a cycle, so the deadline grows by one for each.
+  function automatic void clear_error();
+    int ahead;
+    ahead = 0;
+    foreach (recent_ingress[index])
+      if (recent_ingress[index] >= cycle - ERROR_LATENCY && recent_ingress[index] < cycle)
+        ahead++;
+    if (error_edge >= 0)
+      clear_deadline = cycle + ERROR_LATENCY + ahead;
+    error_edge = -1;
+    error_seen_latency = -1;
+  endfunction
+
   function automatic void finish_group();
     twiddles_t twiddles;
     column_t results[256];
@@ -288,6 +306,9 @@
     int block;
     int word;
     beats_accepted++;
+    while (recent_ingress.size() != 0 && recent_ingress[0] < cycle - ERROR_LATENCY)
+      void'(recent_ingress.pop_front());
+    recent_ingress.push_back(cycle);
     if (kind) begin
       if (beats_in_group != 0) begin
         flag_error();
@@ -316,6 +337,7 @@
             else
               low_table[4 * word + entry] = data[128 + 32 * entry +: 32];
         end
+        4'd2: clear_error();
         default: flag_error();
       endcase
       return;
@@ -431,11 +453,11 @@
       if (out_valid === 1'b1 && $isunknown({out_dest, out_last}))
         fail($sformatf("unknown egress tag: out_dest %b out_last %b", out_dest, out_last));
 
-      // Sticky error flag
-      if (!(in_reset && cycle <= reset_low_edge + 1)) begin
+      // Sticky error flag, watched afresh from each clear judged between groups
+      if (error_flag_watched && !(in_reset && cycle <= reset_low_edge + 1)) begin
         if (error_edge < 0 || cycle <= error_edge) begin
-          if (in_error !== 1'b0)
-            fail($sformatf("in_error is %b with no faulty beat taken", in_error));
+          if (in_error !== 1'b0 && cycle >= clear_deadline)
+            fail($sformatf("in_error is %b with no faulty beat taken since reset or the last clear", in_error));
         end else if (in_error === 1'b1) begin
           if (error_seen_latency < 0) begin
             error_seen_latency = cycle - error_edge;
@@ -920,7 +942,7 @@
       8: push_setup(5, 1'b0, 8, 0, 16'hFFFF, 17'h1FFFF);
       9: begin
         beat = random256();
-        beat[3:0] = 4'(random_range(2, 15));
+        beat[3:0] = 4'(random_range(3, 15));
         push_beat(1'b1, beat);
       end
       10: push_setup(1, 1'b0, 8, 3, 0, 0);
@@ -974,6 +996,348 @@
     /*verilator unroll_disable*/
     for (int kind = 0; kind <= 14; kind++)
       error_case(kind);
+    run_clears();
+  endtask
+
+  // Error clears
+
+  function automatic bit [255:0] clear_beat();
+    bit [255:0] beat;
+    beat = random256();
+    beat[3:0] = 4'd2;
+    return beat;
+  endfunction
+
+  function automatic void push_clear();
+    push_beat(1'b1, clear_beat(), 0, 1'b1);
+  endfunction
+
+  function automatic bit [255:0] invalid_operation_beat();
+    bit [255:0] beat;
+    beat = random256();
+    beat[3:0] = 4'(random_range(3, 15));
+    return beat;
+  endfunction
+
+  function automatic bit [255:0] invalid_setup_beat();
+    int log16_length;
+    log16_length = random_range(2, 5);
+    case (random_below(4))
+      0: return pass_setup_beat(random256(), 1, 1'b0, 16, 0, 0, 1);
+      1: return pass_setup_beat(random256(), random_range(6, 15), 1'b1, 16, 0, 0, 1);
+      2: return pass_setup_beat(random256(), log16_length, 1'b0, 16, random_range(log16_length, 7), 0, 1);
+      default: return pass_setup_beat(random256(), log16_length, 1'b1, 16, 0, 0, 0);
+    endcase
+  endfunction
+
+  // Pass 0 gives every group its own twiddles, so a group counter that moved would show
+  function automatic bit [255:0] random_setup(int columns, int unsigned count, bit first_pass = 1'b0);
+    int log16_length;
+    int unsigned groups;
+    log16_length = random_range(count > 16 || first_pass ? 3 : 2, 5);
+    groups = 1 << (4 * log16_length - 4);
+    return pass_setup_beat(random256(), log16_length, random32() % 2, columns,
+                           first_pass ? 0 : random_below(log16_length), random32() % (groups - count + 1), count);
+  endfunction
+
+  function automatic void push_rows(int count);
+    /*verilator unroll_disable*/
+    for (int beat = 0; beat < count; beat++)
+      push_beat(1'b0, random_row_beat());
+  endfunction
+
+  function automatic void expect_error_flag(bit value, string step_name);
+    if (in_error !== value)
+      fail($sformatf("%s: in_error is %b, expected %b", step_name, in_error, value));
+  endfunction
+
+  // Let every taken beat through the input queue, so that nothing waits ahead of the next one
+  task automatic settle();
+    wait_drained_ingress(4000);
+    run_cycles(2 * ERROR_LATENCY);
+  endtask
+
+  // Each kind of faulty beat, then a clear between groups and the rest of the traffic
+  task automatic clear_after_error(int kind);
+    bit [255:0] setup;
+    bit [3:0][31:0] entries;
+    setup = random_setup(16, 2);
+
+    case (kind)
+      0: apply_reset(4, 1'b0, random_row_beat());
+      1: begin
+        push_beat(1'b1, setup);
+        push_rows(13);
+        for (int entry = 0; entry < 4; entry++)
+          entries[entry] = random_element();
+        if (chance(50))
+          push_beat(1'b1, random_setup(8, 1));
+        else
+          push_table_word(1'b1, random_below(256), entries);
+        push_rows(19);
+      end
+      2: begin
+        push_beat(1'b1, setup);
+        push_random_group(16);
+        push_random_group(16);
+        push_beat(1'b0, random_row_beat());
+      end
+      3: begin
+        push_beat(1'b1, setup);
+        push_random_group(16);
+        push_beat(1'b1, invalid_setup_beat());
+      end
+      default: begin
+        push_beat(1'b1, setup);
+        push_random_group(16);
+        push_beat(1'b1, invalid_operation_beat());
+      end
+    endcase
+    settle();
+    if (error_edge < 0)
+      fail($sformatf("clear case %0d: the bench sent no faulty beat", kind));
+    expect_error_flag(1'b1, $sformatf("clear case %0d, faulty beat", kind));
+
+    push_clear();
+    settle();
+    expect_error_flag(1'b0, $sformatf("clear case %0d, after the clear", kind));
+
+    case (kind)
+      0: begin
+        push_beat(1'b1, setup);
+        push_random_group(16);
+        push_random_group(16);
+      end
+      2: begin
+        push_beat(1'b1, random_setup(16, 1));
+        push_random_group(16);
+      end
+      default: push_random_group(16);
+    endcase
+    wait_drained(4000);
+  endtask
+
+  // Clears with no error pending, around and between the groups of an open buffer
+  task automatic clear_without_error();
+    push_clear();
+    push_beat(1'b1, random_setup(16, 5, 1'b1));
+    push_clear();
+    /*verilator unroll_disable*/
+    for (int group = 0; group < 5; group++) begin
+      push_random_group(16);
+      if (group != 2)
+        push_clear();
+    end
+    push_clear();
+    wait_drained(4000);
+    expect_error_flag(1'b0, "clears with no error pending");
+  endtask
+
+  // A clear inside a group is a faulty beat, with the flag clear and with it set
+  task automatic clear_inside_group();
+    push_beat(1'b1, random_setup(16, 2, 1'b1));
+    push_rows(12);
+    push_clear();
+    push_rows(20);
+    settle();
+    expect_error_flag(1'b1, "clear inside group 0");
+    push_clear();
+    settle();
+    expect_error_flag(1'b0, "clear after group 0");
+
+    push_beat(1'b1, invalid_operation_beat());
+    push_rows(21);
+    push_clear();
+    push_rows(11);
+    settle();
+    expect_error_flag(1'b1, "clear inside group 1, flag already set");
+    push_clear();
+    wait_drained(4000);
+    expect_error_flag(1'b0, "clear after group 1");
+  endtask
+
+  // Clears and faulty beats on consecutive edges, after a setup with no groups left
+  task automatic clear_back_to_back();
+    push_beat(1'b1, invalid_operation_beat(), 0, 1'b1);
+    push_clear();
+    settle();
+    expect_error_flag(1'b0, "faulty beat then clear");
+
+    push_clear();
+    push_beat(1'b0, random_row_beat(), 0, 1'b1);
+    settle();
+    expect_error_flag(1'b1, "clear then stray data beat");
+
+    push_clear();
+    push_beat(1'b1, invalid_setup_beat(), 0, 1'b1);
+    settle();
+    expect_error_flag(1'b1, "clear then faulty beat, flag set before");
+
+    push_clear();
+    settle();
+    push_beat(1'b0, random_row_beat(), 0, 1'b1);
+    push_clear();
+    push_beat(1'b1, invalid_operation_beat(), 0, 1'b1);
+    settle();
+    expect_error_flag(1'b1, "faulty beat, clear, faulty beat");
+
+    push_clear();
+    settle();
+    expect_error_flag(1'b0, "clear after the back-to-back cases");
+  endtask
+
+  // A clear offered in the first cycle after reset, with no setup in force
+  task automatic clear_after_reset();
+    push_beat(1'b1, invalid_operation_beat());
+    settle();
+    apply_reset(4, 1'b1, clear_beat());
+    settle();
+    expect_error_flag(1'b0, "clear in the first cycle after reset");
+    push_beat(1'b0, random_row_beat());
+    settle();
+    expect_error_flag(1'b1, "data beat after reset and clear");
+    push_clear();
+    push_beat(1'b1, random_setup(8, 2));
+    push_random_group(8);
+    push_random_group(8);
+    wait_drained(4000);
+  endtask
+
+  // A clear between groups closes no buffer
+  task automatic clear_keeps_buffer_open();
+    push_beat(1'b1, random_setup(8, 2));
+    push_random_group(8);
+    push_clear();
+    wait_drained_ingress(2000);
+    egress_forbidden = 1'b1;
+    run_cycles(500);
+    egress_forbidden = 1'b0;
+    push_random_group(8);
+    wait_drained(4000);
+  endtask
+
+  // Full buffers ahead of a table write keep it waiting for thousands of
+  // cycles, and the clear or stray data beat behind it must not be judged
+  // before the write is applied. That edge is not seen at the ports. It comes
+  // no later than the rise of out_valid with the first beat of the last
+  // buffer closed before the write, and before in_ready can rise again,
+  // because the beats behind the write stay queued until then. The flag is
+  // checked a full error latency after the earlier of the two.
+  function automatic bit write_surely_applied(int last_buffer_serial);
+    if (in_ready === 1'b1)
+      return 1'b1;
+    return out_valid === 1'b1 && expected_queue.size() != 0 && expected_queue[0].first &&
+           expected_queue[0].serial == last_buffer_serial;
+  endfunction
+
+  task automatic judged_behind_table_write(int buffers, int columns, bit stray_data);
+    int groups;
+    int last_buffer_serial;
+    int write_edge;
+    int start;
+    bit held;
+    string ahead;
+    string bound;
+    bit [3:0][31:0] entries;
+    groups = buffers * 256 / columns;
+    held = !stray_data;
+    if (buffers == 1)
+      ahead = "one full buffer";
+    else
+      ahead = "two full buffers";
+
+    last_buffer_serial = group_serial + (buffers - 1) * (256 / columns);
+    push_beat(1'b1, random_setup(columns, groups));
+    /*verilator unroll_disable*/
+    for (int group = 0; group < groups; group++)
+      push_random_group(columns);
+    if (held)
+      push_beat(1'b1, invalid_operation_beat(), 20, 1'b1);
+    settle();
+    expect_error_flag(held, "before the table write");
+
+    error_flag_watched = 1'b0;
+    for (int entry = 0; entry < 4; entry++)
+      entries[entry] = random_element();
+    push_table_word(random32() % 2, random_below(256), entries);
+    wait_drained_ingress(200);
+    write_edge = last_ingress_cycle;
+    if (stray_data)
+      push_beat(1'b0, random_row_beat(), 0, 1'b1);
+    else
+      push_clear();
+    push_beat(1'b1, random_setup(16, 2));
+    push_random_group(16);
+    push_random_group(16);
+
+    while (cycle < write_edge + 1000) begin
+      step();
+      if (in_error !== held) begin
+        fail($sformatf("in_error is %b %0d cycles into the wait of a table write behind %s",
+                       in_error, cycle - write_edge, ahead));
+        break;
+      end
+    end
+    if (in_ready !== 1'b0)
+      fail($sformatf("in_ready is %b 1000 cycles into the wait of a table write", in_ready));
+
+    start = cycle;
+    while (!write_surely_applied(last_buffer_serial)) begin
+      if (cycle - start > buffers * 2200 + 1000) begin
+        fail("time-out: the table write was never applied");
+        finish_run();
+      end
+      step();
+    end
+    if (in_ready === 1'b1)
+      bound = "in_ready";
+    else
+      bound = "out_valid";
+    $display("bench: table write behind %s applied by %0d cycles after it was taken (%s rose)", ahead,
+             cycle - write_edge, bound);
+    run_cycles(ERROR_LATENCY);
+    expect_error_flag(!held, $sformatf("%0d edges after the table write was surely applied", ERROR_LATENCY));
+    error_flag_watched = 1'b1;
+    wait_drained(buffers * 3000 + 4000);
+
+    if (stray_data) begin
+      push_clear();
+      settle();
+    end
+  endtask
+
+  // Clears between the groups of a long full-rate stream
+  task automatic clear_in_sustained_traffic();
+    real interval;
+    int base;
+    set_traffic(0, 1, 0, 1);
+    base = group_serial;
+    push_beat(1'b1, random_setup(8, 128));
+    /*verilator unroll_disable*/
+    for (int group = 0; group < 128; group++) begin
+      push_random_group(8);
+      push_clear();
+    end
+    wait_drained(30000);
+    interval = real'(group_start_cycle[base + 100] - group_start_cycle[base + 4]) / 96.0;
+    $display("bench: steady state %0.2f cycles per block with a clear after every group", interval);
+    if (interval > 256.0 / LANES)
+      fail($sformatf("throughput with clears %0.2f cycles per block, above %0d", interval, 256 / LANES));
+  endtask
+
+  task automatic run_clears();
+    /*verilator unroll_disable*/
+    for (int kind = 0; kind <= 4; kind++)
+      clear_after_error(kind);
+    clear_without_error();
+    clear_inside_group();
+    clear_back_to_back();
+    clear_after_reset();
+    clear_keeps_buffer_open();
+    judged_behind_table_write(1, 256, 1'b0);
+    judged_behind_table_write(2, 32, 1'b0);
+    judged_behind_table_write(1, 32, 1'b1);
+    clear_in_sustained_traffic();
   endtask
 
   // Table writes between groups, and setups and table writes that close an open buffer
@@ -1089,6 +1453,7 @@
     beats_accepted = 0;
     group_serial = 0;
     error_seen_latency = -1;
+    error_flag_watched = 1'b1;
     in_reset = 1'b0;
     reset_low_edge = -1;
     reset_high_edge = -1;
