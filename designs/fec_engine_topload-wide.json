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
    "top": "canberra_fec_tb",
    "files": [
      "rtl/canberra_fec.v",
      "rtl/fec_apb.v",
      "rtl/fec_monitor.v",
      "rtl/fec_regs.v",
      "rtl/fec_reorder.v",
      "rtl/fec_reset_sync.v",
      "rtl/fec_shift_control.v",
      "rtl/fec_sram_256x32.v",
      "rtl/fec_sram_256x64.v",
      "rtl/fec_stager.v",
      "rtl/fec_sync.v",
      "rtl/fec_top_arbiter.v",
      "rtl/fec_top_histogram.v",
      "tb/canberra_fec_tb.sv",
      "tb/fec_port_assertions.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload +seed=1"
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
