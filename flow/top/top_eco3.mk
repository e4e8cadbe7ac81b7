# Top level of ECO 3: the ECO 3 top RTL carried into release 1.2's routed top
# The lanes stay macros with the ECO 3 lane's abstract, views and GDS, whose
# pins, pin order and outline are the released lane's.

# With TOP_ECO3_LANE set to another lane's folder (a full path), that lane
# stands in for the ECO 3 lane until it is built.
TOP_ECO3_LANE ?= $(BUILD)/lzd_lane_eco3
TOP_ECO3_DIR := $(BUILD)/lzd_top_eco3
TOP_ECO3_SYNTH := $(TOP_ECO3_DIR)/synth/synth.v
TOP_ECO3_THREADS := 8

TOP_ECO3_LANE_LEF := $(TOP_ECO3_LANE)/views/lzd_lane.lef
TOP_ECO3_LANE_LIB := $(TOP_ECO3_LANE)/views/lzd_lane_SS.lib
TOP_ECO3_LANE_GDS := $(TOP_ECO3_LANE)/layout/final.gds
TOP_ECO3_LANE_VIEWS := $(foreach corner,$(LANE_CORNERS),$(TOP_ECO3_LANE)/views/lzd_lane_$(corner).lib)
TOP_ECO3_LANE_HANDOFF_VIEWS := $(foreach corner,$(LANE_CORNERS),$(TOP_ECO3_LANE)/handoff_views/lzd_lane_$(corner).lib)

# The stages start from release 1.2's routed top, which make builds from
# the released top by ECO 2's stages. A full path keeps make off those rules.
TOP_ECO3_START ?= $(BUILD)/lzd_top_eco2/layout

# Synthesis of the ECO 3 top RTL, with the released script
# The top reads the lane's top module and packages only, and the ECO 3
# lane's slow view.
$(STAMPS)/synth-top-eco3.sha: tools/synth.tcl $(TOP_ECO3_LANE_LIB) $(STAMPS)/kit.sha FORCE | $(ECO3_SRC)/.ready
	$(call eco3_source_stamp,rtl/common rtl/lane/*_pkg.sv rtl/lane/lzd_lane.sv rtl/top constraints/lzd_top_func.sdc)

$(TOP_ECO3_SYNTH): $(STAMPS)/synth-top-eco3.sha | $(ECO3_SRC)/.ready $(KIT_DIR)/.ready
	$(call synthesize_in,$(ECO3_SRC),lzd_top,$(@D),$(abspath $(TOP_ECO3_LANE_LIB)))

.PHONY: synth-top-eco3
synth-top-eco3: $(TOP_ECO3_SYNTH)

# ECO stages, with the lane ECO's scripts at the top level and settings of
# their own. The patch step also gives every plain register of the top (ECO
# 2's u_dispatch.space_phase) its scan twin in a chain (flow/top_eco3/scan.tcl).
ECO3_TOP_CHANGED ?= eco/eco3/top_changed_registers.txt
TOP_ECO3_BUILD := $(TOP_ECO3_DIR)/layout
TOP_ECO3_STAMPS := $(TOP_ECO3_BUILD)/stamps
TOP_ECO3_SDC := $(ECO3_SRC)/constraints/lzd_top_func.sdc
# The patched SDC is made with the patched sources, so that a build folder
# that starts empty gets them before any stage hashes its inputs
$(TOP_ECO3_SDC): $(ECO3_SRC)/.ready ;
TOP_ECO3_COMMON := $(TOP_COMMON) flow/lane_eco1/common.tcl flow/top_eco3/settings.tcl $(TOP_ECO3_SDC) \
  $(TOP_ECO3_LANE_LEF) $(TOP_ECO3_LANE_VIEWS)
TOP_ECO3_ENV := FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(CURDIR)/$(KIT_DIR) ECO_SETTINGS=$(CURDIR)/flow/top_eco3/settings.tcl \
  TOP_SDC=$(abspath $(TOP_ECO3_SDC)) TOP_BUILD=$(abspath $(TOP_ECO3_BUILD)) \
  TOP_LANE_LEF=$(abspath $(TOP_ECO3_LANE_LEF)) TOP_LANE_LIB=$(abspath $(TOP_ECO3_LANE_LIB)) \
  TOP_LANE_GDS=$(abspath $(TOP_ECO3_LANE_GDS)) NUM_THREADS=$(TOP_ECO3_THREADS)

# $(call top_eco3_run,SCRIPT,LOG_NAME[,EXTRA_ENV])
define top_eco3_run
@mkdir -p $(TOP_ECO3_BUILD)/logs
@echo "top eco3: $(2)"
@start=$$(date +%s); \
  if ! $(TOP_ECO3_ENV) $(3) $(OPENROAD_EXE) -exit $(1) > $(TOP_ECO3_BUILD)/logs/$(2).log 2>&1; then \
    tail -30 $(TOP_ECO3_BUILD)/logs/$(2).log; exit 1; \
  fi; \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(TOP_ECO3_BUILD)/logs/times.txt
endef

$(TOP_ECO3_STAMPS)/1_patch.sha: flow/lane_eco1/patch.tcl flow/lane_eco1/patch_netlist.py flow/top_eco3/edits.tcl flow/top_eco3/scan.tcl flow/top_eco3/lane_ports.tcl $(TOP_ECO3_COMMON) \
    $(TOP_ECO3_START)/final.odb $(TOP_ECO3_START)/final.spef $(TOP_ECO3_SYNTH) $(ECO3_TOP_CHANGED) FORCE
	$(stage_stamp)

$(TOP_ECO3_BUILD)/1_patch.odb: $(TOP_ECO3_STAMPS)/1_patch.sha
	@rm -f $(TOP_ECO3_BUILD)/logs/times.txt
	$(call top_eco3_run,flow/lane_eco1/patch.tcl,1_patch,ECO_START=$(abspath $(TOP_ECO3_START)/final.odb) \
	  ECO_START_SPEF=$(abspath $(TOP_ECO3_START)/final.spef) ECO_NETLIST=$(abspath $(TOP_ECO3_SYNTH)) \
	  ECO_REGISTERS=$(abspath $(TOP_ECO3_DIR)/synth/registers.tsv) ECO_CHANGED=$(abspath $(ECO3_TOP_CHANGED)) \
	  ECO_EDITS=$(CURDIR)/flow/top_eco3/edits.tcl)

$(TOP_ECO3_STAMPS)/2_place.sha: flow/lane_eco1/place.tcl $(TOP_ECO3_COMMON) $(TOP_ECO3_BUILD)/1_patch.odb FORCE
	$(stage_stamp)

$(TOP_ECO3_BUILD)/2_place.odb: $(TOP_ECO3_STAMPS)/2_place.sha
	$(call top_eco3_run,flow/lane_eco1/place.tcl,2_place)

$(TOP_ECO3_STAMPS)/3_route.sha: flow/lane_eco1/route.tcl $(TOP_ECO3_COMMON) $(TOP_ECO3_BUILD)/2_place.odb FORCE
	$(stage_stamp)

$(TOP_ECO3_BUILD)/3_route.odb: $(TOP_ECO3_STAMPS)/3_route.sha
	$(call top_eco3_run,flow/lane_eco1/route.tcl,3_route)

$(TOP_ECO3_STAMPS)/4_repair.sha: flow/lane_eco1/repair.tcl $(TOP_ECO3_COMMON) $(TOP_ECO3_BUILD)/3_route.odb FORCE
	$(stage_stamp)

$(TOP_ECO3_BUILD)/4_repair.odb: $(TOP_ECO3_STAMPS)/4_repair.sha
	$(call top_eco3_run,flow/lane_eco1/repair.tcl,4_repair)

# Fill, checks, database and the GDS merged with the ECO 3 lane's
$(TOP_ECO3_STAMPS)/finish.sha: flow/lane_eco1/finish.tcl flow/common/stream_gds.py $(TOP_ECO3_COMMON) \
    $(TOP_ECO3_BUILD)/4_repair.odb $(TOP_ECO3_LANE_GDS) FORCE
	$(stage_stamp)

$(TOP_ECO3_BUILD)/final.gds: $(TOP_ECO3_STAMPS)/finish.sha
	$(call top_eco3_run,flow/lane_eco1/finish.tcl,finish)

$(TOP_ECO3_BUILD)/final.odb $(TOP_ECO3_BUILD)/final.def $(TOP_ECO3_BUILD)/final.v $(TOP_ECO3_BUILD)/final.spef \
  $(TOP_ECO3_BUILD)/final.sdc: $(TOP_ECO3_BUILD)/final.gds ;

# Views, one session a corner, on the ECO 3 lane's views
TOP_ECO3_VIEWS := $(TOP_ECO3_DIR)/views

$(TOP_ECO3_STAMPS)/views.sha: flow/top/views.tcl $(TOP_ECO3_COMMON) $(TOP_ECO3_BUILD)/final.odb \
    $(TOP_ECO3_BUILD)/final.spef FORCE
	$(stage_stamp)

$(TOP_ECO3_VIEWS)/lzd_top_%.lib: $(TOP_ECO3_STAMPS)/views.sha | $(KIT_DIR)/.ready
	$(call top_eco3_run,flow/top/views.tcl,views_$*,VIEW_CORNER=$* TOP_VIEWS=$(abspath $(TOP_ECO3_VIEWS)))

$(TOP_ECO3_VIEWS)/lzd_top.lef: $(TOP_ECO3_VIEWS)/lzd_top_SS.lib ;

TOP_ECO3_VIEW_FILES := $(foreach corner,$(TOP_CORNERS),$(TOP_ECO3_VIEWS)/lzd_top_$(corner).lib) $(TOP_ECO3_VIEWS)/lzd_top.lef

# Hand-off parasitics, views and constraints
# Their rules are the release template's in the Makefile, instantiated for
# release 1.3 with these paths.
TOP_ECO3_HANDOFF_VIEW_FILES := $(foreach corner,$(TOP_CORNERS),$(TOP_ECO3_DIR)/handoff_views/lzd_top_$(corner).lib) \
  $(TOP_ECO3_VIEWS)/lzd_top.lef
TOP_ECO3_HANDOFF_SDC_FILES := $(foreach mode,func shift,$(TOP_ECO3_DIR)/handoff_sdc/lzd_top_$(mode).sdc)

# Pictures of the ECO top, whole and around the patch
$(TOP_ECO3_STAMPS)/final_picture.sha: flow/top/picture.tcl $(TOP_ECO3_BUILD)/final.def $(TOP_ECO3_LANE_LEF) FORCE
	$(stage_stamp)

$(TOP_ECO3_BUILD)/final.png: $(TOP_ECO3_STAMPS)/final_picture.sha
	PLATFORM_DIR=$(KIT_DIR) TOP_LANE_LEF=$(TOP_ECO3_LANE_LEF) PICTURE_DEF=$(TOP_ECO3_BUILD)/final.def PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen $(TOP_PICTURE_TOOL) -exit flow/top/picture.tcl > $(TOP_ECO3_BUILD)/logs/final_picture.log 2>&1

$(TOP_ECO3_STAMPS)/patch_picture.sha: flow/lane_eco1/picture.tcl $(TOP_ECO3_BUILD)/final.def $(TOP_ECO3_LANE_LEF) \
    $(TOP_ECO3_BUILD)/4_repair.odb FORCE
	$(stage_stamp)

$(TOP_ECO3_BUILD)/final_patch.png: $(TOP_ECO3_STAMPS)/patch_picture.sha
	PLATFORM_DIR=$(KIT_DIR) TOP_LANE_LEF=$(TOP_ECO3_LANE_LEF) PICTURE_DEF=$(TOP_ECO3_BUILD)/final.def PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen PICTURE_CELLS=$(TOP_ECO3_BUILD)/reports/1_patch.cells.txt \
	  $(TOP_PICTURE_TOOL) -gui -exit flow/lane_eco1/picture.tcl > $(TOP_ECO3_BUILD)/logs/patch_picture.log 2>&1

# Equivalence of the ECO top's final netlist with the ECO 3 top RTL
equiv-top-eco3: $(TOP_ECO3_BUILD)/final.v $(TOP_ECO3_SYNTH)
	$(call prove_equal_in,$(ECO3_SRC),lzd_top,$(TOP_ECO3_BUILD)/final.v,$(TOP_ECO3_DIR)/synth/stages,$(TOP_ECO3_DIR)/equiv)

.PHONY: top-eco3-patch top-eco3-route top-eco3-final top-eco3-views top-eco3-handoff layout-top-eco3 equiv-top-eco3
top-eco3-patch: $(TOP_ECO3_BUILD)/2_place.odb
top-eco3-route: $(TOP_ECO3_BUILD)/4_repair.odb
top-eco3-final: $(TOP_ECO3_BUILD)/final.gds $(TOP_ECO3_BUILD)/final.png $(TOP_ECO3_BUILD)/final_patch.png
top-eco3-views: $(TOP_ECO3_VIEW_FILES)
top-eco3-handoff: $(TOP_ECO3_HANDOFF_VIEW_FILES) $(TOP_ECO3_DIR)/handoff_spef/lzd_top.spef $(TOP_ECO3_HANDOFF_SDC_FILES)
layout-top-eco3: top-eco3-final top-eco3-views top-eco3-handoff

# Sign-off
# The top is timed by the ECO 3 lane's hand-off views. The configuration
# names the ECO 3 lane's folder, which -D lane= replaces for a stand-in.
TOP_ECO3_CONFIG := signoff/lzd_top_eco3.toml -D lane=$(TOP_ECO3_LANE)

.PHONY: signoff-top-eco3
signoff-top-eco3: signoff-lane-eco3 layout-top-eco3 $(TOP_ECO3_LANE_LEF) $(TOP_ECO3_LANE_GDS) $(TOP_ECO3_LANE_HANDOFF_VIEWS) \
    $(TOP_ECO3_START)/final.def $(TOP_ECO3_SYNTH)
	signoff run -j $(SIGNOFF_CORES) $(TOP_ECO3_CONFIG) $(SIGNOFF_ECO3_RECORD)

# Checks of the RTL and bench, on the ECO 3 sources
TOP_ECO3_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: function-top-eco3
function-top-eco3: $(ECO3_SRC)/.ready
	signoff run -j $(SIGNOFF_CORES) $(TOP_ECO3_CONFIG) --only $(TOP_ECO3_FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff/lzd_top_eco3.function
