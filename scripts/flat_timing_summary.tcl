# Flat slack against the top's own, by mode and corner, and the verdict

set output [lindex $argv 0]
set reports [lrange $argv 1 end]
set faults {}
set lines {}
set groups {request write_data response reset scan}
set group_pattern ([join $groups |])

proc say { text } {
  global lines
  lappend lines $text
}

# Session reports
# A report exists only for a session that ran to its end.
set sessions {}
foreach report $reports {
  if { ![file isfile $report] } {
    lappend faults "missing report $report"
    continue
  }
  set source [open $report]
  set text [read $source]
  close $source
  if { ![regexp -line {^view (\w+), mode (\w+), corner (\w+)$} $text -> view mode corner]
       || ![regexp -line {^done in (\d+) s$} $text -> seconds] } {
    lappend faults "incomplete report $report"
    continue
  }
  set key [list $mode $corner]
  dict set sessions $key $view seconds $seconds
  foreach check {setup hold} {
    if { $view eq "bank" } {
      break
    }
    if { ![regexp -line "^slack $check (\\S+) (\\S+)\$" $text -> wns tns] } {
      lappend faults "no $check slack in $report"
      continue
    }
    dict set sessions $key $view $check [list $wns $tns]
  }
  if { [regexp -line {^reference mean clock arrival (\S+) ps, pin (\S+)$} $text -> mean pin] } {
    dict set sessions $key $view reference [list $mean $pin]
  }
  set parsed 0
  foreach {-> group register setup hold} [regexp -all -line -inline \
      "^register $group_pattern (\\S+) (-?\[0-9.\]+) (-?\[0-9.\]+)\$" $text] {
    dict set sessions $key $view alone $group $register [list $setup $hold]
    incr parsed
  }
  foreach {-> bank group side register slack} [regexp -all -line -inline \
      "^register (\\S+) $group_pattern (max|min) (\\S+) (-?\[0-9.\]+)\$" $text] {
    dict set sessions $key $view registers $bank $group $side $register $slack
    incr parsed
  }
  if { $parsed != [llength [regexp -all -line -inline {^register } $text]] } {
    lappend faults "unparsed register lines in $report"
  }
  foreach {-> bank setup hold} [regexp -all -line -inline {^interior (\S+) max (\S+) min (\S+)$} $text] {
    dict set sessions $key $view interior $bank [list $setup $hold]
  }
  foreach {-> bank group side slack start end} [regexp -all -line -inline \
      {^crossing (\S+) (\w+) (max|min) (\S+) ?(\S*) ?(\S*)$} $text] {
    dict set sessions $key $view crossing $bank $group $side [list $slack $start $end]
  }
}

proc figure { key view args } {
  global sessions
  if { ![dict exists $sessions $key $view {*}$args] } {
    return ""
  }
  return [dict get $sessions $key $view {*}$args]
}

proc difference { flat top } {
  if { ![string is double -strict $flat] || ![string is double -strict $top] } {
    return "-"
  }
  return [format %+.1f [expr {$flat - $top}]]
}

# Databases timed
# The top's wires to the bank pins follow the bank views it was built with,
# so a bank rebuilt after the top is timed against older routes.
set stamps {}
foreach level {mpls_lookup mpls_bank} {
  set file [file join [file dirname $output] $level.database]
  if { ![file isfile $file] } {
    lappend faults "no record of the $level database"
    continue
  }
  set source [open $file]
  lassign [read $source] day time sum path
  close $source
  dict set stamps $level "$day $time"
  say [format "%-12s %s, %s, sha256 %s" $level $path "$day $time" [string range $sum 0 15]]
}
if { [dict size $stamps] == 2 && [dict get $stamps mpls_bank] > [dict get $stamps mpls_lookup] } {
  say "The bank's database is newer than the top's: the top's routes end on the earlier bank views."
}

# Bank placements, from the top's DEF
# DEF names a mirror about the y axis FN, which the floorplan sets as MY.
set orientations {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
set placements {}
set file [file join [file dirname $output] mpls_lookup.placement]
if { [file isfile $file] } {
  set source [open $file]
  set text [read $source]
  close $source
  set units [regexp -inline -line {^\s*UNITS DISTANCE MICRONS (\d+) ;} $text]
  foreach line [split $text "\n"] {
    if { [string trim $line] eq "" || [string match "*UNITS DISTANCE MICRONS*" $line] } {
      continue
    }
    if { ![regexp {^\s*-\s+(\S+)\s+mpls_bank\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s} $line \
        -> name x y orient] || ![dict exists $orientations $orient] || [llength $units] == 0 } {
      lappend faults "unparsed placement line: $line"
      continue
    }
    set scale [lindex $units 1]
    dict set placements [string map {\\ {}} $name] [list [dict get $orientations $orient] \
      [format %.3f [expr {double($x) / $scale}]] [format %.3f [expr {double($y) / $scale}]]]
  }
} else {
  lappend faults "no record of the bank placements"
}
foreach bank [lsort -dictionary [dict keys $placements]] {
  say [format "placement %-15s %-5s at %s %s um" $bank {*}[dict get $placements $bank]]
}
say ""

# Slack of the whole design
say "Slack (ps): flat, with the banks' netlists and parasitics, against the top with the banks' Liberty views"
say ""
say [format "%-6s %-6s %-6s %9s %9s %9s %9s %9s" mode corner check "flat WNS" "flat TNS" "top WNS" "top TNS" "flat-top"]
dict for {key views} $sessions {
  lassign $key mode corner
  foreach check {setup hold} {
    lassign [figure $key netlist $check] flat_wns flat_tns
    lassign [figure $key liberty $check] top_wns top_tns
    if { $flat_wns eq "" || $top_wns eq "" } {
      lappend faults "no $check slack of both views at $mode $corner"
    }
    say [format "%-6s %-6s %-6s %9s %9s %9s %9s %9s" $mode $corner $check $flat_wns $flat_tns $top_wns $top_tns \
      [difference $flat_wns $top_wns]]
    if { [string is double -strict $flat_wns] && $flat_wns < 0 } {
      lappend faults "negative $check slack $flat_wns ps at $mode $corner"
    }
  }
}

# The top's own report of its final stage, both corners in one session
if { [info exists ::env(FLAT_TOP_REPORT)] } {
  say ""
  say "The top's final report, with both corners in one session:"
  if { [file isfile $::env(FLAT_TOP_REPORT)] } {
    set source [open $::env(FLAT_TOP_REPORT)]
    foreach line [regexp -all -line -inline {^(?:slow|fast) setup wns .*$} [read $source]] {
      say "  $line"
    }
    close $source
  } else {
    say "  not found ($::env(FLAT_TOP_REPORT))"
  }
}

# Port budgets' reference
say ""
say "Port budgets count from the mean clock arrival at the registers: flat over the banks' registers too,"
say "with the Liberty views over the spine's alone."
say ""
dict for {key views} $sessions {
  foreach view {netlist liberty} {
    lassign [figure $key $view reference] mean pin
    say [format "%-6s %-6s %-8s mean %7s ps at %s" {*}$key $view $mean $pin]
  }
}

# Paths across each bank's edge
foreach group $groups {
  say ""
  say "Worst [string map {_ { }} $group] paths across each bank's edge (ps): flat, with the Liberty view, difference"
  say ""
  say [format "%-6s %-6s %-15s %7s %7s %6s %7s %7s %6s" mode corner bank setup view diff hold view diff]
  dict for {key views} $sessions {
    set banks [lsort -dictionary [dict keys [figure $key netlist crossing]]]
    if { [llength $banks] == 0 } {
      lappend faults "no bank crossings at [join $key { }]"
    }
    foreach bank $banks {
      set cells {}
      foreach side {max min} {
        set flat [lindex [figure $key netlist crossing $bank $group $side] 0]
        set top [lindex [figure $key liberty crossing $bank $group $side] 0]
        if { $flat eq "" || $top eq "" } {
          lappend faults "no $group [expr {$side eq "max" ? "setup" : "hold"}] crossing of $bank in both views at [join $key { }]"
        }
        lappend cells [format "%7s %7s %6s" $flat $top [difference $flat $top]]
      }
      say [format "%-6s %-6s %-15s %s %s" {*}$key $bank {*}$cells]
    }
  }
}

# Paths inside the banks
say ""
say "Worst flat slack of paths that end inside a bank, over all eight placements (ps)"
say ""
dict for {key views} $sessions {
  set setup {}
  set hold {}
  dict for {bank figures} [figure $key netlist interior] {
    lappend setup [lindex $figures 0]
    lappend hold [lindex $figures 1]
  }
  if { [llength $setup] == 0 } {
    lappend faults "no paths inside the banks at [join $key { }]"
    continue
  }
  say [format "%-6s %-6s setup %7.1f  hold %7.1f" {*}$key [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}

# Budget margin at each of a bank's port registers
# Flat slack less the bank's own slack at the same register: below zero, the
# top takes more of the cycle than the bank's budget leaves it. Every
# register timed alone must be found flat, and the reverse.
set checks {max setup min hold}
set budgets {}
dict for {key views} $sessions {
  set banks [lsort -dictionary [dict keys [figure $key netlist registers]]]
  if { [llength $banks] == 0 } {
    lappend faults "no port registers timed flat at [join $key { }]"
  }
  foreach bank $banks {
    if { ![dict exists $placements $bank] } {
      lappend faults "no placement of $bank"
    }
  }
  foreach group $groups {
    set alone [figure $key bank alone $group]
    if { [dict size $alone] == 0 } {
      lappend faults "no $group registers of the bank alone at [join $key { }]"
      continue
    }
    foreach {side check} $checks {
      set index [expr {$side eq "max" ? 0 : 1}]
      set own [tcl::mathfunc::min {*}[lmap {register figures} $alone { lindex $figures $index }]]
      foreach bank $banks {
        set flat_registers [figure $key netlist registers $bank $group $side]
        set only_alone {}
        foreach register [dict keys $alone] {
          if { ![dict exists $flat_registers $register] } {
            lappend only_alone $register
          }
        }
        set only_flat {}
        foreach register [dict keys $flat_registers] {
          if { ![dict exists $alone $register] } {
            lappend only_flat $register
          }
        }
        if { [llength $only_alone] || [llength $only_flat] } {
          lappend faults "$group $check registers of $bank at [join $key { }]:\
            [llength $only_alone] timed alone only, [llength $only_flat] flat only\
            ([lrange [concat $only_alone $only_flat] 0 2])"
          continue
        }
        set least ""
        dict for {register slack} $flat_registers {
          set margin [expr {$slack - [lindex [dict get $alone $register] $index]}]
          if { $least eq "" || $margin < [lindex $least 0] } {
            set least [list $margin $register]
          }
        }
        set flat [lindex [figure $key netlist crossing $bank $group $side] 0]
        if { ![string is double -strict $flat] } {
          lappend faults "no flat $group $check slack of $bank at [join $key { }]"
          continue
        }
        dict set budgets $key $bank $group $side [list $flat $own {*}$least]
      }
    }
  }
}

proc orientation { bank } {
  global placements
  return [expr {[dict exists $placements $bank] ? [lindex [dict get $placements $bank] 0] : "-"}]
}

proc budget_row { prefix figures } {
  set cells {}
  foreach side {max min} {
    if { ![dict exists $figures $side] } {
      lappend cells [format "%8s %8s %8s" - - -]
      continue
    }
    lassign [dict get $figures $side] flat own margin
    lappend cells [format "%8s %8.1f %8.1f" $flat $own $margin]
  }
  return "$prefix [join $cells {  }]"
}

say ""
say "Port budgets in each placement (ps): the worst flat slack across the group's bank pins, the bank's"
say "own worst slack against its budgets, and the least margin over the group's registers, flat slack"
say "less the bank's own slack at the same register. Below zero, the top uses more than the budget."
say ""
say [format "%-6s %-6s %-15s %-6s %-10s %8s %8s %8s  %8s %8s %8s" mode corner bank orient group \
  "setup" own margin "hold" own margin]
dict for {key banks} $budgets {
  dict for {bank bank_groups} $banks {
    dict for {group figures} $bank_groups {
      say [budget_row [format "%-6s %-6s %-15s %-6s %-10s" {*}$key $bank [orientation $bank] $group] $figures]
    }
  }
  foreach group $groups {
    foreach {side check} $checks {
      set least ""
      dict for {bank bank_groups} $banks {
        if { ![dict exists $bank_groups $group $side] } {
          continue
        }
        lassign [dict get $bank_groups $group $side] flat own margin register
        if { $least eq "" || $margin < [lindex $least 0] } {
          set least [list $margin $bank $register]
        }
      }
      if { $least ne "" } {
        say [format "%-6s %-6s least %s %s margin %.1f at %s/%s" {*}$key $group $check {*}$least]
      }
    }
  }
}

# Budgets over all modes and corners
# Each figure is the least over the sessions, and a budget holds where its
# least margin is zero or more in every placement. The scan ports' budgets
# differ by mode (330 ps in the functional mode, 5 ns in scan shift), so
# scan gets a row for each mode.
proc budget_row_name { group mode } {
  return [expr {$group eq "scan" ? "scan_$mode" : $group}]
}
set rows {}
foreach group $groups {
  foreach mode {func shift} {
    set row [budget_row_name $group $mode]
    if { $row ni $rows && [lsearch -index 0 [dict keys $sessions] $mode] >= 0 } {
      lappend rows $row
    }
  }
}
say ""
say "Port budgets over all modes and corners (ps): the least of each figure above"
say ""
say [format "%-15s %-6s %-10s %8s %8s %8s  %8s %8s %8s" bank orient group "setup" own margin "hold" own margin]
set overall {}
dict for {key banks} $budgets {
  dict for {bank bank_groups} $banks {
    dict for {group sides} $bank_groups {
      set row [budget_row_name $group [lindex $key 0]]
      dict for {side figures} $sides {
        lassign $figures flat own margin register
        if { ![dict exists $overall $bank $row $side] } {
          dict set overall $bank $row $side [list $flat $own $margin $key $register]
          continue
        }
        set least [dict get $overall $bank $row $side]
        lassign $least least_flat least_own least_margin
        if { $margin < $least_margin } {
          set least [lreplace $least 2 4 $margin $key $register]
        }
        dict set overall $bank $row $side [lreplace $least 0 1 \
          [expr {min($flat, $least_flat)}] [expr {min($own, $least_own)}]]
      }
    }
  }
}
foreach bank [lsort -dictionary [dict keys $overall]] {
  foreach row $rows {
    if { ![dict exists $overall $bank $row] } {
      lappend faults "no $row budget figures of $bank"
      continue
    }
    say [budget_row [format "%-15s %-6s %-10s" $bank [orientation $bank] $row] [dict get $overall $bank $row]]
  }
}
say ""

# A budget miss fails unless signoff/pending lists it by the top's key, the row and the check (for
# example derivative_budget_response_hold). In the functional mode scan_en holds every scan flop
# on its functional input, so that row is not judged.
set budget_key [expr {[info exists ::env(FLAT_BUDGET_KEY)] ? $::env(FLAT_BUDGET_KEY) : "lookup"}]
set pending {}
if { [file isfile signoff/pending] } {
  set source [open signoff/pending]
  foreach line [split [read $source] "\n"] {
    if { [regexp {^(\S+)\s} $line -> name] } {
      lappend pending $name
    }
  }
  close $source
}
foreach row $rows {
  foreach {side check} $checks {
    set misses 0
    set least ""
    dict for {bank bank_rows} $overall {
      if { ![dict exists $bank_rows $row $side] } {
        continue
      }
      lassign [dict get $bank_rows $row $side] flat own margin key register
      if { $margin < 0 } {
        incr misses
      }
      if { $least eq "" || $margin < [lindex $least 0] } {
        set least [list $margin {*}$key $bank $register]
      }
    }
    if { $least eq "" } {
      continue
    }
    set verdict [expr {$misses ? "misses in $misses of [dict size $overall] placements" \
      : "holds in all [dict size $overall] placements"}]
    say [format "budget %s %s %s, least margin %.1f ps at %s %s %s/%s" $row $check $verdict {*}$least]
    if { $row ne "scan_func" } {
      set name ${budget_key}_budget_${row}_$check
      set listed [expr {[lsearch -exact $pending $name] >= 0}]
      if { $misses && !$listed } {
        lappend faults "budget $row $check $verdict"
      } elseif { !$misses && $listed } {
        lappend faults "budget $row $check holds, but signoff/pending lists $name"
      }
    }
  }
}

# Worst path of each group over all placements
say ""
say "Worst flat path across a bank's edge, over all eight placements"
say ""
dict for {key views} $sessions {
  foreach group $groups {
    foreach side {max min} {
      set worst ""
      dict for {bank bank_groups} [figure $key netlist crossing] {
        if { ![dict exists $bank_groups $group $side] } {
          continue
        }
        set found [dict get $bank_groups $group $side]
        if { $worst eq "" || [lindex $found 0] < [lindex $worst 0] } {
          set worst $found
        }
      }
      lassign $worst slack start end
      say [format "%-6s %-6s %-10s %-5s %7s  %s -> %s" {*}$key $group [expr {$side eq "max" ? "setup" : "hold"}] \
        $slack $start $end]
    }
  }
}

# Run times
say ""
dict for {key views} $sessions {
  say [format "%-6s %-6s session time flat %s s, with Liberty views %s s, bank alone %s s" {*}$key \
    [figure $key netlist seconds] [figure $key liberty seconds] [figure $key bank seconds]]
}

# Verdict
say ""
if { [dict size $sessions] == 0 } {
  lappend faults "no session report"
}
if { [llength $faults] } {
  foreach fault $faults {
    say "FAIL $fault"
  }
} else {
  say "PASS flat timing: no negative slack in [dict size $sessions] modes and corners"
}
set sink [open $output w]
puts $sink [join $lines "\n"]
close $sink
puts [join $lines "\n"]
exit [expr {[llength $faults] > 0}]
