# Coincidence processor: implementation of the sector partition and the top

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

BUILD ?= build

PARTITION := sector
TOP := coincidence_processor
LEVELS := $(PARTITION) $(TOP)

# Release 2.1, the row floorplan: the same partition hardened again for a
# row along the south edge, and the same top. Each level names the module
# that it builds.
ROW_PARTITION := sector_row
ROW_TOP := coincidence_processor_row
ROW_LEVELS := $(ROW_PARTITION) $(ROW_TOP)
ALL_LEVELS := $(LEVELS) $(ROW_LEVELS)
MODULE_$(PARTITION) := $(PARTITION)
MODULE_$(TOP) := $(TOP)
MODULE_$(ROW_PARTITION) := $(PARTITION)
MODULE_$(ROW_TOP) := $(TOP)

# The row partition is built from the partition's netlist, and both tops
# from the netlist of the sources with the end bins (below).
PATCHED := end_bins
PATCHED_BUILD := $(BUILD)/$(PATCHED)
PATCHED_SYNTH := $(PATCHED_BUILD)/synth/$(TOP).v
PATCHED_SOURCES := $(PATCHED_BUILD)/src
PATCHED_PATCH := eco/$(PATCHED).patch
BENCH_PATCHES := tests/acceptance_edges.patch
NETLIST_$(ROW_PARTITION) := $(BUILD)/$(PARTITION)/synth/$(PARTITION).v
NETLIST_$(TOP) := $(PATCHED_SYNTH)
NETLIST_$(ROW_TOP) := $(PATCHED_SYNTH)

# kit
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
STDCELL_LIB_slow := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_LIB_typ := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STDCELL_LIB_fast := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
RC_SETTINGS := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
EXTRACTION_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
STDCELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds

sram_lef = $(foreach m,$(1),$(KIT)/sg13g2_sram/lef/$(m).lef)
sram_lib = $(foreach m,$(1),$(KIT)/sg13g2_sram/lib/$(m)_$(SRAM_CORNER_$(2)).lib)
sram_gds = $(foreach m,$(1),$(KIT)/sg13g2_sram/gds/$(m).gds)

# memories of each level
SRAMS_sector := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SRAMS_coincidence_processor := RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAMS_sector_row := $(SRAMS_sector)
SRAMS_coincidence_processor_row := $(SRAMS_coincidence_processor)

# the partition's views, which the top takes as a macro
VIEWS := $(BUILD)/$(PARTITION)/views
PARTITION_LEF := $(VIEWS)/$(PARTITION).lef
PARTITION_LIB_slow := $(VIEWS)/$(PARTITION)_func_slow.lib
PARTITION_LIB_typ := $(VIEWS)/$(PARTITION)_func_typ.lib
PARTITION_LIB_fast := $(VIEWS)/$(PARTITION)_func_fast.lib
PARTITION_GDS := $(VIEWS)/$(PARTITION).gds

MACRO_LEFS_sector := $(call sram_lef,$(SRAMS_sector))
MACRO_LEFS_coincidence_processor := $(call sram_lef,$(SRAMS_coincidence_processor)) $(PARTITION_LEF)
MACRO_LIBS_sector = $(call sram_lib,$(SRAMS_sector),$(1))
MACRO_LIBS_coincidence_processor = $(call sram_lib,$(SRAMS_coincidence_processor),$(1)) $(PARTITION_LIB_$(1))
MACRO_GDS_sector := $(call sram_gds,$(SRAMS_sector))
MACRO_GDS_coincidence_processor := $(call sram_gds,$(SRAMS_coincidence_processor)) $(PARTITION_GDS)

# the row partition's views, which the row top takes as a macro
ROW_VIEWS := $(BUILD)/$(ROW_PARTITION)/views
ROW_PARTITION_LEF := $(ROW_VIEWS)/$(PARTITION).lef
ROW_PARTITION_LIB_slow := $(ROW_VIEWS)/$(PARTITION)_func_slow.lib
ROW_PARTITION_LIB_typ := $(ROW_VIEWS)/$(PARTITION)_func_typ.lib
ROW_PARTITION_LIB_fast := $(ROW_VIEWS)/$(PARTITION)_func_fast.lib
ROW_PARTITION_GDS := $(ROW_VIEWS)/$(PARTITION).gds
MACRO_LEFS_sector_row := $(MACRO_LEFS_sector)
MACRO_LEFS_coincidence_processor_row := $(call sram_lef,$(SRAMS_coincidence_processor)) $(ROW_PARTITION_LEF)
MACRO_LIBS_sector_row = $(call MACRO_LIBS_sector,$(1))
MACRO_LIBS_coincidence_processor_row = $(call sram_lib,$(SRAMS_coincidence_processor),$(1)) $(ROW_PARTITION_LIB_$(1))
MACRO_GDS_sector_row := $(MACRO_GDS_sector)
MACRO_GDS_coincidence_processor_row := $(call sram_gds,$(SRAMS_coincidence_processor)) $(ROW_PARTITION_GDS)

# sources and constraints
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_sector ?= constraints/sector_func.sdc
SDC_coincidence_processor ?= constraints/coincidence_processor_func.sdc
SDC_sector_row := $(SDC_sector)
SDC_coincidence_processor_row := $(SDC_coincidence_processor)
SDC_INPUTS = $(SDC_$(1)) $(filter-out $(SDC_$(1)),$(wildcard constraints/$(MODULE_$(1))_*.tcl))
BLACKBOXES_sector :=
BLACKBOXES_coincidence_processor := $(PARTITION)

# Scan flops are swapped in after the floorplan, and the kit's plain latch
# gate and keeper are not wanted anywhere.
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold
CLOCK_GATE_CELL := sg13g2_slgcp_1

# stages from the floorplan on, each reading the database of the one before
PLACE_STAGES := floorplan macros pins scan_swap power place_global spares scan_stitch place_detail
PREVIOUS_macros := floorplan
PREVIOUS_pins := macros
PREVIOUS_scan_swap := pins
PREVIOUS_power := scan_swap
PREVIOUS_place_global := power
PREVIOUS_spares := place_global
PREVIOUS_scan_stitch := spares
PREVIOUS_place_detail := scan_stitch
CORNERS := slow typ fast

# stages from the clock tree to the routed level, with the fast corner
# loaded as well for hold
ROUTE_STAGES := cts repair_timing route_global route_detail finish
PREVIOUS_cts := place_detail
PREVIOUS_repair_timing := cts
PREVIOUS_route_global := repair_timing
PREVIOUS_route_detail := route_global
PREVIOUS_finish := route_detail

.PHONY: all synth place views row-views pictures route $(addprefix route-,$(ALL_LEVELS)) signoff ci ci-flow ci-flow-row \
  versions clean-flow FORCE
all: place views pictures route

# environment of every stage
stage_env = LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
  TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) MACRO_LEFS="$(MACRO_LEFS_$(1))" \
  STDCELL_LIB=$(STDCELL_LIB_$(3)) MACRO_LIBS="$(call MACRO_LIBS_$(1),$(3))" \
  RC_SETTINGS=$(RC_SETTINGS) SDC_FILE=$(SDC_$(1)) NETLIST=$(call netlist_of,$(1))
netlist_of = $(or $(NETLIST_$(1)),$(BUILD)/$(1)/synth/$(1).v)
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl)
previous_odb = $(if $(PREVIOUS_$(2)),$(BUILD)/$(1)/$(PREVIOUS_$(2)).odb)
corner_env = FAST_STDCELL_LIB=$(STDCELL_LIB_fast) FAST_MACRO_LIBS="$(call MACRO_LIBS_$(1),fast)" \
  EXTRACTION_RULES=$(EXTRACTION_RULES) ROUTE_HOOKS=$(ROUTE_HOOKS)

# synthesis of one level
define synth_rules
$(BUILD)/$(1)/synth.inputs: FORCE
	@STAMP_TEXT="$(SYNTH_RUN) $(SYNTH_DONT_USE) $(CLOCK_GATE_CELL) $(BLACKBOXES_$(1))" \
	  scripts/stamp $$@ $(SYNTH_SCRIPT) tools/tools.mk $(RTL_FILES) $(call SDC_INPUTS,$(1))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.inputs
	@mkdir -p $$(@D)
	@echo "$(1): synthesis"
	@SYNTH_TOP=$(1) SYNTH_NETLIST=$$@ THREADS=$(THREADS) TECH_LEF=$(TECH_LEF) \
	  STDCELL_SLOW_LIB=$(STDCELL_LIB_slow) MACRO_SLOW_LIBS="$(call sram_lib,$(SRAMS_$(1)),slow)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) \
	  SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" SYNTH_RTL="$(RTL_FILES)" \
	  SDC_HELPER_DIR=$(SDC_HELPER_DIR) SYNTH_SDC=$(SDC_$(1)) \
	  $(SYNTH_RUN) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@scripts/cell_counts $$@ $(STDCELL_LEF) $(call sram_lef,$(SRAMS_$(1))) > $$(@D)/cell_counts.rpt
	@cat $$(@D)/cell_counts.rpt

synth: $(BUILD)/$(1)/synth/$(1).v
endef

# One stage of placement or routing. It reruns when the content of its
# script, the level's settings, the constraints, the netlist or the previous
# database changes, and writes its own database. Routing stages get the
# fast corner's libraries as well.
define stage_rules
$(BUILD)/$(1)/$(2).inputs: FORCE $(call previous_odb,$(1),$(2)) $(3)
	@STAMP_TEXT='$(PNR_RUN) $(call stage_env,$(1),$(2),slow)$(if $(4), $(4))' \
	  scripts/stamp $$@ $(call stage_script,$(1),$(2)) flow/common.tcl flow/$(1)/settings.tcl \
	  $(call SDC_INPUTS,$(1)) $(call previous_odb,$(1),$(2)) $(3)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	@echo "$(1): $(2)"
	@$(call stage_env,$(1),$(2),slow) $(4) PREVIOUS=$(call previous_odb,$(1),$(2)) RESULT=$$@ \
	  $(PNR_RUN) $(call stage_script,$(1),$(2)) > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }
endef

# pictures and aggregate targets of one level
define level_rules
$(BUILD)/$(1)/picture.inputs: FORCE $(BUILD)/$(1)/place_detail.odb
	@scripts/stamp $$@ scripts/layout_picture.tcl $(BUILD)/$(1)/place_detail.def

$(BUILD)/$(1)/$(1).png: $(BUILD)/$(1)/picture.inputs
	@echo "$(1): picture"
	@DEF_FILE=$(BUILD)/$(1)/place_detail.def TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) \
	  MACRO_LEFS="$(MACRO_LEFS_$(1))" PICTURE=$$@ \
	  $(OPENROAD_RUN) scripts/layout_picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }

place: $(BUILD)/$(1)/place_detail.odb
pictures: $(BUILD)/$(1)/$(1).png

# The final stage writes the DEF, netlist and parasitics beside its database.
$(BUILD)/$(1)/final/$(MODULE_$(1)).def: $(BUILD)/$(1)/finish.odb
	@test -f $$@

$(BUILD)/$(1)/gds.inputs: FORCE $(BUILD)/$(1)/final/$(MODULE_$(1)).def $(MACRO_GDS_$(1))
	@scripts/stamp $$@ scripts/merge_gds.py $(BUILD)/$(1)/final/$(MODULE_$(1)).def $(STDCELL_GDS) $(MACRO_GDS_$(1)) \
	  $(MACRO_LEFS_$(1)) $(LAYER_MAP)

$(BUILD)/$(1)/final/$(MODULE_$(1)).gds: $(BUILD)/$(1)/gds.inputs
	@echo "$(1): GDS"
	@$(PYTHON_KLAYOUT) scripts/merge_gds.py --def $(BUILD)/$(1)/final/$(MODULE_$(1)).def \
	  --lef $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS_$(1)) \
	  --gds $(STDCELL_GDS) $(MACRO_GDS_$(1)) --map $(LAYER_MAP) --output $$@ \
	  > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; rm -f $$@; exit 1; }

$(BUILD)/$(1)/final_picture.inputs: FORCE $(BUILD)/$(1)/final/$(MODULE_$(1)).def
	@scripts/stamp $$@ scripts/layout_picture.tcl $(BUILD)/$(1)/final/$(MODULE_$(1)).def

$(BUILD)/$(1)/final/$(MODULE_$(1)).png: $(BUILD)/$(1)/final_picture.inputs
	@echo "$(1): routed picture"
	@DEF_FILE=$(BUILD)/$(1)/final/$(MODULE_$(1)).def TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) \
	  MACRO_LEFS="$(MACRO_LEFS_$(1))" PICTURE=$$@ \
	  $(OPENROAD_RUN) scripts/layout_picture.tcl > $(BUILD)/$(1)/final_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/final_picture.log; exit 1; }

route-$(1): $(BUILD)/$(1)/final/$(MODULE_$(1)).gds $(BUILD)/$(1)/final/$(MODULE_$(1)).png
route: route-$(1)
endef

# Views of a routed level, one session for each mode and corner, because a
# session with several corners loaded gives the fast view slow clock-to-output
# times. The functional session of a corner extracts the parasitics, which
# the shift session reads back, and the functional slow session writes the
# LEF. The top's flow takes the partition's functional models; the top's own
# views are for hand-off and take the partition's model of their mode.
MODES := func shift
views_dir = $(BUILD)/$(1)/views
model_lib = $(call views_dir,$(1))/$(MODULE_$(1))_$(2)_$(3).lib
VIEW_LIBS_sector = $(call sram_lib,$(SRAMS_sector),$(2))
VIEW_LIBS_coincidence_processor = $(call sram_lib,$(SRAMS_coincidence_processor),$(2)) $(call model_lib,$(PARTITION),$(1),$(2))
VIEW_LIBS_sector_row = $(VIEW_LIBS_sector)
VIEW_LIBS_coincidence_processor_row = $(call sram_lib,$(SRAMS_coincidence_processor),$(2)) $(call model_lib,$(ROW_PARTITION),$(1),$(2))
VIEW_INPUTS_sector =
VIEW_INPUTS_coincidence_processor = $(PARTITION_LEF) $(call model_lib,$(PARTITION),$(1),$(2))
VIEW_INPUTS_sector_row =
VIEW_INPUTS_coincidence_processor_row = $(ROW_PARTITION_LEF) $(call model_lib,$(ROW_PARTITION),$(1),$(2))
view_parasitics = $(if $(filter shift,$(2)),$(call model_lib,$(1),func,$(3)) $(call views_dir,$(1))/$(MODULE_$(1))_$(3).spef)

define view_rules
$(call views_dir,$(1))/$(MODULE_$(1))_$(2)_$(3).inputs: FORCE $(BUILD)/$(1)/finish.odb $(call VIEW_INPUTS_$(1),$(2),$(3)) \
  $(call view_parasitics,$(1),$(2),$(3))
	@STAMP_TEXT='$(PNR_RUN) $(call stage_env,$(1),views,$(3)) MACRO_LIBS="$(call VIEW_LIBS_$(1),$(2),$(3))" EXTRACTION_RULES=$(EXTRACTION_RULES)' \
	  scripts/stamp $$@ flow/views.tcl flow/common.tcl flow/$(1)/settings.tcl $(ROUTE_HOOKS) \
	  $(sort constraints/$(MODULE_$(1))_$(2).sdc $(call SDC_INPUTS,$(1))) $(BUILD)/$(1)/finish.odb \
	  $(call VIEW_INPUTS_$(1),$(2),$(3)) $(call view_parasitics,$(1),$(2),$(3))

$(call model_lib,$(1),$(2),$(3)): $(call views_dir,$(1))/$(MODULE_$(1))_$(2)_$(3).inputs
	@echo "$(1): $(2) $(3) views"
	@$(call stage_env,$(1),views,$(3)) MACRO_LIBS="$(call VIEW_LIBS_$(1),$(2),$(3))" \
	  SDC_FILE=constraints/$(MODULE_$(1))_$(2).sdc MODE=$(2) CORNER=$(3) PREVIOUS=$(BUILD)/$(1)/finish.odb \
	  EXTRACTION_RULES=$(EXTRACTION_RULES) ROUTE_HOOKS=$(ROUTE_HOOKS) VIEWS_DIR=$(call views_dir,$(1)) \
	  $(PNR_RUN) flow/views.tcl \
	  > $(call views_dir,$(1))/$(2)_$(3).log 2>&1 || { tail -30 $(call views_dir,$(1))/$(2)_$(3).log; exit 1; }
endef
$(foreach l,$(ALL_LEVELS),$(foreach m,$(MODES),$(foreach c,$(CORNERS),$(eval $(call view_rules,$(l),$(m),$(c))))))

# the LEF comes from the functional slow session, the parasitics from the
# functional session of each corner
$(BUILD)/%.lef: $(BUILD)/%_func_slow.lib
	@test -f $@
$(foreach c,$(CORNERS),$(eval $(BUILD)/%_$(c).spef: $(BUILD)/%_func_$(c).lib ; @test -f $$@))

# Constraints of each mode as written by a session on the routed level
define sdc_rules
$(call views_dir,$(1))/$(MODULE_$(1))_$(2)_sdc.inputs: FORCE $(BUILD)/$(1)/finish.odb $(call VIEW_INPUTS_$(1),func,slow)
	@STAMP_TEXT='$(PNR_RUN) $(call stage_env,$(1),sdc,slow)' \
	  scripts/stamp $$@ flow/write_sdc.tcl flow/common.tcl constraints/$(MODULE_$(1))_$(2).sdc \
	  $(call SDC_INPUTS,$(1)) $(BUILD)/$(1)/finish.odb $(call VIEW_INPUTS_$(1),func,slow)

$(call views_dir,$(1))/$(MODULE_$(1))_$(2).sdc: $(call views_dir,$(1))/$(MODULE_$(1))_$(2)_sdc.inputs
	@echo "$(1): $(2) constraints"
	@$(call stage_env,$(1),sdc,slow) SDC_FILE=constraints/$(MODULE_$(1))_$(2).sdc PREVIOUS=$(BUILD)/$(1)/finish.odb \
	  RESULT_SDC=$$@ $(PNR_RUN) flow/write_sdc.tcl > $(call views_dir,$(1))/$(2)_sdc.log 2>&1 \
	  || { tail -30 $(call views_dir,$(1))/$(2)_sdc.log; rm -f $$@; exit 1; }
endef
$(foreach l,$(ALL_LEVELS),$(foreach m,$(MODES),$(eval $(call sdc_rules,$(l),$(m)))))

# Hand-off: for each level its GDS (the top's holds the partitions), final
# netlist, abstract LEF, a timing model for each mode and corner, the
# parasitics of each corner and the constraints of each mode. The models are
# first held to the routed netlists, and the set is read back in a plain
# timing session before its manifest is written.
HANDOFF := $(BUILD)/handoff
MODEL_CHECK := $(BUILD)/model_check
handoff_files = $(RELEASE_LEVELS)/$(1)/final/$(1).gds $(RELEASE_LEVELS)/$(1)/final/$(1).v \
  $(RELEASE_LEVELS)/$(1)/views/$(1).lef \
  $(foreach m,$(MODES),$(foreach c,$(CORNERS),$(RELEASE_LEVELS)/$(1)/views/$(1)_$(m)_$(c).lib)) \
  $(foreach c,$(CORNERS),$(RELEASE_LEVELS)/$(1)/views/$(1)_$(c).spef) \
  $(foreach m,$(MODES),$(RELEASE_LEVELS)/$(1)/views/$(1)_$(m).sdc)
HANDOFF_LIBS_sector = $(STDCELL_LIB_slow) $(call sram_lib,$(SRAMS_sector),slow)
HANDOFF_LIBS_coincidence_processor = $(STDCELL_LIB_slow) $(call sram_lib,$(SRAMS_coincidence_processor),slow) \
  $(HANDOFF)/$(PARTITION)/$(PARTITION)_func_slow.lib

.PHONY: handoff check-models release-levels
check-models: release-levels
	@STA_RUN="$(STA_RUN)" THREADS=$(THREADS) scripts/run_model_check --levels $(RELEASE_LEVELS) --build $(MODEL_CHECK)

handoff: check-models
	@rm -rf $(HANDOFF)
	@$(foreach l,$(LEVELS),mkdir -p $(HANDOFF)/$(l) && cp $(call handoff_files,$(l)) $(HANDOFF)/$(l)/ &&) true
	@cp $(MODEL_CHECK)/summary.txt $(HANDOFF)/model_check.txt
	@$(foreach l,$(LEVELS),LIBS="$(HANDOFF_LIBS_$(l))" STA_RUN="$(STA_RUN)" MODES="$(MODES)" CORNERS="$(CORNERS)" \
	  scripts/handoff_readback $(l) $(HANDOFF) $(BUILD)/handoff_readback &&) true
	@scripts/handoff_manifest $(HANDOFF) --build $(RELEASE_LEVELS) --signoff $(RELEASE_SIGNOFF) $(LEVELS) \
	  > $(BUILD)/handoff_manifest.log || { cat $(BUILD)/handoff_manifest.log; exit 1; }
	@echo "hand-off views and $(HANDOFF)/MANIFEST.txt in $(HANDOFF)"

# KLayout's Python for the GDS
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

# what every stage of a level reads besides its netlist
LEVEL_INPUTS_sector :=
LEVEL_INPUTS_coincidence_processor := $(PARTITION_LEF) $(PARTITION_LIB_slow)
LEVEL_INPUTS_sector_row :=
LEVEL_INPUTS_coincidence_processor_row := $(ROW_PARTITION_LEF) $(ROW_PARTITION_LIB_slow)
ROUTE_INPUTS_sector :=
ROUTE_INPUTS_coincidence_processor := $(PARTITION_LIB_fast)
ROUTE_INPUTS_sector_row :=
ROUTE_INPUTS_coincidence_processor_row := $(ROW_PARTITION_LIB_fast)

$(eval $(call synth_rules,$(PARTITION)))
synth: $(PATCHED_SYNTH)
$(foreach l,$(ALL_LEVELS),$(foreach s,$(PLACE_STAGES),$(eval $(call stage_rules,$(l),$(s),$(call netlist_of,$(l)) $(LEVEL_INPUTS_$(l))))))
$(foreach l,$(ALL_LEVELS),$(foreach s,$(ROUTE_STAGES),$(eval $(call stage_rules,$(l),$(s),$(call netlist_of,$(l)) $(LEVEL_INPUTS_$(l)) $(ROUTE_INPUTS_$(l)) flow/corners.tcl $(ROUTE_HOOKS),$(call corner_env,$(l))))))
$(foreach l,$(ALL_LEVELS),$(eval $(call level_rules,$(l))))
views: $(foreach c,$(CORNERS),$(PARTITION_LIB_$(c)))
row-views: $(foreach c,$(CORNERS),$(ROW_PARTITION_LIB_$(c))) $(ROW_PARTITION_GDS)

# the partition's layout for the top's GDS
$(PARTITION_GDS): $(BUILD)/$(PARTITION)/final/$(PARTITION).gds
	@mkdir -p $(@D)
	cp $< $@
views: $(PARTITION_GDS)

$(ROW_PARTITION_GDS): $(BUILD)/$(ROW_PARTITION)/final/$(PARTITION).gds
	@mkdir -p $(@D)
	cp $< $@

# Equivalence of each level's synthesized and scan-stitched netlists to the
# RTL, with the partition a black box at the top. The stitched netlist is
# compared in functional mode, with scan_en and test_mode held low and the
# scan outputs left out.
EQUIV_BUILD := $(BUILD)/equivalence
EQUIV_NETLISTS := synth scan_stitch
EQUIV_CLOCKS_sector := sclk cclk
EQUIV_CLOCKS_coincidence_processor := cclk sclk0 sclk1 sclk2 sclk3
EQUIV_HELD_scan_stitch := scan_en test_mode
EQUIV_REMOVED_scan_stitch := scan_out
equiv_netlist = $(if $(filter synth,$(2)),$(call netlist_of,$(1)),$(BUILD)/$(1)/$(2).v)
EQUIV_RTL_$(PARTITION) = $(RTL_FILES)
EQUIV_RTL_$(TOP) = $(PATCHED_RTL)
EQUIV_SOURCES_$(TOP) := $(PATCHED_SOURCES)/applied

define equivalence_rules
$(EQUIV_BUILD)/$(1)/$(2).inputs: FORCE $(call equiv_netlist,$(1),$(2)) $(EQUIV_SOURCES_$(1))
	@STAMP_TEXT='$(EQUIV_RUN) $(EQUIV_CLOCKS_$(1)) $(BLACKBOXES_$(1)) $(EQUIV_HELD_$(2)) $(EQUIV_REMOVED_$(2))' \
	  scripts/stamp $$@ $(EQUIV_SCRIPT) tools/tools.mk $(RTL_FILES) $(PATCHED_PATCH) $(call equiv_netlist,$(1),$(2))

$(EQUIV_BUILD)/$(1)/$(2).passed: $(EQUIV_BUILD)/$(1)/$(2).inputs
	@echo "$(1): equivalence of the $(2) netlist"
	@rm -f $$@
	@LEVEL=$(1) NETLIST=$(call equiv_netlist,$(1),$(2)) WORK_DIR=$(EQUIV_BUILD)/$(1)/$(2) \
	  RTL="$$(EQUIV_RTL_$(1))" LIBS="$(STDCELL_LIB_slow) $(call sram_lib,$(SRAMS_$(1)),slow)" \
	  BLACKBOXES="$(BLACKBOXES_$(1))" CLOCKS="$(EQUIV_CLOCKS_$(1))" \
	  HELD_INPUTS="$(EQUIV_HELD_$(2))" REMOVED_OUTPUTS="$(EQUIV_REMOVED_$(2))" THREADS=$(THREADS) \
	  $(EQUIV_RUN)
	@cp $(EQUIV_BUILD)/$(1)/$(2)/summary.txt $$@

equivalence-$(1): $(EQUIV_BUILD)/$(1)/$(2).passed
endef

$(foreach l,$(LEVELS),$(foreach n,$(EQUIV_NETLISTS),$(eval $(call equivalence_rules,$(l),$(n)))))

# the stitch stage writes its netlist beside its database
$(BUILD)/%/scan_stitch.v: $(BUILD)/%/scan_stitch.odb
	@test -f $@ || { echo "$@ is missing: run the stitch stage again"; exit 1; }

.PHONY: equivalence $(addprefix equivalence-,$(LEVELS))
equivalence: $(addprefix equivalence-,$(LEVELS))

# Floorplan and scan targets of a placed level, on its detailed placement
define floorplan_check_rules
check-floorplan-$(1): $(BUILD)/$(1)/place_detail.odb
	python3 scripts/check_floorplan.py $(BUILD)/$(1)/place_detail.def flow/$(1)/settings.tcl \
	  $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS_$(1))
endef
$(foreach l,$(ALL_LEVELS),$(eval $(call floorplan_check_rules,$(l))))
.PHONY: $(addprefix check-floorplan-,$(ALL_LEVELS))

# Bad inputs of the row floorplan's checks, each of which must fail
ROW_CASES := $(BUILD)/checks/row_floorplan_cases
.PHONY: check-floorplan-row-cases
check-floorplan-row-cases: $(BUILD)/$(ROW_PARTITION)/place_detail.odb $(BUILD)/$(ROW_TOP)/place_detail.odb
	rm -rf $(ROW_CASES)
	python3 tests/cases/make_row_floorplan_cases.py $(BUILD)/$(ROW_PARTITION)/place_detail.def \
	  flow/$(ROW_PARTITION)/settings.tcl $(BUILD)/$(ROW_TOP)/place_detail.def flow/$(ROW_TOP)/settings.tcl \
	  $(ROW_PARTITION_LEF) $(ROW_CASES) > /dev/null
	@for case in $(ROW_CASES)/*; do \
	  case $$case in \
	    */partition_*) lefs="$(MACRO_LEFS_$(ROW_PARTITION))" ;; \
	    *) lefs="$(call sram_lef,$(SRAMS_$(ROW_TOP))) $$case/sector.lef" ;; \
	  esac; \
	  echo "$$(basename $$case):"; \
	  if python3 scripts/check_floorplan.py $$case/place_detail.def $$case/settings.tcl \
	      $(TECH_LEF) $(STDCELL_LEF) $$lefs > $$case/check.log; then \
	    echo "  passed, but must fail"; exit 1; \
	  fi; \
	  grep '^FAIL' $$case/check.log | sed 's/^/  /'; \
	done

# The row levels' first placement: the worst paths into and out of the row
# top's band of boundary registers, and a congestion map of each level's
# placement from its global route
.PHONY: row-placement-figures
row-placement-figures: $(BUILD)/$(ROW_TOP)/reports/band_paths.rpt \
  $(foreach l,$(ROW_LEVELS),$(BUILD)/$(l)/congestion.png)
$(BUILD)/$(ROW_TOP)/band_paths.inputs: FORCE $(BUILD)/$(ROW_TOP)/place_detail.odb
	@scripts/stamp $@ scripts/band_paths.tcl $(BUILD)/$(ROW_TOP)/place_detail.odb
$(BUILD)/$(ROW_TOP)/reports/band_paths.rpt: $(BUILD)/$(ROW_TOP)/band_paths.inputs
	@echo "$(ROW_TOP): band paths"
	@$(call stage_env,$(ROW_TOP),band_paths,slow) PREVIOUS=$(BUILD)/$(ROW_TOP)/place_detail.odb REGION=band COUNT=20 REPORT=$@ \
	  $(PNR_RUN) scripts/band_paths.tcl > $(BUILD)/$(ROW_TOP)/band_paths.log 2>&1 \
	  || { tail -20 $(BUILD)/$(ROW_TOP)/band_paths.log; rm -f $@; exit 1; }
$(foreach l,$(ROW_LEVELS),$(BUILD)/$(l)/congestion.inputs): $(BUILD)/%/congestion.inputs: FORCE $(BUILD)/%/place_detail.odb
	@scripts/stamp $@ scripts/congestion_picture.py $(BUILD)/$*/place_detail.def $(BUILD)/$*/reports/congestion.rpt
$(foreach l,$(ROW_LEVELS),$(BUILD)/$(l)/congestion.png): $(BUILD)/%/congestion.png: $(BUILD)/%/congestion.inputs
	@echo "$*: congestion map"
	@$(PYTHON_KLAYOUT) scripts/congestion_picture.py --def $(BUILD)/$*/place_detail.def \
	  --lef $(MACRO_LEFS_$*) --congestion $(BUILD)/$*/reports/congestion.rpt --picture $@ \
	  > $(BUILD)/$*/reports/congestion_map.rpt || { rm -f $@; exit 1; }
	@cat $(BUILD)/$*/reports/congestion_map.rpt

# Antenna ratios of the routed top, each metal judged on the layers made up
# to it. The router reads the partitions' pins from their abstract, so nets
# across a partition's edge are measured here on the GDS.
.PHONY: check-antennas-$(TOP)
check-antennas-$(TOP): $(BUILD)/$(TOP)/final/$(TOP).gds
	@mkdir -p $(BUILD)/$(TOP)/reports
	$(PYTHON_KLAYOUT) scripts/check_antennas.py --threads $(THREADS) $< \
	  | tee $(BUILD)/$(TOP)/reports/antenna_ratios.rpt

# Landing check: the partition through global placement, and on to its
# stitched chains and legal placement, whose DEF the floorplan and early
# sign-off checks read. Its stages fail on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro and an unconnected
# supply.
ci:
	scripts/ci
ci-flow: $(BUILD)/$(PARTITION)/place_detail.odb
ci-flow-row: $(BUILD)/$(ROW_PARTITION)/place_detail.odb

# Whole sign-off: every level of both products rebuilt to GDS, then the
# sign-off command at each level (partitions first) and the project's own
# checks.
SIGNOFF_JOBS ?= 7
signoff: route views release-levels
	@$(MAKE) --no-print-directory PRODUCT=row release-levels
	JOBS=$(SIGNOFF_JOBS) scripts/signoff_all

# The kit's extra DRC rules on a level's routed GDS, from a copy of its
# sign-off configuration that turns them on (make extra-drc-LEVEL): the
# drc check alone, on one core each, outside make signoff for its time.
# The copy multiplies sign-off's time-outs by EXTRA_DRC_PATIENCE: on the
# row top the latch-up part (LU.c, LU.c1) had not ended at 180 minutes.
EXTRA_DRC := $(BUILD)/extra_drc
EXTRA_DRC_PATIENCE ?= 8
extra-drc-%: FORCE
	@mkdir -p $(EXTRA_DRC)
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e '1a patience = $(EXTRA_DRC_PATIENCE)' \
	  signoff/$*.toml > $(EXTRA_DRC)/$*.toml
	grep -q '^extra_rules = true$$' $(EXTRA_DRC)/$*.toml
	signoff validate $(EXTRA_DRC)/$*.toml
	signoff run $(EXTRA_DRC)/$*.toml --only drc -j $(SIGNOFF_JOBS) --out $(EXTRA_DRC)/$*

versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(addprefix $(BUILD)/,$(ALL_LEVELS))

# The released levels: the partition and the top. Their folders, and those
# of their sign-off runs, are linked
# under one name each, so that the hand-off and the own checks find every
# level as LEVEL/final, LEVEL/views and LEVEL/reports.
RELEASE_LEVELS := $(BUILD)/release
RELEASE_SIGNOFF := $(BUILD)/release_signoff
RELEASE_FOLDER_$(PARTITION) := $(PARTITION)
RELEASE_FOLDER_$(TOP) := $(TOP)
RELEASE_SIGNOFF_$(PARTITION) := signoff/$(PARTITION)
RELEASE_SIGNOFF_$(TOP) := signoff/$(TOP)

RELEASE_VIEW_LEVELS := $(PARTITION) $(TOP)
RELEASE_PREREQUISITES := route views

# Release 2.1 with PRODUCT=row: the row levels under their modules' names,
# for the same hand-off and checks
ifeq ($(PRODUCT),row)
RELEASE_LEVELS := $(BUILD)/release_row
RELEASE_SIGNOFF := $(BUILD)/release_row_signoff
RELEASE_FOLDER_$(PARTITION) := $(ROW_PARTITION)
RELEASE_FOLDER_$(TOP) := $(ROW_TOP)
RELEASE_SIGNOFF_$(PARTITION) := signoff/$(ROW_PARTITION)
RELEASE_SIGNOFF_$(TOP) := signoff/$(ROW_TOP)
RELEASE_VIEW_LEVELS := $(ROW_LEVELS)
RELEASE_PREREQUISITES := route-$(ROW_PARTITION) route-$(ROW_TOP) row-views
HANDOFF := $(BUILD)/handoff_row
MODEL_CHECK := $(BUILD)/model_check_row
endif

release-levels: $(RELEASE_PREREQUISITES) \
  $(foreach l,$(RELEASE_VIEW_LEVELS),$(foreach m,$(MODES),$(foreach c,$(CORNERS),$(call model_lib,$(l),$(m),$(c))))) \
  $(foreach l,$(RELEASE_VIEW_LEVELS),$(foreach m,$(MODES),$(call views_dir,$(l))/$(MODULE_$(l))_$(m).sdc))
	@mkdir -p $(RELEASE_LEVELS) $(RELEASE_SIGNOFF)
	@$(foreach l,$(LEVELS),ln -sfn ../$(RELEASE_FOLDER_$(l)) $(RELEASE_LEVELS)/$(l) && \
	  ln -sfn ../$(RELEASE_SIGNOFF_$(l)) $(RELEASE_SIGNOFF)/$(l) &&) true
	@$(foreach l,$(LEVELS),test -f $(RELEASE_LEVELS)/$(l)/final/$(l).gds &&) true

# The tops' sources: rtl/ and tb/ with the end bins of eco/end_bins.patch,
# applied to a copy, since tb/ is the locked bench and the patch adds the
# end bins' tests to a copy of it. The bench patches add further runs to
# that copy. Both tops are built from them.

$(PATCHED_BUILD)/src.inputs: FORCE
	@scripts/stamp $@ $(PATCHED_PATCH) $(BENCH_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.rst))

$(PATCHED_SOURCES)/applied: $(PATCHED_BUILD)/src.inputs
	@echo "$(PATCHED): sources"
	@rm -rf $(PATCHED_SOURCES) && mkdir -p $(PATCHED_SOURCES)
	@cp -r rtl tb $(PATCHED_SOURCES)/
	@patch -s -p1 --no-backup-if-mismatch -d $(PATCHED_SOURCES) < $(PATCHED_PATCH)
	@$(foreach p,$(BENCH_PATCHES),patch -s -p1 --no-backup-if-mismatch -d $(PATCHED_SOURCES) < $(p) &&) true
	@touch $@

.PHONY: eco-sources
eco-sources: $(PATCHED_SOURCES)/applied

# Drains and presets under a steady load on one bank, drops during a drain,
# and singles whose last word lands just before or after a cclk edge, on
# rtl/ and on the tops' sources
.PHONY: check-repairs
check-repairs: $(PATCHED_SOURCES)/applied
	scripts/run_repair_checks --rtl rtl --rtl $(PATCHED_SOURCES)/rtl --build $(BUILD)/checks/repairs

# RTL lint of the partition, the top and the tops' sources with the end
# bins. It fails on a signal that is read and has no driver, which no
# output shows where the simulator reads it as 0.
LINT_MODELS := $(addprefix $(KIT)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v) \
  $(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(addsuffix .v,$(SRAMS_sector) $(SRAMS_coincidence_processor)))
.PHONY: lint
lint: $(PATCHED_SOURCES)/applied
	$(LINT_RUN) --top $(PARTITION) $(call lint_models,$(LINT_MODELS)) $(RTL_FILES)
	$(LINT_RUN) --top $(TOP) $(call lint_models,$(LINT_MODELS)) $(RTL_FILES)
	$(LINT_RUN) --top $(TOP) $(call lint_models,$(LINT_MODELS)) $(PATCHED_RTL)

# synthesis of the patched RTL, with the same script and settings
PATCHED_RTL = $(sort $(wildcard $(PATCHED_SOURCES)/rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(PATCHED_SOURCES)/rtl/*.sv)))

$(PATCHED_BUILD)/synth.inputs: FORCE $(PATCHED_SOURCES)/applied
	@STAMP_TEXT="$(SYNTH_RUN) $(SYNTH_DONT_USE) $(CLOCK_GATE_CELL) $(BLACKBOXES_$(TOP))" \
	  scripts/stamp $@ $(SYNTH_SCRIPT) tools/tools.mk $(PATCHED_RTL) $(call SDC_INPUTS,$(TOP))

$(PATCHED_SYNTH): $(PATCHED_BUILD)/synth.inputs
	@mkdir -p $(@D)
	@echo "$(PATCHED): synthesis of the patched RTL"
	@SYNTH_TOP=$(TOP) SYNTH_NETLIST=$@ THREADS=$(THREADS) TECH_LEF=$(TECH_LEF) \
	  STDCELL_SLOW_LIB=$(STDCELL_LIB_slow) MACRO_SLOW_LIBS="$(call sram_lib,$(SRAMS_$(TOP)),slow)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) \
	  SYNTH_BLACKBOXES="$(BLACKBOXES_$(TOP))" SYNTH_RTL="$(PATCHED_RTL)" \
	  SDC_HELPER_DIR=$(SDC_HELPER_DIR) SYNTH_SDC=$(SDC_$(TOP)) \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@scripts/cell_counts $@ $(STDCELL_LEF) $(call sram_lef,$(SRAMS_$(TOP))) > $(@D)/cell_counts.rpt
