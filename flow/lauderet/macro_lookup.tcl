# Macro lookup

# Find the one macro whose name holds a unit instance, such as u_mask_sram3 or u_partition0
proc unit_macro {block unit} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "\\m${unit}\\M" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match $unit"
  }
  return [lindex $found 0]
}
