{
  "top": "ldet",
  "files": [
    "build/eco/rtl/ldet_pkg.sv",
    "build/eco/rtl/ldet_sync.sv",
    "build/eco/rtl/ldet_reset_sync.sv",
    "build/eco/rtl/ldet_clock_gate.sv",
    "build/eco/rtl/ldet_ram_64x64.sv",
    "build/eco/rtl/ldet_tanh_table.sv",
    "build/eco/rtl/ldet_apb.sv",
    "build/eco/rtl/ldet_config.sv",
    "build/eco/rtl/ldet_acs.sv",
    "build/eco/rtl/ldet_bmu.sv",
    "build/eco/rtl/ldet_llr.sv",
    "build/eco/rtl/ldet_engine.sv",
    "build/eco/rtl/ldet_sample_buffer.sv",
    "build/eco/rtl/ldet_sequencer.sv",
    "build/eco/rtl/ldet_broadcast.sv",
    "build/eco/rtl/ldet_output.sv",
    "build/eco/rtl/ldet.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ldet_tb",
    "files": [
      "build/eco/model/ldet_model_pkg.sv",
      "build/eco/tb/ldet_tb_pkg.sv",
      "build/eco/tb/ldet_bench.sv",
      "build/eco/tb/ldet_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 2,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=noiseless +seed=2",
      "+test=erasures +seed=3",
      "+test=extremes +seed=4",
      "+test=load +seed=5",
      "+test=apb_reset_sweep +seed=7",
      "+test=core_reset_sweep +seed=8",
      "+test=apb +seed=9",
      "+test=slots +seed=10",
      "+test=scale +seed=11",
      "+test=scale_switch +seed=12",
      "+test=scale_resets +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/model/ldet_model_pkg.sv",
  "macros": ["macros/fakeregfile_64x64.v"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/ldet_1000_func.sdc", "constraints/ldet_shift.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
