# Liberty view of a hardened block at one corner, written in a session of its
# own: with several corners loaded, every view would get the slow corner's
# clock-to-output.
#
# Environment: FLOW_BUILD, FLOW_THREADS, FLOW_VIEW_STAGE, FLOW_VIEW_SDC,
# FLOW_CORNER, FLOW_VIEW_FILE. The constraints are read without their port
# drivers, which the model would otherwise count into every arc.

source flow/lib/setup.tcl

set corner $::env(FLOW_CORNER)
flow_read_views $corner
flow_load_stage $::env(FLOW_VIEW_STAGE)
set ::clock_tree_built 1
set ::sdc_no_drivers 1
read_sdc $::env(FLOW_VIEW_SDC)
flow_set_wires_and_cells

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
}

set block [[ord::get_db_block] getName]
write_timing_model -library_name ${block}_$corner $::env(FLOW_VIEW_FILE)
puts "timing view: $::env(FLOW_VIEW_FILE) from $::env(FLOW_VIEW_STAGE), [expr {$routed ? {extracted} : {estimated}}] wires"
