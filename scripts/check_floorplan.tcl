# Floorplan and scan targets of the placed slice
#
# Run in OpenROAD from the project's root:
#   FLOORPLAN_DEF=build/zc_slice/3_place.def openroad -no_splash -exit scripts/check_floorplan.tcl
# Misses that signoff/pending lists under floorplan/ITEM are printed as open.

# targets of the specification (Floorplan, Slice; Test and scan)
set utilization_target 53.0
set utilization_low 50.0
set utilization_high 56.0
set spine_edge east
set pin_layer M4
set top_signal_layer M6
set supply_layer M6
set chains_wanted {clk 3 ring_clk 1}
set synchronizer_module zc_sync

set def_file $::env(FLOORPLAN_DEF)
set settings_files [split [expr {[info exists ::env(FLOORPLAN_SETTINGS)] ? $::env(FLOORPLAN_SETTINGS) : ""}]]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# results
set results {}
proc item {name passed text} {
  lappend ::results [list floorplan/$name $passed $text]
}

proc microns {dbu} {
  return [format %.3f [expr {double($dbu) / $::dbu}]]
}

# views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [ord::get_db_tech]

# flow settings: plain make assignments of the slice's configuration
set settings {}
foreach file $settings_files {
  if {$file eq ""} {
    continue
  }
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*(#.*)?$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $stream
}

proc setting {name} {
  if {![dict exists $::settings $name]} {
    item settings/$name 0 "the flow's settings do not set $name"
    return ""
  }
  return [dict get $::settings $name]
}

# utilization: standard cells, taps and macros over the core
set cell_area 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    lappend macros $inst
  } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
    lappend cells $inst
  } else {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
item utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
  [format "%.1f%% of a %s x %s um core (target %.0f%%, accepted %.0f to %.0f%%)" $utilization \
     [microns [$core dx]] [microns [$core dy]] $utilization_target $utilization_low $utilization_high]

# macros: inside the core, pins toward the spine
proc faces {box outline edge} {
  switch $edge {
    east { return [expr {[$box xMax] == [$outline xMax]}] }
    west { return [expr {[$box xMin] == [$outline xMin]}] }
    north { return [expr {[$box yMax] == [$outline yMax]}] }
    south { return [expr {[$box yMin] == [$outline yMin]}] }
  }
}

set outside {}
set turned {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {![faces [$iterm getBBox] $box $spine_edge]} {
      lappend turned "[$inst getName] ([$inst getOrient])"
      break
    }
  }
}
item macros/count [expr {[llength $macros] == 11}] "[llength $macros] SRAMs placed, 11 wanted"
item macros/inside [expr {[llength $outside] == 0}] \
  [expr {[llength $outside] ? "outside the core: [join [lrange $outside 0 4] {, }]" : "all inside the core"}]
item macros/orientation [expr {[llength $turned] == 0}] \
  [expr {[llength $turned] ? "pins not on the $spine_edge side: [join [lrange $turned 0 4] {, }]" : "every SRAM's pins face the $spine_edge edge"}]

# keep-outs: no standard cell within the flow's halo of a macro
set halo [setting MACRO_PLACE_HALO]
if {[llength $halo] == 2} {
  set halo_x [expr {round([lindex $halo 0] * $dbu)}]
  set halo_y [expr {round([lindex $halo 1] * $dbu)}]
  set intruders {}
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach cell $cells {
      set other [$cell getBBox]
      if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
        lappend intruders "[$cell getName] by [$inst getName]"
      }
    }
  }
  item halo [expr {[llength $intruders] == 0}] [expr {[llength $intruders] \
    ? "[llength $intruders] cells inside a macro's halo of $halo um: [join [lrange $intruders 0 2] {, }]" \
    : "no cell within $halo um of a macro"}]
} elseif {$halo ne ""} {
  item halo 0 "MACRO_PLACE_HALO is '$halo', not two numbers"
}

# pins: every signal pin on the spine edge, on its layer
set astray {}
set layered {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    lappend astray "[$bterm getName] (not placed)"
  }
  foreach box $boxes {
    if {![faces $box $die $spine_edge]} {
      lappend astray "[$bterm getName] at ([microns [$box xMin]], [microns [$box yMin]])"
      break
    }
  }
  foreach box $boxes {
    if {[[$box getTechLayer] getName] ne $pin_layer} {
      lappend layered "[$bterm getName] on [[$box getTechLayer] getName]"
      break
    }
  }
}
item pins/edge [expr {[llength $astray] == 0}] [expr {[llength $astray] \
  ? "[llength $astray] of $signal_pins signal pins off the $spine_edge edge: [join [lrange $astray 0 4] {, }]" \
  : "all $signal_pins signal pins on the $spine_edge edge"}]
item pins/layer [expr {[llength $layered] == 0}] [expr {[llength $layered] \
  ? "[llength $layered] pins not on $pin_layer: [join [lrange $layered 0 4] {, }]" \
  : "all signal pins on $pin_layer"}]

# routing layers: signals up to M6 in the flow, supply straps on M6 and nothing above
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set wanted_top [setting MAX_ROUTING_LAYER]
if {$wanted_top ne ""} {
  item layers/signal [expr {$wanted_top eq $top_signal_layer}] "MAX_ROUTING_LAYER is $wanted_top, $top_signal_layer wanted"
}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  set above [lmap name [dict keys $layers] {
    expr {[[$tech findLayer $name] getRoutingLevel] > $top_level ? $name : [continue]}
  }]
  item layers/supply/[$net getName] [expr {[dict exists $layers $supply_layer] && [llength $above] == 0}] \
    "straps on [join [lsort [dict keys $layers]] {, }]"
}

# scan chains
proc is_pass_through {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } else {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "INPUT"} {
      return $iterm
    }
  }
}

# What drives a net, seen through buffers and inverters (and clock gates
# when clocks is set): a port name, an instance, or "".
proc source_of {net {clocks 0}} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    if {$clocks && [string match ICG* [$master getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_pass_through $master]} {
      set net [[input_of $driver] getNet]
    } else {
      return $driver
    }
  }
  return ""
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# synchronizer instances, named in the RTL
set synchronizers {}
foreach file [glob -nocomplain rtl/*.sv] {
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach {- name} [regexp -all -inline "\\m$synchronizer_module\\s*(?:#\\s*\\(\[^;\]*?\\))?\\s+(\\w+)\\s*\\(" $text] {
    lappend synchronizers $name
  }
}
set synchronizer_pattern "(^|\[./\])([join [lsort -unique $synchronizers] |])\[./\]"

set scan_flops {}
set plain_flops {}
set previous [dict create]
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL"} {
    lappend plain_flops [$inst getName]
    continue
  }
  lappend scan_flops $inst
  dict set previous $inst [source_of [$scan_input getNet]]
}
item scan/swapped [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] [expr {[llength $plain_flops] \
  ? "[llength $plain_flops] flops without scan: [join [lrange $plain_flops 0 2] {, }]" \
  : "[llength $scan_flops] scan flops, no plain flop"}]

set following [dict create]
foreach inst $scan_flops {
  set source [dict get $previous $inst]
  if {$source ne ""} {
    dict lappend following $source $inst
  }
}

set on_chain 0
set by_clock [dict create]
set faults {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set last [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  set here "scan_in\[$chain\]"
  set length 0
  set clocks {}
  while {[dict exists $following $here]} {
    set next [dict get $following $here]
    if {[llength $next] != 1} {
      lappend faults "chain $chain forks after $here"
      break
    }
    set here [lindex $next 0]
    incr length
    dict set clocks [source_of [[$here findITerm CLK] getNet] 1] 1
    if {$here eq $last} {
      break
    }
  }
  incr on_chain $length
  if {$length == 0 || $here ne $last} {
    lappend faults "chain $chain does not reach scan_out\[$chain\] ($length flops)"
    continue
  }
  if {[dict size $clocks] != 1} {
    lappend faults "chain $chain mixes clocks [join [dict keys $clocks] {, }]"
    continue
  }
  if {[regexp $synchronizer_pattern [plain_name [$last getName]]]} {
    lappend faults "chain $chain ends on synchronizer flop [$last getName]"
  }
  dict lappend by_clock [lindex [dict keys $clocks] 0] "$chain ($length)"
}
set counts {}
foreach {clock wanted} $chains_wanted {
  set found [expr {[dict exists $by_clock $clock] ? [llength [dict get $by_clock $clock]] : 0}]
  if {$found != $wanted} {
    lappend faults "$found chains on $clock, $wanted wanted"
  }
  lappend counts "$clock: [expr {$found ? [join [dict get $by_clock $clock] {, }] : {none}}]"
}
item scan/chains [expr {[llength $faults] == 0}] [expr {[llength $faults] \
  ? [join [lrange $faults 0 4] {; }] : "chains by clock, with their lengths: [join $counts {; }]"}]
item scan/complete [expr {$on_chain == [llength $scan_flops] && $on_chain > 0}] \
  "$on_chain of [llength $scan_flops] scan flops are on a chain"

set named_flops 0
foreach inst $scan_flops {
  if {[regexp $synchronizer_pattern [plain_name [$inst getName]]]} {
    incr named_flops
  }
}
item scan/synchronizers [expr {[llength $synchronizers] == 0 || $named_flops > 0}] \
  "[llength $synchronizers] synchronizer instances in the RTL, $named_flops of their flops found by name"

# verdict, with the misses that signoff/pending lists
set pending {}
if {[file exists signoff/pending]} {
  set stream [open signoff/pending]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(floorplan/\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $stream
}

set failed 0
set open 0
set used {}
foreach result $results {
  lassign $result name passed text
  set rows [lmap key [dict keys $pending] {expr {[string match $key $name] ? $key : [continue]}}]
  if {$passed} {
    puts "pass $name: $text"
  } elseif {[llength $rows]} {
    puts "open $name: $text"
    lappend used {*}$rows
    incr open
  } else {
    puts "FAIL $name: $text"
    incr failed
  }
}
foreach key [dict keys $pending] {
  if {$key ni $used} {
    puts "FAIL $key: signoff/pending lists it, but nothing under it fails"
    incr failed
  }
}
if {$failed} {
  puts "FLOORPLAN FAIL"
  exit 1
}
puts [expr {$open ? "FLOORPLAN OPEN" : "FLOORPLAN PASS"}]
exit 0
