{
  "top": "dagupan_dir",
  "files": [
    "rtl/dir_pkg.sv",
    "rtl/dir_sync.sv",
    "rtl/dir_reset_sync.sv",
    "rtl/dir_clock_gate.sv",
    "rtl/dir_tag_ram.sv",
    "rtl/dir_sharer_ram.sv",
    "rtl/dir_bank_update.sv",
    "rtl/dir_bank.sv",
    "rtl/dir_req_xbar.sv",
    "rtl/dir_pending_table.sv",
    "rtl/dir_snoop_gen.sv",
    "rtl/dir_spine_lane.sv",
    "rtl/dir_spine.sv",
    "rtl/dir_ingress.sv",
    "rtl/dir_out_buffer.sv",
    "rtl/dir_regfile.sv",
    "rtl/dir_ahb_slave.sv",
    "rtl/dir_pass_reg.sv",
    "rtl/dagupan_dir.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dagupan_dir_tb",
    "files": [
      "model/dir_ref_pkg.sv",
      "tb/dagupan_dir_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=backpressure",
      "+test=table",
      "+test=errors",
      "+test=directed",
      "+test=random",
      "+test=spares",
      "+test=victim",
      "+test=halt"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/dir_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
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