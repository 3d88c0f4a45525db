# Ossipee-ZC top: repeaters of the links that cross a channel, placed in it
#
# The far slices' quad links from the distributor's queues to their row
# registers, the result links back to the north band and the crossbar's hops
# between rows are single-cycle wires of one to three row pitches. Left to
# the repair steps, their repeaters stood on the straight line between the
# ends, which runs along the spine, and the legalizer put them into the spine
# beside the rows, where the global route overflows (the specification's
# Floorplan section, Spine track budget).
#
# Here each net that reaches farther than MIN_SPAN up or down the die gets one
# repeater in every channel between rows that it crosses, at least 20 um from
# either end, in the channel on the side and at the distance from the spine
# of the link's row end, or in a column beside the spine, so that the wires
# between them run over the slice's band on M5 and M7. Where a link turns in
# a band or channel far from its column, a repeater stands at the turn too.
# The nets between the repeaters are then kept from further buffering, so
# that the later repairs only size the repeaters.
#
# channel_repeaters BLOCK MASTER SHORT LONG_SPAN MIN_SPAN MAX_SINKS
#   MASTER     the repeater cell of a link longer than LONG_SPAN (um)
#   SHORT      the repeater cell of a shorter one
#   MIN_SPAN   a net is taken when a sink lies farther than this (um) above
#              or below its driver and a channel lies between them
#   MAX_SINKS  nets with more sinks are left alone (trees of controls)

proc repeater_geometry {block} {
  set west_x 0
  set east_x ""
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "zc_slice"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [flow_microns [$box xMin]]
    set x1 [flow_microns [$box xMax]]
    set y0 [flow_microns [$box yMin]]
    set y1 [flow_microns [$box yMax]]
    if {$x0 < 1.0} {
      set west_x [expr {max($west_x, $x1)}]
    } else {
      set east_x [expr {$east_x eq "" ? $x0 : min($east_x, $x0)}]
    }
    lappend rows [list $y0 $y1]
  }
  set rows [lsort -unique -real -index 0 $rows]
  if {[llength $rows] != 4 || $east_x eq ""} {
    error "repeaters: expected four rows of two slices, found rows $rows"
  }
  # channels between rows, south to north, as {low high}
  set channels {}
  for {set i 0} {$i < [llength $rows] - 1} {incr i} {
    lappend channels [list [lindex $rows $i 1] [lindex $rows [expr {$i + 1}] 0]]
  }
  return [list $west_x $east_x $channels [lindex $rows 0 0] [lindex $rows end 1]]
}

# Height at which a wire can run across the die next to a point: in the
# north or south band at band_inset um from the rows, in a channel at its
# middle, or none beside a row
proc repeater_crossing_y {y channels rows_bottom rows_top band_inset} {
  if {$y > $rows_top} {
    return [expr {$rows_top + $band_inset}]
  }
  if {$y < $rows_bottom} {
    return [expr {$rows_bottom - $band_inset}]
  }
  foreach channel $channels {
    lassign $channel low high
    if {$y >= $low && $y <= $high} {
      return [expr {($low + $high) / 2}]
    }
  }
  return ""
}

proc repeater_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [flow_microns $x] [flow_microns $y]
}

proc channel_repeaters {block master_name short_name long_span min_span max_sinks} {
  # a channel next to either end needs no repeater
  set channel_clearance 20.0
  lassign [repeater_geometry $block] west_x east_x channels rows_bottom rows_top
  set center [expr {($west_x + $east_x) / 2}]
  foreach name [list $master_name $short_name] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || $master eq ""} {
      error "repeaters: no cell $name"
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        set in_pin [$mterm getName]
      } else {
        set out_pin [$mterm getName]
      }
    }
  }
  set long_master [[ord::get_db] findMaster $master_name]
  set short_master [[ord::get_db] findMaster $short_name]
  set kinds [dict create]

  # the nets, gathered before any is changed
  set work {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > $max_sinks + 1} {
      continue
    }
    set driver ""
    set sinks {}
    set clocked 0
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk ring_clk}} {
          set clocked 1
        }
      }
    }
    if {$driver eq "" || $clocked} {
      continue
    }
    lassign [repeater_xy $driver] xd yd
    set far 0
    foreach sink $sinks {
      lassign [repeater_xy $sink] xs ys
      if {abs($ys - $yd) > $min_span} {
        set far 1
      }
    }
    if {$far} {
      lappend work [list $net $driver $sinks]
    }
  }

  set count 0
  set nets 0
  set kept {}
  set freed [dict create]
  set turns 0
  set turn_inset 10.0
  set turn_span 150.0
  set slots [dict create]
  foreach item $work {
    lassign $item net driver sinks
    lassign [repeater_xy $driver] xd yd
    # sinks by direction, each with the channels between it and the driver
    foreach direction {-1 1} {
      set members {}
      set crossed {}
      foreach sink $sinks {
        lassign [repeater_xy $sink] xs ys
        if {($ys - $yd) * $direction <= 0} {
          continue
        }
        set between {}
        foreach channel $channels {
          set middle [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
          if {($middle - $yd) * $direction > $channel_clearance && ($ys - $middle) * $direction > $channel_clearance} {
            lappend between $middle
          }
        }
        lappend members [list $sink [llength $between] $xs $ys]
        foreach middle $between {
          if {$middle ni $crossed} {
            lappend crossed $middle
          }
        }
      }
      if {[llength $crossed] == 0} {
        continue
      }
      set crossed [lsort -real [expr {$direction > 0 ? "-increasing" : "-decreasing"}] $crossed]
      # the row end of the link: the farthest sink going north from a row,
      # the farthest sink going south; its side of the spine sets the column
      set far_member [lindex [lsort -real -index 3 [expr {$direction > 0 ? "-decreasing" : "-increasing"}] $members] 0]
      set x_end [lindex $far_member 2]
      if {$direction > 0} {
        # northbound: the row end is the driver
        set x_end $xd
      }
      set west [expr {$x_end < $center}]
      set span 0.0
      foreach member $members {
        set span [expr {max($span, abs([lindex $member 3] - $yd))}]
      }
      set master [expr {$span > $long_span ? $long_master : $short_master}]
      dict incr kinds [$master getName] [llength $crossed]
      set current $net
      set step 0
      foreach middle $crossed {
        incr step
        set key "$middle,$west"
        set slot [expr {[dict exists $slots $key] ? [dict get $slots $key] : 0}]
        dict set slots $key [expr {$slot + 1}]
        # outside the spine at the row end's distance, or in a column beside the spine
        if {$west} {
          set x [expr {$x_end < $west_x - 0.5 ? $x_end : $west_x - 1.0 - ($slot % 24) * 1.2}]
        } else {
          set x [expr {$x_end > $east_x + 0.5 ? $x_end : $east_x + 1.0 + ($slot % 24) * 1.2}]
        }
        set y [expr {$middle - 4.0 + (($slot / 24) % 30) * 0.27}]
        set name "chrep_$count"
        set buffer [odb::dbInst_create $block $master $name]
        set next [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm $in_pin] connect $current
        [$buffer findITerm $out_pin] connect $next
        foreach member $members {
          if {[lindex $member 1] >= $step} {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $next
          }
        }
        $buffer setLocation [flow_dbu [expr {$x - [flow_microns [$master getWidth]] / 2}]] [flow_dbu $y]
        $buffer setPlacementStatus PLACED
        if {$step == 1} {
          set first [list $buffer $x $y]
        }
        lappend kept $current
        set current $next
        set last [list $buffer $x $y]
        incr count
      }
      lappend kept $current
      dict set freed $net 1
      incr nets

      # Turns
      #
      # A link from a band or a channel to a repeater column far across the
      # die would run its first segment along the band and then down over the
      # slices, and one to a register far along a band would run its last
      # segment the same way. Both were over 300 um of unbuffered wire that
      # broke the slew limit. A repeater at the turn, in the band or channel,
      # keeps the chain's part over the slices to one row pitch, and the part
      # along the band or channel is left to the repair steps. So is every
      # driver's own net, which also carries the row's local loads.
      lassign $first first_buffer first_x first_y
      set turn_y [repeater_crossing_y $yd $channels $rows_bottom $rows_top $turn_inset]
      if {$turn_y ne "" && abs($xd - $first_x) + abs($yd - $first_y) > $turn_span} {
        set name "chturn_$turns"
        set turn [odb::dbInst_create $block $master $name]
        set turn_net [odb::dbNet_create $block "${name}_net"]
        [$turn findITerm $in_pin] connect $net
        [$turn findITerm $out_pin] connect $turn_net
        set first_in [$first_buffer findITerm $in_pin]
        $first_in disconnect
        $first_in connect $turn_net
        $turn setLocation [flow_dbu [expr {$first_x - [flow_microns [$master getWidth]] / 2}]] \
          [flow_dbu [expr {$turn_y + (($turns % 11) - 5) * 0.27}]]
        $turn setPlacementStatus PLACED
        lappend kept $turn_net
        incr turns
      }

      lassign $last last_buffer last_x last_y
      set ends {}
      set end_ys {}
      set end_distance 0.0
      foreach member $members {
        if {[lindex $member 1] == [llength $crossed]} {
          lassign $member iterm between xs ys
          lappend ends $iterm
          lappend end_ys [repeater_crossing_y $ys $channels $rows_bottom $rows_top $turn_inset]
          set end_distance [expr {max($end_distance, abs($xs - $last_x) + abs($ys - $last_y))}]
        }
      }
      set end_ys [lsort -unique $end_ys]
      set end_y [lindex $end_ys 0]
      if {[llength $end_ys] == 1 && $end_y ne "" && $end_distance > $turn_span} {
        set name "chturn_$turns"
        set turn [odb::dbInst_create $block $master $name]
        set turn_net [odb::dbNet_create $block "${name}_net"]
        [$turn findITerm $in_pin] connect $current
        [$turn findITerm $out_pin] connect $turn_net
        foreach iterm $ends {
          $iterm disconnect
          $iterm connect $turn_net
        }
        $turn setLocation [flow_dbu [expr {$last_x - [flow_microns [$master getWidth]] / 2}]] \
          [flow_dbu [expr {$end_y + (($turns % 11) - 5) * 0.27}]]
        $turn setPlacementStatus PLACED
        incr turns
      }
    }
  }
  # the nets of the chains are kept from further buffering once all are built
  foreach net [lsort -unique $kept] {
    if {![dict exists $freed $net]} {
      $net setDoNotTouch 1
    }
  }
  puts [format "repeaters: %d repeaters at turns in the bands and channels, %d driver nets left to repair" \
    $turns [dict size $freed]]
  puts [format "repeaters: %d repeaters on %d links longer than %.0f um, at %d channel crossings: %s" \
    $count $nets $min_span [llength $channels] $kinds]
  dict for {key slot} $slots {
    lassign [split $key ,] middle west
    puts [format "repeaters: channel at y %.1f um, %s side: %d" $middle [expr {$west ? "west" : "east"}] $slot]
  }
  return $count
}
