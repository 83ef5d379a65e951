include = "signoff/dbd.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_reg"]]

[files]
synth = "build/dbd/1_synth.v"
odb = "build/dbd/6_final.odb"
gds = "build/dbd/6_final.gds"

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
