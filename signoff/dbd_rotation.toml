include = "signoff/dbd.limits.toml"
design = "build/dbd_rotation/design.json"
related_clocks = [["clk_core", "clk_reg"]]

# Release 1.4 mends the template rotation, so the design, its bench and the
# synthesized netlist are those of the release 1.4 copy.
[files]
synth = "build/dbd_rotation/1_synth.v"
odb = "build/dbd_rotation/6_rotation.odb"
gds = "build/dbd_rotation/6_rotation.gds"

[[corner]]
name = "SS"
rcx = "build/dbd_eco/kit/platform/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/dbd_eco/kit/platform/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/dbd_eco/kit/platform/rcx_patterns.rules"

# The edit copies the resynthesized cones of the twelve changed registers
# and sweeps the old cones' cells that nothing reads any more, as the
# release 1.1 edit does. No register, port or clock-tree cell changes.
[frozen]
start = "build/dbd_spare/6_spare.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.4 changes the template rotation of the ingest by new cones for the six counter and six template registers, so every port, pin and clock-tree cell of release 1.3 is kept, and every cell place but those of the old cones' cells that nothing reads after the edit, which are removed; logic is not kept, because the edit changes the function of twelve registers, which equiv proves against the resynthesized netlist instead"

[[mode]]
name = "func"
sdc = ["flow/constraints/dbd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dbd_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the 16 chains and the test_mode gates on scan_out are added after placement"

[[allow]]
what = "constant_output"
names = ["vrd_seg_data[0]", "vrd_seg_data[1]", "vrd_seg_data[2]", "vrd_seg_data[3]"]
reason = "bits 3:0 of the segment verdict are 0 by the specification's format"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the register port is word-addressed and ignores the low two address bits, as the interface states"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized by two flops in its own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift the second synchronizer stage takes its scan input, so the first stage feeds no captured flop"

[power]
# Feed points at both ends of each M9 strap on the block edge, as printed by
# scripts/power_sources.tcl from the power-grid database. They follow the outline,
# so they are printed again whenever the outline changes.
sources.VDD = [
  ["M9", 7.560, 0.600],
  ["M9", 7.560, 127.920],
  ["M9", 12.960, 0.600],
  ["M9", 12.960, 127.920],
  ["M9", 18.360, 0.600],
  ["M9", 18.360, 127.920],
  ["M9", 23.760, 0.600],
  ["M9", 23.760, 127.920],
  ["M9", 29.160, 0.600],
  ["M9", 29.160, 127.920],
  ["M9", 34.560, 0.600],
  ["M9", 34.560, 127.920],
  ["M9", 39.960, 0.600],
  ["M9", 39.960, 127.920],
  ["M9", 45.360, 0.600],
  ["M9", 45.360, 127.920],
  ["M9", 50.760, 0.600],
  ["M9", 50.760, 127.920],
  ["M9", 56.160, 0.600],
  ["M9", 56.160, 127.920],
  ["M9", 61.560, 0.600],
  ["M9", 61.560, 127.920],
  ["M9", 66.960, 0.600],
  ["M9", 66.960, 127.920],
  ["M9", 72.360, 0.600],
  ["M9", 72.360, 127.920],
  ["M9", 77.760, 0.600],
  ["M9", 77.760, 127.920],
  ["M9", 83.160, 0.600],
  ["M9", 83.160, 127.920],
  ["M9", 88.560, 0.600],
  ["M9", 88.560, 127.920],
  ["M9", 93.960, 0.600],
  ["M9", 93.960, 127.920],
  ["M9", 99.360, 0.600],
  ["M9", 99.360, 127.920],
  ["M9", 104.760, 0.600],
  ["M9", 104.760, 127.920],
  ["M9", 110.160, 0.600],
  ["M9", 110.160, 127.920],
  ["M9", 115.560, 0.600],
  ["M9", 115.560, 127.920],
  ["M9", 120.960, 0.600],
  ["M9", 120.960, 127.920],
  ["M9", 126.360, 0.600],
  ["M9", 126.360, 127.920],
  ["M9", 131.760, 0.600],
  ["M9", 131.760, 127.920],
  ["M9", 137.160, 0.600],
  ["M9", 137.160, 127.920],
  ["M9", 142.560, 0.600],
  ["M9", 142.560, 127.920],
  ["M9", 147.960, 0.600],
  ["M9", 147.960, 127.920],
  ["M9", 153.360, 0.600],
  ["M9", 153.360, 127.920],
  ["M9", 158.760, 0.600],
  ["M9", 158.760, 127.920],
  ["M9", 164.160, 0.600],
  ["M9", 164.160, 127.920],
  ["M9", 169.560, 0.600],
  ["M9", 169.560, 127.920],
  ["M9", 174.960, 0.600],
  ["M9", 174.960, 127.920],
  ["M9", 180.360, 0.600],
  ["M9", 180.360, 127.920],
  ["M9", 185.760, 0.600],
  ["M9", 185.760, 127.920],
]
sources.VSS = [
  ["M9", 4.860, 0.600],
  ["M9", 4.860, 127.920],
  ["M9", 10.260, 0.600],
  ["M9", 10.260, 127.920],
  ["M9", 15.660, 0.600],
  ["M9", 15.660, 127.920],
  ["M9", 21.060, 0.600],
  ["M9", 21.060, 127.920],
  ["M9", 26.460, 0.600],
  ["M9", 26.460, 127.920],
  ["M9", 31.860, 0.600],
  ["M9", 31.860, 127.920],
  ["M9", 37.260, 0.600],
  ["M9", 37.260, 127.920],
  ["M9", 42.660, 0.600],
  ["M9", 42.660, 127.920],
  ["M9", 48.060, 0.600],
  ["M9", 48.060, 127.920],
  ["M9", 53.460, 0.600],
  ["M9", 53.460, 127.920],
  ["M9", 58.860, 0.600],
  ["M9", 58.860, 127.920],
  ["M9", 64.260, 0.600],
  ["M9", 64.260, 127.920],
  ["M9", 69.660, 0.600],
  ["M9", 69.660, 127.920],
  ["M9", 75.060, 0.600],
  ["M9", 75.060, 127.920],
  ["M9", 80.460, 0.600],
  ["M9", 80.460, 127.920],
  ["M9", 85.860, 0.600],
  ["M9", 85.860, 127.920],
  ["M9", 91.260, 0.600],
  ["M9", 91.260, 127.920],
  ["M9", 96.660, 0.600],
  ["M9", 96.660, 127.920],
  ["M9", 102.060, 0.600],
  ["M9", 102.060, 127.920],
  ["M9", 107.460, 0.600],
  ["M9", 107.460, 127.920],
  ["M9", 112.860, 0.600],
  ["M9", 112.860, 127.920],
  ["M9", 118.260, 0.600],
  ["M9", 118.260, 127.920],
  ["M9", 123.660, 0.600],
  ["M9", 123.660, 127.920],
  ["M9", 129.060, 0.600],
  ["M9", 129.060, 127.920],
  ["M9", 134.460, 0.600],
  ["M9", 134.460, 127.920],
  ["M9", 139.860, 0.600],
  ["M9", 139.860, 127.920],
  ["M9", 145.260, 0.600],
  ["M9", 145.260, 127.920],
  ["M9", 150.660, 0.600],
  ["M9", 150.660, 127.920],
  ["M9", 156.060, 0.600],
  ["M9", 156.060, 127.920],
  ["M9", 161.460, 0.600],
  ["M9", 161.460, 127.920],
  ["M9", 166.860, 0.600],
  ["M9", 166.860, 127.920],
  ["M9", 172.260, 0.600],
  ["M9", 172.260, 127.920],
  ["M9", 177.660, 0.600],
  ["M9", 177.660, 127.920],
  ["M9", 183.060, 0.600],
  ["M9", 183.060, 127.920],
  ["M9", 188.460, 0.600],
  ["M9", 188.460, 127.920],
]
