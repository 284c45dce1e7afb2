# Pipestone-AVC top level: sign-off configuration
include = "signoff/avc_top.limits.toml"
design = "designs/avc_top.json"
patience = 3

[files]
synth = "build/avc_top/synth/avc_top.v"
def = "build/avc_top/final/avc_top.def"
gds = "build/avc_top/final/avc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/avc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/avc_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
