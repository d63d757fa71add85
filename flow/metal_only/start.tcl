# Start of a metal-only change

# Read the base layout
read_db $::env(BASE_ODB)
set block [ord::get_db_block]

# Lock every cell
# A metal-only change keeps every cell of the base, fill and spares included, on its master and place.
set locked 0
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
  incr locked
}
if {$locked == 0} {
  error "metal-only: $::env(BASE_ODB) holds no cell"
}

# Count the free spares
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
}
puts "metal-only: [file tail $::env(BASE_ODB)], $locked cells locked, $spares of them spares"

# Write the start database
write_db $::env(START_ODB)
write_def $::env(START_DEF)
puts "metal-only: wrote $::env(START_ODB) and $::env(START_DEF)"
