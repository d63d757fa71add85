# Partition run-time LEF

lassign $argv source_lef target_lef

# Read the abstract pin by pin
set source [open $source_lef]
set lines [split [read -nonewline $source] "\n"]
close $source
set target [open $target_lef.new w]
set added 0
set layered 0
set pin_lines {}
set in_pin 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+\S+} $line]} {
    set in_pin 1
    set pin_lines {}
  }
  if {!$in_pin} {
    puts $target $line
    continue
  }
  lappend pin_lines $line
  if {![regexp {^\s*END\s+\S+} $line]} {
    continue
  }
  set in_pin 0
  set text [join $pin_lines "\n"]

  # Count each gate area on every layer
  # The abstract ties a gate area to the layer on which the gate joins the pin inside. The router's antenna
  # check then counts it only from that layer up, while sign-off counts it from the pin's own layer, so the
  # router passed long met3 wires into partition pins that sign-off failed.
  incr layered [regsub -all {(ANTENNAGATEAREA [0-9.]+) LAYER met[0-9] ;} $text {\1 ;} text]

  # Give an input pin without a gate area one of 0.06 um2
  # The abstract gives gate areas only to the pins that reach a gate inside, so a top net that ends on an
  # unread pin would get no antenna repair.
  if {[regexp {DIRECTION INPUT ;} $text] && ![regexp {ANTENNAGATEAREA} $text]} {
    regsub {(\n(\s*)DIRECTION INPUT ;)} $text "\\1\n\\2ANTENNAGATEAREA 0.06 ;" text
    incr added
  }
  puts $target $text
}

# Write the copy
close $target
file rename -force $target_lef.new $target_lef
puts "partition-lef: gave $added input pins without a gate area 0.06 um2 in [file tail $target_lef]"
puts "partition-lef: counted $layered gate areas on every layer"
