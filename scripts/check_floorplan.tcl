# Floorplan and scan targets of the placed slice
#
#   FLOORPLAN_DEF=build/zc_slice/3_place.def openroad -no_splash -exit scripts/check_floorplan.tcl
#
# Run from the project's root. Misses that the pending list names under
# floorplan/ITEM are printed as open and do not fail.

# Targets of the specification (Floorplan: Slice size and aspect, Slice pins,
# Spine track budget, Power grid and IR drop) and of the package's scan
# chain counts
set utilization_target 53.0
set utilization_low 50.0
set utilization_high 56.0
set srams_wanted {fakeregfile_128x64 8 fakeregfile_64x64 3}
set spine_edge east
set pin_gap_wanted 4.0
set band_wanted 50.0
set pin_layer_wanted M4
set top_signal_layer M6
set supply_layer M6
set chains_wanted {clk 3 ring_clk 1}
set synchronizer_module zc_sync

set def_file $::env(FLOORPLAN_DEF)

# The flow's settings and views
set ::env(FLOW_BLOCK) zc_slice
set ::env(FLOW_BUILD) build/zc_slice
set ::env(FLOW_THREADS) 1
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source flow/zc_slice/setup.tcl

foreach lef [platform_lefs] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The core is the die less the flow's margin. The rows alone would leave out
# the SRAM columns, under which the flow cuts them.
set margin [expr {round($core_margin * $dbu)}]
set core_x0 [expr {[$die xMin] + $margin}]
set core_y0 [expr {[$die yMin] + $margin}]
set core_x1 [expr {[$die xMax] - $margin}]
set core_y1 [expr {[$die yMax] - $margin}]

set results {}
proc item {name passed text} {
  lappend ::results [list floorplan/$name $passed $text]
}

proc microns {dbu} {
  format %.3f [expr {double($dbu) / $::dbu}]
}

proc some {names} {
  set shown [join [lrange $names 0 4] ", "]
  expr {[llength $names] > 5 ? "$shown and [expr {[llength $names] - 5}] more" : $shown}
}

proc faces {box outline edge} {
  switch $edge {
    east { expr {[$box xMax] == [$outline xMax]} }
    west { expr {[$box xMin] == [$outline xMin]} }
    north { expr {[$box yMax] == [$outline yMax]} }
    south { expr {[$box yMin] == [$outline yMin]} }
  }
}

# Settings against the specification
item settings/utilization [expr {abs($target_utilization * 100 - $utilization_target) < 0.01}] \
  "the flow aims at [expr {$target_utilization * 100}]%, the specification at $utilization_target%"
item settings/pin_gap [expr {$sram_gap >= $pin_gap_wanted}] \
  "routing gap on the SRAMs' pin side $sram_gap um, $pin_gap_wanted um wanted"
item settings/band [expr {$band_width >= $band_wanted}] \
  "band of M4-only routing along the spine edge $band_width um, the specification sets $band_wanted um"
item settings/pin_layer [expr {$pin_layer eq $pin_layer_wanted}] "pins on $pin_layer, $pin_layer_wanted wanted"
set counts {}
dict for {clock ports} $scan_chains {
  dict set counts $clock [llength $ports]
}
item settings/scan_chains [expr {$counts eq $chains_wanted}] "chains by clock: $counts, $chains_wanted wanted"

# Routing layers set in the flow's scripts
set tops {}
foreach script [glob flow/zc_slice/*.tcl] {
  set stream [open $script]
  foreach line [split [read $stream] "\n"] {
    if {[string match "set_routing_layers *" [string trim $line]]} {
      foreach {- top} [regexp -all -inline {\-(?:signal|clock)\s+M\d+-(M\d+)} $line] {
        lappend tops "[file tail $script]: $top"
      }
    }
  }
  close $stream
}
set above [lsearch -all -inline -not -regexp $tops "M\[1-[string index $top_signal_layer 1]\]\$"]
item settings/routing_layers [expr {[llength $tops] > 0 && [llength $above] == 0}] [expr {[llength $tops] \
  ? "signal and clock routing ends at [some [lsort -unique [lmap top $tops {lindex $top end}]]], $top_signal_layer at most" \
  : "no set_routing_layers in the flow's scripts"}]

# Utilization: standard cells, taps and macros over the core
set cell_area 0.0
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

# The 53% holds for the routed slice. The hold buffers that the clock-tree
# stage adds are not placed yet, so the placed figure is judged with the
# area that the flow sets aside for them.
set hold_master [[ord::get_db] findMaster $hold_buffer_cell]
if {$hold_master eq "NULL"} {
  error "the flow's hold buffer cell $hold_buffer_cell is not in the library"
}
set hold_area [expr {double($hold_buffers) * [$hold_master getWidth] * [$hold_master getHeight]}]
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set placed_utilization [expr {100.0 * $cell_area / $core_area}]
set utilization [expr {100.0 * ($cell_area + $hold_area) / $core_area}]
item utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
  [format "%.1f%% of a %s x %s um core with the flow's %d hold buffers (%.1f%% placed), %.0f%% wanted, %.0f to %.0f%% accepted" \
     $utilization [microns [expr {$core_x1 - $core_x0}]] [microns [expr {$core_y1 - $core_y0}]] $hold_buffers \
     $placed_utilization $utilization_target $utilization_low $utilization_high]

# Macros: count, inside the core, pins toward the spine
set found {}
set outside {}
set turned {}
foreach inst $macros {
  dict incr found [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
    lappend outside [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK} && ![faces [$iterm getBBox] $box $spine_edge]} {
      lappend turned "[$inst getName] ([$inst getOrient])"
      break
    }
  }
}
item macros/count [expr {[lsort -stride 2 $found] eq [lsort -stride 2 $srams_wanted]}] "placed: $found, $srams_wanted wanted"
item macros/inside [expr {[llength $outside] == 0}] \
  [expr {[llength $outside] ? "outside the core: [some $outside]" : "all [llength $macros] inside the core"}]
item macros/orientation [expr {[llength $turned] == 0}] \
  [expr {[llength $turned] ? "pins not on the $spine_edge side: [some $turned]" : "every SRAM's pins face the $spine_edge edge"}]

# Keep-outs: no cell within the flow's gap beside a macro or its halo above
# and below it
set gap_x [expr {round($sram_gap * $dbu)}]
set gap_y [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $gap_x}]
  set y0 [expr {[$box yMin] - $gap_y}]
  set x1 [expr {[$box xMax] + $gap_x}]
  set y1 [expr {[$box yMax] + $gap_y}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
      lappend intruders "[$cell getName] by [$inst getName]"
    }
  }
}
item keepouts/macros [expr {[llength $intruders] == 0}] [expr {[llength $intruders] \
  ? "[llength $intruders] cells in a keep-out: [some $intruders]" \
  : "no cell within $sram_gap um beside or $macro_halo um above or below a macro"}]

# Keep-outs: the band's routing blockages along the spine edge
set band_left [expr {$core_x1 - round($band_width * $dbu)}]
foreach layer $band_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $band_left && [$box xMax] >= [$die xMax] \
          && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      set covered 1
    }
  }
  item keepouts/band/$layer $covered [expr {$covered \
    ? "$layer blocked over the $band_width um band" : "no $layer blockage over the $band_width um band"}]
}

# Pins: every signal pin on the spine edge and its layer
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
    if {[[$box getTechLayer] getName] ne $pin_layer_wanted} {
      lappend layered "[$bterm getName] on [[$box getTechLayer] getName]"
      break
    }
  }
}
item pins/edge [expr {[llength $astray] == 0}] [expr {[llength $astray] \
  ? "[llength $astray] of $signal_pins signal pins off the $spine_edge edge: [some $astray]" \
  : "all $signal_pins signal pins on the $spine_edge edge"}]
item pins/layer [expr {[llength $layered] == 0}] [expr {[llength $layered] \
  ? "[llength $layered] pins off $pin_layer_wanted: [some $layered]" : "all signal pins on $pin_layer_wanted"}]

# Supply: straps up to M6 and nothing above
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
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
  set higher [lmap name [dict keys $layers] {
    expr {[[$tech findLayer $name] getRoutingLevel] > $top_level ? $name : [continue]}
  }]
  item layers/supply/[$net getName] [expr {[dict exists $layers $supply_layer] && [llength $higher] == 0}] \
    "straps on [join [lsort [dict keys $layers]] {, }], $supply_layer at the top wanted"
}

# Scan chains
proc is_repeater {master} {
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
  expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}
}

# What drives a net, through buffers and inverters (and through clock gates
# when clocks is set): a port's name, an instance, or nothing.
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
    } elseif {[is_repeater $master]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "INPUT"} {
          set net [$iterm getNet]
        }
      }
    } else {
      return $driver
    }
  }
  return ""
}

# Synchronizer instances, by their names in the slice's RTL
package require json
set stream [open designs/zc_slice.json]
set rtl_files [dict get [json::json2dict [read $stream]] files]
close $stream
set synchronizers {}
foreach file $rtl_files {
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach {- name} [regexp -all -inline "\\m$synchronizer_module\\s*(?:#\\s*\\(\[^;\]*?\\))?\\s+(\\w+)\\s*\\(" $text] {
    lappend synchronizers $name
  }
}
set synchronizers [lsort -unique $synchronizers]
set synchronizer_pattern "(?:^|\[./\])([join $synchronizers |])\[./\]"

# The synchronizer instance that holds a flop, or nothing
proc synchronizer_of {inst} {
  if {[regexp $::synchronizer_pattern [string map {\\ ""} [$inst getName]] -> name]} {
    return $name
  }
  return ""
}

set scan_flops {}
set plain_flops {}
set following [dict create]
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
  set source [source_of [$scan_input getNet]]
  if {$source ne ""} {
    dict lappend following $source $inst
  }
}
item scan/swapped [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] [expr {[llength $plain_flops] \
  ? "[llength $plain_flops] flops without scan: [some $plain_flops]" : "[llength $scan_flops] scan flops, no plain flop"}]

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
  if {[synchronizer_of $last] ne ""} {
    lappend faults "chain $chain ends on synchronizer flop [$last getName]"
  }
  dict lappend by_clock [lindex [dict keys $clocks] 0] "$chain ($length flops)"
}
set counts {}
foreach {clock wanted} $chains_wanted {
  set chains [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : {}}]
  if {[llength $chains] != $wanted} {
    lappend faults "[llength $chains] chains on $clock, $wanted wanted"
  }
  lappend counts "$clock: [expr {[llength $chains] ? [join $chains {, }] : {none}}]"
}
item scan/chains [expr {[llength $faults] == 0}] [expr {[llength $faults] \
  ? [join [lrange $faults 0 4] "; "] : "chains by clock: [join $counts {; }]"}]
item scan/complete [expr {$on_chain == [llength $scan_flops] && $on_chain > 0}] \
  "$on_chain of [llength $scan_flops] scan flops are on a chain"

# Every synchronizer of the RTL must be found in the layout, or the end
# check above could pass by missing them.
set stages [dict create]
foreach inst $scan_flops {
  set name [synchronizer_of $inst]
  if {$name ne ""} {
    dict incr stages $name
  }
}
set missing [lmap name $synchronizers {expr {[dict exists $stages $name] && [dict get $stages $name] >= 2 ? [continue] : $name}}]
item scan/synchronizers [expr {[llength $synchronizers] > 0 && [llength $missing] == 0}] [expr {[llength $missing] \
  ? "synchronizers of the RTL without two flops in the layout: [some $missing]" \
  : "all [llength $synchronizers] synchronizers of the RTL found, [join [lmap {name count} $stages {expr {"$name $count"}}] {, }] flops"}]

# Verdict, with the misses that the pending list names
set pending {}
foreach list {signoff/pending tb/pending} {
  if {[file exists $list]} {
    set stream [open $list]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^(floorplan/\S+)\s+(.*)$} $line -> key reason]} {
        dict set pending $key $reason
      }
    }
    close $stream
  }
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
    puts "FAIL $key: the pending list names it, but nothing under it fails"
    incr failed
  }
}
if {$failed} {
  puts "FLOORPLAN FAIL: $failed failed, $open open"
  exit 1
}
puts [expr {$open ? "FLOORPLAN OPEN: $open open" : "FLOORPLAN PASS"}]
exit 0
