{
  "top": "rxe_top",
  "files": [
    "rtl/common/rxe_pkg.sv",
    "rtl/common/rxe_sync_2ff.sv",
    "rtl/common/rxe_reset_sync.sv",
    "rtl/common/rxe_clock_gate.sv",
    "rtl/common/rxe_sram_256x64.sv",
    "rtl/common/rxe_sram_64x256.sv",
    "rtl/common/rxe_register_crossing.sv",
    "rtl/common/rxe_ring_node.sv",
    "rtl/engine/rxe_input_queue.sv",
    "rtl/engine/rxe_byte_aligner.sv",
    "rtl/engine/rxe_element_parser.sv",
    "rtl/engine/rxe_command_check.sv",
    "rtl/engine/rxe_copy_engine.sv",
    "rtl/engine/rxe_history.sv",
    "rtl/engine/rxe_token_decoder.sv",
    "rtl/engine/rxe_engine_regs.sv",
    "rtl/engine/rxe_byte_queue.sv",
    "rtl/engine/rxe_unit_queue.sv",
    "rtl/engine/rxe_class_lookup.sv",
    "rtl/engine/rxe_automaton.sv",
    "rtl/engine/rxe_counting_unit.sv",
    "rtl/engine/rxe_snapshot.sv",
    "rtl/engine/rxe_match_reporter.sv",
    "rtl/engine/rxe_scan_control.sv",
    "rtl/engine/rxe_scanner.sv",
    "rtl/engine/rxe_engine.sv",
    "rtl/top/rxe_top_regs.sv",
    "rtl/top/rxe_input_stage.sv",
    "rtl/top/rxe_dispatch_bus.sv",
    "rtl/top/rxe_station.sv",
    "rtl/top/rxe_merge_node.sv",
    "rtl/top/rxe_output_stage.sv",
    "rtl/top/rxe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxe_tb",
    "files": [
      "tb/rxe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=streams",
      "+test=dense",
      "+test=errors",
      "+test=noroom",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset +backpressure=60 +room_delay=1 +seed=7",
      "+test=limits",
      "+test=write_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rxe_model.py",
  "macros": [
    "rxe_engine",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/rxe_top.tcl",
    "sdc": [
      "constraints/rxe_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scan_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
