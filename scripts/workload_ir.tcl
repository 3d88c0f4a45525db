# Static IR drop of one level's two rails for one workload, from the cell powers that the power check wrote
#
# Environment: IR_DB (the level's final database), IR_POWER (a line of instance name and watts for
# every cell that draws power), IR_VOLTAGE, and IR_SOURCES_VDD and IR_SOURCES_VSS (files of source
# points) at the top; without them the block's own straps are the sources, as its parent feeds them.
# With IR_MAP_PREFIX set, the node voltages of each rail go to IR_MAP_PREFIX_<net>.csv for the drop
# map, and the die and macro outlines are printed.

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The kit gives M8 and M9 no resistance, so they take M7's sheet resistance
# (the top's grid is the only user of those layers).
set m7 [[$tech findLayer M7] getResistance]
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance $m7
}

# Cell powers of the workload. No timing views are read, so the analysis
# takes no power of its own from them and a cell that the file leaves out
# draws nothing.
set stream [open $::env(IR_POWER)]
set cells 0
set watts 0.0
set missing {}
while {[gets $stream line] >= 0} {
  lassign $line name power
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  # the database's own name, whose brackets are escaped
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  incr cells
  set watts [expr {$watts + $power}]
}
close $stream
if {[llength $missing]} {
  puts "IR ERROR: [llength $missing] cells of the power file are not in the layout, the first [lindex $missing 0]"
  exit 1
}
puts [format "IR POWER %d cells %.6f W" $cells $watts]

# Outlines for the drop map
set map_prefix [expr {[info exists ::env(IR_MAP_PREFIX)] ? $::env(IR_MAP_PREFIX) : ""}]
if {$map_prefix ne ""} {
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  puts [format "IR DIE %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] \
    [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts [format "IR MACRO %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / $units}] \
        [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
    }
  }
}

foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $::env(IR_VOLTAGE) : 0.0}]
  if {[info exists ::env(IR_SOURCES_$net)]} {
    set sources [list -vsrc $::env(IR_SOURCES_$net)]
  } else {
    set sources [list -source_type STRAPS]
  }
  set nodes {}
  if {$map_prefix ne ""} {
    set nodes [list -voltage_file ${map_prefix}_${net}.csv]
  }
  puts "IR BEGIN $net"
  analyze_power_grid -net $net {*}$sources {*}$nodes
  puts "IR END $net"
}
puts "IR DONE"
