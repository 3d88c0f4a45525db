# Top placement: port buffers, timing-driven global placement, repair and legalization

source flow/zc_top/setup.tcl

top_read_libs
flow_load_stage 2_1_floorplan
top_read_constraints
top_routing_layers
set block [ord::get_db_block]

# Ports
buffer_ports -inputs -outputs

# Global placement
#
# The cells gather round the registers pinned at the ports, in the spine and
# at the root gates. The spine carries the buses between the rows, so the
# placer may fill only part of it; the limit holds for global placement alone,
# since the legalizer counts the taps and pinned registers under it as faults.
set die [$block getDieArea]
set spine [list [$die xMax] [$die yMax] 0 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "zc_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] == [$die xMin]} {
    lset spine 0 [expr {min([lindex $spine 0], [$box xMax])}]
  } else {
    lset spine 2 [expr {max([lindex $spine 2], [$box xMin])}]
  }
  lset spine 1 [expr {min([lindex $spine 1], [$box yMin])}]
  lset spine 3 [expr {max([lindex $spine 3], [$box yMax])}]
}
set spine_blockage [create_blockage -region [lmap value $spine { flow_microns $value }] -max_density $spine_density]

# Timing weights the nets, but the placer keeps none of the buffers that it
# tries on the way. Those it kept (21,266 under ideal clocks) were a third of
# the spine's cells beside each row and were placed before the row logic had
# settled; repair after placement buffers the same paths with fewer cells.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
odb::dbBlockage_destroy $spine_blockage

# Chain order
#
# Neighbours in a chain share the clock gate that drives them, so that each
# shift path's hold is judged inside one branch of the clock tree. Each gate's
# flops are serpentine inside, and the next group is the one whose end lies
# nearest, since the scan input's setup is timed in the functional mode too.
rename scan_serpentine scan_serpentine_flops

proc scan_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [[$pin getInst] getName]
    }
  }
  return [$net getName]
}

proc scan_distance {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc scan_serpentine {insts band} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [scan_gate_of $inst] $inst
  }
  set left {}
  dict for {gate members} $groups {
    lappend left [scan_serpentine_flops $members $band]
  }

  set start [lindex [scan_serpentine_flops $insts $band] 0]
  set flops {}
  set last $start
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set best_reversed 0
    set index 0
    foreach group $left {
      foreach reversed {0 1} end [list [lindex $group 0] [lindex $group end]] {
        set distance [scan_distance $last $end]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
          set best_reversed $reversed
        }
      }
      incr index
    }
    set group [lindex $left $best]
    set left [lreplace $left $best $best]
    if {$best_reversed} {
      set group [lreverse $group]
    }
    lappend flops {*}$group
    set last [lindex $group end]
  }
  return $flops
}

set scan_out_buffer BUFx2_ASAP7_75t_R

# Scan chains of the top's own flops, stitched by location ahead of repair,
# which then sees the chains' wires on each flop's output
set chains [scan_stitch $scan_chains $scan_avoid_last $scan_band]

# Each chain's pins move to the die edge nearest its first and last flops,
# since the scan output is timed against the functional clock too.
proc edge_point {inst} {
  global die
  lassign [$inst getLocation] x y
  set gaps [list [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]
  switch [lindex [lsort -integer -index 1 $gaps] 0 0] {
    west { return [list M4 [$die xMin] $y] }
    east { return [list M4 [$die xMax] $y] }
    south { return [list M5 $x [$die yMin]] }
    north { return [list M5 $x [$die yMax]] }
  }
}

proc move_pin {name inst} {
  lassign [edge_point $inst] layer x y
  place_pin -pin_name $name -layer $layer -location [list [flow_microns $x] [flow_microns $y]] -force_to_die_boundary
}

foreach chain $chains {
  lassign $chain scan_in scan_out clock count
  foreach iterm [[[$block findBTerm $scan_in] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      move_pin $scan_in [$iterm getInst]
    }
  }
  foreach iterm [[[$block findBTerm $scan_out] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      move_pin $scan_out [$iterm getInst]
    }
  }
  puts "scan chain: $scan_in to $scan_out on $clock, $count flops"
}

# Scan outputs
#
# The chain's last flop also drives logic, so each scan output gets a buffer
# of its own beside the flop.
set chain_index 0
foreach chain $chains {
  set scan_out [lindex $chain 1]
  set bterm [$block findBTerm $scan_out]
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$chain_index]
  set port_net [odb::dbNet_create $block scan_out_port_$chain_index]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  incr chain_index
}

# Repeaters of the links that cross a channel, in the channel, ahead of
# repair, which then only sizes them
source flow/zc_top/repeaters.tcl
channel_repeaters $block $channel_repeater $channel_repeater_short $channel_repeater_long \
  $channel_repeater_span $channel_repeater_sinks
global_connect

# Repair and legalization
estimate_parasitics -placement
repair_design -case_ports -max_wire_length $max_wire_length
detailed_placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

flow_save_stage 3_place

# Placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_stage_timing 3_place
report_units [flow_report_file 3_place.units.txt]
report_vt [flow_report_file 3_place.vt.txt]
report_floorplan [flow_report_file 3_place.txt]
