# Central gap region

source [file join $::env(PROJECT_ROOT) flow lauderet macro_lookup.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set units $::env(CENTRAL_GAP_UNITS)
set ::kept_out [expr {[info exists ::env(CENTRAL_GAP_KEPT_OUT)] ? $::env(CENTRAL_GAP_KEPT_OUT) : ""}]

# Draw the region over the gap of the south SRAM row
# It spans the rows between the two middle SRAMs, level with them. Global placement keeps every other cell out
# of a region, so the edge strip below stays open for the buffers of the APB, scan, clock and reset pins.
set west [[unit_macro $block u_mask_sram5] getBBox]
set east [[unit_macro $block u_mask_sram6] getBBox]
set region [odb::dbRegion_create $block central_gap]
odb::dbBox_create $region [$west xMax] [$west yMin] [$east xMin] [$west yMax]
set group [odb::dbGroup_create $region central_gap]
puts [format "central-gap: region %.2f %.2f %.2f %.2f um" [expr {double([$west xMax]) / $dbu}] \
  [expr {double([$west yMin]) / $dbu}] [expr {double([$east xMin]) / $dbu}] [expr {double([$west yMax]) / $dbu}]]

# Name the unit of a named cell
# Registers that match the kept-out pattern count as a unit of their own, so that they and their logic stay free.
proc named_unit {inst} {
  set name [$inst getName]
  if {$::kept_out ne "" && [regexp $::kept_out $name]} {
    return kept_out
  }
  if {[regexp {^(u_\w+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

# Tell whether every output of a logic cell ends in the given units
# Logic that also feeds another unit, or a port, stays out of the region.
proc feeds_only {inst units} {
  global feeds_memo
  if {[info exists feeds_memo($inst)]} {
    return $feeds_memo($inst)
  }
  set feeds_memo($inst) 1
  set result 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      set result 0
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set other [$load getInst]
      set unit [named_unit $other]
      if {$unit ne ""} {
        set result [expr {$result && $unit in $units}]
      } elseif {[[$other getMaster] isBlock] || ![feeds_only $other $units]} {
        set result 0
      }
    }
  }
  set feeds_memo($inst) $result
}

# Tell whether a logic cell takes its inputs from the given units, and otherwise from ports alone
# This holds the scan bypass of a reset synchronizer beside it, so that the reset leaves the region from a gate.
proc fed_only {inst units} {
  set from_units 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      if {[named_unit [$driver getInst]] ni $units} {
        return 0
      }
      incr from_units
    }
  }
  expr {$from_units > 0}
}

# Put the units' own cells and their logic into the region
set named 0
set logic 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[named_unit $inst] in $units} {
    $group addInst $inst
    incr named
  } elseif {[regexp {^_\d+_$} [$inst getName]] && ([feeds_only $inst $units] || [fed_only $inst $units])} {
    $group addInst $inst
    incr logic
  }
}
if {$named == 0} {
  error "central-gap: no cell of $units"
}
puts "central-gap: $named named cells of [join $units {, }] and $logic logic cells in the region"
if {$::kept_out ne ""} {
  puts "central-gap: cells that match $::kept_out kept out"
}
