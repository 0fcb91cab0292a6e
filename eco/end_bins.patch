diff -ruN a/rtl/coincidence_processor.sv b/rtl/coincidence_processor.sv
--- a/rtl/coincidence_processor.sv
+++ b/rtl/coincidence_processor.sv
@@ -72,6 +72,7 @@
   logic core_soft_reset;
   logic hist_enable;
   logic hist_skip_multiple;
+  logic hist_clamp_ends;
   logic [TICK_BITS-1:0] time_offset;
   logic [15:0] lifetime_origin;
   logic [3:0] bin_shift;
@@ -432,6 +433,7 @@
     .bin_shift(bin_shift),
     .grid_origin(grid_origin),
     .voxel_shift(voxel_shift),
+    .clamp_ends(hist_clamp_ends),
     .triple_data(triple_data),
     .triple_valid(triple_valid),
     .hist_valid(hist_valid),
@@ -524,6 +526,7 @@
     .core_soft_reset(core_soft_reset),
     .hist_enable(hist_enable),
     .hist_skip_multiple(hist_skip_multiple),
+    .hist_clamp_ends(hist_clamp_ends),
     .time_offset(time_offset),
     .lifetime_origin(lifetime_origin),
     .bin_shift(bin_shift),
diff -ruN a/rtl/control_registers.sv b/rtl/control_registers.sv
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -25,6 +25,7 @@
   output logic core_soft_reset,
   output logic hist_enable,
   output logic hist_skip_multiple,
+  output logic hist_clamp_ends,
   output logic [TICK_BITS-1:0] time_offset,
   output logic [15:0] lifetime_origin,
   output logic [3:0] bin_shift,
@@ -132,7 +133,7 @@
     end else begin
       case (word)
         ADDRESS_ID: top_rdata = ID_VALUE;
-        ADDRESS_CONTROL: top_rdata = {29'd0, hist_skip_multiple, 1'b0, hist_enable};
+        ADDRESS_CONTROL: top_rdata = {28'd0, hist_clamp_ends, hist_skip_multiple, 1'b0, hist_enable};
         ADDRESS_STATUS: top_rdata = {27'd0, drain_busy, sector_running};
         ADDRESS_TIME_OFFSET: top_rdata = 32'(time_offset);
         ADDRESS_LIFETIME_ORIGIN: top_rdata = 32'(lifetime_origin);
@@ -164,6 +165,7 @@
     if (!reset_n) begin
       hist_enable <= 1'b0;
       hist_skip_multiple <= 1'b0;
+      hist_clamp_ends <= 1'b0;
       time_offset <= '0;
       lifetime_origin <= '0;
       bin_shift <= '0;
@@ -177,6 +179,7 @@
         ADDRESS_CONTROL: begin
           hist_enable <= access_wdata[0];
           hist_skip_multiple <= access_wdata[2];
+          hist_clamp_ends <= access_wdata[3];
         end
         ADDRESS_TIME_OFFSET: time_offset <= access_wdata[TICK_BITS-1:0];
         ADDRESS_LIFETIME_ORIGIN: lifetime_origin <= access_wdata[15:0];
diff -ruN a/rtl/emission_time_unit.sv b/rtl/emission_time_unit.sv
--- a/rtl/emission_time_unit.sv
+++ b/rtl/emission_time_unit.sv
@@ -26,6 +26,7 @@
   input  logic [3:0] bin_shift,
   input  logic [29:0] grid_origin,
   input  logic [2:0] voxel_shift,
+  input  logic clamp_ends,
 
   // finished triple
   output logic out_valid,
@@ -353,7 +354,7 @@
   assign from_origin = 17'(lifetime) - 17'(signed'(lifetime_origin));
   assign bin_index = from_origin >>> bin_shift;
   assign bin_inside = (bin_index[16:5] == 12'd0);
-  assign histogrammed = bin_inside & prompt_voxel_inside;
+  assign histogrammed = (bin_inside | clamp_ends) & prompt_voxel_inside;
 
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
@@ -381,7 +382,7 @@
       {out_sector, out_prompt_sector, out_multiple, out_release} <= prompt_tag;
       out_lifetime <= lifetime;
       out_point <= prompt_point;
-      out_bin <= histogrammed ? bin_index[4:0] : 5'd0;
+      out_bin <= histogrammed ? (bin_inside ? bin_index[4:0] : {5{~bin_index[16]}}) : 5'd0;
       out_histogrammed <= histogrammed;
       out_voxel <= prompt_voxel;
     end
diff -ruN a/rtl/triple_pipeline.sv b/rtl/triple_pipeline.sv
--- a/rtl/triple_pipeline.sv
+++ b/rtl/triple_pipeline.sv
@@ -32,6 +32,7 @@
   input  logic [3:0] bin_shift,
   input  logic [29:0] grid_origin,
   input  logic [2:0] voxel_shift,
+  input  logic clamp_ends,
 
   // triples and histogram requests
   output logic [TRIPLE_BITS-1:0] triple_data,
@@ -201,6 +202,7 @@
     .bin_shift(bin_shift),
     .grid_origin(grid_origin),
     .voxel_shift(voxel_shift),
+    .clamp_ends(clamp_ends),
     .out_valid(finished_valid),
     .out_sector(finished_sector),
     .out_prompt_sector(finished_prompt_sector),
diff -ruN a/tb/cp_bench_pkg.sv b/tb/cp_bench_pkg.sv
--- a/tb/cp_bench_pkg.sv
+++ b/tb/cp_bench_pkg.sv
@@ -1128,6 +1128,7 @@
         bit [63:0] mask;
         expected = group[0].word(group.size() > 1);
         mask = triple_compare_mask(expected);
+        if (group[0].end_unsure) mask[17:12] = '0;
         if (vif.triple_valid !== 1'b1)
           fail($sformatf("missing triple at core time %0d: expected %s", now & 20'hFFFFF, triple_text(expected)));
         else if ((vif.triple_data & mask) !== (expected & mask))
@@ -1143,6 +1144,7 @@
           expected = group[i].word(0);
           mask = triple_compare_mask(expected);
           mask[6] = 1'b0;
+          if (group[i].end_unsure) mask[17:12] = '0;
           if ((vif.triple_data & mask) === (expected & mask)) matched = 1;
         end
         if (!matched) fail($sformatf("triple at core time %0d matches none of the %0d that may be sent: %s",
@@ -2787,7 +2789,7 @@
           expect_read(addresses[i], ~pattern & masks[i], '1, OKAY, "read-back");
         end
         write_ok(REG_CONTROL, 32'hFFFF_FFFD);
-        expect_read(REG_CONTROL, 32'd5, '1, OKAY, "CONTROL read-back");
+        expect_read(REG_CONTROL, 32'hD, '1, OKAY, "CONTROL read-back");
         write_ok(REG_CONTROL, 32'd0);
         write_time_offset(20'h5_A5A5);
         expect_read(REG_TIME_OFFSET, 32'h0005_A5A5, '1, OKAY, "TIME_OFFSET read-back");
diff -ruN a/tb/cp_model_pkg.sv b/tb/cp_model_pkg.sv
--- a/tb/cp_model_pkg.sv
+++ b/tb/cp_model_pkg.sv
@@ -170,6 +170,18 @@
     bit skip_known;
     int skip_state;
 
+    // Step 9 without CONTROL[3] and the voxel whatever the bin. bin, in_range
+    // and voxel above hold what CONTROL[3] makes of them once the model has
+    // applied it (end_bins), and end_unsure marks a triple for which the bit
+    // may have been either.
+    longint plain_bin;
+    bit plain_in_range;
+    bit voxel_inside;
+    int voxel_number;
+    bit end_known;
+    int end_state;
+    bit end_unsure;
+
     function bit [63:0] word(bit shared_flag);
       bit [63:0] value;
       value[63:48] = lifetime[15:0];
@@ -275,8 +287,12 @@
     vx = (t.px - settings.grid_x) >>> settings.voxel_shift;
     vy = (t.py - settings.grid_y) >>> settings.voxel_shift;
     vz = (t.pz - settings.grid_z) >>> settings.voxel_shift;
-    t.in_range = t.bin >= 0 && t.bin <= 31 && vx >= 0 && vx <= 7 && vy >= 0 && vy <= 7 && vz >= 0 && vz <= 7;
-    t.voxel = t.in_range ? int'(vz * 64 + vy * 8 + vx) : 0;
+    t.voxel_inside = vx >= 0 && vx <= 7 && vy >= 0 && vy <= 7 && vz >= 0 && vz <= 7;
+    t.voxel_number = t.voxel_inside ? int'(vz * 64 + vy * 8 + vx) : 0;
+    t.in_range = t.bin >= 0 && t.bin <= 31 && t.voxel_inside;
+    t.voxel = t.in_range ? t.voxel_number : 0;
+    t.plain_bin = t.bin;
+    t.plain_in_range = t.in_range;
   endfunction
 
   // expected counter value as a range, for triples that may or may not count
@@ -345,6 +361,11 @@
     longint skip_last[$];
     bit skip_value[$];
 
+    // CONTROL[3] by cycle, in the same form
+    longint end_first[$];
+    longint end_last[$];
+    bit end_value[$];
+
     // histogram: words known from the last clearing drain or preset, plus
     // the triples counted into it since
     bit hist_known;
@@ -394,6 +415,9 @@
       skip_first.push_back(0);
       skip_last.push_back(0);
       skip_value.push_back(0);
+      end_first.push_back(0);
+      end_last.push_back(0);
+      end_value.push_back(0);
     endfunction
 
     function crystal_entry crystal(int sector, int index);
@@ -505,10 +529,44 @@
       return state;
     endfunction
 
+    function void set_end_bins(longint first_cycle, longint last_cycle, bit value);
+      end_first.push_back(first_cycle);
+      end_last.push_back(last_cycle);
+      end_value.push_back(value);
+    endfunction
+
+    // CONTROL[3] as the bin is formed, in the cycle before the triple's read
+    // cycle. 0: clear, 1: set, 2: either
+    function int end_state(triple_record t);
+      int state;
+      longint at;
+      if (t.end_known) return t.end_state;
+      at = histogram_cycle(t) - 1;
+      state = 0;
+      foreach (end_first[i]) begin
+        if (end_last[i] <= at) state = end_value[i];
+        else if (end_first[i] <= at && state != end_value[i]) state = 2;
+      end
+      return state;
+    endfunction
+
+    // Under CONTROL[3] a triple whose voxel lies in the grid and whose bin
+    // does not takes bin 0 from below and bin 31 from above, and is in range.
+    function void end_bins(triple_record t);
+      int state;
+      state = (t.plain_in_range || !t.voxel_inside) ? 0 : end_state(t);
+      t.end_unsure = state == 2;
+      t.in_range = t.plain_in_range || state == 1;
+      if (state == 0) t.bin = t.plain_bin;
+      else t.bin = (t.plain_bin < 0) ? 0 : 31;
+      t.voxel = (t.in_range || t.end_unsure) ? t.voxel_number : 0;
+    endfunction
+
     // core_time moved by a TIME_OFFSET write while the links were quiet
     function void time_jump(longint time_before, longint time_after);
       bit enabled;
       bit skipping;
+      bit ends;
       enabled = histogram_enabled_at(time_before);
       enable_cycle.delete();
       enable_value.delete();
@@ -518,6 +576,8 @@
       foreach (triples[i]) begin
         triples[i].skip_state = skip_state(triples[i]);
         triples[i].skip_known = 1;
+        triples[i].end_state = end_state(triples[i]);
+        triples[i].end_known = 1;
       end
       skipping = skip_value[skip_value.size() - 1];
       skip_first.delete();
@@ -526,6 +586,13 @@
       skip_first.push_back(0);
       skip_last.push_back(0);
       skip_value.push_back(skipping);
+      ends = end_value[end_value.size() - 1];
+      end_first.delete();
+      end_last.delete();
+      end_value.delete();
+      end_first.push_back(0);
+      end_last.push_back(0);
+      end_value.push_back(ends);
       foreach (singles[i]) begin
         if (time_before - singles[i].tick() > EXPIRE_AGE + 2) singles[i].expired = 1;
       end
@@ -685,7 +752,8 @@
       t.eval_cycle = eval_cycle;
       t.generation = generation;
       t.histogram_on = histogram_enabled_at(eval_cycle + 20);
-      t.in_histogram = t.in_range && t.histogram_on;
+      // whether its bin counts is decided as it leaves, by CONTROL[3]
+      t.in_histogram = t.voxel_inside && t.histogram_on;
       triples.push_back(t);
       by_release[t.release_cycle].push_back(t);
       by_eval[eval_cycle].push_back(t);
@@ -789,6 +857,7 @@
           end
         end
       end
+      foreach (group[i]) end_bins(group[i]);
       foreach (group[i]) if (optional_triple(group[i])) lenient = 1;
     endfunction
 
@@ -814,15 +883,16 @@
           epoch = core_epoch(t);
           pending = t.generation == generation && t.release_cycle + 4 >= now - 2;
           if (epoch == 0) continue;
+          end_bins(t);
           sure = epoch == 1 && !t.over_budget && !beyond_limit(t) && !pending;
           if (sure) certain++;
           else maybe++;
           result.multiple.add(sure, t.multiple);
-          result.outside.add(sure, !t.in_range);
+          result.outside.add(sure && !t.end_unsure, !t.in_range);
           if (t.over_budget || beyond_limit(t)) begin
             result.late.high += 1;
             result.queue_drop.high += 1;
-            if (t.in_histogram && skip_state(t) != 1) result.hist_drop.high += 1;
+            if (t.in_histogram && (t.in_range || t.end_unsure) && skip_state(t) != 1) result.hist_drop.high += 1;
           end
         end
         if (certain + maybe > 0) begin
@@ -965,7 +1035,11 @@
 
     function void histogram_preset(int word, bit [63:0] value);
       triple_record kept[$];
-      foreach (hist_pending[i]) if (hist_pending[i].histogram_bin() / 4 != word) kept.push_back(hist_pending[i]);
+      foreach (hist_pending[i]) begin
+        end_bins(hist_pending[i]);
+        if (!hist_pending[i].in_range && !hist_pending[i].end_unsure) kept.push_back(hist_pending[i]);
+        else if (hist_pending[i].histogram_bin() / 4 != word) kept.push_back(hist_pending[i]);
+      end
       hist_pending = kept;
       hist_base[word] = value;
     endfunction
@@ -977,6 +1051,8 @@
       foreach (hist_pending[i]) begin
         int b;
         int skip;
+        end_bins(hist_pending[i]);
+        if (!hist_pending[i].in_range && !hist_pending[i].end_unsure) continue;
         skip = skip_state(hist_pending[i]);
         if (skip == 1) continue;
         b = hist_pending[i].histogram_bin();
@@ -985,7 +1061,7 @@
           count_high[b] = 0;
         end
         count_high[b]++;
-        if (!optional_triple(hist_pending[i]) && skip == 0) count_low[b]++;
+        if (!optional_triple(hist_pending[i]) && skip == 0 && !hist_pending[i].end_unsure) count_low[b]++;
       end
       for (int w = 0; w < HIST_WORDS; w++) begin
         bit [63:0] base;
@@ -1010,13 +1086,24 @@
     endfunction
 
     function int histogram_total();
-      return hist_pending.size();
+      int total;
+      total = 0;
+      foreach (hist_pending[i]) begin
+        end_bins(hist_pending[i]);
+        if (hist_pending[i].in_range) total++;
+      end
+      return total;
     endfunction
 
     // labelled triples, for the directed cases
     function int count_labelled(int label, ref triple_record found[$]);
       found.delete();
-      foreach (triples[i]) if (triples[i].anchor.label == label) found.push_back(triples[i]);
+      foreach (triples[i]) begin
+        if (triples[i].anchor.label == label) begin
+          end_bins(triples[i]);
+          found.push_back(triples[i]);
+        end
+      end
       return found.size();
     endfunction
   endclass
