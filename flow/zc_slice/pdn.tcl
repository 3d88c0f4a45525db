# Slice power grid, the band's routing blockages and the abstract

source flow/zc_slice/setup.tcl
source flow/lib/abstract.tcl

flow_read_views SS
flow_load_stage 2_1_floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid. The M6 straps are the slice's supply pins, which the
# top's grid reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: M5 straps of their own, closer than the core's, cross the M4
# supply bars and meet the M6 straps. With the core's pitch alone one strap
# of each rail crossed an SRAM and carried all its current, which dropped
# 0.94% at peak against the slice's 0.8%.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_.*} -halo {0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_sram_strap_pitch -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Band along the spine-facing edge: the slice's signals keep to M4 and below
set die [$block getDieArea]
set core [$block getCoreArea]
set band_left [expr {[$core xMax] - [flow_dbu $band_width]}]
foreach layer $band_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] $band_left [$die yMin] [$die xMax] [$die yMax]
}

# The pins' strip on M4 holds the pins alone, since the abstract leaves it
# open for the top to reach them. Every track between the pins is blocked by
# a wire-wide obstruction, which keeps the plain spacing from the pins. One
# block over the whole gap needed the wide spacing and left the tracks next
# to the pins free, and the router then ran slice wires there.
set m4 [$tech findLayer $pin_layer]
set m4_width [$m4 getWidth]
set m4_spacing [$m4 getSpacing]
set strip_left [expr {[$die xMax] - [flow_dbu $pin_length]}]
set pin_boxes [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  list [$pin yMin] [$pin yMax]
}]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step
set strip_blocks 0
for {set track 0} {$track < $track_count} {incr track} {
  set bottom [expr {$track_origin + $track * $track_step - $m4_width / 2}]
  set top [expr {$bottom + $m4_width}]
  if {$bottom < [$die yMin] || $top > [$die yMax]} continue
  set clear 1
  foreach box $pin_boxes {
    if {$bottom < [lindex $box 1] + $m4_spacing && $top > [lindex $box 0] - $m4_spacing} {
      set clear 0
      break
    }
  }
  if {$clear} {
    odb::dbObstruction_create $block $m4 $strip_left $bottom [$die xMax] $top
    incr strip_blocks
  }
}
puts "pin strip: $strip_blocks $pin_layer tracks blocked beside [llength $pin_boxes] pins"

report_floorplan [flow_report_file 2_2_pdn.txt]
flow_save_stage 2_2_pdn

# The top routes M5 and M6 over the band, so the abstract leaves them open there.
abstract_write [file join $flow_build zc_slice.lef] M6 M6 \
  [list [flow_microns $band_left] 0 [flow_microns [$die xMax]] [flow_microns [$die yMax]]] \
  $band_layers $pin_length
