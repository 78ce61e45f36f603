# Scan chains stitched by clock gate and location
# SDFH has only QN, so every flop inverts the shifted data.
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set limit $::env(SCAN_CHAIN_LIMIT)
set dbu [$block getDbUnitsPerMicron]
set column [expr {round(4.0 * $dbu)}]
set buffer [$db findMaster BUFx4_ASAP7_75t_R]
set branch_buffer [$db findMaster BUFx8_ASAP7_75t_R]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc snake {flops column direction} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set strip [expr {$direction * ($x / $column)}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc plain_name {name} {
  string map {[ _ ] {} . _ \\ {}} $name
}

proc new_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Input port buffer, which takes over all loads of the port's net
proc buffer_input {block master port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set driven [odb::dbNet_create $block [plain_name $port]_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  set box [$bterm getBBox]
  set inst [new_buffer $block $master [plain_name $port]_buffer [$box xMax] [$box yMin]]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $driven
  return $driven
}

# Output port buffer from the chain's last flop
# The RTL ties each scan output to 0: the port leaves its constant, and the tie cell and
# buffers that then drive nothing go.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]]} continue
    set driver [driver_of $net]
    if {[llength [$net getITerms]] == 1 && $driver ne ""} {
      $driver disconnect
      odb::dbNet_destroy $net
      remove_unloaded [$driver getInst]
    }
  }
}

proc buffer_output {block master port source} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set driver [driver_of $net]
  set stage $driver
  while {$stage ne ""} {
    set cell [[[$stage getInst] getMaster] getName]
    if {[regexp {^(TIELO|TIEHI)} $cell]} break
    if {![regexp {^(BUF|HB)} $cell]} {
      utl::error FLW 821 "$port is driven by $cell [[$stage getInst] getName], not by a constant."
    }
    set stage [driver_of [[[$stage getInst] findITerm A] getNet]]
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    $driver disconnect
    remove_unloaded $inst
  }

  set box [$bterm getBBox]
  set inst [new_buffer $block $master [plain_name $port]_buffer [$box xMax] [$box yMin]]
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
}

# Flops by clock net
# A chain link between registers behind different clock gates needs hold delay, since the gates'
# branches of the tree reach their registers up to about 35 ps apart: stitched by location alone,
# such links took about 5,400 hold buffers at each top of release 1.2. Each gate's flops therefore
# stay together. The groups are taken in order of their centres' height, each snaked across
# columns, and the sequence is cut into chains of equal length. Spare flops stay out.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
# Chain heads
# A chain's first flop takes scan_in, whose minimum in the bank's budget is 10 ps before the mean
# clock arrival. Behind a clock gate such a flop sat 24 ps after the mean at FF and kept +4.4 ps
# of hold (layout bank-13e), so each chain starts at a flop on the ungated clock, the one nearest
# its scan_in port, and the rest of the chain follows the groups.
set clock_port_net [[[$block findBTerm clk] getNet] getName]
set heads {}
if {[dict exists $groups $clock_port_net]} {
  set pool [dict get $groups $clock_port_net]
  for {set chain 0} {$chain < $chains && [llength $pool] > 0} {incr chain} {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best -1
    set index 0
    foreach flop $pool {
      lassign [centre $flop] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set chosen $index
      }
      incr index
    }
    lappend heads [lindex $pool $chosen]
    set pool [lreplace $pool $chosen $chosen]
  }
  if {[llength $pool]} {
    dict set groups $clock_port_net $pool
  } else {
    dict unset groups $clock_port_net
  }
}

set keyed {}
dict for {clock members} $groups {
  set sum 0
  foreach flop $members {
    incr sum [lindex [centre $flop] 1]
  }
  lappend keyed [list [expr {$sum / [llength $members]}] $clock]
}
set sequence {}
set direction 1
foreach item [lsort -integer -index 0 $keyed] {
  lappend sequence {*}[snake [dict get $groups [lindex $item 1]] $column $direction]
  set direction [expr {-$direction}]
}
set total [llength $sequence]
set length [expr {($total + [llength $heads] + $chains - 1) / $chains}]
if {$length > $limit} {
  utl::error FLW 822 "$total scan flops need chains of $length, over the limit of $limit."
}
puts "Scan flops: [expr {$total + [llength $heads]}] behind [dict size $groups] clock nets, [llength $heads] chain heads on the ungated clock"

# Chains
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [concat [lrange $heads $chain $chain] \
    [lrange $sequence [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]]

  set previous [buffer_input $block $buffer "scan_in\[$chain\]"]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [plain_name [$flop getName]]_scan]
    }
    set previous [$output getNet]
  }
  buffer_output $block $buffer "scan_out\[$chain\]" $previous
  lappend orders $order
  puts "Scan chain $chain: [llength $order] flops"
}

# Shift enable tree
# The port's buffer drives one buffer for each chain, and each of these drives leaf buffers for
# runs of 48 neighbouring flops along its chain. Clock gates and logic stay on the port's buffer.
set root [buffer_input $block $buffer scan_en]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set x 0
  set y 0
  foreach flop $order {
    lassign [centre $flop] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  set branch_net [odb::dbNet_create $block scan_en_chain$chain]
  set branch [new_buffer $block $branch_buffer scan_en_chain${chain}_buffer \
    [expr {$x / [llength $order]}] [expr {$y / [llength $order]}]]
  [$branch findITerm A] connect $root
  [$branch findITerm Y] connect $branch_net

  for {set start 0} {$start < [llength $order]} {incr start 48} {
    set run [lrange $order $start [expr {$start + 47}]]
    set leaf_net [odb::dbNet_create $block scan_en_chain${chain}_run$start]
    lassign [centre [lindex $run [expr {[llength $run] / 2}]]] x y
    set leaf [new_buffer $block $buffer scan_en_chain${chain}_run${start}_buffer $x $y]
    [$leaf findITerm A] connect $branch_net
    [$leaf findITerm Y] connect $leaf_net
    foreach flop $run {
      set enable [$flop findITerm SE]
      $enable disconnect
      $enable connect $leaf_net
    }
  }
}

global_connect
