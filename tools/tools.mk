# Tools of the flow and how each step calls them

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATION_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck

# The layout scripts are OpenROAD Tcl, run by the layout tool
OPENROAD_EXE := $(shell command -v $(LAYOUT_TOOL))

# $(call synthesize,LEVEL,OUT_DIR[,LANE_LIB])
define synthesize
rm -rf $(2)/stages
mkdir -p $(2)
$(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
grep -h 'FLOW-040' $(2)/synth.log
endef

# $(call prove_equal,LEVEL,NETLIST,STAGES,WORK_DIR)
prove_equal = tools/eqcheck/run.sh $(1) $(2) $(3) $(4)

# Synthesis and equivalence on a copy of the sources
# The synthesis script and the equivalence job read rtl/, constraints/,
# build/kit/ and tools/ relative to where they run, so the copy gets links to
# the build's kit and to tools/, and both run there unchanged.
# $(call source_root_links,SOURCE_ROOT)
define source_root_links
mkdir -p $(1)/build
ln -sfn $(abspath $(BUILD)/kit) $(1)/build/kit
ln -sfn $(CURDIR)/tools $(1)/tools
endef

# $(call synthesize_in,SOURCE_ROOT,LEVEL,OUT_DIR[,LANE_LIB])
define synthesize_in
rm -rf $(3)/stages
mkdir -p $(3)
$(call source_root_links,$(1))
cd $(1) && $(SYNTHESIS_TOOL) $(CURDIR)/tools/synth.tcl $(2) $(abspath $(3)) $(4) > $(abspath $(3))/synth.log 2>&1 \
  || { tail -30 $(3)/synth.log; exit 1; }
grep -h 'FLOW-040' $(3)/synth.log
endef

# $(call prove_equal_in,SOURCE_ROOT,LEVEL,NETLIST,STAGES,WORK_DIR)
define prove_equal_in
$(call source_root_links,$(1))
cd $(1) && $(CURDIR)/tools/eqcheck/run.sh $(2) $(abspath $(3)) $(abspath $(4)) $(abspath $(5))
endef

tool-versions:
	@$(SYNTHESIS_TOOL) --version
	@$(LAYOUT_TOOL) -version
	@$(SIMULATION_TOOL) --version
	@$(EQUIVALENCE_TOOL) --version

.PHONY: tool-versions
