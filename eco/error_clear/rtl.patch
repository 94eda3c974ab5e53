Error clear (configuration operation 2) and the order of data drops

Release 1.1 adds configuration operation 2, which clears in_error between
groups without a reset. The clear is classed at the queue input as the one
configuration beat with no class bit set, so the queue entries keep their
width, and it is judged at the head in order like any configuration beat.
A data beat beyond the group count now also waits behind a table write that
has not been applied, as the interface says of every faulty beat.

--- a/rtl/ntt_ingress.sv
+++ b/rtl/ntt_ingress.sv
@@ -70,6 +70,7 @@
   logic [17:0] port_group_limit;
   logic        port_setup;
   logic        port_table;
+  logic        port_clear;
   logic        port_bad;
 
   assign port_operation = port_data[3:0];
@@ -85,7 +86,8 @@
                     && (port_group_count != 17'd0)
                     && (port_group_end <= port_group_limit);
   assign port_table = (port_operation == 4'd1);
-  assign port_bad = ~port_setup & ~port_table;
+  assign port_clear = (port_operation == 4'd2);
+  assign port_bad = ~port_setup & ~port_table & ~port_clear;
 
   // Input FIFO
   logic             entry_type [DEPTH];
@@ -147,6 +149,7 @@
   logic         head_setup;
   logic         head_table;
   logic         head_bad;
+  logic         head_clear;
 
   assign head_valid = (count != 2'd0);
 
@@ -166,6 +169,9 @@
   assign head_table = head_class[1];
   assign head_bad = head_class[2];
 
+  // An error clear is the one configuration beat with no class bit set.
+  assign head_clear = ~head_setup & ~head_table & ~head_bad;
+
   // Pass setup and fill state
   logic [2:0]  log16_length;
   logic        inverse;
@@ -226,10 +232,14 @@
   logic setup_take;
   logic table_take;
   logic config_drop;
+  logic clear_take;
+  logic table_waiting;
   logic load_request;
 
   assign inside_group = (row != 4'd0) || (beat != 5'd0);
-  assign data_drop = head_valid & ~head_type & (groups_left == 17'd0);
+  // A data beat beyond the group count waits behind a table write like any faulty beat.
+  assign table_waiting = request_valid & request_table & ~compute_idle;
+  assign data_drop = head_valid & ~head_type & (groups_left == 17'd0) & ~table_waiting;
   assign data_take = head_valid & ~head_type & (groups_left != 17'd0) & buffer_empty[fill_buffer] & request_free;
   // Hold configuration beats while a close is on its way, so a waiting table write sees the closed buffer.
   assign config_turn = head_valid & head_type & request_free & ~close_valid & ~(fill_grant & request_close);
@@ -237,8 +247,9 @@
   assign setup_take = config_turn & ~inside_group & head_setup;
   assign table_take = config_turn & ~inside_group & head_table & (base == 6'd0);
   assign config_drop = config_turn & (inside_group | head_bad);
+  assign clear_take = config_turn & ~inside_group & head_clear;
   assign load_request = data_take | table_take;
-  assign pop = data_drop | data_take | setup_take | table_take | config_drop;
+  assign pop = data_drop | data_take | setup_take | table_take | config_drop | clear_take;
 
   // Setup registers
   always_ff @(posedge clk)
@@ -373,6 +384,8 @@
       in_error <= 1'b0;
     else if (data_drop || config_drop)
       in_error <= 1'b1;
+    else if (clear_take)
+      in_error <= 1'b0;
 
   ingress_fifo_bound: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
     !(push && !pop && {1'b0, count} == SLOTS));
