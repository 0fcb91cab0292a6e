{
  "top": "coincidence_processor",
  "files": [
    "build/eco1/src/rtl/cp_pkg.sv",
    "build/eco1/src/rtl/axi_lite_slave.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/clock_reset_control.sv",
    "build/eco1/src/rtl/control_registers.sv",
    "build/eco1/src/rtl/event_counters.sv",
    "build/eco1/src/rtl/sram_hist_bank.sv",
    "build/eco1/src/rtl/histogram_bank.sv",
    "build/eco1/src/rtl/histogram.sv",
    "build/eco1/src/rtl/register_bus_bridge.sv",
    "build/eco1/src/rtl/sram_fifo_half.sv",
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/sector_fifo.sv",
    "build/eco1/src/rtl/sector_counter.sv",
    "build/eco1/src/rtl/sector_front_end.sv",
    "build/eco1/src/rtl/sector_registers.sv",
    "build/eco1/src/rtl/sector_reset_sequence.sv",
    "build/eco1/src/rtl/sram_crystal_table.sv",
    "build/eco1/src/rtl/sector_table.sv",
    "build/eco1/src/rtl/window_entry.sv",
    "build/eco1/src/rtl/window_select.sv",
    "build/eco1/src/rtl/window_unit.sv",
    "build/eco1/src/rtl/sector.sv",
    "build/eco1/src/rtl/spine.sv",
    "build/eco1/src/rtl/divide_pipeline.sv",
    "build/eco1/src/rtl/isqrt_pipeline.sv",
    "build/eco1/src/rtl/emission_time_unit.sv",
    "build/eco1/src/rtl/merge_queue.sv",
    "build/eco1/src/rtl/release_store.sv",
    "build/eco1/src/rtl/triple_assembler.sv",
    "build/eco1/src/rtl/triple_pipeline.sv",
    "build/eco1/src/rtl/coincidence_processor.sv"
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
      "build/eco1/src/tb/cp_model_pkg.sv",
      "build/eco1/src/tb/cp_bench_if.sv",
      "build/eco1/src/tb/cp_bench_pkg.sv",
      "build/eco1/src/tb/coincidence_processor_tb.sv"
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
      "+test=deep",
      "+test=skip_multiple",
      "+test=skip_resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/src/tb/cp_model_pkg.sv",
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
