# Slice floorplan: size, SRAM columns, pins, rows and taps, then the scan swap

source flow/zc_slice/setup.tcl

flow_read_views SS
read_verilog $netlist
link_design $design
flow_read_constraints $sdc
flow_set_wires_and_cells

set block [ord::get_db_block]
set db [ord::get_db]

# Area of the scan-mapped netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set hold_master [$db findMaster $hold_buffer_cell]
set hold_area [expr {$hold_buffers * [flow_microns [$hold_master getWidth]] * [flow_microns [$hold_master getHeight]]}]
set placed_area [expr {$cell_area * (1 + $growth) + $hold_area + $macro_area}]
set core_area [expr {$placed_area / $target_utilization}]

# SRAMs by role: each role's instances in name order
set srams [dict create]
dict for {role master} $sram_roles {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set index 0
  foreach item [lsort -dictionary -index 0 $found] {
    dict set srams $role$index [lindex $item 1]
    incr index
  }
}
set placed_roles [concat {*}$sram_columns]
if {[dict size $srams] != [llength $placed_roles]} {
  error "floorplan: [dict size $srams] SRAMs in the netlist, [llength $placed_roles] in the columns"
}

# Height: the tallest column and a row to spare; width: fixed, and at least
# what the area needs
set site_master [flow_site $platform_site]
set row [flow_microns [$site_master getHeight]]
set site [flow_microns [$site_master getWidth]]
set column_height 0.0
foreach column $sram_columns {
  set height [expr {([llength $column] - 1) * $sram_stack_gap}]
  foreach role $column {
    set height [expr {$height + [flow_microns [[[dict get $srams $role] getMaster] getHeight]]}]
  }
  set column_height [expr {max($column_height, $height)}]
}
set core_height [expr {ceil(($column_height + $row) / (2 * $row)) * 2 * $row}]
set core_width [expr {ceil($core_area / $core_height / $site) * $site}]
# The growth and hold-buffer terms are estimates, which put the routed slice
# at 52.5% where they aimed at 53%, so the fixed width may fall 1% short of
# the estimate.
if {$core_width > 1.01 * $core_width_fixed} {
  error [format "floorplan: the cells need a core %.3f um wide, over the fixed %.3f um" $core_width $core_width_fixed]
}
puts [format "floorplan: the area asks for a core %.3f um wide, fixed at %.3f um" $core_width $core_width_fixed]
set core_width $core_width_fixed

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $platform_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source [file join $platform_dir openRoad make_tracks.tcl]

puts [format "floorplan: cells %.0f um2 (scan-mapped), SRAMs %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

# SRAM columns, the outer one against the west edge of the core. Each macro
# is mirrored so that its M4 pins face the spine, and the gap on its pin side
# carries their wires up to M5 and M6. A macro's lower edge sits on the M4
# pitch, which puts its pins on tracks. Its west edge is set so that an M5
# track runs 1 nm inside the pins' outer edge: the router's via onto a pin
# then keeps its M4 pad on the pin, clear of the SRAM's obstruction and of
# its M4 supply bars, which end 24 nm from the pins.
set m4 [[ord::get_db_tech] findLayer $pin_layer]
set m4_pitch [flow_microns [$m4 getPitch]]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_step
set m5_origin [flow_microns $m5_origin]
set m5_step [flow_microns $m5_step]
set sram_width [flow_microns [[[dict get $srams bank0] getMaster] getWidth]]
set column_pitch [expr {ceil(($sram_width + $sram_gap) / $m5_step) * $m5_step}]
set phase [expr {$m5_origin - $sram_width + 0.001}]
set outer_x [expr {$phase + ceil(($core_margin - $phase) / $m5_step) * $m5_step}]
set columns [llength $sram_columns]
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$outer_x + ($columns - 1 - $column) * $column_pitch}]
  set y $core_top
  foreach role [lindex $sram_columns $column] {
    set inst [dict get $srams $role]
    set height [flow_microns [[$inst getMaster] getHeight]]
    set y [expr {floor(($y - $height) / $m4_pitch) * $m4_pitch}]
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation MY -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y - $sram_stack_gap}]
  }
}

# Rows and taps. Rows keep the width of a column gap away from the SRAMs'
# sides, so the inner column's pin side has its routing gap too, and row
# pieces narrower than the tap rule needs (the gaps between columns) are
# dropped.
tapcell -distance $tap_distance -tapcell_master $platform_tap_cell -endcap_master $platform_tap_cell \
  -halo_width_x $sram_gap -halo_width_y $macro_halo -row_min_width $tap_row_min_width

# Pins
#
# On M4 tracks at the east edge, with a gap between groups; clk sits at the middle of the edge, the north groups run up from
# it and the south groups down.
set pin_x [expr {$die_width - $pin_length / 2}]
set middle [expr {$die_height / 2}]

# The nearest track of the pin layer, from the block's track grid
proc slice_track {y} {
  set layer [[ord::get_db_tech] findLayer $::pin_layer]
  lassign [[[ord::get_db_block] findTrackGrid $layer] getGridPatternY 0] origin count step
  set origin [flow_microns $origin]
  set step [flow_microns $step]
  expr {$origin + round(($y - $origin) / $step) * $step}
}

proc slice_group_ports {group} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $group {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
        lappend matched $name
      }
    }
    if {![llength $matched]} {
      error "floorplan: pin pattern $pattern matches no port"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

set placed_pins [list $pin_clock]
place_pin -pin_name $pin_clock -layer $pin_layer -location [list $pin_x [slice_track $middle]] \
  -pin_size [list $pin_length [flow_microns [$m4 getWidth]]]

set y [expr {$middle + $pin_group_gap}]
foreach group [lreverse $pins_north] {
  foreach name [lreverse [slice_group_ports $group]] {
    place_pin -pin_name $name -layer $pin_layer -location [list $pin_x [slice_track $y]] \
      -pin_size [list $pin_length [flow_microns [$m4 getWidth]]]
    lappend placed_pins $name
    set y [expr {$y + $pin_pitch}]
  }
  set y [expr {$y + $pin_group_gap}]
}
set north_end $y

set y [expr {$middle - $pin_group_gap}]
foreach group $pins_south {
  foreach name [slice_group_ports $group] {
    place_pin -pin_name $name -layer $pin_layer -location [list $pin_x [slice_track $y]] \
      -pin_size [list $pin_length [flow_microns [$m4 getWidth]]]
    lappend placed_pins $name
    set y [expr {$y - $pin_pitch}]
  }
  set y [expr {$y - $pin_group_gap}]
}
set south_end $y

if {$north_end > $die_height - 1.0 || $south_end < 1.0} {
  error "floorplan: pins run from $south_end to $north_end um, past the edge"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $placed_pins [$bterm getName]] < 0} {
    error "floorplan: port [$bterm getName] is in no pin group"
  }
}

# Scan flops in place of the plain ones, and the clock gates' test enables
set swapped [scan_swap_flops $scan_enable]
set gates [scan_connect_gate_enables $scan_enable]
puts "floorplan: $swapped flops swapped for scan flops, $gates clock-gate test enables joined to $scan_enable"

report_floorplan [flow_report_file 2_1_floorplan.txt]
flow_save_stage 2_1_floorplan
