# -----------------------------------------------------------------------------
# reports.tcl : timing, clock and design rule reports of a stage
# -----------------------------------------------------------------------------

# Slack, area and clock figures go to the log, and the worst paths and the
# design rule violators to files whose names start with the prefix.
proc report_stage_timing {prefix} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_design_area
  report_clock_tree_figures ${prefix}_clock.rpt
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > ${prefix}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 3 > ${prefix}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_drv.rpt
}
