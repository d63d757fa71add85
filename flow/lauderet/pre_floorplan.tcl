# Top floorplan preparation

# Keep the revision tie cells
# The floorplan would give every tie load a tie cell of its own. IDENT's revision bits keep their own cells, so
# that a metal-only change can re-tie them in mcon and met1.
set ties [get_cells -hierarchical *u_revision_tie*]
if {[llength $ties] != 4} {
  error "floorplan: found [llength $ties] revision tie cells, not 4"
}
set_dont_touch $ties
foreach tie $ties {
  foreach pin [get_pins -of_objects $tie] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      set_dont_touch $net
    }
  }
}
puts "floorplan: [llength $ties] revision tie cells kept"
