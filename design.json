{
  "top": "cli_rsrp",
  "files": [
    "rtl/cli_rsrp_tables_pkg.sv",
    "rtl/cli_rsrp_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/cdc_handshake.sv",
    "rtl/cli_rsrp.sv",
    "rtl/clock_gate.sv",
    "rtl/config_regs.sv",
    "rtl/corr_lane.sv",
    "rtl/despread.sv",
    "rtl/engine_seq.sv",
    "rtl/lane_array.sv",
    "rtl/peak_rsrp.sv",
    "rtl/profile_store.sv",
    "rtl/regen_subtract.sv",
    "rtl/report_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/residual_buffer.sv",
    "rtl/seq_gen.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sync_cell.sv",
    "rtl/tone_ingress.sv"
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
      "+test=random +seed=1",
      "+test=backpressure +seed=2",
      "+test=reset_compute +seed=3",
      "+test=reset_fabric +seed=4",
      "+test=reset_both +seed=5",
      "+test=first_access +seed=6",
      "+test=errors +seed=7",
      "+test=commit_traffic +seed=8",
      "+test=workload +seed=9",
      "+test=cancel +seed=10",
      "+test=order +seed=11",
      "+test=profile +seed=12"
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
