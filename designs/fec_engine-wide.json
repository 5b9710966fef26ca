{
  "top": "fec_engine",
  "files": [
    "rtl/fec_clock_gate.v",
    "rtl/fec_engine.v",
    "rtl/wide/fec_engine_app.v",
    "rtl/wide/fec_sram_256x256.v",
    "rtl/fec_engine_edge_rom.v",
    "rtl/fec_engine_fifo.v",
    "rtl/fec_engine_lane.v",
    "rtl/fec_engine_loader.v",
    "rtl/fec_engine_minima.v",
    "rtl/fec_engine_monitor.v",
    "rtl/fec_engine_retire.v",
    "rtl/fec_engine_rotator.v",
    "rtl/fec_engine_schedule.v",
    "rtl/fec_engine_signs.v",
    "rtl/fec_regfile_64x64.v",
    "rtl/fec_sram_256x128.v",
    "rtl/fec_sram_64x256.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fec_engine_main_tb",
    "files": [
      "tb/fec_engine_main_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=engine_workload +seed=1",
      "+test=engine_gaps +seed=2",
      "+test=engine_scale +seed=3",
      "+test=engine_norm +seed=4",
      "+test=engine_backpressure +seed=5",
      "+test=engine_restart +seed=6",
      "+test=engine_reset +seed=7",
      "+test=engine_gaps +seed=8",
      "+test=engine_restart +seed=9",
      "+test=engine_norm +seed=10",
      "+test=engine_clamp +seed=11",
      "+test=engine_workload +seed=12 +offer=share"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/fec_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_position_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
