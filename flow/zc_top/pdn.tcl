# Top power grid: M1 to M6 over the standard cells, M7 to M9 over the whole die

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard-cell rows and the spine
define_pdn_grid -name top -voltage_domains Core -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5

# M7 pairs feed the slices' M6 straps from M8. One pair stands on the spine's
# centre line, so the spine's vertical buses pass either side of its via
# stacks.
set m7_pitch 10.8
set m7_offset [expr {fmod($spine_center - 0.3 - 0.544, $m7_pitch)}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.6 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0

# M9 straps 25 um apart, so each rail repeats at the 50 um bump pitch
set bump_pitch 50.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] -pitch $bump_pitch \
  -offset [expr {$bump_pitch / 4 - 0.8}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V7 arrays at the default pitch break the cut spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 straps join the M7 pairs that cross them
define_pdn_grid -name slice -voltage_domains Core -macro -cells zc_slice -halo 1.0
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

pdngen

# Bumps for drop analysis: one for each rail every 50 um along its M9 straps
set sources [open [flow_report_file power_sources.toml] w]
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      set x [flow_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      set y1 [flow_microns [$wire yMax]]
      set first [expr {$net eq "VDD" ? $bump_pitch / 2 : $bump_pitch}]
      for {set y $first} {$y < $y1 - 1} {set y [expr {$y + $bump_pitch}]} {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
