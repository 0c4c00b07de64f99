{
  "top": "vault_engine",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_reset.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_latch.sv",
    "rtl/clock_select.sv",
    "rtl/clock_and.sv",
    "rtl/clock_controller.sv",
    "rtl/sram_512x32.sv",
    "rtl/relay_stage.sv",
    "rtl/async_fifo.sv",
    "rtl/crc32_word.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_correct.sv",
    "rtl/line_datapath.sv",
    "rtl/page_framer.sv",
    "rtl/channel_port.sv",
    "rtl/ctl_regs.sv",
    "rtl/region_tracker.sv",
    "rtl/dirty_walker.sv",
    "rtl/budget_unit.sv",
    "rtl/vault_control.sv",
    "rtl/dfi_sequencer.sv",
    "rtl/vault_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_ctl",
      "period_ns": 26.666,
      "target_ns": 26.666
    },
    {
      "port": "clk_nand",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_shift",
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
      "port": "rst_ctl_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_nand_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vault_engine_tb",
    "files": [
      "model/vault_model_pkg.sv",
      "tb/vault_tb_pkg.sv",
      "tb/vault_bench_if.sv",
      "tb/vault_bench_pkg.sv",
      "tb/vault_dram_model.sv",
      "tb/vault_channel_model.sv",
      "tb/vault_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=marks",
      "+test=budget",
      "+test=restore",
      "+test=ecc",
      "+test=clear",
      "+test=stalls",
      "+test=regs",
      "+test=resets +verilator+rand+reset+2",
      "+test=nand_resets",
      "+test=truncated_irq",
      "+test=truncated_reset +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vault_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "vault_mbps_per_channel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
