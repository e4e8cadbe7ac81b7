# The project's own checks, beside the sign-off command
# Each prints one result line and fails the target on a miss. The *-faults
# targets feed each check a bad input and pass only when the check rejects it.

CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECKS_DIR ?= $(BUILD)/checks
CHECKS_KIT ?= $(KIT_DIR)
LANE_BUILD ?= $(LANE_DIR)/layout
TOP_BUILD ?= $(TOP_DIR)/layout
SIGNOFF_OUT ?= $(BUILD)/signoff

LANE_FINAL_NETLIST ?= $(LANE_BUILD)/final.v
TOP_FINAL_NETLIST ?= $(TOP_BUILD)/final.v

# The flat runs read the hand-off SPEF, which is extracted again from the
# routed DEF as sign-off extracts it. On the build of record 20 the layout's
# own extraction timed the top's clock trunks about 17 ps early.
LANE_FINAL_SPEF ?= $(LANE_DIR)/handoff_spef/lzd_lane.spef
TOP_FINAL_SPEF ?= $(TOP_DIR)/handoff_spef/lzd_top.spef
LANE_REPORT ?= $(SIGNOFF_OUT)/lzd_lane/report.json
TOP_REPORT ?= $(SIGNOFF_OUT)/lzd_top/report.json

LANE_MACRO_MODELS := tb/macros/fakeram_256x64.v
TOP_MACRO_MODELS := $(sort $(wildcard tb/macros/*.v))
LANE_INSTANCES := u_lane0 u_lane1 u_lane2 u_lane3

# The SLVT share is counted on the final netlist, or on the placed one
# while the level has not been finished.
LANE_SLVT_NETLIST ?= $(firstword $(wildcard $(LANE_FINAL_NETLIST) $(LANE_BUILD)/6_place.v) $(LANE_FINAL_NETLIST))
TOP_SLVT_NETLIST ?= $(firstword $(wildcard $(TOP_FINAL_NETLIST) $(TOP_BUILD)/7_place.v) $(TOP_FINAL_NETLIST))

OWN_CHECKS ?= check-scan-lane check-scan-top check-xcheck-lane check-xcheck-top \
              check-slvt-lane check-slvt-top check-ir-sum check-flat-top check-chain-latency \
              check-chain-latency-eco1
OWN_CHECK_FAULTS ?= check-scan-faults check-xcheck-faults check-slvt-faults check-ir-faults check-flat-faults \
                    check-chain-latency-eco1-faults


# Release 1.1's levels
# The same checks read the ECO lane's netlist, parasitics and report, the
# patched RTL, and the top's released netlist and parasitics with the ECO
# top's report. The drop-latency run is a miss of both releases.
OWN_CHECKS_ECO1 ?= check-scan-lane check-scan-top check-xcheck-lane check-xcheck-top check-slvt-lane \
                   check-ir-sum check-flat-top check-chain-latency-eco1 check-emit-flush-eco1 check-drop-latency-eco1
ECO1_CHECK_VARS = CHECKS_DIR=$(BUILD)/checks_eco1 XCHECK_RTL_ROOT=$(BUILD)/eco1/src \
  LANE_FINAL_NETLIST=$(BUILD)/lzd_lane_eco1/layout/final.v LANE_SLVT_NETLIST=$(BUILD)/lzd_lane_eco1/layout/final.v \
  LANE_FINAL_SPEF=$(BUILD)/lzd_lane_eco1/handoff_spef/lzd_lane.spef \
  TOP_FINAL_SPEF=$(BUILD)/lzd_top_eco1/handoff_spef/lzd_top.spef \
  LANE_REPORT=$(SIGNOFF_OUT)/lzd_lane_eco1/report.json TOP_REPORT=$(SIGNOFF_OUT)/lzd_top_eco1/report.json

own-checks-eco1: $(BUILD)/eco1/src/.ready
	$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) own-checks OWN_CHECKS="$(OWN_CHECKS_ECO1)" $(ECO1_CHECK_VARS)

# Release 1.2's levels
# Both levels are ECO 2's: the lane laid out again inside its released
# floorplan and the top patched on its released routed database. The
# drop-latency runs hold the tokens behind an error stream that still miss.
OWN_CHECKS_ECO2 ?= check-scan-lane check-scan-top check-xcheck-lane check-xcheck-top check-slvt-lane check-slvt-top \
                   check-ir-sum check-flat-top check-chain-latency-eco2 check-emit-flush-eco2 check-drop-latency-eco2 \
                   check-lane-cases-eco2
ECO2_CHECK_VARS = CHECKS_DIR=$(BUILD)/checks_eco2 XCHECK_RTL_ROOT=$(BUILD)/eco2/src \
  LANE_FINAL_NETLIST=$(BUILD)/lzd_lane_eco2/layout/final.v LANE_SLVT_NETLIST=$(BUILD)/lzd_lane_eco2/layout/final.v \
  TOP_FINAL_NETLIST=$(BUILD)/lzd_top_eco2/layout/final.v TOP_SLVT_NETLIST=$(BUILD)/lzd_top_eco2/layout/final.v \
  LANE_FINAL_SPEF=$(BUILD)/lzd_lane_eco2/handoff_spef/lzd_lane.spef \
  TOP_FINAL_SPEF=$(BUILD)/lzd_top_eco2/handoff_spef/lzd_top.spef \
  LANE_REPORT=$(SIGNOFF_OUT)/lzd_lane_eco2/report.json TOP_REPORT=$(SIGNOFF_OUT)/lzd_top_eco2/report.json

own-checks-eco2: $(BUILD)/eco2/src/.ready
	$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) own-checks OWN_CHECKS="$(OWN_CHECKS_ECO2)" $(ECO2_CHECK_VARS)

# Release 1.3's levels
# Both levels are ECO 3's: the lane laid out again inside its released
# floorplan and the top patched on release 1.2's routed database.
OWN_CHECKS_ECO3 ?= check-scan-lane check-scan-top check-xcheck-lane check-xcheck-top check-slvt-lane check-slvt-top \
                   check-ir-sum check-flat-top check-chain-latency-eco3 check-emit-flush-eco3 check-drop-latency-eco3 \
                   check-lane-cases-eco3
ECO3_CHECK_VARS = CHECKS_DIR=$(BUILD)/checks_eco3 XCHECK_RTL_ROOT=$(BUILD)/eco3/src \
  LANE_FINAL_NETLIST=$(BUILD)/lzd_lane_eco3/layout/final.v LANE_SLVT_NETLIST=$(BUILD)/lzd_lane_eco3/layout/final.v \
  TOP_FINAL_NETLIST=$(BUILD)/lzd_top_eco3/layout/final.v TOP_SLVT_NETLIST=$(BUILD)/lzd_top_eco3/layout/final.v \
  LANE_FINAL_SPEF=$(BUILD)/lzd_lane_eco3/handoff_spef/lzd_lane.spef \
  TOP_FINAL_SPEF=$(BUILD)/lzd_top_eco3/handoff_spef/lzd_top.spef \
  LANE_REPORT=$(SIGNOFF_OUT)/lzd_lane_eco3/report.json TOP_REPORT=$(SIGNOFF_OUT)/lzd_top_eco3/report.json

own-checks-eco3: $(BUILD)/eco3/src/.ready
	$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) own-checks OWN_CHECKS="$(OWN_CHECKS_ECO3)" $(ECO3_CHECK_VARS)

.PHONY: own-checks own-checks-eco1 own-checks-eco2 own-checks-eco3 own-check-faults $(OWN_CHECKS) $(OWN_CHECK_FAULTS) check-flat-lane top-stand-in \
        check-drop-latency-eco1 check-emit-flush-eco1 check-xcheck-eco2 check-chain-latency-eco2 check-emit-flush-eco2 check-drop-latency-eco2 \
        check-lane-cases-eco2 check-xcheck-eco3 check-chain-latency-eco3 check-emit-flush-eco3 check-drop-latency-eco3 \
        check-lane-cases-eco3

# Scan shift at 100 MHz through every chain
check-scan-lane:
	python3 scripts/check_scan_shift.py --top lzd_lane --chains 4 --netlist $(LANE_FINAL_NETLIST) \
	  $(addprefix --model ,$(LANE_MACRO_MODELS)) --work $(CHECKS_DIR)/lzd_lane/scan

check-scan-top:
	python3 scripts/check_scan_shift.py --top lzd_top --chains 32 --netlist $(TOP_FINAL_NETLIST) \
	  --netlist $(LANE_FINAL_NETLIST) $(addprefix --model ,$(TOP_MACRO_MODELS)) --work $(CHECKS_DIR)/lzd_top/scan

check-scan-faults:
	python3 tests/own/scan_faults.py --top lzd_lane --chains 4 --netlist $(LANE_FINAL_NETLIST) \
	  $(addprefix --model ,$(LANE_MACRO_MODELS)) --work $(CHECKS_DIR)/lzd_lane/scan_faults

# Four-state RTL runs: control outputs known from reset on
XCHECK_RTL_ROOT ?= .

check-xcheck-lane:
	python3 scripts/check_xprop.py --top lzd_lane --rtl-root $(XCHECK_RTL_ROOT) --work $(CHECKS_DIR)/lzd_lane/xcheck

check-xcheck-top:
	python3 scripts/check_xprop.py --top lzd_top --cycles 3000 --rtl-root $(XCHECK_RTL_ROOT) --work $(CHECKS_DIR)/lzd_top/xcheck

# Both four-state runs on the ECO 2 sources
check-xcheck-eco2: $(BUILD)/eco2/src/.ready
	$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-xcheck-lane check-xcheck-top XCHECK_RTL_ROOT=$(BUILD)/eco2/src \
	  CHECKS_DIR=$(BUILD)/checks_eco2

# Both four-state runs on the ECO 3 sources
check-xcheck-eco3: $(BUILD)/eco3/src/.ready
	$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-xcheck-lane check-xcheck-top XCHECK_RTL_ROOT=$(BUILD)/eco3/src \
	  CHECKS_DIR=$(BUILD)/checks_eco3

check-xcheck-faults:
	python3 tests/own/xcheck_faults.py --top lzd_lane --work $(CHECKS_DIR)/lzd_lane/xcheck_faults
	python3 tests/own/xcheck_faults.py --top lzd_top --work $(CHECKS_DIR)/lzd_top/xcheck_faults

# Lane match latency behind further tokens of one input word
# The run stays out of the sign-off bench's list, because a run that fails on
# the RTL stops the mutant and gate-level checks of every run. The ECO 1 lane
# runs it with its own patched bench, which also fails it on the 1.0 RTL.
ECO1_LANE_DESIGN := designs/lzd_lane_eco1.json
ECO1_LANE_BENCH := $(BUILD)/eco1/src/tb/lzd_lane_tb.sv

check-chain-latency:
	python3 scripts/check_chain_latency.py --work $(CHECKS_DIR)/lzd_lane/chain_latency

check-chain-latency-eco1: $(BUILD)/eco1/src/.ready
	python3 scripts/check_chain_latency.py --design $(ECO1_LANE_DESIGN) --work $(CHECKS_DIR)/lzd_lane_eco1/chain_latency

# The patched bench on the 1.0 RTL must fail on the latency, not on a crash
check-chain-latency-eco1-faults: $(BUILD)/eco1/src/.ready
	mkdir -p $(CHECKS_DIR)/lzd_lane_eco1/chain_latency_faults
	if python3 scripts/check_chain_latency.py --bench $(ECO1_LANE_BENCH) \
	  --work $(CHECKS_DIR)/lzd_lane_eco1/chain_latency_faults | tee $(CHECKS_DIR)/lzd_lane_eco1/chain_latency_faults/result.txt; \
	  then exit 1; fi
	grep -q "without contention, above 9" $(CHECKS_DIR)/lzd_lane_eco1/chain_latency_faults/result.txt

# The assembler's flush branch, proved unreachable on the ECO 1 lane
check-emit-flush-eco1: $(BUILD)/eco1/src/.ready
	EMIT_FLUSH_WORK=$(abspath $(CHECKS_DIR))/lzd_lane_eco1/emit_flush $(BUILD)/eco1/src/tb/formal/run_emit_flush.sh all

# Lone tokens behind a word that the lane drops after an error, a miss of
# both releases, kept out of the bench's list for the same reason
check-drop-latency-eco1: $(BUILD)/eco1/src/.ready
	python3 scripts/check_chain_latency.py --design $(ECO1_LANE_DESIGN) --run drop_latency \
	  --work $(CHECKS_DIR)/lzd_lane_eco1/drop_latency

# The same runs on the ECO 2 lane. Its bench reads the drop-path cases
# behind an error stream from a case file of their own.
ECO2_LANE_DESIGN := designs/lzd_lane_eco2.json

check-chain-latency-eco2: $(BUILD)/eco2/src/.ready
	python3 scripts/check_chain_latency.py --design $(ECO2_LANE_DESIGN) --work $(CHECKS_DIR)/lzd_lane_eco2/chain_latency

check-emit-flush-eco2: $(BUILD)/eco2/src/.ready
	EMIT_FLUSH_WORK=$(abspath $(CHECKS_DIR))/lzd_lane_eco2/emit_flush $(BUILD)/eco2/src/tb/formal/run_emit_flush.sh all

# Lone tokens behind a stream whose failing copy has bytes after it in its
# last word, a listed miss: the D1 streams, then the drop_token population
check-drop-latency-eco2: $(BUILD)/eco2/src/.ready
	status=0; \
	python3 scripts/check_chain_latency.py --design $(ECO2_LANE_DESIGN) --run drop_latency \
	  --work $(CHECKS_DIR)/lzd_lane_eco2/drop_latency || status=1; \
	python3 scripts/check_chain_latency.py --design $(ECO2_LANE_DESIGN) --run drop_token --cases lane_drop_token_eco2.hex \
	  --work $(CHECKS_DIR)/lzd_lane_eco2/drop_token || status=1; \
	exit $$status

# The same runs on the ECO 3 lane
ECO3_LANE_DESIGN := designs/lzd_lane_eco3.json

check-chain-latency-eco3: $(BUILD)/eco3/src/.ready
	python3 scripts/check_chain_latency.py --design $(ECO3_LANE_DESIGN) --work $(CHECKS_DIR)/lzd_lane_eco3/chain_latency

check-emit-flush-eco3: $(BUILD)/eco3/src/.ready
	EMIT_FLUSH_WORK=$(abspath $(CHECKS_DIR))/lzd_lane_eco3/emit_flush $(BUILD)/eco3/src/tb/formal/run_emit_flush.sh all

# Lone tokens behind a stream whose failing copy has bytes after it in its
# last word: the D1 streams, then the drop_token population
check-drop-latency-eco3: $(BUILD)/eco3/src/.ready
	status=0; \
	python3 scripts/check_chain_latency.py --design $(ECO3_LANE_DESIGN) --run drop_latency \
	  --work $(CHECKS_DIR)/lzd_lane_eco3/drop_latency || status=1; \
	python3 scripts/check_chain_latency.py --design $(ECO3_LANE_DESIGN) --run drop_token --cases lane_drop_token_eco2.hex \
	  --work $(CHECKS_DIR)/lzd_lane_eco3/drop_token || status=1; \
	exit $$status

# Lane defects at the engine's ports, a run outside the sign-off bench's list:
# Snappy literals of length 2^32 and long LZ4 literal-length fields, each
# failing stream with a clean one behind it on lane 0. The sources come from
# the ECO 2 top's design file, rooted at LANE_CASES_SOURCES.
ECO2_TOP_DESIGN := designs/lzd_top_eco2.json
LANE_CASES_SOURCES ?= $(BUILD)/eco2/src
LANE_CASES_WORK ?= $(CHECKS_DIR)/lzd_top_eco2/lane_cases
LANE_CASES_CELLS := $(ASAP7_SOURCE)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

check-lane-cases-eco2: $(BUILD)/eco2/src/.ready
	@mkdir -p $(LANE_CASES_WORK)
	@log=$(LANE_CASES_WORK)/lane_cases.log; \
	sources=$$(python3 -c 'import glob, json, sys; design = json.load(open(sys.argv[1])); \
	  found = [sorted(glob.glob(pattern.replace("build/eco2/src", sys.argv[2], 1))) for pattern in design["files"]]; \
	  missing = [pattern for pattern, paths in zip(design["files"], found) if not paths]; \
	  sys.exit(f"nothing matches {missing}") if missing else print(" ".join(dict.fromkeys(sum(found, []))))' \
	  $(ECO2_TOP_DESIGN) $(LANE_CASES_SOURCES)) || { echo "lane cases of $(ECO2_TOP_DESIGN): FAIL, no sources"; exit 1; }; \
	for needed in $(LANE_CASES_SOURCES)/tb/lzd_top_tb.sv tests/cases/top_lane_cases_eco2.hex $(LANE_CASES_CELLS); do \
	  [[ -f $$needed ]] || { echo "lane cases of $(ECO2_TOP_DESIGN): FAIL, $$needed is missing"; exit 1; }; done; \
	status=0; \
	tools/sim/run.sh rtl lzd_top_tb $$log 300 +test=lane_cases $$sources $(TOP_MACRO_MODELS) $(LANE_CASES_CELLS) \
	  $(LANE_CASES_SOURCES)/tb/lzd_top_tb.sv || status=$$?; \
	grep -E "^(BENCH|lane cases|simulation of)" $$log | head -60 || true; \
	if [[ $$status -eq 0 ]] && grep -qx "BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then \
	  echo "lane cases on $(LANE_CASES_SOURCES): PASS, log $$log"; \
	else echo "lane cases on $(LANE_CASES_SOURCES): FAIL (simulator status $$status), log $$log"; exit 1; fi

# The same run on the ECO 3 sources, which also chains error and cut
# streams on one lane ahead of a clean stream
ECO3_TOP_DESIGN := designs/lzd_top_eco3.json
LANE_CASES_ECO3_SOURCES ?= $(BUILD)/eco3/src
LANE_CASES_ECO3_WORK ?= $(CHECKS_DIR)/lzd_top_eco3/lane_cases

check-lane-cases-eco3: $(BUILD)/eco3/src/.ready
	@mkdir -p $(LANE_CASES_ECO3_WORK)
	@log=$(LANE_CASES_ECO3_WORK)/lane_cases.log; \
	sources=$$(python3 -c 'import glob, json, sys; design = json.load(open(sys.argv[1])); \
	  found = [sorted(glob.glob(pattern.replace("build/eco3/src", sys.argv[2], 1))) for pattern in design["files"]]; \
	  missing = [pattern for pattern, paths in zip(design["files"], found) if not paths]; \
	  sys.exit(f"nothing matches {missing}") if missing else print(" ".join(dict.fromkeys(sum(found, []))))' \
	  $(ECO3_TOP_DESIGN) $(LANE_CASES_ECO3_SOURCES)) || { echo "lane cases of $(ECO3_TOP_DESIGN): FAIL, no sources"; exit 1; }; \
	for needed in $(LANE_CASES_ECO3_SOURCES)/tb/lzd_top_tb.sv tests/cases/top_lane_cases_eco2.hex tests/cases/top_lane_cases_eco3.hex $(LANE_CASES_CELLS); do \
	  [[ -f $$needed ]] || { echo "lane cases of $(ECO3_TOP_DESIGN): FAIL, $$needed is missing"; exit 1; }; done; \
	status=0; \
	tools/sim/run.sh rtl lzd_top_tb $$log 300 +test=lane_cases $$sources $(TOP_MACRO_MODELS) $(LANE_CASES_CELLS) \
	  $(LANE_CASES_ECO3_SOURCES)/tb/lzd_top_tb.sv || status=$$?; \
	grep -E "^(BENCH|lane cases|simulation of)" $$log | head -60 || true; \
	if [[ $$status -eq 0 ]] && grep -qx "BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then \
	  echo "lane cases on $(LANE_CASES_ECO3_SOURCES): PASS, log $$log"; \
	else echo "lane cases on $(LANE_CASES_ECO3_SOURCES): FAIL (simulator status $$status), log $$log"; exit 1; fi

# SLVT share of each level's standard cells
check-slvt-lane:
	python3 scripts/check_slvt_share.py --top lzd_lane $(LANE_SLVT_NETLIST)

check-slvt-top:
	python3 scripts/check_slvt_share.py --top lzd_top $(TOP_SLVT_NETLIST)

check-slvt-faults:
	! python3 scripts/check_slvt_share.py --top lzd_lane tests/own/slvt/over_limit.v
	python3 scripts/check_slvt_share.py --top lzd_lane tests/own/slvt/fill_only_slvt.v

# Static IR drop of lane and top together, per rail
check-ir-sum:
	python3 scripts/check_ir_sum.py --lane $(LANE_REPORT) --top $(TOP_REPORT)

check-ir-faults:
	python3 tests/own/ir_cases.py --work $(CHECKS_DIR)/ir_cases

# Flat timing at SS and FF, the lanes' netlists and parasitics under the top
FLAT_TIMING_ARGS = --sdc func constraints/$(1)_func.sdc --sdc shift constraints/$(1)_shift.sdc \
  --platform $(CHECKS_KIT) --work $(CHECKS_DIR)/$(1)/flat

# The top's SDC derates only its own macros, so the lanes' banks take theirs
# from a file of their own.
FLAT_TOP_DERATES ?= scripts/lane_bank_derate.sdc

check-flat-top: $(LANE_FINAL_SPEF) $(TOP_FINAL_SPEF)
	python3 scripts/check_flat_timing.py --top lzd_top --netlist $(LANE_FINAL_NETLIST) --netlist $(TOP_FINAL_NETLIST) \
	  --spef $(TOP_FINAL_SPEF) $(foreach lane,$(LANE_INSTANCES),--block $(lane) $(LANE_FINAL_SPEF)) \
	  --macro fakeram_256x64 --macro fakeregfile_128x64 --macro fakeregfile_64x64 $(addprefix --derate ,$(FLAT_TOP_DERATES)) \
	  --report $(TOP_REPORT) $(call FLAT_TIMING_ARGS,lzd_top)

# The lane alone against its own report, which tries the flat run where no top exists
check-flat-lane: $(LANE_FINAL_SPEF)
	python3 scripts/check_flat_timing.py --top lzd_lane --netlist $(LANE_FINAL_NETLIST) --spef $(LANE_FINAL_SPEF) \
	  --macro fakeram_256x64 --report $(LANE_REPORT) $(call FLAT_TIMING_ARGS,lzd_lane)

check-flat-faults: $(LANE_FINAL_SPEF)
	python3 tests/own/flat_faults.py --netlist $(LANE_FINAL_NETLIST) --spef $(LANE_FINAL_SPEF) \
	  --report $(LANE_REPORT) --platform $(CHECKS_KIT) --work $(CHECKS_DIR)/lzd_lane/flat_faults

# Stand-in top around the routed lane
# It lets the top's scan and flat runs go through the hierarchy before the top
# is routed, with TOP_FINAL_NETLIST, TOP_FINAL_SPEF and TOP_REPORT set to its
# files. Its own chains and port timing are made up, so only what the lanes
# give counts.
TOP_STAND_IN := $(CHECKS_DIR)/top_stand_in

top-stand-in:
	python3 tests/own/top_stub.py --lane-report $(LANE_REPORT) --work $(TOP_STAND_IN)

# All checks, each run even after a failure; the last line counts them
own-checks own-check-faults:
	@passed=0; failed=0; failures=""; \
	for check in $(if $(filter own-checks,$@),$(OWN_CHECKS),$(OWN_CHECK_FAULTS)); do \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	if [[ -n $$failures ]]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[[ $$failed -eq 0 ]]
