# Parasitics of one routed level for hand-off, extracted from its DEF
set level $::env(HANDOFF_LEVEL)
if {$level eq "lzd_top"} {
  source $::env(FLOW_DIR)/top/stage.tcl
} else {
  source $::env(FLOW_DIR)/common/stage.tcl
}
stage_setup
read_views
read_def $::env(HANDOFF_DEF)

# The same rules and via resistances as the layout's own extraction. This
# step runs in OpenROAD's extractor, whose result equals sign-off's, since
# the layout's extraction gave up to a fifth less capacitance on the top's
# clock trunks.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
puts "extract_handoff_spef: $level from $::env(HANDOFF_DEF)"
