# Final layout without its spare islands

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# Release the tie nets, then remove the spare cells and the nets
set tie_nets {}
foreach net [$block getNets] {
  if {[regexp {^spare_[0-9]+_(low|high)$} [$net getName]]} {
    $net setDoNotTouch 0
    lappend tie_nets $net
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net $tie_nets {
  odb::dbNet_destroy $net
}

write_def $::env(LAYOUT_DEF)
puts "spares-bad: removed $removed spare cells and [llength $tie_nets] tie nets, wrote $::env(LAYOUT_DEF)"
