{
  "top": "vlt",
  "files": [
    "rtl/vlt_pkg.sv",
    "rtl/vlt_clock_gate.sv",
    "rtl/vlt_reset_sync.sv",
    "rtl/vlt_sram_1rw.sv",
    "rtl/vlt_rf_1r1w.sv",
    "rtl/vlt_ingress.sv",
    "rtl/vlt_hash.sv",
    "rtl/vlt_xlate.sv",
    "rtl/vlt_macvlan.sv",
    "rtl/vlt_etype.sv",
    "rtl/vlt_port_table.sv",
    "rtl/vlt_resolve.sv",
    "rtl/vlt_member.sv",
    "rtl/vlt_counter.sv",
    "rtl/vlt_egress.sv",
    "rtl/vlt_command.sv",
    "rtl/vlt_csr.sv",
    "rtl/vlt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "csr_clk", "period_ns": 1.886, "target_ns": 1.886}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "csr_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "vlt_tb",
    "files": ["tb/vlt_model.sv", "tb/vlt_tb.sv"],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=counters", "+test=resolve", "+test=parity", "+test=core_reset", "+test=csr_reset",
                 "+test=random +seed=1", "+test=random +seed=3", "+test=fullrate +seed=2", "+test=workload", "+test=registers",
                 "+test=counters +csr_phase=1", "+test=reserved"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/vlt_model.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/vlt/setup.tcl", "sdc": ["constraints/vlt_func.sdc"]},
  "goal": {"figure": "bench_rate_gdps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
