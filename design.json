{
  "top": "vault_engine",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_controller.sv",
    "rtl/sram_512x32.sv",
    "rtl/vault_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "clk_ctl", "period_ns": 26.666, "target_ns": 26.666},
    {"port": "clk_nand", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_shift", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ctl_n", "active": "low", "sync": false},
    {"port": "rst_nand_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "vault_engine_tb",
    "files": ["tb/vault_engine_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/vault_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "vault_mbps_per_channel", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
