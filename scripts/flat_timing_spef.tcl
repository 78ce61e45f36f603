# Parasitics of a level's routed layout, one SPEF a corner
# The layout is read from its DEF and extracted in OpenROAD, as the sign-off
# command's own parasitics are. The router's own extractor was seen to give
# the top's clock trunk nets on M6 and M7 about 9% less capacitance than
# that (layout top-final-e), which read 8.7 ps more setup slack on the worst
# path than sign-off's check.
foreach lef $::env(SPEF_LEFS) {
  read_lef $lef
}
read_def $::env(SPEF_DEF)

# The technology LEF has no via resistance; the kit's values are those that
# its setRC.tcl gives for estimates (in kilohms), set here on the cut layers.
set source [open [file join $::env(PLATFORM_DIR) setRC.tcl]]
set text [read $source]
close $source
set cuts 0
foreach {line via kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  set layer [[ord::get_db_tech] findLayer $via]
  if { $layer eq "NULL" } {
    error "setRC.tcl names the cut layer $via, which the technology does not have"
  }
  $layer setResistance [expr {$kilohms * 1000.0}]
  incr cuts
}
if { $cuts == 0 } {
  error "no via resistance found in setRC.tcl"
}
puts "via resistance set on $cuts cut layers"

# The kit's rules hold a single model, so every corner gets the same
# extraction under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
foreach corner $::env(SPEF_CORNERS) {
  write_spef [file join $::env(SPEF_DIR) $::env(SPEF_NAME)_$corner.spef]
}
