include = "signoff/kerf_epc.common.toml"
design = "design.json"

[files]
synth = "build/kerf_epc/synth/kerf_epc.v"
odb = "build/kerf_epc/final/kerf_epc.odb"
gds = "build/kerf_epc/final/kerf_epc.gds"

# Sign-off modes, which the SDC tells apart by SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/kerf_epc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kerf_epc.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/kerf_epc.sdc"]

