# Narrow channel routing blockages

# Close the two narrow partition channels to vertical wiring
# The 12.88 um channels hold about 39 tracks. Traffic between the central gap and the hit input took the channel
# nearest its straight line and overflowed it, so it goes round the row's ends and through the middle channel.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set boxes {}
foreach index {0 1 2 3} {
  lappend boxes [[$block findInst u_partition$index] getBBox]
}
foreach pair {{0 1} {2 3}} {
  lassign $pair left right
  set left_box [lindex $boxes $left]
  set right_box [lindex $boxes $right]
  foreach layer_name {met2 met4} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] [$left_box xMax] [$left_box yMin] \
      [$right_box xMin] [$left_box yMax]
  }
  puts "floorplan: channel between u_partition$left and u_partition$right closed to met2 and met4"
}
