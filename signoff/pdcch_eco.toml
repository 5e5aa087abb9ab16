include = ["signoff/pdcch.limits.toml", "signoff/pdcch_common.toml"]
design = "design.json"

# FROZEN RELEASE LAYOUT
# The sleep-control change is an ECO on the final database of release 1.0, which the build
# links as build/release. Every release cell keeps its place, and the new registers are the
# only new clock sinks.
[frozen]
start = "build/release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_config_ring.sleep_enable*", "u_config_sync.transfer*49*", "u_config_sync.pending*49*", "u_config_sync.active*49*"]
reason = "the four registers of the sleep enable are added to the clock tree's leaves"

# OWN TARGETS
# 17 logic cells and 4 registers make up the change, and no cell of the release may move. The
# new cells join 52 nets, and the router may move a few wires next to them.
[[goal]]
figure = "cells_added"
max = 21

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# HAND-OFF VIEWS
[[rebuilt]]
committed = "eco/views/pdcch_top.lef"
built = "build/flow/views/pdcch_top.lef"

[[rebuilt]]
committed = "eco/views/pdcch_top_ss.lib"
built = "build/flow/views/pdcch_top_ss.lib"

[[rebuilt]]
committed = "eco/views/pdcch_top_ff.lib"
built = "build/flow/views/pdcch_top_ff.lib"

# CROSSINGS
# Releases 1.0 and 1.1 load the transfer register on an enable that includes the ring reset.
[[crossing]]
scheme = "qualified"
from = ["u_config_sync.transfer"]
to = ["u_config_sync.pending"]
reason = "the transfer register is held from the ring side's request until the acknowledge falls, and pending loads it only on the synchronized request"
