# Layout of both levels

# PNR runs one stage script and exits; tools/tools.mk names the program.
OPENROAD ?= openroad
LAYOUT_SCRIPTS := flow/scripts
LAYOUT_SETTINGS := flow/settings
LAYOUT_STAGES := floorplan power scan placed cts route balance final

# Extraction rules and KLayout technology of the kit, beside its LEFs
KIT_DIR = $(abspath $(dir $(TECH_LEF))..)
EXTRACTION_RULES ?= $(KIT_DIR)/rcx_patterns.rules
KLAYOUT_TECH ?= $(KIT_DIR)/KLayout/asap7.lyt
PYTHON_EXE ?= python3

# Options of the layout program beyond OpenROAD's, named by the tools' make include
LAYOUT_TOOL_OPTIONS ?=

rxe_engine_NETLIST ?= $(rxe_engine_DIR)/synth.v
rxe_top_NETLIST ?= $(rxe_top_DIR)/synth.v
rxe_engine_SDC ?= constraints/rxe_engine.flow.sdc
rxe_top_SDC ?= constraints/rxe_top.flow.sdc

# The top places the engine as a block, through the routed engine's views,
# or through the placeholder abstract of its placement with ENGINE_VIEWS=placeholder
ENGINE_ABSTRACT := $(rxe_engine_DIR)/abstract/rxe_engine.lef $(rxe_engine_DIR)/abstract/rxe_engine.lib
VIEW_CORNERS := SS TT FF
ENGINE_VIEW_DIR := $(rxe_engine_DIR)/views
ENGINE_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ENGINE_VIEW_DIR)/rxe_engine_$(corner).lib)
ENGINE_VIEW_CLOCKS := $(foreach corner,$(VIEW_CORNERS),$(ENGINE_VIEW_DIR)/rxe_engine_$(corner)_clocks.tcl)
ENGINE_VIEWS ?= routed
rxe_engine_BLOCK_INPUTS :=
rxe_engine_BLOCK_GDS :=
ifeq ($(ENGINE_VIEWS),placeholder)
rxe_top_BLOCK_INPUTS := $(ENGINE_ABSTRACT) $(rxe_engine_DIR)/memories.tcl
else
rxe_top_BLOCK_INPUTS := $(ENGINE_VIEW_DIR)/rxe_engine.lef $(ENGINE_VIEW_LIBS) $(ENGINE_VIEW_CLOCKS) $(rxe_engine_DIR)/memories.tcl
endif
rxe_top_BLOCK_GDS := $(rxe_engine_DIR)/final.gds

LAYOUT_COMMON = $(LAYOUT_SCRIPTS)/common.tcl $(LAYOUT_SETTINGS)/common.tcl $(TECH_MK) $(TECH_TCL) \
    $(TRACKS_TCL) $(RC_TCL) $(addprefix $(CELL_LIST_DIR)/,scan.txt tap.txt)

# The placement estimate follows the layout program's options, which may
# take the extraction rules
PLACEMENT_ESTIMATE_INPUTS = $(LAYOUT_TOOL_OPTIONS) $(EXTRACTION_RULES)

# The top balances its partitions' clocks on the routed database before
# the final stage; the partition goes on from its routes
rxe_engine_ROUTED := route
rxe_top_ROUTED := balance

# Inputs of each stage, besides the common ones and the level's settings.
# Every stage from placement on reads the constraints again.
constraints = $($(1)_SDC) $(wildcard $(dir $($(1)_SDC))$(1).sdc)
floorplan_INPUTS = $(LAYOUT_SCRIPTS)/floorplan.tcl $($(1)_NETLIST) $($(1)_SDC) $(wildcard constraints/$(1).sdc) $($(1)_BLOCK_INPUTS)
power_INPUTS = $(LAYOUT_SCRIPTS)/power.tcl $(LAYOUT_SCRIPTS)/power_top.tcl $($(1)_DIR)/floorplan.odb
scan_INPUTS = $(LAYOUT_SCRIPTS)/scan.tcl $($(1)_DIR)/power.odb
placed_INPUTS = $(LAYOUT_SCRIPTS)/place.tcl $($(1)_DIR)/scan.odb $(call constraints,$(1)) $(PLACEMENT_ESTIMATE_INPUTS)
placed_SCRIPT := place
cts_INPUTS = $(LAYOUT_SCRIPTS)/cts.tcl $(LAYOUT_SCRIPTS)/partition_clock.tcl $($(1)_DIR)/placed.odb $(call constraints,$(1)) $(PLACEMENT_ESTIMATE_INPUTS) \
    $(addprefix $(CELL_LIST_DIR)/,clock_tree.txt hold.txt dont_use.txt)
route_INPUTS = $(LAYOUT_SCRIPTS)/route.tcl $(LAYOUT_SCRIPTS)/partition_clock.tcl $($(1)_DIR)/cts.odb $(call constraints,$(1)) $(LAYOUT_TOOL_OPTIONS) \
    $(EXTRACTION_RULES) $(addprefix $(CELL_LIST_DIR)/,hold.txt dont_use.txt)
balance_INPUTS = $(LAYOUT_SCRIPTS)/balance.tcl $(LAYOUT_SCRIPTS)/clock_offsets.tcl $(LAYOUT_SCRIPTS)/partition_clock.tcl \
    $($(1)_DIR)/route.odb $(call constraints,$(1)) $(EXTRACTION_RULES) $(addprefix $(CELL_LIST_DIR)/,dont_use.txt)
final_INPUTS = $(LAYOUT_SCRIPTS)/final.tcl $($(1)_DIR)/$($(1)_ROUTED).odb $(call constraints,$(1)) $(EXTRACTION_RULES) \
    $(addprefix $(CELL_LIST_DIR)/,fill.txt tap.txt)

# Environment of a stage
layout_env = LEVEL=$(1) LEVEL_DIR=$($(1)_DIR) SETTINGS_DIR=$(LAYOUT_SETTINGS) \
    NETLIST=$($(1)_NETLIST) SDC=$($(1)_SDC) THREADS=$(THREADS) \
    BLOCK_LEFS="$(filter %.lef,$($(1)_BLOCK_INPUTS))" BLOCK_LIBS="$(filter %.lib,$($(1)_BLOCK_INPUTS))" \
    BLOCK_DATA="$(filter %/memories.tcl,$($(1)_BLOCK_INPUTS))" BLOCK_CLOCKS="$(filter %_clocks.tcl,$($(1)_BLOCK_INPUTS))" \
    EXTRACTION_RULES=$(EXTRACTION_RULES) ROUTED_STAGE=$($(1)_ROUTED) PNR="$(PNR)" \
    LAYOUT_TOOL_OPTIONS=$(LAYOUT_TOOL_OPTIONS)

# Lines of a stage's log that make shows
LAYOUT_LOG_LINES := '^(== |layout|[a-z_]+ timing|[a-z]+ hold cells|global route|detailed route|antenna|  chain|  u_|  [A-Za-z_]+ +[0-9]+|Error|ERROR)'

# A stage reruns when the content of its inputs changes. The stamp keeps
# their checksums and is rewritten only when one differs.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: inputs of $(@F) changed"; fi
endef

define stage_rule
$$($(1)_DIR)/$(2).inputs: FORCE $(call $(2)_INPUTS,$(1)) $(LAYOUT_COMMON) $(LAYOUT_SETTINGS)/$(1).tcl
	$$(content_stamp)

$$($(1)_DIR)/$(2).odb: $$($(1)_DIR)/$(2).inputs
	@test -n "$$(PNR)" || { echo "layout: PNR is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $$(@D)/logs
	@echo "layout: $(1) $(2)"
	$(call layout_env,$(1)) $$(PNR) $(LAYOUT_SCRIPTS)/$(or $($(2)_SCRIPT),$(2)).tcl 2>&1 | tee $$(@D)/logs/$(2).log \
	    | grep --line-buffered -E $(LAYOUT_LOG_LINES)
	@test -s $$@
endef
$(foreach level,$(LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call stage_rule,$(level),$(stage)))))

# Placeholder abstract of the engine for the top, from its placed database
$(rxe_engine_DIR)/abstract.inputs: FORCE $(LAYOUT_SCRIPTS)/abstract.tcl $(rxe_engine_DIR)/placed.odb $(LAYOUT_COMMON) \
    $(LAYOUT_SETTINGS)/rxe_engine.tcl $(PLACEMENT_ESTIMATE_INPUTS)
	$(content_stamp)

$(ENGINE_ABSTRACT) &: $(rxe_engine_DIR)/abstract.inputs
	@echo "layout: rxe_engine abstract"
	$(call layout_env,rxe_engine) $(PNR) $(LAYOUT_SCRIPTS)/abstract.tcl 2>&1 | tee $(rxe_engine_DIR)/logs/abstract.log \
	    | grep --line-buffered -E '^(== |wrote|Error|ERROR)'

# GDS of each level: the final DEF with the kit's cells, and at the top the
# engine's own GDS. The memories have no layout in the kit and stay empty.
# The merge stops on a shape in an area that the final stage keeps out.
define gds_rule
$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.odb $(LAYOUT_SCRIPTS)/gds.py $(KLAYOUT_TECH) $$($(1)_BLOCK_GDS)
	@echo "layout: $(1) gds"
	$(PYTHON_EXE) $(LAYOUT_SCRIPTS)/gds.py --def $$($(1)_DIR)/final.def --top $(1) --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(filter %.lef,$($(1)_BLOCK_INPUTS)) \
	    --gds $(CELL_GDS) $$($(1)_BLOCK_GDS) --no-layout $(basename $(notdir $(MACRO_LEFS))) \
	    --keep-out $$($(1)_DIR)/keep_out.txt --out $$@ 2>&1 \
	    | tee $$($(1)_DIR)/logs/gds.log
	@test -s $$@
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rule,$(level))))

# Views of the routed engine for the top: its abstract, and a timing model
# for each corner, each written in a run of its own from constraints without
# the port drivers, which the model would otherwise count into every arc
ENGINE_VIEW_SDC := $(ENGINE_VIEW_DIR)/sdc/$(notdir $(rxe_engine_SDC))

$(ENGINE_VIEW_SDC): $(rxe_engine_SDC) $(wildcard constraints/rxe_engine.sdc)
	@mkdir -p $(@D)
	for file in $^; do sed -e '/^[[:space:]]*set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	! grep -q set_driving_cell $(@D)/*.sdc

$(ENGINE_VIEW_DIR)/views.inputs: FORCE $(LAYOUT_SCRIPTS)/views.tcl $(LAYOUT_SCRIPTS)/rectangles.tcl $(rxe_engine_DIR)/final.odb \
    $(ENGINE_VIEW_SDC) $(LAYOUT_COMMON) $(LAYOUT_SETTINGS)/rxe_engine.tcl $(LAYOUT_TOOL_OPTIONS)
	$(content_stamp)

$(ENGINE_VIEW_DIR)/rxe_engine.lef $(ENGINE_VIEW_LIBS) $(ENGINE_VIEW_CLOCKS) &: $(ENGINE_VIEW_DIR)/views.inputs
	@echo "layout: rxe_engine views"
	@for corner in $(VIEW_CORNERS); do \
	    $(call layout_env,rxe_engine) SDC=$(ENGINE_VIEW_SDC) VIEW_CORNER=$$corner VIEW_DIR=$(ENGINE_VIEW_DIR) \
	        $(PNR) $(LAYOUT_SCRIPTS)/views.tcl > $(rxe_engine_DIR)/logs/views_$$corner.log 2>&1 \
	        || { tail -20 $(rxe_engine_DIR)/logs/views_$$corner.log; exit 1; }; \
	    grep -E $(LAYOUT_LOG_LINES) $(rxe_engine_DIR)/logs/views_$$corner.log; \
	done
	@for file in $(ENGINE_VIEW_DIR)/rxe_engine.lef $(ENGINE_VIEW_LIBS) $(ENGINE_VIEW_CLOCKS); do test -s $$file; done

# Feed points of the top's grid, which its power stage writes, in the
# sign-off configurations: the bumps for the top, and where the top's M7
# straps meet the partition's M6 pins for the partition
power_sources_run = $(PYTHON_EXE) $(LAYOUT_SCRIPTS)/power_sources.py --sources $(rxe_top_DIR)/power_sources.toml \
    --config signoff/rxe_top.toml $(1) && \
    $(PYTHON_EXE) $(LAYOUT_SCRIPTS)/power_sources.py --sources $(rxe_top_DIR)/partition_sources.toml \
    --config signoff/rxe_engine.toml $(1)

$(rxe_top_DIR)/power_sources.toml $(rxe_top_DIR)/partition_sources.toml: $(rxe_top_DIR)/power.odb ;

.PHONY: power-sources check-power-sources
power-sources: $(rxe_top_DIR)/power_sources.toml $(rxe_top_DIR)/partition_sources.toml
	$(call power_sources_run,)

check-power-sources: $(rxe_top_DIR)/power_sources.toml $(rxe_top_DIR)/partition_sources.toml
	$(call power_sources_run,--check)

# The engine floorplan writes where its memories stand
$(rxe_engine_DIR)/memories.tcl: $(rxe_engine_DIR)/floorplan.odb ;

# Pictures
define image_rule
$$($(1)_DIR)/$(2).png: $$($(1)_DIR)/$(2).odb $(LAYOUT_SCRIPTS)/image.tcl
	$(call layout_env,$(1)) STAGE=$(2) QT_QPA_PLATFORM=offscreen $$(OPENROAD) -no_init -exit $(LAYOUT_SCRIPTS)/image.tcl \
	    > $$($(1)_DIR)/logs/$(2).image.log 2>&1
endef
$(foreach level,$(LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call image_rule,$(level),$(stage)))))

# Floorplan and scan check of each level, at the floorplan and once placed
FLOORPLAN_CHECK := checks/floorplan_check.tcl
floorplan_check_run = $(call layout_env,$(1)) DEF=$($(1)_DIR)/$(2).def CHECK_STAGE=$(3) LIMITS=signoff/$(1).limits.toml \
    $(OPENROAD) -no_init -exit $(FLOORPLAN_CHECK) 2>&1 | grep -E '^(check|PASS|FAIL|Error)'

.PHONY: FORCE layout layout-engine layout-top images check-floorplan check-floorplan-engine check-floorplan-top check-floorplan-bad \
    $(foreach stage,floorplan power scan place cts route balance final gds,$(stage)-engine $(stage)-top) views-engine
FORCE:

$(foreach stage,floorplan power scan cts route final,$(eval $(stage)-engine: $(rxe_engine_DIR)/$(stage).odb))
$(foreach stage,floorplan power scan cts route balance final,$(eval $(stage)-top: $(rxe_top_DIR)/$(stage).odb))
place-engine: $(rxe_engine_DIR)/placed.odb
place-top: $(rxe_top_DIR)/placed.odb
gds-engine: $(rxe_engine_DIR)/final.gds
gds-top: $(rxe_top_DIR)/final.gds
views-engine: $(ENGINE_VIEW_DIR)/rxe_engine.lef $(ENGINE_VIEW_LIBS) $(ENGINE_VIEW_CLOCKS)
layout-engine: gds-engine views-engine
layout-top: gds-top
layout: layout-engine layout-top
images: $(foreach level,$(LEVELS),$(foreach stage,floorplan power placed final,$($(level)_DIR)/$(stage).png))

check-floorplan-engine: $(rxe_engine_DIR)/placed.odb $(FLOORPLAN_CHECK)
	$(call floorplan_check_run,rxe_engine,scan,floorplan)
	$(call floorplan_check_run,rxe_engine,placed,placed)

check-floorplan-top: $(rxe_top_DIR)/placed.odb $(FLOORPLAN_CHECK)
	$(call floorplan_check_run,rxe_top,scan,floorplan)
	$(call floorplan_check_run,rxe_top,placed,placed)

check-floorplan: check-floorplan-engine check-floorplan-top

# The check must fail on deliberately bad copies of both levels' layouts
FLOORPLAN_BAD := tests/cases/floorplan_bad
check-floorplan-bad: $(rxe_engine_DIR)/placed.odb $(rxe_top_DIR)/placed.odb $(FLOORPLAN_CHECK)
	python3 $(FLOORPLAN_BAD)/make_cases.py $(rxe_engine_DIR) $(rxe_top_DIR) $(BUILD)/floorplan_bad
	$(call layout_env,rxe_engine) OPENROAD=$(OPENROAD) $(FLOORPLAN_BAD)/run_cases.sh rxe_engine $(BUILD)/floorplan_bad
	$(call layout_env,rxe_top) OPENROAD=$(OPENROAD) $(FLOORPLAN_BAD)/run_cases.sh rxe_top $(BUILD)/floorplan_bad
