# Timing of the top at one corner and mode, its banks as netlist or as Liberty view

source [file join [file dirname [info script]] flat_timing_groups.tcl]

proc fail { message } {
  puts "error $message"
  exit 1
}

proc slack_ps { path_end } {
  return [format %.1f [sta::time_sta_ui [$path_end slack]]]
}

# Worst flat slack at each of a bank's port registers
# The register is the path's end inside the bank for an input and its start
# for an output, named as inside the bank alone.
proc report_registers { bank group side paths } {
  set worst {}
  foreach {path pin} $paths {
    set name [get_full_name $pin]
    if { [string first $bank/ $name] != 0 } {
      fail "the $group path [get_full_name [$path startpoint]] to [get_full_name [$path endpoint]] has no register in $bank"
    }
    set register [string range $name [string length $bank/] [string last / $name]-1]
    set slack [$path slack]
    if { ![dict exists $worst $register] || $slack < [dict get $worst $register] } {
      dict set worst $register $slack
    }
  }
  dict for {register slack} $worst {
    puts [format "register %s %s %s %s %.1f" $bank $group $side $register [sta::time_sta_ui $slack]]
  }
}

# A search that fills its path count may have left registers out, so it fails.
proc edge_paths { bank group side args } {
  set limit 20000
  set paths [find_timing_paths {*}$args -path_delay $side -group_path_count $limit]
  if { [llength $paths] >= $limit } {
    fail "the $side path search of the $group pins of $bank stopped at $limit paths"
  }
  return $paths
}

# Inputs
set started [clock milliseconds]
set view $::env(FLAT_VIEW)
set inputs [concat $::env(FLAT_LIB_FILES) $::env(FLAT_SDC) $::env(TOP_NETLIST) $::env(TOP_SPEF)]
if { $view eq "netlist" } {
  lappend inputs $::env(BANK_NETLIST) $::env(BANK_SPEF)
}
foreach input $inputs {
  if { ![file isfile $input] || [file size $input] == 0 } {
    fail "missing input $input"
  }
}
puts "view $view, mode $::env(FLAT_MODE), corner $::env(FLAT_CORNER)"

# Design
foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}
if { $view eq "netlist" } {
  read_verilog $::env(BANK_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -hier mpls_lookup
} else {
  read_verilog $::env(TOP_NETLIST)
  link_design mpls_lookup
}
set banks [lsort -dictionary [lmap bank [get_cells -filter "ref_name == mpls_bank" *] { get_full_name $bank }]]
if { [llength $banks] == 0 } {
  fail "no mpls_bank instance in the top netlist"
}

# Parasitics, each bank's under its own instance
read_spef $::env(TOP_SPEF)
if { $view eq "netlist" } {
  foreach bank $banks {
    read_spef -path $bank $::env(BANK_SPEF)
  }
}

# Every driver with a load must be annotated
# Only outputs left open, such as a full adder's unused carry, may stay without parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set open_outputs 0
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if { $net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 } {
    incr open_outputs
  } else {
    lappend missing $name
  }
}
regexp {Found (\d+) partially} $annotation -> partial
puts "parasitics: [llength $banks] banks, $open_outputs open outputs without, [llength $missing] loaded drivers without, $partial in part"
if { [llength $missing] > 0 || $partial > 0 } {
  fail "parasitics missing on [llength $missing] loaded drivers, $partial in part: [lrange $missing 0 9]"
}

# Constraints after the clock tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The way SRAMs keep the bank's doubled derate for their typical-only view,
# which the top's constraints do not name.
if { $view eq "netlist" } {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
}

# Port budgets' reference
set reference [lindex [at_mean_arrival clk] end]
puts [format "reference mean clock arrival %.1f ps, pin %s" [mean_clock_arrival clk] [get_full_name $reference]]

# Whole design
set setup_wns [format %.1f [sta::worst_slack -max]]
set setup_tns [format %.1f [sta::total_negative_slack -max]]
set hold_wns [format %.1f [sta::worst_slack -min]]
set hold_tns [format %.1f [sta::total_negative_slack -min]]
puts "slack setup $setup_wns $setup_tns"
puts "slack hold $hold_wns $hold_tns"

# Paths across each bank's edge
# Flat, a path runs through the bank pin from register to register, and each
# register inside the bank gets its worst path. With the Liberty view,
# inputs end and outputs start at the pin.
set groups [bank_port_groups $::env(FLAT_MODE)]
set worst {}
foreach bank $banks {
  set escaped [string map {[ \\[ ] \\]} $bank]
  set ports [lmap pin [get_pins $escaped/*] { string range [get_full_name $pin] [string length $bank/] end }]
  set left [ungrouped_ports $groups $::env(FLAT_MODE) $ports]
  if { [llength $left] } {
    fail "pins of $bank in no group: $left"
  }
  dict for {group patterns} $groups {
    set pins [get_pins [lmap pattern $patterns { string cat $escaped / $pattern }]]
    set bank_inputs [get_pins -quiet -filter "direction == input" $pins]
    set bank_outputs [get_pins -quiet -filter "direction == output" $pins]
    foreach side {max min} {
      set found {}
      set ends {}
      if { $view eq "netlist" } {
        if { [llength $bank_inputs] } {
          foreach path [edge_paths $bank $group $side -through $bank_inputs -endpoint_path_count 1] {
            lappend found $path
            lappend ends $path [$path endpoint]
          }
        }
        if { [llength $bank_outputs] } {
          foreach path [edge_paths $bank $group $side -through $bank_outputs -endpoint_path_count 8] {
            lappend found $path
            lappend ends $path [$path startpoint]
          }
        }
      } else {
        if { [llength $bank_inputs] } {
          lappend found {*}[find_timing_paths -to $bank_inputs -path_delay $side -group_path_count 1]
        }
        if { [llength $bank_outputs] } {
          lappend found {*}[find_timing_paths -from $bank_outputs -path_delay $side -group_path_count 1]
        }
      }
      if { [llength $found] == 0 } {
        puts "crossing $bank $group $side none"
        fail "no $side path through the $group pins of $bank"
      }
      if { $view eq "netlist" } {
        report_registers $bank $group $side $ends
      }
      set path [lindex [lsort -command { apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : 1} }} } $found] 0]
      set slack [$path slack]
      set path_ends [list [$path startpoint] [$path endpoint]]
      puts "crossing $bank $group $side [slack_ps $path] [get_full_name [lindex $path_ends 0]] [get_full_name [lindex $path_ends 1]]"
      if { ![dict exists $worst $group $side] || $slack < [lindex [dict get $worst $group $side] 0] } {
        dict set worst $group $side [list $slack {*}$path_ends]
      }
    }
  }
}

# Paths that end inside each bank, at its registers, clock gates and SRAMs
if { $view eq "netlist" } {
  set endpoints [all_registers -data_pins]
  foreach bank $banks {
    set pins {}
    foreach pin $endpoints {
      if { [string first $bank/ [get_full_name $pin]] == 0 } {
        lappend pins $pin
      }
    }
    set line "interior $bank"
    foreach side {max min} {
      set path [lindex [find_timing_paths -to $pins -path_delay $side -group_path_count 1] 0]
      append line " $side [slack_ps $path]"
    }
    puts $line
  }
}

# Worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
foreach group [dict keys $groups] {
  foreach side {max min} {
    puts "worst $group crossing, $side"
    lassign [dict get $worst $group $side] slack start end
    report_checks -from $start -to $end -path_delay $side -fields {slew cap fanout} -digits 1
  }
}
puts [format "done in %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
