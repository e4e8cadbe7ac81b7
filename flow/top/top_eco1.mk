# Top level of ECO 1
# The ECO changes the lane alone and keeps its pins, pin order and outline,
# so the top's netlist and routed database are the released ones. The top's
# GDS is merged again with the ECO lane's, and the top's views, which carry
# the lanes' arcs, are written again on the ECO lane's views.

# With TOP_ECO1_LANE=$(CURDIR)/build/lzd_lane the released lane stands in
# for the ECO lane until that is built. The full path keeps make off the
# released lane's hand-off rules, which go by file dates.
TOP_ECO1_LANE ?= $(BUILD)/lzd_lane_eco1
TOP_ECO1_DIR := $(BUILD)/lzd_top_eco1
TOP_ECO1_THREADS := 4

TOP_ECO1_LANE_LEF := $(TOP_ECO1_LANE)/views/lzd_lane.lef
TOP_ECO1_LANE_GDS := $(TOP_ECO1_LANE)/layout/final.gds
TOP_ECO1_LANE_VIEWS := $(foreach corner,$(LANE_CORNERS),$(TOP_ECO1_LANE)/views/lzd_lane_$(corner).lib)
TOP_ECO1_LANE_HANDOFF_VIEWS := $(foreach corner,$(LANE_CORNERS),$(TOP_ECO1_LANE)/handoff_views/lzd_lane_$(corner).lib)

# GDS
# The released routed DEF, streamed and merged as the top's final stage
# does it, with the ECO lane's abstract and GDS in place of the released
# lane's.
TOP_ECO1_GDS := $(TOP_ECO1_DIR)/layout/final.gds
TOP_ECO1_FIFO_MACROS := fakeregfile_128x64 fakeregfile_64x64
TOP_ECO1_GDS_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,$(TOP_ECO1_FIFO_MACROS),$(KIT_DIR)/lef/$(macro).lef) $(TOP_ECO1_LANE_LEF)
TOP_ECO1_CELL_GDS := $(foreach flavor,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(STAMPS)/top-eco1-gds.sha: flow/common/stream_gds.py $(TOP_BUILD)/final.def $(TOP_ECO1_LANE_LEF) $(TOP_ECO1_LANE_GDS) \
    $(STAMPS)/kit.sha FORCE
	$(content_stamp)

$(TOP_ECO1_GDS): $(STAMPS)/top-eco1-gds.sha | $(KIT_DIR)/.ready
	@mkdir -p $(@D)
	klayout -zz -r flow/common/stream_gds.py -rd design=$(TOP_BUILD)/final.def -rd gds_out=$@ \
	  -rd lyt=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(TOP_ECO1_GDS_LEFS))" \
	  -rd cell_gds="$(abspath $(TOP_ECO1_CELL_GDS))" -rd black_boxes="$(TOP_ECO1_FIFO_MACROS)" \
	  -rd blocks=$(TOP_ECO1_LANE_GDS) > $(@D)/final_gds.log 2>&1 || { tail -20 $(@D)/final_gds.log; exit 1; }
	@tail -1 $(@D)/final_gds.log

# Views, one session a corner
# The layout's views read the layout's extraction and the lane's layout
# views. The hand-off SPEF and views are the release template's in the
# Makefile.
TOP_ECO1_VIEWS := $(TOP_ECO1_DIR)/views
TOP_ECO1_ENV := FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(CURDIR)/$(KIT_DIR) TOP_SDC=$(abspath $(TOP_SDC)) \
  TOP_BUILD=$(abspath $(TOP_BUILD)) TOP_LANE_LEF=$(abspath $(TOP_ECO1_LANE_LEF)) NUM_THREADS=$(TOP_ECO1_THREADS)

# $(call top_eco1_run,LOG_NAME,EXTRA_ENV)
define top_eco1_run
@mkdir -p $(TOP_ECO1_DIR)/logs
@echo "top eco1: $(1)"
@$(TOP_ECO1_ENV) $(2) $(OPENROAD_EXE) -exit flow/top/views.tcl > $(TOP_ECO1_DIR)/logs/$(1).log 2>&1 || \
  { tail -30 $(TOP_ECO1_DIR)/logs/$(1).log; exit 1; }
endef

$(STAMPS)/top-eco1-views.sha: flow/top/views.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef \
    $(TOP_ECO1_LANE_LEF) $(TOP_ECO1_LANE_VIEWS) FORCE
	$(content_stamp)

$(TOP_ECO1_VIEWS)/lzd_top_%.lib: $(STAMPS)/top-eco1-views.sha | $(KIT_DIR)/.ready
	$(call top_eco1_run,views_$*,VIEW_CORNER=$* TOP_VIEWS=$(abspath $(TOP_ECO1_VIEWS)) \
	  TOP_LANE_LIB=$(abspath $(TOP_ECO1_LANE))/views/lzd_lane_SS.lib)

$(TOP_ECO1_VIEWS)/lzd_top.lef: $(TOP_ECO1_VIEWS)/lzd_top_SS.lib ;

TOP_ECO1_VIEW_FILES := $(foreach corner,$(TOP_CORNERS),$(TOP_ECO1_VIEWS)/lzd_top_$(corner).lib) $(TOP_ECO1_VIEWS)/lzd_top.lef

# Sign-off
# The top is timed by the ECO lane's hand-off views. The configuration
# names the ECO lane's folder, which -D lane= replaces for a stand-in.
TOP_ECO1_CONFIG := signoff/lzd_top_eco1.toml -D lane=$(TOP_ECO1_LANE)
TOP_ECO1_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

signoff-top-eco1: signoff-lane-eco1 $(TOP_ECO1_GDS) $(TOP_ECO1_LANE_LEF) $(TOP_ECO1_LANE_GDS) $(TOP_ECO1_LANE_HANDOFF_VIEWS) \
    $(TOP_BUILD)/final.def $(TOP_SYNTH) $(ECO1_SRC)/.ready
	signoff run -j $(SIGNOFF_CORES) $(TOP_ECO1_CONFIG) $(SIGNOFF_ECO1_RECORD)

function-top-eco1: $(ECO1_SRC)/.ready
	signoff run -j $(SIGNOFF_CORES) $(TOP_ECO1_CONFIG) --only $(TOP_ECO1_FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff/lzd_top_eco1.function

# The ECO's top bench on the released RTL
# This gives release 1.0's figures of the tests that the ECO adds, with the
# design file and configuration copied and pointed at the released rtl/.
TOP_ECO1_RELEASED_BENCH := $(TOP_ECO1_DIR)/released_bench

bench-top-eco1-released: $(ECO1_SRC)/.ready
	@mkdir -p $(TOP_ECO1_RELEASED_BENCH)
	sed 's|build/eco1/src/rtl/|rtl/|g' designs/lzd_top_eco1.json > $(TOP_ECO1_RELEASED_BENCH)/design.json
	sed 's|^design = .*|design = "$(TOP_ECO1_RELEASED_BENCH)/design.json"|' signoff/lzd_top_eco1.toml \
	  > $(TOP_ECO1_RELEASED_BENCH)/lzd_top_eco1.toml
	signoff run -j $(SIGNOFF_CORES) $(TOP_ECO1_RELEASED_BENCH)/lzd_top_eco1.toml -D lane=$(TOP_ECO1_LANE) \
	  --only design,bench --out $(BUILD)/signoff/lzd_top_eco1.released_bench

.PHONY: top-eco1-gds top-eco1-views layout-top-eco1 signoff-top-eco1 function-top-eco1 bench-top-eco1-released
top-eco1-gds: $(TOP_ECO1_GDS)
top-eco1-views: $(TOP_ECO1_VIEW_FILES)
layout-top-eco1: top-eco1-gds top-eco1-views
