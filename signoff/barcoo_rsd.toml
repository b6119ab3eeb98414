include = "signoff/barcoo_rsd.limits.toml"
design = "design.json"
patience = 4

# The AXI clock is the core clock divided by two, rising edges aligned
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/barcoo_rsd/1_synth.v"
odb = "build/barcoo_rsd/6_final.odb"
gds = "build/barcoo_rsd/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/barcoo_rsd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/barcoo_rsd.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[power]
workload = "test=workload"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the core_clk tree to the axi_clk tree"
