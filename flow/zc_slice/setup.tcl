# Ossipee-ZC slice: names, sizes and margins of the layout

source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/macro_clock.tcl

set design zc_slice
set netlist [file join $flow_build synth.v]
set sdc constraints/zc_slice.sdc

# Size
#
# The core holds cells and SRAMs at 53% once placement, the clock tree and
# repair have grown the scan-mapped netlist by about 12%, and the hold
# buffers at the fast corner are in. The routed slice had 6,216 of them in
# 477 um2, the area of about 5,500 BUFx2, and most sit on scan shift paths.
set target_utilization 0.53
set growth 0.12
set hold_buffers 5500
set hold_buffer_cell BUFx2_ASAP7_75t_L

# The core width stays at that of the signed-off slice, because the top's
# spine, channels and tracks are placed from the slice's outline. A netlist
# whose area needs a core over 1% wider stops the floorplan instead.
set core_width_fixed 130.464

# Band along the spine-facing (east) edge in which the slice routes on M4 and
# below only, so that the top can route M5 to M7 over it. The top's global
# route set it at 50 um: at 30 um the busiest section beside the second row
# needed 97% of the free tracks of spine and bands together.
set band_width 50.0
set band_layers {M5 M6}

# SRAM columns, from the logic outwards, each listed north to south. The ROB
# payload SRAMs head the columns, beside the issue logic that the quad pins
# draw to the north; the depth banks fill the rest, beside the depth test and
# the memory pins to the south. The short column is the inner one, so the
# rows south of it run on into the logic and get taps.
set sram_columns {
  {rob0 bank0 bank1}
  {rob1 bank2 bank3 bank4}
  {rob2 bank5 bank6 bank7}
}
set sram_roles {
  bank fakeregfile_128x64
  rob fakeregfile_64x64
}
set sram_gap 4.0
set sram_stack_gap 1.08
set core_margin 0.54
set macro_halo 2.0
set tap_distance 25
set tap_row_min_width 14.0

# Pins on the east edge, north to south in data-flow order, clk at the middle.
# Patterns in a group keep their order; bits of a bus go up by index.
set pins_north {
  {quad_valid quad_ready quad_x* quad_y* quad_coverage* quad_tag* quad_depth*}
  {result_valid result_ready result_tag* result_mask*}
  {mem_req_valid mem_req_ready mem_req_write mem_req_id* mem_req_addr* mem_req_data*}
}
set pins_south {
  {mem_rsp_valid mem_rsp_credit mem_rsp_id* mem_rsp_data*}
  {bist_*}
  {rst busy test_mode scan_en scan_in* scan_out*}
  {ring_clk ring_rst ring_wake ring_in_valid ring_out_valid ring_in_data* ring_out_data*}
}
set pin_clock clk
set pin_layer M4
# Pins stand 0.134 um apart, snapped to M4 tracks (two or three tracks), so
# that the north groups fill their half of the edge. Spread this way, the
# top's registers beside them are a third less dense than at every second
# track.
set pin_pitch 0.134
set pin_group_gap 0.5
set pin_length 0.4

# Power grid: M1 and M2 rails, M5 straps, closer over the SRAMs where they
# meet the SRAMs' M4 supply, and M6 straps that are the slice's supply pins.
set pdn_strap_pitch 5.4
set pdn_sram_strap_pitch 1.62

# Scan: three chains on clk, one on ring_clk
set scan_enable scan_en
set scan_chains {
  clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]}}
  ring_clk {{scan_in[3] scan_out[3]}}
}
set scan_avoid_last {*_sync.stage\[0\]*}
set scan_band 5.4

# Placement: the density the placer aims at, the fan-out at which repair
# builds buffer trees (the scan enable), and the setup slack it aims to keep
# for the clock tree and routing.
set place_density 0.62
set place_port_buffer BUFx3_ASAP7_75t_L
set place_max_fanout 24
set place_setup_margin 0

# Clock trees: LVT buffers, a bound on skew, and the hold margin at FF that
# covers the 4 to 6 ps that the slice loses when the top is timed flat.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_max_skew 25
set cts_cluster_size 24
set cts_setup_margin 0
set cts_hold_margin 8

# Routing
set route_setup_margin 0
set route_iterations 64
