include = ["signoff/pdcch_fast.limits.toml"]
design = "pdcch_fast/design.json"

[files]
synth = "build/pdcch_fast/synth/pdcch_fast_top.v"
def = "build/pdcch_fast/flow/final.def"
gds = "build/pdcch_fast/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["pdcch_fast/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["pdcch_fast/constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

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
