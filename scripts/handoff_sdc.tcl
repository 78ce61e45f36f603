# Timing of a level's final database at one mode and corner, for the
# standalone hand-off constraints
#
# With the project's constraints, the session also writes the standalone
# SDC of the mode and corner (HANDOFF_SDC_WRITE): the budgets that count
# from the mean clock arrival are stated against the clock's edge, with the
# reference pin's latency at this corner added as a number. With either
# SDC, it writes the slack figures that the check compares
# (HANDOFF_SDC_FIGURES).

proc fail { message } {
  puts "error $message"
  exit 1
}

# Inputs
set started [clock milliseconds]
set level $::env(HANDOFF_SDC_LEVEL)
set sdc_file $::env(HANDOFF_SDC_FILE)
foreach input [concat $::env(HANDOFF_SDC_LIB_FILES) $::env(HANDOFF_SDC_DATABASE) $::env(HANDOFF_SDC_SPEF) $sdc_file] {
  if { ![file isfile $input] || [file size $input] == 0 } {
    fail "missing input $input"
  }
}
set write_sdc [expr {[info exists ::env(HANDOFF_SDC_WRITE)] ? $::env(HANDOFF_SDC_WRITE) : ""}]
puts "level $level, mode $::env(HANDOFF_SDC_MODE), corner $::env(HANDOFF_SDC_CORNER), constraints $sdc_file"

# Design, one corner
foreach lib $::env(HANDOFF_SDC_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_SDC_DATABASE)
if { [current_design] ne $level } {
  fail "the database holds [current_design], not $level"
}
read_spef $::env(HANDOFF_SDC_SPEF)

# Constraints after the clock tree, with propagated clocks
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Rise arrival of the clock at a pin, early and late, in ps
proc clock_arrival { pin } {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  set head "(clk ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2 } {
    fail "no rise arrival of clk at [get_full_name $pin]: $text"
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks clk] 0] waveform] 0]]
  return [list [expr {$early - $rise}] [expr {$late - $rise}]]
}

# Standalone constraints
# Each budget against the mean arrival becomes a delay against the clock's
# edge, with the reference pin's latency taken in as a number: an input's
# data leaves at the pin's late arrival (-max) or its early one (-min), an
# output's check is required at the pin's early arrival (-max) or its late
# one (-min). An output check against the reference pin also earns the
# clock reconvergence credit of the tree that the pin and the launching
# register share; an edge earns none, so each output port's delay takes in
# the smallest credit of the paths to it at this corner, and the ports of an
# output delay are split by their credit. A path to a port whose register
# shares more of the tree with the pin than the port's other paths is then
# timed up to the difference pessimistically, never optimistically.
proc crpr_credits { side outputs } {
  set credits {}
  foreach port $outputs {
    dict set credits [get_full_name $port] ""
  }
  if { [llength $outputs] } {
    foreach path [find_timing_paths -to $outputs -path_delay $side -group_path_count 1000000 \
                    -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      set port [get_full_name [$path endpoint]]
      set value [expr {abs([sta::time_sta_ui [$path check_crpr]])}]
      if { ![dict exists $credits $port] } {
        fail "an output path ends at $port, which is not among the delay's ports"
      }
      set credit [dict get $credits $port]
      if { $credit eq "" || $value < $credit } {
        dict set credits $port $value
      }
    }
  }
  # Ports by their credit, to the thousandth of a ps; a port without a path takes none.
  set groups {}
  dict for {port credit} $credits {
    dict lappend groups [format %.3f [expr {$credit eq "" ? 0.0 : $credit}]] $port
  }
  return $groups
}

if { $write_sdc ne "" } {
  if { [info commands at_mean_arrival] eq "" } {
    fail "$sdc_file does not give at_mean_arrival"
  }
  set outside [at_mean_arrival clk]
  if { [llength $outside] != 4 || [lindex $outside 2] ne "-reference_pin" } {
    fail "at_mean_arrival gave no reference pin: $outside"
  }
  set reference [lindex $outside 3]
  lassign [clock_arrival $reference] early late
  set mean [mean_clock_arrival clk]
  set offset [dict create input,max $late input,min $early output,max [expr {-$early}] output,min [expr {-$late}]]
  puts [format "reference %s early %.3f late %.3f mean %.3f ps" [get_full_name $reference] $early $late $mean]

  set source [open $sdc_file]
  set lines [split [string trimright [read $source] "\n"] "\n"]
  close $source
  set numbers {}
  set out {}
  set changed 0
  foreach line $lines {
    if { [regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line] } {
      continue
    }
    if { [regexp {^\s*set\s+outside\s+\[at_mean_arrival\s+clk\]\s*$} $line] } {
      lappend out "# The budgets below count from the mean clock arrival at the registers, which at this corner"
      lappend out [format "# is %.3f ps on the final database. The register clock pin nearest it," $mean]
      lappend out "# [get_full_name $reference],"
      lappend out [format "# has the latencies early %.3f ps and late %.3f ps. An input's -max adds the late one" $early $late]
      lappend out "# to its budget and its -min the early one. An output's -max takes the early one and the"
      lappend out "# smallest clock reconvergence credit of the port's paths against that pin off its budget, its"
      lappend out "# -min the late one less the smallest hold credit. With propagated clocks, the ports are then"
      lappend out "# timed against the same arrival as against that pin."
      continue
    }
    if { [regexp {^\s*set\s+(\w+)\s+(-?[0-9.]+)\s*$} $line -> name value] } {
      dict set numbers $name $value
    }
    if { [regexp {^(\s*set_(input|output)_delay)\s+\{\*\}\$outside\s+-(max|min)\s+(\S+)(\s.*)$} $line -> command side edge budget rest] } {
      if { [string index $budget 0] eq "\$" } {
        set name [string range $budget 1 end]
        if { ![dict exists $numbers $name] } {
          fail "budget $budget is not a number set in $sdc_file: $line"
        }
        set budget [dict get $numbers $name]
      }
      if { ![string is double -strict $budget] } {
        fail "budget $budget is not a number: $line"
      }
      set delay [expr {$budget + [dict get $offset $side,$edge]}]
      if { $side eq "output" } {
        if { [catch { uplevel #0 [list subst [string trim $rest]] } ports] } {
          fail "the ports of an output delay cannot be found here: $line ($ports)"
        }
        set groups [crpr_credits $edge $ports]
        if { [dict size $groups] == 0 } {
          fail "no output port in: $line"
        }
        foreach credit [lsort -real [dict keys $groups]] {
          set value [expr {$edge eq "max" ? $delay - $credit : $delay + $credit}]
          if { [dict size $groups] == 1 } {
            lappend out [format "# clock reconvergence credit %s ps" $credit]
            lappend out [format "%s -clock clk -%s %.3f%s" $command $edge $value $rest]
          } else {
            set names [lsort -dictionary [dict get $groups $credit]]
            lappend out [format "# clock reconvergence credit %s ps on %d of these ports" $credit [llength $names]]
            lappend out [format "%s -clock clk -%s %.3f \[get_ports {%s}\]" $command $edge $value \
              [string map {[ \\[ ] \\]} [join $names]]]
          }
        }
      } else {
        lappend out [format "%s -clock clk -%s %.3f%s" $command $edge $delay $rest]
      }
      incr changed
      continue
    }
    if { [string first {$outside} $line] >= 0 || [string first at_mean_arrival $line] >= 0 } {
      fail "a line that uses the mean arrival in a form not known here: $line"
    }
    lappend out $line
  }
  if { $changed == 0 } {
    fail "no budget against the mean arrival in $sdc_file"
  }
  set title [lindex $out 0]
  set sink [open $write_sdc w]
  puts $sink [regsub {\s*\((.*)\)\s*$} $title ", $::env(HANDOFF_SDC_CORNER) corner, standalone (\\1)"]
  puts $sink "# Written from $sdc_file on the final database of"
  puts $sink "# $::env(HANDOFF_SDC_DATABASE_DATE); it needs no other file, with propagated clocks."
  puts $sink [join [lrange $out 1 end] "\n"]
  close $sink
  puts "wrote $write_sdc with $changed port delays"
}

# Figures
# The whole design's worst slack, and the worst slack from the inputs and to
# the outputs of each port group. Every port but the clock and the supplies
# is in a group.
set port_groups(mpls_lookup) {
  header {hdr_*} result {res_*} statistics {stat_*} packet {pkt_*} reset {rst_n} scan {scan_*}
}
set port_groups(mpls_bank) {
  request {req_*} response {rsp_*} reset {rst_n} scan {scan_*}
}
if { ![info exists port_groups($level)] } {
  fail "no port groups for $level"
}
set grouped {}
set figures {}
lappend figures [format "setup %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
lappend figures [format "hold %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach {group patterns} $port_groups($level) {
  set ports [get_ports $patterns]
  lappend grouped {*}[lmap port $ports { get_full_name $port }]
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  foreach {check side} {setup max hold min} {
    set found {}
    if { [llength $inputs] } {
      lappend found {*}[find_timing_paths -from $inputs -path_delay $side -group_path_count 1]
    }
    if { [llength $outputs] } {
      lappend found {*}[find_timing_paths -to $outputs -path_delay $side -group_path_count 1]
    }
    set worst ""
    foreach path $found {
      set slack [sta::time_sta_ui [$path slack]]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
    lappend figures [expr {$worst eq "" ? "$group $check none" : [format "%s %s %.3f" $group $check $worst]}]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { $name ni {clk VDD VSS} && $name ni $grouped } {
    fail "port $name is in no port group"
  }
}
set sink [open $::env(HANDOFF_SDC_FIGURES) w]
foreach line $figures {
  puts "figure $line"
  puts $sink $line
}
close $sink
puts [format "done in %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
