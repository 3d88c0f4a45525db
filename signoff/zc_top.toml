include = "signoff/zc_top.limits.toml"
design = "designs/zc_top.json"

# The top is the largest design here; every tool gets three times its usual time.
patience = 3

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
#
# The reset bypass is live only in test mode, so the functional mode judges
# the synchronizers and the shift mode has an entry of its own.

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage"]
modes = ["func"]
reason = "asynchronous core reset pin, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.stage"]
modes = ["func"]
reason = "asynchronous ring reset pin, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the pins drive the resets directly while scan shifts"

[[crossing]]
scheme = "synchroniser"
from = ["top_busy", "u_mbist.done", "u_mbist.refused", "u_mbist.running", "u_mbist.start_ack"]
reason = "BIST handshake and status and the top's busy flag, clk to the ring root on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_root.enable", "u_ring_root.request", "u_ring_root.wake_ring", "u_slice_*.ring_wake"]
reason = "global enable, BIST request and the wake requests of the ring root and of each slice, ring_clk to clk"

[[crossing]]
scheme = "qualified"
from = ["bist_fail_row"]
reason = "the slices' sticky fail flags as the top registers them, clocked only in reset and while BIST runs, and read by the ring root only while the synchronized done is set"

# Power and IR

[power]
workload = "test=peak"
# Bumps at 50 um for each rail on the M9 straps, as flow/zc_top/pdn.tcl
# writes them to reports/power_sources.toml for the floorplan of flow 6920040
sources.VDD = [["M9", 236.700, 25.000], ["M9", 236.700, 75.000], ["M9", 236.700, 125.000], ["M9", 236.700, 175.000], ["M9", 236.700, 225.000], ["M9", 236.700, 275.000], ["M9", 236.700, 325.000], ["M9", 236.700, 375.000], ["M9", 236.700, 425.000], ["M9", 236.700, 475.000], ["M9", 236.700, 525.000], ["M9", 236.700, 575.000], ["M9", 236.700, 625.000], ["M9", 236.700, 675.000], ["M9", 186.700, 25.000], ["M9", 186.700, 75.000], ["M9", 186.700, 125.000], ["M9", 186.700, 175.000], ["M9", 186.700, 225.000], ["M9", 186.700, 275.000], ["M9", 186.700, 325.000], ["M9", 186.700, 375.000], ["M9", 186.700, 425.000], ["M9", 186.700, 475.000], ["M9", 186.700, 525.000], ["M9", 186.700, 575.000], ["M9", 186.700, 625.000], ["M9", 186.700, 675.000], ["M9", 136.700, 25.000], ["M9", 136.700, 75.000], ["M9", 136.700, 125.000], ["M9", 136.700, 175.000], ["M9", 136.700, 225.000], ["M9", 136.700, 275.000], ["M9", 136.700, 325.000], ["M9", 136.700, 375.000], ["M9", 136.700, 425.000], ["M9", 136.700, 475.000], ["M9", 136.700, 525.000], ["M9", 136.700, 575.000], ["M9", 136.700, 625.000], ["M9", 136.700, 675.000], ["M9", 86.700, 25.000], ["M9", 86.700, 75.000], ["M9", 86.700, 125.000], ["M9", 86.700, 175.000], ["M9", 86.700, 225.000], ["M9", 86.700, 275.000], ["M9", 86.700, 325.000], ["M9", 86.700, 375.000], ["M9", 86.700, 425.000], ["M9", 86.700, 475.000], ["M9", 86.700, 525.000], ["M9", 86.700, 575.000], ["M9", 86.700, 625.000], ["M9", 86.700, 675.000], ["M9", 36.700, 25.000], ["M9", 36.700, 75.000], ["M9", 36.700, 125.000], ["M9", 36.700, 175.000], ["M9", 36.700, 225.000], ["M9", 36.700, 275.000], ["M9", 36.700, 325.000], ["M9", 36.700, 375.000], ["M9", 36.700, 425.000], ["M9", 36.700, 475.000], ["M9", 36.700, 525.000], ["M9", 36.700, 575.000], ["M9", 36.700, 625.000], ["M9", 36.700, 675.000]]
sources.VSS = [["M9", 261.700, 50.000], ["M9", 261.700, 100.000], ["M9", 261.700, 150.000], ["M9", 261.700, 200.000], ["M9", 261.700, 250.000], ["M9", 261.700, 300.000], ["M9", 261.700, 350.000], ["M9", 261.700, 400.000], ["M9", 261.700, 450.000], ["M9", 261.700, 500.000], ["M9", 261.700, 550.000], ["M9", 261.700, 600.000], ["M9", 261.700, 650.000], ["M9", 211.700, 50.000], ["M9", 211.700, 100.000], ["M9", 211.700, 150.000], ["M9", 211.700, 200.000], ["M9", 211.700, 250.000], ["M9", 211.700, 300.000], ["M9", 211.700, 350.000], ["M9", 211.700, 400.000], ["M9", 211.700, 450.000], ["M9", 211.700, 500.000], ["M9", 211.700, 550.000], ["M9", 211.700, 600.000], ["M9", 211.700, 650.000], ["M9", 161.700, 50.000], ["M9", 161.700, 100.000], ["M9", 161.700, 150.000], ["M9", 161.700, 200.000], ["M9", 161.700, 250.000], ["M9", 161.700, 300.000], ["M9", 161.700, 350.000], ["M9", 161.700, 400.000], ["M9", 161.700, 450.000], ["M9", 161.700, 500.000], ["M9", 161.700, 550.000], ["M9", 161.700, 600.000], ["M9", 161.700, 650.000], ["M9", 111.700, 50.000], ["M9", 111.700, 100.000], ["M9", 111.700, 150.000], ["M9", 111.700, 200.000], ["M9", 111.700, 250.000], ["M9", 111.700, 300.000], ["M9", 111.700, 350.000], ["M9", 111.700, 400.000], ["M9", 111.700, 450.000], ["M9", 111.700, 500.000], ["M9", 111.700, 550.000], ["M9", 111.700, 600.000], ["M9", 111.700, 650.000], ["M9", 61.700, 50.000], ["M9", 61.700, 100.000], ["M9", 61.700, 150.000], ["M9", 61.700, 200.000], ["M9", 61.700, 250.000], ["M9", 61.700, 300.000], ["M9", 61.700, 350.000], ["M9", 61.700, 400.000], ["M9", 61.700, 450.000], ["M9", 61.700, 500.000], ["M9", 61.700, 550.000], ["M9", 61.700, 600.000], ["M9", 61.700, 650.000], ["M9", 11.700, 50.000], ["M9", 11.700, 100.000], ["M9", 11.700, 150.000], ["M9", 11.700, 200.000], ["M9", 11.700, 250.000], ["M9", 11.700, 300.000], ["M9", 11.700, 350.000], ["M9", 11.700, 400.000], ["M9", 11.700, 450.000], ["M9", 11.700, 500.000], ["M9", 11.700, 550.000], ["M9", 11.700, 600.000], ["M9", 11.700, 650.000]]
