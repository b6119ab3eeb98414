# Full-rate derivative: the same RTL with two key-equation engines, built
# by make DESIGN=barcoo_rsd_x2 into build/barcoo_rsd_x2
include = "signoff/barcoo_rsd_x2.limits.toml"
design = "designs/barcoo_rsd_x2.json"
patience = 4

# The AXI clock is the core clock divided by two, rising edges aligned
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/barcoo_rsd_x2/1_synth.v"
odb = "build/barcoo_rsd_x2/6_final.odb"
gds = "build/barcoo_rsd_x2/6_final.gds"

# Hand-off views: the committed abstract and timing models must equal the
# ones that make views builds from the final layout
[[rebuilt]]
committed = "views/barcoo_rsd_x2.lef"
built = "build/barcoo_rsd_x2/views/barcoo_rsd.lef"

[[rebuilt]]
committed = "views/barcoo_rsd_x2_SS.lib"
built = "build/barcoo_rsd_x2/views/barcoo_rsd_SS.lib"

[[rebuilt]]
committed = "views/barcoo_rsd_x2_FF.lib"
built = "build/barcoo_rsd_x2/views/barcoo_rsd_FF.lib"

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

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the registers are 32-bit words at byte addresses, so address bits 1 to 0 are ignored"

[[allow]]
what = "unread_input"
names = ["axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable field lies above bit 4, so only the lowest byte lane and its strobe are read"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the block answers only OKAY and SLVERR, whose low response bit is 0"
