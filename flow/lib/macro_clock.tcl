# Clock arrival at macro clock pins against the registers

# Clock pins of macros, by their Liberty view
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set name [[$pin getMTerm] getName]
      set port [get_lib_pins -quiet */[$master getName]/$name]
      if {[llength $port] && [get_property [lindex $port 0] is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Late clock arrival at each macro clock pin against the registers' mean and spread
proc macro_clock_arrivals {} {
  set sum 0.0
  set count 0
  set earliest 1e9
  set latest -1e9
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  if {!$count} {
    error "macro clock: no register clock pin has an arrival"
  }
  set text [format "registers %d: mean %.1f ps, from %.1f to %.1f ps\n" $count [expr {$sum / $count}] $earliest $latest]
  foreach pin [macro_clock_pins] {
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    set arrival [get_property [get_pins [string map {\\ {}} $name]] arrival_max_rise]
    append text [format "%-72s %7.1f ps\n" $name $arrival]
  }
  return $text
}
