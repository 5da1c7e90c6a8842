# -----------------------------------------------------------------------------
# eco_paths.tcl : pool slack at the registers that the field ECO changes
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/common/kit.tcl
set_thread_count 4

read_db $::env(DATABASE)
source [file dirname [info script]]/../flow/common/corners.tcl
read_liberty -corner slow $::env(PARTITION_DIR)/tdec_subdecoder_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PARTITION_DIR)/tdec_subdecoder_fast_1p32V_m40C.lib

set ::clock_tree_built 1
read_sdc constraints/tdec_pool.func.sdc
source [file dirname [info script]]/../flow/common/rc.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# Endpoints of the fix in both layouts: the budget register, the fill
# side's registers and clock gate, and the discard flop where there is one
set ends {}
foreach pattern {u_scheduler.entry_budget* u_descriptor_store.write_valid* u_descriptor_store.write_last*
                 u_descriptor_store.fill_bank* u_descriptor_store.expect_header* u_descriptor_store.write_index*} {
  foreach inst [get_cells $pattern] { lappend ends [get_pins -of_objects $inst -filter "name == D"] }
}
# The clock gate of expect_header and write_index, found through the tree's
# buffers from the register's clock pin
set block [ord::get_db_block]
set inst [$block findInst [get_full_name [lindex [get_cells u_descriptor_store.expect_header*] 0]]]
while {1} {
  set driver {}
  foreach iterm [[[$inst findITerm [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? "A" : "CLK"}]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq {}} { error "eco_paths: the clock of expect_header has no clock gate" }
  set inst $driver
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} { break }
}
lappend ends [get_pins [$inst getName]/GATE]
foreach inst [get_cells spare_*_flop_*] {
  set q [get_pins -of_objects $inst -filter "name == Q"]
  if {[llength [get_nets -quiet -of_objects $q]] > 0} { lappend ends [get_pins -of_objects $inst -filter "name == D"] }
}
if {[llength $ends] == 0} { error "eco_paths: no endpoint of the fix in $::env(DATABASE)" }

foreach {corner delay} {slow max fast min} {
  puts "eco_paths: $corner $delay"
  report_checks -corner $corner -path_delay $delay -to $ends -group_path_count 3 -format end -digits 3
  report_checks -corner $corner -path_delay $delay -to $ends -group_path_count 1 -digits 3
}
