# Partition outline

source [file join [file dirname [info script]] .. common scan.tcl]

# Sum the cell area with every flip-flop at its scan twin's size
# The scan swap follows the floorplan and adds about a seventh to the flip-flop area, which a utilization of the
# synthesized netlist alone would leave out.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set synthesized 0
set scan_ready 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  set synthesized [expr {$synthesized + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set area [master_area [[ord::get_db] findMaster $twin]]
  }
  set scan_ready [expr {$scan_ready + $area}]
}
set synthesized [expr {double($synthesized) / $dbu / $dbu}]
set scan_ready [expr {double($scan_ready) / $dbu / $dbu}]

# Size the core at the starting utilization and the aspect of the plan
# Width is a whole number of sites and height a whole number of rows.
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {$scan_ready / $utilization}]
set core_width [expr {$site_width * round(sqrt($core_area / $::env(CORE_ASPECT_RATIO)) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]

# Leave a margin of whole sites and rows for the pins
set margin_x [expr {$site_width * ceil($::env(CORE_MARGIN) / $site_width)}]
set margin_y [expr {$row_height * ceil($::env(CORE_MARGIN) / $row_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Hand the outline to the flow as areas
# Left with the utilization, the flow would size the core again from the netlist without scan flip-flops.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset ::env(CORE_UTILIZATION)

puts [format "floorplan: cells %.0f um2 synthesized, %.0f um2 with scan flip-flops" $synthesized $scan_ready]
puts [format "floorplan: core %.2f x %.2f um at %.1f%%, die %.2f x %.2f um" \
  $core_width $core_height [expr {100.0 * $scan_ready / ($core_width * $core_height)}] $die_width $die_height]

# Add the spare islands to the starting utilization
# They are made after global placement and never size the core.
set island_area 0
foreach entry $::env(SPARE_CELLS) {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__[lindex [split $entry :] 1]]
  set island_area [expr {$island_area + double([master_area $master]) / $dbu / $dbu}]
}
set spare_area [expr {$::env(SPARE_ISLANDS) * $island_area}]
puts [format "floorplan: %d spare islands of %.1f um2 add %.0f um2, %.1f%% with spares" $::env(SPARE_ISLANDS) \
  $island_area $spare_area [expr {100.0 * ($scan_ready + $spare_area) / ($core_width * $core_height)}]]
