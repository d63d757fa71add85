# Clock lookup

# Name the clock port behind a clock net, or nothing
# The trace runs back through buffers and inverters, and through clock gates where gates_too is set.
proc clock_port {net {gates_too 1}} {
  set key [list $net $gates_too]
  if {[info exists ::clock_ports] && [dict exists $::clock_ports $key]} {
    return [dict get $::clock_ports $key]
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set pins [expr {$gates_too ? {CLK A} : {A}}]
      foreach pin $pins {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set port [clock_port [$input getNet] $gates_too]
          break
        }
      }
    }
  }
  dict set ::clock_ports $key $port
  return $port
}

# Forget the traced clock nets after the netlist changes
proc forget_clock_ports {} {
  set ::clock_ports [dict create]
}

# Read the partition's own insertion delay from its timing view at a clock pin slew
# The view gives the earliest and latest arrival at its registers as clock tree path arcs of the clock pin.
proc partition_insertion {lib_file slew} {
  set source [open $lib_file]
  set text [read $source]
  close $source
  regexp {lu_table_template\(template_2\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> index
  set index [split $index ","]
  set result {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(template_2\)\s*\{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $text -> values]} {
      error "clock lookup: no $kind in $lib_file"
    }
    set values [split $values ","]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set low [lindex $index [expr {$i - 1}]]
        set high [lindex $index $i]
        set share [expr {($slew - $low) / ($high - $low)}]
        set value [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        break
      }
    }
    lappend result $value
  }
  return $result
}

# Measure core_clk at every sink through both levels
# Arrivals are nominal: the late arrival less its 5% derate. Partition registers count from their clock pin by
# the partition's own insertion. Returns a dict of the figures.
proc core_clock_sinks {partition_lib} {
  set block [ord::get_db_block]
  set flops {}
  set srams {}
  set partitions {}
  set partition_slew 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *sram_1kbyte* $master]} {
      foreach pin {clk0 clk1} {
        set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
        if {$arrival ne ""} {
          lappend srams [expr {$arrival / 1.05}]
        }
      }
      continue
    }
    if {$master eq "match_partition"} {
      set pin [get_pins [$inst getName]/core_clk]
      set slew [get_property $pin slew_max_rise]
      lassign [partition_insertion $partition_lib $slew] inner_min inner_max
      set arrival [expr {[get_property $pin arrival_max_rise] / 1.05}]
      lappend partitions [list [$inst getName] $arrival [expr {$arrival + $inner_min}] [expr {$arrival + $inner_max}] $slew]
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    if {[clock_port [$clock_pin getNet]] ne "core_clk"} {
      continue
    }
    set arrival [get_property [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK] arrival_max_rise]
    if {$arrival ne ""} {
      lappend flops [expr {$arrival / 1.05}]
    }
  }
  set all [concat $flops $srams]
  foreach entry $partitions {
    lappend all [lindex $entry 2] [lindex $entry 3]
  }
  set flops [lsort -real $flops]
  set all [lsort -real $all]
  dict create flops [llength $flops] flop_min [lindex $flops 0] flop_max [lindex $flops end] \
    flop_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] \
    sram_min [expr {[llength $srams] ? [tcl::mathfunc::min {*}$srams] : 0.0}] \
    sram_max [expr {[llength $srams] ? [tcl::mathfunc::max {*}$srams] : 0.0}] \
    partitions $partitions all_min [lindex $all 0] all_max [lindex $all end]
}

# Print the figures of core_clock_sinks
proc print_core_clock {figures label} {
  puts [format "clock: %s, %d top registers %.3f min %.3f mean %.3f max ns, SRAM clock pins %.3f to %.3f ns" \
    $label [dict get $figures flops] [dict get $figures flop_min] [dict get $figures flop_mean] \
    [dict get $figures flop_max] [dict get $figures sram_min] [dict get $figures sram_max]]
  foreach entry [dict get $figures partitions] {
    lassign $entry name pin inner_min inner_max slew
    puts [format "clock: %s, %s clock pin %.3f ns at %.0f ps slew, its registers %.3f to %.3f ns" \
      $label $name $pin [expr {1000 * $slew}] $inner_min $inner_max]
  }
  puts [format "clock: %s, through both levels %.3f to %.3f ns, skew %.3f ns" $label \
    [dict get $figures all_min] [dict get $figures all_max] [expr {[dict get $figures all_max] - [dict get $figures all_min]}]]
}
