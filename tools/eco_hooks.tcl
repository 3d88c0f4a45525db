# ECO-stage hooks that use laypnr's own commands, sourced by
# flow/zc_top/eco.tcl

# flow_repair_routed: setup, hold and the slew and load limits repaired on
# extracted wires through laypnr's repair_routed_timing, which routes and
# extracts again after each round and takes back a round that loses. rules
# is the extraction rules file.

proc flow_repair_routed {rules hold_margin iterations} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_end_iter $iterations]
}

# flow_finish_route: the markers that the detailed router left, mended
# through laypnr's finish_route, which returns the count left.

proc flow_finish_route {} {
  return [finish_route]
}
