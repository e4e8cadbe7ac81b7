# ECO 3 of the lane: the ECO 3 RTL laid out inside the released floorplan

ECO3_SRC ?= $(BUILD)/eco3/src
LANE_ECO3_DIR := $(BUILD)/lzd_lane_eco3
LANE_ECO3_SYNTH := $(LANE_ECO3_DIR)/synth/synth.v

# Content stamp of the ECO 3 sources that one level reads
# The files are listed where they stand in the source copy when the stamp is
# made, so a test or testbench change leaves the layout alone.
# $(call eco3_source_stamp,PATHS)
define eco3_source_stamp
+@mkdir -p $(@D)
+@new=$$( { printf '%s\n' $(filter-out FORCE,$^); cat $(filter-out FORCE,$^) 2> /dev/null || true; \
    cd $(ECO3_SRC) && find $(1) -type f \( -name '*.sv' -o -name '*.sdc' \) | LC_ALL=C sort | xargs -r sha256sum || true; } \
    | sha256sum | cut -c1-64 ); \
  if [[ $$new != "$$(cat $@ 2>/dev/null)" ]]; then echo $$new > $@; fi
endef

# Synthesis of the ECO 3 RTL, with the released script
$(STAMPS)/synth-lane-eco3.sha: tools/synth.tcl $(STAMPS)/kit.sha FORCE | $(ECO3_SRC)/.ready
	$(call eco3_source_stamp,rtl/common rtl/lane constraints/lzd_lane_func.sdc)

$(LANE_ECO3_SYNTH): $(STAMPS)/synth-lane-eco3.sha | $(ECO3_SRC)/.ready $(KIT_DIR)/.ready
	$(call synthesize_in,$(ECO3_SRC),lzd_lane,$(@D))

.PHONY: synth-lane-eco3
synth-lane-eco3: $(LANE_ECO3_SYNTH)

# Placement, clock tree and routing inside the released floorplan
# The lane is placed and routed again by its own flow inside the floorplan
# of releases 1.1 and 1.2, as ECO 2's lane was, with each pin put back where
# release 1.1's DEF has it (release 1.2's pins are the same). The frozen check
# holds ports, pins, pin order and outline to release 1.2's routed lane.
LANE_ECO3_BUILD := $(LANE_ECO3_DIR)/layout
LANE_ECO3_VIEWS := $(LANE_ECO3_DIR)/views
LANE_ECO3_PINS_DEF := $(BUILD)/lzd_lane_eco1/layout/final.def
LANE_ECO3_FLOW_VARS := LANE_NETLIST=$(LANE_ECO3_SYNTH) LANE_BUILD=$(LANE_ECO3_BUILD) LANE_VIEWS=$(LANE_ECO3_VIEWS) \
  LANE_FLOORPLAN_SCRIPT=flow/lane_eco2/floorplan.tcl \
  LANE_FLOORPLAN_INPUTS="flow/lane_eco2/floorplan.tcl $(abspath $(LANE_ECO3_PINS_DEF))" \
  LANE_FLOORPLAN_ENV=LANE_PINS_DEF=$(abspath $(LANE_ECO3_PINS_DEF))

# The released DEF is named by its full path, so that the flow's own make,
# whose LANE_BUILD is this folder, takes it as it stands.
.PHONY: lane-eco3-flow
lane-eco3-flow: $(LANE_ECO3_SYNTH) $(LANE_ECO3_PINS_DEF)
	+$(MAKE) --no-print-directory -o $(LANE_ECO3_SYNTH) layout-lane $(LANE_ECO3_FLOW_VARS)

LANE_ECO3_VIEW_FILES := $(foreach corner,$(LANE_CORNERS),$(LANE_ECO3_VIEWS)/lzd_lane_$(corner).lib) $(LANE_ECO3_VIEWS)/lzd_lane.lef

# Outside the flow's own make, its products come from that make.
ifneq ($(abspath $(LANE_BUILD)),$(abspath $(LANE_ECO3_BUILD)))
$(LANE_ECO3_BUILD)/final.odb $(LANE_ECO3_BUILD)/final.def $(LANE_ECO3_BUILD)/final.v $(LANE_ECO3_BUILD)/final.spef \
  $(LANE_ECO3_BUILD)/final.sdc $(LANE_ECO3_BUILD)/final.gds $(LANE_ECO3_BUILD)/final.png $(LANE_ECO3_VIEW_FILES): lane-eco3-flow ;
endif

# Hand-off parasitics, views and constraints
# Their rules are the release template's in the Makefile, instantiated for
# release 1.3 with these paths.
LANE_ECO3_HANDOFF_VIEWS := $(LANE_ECO3_DIR)/handoff_views
LANE_ECO3_HANDOFF_VIEW_FILES := $(foreach corner,$(LANE_CORNERS),$(LANE_ECO3_HANDOFF_VIEWS)/lzd_lane_$(corner).lib) \
  $(LANE_ECO3_VIEWS)/lzd_lane.lef
LANE_ECO3_HANDOFF_SDC_FILES := $(foreach mode,func shift,$(LANE_ECO3_DIR)/handoff_sdc/lzd_lane_$(mode).sdc)

# Equivalence of the ECO lane's final netlist with the ECO 3 RTL
equiv-lane-eco3: $(LANE_ECO3_BUILD)/final.v $(LANE_ECO3_SYNTH)
	$(call prove_equal_in,$(ECO3_SRC),lzd_lane,$(LANE_ECO3_BUILD)/final.v,$(LANE_ECO3_DIR)/synth/stages,$(LANE_ECO3_DIR)/equiv)

.PHONY: lane-eco3-handoff layout-lane-eco3 equiv-lane-eco3
lane-eco3-handoff: $(LANE_ECO3_HANDOFF_VIEW_FILES) $(LANE_ECO3_DIR)/handoff_spef/lzd_lane.spef $(LANE_ECO3_HANDOFF_SDC_FILES)
layout-lane-eco3: lane-eco3-flow lane-eco3-handoff

# Sign-off of the ECO 3 lane, recorded as the other levels are
SIGNOFF_ECO3_RECORD ?= $(SIGNOFF_RECORD)

.PHONY: signoff-lane-eco3
signoff-lane-eco3: layout-lane-eco3 $(LANE_ECO3_SYNTH) $(BUILD)/lzd_lane_eco2/layout/final.def
	signoff run -j $(SIGNOFF_LANE_CORES) signoff/lzd_lane_eco3.toml $(SIGNOFF_ECO3_RECORD)

# Checks of the RTL and bench, on the ECO 3 sources
LANE_ECO3_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: function-lane-eco3
function-lane-eco3: $(ECO3_SRC)/.ready
	signoff run -j $(SIGNOFF_CORES) signoff/lzd_lane_eco3.toml --only $(LANE_ECO3_FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff/lzd_lane_eco3.function

# The flow through placement, for CI, and the placed netlist's equivalence
# with the ECO 3 RTL
.PHONY: lane-eco3-place equiv-lane-eco3-place
lane-eco3-place: $(LANE_ECO3_SYNTH) $(LANE_ECO3_PINS_DEF)
	+$(MAKE) --no-print-directory -o $(LANE_ECO3_SYNTH) lane-place $(LANE_ECO3_FLOW_VARS)

equiv-lane-eco3-place: lane-eco3-place
	$(call prove_equal_in,$(ECO3_SRC),lzd_lane,$(LANE_ECO3_BUILD)/6_place.v,$(LANE_ECO3_DIR)/synth/stages,$(LANE_ECO3_DIR)/equiv-place)
