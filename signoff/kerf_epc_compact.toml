include = ["signoff/kerf_epc_compact.limits.toml", "signoff/kerf_epc.common.toml"]
design = "build/b1/design.json"

# The compact layout, and the B1 netlist from the project's synthesis script that it was built from.
[files]
synth = "build/b1/synth/kerf_epc.v"
odb = "build/compact/final/kerf_epc.odb"
gds = "build/compact/final/kerf_epc.gds"

# power workload at the switch core clock
[power]
workload = "test=workload +period_ns=0.889"

# Sign-off modes at 889 ps, with the B0 constraints.
[[mode]]
name = "func"
sdc = ["constraints/kerf_epc_b0.sdc"]
vars = { CLK_PERIOD_PS = "889" }

[[mode]]
name = "shift"
sdc = ["constraints/kerf_epc_b0.sdc"]
vars = { CLK_PERIOD_PS = "889" }

[[mode]]
name = "capture"
sdc = ["constraints/kerf_epc_b0.sdc"]
vars = { CLK_PERIOD_PS = "889" }
