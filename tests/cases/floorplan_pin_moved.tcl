# Bad input for the floorplan check: the placed slice with one pin on the far edge
#
#   tclsh tests/cases/floorplan_pin_moved.tcl PLACED.def COPY.def
#
# Writes a copy of the placed DEF in which the first signal pin on the east
# (spine) edge is mirrored onto the west edge, runs the floorplan check on it,
# and passes only if the check fails and names that pin under pins/edge.

lassign $argv placed copy

set stream [open $placed]
set text [read $stream]
close $stream

regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1

# first signal pin placed against the east edge
set moved ""
set lines [split $text "\n"]
set in_pins 0
set pin ""
set signal 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^PINS } $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    break
  }
  if {!$in_pins} {
    continue
  }
  if {[regexp {^\s*- (\S+) } $line -> pin]} {
    set signal [expr {![regexp {USE (POWER|GROUND)} $line]}]
  }
  if {$signal && [regexp {^(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$} $line -> head x y tail]} {
    set half [expr {$die_x1 - $x}]
    if {$half > 0 && $half < 1000} {
      lset lines $index "$head[expr {$die_x0 + $half}] $y$tail"
      set moved $pin
      break
    }
  }
}
if {$moved eq ""} {
  puts "no signal pin lies on the east edge of $placed"
  exit 1
}

file mkdir [file dirname $copy]
set stream [open $copy w]
puts -nonewline $stream [join $lines "\n"]
close $stream
puts "moved $moved to the west edge in $copy"

set ::env(FLOORPLAN_DEF) $copy
set code [catch {exec openroad -no_splash -threads 1 -exit scripts/check_floorplan.tcl 2>@1} output]
set reported 0
foreach line [split $output "\n"] {
  if {[string match "FAIL floorplan/pins/edge:*" $line] && [string first " $moved at " $line] >= 0} {
    set reported 1
  }
}
puts [join [lsearch -all -inline -regexp [split $output "\n"] {^(FAIL|open|FLOORPLAN)}] "\n"]
if {$code == 0 || !$reported} {
  puts "FLOORPLAN SELFTEST FAIL: the check did not report $moved off the spine edge"
  exit 1
}
puts "FLOORPLAN SELFTEST PASS: the check failed on $moved as it should"
