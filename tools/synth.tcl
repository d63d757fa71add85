# Synthesis of one level

# Read the words of the make include
lassign $argv top rtl_dir package sdc out_dir threads
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set macro_libs [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}]
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner, macros last
read_liberty $cell_lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef

# Keep scan and enable flip-flops out
# The layout swaps every flip-flop for its scan twin, and an enable flip-flop would become the slow sedfxtp.
set_dont_use {
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
}

# Read the package, the top and the units it needs
set boxes {}
foreach module $blackboxes {
  lappend boxes -blackbox $module
}
read_rtl -top $top -library_dir $rtl_dir {*}$boxes $package [file join $rtl_dir $top.sv]

# Keep every register of the text
# The sign-off rtl check pairs registers by name, and the template copies are equal by design.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constrain as the functional mode
read_sdc -read_dir /opt/signoff $sdc

# Build and write
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
