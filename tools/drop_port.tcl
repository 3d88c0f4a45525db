# Copy of a netlist without one output port, which becomes a plain wire
#   tclsh tools/drop_port.tcl PORT IN.v OUT.v
lassign $argv port source target

set stream [open $source]
set text [read $stream]
close $stream

# module header
set header_end [string first ";" $text [string first "module " $text]]
set header [string range $text 0 $header_end]
set header [regsub -all [format {(\(\s*)%s\s*,\s*} $port] $header {\1}]
set header [regsub -all [format {,\s*%s(\s*\))} $port] $header {\1}]
set body [string range $text [expr {$header_end + 1}] end]

# declaration
set pattern [format {^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;} $port]
if {[regsub -line $pattern $body "\\1wire\\2$port;" body] != 1} {
  puts stderr "no single output declaration of $port in $source"
  exit 1
}

set stream [open $target w]
puts -nonewline $stream $header$body
close $stream
