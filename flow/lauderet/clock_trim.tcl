# SRAM clock trim on the routed layout

source [file join [file dirname [info script]] clock_lookup.tcl]

set block [ord::get_db_block]
set partition_lib [lindex [lsearch -all -inline $::env(SLOW_LIB_FILES) *match_partition*] 0]

# Give the late arrival at an SRAM clock pin, less its derate
proc sram_arrival {inst pin} {
  expr {[get_property [get_pins [$inst getName]/$pin] arrival_max_rise] / 1.05}
}

# Give the worst setup slack of the data pins of one SRAM port
# The read data leave on the falling edge and have only half a period to the capture registers, so a later
# clock costs those paths what it gains on the address and write data.
proc port_slack {inst pin} {
  set port [string index $pin end]
  set worst ""
  foreach pattern [list dout$port* addr$port* din$port* wmask$port* csb$port web$port] {
    foreach data_pin [get_pins -quiet [$inst getName]/$pattern] {
      set slack [get_property $data_pin slack_max]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Give the range of the registers through both levels, the SRAM pins aside
proc register_range {figures} {
  set low [dict get $figures flop_min]
  set high [dict get $figures flop_max]
  foreach entry [dict get $figures partitions] {
    set low [expr {min($low, [lindex $entry 2])}]
    set high [expr {max($high, [lindex $entry 3])}]
  }
  list $low $high
}

# Measure the sinks on the extracted wires
extract_parasitics -ext_model_file $::env(ROUTED_REPAIR_RULES)
set changed {}
set figures [core_clock_sinks $partition_lib]
lassign [register_range $figures] low high
set target [expr {($low + $high) / 2}]
puts [format "clock: routed, registers through both levels %.3f to %.3f ns, SRAM clock pins %.3f to %.3f ns" \
  $low $high [dict get $figures sram_min] [dict get $figures sram_max]]

# Size each far buffer to bring its pin nearest the middle of the registers
# The buffer keeps its place and its wires, so the timer's arrival on the extracted wires tells each cell's
# result. The clock delay cells reach later than the smallest buffer, and clkbuf_2 and clkbuf_1 are left out: a
# clkbuf_1 that this estimate put at 0.6 ns on its wire to the near buffer came out of sign-off's extraction at
# 0.956 ns against the limit of 0.75 ns. A cell whose wire to the near buffer would exceed a slew of 0.6 ns is
# passed over, as is one that leaves the port's data under SRAM_TRIM_SLACK of
# setup slack, unless none keeps it, when the one with the most slack is taken. Only the wires at its own pins are
# routed again.
set cells {clkbuf_16 clkbuf_8 clkbuf_4 clkdlybuf4s15_2 clkdlybuf4s25_2}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    continue
  }
  foreach pin {clk0 clk1} {
    regsub -all {[^A-Za-z0-9]+} "[$inst getName]_$pin" _ name
    set buffer [$block findInst ${name}_clock_buffer]
    if {$buffer eq "NULL"} {
      error "clock: no far buffer ${name}_clock_buffer"
    }
    set original [[$buffer getMaster] getName]
    set start [sram_arrival $inst $pin]
    set near_input [get_pins ${name}_clock_near/A]
    set best ""
    set safest ""
    foreach cell $cells {
      $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
      set arrival [sram_arrival $inst $pin]
      if {[get_property $near_input slew_max_rise] > 0.6} {
        continue
      }
      set slack [port_slack $inst $pin]
      if {$safest eq "" || $slack > [lindex $safest 2]} {
        set safest [list $cell $arrival $slack]
      }
      if {$slack < $::env(SRAM_TRIM_SLACK)} {
        continue
      }
      if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
        set best [list $cell $arrival $slack]
      }
    }
    if {$best eq ""} {
      set best $safest
    }
    lassign $best cell arrival slack
    $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
    if {"sky130_fd_sc_hd__$cell" ne $original} {
      lappend changed [[$buffer findITerm A] getNet] [[$buffer findITerm X] getNet]
    }
    puts [format "clock: %s/%s at %.3f ns, far buffer %s, %.3f ns against %.3f ns, port setup slack %.3f ns" \
      [$inst getName] $pin $start $cell $arrival $target $slack]
  }
}

# Route the wires at the resized buffers again
if {[llength $changed]} {
  global_route -start_incremental
  foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 10
  extract_parasitics -ext_model_file $::env(ROUTED_REPAIR_RULES)
  set figures [core_clock_sinks $partition_lib]
}
puts [format "clock: routed, %d far buffers resized, SRAM clock pins %.3f to %.3f ns" \
  [expr {[llength $changed] / 2}] [dict get $figures sram_min] [dict get $figures sram_max]]
