# Layout pictures of a routed level: cells on their rows, macros outlined, upper routing faint
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(PICTURE_WORK)
file mkdir $work

set long_side 1500
if {[info exists ::env(PICTURE_SIZE)]} {
  set long_side $::env(PICTURE_SIZE)
}

# Cells are drawn only where they span a few pixels, so every layer is
# taken at four times the final size or more and scaled down. The viewer
# saves at most 7200 pixels on a side.
set oversample 4
set coarsest 0.0625
set largest 7200

# Display settings
# Every call to save_image sets each control it depends on, because a
# setting given to one call stays in force for the next.
set common_options [list \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Blockages false} \
  -display_option [list "Misc/Scale bar" false] \
  -display_option {Blockages/Placement false}]

set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend layers [$layer getName]
  }
}
set wire_layers {M6 V6 M7 V7 M8 V8 M9}
if {[info exists ::env(PICTURE_WIRE_LAYERS)]} {
  set wire_layers $::env(PICTURE_WIRE_LAYERS)
}
set cell_groups {
  "StdCells/Combinational" "StdCells/Sequential" "StdCells/Level shifter"
  "StdCells/Buffers/Inverters/Timing opt." "StdCells/Buffers/Inverters/Netlist"
  "StdCells/Clock tree/Buffer/Inverter" "StdCells/Clock tree/Clock gate"
  "Physical/Endcap" "Physical/Welltap" "Physical/Tie high/low" "Physical/Antenna"
  "Physical/Cover" "Physical/Bump" "Physical/Other"
}

set cell_options $common_options
set wire_options $common_options
foreach layer $layers {
  lappend cell_options -display_option [list Layers/$layer false]
  lappend wire_options -display_option [list Layers/$layer [expr {$layer in $wire_layers}]]
}
foreach group $cell_groups {
  lappend cell_options -display_option [list Instances/$group true]
  lappend wire_options -display_option [list Instances/$group false]
}
foreach options {cell_options wire_options} {
  lappend $options -display_option [list "Instances/Physical/Fill cell" false] \
    -display_option {Instances/Macro false}
}

set row_color #183526
set cell_color #f0e6d0
set wire_color #0f3040
set spare_color #ff3cc8

set region_cell_color #4a4438
set region_cell_edge #8c8068
set region_fill_color #22302a
set region_wire_color #282828
set region_mark_color #ff2020
set region_removed_color #ffd000
set region_via_color #ffffff
set region_layer_colors {
  M1 #a0a0a0 M2 #3d9bff M3 #2ee6a0 M4 #ffb03a M5 #e070ff M6 #ff70a8 M7 #a8ff50 M8 #40f0f0 M9 #c8a0ff
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Short label of a macro: the last indexed level of its name
proc macro_label {inst} {
  set label [plain_name $inst]
  foreach part [split $label .] {
    if {[string match {*\[*} $part]} {
      set label $part
    }
  }
  return $label
}

# Row area of the window, stacked rows of equal span merged into one box
proc row_boxes {} {
  set spans [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict lappend spans "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
  }
  set boxes {}
  dict for {span heights} $spans {
    lassign $span x0 x1
    set heights [lsort -integer -index 0 $heights]
    lassign [lindex $heights 0] y0 y1
    foreach height [lrange $heights 1 end] {
      lassign $height low high
      if {$low > $y1} {
        lappend boxes [list $x0 $y0 $x1 $y1]
        set y0 $low
      }
      set y1 [expr {max($y1, $high)}]
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  return $boxes
}

# Display options that show the given routing and cut layers and no instances
proc layer_options {shown} {
  set options $::common_options
  foreach group $::cell_groups {
    lappend options -display_option [list Instances/$group false]
  }
  lappend options -display_option [list "Instances/Physical/Fill cell" false] \
    -display_option {Instances/Macro false}
  foreach layer $::layers {
    lappend options -display_option [list Layers/$layer [expr {$layer in $shown}]]
  }
  return $options
}

# Cell classes drawn as logic, the rest being fill, decap, taps and the like
proc is_logic {inst} {
  expr {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}
}

# Instances whose boxes reach into the window {x0 y0 x1 y1}, in database units
proc window_insts {window} {
  lassign $window x0 y0 x1 y1
  set found {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend found $inst
    }
  }
  return $found
}

# Close view of a changed region: cells, the marked cells and their nets over faint routing
# The region is a dict with the window in microns, the marked cells with their boxes, the names
# of their signal nets and, from the changed layout, the names of the logic cells in the window.
proc draw_region {region image} {
  global work oversample largest long_side dbu block
  set before [info exists ::env(PICTURE_REGION_FROM)]
  lassign [dict get $region window] x0 y0 x1 y1
  set scale [expr {double($long_side) / max($x1 - $x0, $y1 - $y0)}]
  set width [expr {round(($x1 - $x0) * $scale)}]
  set height [expr {round(($y1 - $y0) * $scale)}]
  set resolution [expr {1.0 / ($scale * $oversample)}]
  set resolution [expr {max($resolution, max($x1 - $x0, $y1 - $y0) / ($largest - 1.0))}]
  set stem $work/[file rootname [file tail $image]]
  set to_pixel [expr {$scale / $dbu}]
  set x_origin [expr {$x0 * $dbu}]
  set y_top [expr {$y1 * $dbu}]
  set window_dbu [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]

  # All routing, drawn faintly
  set routing_layers {}
  set cut_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    switch [$layer getType] {
      ROUTING {lappend routing_layers [$layer getName]}
      CUT {lappend cut_layers [$layer getName]}
    }
  }
  save_image -area [list $x0 $y0 $x1 $y1] -resolution $resolution \
    {*}[layer_options $::layers] $stem.routing.png

  # Nets of the marked cells, found by name, and the layers their wires use
  set nets [dict create]
  set used {}
  set decoder [odb::dbWireDecoder]
  foreach name [dict get $region nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    dict set nets $name $net
    $decoder begin [$net getWire]
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getName] ni $used} {
        lappend used [$layer getName]
      }
    }
  }

  # The viewer can only draw every net or none, so the wires of the other nets are removed
  # from the database here, after the faint picture. Nothing is written back.
  foreach net [$block getNets] {
    if {![dict exists $nets [$net getName]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set net_layers {}
  foreach layer $routing_layers {
    if {$layer in $used} {
      lappend net_layers $layer
      save_image -area [list $x0 $y0 $x1 $y1] -resolution $resolution \
        {*}[layer_options [list $layer]] $stem.net_$layer.png
    }
  }
  if {[dict size $nets]} {
    save_image -area [list $x0 $y0 $x1 $y1] -resolution $resolution \
      {*}[layer_options $cut_layers] $stem.net_vias.png
  }

  # Rows
  set rows "fill $::row_color\n"
  foreach box [row_boxes] {
    lassign $box bx0 by0 bx1 by1
    append rows [format "rectangle %.1f,%.1f %.1f,%.1f\n" \
      [expr {($bx0 - $x_origin) * $to_pixel}] [expr {($y_top - $by1) * $to_pixel}] \
      [expr {($bx1 - $x_origin) * $to_pixel}] [expr {($y_top - $by0) * $to_pixel}]]
  }

  # Cells in the window, logic above fill and taps
  # A logic cell of the earlier layout that is missing from the changed one was removed.
  set kept [dict create]
  foreach name [dict get $region cells] {
    dict set kept $name 1
  }
  set fill_boxes {}
  set logic_boxes {}
  set removed {}
  foreach inst [window_insts $window_dbu] {
    set box [$inst getBBox]
    set pixels [format "%.1f,%.1f %.1f,%.1f" \
      [expr {([$box xMin] - $x_origin) * $to_pixel + 0.5}] \
      [expr {($y_top - [$box yMax]) * $to_pixel + 0.5}] \
      [expr {([$box xMax] - $x_origin) * $to_pixel - 0.5}] \
      [expr {($y_top - [$box yMin]) * $to_pixel - 0.5}]]
    if {![is_logic $inst]} {
      append fill_boxes "rectangle $pixels\n"
      continue
    }
    append logic_boxes "rectangle $pixels\n"
    if {$before && ![dict exists $kept [plain_name $inst]]} {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend removed [list [plain_name $inst] $corners]
    }
  }
  set channel [open $stem.cells.mvg w]
  puts $channel "viewbox 0 0 $width $height"
  puts $channel "stroke none\nfill $::region_fill_color\n$fill_boxes"
  puts $channel "stroke $::region_cell_edge\nstroke-width 1"
  puts $channel "fill $::region_cell_color\n$logic_boxes"
  close $channel

  # Marked cells in red, dashed where they are only places to come, and removed cells in yellow
  # named on the left, because a removed cell often sits where a new one comes.
  set channel [open $stem.marks.mvg w]
  puts $channel "viewbox 0 0 $width $height\nfont DejaVu-Sans\nfont-size 17\nstroke-width 3"
  set place [list $x_origin $y_top $to_pixel $width]
  foreach mark [dict get $region marked] {
    puts $channel [mark_cell $mark $::region_mark_color $before right {*}$place]
  }
  foreach mark $removed {
    puts $channel [mark_cell $mark $::region_removed_color 0 left {*}$place]
  }
  close $channel

  # Legend and scale bar in a strip below the picture
  set span [expr {($x1 - $x0) / 8.0}]
  set bar 1
  foreach length {2 5 10 20 50 100 200} {
    if {$length <= $span} {
      set bar $length
    }
  }
  set bar_pixels [expr {round($bar * $scale)}]
  set style [list -background black -font DejaVu-Sans -pointsize 15 -fill #d8d8d8 -gravity center]
  set pattern [dict get $region pattern]
  # Routing is added to the fill below it, so the swatch shows the sum.
  set fill_rgb [scan $::region_fill_color #%2x%2x%2x]
  set wire_rgb [scan $::region_wire_color #%2x%2x%2x]
  set routing_on_fill #[join [lmap a $fill_rgb b $wire_rgb {
    format %02x [expr {min(255, $a + $b)}]
  }] {}]
  set cell_keys [list $::region_cell_color cells $::region_fill_color "fill and taps" \
    $routing_on_fill "other routing"]
  set mark_keys [list $::region_mark_color [expr {$before ? "places of $pattern" : $pattern}]]
  if {$before} {
    lappend mark_keys $::region_removed_color "cells removed"
  }
  set net_keys {}
  foreach layer $net_layers {
    lappend net_keys [dict get $::region_layer_colors $layer] $layer
  }
  if {[dict size $nets]} {
    lappend net_keys $::region_via_color vias
  }
  set legend {}
  foreach keys [list $cell_keys $mark_keys $net_keys] title [list "" "" "nets of $pattern  "] {
    if {![llength $keys]} {
      continue
    }
    set row [list ( {*}$style]
    if {![llength $legend]} {
      lappend row ( -size ${bar_pixels}x6 xc:#d8d8d8 +size ) "label: $bar um   "
    } elseif {$title ne ""} {
      lappend row "label:$title"
    }
    foreach {color text} $keys {
      lappend row ( -size 14x14 xc:$color +size ) "label: $text   "
    }
    lappend legend {*}$row +append -gravity west -splice 6x0 -extent ${width}x24 )
  }
  set marked_count [llength [dict get $region marked]]
  set caption "[$block getName] from $::env(PICTURE_DEF),\
    window of [dict get $region margin] um around the $marked_count cells $pattern"
  if {$before} {
    append caption " of [dict get $region def]. [llength $removed] cells here are missing there"
  }
  append caption ". The signal nets of $pattern are drawn on every layer"
  if {$before} {
    append caption ", [dict size $nets] of [llength [dict get $region nets]] existing here"
  }
  append caption .

  # Rows, cells and faint routing added on top, in a few shades
  # The picture's palette is these shades and the key colours, so that the reduction to 64
  # colours keeps every key colour, however few pixels it covers.
  exec convert -size ${width}x${height} xc:black -draw $rows \
    -background none -compose over mvg:$stem.cells.mvg -composite \
    ( $stem.routing.png -colorspace Gray -threshold 1% -filter Box -resize ${width}x${height}! \
      +level-colors black,$::region_wire_color ) -compose plus -composite \
    +dither -colors 40 $stem.base.png
  set swatches [list xc:#000000 xc:#d8d8d8]
  foreach {color text} [concat $cell_keys $mark_keys $net_keys] {
    lappend swatches xc:$color
  }
  exec convert $stem.base.png -unique-colors ( -size 1x1 {*}$swatches +append ) +append \
    $stem.palette.png

  # Nets of the marked cells and the marks over the base
  set command [list convert $stem.base.png]
  set net_images {}
  foreach layer $net_layers {
    lappend net_images [list $stem.net_$layer.png [dict get $::region_layer_colors $layer]]
  }
  if {[dict size $nets]} {
    lappend net_images [list $stem.net_vias.png $::region_via_color]
  }
  # Net wires are far thinner than a pixel, so any trace of one lights its pixel.
  foreach pair $net_images {
    lassign $pair net_image color
    lappend command ( -size ${width}x${height} xc:$color \
      ( $net_image -colorspace Gray -threshold 1% -filter Box -resize ${width}x${height}! \
        -threshold 0 -morphology Dilate Square:1 ) \
      -alpha off -compose CopyOpacity -composite ) -compose over -composite
  }
  lappend command -background none -compose over mvg:$stem.marks.mvg -composite \
    {*}$legend \
    ( {*}$style -size [expr {$width - 12}]x -gravity west "caption:$caption" +size \
      -bordercolor black -border 6x4 ) -append \
    +repage +dither -remap $stem.palette.png PNG8:$image
  exec {*}$command
  puts "[file tail $image]: ${width}x${height} px, [format %.3f $resolution] um per pixel drawn,\
    [dict size $nets] nets on [join $net_layers {, }], [llength $removed] cells removed"
}

# Cell {name {x0 y0 x1 y1}} filled, with a box at least 16 pixels across and its name
# A place still to be taken gets only a dashed box.
proc mark_cell {mark color dashed side x_origin y_top to_pixel width} {
  lassign $mark name box
  lassign $box bx0 by0 bx1 by1
  set left [expr {($bx0 - $x_origin) * $to_pixel}]
  set right [expr {($bx1 - $x_origin) * $to_pixel}]
  set top [expr {($y_top - $by1) * $to_pixel}]
  set bottom [expr {($y_top - $by0) * $to_pixel}]
  set cell [format "rectangle %.1f,%.1f %.1f,%.1f" $left $top $right $bottom]
  set grow_x [expr {max(4, (16 - ($right - $left)) / 2)}]
  set grow_y [expr {max(4, (16 - ($bottom - $top)) / 2)}]
  set left [expr {$left - $grow_x}]
  set right [expr {$right + $grow_x}]
  set top [expr {$top - $grow_y}]
  set bottom [expr {$bottom + $grow_y}]
  set baseline [expr {($top + $bottom) / 2 + 6}]
  # Names go on the given side of the box, unless they would leave the picture there
  set length [expr {10 * [string length $name]}]
  if {$side eq "right" ? $right + $length + 8 < $width : $left - $length - 8 < 0} {
    set start [expr {$right + 6}]
  } else {
    set start [expr {$left - 6 - $length}]
  }
  set text [format "text %.1f,%.1f '%s'" $start $baseline $name]
  return [join [list "stroke none" "fill [expr {$dashed ? "none" : $color}]" $cell \
    "stroke $color" "fill none" [expr {$dashed ? "stroke-dasharray 6 4" : ""}] \
    [format "rectangle %.1f,%.1f %.1f,%.1f" $left $top $right $bottom] "stroke-dasharray none" \
    "stroke #000000" "stroke-width 4" "fill $color" $text "stroke none" $text "stroke-width 3"] \n]
}

# One picture of the window {x0 y0 x1 y1} in microns
proc draw_window {window image} {
  global work oversample coarsest largest long_side cell_options wire_options dbu
  lassign $window x0 y0 x1 y1
  set scale [expr {double($long_side) / max($x1 - $x0, $y1 - $y0)}]
  set width [expr {round(($x1 - $x0) * $scale)}]
  set height [expr {round(($y1 - $y0) * $scale)}]
  set resolution [expr {min($coarsest, 1.0 / ($scale * $oversample))}]
  set resolution [expr {max($resolution, max($x1 - $x0, $y1 - $y0) / ($largest - 1.0))}]
  set stem $work/[file rootname [file tail $image]]

  save_image -area $window -resolution $resolution {*}$cell_options $stem.cells.png
  save_image -area $window -resolution $resolution {*}$wire_options $stem.wires.png

  # Rows, macro outlines and labels, in pixels of the final picture
  set to_pixel [expr {$scale / $dbu}]
  set x_origin [expr {$x0 * $dbu}]
  set y_top [expr {$y1 * $dbu}]
  set rows "fill $::row_color\n"
  foreach box [row_boxes] {
    lassign $box bx0 by0 bx1 by1
    append rows [format "rectangle %.1f,%.1f %.1f,%.1f\n" \
      [expr {($bx0 - $x_origin) * $to_pixel}] [expr {($y_top - $by1) * $to_pixel}] \
      [expr {($bx1 - $x_origin) * $to_pixel}] [expr {($y_top - $by0) * $to_pixel}]]
  }

  set macros "font DejaVu-Sans\nstroke-width 2\n"
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {([$box xMin] - $x_origin) * $to_pixel}]
    set top [expr {($y_top - [$box yMax]) * $to_pixel}]
    set right [expr {([$box xMax] - $x_origin) * $to_pixel}]
    set bottom [expr {($y_top - [$box yMin]) * $to_pixel}]
    if {$right < 0 || $bottom < 0 || $left > $width || $top > $height} {
      continue
    }
    # Hardened banks in orange, SRAMs in light blue
    set color [expr {[string match fakeram* [$master getName]] ? "#5fc8ff" : "#ff9a2e"}]
    set size [expr {max(9, min(28, round(($right - $left) / 9.0)))}]
    append macros "stroke $color\nfill none\n" \
      [format "rectangle %.1f,%.1f %.1f,%.1f\n" $left $top $right $bottom]
    set baseline [expr {max($top, 0) + $size + 3}]
    if {$baseline < min($bottom, $height)} {
      append macros "stroke none\nfill $color\nfont-size $size\n" \
        [format "text %.1f,%.1f '%s'\n" [expr {max($left, 0) + 4}] $baseline [macro_label $inst]]
    }
  }

  # Spare cells in a colour of their own, each at least three pixels across
  set spares "stroke none\nfill $::spare_color\n"
  set spare_count 0
  foreach inst [$::block getInsts] {
    if {![string match spare_* [plain_name $inst]]} {
      continue
    }
    set box [$inst getBBox]
    set centre_x [expr {(([$box xMin] + [$box xMax]) / 2.0 - $x_origin) * $to_pixel}]
    set centre_y [expr {($y_top - ([$box yMin] + [$box yMax]) / 2.0) * $to_pixel}]
    set half_x [expr {max(1.5, ([$box xMax] - [$box xMin]) * $to_pixel / 2)}]
    set half_y [expr {max(1.5, ([$box yMax] - [$box yMin]) * $to_pixel / 2)}]
    append spares [format "rectangle %.1f,%.1f %.1f,%.1f\n" [expr {$centre_x - $half_x}] \
      [expr {$centre_y - $half_y}] [expr {$centre_x + $half_x}] [expr {$centre_y + $half_y}]]
    incr spare_count
  }

  # Legend and scale bar in a strip below the picture
  set span [expr {($x1 - $x0) / 8.0}]
  set bar 1
  foreach length {2 5 10 20 50 100 200} {
    if {$length <= $span} {
      set bar $length
    }
  }
  set bar_pixels [expr {round($bar * $scale)}]
  set legend [list -background black -font DejaVu-Sans -pointsize 15 -fill #d8d8d8 -gravity center \
    ( -size ${bar_pixels}x6 xc:#d8d8d8 +size ) "label: $bar um   "]
  set metals [lmap layer $::wire_layers {expr {[string match M* $layer] ? $layer : [continue]}}]
  # Wires are added to the rows below them, so the swatch shows the sum.
  set wire_on_rows #[join [lmap a [scan $::row_color #%2x%2x%2x] b [scan $::wire_color #%2x%2x%2x] {
    format %02x [expr {min(255, $a + $b)}]
  }] {}]
  foreach {color text} [list $::row_color rows $::cell_color cells $wire_on_rows "[lindex $metals 0] to [lindex $metals end] routing" \
      #ff9a2e blocks #5fc8ff SRAMs] {
    lappend legend ( -size 14x14 xc:$color +size ) "label:  $text     "
  }
  if {$spare_count} {
    lappend legend ( -size 14x14 xc:$::spare_color +size ) "label:  spare cells     "
  }
  set caption "label:[$::block getName] from $::env(PICTURE_DEF)"

  # Rows, then upper routing added faintly, then the cells above both
  # Every drawn pixel counts the same, so that the shade after scaling shows
  # the density of wires or cells, whatever the colours of their layers.
  exec convert -size ${width}x${height} xc:black -draw $rows \
    ( $stem.wires.png -colorspace Gray -threshold 1% -filter Box -resize ${width}x${height}! \
      +level-colors black,$::wire_color ) -compose plus -composite \
    ( $stem.cells.png -colorspace Gray -threshold 1% -filter Box -resize ${width}x${height}! \
      +level-colors black,$::cell_color ) -compose lighten -composite \
    -compose over -draw $macros -draw $spares \
    ( {*}$legend +append -gravity west -splice 6x0 -extent ${width}x26 ) \
    ( -background black -font DejaVu-Sans -pointsize 15 -fill #d8d8d8 $caption \
      -gravity west -splice 6x0 -extent ${width}x22 ) -append \
    +repage +dither -colors 64 PNG8:$image
  puts "[file tail $image]: ${width}x${height} px, [format %.3f $resolution] um per pixel drawn"
}

# Close view of two neighbouring blocks and the spine between them
# The pair is looked up first, so that a wrong name fails before any drawing.
set close_view [info exists ::env(PICTURE_CLOSE_IMAGE)]
if {$close_view} {
  set pair {}
  set pair_master {}
  foreach name $::env(PICTURE_CLOSE_BLOCKS) {
    set found {}
    foreach inst [$block getInsts] {
      if {[plain_name $inst] eq $name && [[$inst getMaster] isBlock]} {
        set found $inst
      }
    }
    if {$found eq ""} {
      error "no block instance $name in [$block getName]"
    }
    lappend pair [$found getBBox]
    set pair_master [[$found getMaster] getName]
  }
  if {[llength $pair] != 2} {
    error "PICTURE_CLOSE_BLOCKS must name two block instances"
  }
  lassign $pair first second

  # The gap runs across the axis on which the two boxes are apart.
  set x_apart [expr {max([$first xMin], [$second xMin]) >= min([$first xMax], [$second xMax])}]
  if {$x_apart} {
    set gap [list [expr {min([$first xMax], [$second xMax])}] \
      [expr {max([$first yMin], [$second yMin])}] \
      [expr {max([$first xMin], [$second xMin])}] \
      [expr {min([$first yMax], [$second yMax])}]]
  } else {
    set gap [list [expr {max([$first xMin], [$second xMin])}] \
      [expr {min([$first yMax], [$second yMax])}] \
      [expr {min([$first xMax], [$second xMax])}] \
      [expr {max([$first yMin], [$second yMin])}]]
  }
  lassign $gap gx0 gy0 gx1 gy1
  if {$gx0 >= $gx1 || $gy0 >= $gy1} {
    error "[join $::env(PICTURE_CLOSE_BLOCKS) { and }] do not face each other"
  }

  # Spine cells and macros in the gap. A macro that reaches into it is taken whole.
  set x0 [expr {min([$first xMin], [$second xMin])}]
  set y0 [expr {min([$first yMin], [$second yMin])}]
  set x1 [expr {max([$first xMax], [$second xMax])}]
  set y1 [expr {max([$first yMax], [$second yMax])}]
  set spine_cells 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= $gx0 || [$box xMin] >= $gx1 || [$box yMax] <= $gy0 || [$box yMin] >= $gy1} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[$master getName] eq $pair_master} {
        error "[plain_name $inst] lies between [join $::env(PICTURE_CLOSE_BLOCKS) { and }]"
      }
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    } elseif {[$master getType] eq "CORE"} {
      incr spine_cells
    }
  }
  if {$spine_cells == 0} {
    error "no cells between [join $::env(PICTURE_CLOSE_BLOCKS) { and }]"
  }
  puts "close view: $spine_cells cells between [join $::env(PICTURE_CLOSE_BLOCKS) { and }]"
}

# Close view of the cells that match a pattern, and of their nets
# The cells are looked up before any drawing, so that a pattern that matches nothing fails
# without a picture. A run given PICTURE_REGION_FROM draws the window that an earlier run saved,
# so that a layout without the cells can be shown at the same place.
set region_view [info exists ::env(PICTURE_REGION_IMAGE)]
if {$region_view} {
  file delete $::env(PICTURE_REGION_IMAGE)
  if {[info exists ::env(PICTURE_REGION_SAVE)]} {
    file delete $::env(PICTURE_REGION_SAVE)
  }
}
if {$region_view && [info exists ::env(PICTURE_REGION_FROM)]} {
  set channel [open $::env(PICTURE_REGION_FROM)]
  set region [read $channel]
  close $channel
} elseif {$region_view} {
  set region_pattern eco11_*
  if {[info exists ::env(PICTURE_REGION_CELLS)]} {
    set region_pattern $::env(PICTURE_REGION_CELLS)
  }
  set region_margin 15
  if {[info exists ::env(PICTURE_REGION_MARGIN)]} {
    set region_margin $::env(PICTURE_REGION_MARGIN)
  }
  set marked {}
  set net_names {}
  lassign {Inf Inf -Inf -Inf} low_x low_y high_x high_y
  foreach inst [$block getInsts] {
    if {![string match $region_pattern [plain_name $inst]]} {
      continue
    }
    set box [$inst getBBox]
    lappend marked [list [plain_name $inst] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    set low_x [expr {min($low_x, [$box xMin])}]
    set low_y [expr {min($low_y, [$box yMin])}]
    set high_x [expr {max($high_x, [$box xMax])}]
    set high_y [expr {max($high_y, [$box yMax])}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $net_names} {
        lappend net_names [$net getName]
      }
    }
  }
  if {[llength $marked] == 0} {
    error "no instance matches $region_pattern in [$block getName]"
  }

  # Window around the marked cells, kept inside the die
  set die [$block getDieArea]
  set grow [expr {round($region_margin * $dbu)}]
  set low_x [expr {max([$die xMin], $low_x - $grow)}]
  set low_y [expr {max([$die yMin], $low_y - $grow)}]
  set high_x [expr {min([$die xMax], $high_x + $grow)}]
  set high_y [expr {min([$die yMax], $high_y + $grow)}]
  set window [lmap value [list $low_x $low_y $high_x $high_y] {expr {double($value) / $dbu}}]
  set logic_names {}
  foreach inst [window_insts [list $low_x $low_y $high_x $high_y]] {
    if {[is_logic $inst]} {
      lappend logic_names [plain_name $inst]
    }
  }
  set region [dict create pattern $region_pattern margin $region_margin def $::env(PICTURE_DEF) \
    window $window marked $marked nets $net_names cells $logic_names]
  puts "region: [llength $marked] cells match $region_pattern, [llength $net_names] signal nets,\
    window [join [lmap value $window {format %.2f $value}]] um"
  if {[info exists ::env(PICTURE_REGION_SAVE)]} {
    set channel [open $::env(PICTURE_REGION_SAVE) w]
    puts $channel $region
    close $channel
  }
}

# Whole level
if {[info exists ::env(PICTURE_IMAGE)]} {
  set die [$block getDieArea]
  draw_window [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    $::env(PICTURE_IMAGE)
}

if {$close_view} {
  # The margin takes in the channels above and below the pair.
  set margin [expr {round($::env(PICTURE_CLOSE_MARGIN) * $dbu)}]
  draw_window [list [expr {double($x0 - $margin) / $dbu}] [expr {double($y0 - $margin) / $dbu}] \
    [expr {double($x1 + $margin) / $dbu}] [expr {double($y1 + $margin) / $dbu}]] \
    $::env(PICTURE_CLOSE_IMAGE)
}

# The region comes last, because drawing it removes wires from the database.
if {$region_view} {
  draw_region $region $::env(PICTURE_REGION_IMAGE)
}
