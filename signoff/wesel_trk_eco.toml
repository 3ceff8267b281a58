# Sign-off of ECO 1 (eco/trk_corr_den_valid.patch): the release database against the patched RTL
include = ["signoff/wesel_trk.limits.toml", "signoff/wesel_trk_block.toml"]
design = "eco/design.json"

# Synthesis had already merged the removed register into f_ce, so the ECO
# changes no cell and no wire, and the database must still match the
# netlist that the final stage wrote.
[frozen]
start = "build/flow/final.v"
keep = ["ports", "netlist", "logic"]
reason = "the patched RTL drops a register that synthesis had merged, so the final database stands as it is"
