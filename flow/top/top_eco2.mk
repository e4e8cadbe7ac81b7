# Top level of ECO 2: the ECO 2 top RTL carried into the released routed top
# The lanes stay macros with the ECO 2 lane's abstract, views and GDS, whose
# pins, pin order and outline are the released lane's.

# With TOP_ECO2_LANE set to another lane's folder (a full path), that lane
# stands in for the ECO 2 lane until it is built.
TOP_ECO2_LANE ?= $(BUILD)/lzd_lane_eco2
TOP_ECO2_DIR := $(BUILD)/lzd_top_eco2
TOP_ECO2_SYNTH := $(TOP_ECO2_DIR)/synth/synth.v
TOP_ECO2_THREADS := 8

TOP_ECO2_LANE_LEF := $(TOP_ECO2_LANE)/views/lzd_lane.lef
TOP_ECO2_LANE_LIB := $(TOP_ECO2_LANE)/views/lzd_lane_SS.lib
TOP_ECO2_LANE_GDS := $(TOP_ECO2_LANE)/layout/final.gds
TOP_ECO2_LANE_VIEWS := $(foreach corner,$(LANE_CORNERS),$(TOP_ECO2_LANE)/views/lzd_lane_$(corner).lib)
TOP_ECO2_LANE_HANDOFF_VIEWS := $(foreach corner,$(LANE_CORNERS),$(TOP_ECO2_LANE)/handoff_views/lzd_lane_$(corner).lib)

# The stages start from the released routed top. A full path (for example
# TOP_ECO2_START=/work/main/build/lzd_top/layout) keeps make off the
# released top's own rules.
TOP_ECO2_START ?= $(TOP_BUILD)

# Synthesis of the ECO 2 top RTL, with the released script
# The top reads the lane's top module and packages only, and the ECO 2
# lane's slow view.
$(STAMPS)/synth-top-eco2.sha: tools/synth.tcl $(TOP_ECO2_LANE_LIB) $(STAMPS)/kit.sha FORCE | $(ECO2_SRC)/.ready
	$(call eco2_source_stamp,rtl/common rtl/lane/*_pkg.sv rtl/lane/lzd_lane.sv rtl/top constraints/lzd_top_func.sdc)

$(TOP_ECO2_SYNTH): $(STAMPS)/synth-top-eco2.sha | $(ECO2_SRC)/.ready $(KIT_DIR)/.ready
	$(call synthesize_in,$(ECO2_SRC),lzd_top,$(@D),$(abspath $(TOP_ECO2_LANE_LIB)))

.PHONY: synth-top-eco2
synth-top-eco2: $(TOP_ECO2_SYNTH)

# ECO stages, with the lane ECO's scripts at the top level and settings of
# their own
ECO2_TOP_CHANGED ?= eco/eco2/top_changed_registers.txt
TOP_ECO2_BUILD := $(TOP_ECO2_DIR)/layout
TOP_ECO2_STAMPS := $(TOP_ECO2_BUILD)/stamps
TOP_ECO2_SDC := $(ECO2_SRC)/constraints/lzd_top_func.sdc
# The patched SDC is made with the patched sources, so that a build folder
# that starts empty gets them before any stage hashes its inputs
$(TOP_ECO2_SDC): $(ECO2_SRC)/.ready ;
TOP_ECO2_COMMON := $(TOP_COMMON) flow/lane_eco1/common.tcl flow/top_eco2/settings.tcl $(TOP_ECO2_SDC) \
  $(TOP_ECO2_LANE_LEF) $(TOP_ECO2_LANE_VIEWS)
TOP_ECO2_ENV := FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(CURDIR)/$(KIT_DIR) ECO_SETTINGS=$(CURDIR)/flow/top_eco2/settings.tcl \
  TOP_SDC=$(abspath $(TOP_ECO2_SDC)) TOP_BUILD=$(abspath $(TOP_ECO2_BUILD)) \
  TOP_LANE_LEF=$(abspath $(TOP_ECO2_LANE_LEF)) TOP_LANE_LIB=$(abspath $(TOP_ECO2_LANE_LIB)) \
  TOP_LANE_GDS=$(abspath $(TOP_ECO2_LANE_GDS)) NUM_THREADS=$(TOP_ECO2_THREADS)

# $(call top_eco2_run,SCRIPT,LOG_NAME[,EXTRA_ENV])
define top_eco2_run
@mkdir -p $(TOP_ECO2_BUILD)/logs
@echo "top eco2: $(2)"
@start=$$(date +%s); \
  if ! $(TOP_ECO2_ENV) $(3) $(OPENROAD_EXE) -exit $(1) > $(TOP_ECO2_BUILD)/logs/$(2).log 2>&1; then \
    tail -30 $(TOP_ECO2_BUILD)/logs/$(2).log; exit 1; \
  fi; \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(TOP_ECO2_BUILD)/logs/times.txt
endef

$(TOP_ECO2_STAMPS)/1_patch.sha: flow/lane_eco1/patch.tcl flow/lane_eco1/patch_netlist.py $(TOP_ECO2_COMMON) \
    $(TOP_ECO2_START)/final.odb $(TOP_ECO2_START)/final.spef $(TOP_ECO2_SYNTH) $(ECO2_TOP_CHANGED) FORCE
	$(stage_stamp)

$(TOP_ECO2_BUILD)/1_patch.odb: $(TOP_ECO2_STAMPS)/1_patch.sha
	@rm -f $(TOP_ECO2_BUILD)/logs/times.txt
	$(call top_eco2_run,flow/lane_eco1/patch.tcl,1_patch,ECO_START=$(abspath $(TOP_ECO2_START)/final.odb) \
	  ECO_START_SPEF=$(abspath $(TOP_ECO2_START)/final.spef) ECO_NETLIST=$(abspath $(TOP_ECO2_SYNTH)) \
	  ECO_REGISTERS=$(abspath $(TOP_ECO2_DIR)/synth/registers.tsv) ECO_CHANGED=$(abspath $(ECO2_TOP_CHANGED)))

$(TOP_ECO2_STAMPS)/2_place.sha: flow/lane_eco1/place.tcl $(TOP_ECO2_COMMON) $(TOP_ECO2_BUILD)/1_patch.odb FORCE
	$(stage_stamp)

$(TOP_ECO2_BUILD)/2_place.odb: $(TOP_ECO2_STAMPS)/2_place.sha
	$(call top_eco2_run,flow/lane_eco1/place.tcl,2_place)

$(TOP_ECO2_STAMPS)/3_route.sha: flow/lane_eco1/route.tcl $(TOP_ECO2_COMMON) $(TOP_ECO2_BUILD)/2_place.odb FORCE
	$(stage_stamp)

$(TOP_ECO2_BUILD)/3_route.odb: $(TOP_ECO2_STAMPS)/3_route.sha
	$(call top_eco2_run,flow/lane_eco1/route.tcl,3_route)

$(TOP_ECO2_STAMPS)/4_repair.sha: flow/lane_eco1/repair.tcl $(TOP_ECO2_COMMON) $(TOP_ECO2_BUILD)/3_route.odb FORCE
	$(stage_stamp)

$(TOP_ECO2_BUILD)/4_repair.odb: $(TOP_ECO2_STAMPS)/4_repair.sha
	$(call top_eco2_run,flow/lane_eco1/repair.tcl,4_repair)

# Fill, checks, database and the GDS merged with the ECO 2 lane's
$(TOP_ECO2_STAMPS)/finish.sha: flow/lane_eco1/finish.tcl flow/common/stream_gds.py $(TOP_ECO2_COMMON) \
    $(TOP_ECO2_BUILD)/4_repair.odb $(TOP_ECO2_LANE_GDS) FORCE
	$(stage_stamp)

$(TOP_ECO2_BUILD)/final.gds: $(TOP_ECO2_STAMPS)/finish.sha
	$(call top_eco2_run,flow/lane_eco1/finish.tcl,finish)

$(TOP_ECO2_BUILD)/final.odb $(TOP_ECO2_BUILD)/final.def $(TOP_ECO2_BUILD)/final.v $(TOP_ECO2_BUILD)/final.spef \
  $(TOP_ECO2_BUILD)/final.sdc: $(TOP_ECO2_BUILD)/final.gds ;

# Views, one session a corner, on the ECO 2 lane's views
TOP_ECO2_VIEWS := $(TOP_ECO2_DIR)/views

$(TOP_ECO2_STAMPS)/views.sha: flow/top/views.tcl $(TOP_ECO2_COMMON) $(TOP_ECO2_BUILD)/final.odb \
    $(TOP_ECO2_BUILD)/final.spef FORCE
	$(stage_stamp)

$(TOP_ECO2_VIEWS)/lzd_top_%.lib: $(TOP_ECO2_STAMPS)/views.sha | $(KIT_DIR)/.ready
	$(call top_eco2_run,flow/top/views.tcl,views_$*,VIEW_CORNER=$* TOP_VIEWS=$(abspath $(TOP_ECO2_VIEWS)))

$(TOP_ECO2_VIEWS)/lzd_top.lef: $(TOP_ECO2_VIEWS)/lzd_top_SS.lib ;

TOP_ECO2_VIEW_FILES := $(foreach corner,$(TOP_CORNERS),$(TOP_ECO2_VIEWS)/lzd_top_$(corner).lib) $(TOP_ECO2_VIEWS)/lzd_top.lef

# Hand-off parasitics, views and constraints
# Their rules are the release template's in the Makefile, instantiated for
# release 1.2 with these paths.
TOP_ECO2_HANDOFF_VIEW_FILES := $(foreach corner,$(TOP_CORNERS),$(TOP_ECO2_DIR)/handoff_views/lzd_top_$(corner).lib) \
  $(TOP_ECO2_VIEWS)/lzd_top.lef
TOP_ECO2_HANDOFF_SDC_FILES := $(foreach mode,func shift,$(TOP_ECO2_DIR)/handoff_sdc/lzd_top_$(mode).sdc)

# Pictures of the ECO top, whole and around the patch
$(TOP_ECO2_STAMPS)/final_picture.sha: flow/top/picture.tcl $(TOP_ECO2_BUILD)/final.def $(TOP_ECO2_LANE_LEF) FORCE
	$(stage_stamp)

$(TOP_ECO2_BUILD)/final.png: $(TOP_ECO2_STAMPS)/final_picture.sha
	PLATFORM_DIR=$(KIT_DIR) TOP_LANE_LEF=$(TOP_ECO2_LANE_LEF) PICTURE_DEF=$(TOP_ECO2_BUILD)/final.def PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen $(TOP_PICTURE_TOOL) -exit flow/top/picture.tcl > $(TOP_ECO2_BUILD)/logs/final_picture.log 2>&1

$(TOP_ECO2_STAMPS)/patch_picture.sha: flow/lane_eco1/picture.tcl $(TOP_ECO2_BUILD)/final.def $(TOP_ECO2_LANE_LEF) \
    $(TOP_ECO2_BUILD)/4_repair.odb FORCE
	$(stage_stamp)

$(TOP_ECO2_BUILD)/final_patch.png: $(TOP_ECO2_STAMPS)/patch_picture.sha
	PLATFORM_DIR=$(KIT_DIR) TOP_LANE_LEF=$(TOP_ECO2_LANE_LEF) PICTURE_DEF=$(TOP_ECO2_BUILD)/final.def PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen PICTURE_CELLS=$(TOP_ECO2_BUILD)/reports/1_patch.cells.txt \
	  $(TOP_PICTURE_TOOL) -gui -exit flow/lane_eco1/picture.tcl > $(TOP_ECO2_BUILD)/logs/patch_picture.log 2>&1

# Equivalence of the ECO top's final netlist with the ECO 2 top RTL
equiv-top-eco2: $(TOP_ECO2_BUILD)/final.v $(TOP_ECO2_SYNTH)
	$(call prove_equal_in,$(ECO2_SRC),lzd_top,$(TOP_ECO2_BUILD)/final.v,$(TOP_ECO2_DIR)/synth/stages,$(TOP_ECO2_DIR)/equiv)

.PHONY: top-eco2-patch top-eco2-route top-eco2-final top-eco2-views top-eco2-handoff layout-top-eco2 equiv-top-eco2
top-eco2-patch: $(TOP_ECO2_BUILD)/2_place.odb
top-eco2-route: $(TOP_ECO2_BUILD)/4_repair.odb
top-eco2-final: $(TOP_ECO2_BUILD)/final.gds $(TOP_ECO2_BUILD)/final.png $(TOP_ECO2_BUILD)/final_patch.png
top-eco2-views: $(TOP_ECO2_VIEW_FILES)
top-eco2-handoff: $(TOP_ECO2_HANDOFF_VIEW_FILES) $(TOP_ECO2_DIR)/handoff_spef/lzd_top.spef $(TOP_ECO2_HANDOFF_SDC_FILES)
layout-top-eco2: top-eco2-final top-eco2-views top-eco2-handoff

# Sign-off
# The top is timed by the ECO 2 lane's hand-off views. The configuration
# names the ECO 2 lane's folder, which -D lane= replaces for a stand-in.
TOP_ECO2_CONFIG := signoff/lzd_top_eco2.toml -D lane=$(TOP_ECO2_LANE)

.PHONY: signoff-top-eco2
signoff-top-eco2: signoff-lane-eco2 layout-top-eco2 $(TOP_ECO2_LANE_LEF) $(TOP_ECO2_LANE_GDS) $(TOP_ECO2_LANE_HANDOFF_VIEWS) \
    $(TOP_ECO2_START)/final.def $(TOP_ECO2_SYNTH)
	signoff run -j $(SIGNOFF_CORES) $(TOP_ECO2_CONFIG) $(SIGNOFF_ECO2_RECORD)

# Checks of the RTL and bench, on the ECO 2 sources
TOP_ECO2_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: function-top-eco2
function-top-eco2: $(ECO2_SRC)/.ready
	signoff run -j $(SIGNOFF_CORES) $(TOP_ECO2_CONFIG) --only $(TOP_ECO2_FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff/lzd_top_eco2.function
