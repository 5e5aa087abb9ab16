include = ["signoff/pdcch3.limits.toml"]
# Runs from the patched copy of release 2.2 (make r22-tree), whose design file names the mended
# RTL and bench.
design = "pdcch3/design.json"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "eco/views22/pdcch3_top.lef"
built = "build/pdcch3/flow/views/pdcch3_top.lef"

[[rebuilt]]
committed = "eco/views22/pdcch3_top_ss.lib"
built = "build/pdcch3/flow/views/pdcch3_top_ss.lib"

[[rebuilt]]
committed = "eco/views22/pdcch3_top_ff.lib"
built = "build/pdcch3/flow/views/pdcch3_top_ff.lib"

[[rebuilt]]
committed = "eco/views22/spare_cells.csv"
built = "build/pdcch3/flow/reports/spare_cells.csv"

[files]
synth = "build/pdcch3/synth/pdcch3_top.v"
def = "build/pdcch3/flow/final.def"
gds = "build/pdcch3/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.req", "u_config_sync.ack", "u_config_sync.configured"]
reason = "request and acknowledge of the four-phase configuration handshake and the configured flag, each through a two-stage sync_cell into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.transfer"]
to = ["u_config_sync.pending"]
reason = "the transfer register's load enable comes from ring_clk flops only, so all bits load at one edge and a ring reset decides only whether the request rises; it is held from that request until the acknowledge falls, and pending loads it only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through their own reset_sync; in test_mode the synchronizer passes its reset pin, so the shift mode is left out"
