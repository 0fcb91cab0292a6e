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

sram_lef = $(foreach m,$(1),$(KIT)/sg13g2_sram/lef/$(m).lef)
sram_lib = $(foreach m,$(1),$(KIT)/sg13g2_sram/lib/$(m)_$(SRAM_CORNER_$(2)).lib)

# memories of each level
SRAMS_sector := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SRAMS_coincidence_processor := RM_IHPSG13_1P_1024x64_c2_bm_bist

# the partition's views, which the top takes as a macro
VIEWS := $(BUILD)/$(PARTITION)/views
PARTITION_LEF := $(VIEWS)/$(PARTITION).lef
PARTITION_LIB_slow := $(VIEWS)/$(PARTITION)_slow.lib
PARTITION_LIB_typ := $(VIEWS)/$(PARTITION)_typ.lib
PARTITION_LIB_fast := $(VIEWS)/$(PARTITION)_fast.lib

MACRO_LEFS_sector := $(call sram_lef,$(SRAMS_sector))
MACRO_LEFS_coincidence_processor := $(call sram_lef,$(SRAMS_coincidence_processor)) $(PARTITION_LEF)
MACRO_LIBS_sector = $(call sram_lib,$(SRAMS_sector),$(1))
MACRO_LIBS_coincidence_processor = $(call sram_lib,$(SRAMS_coincidence_processor),$(1)) $(PARTITION_LIB_$(1))

# sources and constraints
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_sector ?= constraints/sector_func.sdc
SDC_coincidence_processor ?= constraints/coincidence_processor_func.sdc
SDC_INPUTS = $(SDC_$(1)) $(filter-out $(SDC_$(1)),$(wildcard constraints/$(1)_*.tcl))
BLACKBOXES_sector :=
BLACKBOXES_coincidence_processor := $(PARTITION)

# Scan flops are swapped in after the floorplan, and the kit's plain latch
# gate and keeper are not wanted anywhere.
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold
CLOCK_GATE_CELL := sg13g2_slgcp_1

# stages from the floorplan on, each reading the database of the one before
PLACE_STAGES := floorplan macros pins scan_swap power place_global scan_stitch place_detail
PREVIOUS_macros := floorplan
PREVIOUS_pins := macros
PREVIOUS_scan_swap := pins
PREVIOUS_power := scan_swap
PREVIOUS_place_global := power
PREVIOUS_scan_stitch := place_global
PREVIOUS_place_detail := scan_stitch
CORNERS := slow typ fast

.PHONY: all synth place views pictures ci ci-flow versions clean-flow FORCE
all: place views pictures

# environment of every stage
stage_env = LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
  TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) MACRO_LEFS="$(MACRO_LEFS_$(1))" \
  STDCELL_LIB=$(STDCELL_LIB_$(3)) MACRO_LIBS="$(call MACRO_LIBS_$(1),$(3))" \
  RC_SETTINGS=$(RC_SETTINGS) SDC_FILE=$(SDC_$(1)) NETLIST=$(BUILD)/$(1)/synth/$(1).v
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl)
previous_odb = $(if $(PREVIOUS_$(2)),$(BUILD)/$(1)/$(PREVIOUS_$(2)).odb)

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

# One stage of placement. It reruns when the content of its script, the
# level's settings, the constraints, the netlist or the previous database
# changes, and writes its own database.
define stage_rules
$(BUILD)/$(1)/$(2).inputs: FORCE $(call previous_odb,$(1),$(2)) $(3)
	@STAMP_TEXT='$(PNR_RUN) $(call stage_env,$(1),$(2),slow)' \
	  scripts/stamp $$@ $(call stage_script,$(1),$(2)) flow/common.tcl flow/$(1)/settings.tcl \
	  $(call SDC_INPUTS,$(1)) $(call previous_odb,$(1),$(2)) $(3)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	@echo "$(1): $(2)"
	@$(call stage_env,$(1),$(2),slow) PREVIOUS=$(call previous_odb,$(1),$(2)) RESULT=$$@ \
	  $(PNR_RUN) $(call stage_script,$(1),$(2)) > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }
endef

# pictures and aggregate targets of one level
define level_rules
$(BUILD)/$(1)/$(1).png: $(BUILD)/$(1)/place_detail.odb scripts/layout_picture.tcl
	@echo "$(1): picture"
	@DEF_FILE=$(BUILD)/$(1)/place_detail.def TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) \
	  MACRO_LEFS="$(MACRO_LEFS_$(1))" PICTURE=$$@ \
	  $(OPENROAD_RUN) scripts/layout_picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }

place: $(BUILD)/$(1)/place_detail.odb
pictures: $(BUILD)/$(1)/$(1).png
endef

# The partition's views for the top, one session for each corner because a
# session with several corners loaded gives the fast view slow clock-to-output
# times.
define view_rules
$(VIEWS)/$(PARTITION)_$(1).inputs: FORCE $(BUILD)/$(PARTITION)/place_detail.odb
	@STAMP_TEXT='$(PNR_RUN) $(call stage_env,$(PARTITION),views,$(1))' \
	  scripts/stamp $$@ flow/views.tcl flow/common.tcl flow/$(PARTITION)/settings.tcl \
	  $(call SDC_INPUTS,$(PARTITION)) $(BUILD)/$(PARTITION)/place_detail.odb

$(PARTITION_LIB_$(1)): $(VIEWS)/$(PARTITION)_$(1).inputs
	@echo "$(PARTITION): $(1) views"
	@$(call stage_env,$(PARTITION),views,$(1)) CORNER=$(1) PREVIOUS=$(BUILD)/$(PARTITION)/place_detail.odb \
	  VIEWS_DIR=$(VIEWS) $(PNR_RUN) flow/views.tcl > $(VIEWS)/$(1).log 2>&1 \
	  || { tail -30 $(VIEWS)/$(1).log; exit 1; }

views: $(PARTITION_LIB_$(1))
endef

# what every stage of a level reads besides its netlist
LEVEL_INPUTS_sector :=
LEVEL_INPUTS_coincidence_processor := $(PARTITION_LEF) $(PARTITION_LIB_slow)

$(foreach l,$(LEVELS),$(eval $(call synth_rules,$(l))))
$(foreach l,$(LEVELS),$(foreach s,$(PLACE_STAGES),$(eval $(call stage_rules,$(l),$(s),$(BUILD)/$(l)/synth/$(l).v $(LEVEL_INPUTS_$(l))))))
$(foreach l,$(LEVELS),$(eval $(call level_rules,$(l))))
$(foreach c,$(CORNERS),$(eval $(call view_rules,$(c))))

# the LEF comes from the slow corner's session
$(PARTITION_LEF): $(PARTITION_LIB_slow)
	@test -f $@

# Landing check: the partition through global placement, and on to its
# stitched chains and legal placement, whose DEF the floorplan and early
# sign-off checks read. Its stages fail on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro and an unconnected
# supply.
ci: ci-flow
ci-flow: $(BUILD)/$(PARTITION)/place_detail.odb

versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))
