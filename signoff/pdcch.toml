include = ["signoff/pdcch.limits.toml", "signoff/pdcch_common.toml"]
design = "design.json"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/pdcch_top.lef"
built = "build/flow/views/pdcch_top.lef"

[[rebuilt]]
committed = "views/pdcch_top_ss.lib"
built = "build/flow/views/pdcch_top_ss.lib"

[[rebuilt]]
committed = "views/pdcch_top_ff.lib"
built = "build/flow/views/pdcch_top_ff.lib"

# CROSSINGS
# Releases 1.0 and 1.1 load the transfer register on an enable that includes the ring reset.
[[crossing]]
scheme = "qualified"
from = ["u_config_sync.transfer"]
to = ["u_config_sync.pending"]
reason = "the transfer register is held from the ring side's request until the acknowledge falls, and pending loads it only on the synchronized request"
