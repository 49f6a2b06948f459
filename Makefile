# ============================================================================
# Makefile : Kampar-MXU implementation flow
# ============================================================================

THREADS  ?= 4
PYTHON   ?= python3
PLATFORM ?= $(FLOW_HOME)/platforms/asap7
BUILD    := build
TECH     := $(BUILD)/tech

export THREADS

empty :=
space := $(empty) $(empty)
comma := ,

include tools/tools.mk
-include $(TECH)/tech.mk

.PHONY: all tech ci-flow clean-tech
all: kampar_mxu-place

# ----------------------------------------------------------------------------
# Technology set-up
# ----------------------------------------------------------------------------

TECH_FILES := $(TECH)/tech.tcl $(TECH)/rc.tcl $(TECH)/tech.mk $(TECH)/synth_dont_use.txt

tech: $(TECH_FILES)

$(TECH_FILES) &: flow/setup/make_tech.py
	@$(PYTHON) flow/stage.py --name tech --stamp $(TECH)/stamps/tech.sha --log $(TECH)/make_tech.log \
	    --inputs flow/setup/make_tech.py --outputs $(TECH_FILES) --settings "$(PLATFORM)" \
	    -- $(PYTHON) flow/setup/make_tech.py --platform $(PLATFORM) --out $(TECH)

clean-tech:
	rm -rf $(TECH)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# RTL lists come from each level's design description. RTL_<level> replaces
# one, and RTL_EXTRA adds files, for a trial run.
rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)

KIND_mxu_partition   := partition
KIND_kampar_mxu      := top
BLOCKS_mxu_partition :=
BLOCKS_kampar_mxu    := mxu_partition
MARGIN_SYNTH         := 167

COMMON_SCRIPTS := flow/scripts/common.tcl $(TECH_FILES) flow/constraints/common.sdc

# Stage runner: name, inputs, outputs, command
define run_stage
	@$(PYTHON) flow/stage.py --name $(LEVEL)/$(1) --stamp $(DIR)/stamps/$(1).sha --log $(DIR)/logs/$(1).log \
	    --inputs $(2) --outputs $(3) --settings "THREADS=$(THREADS)" -- \
	    env LEVEL=$(LEVEL) LEVEL_DIR=$(DIR) TECH_DIR=$(TECH) THREADS=$(THREADS) \
	    BLOCK_LEFS="$(BLOCK_LEFS)" BLOCK_LIBS="$(BLOCK_LIBS)" BLACK_BOXES="$(BLOCKS)" \
	    RTL_FILES="$(RTL)" SDC=$(SDC) SYNTH_MARGIN=$(MARGIN_SYNTH) $(4)
endef

define level_rules
$(BUILD)/$(1)/%: LEVEL := $(1)
$(BUILD)/$(1)/%: DIR := $(BUILD)/$(1)
$(BUILD)/$(1)/%: KIND := $(KIND_$(1))
$(BUILD)/$(1)/%: BLOCKS := $(BLOCKS_$(1))
$(BUILD)/$(1)/%: BLOCK_LEFS := $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/views/$(b).lef)
$(BUILD)/$(1)/%: BLOCK_LIBS := $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/views/$(b)_SS.lib)
$(BUILD)/$(1)/%: RTL = $$(or $$(RTL_$(1)),$$(call rtl_files,$(1)),$$(error no RTL list in designs/$(1).json)) $$(RTL_EXTRA)
$(BUILD)/$(1)/%: SDC := flow/constraints/$(1).func.sdc

SDC_$(1) := flow/constraints/$(1).func.sdc flow/constraints/$(1).shift.sdc
VIEWS_$(1) := $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/views/$(b).lef $(BUILD)/$(b)/views/$(b)_SS.lib)

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-scan $(1)-gpl $(1)-place $(1)-views $(1)-checks
$(1)-synth:     $(BUILD)/$(1)/reports/1_synth_timing.rpt
$(1)-floorplan: $(BUILD)/$(1)/2_1_floorplan.odb
$(1)-pdn:       $(BUILD)/$(1)/2_2_pdn.odb
$(1)-scan:      $(BUILD)/$(1)/2_3_scan.odb
$(1)-gpl:       $(BUILD)/$(1)/3_1_gpl.odb
$(1)-place:     $(BUILD)/$(1)/3_2_place.odb
$(1)-views:     $(BUILD)/$(1)/views/$(1).lef
$(1)-checks:    $(BUILD)/$(1)/reports/checks_func.rpt $(BUILD)/$(1)/reports/checks_shift.rpt $(BUILD)/$(1)/reports/check_floorplan.rpt

$(BUILD)/$(1)/1_synth.v: $$(or $$(RTL_$(1)),$$(call rtl_files,$(1))) $$(RTL_EXTRA) tools/synth.tcl $(TECH_FILES) $$(SDC_$(1)) flow/constraints/common.sdc $$(VIEWS_$(1))
	$$(call run_stage,1_synth,$$^,$$@,$$(SYNTHESIS))

$(BUILD)/$(1)/1_synth_scan.v: $(BUILD)/$(1)/1_synth.v flow/scripts/synth_scan.tcl flow/scripts/scan.tcl $(COMMON_SCRIPTS) flow/settings/$(1).tcl $$(SDC_$(1)) $$(VIEWS_$(1))
	$$(call run_stage,1_synth_scan,$$^,$$@,$$(LAYOUT) flow/scripts/synth_scan.tcl)

$(BUILD)/$(1)/reports/1_synth_timing.rpt: $(BUILD)/$(1)/1_synth_scan.v $(BUILD)/$(1)/1_synth.v tools/synth_timing.tcl $(TECH_FILES) $$(SDC_$(1)) $$(VIEWS_$(1))
	$$(call run_stage,1_synth_timing,$$^,$$@,$$(SYNTH_TIMING))

$(BUILD)/$(1)/2_1_floorplan.odb: $(BUILD)/$(1)/1_synth.v flow/scripts/floorplan_$(KIND_$(1)).tcl $(COMMON_SCRIPTS) flow/settings/$(1).tcl $$(SDC_$(1)) $$(VIEWS_$(1))
	$$(call run_stage,2_1_floorplan,$$^,$$@,$$(LAYOUT) flow/scripts/floorplan_$(KIND_$(1)).tcl)

$(BUILD)/$(1)/2_2_pdn.odb: $(BUILD)/$(1)/2_1_floorplan.odb flow/scripts/pdn_$(KIND_$(1)).tcl $(COMMON_SCRIPTS) flow/settings/$(1).tcl $$(VIEWS_$(1))
	$$(call run_stage,2_2_pdn,$$^,$$@,$$(LAYOUT) flow/scripts/pdn_$(KIND_$(1)).tcl)

$(BUILD)/$(1)/2_3_scan.odb: $(BUILD)/$(1)/2_2_pdn.odb flow/scripts/scan_swap.tcl flow/scripts/scan.tcl $(COMMON_SCRIPTS) flow/settings/$(1).tcl $$(VIEWS_$(1))
	$$(call run_stage,2_3_scan,$$^,$$@,$$(LAYOUT) flow/scripts/scan_swap.tcl)

$(BUILD)/$(1)/3_1_gpl.odb: $(BUILD)/$(1)/2_3_scan.odb flow/scripts/global_place.tcl flow/scripts/scan.tcl $(COMMON_SCRIPTS) flow/settings/$(1).tcl $$(SDC_$(1)) $$(VIEWS_$(1))
	$$(call run_stage,3_1_gpl,$$^,$$@ $(BUILD)/$(1)/3_1_gpl.def,$$(LAYOUT) flow/scripts/global_place.tcl)

$(BUILD)/$(1)/3_2_place.odb: $(BUILD)/$(1)/3_1_gpl.odb flow/scripts/place.tcl $(COMMON_SCRIPTS) flow/settings/$(1).tcl $$(SDC_$(1)) $$(VIEWS_$(1))
	$$(call run_stage,3_2_place,$$^,$$@ $(BUILD)/$(1)/3_2_place.def,$$(LAYOUT) flow/scripts/place.tcl)

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/3_2_place.odb flow/scripts/views.tcl $(COMMON_SCRIPTS) flow/settings/$(1).tcl $$(SDC_$(1))
	$$(call run_stage,views_SS,$$^,$$@ $(BUILD)/$(1)/views/$(1)_SS.lib,env VIEW_CORNER=SS VIEW_STAGE=3_2_place $$(LAYOUT) flow/scripts/views.tcl)

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/3_2_place.odb flow/scripts/views.tcl $(COMMON_SCRIPTS) flow/settings/$(1).tcl $$(SDC_$(1))
	$$(call run_stage,views_$$*,$$^,$$@,env VIEW_CORNER=$$* VIEW_STAGE=3_2_place $$(LAYOUT) flow/scripts/views.tcl)

$(BUILD)/$(1)/reports/checks_%.rpt: $(BUILD)/$(1)/3_1_gpl.odb flow/scripts/checks.tcl $(COMMON_SCRIPTS) flow/settings/$(1).tcl $$(SDC_$(1)) $$(VIEWS_$(1))
	$$(call run_stage,checks_$$*,$$^,$$@,env CHECK_MODE=$$* CHECK_STAGE=3_1_gpl $$(LAYOUT) flow/scripts/checks.tcl)

$(BUILD)/$(1)/reports/check_floorplan.rpt: $(BUILD)/$(1)/3_1_gpl.odb flow/check_floorplan.tcl $(COMMON_SCRIPTS) flow/settings/$(1).tcl $$(VIEWS_$(1))
	$$(call run_stage,check_floorplan,$$^,$$@,env CHECK_STAGE=3_1_gpl $$(LAYOUT) flow/check_floorplan.tcl)

$(BUILD)/$(1)/eq/in/ref.v: $$(or $$(RTL_$(1)),$$(call rtl_files,$(1))) $$(RTL_EXTRA) $(TECH_FILES) $$(VIEWS_$(1))
	$$(call run_stage,eq_ref,$$^,$$@,$$(REFERENCE) --top $(1) $$(addprefix --lib ,$$(LIBS_SS) $$(MACRO_LIBS) $$(BLOCK_LIBS)) $$(addprefix --blackbox ,$$(BLOCKS)) -o $$@ $$(RTL))

$(BUILD)/$(1)/eq/in/net.v: $(BUILD)/$(1)/3_1_gpl.odb flow/scripts/netlist.tcl $(COMMON_SCRIPTS) flow/settings/$(1).tcl $$(VIEWS_$(1))
	$$(call run_stage,eq_netlist,$$^,$$@,env NETLIST_STAGE=3_1_gpl NETLIST_OUT=$$@ $$(LAYOUT) flow/scripts/netlist.tcl)

$(BUILD)/$(1)/eq/report.json: $(BUILD)/$(1)/eq/in/ref.v $(BUILD)/$(1)/eq/in/net.v
	$$(file > $(BUILD)/$(1)/eq/job.yaml,$$(call equivalence_job,$(1),$$(realpath $$(LIBS_SS) $$(MACRO_LIBS) $$(BLOCK_LIBS))))
	$$(call run_stage,equivalence,$$^ $(BUILD)/$(1)/eq/job.yaml,$$@,sh -c 'cd $$(realpath $(BUILD)/$(1)/eq) && $$(EQUIVALENCE) job.yaml')

.PHONY: $(1)-equiv $(1)-early
$(1)-equiv: $(BUILD)/$(1)/eq/report.json

# Constraints and taps of the globally placed level, judged by sign-off.
$(1)-early: $(BUILD)/$(1)/3_1_gpl.odb $$(foreach b,$(BLOCKS_$(1)),$(BUILD)/$$(b)/views/$$(b)_TT.lib $(BUILD)/$$(b)/views/$$(b)_FF.lib)
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/3_1_gpl.def

.PHONY: clean-$(1)
clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

$(foreach level,mxu_partition kampar_mxu,$(eval $(call level_rules,$(level))))

# The slow model is written beside the abstract.
$(BUILD)/mxu_partition/views/mxu_partition_SS.lib: $(BUILD)/mxu_partition/views/mxu_partition.lef
	@test -f $@

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The partition through global placement, with its structural checks and the
# proof of its netlist against the RTL.
ci-flow: mxu_partition-synth mxu_partition-checks mxu_partition-equiv

# Every check of continuous integration, ending in a pass and fail count
.PHONY: test
test:
	tests/run_all.sh
