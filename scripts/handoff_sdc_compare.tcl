# Compares the slack figures of the standalone hand-off constraints with
# those of the project's constraints, one mode and corner a session
#
# Arguments: the figures folder, the folder of the standalone SDCs, the
# tolerance in ps, and the sets (LEVEL_MODE_CORNER) to compare. Each set has
# SET_project.txt and SET_standalone.txt in the figures folder, and SET.sdc
# in the SDC folder. Prints a PASS or FAIL line for each figure and exits 1
# on any FAIL; a missing, empty or unparsed file is a FAIL.

lassign $argv figures_dir sdc_dir tolerance
set sets [lrange $argv 3 end]
set failed 0
set passed 0

proc verdict { ok text } {
  global failed passed
  if { $ok } {
    incr passed
    puts "PASS $text"
  } else {
    incr failed
    puts "FAIL $text"
  }
}

proc read_figures { file } {
  if { ![file isfile $file] || [file size $file] == 0 } {
    return -code error "missing $file"
  }
  set source [open $file]
  set lines [split [string trim [read $source]] "\n"]
  close $source
  set figures {}
  foreach line $lines {
    if { [regexp {^(\w+) (setup|hold) (-?[0-9]+\.[0-9]+|none)$} $line -> group check value] } {
      dict set figures "$group $check" $value
    } elseif { [regexp {^(setup|hold) (-?[0-9]+\.[0-9]+)$} $line -> check value] } {
      dict set figures "design $check" $value
    } else {
      return -code error "unparsed line in $file: $line"
    }
  }
  foreach key {{design setup} {design hold}} {
    if { ![dict exists $figures $key] } {
      return -code error "no $key slack in $file"
    }
  }
  return $figures
}

if { ![string is double -strict $tolerance] || [llength $sets] == 0 } {
  verdict 0 "usage: handoff_sdc_compare.tcl FIGURES_DIR SDC_DIR TOLERANCE_PS SET..."
  exit 1
}

foreach set $sets {
  # The standalone SDC sources nothing and names no reference pin.
  set sdc [file join $sdc_dir $set.sdc]
  if { ![file isfile $sdc] || [file size $sdc] == 0 } {
    verdict 0 "$set standalone SDC: missing $sdc"
    continue
  }
  set source [open $sdc]
  set text [read $source]
  close $source
  set found [regexp -all -inline -line {^\s*(?:source\s.*|.*at_mean_arrival.*|.*-reference_pin.*|.*\$outside.*)$} $text]
  verdict [expr {[llength $found] == 0}] "$set standalone SDC stands alone[expr {[llength $found] ? ": [lindex $found 0]" : ""}]"

  set problem ""
  foreach kind {project standalone} {
    if { [catch { read_figures [file join $figures_dir ${set}_$kind.txt] } $kind] } {
      set problem [set $kind]
    }
  }
  if { $problem eq "" && [lsort [dict keys $project]] ne [lsort [dict keys $standalone]] } {
    set problem "the two sessions report different port groups"
  }
  if { $problem ne "" } {
    verdict 0 "$set figures: $problem"
    continue
  }
  dict for {key value} $project {
    set other [dict get $standalone $key]
    if { $value eq "none" || $other eq "none" } {
      verdict [expr {$value eq $other}] "$set $key slack: project $value, standalone $other (no path)"
      continue
    }
    set difference [expr {$other - $value}]
    verdict [expr {abs($difference) <= $tolerance}] [format "%s %s slack: project %.3f ps, standalone %.3f ps, difference %+.3f ps (tolerance %s)" \
      $set $key $value $other $difference $tolerance]
  }
}
puts "handoff_sdc: $passed passed, $failed failed"
exit [expr {$failed > 0}]
