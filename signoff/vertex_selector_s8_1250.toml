include = ["signoff/vertex_selector_s8_1250.limits.toml", "signoff/power_sources_s8.toml"]
name = "vertex_selector_s8_1250"
design = "s8/design_1250.json"
patience = 3

[vars]
layout = "build/s8_1250/pnr"

[files]
synth = "build/s8_1250/synth/vertex_selector.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 1.5 replaces release 1.2, 1.3 or 1.4 at the chip top without a change of its floorplan.
[frozen]
start = "build/s8/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 is a drop-in for release 1.2: its ports, pins, pin order and outline stay"

[[mode]]
name = "func"
sdc = ["constraints/s8_1250/vertex_selector_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vertex_selector_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/s8_1250/src/rtl/macro_models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/s8_1250/src/rtl/macro_models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/s8_1250/src/rtl/macro_models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/s8_1250/src/rtl/macro_models/fakeregfile_32x46.v"]

[[crossing]]
scheme = "synchroniser"
from = ["u_seed_link.wr_gray", "u_seed_link.rd_gray"]
reason = "seed FIFO pointers cross as Gray codes through two-flop synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_seed_link.memory_word[*].value"]
reason = "seed FIFO words are written through their own clock gates and read only behind the synchronised write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_seed_n", "rst_axi_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronised in every domain that uses it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after global placement and again after the clock tree"

[power]
mode = "func"
# Power and drop are taken over the sustained traffic of the workload run, after its table load: the
# SRAM clocks are gated by access, and the run's first 62% would otherwise dilute their current. The
# window spans the same core cycles as release 1.4's 8,700 to 13,300 ns at 869.5 ps (10,006 to 15,296).
from_ns = 8005
to_ns = 12237

[[allow]]
what = "unread_input"
names = ["trk_data[0]", "trk_data[1]", "trk_data[2]", "trk_data[3]", "trk_data[4]", "trk_data[5]", "trk_data[6]", "trk_data[27]", "trk_data[28]", "trk_data[29]", "trk_data[30]", "trk_data[31]", "trk_data[32]", "trk_data[33]", "trk_data[34]", "trk_data[96]", "trk_data[97]", "trk_data[98]", "trk_data[99]", "trk_data[100]", "trk_data[101]", "trk_data[102]", "trk_data[123]", "trk_data[124]", "trk_data[125]", "trk_data[126]", "trk_data[127]", "trk_data[128]", "trk_data[129]", "trk_data[130]", "trk_data[192]", "trk_data[193]", "trk_data[194]", "trk_data[195]", "trk_data[196]", "trk_data[197]", "trk_data[198]", "trk_data[219]", "trk_data[220]", "trk_data[221]", "trk_data[222]", "trk_data[223]", "trk_data[224]", "trk_data[225]", "trk_data[226]", "trk_data[288]", "trk_data[289]", "trk_data[290]", "trk_data[291]", "trk_data[292]", "trk_data[293]", "trk_data[294]", "trk_data[315]", "trk_data[316]", "trk_data[317]", "trk_data[318]", "trk_data[319]", "trk_data[320]", "trk_data[321]", "trk_data[322]"]
reason = "curvature bits 6:0 and polar-slope bits 7:0 of each track word lie below the tables' resolution"

[[allow]]
what = "unread_input"
names = ["seed_data[37]", "seed_data[38]", "seed_data[39]", "seed_data[40]", "seed_data[41]", "seed_data[42]", "seed_data[43]", "seed_data[44]", "seed_data[45]", "seed_data[46]", "seed_data[47]", "seed_data[48]", "seed_data[49]", "seed_data[50]", "seed_data[51]", "seed_data[52]", "seed_data[53]", "seed_data[54]", "seed_data[55]", "seed_data[56]", "seed_data[57]", "seed_data[58]", "seed_data[59]", "seed_data[60]", "seed_data[61]", "seed_data[62]", "seed_data[63]"]
reason = "reserved bits of the seed word"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot"]
reason = "AXI4-Lite byte-address bits below the word and the protection inputs are taken and ignored"
