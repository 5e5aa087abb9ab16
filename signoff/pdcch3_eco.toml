include = ["signoff/pdcch3.limits.toml"]
name = "pdcch3_eco"
# Runs from the patched copy of release 2.1 (make pdcch3-eco-tree), whose design file names the
# changed RTL and bench. Release 2.0's layout is linked there as build/release20.
design = "pdcch3/design.json"

# FROZEN RELEASE LAYOUT
# The read-back change is made in metal on release 2.0's final layout, with its spare gates. No
# cell is added, removed, moved or resized, no register joins the clock tree, and every wire and
# via from V4 up stays as it was.
[frozen]
start = "build/release20/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# OWN TARGETS
# Eight spare gates make up the change. Their 20 nets are the only ones routed again: 8 new nets,
# 10 nets that gain a pin of the change or hand a register input over to it, and the tie nets of
# the two spare clusters.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

# HAND-OFF VIEWS
# The abstract must equal release 2.0's, since the change keeps every pin, obstruction and layer
# the chip sees.
[[rebuilt]]
committed = "pdcch3/views/pdcch3_top.lef"
built = "build/pdcch3/flow/views/pdcch3_top.lef"

[[rebuilt]]
committed = "eco/readback_views/pdcch3_top_ss.lib"
built = "build/pdcch3/flow/views/pdcch3_top_ss.lib"

[[rebuilt]]
committed = "eco/readback_views/pdcch3_top_ff.lib"
built = "build/pdcch3/flow/views/pdcch3_top_ff.lib"

[[rebuilt]]
committed = "eco/readback_views/spare_cells.csv"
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
reason = "the transfer register is held from the ring side's request until the acknowledge falls, and pending loads it only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through their own reset_sync; in test_mode the synchronizer passes its reset pin, so the shift mode is left out"
