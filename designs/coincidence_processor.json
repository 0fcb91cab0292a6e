{
  "top": "coincidence_processor",
  "files": [
    "rtl/cp_pkg.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_reset_control.sv",
    "rtl/control_registers.sv",
    "rtl/event_counters.sv",
    "rtl/sram_hist_bank.sv",
    "rtl/histogram_bank.sv",
    "rtl/histogram.sv",
    "rtl/register_bus_bridge.sv",
    "rtl/sram_fifo_half.sv",
    "rtl/sync_2ff.sv",
    "rtl/sector_fifo.sv",
    "rtl/sector_counter.sv",
    "rtl/sector_front_end.sv",
    "rtl/sector_registers.sv",
    "rtl/sector_reset_sequence.sv",
    "rtl/sram_crystal_table.sv",
    "rtl/sector_table.sv",
    "rtl/arrival_stamps.sv",
    "rtl/window_entry.sv",
    "rtl/window_select.sv",
    "rtl/window_unit.sv",
    "rtl/sector.sv",
    "rtl/spine.sv",
    "rtl/divide_pipeline.sv",
    "rtl/isqrt_pipeline.sv",
    "rtl/emission_time_unit.sv",
    "rtl/merge_queue.sv",
    "rtl/release_store.sv",
    "rtl/triple_assembler.sv",
    "rtl/triple_pipeline.sv",
    "rtl/coincidence_processor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "sclk0",
      "period_ns": 9.999,
      "target_ns": 9.999
    },
    {
      "port": "sclk1",
      "period_ns": 9.999,
      "target_ns": 9.999
    },
    {
      "port": "sclk2",
      "period_ns": 9.999,
      "target_ns": 9.999
    },
    {
      "port": "sclk3",
      "period_ns": 9.999,
      "target_ns": 9.999
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "coincidence_processor_tb",
    "files": [
      "tb/cp_model_pkg.sv",
      "tb/cp_bench_if.sv",
      "tb/cp_bench_pkg.sv",
      "tb/coincidence_processor_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=stop_sector2",
      "+test=stop_all",
      "+test=resets",
      "+test=review",
      "+test=histogram",
      "+test=limits",
      "+test=registers",
      "+test=deep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/cp_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "sector"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/coincidence_processor/settings.tcl",
    "sdc": [
      "constraints/coincidence_processor_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
