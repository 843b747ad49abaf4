rtl/common/rxe_pkg.sv
rtl/common/rxe_sync_2ff.sv
rtl/common/rxe_reset_sync.sv
rtl/common/rxe_clock_gate.sv
rtl/common/rxe_sram_256x64.sv
sim/fakeram_256x64.sv
rtl/common/rxe_register_crossing.sv
rtl/common/rxe_ring_node.sv
rtl/engine/rxe_engine_regs.sv
rtl/top/rxe_top_regs.sv
tb/unit/clock_gate_cell.sv
tb/unit/rxe_ring_tb.sv
