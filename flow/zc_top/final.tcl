# Final top database, DEF, netlist and parasitics, with the timing at each corner

source flow/zc_top/setup.tcl

top_read_corners
# From the mend stage after the ECO round and the fix stage, or from the
# routed database where make's TOP_ECO=0 leaves them out
if {[info exists ::env(FLOW_FINAL_FROM)]} {
  flow_load_stage $::env(FLOW_FINAL_FROM)
} else {
  flow_load_stage 6_mend
}
set ::clock_tree_built 1
top_read_constraints

global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

flow_save_stage final

set spef [file join $flow_build zc_top.spef]
set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
extract_parasitics -for_timing
write_spef $spef
read_spef -corner SS $spef
read_spef -corner FF $spef

report_floorplan [flow_report_file final.txt]
report_units [flow_report_file final.units.txt]
report_vt [flow_report_file final.vt.txt]
set text ""
foreach corner {SS FF} {
  append text [format "%s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps\n" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_write [flow_report_file final.corners.txt] $text
report_stage_timing final
sta::with_output_to_variable skew {report_clock_skew; report_clock_skew -hold}
report_write [flow_report_file final.clock.txt] $skew
