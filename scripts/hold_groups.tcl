# Hold buffers of a routed database by the endpoints they feed, with the fast corner's hold paths

# One corner a session
# With both loaded, the bank's fast view is read over the slow one of the same name, and the ports'
# reference register is another one. The fast corner groups and times the hold buffers; the slow
# one reads the setup slack at the endpoints that the fast session wrote.
set database $::env(DATABASE)
set root [file normalize [file join [file dirname [info script]] ..]]
set output [expr {[info exists ::env(HOLD_REPORTS)] ? $::env(HOLD_REPORTS) : [file join $root build h4]}]
set examples [expr {[info exists ::env(HOLD_EXAMPLES)] ? $::env(HOLD_EXAMPLES) : 4}]
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}]
set code [dict get {fast FF slow SS} $corner]
file mkdir $output
set kit [file join $::env(PLATFORM_DIR) lib NLDM]
foreach vt {L R SL} {
  foreach file [list AO_${vt}VT_${code}_nldm_211120.lib.gz INVBUF_${vt}VT_${code}_nldm_220122.lib.gz \
      OA_${vt}VT_${code}_nldm_211120.lib.gz SIMPLE_${vt}VT_${code}_nldm_211120.lib.gz \
      SEQ_${vt}VT_${code}_nldm_220123.lib] {
    read_liberty [file join $kit asap7sc7p5t_$file]
  }
}
read_liberty [file join $kit fakeram_256x128.lib]
read_liberty [file join $kit fakeram7_256x32.lib]
if { [file tail [file dirname $database]] ne "mpls_bank" } {
  read_liberty [file join $root build mpls_bank abstract mpls_bank_$corner.lib]
}
read_db $database
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

# Constraints, then wires, as the flow's stage timing reads them
# The ports' reference register is chosen when the constraints are read. Chosen before the wires
# are extracted, it gives the eight-bank top's least hold within 0.5 ps of sign-off's figure;
# chosen after, 3.7 ps below it.
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [file join $root constraints ${level}_func.sdc]}]
set_propagated_clock [all_clocks]
source [file join $::env(PLATFORM_DIR) setRC.tcl]
if { [info exists ::env(PARASITICS)] && $::env(PARASITICS) ne "extracted" } {
  set_wire_rc -clock -layer M5
  estimate_parasitics -$::env(PARASITICS)
} else {
  extract_parasitics -for_timing -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
}
set mean [mean_clock_arrival clk]
utl::info FLW 960 [format "%s from %s: mean clock arrival %.1f ps at %s, setup wns %.2f ps, hold wns %.2f ps" \
  $level $database $mean $code [sta::worst_slack -max] [sta::worst_slack -min]]

# Names
# The database escapes the brackets of flat names and the timer does not; a pattern escapes them again.
proc plain { name } {
  string map {\\[ [ \\] ] \\ {}} $name
}

proc pattern { name } {
  string map {[ \\[ ] \\] * \\* ? \\?} [plain $name]
}

proc lookup { dictionary key fallback } {
  expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $fallback}
}

# Setup at the slow corner
# The worst setup path into each endpoint of the fast session, and the worst out of the register
# that ends it: a register clocked earlier gives the first up and the second more.
if { $corner eq "slow" } {
  proc worst { delay args } {
    set path [lindex [find_timing_paths {*}$args -path_delay $delay] 0]
    expr {$path eq "" ? "" : [format %.2f [get_property $path slack]]}
  }
  set source [open [file join $output endpoints.tsv]]
  gets $source
  set file [open [file join $output setup.tsv] w]
  puts $file [join {endpoint setup_in_ps setup_out_ps} "\t"]
  while { [gets $source line] >= 0 } {
    set name [lindex [split $line "\t"] 1]
    if { [string first / $name] < 0 } {
      puts $file [join [list $name [worst max -to [get_ports [pattern $name]]] ""] "\t"]
      continue
    }
    set cell [get_cells [pattern [file dirname $name]]]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    puts $file [join [list $name [worst max -to [get_pins [pattern $name]]] \
      [expr {[llength $outputs] ? [worst max -from $cell] : ""}]] "\t"]
  }
  close $file
  close $source
  exit
}

proc is_hold { inst } {
  string match hold* [$inst getName]
}

# Sinks behind a chain of hold buffers, each with the last hold buffer in front of it
proc chain_sinks { net last } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_hold $inst] } {
      lappend sinks {*}[chain_sinks [[$inst findITerm Y] getNet] $inst]
    } else {
      lappend sinks [list $iterm $last]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks [list $bterm $last]
  }
  return $sinks
}

# Driver of a chain, through buffers and inverters
proc chain_source { inst } {
  set net [[$inst findITerm A] getNet]
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return "port [$bterm getName]"
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return none
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if { [is_hold $source] || [regexp {^(BUF|INV|HB)} [$master getName]] } {
      set net [[$source findITerm A] getNet]
      continue
    }
    if { [$master isBlock] || [$master isSequential] } {
      return "register [plain [$source getName]]"
    }
    return "logic [plain [$source getName]]"
  }
}

# Endpoint of a sink
# A register or macro input and an output port are endpoints themselves. A sink on a gate leads
# to the endpoint of the worst hold path through the last hold buffer in front of it.
proc endpoint_of { sink last } {
  if { [string match *dbBTerm* $sink] } {
    return [list port [$sink getName]]
  }
  set inst [$sink getInst]
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isSequential] } {
    return [list pin "[plain [$inst getName]]/[plain [[$sink getMTerm] getName]]"]
  }
  set path [lindex [find_timing_paths -through [get_pins "[pattern [$last getName]]/Y"] \
    -path_delay min -group_path_count 1] 0]
  if { $path eq "" } {
    return [list none [plain [$inst getName]]]
  }
  set name [get_full_name [get_property $path endpoint]]
  return [list [expr {[string first / $name] < 0 ? "port" : "pin"}] $name]
}

proc endpoint_object { end } {
  lassign $end kind name
  switch $kind {
    port { return [get_ports [pattern $name]] }
    pin { return [get_pins [pattern $name]] }
  }
  return ""
}

# Hold buffers
set buffers {}
set endpoint_buffers [dict create]
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } {
    continue
  }
  set ends {}
  foreach item [chain_sinks [[$inst findITerm Y] getNet] $inst] {
    set end [endpoint_of {*}$item]
    if { $end ni $ends } {
      lappend ends $end
    }
  }
  foreach end $ends {
    dict lappend endpoint_buffers $end [$inst getName]
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
  lappend buffers [list [plain [$inst getName]] [$master getName] $area $y [chain_source $inst] $ends]
}
set delay_cells 0
foreach inst [$block getInsts] {
  if { [string match *hold* [$inst getName]] && ![is_hold $inst] } {
    incr delay_cells
  }
}
utl::info FLW 961 "[llength $buffers] hold buffers feed [dict size $endpoint_buffers] endpoints;\
  $delay_cells more delay cells carry hold in their names"

# Scan chain links
# Each scan input is traced back through buffers to the register or port that feeds it, and the
# two registers' clocks back through the clock buffers to their leaf net and their clock gate.
proc clock_place { inst } {
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  while { 1 } {
    if { [llength [$net getBTerms]] } {
      return [list $leaf root]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return [list $leaf none]
    }
    set cell [$driver getInst]
    if { [string match ICG* [[$cell getMaster] getName]] } {
      return [list $leaf [$cell getName]]
    }
    set net [[$cell findITerm [expr {[$cell findITerm A] ne "NULL" ? "A" : "CLK"}]] getNet]
  }
}

set links [dict create]
set gates [dict create]
foreach inst [$block getInsts] {
  set input [$inst findITerm SI]
  if { $input eq "NULL" || [$input getNet] eq "NULL" || [[$inst getMaster] isBlock] } {
    continue
  }
  set net [$input getNet]
  set count 0
  set kind port
  while { 1 } {
    if { [llength [$net getBTerms]] } {
      break
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      set kind none
      break
    }
    set cell [$driver getInst]
    if { [is_hold $cell] } {
      incr count
    }
    if { [[$cell getMaster] isSequential] } {
      lassign [clock_place $cell] launch_leaf launch_gate
      lassign [clock_place $inst] capture_leaf capture_gate
      dict set gates $capture_gate 1
      if { $launch_leaf eq $capture_leaf } {
        set kind "same leaf"
      } elseif { $launch_gate eq $capture_gate } {
        set kind "same gate, other leaf"
      } else {
        set kind "other gate"
      }
      break
    }
    if { ![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]] } {
      set kind logic
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  if { $kind eq "port" } {
    set kind "from a port"
  }
  dict incr links "$kind inputs"
  dict incr links "$kind buffered" [expr {$count > 0}]
  dict incr links "$kind buffers" $count
}

# Hold path of an endpoint
# The launch half ends at the start register's clock pin, or at the input's external delay
# counted from the reference register's clock pin, and the capture half at the end register's
# clock pin or the output's reference. With input pins shown, a hold buffer's output line holds
# its cell delay alone.
proc path_text { end } {
  with_output_to_variable text {
    report_checks -to [endpoint_object $end] -path_delay min -format full_clock_expanded \
      -fields {input_pin} -digits 2
  }
  return $text
}

proc hold_path { end } {
  if { [endpoint_object $end] eq "" } {
    return {}
  }
  set text [path_text $end]
  set start ""
  regexp -line {^Startpoint: (\S+)} $text -> start
  set slack ""
  regexp -line {^\s*([-0-9.]+)\s+slack} $text -> slack
  set result [dict create start $start launch "" capture "" external 0.0 library 0.0 uncertainty 0.0 \
    pessimism 0.0 arrival "" required "" slack $slack cells 0 cell_delay 0.0 launch_gates {} capture_gates {}]
  set half launch
  set previous ""
  foreach line [split $text "\n"] {
    if { [regexp {^\s*([-0-9.]+)\s+data arrival time} $line -> value] } {
      dict set result arrival $value
      set half capture
      continue
    }
    if { [regexp {^\s*([-0-9.]+)\s+data required time} $line -> value] } {
      dict set result required $value
      break
    }
    if { ![regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+(\S.*)$} $line -> increment time what] } {
      continue
    }
    if { [regexp {^[\^v] (\S+)/(\S+) \((\S+)\)} $what -> cell pin master] } {
      if { $pin in {CLK clk} && ![string match ICG* $master] } {
        dict set result $half $time
      } elseif { $pin eq "GCLK" } {
        dict lappend result ${half}_gates $cell
      } elseif { $half eq "launch" && $pin eq "Y" && [string match hold* $cell] } {
        dict set result cell_delay [expr {[dict get $result cell_delay] + $increment}]
        dict incr result cells
      }
    } elseif { $what eq "input external delay" } {
      dict set result launch $previous
    } elseif { $what eq "library hold time" } {
      dict set result library $increment
    } elseif { $what eq "clock uncertainty" } {
      dict set result uncertainty $increment
    } elseif { $what eq "clock reconvergence pessimism" } {
      dict set result pessimism $increment
    } elseif { $what eq "output external delay" } {
      dict set result external $increment
    }
    set previous $time
  }
  return $result
}

# Groups
# Flat names keep the RTL hierarchy. Scan is found by pin, reset by the start of the worst hold
# path or the chain's driver, the rest by the module of the endpoint's register, macro or port.
proc group_of { level end start source } {
  lassign $end kind name
  set cell [file dirname $name]
  set pin [file tail $name]
  set resets {^(rst_n$|u_spine_reset\.|bank_pair\[[0-9]+\]\.u_pair_reset\.)}
  if { $kind eq "port" } {
    return [expr {[string match scan_out* $name] ? "scan" : "output ports"}]
  }
  if { $pin in {SI SE} || [string match scan_in* $pin] } {
    return scan
  }
  if { [regexp $resets $start] || $source eq "port rst_n" || [regexp {^register (u_spine_reset|bank_pair)} $source] \
      || [regexp $resets $cell] || $pin eq "rst_n" } {
    return reset
  }
  if { $level eq "mpls_bank" } {
    switch -regexp -- $cell {
      {u_sram\.u_macro$} { return "SRAM inputs" }
      {^request_} { return "request registers" }
      {^g_way} { return "way registers" }
    }
    return other
  }
  switch -regexp -- $cell {
    {^u_bus_stage} { return "through-bus stages" }
    {^bank\[[0-9]+\]\.u_port\.response} { return "bank responses" }
    {^u_gather} { return "gather" }
    {^bank\[[0-9]+\]\.u_port} { return "bank port requests" }
    {^bank\[[0-9]+\]\.u_bank} { return "bank inputs" }
    {^(u_header|u_admission)} { return "header and admission" }
    {^u_context_map} { return "SRAM and context map" }
  }
  return other
}

# Hold paths as timed, with the derates
set paths [dict create]
set endpoint_group [dict create]
dict for {end names} $endpoint_buffers {
  set path [hold_path $end]
  dict set paths $end $path
  if { $path eq {} } {
    dict set endpoint_group $end other
    continue
  }
  dict set endpoint_group $end [group_of $level $end [dict get $path start] \
    [chain_source [$block findInst [lindex $names 0]]]]
}

# Buffers take the group of their endpoints, the most frequent one where they feed several.
set group_buffers [dict create]
set group_area [dict create]
set group_bands [dict create]
set group_modules [dict create]
set band_count 5
foreach buffer $buffers {
  lassign $buffer name master area y source ends
  set votes [dict create]
  foreach end $ends {
    dict incr votes [dict get $endpoint_group $end]
  }
  set group other
  set best 0
  dict for {candidate count} $votes {
    if { $count > $best } {
      set group $candidate
      set best $count
    }
  }
  dict incr group_buffers $group
  dict set group_area $group [expr {[lookup $group_area $group 0.0] + $area}]
  set band [expr {min($band_count - 1, int($y / $die_height * $band_count))}]
  dict incr group_bands "$group $band"
  dict incr group_bands "all $band"
  set module [lindex [split [lindex [lindex $ends 0] 1] ./] 0]
  regsub {\[[0-9]+\]$} $module {[*]} module
  dict incr group_modules "$group $module"
}

# Endpoint figures
# skew: capture clock less launch clock, where an input launches at its reference register and
# an output is captured there; hold: the library's hold time, or an output's minimum delay
# outside; bare path: the data path less the hold buffers' cell delays; bare slack: what the
# hold slack would be without them.
proc endpoint_figures { path } {
  foreach key {launch capture library external uncertainty pessimism arrival required slack cell_delay} {
    set $key [dict get $path $key]
  }
  if { $launch eq "" || $capture eq "" || $arrival eq "" || $required eq "" } {
    return {}
  }
  set bare [expr {$arrival - $launch - $cell_delay}]
  set requirement [expr {$required - $launch}]
  dict create skew [expr {$capture - $launch + $pessimism}] hold [expr {$library + $external}] \
    uncertainty $uncertainty pessimism $pessimism path [expr {$arrival - $launch}] \
    cells [dict get $path cells] buffer_delay $cell_delay bare $bare requirement $requirement slack $slack \
    bare_slack [expr {$bare - $requirement}] launch $launch capture $capture \
    gated [expr {[dict get $path launch_gates] ne [dict get $path capture_gates]}]
}

# Hold slack out of the register or macro that ends each path, which a register clocked earlier
# takes from
set figures [dict create]
dict for {end path} $paths {
  if { $path eq {} } {
    continue
  }
  set row [endpoint_figures $path]
  if { $row ne {} && [lindex $end 0] eq "pin" } {
    set out [lindex [find_timing_paths -from [get_cells [pattern [file dirname [lindex $end 1]]]] \
      -path_delay min] 0]
    dict set row hold_out [expr {$out eq "" ? "" : [get_property $out slack]}]
  }
  dict set figures $end $row
}

# Full paths of the examples: each large group's least bare slack first
proc group_ends { group } {
  set rows {}
  dict for {end value} $::endpoint_group {
    if { $value eq $group && [lookup $::figures $end {}] ne {} } {
      lappend rows [list [dict get $::figures $end bare_slack] $end]
    }
  }
  lmap row [lsort -real -index 0 $rows] { lindex $row 1 }
}

set groups [lsort -stride 2 -index 1 -integer -decreasing $group_buffers]
set picked [dict create]
set file [open [file join $output examples.txt] w]
foreach {group count} [lrange $groups 0 15] {
  set ends [group_ends $group]
  set picks [lrange $ends 0 [expr {$examples - 1}]]
  set middle [lindex $ends [expr {[llength $ends] / 2}]]
  if { $middle ne "" && $middle ni $picks } {
    lappend picks $middle
  }
  dict set picked $group $picks
  foreach end $picks {
    puts $file "# $group: [lindex $end 1]"
    puts $file [path_text $end]
  }
}
close $file

# The same paths without derates
# The difference in skew is what the derates add on the launch and capture clocks beyond their
# common part. The reference registers stay those chosen above.
unset_timing_derate
dict for {end path} $paths {
  if { $path eq {} || [lookup $figures $end {}] eq {} } {
    continue
  }
  set nominal [hold_path $end]
  set launch [dict get $nominal launch]
  set capture [dict get $nominal capture]
  if { $launch eq "" || $capture eq "" } {
    continue
  }
  set nominal_skew [expr {$capture - $launch}]
  dict set figures $end nominal_skew $nominal_skew
  dict set figures $end derate [expr {[dict get $figures $end skew] - $nominal_skew}]
  dict set figures $end late [expr {$capture - $mean}]
  dict set figures $end reference [expr {$launch - $mean}]
}

# Endpoints, one a line
set columns {skew nominal_skew derate late reference hold uncertainty pessimism path cells buffer_delay \
  bare requirement slack bare_slack hold_out gated}
set file [open [file join $output endpoints.tsv] w]
puts $file [join [concat group endpoint start hold_buffers $columns] "\t"]
dict for {end names} $endpoint_buffers {
  set values [lookup $figures $end {}]
  set row [list [dict get $endpoint_group $end] [lindex $end 1] [lookup [dict get $paths $end] start ""] \
    [llength $names]]
  foreach column $columns {
    set value [lookup $values $column ""]
    lappend row [expr {[string is double -strict $value] && $column ne "gated" ? [format %.2f $value] : $value}]
  }
  puts $file [join $row "\t"]
}
close $file

# Buffers, one a line
set file [open [file join $output buffers.tsv] w]
puts $file [join {buffer master area_um2 y_um source endpoints} "\t"]
foreach buffer $buffers {
  lassign $buffer name master area y source ends
  puts $file [join [list $name $master [format %.4f $area] [format %.2f $y] $source \
    [join [lmap end $ends { lindex $end 1 }] " "]] "\t"]
}
close $file

# Tables
proc median { values } {
  if { [llength $values] == 0 } {
    return ""
  }
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc group_values { group key } {
  set values {}
  foreach end [group_ends $group] {
    set value [lookup [dict get $::figures $end] $key ""]
    if { $value ne "" } {
      lappend values $value
    }
  }
  return $values
}

set total [tcl::mathop::+ {*}[dict values $group_buffers]]
set lines {}
lappend lines [format "%s, %s: %d hold buffers, %.2f um2, and %d other delay cells named hold;\
 mean clock arrival %.1f ps at FF" $level $database $total [tcl::mathop::+ {*}[dict values $group_area]] \
  $delay_cells $mean]
lappend lines ""
set target [expr {[info exists ::env(HOLD_TARGET)] ? $::env(HOLD_TARGET) : 0.0}]
set keys {nominal_skew derate hold requirement bare bare_slack slack late}
lappend lines [format "%-21s %7s %7s %6s %6s %6s %7s %6s %6s %6s %6s %6s %6s %6s" group buffers um2 \
  ends short under nominal derate hold needs bare "bare s" slack late]
foreach {group count} $groups {
  set ends [group_ends $group]
  set short 0
  set under 0
  foreach end $ends {
    set bare_slack [dict get $figures $end bare_slack]
    incr short [expr {$bare_slack < 0}]
    incr under [expr {$bare_slack < $target}]
  }
  set line [format "%-21s %7d %7.2f %6d %6d %6d" $group $count [dict get $group_area $group] \
    [llength [dict keys [dict filter $endpoint_group value $group]]] $short $under]
  foreach key $keys {
    set value [median [group_values $group $key]]
    if { $value eq "" } {
      append line [format " %6s" -]
    } else {
      append line [format " %6.1f" $value]
    }
  }
  lappend lines $line
}
lappend lines ""
lappend lines "Endpoint counts, and medians over each group's endpoints in ps at FF. short: endpoints whose"
lappend lines "hold slack would be negative without their hold buffers; under: below $target ps without them."
lappend lines "nominal: capture clock less launch clock without derates (an input launches at its reference"
lappend lines "register, an output is captured there); derate: what the derates add to that skew beyond the"
lappend lines "common clock path; hold: library hold time or an output's minimum outside; needs: the whole"
lappend lines "requirement with the 8 ps of uncertainty; bare: data path less the hold buffers' cell delays;"
lappend lines "bare s: hold slack without them; slack: hold slack as built; late: capture clock without"
lappend lines "derates less the mean arrival."
lappend lines ""
set header [format "%-21s" "buffers by height, um"]
for {set band [expr {$band_count - 1}]} {$band >= 0} {incr band -1} {
  append header [format " %9s" [format "%.0f-%.0f" [expr {$band * $die_height / $band_count}] \
    [expr {($band + 1) * $die_height / $band_count}]]]
}
lappend lines $header
foreach group [concat [dict keys $groups] all] {
  set line [format "%-21s" $group]
  for {set band [expr {$band_count - 1}]} {$band >= 0} {incr band -1} {
    append line [format " %9d" [lookup $group_bands "$group $band" 0]]
  }
  lappend lines $line
}

lappend lines ""
lappend lines [format "%-24s %10s %10s %10s" "scan inputs fed by" inputs buffered buffers]
foreach kind {"same leaf" "same gate, other leaf" "other gate" "from a port" logic none} {
  if { [dict exists $links "$kind inputs"] } {
    lappend lines [format "%-24s %10d %10d %10d" $kind [dict get $links "$kind inputs"] \
      [dict get $links "$kind buffered"] [dict get $links "$kind buffers"]]
  }
}
lappend lines "A scan input counts its own register against the register that feeds it: on the same clock"
lappend lines "leaf net, behind the same clock gate, or behind another gate or none. The chains' registers"
lappend lines "stand behind [dict size $gates] clock gates or the ungated tree."

lappend lines ""
lappend lines "buffers by group and module of the endpoint"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $group_modules] {
  if { $count >= 10 } {
    lappend lines [format "  %-21s %-22s %6d" [lrange $key 0 end-1] [lindex $key end] $count]
  }
}

dict for {group picks} $picked {
  lappend lines ""
  lappend lines "$group, examples (ps at FF)"
  foreach end $picks {
    set row [dict get $figures $end]
    lappend lines [format "  %s from %s, %d buffers" [lindex $end 1] [dict get $paths $end start] \
      [llength [dict get $endpoint_buffers $end]]]
    lappend lines [format "    launch %.1f capture %.1f, common path credit %.1f: skew %.1f (nominal %s, capture %s after the mean), hold %.1f, uncertainty %.1f" \
      [dict get $row launch] [dict get $row capture] [dict get $row pessimism] [dict get $row skew] \
      [format %.1f [lookup $row nominal_skew nan]] [format %.1f [lookup $row late nan]] [dict get $row hold] \
      [dict get $row uncertainty]]
    lappend lines [format "    path %.1f less buffers %.1f = bare %.1f against %.1f: bare slack %.1f, slack %.1f" \
      [dict get $row path] [dict get $row buffer_delay] [dict get $row bare] [dict get $row requirement] \
      [dict get $row bare_slack] [dict get $row slack]]
  }
}
set file [open [file join $output groups.txt] w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
