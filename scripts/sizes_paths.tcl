# -----------------------------------------------------------------------------
# sizes_paths.tcl : pool slack at the registers that the size ECO changes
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

# Registers of the patch report: those it changes and those it adds
set changed [dict create]
set added [dict create]
set gates {}
set report [open $::env(PATCH_REPORT)]
foreach line [split [read $report] \n] {
  if {[regexp {^  changed (\S+)$} $line -> key]} { dict set changed $key 1 }
  if {[regexp {^  added (\S+)$} $line -> key]} { dict set added $key 1 }
  if {[regexp {^  gate (\S+) of } $line -> gate]} { lappend gates $gate }
}
close $report
if {[dict size $changed] == 0} { error "sizes_paths: no changed register in $::env(PATCH_REPORT)" }

# Data pins of those registers in this layout, by the register's name up to
# the cell suffix that synthesis adds or by the spare flop that stands for
# it (ALIASES, pairs of spare and register), and the enable pins of the
# clock gates whose enable changes
set aliases [dict create {*}[split $::env(ALIASES) " ="]]
set groups [dict create changed {} added {}]
foreach gate $gates {
  dict lappend groups changed [get_pins [string map {\$ \\\$} $gate]/GATE]
}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[get_name $pin] ne "D"} { continue }
  set key [lindex [split [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] \$] 0]
  if {[dict exists $aliases $key]} { set key [dict get $aliases $key] }
  foreach group {changed added} {
    if {[dict exists [set $group] $key]} { dict lappend groups $group $pin }
  }
}

foreach group {changed added} {
  set pins [dict get $groups $group]
  set expected [expr {[dict size [set $group]] + ($group eq "changed" ? [llength $gates] : 0)}]
  puts "sizes_paths: $group registers [dict size [set $group]], pins found [llength $pins]"
  if {[llength $pins] == 0 && $group eq "added"} { continue }
  if {[llength $pins] != $expected} { error "sizes_paths: $expected $group pins expected" }
  foreach {corner delay} {slow max fast min} {
    set path [lindex [find_timing_paths -corner $corner -path_delay $delay -to $pins -group_path_count 1] 0]
    if {$path eq ""} { error "sizes_paths: no $delay path to the $group registers" }
    puts [format "sizes_paths: %-8s %-5s %s slack %.3f ns at %s" $group $corner $delay \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
