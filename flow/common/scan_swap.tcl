# Scan flip-flop swap

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace every flip-flop by its scan twin
# An instance can't change to a master with more pins, so each one is made anew under its own name and rewired.
set swapped 0
set added_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    continue
  }
  set twin_master [[ord::get_db] findMaster $twin]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }

  # Hold the scan input on the flop's own output until the chains are stitched
  # A floating input would fail the checks, and this adds no wire that would pull cells together.
  [$scan_flop findITerm SCE] connect $scan_enable
  set own_output [[$scan_flop findITerm Q] getNet]
  if {$own_output eq "NULL"} {
    set own_output [[$scan_flop findITerm Q_N] getNet]
  }
  [$scan_flop findITerm SCD] connect $own_output

  incr swapped
  set added_area [expr {$added_area + [master_area $twin_master] - [master_area $master]}]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "scan: swapped %d flip-flops for scan flip-flops, %.0f um2 added" $swapped [expr {double($added_area) / $dbu / $dbu}]]
