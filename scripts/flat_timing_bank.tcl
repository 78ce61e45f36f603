# Slack of the bank alone at its port registers, against its own budgets

source [file join [file dirname [info script]] flat_timing_groups.tcl]

set started [clock milliseconds]
foreach input [concat $::env(FLAT_LIB_FILES) $::env(BANK_SDC) $::env(BANK_NETLIST) $::env(BANK_SPEF)] {
  if { ![file isfile $input] || [file size $input] == 0 } {
    puts "error missing input $input"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
puts "view bank, mode $mode, corner $::env(FLAT_CORNER)"

foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BANK_NETLIST)
link_design mpls_bank
read_spef $::env(BANK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]

set groups [bank_port_groups $mode]
set left [ungrouped_ports $groups $mode [lmap port [get_ports *] { get_full_name $port }]]
if { [llength $left] } {
  puts "error ports of the bank in no group: $left"
  exit 1
}

# Registers behind each group's inputs and ahead of its outputs
# Each is keyed by instance, as the flat run names it under the bank's path.
# Every register gets the worst path from the group's input ports or to its
# output ports. A search that fills its path count may have left registers
# out, so it fails.
proc instance_of { pin } {
  set name [get_full_name $pin]
  return [string range $name 0 [string last / $name]-1]
}

proc port_paths { group side args } {
  set limit 20000
  set paths [find_timing_paths {*}$args -path_delay $side -group_path_count $limit]
  if { [llength $paths] >= $limit } {
    puts "error the $side path search of the $group ports stopped at $limit paths"
    exit 1
  }
  return $paths
}

dict for {group patterns} $groups {
  set ports [get_ports $patterns]
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  set slack {}
  foreach side {max min} {
    set found {}
    if { [llength $inputs] } {
      foreach path [port_paths $group $side -from $inputs -endpoint_path_count 1] {
        lappend found $path [$path endpoint]
      }
    }
    if { [llength $outputs] } {
      foreach path [port_paths $group $side -to $outputs -endpoint_path_count 8] {
        lappend found $path [$path startpoint]
      }
    }
    if { [llength $found] == 0 } {
      puts "error no $side path through the $group ports"
      exit 1
    }
    foreach {path pin} $found {
      set register [instance_of $pin]
      if { $register eq "" } {
        puts "error the $group path [get_full_name [$path startpoint]] to [get_full_name [$path endpoint]] has no register"
        exit 1
      }
      set value [$path slack]
      if { ![dict exists $slack $register $side] || $value < [dict get $slack $register $side] } {
        dict set slack $register $side $value
      }
    }
  }
  dict for {register sides} $slack {
    if { [dict size $sides] != 2 } {
      puts "error $register of the $group group has a path on one side only"
      exit 1
    }
    puts [format "register %s %s %.1f %.1f" $group $register \
      [sta::time_sta_ui [dict get $sides max]] [sta::time_sta_ui [dict get $sides min]]]
  }
}
puts [format "done in %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
