{
  "top": "scs",
  "files": [
    "build/scs_1200/src/rtl/scs_pkg.sv",
    "build/scs_1200/src/rtl/scs_cg.sv",
    "build/scs_1200/src/rtl/scs_sync.sv",
    "build/scs_1200/src/rtl/scs_rst_sync.sv",
    "build/scs_1200/src/rtl/scs_ram.sv",
    "build/scs_1200/src/rtl/scs_in.sv",
    "build/scs_1200/src/rtl/scs_cordic.sv",
    "build/scs_1200/src/rtl/scs_quant.sv",
    "build/scs_1200/src/rtl/scs_phase_dly.sv",
    "build/scs_1200/src/rtl/scs_maps.sv",
    "build/scs_1200/src/rtl/scs_score.sv",
    "build/scs_1200/src/rtl/scs_argmin.sv",
    "build/scs_1200/src/rtl/scs_select.sv",
    "build/scs_1200/src/rtl/scs_out.sv",
    "build/scs_1200/src/rtl/scs_cfg.sv",
    "build/scs_1200/src/rtl/scs_mbist.sv",
    "build/scs_1200/src/rtl/scs_tap.sv",
    "build/scs_1200/src/rtl/scs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.83333, "target_ns": 0.83333},
    {"port": "tst_tck", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "scs_tb",
    "files": ["build/scs_1200/src/tb/scs_tb_pkg.sv", "build/scs_1200/src/tb/fakeram_256x128.sv", "build/scs_1200/src/tb/scs_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=packets,reset",
      "+test=corners",
      "+test=random,force_random",
      "+test=force",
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
  "model": "build/scs_1200/src/model/scs_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "build/scs_1200/src/flow/setup.tcl", "sdc": ["build/scs_1200/src/flow/scs_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
