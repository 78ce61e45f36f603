# Spare cell clusters on a placed or routed DEF
#
# Environment: LEVEL, DEF, LEFS (technology LEF first), SPARE_CLUSTER, SPARE_TIE, SPARE_GATE, SPARE_SHARE,
# SPARE_DISTANCE_UM, and SPARE_PLACED_LOGIC where the placement's own count is known (set but
# empty, it fails).

set reasons {}

proc verdict {ok name text} {
  global reasons
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    lappend reasons "$name ($text)"
  }
}

proc finish {} {
  global reasons
  if {[llength $reasons] == 0} {
    puts "SPARES PASS"
    exit 0
  }
  puts "SPARES FAIL: [join $reasons {; }]"
  exit 1
}

proc sample {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return " ([join [lrange $items 0 2] {, }][expr {[llength $items] > 3 ? ", ..." : ""}])"
}

proc stop {text} {
  verdict 0 inputs $text
  finish
}

# Inputs
foreach name {LEVEL DEF LEFS SPARE_CLUSTER SPARE_TIE SPARE_GATE SPARE_SHARE SPARE_DISTANCE_UM} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
set level $::env(LEVEL)
if {$level ni {mpls_bank mpls_lookup mpls_lookup_4banks}} {
  stop "unknown level $level"
}
set share_target $::env(SPARE_SHARE)
set limit $::env(SPARE_DISTANCE_UM)
if {![string is double -strict $share_target] || $share_target <= 0 || $share_target >= 1} {
  stop "SPARE_SHARE '$share_target' is not a fraction"
}
if {![string is double -strict $limit] || $limit <= 0} {
  stop "SPARE_DISTANCE_UM '$limit' is not a distance"
}
set placed_logic ""
if {[info exists ::env(SPARE_PLACED_LOGIC)]} {
  set placed_logic $::env(SPARE_PLACED_LOGIC)
  if {![string is integer -strict $placed_logic] || $placed_logic <= 0} {
    stop "SPARE_PLACED_LOGIC '$placed_logic' is not a cell count"
  }
}
if {[catch {llength $::env(SPARE_CLUSTER)} words] || $words == 0 || $words % 2 != 0} {
  stop "SPARE_CLUSTER is not a list of master and count"
}

foreach file [concat $::env(LEFS) [list $::env(DEF)]] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
foreach lef $::env(LEFS) {
  if {[catch {read_lef $lef} message]} {
    stop "reading $lef: $message"
  }
}
if {[catch {read_def $::env(DEF)} message]} {
  stop "reading $::env(DEF): $message"
}
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  stop "no design in $::env(DEF)"
}
set dbu [$block getDbUnitsPerMicron]
puts "INFO level $level, [file tail $::env(DEF)]"

# Expected cluster
# Spares are named by kind as the insertion stage names them: the master without its library
# suffix and drive strength, numbered from 0 within the cluster.
set expected [dict create]
foreach {master_name count} $::env(SPARE_CLUSTER) {
  if {![string is integer -strict $count] || $count <= 0} {
    stop "SPARE_CLUSTER count '$count' for $master_name"
  }
  if {[$db findMaster $master_name] eq "NULL"} {
    stop "SPARE_CLUSTER master $master_name not in the LEFs"
  }
  regsub {_ASAP7.*$} $master_name {} kind
  set kind [string tolower [regsub {x[0-9p]+$} $kind {}]]
  for {set index 0} {$index < $count} {incr index} {
    set number [expr {[incr taken($kind)] - 1}]
    dict set expected ${kind}_$number $master_name
  }
}
set tie_master $::env(SPARE_TIE)
if {[$db findMaster $tie_master] eq "NULL"} {
  stop "SPARE_TIE master $tie_master not in the LEFs"
}
if {[$db findMaster $::env(SPARE_GATE)] eq "NULL"} {
  stop "SPARE_GATE master $::env(SPARE_GATE) not in the LEFs"
}
dict set expected icg_0 $::env(SPARE_GATE)
set per_cluster [dict size $expected]

# Instances by class
# Logic cells are the standard cells that the design's function needs: fill, taps, ties, decaps,
# spares, hold buffers, clock tree cells and macros are left out.
set spare_cells 0
set tie_cells 0
set unparsed {}
set logic {}
set macro_boxes {}
set cell_area 0.0
set spare_area 0.0
array set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set box [$inst getBBox]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macro_boxes $box
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* $master_name]
      || [string match DECAP* $master_name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare_c([0-9]+)_(.+)$} $name -> cluster member]} {
    set spare_area [expr {$spare_area + $area}]
    lappend members($cluster) [list $member $inst]
    if {$member eq "tie"} {
      incr tie_cells
    } else {
      incr spare_cells
    }
    continue
  }
  if {[string match spare* $name]} {
    lappend unparsed $name
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $master_name] || [string match TIE* $master_name]} {
    continue
  }
  if {[string match hold* $name] || [string match clkbuf* $name] || [string match clkload* $name]
      || [string match *clknet* $name]} {
    continue
  }
  lappend logic $inst
}
verdict [expr {[llength $unparsed] == 0}] names \
  "[llength $unparsed] instances named spare* outside the cluster naming[sample $unparsed]"

# Contents of each cluster
set clusters [lsort [array names members]]
set complete {}
set incomplete {}
foreach cluster $clusters {
  set found [dict create]
  set faults {}
  foreach entry $members($cluster) {
    lassign $entry member inst
    if {[dict exists $found $member]} {
      lappend faults "$member twice"
    }
    dict set found $member $inst
  }
  dict for {member master_name} $expected {
    if {![dict exists $found $member]} {
      lappend faults "$member missing"
    } elseif {[[[dict get $found $member] getMaster] getName] ne $master_name} {
      lappend faults "$member is [[[dict get $found $member] getMaster] getName]"
    }
  }
  if {![dict exists $found tie]} {
    lappend faults "tie missing"
  } elseif {[[[dict get $found tie] getMaster] getName] ne $tie_master} {
    lappend faults "tie is [[[dict get $found tie] getMaster] getName]"
  }
  dict for {member inst} $found {
    if {$member ne "tie" && ![dict exists $expected $member]} {
      lappend faults "extra $member"
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend faults "$member unplaced"
    }
  }
  if {[llength $faults] == 0} {
    lappend complete $cluster
  } else {
    lappend incomplete "c$cluster: [join $faults {, }]"
  }
  set cluster_cells($cluster) $found
}
if {[llength $clusters] == 0} {
  verdict 0 mix "no instances named spare_cNNN_*"
} else {
  verdict [expr {[llength $incomplete] == 0}] mix \
    "[llength $complete] of [llength $clusters] clusters hold exactly $per_cluster spares and a $tie_master[sample $incomplete]"
}

# Sinks of a gated spare clock, through the buffers that the tree builder may put on it
proc gated_sinks {net} {
  set sinks {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal] && [[$load getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CLKBUF|HB)} $master] && ![string match spare_* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[gated_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$load getMTerm] getName]"
    }
  }
  return $sinks
}

# Tie nets
# Every input of a spare is on its cluster's tie net, so no spare is on a scan chain, and no
# output has a net. The exceptions are the clocks: the gate's CLK is on a clock net of the tree,
# its GCLK drives only the cluster's flops' CLK pins (net spare_cNNN_clock), and its enables are
# tied low like the rest.
set floating {}
set elsewhere {}
set driven {}
set foreign {}
set tie_faults {}
foreach cluster $clusters {
  set found $cluster_cells($cluster)
  if {![dict exists $found tie]} {
    continue
  }
  set low ""
  foreach iterm [[dict get $found tie] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set low [$iterm getNet]
    }
  }
  if {$low eq "" || $low eq "NULL"} {
    lappend tie_faults "spare_c${cluster}_tie drives no net"
    continue
  }
  if {[$low getName] ne "spare_c${cluster}_low"} {
    lappend tie_faults "spare_c${cluster}_tie drives [$low getName]"
  }
  if {[$low getSigType] ne "SIGNAL"} {
    lappend tie_faults "[$low getName] is a [$low getSigType] net"
  }
  set want [list "spare_c${cluster}_tie"]
  dict for {member inst} $found {
    if {$member eq "tie"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin "[$inst getName]/[$mterm getName]"
      set net [$iterm getNet]
      if {[string match icg_* $member] && [$mterm getName] eq "CLK"} {
        if {$net eq "NULL"} {
          lappend floating $pin
        } elseif {[$net getSigType] ne "CLOCK" || [string match spare* [$net getName]]} {
          lappend elsewhere "$pin on [$net getName], not on the clock tree"
        }
        continue
      }
      if {[string match icg_* $member] && [$mterm getName] eq "GCLK"} {
        if {$net eq "NULL" || [$net getName] ne "spare_c${cluster}_clock"} {
          lappend elsewhere "$pin drives [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
          continue
        }
        set loads [gated_sinks $net]
        set want_loads [lsort [lmap key [dict keys $found sdfh_*] {
          string cat [[dict get $found $key] getName] /CLK
        }]]
        if {[lsort $loads] ne $want_loads} {
          lappend elsewhere "spare_c${cluster}_clock reaches [lsort $loads], not the cluster's flops"
        }
        continue
      }
      if {[string match sdfh_* $member] && [$mterm getName] eq "CLK"} {
        if {$net eq "NULL"} {
          lappend floating $pin
        }
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        lappend want $pin
        if {$net eq "NULL"} {
          lappend floating $pin
        } elseif {$net ne $low} {
          lappend elsewhere "$pin on [$net getName]"
        }
      } elseif {$net ne "NULL"} {
        lappend driven "$pin on [$net getName]"
      }
    }
  }
  foreach iterm [$low getITerms] {
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$inst eq [dict get $found tie]} {
      continue
    }
    if {$pin ni $want} {
      lappend foreign $pin
    }
  }
  foreach bterm [$low getBTerms] {
    lappend foreign "port [$bterm getName]"
  }
}
verdict [expr {[llength $tie_faults] == 0}] ties \
  "[llength $tie_faults] faults in [llength $clusters] ties and their nets spare_cNNN_low[sample $tie_faults]"
verdict [expr {[llength $floating] + [llength $elsewhere] == 0}] inputs \
  "spare inputs off the tie net, [llength $floating] unconnected[sample $floating] and\
  [llength $elsewhere] on other nets[sample $elsewhere]"
verdict [expr {[llength $driven] == 0}] outputs "[llength $driven] spare outputs with a net[sample $driven]"
verdict [expr {[llength $foreign] == 0}] tie_loads "[llength $foreign] other pins on tie nets[sample $foreign]"

# Share and count
# The insertion stage sizes the count from the logic cells after global placement, which its log
# gives (SPARE_PLACED_LOGIC), so the same formula on that count must give exactly the clusters
# found. Without it the count is taken from this layout's logic cells, which repair changes after
# placement: from the stage's count to the final layout, -0.4% in the bank (13,312 to 13,257) and
# +27% at the top (32,615 to 41,510, mostly slew buffers). The layout's count may then stand up
# to 35% above or 2% below the placement's.
set logic_count [llength $logic]
if {$logic_count == 0} {
  stop "no logic cells in $::env(DEF)"
}
set share [expr {100.0 * $spare_cells / $logic_count}]
verdict [expr {$share >= 1.0 && $share <= 2.5}] share \
  [format "%d spares (and %d ties) for %d logic cells, %.2f%% (1%% to 2.5%%)" $spare_cells $tie_cells $logic_count $share]
proc clusters_for {cells} {
  expr {max(1, int($::share_target * $cells / $::per_cluster))}
}
if {$placed_logic ne ""} {
  set fewest [clusters_for $placed_logic]
  set most $fewest
  set basis [format "%d logic cells at placement, %d now (%+d)" $placed_logic $logic_count [expr {$logic_count - $placed_logic}]]
} else {
  set fewest [clusters_for [expr {$logic_count / 1.35}]]
  set most [clusters_for [expr {$logic_count / 0.98}]]
  set basis "$logic_count logic cells now, placement count not given"
}
verdict [expr {[llength $complete] >= $fewest && [llength $complete] <= $most}] count \
  "[llength $complete] complete clusters of $per_cluster, want [expr {$fewest == $most ? $most : "$fewest to $most"}] at\
  share $share_target from $basis"

# Utilisation
# Standard cells, taps included, over the core less the macros' own area (halos count as free).
set core_xmin {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$core_xmin eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] core_xmin core_ymin core_xmax core_ymax
  } else {
    set core_xmin [expr {min($core_xmin, [$box xMin])}]
    set core_ymin [expr {min($core_ymin, [$box yMin])}]
    set core_xmax [expr {max($core_xmax, [$box xMax])}]
    set core_ymax [expr {max($core_ymax, [$box yMax])}]
  }
}
if {$core_xmin eq ""} {
  stop "no rows in $::env(DEF)"
}
set free [expr {double($core_xmax - $core_xmin) * ($core_ymax - $core_ymin)}]
foreach box $macro_boxes {
  set width [expr {min([$box xMax], $core_xmax) - max([$box xMin], $core_xmin)}]
  set height [expr {min([$box yMax], $core_ymax) - max([$box yMin], $core_ymin)}]
  if {$width > 0 && $height > 0} {
    set free [expr {$free - double($width) * $height}]
  }
}
set free [expr {$free / $dbu / $dbu}]
puts [format "INFO utilisation: %.2f%% with the spares, %.2f%% without (%.1f and %.1f um2 of cells in %.1f um2 of core less macros; spares and ties %.1f um2)" \
  [expr {100.0 * $cell_area / $free}] [expr {100.0 * ($cell_area - $spare_area) / $free}] \
  $cell_area [expr {$cell_area - $spare_area}] $free $spare_area]

# Distance to the nearest complete cluster
# A cluster's middle is the centre of its cells' bounding box; distances are Manhattan, from the
# centre of each logic cell.
set middles {}
foreach cluster $complete {
  set xmin {}
  dict for {member inst} $cluster_cells($cluster) {
    set box [$inst getBBox]
    if {$xmin eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xmin ymin xmax ymax
    } else {
      set xmin [expr {min($xmin, [$box xMin])}]
      set ymin [expr {min($ymin, [$box yMin])}]
      set xmax [expr {max($xmax, [$box xMax])}]
      set ymax [expr {max($ymax, [$box yMax])}]
    }
  }
  lappend middles [list [expr {($xmin + $xmax) / 2.0}] [expr {($ymin + $ymax) / 2.0}] $cluster]
}
if {[llength $middles] == 0} {
  verdict 0 distance "no complete cluster"
  finish
}
set distances {}
foreach inst $logic {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set best -1
  set second -1
  foreach middle $middles {
    lassign $middle cx cy cluster
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best < 0 || $distance < $best} {
      set second $best
      set best $distance
      set nearest $cluster
    } elseif {$second < 0 || $distance < $second} {
      set second $distance
    }
  }
  lappend distances [list [expr {$best / $dbu}] [$inst getName] $nearest [expr {$second / $dbu}]]
}
set distances [lsort -real -index 0 $distances]
proc rank {sorted fraction} {
  set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted $index 0]
}
lassign [lindex $distances end] worst worst_cell worst_cluster
verdict [expr {$worst <= $limit}] distance \
  [format "median %.1f, 90%% %.1f, 99%% %.1f, max %.1f um (limit %s) at %s, nearest cluster c%s" \
  [rank $distances 0.5] [rank $distances 0.9] [rank $distances 0.99] $worst $limit $worst_cell $worst_cluster]
if {$worst > $limit} {
  set beyond [llength [lmap entry $distances {expr {[lindex $entry 0] > $limit ? 1 : [continue]}}]]
  puts "INFO distance: $beyond logic cells beyond $limit um"
}

# Loss of one cluster
# The cluster whose loss lengthens the longest route most, found from each cell's second nearest
# cluster; the fault case removes it.
if {[llength $middles] > 1} {
  foreach middle $middles {
    set own([lindex $middle 2]) 0.0
    set fallback([lindex $middle 2]) 0.0
  }
  foreach entry $distances {
    lassign $entry distance name cluster second
    set own($cluster) [expr {max($own($cluster), $distance)}]
    set fallback($cluster) [expr {max($fallback($cluster), $second)}]
  }
  set loss_worst -1
  foreach middle $middles {
    set lost [lindex $middle 2]
    set longest $fallback($lost)
    foreach other [array names own] {
      if {$other ne $lost} {
        set longest [expr {max($longest, $own($other))}]
      }
    }
    if {$longest > $loss_worst} {
      set loss_worst $longest
      set loss_cluster $lost
    }
  }
  puts [format "INFO single loss: without c%s the longest route would be %.1f um" $loss_cluster $loss_worst]
}

finish
