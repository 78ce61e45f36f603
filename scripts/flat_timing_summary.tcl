# Flat slack against the top's own, by mode and corner, and the verdict

set output [lindex $argv 0]
set reports [lrange $argv 1 end]
set faults {}
set lines {}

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
  foreach {-> group register setup hold} [regexp -all -line -inline {^register (request|response) (\S+) (\S+) (\S+)$} $text] {
    dict set sessions $key $view alone $group $register [list $setup $hold]
  }
  foreach {-> bank group side register slack} [regexp -all -line -inline \
      {^register (\S+) (request|response) (max|min) (\S+) (\S+)$} $text] {
    dict set sessions $key $view registers $bank $group $side $register $slack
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
foreach group {request response reset scan} {
  say ""
  say "Worst $group paths across each bank's edge (ps): flat, with the Liberty view, difference"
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
# top takes more of the cycle than the bank's budget leaves it.
say ""
say "Bank budgets in each placement (ps): the least of flat slack less the bank's own slack,"
say "over the port registers. Below zero, the top uses more than the budget."
say ""
say [format "%-6s %-6s %-15s %9s %9s %9s %9s" mode corner bank "req setup" "req hold" "rsp setup" "rsp hold"]
dict for {key views} $sessions {
  set overall {}
  dict for {bank groups} [figure $key netlist registers] {
    set cells {}
    foreach group {request response} {
      foreach side {max min} {
        set least ""
        dict for {register slack} [dict get $groups $group $side] {
          set alone [figure $key bank alone $group $register]
          if { $alone eq "" } {
            lappend faults "no slack of $register alone at [join $key { }]"
            continue
          }
          set margin [expr {$slack - [lindex $alone [expr {$side eq "max" ? 0 : 1}]]}]
          if { $least eq "" || $margin < [lindex $least 0] } {
            set least [list $margin $register]
          }
          if { ![dict exists $overall $group $side] || $margin < [lindex [dict get $overall $group $side] 0] } {
            dict set overall $group $side [list $margin $bank $register]
          }
        }
        lappend cells [format %.1f [lindex $least 0]]
      }
    }
    say [format "%-6s %-6s %-15s %9s %9s %9s %9s" {*}$key $bank {*}$cells]
  }
  if { [dict size $overall] == 0 } {
    lappend faults "no port register margins at [join $key { }]"
  }
  dict for {group sides} $overall {
    dict for {side least} $sides {
      lassign $least margin bank register
      say [format "%-6s %-6s least %s %s margin %.1f at %s/%s" {*}$key $group \
        [expr {$side eq "max" ? "setup" : "hold"}] $margin $bank $register]
    }
  }
}

# Worst request and response path of all placements
say ""
say "Worst flat path across a bank's edge, over all eight placements"
say ""
dict for {key views} $sessions {
  foreach group {request response} {
    foreach side {max min} {
      set worst ""
      dict for {bank groups} [figure $key netlist crossing] {
        set found [dict get $groups $group $side]
        if { $worst eq "" || [lindex $found 0] < [lindex $worst 0] } {
          set worst $found
        }
      }
      lassign $worst slack start end
      say [format "%-6s %-6s %-8s %-5s %7s  %s -> %s" {*}$key $group [expr {$side eq "max" ? "setup" : "hold"}] \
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
