# Scan insertion on the database: flop swap, clock-gate test enables, chain stitching

# ASAP7 flops and their scan twins. Both store the data inverted on QN, so the
# functional output keeps its polarity; the scan input is inverted too, and
# every chain inverts at each stage.
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Flops with an asynchronous clear, used only by the reset synchronizers. They
# have no scan twin, stay as they are and join no chain.
set scan_async_flops {DFFASRHQNx1_ASAP7_75t_L}

# Replace every flop that has a scan twin, in place and under its own name.
# Other flops are an error, since synthesis must not use them, but for the
# asynchronous ones, which are listed in scan_kept.
proc scan_swap_flops {enable_port} {
  global scan_twins scan_async_flops scan_kept
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_port_net $enable_port]
  set swapped 0
  set scan_kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $scan_async_flops} {
      lappend scan_kept [$inst getName]
      continue
    }
    if {![dict exists $scan_twins $name]} {
      if {[string match *DFF* $name] || [string match SDF* $name]} {
        error "scan: flop [$inst getName] ($name) has no scan twin"
      }
      continue
    }
    set twin [$db findMaster [dict get $scan_twins $name]]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    if {$status ne "NONE"} {
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  return $swapped
}

# Clock gates whose test enable synthesis tied low open in shift too.
proc scan_connect_gate_enables {enable_port} {
  set block [ord::get_db_block]
  set enable [scan_port_net $enable_port]
  set connected 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq "NULL" || [scan_is_tied_low $net]} {
      $pin disconnect
      $pin connect $enable
      incr connected
    }
  }
  scan_remove_unloaded
  return $connected
}

proc scan_is_tied_low {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match TIELO* [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Tie cells and buffers left without loads
proc scan_remove_unloaded {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} {
        continue
      }
      set loaded 0
      foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal]} {
          continue
        }
        set net [$pin getNet]
        if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
          set loaded 1
        }
      }
      if {!$loaded} {
        odb::dbInst_destroy $inst
        set removed 1
      }
    }
  }
}

# Buffers and inverters of ASAP7, the clock ones included
proc scan_is_repeater {master} {
  expr {[string match BUF* $master] || [string match *INV* $master] || [string match HB* $master]}
}

# The port that clocks a flop, traced back through clock gates and buffers
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[scan_is_repeater $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops in a serpentine order: bands of rows, east to west and back
proc scan_serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered [lsort -integer -index 1 $keyed]
  set ordered [lsort -integer -index 0 $ordered]
  lmap item $ordered { lindex $item 2 }
}

# Stitch the scan flops of each clock port into chains by location.
# chains: {clock {{scan_in scan_out} ..} ..}. A chain never ends on a flop
# that matches avoid_last (a synchronizer's first stage), whose output must
# reach its second stage alone.
proc scan_stitch {chains avoid_last band_um} {
  set block [ord::get_db_block]
  set band [flow_dbu $band_um]

  set flops [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [scan_clock_port $inst]
    if {![dict exists $chains $clock]} {
      error "scan: flop [$inst getName] is clocked by '$clock', which has no chain"
    }
    dict lappend flops $clock $inst
  }

  set report {}
  dict for {clock ports} $chains {
    if {![dict exists $flops $clock]} {
      error "scan: no scan flops on $clock"
    }
    set ordered [scan_serpentine [dict get $flops $clock] $band]
    set count [llength $ordered]
    set parts [llength $ports]
    for {set chain 0} {$chain < $parts} {incr chain} {
      lassign [lindex $ports $chain] scan_in scan_out
      set first [expr {$chain * $count / $parts}]
      set last [expr {($chain + 1) * $count / $parts - 1}]
      set members [lrange $ordered $first $last]
      set members [scan_start_near $members $scan_in]
      set members [scan_move_last $members $avoid_last]
      scan_connect_chain $members $scan_in $scan_out
      lappend report [list $scan_in $scan_out $clock [llength $members]]
    }
  }
  scan_remove_unloaded
  return $report
}

# Follow a chain from its scan input to its scan output, through the buffers
# and inverters that repair may have put in; returns the flops passed.
proc scan_trace {scan_in scan_out} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_in] getNet]
  set flops 0
  while {1} {
    set reached [scan_reach $net $scan_out]
    if {[llength $reached] != 1} {
      error "scan: after $flops flops the chain from $scan_in reaches [llength $reached] scan inputs or ports"
    }
    set next [lindex $reached 0]
    if {$next eq $scan_out} {
      return $flops
    }
    incr flops
    set net [[$next findITerm QN] getNet]
  }
}

# Scan flops whose SI a net reaches through buffers and inverters, and the
# scan output port if it does
proc scan_reach {net scan_out} {
  set reached {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_out} {
        lappend reached $scan_out
      }
    }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      set term [[$pin getMTerm] getName]
      if {[string match SDF* $master] && $term eq "SI"} {
        lappend reached $inst
      } elseif {[scan_is_repeater $master] && $term eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $reached
}

# Start the chain at the end nearer its scan input pin
proc scan_start_near {members port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [[lindex $members 0] getLocation] x0 y0
  lassign [[lindex $members end] getLocation] x1 y1
  if {abs($y1 - $pin_y) < abs($y0 - $pin_y)} {
    return [lreverse $members]
  }
  return $members
}

proc scan_move_last {members pattern} {
  set count [llength $members]
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $pattern [[lindex $members $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: every flop of a chain matches $pattern"
  }
  if {$index == $count - 1} {
    return $members
  }
  set keeper [lindex $members $index]
  concat [lreplace $members $index $index] [list $keeper]
}

proc scan_connect_chain {members scan_in scan_out} {
  set block [ord::get_db_block]
  set previous [scan_port_net $scan_in]
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName].scan_qn"]
      $qn connect $previous
    }
  }

  # The output port leaves the net that tied it low and joins the last flop's output.
  set bterm [$block findBTerm $scan_out]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$old ne "NULL" && [$old getITermCount] == 0 && [$old getBTermCount] == 0} {
    odb::dbNet_destroy $old
  }
}
