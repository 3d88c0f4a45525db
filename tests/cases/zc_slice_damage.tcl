# A placed slice with one SRAM moved onto another, one cell off its supply
# and one scan flop out of its chain, for the CI check's own test: writes
# FLOW_DAMAGED/3_place.odb

source flow/lib/setup.tcl

flow_read_views SS
flow_load_stage 3_place
set block [ord::get_db_block]

set srams [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
set moved [$block findInst [lindex $srams 0]]
set target [$block findInst [lindex $srams 1]]
$moved setPlacementStatus PLACED
$moved setLocation {*}[$target getLocation]

foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    [$inst findITerm SI] disconnect
    break
  }
}

file mkdir $::env(FLOW_DAMAGED)
write_db [file join $::env(FLOW_DAMAGED) 3_place.odb]
