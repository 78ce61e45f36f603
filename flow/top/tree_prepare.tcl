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
