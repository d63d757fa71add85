# Layout picture

# Read the layout
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [expr {[info exists ::env(LAYOUT_LEFS)] ? $::env(LAYOUT_LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Show the cells and pins, or every layer of a routed layout but its supply nets
if {[info exists ::env(LAYOUT_WIRES)] && $::env(LAYOUT_WIRES)} {
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/*" visible false
  gui::set_display_controls "Tracks/*" visible false
} else {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
}
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true

# Colour the registers of each unit, from the first highlight group unless told
set group [expr {[info exists ::env(LAYOUT_UNITS_GROUP)] ? $::env(LAYOUT_UNITS_GROUP) : 0}]
foreach unit [expr {[info exists ::env(LAYOUT_UNITS)] ? $::env(LAYOUT_UNITS) : ""}] {
  select -type Inst -name "$unit*" -highlight $group
  incr group
}
gui::clear_selections

# Start from the whole die
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]

# Show one net's wires alone, and its cells
# The DEF escapes the brackets of bus bits, so a name given as written in the RTL is looked up escaped as well.
if {[info exists ::env(LAYOUT_NET)] && $::env(LAYOUT_NET) ne ""} {
  set net [$block findNet $::env(LAYOUT_NET)]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $::env(LAYOUT_NET)]]
  }
  if {$net eq "NULL"} {
    error "picture: no net $::env(LAYOUT_NET) in $::env(LAYOUT_DEF)"
  }
  if {[$net getWire] eq "NULL"} {
    error "picture: net [$net getName] has no routed wire"
  }
  gui::focus_net $net
  gui::highlight_net [$net getName] 3

  # Frame the net's pins with a margin, within the die
  set boxes {}
  foreach iterm [$net getITerms] {
    gui::highlight_inst [[$iterm getInst] getName] 1
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set left [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]]
  set bottom [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]]
  set right [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]]
  set top [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
  set margin [expr {max(20.0, 0.1 * max($right - $left, $top - $bottom))}]
  set area [list [expr {max([lindex $area 0], $left - $margin)}] [expr {max([lindex $area 1], $bottom - $margin)}] \
    [expr {min([lindex $area 2], $right + $margin)}] [expr {min([lindex $area 3], $top + $margin)}]]
  puts "picture: net [$net getName], [llength [$net getITerms]] cell pins and [llength [$net getBTerms]] ports,\
    pins within ([format %.1f $left], [format %.1f $bottom]) to ([format %.1f $right], [format %.1f $top]) um"
}

# Clip to a box given in microns
if {[info exists ::env(LAYOUT_AREA)] && $::env(LAYOUT_AREA) ne ""} {
  if {[llength $::env(LAYOUT_AREA)] != 4} {
    error "picture: LAYOUT_AREA must be four numbers, x0 y0 x1 y1 in microns"
  }
  set area $::env(LAYOUT_AREA)
}

# Mark the boxes of a marker report
# The global router writes its congestion report in the DRC marker format, one box for each gcell over capacity.
# Each box inside the picture is drawn and labelled at its centre with the tracks that it is over, in a font that
# fits the box.
set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 640}]
if {[info exists ::env(LAYOUT_MARKERS)] && $::env(LAYOUT_MARKERS) ne ""} {
  set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Markers $::env(LAYOUT_MARKERS)]
  gui::select_marker_category $category
  set pixels_per_micron [expr {$width / double([lindex $area 2] - [lindex $area 0])}]
  set handle [open $::env(LAYOUT_MARKERS) r]
  set comment ""
  set shown 0
  while {[gets $handle line] >= 0} {
    regexp {comment: (.*)$} $line -> comment
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      continue
    }
    if {$x1 < [lindex $area 0] || $x0 > [lindex $area 2] || $y1 < [lindex $area 1] || $y0 > [lindex $area 3]} {
      continue
    }
    set size [expr {int(min(20, 0.5 * min($x1 - $x0, $y1 - $y0) * $pixels_per_micron))}]
    if {$size >= 6 && [regexp {congestion:([0-9]+)} $comment -> tracks]} {
      add_label -position [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] -color white -size $size $tracks
    }
    puts "picture: marker ($x0, $y0) to ($x1, $y1), $comment"
    incr shown
  }
  close $handle
  puts "picture: [$category getMarkerCount] markers in $::env(LAYOUT_MARKERS), $shown inside the picture"
}

# Write the picture, 640 pixels wide unless told
save_image -area $area -width $width $::env(LAYOUT_IMAGE)
puts "picture: wrote $::env(LAYOUT_IMAGE), [join [lmap value $area { format %.1f $value }] { }] um, $width pixels wide"
