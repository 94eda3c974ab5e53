Reference model: the to_fabric bit (pass setup bit 9)

The stream model keeps bit 9 with each setup, so every buffer's groups
leave with the out_dest of the setup that they were filled under. The
self-test adds a whole transform sent to the fabric, the bit on final and
earlier passes, each way a buffer closes with the bit changing between
buffers, an invalid setup, and a setup after reset.

--- a/model/ntt_model.py
+++ b/model/ntt_model.py
@@ -197,8 +197,8 @@
     return [(word >> (32 * column)) & 0xFFFFFFFF for column in range(8)]
 
 
-def setup_beat(log16_length, inverse, columns, pass_index, first_group, group_count):
-    return (OP_SETUP | (log16_length << 4) | (int(inverse) << 8)
+def setup_beat(log16_length, inverse, columns, pass_index, first_group, group_count, to_fabric=0):
+    return (OP_SETUP | (log16_length << 4) | (int(inverse) << 8) | (int(to_fabric) << 9)
             | ((columns // 8 - 1) << 16) | (pass_index << 24)
             | (first_group << 32) | (group_count << 64))
 
@@ -229,6 +229,7 @@
     def __init__(self, payload):
         self.log16_length = (payload >> 4) & 0xF
         self.inverse = (payload >> 8) & 1
+        self.to_fabric = (payload >> 9) & 1
         self.columns = 8 * (((payload >> 16) & 0x1F) + 1)
         self.pass_index = (payload >> 24) & 0x7
         self.first_group = (payload >> 32) & 0xFFFF
@@ -244,6 +245,9 @@
     def final(self):
         return self.pass_index == self.log16_length - 1
 
+    def destination(self):
+        return int(self.final() and not self.to_fabric)
+
 
 class NttStream:
     """Ingress beats in, egress beats out, with in_error, as seen at the ports."""
@@ -329,11 +333,11 @@
                 for beat in range(16):
                     row = result[bitrev4(beat)][8 * block:8 * block + 8]
                     last = block == blocks - 1 and beat == 15
-                    self.egress.append((pack_columns(row), int(setup.final()), int(last)))
+                    self.egress.append((pack_columns(row), setup.destination(), int(last)))
         self.filling = []
 
 
-def stream_transform(data, log16_length, inverse, tables, split=1):
+def stream_transform(data, log16_length, inverse, tables, split=1, to_fabric=0):
     """Drive a whole transform through the beat model, split setups per pass, and store as the fabric does."""
     data = [list(row) for row in data]
     columns = len(data[0])
@@ -346,7 +350,7 @@
         bounds = [groups * part // split for part in range(split + 1)]
         for first, end in zip(bounds, bounds[1:]):
             beats.append((CONFIG, setup_beat(log16_length, inverse, columns, pass_index,
-                                             first, end - first)))
+                                             first, end - first, to_fabric)))
             for group in range(first, end):
                 indices = [element_index(log16_length, pass_index, group, q) for q in range(16)]
                 beats.extend(group_beats([data[i] for i in indices]))
@@ -354,7 +358,7 @@
         start = len(engine.egress)
         engine.run(beats)
         egress = engine.egress[start:]
-        final = int(pass_index == log16_length - 1)
+        final = int(pass_index == log16_length - 1 and not to_fabric)
         position = 0
         for indices in order:
             for block in range(columns // 8):
@@ -485,6 +489,10 @@
     data8 = random_data(rng, 4096, 8)
     check(stream_transform(data8, 3, 0, tables, split=2) == transform(data8, 3, 0, tables),
           "stream N=4096 C=8")
+    for inverse in (0, 1):
+        check(stream_transform(data16, 2, inverse, tables, split=2, to_fabric=1)
+              == transform(data16, 2, inverse, tables),
+              "stream N=256 C=16 to the fabric direction %d" % inverse)
 
     # placement example of the interface document
     stored = transform([[to_mont(x)] for x in range(256)], 2, 0, tables)
@@ -503,14 +511,14 @@
     def group(columns):
         return [[rng.randrange(P) for _ in range(columns)] for _ in range(16)]
 
-    def expected_beats(rows, log16_length, pass_index, group_index, inverse, model_tables):
+    def expected_beats(rows, log16_length, pass_index, group_index, inverse, model_tables, to_fabric=0):
         result = ntt_pass(rows, log16_length, pass_index, group_index, inverse, model_tables)
         beats = []
         blocks = len(rows[0]) // 8
         for block in range(blocks):
             for beat in range(16):
                 beats.append((pack_columns(result[bitrev4(beat)][8 * block:8 * block + 8]),
-                              int(pass_index == log16_length - 1),
+                              int(pass_index == log16_length - 1 and not to_fabric),
                               int(block == blocks - 1 and beat == 15)))
         return beats
 
@@ -578,6 +586,49 @@
           and engine.egress[16:] != expected_beats(second, 2, 0, 1, 0, tables),
           "groups before a table write use the old values")
 
+    # destination bit on final and earlier passes
+    for to_fabric in (0, 1):
+        for pass_index in (0, 1):
+            rows = group(8)
+            engine = NttStream(tables)
+            engine.run([(CONFIG, setup_beat(2, to_fabric, 8, pass_index, 2, 1, to_fabric))] + group_beats(rows))
+            check(engine.egress == expected_beats(rows, 2, pass_index, 2, to_fabric, tables, to_fabric)
+                  and all(beat[1] == int(pass_index == 1 and not to_fabric) for beat in engine.egress),
+                  "to_fabric %d on pass %d of 2" % (to_fabric, pass_index))
+
+    # every buffer keeps the bit that it was filled under, however it closes
+    for first_bit in (0, 1):
+        engine = NttStream(tables)
+        beats = [(CONFIG, setup_beat(2, 0, 128, 1, 0, 3, first_bit))]
+        beats += group_beats(group(128)) * 3
+        beats += [(CONFIG, setup_beat(3, 1, 128, 2, 7, 4, 1 - first_bit))]
+        beats += group_beats(group(128)) * 3
+        beats += [(CONFIG, table_beat(0, 9, tables.low[36:40]))]
+        beats += group_beats(group(128))
+        beats += [(CONFIG, setup_beat(2, 1, 128, 1, 15, 1, first_bit))]
+        beats += group_beats(group(128))
+        engine.run(beats)
+        destinations = [engine.egress[256 * index][1] for index in range(len(engine.egress) // 256)]
+        check(engine.buffers == [(16, 2), (16, 1), (16, 2), (16, 1), (16, 1), (16, 1)]
+              and destinations == [1 - first_bit] * 3 + [first_bit] * 4 + [1 - first_bit]
+              and all(beat[1] == destinations[index // 256] for index, beat in enumerate(engine.egress)),
+              "to_fabric kept by buffers closed full, by a setup, by a table write and at the last group, "
+              "first bit %d" % first_bit)
+
+    # an invalid setup leaves the bit in force, and reset drops it with the setup
+    engine = NttStream(tables)
+    rows = group(8)
+    engine.run([(CONFIG, setup_beat(2, 0, 8, 1, 0, 1, 1)), (CONFIG, setup_beat(2, 0, 8, 1, 0, 0, 0))]
+               + group_beats(rows))
+    check(engine.in_error and engine.egress == expected_beats(rows, 2, 1, 0, 0, tables, 1),
+          "invalid setup keeps the earlier to_fabric")
+    engine.reset()
+    engine.egress = []
+    rows = group(8)
+    engine.run([(CONFIG, setup_beat(2, 0, 8, 1, 3, 1))] + group_beats(rows))
+    check(not engine.in_error and engine.egress == expected_beats(rows, 2, 1, 3, 0, tables),
+          "setup after reset sets to_fabric")
+
     # reset keeps the tables and drops the setup
     engine = NttStream(tables)
     engine.run([(CONFIG, setup_beat(2, 0, 8, 0, 0, 2))] + group_beats(group(8))[:5])
