{
  "top": "tunja_sc",
  "files": ["build/eco/rtl/sc_pkg.sv", "build/eco/rtl/sc_[!p]*.sv", "build/eco/rtl/sc_p[!k]*.sv",
            "build/eco/rtl/tunja_sc.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tunja_sc_tb",
    "files": ["build/eco/tb/tunja_sc_tb_pkg.sv", "build/eco/tb/tunja_sc_tb_dram.sv",
              "build/eco/tb/tunja_sc_tb_xlat.sv", "build/eco/tb/tunja_sc_tb.sv"],
    "inc": ["build/eco/tb"],
    "data": ["tests/cases/workload.hex", "tests/cases/table.hex", "tests/cases/fill.hex"],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": ["+test=workload", "+test=reset +phase=0", "+test=reset +phase=1", "+test=table",
                 "+test=drain", "+test=stall", "+test=fill", "+test=random +seed=1", "+test=slots",
                 "+test=protocol", "+test=notice_capture", "+test=add"]
  },
  "spec": "doc/spec.rst",
  "model": "model/tunja_sc_model.py",
  "macros": ["fakeram7_2048x39", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["flow/tunja_sc.sdc"]},
  "goal": {"figure": "bench_cycles_per_line", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
