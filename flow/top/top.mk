# Layout stages of the top level
# The layout tool is $(OPENROAD_EXE), taken from the tools' make include.

KIT_DIR ?= build/kit/asap7
TOP_NETLIST ?= build/lzd_top/synth/synth.v
TOP_SDC ?= constraints/lzd_top_func.sdc
TOP_BUILD ?= build/lzd_top/layout
TOP_THREADS := 8

# Lane views
# The lane's abstract, slow view and final layout come from its own flow.
LANE_VIEWS ?= build/lzd_lane/views
TOP_LANE_LEF := $(LANE_VIEWS)/lzd_lane.lef
TOP_LANE_LIB := $(LANE_VIEWS)/lzd_lane_SS.lib
TOP_LANE_DEF ?= $(LANE_BUILD)/final.def
TOP_LANE_GDS ?= $(LANE_BUILD)/final.gds

# Stages
TOP_COMMON := flow/top/stage.tcl flow/top/settings.tcl
TOP_ENV := FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(CURDIR)/$(KIT_DIR) \
  TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) TOP_BUILD=$(abspath $(TOP_BUILD)) \
  TOP_LANE_LEF=$(abspath $(TOP_LANE_LEF)) TOP_LANE_LIB=$(abspath $(TOP_LANE_LIB)) \
  TOP_LANE_GDS=$(abspath $(TOP_LANE_GDS)) NUM_THREADS=$(TOP_THREADS)

# One stage: script, previous database, new database and its log
define top_stage
@mkdir -p $(TOP_BUILD)/logs
@echo "top: $(basename $(notdir $@))"
@start=$$(date +%s); \
  if ! $(TOP_ENV) $(OPENROAD_EXE) -exit $< > $(TOP_BUILD)/logs/$(basename $(notdir $@)).log 2>&1; then \
    tail -30 $(TOP_BUILD)/logs/$(basename $(notdir $@)).log; exit 1; \
  fi; \
  echo "$(basename $(notdir $@)) $$(( $$(date +%s) - start )) s" >> $(TOP_BUILD)/logs/times.txt
endef

$(TOP_BUILD)/1_floorplan.odb: flow/top/floorplan.tcl $(TOP_NETLIST) $(TOP_SDC) $(TOP_LANE_LEF) $(TOP_LANE_LIB) $(TOP_COMMON) | $(KIT_DIR)/config.mk
	@rm -f $(TOP_BUILD)/logs/times.txt
	$(top_stage)

$(TOP_BUILD)/2_pins.odb: flow/top/pins.tcl $(TOP_BUILD)/1_floorplan.odb
	$(top_stage)

$(TOP_BUILD)/3_grid.odb: flow/top/grid.tcl $(TOP_BUILD)/2_pins.odb
	$(top_stage)

$(TOP_BUILD)/4_scan_swap.odb: flow/top/scan_swap.tcl $(TOP_BUILD)/3_grid.odb
	$(top_stage)

$(TOP_BUILD)/5_global_place.odb: flow/top/global_place.tcl $(TOP_BUILD)/4_scan_swap.odb
	$(top_stage)

$(TOP_BUILD)/6_scan_stitch.odb: flow/top/scan_stitch.tcl $(TOP_BUILD)/5_global_place.odb
	$(top_stage)

$(TOP_BUILD)/7_place.odb: flow/top/place.tcl $(TOP_BUILD)/6_scan_stitch.odb
	$(top_stage)

$(TOP_BUILD)/8_cts.odb: flow/top/cts.tcl $(TOP_BUILD)/7_place.odb
	$(top_stage)

$(TOP_BUILD)/9_global_route.odb: flow/top/global_route.tcl $(TOP_BUILD)/8_cts.odb
	$(top_stage)

$(TOP_BUILD)/10_route.odb: flow/top/route.tcl $(TOP_BUILD)/9_global_route.odb
	$(top_stage)

$(TOP_BUILD)/final.gds: flow/top/finish.tcl flow/common/stream_gds.py $(TOP_BUILD)/10_route.odb $(TOP_LANE_GDS)
	$(top_stage)

$(TOP_BUILD)/7_place.def $(TOP_BUILD)/7_place.v: $(TOP_BUILD)/7_place.odb ;
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef \
  $(TOP_BUILD)/final.sdc: $(TOP_BUILD)/final.gds ;

.PHONY: top-floorplan top-grid top-place top-cts top-global-route top-route top-final layout-top
top-floorplan: $(TOP_BUILD)/2_pins.odb
top-grid: $(TOP_BUILD)/3_grid.odb
top-place: $(TOP_BUILD)/7_place.odb
top-cts: $(TOP_BUILD)/8_cts.odb
top-global-route: $(TOP_BUILD)/9_global_route.odb
top-route: $(TOP_BUILD)/10_route.odb
top-final: $(TOP_BUILD)/final.gds
layout-top: top-final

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
