# -----------------------------------------------------------------------------
# place_detail.tcl : placed repair, legalisation and reports of a level
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Repair and legalisation
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt

global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt

write_db  $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def
