include = "signoff/zc_top.limits.toml"
design = "designs/zc_top.json"

[files]
synth = "build/zc_top/synth.v"
def = "build/zc_top/final.def"
gds = "build/zc_top/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/zc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zc_top_shift.sdc"]

# SRAMs inside the slices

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

# Hardened slice

[[macro]]
name = "zc_slice"
lef = "build/zc_slice/zc_slice.lef"
gds = "build/zc_slice/final.gds"
lib = { slow = "build/zc_slice/zc_slice_SS.lib", typical = "build/zc_slice/zc_slice_TT.lib", fast = "build/zc_slice/zc_slice_FF.lib" }
model = [
  "rtl/zc_pkg.sv",
  "rtl/zc_sram_128x64.sv",
  "rtl/zc_sram_64x64.sv",
  "rtl/zc_clock_gate.sv",
  "rtl/zc_sync.sv",
  "rtl/zs_first_one.sv",
  "rtl/zs_round_robin.sv",
  "rtl/zs_queue.sv",
  "rtl/zs_bist_collar.sv",
  "rtl/zs_ingress.sv",
  "rtl/zs_group.sv",
  "rtl/zs_rob.sv",
  "rtl/zs_tags.sv",
  "rtl/zs_issue.sv",
  "rtl/zs_depth_test.sv",
  "rtl/zs_depth_store.sv",
  "rtl/zs_miss.sv",
  "rtl/zs_ring_node.sv",
  "rtl/zc_slice.sv",
]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Crossings

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized once at the top"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the pins drive the resets directly while scan shifts"

# Power and IR

[power]
workload = "test=peak"
