# Hold ECO on the routed top, after detailed routing and before fill
# The repair at global routing keeps its hold margin on the global routes, and detailed routing
# then takes a few ps from a few endpoints (layout top-final-f2: with 12 ps kept at global
# routing, the through-bus valid input was 1.5 ps short of hold at FF in sign-off's check). Here the routed wires are
# extracted, each register input short of the target at the fast corner gets delay cells in
# front of it as long as its setup at the slow corner keeps its margin, and only the nets that
# changed are routed again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target $::env(ECO_HOLD_TARGET)
set keep $::env(ECO_SETUP_KEEP)
set delay_master HB1xp67_ASAP7_75t_R
# One delay cell adds about 11 ps at FF (rst_n to hdr_ready, commit 8284d7d) and about 34 ps at
# SS: two of them took 31.7 and 34.8 ps on u_stat_queue.count[1] (layout top-final-13g), where
# the 22 ps assumed before let them take its setup from the 25 ps kept to -15.9 ps.
set step_fast 11.0
set step_slow 34.0
# Before an SRAM pin (about 5 fF) the same cell adds about 31 ps at FF and 85 ps at SS (context
# map address pins, first 1.4 build of the top), where the register steps cost one such pin
# 50 ps of setup below the margin kept.
set step_fast_macro 31.0
set step_slow_macro 85.0
set most $::env(ECO_HOLD_MOST)

# Timing on the routed wires, with the port budgets from this tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
# The wires are extracted as for sign-off: the layout is written as DEF and extracted in
# OpenROAD with the kit's via resistances (scripts/flat_timing_spef.tcl), and the SPEF is read
# for both corners. The router's own extractor reads the clock trunk about 9% lighter.
set ::eco_spef_script [file normalize [file join [file dirname [info script]] .. .. scripts flat_timing_spef.tcl]]
proc eco_extract {} {
  set work [file join $::env(RESULTS_DIR) eco]
  file mkdir $work
  set def [file join $work routed.def]
  write_def $def
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  exec env SPEF_DEF=$def SPEF_LEFS=$lefs SPEF_DIR=$work SPEF_NAME=routed SPEF_CORNERS=all \
    PLATFORM_DIR=$::env(PLATFORM_DIR) {*}$::env(ECO_EXTRACT_RUN) $::eco_spef_script \
    > [file join $work extract.log] 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $work routed_all.spef]
  }
}
eco_extract

proc worst_slack_at { pin delay corner } {
  set worst ""
  foreach path [find_timing_paths -to $pin -path_delay $delay -corner $corner] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Setup recovery: hold buffers in excess on setup paths
# Hold repair at global routing can leave one branch of a fan-in with far more delay than its
# endpoint needs, while another branch sets the endpoint's hold: on layout top-final-13a the
# hdr_valid paths into u_admission.pending read -14.9 ps of setup at SS through five hold
# buffers on one branch, with +39.8 ps of hold at FF on another. Each endpoint short of
# ECO_SETUP_TARGET at SS loses hold buffers from its worst setup path, one at a time, as long as
# every path through the buffer keeps ECO_RECOVER_HOLD at FF after losing the buffer's delay.
proc hold_buffers_on { path } {
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if { [string match hold*/Y $name] } {
      lappend found [file dirname $name]
    }
  }
  return $found
}

proc fast_delay { inst } {
  set paths [find_timing_paths -through [get_pins $inst/Y] -path_delay min -corner fast]
  if { [llength $paths] == 0 } {
    return ""
  }
  set path [lindex $paths 0]
  set in ""
  set out ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if { $name eq "$inst/A" } {
      set in [get_property $point arrival]
    } elseif { $name eq "$inst/Y" } {
      set out [get_property $point arrival]
    }
  }
  if { $in eq "" || $out eq "" } {
    return ""
  }
  return [list [get_property $path slack] [expr {$out - $in}]]
}

set recover $::env(ECO_SETUP_TARGET)
set recover_hold $::env(ECO_RECOVER_HOLD)
set removed_buffers {}
set touched_nets {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $recover] {
  set endpoint [get_property $path endpoint]
  for { set round 0 } { $round < 8 } { incr round } {
    set worst [lindex [find_timing_paths -to $endpoint -path_delay max -corner slow] 0]
    if { $worst eq "" || [get_property $worst slack] >= $recover } {
      break
    }
    set taken ""
    foreach name [hold_buffers_on $worst] {
      set inst [$block findInst $name]
      set output [$inst findITerm Y]
      if { [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] != 2 } {
        continue
      }
      set timing [fast_delay $name]
      if { $timing eq "" } {
        continue
      }
      lassign $timing hold delay
      if { $hold - $delay >= $recover_hold } {
        set taken $name
        break
      }
    }
    if { $taken eq "" } {
      break
    }
    # The net that survives is found after the removal through the buffer's one load.
    foreach iterm [[[[$block findInst $taken] findITerm Y] getNet] getITerms] {
      if { [$iterm getInst] ne [$block findInst $taken] } {
        set load [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
    remove_buffers $taken
    lappend removed_buffers $taken
    lappend touched_nets $load
  }
}
utl::info FLW 946 [format "setup recovery: %d hold buffers taken out, setup at SS now %.1f ps" \
  [llength $removed_buffers] [sta::worst_slack -max -corner slow]]

# Register inputs and output ports short of the target
set short {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $target] {
  set pin [get_property $path endpoint]
  if { [get_property $pin is_port] } {
    # An output port takes its delay cells in front of the buffer that drives it alone.
    set bterm [$block findBTerm [get_full_name $pin]]
    set net [$bterm getNet]
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if { [llength [$net getITerms]] != 1 || $driver eq "" } {
      continue
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if { [llength $inputs] != 1 } {
      continue
    }
    set input [lindex $inputs 0]
    lappend short [list [[$input getInst] getName]/[[$input getMTerm] getName] [get_property $path slack] \
      [get_ports [get_full_name $pin]]]
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if { $inst eq "NULL" || ![[$inst getMaster] isSequential] } {
    continue
  }
  lappend short [list [get_full_name $pin] [get_property $path slack] $pin]
}
# Scan enable inputs short of the target in the shift mode
# The flow's constraints hold scan_en at 0, so no repair ever sees its paths, and the shift
# mode times it as an input from the ports' reference. On layout top-final-k1 a scan flop
# behind the header's clock gate, clocked 74 ps after the mean at FF, read -10.1 ps of hold
# in flat timing. Here the case analysis is lifted
# for a moment and scan_en takes the shift mode's minimum of 0 against the same reference.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
set enable_short 0
foreach path [find_timing_paths -path_delay min -corner fast -through [get_ports scan_en] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $target] {
  set pin [get_property $path endpoint]
  if { [get_property $pin is_port] } {
    continue
  }
  lappend short [list [get_full_name $pin] [get_property $path slack] $pin shift]
  incr enable_short
}
set_case_analysis 0 [get_ports scan_en]
utl::info FLW 945 [format "hold ECO: %d scan enable inputs under %.1f ps at FF in the shift mode" \
  $enable_short $target]

set worst_before [sta::worst_slack -min -corner fast]
utl::info FLW 940 [format "hold ECO: %d endpoints under %.1f ps at FF, worst %.1f ps" \
  [llength $short] $target $worst_before]

global_route -start_incremental
set added {}
set skipped 0
# A pin on an endpoint's shortest path, nearest the endpoint, whose own setup at SS allows the
# given delay cells. Where the short and long paths to a register split, a pin on the short
# branch can take the cells that the register's own input cannot.
proc hold_side_pin { endpoint cells step keep } {
  set path [lindex [find_timing_paths -to $endpoint -path_delay min -corner fast] 0]
  foreach point [lrange [lreverse [get_property $path points]] 1 end] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] || [get_property $pin direction] ne "input" } {
      continue
    }
    set worst [lindex [find_timing_paths -through $pin -path_delay max -corner slow] 0]
    if { $worst eq "" } {
      continue
    }
    if { [get_property $worst slack] - $cells * $step >= $keep } {
      return [get_full_name $pin]
    }
  }
  return ""
}

# Delay cells in front of one pin, placed at the pin rather than at its cell's origin. An SRAM's
# origin lies up to 40 um from its pins, and that wire made one delay cell 134 ps slow at SS.
proc add_delay_cells { block master pin_name count first } {
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$block findITerm $pin_name] getAvgXY] found pin_x pin_y
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  set cells {}
  for { set i 0 } { $i < $count } { incr i } {
    set name eco_hold_[expr {$first + $i}]
    set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $pin_name] \
      -location $location -buffer_name $name -net_name $name]
    # The command appends a number to the name, so the cell is found by what it returns.
    lappend cells [$block findInst [get_full_name $cell]]
  }
  return $cells
}

set side 0
foreach entry $short {
  lassign $entry pin_name slack endpoint mode
  set to_port [expr {[string first / [get_full_name $endpoint]] < 0}]
  # Cells on a short branch may already have served this endpoint. Scan enable inputs keep the
  # slack of the shift mode.
  if { $mode ne "shift" } {
    set now [worst_slack_at $endpoint min fast]
    if { $now ne "" } {
      set slack $now
    }
    if { $slack >= $target } {
      continue
    }
  }
  set setup [worst_slack_at $endpoint max slow]
  set fast $step_fast
  set slow $step_slow
  set macro [[[[$block findITerm $pin_name] getInst] getMaster] isBlock]
  if { $macro } {
    set fast $step_fast_macro
    set slow $step_slow_macro
  }
  set want [expr {min($most, int(ceil(($target - $slack) / $fast)))}]
  set count $want
  while { $count > 0 && $setup ne "" && $setup - $count * $slow < $keep } {
    incr count -1
  }
  if { $count > 0 } {
    lappend added {*}[add_delay_cells $block $delay_master $pin_name $count [llength $added]]
  }
  # What the endpoint's setup can't take goes on the short branches of its path, one branch a
  # round, since the next shortest path then takes over. On layout top-14d the ECO could give
  # u_result_queue.read_index[3] one cell of the four it needed, and hold stayed at -1.4 ps at
  # FF, while a pin on the short branch had 96 ps of setup.
  set rounds 0
  while { $count < $want && $rounds < 4 && !$macro && !$to_port && $mode ne "shift" } {
    set slack [worst_slack_at $endpoint min fast]
    if { $slack >= $target } {
      break
    }
    set need [expr {min($most, int(ceil(($target - $slack) / $fast)))}]
    set branch [hold_side_pin $endpoint $need $slow $keep]
    if { $branch eq "" } {
      break
    }
    lappend added {*}[add_delay_cells $block $delay_master $branch $need [llength $added]]
    incr rounds
  }
  if { $rounds > 0 } {
    incr side
  } elseif { $count == 0 } {
    incr skipped
    utl::warn FLW 941 [format "hold ECO: %s left at %.1f ps, setup %.1f ps at SS" $pin_name $slack $setup]
  }
}
utl::info FLW 942 [format "hold ECO: %d delay cells before %d endpoints, %d left for setup" \
  [llength $added] [expr {[llength $short] - $skipped}] $skipped]
utl::info FLW 947 "hold ECO: $side endpoints took their delay cells on the short branch of their path"

if { [llength $added] > 0 || [llength $removed_buffers] > 0 } {
  # Room for the delay cells: the decap and filler cells under and beside each are taken out
  # (the fill stage closes the gaps again), and only the new cells are legalized.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  # The window spans 4 um each side in the cell's row and the rows above and below it, so
  # that a delay cell beside a dense register group still finds room near its load.
  set reach [expr {round(4.0 * $dbu)}]
  set windows [dict create]
  foreach inst $added {
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    foreach near [list [expr {$row - 1}] $row [expr {$row + 1}]] {
      dict lappend windows $near [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
    }
  }
  set removed 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]] } {
      continue
    }
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    if { ![dict exists $windows $row] } {
      continue
    }
    foreach window [dict get $windows $row] {
      lassign $window x1 x2
      if { [$box xMax] > $x1 && [$box xMin] < $x2 } {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  set new [dict create]
  foreach inst $added {
    dict set new [$inst getName] 1
  }
  set kept {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  utl::info FLW 943 "hold ECO: $removed decap and filler cells taken out for the delay cells"

  # The nets whose pins changed are routed again.
  set nets [dict create]
  foreach load $touched_nets {
    lassign $load inst_name term_name
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set nets [$net getName] $net
    }
  }
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args

  eco_extract
  utl::info FLW 944 [format "hold ECO: worst hold at FF %.1f ps before, %.1f ps after; setup at SS %.1f ps" \
    $worst_before [sta::worst_slack -min -corner fast] [sta::worst_slack -max -corner slow]]
} else {
  global_route -end_incremental
}
