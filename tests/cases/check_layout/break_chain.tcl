# Broken scan chain

# Read the layout
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [expr {[info exists ::env(LAYOUT_LEFS)] ? $::env(LAYOUT_LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Pick the scan link to break
# A link that timing repair passed through an inverter is preferred, since those are the links that the tracer
# must follow on a routed layout. A layout without one gives its first scan flip-flop.
set victim ""
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
    continue
  }
  if {$victim eq ""} {
    set victim $inst
  }
  set driver [[$scan_input getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {__(inv|clkinv)_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  puts "break-chain: FAIL no scan flip-flop in $::env(LAYOUT_DEF)"
  exit 1
}
set scan_input [$victim findITerm SCD]
set link [$scan_input getNet]

# Cut the link, or put one more inverter into it
$scan_input disconnect
if {$::env(FAULT) eq "cut"} {
  puts "break-chain: cut the scan input of [$victim getName] from net [$link getName]"
} elseif {$::env(FAULT) eq "invert"} {
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_1] broken_chain_inverter]
  $inverter setLocation {*}[$victim getLocation]
  $inverter setPlacementStatus PLACED
  foreach supply {VPWR VGND VPB VNB} {
    set pin [$inverter findITerm $supply]
    $pin connect [[$victim findITerm $supply] getNet]
    $pin setSpecial
  }
  set inverted [odb::dbNet_create $block broken_chain_net]
  [$inverter findITerm A] connect $link
  [$inverter findITerm Y] connect $inverted
  $scan_input connect $inverted
  puts "break-chain: put inverter [$inverter getName] between net [$link getName] and the scan input of [$victim getName]"
} else {
  puts "break-chain: FAIL unknown fault '$::env(FAULT)'"
  exit 1
}

# Write the broken copy
write_def $::env(BROKEN_DEF)
puts "break-chain: wrote $::env(BROKEN_DEF)"
