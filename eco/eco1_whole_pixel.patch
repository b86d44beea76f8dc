--- a/rtl/siu_compact.sv
+++ b/rtl/siu_compact.sv
@@ -80,6 +80,34 @@
     end
   end
 
+  // WHOLE PIXELS
+  // A beat never splits a pixel. Every entry starts on a pixel boundary, and
+  // its first pixel has at most four samples, so the head entry always fits
+  // at least one pixel.
+  logic [3:0] closes [W];             // bit o: sample o ends its pixel
+  logic [3:0] fit [W][4];             // fit[w][j] bit o: sample o goes when the entry starts at position j
+
+  always_comb begin
+    for (int w = 0; w < W; w++) begin
+      for (int o = 0; o < 4; o++) begin
+        closes[w][o] = !entry_left[w][o+1] || (entry_order[w][4*o+2 +: 2] != entry_order[w][4*o+6 +: 2]);
+      end
+    end
+  end
+
+  always_comb begin
+    for (int w = 0; w < W; w++) begin
+      for (int j = 0; j < 4; j++) begin
+        for (int o = 0; o < 4; o++) begin
+          fit[w][j][o] = 1'b0;
+          for (int end_offset = o; end_offset + j < 4; end_offset++) begin
+            fit[w][j][o] = fit[w][j][o] || (avail[w][o] && closes[w][end_offset]);
+          end
+        end
+      end
+    end
+  end
+
   // BEAT POSITIONS
   // offset[w][i][o]: beat position i takes sample o of entry w's remaining
   // order. start[w][j]: entry w starts at beat position j.
@@ -90,23 +118,31 @@
 
   always_comb begin
     logic [3:0] filled;
+    logic       complete;             // every earlier entry ends inside the beat
 
     filled = 4'd0;
+    complete = 1'b1;
     for (int w = 0; w < W; w++) begin
-      start[w][0] = !filled[0];
+      start[w][0] = complete && !filled[0];
       for (int j = 1; j < 4; j++) begin
-        start[w][j] = filled[j-1] && !filled[j];
+        start[w][j] = complete && filled[j-1] && !filled[j];
       end
 
       taken[w] = 4'd0;
       for (int i = 0; i < 4; i++) begin
         offset[w][i] = 4'd0;
         for (int o = 0; o <= i; o++) begin
-          offset[w][i][o] = start[w][i-o] && avail[w][o];
+          offset[w][i][o] = start[w][i-o] && fit[w][i-o][o];
           taken[w][o] = taken[w][o] || offset[w][i][o];
         end
         filled[i] = filled[i] || (|offset[w][i]);
       end
+
+      for (int j = 0; j < 4; j++) begin
+        if (start[w][j] && entry_left[w][4-j]) begin
+          complete = 1'b0;
+        end
+      end
     end
     occupied = filled;
   end
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -303,16 +303,22 @@
 lanes of consecutive output beats (lane 0 first) gives exactly that
 sequence.
 
-A beat is formed by the compaction logic from the next one to four covered
-samples of the window, which holds up to ``WINDOW_QUADS`` quads (1 in this
-revision). A beat can therefore end inside a pixel, and with a larger window
-it can hold samples of two quads. Each output beat carries the samples of exactly one issue beat.
-How many samples a beat holds depends on arrival and stall timing and is
-not part of this interface, beyond these rules:
-
-* a beat holds at least one and at most four samples;
-* with every quad fully covered, a steady input and ``o_ready`` high, every
-  beat holds four samples;
+A beat is formed by the compaction logic from the window, which holds up
+to ``WINDOW_QUADS`` quads (1 in this revision). Of the covered samples that
+may issue in that cycle, taken in sample order across the window, the beat
+takes the longest run that consists of whole pixels and holds at most four
+samples. A pixel has at most four covered samples, so a beat always takes at
+least the next pixel. A beat therefore never splits a pixel, and with a
+larger window it can hold pixels of two quads. Each output beat carries the samples of exactly one
+issue beat, so every covered sample of a pixel leaves in the same output
+beat. How many samples a beat holds also depends on arrival and stall
+timing and is not part of this interface, beyond these rules:
+
+* a beat holds at least one and at most four samples, and every pixel that
+  has a sample in the beat has all of its covered samples in it;
+* with a steady input and ``o_ready`` high, every beat holds four samples
+  when every quad is fully covered, and three when every quad has coverage
+  0x7777;
 * a beat holds no sample of a quad that a pending setup packet fences (see
   `Ordering of setup packets and quads`_).
 
@@ -646,6 +652,8 @@
   accepted to the rising edge at which its first sample is transferred.
 * Refill of the window is one quad a cycle once the pipeline has filled,
   so sparse coverage (one sample a quad) runs at one sample a cycle.
+* Because a beat never splits a pixel, partial coverage can leave a beat
+  short. Coverage 0x7777 runs at three samples a cycle.
 
 Partition interface
 -------------------
