{
  "top": "rxe_cluster",
  "files": [
    "rtl/rxe_pkg.sv",
    "rtl/rxe_clock_gate.sv",
    "rtl/rxe_sync.sv",
    "rtl/rxe_reset_sync.sv",
    "rtl/rxe_sram_2048x39.sv",
    "rtl/rxe_sram_256x128.sv",
    "rtl/rxe_sram_256x256.sv",
    "rtl/rxe_sram_256x64.sv",
    "rtl/rxe_scan_bist.sv",
    "rtl/rxe_scan_chunk_buffer.sv",
    "rtl/rxe_scan_events.sv",
    "rtl/rxe_scan_class_map.sv",
    "rtl/rxe_scan_contexts.sv",
    "rtl/rxe_scan_pipe.sv",
    "rtl/rxe_scan.sv",
    "rtl/rxe_ahb_bridge.sv",
    "rtl/rxe_ahb_slave.sv",
    "rtl/rxe_dispatch_records.sv",
    "rtl/rxe_dispatch_table.sv",
    "rtl/rxe_dispatch.sv",
    "rtl/rxe_dispatch_ingress.sv",
    "rtl/rxe_downstream.sv",
    "rtl/rxe_egress.sv",
    "rtl/rxe_egress_front.sv",
    "rtl/rxe_gap_replay.sv",
    "rtl/rxe_gap.sv",
    "rtl/rxe_match_port.sv",
    "rtl/rxe_flow_core.sv",
    "rtl/rxe_mbist.sv",
    "rtl/rxe_regs.sv",
    "rtl/rxe_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.888889, "target_ns": 0.888889},
    {"port": "fabric_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "rxe_tb",
    "files": ["tb/rxe_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "seconds": 40,
    "plusargs": [
      "+test=inorder",
      "+test=full_load",
      "+test=idle",
      "+test=partial",
      "+test=gaps",
      "+test=review",
      "+test=tables",
      "+test=mbist",
      "+test=resets",
      "+test=egress",
      "+test=dense",
      "+test=ordering"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rxe_model.py",
  "macros": ["rxe_scan", "fakeram7_2048x39", "fakeram7_256x256", "fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxe_cluster/config.mk",
    "sdc": ["constraints/rxe_cluster.func.sdc"]
  },
  "goal": {"figure": "bench_inorder_bytes_per_cycle", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
