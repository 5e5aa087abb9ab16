include = ["signoff/pdcch.limits.toml", "signoff/pdcch_common.toml"]
# Runs from the patched copy of release 1.2 (make r12-tree), whose design file names the mended
# RTL and bench.
design = "design.json"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "eco/views12/pdcch_top.lef"
built = "build/flow/views/pdcch_top.lef"

[[rebuilt]]
committed = "eco/views12/pdcch_top_ss.lib"
built = "build/flow/views/pdcch_top_ss.lib"

[[rebuilt]]
committed = "eco/views12/pdcch_top_ff.lib"
built = "build/flow/views/pdcch_top_ff.lib"

# CROSSINGS
[[crossing]]
scheme = "qualified"
from = ["u_config_sync.transfer"]
to = ["u_config_sync.pending"]
reason = "the transfer register's load enable comes from ring_clk flops only, so all bits load at one edge and a ring reset decides only whether the request rises; it is held from that request until the acknowledge falls, and pending loads it only on the synchronized request"
