{
  "top": "cli_rsrp",
  "files": [
    "build/eco/rtl/cli_rsrp_tables_pkg.sv",
    "build/eco/rtl/cli_rsrp_pkg.sv",
    "build/eco/rtl/ahb_slave.sv",
    "build/eco/rtl/cdc_handshake.sv",
    "build/eco/rtl/cli_rsrp.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/config_regs.sv",
    "build/eco/rtl/corr_lane.sv",
    "build/eco/rtl/despread.sv",
    "build/eco/rtl/engine_seq.sv",
    "build/eco/rtl/lane_array.sv",
    "build/eco/rtl/peak_rsrp.sv",
    "build/eco/rtl/profile_store.sv",
    "build/eco/rtl/regen_subtract.sv",
    "build/eco/rtl/report_fifo.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/residual_buffer.sv",
    "build/eco/rtl/seq_gen.sv",
    "build/eco/rtl/sram_128x64.sv",
    "build/eco/rtl/sram_256x32.sv",
    "build/eco/rtl/sync_cell.sv",
    "build/eco/rtl/tone_ingress.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cli_rsrp_tb",
    "files": [
      "model/cli_rsrp_model_pkg.sv",
      "tb/cli_rsrp_tb_pkg.sv",
      "tb/cli_rsrp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random +seed=1 +revision=13",
      "+test=backpressure +seed=2 +revision=13",
      "+test=reset_compute +seed=3 +revision=13",
      "+test=reset_fabric +seed=4 +revision=13",
      "+test=reset_both +seed=5 +revision=13",
      "+test=first_access +seed=6 +revision=13",
      "+test=errors +seed=7 +revision=13",
      "+test=commit_traffic +seed=8 +revision=13",
      "+test=workload +seed=9 +revision=13",
      "+test=cancel +seed=10 +revision=13",
      "+test=order +seed=11 +revision=13",
      "+test=profile +seed=12 +revision=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cli_rsrp_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "four_neighbor_margin_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
