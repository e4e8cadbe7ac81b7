# Hold endpoints below the repair's margin, by class
# The paths go out as one JSON file a corner, and hold_classes.py sorts their
# endpoints into classes in a table beside them.
proc report_hold_endpoints {report margin} {
  set files {}
  foreach corner $::timing_corners {
    report_checks -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $margin -format json > $report.$corner.json
    lappend files $report.$corner.json
  }
  exec python3 $::env(FLOW_DIR)/common/hold_classes.py --margin $margin {*}$files > $report.rpt
  set handle [open $report.rpt]
  puts [read $handle]
  close $handle
}
