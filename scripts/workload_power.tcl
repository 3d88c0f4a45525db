# Power of one workload on the slice netlist at the typical corner, from its activity dump
#
#   POWER_NETLIST POWER_SPEF POWER_VCD POWER_SCOPE POWER_REPORT POWER_CLOCK_REPORT \
#     sta -exit scripts/workload_power.tcl
#
# Run from the project's root. The reports go to POWER_REPORT (groups) and
# POWER_CLOCK_REPORT (each cell of the clock network) as JSON, the activity
# annotation to the log.

if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source flow/lib/platform.tcl

foreach name {POWER_NETLIST POWER_SPEF POWER_VCD POWER_SCOPE POWER_REPORT POWER_CLOCK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "POWER ERROR: $name is not set"
    exit 1
  }
}
foreach name {POWER_NETLIST POWER_SPEF POWER_VCD} {
  if {![file isfile $::env($name)]} {
    puts "POWER ERROR: no file $::env($name)"
    exit 1
  }
}

# Views and netlist
foreach library [platform_libs TT] {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design zc_slice

# Drivers and loads of the slice constraints, without their clocks
#
# OpenSTA gives every pin of a defined clock's ungated network that clock's
# full rate, whatever the dump says, so the slice's clock tree would count as
# running while the top's root gate holds it stopped. The session therefore
# takes only the units, drivers and loads from the constraints, and a virtual
# clock at the core period, which sets the default activity of the pins that
# the dump leaves out (the annotation below counts them).
set stream [open constraints/zc_slice.sdc]
set taken {}
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {[regexp {^(set_cmd_units|set_driving_cell|set_load) } $line -> command]} {
    eval $line
    lappend taken $command
  }
}
close $stream
foreach command {set_cmd_units set_driving_cell set_load} {
  if {$command ni $taken} {
    puts "POWER ERROR: no $command in constraints/zc_slice.sdc"
    exit 1
  }
}
create_clock -name power_reference -period 888

read_spef $::env(POWER_SPEF)

# Activity of the workload's window
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

report_power -digits 5
report_power -format json -digits 5 > $::env(POWER_REPORT)

# Without clocks the tree's buffers count as combinational, so the cells of
# the clock network (buffers, inverters and gates from the clock ports to
# the registers) get a report of their own.
proc clock_network {ports} {
  set found [dict create]
  set nets [get_nets $ports]
  while {[llength $nets]} {
    set next {}
    foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set cell [get_lib_cells -of_objects $inst]
      set repeater [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
      set gate [expr {[string match ICG* [get_name $cell]] && [get_property $pin lib_pin_name] eq "CLK"}]
      if {[dict exists $found $name] || !($repeater || $gate)} {
        continue
      }
      dict set found $name $inst
      lappend next {*}[get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    }
    set nets $next
  }
  dict values $found
}
set clock_cells [clock_network {clk ring_clk}]
puts "clock network: [llength $clock_cells] cells"
report_power -instances $clock_cells -format json -digits 6 > $::env(POWER_CLOCK_REPORT)
puts "POWER DONE"
