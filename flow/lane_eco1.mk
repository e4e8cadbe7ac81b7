# ECO 1 of the lane: the patched RTL carried into the released routed lane

LANE_ECO1_DIR := $(BUILD)/lzd_lane_eco1
LANE_ECO1_SYNTH := $(LANE_ECO1_DIR)/synth/synth.v

# Synthesis of the patched RTL, with the released script
# Only the released lane RTL and the RTL patch count, so a test patch
# leaves the ECO lane's netlist and layout alone.
ECO1_LANE_RTL_PATCH := eco/eco1/lane_rtl.patch

$(STAMPS)/synth-lane-eco1.sha: $(COMMON_RTL) $(LANE_RTL) $(ECO1_LANE_RTL_PATCH) tools/synth.tcl constraints/lzd_lane_func.sdc \
    $(STAMPS)/kit.sha FORCE
	$(content_stamp)

$(LANE_ECO1_SYNTH): $(STAMPS)/synth-lane-eco1.sha | $(ECO1_SRC)/.ready $(KIT_DIR)/.ready
	$(call synthesize_in,$(ECO1_SRC),lzd_lane,$(@D))

.PHONY: synth-lane-eco1
synth-lane-eco1: $(LANE_ECO1_SYNTH)

# ECO stages on the released routed lane
# Each stage reads the database of the one before, from the released final
# database on, and is redone only when its inputs change, as in the lane's
# own flow.
ECO1_CHANGED ?= eco/eco1/changed_registers.txt
LANE_ECO1_BUILD := $(LANE_ECO1_DIR)/layout
LANE_ECO1_STAMPS := $(LANE_ECO1_BUILD)/stamps
LANE_ECO1_SDC := $(LANE_SDC)
LANE_ECO1_COMMON := $(LANE_COMMON) flow/lane_eco1/common.tcl $(LANE_ECO1_SDC)
LANE_ECO1_ENV := FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(CURDIR)/$(KIT_DIR) \
  LANE_SDC=$(abspath $(LANE_ECO1_SDC)) LANE_BUILD=$(abspath $(LANE_ECO1_BUILD)) NUM_THREADS=$(LANE_THREADS)

# $(call lane_eco1_run,SCRIPT,LOG_NAME[,EXTRA_ENV])
define lane_eco1_run
@mkdir -p $(LANE_ECO1_BUILD)/logs
@echo "lane eco1: $(2)"
@start=$$(date +%s); \
  if ! $(LANE_ECO1_ENV) $(3) $(OPENROAD_EXE) -exit $(1) > $(LANE_ECO1_BUILD)/logs/$(2).log 2>&1; then \
    tail -30 $(LANE_ECO1_BUILD)/logs/$(2).log; exit 1; \
  fi; \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(LANE_ECO1_BUILD)/logs/times.txt
endef

$(LANE_ECO1_STAMPS)/1_patch.sha: flow/lane_eco1/patch.tcl flow/lane_eco1/patch_netlist.py $(LANE_ECO1_COMMON) \
    $(LANE_BUILD)/final.odb $(LANE_BUILD)/final.spef $(LANE_ECO1_SYNTH) $(ECO1_CHANGED) FORCE
	$(stage_stamp)

$(LANE_ECO1_BUILD)/1_patch.odb: $(LANE_ECO1_STAMPS)/1_patch.sha
	@rm -f $(LANE_ECO1_BUILD)/logs/times.txt
	$(call lane_eco1_run,flow/lane_eco1/patch.tcl,1_patch,ECO_START=$(abspath $(LANE_BUILD)/final.odb) \
	  ECO_START_SPEF=$(abspath $(LANE_BUILD)/final.spef) ECO_NETLIST=$(abspath $(LANE_ECO1_SYNTH)) \
	  ECO_REGISTERS=$(abspath $(LANE_ECO1_DIR)/synth/registers.tsv) ECO_CHANGED=$(abspath $(ECO1_CHANGED)))

$(LANE_ECO1_STAMPS)/2_place.sha: flow/lane_eco1/place.tcl $(LANE_ECO1_COMMON) $(LANE_ECO1_BUILD)/1_patch.odb FORCE
	$(stage_stamp)

$(LANE_ECO1_BUILD)/2_place.odb: $(LANE_ECO1_STAMPS)/2_place.sha
	$(call lane_eco1_run,flow/lane_eco1/place.tcl,2_place)

$(LANE_ECO1_STAMPS)/3_route.sha: flow/lane_eco1/route.tcl $(LANE_ECO1_COMMON) $(LANE_ECO1_BUILD)/2_place.odb FORCE
	$(stage_stamp)

$(LANE_ECO1_BUILD)/3_route.odb: $(LANE_ECO1_STAMPS)/3_route.sha
	$(call lane_eco1_run,flow/lane_eco1/route.tcl,3_route)

$(LANE_ECO1_STAMPS)/4_repair.sha: flow/lane_eco1/repair.tcl $(LANE_ECO1_COMMON) $(LANE_ECO1_BUILD)/3_route.odb FORCE
	$(stage_stamp)

$(LANE_ECO1_BUILD)/4_repair.odb: $(LANE_ECO1_STAMPS)/4_repair.sha
	$(call lane_eco1_run,flow/lane_eco1/repair.tcl,4_repair)

$(LANE_ECO1_STAMPS)/finish.sha: flow/lane_eco1/finish.tcl flow/common/stream_gds.py $(LANE_ECO1_COMMON) \
    $(LANE_ECO1_BUILD)/4_repair.odb FORCE
	$(stage_stamp)

$(LANE_ECO1_BUILD)/final.gds: $(LANE_ECO1_STAMPS)/finish.sha
	$(call lane_eco1_run,flow/lane_eco1/finish.tcl,finish)

$(LANE_ECO1_BUILD)/final.odb $(LANE_ECO1_BUILD)/final.def $(LANE_ECO1_BUILD)/final.v $(LANE_ECO1_BUILD)/final.spef \
  $(LANE_ECO1_BUILD)/final.sdc: $(LANE_ECO1_BUILD)/final.gds ;

# Views, one session a corner, with the lane's own view script
LANE_ECO1_VIEWS := $(LANE_ECO1_DIR)/views

$(LANE_ECO1_STAMPS)/views.sha: flow/lane/views.tcl $(LANE_ECO1_COMMON) $(LANE_ECO1_BUILD)/final.odb \
    $(LANE_ECO1_BUILD)/final.spef FORCE
	$(stage_stamp)

$(LANE_ECO1_VIEWS)/lzd_lane_%.lib: $(LANE_ECO1_STAMPS)/views.sha
	$(call lane_eco1_run,flow/lane/views.tcl,views_$*,VIEW_CORNER=$* LANE_VIEWS=$(abspath $(LANE_ECO1_VIEWS)))

$(LANE_ECO1_VIEWS)/lzd_lane.lef: $(LANE_ECO1_VIEWS)/lzd_lane_SS.lib ;

LANE_ECO1_VIEW_FILES := $(foreach corner,$(LANE_CORNERS),$(LANE_ECO1_VIEWS)/lzd_lane_$(corner).lib) $(LANE_ECO1_VIEWS)/lzd_lane.lef

# Hand-off parasitics, views and constraints
# Their rules are the release template's in the Makefile, with these paths.
LANE_ECO1_HANDOFF_VIEWS := $(LANE_ECO1_DIR)/handoff_views
LANE_ECO1_HANDOFF_VIEW_FILES := $(foreach corner,$(LANE_CORNERS),$(LANE_ECO1_HANDOFF_VIEWS)/lzd_lane_$(corner).lib) \
  $(LANE_ECO1_VIEWS)/lzd_lane.lef
LANE_ECO1_HANDOFF_SDC_FILES := $(foreach mode,func shift,$(LANE_ECO1_DIR)/handoff_sdc/lzd_lane_$(mode).sdc)

# Picture of the ECO lane
$(LANE_ECO1_STAMPS)/final_picture.sha: flow/common/picture.tcl $(LANE_ECO1_BUILD)/final.def FORCE
	$(stage_stamp)

$(LANE_ECO1_BUILD)/final.png: $(LANE_ECO1_STAMPS)/final_picture.sha
	PLATFORM_DIR=$(KIT_DIR) PICTURE_DEF=$(LANE_ECO1_BUILD)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(LANE_PICTURE_TOOL) -exit flow/common/picture.tcl > $(LANE_ECO1_BUILD)/logs/final_picture.log 2>&1

# The patch's cells are highlighted, which needs the GUI's own session.
$(LANE_ECO1_STAMPS)/patch_picture.sha: flow/lane_eco1/picture.tcl $(LANE_ECO1_BUILD)/final.def \
    $(LANE_ECO1_BUILD)/4_repair.odb FORCE
	$(stage_stamp)

$(LANE_ECO1_BUILD)/final_patch.png: $(LANE_ECO1_STAMPS)/patch_picture.sha
	PLATFORM_DIR=$(KIT_DIR) PICTURE_DEF=$(LANE_ECO1_BUILD)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  PICTURE_CELLS=$(LANE_ECO1_BUILD)/reports/1_patch.cells.txt \
	  $(LANE_PICTURE_TOOL) -gui -exit flow/lane_eco1/picture.tcl > $(LANE_ECO1_BUILD)/logs/patch_picture.log 2>&1

# Equivalence of the ECO lane's final netlist with the patched RTL
equiv-lane-eco1: $(LANE_ECO1_BUILD)/final.v $(LANE_ECO1_SYNTH)
	$(call prove_equal_in,$(ECO1_SRC),lzd_lane,$(LANE_ECO1_BUILD)/final.v,$(LANE_ECO1_DIR)/synth/stages,$(LANE_ECO1_DIR)/equiv)

.PHONY: lane-eco1-patch lane-eco1-route lane-eco1-final lane-eco1-views lane-eco1-handoff layout-lane-eco1 equiv-lane-eco1
lane-eco1-patch: $(LANE_ECO1_BUILD)/2_place.odb
lane-eco1-route: $(LANE_ECO1_BUILD)/4_repair.odb
lane-eco1-final: $(LANE_ECO1_BUILD)/final.gds $(LANE_ECO1_BUILD)/final.png $(LANE_ECO1_BUILD)/final_patch.png
lane-eco1-views: $(LANE_ECO1_VIEW_FILES)
lane-eco1-handoff: $(LANE_ECO1_HANDOFF_VIEW_FILES) $(LANE_ECO1_DIR)/handoff_spef/lzd_lane.spef $(LANE_ECO1_HANDOFF_SDC_FILES)
layout-lane-eco1: lane-eco1-final lane-eco1-views lane-eco1-handoff
