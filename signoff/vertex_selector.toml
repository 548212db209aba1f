include = "signoff/vertex_selector.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/vertex_selector.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vertex_selector_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vertex_selector_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macro_models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macro_models/fakeregfile_32x46.v"]

[[crossing]]
scheme = "synchroniser"
from = ["u_seed_link.wr_gray", "u_seed_link.rd_gray"]
reason = "seed FIFO pointers cross as Gray codes through two-flop synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_seed_link.memory"]
reason = "seed FIFO words are read only behind the synchronised write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_seed_n", "rst_axi_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronised in every domain that uses it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
mode = "func"
