include = "signoff/zc_slice.limits.toml"
design = "designs/zc_slice.json"

[files]
synth = "build/zc_slice/synth.v"
def = "build/zc_slice/final.def"
gds = "build/zc_slice/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/zc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zc_slice_shift.sdc"]

# Port budgets
#
# Every slice port is registered just inside the slice edge, and the register
# on the top side of each link is the row stage of the distributor or the
# crossbar. A boundary path therefore runs from one register to the other in
# one cycle, and we split that cycle between the two levels. The top's side
# (its register, the spine wire and the pin) gets 40% of the 0.888 ns period
# in each direction:
#
#   0.40 x 0.888 ns = 0.355 ns outside the slice
#   0.888 - 0.355   = 0.533 ns inside, from the pin to the edge register
#                     (or back), before the 27 ps setup uncertainty
#
# The ring hop is one register on each side as well, on the 5.0 ns ring clock,
# so the same 40% gives 2.0 ns, which equals the top's own ring budget. Scan
# shift keeps the top's 40% of the 10 ns shift clock.

[[timing.port]]
name = ["quad_*", "result_*", "mem_*", "bist_*", "busy", "rst"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# same drive and load as the top's ports, since each slice pin is driven by
# and drives a top-level register across the spine
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

# SRAMs

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["sim/fakeregfile_64x64.sv"]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Structure

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is in the slice's fixed port list, but the slice has no reset synchronizer to bypass and its clock gates take scan_en as their test enable, so nothing inside reads it"

# Crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_ring_node.drop_ack"]
reason = "request of the configuration handshake and the acknowledge of a dropped-response flag, ring_clk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ack", "u_ring_node.want", "u_ring_node.refused", "u_ring_node.flush_done", "u_ring_node.core_busy", "u_ring_node.drop_flag"]
reason = "acknowledge of the configuration handshake, the core's request for a copy and its status bits, clk to ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_cfg", "u_ring_node.hold_flush"]
reason = "holding register, loaded only while request and acknowledge are both low and read by the core only once it sees the synchronized request"

# Power and IR

[power]
workload = "test=peak"
