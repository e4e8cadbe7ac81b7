# Router database of a level: name, die and instance count, for comparison with its DEF
read_db $::env(READ_BACK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDefUnits]
puts [format "read_back: database %s die %.3f %.3f %.3f %.3f instances %d" [$block getName] \
  [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}] [llength [$block getInsts]]]
