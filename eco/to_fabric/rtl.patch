--- a/rtl/garcinia_ntt.sv
+++ b/rtl/garcinia_ntt.sv
@@ -58,6 +58,7 @@
   logic                   close_inverse;
   logic [4:0]             close_column_blocks_m1;
   logic [2:0]             close_pass_index;
+  logic                   close_to_fabric;
   logic [15:0]            close_first_group;
   logic [5:0]             close_blocks;
   logic [1:0]             buffer_empty;
@@ -117,6 +118,7 @@
     .close_inverse          (close_inverse),
     .close_column_blocks_m1 (close_column_blocks_m1),
     .close_pass_index       (close_pass_index),
+    .close_to_fabric        (close_to_fabric),
     .close_first_group      (close_first_group),
     .close_blocks           (close_blocks),
     .table_write_valid      (table_write_valid),
@@ -135,6 +137,7 @@
     .close_inverse           (close_inverse),
     .close_column_blocks_m1  (close_column_blocks_m1),
     .close_pass_index        (close_pass_index),
+    .close_to_fabric         (close_to_fabric),
     .close_first_group       (close_first_group),
     .close_blocks            (close_blocks),
     .drain_done              (drain_done),
--- a/rtl/ntt_ingress.sv
+++ b/rtl/ntt_ingress.sv
@@ -29,6 +29,7 @@
   output logic         close_inverse,
   output logic [4:0]   close_column_blocks_m1,
   output logic [2:0]   close_pass_index,
+  output logic         close_to_fabric,
   output logic [15:0]  close_first_group,
   output logic [5:0]   close_blocks,
   output logic         table_write_valid,
@@ -177,6 +178,7 @@
   logic        inverse;
   logic [4:0]  column_blocks_m1;
   logic [2:0]  pass_index;
+  logic        to_fabric;
   logic [15:0] next_group;
   logic [16:0] groups_left;
   logic        fill_buffer;
@@ -266,6 +268,7 @@
       inverse <= head_data[8];
       column_blocks_m1 <= head_data[20:16];
       pass_index <= head_data[26:24];
+      to_fabric <= head_data[9];
       next_group <= head_data[47:32];
     end
     else if (data_take && group_end_beat)
@@ -365,6 +368,7 @@
       close_inverse <= inverse;
       close_column_blocks_m1 <= column_blocks_m1;
       close_pass_index <= pass_index;
+      close_to_fabric <= to_fabric;
       close_first_group <= buffer_first;
       close_blocks <= base;
     end
@@ -374,6 +378,7 @@
       close_inverse <= inverse;
       close_column_blocks_m1 <= column_blocks_m1;
       close_pass_index <= pass_index;
+      close_to_fabric <= to_fabric;
       close_first_group <= request_close_first;
       close_blocks <= request_close_blocks;
     end
--- a/rtl/ntt_sequencer.sv
+++ b/rtl/ntt_sequencer.sv
@@ -12,6 +12,7 @@
   input  logic            close_inverse,
   input  logic [4:0]      close_column_blocks_m1,
   input  logic [2:0]      close_pass_index,
+  input  logic            close_to_fabric,
   input  logic [15:0]     close_first_group,
   input  logic [5:0]      close_blocks,
   input  logic            drain_done,
@@ -66,7 +67,8 @@
         buffer_column_blocks_m1[buffer] <= close_column_blocks_m1;
         first_group[buffer] <= close_first_group;
         buffer_blocks_m1[buffer] <= 5'(close_blocks - 6'd1);
-        buffer_final_pass[buffer] <= (close_pass_index == close_log16_length - 3'd1);
+        // A setup with to_fabric sends even its final pass to the fabric
+        buffer_final_pass[buffer] <= (close_pass_index == close_log16_length - 3'd1) & ~close_to_fabric;
       end
 
     assign buffer_empty[buffer] = (state[buffer] == EMPTY);
