# ECO insertion of the dead-sector mask

source [file join [file dirname [info script]] eco_lookup.tcl]

load_design $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

# Measure the frozen clock range and the tap arrivals on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RC_SLOW)
write_spef $::env(ECO_DIR)/frozen_slow.spef
read_spef -corner slow $::env(ECO_DIR)/frozen_slow.spef
set partition_lib [lindex [lsearch -all -inline $::env(SLOW_LIB_FILES) *match_partition*] 0]
set frozen_clock [core_clock_sinks $partition_lib]
print_core_clock $frozen_clock "frozen database, slow corner"
odb::dbDoubleProperty_create $block eco_clock_earliest [dict get $frozen_clock all_min]
odb::dbDoubleProperty_create $block eco_clock_latest [dict get $frozen_clock all_max]
foreach leaf [region_leaves $block [eco_region $block]] {
  set name [escaped_name [[lindex $leaf 0] getName]]
  odb::dbDoubleProperty_create [lindex $leaf 0] eco_tap_arrival [expr {[get_property [get_pins $name/A] arrival_max_rise] / 1.05}]
}
file delete $::env(ECO_DIR)/frozen_slow.spef
set region [eco_region $block]
lassign $region region_x0 region_y0 region_x1 region_y1
set centre_x [expr {($region_x0 + $region_x1) / 2}]
set centre_y [expr {($region_y0 + $region_y1) / 2}]
puts [format "eco: region %.1f %.1f to %.1f %.1f um" [um $region_x0] [um $region_y0] [um $region_x1] [um $region_y1]]

# Read the added logic
set source [open $::env(ECO_LOGIC_NETLIST)]
set text [read $source]
close $source
set ports [dict create]
foreach {match direction width name} [regexp -all -inline {\m(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $text] {
  if {[regexp {\[(\d+):(\d+)\]} $width -> high low]} {
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  } else {
    dict set ports $name $direction
  }
}
set cells {}
set used_ports [dict create]
foreach {match master name body} [regexp -all -inline {(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
  set pins {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body] {
    set net [string trimleft [string trim $net] \\]
    lappend pins $pin $net
    dict set used_ports $net 1
  }
  lappend cells [list $master [string trimleft $name \\] $pins]
}
puts "eco: [llength $cells] cells and [dict size $ports] port bits in $::env(ECO_LOGIC_NETLIST)"

# Find the frozen registers behind each input port
# A port joins the register's own output net, ahead of any buffer that repair put there.
set registers [dict create request_seen u_register_block.u_request_sync.q ack u_register_block.ack \
  busy u_register_block.busy request_write u_apb_bridge.request_write input_valid u_hit_input.input_valid \
  seeking u_hit_input.seeking]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set registers "request_address\[$bit\]" "u_apb_bridge.request_address\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set registers "request_write_data\[$bit\]" "u_apb_bridge.request_write_data\[$bit\]"
}
for {set bit 0} {$bit < 3} {incr bit} {
  dict set registers "beat_count\[$bit\]" "u_hit_input.beat_count\[$bit\]"
}
for {set bit 0} {$bit < 128} {incr bit} {
  dict set registers "input_data\[$bit\]" "u_hit_input.input_data\[$bit\]"
}
set port_nets [dict create]
dict for {port register} $registers {
  if {[dict exists $used_ports $port]} {
    dict set port_nets $port [pin_net [register_flop $block $register] Q]
  }
}

# Take the next-state nets of the reply registers
set reply_flops [dict create reply_error_next [register_flop $block u_register_block.reply_error]]
for {set bit 0} {$bit < 32} {incr bit} {
  dict set reply_flops "reply_data_next\[$bit\]" [register_flop $block "u_register_block.reply_data\[$bit\]"]
}
dict for {port flop} $reply_flops {
  dict set port_nets $port [pin_net $flop D]
}

# Pick the copies of the core reset and the scan enable
# The new flip-flops take the copy that already serves the hit input's registers nearest the region. Those
# registers meet recovery and removal on it, and the new ones stand beside them, where a copy from further up the
# tree would need a long new chain of buffers.
proc early_net {block pin centre_x centre_y} {
  set best ""
  foreach inst [$block getInsts] {
    if {![string match u_hit_input.* [$inst getName]] || [$inst findITerm $pin] eq "NULL"} {
      continue
    }
    set net [pin_net $inst $pin]
    if {$net eq "NULL"} {
      continue
    }
    lassign [[$inst findITerm $pin] getAvgXY] found x y
    set cost [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $net $cost]
    }
  }
  if {$best eq ""} {
    error "eco: no driven $pin net on the hit input's registers"
  }
  return [lindex $best 0]
}
dict set port_nets core_rst_n [early_net $block RESET_B $centre_x $centre_y]
dict set port_nets scan_en [early_net $block SCE $centre_x $centre_y]

# Take the decode's reset from the register block's own copy
set decode_reset [pin_net [register_flop $block u_register_block.ack] RESET_B]
puts "eco: core reset from [plain_name [[dict get $port_nets core_rst_n] getName]] at the registers and from\
  [plain_name [$decode_reset getName]] at the decode, scan enable from [plain_name [[dict get $port_nets scan_en] getName]]"

# Name the new nets of the output ports
foreach port [dict keys $ports] {
  if {[dict get $ports $port] ne "output"} {
    continue
  }
  if {[regexp {^masked_data\[(\d+)\]$} $port -> bit]} {
    set name [escaped_name "u_hit_input.masked_data\[$bit\]"]
  } else {
    set name [escaped_name "u_register_block.$port"]
  }
  dict set port_nets $port [odb::dbNet_create $block $name]
}

# Give each net of the added logic its frozen or new net
# Generated names get a prefix to keep clear of frozen names.
proc logic_net {block name} {
  global port_nets
  if {[dict exists $port_nets $name]} {
    return [dict get $port_nets $name]
  }
  if {$name eq "core_clk"} {
    return ""
  }
  set database_name [expr {[string match u_* $name] ? [escaped_name $name] : "eco$name"}]
  set net [$block findNet $database_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $database_name]
    dict set port_nets $name $net
  }
  return $net
}

# Create the cells, each flip-flop as its scan twin
set scan_enable [dict get $port_nets scan_en]
set flops 0
foreach cell $cells {
  lassign $cell master name pins
  set twin [scan_twin $master]
  set inst_name [expr {[string match u_* $name] ? [escaped_name $name] : "eco$name"}]
  if {[$block findInst $inst_name] ne "NULL"} {
    error "eco: the frozen top already has a cell $inst_name"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [expr {$twin eq "" ? $master : $twin}]] $inst_name]
  mark_added $inst
  foreach {pin net_name} $pins {
    set net [logic_net $block $net_name]
    if {$net_name eq "core_rst_n" && $pin ne "RESET_B"} {
      set net $decode_reset
    }
    if {$net ne ""} {
      [$inst findITerm $pin] connect $net
    }
  }
  if {$twin ne ""} {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    incr flops
  }
}
puts "eco: [llength $cells] cells added, $flops flip-flops as scan flip-flops"

# Split the reply select from the read-back select
# Synthesis merges both into a NAND3 a bit and gates the read selects with the reply decode, so the decode would
# cross the chip twice in a cycle. Each bit is rebuilt as an address-only read-back beside the written registers
# and a MUX2 beside the reply register, so that only the 32 read-back nets run south.
proc replace_cells {block old cells} {
  foreach inst $old {
    odb::dbInst_destroy $inst
  }
  foreach cell $cells {
    lassign $cell master name pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    mark_added $inst
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
  }
}
proc forget_net {net} {
  global port_nets
  dict for {name value} $port_nets {
    if {$value eq $net} {
      dict unset port_nets $name
    }
  }
  odb::dbNet_destroy $net
}
set address_high [dict get $port_nets "request_address\[3\]"]
set address_low [dict get $port_nets "request_address\[2\]"]
set read_selects {}
foreach index {0 1 2 3} master {nor2_1 and2b_1 and2b_1 and2_1} pins {
  {A a3 B a2 Y} {A_N a3 B a2 X} {A_N a2 B a3 X} {A a3 B a2 X}
} {
  set net [odb::dbNet_create $block "eco_read_select_$index"]
  lappend read_selects $net
  set connections [string map [list a3 $address_high a2 $address_low] [lrange $pins 0 3]]
  replace_cells $block {} [list [list sky130_fd_sc_hd__$master "eco_read_select_gate_$index" \
    [concat $connections [list [lindex $pins 4] $net]]]]
}
for {set bit 0} {$bit < 32} {incr bit} {
  set result [dict get $port_nets "eco_reply_data_next\[$bit\]"]
  set reply [dict get $port_nets "reply_data_next\[$bit\]"]
  set final ""
  foreach iterm [$result getITerms] {
    if {[$iterm isOutputSignal]} {
      set final [$iterm getInst]
    }
  }
  if {$final eq "" || [[$final getMaster] getName] ne "sky130_fd_sc_hd__nand3_1"} {
    error "eco: the reply select of bit $bit is not the NAND3 that the split expects"
  }
  set old [list $final]
  set words [dict create]
  set reply_gate ""
  foreach iterm [$final getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set cell [$driver getInst]
      lappend old $cell
      set pairs [expr {[[$cell getMaster] getName] eq "sky130_fd_sc_hd__nand2_1" ? {{A B}} : {{A1 A2} {B1 B2}}}]
      foreach pair $pairs {
        set nets [lmap pin $pair { pin_net $cell $pin }]
        if {$reply in $nets} {
          set reply_gate [lindex $nets [expr {1 - [lsearch $nets $reply]}]]
          continue
        }
        foreach net $nets {
          if {[regexp {g_written\\?\[(\d+)\\?\]} [$net getName] -> superlayer]} {
            dict set words [expr {$superlayer / 2}] $net
          }
        }
      }
    }
  }
  if {[llength $old] != 4 || [dict size $words] != 4 || $reply_gate eq ""} {
    error "eco: the reply select of bit $bit does not have the cells that the split expects"
  }
  set low [odb::dbNet_create $block "eco_read_back_low_$bit"]
  set high [odb::dbNet_create $block "eco_read_back_high_$bit"]
  set read_back [odb::dbNet_create $block "eco_read_back_$bit"]
  set intermediate {}
  foreach cell [lrange $old 1 end] {
    lappend intermediate [pin_net $cell [expr {[$cell findITerm Y] ne "NULL" ? "Y" : "X"}]]
  }
  replace_cells $block $old [list \
    [list sky130_fd_sc_hd__a22oi_1 "eco_read_back_low_gate_$bit" [list A1 [lindex $read_selects 0] A2 [dict get $words 0] \
      B1 [lindex $read_selects 1] B2 [dict get $words 1] Y $low]] \
    [list sky130_fd_sc_hd__a22oi_1 "eco_read_back_high_gate_$bit" [list A1 [lindex $read_selects 2] A2 [dict get $words 2] \
      B1 [lindex $read_selects 3] B2 [dict get $words 3] Y $high]] \
    [list sky130_fd_sc_hd__nand2_1 "eco_read_back_gate_$bit" [list A $low B $high Y $read_back]] \
    [list sky130_fd_sc_hd__mux2_1 "eco_reply_select_gate_$bit" [list A0 $read_back A1 $reply S $reply_gate X $result]]]
  foreach net $intermediate {
    if {[llength [$net getITerms]] == 0} {
      forget_net $net
    }
  }
}

# Remove the added cells that drive nothing now
set port_net_set [dict create]
foreach port [dict keys $ports] {
  if {[dict exists $port_nets $port]} {
    dict set port_net_set [dict get $port_nets $port] 1
  }
}
set removed 0
set pending 1
while {$pending} {
  set pending 0
  foreach inst [added_cells $block] {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ([dict exists $port_net_set [$iterm getNet]]
          || [llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0)} {
        set used 1
      }
    }
    if {!$used} {
      set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]
      odb::dbInst_destroy $inst
      foreach net $outputs {
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
          forget_net $net
        }
      }
      incr removed
      set pending 1
    }
  }
}
puts "eco: reply select split from the read-back select in 32 bits, $removed unused cells removed"

# Mark the cells that belong beside the register block
# The next reply comes late in the cycle, so the reply select stays beside the register block with the decode
# that reads only the register block and the APB bridge.
set register_side [dict create]
foreach port [concat [dict keys $reply_flops] {request_seen ack busy request_write}] {
  dict set register_side [dict get $port_nets $port] 1
}
for {set bit 0} {$bit < 16} {incr bit} {
  if {[dict exists $port_nets "request_address\[$bit\]"]} {
    dict set register_side [dict get $port_nets "request_address\[$bit\]"] 1
  }
}
dict set register_side $decode_reset 1
set beside [dict create]
foreach port [dict keys $reply_flops] {
  foreach iterm [[dict get $port_nets "eco_$port"] getITerms] {
    if {[is_added [$iterm getInst]]} {
      dict set beside [$iterm getInst] 1
    }
  }
}
set growing 1
while {$growing} {
  set growing 0
  foreach inst [added_cells $block] {
    if {[dict exists $beside $inst] || [is_scan_flop $inst] || [$inst findITerm GCLK] ne "NULL"
        || [string match eco_read_select_* [$inst getName]]} {
      continue
    }
    set inputs 0
    set from_register_side 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      incr inputs
      set net [$iterm getNet]
      if {![dict exists $register_side $net]} {
        set from_register_side 0
      }
    }
    if {$inputs > 0 && $from_register_side} {
      dict set beside $inst 1
      set growing 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          dict set register_side [$iterm getNet] 1
        }
      }
    }
  }
}
foreach inst [dict keys $beside] {
  odb::dbBoolProperty_create $inst eco_beside_register_block 1
}
puts "eco: [dict size $beside] cells belong beside the register block"

# Report the inputs that the logic leaves open
set open_ports {}
foreach port [dict keys $ports] {
  if {[dict get $ports $port] eq "input" && ![dict exists $used_ports $port]} {
    lappend open_ports $port
  }
}
puts "eco: inputs left open: [join $open_ports {, }]"

# Move the reply registers onto the ECO's reply select
dict for {port flop} $reply_flops {
  set iterm [$flop findITerm D]
  reroute_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $port_nets "eco_$port"]
}

# Move the functional loads of the input register to the masked data
# Scan paths keep the raw output. A repeater that feeds both gets a twin for its functional loads.
proc load_kind {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return scan
  }
  if {![is_repeater $inst]} {
    return function
  }
  set kinds {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {![$load isOutputSignal] && [$load getInst] ne $inst} {
        lappend kinds [load_kind $load]
      }
    }
  }
  set kinds [lsort -unique $kinds]
  expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "both"}
}

proc move_function_loads {block source masked} {
  set moved 0
  set split 0
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] || [is_added [$iterm getInst]]} {
      continue
    }
    switch [load_kind $iterm] {
      function {
        $iterm disconnect
        $iterm connect $masked
        incr moved
      }
      both {
        set repeater [$iterm getInst]
        foreach pin [$repeater getITerms] {
          if {[$pin isOutputSignal]} {
            set output $pin
          }
        }
        set twin [odb::dbInst_create $block [$repeater getMaster] "[$repeater getName]_masked"]
        mark_added $twin
        set twin_net [odb::dbNet_create $block "[[$output getNet] getName]_masked"]
        [$twin findITerm [[$iterm getMTerm] getName]] connect $masked
        [$twin findITerm [[$output getMTerm] getName]] connect $twin_net
        lassign [move_function_loads $block [$output getNet] $twin_net] inner_moved inner_split
        reroute_net [$output getNet]
        incr moved $inner_moved
        incr split [expr {$inner_split + 1}]
      }
    }
  }
  list $moved $split
}

set moved 0
set split 0
for {set bit 0} {$bit < 128} {incr bit} {
  set source [dict get $port_nets "input_data\[$bit\]"]
  reroute_net $source
  lassign [move_function_loads $block $source [dict get $port_nets "masked_data\[$bit\]"]] bit_moved bit_split
  incr moved $bit_moved
  incr split $bit_split
}
puts "eco: $moved functional loads moved to the masked data, $split repeaters split"

# Check the masked and raw loads
proc reached_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] && [[$iterm getMTerm] getName] ne "SCD"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[reached_pins [$output getNet]]
        }
      }
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}
for {set bit 0} {$bit < 128} {incr bit} {
  foreach pin [reached_pins [dict get $port_nets "masked_data\[$bit\]"]] {
    if {[[$pin getMTerm] getName] eq "SCD"} {
      error "eco: the scan input of [plain_name [[$pin getInst] getName]] takes masked data"
    }
  }
  foreach pin [reached_pins [dict get $port_nets "input_data\[$bit\]"]] {
    if {[[$pin getMTerm] getName] ne "SCD" && ![is_added [$pin getInst]]} {
      error "eco: [plain_name [[$pin getInst] getName]]/[[$pin getMTerm] getName] still takes unmasked input data"
    }
  }
}

# Drop the wires of every frozen net that gained a pin
foreach net [concat [dict values $port_nets] [list $decode_reset]] {
  reroute_net $net
}

# Join the supplies
global_connect

puts "eco: [llength [unrouted_nets $block]] nets to route"
write_db $::env(ECO_OUTPUT_ODB)
puts "eco: insert: wrote $::env(ECO_OUTPUT_ODB)"
