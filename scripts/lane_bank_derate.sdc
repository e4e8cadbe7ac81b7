# History banks inside the lanes, for timing the top with the lanes' netlists
# The banks have a typical view only, so they take twice the cells' derate,
# as in the lane's own SDC. Where the lanes are timing views, no bank library
# cell is loaded and nothing is set.
set history_banks [get_lib_cells -quiet */fakeram_256x64]
if {[llength $history_banks] > 0} {
  set_timing_derate -early 0.90 -cell_delay $history_banks
  set_timing_derate -late 1.10 -cell_delay $history_banks
}
