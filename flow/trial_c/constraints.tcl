# Constraints of the 8.0 ns trial

lassign $argv source_dir target_dir period
set max_delay $period
set scan_budget [format %.2f [expr {0.40 * $period}]]

# Substitutions by file: pattern, replacement and the number of lines that each must change
# A count that differs means the committed constraints have moved on, and the trial stops rather than time a
# layout against a half-changed file.
set changes [dict create \
  lauderet/func.sdc [list \
    {-name core_clk -period 9\.09\M} "-name core_clk -period $period" 1 \
    {^set_max_delay 9\.0\M} "set_max_delay $max_delay" 3 \
    {-max 3\.64\M} "-max $scan_budget" 2] \
  lauderet/shift.sdc [list \
    {^set_max_delay 9\.0\M} "set_max_delay $max_delay" 3] \
  lauderet/flow.sdc {} \
  match_partition/func.sdc [list \
    {^set period 9\.09$} "set period $period" 1] \
  match_partition/shift.sdc {} \
  match_partition/flow.sdc {}]

# Write each file with its substitutions counted
set failed 0
dict for {name substitutions} $changes {
  set handle [open [file join $source_dir $name]]
  set text [read $handle]
  close $handle
  foreach {pattern replacement expected} $substitutions {
    set found [regsub -all -line -- $pattern $text $replacement text]
    if {$found != $expected} {
      puts "constraints: FAIL $name: '$pattern' matched $found lines, expected $expected"
      incr failed
    } else {
      puts "constraints: $name: $found x '$replacement'"
    }
  }
  file mkdir [file dirname [file join $target_dir $name]]
  set handle [open [file join $target_dir $name] w]
  puts -nonewline $handle $text
  close $handle
}

# Check that every committed constraint file has a copy
foreach level {lauderet match_partition} {
  foreach path [glob -directory [file join $source_dir $level] *.sdc] {
    if {![dict exists $changes $level/[file tail $path]]} {
      puts "constraints: FAIL $level/[file tail $path] has no entry"
      incr failed
    }
  }
}
if {$failed} {
  exit 1
}
puts "constraints: [dict size $changes] files written to $target_dir, core_clk at $period ns"
