# Outrigger-MCE, the whole block
include = "signoff/outrigger.limits.toml"
design = "design.json"

# aclk is divided from clk outside the block and arrives in phase with it.
related_clocks = [["clk", "aclk"]]

# SRAM macros from the kit, with our own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Reset synchronisers
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "each reset pin enters a two-flop synchroniser of its own domain, which asserts at once and releases on the second edge"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the scan muxes of the asynchronous-reset flops and the chains are added on the database after synthesis"

# Register interface
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is one 32-bit word, so the byte offset within the word is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[1]", "s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "CTRL is the only writable register and holds ENABLE in bit 0 and SCRATCH in bits 15:8; its other bits are reserved and writes to them are dropped"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, and both have bit 0 low"

# Layout and netlist under sign-off
[files]
synth = "build/outrigger/1_synth.v"
odb = "build/outrigger/8_final.odb"
gds = "build/outrigger/final.gds"

# Static drop is fed at the bumps, each as the M9 straps under its pad.
[power]
sources.VDD = [["M9", 13.360, 15.300], ["M9", 6.960, 15.300], ["M9", 51.760, 15.300], ["M9", 45.360, 15.300], ["M9", 90.160, 15.300], ["M9", 83.760, 15.300], ["M9", 134.960, 15.300], ["M9", 128.560, 15.300], ["M9", 122.160, 15.300], ["M9", 173.360, 15.300], ["M9", 166.960, 15.300], ["M9", 211.760, 15.300], ["M9", 205.360, 15.300], ["M9", 250.160, 15.300], ["M9", 243.760, 15.300], ["M9", 294.960, 15.300], ["M9", 288.560, 15.300], ["M9", 282.160, 15.300], ["M9", 32.560, 41.580], ["M9", 26.160, 41.580], ["M9", 70.960, 41.580], ["M9", 64.560, 41.580], ["M9", 115.760, 41.580], ["M9", 109.360, 41.580], ["M9", 102.960, 41.580], ["M9", 154.160, 41.580], ["M9", 147.760, 41.580], ["M9", 192.560, 41.580], ["M9", 186.160, 41.580], ["M9", 230.960, 41.580], ["M9", 224.560, 41.580], ["M9", 275.760, 41.580], ["M9", 269.360, 41.580], ["M9", 262.960, 41.580], ["M9", 314.160, 41.580], ["M9", 307.760, 41.580], ["M9", 13.360, 67.860], ["M9", 6.960, 67.860], ["M9", 51.760, 67.860], ["M9", 45.360, 67.860], ["M9", 90.160, 67.860], ["M9", 83.760, 67.860], ["M9", 134.960, 67.860], ["M9", 128.560, 67.860], ["M9", 122.160, 67.860], ["M9", 173.360, 67.860], ["M9", 166.960, 67.860], ["M9", 211.760, 67.860], ["M9", 205.360, 67.860], ["M9", 250.160, 67.860], ["M9", 243.760, 67.860], ["M9", 294.960, 67.860], ["M9", 288.560, 67.860], ["M9", 282.160, 67.860]]
sources.VSS = [["M9", 35.760, 15.300], ["M9", 29.360, 15.300], ["M9", 22.960, 15.300], ["M9", 74.160, 15.300], ["M9", 67.760, 15.300], ["M9", 112.560, 15.300], ["M9", 106.160, 15.300], ["M9", 150.960, 15.300], ["M9", 144.560, 15.300], ["M9", 195.760, 15.300], ["M9", 189.360, 15.300], ["M9", 182.960, 15.300], ["M9", 234.160, 15.300], ["M9", 227.760, 15.300], ["M9", 272.560, 15.300], ["M9", 266.160, 15.300], ["M9", 310.960, 15.300], ["M9", 304.560, 15.300], ["M9", 54.960, 41.580], ["M9", 48.560, 41.580], ["M9", 42.160, 41.580], ["M9", 93.360, 41.580], ["M9", 86.960, 41.580], ["M9", 131.760, 41.580], ["M9", 125.360, 41.580], ["M9", 170.160, 41.580], ["M9", 163.760, 41.580], ["M9", 214.960, 41.580], ["M9", 208.560, 41.580], ["M9", 202.160, 41.580], ["M9", 253.360, 41.580], ["M9", 246.960, 41.580], ["M9", 291.760, 41.580], ["M9", 285.360, 41.580], ["M9", 35.760, 67.860], ["M9", 29.360, 67.860], ["M9", 22.960, 67.860], ["M9", 74.160, 67.860], ["M9", 67.760, 67.860], ["M9", 112.560, 67.860], ["M9", 106.160, 67.860], ["M9", 150.960, 67.860], ["M9", 144.560, 67.860], ["M9", 195.760, 67.860], ["M9", 189.360, 67.860], ["M9", 182.960, 67.860], ["M9", 234.160, 67.860], ["M9", 227.760, 67.860], ["M9", 272.560, 67.860], ["M9", 266.160, 67.860], ["M9", 310.960, 67.860], ["M9", 304.560, 67.860]]

# Outline, fixed at RTL freeze
[[goal]]
figure = "die_width_um"
min = 319.675
max = 319.685

[[goal]]
figure = "die_height_um"
min = 83.155
max = 83.165

[[goal]]
figure = "core_width_um"
min = 315.355
max = 315.365

[[goal]]
figure = "core_height_um"
min = 78.835
max = 78.845
