# Placement regions released
# Clock buffers join no group, and a region keeps every cell outside its group
# out, so the leaf buffers of the bank port registers would land beside the
# strips instead of among their flops. Legalization keeps the guided cells
# where placement put them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Clock wires
# The platform prices clock wires at 51 ohm/um. The trunk down the spine and
# the taps run on M5, which has 19.
set_wire_rc -clock -layer M5

# Context maps off the tree
# The tree builder would put the four map SRAMs on one macro tree with the
# banks, balanced against the banks' insertion delay and so clocked far from
# the header and hash registers around them. They leave the clock net here and
# join the leaf of the nearest register on the same net after the tree is
# built. Most registers sit behind clock gates, so that net's own registers are
# noted now, while they still share it.
set ::context_map_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_256x32" } {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set flops {}
    foreach sink [$net getITerms] {
      if { [string match SDFH* [[[$sink getInst] getMaster] getName]] } {
        lappend flops [[$sink getInst] getName]
      }
    }
    lappend ::context_map_clocks [list [$inst getName] $flops]
    $pin disconnect
  }
}
utl::info FLW 910 "Clock pins of [llength $::context_map_clocks] context maps taken off the tree"

# Buffer spacing of least latency
# On this floorplan the tree builder's latency swings by up to 160 ps with the spacing of its
# buffers (585 ps at SS with its own choice, 544 at 120 um, 706 at 100 um on one placement),
# and every port path pays about a tenth of it in derated clock arrival. Each spacing is tried
# and taken back; the tree is then built with the one whose registers see the clock earliest.
proc latest_register_clock {} {
  with_output_to_variable text { report_clock_latency -scenes slow -digits 1 }
  regexp {([0-9.]+)\s+([0-9.]+)\s+latency} $text -> early late
  return $late
}
set_dont_use $::env(DONT_USE_CELLS)
set chosen ""
set least ""
foreach spacing {{} 100 110 120 130 140 150 160 170 180 200} {
  set args $::env(CTS_ARGS)
  if { $spacing ne "" } {
    lappend args -distance_between_buffers $spacing
  }
  begin_trial
  clock_tree_synthesis {*}$args
  estimate_parasitics -placement
  set latency [latest_register_clock]
  end_trial -undo
  utl::info FLW 914 "Buffers [expr {$spacing eq "" ? "at the tree builder's spacing" : "every $spacing um"}]: latest register clock $latency ps at SS"
  if { $least eq "" || $latency < $least } {
    set least $latency
    set chosen $args
  }
}
set ::env(CTS_ARGS) $chosen
