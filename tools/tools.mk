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

tool-versions:
	@$(SYNTHESIS_TOOL) --version
	@$(LAYOUT_TOOL) -version
	@$(SIMULATION_TOOL) --version
	@$(EQUIVALENCE_TOOL) --version

.PHONY: tool-versions
