# Slack of the bank alone at its port registers, against its own budgets

set started [clock milliseconds]
foreach input [concat $::env(FLAT_LIB_FILES) $::env(BANK_SDC) $::env(BANK_NETLIST) $::env(BANK_SPEF)] {
  if { ![file isfile $input] || [file size $input] == 0 } {
    puts "error missing input $input"
    exit 1
  }
}
puts "view bank, mode $::env(FLAT_MODE), corner $::env(FLAT_CORNER)"

foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BANK_NETLIST)
link_design mpls_bank
read_spef $::env(BANK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]

# Registers behind the request ports and ahead of the response ports
# Each is keyed by instance, as the flat run names it under the bank's path.
proc instances { pins } {
  lsort -unique [lmap pin $pins { get_full_name [get_cells -of_objects $pin] }]
}
set request [instances [get_fanout -flat -endpoints_only -from [get_ports req_*]]]
set response [instances [get_fanin -flat -startpoints_only -to [get_ports rsp_*]]]
if { [llength $request] == 0 || [llength $response] == 0 } {
  puts "error no port registers"
  exit 1
}

foreach group {request response} {
  foreach name [set $group] {
    set cell [get_cells [string map {[ \\[ ] \\]} $name]]
    if { $group eq "request" } {
      set ends [list -from [get_ports req_*] -to $cell]
    } else {
      set ends [list -from $cell -to [get_ports rsp_*]]
    }
    set line "register $group $name"
    foreach side {max min} {
      set path [lindex [find_timing_paths {*}$ends -path_delay $side -group_path_count 1] 0]
      append line [format " %.1f" [sta::time_sta_ui [$path slack]]]
    }
    puts $line
  }
}
puts [format "done in %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
