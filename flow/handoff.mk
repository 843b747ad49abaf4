# Hand-off views of both levels

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := $(VIEW_CORNERS)
HANDOFF_SDC_SCRIPT := $(LAYOUT_SCRIPTS)/handoff_sdc.tcl
HANDOFF_CLOCK_SCRIPT := $(LAYOUT_SCRIPTS)/handoff_clocks.tcl
HANDOFF_CLOCK_DIR := $(HANDOFF_DIR)/clocks

handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1).$(mode).$(corner).sdc))
handoff_views = $(1).gds $(1).lef $(1).v $(1).physical.v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
    $(call handoff_sdcs,$(1))
HANDOFF_FILES := $(foreach level,$(LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/,$(call handoff_views,$(level))))

TOP_VIEW_DIR := $(HANDOFF_DIR)/views/rxe_top
rxe_top_VIEW_CLOCKS := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEW_DIR)/rxe_top_$(corner)_clocks.tcl)

# Constraints of each mode and corner. The port budgets count from the mean
# register clock arrival, measured in a session of each mode and corner on
# the final database with the mode's constraints and port drivers. The views'
# own figures leave out the clock port's driver.
define handoff_constraints
$(HANDOFF_CLOCK_DIR)/$(1).$(2).$(3).tcl: $(HANDOFF_CLOCK_SCRIPT) $(LAYOUT_COMMON) $$($(1)_DIR)/final.odb \
    constraints/$(1).$(2).sdc constraints/$(1).sdc $$(filter %.lib,$$($(1)_BLOCK_INPUTS))
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	@echo "handoff: $(1) register clock arrival in $(2) mode at $(3)"
	@$(call layout_env,$(1)) SDC=constraints/$(1).$(2).sdc MODE=$(2) VIEW_CORNER=$(3) OUT=$$@ \
	    $(PNR) $(HANDOFF_CLOCK_SCRIPT) > $(HANDOFF_DIR)/logs/clocks_$(1)_$(2)_$(3).log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/clocks_$(1)_$(2)_$(3).log; exit 1; }
	@grep -E '^  [a-z]+ \(' $(HANDOFF_DIR)/logs/clocks_$(1)_$(2)_$(3).log
	@test -s $$@

$(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc: $(HANDOFF_SDC_SCRIPT) constraints/$(1).$(2).sdc constraints/$(1).sdc \
    $(HANDOFF_CLOCK_DIR)/$(1).$(2).$(3).tcl
	@mkdir -p $$(@D)
	tclsh $(HANDOFF_SDC_SCRIPT) $(1) $(2) $(3) constraints $$@ $(HANDOFF_CLOCK_DIR)/$(1).$(2).$(3).tcl
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_constraints,$(level),$(mode),$(corner))))))

# Views that the layout already wrote, copied under their hand-off names.
# The kit's extraction rules hold one RC model, so the routed database's
# one extraction serves as the SPEF of every corner.
define handoff_copies
$(HANDOFF_DIR)/$(1)/$(1).gds: $$($(1)_DIR)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $$($(1)_DIR)/final.odb
	@mkdir -p $$(@D)
	cp $$($(1)_DIR)/final.v $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef): $(HANDOFF_DIR)/$(1)/$(1)_%.spef: $$($(1)_DIR)/final.odb
	@mkdir -p $$(@D)
	cp $$($(1)_DIR)/final.spef $$@

endef
$(foreach level,$(LEVELS),$(eval $(call handoff_copies,$(level))))

$(HANDOFF_DIR)/rxe_engine/rxe_engine.lef: $(ENGINE_VIEW_DIR)/rxe_engine.lef
	@mkdir -p $(@D)
	cp $< $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rxe_engine/rxe_engine_$(corner).lib): $(HANDOFF_DIR)/rxe_engine/%.lib: \
    $(ENGINE_VIEW_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Timing models and abstract of the top, as the partition's views are made:
# one corner a session, from constraints without the port drivers
TOP_VIEW_SDC := $(TOP_VIEW_DIR)/sdc/$(notdir $(rxe_top_SDC))
TOP_VIEW_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEW_DIR)/rxe_top_$(corner).lib)

$(TOP_VIEW_SDC): $(rxe_top_SDC) $(wildcard constraints/rxe_top.sdc)
	@mkdir -p $(@D)
	for file in $^; do sed -e '/^[[:space:]]*set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	! grep -q set_driving_cell $(@D)/*.sdc

$(TOP_VIEW_DIR)/views.inputs: FORCE $(LAYOUT_SCRIPTS)/views.tcl $(LAYOUT_SCRIPTS)/rectangles.tcl $(rxe_top_DIR)/final.odb \
    $(TOP_VIEW_SDC) $(rxe_top_BLOCK_INPUTS) $(LAYOUT_COMMON) $(LAYOUT_SETTINGS)/rxe_top.tcl $(LAYOUT_TOOL_OPTIONS)
	$(content_stamp)

$(TOP_VIEW_DIR)/rxe_top.lef $(TOP_VIEW_LIBS) $(rxe_top_VIEW_CLOCKS) &: $(TOP_VIEW_DIR)/views.inputs
	@echo "handoff: rxe_top views"
	@mkdir -p $(HANDOFF_DIR)/logs
	@for corner in $(HANDOFF_CORNERS); do \
	    $(call layout_env,rxe_top) SDC=$(TOP_VIEW_SDC) VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEW_DIR) \
	        $(PNR) $(LAYOUT_SCRIPTS)/views.tcl > $(HANDOFF_DIR)/logs/views_$$corner.log 2>&1 \
	        || { tail -20 $(HANDOFF_DIR)/logs/views_$$corner.log; exit 1; }; \
	    grep -E $(LAYOUT_LOG_LINES) $(HANDOFF_DIR)/logs/views_$$corner.log; \
	done
	@for file in $(TOP_VIEW_DIR)/rxe_top.lef $(TOP_VIEW_LIBS) $(rxe_top_VIEW_CLOCKS); do test -s $$file; done

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rxe_top/rxe_top_$(corner).lib): $(HANDOFF_DIR)/rxe_top/%.lib: $(TOP_VIEW_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Netlist with physical cells of each level, and the top's abstract with
# the chip's M7 bands open
handoff_session_outputs = $(HANDOFF_DIR)/$(1)/$(1).physical.v $(if $(filter rxe_top,$(1)),$(HANDOFF_DIR)/$(1)/$(1).lef)
define handoff_session
$(call handoff_session_outputs,$(1)) &: $(LAYOUT_SCRIPTS)/handoff.tcl $(LAYOUT_SCRIPTS)/rectangles.tcl \
    $$($(1)_DIR)/final.odb $(if $(filter rxe_top,$(1)),$(TOP_VIEW_DIR)/rxe_top.lef)
	@echo "handoff: $(1) netlist$(if $(filter rxe_top,$(1)), and abstract)"
	@mkdir -p $(HANDOFF_DIR)/logs
	$(call layout_env,$(1)) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) $(if $(filter rxe_top,$(1)),ABSTRACT=$(TOP_VIEW_DIR)/rxe_top.lef) \
	    $(PNR) $(LAYOUT_SCRIPTS)/handoff.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/handoff_$(1).log | grep -E '^(== |handoff|Error|ERROR)'
	@for file in $(call handoff_session_outputs,$(1)); do test -s $$$$file; done
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_session,$(level))))

# Checksums of the whole hand-off
$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_FILES)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$^) > SHA256SUMS

.PHONY: handoff
handoff: $(HANDOFF_DIR)/SHA256SUMS
	@echo "handoff: $(words $(HANDOFF_FILES)) views in $(HANDOFF_DIR)"
