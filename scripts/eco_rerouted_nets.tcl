# ECO rerouted nets

source [file join [file dirname [info script]] .. flow lauderet macro_lookup.tcl]

# Give an input's path, or fail where it can't be read
proc require {path} {
  if {![file readable $path]} {
    error "eco-rerouted: cannot read $path"
  }
  return $path
}

# Give a net's wire shapes, one a line, sorted
# A segment is its layer and rectangle, a via its name, layers and rectangle, in database units.
proc wire_text {net} {
  if {[$net getWire] eq "NULL"} {
    return ""
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set items {}
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend items [list via [$via getName] [[$via getBottomLayer] getName]-[[$via getTopLayer] getName] {*}$box]
    } else {
      lappend items [list segment [[$shape getTechLayer] getName] {*}$box]
    }
  }
  join [lsort $items] "\n"
}

# Give a net's routing guides, one a line, sorted
proc guide_text {net} {
  set items {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend items [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  join [lsort $items] "\n"
}

# Record the wires and pins of every signal net
proc read_nets {block} {
  set wires [dict create]
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set text [wire_text $net]
    if {$text ne ""} {
      dict set wires [$net getName] $text
    }
    dict set pins [$net getName] [net_pins $net]
  }
  list $wires $pins
}

# Give a net's pins, sorted
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  lsort $pins
}

# Give the shapes of one wire that the other lacks, duplicates counted
proc shapes_lacking {text other} {
  set count [dict create]
  foreach item [split $other "\n"] {
    dict incr count $item
  }
  set lacking {}
  foreach item [split $text "\n"] {
    if {$item eq ""} {
      continue
    }
    if {[dict exists $count $item] && [dict get $count $item] > 0} {
      dict incr count $item -1
    } else {
      lappend lacking $item
    }
  }
  return $lacking
}

# Give the name of the first region that holds a point
proc region_of {x y} {
  foreach {name box} $::regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return elsewhere
}

# Add rectangles to a grid index
proc index_boxes {index boxes} {
  upvar $index grid
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
      for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
        dict lappend grid "$i $j" $box
      }
    }
  }
}

# Give the distance in um from a net's shapes to the nearest indexed rectangle, or "" beyond the search range
proc nearest_distance {grid items} {
  set best ""
  set reach [expr {int(ceil($::search_um * $::dbu / $::bin))}]
  foreach item $items {
    lassign [lrange $item end-3 end] x0 y0 x1 y1
    for {set i [expr {$x0 / $::bin - $reach}]} {$i <= $x1 / $::bin + $reach} {incr i} {
      for {set j [expr {$y0 / $::bin - $reach}]} {$j <= $y1 / $::bin + $reach} {incr j} {
        if {![dict exists $grid "$i $j"]} {
          continue
        }
        foreach other [dict get $grid "$i $j"] {
          lassign $other a0 b0 a1 b1
          set dx [expr {max(0, $a0 - $x1, $x0 - $a1)}]
          set dy [expr {max(0, $b0 - $y1, $y0 - $b1)}]
          set distance [expr {hypot($dx, $dy) / $::dbu}]
          if {$best eq "" || $distance < $best} {
            set best $distance
          }
        }
      }
    }
    if {$best ne "" && $best == 0} {
      break
    }
  }
  if {$best ne "" && $best > $::search_um} {
    set best ""
  }
  return $best
}

# Tell whether a net's shapes lie within 5 um of an indexed rectangle
proc near {index items} {
  set distance [nearest_distance $index $items]
  expr {$distance ne "" && $distance <= 5}
}

# Give a database name without the escapes of its brackets
proc plain_name {name} {
  string map {\\ {}} $name
}

# Give the histogram bin of a distance
proc distance_bin {distance} {
  if {$distance eq ""} {
    return farther
  }
  foreach limit {5 10 20 50} {
    if {$distance <= $limit} {
      return "within $limit um"
    }
  }
  return farther
}

# Give a dictionary's value, or a default where the key is missing
proc field {dictionary key default} {
  expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}
}

# Give the rectangles of a list of wire shapes
proc shape_boxes {items} {
  lmap item $items { lrange $item end-3 end }
}

# Read the inputs
set frozen_odb [require $::env(ECO_FROZEN_ODB)]
set stage_odbs [lmap path $::env(ECO_STAGE_ODBS) { require $path }]
if {[llength $stage_odbs] < 1} {
  error "eco-rerouted: ECO_STAGE_ODBS must list the change's databases in order, the final one last"
}
set final_odb [lindex $stage_odbs end]
set report_path $::env(ECO_REROUTED_REPORT)
set signoff_report [expr {[info exists ::env(ECO_SIGNOFF_REPORT)] ? $::env(ECO_SIGNOFF_REPORT) : ""}]
if {$signoff_report ne ""} {
  require $signoff_report
}

# Read the frozen database
read_db $frozen_odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bin [expr {10 * $dbu}]
set search_um 50.0
lassign [read_nets $block] frozen_wires frozen_pins
set frozen_guides [dict create]
foreach net [$block getNets] {
  dict set frozen_guides [$net getName] [guide_text $net]
}
set frozen_cells [dict create]
foreach inst [$block getInsts] {
  dict set frozen_cells [$inst getName] 1
}
puts "eco-rerouted: frozen [file tail $frozen_odb], [dict size $frozen_pins] signal nets, [dict size $frozen_wires] routed"
if {[dict size $frozen_wires] == 0} {
  error "eco-rerouted: the frozen database holds no routed net"
}

# Find the regions by query
# The north-west region holds the mask's cells, and the register block's region reaches 40 um past its cells, as
# the ECO takes them. The west leg is the strip west of the partition row, down to the south SRAMs, where the long
# nets turn, and the south channel lies between the partition row and the south SRAMs. The north strip runs east of
# the north-west region between the partition row and the north SRAMs.
set core [$block getCoreArea]
set partition [[unit_macro $block u_partition0] getBBox]
set north_sram [[unit_macro $block u_mask_sram0] getBBox]
set next_sram [[unit_macro $block u_mask_sram1] getBBox]
set south_sram [[unit_macro $block u_mask_sram4] getBBox]
set register_box {}
foreach inst [$block getInsts] {
  if {![string match u_register_block.* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {$register_box eq ""} {
    set register_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $register_box x0 y0 x1 y1
  set register_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
lassign $register_box x0 y0 x1 y1
set margin [expr {40 * $dbu}]
set regions [list \
  north-west [list [$core xMin] [$partition yMax] [expr {([$north_sram xMax] + [$next_sram xMin]) / 2}] [$north_sram yMin]] \
  register-block [list [expr {max($x0 - $margin, [$core xMin])}] [expr {max($y0 - $margin, [$core yMin])}] \
    [expr {min($x1 + $margin, [$core xMax])}] [expr {min($y1 + $margin, [$core yMax])}]] \
  west-leg [list [$core xMin] [$south_sram yMax] [$partition xMin] [$partition yMax]] \
  south-channel [list [$partition xMin] [$south_sram yMax] [$core xMax] [$partition yMin]] \
  north-strip [list [expr {([$north_sram xMax] + [$next_sram xMin]) / 2}] [$partition yMax] [$core xMax] [$north_sram yMin]]]
foreach west {0 1 2} {
  set west_box [[unit_macro $block u_partition$west] getBBox]
  set east_box [[unit_macro $block u_partition[expr {$west + 1}]] getBBox]
  lappend regions channel-$west-[expr {$west + 1}] [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
}
set region_names [list {*}[dict keys $regions] elsewhere]
set region_lines {}
foreach {name box} $regions {
  lappend region_lines [format "%-15s %8.1f %8.1f to %8.1f %8.1f um" $name {*}[lmap value $box { expr {double($value) / $dbu} }]]
  puts "eco-rerouted: region [lindex $region_lines end]"
}

# Read the final ECO database
ord::clear
read_db $final_odb
set block [ord::get_db_block]
lassign [read_nets $block] final_wires final_pins
puts "eco-rerouted: final [file tail $final_odb], [dict size $final_pins] signal nets, [dict size $final_wires] routed"

# Collect the added cells, fill aside
set added_boxes {}
set added_kinds [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $frozen_cells [$inst getName]] || [regexp {__(fill|decap)_} $master]} {
    continue
  }
  set box [$inst getBBox]
  lappend added_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict incr added_kinds [expr {[odb::dbBoolProperty_find $inst eco_added] ne "NULL" ? "marked as added" : $master}]
}
set spaced {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] in {eco_clock_spacing eco_spacing}} {
    lappend spaced [$net getName]
  }
}
puts "eco-rerouted: [llength $added_boxes] cells added, [llength $spaced] nets at double spacing"

# Sort the nets into new, removed and changed frozen nets
# A net counts as rerouted where its set of wire segments and vias differs between the frozen and final databases,
# or where it is routed in only one of them.
set new_nets {}
set removed_nets {}
set changed_nets {}
set kept 0
dict for {name text} $final_wires {
  if {![dict exists $frozen_pins $name]} {
    lappend new_nets $name
  }
}
dict for {name pins} $frozen_pins {
  set before [field $frozen_wires $name ""]
  if {![dict exists $final_pins $name]} {
    if {$before ne ""} {
      lappend removed_nets $name
    }
  } elseif {$before eq [field $final_wires $name ""]} {
    incr kept
  } else {
    lappend changed_nets $name
  }
}
set total [expr {[llength $new_nets] + [llength $removed_nets] + [llength $changed_nets]}]
if {$total == 0} {
  set report [open $report_path w]
  puts $report "No net differs between [file tail $frozen_odb] and [file tail $final_odb]: $kept nets kept."
  close $report
  puts "eco-rerouted: PASS no net differs between the base and the change, $kept nets kept"
  exit 0
}
puts "eco-rerouted: $total nets rerouted, [llength $new_nets] new, [llength $removed_nets] removed,\
[llength $changed_nets] frozen changed, $kept frozen kept"

# Follow each changed frozen net through the stage databases
# The clock step keeps the guides of its trial routing on the data nets whose trial wires it drops, so they show
# where those wires ran.
set stage_names {}
set previous $frozen_wires
set spaced_index [dict create]
set gated_index [dict create]
set trial_index [dict create]
set repair_index [dict create]
set repair_nets [dict create]
set first_wire [dict create]
set first_pins [dict create]
set first_guides [dict create]
set last_wire [dict create]
set unrouted_at [dict create]
set first_shapes [dict create]
foreach path $stage_odbs {
  set stage [expr {$path eq $final_odb ? "final" : [file rootname [file tail $path]]}]
  lappend stage_names $stage
  ord::clear
  read_db $path
  set block [ord::get_db_block]
  set wires [dict create]
  foreach name $changed_nets {
    set net [$block findNet $name]
    set text [expr {$net eq "NULL" ? "" : [wire_text $net]}]
    dict set wires $name $text
    set frozen_text [field $frozen_wires $name ""]
    if {$text ne $frozen_text && ![dict exists $first_wire $name]} {
      dict set first_wire $name $stage
      dict set first_shapes $name [concat [shapes_lacking $frozen_text $text] [shapes_lacking $text $frozen_text]]
    }
    if {$text ne [field $previous $name ""]} {
      dict set last_wire $name $stage
    }
    if {$text eq "" && $frozen_text ne ""} {
      dict lappend unrouted_at $name $stage
    }
    if {$net eq "NULL"} {
      continue
    }
    if {![dict exists $first_pins $name] && [net_pins $net] ne [dict get $frozen_pins $name]} {
      dict set first_pins $name $stage
    }
    if {![dict exists $first_guides $name] && [guide_text $net] ne [dict get $frozen_guides $name]} {
      dict set first_guides $name $stage
    }
  }
  set previous $wires

  # Index the new wires and guides of the clock step's trial routing
  if {$stage eq "3_clock"} {
    set spaced_index [dict create]
    set gated_index [dict create]
    set trial_index [dict create]
    set trial_nets 0
    foreach net [$block getNets] {
      set name [$net getName]
      if {$name in $spaced} {
        index_boxes spaced_index [shape_boxes [shapes_lacking [wire_text $net] [field $frozen_wires $name ""]]]
      } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      } elseif {[$net getWire] eq "NULL" && [llength [$net getGuides]] > 0} {
        index_boxes trial_index [shape_boxes [split [guide_text $net] "\n"]]
        incr trial_nets
      } elseif {![dict exists $frozen_pins $name] && [$net getWire] ne "NULL"} {
        index_boxes gated_index [shape_boxes [split [wire_text $net] "\n"]]
      }
    }
    puts "eco-rerouted: 3_clock holds the trial guides of $trial_nets unrouted nets"
  }

  # Index the wires of the nets that the routed repair made
  if {$stage eq "5_repair"} {
    set repair_nets [dict create]
    foreach net [$block getNets] {
      dict set repair_nets [$net getName] 1
    }
  }
  if {$stage eq "6_route"} {
    foreach net [$block getNets] {
      if {![dict exists $repair_nets [$net getName]]} {
        index_boxes repair_index [shape_boxes [split [wire_text $net] "\n"]]
      }
    }
  }
  puts "eco-rerouted: stage $stage compared"
}
if {"3_clock" ni $stage_names || "6_route" ni $stage_names} {
  puts "eco-rerouted: note: no clock-step or route-step database among the stages, so no net is put down to them"
}

# Split the changed frozen nets into changed on purpose and disturbed
# A disturbed net has exactly the frozen pins in every stage database. A net whose pins changed and came back, such
# as the scan enable net that lent its added loads to copies, counts as changed on purpose.
set purpose_nets {}
set disturbed_nets {}
foreach name $changed_nets {
  if {[dict exists $first_pins $name]} {
    lappend purpose_nets $name
  } else {
    lappend disturbed_nets $name
  }
}
puts "eco-rerouted: [llength $purpose_nets] frozen changed on purpose, [llength $disturbed_nets] frozen disturbed"

# Tell how each net changed on purpose had its pins changed
set purpose_kinds [dict create]
foreach name $purpose_nets {
  set before [dict get $frozen_pins $name]
  set after [dict get $final_pins $name]
  set counts [dict create]
  foreach pin $after {
    if {$pin in $before} {
      continue
    } elseif {[dict exists $frozen_cells [file dirname $pin]]} {
      dict incr counts "frozen pins moved in"
    } elseif {[string match */DIODE $pin]} {
      dict incr counts "antenna diodes"
    } else {
      dict incr counts "added cells"
    }
  }
  foreach pin $before {
    if {$pin ni $after} {
      dict incr counts "pins moved out"
    }
  }
  set kind [join [dict keys $counts] ", "]
  if {$kind eq ""} {
    set kind "pins changed between steps, the same at the end"
  }
  dict lappend purpose_kinds $kind $name
}

# Index the added cells and the new nets' wires
set added_index [dict create]
index_boxes added_index $added_boxes
foreach name $new_nets {
  index_boxes added_index [shape_boxes [split [dict get $final_wires $name] "\n"]]
}
set purpose_index $added_index
foreach name $purpose_nets {
  index_boxes purpose_index [shape_boxes [shapes_lacking [field $final_wires $name ""] [field $frozen_wires $name ""]]]
}
puts "eco-rerouted: added cells and new wires indexed"

# Measure the disturbed nets' changed wires by layer, region and distance
set layer_table [dict create]
set region_table [dict create]
set net_region [dict create]
set net_box [dict create]
set distance_table [dict create]
set final_distance [dict create]
foreach name $disturbed_nets {
  set before [field $frozen_wires $name ""]
  set after [field $final_wires $name ""]
  set removed [shapes_lacking $before $after]
  set added [shapes_lacking $after $before]
  set weight [dict create]
  foreach side {removed added} items [list $removed $added] {
    foreach item $items {
      lassign [lrange $item end-3 end] x0 y0 x1 y1
      set layer [lindex $item end-4]
      set length 0.0
      if {[lindex $item 0] eq "segment"} {
        set length [expr {double(max($x1 - $x0, $y1 - $y0)) / $dbu}]
      } else {
        set layer "via $layer"
      }
      dict update layer_table $layer row {
        dict incr row "$side shapes"
        dict set row "$side um" [expr {[field $row "$side um" 0.0] + $length}]
      }
      set region [region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      dict update region_table $region row {
        dict incr row "$side shapes"
        dict set row "$side um" [expr {[field $row "$side um" 0.0] + $length}]
      }
      dict incr weight $region
    }
  }
  set main ""
  dict for {region count} $weight {
    dict update region_table $region row {
      dict incr row "nets touching"
    }
    if {$main eq "" || $count > [dict get $weight $main]} {
      set main $region
    }
  }
  dict update region_table $main row {
    dict incr row "nets mainly"
  }
  dict set net_region $name $main
  set boxes [shape_boxes [concat $removed $added]]
  dict set net_box $name [list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
    [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]]

  set distance [nearest_distance $added_index [concat $removed $added]]
  dict set final_distance $name $distance
  set with_purpose [nearest_distance $purpose_index [concat $removed $added]]
  set trial [expr {[dict get $first_wire $name] eq "3_clock" ? [nearest_distance $trial_index [dict get $first_shapes $name]] : ""}]
  set with_trial [lsort -real [lsearch -all -inline -not [list $with_purpose $trial] {}]]
  foreach column {"new wires" "all ECO wires" "with the trial"} value [list $distance $with_purpose [lindex $with_trial 0]] {
    dict update distance_table [distance_bin $value] row {
      dict incr row $column
    }
  }
}
puts "eco-rerouted: disturbed nets measured"

# Count the disturbed nets by the step that first changed them, and by what lies within 5 um
set step_table [dict create]
set clock_causes [dict create]
set spaced_neighbours 0
foreach name $disturbed_nets {
  set stage [dict get $first_wire $name]
  set items [dict get $first_shapes $name]
  dict update step_table $stage row {
    dict incr row nets
    dict incr row "guides changed" [expr {[field $first_guides $name ""] eq $stage}]
    dict incr row "unrouted later" [dict exists $unrouted_at $name]
    dict incr row "kept to final" [expr {[dict get $last_wire $name] eq $stage}]
    set distance [dict get $final_distance $name]
    dict incr row "near new" [expr {$distance ne "" && $distance <= 5}]
    if {$stage eq "6_route"} {
      dict incr row "near repair" [near $repair_index $items]
    }
  }
  if {$stage eq "3_clock"} {
    if {$name in $spaced} {
      dict incr clock_causes "on eco_clock_spacing itself"
      continue
    }
    set distance [nearest_distance $spaced_index $items]
    if {$distance ne "" && $distance <= 1} {
      incr spaced_neighbours
    }
    set kind {}
    foreach index [list $spaced_index $gated_index $trial_index] label {spaced gated trial} {
      if {[near $index $items]} {
        lappend kind $label
      }
    }
    dict incr clock_causes [expr {$kind eq "" ? "none" : [join $kind " + "]}]
  }
}
set purpose_steps [dict create]
foreach name $purpose_nets {
  dict incr purpose_steps [format "%-9s %-9s" [dict get $first_pins $name] [dict get $first_wire $name]]
}
puts "eco-rerouted: disturbed nets attributed"

# Write the report
set report [open $report_path w]
puts $report "ECO rerouted nets"
puts $report ""
puts $report "frozen  $frozen_odb"
foreach path $stage_odbs {
  puts $report "stage   $path"
}
puts $report ""
puts $report "A net is rerouted where its set of wire segments and vias differs between the frozen and final"
puts $report "databases, or where it is routed in only one of them. Signal nets only. A frozen net is changed"
puts $report "on purpose where its pins differ from the frozen ones in some stage database, and disturbed where"
puts $report "it keeps exactly the frozen pins throughout."
puts $report ""
puts $report [format "%-42s %6d" "rerouted nets" $total]
puts $report [format "%-42s %6d" "  new nets" [llength $new_nets]]
puts $report [format "%-42s %6d" "  frozen nets removed" [llength $removed_nets]]
puts $report [format "%-42s %6d" "  frozen nets changed on purpose" [llength $purpose_nets]]
puts $report [format "%-42s %6d" "  frozen nets disturbed" [llength $disturbed_nets]]
puts $report [format "%-42s %6d" "frozen nets with the same wires" $kept]
if {$signoff_report ne ""} {
  set source [open $signoff_report]
  set text [read $source]
  close $source
  if {![regexp {"nets_rerouted":\s*(\d+)} $text -> signoff_count]} {
    error "eco-rerouted: no nets_rerouted figure in $signoff_report"
  }
  puts $report [format "%-42s %6d" "sign-off nets_rerouted" $signoff_count]
  puts $report [format "%-42s %6d" "difference" [expr {$total - $signoff_count}]]
}
puts $report ""
puts $report "Added cells, fill and decap aside"
dict for {kind count} $added_kinds {
  puts $report [format "  %-40s %6d" $kind $count]
}
puts $report ""
puts $report "Frozen nets changed on purpose, by the pins gained or lost"
dict for {kind names} $purpose_kinds {
  puts $report [format "  %-50s %6d  such as %s" $kind [llength $names] [plain_name [lindex $names 0]]]
}
puts $report ""
puts $report "Frozen nets changed on purpose, by the steps that first changed their pins and their wires"
puts $report [format "  %-9s %-9s %6s" pins wires nets]
dict for {key count} [lsort -stride 2 $purpose_steps] {
  puts $report [format "  %s %6d" $key $count]
}
puts $report ""
puts $report "Disturbed nets by the step that first changed their wires"
puts $report [format "  %-10s %6s %8s %9s %8s %9s %9s" step nets guides unrouted kept "near new" "near rep"]
foreach stage $stage_names {
  if {![dict exists $step_table $stage]} {
    continue
  }
  set row [dict get $step_table $stage]
  puts $report [format "  %-10s %6d %8d %9d %8d %9d %9s" $stage [dict get $row nets] [dict get $row "guides changed"] \
    [dict get $row "unrouted later"] [dict get $row "kept to final"] [dict get $row "near new"] [field $row "near repair" -]]
}
puts $report "  guides: routing guides changed in that step; unrouted: without wires in some stage database;"
puts $report "  kept: wires unchanged from that step to final; near new: final changed wires within 5 um of an"
puts $report "  added cell or a new net's wire; near rep: that step's changed wires within 5 um of a net that the"
puts $report "  routed repair made."
puts $report ""
puts $report "Disturbed nets first changed by the clock step, by what lies within 5 um of that step's changed wires"
puts $report "  spaced: the eco_clock_spacing nets' new wires; gated: the wires of the new nets routed in the clock"
puts $report "  step; trial: the guides of the nets whose trial wires that step dropped"
dict for {kind count} [lsort -stride 2 $clock_causes] {
  puts $report [format "  %-30s %6d" $kind $count]
}
puts $report [format "  %-30s %6d" "within 1 um of spaced" $spaced_neighbours]
puts $report ""
puts $report "Disturbed nets' changed wires by layer, frozen against final (rectangle lengths)"
puts $report [format "  %-16s %9s %11s %9s %11s" layer removed "removed um" added "added um"]
foreach layer [lsort [dict keys $layer_table]] {
  set row [dict get $layer_table $layer]
  puts $report [format "  %-16s %9d %11.1f %9d %11.1f" $layer [field $row "removed shapes" 0] \
    [field $row "removed um" 0.0] [field $row "added shapes" 0] [field $row "added um" 0.0]]
}
puts $report ""
puts $report "Regions, the first that holds a shape's centre"
foreach line $region_lines {
  puts $report "  $line"
}
puts $report ""
puts $report "Disturbed nets' changed wires by region"
puts $report [format "  %-15s %8s %8s %9s %11s %9s %11s" region touching mainly removed "removed um" added "added um"]
foreach region $region_names {
  set row [field $region_table $region {}]
  puts $report [format "  %-15s %8d %8d %9d %11.1f %9d %11.1f" $region [field $row "nets touching" 0] \
    [field $row "nets mainly" 0] [field $row "removed shapes" 0] [field $row "removed um" 0.0] \
    [field $row "added shapes" 0] [field $row "added um" 0.0]]
}
puts $report ""
puts $report "Disturbed nets by distance from their changed wires to the nearest added cell or new net's wire"
puts $report "  all ECO wires adds the changed wires of the frozen nets changed on purpose, and with the trial"
puts $report "  adds the guides of the clock step's trial data nets for the nets that step first changed"
puts $report [format "  %-14s %9s %13s %14s" distance "new wires" "all ECO wires" "with the trial"]
foreach label {{within 5 um} {within 10 um} {within 20 um} {within 50 um} farther} {
  set row [field $distance_table $label {}]
  puts $report [format "  %-14s %9d %13d %14d" $label [field $row "new wires" 0] [field $row "all ECO wires" 0] \
    [field $row "with the trial" 0]]
}
puts $report ""
puts $report "Disturbed nets: first step, main region, distance in um, box of the changed wires in um"
foreach name [lsort $disturbed_nets] {
  set distance [dict get $final_distance $name]
  puts $report [format "  %-60s %-9s %-14s %-9s %8.1f %8.1f %8.1f %8.1f" [plain_name $name] [dict get $first_wire $name] \
    [dict get $net_region $name] [expr {$distance eq "" ? "farther" : [format "%.1f" $distance]}] \
    {*}[lmap value [dict get $net_box $name] { expr {double($value) / $dbu} }]]
}

# Judge the disturbed nets against the 50 um target
# A frozen net whose pins are unchanged may move only near the change: within 50 um of an added cell or a new
# net's wire.
# A metal-only change holds every untouched net, so there no frozen net may move at all (ECO_NONE_MOVED=1).
set far {}
set none_moved [expr {[info exists ::env(ECO_NONE_MOVED)] && $::env(ECO_NONE_MOVED)}]
foreach name [lsort $disturbed_nets] {
  if {$none_moved || [dict get $final_distance $name] eq ""} {
    lappend far [plain_name $name]
  }
}
puts $report ""
if {$none_moved && [llength $far] > 0} {
  set verdict "FAIL [llength $far] frozen nets with unchanged pins moved, such as [lindex $far 0]"
} elseif {$none_moved} {
  set verdict "PASS no frozen net with unchanged pins moved"
} elseif {[llength $far] > 0} {
  set verdict "FAIL [llength $far] frozen nets with unchanged pins moved farther than 50 um from any added cell or new net's wire, such as [lindex $far 0]"
} else {
  set verdict "PASS every frozen net with unchanged pins that moved lies within 50 um of an added cell or a new net's wire"
}
puts $report $verdict
close $report
puts "eco-rerouted: wrote $report_path"
puts "eco-rerouted: $verdict"
if {[llength $far] > 0} {
  exit 1
}
