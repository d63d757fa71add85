# Pin order of a level

# Read the layout
set lefs $::env(PIN_LEFS)
set def $::env(PIN_DEF)
set output $::env(PIN_OUTPUT)
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $lefs {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# Sort the signal pins by edge, west to east and south to north
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    set side [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" :
      [$box xMin] <= [$die xMin] ? "west" : "east"}]
    set position [expr {$side in {north south} ? $x : $y}]
    lappend pins [list $side $position [$bterm getName] $layer $x $y]
  }
}

# Write one line a pin
set handle [open $output w]
puts $handle "# Pin order of [$block getName], written by scripts/pin_order.tcl from the final DEF (make handoff)"
puts $handle "# edge order name layer x_um y_um"
foreach side {west east south north} {
  set order 0
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $side]] {
    lassign $pin edge position name layer x y
    puts $handle [format "%s %d %s %s %.3f %.3f" $edge $order $name $layer $x $y]
    incr order
  }
}
close $handle
puts "handoff: wrote [llength $pins] pins to $output"
