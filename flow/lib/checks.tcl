# Checks of a placed stage, for CI: run in the layout tool on one mode's SDC
#
# Environment: FLOW_BUILD, FLOW_THREADS, FLOW_CHECK_STAGE (a saved stage),
# FLOW_CHECK_SDC (the mode's constraints), FLOW_CHECK_ORIENT (the macros'
# orientation, optional), FLOW_CHECK_CHAINS (scan input and output port
# pairs, optional). The run fails on a constraint that matches nothing or
# that the timer refuses, an unconstrained endpoint, an illegal macro, a
# supply pin left unconnected, a supply net that is not one grid, or a scan
# chain that does not run from its input port to its output port.

source flow/lib/setup.tcl
source flow/lib/scan.tcl

flow_read_views SS
flow_load_stage $::env(FLOW_CHECK_STAGE)
set failures {}

# Constraints: every warning while reading counts, names that match nothing first
sta::with_output_to_variable messages [list read_sdc $::env(FLOW_CHECK_SDC)]
foreach line [split $messages \n] {
  if {[string match {*WARNING STA-*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "constraints: $line"
  }
}

# Unconstrained endpoints, and clock pins without a clock
estimate_parasitics -placement
sta::with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints -no_clock}
foreach line [split $unconstrained \n] {
  if {[string trim $line] ne ""} {
    lappend failures "endpoints: $line"
  }
}

# Macros: placed and fixed, inside the core, on the grid, apart, in the orientation asked for
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  if {[info exists ::env(FLOW_CHECK_ORIENT)] && [$inst getOrient] ne $::env(FLOW_CHECK_ORIENT)} {
    lappend failures "macro: $name is [$inst getOrient], not $::env(FLOW_CHECK_ORIENT)"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps $other"
    }
  }
  lappend boxes $name $box
}
if {![llength $boxes]} {
  lappend failures "macro: none found"
}

# Supplies: every supply pin on a net of its kind, each net one connected grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr unconnected] <= 20} {
        lappend failures "supply: [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 20} {
  lappend failures "supply: [expr {$unconnected - 20}] more supply pins unconnected"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    lappend failures "supply: [$net getName]: $message"
  }
}

# Scan chains
if {[info exists ::env(FLOW_CHECK_CHAINS)]} {
  foreach {scan_in scan_out} $::env(FLOW_CHECK_CHAINS) {
    if {[catch {scan_trace $scan_in $scan_out} message]} {
      lappend failures "scan: $message"
    }
  }
}

# Placement
if {[catch {check_placement} message]} {
  lappend failures "placement: $message"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "CHECK FAILED $failure"
  }
  puts "checks: [llength $failures] failures on $::env(FLOW_CHECK_STAGE) with $::env(FLOW_CHECK_SDC)"
  exit 1
}
puts "checks: passed on $::env(FLOW_CHECK_STAGE) with $::env(FLOW_CHECK_SDC)"
