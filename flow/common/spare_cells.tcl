# Spare cell clusters
# The placed logic cells are split into as many groups as there are clusters (k-means on their
# centres), and each cluster is put at the logic cell nearest its group's centre, so clusters stand
# where the logic is and never on a macro. Detailed placement legalises them with the rest. Every
# input is tied low by the cluster's own tie cell and outputs stay open. The flip-flops are clocked
# through the cluster's clock gate, whose enable is tied low, so they are timed but never toggle.
# Cells and tie nets are kept from repair, so an ECO finds them as placed here.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents, as master and count
set contents $::env(SPARE_CLUSTER)
set tie_master [$db findMaster $::env(SPARE_TIE)]
set gate_master [$db findMaster $::env(SPARE_GATE)]
set clock_net [$block findNet $::env(SPARE_CLOCK)]
if {$tie_master eq "NULL" || $gate_master eq "NULL" || $clock_net eq "NULL"} {
  error "spare tie $::env(SPARE_TIE), gate $::env(SPARE_GATE) or clock net $::env(SPARE_CLOCK) not found"
}
set per_cluster 1
foreach {master count} $contents {
  if {[$db findMaster $master] eq "NULL"} {
    error "spare cell master $master not found"
  }
  incr per_cluster $count
}

# Logic cells
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCoreAutoPlaceable]} {
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match TIE* $name]} {
    continue
  }
  set box [$inst getBBox]
  lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set logic [llength $points]
set clusters [expr {max(1, int($::env(SPARE_SHARE) * $logic / $per_cluster))}]
puts "spare cells: $logic logic cells, $clusters clusters of $per_cluster"

# Group centres
# Seeds are spread along the cells sorted by y then x, which is repeatable. Lloyd's iterations put
# the centres where the logic is dense; rounds that move each centre to the middle of its cells'
# spread (Manhattan) then shorten the longest route, and the best of those rounds is kept.
proc nearest {x y centres} {
  set best 0
  set best_distance -1
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc lloyd {points centres} {
  set clusters [llength $centres]
  set sum_x [lrepeat $clusters 0]
  set sum_y [lrepeat $clusters 0]
  set members [lrepeat $clusters 0]
  foreach point $points {
    lassign $point x y
    set best [nearest $x $y $centres]
    lset sum_x $best [expr {[lindex $sum_x $best] + $x}]
    lset sum_y $best [expr {[lindex $sum_y $best] + $y}]
    lset members $best [expr {[lindex $members $best] + 1}]
  }
  set next {}
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set count [lindex $members $cluster]
    if {$count == 0} {
      lappend next [lindex $centres $cluster]
    } else {
      lappend next [list [expr {[lindex $sum_x $cluster] / $count}] [expr {[lindex $sum_y $cluster] / $count}]]
    }
  }
  return $next
}

# Anchors
# Each cluster stands on the cell of its group nearest the group's centre, so never on a macro.
proc anchors {points centres} {
  set clusters [llength $centres]
  set anchors [lrepeat $clusters {}]
  set closest [lrepeat $clusters -1]
  foreach point $points {
    lassign $point x y
    set best [nearest $x $y $centres]
    lassign [lindex $centres $best] cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {[lindex $closest $best] < 0 || $distance < [lindex $closest $best]} {
      lset closest $best $distance
      lset anchors $best $point
    }
  }
  lsearch -all -inline -not -exact $anchors {}
}

# The spread is taken along both diagonals, where a Manhattan ball is a square.
proc recentre {points centres} {
  set clusters [llength $centres]
  set low_u [lrepeat $clusters {}]
  set high_u [lrepeat $clusters {}]
  set low_v [lrepeat $clusters {}]
  set high_v [lrepeat $clusters {}]
  set longest 0
  foreach point $points {
    lassign $point x y
    set best [nearest $x $y $centres]
    lassign [lindex $centres $best] cx cy
    set longest [expr {max($longest, abs($x - $cx) + abs($y - $cy))}]
    set u [expr {$x + $y}]
    set v [expr {$x - $y}]
    if {[lindex $low_u $best] eq "" || $u < [lindex $low_u $best]} { lset low_u $best $u }
    if {[lindex $high_u $best] eq "" || $u > [lindex $high_u $best]} { lset high_u $best $u }
    if {[lindex $low_v $best] eq "" || $v < [lindex $low_v $best]} { lset low_v $best $v }
    if {[lindex $high_v $best] eq "" || $v > [lindex $high_v $best]} { lset high_v $best $v }
  }
  set next {}
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    if {[lindex $low_u $cluster] eq ""} {
      lappend next [lindex $centres $cluster]
      continue
    }
    set u [expr {([lindex $low_u $cluster] + [lindex $high_u $cluster]) / 2}]
    set v [expr {([lindex $low_v $cluster] + [lindex $high_v $cluster]) / 2}]
    lappend next [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
  }
  return [list $longest [anchors $points $next]]
}

set sorted [lsort -integer -index 1 [lsort -integer -index 0 $points]]
set centres {}
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
  lappend centres [lindex $sorted [expr {int(($cluster + 0.5) * $logic / $clusters)}]]
}
for {set round 0} {$round < 25} {incr round} {
  set next [lloyd $points $centres]
  if {$next eq $centres} {
    break
  }
  set centres $next
}
set best_longest -1
for {set round 0} {$round < 40} {incr round} {
  lassign [recentre $points $centres] longest next
  if {$best_longest < 0 || $longest < $best_longest} {
    set best_longest $longest
    set best_centres $centres
  }
  set centres $next
}
set centres $best_centres

set anchors [anchors $points $centres]

# Longest route shortened by moves
# While it helps, the cluster whose cells the other clusters cover best moves onto the cover point
# farthest from any cluster. This reaches the sparse corners that the rounds above leave.
proc cover {points anchors} {
  set count [llength $anchors]
  set longest -1
  set costs [lrepeat $count 0]
  foreach point $points {
    lassign $point x y
    set first -1
    set second -1
    set nearest 0
    set index 0
    foreach anchor $anchors {
      lassign $anchor ax ay
      set distance [expr {abs($x - $ax) + abs($y - $ay)}]
      if {$first < 0 || $distance < $first} {
        set second $first
        set first $distance
        set nearest $index
      } elseif {$second < 0 || $distance < $second} {
        set second $distance
      }
      incr index
    }
    if {$first > $longest} {
      set longest $first
      set farthest $point
    }
    if {$second > [lindex $costs $nearest]} {
      lset costs $nearest $second
    }
  }
  return [list $longest $farthest $costs]
}

# Port pins as cover points
# Repairs after this stage buffer the ports at their pins, which can stand far from the logic, so
# with SPARE_PORT_PINS set the cover also counts the centre of every signal pin's boxes.
set targets $points
if {[info exists ::env(SPARE_PORT_PINS)] && $::env(SPARE_PORT_PINS) == 1} {
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set boxes 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr boxes
      }
    }
    if {$boxes > 0} {
      lappend targets [list [expr {$sum_x / $boxes}] [expr {$sum_y / $boxes}]]
      incr pins
    }
  }
  puts "spare cells: $pins port pins among the cover points"
}

lassign [cover $targets $anchors] longest farthest costs
for {set move 0} {$move < $::env(SPARE_MOVES)} {incr move} {
  set cheapest 0
  for {set index 1} {$index < [llength $costs]} {incr index} {
    if {[lindex $costs $index] < [lindex $costs $cheapest]} {
      set cheapest $index
    }
  }
  set trial [lreplace $anchors $cheapest $cheapest $farthest]
  lassign [cover $targets $trial] trial_longest trial_farthest trial_costs
  if {$trial_longest >= $longest} {
    break
  }
  set anchors $trial
  lassign [list $trial_longest $trial_farthest $trial_costs] longest farthest costs
}
puts [format "spare cells: longest route to a cluster %.1f um after %d moves" [expr {$longest / double($dbu)}] $move]

# Placement region of a point, where the top keeps groups of cells
proc region_group {x y} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return ""
}

# Place in the rows nearest a point, for a row of cells of the given width
# Rows stop short of the macros, so a point at the spine's edge may lie beside every row.
proc row_place {x y width} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
    if {$best eq "" || $dx + $dy < [lindex $best 0]} {
      set best [list [expr {$dx + $dy}] [$box xMin] [$box xMax] [$box yMin]]
    }
  }
  lassign $best distance low high row_y
  list [expr {max($low, min($x, $high - $width))}] $row_y
}

# Cells of each cluster
# A cluster is laid out in rows of about 6 um from its anchor. Inside a placement region its
# cells join the region's group, since the region keeps every other cell out.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_width [expr {round(6.0 * $dbu)}]
set cluster 0
set grouped 0
foreach anchor [lsort -integer -index 1 [lsort -integer -index 0 $anchors]] {
  lassign $anchor x0 y0
  set prefix [format "spare_c%03d" $cluster]
  set low [odb::dbNet_create $block ${prefix}_low]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  foreach term [$tie_master getMTerms] {
    if {[$term getSigType] eq "SIGNAL"} {
      odb::dbITerm_connect [$tie findITerm [$term getName]] $low
    }
  }

  # Clock gate, on the clock net before the tree is built
  set gated [odb::dbNet_create $block ${prefix}_clock]
  $gated setSigType CLOCK
  set gate [odb::dbInst_create $block $gate_master ${prefix}_icg_0]
  foreach term [$gate_master getMTerms] {
    set iterm [$gate findITerm [$term getName]]
    switch -- [$term getIoType],[$term getSigType] {
      INPUT,CLOCK { odb::dbITerm_connect $iterm $clock_net }
      INPUT,SIGNAL { odb::dbITerm_connect $iterm $low }
      OUTPUT,SIGNAL - OUTPUT,CLOCK { odb::dbITerm_connect $iterm $gated }
    }
  }

  set cells [list $tie $gate]
  array unset taken
  foreach {master_name count} $contents {
    set master [$db findMaster $master_name]
    regsub {_ASAP7.*$} $master_name {} kind
    set kind [string tolower [regsub {x[0-9p]+$} $kind {}]]
    for {set index 0} {$index < $count} {incr index} {
      set number [incr taken($kind)]
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_[expr {$number - 1}]]
      foreach term [$master getMTerms] {
        if {[$term getIoType] ne "INPUT" || [$term getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set net [expr {[$term getSigType] eq "CLOCK" ? $gated : $low}]
        odb::dbITerm_connect [$inst findITerm [$term getName]] $net
      }
      lappend cells $inst
    }
  }

  set group [region_group $x0 $y0]
  lassign [row_place $x0 $y0 $row_width] x0 y
  set x $x0
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    if {$group ne ""} {
      $group addInst $inst
    }
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    if {$x - $x0 > $row_width} {
      set x $x0
      set y [expr {$y + $row_height}]
    }
  }
  if {$group ne ""} {
    incr grouped
  }
  $low setDoNotTouch 1
  incr cluster
}
global_connect
puts "spare cells: [expr {$cluster * ($per_cluster + 1)}] cells in $cluster clusters, $grouped in placement regions"
