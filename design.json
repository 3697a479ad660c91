{
  "top": "wse_top",
  "files": [
    "rtl/wse_sync.sv",
    "rtl/wse_reset_sync.sv",
    "rtl/wse_reset_monitor.sv",
    "rtl/wse_clock_gate.sv",
    "rtl/wse_sram_512x32.sv",
    "rtl/wse_sram_256x32.sv",
    "rtl/wse_engine_fifo.sv",
    "rtl/wse_engine_level_search.sv",
    "rtl/wse_engine_write_buffer.sv",
    "rtl/wse_engine_load.sv",
    "rtl/wse_engine_flood.sv",
    "rtl/wse_engine_unload.sv",
    "rtl/wse_engine.sv",
    "rtl/wse_dispatcher.sv",
    "rtl/wse_corridor_stage.sv",
    "rtl/wse_collector.sv",
    "rtl/wse_registers.sv",
    "rtl/wse_apb_bridge.sv",
    "rtl/wse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10, "target_ns": 10},
    {"port": "pclk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "wse_tb",
    "files": ["tb/wse_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=review",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=framing",
      "+test=registers",
      "+test=resets +seed=3",
      "+test=crossings +seed=4",
      "+test=enable",
      "+test=rough",
      "+test=resets +seed=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wse_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/wse_top.func.sdc"]},
  "goal": {"figure": "bench_tile_cycles_max", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
