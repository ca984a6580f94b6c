{
  "top": "rdh",
  "files": [
    "rtl/rdh_pkg.sv",
    "rtl/rdh_clock_gate.sv",
    "rtl/rdh_sync.sv",
    "rtl/rdh_reset_sync.sv",
    "rtl/rdh_sram_2p.sv",
    "rtl/rdh_port_buffer.sv",
    "rtl/rdh_tree_node.sv",
    "rtl/rdh_tree.sv",
    "rtl/rdh_combine.sv",
    "rtl/rdh_crossbar.sv",
    "rtl/rdh_bank.sv",
    "rtl/rdh_result.sv",
    "rtl/rdh_core_status.sv",
    "rtl/rdh_regs.sv",
    "rtl/rdh.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rdh_tb",
    "files": ["tb/rdh_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=throughput", "+test=spread", "+test=latency", "+test=random +seed=1", "+test=random +seed=2",
                 "+test=random +seed=3", "+test=directed", "+test=registers", "+test=resets_core +seed=1",
                 "+test=resets_cfg +seed=1 +verilator+rand+reset+2 +verilator+seed+7", "+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdh_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rdh_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
