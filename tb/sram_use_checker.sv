// SRAM use checks of the four-state runs, bound to the kit's macros
package sram_use_pkg;
  longint unsigned idle_edges;
endpackage

module sram_port_use #(
  parameter bit BANK = 1'b0
) (
  input logic clock,
  input logic enable
);
  realtime falling_time = -1.0;

  // idle block
  always @(posedge clock) begin
    if (cp_bench_pkg::block_idle) begin
      sram_use_pkg::idle_edges++;
      if (enable !== 1'b0) $error("%m: SRAM enabled while the block is idle");
      if (BANK) $error("%m: bank clock running while the block is idle");
    end
  end

  // The bank registers that drive the macro share its gated clock, so their
  // outputs move just after a rising edge. A move at a falling edge means the
  // macro samples them half a cycle after launch. Only the banks are checked,
  // because an sclk edge can fall on the same picosecond as a reset.
  always @(negedge clock) falling_time = $realtime;

  always @(enable) begin
    if (BANK && $realtime > 0 && $realtime == falling_time) $error("%m: bank enable moved at a falling clock edge");
  end
endmodule

module sram_use_summary;
  final $display("SRAM use: %0d macro clock edges checked while idle", sram_use_pkg::idle_edges);
endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_port_use u_table_use (.clock(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_port_use u_write_use (.clock(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_port_use u_read_use (.clock(B_CLK), .enable(B_MEN));
bind RM_IHPSG13_1P_1024x64_c2_bm_bist sram_port_use #(.BANK(1'b1)) u_bank_use (.clock(A_CLK), .enable(A_MEN));
bind coincidence_processor sram_use_summary u_sram_use_summary ();
