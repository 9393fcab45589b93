{
  "top": "vce_top",
  "files": [
    "rtl/vce_sram_512x32.sv",
    "rtl/vce_recip.sv",
    "rtl/vce_rc.sv",
    "rtl/vce_csc.sv",
    "rtl/vce_pred.sv",
    "rtl/vce_ich.sv",
    "rtl/vce_add.sv",
    "rtl/vce_quant.sv",
    "rtl/vce_front.sv",
    "rtl/vce_ec.sv",
    "rtl/vce_ratebuf.sv",
    "rtl/vce_bypass.sv",
    "rtl/vce_slice.sv",
    "rtl/vce_rst_sync.sv",
    "rtl/vce_clk_gate.sv",
    "rtl/vce_clk_ctrl.sv",
    "rtl/vce_regs.sv",
    "rtl/vce_pwr_ctrl.sv",
    "rtl/vce_pktz.sv",
    "rtl/vce_top.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.121, "target_ns": 12.121},
    {"port": "clk_axi", "period_ns": 24.242, "target_ns": 24.242}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_axi_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "vce_tb",
    "files": ["tb/vce_tb_axi.sv", "tb/vce_tb_pix.sv", "tb/vce_tb_pkt.sv", "tb/vce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 11,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bypass",
      "+test=backpressure +seed=3",
      "+test=gaps +seed=5",
      "+test=frames +seed=7",
      "+test=flatnoise",
      "+test=small_cases",
      "+test=overflow",
      "+test=reset_core +seed=11",
      "+test=reset_axi +seed=13",
      "+test=reset_min +seed=17",
      "+test=registers +seed=19"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vce_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["flow/vce_top.func.sdc"]
  },
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
