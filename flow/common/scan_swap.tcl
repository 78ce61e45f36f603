# Scan flops in place of the plain ones
# Each DFFHQN becomes the SDFH of the same size and threshold under the same name, so registers
# still pair by name with the RTL. The shift enable joins every SE pin; SI is stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set shift_enable [[$block findBTerm scan_en] getNet]

set plain {}
set others {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} $name]} {
    lappend plain $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    lappend others $name
  }
}
if {[llength $others]} {
  utl::error FLW 811 "Flops without an SDFH twin: [lsort -unique $others]"
}

foreach inst $plain {
  regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size threshold
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$threshold] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $shift_enable
}

puts "Scan flops: [llength $plain]"
