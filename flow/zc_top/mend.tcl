# Top: clock leaves and late launches mended on the routed database
#
# Each step is a trial on the fix stage's database: it routes what it
# changed, and it is taken back unless the router leaves no marker and no open
# net and worst setup and hold do not fall by more than mend_slack_loss ps
# (the late launches must raise worst setup).

source flow/zc_top/setup.tcl

top_read_corners
flow_load_stage 6_fix
set ::clock_tree_built 1
top_read_constraints
top_routing_layers
set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
set block [ord::get_db_block]
source tools/route_hooks.tcl
source tools/eco_hooks.tcl
source tools/fix_hooks.tcl

set mend_slack_loss 2.0

remove_fillers

proc mend_um {dbu} {
  expr {[flow_microns $dbu]}
}

proc mend_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  return [list $x $y]
}

proc mend_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc mend_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A clock buffer of the trees (the kit names its buffers BUF*)
proc mend_is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# The net at the head of the buffers above a tree's net: the output of a
# clock gate, or the clock port's net
proc mend_tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [mend_driver $net]
    if {$driver eq "" || ![mend_is_buffer [$driver getInst]]} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
  error "mend: no root above [$net getName]"
}

# Leaves: clock nets that a tree buffer drives and whose loads are all
# registers' and clock gates' clock pins
proc mend_clock_leaves {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [mend_driver $net]
    if {$driver eq "" || ![mend_is_buffer [$driver getInst]]} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      if {[mend_is_buffer [$iterm getInst]]} {
        set sinks -1
        break
      }
      incr sinks
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc mend_box_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [mend_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Route what the step changed, then read markers, open nets and slack
proc mend_route {step nets} {
  global block route_iterations
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc [flow_report_file 6_mend.$step.route.rpt] -droute_end_iter $route_iterations
  flow_finish_route
  lassign [flow_marker_nets [flow_report_file 6_mend.$step.drc.rpt]] markers names
  set open [llength [flow_open_nets]]
  extract_parasitics -for_timing
  return [list $markers $open [sta::worst_slack -max] [sta::worst_slack -min]]
}

proc mend_keep {step result setup hold {must_gain 0}} {
  global mend_slack_loss hold_margin
  lassign $result markers open new_setup new_hold
  set keep [expr {$markers == 0 && $open == 0 && $new_setup >= $setup - $mend_slack_loss
                  && $new_hold >= min($hold, $hold_margin) - $mend_slack_loss
                  && (!$must_gain || $new_setup > $setup)}]
  puts [format "mend: %s: %d markers, %d open nets, setup %.1f to %.1f ps, hold %.1f to %.1f ps, %s" \
    $step $markers $open $setup $new_setup $hold $new_hold [expr {$keep ? "within the bars" : "off the bars"}]]
  return $keep
}

extract_parasitics -for_timing
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "mend: from 6_fix, setup %.1f ps, hold %.1f ps" $setup $hold]

# Clock leaves
#
# Where the spine's north mouth is full, the router can send a leaf round it:
# on the twelfth pass a leaf of row 0's port-1 request slot gate took 139.5 um
# of wire for a 66.6 um box, and its two sinks on the far side of the mouth
# saw 86.6 ps of clock slew at SS (76.4 ps at TT against sign-off's 60 ps).
# Routing that leaf again alone left it open. The tree builder also left a
# leaf of two sinks 107 um apart in the spine, whose sinks saw 71.9 and
# 67.8 ps at SS. A leaf is mended if its wire is over leaf_detour_ratio times
# its box plus leaf_detour_slack um, or if a sink's clock slew at SS is over
# leaf_slew_limit ps; SS read 13% over TT there, so this keeps about 10 ps in
# hand at TT. A sink of such a leaf that stands over leaf_far um from the
# leaf's buffer moves to a leaf of the same tree root (the same clock gate, or
# the clock port) whose buffer stands at less than half the distance, if that
# leaf has fewer than cts_cluster_size sinks; the tree builder balanced the
# leaves of one root. The farthest sinks move first, and every leaf keeps one.
set leaf_detour_ratio 1.5
set leaf_detour_slack 20.0
set leaf_slew_limit 55.0
set leaf_far 20.0

set leaves [mend_clock_leaves $block]
set roots [dict create]
foreach leaf $leaves {
  dict lappend roots [[mend_tree_root $leaf] getName] $leaf
}
set count [dict create]
foreach leaf $leaves {
  dict set count [$leaf getName] [expr {[llength [$leaf getITerms]] - 1}]
}
set moves {}
foreach leaf $leaves {
  set wire [$leaf getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set driver [mend_driver $leaf]
  set box [mend_box_length $leaf]
  set slew 0.0
  set sinks {}
  foreach iterm [$leaf getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend sinks [list [mend_distance [mend_xy $iterm] [mend_xy $driver]] $iterm]
  }
  set detoured [expr {[$wire getLength] > $leaf_detour_ratio * $box + [flow_dbu $leaf_detour_slack]}]
  if {!$detoured && $slew <= $leaf_slew_limit} {
    continue
  }
  puts [format "mend: leaf %s: %d sinks, %.1f um of wire for a %.1f um box, clock slew up to %.1f ps at SS" \
    [$leaf getName] [llength $sinks] [mend_um [$wire getLength]] [mend_um $box] $slew]
  set siblings [dict get $roots [[mend_tree_root $leaf] getName]]
  foreach entry [lsort -real -decreasing -index 0 $sinks] {
    lassign $entry own iterm
    if {$own <= [flow_dbu $leaf_far] || [dict get $count [$leaf getName]] <= 1} {
      continue
    }
    set at [mend_xy $iterm]
    set best ""
    set best_distance $own
    foreach sibling $siblings {
      if {$sibling eq $leaf || [dict get $count [$sibling getName]] >= $cts_cluster_size} {
        continue
      }
      set distance [mend_distance $at [mend_xy [mend_driver $sibling]]]
      if {$distance < 0.5 * $own && $distance < $best_distance} {
        set best $sibling
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      lappend moves [list $iterm $leaf $best]
      dict incr count [$best getName]
      dict incr count [$leaf getName] -1
      puts [format "mend: sink %s/%s: %.1f um from its leaf's buffer, %.1f um from %s's" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [mend_um $own] \
        [mend_um $best_distance] [$best getName]]
    }
  }
}
if {[llength $moves]} {
  flow_trial_begin
  global_route -start_incremental -allow_congestion
  set nets {}
  foreach move $moves {
    lassign $move iterm from to
    $iterm disconnect
    $iterm connect $to
    lappend nets $from $to
  }
  set result [mend_route leaves $nets]
  set keep [mend_keep leaves $result $setup $hold]
  puts "mend: leaves: [expr {$keep ? {kept} : {undone}}]"
  flow_trial_end $keep
  if {$keep} {
    lassign $result - - setup hold
  }
} else {
  puts "mend: leaves: no sink to move"
}

# Late launches
#
# On the twelfth pass sign-off's worst setup paths started at registers whose
# leaves stand late in the tree: the BIST controller's bist_clear into slices
# 0 and 1 (-49.8 ps), and two of the crossbar's deliver registers into slices
# 0 and 7. Their inputs had 110 to 180 ps to spare. Such a register takes its
# clock from a net higher up its own tree, late_levels at most, the lowest
# whose arrival gives it the time its worst path lacks up to late_target ps
# of setup slack; the flow read the bist_clear path 14 ps better than sign-off.
# Its own input must keep late_reserve ps of setup slack. The register must
# stay within the specification's 100 ps skew of the top's latest register at
# SS and at FF, by late arrivals, with late_skew_margin ps in hand; the
# slices' sinks lie inside the top's own span (make clock-skew). Ports and
# blocks are not moved. The leaf that a register leaves is routed again; the
# net above keeps its wire and the router adds the new branch. Taking that
# net's wire off as well left 11 clock buffer pins open in a trial. The
# register must stand within late_reach um of a pin of the net above: a
# branch of 100 um to a deliver register of row 3 made the other leaves of
# that net 9 ps later, and the skew across the hierarchy 100.0 ps at SS. The
# step is also taken back if the top's registers then spread over the
# skew limit less the margin at SS or FF.
set late_target 15.0
set late_levels 2
set late_skew_limit 100.0
set late_skew_margin 5.0
set late_reserve 20.0
set late_reach 40.0
set late_paths 200

# The early and late arrival of a clock's rising edge at a pin at one corner
proc mend_arrival {pin clock corner} {
  sta::with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $late]} {
    error "mend: no arrival of $clock at [get_full_name $pin] at $corner: $text"
  }
  return [list $early $late]
}

# The latest late arrival at SS and at FF of the top's own registers of a
# clock, or with span 1 the spread from the earliest to the latest
proc mend_latest_arrivals {clock {span 0}} {
  set latest {SS -1e9 FF -1e9}
  set earliest {SS 1e9 FF 1e9}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [mend_inst_of $pin]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach corner {SS FF} {
      set late [lindex [mend_arrival $pin $clock $corner] 1]
      dict set latest $corner [expr {max([dict get $latest $corner], $late)}]
      dict set earliest $corner [expr {min([dict get $earliest $corner], $late)}]
    }
  }
  if {$span} {
    return [dict map {corner time} $latest {expr {$time - [dict get $earliest $corner]}}]
  }
  return $latest
}

proc mend_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The instance of a timing pin, or NULL for a port
proc mend_inst_of {pin} {
  global block
  set cells [get_cells -quiet -of_objects $pin]
  if {![llength $cells]} {
    return NULL
  }
  return [$block findInst [get_full_name $cells]]
}

# Registers at the start of the paths short of late_target, with the setup
# slack of their worst path
set late_starts [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count $late_paths -endpoint_path_count 1 \
                -slack_max $late_target] {
  set inst [mend_inst_of [get_property $path startpoint]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set slack [get_property $path slack]
  if {![dict exists $late_starts [$inst getName]] || $slack < [dict get $late_starts [$inst getName]]} {
    dict set late_starts [$inst getName] $slack
  }
}
set late_moves {}
set latest [dict create]
dict for {name slack} $late_starts {
  set inst [$block findInst $name]
  set clock_iterm [$inst findITerm CLK]
  set clock_pin [mend_pin $clock_iterm]
  set clocks [lsort -unique [lmap item [get_property $clock_pin clocks] {get_name $item}]]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [lindex $clocks 0]
  if {![dict exists $latest $clock]} {
    dict set latest $clock [mend_latest_arrivals $clock]
  }
  set needed [expr {$late_target - $slack}]
  set input_slack [get_property [mend_pin [$inst findITerm D]] slack_max]
  set arrival [lindex [mend_arrival $clock_pin $clock SS] 1]
  set net [$clock_iterm getNet]
  set chosen ""
  for {set level 1} {$level <= $late_levels} {incr level} {
    set driver [mend_driver $net]
    if {$driver eq "" || ![mend_is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set above [mend_driver $net]
    if {$above eq ""} {
      break
    }
    set reach 1e12
    foreach iterm [$net getITerms] {
      set reach [expr {min($reach, [mend_distance [mend_xy $iterm] [mend_xy $clock_iterm]])}]
    }
    set fits [expr {$input_slack >= $late_reserve && $reach <= [flow_dbu $late_reach]}]
    set text [format ", %.1f um from it" [mend_um $reach]]
    foreach corner {SS FF} {
      set arrive($corner) [lindex [mend_arrival [mend_pin $above] $clock $corner] 1]
      set low [expr {[dict get $latest $clock $corner] - $late_skew_limit + $late_skew_margin}]
      set fits [expr {$fits && $arrive($corner) >= $low}]
      append text [format ", %.1f ps at %s (from %.1f)" $arrive($corner) $corner $low]
    }
    set gain [expr {$arrival - $arrive(SS)}]
    set fits [expr {$fits && $input_slack - $gain >= $late_reserve}]
    puts [format "mend: late %s: worst path %.1f ps, %d up on %s: %.1f ps earlier%s, input slack %.1f, %s" \
      $name $slack $level [$net getName] $gain $text $input_slack \
      [expr {!$fits ? "out of bounds" : $gain < $needed ? "too little" : "taken"}]]
    if {!$fits} {
      break
    }
    if {$gain >= $needed} {
      set chosen $net
      break
    }
  }
  if {$chosen ne ""} {
    lappend late_moves [list $clock_iterm $chosen]
  }
}

# Hold ends that a move leaves short of hold_margin at FF get a buffer in
# front of their pin where setup has hold_reserve ps to spare, in up to three
# rounds, as the ECO round does for the ends its repair leaves; only the new
# cells are legalized.
set hold_buffer BUFx2_ASAP7_75t_L
set hold_reserve 60.0
proc mend_hold_ends {round} {
  global block hold_buffer hold_reserve hold_margin
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 100 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    if {[mend_inst_of $pin] ne "NULL" && [get_property $pin slack_max] > $hold_reserve} {
      lappend ends [get_full_name $pin]
    }
  }
  if {![llength $ends]} {
    return {}
  }
  set fixed_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend fixed_cells $inst
    }
  }
  global_route -start_incremental -allow_congestion
  set touched {}
  foreach end $ends {
    set iterm [$block findITerm $end]
    set net [$iterm getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $hold_buffer -load_pins [list $end] -buffer_name hold_end -net_name hold_end
    $net setDoNotTouch $kept
    lappend touched $net [$iterm getNet]
  }
  detailed_placement
  foreach inst $fixed_cells {
    $inst setPlacementStatus PLACED
  }
  puts "mend: hold round $round: [llength $ends] ends buffered: $ends"
  return $touched
}

if {[llength $late_moves]} {
  flow_trial_begin
  global_route -start_incremental -allow_congestion
  set nets {}
  foreach move $late_moves {
    lassign $move iterm to
    lappend nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $to
  }
  set result [mend_route late $nets]
  for {set round 1} {$round <= 3} {incr round} {
    set touched [mend_hold_ends $round]
    if {![llength $touched]} {
      break
    }
    set result [mend_route late_hold$round $touched]
  }
  set keep [mend_keep late $result $setup $hold 1]
  dict for {clock -} $latest {
    dict for {corner spread} [mend_latest_arrivals $clock 1] {
      puts [format "mend: late: the top's registers of %s within %.1f ps at %s" $clock $spread $corner]
      set keep [expr {$keep && $spread <= $late_skew_limit - $late_skew_margin}]
    }
  }
  puts "mend: late: [expr {$keep ? {kept} : {undone}}]"
  flow_trial_end $keep
  if {$keep} {
    lassign $result - - setup hold
  }
} else {
  puts "mend: late: no register to move"
}

# Load limits
#
# A driver over its capacitance limit on the extracted wires gets a buffer
# beside it, which then drives the net's wire: on the twelfth pass the AOI21
# that drives the enable of row 0's port-1 request slot gate carried 27.7 fF
# of wire (its limit is 23.04 fF) from the north band to the gate in the
# spine's mouth. The net keeps its wire and only the new short net is routed.
set load_buffer BUFx4f_ASAP7_75t_L

proc mend_load_drivers {} {
  sta::with_output_to_variable text {report_check_types -max_capacitance -violators -digits 3}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set drivers [mend_load_drivers]
if {[llength $drivers]} {
  flow_trial_begin
  set fixed_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend fixed_cells $inst
    }
  }
  global_route -start_incremental -allow_congestion
  set nets {}
  foreach name $drivers {
    set iterm [$block findITerm $name]
    set net [$iterm getNet]
    lassign [mend_xy $iterm] x y
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $load_buffer -net [get_nets [$net getName]] \
      -location [list [mend_um $x] [mend_um $y]] -buffer_name load_end -net_name load_end
    $net setDoNotTouch $kept
    lappend nets [$iterm getNet]
    puts "mend: loads: buffer after $name"
  }
  detailed_placement
  foreach inst $fixed_cells {
    $inst setPlacementStatus PLACED
  }
  set result [mend_route loads $nets]
  set left [mend_load_drivers]
  set keep [expr {[mend_keep loads $result $setup $hold] && ![llength $left]}]
  puts "mend: loads: [llength $left] drivers over their limit after, [expr {$keep ? {kept} : {undone}}]"
  flow_trial_end $keep
} else {
  puts "mend: loads: no driver over its capacitance limit"
}

filler_placement $platform_fill_cells
global_connect
check_placement

flow_save_stage 6_mend

extract_parasitics -for_timing
report_floorplan [flow_report_file 6_mend.txt]
report_vt [flow_report_file 6_mend.vt.txt]
report_stage_timing 6_mend
