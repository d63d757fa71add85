# Netlist without some output ports

# Read the words: input netlist, output netlist, port names, then INSTANCE.PIN=WIDTH pins to tie low
lassign $argv source target
set ports {}
set ties {}
foreach word [lrange $argv 2 end] {
  if {[string match "*.*=*" $word]} {
    lappend ties $word
  } else {
    lappend ports $word
  }
}
set file [open $source]
set text [read $file]
close $file

# Take the ports out of the module header
set header_end [string first ";" $text [string first "module " $text]]
set header [string range $text 0 $header_end]
foreach port $ports {
  set header [regsub -all "(\[(,\\s\])[string map {[ \\[ ] \\]} $port](\\s*)(,|\\))" $header {\1\3}]
}
set header [regsub -all {,(\s*),} $header {,\1}]
set header [regsub {,(\s*)\)} $header {\1)}]
set header [regsub {\((\s*),} $header {(\1}]
set text "$header[string range $text [expr {$header_end + 1}] end]"

# Declare them as plain wires
foreach port $ports {
  set pattern "\n(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;"
  if {![regexp $pattern $text]} {
    error "drop-ports: $port is no output of $source"
  }
  set text [regsub $pattern $text "\n\\1wire\\2 $port;"]
}

# Tie instance pins low
# The layout chains the hardened blocks' scan inputs, which the RTL ties low.
foreach tie $ties {
  regexp {^([^.]+)\.([^=]+)=(\d+)$} $tie -> instance pin width
  set start [string first " $instance (" $text]
  if {$start < 0} {
    error "drop-ports: no instance $instance in $source"
  }
  set statement_end [string first ";" $text $start]
  set connection [string first ".$pin\(" $text $start]
  if {$connection < 0 || $connection > $statement_end} {
    error "drop-ports: instance $instance has no pin $pin"
  }
  set open [expr {$connection + [string length ".$pin"]}]
  set depth 0
  for {set index $open} {$index < [string length $text]} {incr index} {
    set character [string index $text $index]
    if {$character eq "("} {
      incr depth
    } elseif {$character eq ")"} {
      incr depth -1
      if {$depth == 0} {
        break
      }
    }
  }
  set text "[string range $text 0 $open]${width}'b0[string range $text $index end]"
  puts "drop-ports: tied $instance/$pin low"
}

set file [open $target w]
puts -nonewline $file $text
close $file
puts "drop-ports: wrote $target without [join $ports {, }]"
