# Orangutan-LZD: kit, synthesis, layout, equivalence and sign-off

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
STAMPS := $(BUILD)/stamps
ASAP7_SOURCE := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
KIT_DIR := $(BUILD)/kit/asap7

LANE_DIR := $(BUILD)/lzd_lane
TOP_DIR := $(BUILD)/lzd_top
LANE_SYNTH := $(LANE_DIR)/synth/synth.v
TOP_SYNTH := $(TOP_DIR)/synth/synth.v
LANE_VIEWS := $(LANE_DIR)/views
TOP_VIEWS := $(TOP_DIR)/views

SIGNOFF_CORES := 8

COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
LANE_RTL := $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(sort $(wildcard rtl/top/*.sv))

include tools/tools.mk

# Layout stages
# They read the netlists above and leave each stage's database, DEF and
# netlist in their build folder.
LANE_NETLIST := $(LANE_SYNTH)
LANE_BUILD := $(LANE_DIR)/layout
TOP_NETLIST := $(TOP_SYNTH)
TOP_BUILD := $(TOP_DIR)/layout
-include flow/flow.mk
-include flow/top/top.mk
LANE_PLACED_DEF ?= $(LANE_BUILD)/6_place.def
LANE_PLACED_NETLIST ?= $(LANE_BUILD)/6_place.v

# Files that come with a stage's database
$(LANE_PLACED_DEF) $(LANE_PLACED_NETLIST): $(LANE_BUILD)/6_place.odb ;
$(KIT_DIR)/config.mk: $(KIT_DIR)/.ready ;

.PHONY: all kit synth-lane synth-top equiv equiv-lane equiv-lane-synth equiv-top \
        function-lane function-top early-lane early-top early-lane-synth check-kit model-test \
        signoff signoff-lane signoff-top signoff-lane-eco1 function-lane-eco1 release handoff ci FORCE

all: signoff

# Content stamps
# A stamp file is rewritten only when the names or contents of its inputs
# change, so a touched or freshly checked-out file rebuilds nothing. Stamps
# are also computed under make -n, where an input that is not built yet
# counts as empty.
define content_stamp
+@mkdir -p $(@D)
+@new=$$( { printf '%s\n' $(filter-out FORCE,$^); cat $(filter-out FORCE,$^) 2> /dev/null || true; } | sha256sum | cut -c1-64 ); \
  if [[ $$new != "$$(cat $@ 2>/dev/null)" ]]; then echo $$new > $@; fi
endef

FORCE:

# Kit
kit: $(KIT_DIR)/.ready

$(STAMPS)/kit.sha: flow/kit_setup.sh FORCE
	+@mkdir -p $(@D)
	+@new=$$( { cat flow/kit_setup.sh; cd $(ASAP7_SOURCE) && find . -type f | LC_ALL=C sort | xargs sha256sum; } | sha256sum | cut -c1-64 ); \
	  if [[ $$new != "$$(cat $@ 2>/dev/null)" ]]; then echo $$new > $@; fi

$(KIT_DIR)/.ready: $(STAMPS)/kit.sha
	flow/kit_setup.sh $(KIT_DIR)
	touch $@

# Synthesis
synth-lane: $(LANE_SYNTH)

$(STAMPS)/synth-lane.sha: $(COMMON_RTL) $(LANE_RTL) tools/synth.tcl constraints/lzd_lane_func.sdc $(STAMPS)/kit.sha FORCE
	$(content_stamp)

$(LANE_SYNTH): $(STAMPS)/synth-lane.sha | $(KIT_DIR)/.ready
	$(call synthesize,lzd_lane,$(@D))

# The top reads the lane's slow view, so the lane is laid out first. With
# LANE_SLOW_VIEW= on the command line the top takes the lane as a box with
# estimated pin times, so that work on the top can begin before the lane is
# routed.
LANE_SLOW_VIEW ?= $(LANE_VIEWS)/lzd_lane_SS.lib

synth-top: $(TOP_SYNTH)

$(STAMPS)/synth-top.sha: $(COMMON_RTL) $(LANE_RTL) $(TOP_RTL) tools/synth.tcl constraints/lzd_top_func.sdc $(LANE_SLOW_VIEW) $(STAMPS)/kit.sha FORCE
	$(content_stamp)

$(TOP_SYNTH): $(STAMPS)/synth-top.sha | $(KIT_DIR)/.ready
	$(call synthesize,lzd_top,$(@D),$(LANE_SLOW_VIEW))

# Equivalence
# The lane is proved on the last netlist of its CI flow, after placement
# and scan stitching. equiv-lane-synth proves the synthesized netlist.
EQUIV_LANE_NETLIST ?= $(LANE_PLACED_NETLIST)
EQUIV_TOP_NETLIST ?= $(TOP_SYNTH)

equiv: equiv-lane

equiv-lane: $(EQUIV_LANE_NETLIST) $(LANE_SYNTH)
	$(call prove_equal,lzd_lane,$(EQUIV_LANE_NETLIST),$(LANE_DIR)/synth/stages,$(LANE_DIR)/equiv)

equiv-lane-synth: $(LANE_SYNTH)
	$(call prove_equal,lzd_lane,$(LANE_SYNTH),$(LANE_DIR)/synth/stages,$(LANE_DIR)/equiv-synth)

equiv-top: $(EQUIV_TOP_NETLIST) $(TOP_SYNTH)
	$(call prove_equal,lzd_top,$(EQUIV_TOP_NETLIST),$(TOP_DIR)/synth/stages,$(TOP_DIR)/equiv)

# Checks of the RTL and bench
# Each level's report goes to a folder of its own, so that these runs leave
# the whole sign-off reports that the own checks read in place.
LANE_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
TOP_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

function-lane:
	signoff run -j $(SIGNOFF_CORES) signoff/lzd_lane.toml --only $(LANE_FUNCTION_CHECKS) --out $(BUILD)/signoff/lzd_lane.function

function-top:
	signoff run -j $(SIGNOFF_CORES) signoff/lzd_top.toml --only $(TOP_FUNCTION_CHECKS) --out $(BUILD)/signoff/lzd_top.function

# The ECO 1 lane's lock, design and bench checks, on the patched sources
LANE_ECO1_FUNCTION_CHECKS ?= lock,design,bench

function-lane-eco1: $(BUILD)/eco1/src/.ready
	signoff run -j $(SIGNOFF_CORES) signoff/lzd_lane_eco1.toml --only $(LANE_ECO1_FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff/lzd_lane_eco1.function

model-test:
	python3 -m pytest -q model

# Constraints before routing
# The lane is judged on its placed DEF, the top on its synthesized netlist.
EARLY_LANE_INPUT ?= $(LANE_PLACED_DEF)

early-lane: $(EARLY_LANE_INPUT)
	signoff run -j $(SIGNOFF_CORES) signoff/lzd_lane.toml --early $(EARLY_LANE_INPUT)

early-lane-synth: $(LANE_SYNTH)
	signoff run -j $(SIGNOFF_CORES) signoff/lzd_lane.toml --early $(LANE_SYNTH)

early-top: $(TOP_SYNTH)
	signoff run -j $(SIGNOFF_CORES) signoff/lzd_top.toml --early $(TOP_SYNTH)

# Withdrawn SRAM
KIT_CHECKED_NETLISTS ?= $(LANE_SYNTH) $(TOP_SYNTH) $(LANE_PLACED_NETLIST) $(wildcard $(LANE_BUILD)/final.v $(TOP_BUILD)/final.v) \
  $(wildcard $(BUILD)/lzd_lane_eco1/synth/synth.v $(BUILD)/lzd_lane_eco1/layout/final.v) \
  $(wildcard $(BUILD)/lzd_lane_eco2/synth/synth.v $(BUILD)/lzd_lane_eco2/layout/final.v) \
  $(wildcard $(BUILD)/lzd_top_eco2/synth/synth.v $(BUILD)/lzd_top_eco2/layout/final.v)

check-kit: $(KIT_CHECKED_NETLISTS)
	scripts/check_no_256x128.sh $(KIT_CHECKED_NETLISTS)

include scripts/checks.mk

# Release 1.1: the chained-token latency ECO
# The released rtl/, tb/ and constraints/ stay as locked. The ECO's RTL and
# test patches apply to a copy under the build folder, which the ECO levels'
# synthesis, benches and sign-off read.
ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_RELEASED := $(COMMON_RTL) $(LANE_RTL) $(TOP_RTL) $(sort $(wildcard tb/*.sv tb/*/*.sv tb/*/*.v)) \
  $(sort $(wildcard constraints/*.sdc))

$(STAMPS)/eco1-sources.sha: $(ECO1_RELEASED) $(ECO1_PATCHES) FORCE
	$(content_stamp)

$(ECO1_SRC)/.ready: $(STAMPS)/eco1-sources.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb constraints $(ECO1_SRC)/
	for patch in $(abspath $(ECO1_PATCHES)); do patch -s -d $(ECO1_SRC) -p1 --no-backup-if-mismatch -i $$patch; done
	touch $@

.PHONY: eco1-sources
eco1-sources: $(ECO1_SRC)/.ready

# The ECO lane's synthesis and its stage on the released routed lane
-include flow/lane_eco1.mk

# Release 1.2: ECO 2 of the lane and the top
# Its patches apply on top of ECO 1's, to a copy of its own, which the ECO 2
# levels' synthesis, benches and sign-off read.
ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))

$(STAMPS)/eco2-sources.sha: $(ECO1_RELEASED) $(ECO1_PATCHES) $(ECO2_PATCHES) FORCE
	$(content_stamp)

$(ECO2_SRC)/.ready: $(STAMPS)/eco2-sources.sha
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb constraints $(ECO2_SRC)/
	for patch in $(abspath $(ECO1_PATCHES) $(ECO2_PATCHES)); do patch -s -d $(ECO2_SRC) -p1 --no-backup-if-mismatch -i $$patch; done
	touch $@

.PHONY: eco2-sources
eco2-sources: $(ECO2_SRC)/.ready

-include flow/lane_eco2.mk

# Release 1.3: ECO 3 of the lane and the top
# Its patches apply on top of ECO 1's and ECO 2's, to a copy of its own.
ECO3_DIR := $(BUILD)/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_PATCHES := $(sort $(wildcard eco/eco3/*.patch))

$(STAMPS)/eco3-sources.sha: $(ECO1_RELEASED) $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) FORCE
	$(content_stamp)

$(ECO3_SRC)/.ready: $(STAMPS)/eco3-sources.sha
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb constraints $(ECO3_SRC)/
	for patch in $(abspath $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES)); do patch -s -d $(ECO3_SRC) -p1 --no-backup-if-mismatch -i $$patch; done
	touch $@

.PHONY: eco3-sources
eco3-sources: $(ECO3_SRC)/.ready

-include flow/lane_eco3.mk

# Sign-off
# The layout targets come from flow/flow.mk, flow/top/top.mk and the ECO
# includes, the further checks from scripts/checks.mk. Each release's levels
# are built, views included, before its first sign-off run, and its own checks
# read both runs' reports; .WAIT keeps that order under make -j too.
#
# make signoff signs off release 1.3, whose levels are built from the
# released layouts of 1.0, 1.1 and 1.2. SIGNOFF_RELEASES="1.0 1.1 1.2 1.3"
# signs off all four. A top's whole sign-off peaks near 34 GB, so no two run at once:
# the lanes of 1.0 and 1.1 run side by side under make -j 2, then each top.
SIGNOFF_RELEASES ?= 1.3

signoff-1.0: layout-lane layout-top .WAIT signoff-lane .WAIT signoff-top .WAIT own-checks
signoff-1.1: layout-lane-eco1 layout-top-eco1 .WAIT signoff-lane-eco1 .WAIT signoff-top-eco1 .WAIT own-checks-eco1
signoff-1.2: layout-lane-eco2 layout-top-eco2 .WAIT signoff-lane-eco2 .WAIT signoff-top-eco2 .WAIT own-checks-eco2
signoff-1.3: layout-lane-eco3 layout-top-eco3 .WAIT signoff-lane-eco3 .WAIT signoff-top-eco3 .WAIT own-checks-eco3

signoff: $(foreach release,$(SIGNOFF_RELEASES),.WAIT signoff-$(release))

.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3

# A whole run writes its figures into runs/signoff.csv, which is committed
# with the run's record. Without --record, the record check would compare a
# rebuilt level with the figures of the last recorded build and fail on any
# change that moved them by more than 2%.
SIGNOFF_RECORD ?= --record

# The ECO levels take the same flag. The release bars can't ride on a
# recording run (signoff refuses --release with --record), so make release
# runs them after the recorded figures stand.
SIGNOFF_ECO1_RECORD ?= $(SIGNOFF_RECORD)
SIGNOFF_ECO2_RECORD ?= $(SIGNOFF_RECORD)
SIGNOFF_ECO3_RECORD ?= $(SIGNOFF_RECORD)

# The lanes' sign-offs run side by side under make -j 2, and take at most
# half the cores each while a top takes them all. A lane's sign-off holds
# about 3.3 GB a core in its timing checks: at 7 cores each, two lanes
# started together used up the machine's 47 GB and the kernel killed one
# (record 23), so the README's command gives them 5 each.
SIGNOFF_LANE_CORES ?= $(shell echo $$(( $(SIGNOFF_CORES) / 2 )))

signoff-lane: layout-lane
	signoff run -j $(SIGNOFF_LANE_CORES) signoff/lzd_lane.toml $(SIGNOFF_RECORD)

signoff-top: layout-top signoff-lane
	signoff run -j $(SIGNOFF_CORES) signoff/lzd_top.toml $(SIGNOFF_RECORD)

signoff-lane-eco1: layout-lane-eco1
	signoff run -j $(SIGNOFF_LANE_CORES) signoff/lzd_lane_eco1.toml $(SIGNOFF_ECO1_RECORD)

# Release
# After make signoff has recorded its figures and they are committed, the
# release runs the whole sign-off of its levels again under the release
# bars, where an open item fails and every recorded figure is compared, then
# writes and reads back the hand-off views and runs its own checks. The
# read-back and the checks both run even when one of them fails.
# RELEASE_LEVELS=1.0, 1.1 or 1.2 does the same for an earlier release.
RELEASE_LEVELS ?= 1.3
RELEASE_SIGNOFF_1.0 := signoff-top
RELEASE_SIGNOFF_1.1 := signoff-top-eco1
RELEASE_SIGNOFF_1.2 := signoff-top-eco2
RELEASE_SIGNOFF_1.3 := signoff-top-eco3
RELEASE_CHECKS_1.0 := own-checks
RELEASE_CHECKS_1.1 := own-checks-eco1
RELEASE_CHECKS_1.2 := own-checks-eco2
RELEASE_CHECKS_1.3 := own-checks-eco3

release:
	$(MAKE) --no-print-directory $(RELEASE_SIGNOFF_$(RELEASE_LEVELS)) SIGNOFF_RECORD="--release" \
	  SIGNOFF_ECO1_RECORD="--release" SIGNOFF_ECO2_RECORD="--release" SIGNOFF_ECO3_RECORD="--release"
	$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=$(RELEASE_LEVELS)
	@status=0; \
	  $(MAKE) --no-print-directory handoff-read-back HANDOFF_RELEASE=$(RELEASE_LEVELS) || status=1; \
	  $(MAKE) --no-print-directory $(RELEASE_CHECKS_$(RELEASE_LEVELS)) || status=1; \
	  exit $$status

# Hand-off
# Each level's views go into one folder under the level's name: the routed
# database (the router's own, and as DEF for OpenROAD), GDS (the top's with
# the lanes merged in), abstract, timing views per corner, netlist,
# parasitics and the constraints of each mode. The manifest lists them with
# the release and the commit that they were built from.
#
# make handoff writes the current release. HANDOFF_RELEASE=1.0, 1.1 or 1.2
# writes an earlier release's views instead, which stay buildable.
HANDOFF_RELEASE ?= 1.3
HANDOFF_RELEASES := 1.0 1.1 1.2 1.3
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_SIGNOFF := $(BUILD)/signoff
HANDOFF_MODES := func shift
HANDOFF_THREADS := 2
HANDOFF_COMMIT ?= $(shell git rev-parse --short=7 HEAD)
HANDOFF_ENV := FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(CURDIR)/$(KIT_DIR) NUM_THREADS=$(HANDOFF_THREADS)

# Levels of each release
# Each release names its levels' sign-off reports, the folders that its
# hand-off products go into, and the layouts and layout views that they are
# written from. Release 1.1's lane is the ECO 1 lane. Its top keeps the
# released routed database, so only the GDS, with the ECO lane merged in,
# and the views are its own. Both levels of release 1.2 are ECO 2's, and
# both of release 1.3 ECO 3's. Any of these can be pointed elsewhere on the
# command line, for example at the released files while the ECO levels are
# being built.
HANDOFF_REPORTS_1.0 := lzd_lane lzd_top
HANDOFF_LANE_DIR_1.0 := $(LANE_DIR)
HANDOFF_LANE_LAYOUT_1.0 := $(LANE_BUILD)
HANDOFF_LANE_VIEWS_1.0 := $(LANE_VIEWS)
HANDOFF_TOP_DIR_1.0 := $(TOP_DIR)
HANDOFF_TOP_LAYOUT_1.0 := $(TOP_BUILD)
HANDOFF_TOP_GDS_1.0 := $(TOP_BUILD)/final.gds
HANDOFF_TOP_VIEWS_1.0 := $(TOP_VIEWS)

HANDOFF_REPORTS_1.1 := lzd_lane_eco1 lzd_top_eco1
HANDOFF_LANE_DIR_1.1 := $(BUILD)/lzd_lane_eco1
HANDOFF_LANE_LAYOUT_1.1 := $(BUILD)/lzd_lane_eco1/layout
HANDOFF_LANE_VIEWS_1.1 := $(BUILD)/lzd_lane_eco1/views
HANDOFF_TOP_DIR_1.1 := $(BUILD)/lzd_top_eco1
HANDOFF_TOP_LAYOUT_1.1 := $(TOP_BUILD)
HANDOFF_TOP_GDS_1.1 := $(BUILD)/lzd_top_eco1/layout/final.gds
HANDOFF_TOP_VIEWS_1.1 := $(BUILD)/lzd_top_eco1/views

HANDOFF_REPORTS_1.2 := lzd_lane_eco2 lzd_top_eco2
HANDOFF_LANE_DIR_1.2 := $(BUILD)/lzd_lane_eco2
HANDOFF_LANE_LAYOUT_1.2 := $(BUILD)/lzd_lane_eco2/layout
HANDOFF_LANE_VIEWS_1.2 := $(BUILD)/lzd_lane_eco2/views
HANDOFF_TOP_DIR_1.2 := $(BUILD)/lzd_top_eco2
HANDOFF_TOP_LAYOUT_1.2 := $(BUILD)/lzd_top_eco2/layout
HANDOFF_TOP_GDS_1.2 := $(BUILD)/lzd_top_eco2/layout/final.gds
HANDOFF_TOP_VIEWS_1.2 := $(BUILD)/lzd_top_eco2/views

HANDOFF_REPORTS_1.3 := lzd_lane_eco3 lzd_top_eco3
HANDOFF_LANE_DIR_1.3 := $(BUILD)/lzd_lane_eco3
HANDOFF_LANE_LAYOUT_1.3 := $(BUILD)/lzd_lane_eco3/layout
HANDOFF_LANE_VIEWS_1.3 := $(BUILD)/lzd_lane_eco3/views
HANDOFF_TOP_DIR_1.3 := $(BUILD)/lzd_top_eco3
HANDOFF_TOP_LAYOUT_1.3 := $(BUILD)/lzd_top_eco3/layout
HANDOFF_TOP_GDS_1.3 := $(BUILD)/lzd_top_eco3/layout/final.gds
HANDOFF_TOP_VIEWS_1.3 := $(BUILD)/lzd_top_eco3/views

# Parasitics
# The routed DEF is extracted again in OpenROAD's extractor, with the
# layout's rules and via resistances, so that the hand-off SPEF equals the
# one that sign-off extracts and times. The layout's own extraction stays the
# layout's, for its stage timing and its own views.
# $(call handoff_spef,LEVEL,LAYOUT_DIR[,EXTRA_ENV])
define handoff_spef
@mkdir -p $(@D)
$(HANDOFF_ENV) $(3) HANDOFF_LEVEL=$(1) HANDOFF_DEF=$(2)/final.def HANDOFF_SPEF=$@ \
  openroad -no_init -no_splash -exit scripts/extract_handoff_spef.tcl > $(@D)/$(1).log 2>&1 || { tail -20 $(@D)/$(1).log; exit 1; }
endef

# Timing views
# The hand-off's Liberty is written as the layout's views are, one session a
# corner, but on the hand-off SPEF, and the top's on the lane's hand-off
# views. The layout keeps its own views, which its top was built on. The
# log goes beside the view, since the layout folder can belong to another
# release.
# $(call handoff_view,SCRIPT,LOG_NAME,ENV)
define handoff_view
@mkdir -p $(@D)
$(HANDOFF_ENV) VIEW_CORNER=$* $(3) $(OPENROAD_EXE) -exit $(1) > $(@D)/$(2).log 2>&1 || { tail -30 $(@D)/$(2).log; exit 1; }
endef

# Constraints by mode
# Each mode's committed SDC is read on the routed netlist with the hand-off
# parasitics and written back out resolved, so that it names its reference
# registers and needs nothing from the sign-off installation.
# $(call handoff_sdc,LEVEL,LAYOUT_DIR,MODE,SPEF[,EXTRA_ENV])
define handoff_sdc
@mkdir -p $(@D)
$(HANDOFF_ENV) $(5) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(3) HANDOFF_NETLIST=$(2)/final.v HANDOFF_SPEF=$(4) \
  HANDOFF_SDC_SOURCE=constraints/$(1)_$(3).sdc HANDOFF_SDC=$@ \
  $(OPENROAD_EXE) -exit scripts/write_handoff_sdc.tcl > $(@D)/$(1)_$(3).log 2>&1 || { tail -20 $(@D)/$(1)_$(3).log; exit 1; }
endef

# The top's SDCs derate only its own macros. The lanes' banks get their derate
# from a file of its own, which matches nothing where the lanes are views.
HANDOFF_TOP_SDC_EXTRA := scripts/lane_bank_derate.sdc

# Hand-off products of one release
# The top's parasitics and constraints read the lane's layout views, as its
# layout did, and its timing views the lane's hand-off views.
# $(call handoff_rules,RELEASE)
define handoff_rules
HANDOFF_LANE_SPEF_$(1) := $(HANDOFF_LANE_DIR_$(1))/handoff_spef/lzd_lane.spef
HANDOFF_TOP_SPEF_$(1) := $(HANDOFF_TOP_DIR_$(1))/handoff_spef/lzd_top.spef
HANDOFF_LANE_LAYOUT_VIEWS_$(1) := $(HANDOFF_LANE_VIEWS_$(1))/lzd_lane.lef \
  $(foreach corner,$(LANE_CORNERS),$(HANDOFF_LANE_VIEWS_$(1))/lzd_lane_$(corner).lib)
HANDOFF_LANE_ON_TOP_$(1) := TOP_LANE_LEF=$(abspath $(HANDOFF_LANE_VIEWS_$(1))/lzd_lane.lef) \
  TOP_LANE_LIB=$(abspath $(HANDOFF_LANE_VIEWS_$(1))/lzd_lane_SS.lib)

$$(HANDOFF_LANE_SPEF_$(1)): scripts/extract_handoff_spef.tcl $(HANDOFF_LANE_LAYOUT_$(1))/final.def | $(KIT_DIR)/.ready
	$$(call handoff_spef,lzd_lane,$(HANDOFF_LANE_LAYOUT_$(1)))

$$(HANDOFF_TOP_SPEF_$(1)): scripts/extract_handoff_spef.tcl $(HANDOFF_TOP_LAYOUT_$(1))/final.def \
    $$(HANDOFF_LANE_LAYOUT_VIEWS_$(1)) | $(KIT_DIR)/.ready
	$$(call handoff_spef,lzd_top,$(HANDOFF_TOP_LAYOUT_$(1)),$$(HANDOFF_LANE_ON_TOP_$(1)))

$(HANDOFF_LANE_DIR_$(1))/handoff_views/lzd_lane_%.lib: flow/lane/views.tcl $(HANDOFF_LANE_LAYOUT_$(1))/final.odb \
    $$(HANDOFF_LANE_SPEF_$(1)) | $(KIT_DIR)/.ready
	$$(call handoff_view,flow/lane/views.tcl,lzd_lane_$$*,LANE_SDC=$(abspath constraints/lzd_lane_func.sdc) \
	  LANE_BUILD=$(abspath $(HANDOFF_LANE_LAYOUT_$(1))) LANE_VIEWS=$$(abspath $$(@D)) \
	  VIEW_SPEF=$$(abspath $$(HANDOFF_LANE_SPEF_$(1))))

$(HANDOFF_TOP_DIR_$(1))/handoff_views/lzd_top_%.lib: flow/top/views.tcl $(HANDOFF_TOP_LAYOUT_$(1))/final.odb \
    $$(HANDOFF_TOP_SPEF_$(1)) $(HANDOFF_LANE_VIEWS_$(1))/lzd_lane.lef \
    $(foreach corner,$(LANE_CORNERS),$(HANDOFF_LANE_DIR_$(1))/handoff_views/lzd_lane_$(corner).lib) | $(KIT_DIR)/.ready
	$$(call handoff_view,flow/top/views.tcl,lzd_top_$$*,TOP_SDC=$(abspath constraints/lzd_top_func.sdc) \
	  TOP_BUILD=$(abspath $(HANDOFF_TOP_LAYOUT_$(1))) TOP_LANE_LEF=$(abspath $(HANDOFF_LANE_VIEWS_$(1))/lzd_lane.lef) \
	  TOP_LANE_LIB=$(abspath $(HANDOFF_LANE_DIR_$(1))/handoff_views/lzd_lane_SS.lib) TOP_VIEWS=$$(abspath $$(@D)) \
	  VIEW_SPEF=$$(abspath $$(HANDOFF_TOP_SPEF_$(1))))

$(HANDOFF_LANE_DIR_$(1))/handoff_sdc/lzd_lane_%.sdc: constraints/lzd_lane_%.sdc scripts/write_handoff_sdc.tcl \
    $(HANDOFF_LANE_LAYOUT_$(1))/final.v $$(HANDOFF_LANE_SPEF_$(1)) | $(KIT_DIR)/.ready
	$$(call handoff_sdc,lzd_lane,$(HANDOFF_LANE_LAYOUT_$(1)),$$*,$$(HANDOFF_LANE_SPEF_$(1)))

$(HANDOFF_TOP_DIR_$(1))/handoff_sdc/lzd_top_%.sdc: constraints/lzd_top_%.sdc scripts/write_handoff_sdc.tcl \
    $(HANDOFF_TOP_SDC_EXTRA) $(HANDOFF_TOP_LAYOUT_$(1))/final.v $$(HANDOFF_TOP_SPEF_$(1)) $$(HANDOFF_LANE_LAYOUT_VIEWS_$(1)) \
    | $(KIT_DIR)/.ready
	$$(call handoff_sdc,lzd_top,$(HANDOFF_TOP_LAYOUT_$(1)),$$*,$$(HANDOFF_TOP_SPEF_$(1)),$$(HANDOFF_LANE_ON_TOP_$(1)) HANDOFF_SDC_EXTRA="$(abspath $(HANDOFF_TOP_SDC_EXTRA))")

HANDOFF_LANE_VIEW_FILES_$(1) := $(foreach corner,$(LANE_CORNERS),$(HANDOFF_LANE_DIR_$(1))/handoff_views/lzd_lane_$(corner).lib) \
  $(HANDOFF_LANE_VIEWS_$(1))/lzd_lane.lef
HANDOFF_TOP_VIEW_FILES_$(1) := $(foreach corner,$(TOP_CORNERS),$(HANDOFF_TOP_DIR_$(1))/handoff_views/lzd_top_$(corner).lib) \
  $(HANDOFF_TOP_VIEWS_$(1))/lzd_top.lef
HANDOFF_LANE_$(1) := $(addprefix $(HANDOFF_LANE_LAYOUT_$(1))/final.,odb def gds v) $$(HANDOFF_LANE_SPEF_$(1)) \
  $$(HANDOFF_LANE_VIEW_FILES_$(1)) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LANE_DIR_$(1))/handoff_sdc/lzd_lane_$(mode).sdc)
HANDOFF_TOP_$(1) := $(addprefix $(HANDOFF_TOP_LAYOUT_$(1))/final.,odb def v) $(HANDOFF_TOP_GDS_$(1)) $$(HANDOFF_TOP_SPEF_$(1)) \
  $$(HANDOFF_TOP_VIEW_FILES_$(1)) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP_DIR_$(1))/handoff_sdc/lzd_top_$(mode).sdc)
endef

$(foreach release,$(HANDOFF_RELEASES),$(eval $(call handoff_rules,$(release))))

# The released top's sign-off times the lanes by their hand-off views.
LANE_HANDOFF_VIEWS := $(LANE_DIR)/handoff_views
TOP_HANDOFF_VIEWS := $(TOP_DIR)/handoff_views
LANE_HANDOFF_VIEW_FILES := $(HANDOFF_LANE_VIEW_FILES_1.0)
TOP_HANDOFF_VIEW_FILES := $(HANDOFF_TOP_VIEW_FILES_1.0)
signoff-top: $(LANE_HANDOFF_VIEW_FILES)

# Hand-off folder of the chosen release
HANDOFF_LANE := $(HANDOFF_LANE_$(HANDOFF_RELEASE))
HANDOFF_TOP := $(HANDOFF_TOP_$(HANDOFF_RELEASE))
HANDOFF_REPORTS := $(HANDOFF_REPORTS_$(HANDOFF_RELEASE))

# $(call handoff_name,LEVEL,FILE)
handoff_name = $(1)/$(subst final.,$(1).,$(notdir $(2)))

# $(call handoff_copy,LEVEL,FILES)
define handoff_copy
mkdir -p $(HANDOFF_DIR)/$(1)
$(foreach file,$(2),cp $(file) $(HANDOFF_DIR)/$(call handoff_name,$(1),$(file))
)
endef

handoff: $(HANDOFF_LANE) $(HANDOFF_TOP)
	$(if $(HANDOFF_REPORTS),,$(error HANDOFF_RELEASE must be one of $(HANDOFF_RELEASES)))
	rm -rf $(HANDOFF_DIR)
	$(call handoff_copy,lzd_lane,$(HANDOFF_LANE))
	$(call handoff_copy,lzd_top,$(HANDOFF_TOP))
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF_DIR) --release $(HANDOFF_RELEASE) --commit $(HANDOFF_COMMIT) \
	  --signoff $(HANDOFF_SIGNOFF) --reports $(HANDOFF_REPORTS) \
	  $(foreach file,$(HANDOFF_LANE),--source $(call handoff_name,lzd_lane,$(file))=$(file)) \
	  $(foreach file,$(HANDOFF_TOP),--source $(call handoff_name,lzd_top,$(file))=$(file))
	@ls -l $(HANDOFF_DIR)/lzd_lane $(HANDOFF_DIR)/lzd_top

# Read-back of the hand-off views
# Timing views and netlists go through OpenROAD's timer and the GDS through
# KLayout, as chip integration reads them, against the release's sign-off
# reports. The check must also reject each seeded fault.
HANDOFF_READ_BACK := --release $(HANDOFF_RELEASE) --kit $(KIT_DIR) --signoff $(HANDOFF_SIGNOFF) --reports $(HANDOFF_REPORTS) \
  --threads $(HANDOFF_THREADS) --layout-tool $(OPENROAD_EXE)

handoff-read-back:
	python3 scripts/read_back_handoff.py --handoff $(HANDOFF_DIR) $(HANDOFF_READ_BACK) --work $(BUILD)/handoff_read_back

handoff-read-back-faults:
	python3 tests/own/handoff_faults.py --handoff $(HANDOFF_DIR) $(HANDOFF_READ_BACK) --work $(BUILD)/handoff_faults

# Own checks' folder of each release, whose scan check gives the chains
INTEGRATION_CHECKS_1.0 := $(BUILD)/checks
INTEGRATION_CHECKS_1.1 := $(BUILD)/checks_eco1
INTEGRATION_CHECKS_1.2 := $(BUILD)/checks_eco2
INTEGRATION_CHECKS_1.3 := $(BUILD)/checks_eco3

# Measured tables of the integration notes
# They are written from the hand-off folder, the release's sign-off reports
# and the scan check of one build. Name that build's run record, for example
# make integration-figures INTEGRATION_RUN="record 13".
integration-figures:
	$(if $(INTEGRATION_RUN),,$(error INTEGRATION_RUN must name the run record of the build))
	python3 scripts/integration_figures.py --build $(BUILD) --handoff $(HANDOFF_DIR) --signoff $(HANDOFF_SIGNOFF) \
	  --reports $(HANDOFF_REPORTS) --checks $(INTEGRATION_CHECKS_$(HANDOFF_RELEASE)) --run "$(INTEGRATION_RUN)" \
	  --out doc/integration_figures.rst

# No view of the withdrawn SRAM in the kit copy
# Every file of the copy is searched by name and by content, compressed
# Liberty and GDS included, which a plain text search passes over.
check-kit-views: $(KIT_DIR)/.ready
	python3 scripts/check_kit_withdrawn.py $(KIT_DIR)

check-kit-views-faults: $(KIT_DIR)/.ready
	python3 tests/own/kit_faults.py --kit $(KIT_DIR) --work $(BUILD)/kit_faults

.PHONY: handoff-read-back handoff-read-back-faults integration-figures check-kit-views check-kit-views-faults

# Continuous integration
# Every step runs even after a failure, and the last line counts them.
# CI stops short of the lanes' routing, so the top is synthesized with the
# lane as a box, as its early constraint check needs no lane timing. The
# function checks are release 1.3's. The lane flow runs through placement
# twice: release 1.0's, which the floorplan check and its seeded faults
# judge, and ECO 3's inside the floorplan whose pins come from release 1.1's
# routed lane, so that lane is routed and patched first.
CI_STEPS ?= function-lane-eco3 check-xcheck-eco3 check-xcheck-faults \
            synth-lane lane-place equiv-lane early-lane synth-top early-top check-kit model-test \
            lane-floorplan-check lane-floorplan-faults \
            lane-eco3-place equiv-lane-eco3-place check-chain-latency-eco3 check-emit-flush-eco3
CI_VARS ?= LANE_SLOW_VIEW=

# The top's function checks take longest, most of it in one thread that
# prepares the mutant proofs, so they run beside the steps above. They get
# 7 cores and the steps above 8, which fills the 15 of the CI machine.
CI_BESIDE_STEPS ?= function-top-eco3
CI_BESIDE_VARS ?= SIGNOFF_CORES=7
CI_LOGS := $(BUILD)/ci

# The patched sources are made once before the steps start, since two steps
# that made them at once would remove each other's copy.
CI_SOURCES ?= eco1-sources eco2-sources eco3-sources

# Every failed step fails CI. A step with a listed miss takes the pending
# row of that item itself and passes with it, as the floorplan check does,
# because a failed step can't tell its listed miss from a new one or a crash.
# $(call ci_count,STEP,RESULT,SECONDS)
define ci_count
if [[ $(2) == passed ]]; then passed=$$((passed + 1)); \
else failed=$$((failed + 1)); failures="$$failures $(1)"; fi; \
echo "--- $(1) $(2) ($(3) s)"
endef

ci:
	@passed=0; failed=0; failures=""; begin=$$SECONDS; \
	mkdir -p $(CI_LOGS); \
	$(MAKE) --no-print-directory $(CI_SOURCES) > $(CI_LOGS)/sources.log 2>&1 || { cat $(CI_LOGS)/sources.log; echo "0 passed, 1 failed"; exit 1; }; \
	for step in $(CI_BESIDE_STEPS); do \
	  rm -f $(CI_LOGS)/$$step.log $(CI_LOGS)/$$step.result; \
	  echo "=== $$step, beside the other steps, output in $(CI_LOGS)/$$step.log"; \
	  ( start=$$SECONDS; result=FAILED; \
	    if $(MAKE) --no-print-directory $$step $(CI_VARS) $(CI_BESIDE_VARS) > $(CI_LOGS)/$$step.log 2>&1; then result=passed; fi; \
	    echo "$$result $$((SECONDS - start))" > $(CI_LOGS)/$$step.result ) & \
	done; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; start=$$SECONDS; result=FAILED; \
	  if $(MAKE) --no-print-directory $$step $(CI_VARS); then result=passed; fi; \
	  $(call ci_count,$$step,$$result,$$((SECONDS - start))); \
	done; \
	wait; \
	for step in $(CI_BESIDE_STEPS); do \
	  echo "=== $$step"; cat $(CI_LOGS)/$$step.log || true; \
	  result=FAILED; seconds=unknown; \
	  if [[ -s $(CI_LOGS)/$$step.result ]]; then read -r result seconds < $(CI_LOGS)/$$step.result; fi; \
	  $(call ci_count,$$step,$$result,$$seconds); \
	done; \
	echo "--- all steps took $$((SECONDS - begin)) s"; \
	if [[ -n $$failures ]]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[[ $$failed -eq 0 ]]

# Top level of ECO 1: merged GDS, views and sign-off
-include flow/top/top_eco1.mk

# Top level of ECO 2: the patch on the released routed top
-include flow/top/top_eco2.mk

# Top level of ECO 3: the patch on release 1.2's routed top
-include flow/top/top_eco3.mk
