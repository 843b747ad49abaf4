# Simulation checks of reset and scan

POPPY ?= poppy
CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_SEED ?= 1
CHECK_MEMORIES := sim/fakeram_256x64.sv sim/fakeram7_64x256.sv
CHECK_LOG_LINES := '^(reset_xcheck|scan_shift|cut_chain|ring_reset|ERROR|FATAL|.*: error:)'
check_sim = $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed $(CHECK_SEED) \
    --timescale 1ns/1ps -nospecify -f $(CHECK_CELLS) $(CHECK_MEMORIES)

.PHONY: sim-checks check-reset-xcheck check-reset-xcheck-bad check-scan-shift check-scan-shift-bad \
    check-scan-shift-top check-scan-shift-top-bad check-ring-reset check-ring-reset-bad check-ring-reset-power-up
sim-checks: check-reset-xcheck check-scan-shift check-scan-shift-top check-ring-reset

# Kit cell models, with run-time copies for the LVT and SLVT cells
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELLS := $(CHECKS_DIR)/cells/cells.f

$(CHECK_CELLS): checks/scan_shift/cell_models.tcl
	@test -d "$(CELL_MODEL_DIR)" || { echo "checks: no cell models in '$(CELL_MODEL_DIR)', set FLOW_HOME"; exit 1; }
	tclsh checks/scan_shift/cell_models.tcl $(CELL_MODEL_DIR) $(@D)

# Reset X check of the top RTL
RESET_XCHECK_DIR := $(CHECKS_DIR)/reset_xcheck
RESET_XCHECK_CYCLES ?= 400
reset_xcheck_sim = $(check_sim) -f $(1) checks/reset_xcheck/reset_xcheck_tb.sv --top reset_xcheck_tb +cycles=$(RESET_XCHECK_CYCLES)

check-reset-xcheck: $(CHECK_CELLS)
	@mkdir -p $(RESET_XCHECK_DIR)
	$(call reset_xcheck_sim,rtl/files.f) 2>&1 | tee $(RESET_XCHECK_DIR)/reset_xcheck.log | grep -E $(CHECK_LOG_LINES)
	@grep -q '^reset_xcheck: PASS' $(RESET_XCHECK_DIR)/reset_xcheck.log

# The same check on copies of the RTL with one register left unreset: the
# top's skid buffer valid flags, and the engine's input credit register
define reset_xcheck_bad_case
	rm -rf $(RESET_XCHECK_DIR)/$(1)
	mkdir -p $(RESET_XCHECK_DIR)/$(1)
	sed -e "$(3)" $(2) > $(RESET_XCHECK_DIR)/$(1)/$(notdir $(2))
	! cmp -s $(2) $(RESET_XCHECK_DIR)/$(1)/$(notdir $(2))
	sed -e 's|^$(2)$$|$(RESET_XCHECK_DIR)/$(1)/$(notdir $(2))|' rtl/files.f > $(RESET_XCHECK_DIR)/$(1)/files.f
	grep -qx '$(RESET_XCHECK_DIR)/$(1)/$(notdir $(2))' $(RESET_XCHECK_DIR)/$(1)/files.f
	$(call reset_xcheck_sim,$(RESET_XCHECK_DIR)/$(1)/files.f) > $(RESET_XCHECK_DIR)/$(1)/reset_xcheck.log 2>&1; test $$? -eq 1
	grep -E $(CHECK_LOG_LINES) $(RESET_XCHECK_DIR)/$(1)/reset_xcheck.log
	grep -q '^ERROR: .*$(4) is unknown' $(RESET_XCHECK_DIR)/$(1)/reset_xcheck.log
	grep -q '^reset_xcheck: FAIL' $(RESET_XCHECK_DIR)/$(1)/reset_xcheck.log
	@echo "reset_xcheck: $(1) fails on $(4), as it must"
endef

check-reset-xcheck-bad: $(CHECK_CELLS)
	$(call reset_xcheck_bad_case,unreset_skid,rtl/top/rxe_input_stage.sv,/skid_valid <= '0;/d,s_axis_tready)
	$(call reset_xcheck_bad_case,unreset_credit,rtl/engine/rxe_engine.sv,/in_credit_port <= 1'b0;/d,u_engine[0-7].in_credit)

# Ring node reset from every start value of its unreset registers, in two
# states, with the bench's own start values deposited over a start at 0
RING_RESET_DIR := $(CHECKS_DIR)/ring_reset
RING_RESET_FILES := tb/unit/rxe_ring_reset_tb.f
ring_reset_sim = $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed $(CHECK_SEED) \
    --timescale 1ns/1ps --two-state=0 --two-state-module rxe_ring_reset_tb -f $(1) --top rxe_ring_reset_tb $(2)

check-ring-reset:
	@mkdir -p $(RING_RESET_DIR)
	$(call ring_reset_sim,$(RING_RESET_FILES)) 2>&1 | tee $(RING_RESET_DIR)/ring_reset.log | grep -E $(CHECK_LOG_LINES)
	@grep -q '^ring_reset: PASS' $(RING_RESET_DIR)/ring_reset.log

# Power-up from one ring state that reaches a post's reply byte, in the
# required order (core pin released after four ring edges) and in the early
# core order, in which the core reset ends before the ring's asserts. In
# both, no node may send anything. The target passes only if both hold.
RING_RESET_POWER_UP := $(RING_RESET_DIR)/power_up

# Run one case: order, check of its log, what a pass shows
define ring_reset_power_up_case
	echo "ring_reset: power-up case $(1)"; \
	$(call ring_reset_sim,$(RING_RESET_FILES),+power_up=$(1) +core_ns=1.25) > $(RING_RESET_POWER_UP)/$(1).log 2>&1; \
	status=$$?; \
	grep -E $(CHECK_LOG_LINES) $(RING_RESET_POWER_UP)/$(1).log; \
	if $(2); then echo "ring_reset: power-up case $(1): PASS, $(3)"; \
	else echo "ring_reset: power-up case $(1): FAIL (exit $$status)"; failed=1; fi
endef
power_up_required_holds = test $$status -eq 0 \
    && grep -q '^ring_reset: PASS, power-up in the required order' $(RING_RESET_POWER_UP)/required.log
power_up_early_holds = test $$status -eq 0 \
    && grep -q '^ring_reset: PASS, power-up in the early core order' $(RING_RESET_POWER_UP)/early_core.log \
    && ! grep -q 'this case does not apply' $(RING_RESET_POWER_UP)/early_core.log

check-ring-reset-power-up:
	@rm -rf $(RING_RESET_POWER_UP)
	@mkdir -p $(RING_RESET_POWER_UP)
	@failed=0; \
	$(call ring_reset_power_up_case,required,$(power_up_required_holds),no node sent anything); \
	$(call ring_reset_power_up_case,early_core,$(power_up_early_holds),no node sent anything); \
	test $$failed -eq 0

# The same check with a request forced into node 1 after each release, and on
# a copy of the crossing whose core side leaves reset idle, not busy, and
# serves requests while the reset flag is up, so that a request left up by
# the reset is served
RING_RESET_BAD := $(RING_RESET_DIR)/bad
check-ring-reset-bad:
	rm -rf $(RING_RESET_BAD)
	mkdir -p $(RING_RESET_BAD)/idle_core_reset
	$(call ring_reset_sim,$(RING_RESET_FILES),+force_request +core_ns=1.25) > $(RING_RESET_BAD)/forced_request.log 2>&1; \
	    test $$? -eq 1
	grep -E $(CHECK_LOG_LINES) $(RING_RESET_BAD)/forced_request.log
	grep -q '^ERROR: .*: node 1 sent a request (1) to its register file' $(RING_RESET_BAD)/forced_request.log
	grep -q '^ERROR: .*: node 1 result register moved to done 1' $(RING_RESET_BAD)/forced_request.log
	grep -q '^ring_reset: FAIL, 32768 of 32768 runs' $(RING_RESET_BAD)/forced_request.log
	@echo "ring_reset: fails on forced_request, as it must"
	sed -e "0,/core_busy <= 1'b1;/s//core_busy <= 1'b0;/" \
	    -e "s/assign core_refusing = .*;/assign core_refusing = 1'b0;/" rtl/common/rxe_register_crossing.sv \
	    > $(RING_RESET_BAD)/idle_core_reset/rxe_register_crossing.sv
	grep -q "assign core_refusing = 1'b0;" $(RING_RESET_BAD)/idle_core_reset/rxe_register_crossing.sv
	! cmp -s rtl/common/rxe_register_crossing.sv $(RING_RESET_BAD)/idle_core_reset/rxe_register_crossing.sv
	sed -e 's|^rtl/common/rxe_register_crossing.sv$$|$(RING_RESET_BAD)/idle_core_reset/rxe_register_crossing.sv|' \
	    $(RING_RESET_FILES) > $(RING_RESET_BAD)/idle_core_reset/files.f
	grep -qx '$(RING_RESET_BAD)/idle_core_reset/rxe_register_crossing.sv' $(RING_RESET_BAD)/idle_core_reset/files.f
	$(call ring_reset_sim,$(RING_RESET_BAD)/idle_core_reset/files.f,+core_ns=1.25) > $(RING_RESET_BAD)/idle_core_reset.log 2>&1; \
	    test $$? -eq 1
	grep -E $(CHECK_LOG_LINES) $(RING_RESET_BAD)/idle_core_reset.log
	grep -q '^ERROR: .*start [0-9]* (ring_request 1,.*: node [01] sent a request (1) to its register file' \
	    $(RING_RESET_BAD)/idle_core_reset.log
	grep -q '^ring_reset: FAIL, ' $(RING_RESET_BAD)/idle_core_reset.log
	@echo "ring_reset: fails on idle_core_reset, as it must"
	$(call ring_reset_sim,$(RING_RESET_BAD)/idle_core_reset/files.f,+power_up=early_core +core_ns=1.25) \
	    > $(RING_RESET_BAD)/idle_core_reset_power_up.log 2>&1; test $$? -eq 1
	grep -E $(CHECK_LOG_LINES) $(RING_RESET_BAD)/idle_core_reset_power_up.log
	grep -q '^ERROR: .*: node 0 request outputs moved to write 1, address 5aa5' $(RING_RESET_BAD)/idle_core_reset_power_up.log
	grep -q '^ring_reset: FAIL, power-up in the early core order' $(RING_RESET_BAD)/idle_core_reset_power_up.log
	@echo "ring_reset: power-up in the early core order fails on idle_core_reset, as it must"

# Scan shift through every chain of the stitched engine netlist
SCAN_SHIFT_DIR := $(CHECKS_DIR)/scan_shift
SCAN_SHIFT_NETLIST ?= $(rxe_engine_DIR)/placed.v
SCAN_SHIFT_REPORT ?= $(rxe_engine_DIR)/reports/scan_chains.txt
scan_shift_sim = $(check_sim) $(1) checks/scan_shift/scan_shift_tb.sv --top scan_shift_tb -f $(2)
scan_shift_inputs = for file in $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_REPORT); do \
    test -f $$file || { echo "scan_shift: FAIL, no $$file, which the engine placement writes (make place-engine)"; exit 1; }; done

check-scan-shift: $(CHECK_CELLS)
	@$(scan_shift_inputs)
	@mkdir -p $(SCAN_SHIFT_DIR)
	tclsh checks/scan_shift/trace_chains.tcl $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_REPORT) $(SCAN_SHIFT_DIR)/chains.args
	$(call scan_shift_sim,$(SCAN_SHIFT_NETLIST),$(SCAN_SHIFT_DIR)/chains.args) 2>&1 | tee $(SCAN_SHIFT_DIR)/scan_shift.log \
	    | grep -E $(CHECK_LOG_LINES)
	@grep -q '^scan_shift: PASS' $(SCAN_SHIFT_DIR)/scan_shift.log

# The trace and the shift on a copy of the netlist with one chain cut, the
# shift expecting the chains of the intact netlist
SCAN_SHIFT_BAD := $(SCAN_SHIFT_DIR)/cut_chain
SCAN_CUT_CHAIN ?= 2
check-scan-shift-bad: $(CHECK_CELLS)
	@$(scan_shift_inputs)
	rm -rf $(SCAN_SHIFT_BAD)
	mkdir -p $(SCAN_SHIFT_BAD)
	tclsh checks/scan_shift/trace_chains.tcl $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_REPORT) $(SCAN_SHIFT_BAD)/intact.args
	tclsh checks/scan_shift/cut_chain.tcl $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_REPORT) $(SCAN_CUT_CHAIN) $(SCAN_SHIFT_BAD)/placed.v
	tclsh checks/scan_shift/trace_chains.tcl $(SCAN_SHIFT_BAD)/placed.v $(SCAN_SHIFT_REPORT) $(SCAN_SHIFT_BAD)/cut.args \
	    > $(SCAN_SHIFT_BAD)/trace.log 2>&1; test $$? -eq 1
	cat $(SCAN_SHIFT_BAD)/trace.log
	grep -q '^scan_shift: chain $(SCAN_CUT_CHAIN): no scan flop or scan output follows' $(SCAN_SHIFT_BAD)/trace.log
	$(call scan_shift_sim,$(SCAN_SHIFT_BAD)/placed.v,$(SCAN_SHIFT_BAD)/intact.args) > $(SCAN_SHIFT_BAD)/scan_shift.log 2>&1; \
	    test $$? -eq 1
	grep -E $(CHECK_LOG_LINES) $(SCAN_SHIFT_BAD)/scan_shift.log
	grep -q '^ERROR: .*chain $(SCAN_CUT_CHAIN): the pattern never leaves' $(SCAN_SHIFT_BAD)/scan_shift.log
	grep -q '^scan_shift: FAIL, 1 of' $(SCAN_SHIFT_BAD)/scan_shift.log
	@echo "scan_shift: the trace and the shift both fail on the cut chain, as they must"

# Scan shift through every chain of the top, into and out of each
# partition's chains, on the top's netlist with the partition's
SCAN_SHIFT_TOP_DIR := $(CHECKS_DIR)/scan_shift_top
SCAN_SHIFT_TOP_NETLIST ?= $(rxe_top_DIR)/placed.v
SCAN_SHIFT_TOP_REPORT ?= $(rxe_top_DIR)/reports/scan_chains.txt
SCAN_SHIFT_PARTITION_NETLIST ?= $(rxe_engine_DIR)/final.v
SCAN_SHIFT_PARTITION_REPORT ?= $(rxe_engine_DIR)/reports/scan_chains.txt
SCAN_SHIFT_TOP_THREADS ?= 4
scan_shift_top_sim = $(check_sim) -D SCAN_SHIFT_TOP $(1) $(2) checks/scan_shift/scan_shift_tb.sv --top scan_shift_tb -f $(3)
scan_shift_top_inputs = for file in $(SCAN_SHIFT_TOP_NETLIST) $(SCAN_SHIFT_TOP_REPORT); do \
    test -f $$file || { echo "scan_shift: FAIL, no $$file, which the top placement writes (make place-top)"; exit 1; }; done; \
    for file in $(SCAN_SHIFT_PARTITION_NETLIST) $(SCAN_SHIFT_PARTITION_REPORT); do \
    test -f $$file || { echo "scan_shift: FAIL, no $$file, which the engine layout writes (make layout-engine)"; exit 1; }; done

# Trace the partition's chains, then the top's through them: folder
define scan_shift_top_trace
	tclsh checks/scan_shift/trace_chains.tcl $(SCAN_SHIFT_PARTITION_NETLIST) $(SCAN_SHIFT_PARTITION_REPORT) $(1)/partition.args
	tclsh checks/scan_shift/trace_chains.tcl $(SCAN_SHIFT_TOP_NETLIST) $(SCAN_SHIFT_TOP_REPORT) $(1)/chains.args \
	    rxe_engine $(1)/partition.args | tee $(1)/trace.log
endef

check-scan-shift-top check-scan-shift-top-bad: CHECK_THREADS = $(SCAN_SHIFT_TOP_THREADS)

check-scan-shift-top: $(CHECK_CELLS)
	@$(scan_shift_top_inputs)
	@mkdir -p $(SCAN_SHIFT_TOP_DIR)
	$(call scan_shift_top_trace,$(SCAN_SHIFT_TOP_DIR))
	$(call scan_shift_top_sim,$(SCAN_SHIFT_PARTITION_NETLIST),$(SCAN_SHIFT_TOP_NETLIST),$(SCAN_SHIFT_TOP_DIR)/chains.args) 2>&1 \
	    | tee $(SCAN_SHIFT_TOP_DIR)/scan_shift.log | grep -E $(CHECK_LOG_LINES)
	@grep -q '^scan_shift: PASS' $(SCAN_SHIFT_TOP_DIR)/scan_shift.log

# The same on a copy of the top's netlist with one chain cut before its last
# flop, then on the intact top over a copy of the partition's netlist with
# one chain cut, which must break every chain of the top that passes it. Both
# shifts expect the chains of the intact netlists.
SCAN_SHIFT_TOP_BAD := $(SCAN_SHIFT_TOP_DIR)/cut_chain
SCAN_CUT_TOP_CHAIN ?= 2
check-scan-shift-top-bad: $(CHECK_CELLS)
	@$(scan_shift_top_inputs)
	rm -rf $(SCAN_SHIFT_TOP_BAD)
	mkdir -p $(SCAN_SHIFT_TOP_BAD)
	$(call scan_shift_top_trace,$(SCAN_SHIFT_TOP_BAD))
	tclsh checks/scan_shift/cut_chain.tcl $(SCAN_SHIFT_TOP_NETLIST) $(SCAN_SHIFT_TOP_REPORT) $(SCAN_CUT_TOP_CHAIN) \
	    $(SCAN_SHIFT_TOP_BAD)/placed.v
	tclsh checks/scan_shift/trace_chains.tcl $(SCAN_SHIFT_TOP_BAD)/placed.v $(SCAN_SHIFT_TOP_REPORT) $(SCAN_SHIFT_TOP_BAD)/cut.args \
	    rxe_engine $(SCAN_SHIFT_TOP_BAD)/partition.args > $(SCAN_SHIFT_TOP_BAD)/cut_trace.log 2>&1; test $$? -eq 1
	grep -E '^scan_shift: (chain|FAIL)' $(SCAN_SHIFT_TOP_BAD)/cut_trace.log
	grep -q '^scan_shift: chain $(SCAN_CUT_TOP_CHAIN): no scan flop or scan output follows' $(SCAN_SHIFT_TOP_BAD)/cut_trace.log
	$(call scan_shift_top_sim,$(SCAN_SHIFT_PARTITION_NETLIST),$(SCAN_SHIFT_TOP_BAD)/placed.v,$(SCAN_SHIFT_TOP_BAD)/chains.args) \
	    > $(SCAN_SHIFT_TOP_BAD)/scan_shift.log 2>&1; test $$? -eq 1
	grep -E $(CHECK_LOG_LINES) $(SCAN_SHIFT_TOP_BAD)/scan_shift.log
	grep -q '^ERROR: .*chain $(SCAN_CUT_TOP_CHAIN): the pattern never leaves' $(SCAN_SHIFT_TOP_BAD)/scan_shift.log
	grep -q '^scan_shift: FAIL, 1 of' $(SCAN_SHIFT_TOP_BAD)/scan_shift.log
	@echo "scan_shift: the trace and the shift both fail on the cut chain of the top, as they must"
	tclsh checks/scan_shift/cut_chain.tcl $(SCAN_SHIFT_PARTITION_NETLIST) $(SCAN_SHIFT_PARTITION_REPORT) $(SCAN_CUT_CHAIN) \
	    $(SCAN_SHIFT_TOP_BAD)/partition.v
	$(call scan_shift_top_sim,$(SCAN_SHIFT_TOP_BAD)/partition.v,$(SCAN_SHIFT_TOP_NETLIST),$(SCAN_SHIFT_TOP_BAD)/chains.args) \
	    > $(SCAN_SHIFT_TOP_BAD)/partition_cut.log 2>&1; test $$? -eq 1
	grep -E $(CHECK_LOG_LINES) $(SCAN_SHIFT_TOP_BAD)/partition_cut.log
	passing=$$(grep -cE '^scan_shift: +through .*:$(SCAN_CUT_CHAIN)( |$$)' $(SCAN_SHIFT_TOP_BAD)/trace.log); \
	    test "$$(grep -c '^ERROR: .*: the pattern never leaves' $(SCAN_SHIFT_TOP_BAD)/partition_cut.log)" -eq $$passing \
	    && grep -q "^scan_shift: FAIL, $$passing of" $(SCAN_SHIFT_TOP_BAD)/partition_cut.log
	@echo "scan_shift: the shift fails on every chain of the top through the cut partition chain, as it must"
