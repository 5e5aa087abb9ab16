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
