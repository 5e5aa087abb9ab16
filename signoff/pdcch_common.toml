[files]
synth = "build/synth/pdcch_top.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through their own reset_sync; in test_mode the synchronizer passes its reset pin, so the shift mode is left out"
