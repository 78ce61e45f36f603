# Die and core from the bank outline
source [file join [file dirname [info script]] geometry.tcl]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
# Rows only in the spine, so the bank columns and their channels stay plain
set ::env(CORE_AREA) [list $spine_west 1.08 $spine_east [expr {$die_height - 1.08}]]
utl::info FLW 900 "Die $die_width x $die_height um, spine [expr {$spine_east - $spine_west}] um, channels $channel um"
