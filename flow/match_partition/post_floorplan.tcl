# Partition floorplan additions

# Swap in the scan flip-flops
source [file join [file dirname [info script]] .. common scan_swap.tcl]

# Keep logic out of the rows under the pin edges
# Nearly 700 pins enter through each of the north and south edges. Soft blockages keep the rows next to them for
# the pin wires, the port buffers and later repair buffers.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set depth [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach {low high} [list [$core yMin] [expr {[$core yMin] + $depth}] [expr {[$core yMax] - $depth}] [$core yMax]] {
  set keepout [odb::dbBlockage_create $block [$core xMin] $low [$core xMax] $high]
  $keepout setSoft
}
puts [format "floorplan: soft keep-outs %.2f um deep along the north and south core edges" [expr {double($depth) / $dbu}]]
