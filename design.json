{
  "top": "canberra_fec",
  "files": [
    "rtl/canberra_fec.v",
    "rtl/fec_apb.v",
    "rtl/fec_clock_gate.v",
    "rtl/fec_engine.v",
    "rtl/fec_engine_app.v",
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
    "rtl/fec_monitor.v",
    "rtl/fec_regfile_64x64.v",
    "rtl/fec_regs.v",
    "rtl/fec_reorder.v",
    "rtl/fec_reset_sync.v",
    "rtl/fec_shift_control.v",
    "rtl/fec_sram_256x128.v",
    "rtl/fec_sram_256x32.v",
    "rtl/fec_sram_256x64.v",
    "rtl/fec_sram_64x256.v",
    "rtl/fec_stager.v",
    "rtl/fec_sync.v",
    "rtl/fec_top_arbiter.v",
    "rtl/fec_top_histogram.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "canberra_fec_main_tb",
    "files": [
      "tb/canberra_fec_main_tb.sv",
      "tb/fec_port_assertions.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bursts +seed=2",
      "+test=noise +seed=3 +alarm=degrade",
      "+test=table +seed=4 +alarm=table",
      "+test=commit +seed=5",
      "+test=backpressure +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_apb +seed=8",
      "+test=reset_both +seed=9",
      "+test=restart +seed=10",
      "+test=fixed +seed=11 +alarm=disabled",
      "+test=histogram +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/decoder.py",
  "macros": [
    "fec_engine",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/canberra_fec.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
