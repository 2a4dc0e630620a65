{
  "top": "scs",
  "files": [
    "rtl/scs_pkg.sv",
    "rtl/scs_cg.sv",
    "rtl/scs_sync.sv",
    "rtl/scs_rst_sync.sv",
    "rtl/scs_ram.sv",
    "rtl/scs_in.sv",
    "rtl/scs_cordic.sv",
    "rtl/scs_quant.sv",
    "rtl/scs_phase_dly.sv",
    "rtl/scs_maps.sv",
    "rtl/scs_score.sv",
    "rtl/scs_argmin.sv",
    "rtl/scs_select.sv",
    "rtl/scs_out.sv",
    "rtl/scs_cfg.sv",
    "rtl/scs_mbist.sv",
    "rtl/scs_tap.sv",
    "rtl/scs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.88889, "target_ns": 0.88889},
    {"port": "tst_tck", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "scs_tb",
    "files": ["tb/scs_tb_pkg.sv", "tb/fakeram_256x128.sv", "tb/scs_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=packets",
      "+test=corners",
      "+test=reset",
      "+test=random",
      "+test=tap",
      "+test=bist",
      "+test=bist_fault",
      "+test=reset_alone +verilator+rand+reset+2 +half=0",
      "+test=reset_alone +verilator+rand+reset+2 +half=1",
      "+test=reset_both +verilator+rand+reset+2 +half=0",
      "+test=reset_both +verilator+rand+reset+2 +half=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/scs_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/setup.tcl", "sdc": ["flow/scs_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
