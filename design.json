{
  "top": "arete_dm",
  "files": [
    "rtl/dm_pkg.sv",
    "rtl/dm_sync.sv",
    "rtl/dm_clock_gate.sv",
    "rtl/dm_clock_mux.sv",
    "rtl/dm_clock_reset.sv",
    "rtl/dm_axil_slave.sv",
    "rtl/dm_regs.sv",
    "rtl/dm_table_loader.sv",
    "rtl/dm_top_arbiter.sv",
    "rtl/dm_top_fwd_table.sv",
    "rtl/dm_top_inv_table.sv",
    "rtl/dm_fwd_ram.sv",
    "rtl/dm_inv_ram.sv",
    "rtl/dm_fwd_engine.sv",
    "rtl/dm_inv_engine.sv",
    "rtl/dm_lane.sv",
    "rtl/dm_tx_gearbox.sv",
    "rtl/dm_tx_dispatch.sv",
    "rtl/dm_tx_collector.sv",
    "rtl/dm_tx_histogram.sv",
    "rtl/dm_rx_dispatch.sv",
    "rtl/dm_rx_collector.sv",
    "rtl/dm_rx_gearbox.sv",
    "rtl/dm_rx_counters.sv",
    "rtl/arete_dm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "arete_dm_tb",
    "files": [
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/arete_dm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ps16 +seed=3",
      "+test=ps16 +seed=4 +case=ps16_p43",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +case=ps64_p112",
      "+test=tables",
      "+test=errors",
      "+test=resets,axil_withdrawn,axil_reset_tags",
      "+test=control,snapshot_clear,soft_reset_hold",
      "+test=wide",
      "+test=offsets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
