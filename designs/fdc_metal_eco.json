{
  "top": "fdc",
  "files": [
    "build/fdc_metal/src/rtl/fdc_bfly.sv",
    "build/fdc_metal/src/rtl/fdc_cg.sv",
    "build/fdc_metal/src/rtl/fdc_coef.sv",
    "build/fdc_metal/src/rtl/fdc_combiner.sv",
    "build/fdc_metal/src/rtl/fdc_ctrl.sv",
    "build/fdc_metal/src/rtl/fdc_fe_fifo.sv",
    "build/fdc_metal/src/rtl/fdc_fft_seq.sv",
    "build/fdc_metal/src/rtl/fdc_fp10_add.sv",
    "build/fdc_metal/src/rtl/fdc_fp10_from_fix.sv",
    "build/fdc_metal/src/rtl/fdc_fp10_mul.sv",
    "build/fdc_metal/src/rtl/fdc_fp10_mulp.sv",
    "build/fdc_metal/src/rtl/fdc_fp10_mulr.sv",
    "build/fdc_metal/src/rtl/fdc_fp10_qfix.sv",
    "build/fdc_metal/src/rtl/fdc_fp10_recip.sv",
    "build/fdc_metal/src/rtl/fdc_fp10_rtab.sv",
    "build/fdc_metal/src/rtl/fdc_fp10_sint.sv",
    "build/fdc_metal/src/rtl/fdc_fp10_tofix.sv",
    "build/fdc_metal/src/rtl/fdc_input.sv",
    "build/fdc_metal/src/rtl/fdc_loader.sv",
    "build/fdc_metal/src/rtl/fdc_output.sv",
    "build/fdc_metal/src/rtl/fdc_parser.sv",
    "build/fdc_metal/src/rtl/fdc_pilot_rom.sv",
    "build/fdc_metal/src/rtl/fdc_rst_sync.sv",
    "build/fdc_metal/src/rtl/fdc_sram.sv",
    "build/fdc_metal/src/rtl/fdc_sync.sv",
    "build/fdc_metal/src/rtl/fdc_tracker.sv",
    "build/fdc_metal/src/rtl/fdc_weights.sv",
    "build/fdc_metal/src/rtl/fdc_weights_gtab.sv",
    "build/fdc_metal/src/rtl/fdc_xbar.sv",
    "build/fdc_metal/src/rtl/fdc.sv"
  ],
  "inc": [
    "build/fdc_metal/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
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
      "tests/cases",
      "build/fdc_metal/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=../../build/fdc_metal/cases/workload +seed=1",
      "+test=backpressure +case=../../build/fdc_metal/cases/workload +burst_gap=0 +seed=2",
      "+test=mmse +case=../../build/fdc_metal/cases/mmse +seed=3",
      "+test=config +case=../../build/fdc_metal/cases/config +ready=random +seed=4",
      "+test=fullscale +case=../../build/fdc_metal/cases/fullscale +seed=5",
      "+test=q0 +case=../../build/fdc_metal/cases/q0 +seed=6",
      "+test=delay +case=../../build/fdc_metal/cases/delay +ready=random +seed=7",
      "+test=reset_core +case=../../build/fdc_metal/cases/reset_core +reset_ns=125 +reset_delay=1 +seed=8",
      "+test=reset_fe +case=../../build/fdc_metal/cases/reset_fe +reset_ns=200 +reset_delay=3 +seed=9",
      "+test=reset_both +case=../../build/fdc_metal/cases/reset_both +reset_ns=125 +reset_delay=5 +seed=10",
      "+test=overrun +case=../../build/fdc_metal/cases/workload +seed=11",
      "+test=stress +case=../../build/fdc_metal/cases/workload +slow_core_ns=125 +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/fdc_metal/src/model/fdc_model.py",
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
