{
  "top": "fde",
  "files": [
    "rtl/fde_bin_in.sv",
    "rtl/fde_clock_gate.sv",
    "rtl/fde_product_sum_csa.sv",
    "rtl/fde_sincos_rom.sv",
    "rtl/fde_sincos.sv",
    "rtl/fde_cr.sv",
    "rtl/fde_ebin_in.sv",
    "rtl/fde_eq_out.sv",
    "rtl/fde_err_form.sv",
    "rtl/fde_booth_encode.sv",
    "rtl/fde_booth_rows.sv",
    "rtl/fde_csa_tree.sv",
    "rtl/fde_multiply_sum.sv",
    "rtl/fde_saturate.sv",
    "rtl/fde_round_sat.sv",
    "rtl/fde_rotate.sv",
    "rtl/fde_filter_lane.sv",
    "rtl/fde_hist_mem.sv",
    "rtl/fde_out_fifo.sv",
    "rtl/fde_packet.sv",
    "rtl/fde_phase_diff.sv",
    "rtl/fde_regfile_mem.sv",
    "rtl/fde_reset.sv",
    "rtl/fde_td_ctrl.sv",
    "rtl/fde_update_ctrl.sv",
    "rtl/fde_update_lane.sv",
    "rtl/fde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.667,
      "target_ns": 0.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fde_tb",
    "files": [
      "tb/fde_math_pkg.sv",
      "tb/fde_ref_pkg.sv",
      "tb/fde_protocol.sv",
      "tb/fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=config",
      "+test=freeze",
      "+test=admission",
      "+test=phase",
      "+test=reset",
      "+test=framing",
      "+test=saturation",
      "+test=bursts",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fde_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fde_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
