# Top power grid

source [file join [file dirname [info script]] macro_lookup.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set sram [unit_macro $block u_mask_sram0]
set partition [unit_macro $block u_partition0]

# Join cells, SRAMs and partitions to the supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VDD -pin_pattern {^VDD$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
add_global_connection -net VSS -pin_pattern {^VSS$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Line the top's met4 straps up with the partitions' own
# The partitions keep their pins off their straps, and the macro placement repeats them at a whole number of strap
# pitches, so straps laid on the same lines never land on a partition pin. The top takes every second pair.
set partition_straps {}
foreach mterm [[$partition getMaster] getMTerms] {
  set type [$mterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "met4"} {
        lappend partition_straps [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] $type]
      }
    }
  }
}
set partition_straps [lsort -real -index 0 -unique $partition_straps]
set power_lines [lsearch -all -inline -index 1 $partition_straps POWER]
set first_power [lindex $power_lines 0 0]
set first_ground [lindex [lsearch -all -inline -index 1 [lrange $partition_straps [lsearch -index 0 -real $partition_straps $first_power] end] GROUND] 0 0]
set pair_gap [expr {$first_ground - $first_power}]
set met4_pitch [expr {2 * ([lindex $power_lines 1 0] - $first_power)}]
set met4_width 1.6
set partition_x [expr {double([lindex [$partition getLocation] 0]) / $dbu}]
set core_x [expr {double([$core xMin]) / $dbu}]
set met4_offset [expr {fmod($partition_x + $first_power - $core_x, $met4_pitch)}]

# Collect the ends of the macros' met4 supply pins
set pin_ends {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "met4"} {
          continue
        }
        set placed [odb::Rect]
        $placed init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $placed
        lappend pin_ends [expr {double([$placed yMin]) / $dbu}] [expr {double([$placed yMax]) / $dbu}]
      }
    }
  }
}
set pin_ends [lsort -real -unique $pin_ends]

# Lay met5 straps on the met5 track grid, clear of those pin ends
# The chip feeds the grid only at the strap ends on the east, north and south edges, so every via4 carries the
# current of a whole row of loads. Straps of 3.2 um take two cuts on each 1.6 um met4 strap or pin, which keeps
# the via4 next to the SRAM and partition pins within the technology's 2.49 mA a cut. With one strap of each
# supply every 12 tracks, 8 tracks in 12 remain to the horizontal buses of the spines.
# A strap across the end of a macro's supply pin gets no via there, so the offset whose straps cross the fewest
# ends is taken.
set met5_pitch 40.8
set met5_width 3.2
set met5_track [expr {double([[[ord::get_db_tech] findLayer met5] getPitch]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set first_track [expr {fmod($met5_track / 2 - $core_y, $met5_track) + $met5_track}]
set best {}
for {set shift 0} {$shift < 12} {incr shift} {
  set offset [expr {$first_track + $shift * $met5_track}]
  set clashes 0
  for {set centre [expr {$core_y + $offset}]} {$centre < $core_top} {set centre [expr {$centre + $met5_pitch / 2}]} {
    foreach end $pin_ends {
      if {abs($centre - $end) < $met5_width / 2 + 0.01} {
        incr clashes
      }
    }
  }
  if {$best eq "" || $clashes < [lindex $best 1]} {
    set best [list $offset $clashes]
  }
}
lassign $best met5_offset clashes

# Build the standard-cell grid
define_pdn_grid -name top -voltage_domains CORE -pins met5
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset \
  -spacing [expr {$pair_gap - $met4_width}] -starts_with POWER
add_pdn_stripe -grid top -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset \
  -spacing [expr {$met5_pitch / 2 - $met5_width}] -starts_with POWER
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# Join the SRAMs and partitions from met5
# Each macro keeps the rows' halo free of top straps, so the wires from its pin edges can turn.
set halo {2.0 5.44 2.0 5.44}
define_pdn_grid -name sram -macro -cells [[$sram getMaster] getName] -voltage_domains CORE -halo $halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
define_pdn_grid -name partition -macro -cells [[$partition getMaster] getName] -voltage_domains CORE -halo $halo \
  -grid_over_boundary
add_pdn_connect -grid partition -layers {met4 met5}

puts [format "pdn: met4 straps every %.2f um from %.2f, pairs %.2f apart; met5 straps every %.2f um from %.2f, %d across pin ends" \
  $met4_pitch $met4_offset $pair_gap $met5_pitch $met5_offset $clashes]
