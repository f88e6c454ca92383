{
  "top": "pcv_top",
  "files": [
    "rtl/pcv_apb.sv",
    "rtl/pcv_bfly.sv",
    "rtl/pcv_bridge_reset_sync.sv",
    "rtl/pcv_capture.sv",
    "rtl/pcv_cdc_bridge.sv",
    "rtl/pcv_clock_gate.sv",
    "rtl/pcv_cmax.sv",
    "rtl/pcv_cordic_rot.sv",
    "rtl/pcv_cordic_vec.sv",
    "rtl/pcv_core_regs.sv",
    "rtl/pcv_divider.sv",
    "rtl/pcv_measure.sv",
    "rtl/pcv_measure_decibel.sv",
    "rtl/pcv_measure_divider.sv",
    "rtl/pcv_measure_fifo.sv",
    "rtl/pcv_measure_log.sv",
    "rtl/pcv_measure_log_table.sv",
    "rtl/pcv_measure_power.sv",
    "rtl/pcv_measure_reduce.sv",
    "rtl/pcv_measure_walk.sv",
    "rtl/pcv_multiplier.sv",
    "rtl/pcv_passthru.sv",
    "rtl/pcv_refgen.sv",
    "rtl/pcv_reset_sync.sv",
    "rtl/pcv_round.sv",
    "rtl/pcv_seq.sv",
    "rtl/pcv_sram_256x32.sv",
    "rtl/pcv_sram_512x32.sv",
    "rtl/pcv_sync.sv",
    "rtl/pcv_top.sv",
    "rtl/pcv_transform.sv",
    "rtl/pcv_twiddle.sv",
    "rtl/pcv_xbar_rd.sv",
    "rtl/pcv_xbar_wr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.43,
      "target_ns": 9.43
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcv_tb",
    "files": [
      "tb/pcv_tb_pkg.sv",
      "tb/pcv_tb_reset.sv",
      "tb/pcv_tb_apb.sv",
      "tb/pcv_tb_source.sv",
      "tb/pcv_tb_results.sv",
      "tb/pcv_tb_passthru.sv",
      "tb/pcv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic +seed=1",
      "+test=lengths +seed=2",
      "+test=delays +seed=3",
      "+test=fullscale +seed=4",
      "+test=setup +seed=5",
      "+test=random +seed=6",
      "+test=workload +seed=7",
      "+test=stall +seed=8",
      "+test=regs +seed=9",
      "+test=core_reset +seed=10",
      "+test=apb_reset +seed=11",
      "+test=reset_sweep +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pcv_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "pulse_cycles_x_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}