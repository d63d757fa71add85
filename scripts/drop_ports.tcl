# Netlist without some output ports

# Read the words: input netlist, output netlist, port names
lassign $argv source target
set ports [lrange $argv 2 end]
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

set file [open $target w]
puts -nonewline $file $text
close $file
puts "drop-ports: wrote $target without [join $ports {, }]"
