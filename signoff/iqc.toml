include = "signoff/iqc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/iqc.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/iqc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after the first placement"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock domain to the next"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n", "fb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by its own three-flop synchronizer in every domain it clears"
