# Layout stages of the lane partition
# The layout tool is $(OPENROAD_EXE), taken from the tools' make include.

KIT_DIR ?= build/kit/asap7
LANE_NETLIST ?= build/synth/lzd_lane/synth.v
LANE_SDC ?= constraints/lzd_lane_func.sdc
LANE_BUILD ?= build/lane
LANE_THREADS := 8

LANE_COMMON := flow/common/stage.tcl flow/lane/settings.tcl
LANE_ENV := FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(CURDIR)/$(KIT_DIR) \
  LANE_NETLIST=$(abspath $(LANE_NETLIST)) LANE_SDC=$(abspath $(LANE_SDC)) \
  LANE_BUILD=$(abspath $(LANE_BUILD)) NUM_THREADS=$(LANE_THREADS)

# One stage: script, previous database, new database and its log
define lane_stage
@mkdir -p $(LANE_BUILD)/logs
@echo "lane: $(basename $(notdir $@))"
@start=$$(date +%s); \
  if ! $(LANE_ENV) $(OPENROAD_EXE) -exit $< > $(LANE_BUILD)/logs/$(basename $(notdir $@)).log 2>&1; then \
    tail -30 $(LANE_BUILD)/logs/$(basename $(notdir $@)).log; exit 1; \
  fi; \
  echo "$(basename $(notdir $@)) $$(( $$(date +%s) - start )) s" >> $(LANE_BUILD)/logs/times.txt
endef

$(LANE_BUILD)/1_floorplan.odb: flow/lane/floorplan.tcl $(LANE_NETLIST) $(LANE_SDC) $(LANE_COMMON) | $(KIT_DIR)/config.mk
	@rm -f $(LANE_BUILD)/logs/times.txt
	$(lane_stage)

$(LANE_BUILD)/2_grid.odb: flow/lane/grid.tcl $(LANE_BUILD)/1_floorplan.odb
	$(lane_stage)

$(LANE_BUILD)/3_scan_swap.odb: flow/lane/scan_swap.tcl $(LANE_BUILD)/2_grid.odb
	$(lane_stage)

$(LANE_BUILD)/4_global_place.odb: flow/lane/global_place.tcl $(LANE_BUILD)/3_scan_swap.odb
	$(lane_stage)

$(LANE_BUILD)/5_scan_stitch.odb: flow/lane/scan_stitch.tcl $(LANE_BUILD)/4_global_place.odb
	$(lane_stage)

$(LANE_BUILD)/6_place.odb: flow/lane/place.tcl $(LANE_BUILD)/5_scan_stitch.odb
	$(lane_stage)

# Floorplan and scan targets on the placed lane
LANE_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeram_256x64.lef

$(LANE_BUILD)/floorplan_check.txt: scripts/check_floorplan.py $(LANE_BUILD)/6_place.odb
	python3 scripts/check_floorplan.py --settings flow/lane/settings.tcl \
	  --floorplan $(LANE_BUILD)/1_floorplan.def --placed $(LANE_BUILD)/6_place.def \
	  $(addprefix --lef ,$(LANE_LEFS)) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

.PHONY: lane-place lane-floorplan-check lane-floorplan-faults
lane-place: $(LANE_BUILD)/6_place.odb
lane-floorplan-check: $(LANE_BUILD)/floorplan_check.txt

# The check must reject each seeded fault
lane-floorplan-faults: $(LANE_BUILD)/6_place.odb
	python3 tests/cases/lane_floorplan_faults.py --settings flow/lane/settings.tcl \
	  --floorplan $(LANE_BUILD)/1_floorplan.def --placed $(LANE_BUILD)/6_place.def \
	  $(addprefix --lef ,$(LANE_LEFS)) --work $(LANE_BUILD)/floorplan_faults

# Picture of the placed lane
LANE_PICTURE_TOOL ?= openroad
$(LANE_BUILD)/6_place.png: flow/common/picture.tcl $(LANE_BUILD)/6_place.odb
	PLATFORM_DIR=$(KIT_DIR) PICTURE_DEF=$(LANE_BUILD)/6_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(LANE_PICTURE_TOOL) -exit $< > $(LANE_BUILD)/logs/picture.log 2>&1

.PHONY: lane-picture
lane-picture: $(LANE_BUILD)/6_place.png
