# ============================================================================
# Makefile : Kampar-MXU implementation flow
# ============================================================================

THREADS  ?= 4
PYTHON   ?= python3
PLATFORM ?= $(FLOW_HOME)/platforms/asap7
BUILD    := build
TECH     := $(BUILD)/tech

# Kit files read by the back end beyond the generated set-up
RCX_RULES  := $(PLATFORM)/rcx_patterns.rules
LAYER_MAP  := $(PLATFORM)/KLayout/asap7.lyt
CELL_GDS    = $(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_L_*.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_*.gds)

# Memories with no layout of their own stay empty cells in the GDS
GDS_ALLOW_EMPTY := fake.*

# Stage of the partition from which its views are written
VIEW_STAGE ?= final

export THREADS

empty :=
space := $(empty) $(empty)
comma := ,

include tools/tools.mk
-include $(TECH)/tech.mk

.PHONY: all tech ci-flow clean-tech
all: handoff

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

# Include folders of a level's RTL. The headers in them and beside the RTL
# files are inputs of the stages that read the RTL.
rtl_include = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' designs/$(1).json 2>/dev/null)
rtl_headers = $(sort $(foreach folder,$(call rtl_include,$(1)) $(patsubst %/,%,$(dir $(call rtl_files,$(1)))),$(wildcard $(folder)/*.svh $(folder)/*.vh)))

# The base tile and its derivative with 256 accumulator rows
LEVELS := mxu_partition kampar_mxu mxu_partition_r256 kampar_mxu_r256

KIND_mxu_partition        := partition
KIND_kampar_mxu           := top
KIND_mxu_partition_r256   := partition
KIND_kampar_mxu_r256      := top
BLOCKS_mxu_partition      :=
BLOCKS_kampar_mxu         := mxu_partition
BLOCKS_mxu_partition_r256 :=
BLOCKS_kampar_mxu_r256    := mxu_partition_r256

# Tiles, each the top of one product. TILE picks the product of the own
# checks, make ci-flow and make signoff-tile: the base unless named.
TILES          := $(foreach level,$(LEVELS),$(if $(filter top,$(KIND_$(level))),$(level)))
BASE_TILE      := kampar_mxu
TILE           ?= $(BASE_TILE)
TILE_PARTITION := $(BLOCKS_$(TILE))
ifeq ($(filter $(TILE),$(TILES)),)
$(error TILE=$(TILE) is none of the tiles $(TILES))
endif

# Stage margins at SS as shares of the clock period, from the requirements:
# after synthesis, placement, clock tree and route. Stages take their bars
# from the period that the constraints give, so a grade moves them all.
STAGE_SHARES         := synthesis=0.15 placement=0.10 clock_tree=0.05 route=0

COMMON_SCRIPTS := flow/scripts/common.tcl flow/scripts/spares.tcl $(TECH_FILES) flow/constraints/common.sdc

# Stage runner: name, inputs, outputs, command
define run_stage
	@$(PYTHON) flow/stage.py --name $(or $(STAGE_GROUP),$(LEVEL))/$(1) --stamp $(DIR)/stamps/$(1).sha --log $(DIR)/logs/$(1).log \
	    --inputs $(2) --outputs $(3) --settings "THREADS=$(THREADS) STAGE_SHARES=$(STAGE_SHARES)" -- \
	    env LEVEL=$(LEVEL) LEVEL_DIR=$(DIR) TECH_DIR=$(TECH) THREADS=$(THREADS) \
	    BLOCK_LEFS="$(BLOCK_LEFS)" BLOCK_LIBS="$(BLOCK_LIBS)" BLACK_BOXES="$(BLOCKS)" \
	    RTL_FILES="$(RTL)" $(if $(RTL_INCLUDE),RTL_INCLUDE="$(RTL_INCLUDE)") SDC=$(SDC) STAGE_SHARES="$(STAGE_SHARES)" $(4)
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
$(BUILD)/$(1)/%: RTL_INCLUDE := $(call rtl_include,$(1))

SDC_$(1) := flow/constraints/$(1).func.sdc flow/constraints/$(1).shift.sdc
VIEWS_$(1) := $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/views/$(b).lef $(BUILD)/$(b)/views/$(b)_SS.lib)
CORNER_VIEWS_$(1) := $$(VIEWS_$(1)) $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/views/$(b)_FF.lib)
ALL_VIEWS_$(1) := $$(CORNER_VIEWS_$(1)) $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/views/$(b)_TT.lib)
BLOCK_GDS_$(1) := $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/final.gds)

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-scan $(1)-gpl $(1)-place $(1)-views $(1)-checks $(1)-synth-buffers
$(1)-synth:     $(BUILD)/$(1)/reports/1_synth_timing.rpt
$(1)-synth-buffers: $(BUILD)/$(1)/reports/check_synth_buffers.rpt
$(1)-floorplan: $(BUILD)/$(1)/2_1_floorplan.odb
$(1)-pdn:       $(BUILD)/$(1)/2_2_pdn.odb
$(1)-scan:      $(BUILD)/$(1)/2_3_scan.odb
$(1)-gpl:       $(BUILD)/$(1)/3_1_gpl.odb
$(1)-place:     $(BUILD)/$(1)/3_2_place.odb
$(1)-views:     $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1)_TT.lib $(BUILD)/$(1)/views/$(1)_FF.lib
$(1)-checks:    $(BUILD)/$(1)/reports/checks_func.rpt $(BUILD)/$(1)/reports/checks_shift.rpt $(BUILD)/$(1)/reports/check_floorplan.rpt

$(BUILD)/$(1)/1_synth.v: $$(or $$(RTL_$(1)),$$(call rtl_files,$(1))) $$(RTL_EXTRA) $(call rtl_headers,$(1)) tools/synth.tcl tools/synth_margin.tcl $(TECH_FILES) $$(SDC_$(1)) flow/constraints/common.sdc $$(VIEWS_$(1))
	$$(call run_stage,1_synth,$$^,$$@,$$(SYNTHESIS))

$(BUILD)/$(1)/1_synth_scan.v: $(BUILD)/$(1)/1_synth.v flow/scripts/synth_scan.tcl flow/scripts/scan.tcl $(COMMON_SCRIPTS) flow/settings/$(1).tcl $$(SDC_$(1)) $$(VIEWS_$(1))
	$$(call run_stage,1_synth_scan,$$^,$$@,$$(LAYOUT) flow/scripts/synth_scan.tcl)

$(BUILD)/$(1)/reports/1_synth_timing.rpt: $(BUILD)/$(1)/1_synth_scan.v $(BUILD)/$(1)/1_synth.v tools/synth_timing.tcl tools/synth_margin.tcl $(TECH_FILES) $$(SDC_$(1)) $$(VIEWS_$(1))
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

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/$(VIEW_STAGE).odb flow/scripts/views.tcl $(COMMON_SCRIPTS) flow/settings/$(1).tcl $$(SDC_$(1)) $$(ALL_VIEWS_$(1))
	$$(call run_stage,views_SS,$$^,$$@ $(BUILD)/$(1)/views/$(1)_SS.lib,env VIEW_CORNER=SS VIEW_STAGE=$(VIEW_STAGE) $$(LAYOUT) flow/scripts/views.tcl)

# The slow model is written beside the abstract.
$(BUILD)/$(1)/views/$(1)_SS.lib: $(BUILD)/$(1)/views/$(1).lef
	@test -f $$@

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/$(VIEW_STAGE).odb flow/scripts/views.tcl $(COMMON_SCRIPTS) flow/settings/$(1).tcl $$(SDC_$(1)) $$(ALL_VIEWS_$(1))
	$$(call run_stage,views_$$*,$$^,$$@,env VIEW_CORNER=$$* VIEW_STAGE=$(VIEW_STAGE) $$(LAYOUT) flow/scripts/views.tcl)

# ----------------------------------------------------------------------------
# Back end: clock tree, routing, fill, ECO, final views and GDS
# ----------------------------------------------------------------------------

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-fill $(1)-eco $(1)-final $(1)-gds
$(1)-cts:       $(BUILD)/$(1)/4_1_cts.odb
$(1)-grt:       $(BUILD)/$(1)/5_1_grt.odb
$(1)-route:     $(BUILD)/$(1)/5_2_route.odb
$(1)-fill:      $(BUILD)/$(1)/5_3_fill.odb
$(1)-eco:       $(BUILD)/$(1)/6_1_eco.odb
$(1)-final:     $(BUILD)/$(1)/final.def
$(1)-gds:       $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/reports/final.png

BACK_END_$(1) := $(COMMON_SCRIPTS) flow/settings/$(1).tcl $$(SDC_$(1)) $$(CORNER_VIEWS_$(1))

$(BUILD)/$(1)/4_1_cts.odb: $(BUILD)/$(1)/3_2_place.odb flow/scripts/cts.tcl $$(BACK_END_$(1))
	$$(call run_stage,4_1_cts,$$^,$$@ $(BUILD)/$(1)/4_1_cts.def,$$(LAYOUT) flow/scripts/cts.tcl)

$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/4_1_cts.odb flow/scripts/global_route.tcl $$(BACK_END_$(1))
	$$(call run_stage,5_1_grt,$$^,$$@ $(BUILD)/$(1)/5_1_grt.def,$$(LAYOUT) flow/scripts/global_route.tcl)

$(BUILD)/$(1)/5_2_route.odb: $(BUILD)/$(1)/5_1_grt.odb flow/scripts/detail_route.tcl $$(BACK_END_$(1))
	$$(call run_stage,5_2_route,$$^,$$@ $(BUILD)/$(1)/5_2_route.def,$$(LAYOUT) flow/scripts/detail_route.tcl)

$(BUILD)/$(1)/5_3_fill.odb: $(BUILD)/$(1)/5_2_route.odb flow/scripts/fill.tcl $$(BACK_END_$(1))
	$$(call run_stage,5_3_fill,$$^,$$@ $(BUILD)/$(1)/5_3_fill.def,$$(LAYOUT) flow/scripts/fill.tcl)

$(BUILD)/$(1)/6_1_eco.odb: $(BUILD)/$(1)/5_3_fill.odb flow/scripts/eco.tcl $(RCX_RULES) $$(BACK_END_$(1))
	$$(call run_stage,6_1_eco,$$^,$$@ $(BUILD)/$(1)/6_1_eco.def,env RCX_RULES=$(RCX_RULES) $$(LAYOUT) flow/scripts/eco.tcl)

FINAL_$(1) := $(foreach f,odb def v spef sdc,$(BUILD)/$(1)/final.$(f))
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/6_1_eco.odb flow/scripts/final.tcl $(RCX_RULES) $$(BACK_END_$(1))
	$$(call run_stage,final,$$^,$$(FINAL_$(1)),env RCX_RULES=$(RCX_RULES) $$(LAYOUT) flow/scripts/final.tcl)

$(foreach f,def v spef sdc,$(BUILD)/$(1)/final.$(f)): $(BUILD)/$(1)/final.odb
	@test -f $$@

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/scripts/merge_gds.py $(TECH_FILES) $(LAYER_MAP) $$(BLOCK_GDS_$(1)) $$(VIEWS_$(1))
	$$(call run_stage,gds,$$^,$$@,$$(STREAM) flow/scripts/merge_gds.py --top $(1) --def $(BUILD)/$(1)/final.def \
	    --layer-map $(LAYER_MAP) --lef $$(TECH_LEF) $$(CELL_LEFS) $$(MACRO_LEFS) $$(BLOCK_LEFS) \
	    --gds $$(BLOCK_GDS_$(1)) $$(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $$@)

$(BUILD)/$(1)/reports/final.png: $(BUILD)/$(1)/final.def flow/scripts/picture.tcl $(TECH_FILES) $$(VIEWS_$(1))
	$$(call run_stage,picture,$$^,$$@,env PICTURE_DEF=$(BUILD)/$(1)/final.def PICTURE_PNG=$$@ $$(PICTURE) flow/scripts/picture.tcl)

$(BUILD)/$(1)/reports/checks_%.rpt: $(BUILD)/$(1)/3_1_gpl.odb flow/scripts/checks.tcl $(COMMON_SCRIPTS) flow/settings/$(1).tcl $$(SDC_$(1)) $$(VIEWS_$(1))
	$$(call run_stage,checks_$$*,$$^,$$@,env CHECK_MODE=$$* CHECK_STAGE=3_1_gpl $$(LAYOUT) flow/scripts/checks.tcl)

$(BUILD)/$(1)/reports/check_floorplan.rpt: $(BUILD)/$(1)/3_1_gpl.odb flow/check_floorplan.tcl $(COMMON_SCRIPTS) flow/settings/$(1).tcl $$(VIEWS_$(1))
	$$(call run_stage,check_floorplan,$$^,$$@,env CHECK_STAGE=3_1_gpl $$(LAYOUT) flow/check_floorplan.tcl)

# Nets that synthesis times as buffered, against what placement built. The
# list is written beside the netlist.
$(BUILD)/$(1)/reports/1_synth_layout_nets.rpt: $(BUILD)/$(1)/1_synth.v
	@test -f $$@

$(BUILD)/$(1)/reports/check_synth_buffers.rpt: $(BUILD)/$(1)/3_2_place.odb $(BUILD)/$(1)/reports/1_synth_layout_nets.rpt flow/checks/synth_buffers.tcl $(COMMON_SCRIPTS) flow/settings/$(1).tcl $$(SDC_$(1)) $$(VIEWS_$(1))
	$$(call run_stage,check_synth_buffers,$$^,$$@,$$(LAYOUT) flow/checks/synth_buffers.tcl)

$(BUILD)/$(1)/eq/in/ref.v: $$(or $$(RTL_$(1)),$$(call rtl_files,$(1))) $$(RTL_EXTRA) $(call rtl_headers,$(1)) $(TECH_FILES) $$(VIEWS_$(1))
	$$(call run_stage,eq_ref,$$^,$$@,$$(REFERENCE) --top $(1) $$(addprefix --lib ,$$(LIBS_SS) $$(MACRO_LIBS) $$(BLOCK_LIBS)) $$(addprefix --blackbox ,$$(BLOCKS)) $$(addprefix -I ,$$(RTL_INCLUDE)) -o $$@ $$(RTL))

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

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# A level's design name, where a check runs on a copy in a folder of its own
design_of = $(or $(DESIGN_$(1)),$(1))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Feed points of a tile's drop analysis, from its routed M9 straps. The
# file is committed and written again whenever the layout changes.
#
# Static drop of a tile on one stage's grid, from the bumps of its outline,
# before routing: make kampar_mxu-grid-drop GRID_DROP_STAGE=2_2_pdn. With
# GRID_DROP_CELLS=1 the top's own placed cells draw their computed power too.
# Each tile reads its own settings, so a partition's charge is that of its
# master's name there.
GRID_DROP_STAGE ?= 2_2_pdn
GRID_DROP_CELLS ?= 0

define tile_rules
.PHONY: $(1)-sources $(1)-grid-drop
$(1)-sources: signoff/$(1).sources.toml

signoff/$(1).sources.toml: LEVEL := $(1)
signoff/$(1).sources.toml: DIR := $(BUILD)/$(1)
signoff/$(1).sources.toml: BLOCKS := $(BLOCKS_$(1))
signoff/$(1).sources.toml: BLOCK_LEFS := $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/views/$(b).lef)
signoff/$(1).sources.toml: BLOCK_LIBS := $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/views/$(b)_SS.lib)
signoff/$(1).sources.toml: $(BUILD)/$(1)/final.odb flow/scripts/bump_sources.tcl flow/scripts/bumps.tcl $(COMMON_SCRIPTS) flow/settings/$(1).tcl
	$$(call run_stage,sources,$$^,$$@,env SOURCES_OUT=$$@ $$(LAYOUT) flow/scripts/bump_sources.tcl)

$(1)-grid-drop: $(BUILD)/$(1)/$(GRID_DROP_STAGE).odb $$(ALL_VIEWS_$(1)) flow/checks/grid_drop.tcl flow/scripts/bumps.tcl
	@env $$(call check_env,$(1)) BLACK_BOXES="$(BLOCKS_$(1))" CHECK_DB=$(BUILD)/$(1)/$(GRID_DROP_STAGE).odb \
	    GRID_DROP_CELLS=$$(GRID_DROP_CELLS) GRID_DROP_REPORT=$(BUILD)/$(1)/reports/grid_drop_$(GRID_DROP_STAGE).rpt \
	    $$(LAYOUT) flow/checks/grid_drop.tcl > $(BUILD)/$(1)/logs/grid_drop_$(GRID_DROP_STAGE).log 2>&1; \
	    status=$$$$?; cat $(BUILD)/$(1)/reports/grid_drop_$(GRID_DROP_STAGE).rpt 2>/dev/null; \
	    [ $$$$status -eq 0 ] || { tail -n 5 $(BUILD)/$(1)/logs/grid_drop_$(GRID_DROP_STAGE).log; exit 1; }
endef

$(foreach tile,$(TILES),$(eval $(call tile_rules,$(tile))))

# Hand-off views of every level, gathered under build/handoff/LEVEL: GDS,
# LEF, Liberty per corner, the routed netlist, SPEF per corner and the
# constraints of each mode. The kit has one set of extraction rules, so the
# SPEF of every corner is the same extraction under the corner's name.
HANDOFF   := $(BUILD)/handoff
CORNERS   := SS TT FF
MODES     := func shift

define handoff_rules
HANDOFF_$(1) := $(HANDOFF)/$(1)/$(2).gds $(HANDOFF)/$(1)/$(2).lef $(HANDOFF)/$(1)/$(2).v \
    $(foreach c,$(CORNERS),$(HANDOFF)/$(1)/$(2)_$(c).lib $(HANDOFF)/$(1)/$(2)_$(c).spef) \
    $(foreach m,$(MODES),$(HANDOFF)/$(1)/$(2).$(m).sdc)

$(HANDOFF)/$(1)/$(2).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(2).v: $(BUILD)/$(1)/final.v
	@mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(2).lef: $(BUILD)/$(1)/views/$(2).lef
	@mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(2)_%.lib: $(BUILD)/$(1)/views/$(2)_%.lib
	@mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(2)_%.spef: $(BUILD)/$(1)/final.spef
	@mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(2).%.sdc: $(BUILD)/$(1)/final.odb flow/scripts/handoff_sdc.tcl $$(BACK_END_$(2))
	@mkdir -p $$(@D)
	$$(call run_stage,handoff_$$*,$$^,$$@,env HANDOFF_MODE=$$* HANDOFF_SDC=$$@ $$(LAYOUT) flow/scripts/handoff_sdc.tcl)

.PHONY: $(1)-handoff
$(1)-handoff: $$(HANDOFF_$(1))
endef

define handoff_level
$(HANDOFF)/$(1)/%: LEVEL := $(1)
$(HANDOFF)/$(1)/%: DIR := $(BUILD)/$(1)
$(if $(BLOCKS_$(1)),$(HANDOFF)/$(1)/%: BLOCKS := $(BLOCKS_$(1)))
$(if $(BLOCKS_$(1)),$(HANDOFF)/$(1)/%: BLOCK_LEFS := $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/views/$(b).lef))
$(if $(BLOCKS_$(1)),$(HANDOFF)/$(1)/%: BLOCK_LIBS := $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/views/$(b)_SS.lib))
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level),$(call design_of,$(level)))))

.PHONY: handoff
handoff: $(addsuffix -handoff,$(LEVELS))

# One product's partition and tile to GDS, the partition first since the
# tile is built on its views, their hand-off views, one whole sign-off run a
# level and the product's own checks. Every sign-off run and own check runs,
# and the target fails if any failed. make signoff does this for the base and
# then the derivative, and a product whose build stops leaves the other's
# results standing.
OWN_CHECKS ?=

.PHONY: signoff signoff-tile
# SIGNOFF_FLAGS=--record writes the figures of each run to runs/signoff.csv
SIGNOFF_FLAGS ?=

# Targets that build a level for sign-off
signoff_build = $(1)-gds $(if $(filter top,$(KIND_$(1))),$(1)-sources,$(1)-views) $(1)-synth $(1)-synth-buffers $(1)-checks

signoff-tile:
	$(MAKE) $(call signoff_build,$(TILE_PARTITION))
	$(MAKE) $(call signoff_build,$(TILE))
	$(MAKE) $(TILE_PARTITION)-handoff $(TILE)-handoff
	@status=0; \
	signoff run signoff/$(TILE_PARTITION).toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(TILE).toml $(SIGNOFF_FLAGS) || status=1; \
	$(if $(TILE_OWN_CHECKS),$(MAKE) -k $(TILE_OWN_CHECKS) || status=1;) \
	$(MAKE) hold-buffers || status=1; \
	exit $$status

signoff:
	@status=0; \
	$(foreach tile,$(TILES),$(MAKE) signoff-tile TILE=$(tile) || status=1;) \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# A product's partition through global placement, with its structural checks
# and the proof of its netlist against the RTL: make ci-flow TILE=...
ci-flow: $(TILE_PARTITION)-synth $(TILE_PARTITION)-checks $(TILE_PARTITION)-equiv

# Every check of continuous integration, ending in a pass and fail count
.PHONY: test
test:
	tests/run_all.sh

# ----------------------------------------------------------------------------
# Project checks: scan shift, reset, flat timing and flow targets
# ----------------------------------------------------------------------------

# The checks read the final stage with the parasitics that sign-off extracted.
# Before routing they run on a placed stage with estimated parasitics:
# make timing-flat CHECK_STAGE=3_2_place CHECK_PARASITICS=estimated
# CHECK_PARASITICS=flow takes the flow's own extraction of the stage.
CHECK_STAGE      ?= final
CHECK_PARASITICS ?= signoff
CHECKS           := $(BUILD)/checks
CHECK_TREE        = $(if $(filter 1_% 2_% 3_%,$(CHECK_STAGE)),0,1)
MACRO_MODELS     := $(wildcard model/macros/*.sv)
SCAN_PORTS_mxu_partition      := 4
SCAN_PORTS_kampar_mxu         := 20
SCAN_PORTS_mxu_partition_r256 := 4
SCAN_PORTS_kampar_mxu_r256    := 20

# Own checks of make signoff: the base's, with the ECO method and the
# partition against release 1.4, and those of every product
OWN_CHECKS       := scan-check reset-check timing-flat targets-check revision-check eco-method partition-compare
PRODUCT_CHECKS   := scan-check reset-check timing-flat targets-check revision-check access-check
TILE_OWN_CHECKS   = $(if $(filter $(BASE_TILE),$(TILE)),$(OWN_CHECKS),$(PRODUCT_CHECKS))

# Reports that cover a whole product stand in build/checks for the base and
# in a folder of the tile's name below it for the derivative. A check's
# verdict names a tile other than the base, and the reset and revision
# benches take that tile and its accumulator rows per column as defines.
ROWS_kampar_mxu      := 128
ROWS_kampar_mxu_r256 := 256
TILE_CHECKS  = $(if $(filter $(BASE_TILE),$(TILE)),$(CHECKS),$(CHECKS)/product_$(TILE))
tile_verdict = $(call check_verdict,$(1)$(if $(filter-out $(BASE_TILE),$(TILE)), $(TILE)))
TILE_DEFINES = $(if $(filter-out $(BASE_TILE),$(TILE)),CHECK_TILE=$(TILE) CHECK_ROWS=$(ROWS_$(TILE)))

.PHONY: scan-check reset-check timing-flat targets-check revision-check

ifeq ($(CHECK_PARASITICS),signoff)
check_netlist = $(BUILD)/signoff/$(1)/layout/final.v
check_spef    = $(BUILD)/signoff/$(1)/parasitics/$(2).spef
else ifeq ($(CHECK_PARASITICS),flow)
check_netlist = $(BUILD)/$(1)/$(CHECK_STAGE).v
check_spef    = $(BUILD)/$(1)/$(CHECK_STAGE).spef
else
check_netlist = $(CHECKS)/$(1)/$(CHECK_STAGE)/netlist.v
check_spef    = $(CHECKS)/$(1)/$(CHECK_STAGE)/estimated.spef
endif

# One step of a check: name, log, command and what to show of the log. It
# prints its verdict and sets status to 1 when it fails.
check_step = { $(3) > $(2) 2>&1; result=$$?; $(or $(4),true); \
    if [ $$result -eq 0 ]; then echo "$(1): pass"; else tail -n 5 $(2); echo "$(1): FAIL, see $(2)"; status=1; fi; }
check_verdict = if [ $$status -eq 0 ]; then echo "$(1): PASS"; else echo "$(1): FAIL"; exit 1; fi

check_env = LEVEL=$(call design_of,$(1)) LEVEL_DIR=$(BUILD)/$(1) TECH_DIR=$(TECH) THREADS=$(THREADS) \
    BLOCK_LEFS="$(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/views/$(b).lef)" \
    BLOCK_LIBS="$(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/views/$(b)_SS.lib)" \
    CHECK_STAGE=$(CHECK_STAGE) CHECK_DB=$(BUILD)/$(1)/$(CHECK_STAGE).odb STAGE_SHARES="$(STAGE_SHARES)"

# Kit cell models under the names of the two flavours in use, for the simulator
$(CHECKS)/cells.v: $(TECH)/tech.tcl
	@mkdir -p $(@D)
	@for flavour in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v $(PLATFORM)/verilog/stdcell/empty.v; \
	done > $@

# Netlist, scan flop count and estimated parasitics of each level's stage
define check_export
CHECK_EXPORT_$(1) := $(foreach f,netlist.v flops.rpt estimated.spef,$(CHECKS)/$(1)/$(CHECK_STAGE)/$(f))
$$(CHECK_EXPORT_$(1)) &: $(BUILD)/$(1)/$(CHECK_STAGE).odb flow/checks/export.tcl flow/scripts/scan.tcl $(COMMON_SCRIPTS) \
        flow/settings/$(call design_of,$(1)).tcl $$(VIEWS_$(1)) $(foreach b,$(BLOCKS_$(1)),$(CHECKS)/$(b)/$(CHECK_STAGE)/flops.rpt)
	@$(PYTHON) flow/stage.py --name checks/$(1)/export --stamp $(CHECKS)/$(1)/$(CHECK_STAGE)/export.sha \
	    --log $(CHECKS)/$(1)/$(CHECK_STAGE)/export.log --inputs $$^ --outputs $$(CHECK_EXPORT_$(1)) -- \
	    env $(call check_env,$(1)) CHECK_DIR=$(CHECKS)/$(1)/$(CHECK_STAGE) \
	    BLOCK_FLOPS="$(foreach b,$(BLOCKS_$(1)),$(b) $(CHECKS)/$(b)/$(CHECK_STAGE)/flops.rpt)" \
	    $$(LAYOUT) flow/checks/export.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call check_export,$(level))))

# Shift through every chain of a level: level, netlists
scan_run = $(call check_step,scan-check $(1),$(CHECKS)/$(1)/scan_check.log,$(call gate_simulation,scan_shift_tb, \
    $(CHECKS)/cells.v $(MACRO_MODELS) $(2) tests/scan_shift_tb.sv \
    +flops=$(word 2,$(file <$(CHECKS)/$(1)/$(CHECK_STAGE)/flops.rpt)),SCAN_LEVEL=$(call design_of,$(1)) SCAN_CHAINS=$(SCAN_PORTS_$(1))), \
    grep -h '^chain' $(CHECKS)/$(1)/scan_check.log)

scan-check: $(CHECKS)/cells.v $(CHECK_EXPORT_$(TILE_PARTITION)) $(CHECK_EXPORT_$(TILE))
	@status=0; \
	$(call scan_run,$(TILE_PARTITION),$(CHECKS)/$(TILE_PARTITION)/$(CHECK_STAGE)/netlist.v); \
	$(call scan_run,$(TILE),$(CHECKS)/$(TILE_PARTITION)/$(CHECK_STAGE)/netlist.v $(CHECKS)/$(TILE)/$(CHECK_STAGE)/netlist.v); \
	$(call tile_verdict,scan-check)

# Control outputs of the tile after reset from unknown state: name, netlists.
# Names that end in rtl run the RTL.
reset_run = $(call check_step,reset-check $(1),$(TILE_CHECKS)/reset_$(1).log,$(call $(if $(filter %rtl,$(1)),simulation,gate_simulation),reset_tb, \
    $(CHECKS)/cells.v $(MACRO_MODELS) $(2) tests/reset_tb.sv,$(TILE_DEFINES)))

reset-check: $(CHECKS)/cells.v $(BUILD)/$(TILE_PARTITION)/1_synth.v $(BUILD)/$(TILE)/1_synth.v \
        $(CHECK_EXPORT_$(TILE_PARTITION)) $(CHECK_EXPORT_$(TILE))
	@mkdir -p $(TILE_CHECKS)
	@status=0; \
	$(call reset_run,rtl,$(addprefix -I ,$(call rtl_include,$(TILE))) $(call rtl_files,$(TILE))); \
	$(call reset_run,synthesis,$(BUILD)/$(TILE_PARTITION)/1_synth.v $(BUILD)/$(TILE)/1_synth.v); \
	$(call reset_run,$(CHECK_STAGE),$(CHECKS)/$(TILE_PARTITION)/$(CHECK_STAGE)/netlist.v $(CHECKS)/$(TILE)/$(CHECK_STAGE)/netlist.v); \
	$(call tile_verdict,reset-check)

# A tile and its partitions timed as one netlist: mode, corner and tile
# (TILE unless named; a run of another copy carries its name first).
flat_tile = $(or $(3),$(TILE))
flat_name = $(if $(3),$(3)_)$(1)_$(2)
flat_run = $(call check_step,timing-flat$(if $(3), $(3)) $(1) $(2),$(TILE_CHECKS)/timing_flat/$(flat_name).log,env TECH_DIR=$(TECH) \
    FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=flow/constraints/$(TILE).$(1).sdc FLAT_CLOCK_TREE=$(CHECK_TREE) \
    FLAT_TOP=$(TILE) FLAT_NETLISTS="$(call check_netlist,$(TILE_PARTITION)) $(call check_netlist,$(flat_tile))" \
    FLAT_TOP_SPEF=$(call check_spef,$(flat_tile),$(2)) FLAT_BLOCK_SPEFS="$(TILE_PARTITION) $(call check_spef,$(TILE_PARTITION),$(2))" \
    FLAT_BLOCK_CELLS="u_part*/*" \
    FLAT_REPORT=$(TILE_CHECKS)/timing_flat/$(flat_name).rpt FLAT_PATHS=$(TILE_CHECKS)/timing_flat/$(flat_name).paths.rpt \
    $(LAYOUT) flow/checks/timing_flat.tcl)

# The same on the partitions' timing models, as sign-off of the top reads them
views_run = $(call check_step,timing-flat$(if $(3), $(3)) $(1) $(2) on views,$(TILE_CHECKS)/timing_flat/$(flat_name)_views.log,env TECH_DIR=$(TECH) \
    FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=flow/constraints/$(TILE).$(1).sdc FLAT_CLOCK_TREE=$(CHECK_TREE) \
    FLAT_TOP=$(TILE) FLAT_NETLISTS="$(call check_netlist,$(flat_tile))" FLAT_BLOCK_VIEWS=$(BUILD)/$(TILE_PARTITION)/views/$(TILE_PARTITION)_$(2).lib \
    FLAT_BLOCK_LEFS=$(BUILD)/$(TILE_PARTITION)/views/$(TILE_PARTITION).lef \
    FLAT_TOP_SPEF=$(call check_spef,$(flat_tile),$(2)) FLAT_BLOCK_SPEFS= FLAT_BLOCK_CELLS="u_part?" \
    FLAT_REPORT=$(TILE_CHECKS)/timing_flat/$(flat_name)_views.rpt FLAT_PATHS=$(TILE_CHECKS)/timing_flat/$(flat_name)_views.paths.rpt \
    $(LAYOUT) flow/checks/timing_flat.tcl)

# Sign-off's own files are not made here, so they are read when present.
CHECK_INPUTS = $(filter-out $(BUILD)/signoff/%,$(foreach level,$(TILE_PARTITION) $(TILE),\
    $(call check_netlist,$(level)) $(call check_spef,$(level),SS) $(call check_spef,$(level),FF)))

FLAT_RUNS := func_SS func_FF shift_SS shift_FF func_SS_views func_FF_views

timing-flat: $(CHECK_INPUTS)
	@mkdir -p $(TILE_CHECKS)/timing_flat
	@rm -f $(TILE_CHECKS)/timing_flat/*.rpt
	@status=0; \
	$(call flat_run,func,SS); \
	$(call flat_run,func,FF); \
	$(call flat_run,shift,SS); \
	$(call flat_run,shift,FF); \
	$(call views_run,func,SS); \
	$(call views_run,func,FF); \
	cat $(foreach run,$(FLAT_RUNS),$(TILE_CHECKS)/timing_flat/$(run).rpt) > $(TILE_CHECKS)/timing_flat.rpt 2>/dev/null; \
	cat $(TILE_CHECKS)/timing_flat.rpt; \
	$(call tile_verdict,timing-flat)

# Hold buffers of each level by the paths they serve, with the slack of both
# modes, on the checked stage and its parasitics
hold_run = $(PYTHON) flow/stage.py --name checks/$(1)/hold_buffers --stamp $(CHECKS)/$(1)/hold_buffers.sha \
    --log $(CHECKS)/$(1)/hold_buffers.log --inputs $(BUILD)/$(1)/$(CHECK_STAGE).odb $(call check_spef,$(1),SS) \
    flow/checks/hold_buffers.tcl $(COMMON_SCRIPTS) flow/settings/$(1).tcl $(SDC_$(1)) $(VIEWS_$(1)) \
    --outputs $(CHECKS)/$(1)/hold_buffers.rpt -- env $(call check_env,$(1)) BLOCK_NAMES="$(BLOCKS_$(1))" \
    CHECK_SPEF=$(call check_spef,$(1),SS) HOLD_REPORT=$(CHECKS)/$(1)/hold_buffers.rpt \
    $(LAYOUT) flow/checks/hold_buffers.tcl

.PHONY: hold-buffers
hold-buffers: $(CHECK_INPUTS)
	@mkdir -p $(CHECKS)/$(TILE_PARTITION) $(CHECKS)/$(TILE)
	@$(call hold_run,$(TILE_PARTITION))
	@$(call hold_run,$(TILE))
	@paste $(CHECKS)/$(TILE_PARTITION)/hold_buffers.rpt $(CHECKS)/$(TILE)/hold_buffers.rpt | awk '{ printf "%-24s %12s %12s\n", $$1, $$2, $$4 }'

# The tile's hold buffers by launch and capture unit, with the clock arrivals,
# the shortest data path and the hold that each group lacked before repair,
# at FF and at SS
hold_trace_run = $(PYTHON) flow/stage.py --name checks/$(TILE)/hold_trace_$(1) --stamp $(CHECKS)/$(TILE)/hold_trace_$(1).sha \
    --log $(CHECKS)/$(TILE)/hold_trace_$(1).log --inputs $(BUILD)/$(TILE)/$(CHECK_STAGE).odb $(call check_spef,$(TILE),$(1)) \
    flow/checks/hold_trace.tcl $(COMMON_SCRIPTS) flow/settings/$(TILE).tcl $(SDC_$(TILE)) $(VIEWS_$(TILE)) \
    --outputs $(CHECKS)/$(TILE)/hold_trace_$(1).rpt -- env $(call check_env,$(TILE)) BLOCK_NAMES="$(BLOCKS_$(TILE))" \
    HOLD_CORNER=$(1) CHECK_SPEF=$(call check_spef,$(TILE),$(1)) HOLD_REPORT=$(CHECKS)/$(TILE)/hold_trace_$(1).rpt \
    $(LAYOUT) flow/checks/hold_trace.tcl

.PHONY: hold-trace
hold-trace: $(CHECK_INPUTS)
	@mkdir -p $(CHECKS)/$(TILE)
	@$(call hold_trace_run,FF)
	@$(call hold_trace_run,SS)
	@cat $(CHECKS)/$(TILE)/hold_trace_FF.rpt $(CHECKS)/$(TILE)/hold_trace_SS.rpt

# Cell density and track use of a tile's pockets and channels at one
# stage: make kampar_mxu-regions REGION_STAGE=3_2_place
REGION_STAGE ?= final

.PHONY: $(addsuffix -regions,$(TILES))
$(addsuffix -regions,$(TILES)): %-regions: $(BUILD)/%/$(REGION_STAGE).def flow/checks/region_usage.py
	@$(PYTHON) flow/checks/region_usage.py --def $< --partitions $(BLOCKS_$*) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(foreach b,$(BLOCKS_$*),$(BUILD)/$(b)/views/$(b).lef)

# Workload power of one level's checkpoint at TT, for judging a change before
# routing: make mxu_partition-power POWER_STAGE=4_1_cts. The activity is that
# of the level's last sign-off run; routed stages take the flow's extraction.
POWER_STAGE ?= final
POWER_CORNER ?= TT
power_spef = $(if $(filter 6_% final,$(POWER_STAGE)),$(BUILD)/$(1)/$(POWER_STAGE).spef,none)
power_activity = $(or $(POWER_ACTIVITY),$(BUILD)/signoff/$(1)/activity/activity.tcl)

.PHONY: $(addsuffix -power,$(LEVELS))
$(addsuffix -power,$(LEVELS)): %-power:
	@test -f $(call power_activity,$*) || { echo "no workload activity: $(call power_activity,$*)"; exit 1; }
	@env $(call check_env,$*) CHECK_DB=$(BUILD)/$*/$(POWER_STAGE).odb CHECK_SPEF=$(call power_spef,$*) \
	    POWER_ACTIVITY=$(call power_activity,$*) POWER_CORNER=$(POWER_CORNER) \
	    POWER_REPORT=$(BUILD)/$*/reports/power_$(POWER_STAGE)$(if $(filter-out TT,$(POWER_CORNER)),_$(POWER_CORNER)).rpt \
	    $(LAYOUT) flow/checks/power_stage.tcl > $(BUILD)/$*/logs/power_$(POWER_STAGE).log 2>&1 \
	    || { tail -n 5 $(BUILD)/$*/logs/power_$(POWER_STAGE).log; exit 1; }
	@cat $(BUILD)/$*/reports/power_$(POWER_STAGE)$(if $(filter-out TT,$(POWER_CORNER)),_$(POWER_CORNER)).rpt

# Leakage of a level's final netlist at one corner, SS (100 C) unless named
LEAKAGE_CORNER ?= SS

.PHONY: $(addsuffix -leakage,$(LEVELS))
$(addsuffix -leakage,$(LEVELS)): %-leakage:
	@test -f $(BUILD)/$*/final.v || { echo "no netlist: $(BUILD)/$*/final.v"; exit 1; }
	@echo "$* leakage at $(LEAKAGE_CORNER)"
	@$(PYTHON) flow/checks/leakage.py --netlist $(BUILD)/$*/final.v --lib $(LIBS_$(LEAKAGE_CORNER)) $(MACRO_LIBS) \
	    --skip $(BLOCKS_$*)

# Targets that sign-off does not measure, for one level
targets_run = $(call check_step,targets-check $(1),$(CHECKS)/$(1)/targets.log,env $(call check_env,$(1)) \
    CHECK_SPEF=$(if $(filter estimated,$(CHECK_PARASITICS)),none,$(call check_spef,$(1),SS)) \
    STAGE_REPORTS=$(if $(STAGES_FROM_$(1)),$(BUILD)/$(STAGES_FROM_$(1))/reports) \
    TARGETS_REPORT=$(CHECKS)/$(1)/targets.rpt $(LAYOUT) flow/checks/targets.tcl)

targets-check: $(BUILD)/$(TILE_PARTITION)/$(CHECK_STAGE).odb $(BUILD)/$(TILE)/$(CHECK_STAGE).odb $(CHECK_INPUTS)
	@mkdir -p $(CHECKS)/$(TILE_PARTITION) $(CHECKS)/$(TILE) $(TILE_CHECKS)
	@rm -f $(CHECKS)/$(TILE_PARTITION)/targets.rpt $(CHECKS)/$(TILE)/targets.rpt
	@status=0; \
	$(call targets_run,$(TILE_PARTITION)); \
	$(call targets_run,$(TILE)); \
	cat $(foreach level,$(TILE_PARTITION) $(TILE),$(CHECKS)/$(level)/targets.rpt) > $(TILE_CHECKS)/targets.rpt 2>/dev/null; \
	cat $(TILE_CHECKS)/targets.rpt; \
	$(call tile_verdict,targets-check)

# ----------------------------------------------------------------------------
# The base against release 1.5
# ----------------------------------------------------------------------------

# The base tile must stay release 1.5's logic and layout while the derivative
# is built beside it from the same RTL. Release 1.5 is rebuilt from its
# commit in a folder of its own, both levels to GDS, and the base is held to
# it: the synthesized netlists of both levels by the equivalence check and
# instance by instance, the final DEF line for line and the GDS record for
# record but the header times.
RELEASE_15       := 6640056
RELEASE_15_DIR   := $(BUILD)/release_1.5
RELEASE_15_OUT   := $(RELEASE_15_DIR)/src/build
RELEASE_15_FILES := $(foreach level,mxu_partition kampar_mxu,$(foreach file,1_synth.v final.def final.gds,$(RELEASE_15_OUT)/$(level)/$(file))) \
    $(RELEASE_15_OUT)/mxu_partition/views/mxu_partition_SS.lib

# A missing file rebuilds the release from an empty folder. The release
# builds with its own settings, so this make's flags and overrides are not
# passed on.
$(RELEASE_15_FILES) &:
	@rm -rf $(RELEASE_15_DIR) && mkdir -p $(RELEASE_15_DIR)/src
	git archive $(RELEASE_15) | tar -x -C $(RELEASE_15_DIR)/src
	env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS $(MAKE) -C $(RELEASE_15_DIR)/src mxu_partition-gds kampar_mxu-gds \
	    THREADS=$(THREADS) > $(RELEASE_15_DIR)/make.log 2>&1 || { tail -n 5 $(RELEASE_15_DIR)/make.log; exit 1; }

.PHONY: release-1.5 partition-compare tile-compare base-equiv
release-1.5: $(RELEASE_15_FILES)

# Final DEF and GDS of one level against release 1.5's: level, report name.
# In the tile's GDS a difference is also named by the partition that holds it.
layout_compare = $(PYTHON) flow/checks/layout_compare.py --top $(1) --blocks $(BLOCKS_$(1)) \
    --def $(RELEASE_15_OUT)/$(1)/final.def $(BUILD)/$(1)/final.def \
    --gds $(RELEASE_15_OUT)/$(1)/final.gds $(BUILD)/$(1)/final.gds --report $(CHECKS)/$(2).rpt

partition-compare: $(BUILD)/mxu_partition/final.def $(BUILD)/mxu_partition/final.gds $(RELEASE_15_FILES) flow/checks/layout_compare.py
	@mkdir -p $(CHECKS)
	@$(call layout_compare,mxu_partition,partition_compare)

tile-compare: $(BUILD)/kampar_mxu/final.def $(BUILD)/kampar_mxu/final.gds $(RELEASE_15_FILES) flow/checks/layout_compare.py
	@mkdir -p $(CHECKS)
	@$(call layout_compare,kampar_mxu,tile_compare)

# Synthesized netlists of both levels against release 1.5's, proved equal
# with registers paired by name and then compared by instance. The top's
# partitions and memories are boxes compared at their pins, with release
# 1.5's partition model. The check refuses links, so each netlist is copied
# into the job's folder on every run.
BASE_EQUIV := $(CHECKS)/base_equiv
base_equiv_libs = $(realpath $(LIBS_SS) $(MACRO_LIBS) $(foreach b,$(BLOCKS_$(1)),$(RELEASE_15_OUT)/$(b)/views/$(b)_SS.lib))

base_equiv_run = cp $(RELEASE_15_OUT)/$(1)/1_synth.v $(BASE_EQUIV)/$(1)/in/golden.v; \
    cp $(BUILD)/$(1)/1_synth.v $(BASE_EQUIV)/$(1)/in/candidate.v; \
    rm -f $(BASE_EQUIV)/$(1)/report.json; \
    $(call check_step,base-equiv $(1) equivalence,$(BASE_EQUIV)/$(1)/equivalence.log, \
        sh -c 'cd $(realpath $(BASE_EQUIV)/$(1)) && $(EQUIVALENCE) job.yaml', \
        $(EQUIVALENCE_SUMMARY) $(BASE_EQUIV)/$(1)/report.json --label "equivalence $(1)" > $(BASE_EQUIV)/$(1)/equivalence.rpt; \
        head -n 12 $(BASE_EQUIV)/$(1)/equivalence.rpt); \
    $(call check_step,base-equiv $(1) netlist,$(BASE_EQUIV)/$(1)/netlist.log,$(PYTHON) flow/checks/netlist_compare.py --top $(1) \
        --netlists $(BASE_EQUIV)/$(1)/in/golden.v $(BASE_EQUIV)/$(1)/in/candidate.v --report $(BASE_EQUIV)/$(1)/netlist.rpt, \
        grep -v '^reference:\|^candidate:\|^netlist-compare:' $(BASE_EQUIV)/$(1)/netlist.log)

# The jobs are written as the recipe is read, so their folders are made then.
base-equiv: $(RELEASE_15_FILES) $(BUILD)/mxu_partition/1_synth.v $(BUILD)/kampar_mxu/1_synth.v flow/checks/netlist_compare.py \
        tools/tools.mk tools/equivalence_summary.py
	$(shell mkdir -p $(BASE_EQUIV)/mxu_partition/in $(BASE_EQUIV)/kampar_mxu/in)
	$(file > $(BASE_EQUIV)/mxu_partition/job.yaml,$(call netlist_equivalence_job,mxu_partition,$(call base_equiv_libs,mxu_partition)))
	$(file > $(BASE_EQUIV)/kampar_mxu/job.yaml,$(call netlist_equivalence_job,kampar_mxu,$(call base_equiv_libs,kampar_mxu)))
	@echo "base-equiv: 1_synth.v of each level, release 1.5's in $(RELEASE_15_OUT) as golden, the base's as candidate"
	@echo "not compared: the scan and layout netlists, which the layout compares hold, and the partitions inside the top"
	@status=0; \
	$(call base_equiv_run,mxu_partition); \
	$(call base_equiv_run,kampar_mxu); \
	cat $(foreach level,mxu_partition kampar_mxu,$(BASE_EQUIV)/$(level)/equivalence.rpt $(BASE_EQUIV)/$(level)/netlist.rpt) \
	    > $(CHECKS)/base_equiv.rpt 2>/dev/null; \
	$(call check_verdict,base-equiv)

OWN_CHECKS += tile-compare base-equiv

# ----------------------------------------------------------------------------
# Trial of the ECO route on the routed tile
# ----------------------------------------------------------------------------

# The general parts of the metal ECO method, run on the routed tile: a
# stand-in ECO near the decoder whose nets are routed with every other wire
# held, spliced into its DEF, read back and checked, the clock sinks'
# arrivals compared with the tile's, and the spliced DEF merged to GDS for
# the base-layers XOR. The routed tile is read as it stands and is not
# rebuilt here.
ECO_TRIAL := $(BUILD)/eco_trial
ECO_BASE  := $(BUILD)/kampar_mxu/final
eco_trial_env = LEVEL=kampar_mxu LEVEL_DIR=$(ECO_TRIAL) TECH_DIR=$(TECH) THREADS=$(THREADS) \
    BLOCK_LEFS="$(BUILD)/mxu_partition/views/mxu_partition.lef" \
    BLOCK_LIBS="$(BUILD)/mxu_partition/views/mxu_partition_SS.lib" \
    STAGE_SHARES="$(STAGE_SHARES)" RCX_RULES=$(RCX_RULES) ECO_NETS=$(ECO_TRIAL)/eco.nets
eco_trial_step = { echo "eco-route-trial: $(1)"; $(2) > $(ECO_TRIAL)/logs/$(1).log 2>&1 \
    || { tail -n 5 $(ECO_TRIAL)/logs/$(1).log; echo "eco-route-trial: $(1) FAILED"; exit 1; }; }
readback = env $(eco_trial_env) READBACK_DEF=$(1) READBACK_REPORT=$(ECO_TRIAL)/reports/readback_$(2).rpt \
    READBACK_SPEF=$(ECO_TRIAL)/$(2).spef $(LAYOUT) tests/eco_route_readback.tcl

.PHONY: eco-route-trial
eco-route-trial:
	@test -f $(ECO_BASE).odb -a -f $(ECO_BASE).def || { echo "eco-route-trial: no routed tile $(ECO_BASE).odb and .def"; exit 1; }
	@mkdir -p $(ECO_TRIAL)/logs $(ECO_TRIAL)/reports
	@$(call eco_trial_step,trial,env $(eco_trial_env) TRIAL_DB=$(ECO_BASE).odb ECO_DEF=$(ECO_TRIAL)/eco.def \
	    $(LAYOUT) tests/eco_route_trial.tcl)
	@$(call eco_trial_step,eco_route,env $(eco_trial_env) ECO_DEF=$(ECO_TRIAL)/eco.def ECO_ROUTED_DEF=$(ECO_TRIAL)/routed.def \
	    $(LAYOUT) flow/scripts/eco_route.tcl)
	@$(call eco_trial_step,splice,$(PYTHON) flow/scripts/def_splice.py --eco $(ECO_TRIAL)/eco.def \
	    --routed $(ECO_TRIAL)/routed.def --nets $(ECO_TRIAL)/eco.nets --out $(ECO_TRIAL)/spliced.def --compare $(ECO_BASE).def)
	@$(call eco_trial_step,readback_base,$(call readback,$(ECO_BASE).def,base))
	@$(call eco_trial_step,readback_spliced,$(call readback,$(ECO_TRIAL)/spliced.def,spliced))
	@$(call eco_trial_step,clock_arrivals,env $(eco_trial_env) ARRIVAL_BEFORE="$(ECO_BASE).def $(ECO_TRIAL)/base.spef" \
	    ARRIVAL_AFTER="$(ECO_TRIAL)/spliced.def $(ECO_TRIAL)/spliced.spef" ARRIVAL_REPORT=$(ECO_TRIAL)/reports/clock_arrivals.rpt \
	    $(LAYOUT) flow/checks/clock_arrivals.tcl)
	@$(call eco_trial_step,gds,$(STREAM) flow/scripts/merge_gds.py --top kampar_mxu --def $(ECO_TRIAL)/spliced.def \
	    --layer-map $(LAYER_MAP) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BUILD)/mxu_partition/views/mxu_partition.lef \
	    --gds $(BLOCK_GDS_kampar_mxu) $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(ECO_TRIAL)/spliced.gds)
	@grep -v '^net ' $(ECO_TRIAL)/reports/eco_route.rpt
	@grep '^def_splice' $(ECO_TRIAL)/logs/splice.log | grep -v 'is as in'
	@sed -n '/^nets_listed/,$$p' $(ECO_TRIAL)/reports/readback_spliced.rpt
	@sed -n '/^sinks_SS/,/^sinks_changed/p' $(ECO_TRIAL)/reports/clock_arrivals.rpt

# The method's checks on the trial, then each probe of the method on good,
# damaged and restored input: the ECO route on a DEF whose nets still hold
# wires, the splice with a net missing, the read-back with cut vias, the
# clock arrivals with a leaf clock buffer sized down, and the base-layers
# XOR on a moved cell, a threshold swap and a cell placed twice. The probe
# clock_reroute, a clock leaf routed again, no longer moves a sink past the
# bound on this base and is run on its own.
ECO_METHOD_PROBES := eco_wired eco_splice eco_open clock_resize base_xor_move base_xor_swap base_xor_double

.PHONY: eco-method
eco-method:
	@status=0; \
	$(MAKE) --no-print-directory eco-route-trial || status=1; \
	$(MAKE) --no-print-directory base-layers-xor XOR_ECO=$(ECO_TRIAL)/spliced.gds || status=1; \
	for probe in $(ECO_METHOD_PROBES); do \
	    THREADS=$(THREADS) tests/probes/probe.sh $$probe | tail -n 1 || status=1; \
	done; \
	$(call check_verdict,eco-method)

# Revision field of a tile: its tie cells and nets, then gate-level runs of
# the netlist with each pair swapped in turn against the unchanged netlist.
# The netlists are read as they stand and are not built here.
REVISION_TILE ?= $(TILE)
REVISION_kampar_mxu      := 1
REVISION_kampar_mxu_r256 := 1

revision_nets_run = $(call check_step,revision-check nets,$(TILE_CHECKS)/revision/nets.log,$(PYTHON) flow/checks/revision_nets.py \
    --netlist $(call check_netlist,$(1)) --top $(call design_of,$(1)) --blocks $(foreach b,$(BLOCKS_$(1)),$(call check_netlist,$(b))) \
    --liberty $(LIBS_SS) $(MACRO_LIBS) --revision $(REVISION_$(1)) --report $(TILE_CHECKS)/revision/nets.rpt)

revision_swap_run = $(call check_step,revision-check swap,$(TILE_CHECKS)/revision/swap.log,$(PYTHON) flow/checks/revision_swap.py \
    --netlist $(call check_netlist,$(1)) --top $(call design_of,$(1)) \
    --sources $(CHECKS)/cells.v $(MACRO_MODELS) $(foreach b,$(BLOCKS_$(1)),$(call check_netlist,$(b))) \
    --bench tests/revision_tb.sv --simulate "$(call gate_simulation,revision_tb,,$(TILE_DEFINES))" --revision $(REVISION_$(1)) \
    --work $(TILE_CHECKS)/revision/runs --report $(TILE_CHECKS)/revision/swap.rpt)

revision-check: $(CHECKS)/cells.v
	@mkdir -p $(TILE_CHECKS)/revision
	@rm -f $(TILE_CHECKS)/revision/*.rpt $(TILE_CHECKS)/revision.rpt $(TILE_CHECKS)/revision.log
	@status=0; \
	$(call revision_nets_run,$(REVISION_TILE)); \
	$(call revision_swap_run,$(REVISION_TILE)); \
	cat $(TILE_CHECKS)/revision/nets.log $(TILE_CHECKS)/revision/swap.log > $(TILE_CHECKS)/revision.log 2>/dev/null; \
	cat $(TILE_CHECKS)/revision/nets.rpt $(TILE_CHECKS)/revision/swap.rpt > $(TILE_CHECKS)/revision.rpt 2>/dev/null; \
	cat $(TILE_CHECKS)/revision.rpt; \
	$(call tile_verdict,revision-check)

# Base layers of a metal-only ECO against its base: every GDS layer and
# datatype of either file but those of M1 to M9 and V1 to V9 in the kit's
# layer map. The check passes only when its report ends in PASS.
XOR_BASE    ?= $(BUILD)/kampar_mxu/final.gds
XOR_ECO     ?= $(ECO_TRIAL)/spliced.gds
XOR_TOP     ?= kampar_mxu
XOR_ECO_TOP ?= $(XOR_TOP)
LAYER_NAMES := $(PLATFORM)/KLayout/asap7.lyp

.PHONY: base-layers-xor
base-layers-xor: $(XOR_BASE) $(XOR_ECO) flow/checks/base_layers_xor.py
	@mkdir -p $(CHECKS)
	@status=0; \
	$(STREAM) flow/checks/base_layers_xor.py --base $(XOR_BASE) --eco $(XOR_ECO) --top $(XOR_TOP) --eco-top $(XOR_ECO_TOP) \
	    --layer-map $(LAYER_MAP) --layer-names $(LAYER_NAMES) --threads $(THREADS) > $(CHECKS)/base_layers_xor.rpt 2>&1 || status=1; \
	cat $(CHECKS)/base_layers_xor.rpt; \
	tail -n 1 $(CHECKS)/base_layers_xor.rpt | grep -qx 'base-layers-xor: PASS' || status=1; \
	exit $$status

# Reads and writes of every accumulator macro over a level's bench runs, from
# a monitor bound to each macro. Coverage counts the instances of a module as
# one, so it cannot show the second pair of the derivative in use.
# ACCESS_RUNS replaces the level's runs with one set of plusargs.
ACCESS_LEVEL ?= kampar_mxu_r256
ACCESS_DIR    = $(BUILD)/access/$(ACCESS_LEVEL)
ACCESS_RUNS  ?=
ACCESS_MACROS_kampar_mxu          := 8
ACCESS_MACROS_kampar_mxu_r256     := 16
ACCESS_MACROS_mxu_partition       := 8
ACCESS_MACROS_mxu_partition_r256  := 16
access_bench = $(shell $(PYTHON) tests/check_accumulator_access.py --design designs/$(ACCESS_LEVEL).json --field $(1))

.PHONY: access-check
access-check: $(CHECKS)/cells.v tests/accumulator_access.sv tests/check_accumulator_access.py
	@mkdir -p $(ACCESS_DIR)
	@rm -f $(ACCESS_DIR)/*.log $(ACCESS_DIR)/runs.txt
	@$(if $(ACCESS_RUNS),echo '$(ACCESS_RUNS)',$(PYTHON) tests/check_accumulator_access.py --design designs/$(ACCESS_LEVEL).json --field runs) \
	    > $(ACCESS_DIR)/runs.txt
	@number=0; \
	while read -r plusargs; do \
	    number=$$((number + 1)); \
	    $(call simulation,$(call access_bench,top),$(CHECKS)/cells.v $(MACRO_MODELS) $(call access_bench,sources) \
	        tests/accumulator_access.sv $$plusargs,$(call access_bench,defines)) \
	        > $(ACCESS_DIR)/run_$$number.log 2>&1; \
	    echo "$$plusargs: $$(grep -E '^BENCH' $(ACCESS_DIR)/run_$$number.log | tail -n 1)"; \
	done < $(ACCESS_DIR)/runs.txt
	@$(PYTHON) tests/check_accumulator_access.py --macros $(ACCESS_MACROS_$(ACCESS_LEVEL)) $(ACCESS_DIR)/run_*.log \
	    > $(ACCESS_DIR)/access.rpt; status=$$?; cat $(ACCESS_DIR)/access.rpt; exit $$status
