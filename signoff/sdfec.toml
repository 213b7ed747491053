include = "signoff/sdfec.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/sdfec.v"
def = "build/flow/final/sdfec.def"
gds = "build/flow/final/sdfec.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/sdfec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdfec_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each entering its domain through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode holds the synchronizer outputs inactive and the synchronizer flops shift as scan cells"
