# Global placement under another seed

# Load the layout as the flow's global placement finds it
read_liberty $::env(CORNER_LIB)
foreach lib $::env(CORNER_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
read_sdc $::env(LAYOUT_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set block [ord::get_db_block]
set seed $::env(SEED)
puts "seeds: $::env(NAME), global placement with seed $seed"

# Place as the flow does, with the seed added
remove_buffers
buffer_ports
global_placement -density 0.45 -pad_left 0 -pad_right 0 -routability_driven -timing_driven \
  -force_center_initial_place -min_phi_coef 0.95 -max_phi_coef 1.05 -random_seed $seed

# Give the mean height of each unit's named cells
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set line "seeds: $::env(NAME) seed $seed:"
foreach unit $::env(UNITS) {
  set count 0
  set sum 0.0
  foreach inst [$block getInsts] {
    if {[string match $unit.* [$inst getName]]} {
      lassign [$inst getLocation] x y
      set sum [expr {$sum + $y}]
      incr count
    }
  }
  if {$count == 0} {
    puts "seeds: FAIL no cell of $unit in the database"
    exit 1
  }
  append line [format " %s at %.0f um" $unit [expr {$sum / $count / $dbu}]]
}
puts $line
