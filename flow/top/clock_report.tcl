# Clock arrival at each bank's registers against the spine registers beside it
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] layer_rc.tcl]
if { $::env(PARASITICS) eq "extracted" } {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -$::env(PARASITICS)
}

# Insertion delay inside the bank, by clock slew at its pin
# The bank's view gives it as max_clock_tree_path, rising, indexed by slew.
proc insertion_table { lib_file } {
  set source [open $lib_file]
  set text [read $source]
  close $source
  set clock_pin [string first {pin("clk")} $text]
  set arc [string first {timing_type : max_clock_tree_path} $text $clock_pin]
  regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
  regexp $pattern $text -> index
  return [list [split $index ,] [split $values ,]]
}

proc interpolate { table x } {
  lassign $table index values
  for { set i 1 } { $i < [llength $index] - 1 && $x > [lindex $index $i] } { incr i } {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc mean_arrival { pin corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

set block [ord::get_db_block]
foreach corner {slow fast} {
  set table [insertion_table [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) *mpls_bank_*]]

  # Mean over all registers of the spine
  set times {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set time [mean_arrival $pin $corner]
    if { $time ne "" } {
      lappend times $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%s spine registers: mean %.1f, min %.1f, max %.1f ps (%d)" $corner $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]

  # Each bank against its own port registers and against the mean
  set worst 0.0
  foreach inst [lsort -dictionary [lmap bank [get_cells -filter "ref_name == mpls_bank" *] { get_full_name $bank }]] {
    set clock_pin [get_pins $inst/clk]
    set pin_time [mean_arrival $clock_pin $corner]
    set slew [get_property $clock_pin slew_max]
    set inside [interpolate $table $slew]
    set bank_time [expr {$pin_time + $inside}]
    regexp {^bank\D*([0-9]+)} $inst -> index
    set port_times {}
    set registers [get_cells -filter "ref_name =~ SDFH*" "bank\\\[$index\\\].u_port.*"]
    foreach pin [get_pins -of_objects $registers -filter "is_clock"] {
      set time [mean_arrival $pin $corner]
      if { $time ne "" } {
        lappend port_times $time
      }
    }
    set port_mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
    set port_low [tcl::mathfunc::min {*}$port_times]
    set port_high [tcl::mathfunc::max {*}$port_times]
    set spread [expr {max(abs($bank_time - $port_low), abs($bank_time - $port_high))}]
    set worst [expr {max($worst, $spread)}]
    puts [format "%s %s: clock pin %.1f ps (slew %.1f), inside %.1f, registers %.1f; port registers %.1f to %.1f (mean %.1f); bank to port registers within %.1f, to the spine mean %+.1f ps" \
      $corner $inst $pin_time $slew $inside $bank_time $port_low $port_high $port_mean $spread \
      [expr {$bank_time - $mean}]]
  }
  puts [format "%s banks and their port registers within %.1f ps" $corner $worst]
  report_clock_skew -scenes $corner -include_internal_latency -digits 1
  report_clock_skew -hold -scenes $corner -include_internal_latency -digits 1
}
