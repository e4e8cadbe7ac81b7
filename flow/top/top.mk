# Layout stages of the top level
# The layout tool is $(OPENROAD_EXE), taken from the tools' make include.

KIT_DIR ?= build/kit/asap7
TOP_NETLIST ?= build/lzd_top/synth/synth.v
TOP_SDC ?= constraints/lzd_top_func.sdc
TOP_BUILD ?= build/lzd_top/layout
TOP_THREADS := 8

# Lane views
# The lane's abstract, timing views and final layout come from its own flow.
LANE_VIEWS ?= build/lzd_lane/views
TOP_LANE_LEF := $(LANE_VIEWS)/lzd_lane.lef
TOP_LANE_LIB := $(LANE_VIEWS)/lzd_lane_SS.lib
TOP_LANE_VIEW_FILES := $(TOP_LANE_LEF) $(foreach corner,SS TT FF,$(LANE_VIEWS)/lzd_lane_$(corner).lib)
TOP_LANE_DEF ?= $(LANE_BUILD)/final.def
TOP_LANE_GDS ?= $(LANE_BUILD)/final.gds

# Stages
TOP_COMMON := flow/top/stage.tcl flow/top/settings.tcl
TOP_STAGE_INPUTS := $(TOP_COMMON) $(TOP_SDC) $(TOP_LANE_VIEW_FILES)
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_ENV := FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(CURDIR)/$(KIT_DIR) \
  TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) TOP_BUILD=$(abspath $(TOP_BUILD)) \
  TOP_LANE_LEF=$(abspath $(TOP_LANE_LEF)) TOP_LANE_LIB=$(abspath $(TOP_LANE_LIB)) \
  TOP_LANE_GDS=$(abspath $(TOP_LANE_GDS)) NUM_THREADS=$(TOP_THREADS)

# $(call top_run,SCRIPT,LOG_NAME[,EXTRA_ENV])
define top_run
@mkdir -p $(TOP_BUILD)/logs
@echo "top: $(2)"
@start=$$(date +%s); \
  if ! $(TOP_ENV) $(3) $(OPENROAD_EXE) -exit $(1) > $(TOP_BUILD)/logs/$(2).log 2>&1; then \
    tail -30 $(TOP_BUILD)/logs/$(2).log; exit 1; \
  fi; \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(TOP_BUILD)/logs/times.txt
endef

# Content stamps as in flow/flow.mk: a stage is redone when the content of
# its script, the settings, the SDC, the lane's views or its input database
# changes.
$(TOP_STAMPS)/1_floorplan.sha: flow/top/floorplan.tcl $(TOP_NETLIST) $(TOP_STAGE_INPUTS) FORCE
	$(stage_stamp)

$(TOP_BUILD)/1_floorplan.odb: $(TOP_STAMPS)/1_floorplan.sha | $(KIT_DIR)/config.mk
	@rm -f $(TOP_BUILD)/logs/times.txt
	$(call top_run,flow/top/floorplan.tcl,1_floorplan)

$(TOP_STAMPS)/2_pins.sha: flow/top/pins.tcl $(TOP_STAGE_INPUTS) $(TOP_BUILD)/1_floorplan.odb FORCE
	$(stage_stamp)

$(TOP_BUILD)/2_pins.odb: $(TOP_STAMPS)/2_pins.sha
	$(call top_run,flow/top/pins.tcl,2_pins)

$(TOP_STAMPS)/3_grid.sha: flow/top/grid.tcl $(TOP_STAGE_INPUTS) $(TOP_BUILD)/2_pins.odb FORCE
	$(stage_stamp)

$(TOP_BUILD)/3_grid.odb: $(TOP_STAMPS)/3_grid.sha
	$(call top_run,flow/top/grid.tcl,3_grid)

$(TOP_STAMPS)/4_scan_swap.sha: flow/top/scan_swap.tcl $(TOP_STAGE_INPUTS) $(TOP_BUILD)/3_grid.odb FORCE
	$(stage_stamp)

$(TOP_BUILD)/4_scan_swap.odb: $(TOP_STAMPS)/4_scan_swap.sha
	$(call top_run,flow/top/scan_swap.tcl,4_scan_swap)

$(TOP_STAMPS)/5_global_place.sha: flow/top/global_place.tcl $(TOP_STAGE_INPUTS) $(TOP_BUILD)/4_scan_swap.odb FORCE
	$(stage_stamp)

$(TOP_BUILD)/5_global_place.odb: $(TOP_STAMPS)/5_global_place.sha
	$(call top_run,flow/top/global_place.tcl,5_global_place)

$(TOP_STAMPS)/6_scan_stitch.sha: flow/top/scan_stitch.tcl $(TOP_STAGE_INPUTS) $(TOP_BUILD)/5_global_place.odb FORCE
	$(stage_stamp)

$(TOP_BUILD)/6_scan_stitch.odb: $(TOP_STAMPS)/6_scan_stitch.sha
	$(call top_run,flow/top/scan_stitch.tcl,6_scan_stitch)

$(TOP_STAMPS)/7_place.sha: flow/top/place.tcl $(TOP_STAGE_INPUTS) $(TOP_BUILD)/6_scan_stitch.odb FORCE
	$(stage_stamp)

$(TOP_BUILD)/7_place.odb: $(TOP_STAMPS)/7_place.sha
	$(call top_run,flow/top/place.tcl,7_place)

$(TOP_STAMPS)/8_cts.sha: flow/top/cts.tcl $(TOP_STAGE_INPUTS) $(TOP_BUILD)/7_place.odb FORCE
	$(stage_stamp)

$(TOP_BUILD)/8_cts.odb: $(TOP_STAMPS)/8_cts.sha
	$(call top_run,flow/top/cts.tcl,8_cts)

$(TOP_STAMPS)/9_global_route.sha: flow/top/global_route.tcl $(TOP_STAGE_INPUTS) $(TOP_BUILD)/8_cts.odb FORCE
	$(stage_stamp)

$(TOP_BUILD)/9_global_route.odb: $(TOP_STAMPS)/9_global_route.sha
	$(call top_run,flow/top/global_route.tcl,9_global_route)

$(TOP_STAMPS)/10_route.sha: flow/top/route.tcl $(TOP_STAGE_INPUTS) $(TOP_BUILD)/9_global_route.odb FORCE
	$(stage_stamp)

$(TOP_BUILD)/10_route.odb: $(TOP_STAMPS)/10_route.sha
	$(call top_run,flow/top/route.tcl,10_route)

$(TOP_STAMPS)/final.sha: flow/top/finish.tcl flow/common/stream_gds.py $(TOP_STAGE_INPUTS) $(TOP_BUILD)/10_route.odb \
    $(TOP_LANE_GDS) FORCE
	$(stage_stamp)

$(TOP_BUILD)/final.gds: $(TOP_STAMPS)/final.sha
	$(call top_run,flow/top/finish.tcl,final)

$(TOP_BUILD)/7_place.def $(TOP_BUILD)/7_place.v: $(TOP_BUILD)/7_place.odb ;
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef \
  $(TOP_BUILD)/final.sdc: $(TOP_BUILD)/final.gds ;

# Views, one session a corner
# The abstract is written in the slow corner's session.
TOP_VIEWS ?= build/lzd_top/views
TOP_CORNERS := SS TT FF

$(TOP_STAMPS)/views.sha: flow/top/views.tcl $(TOP_STAGE_INPUTS) $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef FORCE
	$(stage_stamp)

$(TOP_VIEWS)/lzd_top_%.lib: $(TOP_STAMPS)/views.sha
	$(call top_run,flow/top/views.tcl,views_$*,VIEW_CORNER=$* TOP_VIEWS=$(abspath $(TOP_VIEWS)))

$(TOP_VIEWS)/lzd_top.lef: $(TOP_VIEWS)/lzd_top_SS.lib ;

TOP_VIEW_FILES := $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/lzd_top_$(corner).lib) $(TOP_VIEWS)/lzd_top.lef

.PHONY: top-floorplan top-grid top-place top-cts top-global-route top-route top-final top-views layout-top
top-floorplan: $(TOP_BUILD)/2_pins.odb
top-grid: $(TOP_BUILD)/3_grid.odb
top-place: $(TOP_BUILD)/7_place.odb
top-cts: $(TOP_BUILD)/8_cts.odb
top-global-route: $(TOP_BUILD)/9_global_route.odb
top-route: $(TOP_BUILD)/10_route.odb
top-final: $(TOP_BUILD)/final.gds
top-views: $(TOP_VIEW_FILES)
layout-top: top-final top-views

# Floorplan and scan targets on the placed top
TOP_CHECK_LEFS := $(TOP_LANE_LEF) $(KIT_DIR)/lef/fakeregfile_128x64.lef $(KIT_DIR)/lef/fakeregfile_64x64.lef

$(TOP_BUILD)/floorplan_check.txt: scripts/check_top_floorplan.py flow/top/settings.tcl $(TOP_BUILD)/7_place.def $(TOP_LANE_DEF)
	python3 scripts/check_top_floorplan.py --placed $(TOP_BUILD)/7_place.def --settings flow/top/settings.tcl \
	  $(addprefix --lef ,$(TOP_CHECK_LEFS)) --lane-placed $(TOP_LANE_DEF) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

.PHONY: top-floorplan-check top-floorplan-faults
top-floorplan-check: $(TOP_BUILD)/floorplan_check.txt

# The check must reject each seeded fault
top-floorplan-faults: $(TOP_BUILD)/7_place.def $(TOP_LANE_DEF)
	python3 tests/cases/top_floorplan_faults.py --placed $(TOP_BUILD)/7_place.def --settings flow/top/settings.tcl \
	  $(addprefix --lef ,$(TOP_CHECK_LEFS)) --lane-placed $(TOP_LANE_DEF) --work $(TOP_BUILD)/floorplan_faults

# Picture of the placed top
TOP_PICTURE_TOOL ?= openroad
$(TOP_BUILD)/7_place.png: flow/top/picture.tcl $(TOP_BUILD)/7_place.def
	PLATFORM_DIR=$(KIT_DIR) TOP_LANE_LEF=$(TOP_LANE_LEF) PICTURE_DEF=$(TOP_BUILD)/7_place.def PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen $(TOP_PICTURE_TOOL) -exit $< > $(TOP_BUILD)/logs/picture.log 2>&1

$(TOP_BUILD)/%.png: flow/top/picture.tcl $(TOP_BUILD)/%.odb
	PLATFORM_DIR=$(KIT_DIR) TOP_LANE_LEF=$(TOP_LANE_LEF) PICTURE_DEF=$(TOP_BUILD)/$*.def PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen $(TOP_PICTURE_TOOL) -exit $< > $(TOP_BUILD)/logs/picture_$*.log 2>&1

.PHONY: top-picture
top-picture: $(TOP_BUILD)/7_place.png

# Cells of the routed top by kind, hold buffers by endpoint class, and the
# synthesized cells by unit
TOP_CENSUS_LEFS := $(LANE_LEFS) $(TOP_CHECK_LEFS)

$(TOP_BUILD)/reports/census.txt: flow/common/repair_census.py $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_NETLIST)
	python3 flow/common/repair_census.py --def $(TOP_BUILD)/final.def --netlist $(TOP_BUILD)/final.v \
	  $(addprefix --lef ,$(TOP_CENSUS_LEFS)) > $@.new
	python3 flow/common/repair_census.py --synthesized $(TOP_NETLIST) $(addprefix --lef ,$(TOP_CENSUS_LEFS)) >> $@.new
	@mv $@.new $@
	@cat $@

.PHONY: top-census
top-census: $(TOP_BUILD)/reports/census.txt
