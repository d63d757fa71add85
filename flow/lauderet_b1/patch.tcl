# Revision B1 netlist patch on spare cells

# Read revision B's final layout with its slow-corner timing
read_liberty $::env(CORNER_LIB)
foreach lib $::env(CORNER_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(BASE_ODB)
read_sdc $::env(BASE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BASE_SPEF)
set block [ord::get_db_block]
set changes [open $::env(PATCH_CHANGES) w]
set released {}
set report [open $::env(PATCH_REPORT) w]

# Find an instance, a net or a pin of the base
proc base_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch: revision B has no instance $name"
  }
  return $inst
}

proc base_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "patch: revision B has no net $name"
  }
  return $net
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Check the logic that the patch rests on
# Each cut point is named from revision B's netlist, so a rebuilt base with other names stops the patch here.
proc expect_pins {inst_name expected} {
  set inst [base_inst $inst_name]
  foreach {pin net} $expected {
    set found [[pin_of $inst $pin] getNet]
    if {$found eq "NULL" || [$found getName] ne $net} {
      error "patch: $inst_name/$pin is not on $net in revision B"
    }
  }
}

expect_pins u_register_block.run_enable\$_DFFE_PP0P_ {Q u_register_block.run_enable}
expect_pins _22458_ {A2 _04658_}
expect_pins _21609_ {A _11771_ B net16440 Y _11772_}
expect_pins _21614_ {B _11772_ Y _11777_}
expect_pins _12879_ {Y _03016_}
expect_pins _12792_ {Y _02929_}
expect_pins _22400_ {A1 net7104 A2 _12609_ Y _12610_}
expect_pins remap21725 {A net7104 B net21493 Y _12671_}
expect_pins remap21724 {A _12609_ Y net21493}
expect_pins u_candidate_output.admitted\$_DFFE_PP0P_ {D _12610_}
expect_pins u_candidate_output.fifo_dropped\$_DFF_PP0_ {D _12671_}

# Record every changed connection
# A line gives the net, the instance and the pin that leaves or joins it, for the route and the splice.
# Spares and their tie nets are dont_touch, which holds them against the flow and is lifted for the change alone.
proc release {iterm} {
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend ::released $inst
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::released $net
  }
}

proc disconnect {iterm} {
  release $iterm
  set net [$iterm getNet]
  puts $::changes "cut\t[$net getName]\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]"
  $iterm disconnect
}

proc connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    disconnect $iterm
  }
  release $iterm
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::released $net
  }
  $iterm connect $net
  puts $::changes "add\t[$net getName]\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]"
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  puts $::changes "new\t$name"
  return $net
}

# List the free spares
# A spare is free while every input is still on its island's tie nets.
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)$} [$inst getName] -> island kind]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master eq "sky130_fd_sc_hd__conb_1"} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || $pin in {CLK SCD SCE}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match "spare_${island}_*" [$net getName]]} {
      set tied 0
    }
  }
  if {$tied} {
    lappend free $inst
  }
}
puts "patch: [llength $free] free spare cells"

# Take the nearest free spare of a type
proc take_spare {master target role} {
  set best ""
  set best_distance 0
  foreach inst $::free {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$master"} {
      continue
    }
    if {$master eq "sdfrtp_1" && ![string match *core_clk* [[[pin_of $inst CLK] getNet] getName]]} {
      continue
    }
    set d [distance [centre $inst] $target]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "patch: no free $master spare for $role"
  }
  set ::free [lsearch -all -inline -not -exact $::free $best]
  regexp {^spare_(\d+)_} [$best getName] -> island
  set location [centre $best]
  puts $::report [format "%-22s %-14s island %3s at (%7.1f, %6.1f) um, %5.1f um from its target, %s" \
    [$best getName] $master $island [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}] \
    [expr {$best_distance / 1000.0}] $role]
  return $best
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Place the mute register in the register block
set block_cells {}
foreach inst [$block getInsts] {
  if {[string match u_register_block.* [$inst getName]]} {
    lappend block_cells $inst
  }
}
set block_centre [centroid $block_cells]
set flop [take_spare sdfrtp_1 $block_centre "mute register, nearest core_clk flip-flop to register_block"]
set mute [[pin_of $flop Q] getNet]

# Choose the request data bit nearest to the register
# The bridge's register and the buffers after it carry the same value.
set write_data_nets [list [base_net u_apb_bridge.request_write_data\\\[2\\\]]]
for {set index 0} {$index < [llength $write_data_nets]} {incr index} {
  foreach iterm [[lindex $write_data_nets $index] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf)_[0-9]+$} [$master getName]]} {
      lappend write_data_nets [[pin_of [$iterm getInst] X] getNet]
    }
  }
}

proc nearest_net {nets target} {
  set best ""
  set best_distance 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set d [distance [centre [$iterm getInst]] $target]
      if {$best eq "" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  return $best
}

# Keep the register's value unless CONTROL is written
# _04658_ is low for a CONTROL write, and it already selects run_enable and requested_page.
set control_write_n [base_net _04658_]
set mux [take_spare mux2_1 [centroid [list $flop [[lindex [$control_write_n getITerms] 0] getInst]]] \
  "mute next state, request_write_data\[2\] on a CONTROL write"]
set write_data [nearest_net $write_data_nets [centre $mux]]
set mute_next [new_net b1_mute_next]
connect [pin_of $mux A0] $write_data
connect [pin_of $mux A1] $mute
connect [pin_of $mux S] $control_write_n
connect [pin_of $mux X] $mute_next
connect [pin_of $flop D] $mute_next
puts "patch: mute register [$flop getName], data from [$write_data getName]"

# Take the register's reset from a leaf of the core reset tree
# Every load of the leaf keeps at least 30 ps of recovery slack, and none is the worst recovery endpoint.
set tree_nets [list [base_net u_core_reset.timed_stage]]
set leaves {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  set net [lindex $tree_nets $index]
  set resets {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin in {RESET_B SET_B}} {
      lappend resets $iterm
    } elseif {[regexp {__(buf|clkbuf|inv|clkinv|mux2i|mux2)_[0-9]+$} [[$inst getMaster] getName]]} {
      incr others
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend tree_nets [$output getNet]
        }
      }
    }
  }
  if {[llength $resets] > 0 && $others == 0} {
    lappend leaves [list $net $resets]
  }
}

proc recovery_slack {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set ends [find_timing_paths -to [get_pins $name] -path_delay max]
  if {[llength $ends] == 0} {
    error "patch: no recovery path ends at $name"
  }
  return [get_property [lindex $ends 0] slack]
}

set flop_centre [centre $flop]
set candidates {}
foreach leaf $leaves {
  lassign $leaf net resets
  set nearest ""
  foreach iterm $resets {
    set d [distance [centre [$iterm getInst]] $flop_centre]
    if {$nearest eq "" || $d < $nearest} {
      set nearest $d
    }
  }
  lappend candidates [list $nearest $net $resets]
}
set reset_leaf ""
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate nearest net resets
  set least ""
  foreach iterm $resets {
    set slack [recovery_slack $iterm]
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  if {$least >= 0.030} {
    set reset_leaf $net
    puts $report [format "%-22s %-14s %d loads, least recovery slack %.3f ns, nearest load %.1f um from the register" \
      [$net getName] "reset leaf" [llength $resets] $least [expr {$nearest / 1000.0}]]
    break
  }
  puts "patch: reset leaf [$net getName] skipped, a load has [format %.3f $least] ns of recovery slack"
}
if {$reset_leaf eq ""} {
  error "patch: no leaf of the core reset tree keeps 30 ps of recovery slack on every load"
}
set worst [lindex [find_timing_paths -to [get_pins */RESET_B] -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
set worst_pin [get_full_name [get_property $worst endpoint]]
foreach iterm [$reset_leaf getITerms] {
  if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" eq $worst_pin} {
    error "patch: the chosen reset leaf feeds the worst recovery endpoint $worst_pin"
  }
}
puts "patch: reset from [$reset_leaf getName]; the worst recovery endpoint $worst_pin is on another net"
connect [pin_of $flop RESET_B] $reset_leaf

# Read mute back in CONTROL bit 2
# _11772_ is the STATUS term of reply bit 2 and joins the register value ahead of the mask select. The a21oi gives
# that term ANDed with the inverse of (mute, CONTROL addressed, not the mask space), so mute reaches CONTROL only.
set status_term [base_inst _21609_]
set read_nand [take_spare nand2_1 [centroid [list $flop $status_term]] "mute AND not the mask space"]
set read_nor [take_spare nor2_1 [centroid [list $read_nand $status_term]] "... AND CONTROL addressed"]
set read_join [take_spare a21oi_1 [centre $status_term] "STATUS term of reply bit 2 OR mute term, inverted"]
set mute_not_mask_n [new_net b1_mute_read_n]
set mute_read [new_net b1_mute_read]
set reply_bit [new_net b1_reply_bit2_n]
connect [pin_of $read_nand A] $mute
connect [pin_of $read_nand B] [nearest_net [list [base_net _02929_] [base_net net13986]] [centre $read_nand]]
connect [pin_of $read_nand Y] $mute_not_mask_n
connect [pin_of $read_nor A] [base_net _03016_]
connect [pin_of $read_nor B] $mute_not_mask_n
connect [pin_of $read_nor Y] $mute_read
connect [pin_of $read_join A1] [base_net _11771_]
connect [pin_of $read_join A2] [base_net net16440]
connect [pin_of $read_join B1] $mute_read
connect [pin_of $read_join Y] $reply_bit
connect [pin_of [base_inst _21614_] B] $reply_bit

# Refuse admission while muted
# The frame's fit (_12609_ low, net21493 high) is the late signal, so mute joins on the frame-start side where it
# can. admitted takes (not frame start OR mute) in place of net7104, through a mux that passes mute when it is 1.
# fifo_dropped takes frame start AND (does not fit OR mute) from an a21oi in place of remap21725. The replaced nor2
# keeps its place with both inputs on frame start, so that the fit's inverter drives the island alone.
set admit_mux [take_spare mux2_1 [centre [base_inst _22400_]] "not frame start OR mute, for admitted"]
set drop_gate [take_spare a21oi_1 [centre [base_inst remap21725]] "frame start AND (does not fit OR mute), for fifo_dropped"]
set mute_inv [take_spare inv_1 [centroid [list $admit_mux $drop_gate]] "mute inverted"]
set start_or_mute [new_net b1_admit_start_n]
set mute_n [new_net b1_mute_n]
set drop_next [new_net b1_fifo_dropped_next]

# Drive the mute net to the admission with a spare buffer and a diode at its far end
set buffer [take_spare buf_8 [centre $flop] "mute towards candidate_output"]
set diode [take_spare diode_2 [centre $admit_mux] "antenna diode at the admission gates"]
set mute_far [new_net b1_mute_buffered]
connect [pin_of $buffer A] $mute
connect [pin_of $buffer X] $mute_far
connect [pin_of $diode DIODE] $mute_far
connect [pin_of $admit_mux A0] [base_net net7104]
connect [pin_of $admit_mux A1] $mute_far
connect [pin_of $admit_mux S] $mute_far
connect [pin_of $admit_mux X] $start_or_mute
connect [pin_of [base_inst _22400_] A1] $start_or_mute
connect [pin_of $mute_inv A] $mute_far
connect [pin_of $mute_inv Y] $mute_n
connect [pin_of $drop_gate A1] [base_net net21493]
connect [pin_of $drop_gate A2] $mute_n
connect [pin_of $drop_gate B1] [base_net net7104]
connect [pin_of $drop_gate Y] $drop_next
connect [pin_of [base_inst u_candidate_output.fifo_dropped\$_DFF_PP0_] D] $drop_next
connect [pin_of [base_inst remap21725] B] [base_net net7104]
puts [format "patch: mute buffered by [$buffer getName], %.1f um from the register to the admission gates" \
  [expr {[distance [centre $flop] [centre $admit_mux]] / 1000.0}]]

# Re-tie IDENT's revision to 2
# Bit 4 goes from 1 to 0 and bit 5 from 0 to 1, each by swapping the two outputs of its own tie cell.
foreach {index name} {0 "bit 4 to 0" 1 "bit 5 to 1"} {
  set tie [base_inst u_register_block.g_revision\\\[$index\\\].u_revision_tie.u_tie]
  set high [[pin_of $tie HI] getNet]
  set low [[pin_of $tie LO] getNet]
  disconnect [pin_of $tie HI]
  disconnect [pin_of $tie LO]
  connect [pin_of $tie HI] $low
  connect [pin_of $tie LO] $high
  puts $report [format "%-22s %-14s %s" [$tie getName] "tie, swapped" $name]
}

# Hold the spares again
foreach object [lsort -unique $released] {
  $object setDoNotTouch 1
}

# Write the patched netlist
close $changes
close $report
write_verilog $::env(PATCH_NETLIST)
puts "patch: wrote $::env(PATCH_CHANGES), $::env(PATCH_REPORT) and $::env(PATCH_NETLIST)"
