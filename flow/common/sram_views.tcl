# SRAM run-time views

lassign $argv out_dir
set name sky130_sram_1kbyte_1rw1r_32x256_8
set macros $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $out_dir

# Drop the pin slew limit from the Liberty view
# The kit sets 0.04 ns on the address and write-mask pins, which no cell meets at the slow corner, and it stops
# the repair of every other net. The SDC sets a limit that the slow corner meets in its place.
set source [open $macros/lib/${name}_TT_1p8V_25C.lib]
set text [read $source]
close $source
set limits [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text]
if {$limits != 3} {
  error "sram-views: expected 3 pin slew limits in the Liberty view, found $limits"
}
set view [open $out_dir/${name}_TT_1p8V_25C.lib w]
puts -nonewline $view $text
close $view
puts "sram-views: removed $limits pin slew limits from ${name}_TT_1p8V_25C.lib"

# Give every input pin a gate area in the LEF view
# The kit's LEF has no antenna figures, so the router would see no gate on the SRAM's inputs and repair none.
set source [open $macros/lef/$name.lef]
set lines [split [read $source] "\n"]
close $source
set view [open $out_dir/$name.lef w]
set inputs 0
foreach line $lines {
  puts $view $line
  if {[regexp {^(\s*)DIRECTION INPUT ;} $line -> indent]} {
    puts $view "${indent}ANTENNAGATEAREA 0.06 ;"
    incr inputs
  }
}
close $view
puts "sram-views: gave $inputs input pins a gate area of 0.06 um2 in $name.lef"
