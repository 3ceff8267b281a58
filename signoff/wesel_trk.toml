# Sign-off configuration of the flat block; the limits come from the specification's locked file
include = "signoff/wesel_trk.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# own models of the macros: whole-word writes, read data only after a read
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# scan ports and flops are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and the chains are stitched after global placement"

# the clock gate wraps a kit ICG cell and is simulated as written
[[mutants.keep]]
module = "trk_clock_gate"
reason = "a wrapper of one kit ICG cell; mutating its pins only stops or frees a unit's clock, which the engines' own mutants cover"
