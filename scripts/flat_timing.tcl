# Flat timing across both levels

set mode $::env(MODE)
set corner $::env(CORNER)
set top $::env(FLAT_TOP)
set failures 0
proc fail {text} {
  upvar #0 failures failures
  incr failures
  puts "flat: FAIL $text"
}
proc pass {text} {
  puts "flat: ok   $text"
}
proc require {path} {
  if {![file readable $path]} {
    puts "flat: FAIL cannot read $path"
    exit 1
  }
  return $path
}

# Read the misses that the pending list holds
# A row flat:GRADE:FIGURE:VALUE lets exactly that figure of that grade pass as a listed miss, so that any other
# value fails.
set listed {}
set listed_misses 0
if {[info exists ::env(FLAT_PENDING)] && $::env(FLAT_PENDING) ne ""} {
  set handle [open [require $::env(FLAT_PENDING)]]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^flat:(\S+)} $line -> key]} {
      lappend listed $key
    }
  }
  close $handle
}

# Pass a figure that meets its limit or is listed as a miss of this grade
proc judge {figure value met text} {
  upvar #0 listed listed
  if {$met} {
    pass $text
    return
  }
  set grade [expr {[info exists ::env(FLAT_GRADE)] ? $::env(FLAT_GRADE) : "none"}]
  if {[lsearch -exact $listed [format "%s:%s:%.3f" $grade $figure $value]] >= 0} {
    puts "flat: listed $text, in signoff/pending"
    incr ::listed_misses
    return
  }
  fail $text
}

# Read the cells, the macros and every level's netlist
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef [require $platform/lef/sky130_fd_sc_hd.tlef]
read_lef [require $platform/lef/sky130_fd_sc_hd_merged.lef]
foreach lef $::env(FLAT_MACRO_LEFS) {
  read_lef [require $lef]
}
read_liberty [require $::env(CORNER_LIB)]
foreach lib $::env(FLAT_MACRO_LIBS) {
  read_liberty [require $lib]
}
foreach netlist $::env(FLAT_NETLISTS) {
  puts "flat: reading $netlist"
  read_verilog [require $netlist]
}

# Link with the hierarchy kept
# Each partition's SPEF can only be read at its instance in a hierarchical design.
link_design -hier $top
puts "flat: $top linked with [llength [get_cells -hierarchical *]] instances, $mode mode, $corner corner"

# Annotate each level's extracted wires
# The top's SPEF holds its own nets. Each partition's SPEF holds the nets inside it and is read at its instance.
# Without a top SPEF, as on a placed top, the figures are printed but the check fails.
proc read_parasitics {} {
  if {$::env(FLAT_SPEF) ne ""} {
    read_spef [require $::env(FLAT_SPEF)]
  }
  foreach instance $::env(FLAT_BLOCK_INSTANCES) {
    read_spef -path $instance [require $::env(FLAT_BLOCK_SPEF)]
  }
}
read_parasitics

# Read the constraints behind the built tree
# The SPEF is read again after the constraints, because a load set after it is timed wrongly until then.
set ::clock_tree_built 1
read_sdc [require $::env(FLAT_SDC)]
set_propagated_clock [all_clocks]
read_parasitics

# Count the loaded nets without parasitics
# A driver pin with no load (an antenna load cell, say) has no wire in the SPEF and is left out. Every other
# name in the report counts, ports included.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] == 0} {
      continue
    }
  }
  lappend unannotated $name
}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "the parasitic annotation report was not understood"
} elseif {[llength $unannotated] == 0} {
  pass "every loaded net carries extracted parasitics"
} else {
  set inside [llength [lsearch -all -regexp $unannotated {^u_partition\d+/}]]
  fail "[llength $unannotated] loaded nets have no parasitics, $inside of them inside partitions,\
    first [lrange $unannotated 0 4]"
}

# Describe the worst path of a kind
proc worst_path {args} {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return [list "" "no path"]
  }
  list [get_property $path slack] \
    "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

# Judge setup and hold
foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack -$delay]
  set total [sta::total_negative_slack -$delay]
  lassign [worst_path -path_delay $delay] slack path
  puts [format "flat: figure %s_%s_%s %.3f ns" $check $mode $corner $worst]
  set text [format "%s in %s mode at the %s corner, worst %.3f ns, total %.3f ns, worst path %s" \
    $check $mode $corner $worst $total $path]
  judge ${check}_${mode}_${corner} $worst [expr {$worst >= 0}] $text
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3

# Measure the core clock tree at every flip-flop and SRAM clock pin
# Insertion is the mean of early and late arrival at each pin, so the derates cancel. Rising arrival is taken at
# the SRAMs too, although their read data follows the falling edge.
if {[info exists ::env(CLOCK_INSERTION_NS)] && $::env(CLOCK_INSERTION_NS) ne ""} {
  set sinks [all_registers -rise_clock core_clk -edge_triggered -clock_pins]
  set known [dict create]
  foreach sink $sinks {
    dict set known [get_full_name $sink] 1
  }
  set sram_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_sram_*" *] \
    -filter "name =~ clk*"]
  foreach pin $sram_pins {
    if {![dict exists $known [get_full_name $pin]]} {
      lappend sinks $pin
    }
  }
  set arrivals {}
  set missing 0
  foreach pin $sinks {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      incr missing
      continue
    }
    lappend arrivals [list [expr {($early + $late) / 2}] [get_full_name $pin] $late]
  }
  if {[info exists ::env(CLOCK_ARRIVALS_FILE)] && $::env(CLOCK_ARRIVALS_FILE) ne ""} {
    set handle [open $::env(CLOCK_ARRIVALS_FILE) w]
    foreach entry $arrivals {
      puts $handle [format "%s %.4f %.4f" [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]]
    }
    close $handle
    puts "flat: wrote the arrival of each clock pin to $::env(CLOCK_ARRIVALS_FILE)"
  }
  if {$missing > 0 || [llength $arrivals] == 0} {
    fail "$missing of [llength $sinks] clock pins have no core_clk arrival"
  } else {
    set sorted [lsort -real -index 0 $arrivals]
    lassign [lindex $sorted 0] first first_pin
    lassign [lindex $sorted end] last last_pin
    set latest [tcl::mathfunc::max {*}[lmap entry $arrivals { lindex $entry 2 }]]
    set skew [expr {$last - $first}]
    puts [format "flat: core_clk reaches %d clock pins (%d of them on SRAMs), insertion %.3f to %.3f ns, latest late arrival %.3f ns" \
      [llength $arrivals] [llength $sram_pins] $first $last $latest]
    puts "flat: earliest at $first_pin, latest at $last_pin"
    set clock_mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 0 }]] / [llength $arrivals]}]
    puts [format "flat: figure clock_insertion_%s %.3f ns" $corner $last]
    puts [format "flat: figure clock_skew_%s %.3f ns" $corner $skew]
    puts [format "flat: figure clock_mean_%s %.3f ns" $corner $clock_mean]
    if {[info exists ::env(CLOCK_MEAN_FILE)] && $::env(CLOCK_MEAN_FILE) ne ""} {
      set handle [open $::env(CLOCK_MEAN_FILE) w]
      puts $handle [format "%.4f" $clock_mean]
      close $handle
    }
    set text [format "core_clk insertion %.3f ns at most, limit %.2f ns" $last $::env(CLOCK_INSERTION_NS)]
    judge clock_insertion_$corner $last [expr {$last <= $::env(CLOCK_INSERTION_NS)}] $text
    set text [format "core_clk skew %.3f ns, limit %.2f ns" $skew $::env(CLOCK_SKEW_NS)]
    judge clock_skew_$corner $skew [expr {$skew <= $::env(CLOCK_SKEW_NS)}] $text
  }
}

# Time the stream ports against the neighbours' clock
# The receiver and the trigger are clocked through the chip's own tree, 6.5 ns after the clock source. Their port
# delays are moved from the block's mean clock arrival onto a virtual clock with that latency. The latency is a
# source latency, because a network latency on a virtual clock is dropped once clocks are propagated.
if {[info exists ::env(NEIGHBOUR_LATENCY_NS)] && $::env(NEIGHBOUR_LATENCY_NS) ne ""} {
  set hit_inputs [get_ports -quiet {hit_tvalid hit_tlast hit_tdata[*]}]
  set ready_input [get_ports -quiet cand_tready]
  set candidate_outputs [get_ports -quiet {cand_tvalid cand_tlast cand_tdata[*]}]
  if {[llength $hit_inputs] == 0 || [llength $ready_input] == 0 || [llength $candidate_outputs] == 0} {
    fail "$top has no hit_t* or cand_t* ports to time against the neighbours"
  } else {
    set period [get_property [get_clocks core_clk] period]
    # Scale the neighbours' latency with the block's own tree away from the slow corner
    # The chip's tree is balanced to the figure at the slow corner and is built of the same cells, so at the fast
    # corner it shrinks as the block's own tree does.
    set neighbour_latency $::env(NEIGHBOUR_LATENCY_NS)
    if {[info exists ::env(NEIGHBOUR_SLOW_MEAN_FILE)] && $::env(NEIGHBOUR_SLOW_MEAN_FILE) ne ""} {
      if {![file readable $::env(NEIGHBOUR_SLOW_MEAN_FILE)] || ![info exists clock_mean]} {
        fail "no slow-corner clock mean in $::env(NEIGHBOUR_SLOW_MEAN_FILE) or no clock mean at the $corner corner"
        exit 1
      }
      set handle [open $::env(NEIGHBOUR_SLOW_MEAN_FILE) r]
      set slow_mean [string trim [read $handle]]
      close $handle
      if {![string is double -strict $slow_mean] || $slow_mean <= 0} {
        fail "unreadable slow-corner clock mean '$slow_mean'"
        exit 1
      }
      set neighbour_latency [expr {$neighbour_latency * $clock_mean / $slow_mean}]
      puts [format "flat: neighbour latency %.3f ns, scaled by the block's mean insertion %.3f ns here and %.3f ns at the slow corner" \
        $neighbour_latency $clock_mean $slow_mean]
    }
    create_clock -name neighbour_clk -period $period
    set_clock_latency -source $neighbour_latency [get_clocks neighbour_clk]
    set_clock_uncertainty -setup 0.27 [get_clocks neighbour_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks neighbour_clk]
    unset_input_delay -clock core_clk [concat $hit_inputs $ready_input]
    unset_output_delay -clock core_clk $candidate_outputs
    set_input_delay -clock neighbour_clk -max 3.6 $hit_inputs
    set_input_delay -clock neighbour_clk -min 0.0 $hit_inputs
    set_input_delay -clock neighbour_clk -max 5.0 $ready_input
    set_input_delay -clock neighbour_clk -min 0.0 $ready_input
    set_output_delay -clock neighbour_clk -max 5.0 $candidate_outputs
    set_output_delay -clock neighbour_clk -min 0.0 $candidate_outputs
    puts [format "flat: neighbour clock of %.2f ns with %.2f ns source latency on hit_t* and cand_t*" \
      $period $neighbour_latency]
    foreach {name direction ports} [list hit -from $hit_inputs ready -from $ready_input candidate -to $candidate_outputs] {
      foreach {check delay} {setup max hold min} {
        lassign [worst_path $direction $ports -path_delay $delay] slack path
        if {$slack eq ""} {
          fail "no $check path for the $name ports against the neighbour clock"
          continue
        }
        puts [format "flat: figure neighbour_%s_%s_%s %.3f ns" $name $check $corner $slack]
        set text [format "%s ports against the neighbour clock, %s %.3f ns at the %s corner, %s" \
          $name $check $slack $corner $path]
        judge neighbour_${name}_${check}_$corner $slack [expr {$slack >= 0}] $text
      }
    }
    report_checks -path_delay max -through [concat $hit_inputs $ready_input $candidate_outputs] -group_path_count 3 \
      -digits 3
    report_checks -path_delay min -through [concat $hit_inputs $ready_input $candidate_outputs] -group_path_count 3 \
      -digits 3
  }
}

# Give the verdict
if {$failures} {
  puts "flat: $failures figures missed in $mode mode at the $corner corner"
  exit 1
}
if {$listed_misses} {
  puts "flat: all figures met in $mode mode at the $corner corner but $listed_misses, listed as misses in signoff/pending"
  exit 0
}
puts "flat: all figures met in $mode mode at the $corner corner"
