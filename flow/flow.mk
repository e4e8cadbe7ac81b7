# Layout stages of the lane partition
# The layout tool is $(OPENROAD_EXE), taken from the tools' make include.

KIT_DIR ?= build/kit/asap7
LANE_NETLIST ?= build/synth/lzd_lane/synth.v
LANE_SDC ?= constraints/lzd_lane_func.sdc
LANE_BUILD ?= build/lane
LANE_VIEWS ?= $(LANE_BUILD)/views
LANE_THREADS := 8

LANE_COMMON := flow/common/stage.tcl flow/lane/settings.tcl
LANE_ENV := FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(CURDIR)/$(KIT_DIR) \
  LANE_NETLIST=$(abspath $(LANE_NETLIST)) LANE_SDC=$(abspath $(LANE_SDC)) \
  LANE_BUILD=$(abspath $(LANE_BUILD)) NUM_THREADS=$(LANE_THREADS)

# $(call lane_run,SCRIPT,LOG_NAME[,EXTRA_ENV])
define lane_run
@mkdir -p $(LANE_BUILD)/logs
@echo "lane: $(2)"
@start=$$(date +%s); \
  if ! $(LANE_ENV) $(3) $(OPENROAD_EXE) -exit $(1) > $(LANE_BUILD)/logs/$(2).log 2>&1; then \
    tail -30 $(LANE_BUILD)/logs/$(2).log; exit 1; \
  fi; \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(LANE_BUILD)/logs/times.txt
endef

# Content stamp of a stage's inputs
# A stage is redone only when the content of its script, settings or input
# database changes, not when a file is touched. Stamps are also computed
# under make -n and -q, where a file not built yet counts as empty, so both
# report the first stage whose inputs changed. A new stamp takes the date of
# its newest input: a database built before its stamp existed is judged by
# date once, and by content after that.
define stage_stamp
+@mkdir -p $(@D)
+@inputs="$(filter-out FORCE,$^)"; \
  new=$$( { printf '%s\n' $$inputs; cat $$inputs 2> /dev/null || true; } | sha256sum | cut -c1-64 ); \
  if [[ ! -e $@ ]]; then \
    echo $$new > $@; \
    newest=$$(ls -td $$inputs 2> /dev/null | head -1 || true); \
    if [[ -n $$newest ]]; then touch -r $$newest $@; fi; \
  elif [[ $$new != "$$(cat $@)" ]]; then \
    echo $$new > $@; \
  fi
endef

# Floorplan to placement
LANE_STAMPS := $(LANE_BUILD)/stamps
LANE_STAGE_INPUTS := $(LANE_COMMON) $(LANE_SDC)

# A later release can run its own floorplan script around this one, with
# further inputs and settings (flow/lane_eco2.mk).
LANE_FLOORPLAN_SCRIPT ?= flow/lane/floorplan.tcl
LANE_FLOORPLAN_INPUTS ?=
LANE_FLOORPLAN_ENV ?=

$(LANE_STAMPS)/1_floorplan.sha: flow/lane/floorplan.tcl $(LANE_FLOORPLAN_INPUTS) $(LANE_NETLIST) $(LANE_STAGE_INPUTS) FORCE
	$(stage_stamp)

$(LANE_BUILD)/1_floorplan.odb: $(LANE_STAMPS)/1_floorplan.sha | $(KIT_DIR)/config.mk
	@rm -f $(LANE_BUILD)/logs/times.txt
	$(call lane_run,$(LANE_FLOORPLAN_SCRIPT),1_floorplan,$(LANE_FLOORPLAN_ENV))

$(LANE_STAMPS)/2_grid.sha: flow/lane/grid.tcl $(LANE_STAGE_INPUTS) $(LANE_BUILD)/1_floorplan.odb FORCE
	$(stage_stamp)

$(LANE_BUILD)/2_grid.odb: $(LANE_STAMPS)/2_grid.sha
	$(call lane_run,flow/lane/grid.tcl,2_grid)

$(LANE_STAMPS)/3_scan_swap.sha: flow/lane/scan_swap.tcl $(LANE_STAGE_INPUTS) $(LANE_BUILD)/2_grid.odb FORCE
	$(stage_stamp)

$(LANE_BUILD)/3_scan_swap.odb: $(LANE_STAMPS)/3_scan_swap.sha
	$(call lane_run,flow/lane/scan_swap.tcl,3_scan_swap)

$(LANE_STAMPS)/4_global_place.sha: flow/lane/global_place.tcl $(LANE_STAGE_INPUTS) $(LANE_BUILD)/3_scan_swap.odb FORCE
	$(stage_stamp)

$(LANE_BUILD)/4_global_place.odb: $(LANE_STAMPS)/4_global_place.sha
	$(call lane_run,flow/lane/global_place.tcl,4_global_place)

$(LANE_STAMPS)/5_scan_stitch.sha: flow/lane/scan_stitch.tcl $(LANE_STAGE_INPUTS) $(LANE_BUILD)/4_global_place.odb FORCE
	$(stage_stamp)

$(LANE_BUILD)/5_scan_stitch.odb: $(LANE_STAMPS)/5_scan_stitch.sha
	$(call lane_run,flow/lane/scan_stitch.tcl,5_scan_stitch)

$(LANE_STAMPS)/6_place.sha: flow/lane/place.tcl $(LANE_STAGE_INPUTS) $(LANE_BUILD)/5_scan_stitch.odb FORCE
	$(stage_stamp)

$(LANE_BUILD)/6_place.odb: $(LANE_STAMPS)/6_place.sha
	$(call lane_run,flow/lane/place.tcl,6_place)

# Clock tree, routing, ECO and the final database
LANE_CORNERS := SS TT FF

$(LANE_STAMPS)/7_cts.sha: flow/lane/cts.tcl $(LANE_COMMON) $(LANE_SDC) $(LANE_BUILD)/6_place.odb FORCE
	$(stage_stamp)

$(LANE_BUILD)/7_cts.odb: $(LANE_STAMPS)/7_cts.sha
	$(call lane_run,flow/lane/cts.tcl,7_cts)

$(LANE_STAMPS)/8_route.sha: flow/lane/route.tcl $(LANE_COMMON) $(LANE_SDC) $(LANE_BUILD)/7_cts.odb FORCE
	$(stage_stamp)

$(LANE_BUILD)/8_route.odb: $(LANE_STAMPS)/8_route.sha
	$(call lane_run,flow/lane/route.tcl,8_route)

$(LANE_STAMPS)/9_eco.sha: flow/lane/eco.tcl $(LANE_COMMON) $(LANE_SDC) $(LANE_BUILD)/8_route.odb FORCE
	$(stage_stamp)

$(LANE_BUILD)/9_eco.odb: $(LANE_STAMPS)/9_eco.sha
	$(call lane_run,flow/lane/eco.tcl,9_eco)

$(LANE_STAMPS)/finish.sha: flow/lane/finish.tcl flow/common/stream_gds.py $(LANE_COMMON) $(LANE_SDC) \
    $(LANE_BUILD)/9_eco.odb FORCE
	$(stage_stamp)

$(LANE_BUILD)/final.gds: $(LANE_STAMPS)/finish.sha
	$(call lane_run,flow/lane/finish.tcl,finish)

$(LANE_BUILD)/final.odb $(LANE_BUILD)/final.def $(LANE_BUILD)/final.v $(LANE_BUILD)/final.spef \
  $(LANE_BUILD)/final.sdc: $(LANE_BUILD)/final.gds ;

# Views, one session a corner
# The abstract is written in the slow corner's session.
$(LANE_STAMPS)/views.sha: flow/lane/views.tcl $(LANE_COMMON) $(LANE_SDC) $(LANE_BUILD)/final.odb \
    $(LANE_BUILD)/final.spef FORCE
	$(stage_stamp)

$(LANE_VIEWS)/lzd_lane_%.lib: $(LANE_STAMPS)/views.sha
	$(call lane_run,flow/lane/views.tcl,views_$*,VIEW_CORNER=$* LANE_VIEWS=$(abspath $(LANE_VIEWS)))

$(LANE_VIEWS)/lzd_lane.lef: $(LANE_VIEWS)/lzd_lane_SS.lib ;

LANE_VIEW_FILES := $(foreach corner,$(LANE_CORNERS),$(LANE_VIEWS)/lzd_lane_$(corner).lib) $(LANE_VIEWS)/lzd_lane.lef

# Picture of the routed lane
$(LANE_STAMPS)/final_picture.sha: flow/common/picture.tcl $(LANE_BUILD)/final.def FORCE
	$(stage_stamp)

$(LANE_BUILD)/final.png: $(LANE_STAMPS)/final_picture.sha
	PLATFORM_DIR=$(KIT_DIR) PICTURE_DEF=$(LANE_BUILD)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(LANE_PICTURE_TOOL) -exit flow/common/picture.tcl > $(LANE_BUILD)/logs/final_picture.log 2>&1

.PHONY: lane-cts lane-route lane-final lane-views layout-lane
lane-cts: $(LANE_BUILD)/7_cts.odb
lane-route: $(LANE_BUILD)/8_route.odb
lane-final: $(LANE_BUILD)/final.gds $(LANE_BUILD)/final.png
lane-views: $(LANE_VIEW_FILES)
layout-lane: lane-final lane-views

# Floorplan and scan targets on the placed lane
LANE_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeram_256x64.lef

# A row of signoff/pending under lane-floorplan-check names a known miss by
# its first word (utilization). That miss is printed with the row's reason
# and passes, and every other miss fails the check.
$(LANE_BUILD)/floorplan_check.txt: scripts/check_floorplan.py signoff/pending $(LANE_BUILD)/6_place.odb
	python3 scripts/check_floorplan.py --settings flow/lane/settings.tcl \
	  --floorplan $(LANE_BUILD)/1_floorplan.def --placed $(LANE_BUILD)/6_place.def --pending signoff/pending \
	  $(addprefix --lef ,$(LANE_LEFS)) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

.PHONY: lane-place lane-floorplan-check lane-floorplan-faults
lane-place: $(LANE_BUILD)/6_place.odb
lane-floorplan-check: $(LANE_BUILD)/floorplan_check.txt

# The check must reject each seeded fault
lane-floorplan-faults: $(LANE_BUILD)/6_place.odb
	python3 tests/cases/lane_floorplan_faults.py --settings flow/lane/settings.tcl \
	  --floorplan $(LANE_BUILD)/1_floorplan.def --placed $(LANE_BUILD)/6_place.def --pending signoff/pending \
	  $(addprefix --lef ,$(LANE_LEFS)) --work $(LANE_BUILD)/floorplan_faults

# Picture of the placed lane
LANE_PICTURE_TOOL ?= openroad
$(LANE_BUILD)/6_place.png: flow/common/picture.tcl $(LANE_BUILD)/6_place.odb
	PLATFORM_DIR=$(KIT_DIR) PICTURE_DEF=$(LANE_BUILD)/6_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(LANE_PICTURE_TOOL) -exit $< > $(LANE_BUILD)/logs/picture.log 2>&1

.PHONY: lane-picture
lane-picture: $(LANE_BUILD)/6_place.png

# Cells of the routed lane by kind, hold buffers by endpoint class, and the
# synthesized cells by unit
$(LANE_BUILD)/reports/census.txt: flow/common/repair_census.py $(LANE_BUILD)/final.def $(LANE_BUILD)/final.v $(LANE_NETLIST)
	python3 flow/common/repair_census.py --def $(LANE_BUILD)/final.def --netlist $(LANE_BUILD)/final.v \
	  $(addprefix --lef ,$(LANE_LEFS)) > $@.new
	python3 flow/common/repair_census.py --synthesized $(LANE_NETLIST) $(addprefix --lef ,$(LANE_LEFS)) >> $@.new
	@mv $@.new $@
	@cat $@

.PHONY: lane-census
lane-census: $(LANE_BUILD)/reports/census.txt
