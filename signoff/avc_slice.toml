# Pipestone-AVC slice partition: sign-off configuration
include = "signoff/avc_slice.limits.toml"
design = "designs/avc_slice.json"

[files]
synth = "build/avc_slice/synth/avc_slice.v"
def = "build/avc_slice/final/avc_slice.def"
gds = "build/avc_slice/final/avc_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/avc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/avc_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
