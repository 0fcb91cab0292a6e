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
@@ -2787,7 +2787,7 @@
           expect_read(addresses[i], ~pattern & masks[i], '1, OKAY, "read-back");
         end
         write_ok(REG_CONTROL, 32'hFFFF_FFFD);
-        expect_read(REG_CONTROL, 32'd5, '1, OKAY, "CONTROL read-back");
+        expect_read(REG_CONTROL, 32'hD, '1, OKAY, "CONTROL read-back");
         write_ok(REG_CONTROL, 32'd0);
         write_time_offset(20'h5_A5A5);
         expect_read(REG_TIME_OFFSET, 32'h0005_A5A5, '1, OKAY, "TIME_OFFSET read-back");
