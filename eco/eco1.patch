diff -ruN a/rtl/coincidence_processor.sv b/rtl/coincidence_processor.sv
--- a/rtl/coincidence_processor.sv
+++ b/rtl/coincidence_processor.sv
@@ -71,6 +71,7 @@
   // control settings
   logic core_soft_reset;
   logic hist_enable;
+  logic hist_skip_multiple;
   logic [TICK_BITS-1:0] time_offset;
   logic [15:0] lifetime_origin;
   logic [3:0] bin_shift;
@@ -119,6 +120,7 @@
   logic [3:0][1:0] partner_count;
   logic hist_valid;
   logic [13:0] hist_bin;
+  logic hist_multiple;
   logic count_triple;
   logic count_shared;
   logic count_late;
@@ -434,6 +436,7 @@
     .triple_valid(triple_valid),
     .hist_valid(hist_valid),
     .hist_bin(hist_bin),
+    .hist_multiple(hist_multiple),
     .count_triple(count_triple),
     .count_shared(count_shared),
     .count_late(count_late),
@@ -450,6 +453,8 @@
     .hist_enable(hist_enable),
     .hist_valid(hist_valid),
     .hist_bin(hist_bin),
+    .hist_multiple(hist_multiple),
+    .skip_multiple(hist_skip_multiple),
     .count_drop(count_hist_drop),
     .drain_start(drain_start),
     .drain_clear(drain_clear),
@@ -518,6 +523,7 @@
     .core_reset_n(core_reset_n),
     .core_soft_reset(core_soft_reset),
     .hist_enable(hist_enable),
+    .hist_skip_multiple(hist_skip_multiple),
     .time_offset(time_offset),
     .lifetime_origin(lifetime_origin),
     .bin_shift(bin_shift),
diff -ruN a/rtl/control_registers.sv b/rtl/control_registers.sv
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -24,6 +24,7 @@
   input  logic core_reset_n,
   output logic core_soft_reset,
   output logic hist_enable,
+  output logic hist_skip_multiple,
   output logic [TICK_BITS-1:0] time_offset,
   output logic [15:0] lifetime_origin,
   output logic [3:0] bin_shift,
@@ -131,7 +132,7 @@
     end else begin
       case (word)
         ADDRESS_ID: top_rdata = ID_VALUE;
-        ADDRESS_CONTROL: top_rdata = {31'd0, hist_enable};
+        ADDRESS_CONTROL: top_rdata = {29'd0, hist_skip_multiple, 1'b0, hist_enable};
         ADDRESS_STATUS: top_rdata = {27'd0, drain_busy, sector_running};
         ADDRESS_TIME_OFFSET: top_rdata = 32'(time_offset);
         ADDRESS_LIFETIME_ORIGIN: top_rdata = 32'(lifetime_origin);
@@ -162,6 +163,7 @@
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       hist_enable <= 1'b0;
+      hist_skip_multiple <= 1'b0;
       time_offset <= '0;
       lifetime_origin <= '0;
       bin_shift <= '0;
@@ -172,7 +174,10 @@
       hist_data <= '0;
     end else if (access_request && access_write && top_region) begin
       case (word)
-        ADDRESS_CONTROL: hist_enable <= access_wdata[0];
+        ADDRESS_CONTROL: begin
+          hist_enable <= access_wdata[0];
+          hist_skip_multiple <= access_wdata[2];
+        end
         ADDRESS_TIME_OFFSET: time_offset <= access_wdata[TICK_BITS-1:0];
         ADDRESS_LIFETIME_ORIGIN: lifetime_origin <= access_wdata[15:0];
         ADDRESS_BIN_SHIFT: bin_shift <= access_wdata[3:0];
diff -ruN a/rtl/histogram.sv b/rtl/histogram.sv
--- a/rtl/histogram.sv
+++ b/rtl/histogram.sv
@@ -15,6 +15,8 @@
   // increments
   input  logic hist_valid,
   input  logic [13:0] hist_bin,
+  input  logic hist_multiple,
+  input  logic skip_multiple,
   output logic count_drop,
 
   // drain
@@ -107,7 +109,7 @@
       request_valid <= 1'b0;
       request_bin <= '0;
     end else begin
-      request_valid <= hist_valid & hist_enable;
+      request_valid <= hist_valid & hist_enable & ~(hist_multiple & skip_multiple);
       if (hist_valid) begin
         request_bin <= hist_bin;
       end
diff -ruN a/rtl/triple_pipeline.sv b/rtl/triple_pipeline.sv
--- a/rtl/triple_pipeline.sv
+++ b/rtl/triple_pipeline.sv
@@ -38,6 +38,7 @@
   output logic triple_valid,
   output logic hist_valid,
   output logic [13:0] hist_bin,
+  output logic hist_multiple,
 
   // counter pulses
   output logic count_triple,
@@ -262,6 +263,7 @@
   logic multiple_any;
 
   assign multiple_any = finished_multiple | partner_flag;
+  assign hist_multiple = multiple_any;
 
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -104,6 +104,22 @@
                    counts both. In sector 1 an anchor's two pair candidates sit at
                    depths 12 and 13. In sector 2, 24 fillers fill the window and each of
                    18 more singles counts an eviction.
+``skip_multiple``  With ``CONTROL[2]`` set, traffic with multiples, then sixteen triples on
+                   consecutive ticks into eight words of one bank, two of every three of
+                   them multiples: multiples are sent and counted but reach no bin, and
+                   ``COUNT_HIST_DROP`` stays 0. The same burst with the bit clear must
+                   drop increments. Then the bit is written each way while ten multiples
+                   on consecutive ticks leave the emission-time unit one per cycle, each
+                   into its own bin, with the change among them. Each must be
+                   histogrammed or not by its read cycle against the cycle two before
+                   ``axi_bvalid`` rises.
+``skip_resets``    Two core soft resets in traffic with ``CONTROL[2]`` set: the bit reads
+                   back set after the first, and a ``CONTROL`` write in the first cycle
+                   after the second clears it. ``rst_n`` in traffic with the bit set,
+                   followed at once by a ``CONTROL`` write that sets it again. ``rst_n``
+                   once more, after which ``CONTROL`` reads 0 and multiples are
+                   histogrammed again. Each stretch ends with the counters and a clearing
+                   drain checked against the model.
 =================  ==========================================================================
 
 Timing at the pins
@@ -124,6 +140,8 @@
 ``aclk_phase`` is high in the cclk cycle that starts with an aclk rising edge,
 and aclk rises on every second cclk edge, so the cycle before each aclk edge
 has ``aclk_phase`` low. The bench also checks that ``aclk_phase`` alternates.
+It notes the cycle in which ``axi_bvalid`` rises, from which the interface
+document dates a ``CONTROL`` write.
 
 Stimulus within the budgets
 ===========================
@@ -143,6 +161,10 @@
 reset are optional, and counters and histogram bins are then checked as
 ranges.
 
+The cases of the skip runs put a triple on every tick, which takes about one
+single per tick from every link, so they also send singles up to 14 cycles
+early.
+
 Readings of the specification
 =============================
 
@@ -161,6 +183,9 @@
 - ``COUNT_OUTSIDE`` and ``COUNT_MULTIPLE`` count every finished triple, sent
   or not. ``COUNT_OUTSIDE`` counts whether or not the histogram is enabled.
 - The bin field of a triple is compared only when bit 12 is set.
+- A ``CONTROL`` write that requests a core soft reset may change bit 2 in
+  any cycle of the access, so a multiple read in that span may be
+  histogrammed or not.
 - With three or more triples on one release cycle, the first by anchor sector
   and then by evaluation order is sent, and the others count in
   ``COUNT_SHARED``.
diff -ruN a/tb/cp_bench_pkg.sv b/tb/cp_bench_pkg.sv
--- a/tb/cp_bench_pkg.sv
+++ b/tb/cp_bench_pkg.sv
@@ -98,6 +98,10 @@
     int reset_cycles;
     bit monitors_on;
 
+    // core time of the cycle in which axi_bvalid last rose
+    longint bvalid_rise;
+    bit bvalid_high;
+
     // links
     longint sclk_period [4];
     longint segment_first_edge [4][$];
@@ -1174,8 +1178,11 @@
                 fail("AXI ready while the control reset is asserted");
             end
             drain_waiting = 0;
+            bvalid_high = 0;
           end else begin
             reset_cycles = 0;
+            if (vif.axi_bvalid === 1'b1 && !bvalid_high) bvalid_rise = ct_now();
+            bvalid_high = vif.axi_bvalid === 1'b1;
             if (vif.aclk_phase === 1'b0 || vif.aclk_phase === 1'b1) begin
               if (phase_toggles >= 3 && phase_now == phase_prev) fail("aclk_phase does not alternate");
               if (phase_now != phase_prev) phase_toggles++;
@@ -2780,7 +2787,7 @@
           expect_read(addresses[i], ~pattern & masks[i], '1, OKAY, "read-back");
         end
         write_ok(REG_CONTROL, 32'hFFFF_FFFD);
-        expect_read(REG_CONTROL, 32'd1, '1, OKAY, "CONTROL read-back");
+        expect_read(REG_CONTROL, 32'd5, '1, OKAY, "CONTROL read-back");
         write_ok(REG_CONTROL, 32'd0);
         write_time_offset(20'h5_A5A5);
         expect_read(REG_TIME_OFFSET, 32'h0005_A5A5, '1, OKAY, "TIME_OFFSET read-back");
@@ -2925,6 +2932,266 @@
     endtask
 
     ////////////////////////////////////////////////////////////////////////
+    // multiples left out of the histogram
+
+    // A CONTROL write without a soft reset changes the register at the aclk
+    // edge one aclk cycle before axi_bvalid rises.
+    task write_control(logic [31:0] value);
+      write_ok(REG_CONTROL, value);
+      model.set_skip_multiple(bvalid_rise - 2, bvalid_rise - 2, value[2]);
+      model.set_histogram_enable(ct_now(), value[0]);
+    endtask
+
+    // One triple of the special geometry, its prompt offset chosen for a bin,
+    // and with a second prompt 6 fine units later when it is to be a multiple.
+    // A triple on every tick takes about one single per tick from every link,
+    // which is as fast as a link sends them, so the singles may come up to 14
+    // cycles early as well as late.
+    function void skip_triple(int label, int tick, int anchor_sector, int anchor_crystal, int partner_crystal,
+                              int wanted_bin, bit multiple, output int voxel);
+      int offset;
+      offset = offset_for_bin(anchor_crystal, partner_crystal, wanted_bin, voxel);
+      if (multiple && offset + 6 > model.settings.prompt_window)
+        fail($sformatf("skip case: the second prompt for bin %0d lies outside the prompt window", wanted_bin));
+      void'(case_add(anchor_sector, anchor_crystal, 1024 * tick + 40, KIND_511, -14, label, 38));
+      void'(case_add((anchor_sector + 2) % 4, partner_crystal, 1024 * tick + 30, KIND_511, -14, label, 38));
+      void'(case_add((anchor_sector + 1) % 4, CRYSTAL_PROMPT, 1024 * tick + 40 + offset, KIND_PROMPT, -14, label, 38));
+      if (multiple)
+        void'(case_add((anchor_sector + 3) % 4, CRYSTAL_PROMPT, 1024 * tick + 46 + offset, KIND_PROMPT, -14, label,
+                       38));
+    endfunction
+
+    // Sixteen triples on consecutive ticks into the eight words of bank 3
+    // that four geometries and bins 13 and 29 give. Two of every three are
+    // multiples, so the bank's queue overflows only if they are histogrammed.
+    task skip_bank_burst(int label);
+      int anchors [4];
+      int partners [4];
+      int voxels [4];
+      int voxel;
+      longint base;
+      anchors = '{CRYSTAL_ANCHOR, 504, 506, 508};
+      partners = '{CRYSTAL_PARTNER, 505, 507, 509};
+      for (int i = 0; i < 16; i++) begin
+        skip_triple(label, i, i % 4, anchors[i % 4], partners[i % 4], (i % 8 < 4) ? 13 : 29, i % 3 != 0, voxel);
+        if (i < 4) voxels[i] = voxel;
+      end
+      for (int i = 0; i < 4; i++)
+        for (int j = 0; j < i; j++)
+          if (voxels[i] == voxels[j]) fail("skip case: two geometries of the bank burst share a voxel");
+      run_case(1, base);
+      settle_case(base, 16);
+      expect_case("bank burst", label, 16, 10);
+    endtask
+
+    // Ten multiples on consecutive ticks leave the emission unit in
+    // consecutive cycles, each into its own bin and the banks in turn.
+    // CONTROL is written so that the bit changes while they leave, and the
+    // model decides each of them by the cycle in which it leaves. Each case
+    // takes its own bins, so that an error in one cannot cancel one in another.
+    task skip_in_flight(int label, logic [31:0] before_value, logic [31:0] value, int bin_offset, int shift);
+      int wanted_bins [10];
+      int voxel;
+      int earlier;
+      int later;
+      longint base;
+      longint call;
+      longint latency;
+      longint change;
+      triple_record found [$];
+      wanted_bins = '{8, 12, 16, 20, 24, 28, 9, 17, 21, 25};
+      for (int i = 0; i < 10; i++)
+        skip_triple(label, i, i % 4, CRYSTAL_ANCHOR, CRYSTAL_PARTNER, wanted_bins[i] + bin_offset, 1, voxel);
+      run_case(1, base);
+
+      // The current value again times the write, so that the bit changes
+      // about when the sixth multiple leaves. It changes two cycles before
+      // axi_bvalid rises.
+      call = ct_now();
+      write_control(before_value);
+      latency = bvalid_rise - call;
+      wait_until_ct(base + EVAL_DELAY + TRIPLE_PATH + 5 + shift + 2 - latency);
+      write_control(value);
+      change = bvalid_rise - 2;
+      settle_case(base, 10);
+      expect_case("multiples in flight", label, 10, 10);
+
+      void'(model.count_labelled(label, found));
+      earlier = 0;
+      later = 0;
+      foreach (found[i]) begin
+        if (model.histogram_cycle(found[i]) < change) earlier++;
+        else later++;
+      end
+      if (earlier < 2 || later < 2)
+        fail($sformatf("skip case: CONTROL changed at core time %0d, with %0d multiples leaving before and %0d after",
+                       change & 20'hFFFFF, earlier, later));
+      note($sformatf("CONTROL 0x%0h to 0x%0h: %0d multiples left before the change and %0d from it on", before_value,
+                     value, earlier, later));
+    endtask
+
+    // The core soft reset leaves CONTROL as it is written with it. Triples
+    // in flight are optional, and the bit may change anywhere in the access.
+    task soft_reset_control(logic [31:0] value);
+      longint first;
+      first = ct_now();
+      model.core_reset_begin(first);
+      write_ok(REG_CONTROL, value | 32'd2);
+      model.core_reset_end(ct_now());
+      model.set_skip_multiple(first, bvalid_rise, value[2]);
+    endtask
+
+    // rst_n in traffic; the links go quiet and the model starts anew
+    task reset_in_traffic(int traffic_cycles);
+      start_traffic();
+      wait_cycles(traffic_cycles);
+      @(posedge vif.cclk);
+      #(rng.range(1000, 8000));
+      assert_reset();
+      planner_on = 0;
+      for (int k = 0; k < 4; k++) begin
+        link_active[k] = 0;
+        delete_words_from(k, link_edge[k] + 2);
+        planned[k].delete();
+        next_free[k] = link_edge[k] + 2;
+        last_word_edge[k] = link_edge[k] + 1;
+      end
+      repeat (12) @(posedge vif.cclk);
+      model = new;
+      choose_settings(403, 797, -2048, 7, -256, 6);
+    endtask
+
+    // configuration after rst_n, with a clearing drain alongside
+    task configure_after_reset();
+      model_ready = 1;
+      model.start_time(ct_now());
+      start_drain(1);
+      write_top_settings();
+      for (int k = 0; k < 4; k++) write_windows(k);
+      enable_sectors(4'hF);
+      program_crystals(8, 0);
+      finish_drain();
+      model.histogram_cleared();
+      model.start_time(ct_now());
+    endtask
+
+    task traffic_and_drain(int traffic_cycles, string when);
+      start_traffic();
+      wait_cycles(traffic_cycles);
+      stop_traffic();
+      check_and_drain(when);
+    endtask
+
+    task check_and_drain(string when);
+      top_counts expected;
+      check_all_counters(when);
+      expected = model.counts(ct_now());
+      if (expected.multiple.low == 0) fail($sformatf("stimulus: no multiple %s", when));
+      start_drain(1);
+      finish_drain();
+      compare_histogram({"drain ", when});
+      model.histogram_cleared();
+    endtask
+
+    task run_skip_multiple();
+      int bin;
+      int voxel;
+      bit in_range;
+      longint lifetime;
+      logic [31:0] drops;
+      watchdog_cycles = 60000;
+      model = new;
+      choose_settings(61, 123, 0, 3, -64, 4);
+      bring_up(16, 1, 1, 1);
+      lifetime = special_lifetime(CRYSTAL_ANCHOR, CRYSTAL_PARTNER, CRYSTAL_PROMPT, -10, 0, bin, voxel, in_range);
+      model.settings.lifetime_origin = int'(lifetime) - 20 * 8 - 4;
+      write_ok(REG_LIFETIME_ORIGIN, {16'd0, 16'(model.settings.lifetime_origin)});
+      event_per_mille = 60;
+      share_511_per_mille = 500;
+      reject_per_mille = 10;
+      far_late_per_mille = 300;
+      gap_per_mille = 0;
+
+      // multiples sent and counted, not histogrammed, and never dropped
+      write_control(32'd5);
+      expect_read(REG_CONTROL, 32'd5, '1, OKAY, "CONTROL with multiples left out");
+      start_traffic();
+      wait_cycles(1500);
+      stop_traffic();
+      skip_bank_burst(850);
+      check_and_drain("with multiples left out");
+
+      // the same burst with multiples histogrammed overflows the bank's queue
+      write_control(32'd1);
+      model.limit_begin(ct_now());
+      skip_bank_burst(851);
+      model.limit_close(ct_now());
+      read_ok(REG_COUNT_HIST_DROP, drops);
+      if (drops == 0) fail("the bank burst with multiples histogrammed dropped no increment");
+      note($sformatf("bank burst with multiples histogrammed: %0d increments dropped", drops));
+      check_all_counters("after the bank bursts");
+
+      // the bit written while multiples leave the emission unit, both ways
+      skip_in_flight(852, 32'd1, 32'd5, 0, 0);
+      skip_in_flight(853, 32'd5, 32'd1, 2, 1);
+      check_all_counters("after writes in flight");
+      start_drain(1);
+      finish_drain();
+      compare_histogram("drain after writes in flight");
+    endtask
+
+    task run_skip_resets();
+      logic [1:0] response;
+      watchdog_cycles = 120000;
+      model = new;
+      choose_settings(403, 797, -2048, 7, -256, 6);
+      bring_up(16, 0, 1, 1);
+      event_per_mille = 60;
+      share_511_per_mille = 480;
+      reject_per_mille = 10;
+      far_late_per_mille = 300;
+      gap_per_mille = 0;
+
+      // the core soft reset keeps the bit
+      write_control(32'd5);
+      start_traffic();
+      wait_cycles(600);
+      soft_reset_control(32'd5);
+      expect_read(REG_CONTROL, 32'd5, '1, OKAY, "CONTROL after a core soft reset");
+      wait_cycles(600);
+
+      // a CONTROL write in the first cycle after a core soft reset
+      soft_reset_control(32'd5);
+      axi_write(REG_CONTROL, 32'd1, response, 4'hF, 0, 0, 1);
+      if (response !== OKAY) fail("CONTROL write right after a core soft reset: not OKAY");
+      model.set_skip_multiple(bvalid_rise - 2, bvalid_rise - 2, 0);
+      expect_read(REG_CONTROL, 32'd1, '1, OKAY, "CONTROL written right after a core soft reset");
+      wait_cycles(600);
+      stop_traffic();
+      check_and_drain("around the core soft resets");
+
+      // a CONTROL write in the first cycle after rst_n
+      write_control(32'd5);
+      reset_in_traffic(500);
+      release_reset();
+      axi_write(REG_CONTROL, 32'd5, response, 4'hF, 0, 0, 1);
+      if (response !== OKAY) fail("CONTROL write right after rst_n: not OKAY");
+      model.set_skip_multiple(bvalid_rise - 2, bvalid_rise - 2, 1);
+      model.set_histogram_enable(ct_now(), 1);
+      expect_read(REG_CONTROL, 32'd5, '1, OKAY, "CONTROL written right after rst_n");
+      configure_after_reset();
+      traffic_and_drain(800, "after rst_n with multiples left out");
+
+      // rst_n clears the bit
+      reset_in_traffic(500);
+      release_reset();
+      expect_read(REG_CONTROL, 32'd0, '1, OKAY, "CONTROL after rst_n");
+      configure_after_reset();
+      write_control(32'd1);
+      traffic_and_drain(800, "after rst_n with multiples histogrammed");
+    endtask
+
+    ////////////////////////////////////////////////////////////////////////
     // main
 
     function new(virtual cp_bench_if bench_if);
@@ -2945,6 +3212,8 @@
         phase_prev = 0;
         phase_toggles = 0;
         reset_cycles = 0;
+        bvalid_rise = 0;
+        bvalid_high = 0;
         planner_on = 0;
         planned_until = 0;
         measure_on = 0;
@@ -3003,6 +3272,8 @@
           "registers": run_registers();
           "limits": run_limits();
           "deep": run_deep();
+          "skip_multiple": run_skip_multiple();
+          "skip_resets": run_skip_resets();
           default: fail($sformatf("unknown run %s", test_name));
         endcase
         wait_cycles(20);
diff -ruN a/tb/cp_model_pkg.sv b/tb/cp_model_pkg.sv
--- a/tb/cp_model_pkg.sv
+++ b/tb/cp_model_pkg.sv
@@ -17,6 +17,10 @@
   localparam int FRONT_END_MIN_LATENCY = 8;
   localparam int FRONT_END_MAX_LATENCY = 14;
 
+  // from the due single to the release store, without queue wait; the
+  // histogram takes a triple's increment at the end of this path
+  localparam int TRIPLE_PATH = 19;
+
   // Ticks are kept unwrapped and start at TIME_BASE, so that every model time
   // is positive; TIME_BASE is a multiple of 2^20 ticks and of 2^30 fine units.
   localparam longint TIME_BASE = 64'd1 << 22;
@@ -163,6 +167,8 @@
     bit histogram_on;
     bit in_histogram;
     int generation;
+    bit skip_known;
+    int skip_state;
 
     function bit [63:0] word(bit shared_flag);
       bit [63:0] value;
@@ -333,6 +339,12 @@
     longint enable_cycle[$];
     bit enable_value[$];
 
+    // CONTROL[2] by cycle; a write takes effect somewhere between its first
+    // and last cycle, and exactly at its first where the two are equal
+    longint skip_first[$];
+    longint skip_last[$];
+    bit skip_value[$];
+
     // histogram: words known from the last clearing drain or preset, plus
     // the triples counted into it since
     bit hist_known;
@@ -379,6 +391,9 @@
       end
       enable_cycle.push_back(0);
       enable_value.push_back(0);
+      skip_first.push_back(0);
+      skip_last.push_back(0);
+      skip_value.push_back(0);
     endfunction
 
     function crystal_entry crystal(int sector, int index);
@@ -464,15 +479,53 @@
       return value;
     endfunction
 
+    function void set_skip_multiple(longint first_cycle, longint last_cycle, bit value);
+      skip_first.push_back(first_cycle);
+      skip_last.push_back(last_cycle);
+      skip_value.push_back(value);
+    endfunction
+
+    // cycle in which a triple leaves the emission-time unit
+    function longint histogram_cycle(triple_record t);
+      return t.eval_cycle + t.queue_wait + TRIPLE_PATH;
+    endfunction
+
+    // 0: the triple makes its increment request, 1: it makes none, 2: either
+    function int skip_state(triple_record t);
+      int state;
+      longint at;
+      if (!t.multiple) return 0;
+      if (t.skip_known) return t.skip_state;
+      at = histogram_cycle(t);
+      state = 0;
+      foreach (skip_first[i]) begin
+        if (skip_last[i] <= at) state = skip_value[i];
+        else if (skip_first[i] <= at && state != skip_value[i]) state = 2;
+      end
+      return state;
+    endfunction
+
     // core_time moved by a TIME_OFFSET write while the links were quiet
     function void time_jump(longint time_before, longint time_after);
       bit enabled;
+      bit skipping;
       enabled = histogram_enabled_at(time_before);
       enable_cycle.delete();
       enable_value.delete();
       enable_cycle.push_back(0);
       enable_value.push_back(enabled);
       finalize(time_before);
+      foreach (triples[i]) begin
+        triples[i].skip_state = skip_state(triples[i]);
+        triples[i].skip_known = 1;
+      end
+      skipping = skip_value[skip_value.size() - 1];
+      skip_first.delete();
+      skip_last.delete();
+      skip_value.delete();
+      skip_first.push_back(0);
+      skip_last.push_back(0);
+      skip_value.push_back(skipping);
       foreach (singles[i]) begin
         if (time_before - singles[i].tick() > EXPIRE_AGE + 2) singles[i].expired = 1;
       end
@@ -769,7 +822,7 @@
           if (t.over_budget || beyond_limit(t)) begin
             result.late.high += 1;
             result.queue_drop.high += 1;
-            if (t.in_histogram) result.hist_drop.high += 1;
+            if (t.in_histogram && skip_state(t) != 1) result.hist_drop.high += 1;
           end
         end
         if (certain + maybe > 0) begin
@@ -923,13 +976,16 @@
       int count_high[int];
       foreach (hist_pending[i]) begin
         int b;
+        int skip;
+        skip = skip_state(hist_pending[i]);
+        if (skip == 1) continue;
         b = hist_pending[i].histogram_bin();
         if (!count_low.exists(b)) begin
           count_low[b] = 0;
           count_high[b] = 0;
         end
         count_high[b]++;
-        if (!optional_triple(hist_pending[i])) count_low[b]++;
+        if (!optional_triple(hist_pending[i]) && skip == 0) count_low[b]++;
       end
       for (int w = 0; w < HIST_WORDS; w++) begin
         bit [63:0] base;
