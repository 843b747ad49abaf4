# Placed timing by sign-off mode

SIGNOFF_MODES := func shift
TIMING_MODES := $(LAYOUT_SCRIPTS)/timing_modes.tcl

# Table and worst paths of each mode at the slow and the fast corner
define timing_modes_rule
$$($(1)_DIR)/reports/timing_modes.txt: $$($(1)_DIR)/placed.odb $(TIMING_MODES) $(LAYOUT_COMMON) \
    $(foreach mode,$(SIGNOFF_MODES),constraints/$(1).$(mode).sdc) $(wildcard constraints/$(1).sdc)
	@mkdir -p $$(@D) $$($(1)_DIR)/logs
	@echo "layout: $(1) timing modes"
	$(call layout_env,$(1)) SIGNOFF_MODES="$(SIGNOFF_MODES)" $$(PNR) $(TIMING_MODES) 2>&1 \
	    | tee $$($(1)_DIR)/logs/timing_modes.log | grep --line-buffered -E '^(== |mode |[a-z]+ +[A-Z]+ +-?[0-9]|wrote|Error|ERROR)'
	@test -s $$@
endef
$(foreach level,$(LEVELS),$(eval $(call timing_modes_rule,$(level))))

.PHONY: timing-modes timing-modes-engine timing-modes-top
timing-modes-engine: $(rxe_engine_DIR)/reports/timing_modes.txt
timing-modes-top: $(rxe_top_DIR)/reports/timing_modes.txt
timing-modes: timing-modes-engine timing-modes-top
