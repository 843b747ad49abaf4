# Durance-RXE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
THREADS ?= 8
POSITIONS ?= 192
LEVELS := rxe_engine rxe_top

# Technology set-up, generated from the installed kit
TECH_DIR := $(BUILD)/tech
TECH_MK := $(TECH_DIR)/tech.mk
CELL_LISTS := $(wildcard flow/cells/*.txt)

# Sources and settings of each level
RTL_FILES := $(wildcard rtl/*/*.sv rtl/*.f)
rxe_engine_LIST := rtl/engine_files.f
rxe_top_LIST := rtl/files.f
rxe_engine_SOURCES ?= $(if $(wildcard $(rxe_engine_LIST)),-f $(rxe_engine_LIST),$(sort $(wildcard rtl/common/*_pkg.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv rtl/engine/*.sv)))
rxe_top_SOURCES ?= $(if $(wildcard $(rxe_top_LIST)),-f $(rxe_top_LIST),$(sort $(wildcard rtl/common/*_pkg.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv rtl/engine/*.sv rtl/top/*.sv)))
rxe_engine_PARAMETERS := POSITIONS=$(POSITIONS)
rxe_top_PARAMETERS :=
rxe_engine_DIR ?= $(BUILD)/rxe_engine
rxe_top_DIR ?= $(BUILD)/rxe_top

# Constraints by level and mode: constraints/LEVEL.MODE.sdc, with MODE func,
# shift or flow (functional clocks, scan_en and test_mode free)
MODES := func shift flow

# A release compares its figures with the committed record, and the sign-off
# command refuses to renew the record in the same run, so stop before layout
ifneq ($(and $(SIGNOFF_RELEASE),$(SIGNOFF_RECORD)),)
$(error SIGNOFF_RELEASE and SIGNOFF_RECORD can't be set together: renew runs/signoff.csv in a run of its own, commit it, then run the release)
endif

.PHONY: all tech synth synth-engine synth-top equivalence-engine help ci signoff
all: synth

# Integration checks, as CI runs them
ci:
	bash checks/ci.sh

# Both levels from synthesis to GDS, the partition and its views first and
# the top on them, then a whole sign-off run of each level and the project's
# own checks (checks/signoff.sh)
signoff: layout check-power-sources
	bash checks/signoff.sh

help:
	@echo "make tech            technology set-up in $(TECH_DIR)"
	@echo "make synth-engine    $(rxe_engine_DIR)/synth.v (POSITIONS=$(POSITIONS))"
	@echo "make synth-top       $(rxe_top_DIR)/synth.v, partitions as boxes"
	@echo "make equivalence-engine  engine netlist against its RTL"
	@echo "make ci              the integration checks of CI"
	@echo "make layout          both levels to GDS, the partition's views first"
	@echo "make power-sources   the top's bump feed points into its sign-off configuration"
	@echo "make signoff         both levels to GDS, then a sign-off run of each"

tech: $(TECH_MK)

$(TECH_MK): flow/tech/make_tech.tcl $(CELL_LISTS)
	tclsh flow/tech/make_tech.tcl $(TECH_DIR) flow/cells

-include $(TECH_MK)
export TECH_LEF CELL_LEFS MACRO_LEFS CELL_GDS SLOW_LIBS FAST_LIBS TYPICAL_LIBS TECH_TCL TRACKS_TCL RC_TCL CELL_LIST_DIR THREADS

synth: synth-engine synth-top
synth-engine: $(rxe_engine_DIR)/synth.v
synth-top: $(rxe_top_DIR)/synth.v

include tools/tools.mk
include tools/checks.mk
include flow/layout.mk
include flow/report.mk
include flow/handoff.mk
include checks/own.mk
