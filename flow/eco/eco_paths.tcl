# Worst setup and hold paths into the registers that the ECO changes, at the slow and fast corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set registers [split [string trim [read [open $::env(ENDPOINTS_FILE)]]] "\n"]
set pins [lmap register $registers { get_pins "$register/D" }]
puts "endpoints [llength $pins]"
foreach {corner delay} {slow max fast min fast max slow min} {
  set paths [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1]
  set path [lindex $paths 0]
  puts [format "%s %s worst %.1f ps at %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
foreach {corner delay} {slow max fast min} {
  puts "\n$corner [expr {$delay eq "max" ? "setup" : "hold"}] path"
  report_checks -to $pins -path_delay $delay -corner $corner -format full -digits 1 -fields {fanout}
}
