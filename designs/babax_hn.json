{
  "top": "babax_hn",
  "files": ["rtl/hn_pkg.sv", "rtl/hn_[!p]*.sv", "rtl/babax_hn.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
             {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "babax_hn_tb",
    "files": ["tb/babax_hn_tb.sv", "tb/hn_tb_rail.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=directed_reads", "+test=switching", "+test=resources", "+test=fold",
                 "+test=power", "+test=credits", "+test=resets", "+test=barrier_registers",
                 "+test=workload", "+test=random", "+test=latency", "+test=reference"]
  },
  "spec": "doc/spec.rst",
  "model": "model/hn_ref.py",
  "macros": ["hn_bank", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/babax_hn/setup.tcl", "sdc": ["constraints/babax_hn/func.sdc"]},
  "goal": {"figure": "bench_requests_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "Performance of Weak Consistency Schemes on the DEC Alpha, Section 4.1",
    "Coordinated management of last-level cache and memory bandwidth, Section 4"]}
}
