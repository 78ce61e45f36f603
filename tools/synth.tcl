# Synthesis of one level for ASAP7 at the slow corner
set top $::env(SYNTH_TOP)
set output $::env(SYNTH_OUTPUT)
set platform $::env(PLATFORM_DIR)
file mkdir $output $output/reports

set_thread_count $::env(SYNTH_THREADS)

# Libraries
foreach vt {L R SL} {
  set prefix $platform/lib/NLDM/asap7sc7p5t
  read_liberty ${prefix}_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty ${prefix}_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty ${prefix}_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty ${prefix}_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty ${prefix}_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro $::env(SYNTH_MACRO_LIBS) {
  read_liberty $macro
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACRO_LEFS) {
  read_lef $macro
}
flow_source $platform/setRC.tcl

# Cells
# Flops without a scan twin are barred, so that every register can later become an SDFH.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n
set_design_rules -same_polarity

# Sources, with the macros of the build's design description
set defines {}
foreach define $::env(SYNTH_DEFINES) {
  lappend defines -D $define
}
read_slang -top $top {*}$defines {*}$::env(SYNTH_SOURCES)
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
foreach module $::env(SYNTH_KEEP_MODULES) {
  set_keep_hierarchy -in_place $module
}

# Constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $output/stages

# Netlist and reports
write_netlist -flat -paths $output/$top.v
write_register_record $output/$top.registers.tsv
report_results > $output/reports/results.txt
report_cell_usage > $output/reports/cell_usage.txt
report_design_area > $output/reports/area.txt
report_checks -path_count 20 > $output/reports/paths.txt
report_wns > $output/reports/wns.txt
report_tns > $output/reports/tns.txt

# Cell count and threshold mix
set counts [dict create L 0 R 0 SL 0]
set cells 0
set macros 0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    incr macros
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr counts $vt
  }
}
set summary [open $output/reports/cells.txt w]
puts $summary "cells $cells"
puts $summary "macros $macros"
dict for {vt count} $counts {
  puts $summary [format "%s %d %.1f%%" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $summary

# Constraints for layout
set in [open $::env(SYNTH_SDC)]
set text [read $in]
close $in
set out [open $output/$top.sdc w]
puts -nonewline $out [netlist_names $text]
close $out
