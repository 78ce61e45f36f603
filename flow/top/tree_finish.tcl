# Context maps on the register tree
# A map's clock pin loads 25 fF, as much as a whole leaf of flops, so each map
# gets a buffer of its own. It is fed from the tree CONTEXT_MAP_FEED_LEVELS
# buffers above the leaf of the nearest flop that shared the map's clock net
# before the tree, so the map is clocked with the header and hash registers
# around it and never behind a clock gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set map_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach entry $::context_map_clocks {
  lassign $entry name flops
  set map [$block findInst $name]
  set pin [$map findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach flop $flops {
    set location [[$block findInst $flop] getLocation]
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if { $nearest eq "" || $distance < $best } {
      set nearest $flop
      set best $distance
    }
  }
  set feed [[[$block findInst $nearest] findITerm CLK] getNet]
  for {set level 0} {$level < $::env(CONTEXT_MAP_FEED_LEVELS)} {incr level} {
    set driver [$feed getFirstOutput]
    if { $driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]] } {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }

  regsub -all {\W+} $name _ plain
  set net [odb::dbNet_create $block clknet_${plain}]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $map_buffer clkbuf_${plain}]
  set side [expr {[$map getOrient] eq "MY" ? 2 : -2}]
  $buffer setLocation [expr {$x + round($side * $dbu) - ($side < 0 ? [$map_buffer getWidth] : 0)}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  utl::info FLW 911 [format "%s clocked by its own buffer from %s, above the leaf of %s (%.1f um)" $name \
    [$feed getName] $nearest [expr {$best / double($dbu)}]]
}

# Bank ports' response gates fed higher in the tree
# A port's response registers stand behind its clock gate and a leaf buffer of their own, 38 to
# 48 ps after the mean at SS (layout top-1331a), while a bank's outputs may change 65 ps after the
# bank's own mean. With bank[4]'s registers 51 ps before the mean there, its response hold budget
# missed by 3.1 ps at SS. Each gate's clock pin moves RESPONSE_GATE_FEED_LEVELS buffers up.
set moved 0
foreach gate [$block getInsts] {
  if { ![string match *u_port.u_response_gate.u_icg [$gate getName]] } {
    continue
  }
  set pin [$gate findITerm CLK]
  set feed [$pin getNet]
  for {set level 0} {$level < $::env(RESPONSE_GATE_FEED_LEVELS)} {incr level} {
    set driver [$feed getFirstOutput]
    if { $driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]] } {
      utl::error FLW 947 "no tree buffer above [$gate getName] at level [expr {$level + 1}]"
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  $pin disconnect
  $pin connect $feed
  incr moved
}
if { $moved == 0 } {
  utl::error FLW 948 "no response clock gate of a bank port found"
}
utl::info FLW 949 "$moved response clock gates fed $::env(RESPONSE_GATE_FEED_LEVELS) buffers up the tree"

# hdr_ready's reset input straight from the spine reset register
# The register drives the synchronous reset of the whole spine through a
# buffer tree, and the gate in front of hdr_ready, a few microns away, sat at
# its eighth level. The port has a third of the cycle, so the gate gets a
# buffer of its own on the register's output.
proc driver_through_buffers { net } {
  set driver [$net getFirstOutput]
  while { $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $driver
}
set reset_output [[[$block findInst {u_spine_reset.reset_out_n$_DFF_P_}] findITerm QN] getNet]
set ready_gate [[driver_through_buffers [[$block findBTerm hdr_ready] getNet]] getInst]
foreach input [$ready_gate getITerms] {
  if { ![$input isInputSignal] || [$input getNet] eq "NULL" || [$input getNet] eq $reset_output } {
    continue
  }
  set source [driver_through_buffers [$input getNet]]
  if { $source eq "NULL" || [$source getNet] ne $reset_output } {
    continue
  }
  set branch [odb::dbNet_create $block hdr_ready_reset]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] hdr_ready_reset_buffer]
  $buffer setLocation {*}[$ready_gate getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $reset_output
  [$buffer findITerm Y] connect $branch
  $input disconnect
  $input connect $branch
  utl::info FLW 912 "[$ready_gate getName]/[[$input getMTerm] getName] takes the spine reset from its own buffer"
}

# Useful skew for the issue count at the header port
# The count of headers not yet issued stands at the north edge beside the
# header pins and takes both hdr_valid and the issue pop from the issue queue
# in mid-spine. Each stage of ISSUE_COUNT_SKEW_STAGES is a buffer taken into
# the count registers' clock, which gives the pop that much more time and the
# header port that much less. Two stages (commit 8284d7d) left layout
# top-final-i with hdr_valid into u_admission.pending[2] at +13.7 ps of setup
# at SS and +3.2 ps of hold at FF in sign-off's check, and -1.5 ps of hold in
# flat timing: each 1 ps that a hold cell gives at FF costs about 3 ps at SS,
# while the clock's buffers scale by about 1.3, so the port's window is wider
# with the count clocked at the mean.
set count_pins {}
foreach inst [$block getInsts] {
  if { [string match {u_admission.pending*} [$inst getName]] && [[$inst getMaster] isSequential] } {
    lappend count_pins [$inst findITerm CLK]
  }
}
if { [llength $count_pins] == 0 } {
  utl::error FLW 934 "no issue count register found under u_admission"
}
set leaves [dict create]
foreach pin $count_pins {
  dict lappend leaves [[$pin getNet] getName] "[[$pin getInst] getName]/CLK"
}
set skew_buffer 0
dict for {leaf pins} $leaves {
  for {set stage 0} {$stage < $::env(ISSUE_COUNT_SKEW_STAGES)} {incr stage} {
    set clock_buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pins] \
      -buffer_name issue_count_clock_$skew_buffer -net_name issue_count_clock_$skew_buffer]
    [[[$block findInst [get_full_name $clock_buffer]] findITerm Y] getNet] setSigType CLOCK
    incr skew_buffer
  }
}
utl::info FLW 935 "issue count registers: [llength $count_pins] registers, $skew_buffer clock buffers taken in"

# The header clock gate takes the SLVT cell
# A gate's clock pin stands above its gated tree, about 225 ps before the
# mean at SS, while an enable from a port counts from the mean, and the RVT
# gate's own setup takes about 70 ps of what is left. On layout top-final-k1
# (the bank of commit a3a6ac8) hdr_valid into the header gate read -7.2 ps
# at SS. A buffer in front of the gate's clock (layout k4) put the header
# registers 41.9 ps after the mean at SS, over the 37 ps that port registers
# may lie from it. The SLVT gate sets up in about 50 ps and passes the clock
# a few ps sooner. Taken for all four gates enabled from ports (layout k5),
# it also moved the through-bus stage's registers earlier and left that
# stage's inputs at +4.0 ps of setup, so SLVT_CLOCK_GATES names the header
# gate alone. Each named gate must have its enable from an input port.
proc reaches_input_port { iterm depth } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return 1
    }
  }
  if { $depth == 0 } {
    return 0
  }
  foreach driver [$net getITerms] {
    if { ![$driver isOutputSignal] || [[[$driver getInst] getMaster] isSequential] } {
      continue
    }
    foreach input [[$driver getInst] getITerms] {
      if { [$input isInputSignal] && [reaches_input_port $input [expr {$depth - 1}]] } {
        return 1
      }
    }
  }
  return 0
}
set fast_gate [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
foreach name $::env(SLVT_CLOCK_GATES) {
  set gate [$block findInst $name]
  if { $gate eq "NULL" || [[$gate getMaster] getName] ne "ICGx1_ASAP7_75t_R" } {
    utl::error FLW 938 "no RVT clock gate $name"
  }
  if { ![reaches_input_port [$gate findITerm ENA] 4] } {
    utl::error FLW 938 "clock gate $name has no enable from an input port"
  }
  $gate swapMaster $fast_gate
  utl::info FLW 939 "clock gate $name now SLVT"
}

# The shift enable's buffer tree, built with the scan chains, is kept as built
# Scan enable is held in the functional mode, so its paths have slack to spare, and the
# repair at global routing resized its buffers down to BUFx2: sign-off then read 51 enable
# pins at 336 ps of slew at SS, against 320.
set kept 0
foreach inst [$block getInsts] {
  if { [string match {scan_en*_buffer} [$inst getName]] } {
    $inst setDoNotTouch 1
    incr kept
  }
}
if { $kept == 0 } {
  utl::error FLW 936 "no buffer of the shift enable's tree found"
}
utl::info FLW 937 "shift enable tree: $kept buffers kept from resizing"

# Setup and hold repair behind the tree, at both corners
source [file join [file dirname [info script]] .. common tree_repair.tcl]

# Hold on rst_n to hdr_ready, port to port
# The pin's reset reaches the gate in front of hdr_ready with no register between, and both
# ports may change at the clock edge (minimum delays of 0), so the gate's path needs delay of its
# own. The repair leaves a path from port to port alone: flat timing read it 5.3 ps short at FF.
# Delay cells go in front of the gate's input from rst_n until the fast corner has 25 ps over in
# this session. With both corners loaded, the session reads the ports' reference arrival
# differently from a session of one corner: at 12.2 ps here, flat timing read the routed path
# 0.8 ps short. The repair at global routing took an unprotected delay cell out again, so the
# cells are kept from it.
proc port_hold_slack { from to } {
  set worst ""
  foreach path [find_timing_paths -from [get_ports $from] -to [get_ports $to] -path_delay min -corner fast] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "" } {
    utl::error FLW 930 "no timed path from $from to $to at the fast corner"
  }
  return $worst
}
proc reaches_port { net port } {
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq $port } {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set ready_gate [[driver_through_buffers [[$block findBTerm hdr_ready] getNet]] getInst]
set pin_input ""
foreach input [$ready_gate getITerms] {
  if { [$input isInputSignal] && [$input getNet] ne "NULL" && [reaches_port [$input getNet] rst_n] } {
    set pin_input $input
  }
}
if { $pin_input eq "" } {
  utl::error FLW 931 "[$ready_gate getName] has no input from rst_n"
}
# Slack is in the libraries' unit, ps.
set target 25.0
set slack [port_hold_slack rst_n hdr_ready]
set count 0
while { $slack < $target } {
  if { $count == 4 } {
    utl::error FLW 932 [format "rst_n to hdr_ready still %.1f ps short of hold after four delay cells" \
      [expr {$target - $slack}]]
  }
  set pin_name "[$ready_gate getName]/[[$pin_input getMTerm] getName]"
  set delay_cell [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins $pin_name] \
    -location [lmap value [$ready_gate getLocation] { expr {$value / double($dbu)} }] \
    -buffer_name hdr_ready_pin_hold_$count -net_name hdr_ready_pin_hold_$count]
  # Kept through the later repairs, which otherwise take delay cells out as buffers. The
  # buffer's name gets a number appended, so it is found by what the command returns.
  [$block findInst [get_full_name $delay_cell]] setDoNotTouch 1
  incr count
  estimate_parasitics -placement
  set slack [port_hold_slack rst_n hdr_ready]
  utl::info FLW 933 [format "rst_n to hdr_ready hold at the fast corner %.1f ps after %d delay cells" \
    $slack $count]
}
if { $count > 0 } {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
