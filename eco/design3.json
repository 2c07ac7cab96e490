{
  "top": "ldet3",
  "files": [
    "build/ldet3/eco/rtl/ldet_pkg.sv",
    "build/ldet3/eco/rtl/ldet_sync.sv",
    "build/ldet3/eco/rtl/ldet_reset_sync.sv",
    "build/ldet3/eco/rtl/ldet_clock_gate.sv",
    "build/ldet3/eco/rtl/ldet_ram_64x64.sv",
    "build/ldet3/eco/rtl/ldet_tanh_table.sv",
    "build/ldet3/eco/rtl/ldet_apb.sv",
    "build/ldet3/eco/rtl/ldet_config.sv",
    "build/ldet3/eco/rtl/ldet_acs.sv",
    "build/ldet3/eco/rtl/ldet_bmu.sv",
    "build/ldet3/eco/rtl/ldet_llr.sv",
    "build/ldet3/eco/rtl/ldet_engine.sv",
    "build/ldet3/eco/rtl/ldet_sample_buffer.sv",
    "build/ldet3/eco/rtl/ldet_sequencer.sv",
    "build/ldet3/eco/rtl/ldet_broadcast.sv",
    "build/ldet3/eco/rtl/ldet_output.sv",
    "build/ldet3/eco/rtl/ldet.sv",
    "build/ldet3/eco/rtl/ldet3.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ldet3_tb",
    "files": [
      "build/ldet3/eco/model/ldet_model_pkg.sv",
      "build/ldet3/eco/tb/ldet_tb_pkg.sv",
      "build/ldet3/eco/tb/ldet_bench.sv",
      "build/ldet3/eco/tb/ldet3_tb.sv"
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
  "model": "build/ldet3/eco/model/ldet_model_pkg.sv",
  "macros": ["macros/fakeregfile_64x64.v"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/ldet_func.sdc", "constraints/ldet_shift.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
