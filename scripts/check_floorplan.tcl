# Floorplan, pin, Vt and scan rules on a placed DEF
#
# Environment: LEVEL (mpls_bank, mpls_lookup or mpls_lookup_4banks), DEF, LEFS (technology LEF
# first), MAX_ROUTING_LAYER, HALO_UM.

source [file join [file dirname [info script]] vt_share.tcl]

set level $::env(LEVEL)
set passed 0
set failed 0

proc verdict {ok name text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $text"
  } else {
    incr failed
    puts "FAIL $name: $text"
  }
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {double([$die dx]) / $dbu}]
set die_h [expr {double([$die dy]) / $dbu}]

# Instance classes
set macros {}
set banks {}
set cell_area 0.0
set scan_flops {}
set spare_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    if {$name eq "mpls_bank"} {
      lappend banks $inst
    }
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  if {[string match "FILLER*" $name] || [string match "DECAP*" $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[string match "SDF*" $name] && [string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
  } elseif {[string match "SDF*" $name]} {
    lappend scan_flops $inst
  } elseif {[string match "DFF*" $name] || [string match "DHL*" $name] || [string match "DLL*" $name]} {
    lappend plain_flops $inst
  }
}

# Utilization over the core, taps and macros included
set rows [$block getRows]
set core_area 0.0
set core_xmin 1e12
set core_ymin 1e12
set core_xmax -1e12
set core_ymax -1e12
foreach row $rows {
  set box [$row getBBox]
  set core_xmin [expr {min($core_xmin, [$box xMin])}]
  set core_ymin [expr {min($core_ymin, [$box yMin])}]
  set core_xmax [expr {max($core_xmax, [$box xMax])}]
  set core_ymax [expr {max($core_ymax, [$box yMax])}]
}
set core_area [expr {double($core_xmax - $core_xmin) * ($core_ymax - $core_ymin) / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$level eq "mpls_bank"} {
  verdict [expr {abs($utilization - 62.0) <= 2.0}] utilization \
    [format "%.1f%% of the core (target 62%% +- 2)" $utilization]
} else {
  puts [format "INFO utilization: %.1f%% of the core" $utilization]
}

# SLVT share
lassign [slvt_count $block] cells slvt
if {$cells == 0} {
  verdict 0 slvt_share "no standard cells found"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  verdict [expr {$share <= 28.0}] slvt_share [format "%.1f%% of %d cells (limit 28%%)" $share $cells]
}

# Keep-outs around macros
set halo [expr {round($::env(HALO_UM) * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set xmin [expr {[$box xMin] - $halo}]
  set ymin [expr {[$box yMin] - $halo}]
  set xmax [expr {[$box xMax] + $halo}]
  set ymax [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set type [[$inst getMaster] getType]
    if {$type eq "CORE_WELLTAP" || $type eq "ENDCAP_PRE"} {
      continue
    }
    set cb [$inst getBBox]
    if {[$cb xMax] > $xmin && [$cb xMin] < $xmax && [$cb yMax] > $ymin && [$cb yMin] < $ymax} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] keepouts "$intruders cells inside a macro halo of $::env(HALO_UM) um"

# Macro orientation
proc orient_of {inst} {
  return [$inst getOrient]
}
if {$level eq "mpls_bank"} {
  set columns {}
  foreach macro $macros {
    lappend columns [list [[$macro getBBox] xMin] [$macro getOrient] [$macro getName]]
  }
  set xs [lsort -unique -integer [lmap column $columns {lindex $column 0}]]
  set ok [expr {[llength $macros] == 8 && [llength $xs] == 4}]
  set wrong {}
  foreach column $columns {
    lassign $column x orient name
    set index [lsearch $xs $x]
    set want [expr {$index % 2 == 0 ? "MY" : "R0"}]
    if {$orient ne $want} {
      lappend wrong "$name $orient (want $want)"
      set ok 0
    }
  }
  verdict $ok macro_orientation "[llength $macros] SRAMs in [llength $xs] columns, misoriented: [llength $wrong] $wrong"
} else {
  set mid [expr {[$die xMin] + [$die dx] / 2}]
  set wrong {}
  foreach bank $banks {
    set west [expr {[[$bank getBBox] xMax] <= $mid}]
    set want [expr {$west ? "MY" : "R0"}]
    if {[$bank getOrient] ne $want} {
      lappend wrong "[$bank getName] [$bank getOrient] (want $want)"
    }
  }
  verdict [expr {[llength $banks] >= 4 && [llength $wrong] == 0}] macro_orientation \
    "[llength $banks] banks, misoriented: [llength $wrong] $wrong"

  # Channels between banks in one column
  set worst 0.0
  foreach side {west east} {
    set column {}
    foreach bank $banks {
      set west [expr {[[$bank getBBox] xMax] <= $mid}]
      if {($side eq "west") == $west} {
        lappend column [list [[$bank getBBox] yMin] [[$bank getBBox] yMax]]
      }
    }
    set column [lsort -integer -index 0 $column]
    for {set i 1} {$i < [llength $column]} {incr i} {
      set gap [expr {double([lindex $column $i 0] - [lindex $column [expr {$i - 1}] 1]) / $dbu}]
      set worst [expr {max($worst, $gap)}]
    }
  }
  verdict [expr {$worst <= 12.0}] channels [format "widest channel between banks %.2f um (limit 12)" $worst]

  # Outline: eight banks 1.7 times taller than wide, the derivative as wide
  # with two pairs of banks
  if {$level eq "mpls_lookup"} {
    set aspect [expr {$die_h / $die_w}]
    verdict [expr {[llength $banks] == 8 && $aspect >= 1.6 && $aspect <= 1.8}] aspect \
      [format "%.2f (%.1f x %.1f um, about 1.7), %d banks" $aspect $die_w $die_h [llength $banks]]
  } else {
    verdict [expr {[llength $banks] == 4 && abs($die_w - 440.64) < 0.001 && abs($die_h - 374.76) < 0.001}] outline \
      [format "%.3f x %.3f um (want 440.640 x 374.760), %d banks (want 4)" $die_w $die_h [llength $banks]]
  }
}

# Pin sides and layers
proc pin_side {bpin die} {
  set box [lindex [$bpin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    [list west [expr {$x - [$die xMin]}]] \
    [list east [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] \
    [list north [expr {[$die yMax] - $y}]]]
  return [lindex [lsort -integer -index 1 $distances] 0 0]
}
proc pin_layer {bpin} {
  return [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
}

if {$level eq "mpls_bank"} {
  set rules {{* west {M4 M6}}}
} else {
  set rules {
    {hdr_* north {}} {pkt_in_* north {}} {clk north {}} {rst_n north {}}
    {scan_en north {}} {scan_in* north {}}
    {res_* south {}} {stat_* south {}} {pkt_out_* south {}} {scan_out* south {}}
  }
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  incr pins
  foreach rule $rules {
    lassign $rule pattern side layers
    if {[string match $pattern $name]} {
      set got [pin_side [lindex $bpins 0] $die]
      set layer [pin_layer [lindex $bpins 0]]
      if {$got ne $side || ([llength $layers] > 0 && $layer ni $layers)} {
        lappend misplaced "$name $got $layer"
      }
      break
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] pin_sides "$pins pins, misplaced [llength $misplaced]: [lrange $misplaced 0 9]"

if {$level ne "mpls_bank"} {
  set spine_min [expr {[$die xMax]}]
  set spine_max [expr {[$die xMin]}]
  foreach bank $banks {
    set box [$bank getBBox]
    if {[$box xMax] <= $mid} {
      set spine_min [expr {min($spine_min, [$box xMax])}]
    } else {
      set spine_max [expr {max($spine_max, [$box xMin])}]
    }
  }
  set outside 0
  foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[$box xMin] < $spine_min || [$box xMax] > $spine_max} {
      incr outside
    }
  }
  verdict [expr {$outside == 0}] pins_in_spine "$outside north or south pins outside the spine's width"
}

# Routing layers of the flow
set want_layer [expr {$level eq "mpls_bank" ? "M6" : "M7"}]
verdict [expr {$::env(MAX_ROUTING_LAYER) eq $want_layer}] routing_layers \
  "top routing layer $::env(MAX_ROUTING_LAYER) (want $want_layer)"

# Scan chains, traced from each scan input through buffers, inverters and
# the banks' own chains, which the bank's check counts
proc chain_successor {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match "SDF*" $master] && $pin eq "SI"} {
          return [list flop $inst]
        }
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          return [list block [$inst findITerm "scan_out\[$index\]"]]
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
          return [list out $bterm]
        }
      }
    }
    set frontier $next
  }
  return {}
}

set chains {}
set on_chain 0
set broken {}
foreach bterm [$block getBTerms] {
  if {![string match "scan_in*" [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ends ""
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    lassign [chain_successor $net] kind object
    if {$kind eq "flop"} {
      incr length
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "block"} {
      set net [$object getNet]
    } elseif {$kind eq "out"} {
      set ends [$object getName]
      break
    } else {
      break
    }
  }
  if {$ends eq ""} {
    lappend broken [$bterm getName]
  }
  lappend chains [list [$bterm getName] $length $ends]
  incr on_chain $length
}
set longest [expr {[llength $chains] ? [tcl::mathfunc::max {*}[lmap chain $chains {lindex $chain 1}]] : 0}]
verdict [expr {[llength $chains] > 0 && [llength $broken] == 0 && $longest <= 800}] scan_chains \
  "[llength $chains] chains, longest $longest flops (limit 800), not reaching a scan output: [llength $broken]"
verdict [expr {[llength $plain_flops] == 0 && $on_chain == [llength $scan_flops]}] scan_coverage \
  "$on_chain of [llength $scan_flops] scan flops on a chain, [llength $plain_flops] flops without scan"

# Spare flops stay off the chains, with their scan input on their cluster's tie net
set chained_spares {}
foreach flop $spare_flops {
  set net [[$flop findITerm SI] getNet]
  if {$net eq "NULL" || ![string match spare_c*_low [$net getName]]} {
    lappend chained_spares [$flop getName]
  }
}
verdict [expr {[llength $chained_spares] == 0}] spare_flops \
  "[llength $spare_flops] spare flops, [llength $chained_spares] with a scan input off their tie net"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
