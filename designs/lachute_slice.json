{
  "top": "lachute_slice",
  "files": [
    "rtl/lachute_pkg.sv",
    "rtl/lachute_hash_pkg.sv",
    "rtl/lachute_slice.sv",
    "rtl/lachute_slice_min.sv",
    "rtl/lachute_slice_row.sv",
    "rtl/lachute_slice_sweep.sv",
    "rtl/sketch_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "lachute_tb",
    "files": [
      "rtl/lachute_pkg.sv",
      "rtl/lachute_hash_pkg.sv",
      "rtl/lachute_keypath_pkg.sv",
      "rtl/clock_gate.sv",
      "rtl/lachute.sv",
      "rtl/lachute_config_cdc.sv",
      "rtl/lachute_epoch.sv",
      "rtl/lachute_fanout.sv",
      "rtl/lachute_intake.sv",
      "rtl/lachute_keypath.sv",
      "rtl/lachute_list.sv",
      "rtl/lachute_list_engine.sv",
      "rtl/lachute_list_insert.sv",
      "rtl/lachute_list_merge.sv",
      "rtl/lachute_list_stash.sv",
      "rtl/lachute_lookup.sv",
      "rtl/lachute_regfile.sv",
      "rtl/lachute_report_out.sv",
      "rtl/lachute_report_stream.sv",
      "rtl/lachute_request_filter.sv",
      "rtl/lachute_request_queue.sv",
      "rtl/lachute_reset.sv",
      "rtl/lachute_ring_node.sv",
      "rtl/lachute_split.sv",
      "rtl/lachute_status.sv",
      "rtl/list_ram_256x128.sv",
      "rtl/queue_ram_256x64.sv",
      "rtl/sync_cell.sv",
      "rtl/table_ram_256x32.sv",
      "rtl/table_ram_256x64.sv",
      "tb/lachute_tb_pkg.sv",
      "tb/lachute_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=collisions",
      "+test=splits",
      "+test=pause",
      "+test=capacity",
      "+test=config",
      "+test=ring",
      "+test=resets",
      "+test=review",
      "+test=tables",
      "+test=overflow",
      "+test=workload"
    ],
    "instance": "dut.u_slice16"
  },
  "spec": "doc/plan.rst",
  "model": "model/lachute_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lachute_slice/config.mk",
    "sdc": [
      "constraints/lachute_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
