# Picture of a stage from its DEF, in OpenROAD's viewer:
# openroad -gui flow/lib/picture.tcl, with FLOW_BUILD, FLOW_STAGE and FLOW_PICTURE set

source flow/lib/platform.tcl

foreach lef [platform_lefs] {
  read_lef $lef
}
read_def [file join $::env(FLOW_BUILD) $::env(FLOW_STAGE).def]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible false

# The offscreen viewer draws nothing until it has tried one image and been
# fitted, so a throwaway image goes first.
set picture [file normalize $::env(FLOW_PICTURE)]
save_image -width 400 $picture
gui::fit
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]
save_image -area $area -width 1000 $picture
exit
