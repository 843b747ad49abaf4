# Layout checks of both levels beyond sign-off's

LAYOUT_CHECKS := checks/layout
LAYOUT_CHECKS_DIR ?= $(BUILD)/checks/layout
LAYOUT_CHECK_THREADS ?= 2
CHECK_ENGINE_DIR ?= $(rxe_engine_DIR)
CHECK_TOP_DIR ?= $(rxe_top_DIR)
CHECK_MODES := func shift
CHECK_CORNERS := SS FF
IR_ENGINE_REPORT ?= $(BUILD)/signoff/rxe_engine/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/rxe_top/report.json
IR_DROP_LIMIT_PCT ?= 2
CORRELATION_PATHS ?= 1000
CORRELATION_CAP_PCT ?= 5
CORRELATION_DELAY_PCT ?= 10
CORRELATION_MARGIN_PCT ?= 3

OWN_CHECKS := check-utilization check-slvt-share check-channels check-m7-bands check-clock-cells \
    check-memory-clock check-flat-timing check-clock-skew check-ir-drop check-correlation check-handoff
OWN_BAD_CHECKS := $(addsuffix -bad,$(OWN_CHECKS))

.PHONY: check-own check-own-bad $(OWN_CHECKS) $(OWN_BAD_CHECKS)

# Every check runs, and the last line names those that failed
check-own check-own-bad: check-own%:
	@failed=""; for target in $(if $*,$(OWN_BAD_CHECKS),$(OWN_CHECKS)); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed"; exit 1; fi; echo "$@: PASS"

# Environment of a check in the layout program
layout_check_env = CHECK=$(1) TECH_TCL=$(TECH_TCL) SETTINGS_DIR=$(LAYOUT_SETTINGS) CONSTRAINTS_DIR=constraints \
    ENGINE_DIR=$(CHECK_ENGINE_DIR) TOP_DIR=$(CHECK_TOP_DIR) THREADS=$(LAYOUT_CHECK_THREADS) \
    LAYOUT_TOOL_OPTIONS=$(LAYOUT_TOOL_OPTIONS) EXTRACTION_RULES=$(EXTRACTION_RULES)
LAYOUT_CHECK_LINES = '^($(1)|spoil_[a-z]+|Error|ERROR)'
comma := ,

# Run a check, and pass only on its PASS line: check, script, environment
define layout_check
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	$(call layout_check_env,$(1)) $(3) $(PNR) $(LAYOUT_CHECKS)/$(2) 2>&1 | tee $(LAYOUT_CHECKS_DIR)/$(1).log \
	    | grep -E $(call LAYOUT_CHECK_LINES,$(1))
	@grep -q '^$(1): PASS' $(LAYOUT_CHECKS_DIR)/$(1).log
endef

# Run a check on a bad input, which must fail with the text given: check,
# script, environment, case, text
define layout_check_fails
	@mkdir -p $(LAYOUT_CHECKS_DIR)/bad
	$(call layout_check_env,$(1)) $(3) $(PNR) $(LAYOUT_CHECKS)/$(2) > $(LAYOUT_CHECKS_DIR)/bad/$(4).log 2>&1; test $$? -eq 1
	grep -E $(call LAYOUT_CHECK_LINES,$(1)) $(LAYOUT_CHECKS_DIR)/bad/$(4).log
	grep -Eq '^$(1): (FAIL, |miss: ).*$(5)' $(LAYOUT_CHECKS_DIR)/bad/$(4).log
	@echo "$(1): fails on $(4), as it must"
endef

# Checksums of the inputs of a session table, rewritten only when one
# differs. A missing file is listed, so that the table is made again once it
# is there.
define input_stamp
	@mkdir -p $(@D)
	@for file in $(1); do if [ -f $$file ]; then sha256sum $$file; else echo "missing $$file"; fi; done > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Spoilt copy of a layout: case, source, output
spoil_layout = mkdir -p $(dir $(3)) && CASE=$(1) SOURCE=$(2) OUT=$(3) TECH_TCL=$(TECH_TCL) \
    BLOCK_LEFS="$(CHECK_ENGINE_DIR)/views/rxe_engine.lef" $(PNR) $(LAYOUT_CHECKS)/bad/spoil_layout.tcl \
    2>&1 | grep -E '^(spoil_layout|Error|ERROR)'

# A level folder of links to another, for a case that spoils one file
link_level = rm -rf $(2) && mkdir -p $(2) && for file in $(1)/*; do ln -s $$(realpath $$file) $(2)/; done
BAD_DIR := $(LAYOUT_CHECKS_DIR)/bad

# Utilization of each level
check-utilization:
	$(call layout_check,utilization,utilization.tcl,RUN_TABLE=runs/runs.csv POSITIONS=$(POSITIONS))

check-utilization-bad:
	$(call link_level,$(CHECK_ENGINE_DIR),$(BAD_DIR)/over_utilized/rxe_engine)
	rm $(BAD_DIR)/over_utilized/rxe_engine/placed.odb
	$(call spoil_layout,over_utilized,$(CHECK_ENGINE_DIR)/placed.odb,$(BAD_DIR)/over_utilized/rxe_engine/placed.odb)
	$(call layout_check_fails,utilization,utilization.tcl,RUN_TABLE=runs/runs.csv POSITIONS=$(POSITIONS) \
	    ENGINE_DIR=$(BAD_DIR)/over_utilized/rxe_engine,over_utilized,rxe_engine placed at [0-9.]+%$(comma) outside 50%)

# SLVT share of the cells of each level
check-slvt-share:
	$(call layout_check,slvt_share,slvt_share.tcl)

check-slvt-share-bad:
	$(call link_level,$(CHECK_ENGINE_DIR),$(BAD_DIR)/slvt_cells/rxe_engine)
	rm $(BAD_DIR)/slvt_cells/rxe_engine/final.odb
	$(call spoil_layout,slvt_cells,$(CHECK_ENGINE_DIR)/final.odb,$(BAD_DIR)/slvt_cells/rxe_engine/final.odb)
	$(call layout_check_fails,slvt_share,slvt_share.tcl,ENGINE_DIR=$(BAD_DIR)/slvt_cells/rxe_engine,slvt_cells,rxe_engine has [0-9.]+% SLVT cells)

# Channels between the partitions of the top
check-channels:
	$(call layout_check,channels,channels.tcl)

check-channels-bad:
	$(call layout_check_fails,channels,channels.tcl,TOP_DIR=$(BAD_DIR)/no_top,no_top,rxe_top has no final.odb)
	$(call link_level,$(CHECK_TOP_DIR),$(BAD_DIR)/channels/rxe_top)
	rm $(BAD_DIR)/channels/rxe_top/final.odb
	$(call spoil_layout,channels,$(CHECK_TOP_DIR)/final.odb,$(BAD_DIR)/channels/rxe_top/final.odb)
	$(call layout_check_fails,channels,channels.tcl,TOP_DIR=$(BAD_DIR)/channels/rxe_top,channels,um between u_engine0 and u_engine1)
	grep -q '^channels: miss: 1 cells or rows in the channels' $(BAD_DIR)/channels.log

# Reserved M7 bands in the routed top
check-m7-bands:
	$(call layout_check,m7_bands,m7_bands.tcl,BLOCK_LEFS=$(CHECK_ENGINE_DIR)/views/rxe_engine.lef)

check-m7-bands-bad:
	$(call link_level,$(CHECK_TOP_DIR),$(BAD_DIR)/m7_shapes/rxe_top)
	rm $(BAD_DIR)/m7_shapes/rxe_top/final.def
	$(call spoil_layout,m7_shapes,$(CHECK_TOP_DIR)/final.def,$(BAD_DIR)/m7_shapes/rxe_top/final.def)
	$(call layout_check_fails,m7_bands,m7_bands.tcl,BLOCK_LEFS=$(CHECK_ENGINE_DIR)/views/rxe_engine.lef \
	    TOP_DIR=$(BAD_DIR)/m7_shapes/rxe_top,m7_shapes,1 wire shapes in the bands)
	grep -q '^m7_bands: miss: 1 supply shapes in the bands' $(BAD_DIR)/m7_shapes.log
	grep -q '^m7_bands: miss: 1 pin shapes in the bands' $(BAD_DIR)/m7_shapes.log

# Vt and kind of the clock tree cells and flops of each level
check-clock-cells:
	$(call layout_check,clock_cells,clock_cells.tcl)

check-clock-cells-bad:
	$(call link_level,$(CHECK_ENGINE_DIR),$(BAD_DIR)/clock_buffer/rxe_engine)
	rm $(BAD_DIR)/clock_buffer/rxe_engine/final.odb
	$(call spoil_layout,clock_buffer,$(CHECK_ENGINE_DIR)/final.odb,$(BAD_DIR)/clock_buffer/rxe_engine/final.odb)
	$(call layout_check_fails,clock_cells,clock_cells.tcl,ENGINE_DIR=$(BAD_DIR)/clock_buffer/rxe_engine,clock_buffer,rxe_engine has 1 clock tree cells that are no LVT buffer or inverter)

# Memory clock lead in the partition
check-memory-clock:
	$(call layout_check,memory_clock,memory_clock.tcl)

check-memory-clock-bad:
	$(call link_level,$(CHECK_ENGINE_DIR),$(BAD_DIR)/late_memory_clock/rxe_engine)
	rm $(BAD_DIR)/late_memory_clock/rxe_engine/final.spef
	python3 $(LAYOUT_CHECKS)/bad/spoil_parasitics.py spef --nets 'memory_clock_[0-9]+_net' --factor 100 \
	    $(CHECK_ENGINE_DIR)/final.spef $(BAD_DIR)/late_memory_clock/rxe_engine/final.spef
	$(call layout_check_fails,memory_clock,memory_clock.tcl,ENGINE_DIR=$(BAD_DIR)/late_memory_clock/rxe_engine,late_memory_clock,clock comes [0-9.]+ ps after the earliest of its flops)

# Sessions of the top, flat and on the partition views, in each mode at each
# corner, which the flat timing and clock skew checks read
FLAT_DIR := $(LAYOUT_CHECKS_DIR)/flat
FLAT_INPUTS = $(CHECK_TOP_DIR)/final.v $(CHECK_TOP_DIR)/final.spef $(CHECK_ENGINE_DIR)/final.v $(CHECK_ENGINE_DIR)/final.spef \
    $(foreach corner,$(CHECK_CORNERS),$(CHECK_ENGINE_DIR)/views/rxe_engine_$(corner).lib) constraints/rxe_top.sdc \
    $(foreach mode,$(CHECK_MODES),constraints/rxe_top.$(mode).sdc) $(TECH_TCL) $(LAYOUT_SETTINGS)/common.tcl \
    $(LAYOUT_SETTINGS)/rxe_top.tcl $(LAYOUT_SETTINGS)/rxe_engine.tcl
FLAT_SESSIONS := $(foreach view,flat views,$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(view)_$(mode)_$(corner))))
session_word = $(word $(2),$(subst _, ,$(1)))

$(FLAT_DIR)/inputs.stamp: FORCE
	$(call input_stamp,$(FLAT_INPUTS))

$(FLAT_DIR)/%.tsv: $(FLAT_DIR)/inputs.stamp $(LAYOUT_CHECKS)/flat_timing.tcl $(LAYOUT_CHECKS)/common.tcl
	$(call layout_check_env,flat_timing) VIEW=$(call session_word,$*,1) MODE=$(call session_word,$*,2) \
	    CORNER=$(call session_word,$*,3) OUT=$@ $(PNR) $(LAYOUT_CHECKS)/flat_timing.tcl 2>&1 | tee $(FLAT_DIR)/$*.log \
	    | grep -E $(call LAYOUT_CHECK_LINES,flat_timing)
	@test -s $@

# Flat timing of the top against its timing on the partition views
check-flat-timing: $(addprefix $(FLAT_DIR)/,$(addsuffix .tsv,$(FLAT_SESSIONS)))
	python3 $(LAYOUT_CHECKS)/flat_timing.py $(FLAT_DIR) --modes $(CHECK_MODES) --corners $(CHECK_CORNERS) \
	    | tee $(LAYOUT_CHECKS_DIR)/flat_timing.log
	@grep -q '^flat_timing: PASS' $(LAYOUT_CHECKS_DIR)/flat_timing.log

# The same sessions with one partition's clock wires ten times as resistive,
# in func mode at the slow corner, which the clock skew check reads too
SLOW_PARTITION := u_engine5
SLOW_CLOCK_DIR := $(BAD_DIR)/slow_partition_clock
$(SLOW_CLOCK_DIR)/rxe_engine.spef: $(FLAT_DIR)/inputs.stamp $(LAYOUT_CHECKS)/bad/spoil_parasitics.py checks/own.mk
	@mkdir -p $(@D)
	python3 $(LAYOUT_CHECKS)/bad/spoil_parasitics.py spef --nets 'clknet_.*' --factor 10 $(CHECK_ENGINE_DIR)/final.spef $@

$(SLOW_CLOCK_DIR)/%.tsv: $(SLOW_CLOCK_DIR)/rxe_engine.spef $(LAYOUT_CHECKS)/flat_timing.tcl $(LAYOUT_CHECKS)/common.tcl
	$(call layout_check_env,flat_timing) VIEW=$(call session_word,$*,1) MODE=$(call session_word,$*,2) \
	    CORNER=$(call session_word,$*,3) OUT=$@ PARTITION_SPEFS="$(SLOW_PARTITION)=$<" $(PNR) $(LAYOUT_CHECKS)/flat_timing.tcl \
	    > $(SLOW_CLOCK_DIR)/$*.log 2>&1
	@test -s $@

check-flat-timing-bad: $(SLOW_CLOCK_DIR)/flat_func_SS.tsv $(FLAT_DIR)/views_func_SS.tsv
	$(call layout_check_fails,flat_timing,flat_timing.tcl,MODE=func CORNER=SS VIEW=flat OUT=$(BAD_DIR)/no_top.tsv \
	    TOP_DIR=$(BAD_DIR)/no_top,no_top_flat,rxe_top has no final.v)
	cp $(FLAT_DIR)/views_func_SS.tsv $(SLOW_CLOCK_DIR)/
	python3 $(LAYOUT_CHECKS)/flat_timing.py $(SLOW_CLOCK_DIR) --modes func --corners SS \
	    > $(BAD_DIR)/slow_partition_clock.flat_timing.log; test $$? -eq 1
	cat $(BAD_DIR)/slow_partition_clock.flat_timing.log
	grep -Eq '^flat_timing: miss: flat hold slack .* at $(SLOW_PARTITION)/' $(BAD_DIR)/slow_partition_clock.flat_timing.log
	@echo "flat_timing: fails on slow_partition_clock, as it must"

# Clock arrival at the partitions' registers against the top's own
check-clock-skew: $(FLAT_DIR)/flat_func_SS.tsv $(FLAT_DIR)/flat_func_FF.tsv
	python3 $(LAYOUT_CHECKS)/clock_skew.py $(FLAT_DIR) --mode func --corners $(CHECK_CORNERS) \
	    | tee $(LAYOUT_CHECKS_DIR)/clock_skew.log
	@grep -q '^clock_skew: PASS' $(LAYOUT_CHECKS_DIR)/clock_skew.log

check-clock-skew-bad: $(SLOW_CLOCK_DIR)/flat_func_SS.tsv
	python3 $(LAYOUT_CHECKS)/clock_skew.py $(SLOW_CLOCK_DIR) --mode func --corners SS \
	    > $(BAD_DIR)/slow_partition_clock.clock_skew.log; test $$? -eq 1
	cat $(BAD_DIR)/slow_partition_clock.clock_skew.log
	grep -Eq '^clock_skew: miss: $(SLOW_PARTITION) core registers \+[0-9.]+ ps' $(BAD_DIR)/slow_partition_clock.clock_skew.log
	@echo "clock_skew: fails on slow_partition_clock, as it must"

# Static drop of both levels from their sign-off reports
check-ir-drop:
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	python3 $(LAYOUT_CHECKS)/ir_drop.py --engine $(IR_ENGINE_REPORT) --top $(IR_TOP_REPORT) --limit $(IR_DROP_LIMIT_PCT) \
	    | tee $(LAYOUT_CHECKS_DIR)/ir_drop.log
	@grep -q '^ir_drop: PASS' $(LAYOUT_CHECKS_DIR)/ir_drop.log

check-ir-drop-bad:
	@mkdir -p $(BAD_DIR)/ir
	python3 $(LAYOUT_CHECKS)/bad/ir_reports.py $(BAD_DIR)/ir
	python3 $(LAYOUT_CHECKS)/ir_drop.py --engine $(BAD_DIR)/ir/engine.json --top $(BAD_DIR)/ir/no_ir.json \
	    --limit $(IR_DROP_LIMIT_PCT) > $(BAD_DIR)/ir/no_ir.log; test $$? -eq 1
	cat $(BAD_DIR)/ir/no_ir.log
	grep -q '^ir_drop: miss: .*has no ir check' $(BAD_DIR)/ir/no_ir.log
	python3 $(LAYOUT_CHECKS)/ir_drop.py --engine $(BAD_DIR)/ir/engine.json --top $(BAD_DIR)/ir/over.json \
	    --limit $(IR_DROP_LIMIT_PCT) > $(BAD_DIR)/ir/over.log; test $$? -eq 1
	cat $(BAD_DIR)/ir/over.log
	grep -q '^ir_drop: miss: VDD drops 2.100 % over both levels' $(BAD_DIR)/ir/over.log
	@echo "ir_drop: fails on a report without the ir check and on drops over the budget, as it must"

# Correlation report on the routed partition, from a session at each stage
CORRELATION_DIR := $(LAYOUT_CHECKS_DIR)/correlation
CORRELATION_STAGES := placed cts groute final
CORRELATION_INPUTS = $(foreach stage,$(CORRELATION_STAGES),$(CHECK_ENGINE_DIR)/$(stage).odb) $(CHECK_ENGINE_DIR)/final.spef \
    $(rxe_engine_SDC) constraints/rxe_engine.sdc $(TECH_TCL) $(RC_TCL) $(LAYOUT_SETTINGS)/common.tcl $(LAYOUT_SETTINGS)/rxe_engine.tcl \
    $(PLACEMENT_ESTIMATE_INPUTS)
correlation_session = $(call layout_check_env,correlation) STAGE=$(1) OUT=$(2) SDC=$(rxe_engine_SDC) RC_TCL=$(3) \
    PATH_COUNT=$(CORRELATION_PATHS) $(PNR) $(LAYOUT_CHECKS)/correlation.tcl
correlation_report = python3 $(LAYOUT_CHECKS)/correlation.py $(1) --spef $(CHECK_ENGINE_DIR)/final.spef --rc $(2) \
    --cap-tolerance $(CORRELATION_CAP_PCT) --delay-tolerance $(CORRELATION_DELAY_PCT) --margin $(CORRELATION_MARGIN_PCT)

$(CORRELATION_DIR)/inputs.stamp: FORCE
	$(call input_stamp,$(CORRELATION_INPUTS))

$(CORRELATION_DIR)/%.tsv: $(CORRELATION_DIR)/inputs.stamp $(LAYOUT_CHECKS)/correlation.tcl $(LAYOUT_CHECKS)/common.tcl
	$(call correlation_session,$*,$@,$(RC_TCL)) 2>&1 | tee $(CORRELATION_DIR)/$*.log | grep -E $(call LAYOUT_CHECK_LINES,correlation)
	@test -s $@

check-correlation: $(foreach stage,$(CORRELATION_STAGES),$(CORRELATION_DIR)/$(stage).tsv)
	$(call correlation_report,$(CORRELATION_DIR),$(RC_TCL)) | tee $(LAYOUT_CHECKS_DIR)/correlation.log
	@grep -q '^correlation: PASS' $(LAYOUT_CHECKS_DIR)/correlation.log

# The correlation document from the report of a routed partition and of a
# second layout, with the run names and the commit for its figures
CORRELATION_DOC := doc/correlation.rst
.PHONY: correlation-doc
correlation-doc:
	@test -n "$(CORRELATION_RUN)" -a -n "$(CORRELATION_COMMIT)" -a -n "$(CORRELATION_SECOND_RUN)" \
	    -a -n "$(CORRELATION_SECOND_REPORT)" -a -n "$(CORRELATION_SECOND_NOTE)" -a -n "$(CORRELATION_FITTED)" \
	    || { echo "correlation-doc: set CORRELATION_RUN, CORRELATION_COMMIT, CORRELATION_SECOND_RUN," \
	        "CORRELATION_SECOND_REPORT, CORRELATION_SECOND_NOTE and CORRELATION_FITTED"; exit 1; }
	python3 $(LAYOUT_CHECKS)/correlation_doc.py --report $(LAYOUT_CHECKS_DIR)/correlation.log --run $(CORRELATION_RUN) \
	    --commit $(CORRELATION_COMMIT) --second-report $(CORRELATION_SECOND_REPORT) --second-run $(CORRELATION_SECOND_RUN) \
	    --second-note "$(CORRELATION_SECOND_NOTE)" --fitted "$(CORRELATION_FITTED)" --rc $(RC_TCL) --out $(CORRELATION_DOC)

# The same with every capacitance of the set-up halved, and without the
# layout program's options, so that every stage estimates by the halved
# values and reads far better than extraction
LOW_RC_DIR := $(BAD_DIR)/low_capacitance
check-correlation-bad: LAYOUT_TOOL_OPTIONS =
check-correlation-bad:
	@mkdir -p $(LOW_RC_DIR)
	python3 $(LAYOUT_CHECKS)/bad/spoil_parasitics.py rc --factor 0.5 $(RC_TCL) $(LOW_RC_DIR)/rc.tcl
	for stage in $(CORRELATION_STAGES); do \
	    $(call correlation_session,$$stage,$(LOW_RC_DIR)/$$stage.tsv,$(LOW_RC_DIR)/rc.tcl) > $(LOW_RC_DIR)/$$stage.log 2>&1 \
	        || { tail -5 $(LOW_RC_DIR)/$$stage.log; exit 1; }; done
	$(call correlation_report,$(LOW_RC_DIR),$(LOW_RC_DIR)/rc.tcl) > $(LOW_RC_DIR)/correlation.log; test $$? -eq 1
	cat $(LOW_RC_DIR)/correlation.log
	grep -Eq '^correlation: miss: M5 capacitance estimated -[0-9.]+% off' $(LOW_RC_DIR)/correlation.log
	grep -Eq '^correlation: miss: placement estimate of signal wire capacitance -[0-9.]+% off' $(LOW_RC_DIR)/correlation.log
	grep -Eq '^correlation: miss: [0-9]+ of [0-9]+ paths at groute beyond' $(LOW_RC_DIR)/correlation.log
	@echo "correlation: fails on halved estimates, as it must"

# Hand-off views read back, one session for each level and corner: the
# abstract and timing model, the netlist with its SPEF and the constraints of
# each mode, and the netlist with physical cells. The netlist sessions fail
# on a negative slack or an unconstrained endpoint, in func at every corner
# and in shift at the check corners. The reference sessions time the same
# netlists on the project's own constraints, whose port slacks the report
# sets beside the hand-off's. Every session runs, and the report judges them
# together with the GDS.
HANDOFF_CHECK_DIR := $(LAYOUT_CHECKS_DIR)/handoff
HANDOFF_SLOW := $(firstword $(HANDOFF_CORNERS))
HANDOFF_CHECK_SESSIONS := $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),views-$(level)-$(corner)-func \
    netlist-$(level)-$(corner)-func) $(foreach mode,$(filter-out func,$(HANDOFF_MODES)),$(foreach corner,$(CHECK_CORNERS),\
    netlist-$(level)-$(corner)-$(mode))) $(foreach corner,$(CHECK_CORNERS),reference-$(level)-$(corner)-func) \
    physical-$(level)-$(HANDOFF_SLOW)-func)

# Sessions and report on a hand-off: views folder, results folder
define handoff_check_sessions
	rm -rf $(2)
	mkdir -p $(2)
	@for session in $(HANDOFF_CHECK_SESSIONS); do \
	    set -- $$(echo $$session | tr - ' '); \
	    $(call layout_check_env,handoff) HANDOFF_DIR=$(1) SESSION=$$1 LEVEL=$$2 CORNER=$$3 MODE=$$4 OUT=$(2)/$$session.tsv \
	        $(PNR) $(LAYOUT_CHECKS)/handoff.tcl > $(2)/$$session.log 2>&1; \
	    grep -E $(call LAYOUT_CHECK_LINES,handoff) $(2)/$$session.log; \
	done; true
endef
handoff_check_report = $(PYTHON_EXE) $(LAYOUT_CHECKS)/handoff.py --handoff $(1) --results $(2) --levels $(LEVELS) \
    --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --banded rxe_top --sessions $(HANDOFF_CHECK_SESSIONS)

check-handoff: handoff
	$(call handoff_check_sessions,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR))
	$(call handoff_check_report,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR)) | tee $(LAYOUT_CHECKS_DIR)/handoff.log
	@grep -q '^handoff: PASS' $(LAYOUT_CHECKS_DIR)/handoff.log

# The same on spoilt copies of the views. The M7 obstruction lies in the
# fourth band. The top's func constraints at FF lose the latency of the core
# port clock, so the inputs' hold must show that latency as negative slack.
HANDOFF_BAD_DIR := $(BAD_DIR)/handoff
HANDOFF_BAD_M7_RECT := 93.0 10.0 94.0 20.0
check-handoff-bad: handoff
	rm -rf $(HANDOFF_BAD_DIR)/views
	$(foreach level,$(LEVELS),$(call link_level,$(HANDOFF_DIR)/$(level),$(HANDOFF_BAD_DIR)/views/$(level)) && ) true
	python3 $(LAYOUT_CHECKS)/bad/spoil_handoff.py $(HANDOFF_BAD_DIR)/views --m7-rect $(HANDOFF_BAD_M7_RECT)
	$(call handoff_check_sessions,$(HANDOFF_BAD_DIR)/views,$(HANDOFF_BAD_DIR)/results)
	$(call handoff_check_report,$(HANDOFF_BAD_DIR)/views,$(HANDOFF_BAD_DIR)/results) > $(HANDOFF_BAD_DIR)/handoff.log; test $$? -eq 1
	cat $(HANDOFF_BAD_DIR)/handoff.log
	grep -q '^handoff: FAIL, ' $(HANDOFF_BAD_DIR)/handoff.log
	grep -q "^handoff: miss: rxe_top has no rxe_top.shift.SS.sdc" $(HANDOFF_BAD_DIR)/handoff.log
	grep -Eq "^handoff: miss: rxe_engine FF model's latest output .* no earlier than TT's" $(HANDOFF_BAD_DIR)/handoff.log
	grep -q '^handoff: miss: rxe_engine.func.SS.sdc matches nothing with get_ports [a-z_]*_spoilt' $(HANDOFF_BAD_DIR)/results/netlist-rxe_engine-SS-func.log
	grep -q '^handoff: miss: rxe_engine.shift.SS.sdc gives no reason for: set_false_path' $(HANDOFF_BAD_DIR)/results/netlist-rxe_engine-SS-shift.log
	grep -q '^handoff: miss: rxe_top.func.SS.sdc does not stand alone: source ' $(HANDOFF_BAD_DIR)/results/netlist-rxe_top-SS-func.log
	grep -Eq '^handoff: miss: rxe_top FF func: input hold slack -[0-9.]+ ps from ' $(HANDOFF_BAD_DIR)/results/netlist-rxe_top-FF-func.log
	grep -E '^(Startpoint|Endpoint)|slack \(|clock (network|source) latency|input external' \
	    $(HANDOFF_BAD_DIR)/results/netlist-rxe_top-FF-func.input_hold.rpt
	grep -q '^handoff: miss: rxe_engine_TT.spef leaves 1 loaded drivers unannotated' $(HANDOFF_BAD_DIR)/results/netlist-rxe_engine-TT-func.log
	grep -q '^handoff: miss: obstruction on M7 at x 93.000 to 94.000 um lies in the band' $(HANDOFF_BAD_DIR)/results/views-rxe_top-SS-func.log
	@echo "handoff: fails on each spoilt view, as it must"
