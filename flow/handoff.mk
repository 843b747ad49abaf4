# Hand-off views of both levels

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := $(VIEW_CORNERS)
HANDOFF_SDC_SCRIPT := $(LAYOUT_SCRIPTS)/handoff_sdc.tcl

handoff_views = $(1).gds $(1).lef $(1).v $(1).physical.v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc)
HANDOFF_FILES := $(foreach level,$(LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/,$(call handoff_views,$(level))))

# The hand-off constraints quote the mean register clock arrival of each
# corner from the views
TOP_VIEW_DIR := $(HANDOFF_DIR)/views/rxe_top
rxe_engine_VIEW_CLOCKS := $(ENGINE_VIEW_CLOCKS)
rxe_top_VIEW_CLOCKS := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEW_DIR)/rxe_top_$(corner)_clocks.tcl)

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

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc): $(HANDOFF_DIR)/$(1)/$(1).%.sdc: $(HANDOFF_SDC_SCRIPT) \
    constraints/$(1).%.sdc constraints/$(1).sdc $$($(1)_VIEW_CLOCKS)
	@mkdir -p $$(@D)
	tclsh $(HANDOFF_SDC_SCRIPT) $(1) $$* constraints $$@ $$($(1)_VIEW_CLOCKS)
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
