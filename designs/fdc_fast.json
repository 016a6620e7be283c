{
  "top": "fdc",
  "files": [
    "rtl/fdc_bfly.sv",
    "rtl/fdc_cg.sv",
    "rtl/fdc_coef.sv",
    "rtl/fdc_combiner.sv",
    "rtl/fdc_ctrl.sv",
    "rtl/fdc_fe_fifo.sv",
    "rtl/fdc_fft_seq.sv",
    "rtl/fdc_fp10_add.sv",
    "rtl/fdc_fp10_from_fix.sv",
    "rtl/fdc_fp10_mul.sv",
    "rtl/fdc_fp10_mulp.sv",
    "rtl/fdc_fp10_mulr.sv",
    "rtl/fdc_fp10_qfix.sv",
    "rtl/fdc_fp10_recip.sv",
    "rtl/fdc_fp10_rtab.sv",
    "rtl/fdc_fp10_sint.sv",
    "rtl/fdc_fp10_tofix.sv",
    "rtl/fdc_input.sv",
    "rtl/fdc_loader.sv",
    "rtl/fdc_output.sv",
    "rtl/fdc_parser.sv",
    "rtl/fdc_pilot_rom.sv",
    "rtl/fdc_rst_sync.sv",
    "rtl/fdc_sram.sv",
    "rtl/fdc_sync.sv",
    "rtl/fdc_tracker.sv",
    "rtl/fdc_weights.sv",
    "rtl/fdc_weights_gtab.sv",
    "rtl/fdc_xbar.sv",
    "rtl/fdc.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_fe",
      "period_ns": 31.25,
      "target_ns": 31.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fdc_tb",
    "files": [
      "tb/fdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +burst_gap=0 +seed=2",
      "+test=mmse +seed=3",
      "+test=config +ready=random +seed=4",
      "+test=fullscale +seed=5",
      "+test=q0 +seed=6",
      "+test=delay +ready=random +seed=7",
      "+test=reset_core +reset_ns=125 +reset_delay=1 +seed=8",
      "+test=reset_fe +reset_ns=200 +reset_delay=3 +seed=9",
      "+test=reset_both +reset_ns=125 +reset_delay=5 +seed=10",
      "+test=overrun +seed=11",
      "+test=stress +slow_core_ns=125 +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fdc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/fdc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
