{
  "top": "blstm_enc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/booth_mult.sv",
    "rtl/pwl_act.sv",
    "rtl/lane.sv",
    "rtl/direction.sv",
    "rtl/axis_in.sv",
    "rtl/ring_ctrl.sv",
    "rtl/rev_addr.sv",
    "rtl/chunk_seq.sv",
    "rtl/param_ctrl.sv",
    "rtl/out_align.sv",
    "rtl/reg_if.sv",
    "rtl/blstm_enc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.62,
      "target_ns": 9.62
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "blstm_enc_tb",
    "files": [
      "tb/sram_models.sv",
      "tb/blstm_enc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=interleave",
      "+test=backpressure",
      "+test=stall",
      "+test=bias",
      "+test=workload",
      "+test=eco_base",
      "+test=reset_core",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=regs",
      "+test=midpass"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/blstm_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/blstm_enc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
