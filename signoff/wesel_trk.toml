# Sign-off configuration of the flat block; the limits come from the specification's locked file
include = ["signoff/wesel_trk.limits.toml", "signoff/wesel_trk_block.toml"]
design = "design.json"
