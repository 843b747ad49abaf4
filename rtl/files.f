rtl/common/rxe_pkg.sv
rtl/common/rxe_sync_2ff.sv
rtl/common/rxe_reset_sync.sv
rtl/common/rxe_clock_gate.sv
rtl/common/rxe_sram_256x64.sv
rtl/common/rxe_sram_64x256.sv
rtl/common/rxe_register_crossing.sv
rtl/common/rxe_ring_node.sv
rtl/engine/rxe_input_queue.sv
rtl/engine/rxe_byte_aligner.sv
rtl/engine/rxe_element_parser.sv
rtl/engine/rxe_command_check.sv
rtl/engine/rxe_copy_engine.sv
rtl/engine/rxe_history.sv
rtl/engine/rxe_token_decoder.sv
rtl/engine/rxe_engine_regs.sv
rtl/engine/rxe_byte_queue.sv
rtl/engine/rxe_unit_queue.sv
rtl/engine/rxe_class_lookup.sv
rtl/engine/rxe_automaton.sv
rtl/engine/rxe_counting_unit.sv
rtl/engine/rxe_snapshot.sv
rtl/engine/rxe_match_reporter.sv
rtl/engine/rxe_scan_control.sv
rtl/engine/rxe_scanner.sv
rtl/engine/rxe_engine.sv
rtl/top/rxe_top_regs.sv
rtl/top/rxe_input_stage.sv
rtl/top/rxe_dispatch_bus.sv
rtl/top/rxe_station.sv
rtl/top/rxe_merge_node.sv
rtl/top/rxe_output_stage.sv
rtl/top/rxe_top.sv
