# ECO 2 of the lane: the ECO 2 RTL laid out inside release 1.1's floorplan

ECO2_SRC ?= $(BUILD)/eco2/src
LANE_ECO2_DIR := $(BUILD)/lzd_lane_eco2
LANE_ECO2_SYNTH := $(LANE_ECO2_DIR)/synth/synth.v

# Content stamp of the ECO 2 sources that one level reads
# The files are listed where they stand in the source copy when the stamp is
# made, so a test or testbench change leaves the layout alone.
# $(call eco2_source_stamp,PATHS)
define eco2_source_stamp
+@mkdir -p $(@D)
+@new=$$( { printf '%s\n' $(filter-out FORCE,$^); cat $(filter-out FORCE,$^) 2> /dev/null || true; \
    cd $(ECO2_SRC) && find $(1) -type f \( -name '*.sv' -o -name '*.sdc' \) | LC_ALL=C sort | xargs -r sha256sum || true; } \
    | sha256sum | cut -c1-64 ); \
  if [[ $$new != "$$(cat $@ 2>/dev/null)" ]]; then echo $$new > $@; fi
endef

# Synthesis of the ECO 2 RTL, with the released script
$(STAMPS)/synth-lane-eco2.sha: tools/synth.tcl $(STAMPS)/kit.sha FORCE | $(ECO2_SRC)/.ready
	$(call eco2_source_stamp,rtl/common rtl/lane constraints/lzd_lane_func.sdc)

$(LANE_ECO2_SYNTH): $(STAMPS)/synth-lane-eco2.sha | $(ECO2_SRC)/.ready $(KIT_DIR)/.ready
	$(call synthesize_in,$(ECO2_SRC),lzd_lane,$(@D))

.PHONY: synth-lane-eco2
synth-lane-eco2: $(LANE_ECO2_SYNTH)

# Placement, clock tree and routing inside the released floorplan
# The patch rebuilds the window's byte shifter, about 2,100 cells, which a
# cell-level patch of the routed lane could only put into a 157% routing
# hot spot at -1.6 ns (record 24). So the lane's own flow places and routes
# the ECO 2 netlist inside the floorplan that its scripts give release 1.1's
# lane: outline, rows, banks and grid, with each pin put back where the
# released DEF has it. The frozen check holds ports, pins, pin order and
# outline to that DEF. The stages are redone by content, as the lane's are.
LANE_ECO2_BUILD := $(LANE_ECO2_DIR)/layout
LANE_ECO2_VIEWS := $(LANE_ECO2_DIR)/views
LANE_ECO2_PINS_DEF := $(BUILD)/lzd_lane_eco1/layout/final.def
LANE_ECO2_FLOW_VARS := LANE_NETLIST=$(LANE_ECO2_SYNTH) LANE_BUILD=$(LANE_ECO2_BUILD) LANE_VIEWS=$(LANE_ECO2_VIEWS) \
  LANE_FLOORPLAN_SCRIPT=flow/lane_eco2/floorplan.tcl \
  LANE_FLOORPLAN_INPUTS="flow/lane_eco2/floorplan.tcl $(abspath $(LANE_ECO2_PINS_DEF))" \
  LANE_FLOORPLAN_ENV=LANE_PINS_DEF=$(abspath $(LANE_ECO2_PINS_DEF))

# The released DEF is named by its full path, so that the flow's own make,
# whose LANE_BUILD is this folder, takes it as it stands.
.PHONY: lane-eco2-flow
lane-eco2-flow: $(LANE_ECO2_SYNTH) $(LANE_ECO2_PINS_DEF)
	+$(MAKE) --no-print-directory -o $(LANE_ECO2_SYNTH) layout-lane $(LANE_ECO2_FLOW_VARS)

LANE_ECO2_VIEW_FILES := $(foreach corner,$(LANE_CORNERS),$(LANE_ECO2_VIEWS)/lzd_lane_$(corner).lib) $(LANE_ECO2_VIEWS)/lzd_lane.lef

# Outside the flow's own make, its products come from that make.
ifneq ($(abspath $(LANE_BUILD)),$(abspath $(LANE_ECO2_BUILD)))
$(LANE_ECO2_BUILD)/final.odb $(LANE_ECO2_BUILD)/final.def $(LANE_ECO2_BUILD)/final.v $(LANE_ECO2_BUILD)/final.spef \
  $(LANE_ECO2_BUILD)/final.sdc $(LANE_ECO2_BUILD)/final.gds $(LANE_ECO2_BUILD)/final.png $(LANE_ECO2_VIEW_FILES): lane-eco2-flow ;
endif

# Hand-off parasitics, views and constraints
# Their rules are the release template's in the Makefile, instantiated for
# release 1.2 with these paths.
LANE_ECO2_HANDOFF_VIEWS := $(LANE_ECO2_DIR)/handoff_views
LANE_ECO2_HANDOFF_VIEW_FILES := $(foreach corner,$(LANE_CORNERS),$(LANE_ECO2_HANDOFF_VIEWS)/lzd_lane_$(corner).lib) \
  $(LANE_ECO2_VIEWS)/lzd_lane.lef
LANE_ECO2_HANDOFF_SDC_FILES := $(foreach mode,func shift,$(LANE_ECO2_DIR)/handoff_sdc/lzd_lane_$(mode).sdc)

# Equivalence of the ECO lane's final netlist with the ECO 2 RTL
equiv-lane-eco2: $(LANE_ECO2_BUILD)/final.v $(LANE_ECO2_SYNTH)
	$(call prove_equal_in,$(ECO2_SRC),lzd_lane,$(LANE_ECO2_BUILD)/final.v,$(LANE_ECO2_DIR)/synth/stages,$(LANE_ECO2_DIR)/equiv)

.PHONY: lane-eco2-handoff layout-lane-eco2 equiv-lane-eco2
lane-eco2-handoff: $(LANE_ECO2_HANDOFF_VIEW_FILES) $(LANE_ECO2_DIR)/handoff_spef/lzd_lane.spef $(LANE_ECO2_HANDOFF_SDC_FILES)
layout-lane-eco2: lane-eco2-flow lane-eco2-handoff

# Sign-off of the ECO 2 lane, recorded as the other levels are
SIGNOFF_ECO2_RECORD ?= $(SIGNOFF_RECORD)

.PHONY: signoff-lane-eco2
signoff-lane-eco2: layout-lane-eco2 $(LANE_ECO2_SYNTH) $(BUILD)/lzd_lane_eco1/layout/final.def
	signoff run -j $(SIGNOFF_LANE_CORES) signoff/lzd_lane_eco2.toml $(SIGNOFF_ECO2_RECORD)

# Checks of the RTL and bench, on the ECO 2 sources
LANE_ECO2_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: function-lane-eco2
function-lane-eco2: $(ECO2_SRC)/.ready
	signoff run -j $(SIGNOFF_CORES) signoff/lzd_lane_eco2.toml --only $(LANE_ECO2_FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff/lzd_lane_eco2.function

# The flow through placement, for CI, and the placed netlist's equivalence
# with the ECO 2 RTL
.PHONY: lane-eco2-place equiv-lane-eco2-place
lane-eco2-place: $(LANE_ECO2_SYNTH) $(LANE_ECO2_PINS_DEF)
	+$(MAKE) --no-print-directory -o $(LANE_ECO2_SYNTH) lane-place $(LANE_ECO2_FLOW_VARS)

equiv-lane-eco2-place: lane-eco2-place
	$(call prove_equal_in,$(ECO2_SRC),lzd_lane,$(LANE_ECO2_BUILD)/6_place.v,$(LANE_ECO2_DIR)/synth/stages,$(LANE_ECO2_DIR)/equiv-place)
