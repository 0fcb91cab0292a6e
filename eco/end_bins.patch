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
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -120,8 +120,33 @@
                    once more, after which ``CONTROL`` reads 0 and multiples are
                    histogrammed again. Each stretch ends with the counters and a clearing
                    drain checked against the model.
+``end_bins``       ``CONTROL[3]`` reads back alone and with the other bits. With the bit
+                   set and then clear, triples of the special geometries with bins -2,
+                   -1, 0, 31, 32 and 33, about 740 bins below and above the range, and
+                   with ``LIFETIME_ORIGIN`` at 32,767 and -32,768 and ``BIN_SHIFT`` 0,
+                   which puts the lifetime about 32,740 below and 32,790 above the
+                   origin (near the ends of the 17-bit difference, where bit 15 is set
+                   on both sides). Each from two geometries whose voxels lie in the
+                   grid and two whose voxels lie outside it. Eight hits in consecutive
+                   cycles on each end bin of one voxel, and both end bins of another
+                   taken past 65,535 from presets. The bit written each way while ten
+                   out-of-range triples leave the emission-time unit one per cycle, each
+                   decided by the cycle before its read cycle, and both ``CONTROL[2]``
+                   and ``CONTROL[3]`` written while ten out-of-range multiples leave:
+                   when both are cleared, only the multiple read two cycles before
+                   ``axi_bvalid`` rises is histogrammed. Then traffic whose lifetimes
+                   and emission points spread past the bins and the grid, with the bit
+                   set, through each reset alone: a core soft reset that keeps the bit
+                   (``CONTROL`` read in the first cycle after it), one that clears it
+                   (set again by a write in the first cycle after it), a sector soft
+                   reset, a sector disable and a link drop, each followed by a
+                   ``CONTROL`` read. ``rst_n`` in traffic last: ``CONTROL`` reads 0 in the
+                   first cycle after it, and out-of-range triples count outside again.
 =================  ==========================================================================
 
+Release 1.3.1 gives ``CONTROL[3]`` a function, so the ``registers`` run's write of
+32'hFFFF_FFFD now sets it, and the read-back expects 32'hD.
+
 Timing at the pins
 ==================
 
@@ -161,7 +186,7 @@
 reset are optional, and counters and histogram bins are then checked as
 ranges.
 
-The cases of the skip runs put a triple on every tick, which takes about one
+The cases of the skip and end-bins runs put a triple on every tick, which takes about one
 single per tick from every link, so they also send singles up to 14 cycles
 early.
 
@@ -183,9 +208,10 @@
 - ``COUNT_OUTSIDE`` and ``COUNT_MULTIPLE`` count every finished triple, sent
   or not. ``COUNT_OUTSIDE`` counts whether or not the histogram is enabled.
 - The bin field of a triple is compared only when bit 12 is set.
-- A ``CONTROL`` write that requests a core soft reset may change bit 2 in
-  any cycle of the access, so a multiple read in that span may be
-  histogrammed or not.
+- A ``CONTROL`` write that requests a core soft reset may change bits 2 and
+  3 in any cycle of the access, so a multiple read in that span may be
+  histogrammed or not, and a triple whose bin is formed in it may be given
+  an end bin or not. Such a triple's bits 17 to 12 are not compared.
 - With three or more triples on one release cycle, the first by anchor sector
   and then by evaluation order is sent, and the others count in
   ``COUNT_SHARED``.
@@ -193,3 +219,12 @@
   ``link_up`` falls (or before a block) may be lost or kept, so the link is
   left idle for 16 edges before the single that the drop cuts, and for 20
   cycles before a soft reset or disable.
+
+Faults of the end bins
+======================
+
+Twelve broken copies of the patched RTL stand for the ways the end bins can
+go wrong, and each must fail a run of this bench. They are made by
+``tests/cases/make_end_bins_cases`` and run by ``scripts/run_end_bins_faults``
+(*Checks beside sign-off*, section End-bins faults). Every one fails ``end_bins``,
+and the two that break the read-back or the write also fail ``registers``.
diff -ruN a/tb/cp_bench_pkg.sv b/tb/cp_bench_pkg.sv
--- a/tb/cp_bench_pkg.sv
+++ b/tb/cp_bench_pkg.sv
@@ -958,10 +958,10 @@
     endtask
 
     task axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
-                  input int response_delay = 0);
+                  input int response_delay = 0, input bit immediate = 0);
       int steps;
       axi_lock.get(1);
-      aclk_step();
+      if (!immediate) aclk_step();
       axi_araddr = address;
       axi_arvalid = 1'b1;
       steps = 0;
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
@@ -2939,6 +2941,7 @@
     task write_control(logic [31:0] value);
       write_ok(REG_CONTROL, value);
       model.set_skip_multiple(bvalid_rise - 2, bvalid_rise - 2, value[2]);
+      model.set_end_bins(bvalid_rise - 2, bvalid_rise - 2, value[3]);
       model.set_histogram_enable(ct_now(), value[0]);
     endtask
 
@@ -3039,6 +3042,7 @@
       write_ok(REG_CONTROL, value | 32'd2);
       model.core_reset_end(ct_now());
       model.set_skip_multiple(first, bvalid_rise, value[2]);
+      model.set_end_bins(first, bvalid_rise, value[3]);
     endtask
 
     // rst_n in traffic; the links go quiet and the model starts anew
@@ -3192,6 +3196,342 @@
     endtask
 
     ////////////////////////////////////////////////////////////////////////
+    // out-of-range lifetimes in the end bins
+
+    // the special geometry's triple, its partner 10 fine units ahead of the anchor
+    function triple_record special_record(int anchor_crystal, int partner_crystal, longint dt_prompt);
+      triple_record t;
+      t = new;
+      t.anchor = new;
+      t.partner = new;
+      t.prompt = new;
+      t.anchor.time_fine = 1 << 20;
+      t.partner.time_fine = t.anchor.time_fine - 10;
+      t.prompt.time_fine = t.anchor.time_fine + dt_prompt;
+      t.anchor.x = model.crystal(0, anchor_crystal).x;
+      t.anchor.y = model.crystal(0, anchor_crystal).y;
+      t.anchor.z = model.crystal(0, anchor_crystal).z;
+      t.partner.x = model.crystal(0, partner_crystal).x;
+      t.partner.y = model.crystal(0, partner_crystal).y;
+      t.partner.z = model.crystal(0, partner_crystal).z;
+      t.prompt.x = model.crystal(0, CRYSTAL_PROMPT).x;
+      t.prompt.y = model.crystal(0, CRYSTAL_PROMPT).y;
+      t.prompt.z = model.crystal(0, CRYSTAL_PROMPT).z;
+      emission(t, model.settings);
+      return t;
+    endfunction
+
+    // prompt offset for a bin before CONTROL[3], which may lie outside 0 to 31
+    function int end_offset(int anchor_crystal, int partner_crystal, longint wanted_bin);
+      triple_record t;
+      int offset;
+      t = special_record(anchor_crystal, partner_crystal, 0);
+      offset = int'(t.lifetime - model.settings.lifetime_origin - (wanted_bin <<< model.settings.bin_shift))
+               - (1 << model.settings.bin_shift) / 2;
+      t = special_record(anchor_crystal, partner_crystal, offset);
+      if (t.plain_bin != wanted_bin || offset + 6 > model.settings.prompt_window || -offset > model.settings.prompt_window)
+        fail($sformatf("end-bin case: no prompt offset puts crystals %0d and %0d in bin %0d", anchor_crystal,
+                       partner_crystal, wanted_bin));
+      return offset;
+    endfunction
+
+    // One triple on a tick of the case, anchored in the sectors in turn, with
+    // a second prompt 6 fine units later when it is to be a multiple. The
+    // singles may come early, as in the skip cases.
+    function void end_triple(int label, int tick, int anchor_crystal, int partner_crystal, int offset, bit multiple);
+      int anchor_sector;
+      anchor_sector = tick % 4;
+      void'(case_add(anchor_sector, anchor_crystal, 1024 * tick + 40, KIND_511, -14, label, 38));
+      void'(case_add((anchor_sector + 2) % 4, partner_crystal, 1024 * tick + 30, KIND_511, -14, label, 38));
+      void'(case_add((anchor_sector + 1) % 4, CRYSTAL_PROMPT, 1024 * tick + 40 + offset, KIND_PROMPT, -14, label, 38));
+      if (multiple)
+        void'(case_add((anchor_sector + 3) % 4, CRYSTAL_PROMPT, 1024 * tick + 46 + offset, KIND_PROMPT, -14, label,
+                       38));
+    endfunction
+
+    // Sends a case and counts its triples by what CONTROL[3] made of them.
+    // The counts are those that the case is built for, so that a wrong
+    // placement of the stimulus shows as such.
+    task end_case(string name, int label, int count, int given_end, int outside);
+      triple_record found [$];
+      longint base;
+      int ends;
+      int out;
+      run_case(1, base);
+      settle_case(base, count);
+      expect_case(name, label, count, 0);
+      void'(model.count_labelled(label, found));
+      ends = 0;
+      out = 0;
+      foreach (found[i]) begin
+        if (found[i].in_range && !found[i].plain_in_range) ends++;
+        if (!found[i].in_range) out++;
+      end
+      if (ends != given_end || out != outside)
+        fail($sformatf("case %s: the model gives %0d end bins and %0d outside, the case is built for %0d and %0d", name,
+                       ends, out, given_end, outside));
+    endtask
+
+    task write_origin(int origin, int shift);
+      model.settings.lifetime_origin = origin;
+      model.settings.bin_shift = shift;
+      write_ok(REG_LIFETIME_ORIGIN, {16'd0, 16'(origin)});
+      write_ok(REG_BIN_SHIFT, 32'(shift));
+    endtask
+
+    // moves the voxels of the special geometry along x, so that each part
+    // of the run counts into bins of its own
+    task write_grid_x(int x);
+      model.settings.grid_x = x;
+      write_top_settings();
+    endtask
+
+    // Bins just outside, far outside, and at the ends of the 17-bit
+    // difference from LIFETIME_ORIGIN, on voxels in and out of the grid. The
+    // special geometry (anchor 500) has its voxel in the grid, as has 504,
+    // while that of 506 lies below the grid in y and that of 508 above it in z.
+    task end_ranges(int label, int origin, bit ends_on);
+      int anchors [4];
+      int partners [4];
+      int wanted [4];
+      int given;
+      anchors = '{CRYSTAL_ANCHOR, 504, 506, 508};
+      partners = '{CRYSTAL_PARTNER, 505, 507, 509};
+      given = ends_on ? 1 : 0;
+
+      // bins -2, -1, 0, 31, 32 and 33 and one inside
+      wanted = '{-1, 32, -2, 33};
+      for (int i = 0; i < 4; i++) begin
+        end_triple(label, 3 * i, anchors[i], partners[i], end_offset(anchors[i], partners[i], wanted[i]), 0);
+        end_triple(label, 3 * i + 1, anchors[i], partners[i], end_offset(anchors[i], partners[i], wanted[(i + 1) % 4]), 0);
+        end_triple(label, 3 * i + 2, anchors[i], partners[i], end_offset(anchors[i], partners[i], i < 2 ? 31 * i : 7), 0);
+      end
+      end_case("bins next to the range", label, 12, 4 * given, 6 + 4 * (1 - given));
+
+      // far below and far above
+      write_origin(origin + 3000, 2);
+      for (int i = 0; i < 4; i++) end_triple(label + 1, i, anchors[i], partners[i], 0, 0);
+      end_case("bins far below the range", label + 1, 4, 2 * given, 2 + 2 * (1 - given));
+      write_origin(origin - 3000, 2);
+      for (int i = 0; i < 4; i++) end_triple(label + 2, i, anchors[i], partners[i], 0, 0);
+      end_case("bins far above the range", label + 2, 4, 2 * given, 2 + 2 * (1 - given));
+
+      // Differences of about -32,768 and +32,768 from the origin: the sign
+      // is bit 16 of the difference, and bit 15 is set at both ends.
+      write_origin(32767, 0);
+      for (int i = 0; i < 4; i++) end_triple(label + 3, i, anchors[i], partners[i], 0, 0);
+      end_case("origin 32,767", label + 3, 4, 2 * given, 2 + 2 * (1 - given));
+      write_origin(-32768, 0);
+      for (int i = 0; i < 4; i++) end_triple(label + 4, i, anchors[i], partners[i], 0, 0);
+      end_case("origin -32,768", label + 4, 4, 2 * given, 2 + 2 * (1 - given));
+      write_origin(origin, 2);
+    endtask
+
+    // Ten triples on consecutive ticks leave the emission unit in
+    // consecutive cycles, their bins below and above the range in turn, and
+    // CONTROL is written so that it changes while they leave. The model
+    // decides each by the cycle before its read cycle for CONTROL[3], and by
+    // its read cycle for CONTROL[2].
+    task end_in_flight(int label, logic [31:0] before_value, logic [31:0] value, bit multiple, int shift);
+      int offsets [2];
+      int earlier;
+      int later;
+      bit at_split;
+      longint base;
+      longint call;
+      longint latency;
+      longint change;
+      triple_record found [$];
+      offsets[0] = end_offset(CRYSTAL_ANCHOR, CRYSTAL_PARTNER, -1);
+      offsets[1] = end_offset(CRYSTAL_ANCHOR, CRYSTAL_PARTNER, 32);
+      for (int i = 0; i < 10; i++)
+        end_triple(label, i, CRYSTAL_ANCHOR, CRYSTAL_PARTNER, (i % 2 == 0) ? offsets[0] + i / 2 : offsets[1] - i / 2,
+                   multiple);
+      run_case(1, base);
+
+      // the current value again times the write
+      call = ct_now();
+      write_control(before_value);
+      latency = bvalid_rise - call;
+      wait_until_ct(base + EVAL_DELAY + TRIPLE_PATH + 5 + shift + 2 - latency);
+      write_control(value);
+      change = bvalid_rise - 2;
+      settle_case(base, 10);
+      expect_case("out-of-range triples in flight", label, 10, multiple ? 10 : 0);
+
+      void'(model.count_labelled(label, found));
+      earlier = 0;
+      later = 0;
+      at_split = 0;
+      foreach (found[i]) begin
+        if (model.histogram_cycle(found[i]) - 1 < change) earlier++;
+        else later++;
+        if (model.histogram_cycle(found[i]) == change) at_split = 1;
+      end
+      if (earlier < 2 || later < 2 || !at_split)
+        fail($sformatf("end-bin case: CONTROL changed at core time %0d, with %0d triples forming their bins before and %0d after%s",
+                       change & 20'hFFFFF, earlier, later, at_split ? "" : ", none read in that cycle"));
+      note($sformatf("CONTROL 0x%0h to 0x%0h: %0d triples formed their bins before the change and %0d from it on",
+                     before_value, value, earlier, later));
+    endtask
+
+    // triples of the current traffic by what their bins and voxels are
+    function void end_traffic_classes(int first, string when, bit need_outside);
+      int below;
+      int above;
+      int outside;
+      below = 0;
+      above = 0;
+      outside = 0;
+      for (int i = first; i < model.triples.size(); i++) begin
+        if (!model.triples[i].voxel_inside) outside++;
+        else if (model.triples[i].plain_bin < 0) below++;
+        else if (model.triples[i].plain_bin > 31) above++;
+      end
+      note($sformatf("%s: %0d triples below the bins, %0d above, %0d with the voxel outside", when, below, above,
+                     outside));
+      if (below == 0 || above == 0 || (need_outside && outside == 0)) fail($sformatf("stimulus: a kind of out-of-range triple is missing %s",
+                                                                   when));
+    endfunction
+
+    task expect_control_now(logic [31:0] expected, string what);
+      logic [31:0] data;
+      logic [1:0] response;
+      axi_read(REG_CONTROL, data, response, 0, 1);
+      if (response !== OKAY || data !== expected)
+        fail($sformatf("CONTROL in the first cycle after %s: 0x%08h, response %0d, expected 0x%08h", what, data, response,
+                       expected));
+    endtask
+
+    task run_end_bins();
+      triple_record probe;
+      int origin;
+      int first_triple;
+      watchdog_cycles = 80000;
+      model = new;
+      choose_settings(61, 123, 0, 2, -64, 4);
+      model.settings.grid_y = -50;
+      model.settings.grid_z = -100;
+      bring_up(16, 1, 1, 1);
+
+      // The special geometry's lifetime with the prompt on the anchor lies
+      // in bin 16, so the prompt window reaches bins -14 to 46.
+      probe = special_record(CRYSTAL_ANCHOR, CRYSTAL_PARTNER, 0);
+      origin = int'(probe.lifetime) - 64;
+      write_origin(origin, 2);
+
+      // the bit reads back alone and with the others
+      write_control(32'h8);
+      expect_read(REG_CONTROL, 32'h8, '1, OKAY, "CONTROL with the end bins alone");
+      write_control(32'h9);
+      expect_read(REG_CONTROL, 32'h9, '1, OKAY, "CONTROL with the end bins");
+
+      // out-of-range bins with the bit set, then clear as release 1.3
+      end_ranges(900, origin, 1);
+      check_top_counters("after the end bins");
+      write_grid_x(-48);
+      write_control(32'h1);
+      end_ranges(905, origin, 0);
+      check_top_counters("after the bins out of range");
+
+      // back-to-back hits on one end bin, then both end bins past saturation
+      write_grid_x(-80);
+      write_control(32'h9);
+      for (int i = 0; i < 8; i++)
+        end_triple(910, i, CRYSTAL_ANCHOR, CRYSTAL_PARTNER, end_offset(CRYSTAL_ANCHOR, CRYSTAL_PARTNER, -1 - i % 3), 0);
+      end_case("back to back below the range", 910, 8, 8, 0);
+      for (int i = 0; i < 8; i++)
+        end_triple(911, i, CRYSTAL_ANCHOR, CRYSTAL_PARTNER, end_offset(CRYSTAL_ANCHOR, CRYSTAL_PARTNER, 32 + i % 3), 0);
+      end_case("back to back above the range", 911, 8, 8, 0);
+      probe = special_record(504, 505, 0);
+      preset_word(probe.voxel_number * 8, {16'd1003, 16'd1002, 16'd1001, 16'(65535 - 4)});
+      preset_word(probe.voxel_number * 8 + 7, {16'(65535 - 3), 16'd1006, 16'd1005, 16'd1004});
+      for (int i = 0; i < 12; i++)
+        end_triple(912, i, 504, 505, end_offset(504, 505, (i % 2 == 0) ? -1 : 32), 0);
+      end_case("end bins past saturation", 912, 12, 12, 0);
+
+      // the bit written while out-of-range triples leave, with CONTROL[2]
+      // too for multiples
+      write_grid_x(-96);
+      end_in_flight(913, 32'h1, 32'h9, 0, 0);
+      end_in_flight(914, 32'h9, 32'h1, 0, 1);
+      end_in_flight(915, 32'hD, 32'h1, 1, 0);
+      end_in_flight(916, 32'h1, 32'hD, 1, 1);
+      check_all_counters("after the end-bin cases");
+      start_drain(1);
+      finish_drain();
+      compare_histogram("drain after the end-bin cases");
+      model.histogram_cleared();
+
+      // Traffic whose lifetimes spread past both ends of the bins, and whose
+      // emission points spread past the grid. Each reset alone, with the bit
+      // set, and an access at once after it.
+      choose_settings(61, 123, -40, 2, -128, 5);
+      write_top_settings();
+      event_per_mille = 60;
+      share_511_per_mille = 500;
+      reject_per_mille = 10;
+      far_late_per_mille = 300;
+      gap_per_mille = 0;
+      first_triple = model.triples.size();
+      write_control(32'h9);
+      start_traffic();
+      wait_cycles(500);
+      note("core soft reset with the bit kept");
+      soft_reset_control(32'h9);
+      expect_control_now(32'h9, "a core soft reset");
+      wait_cycles(500);
+      note("core soft reset with the bit cleared, set again at once");
+      soft_reset_control(32'h1);
+      begin
+        logic [1:0] response;
+        axi_write(REG_CONTROL, 32'h9, response, 4'hF, 0, 0, 1);
+        if (response !== OKAY) fail("CONTROL write right after a core soft reset: not OKAY");
+        model.set_skip_multiple(bvalid_rise - 2, bvalid_rise - 2, 0);
+        model.set_end_bins(bvalid_rise - 2, bvalid_rise - 2, 1);
+      end
+      expect_read(REG_CONTROL, 32'h9, '1, OKAY, "CONTROL written right after a core soft reset");
+      wait_cycles(500);
+      note("sector 1 soft reset");
+      soft_reset_sector(1);
+      expect_read(REG_CONTROL, 32'h9, '1, OKAY, "CONTROL after a sector soft reset");
+      wait_cycles(400);
+      note("sector 3 disabled and enabled");
+      disable_sector(3, 300);
+      expect_read(REG_CONTROL, 32'h9, '1, OKAY, "CONTROL after a sector disable");
+      wait_cycles(400);
+      note("link 0 down with its clock running");
+      link_reset_running(0, 300);
+      expect_read(REG_CONTROL, 32'h9, '1, OKAY, "CONTROL after a link drop");
+      wait_cycles(500);
+      stop_traffic();
+      end_traffic_classes(first_triple, "in traffic with the end bins", 1);
+      check_all_counters("after the resets with the end bins");
+      start_drain(1);
+      finish_drain();
+      compare_histogram("drain after the resets with the end bins");
+
+      // rst_n clears the bit, so the same traffic counts outside again
+      note("rst_n in traffic");
+      reset_in_traffic(500);
+      choose_settings(61, 123, -40, 2, -128, 5);
+      release_reset();
+      expect_control_now(32'h0, "rst_n");
+      model_ready = 1;
+      model.start_time(ct_now());
+      write_top_settings();
+      for (int k = 0; k < 4; k++) write_windows(k);
+      enable_sectors(4'hF);
+      program_crystals(8, 0);
+      model.start_time(ct_now());
+      start_traffic();
+      wait_cycles(800);
+      stop_traffic();
+      end_traffic_classes(0, "after rst_n", 0);
+      check_all_counters("after rst_n with the bit clear");
+    endtask
+
+    ////////////////////////////////////////////////////////////////////////
     // main
 
     function new(virtual cp_bench_if bench_if);
@@ -3274,6 +3614,7 @@
           "deep": run_deep();
           "skip_multiple": run_skip_multiple();
           "skip_resets": run_skip_resets();
+          "end_bins": run_end_bins();
           default: fail($sformatf("unknown run %s", test_name));
         endcase
         wait_cycles(20);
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
