include = "signoff/kerf_epc.common.toml"
design = "build/b1/design.json"

# the B0 round that B1 starts from, with -D b0_round=N
[vars]
b0_round = "1"

# The B1 layout, and the patched RTL synthesized by the project's synthesis script, so that equiv
# proves the ECO'd layout equal to the patched RTL.
[files]
synth = "build/b1/synth/kerf_epc.v"
odb = "build/b1/final/kerf_epc.odb"
gds = "build/b1/final/kerf_epc.gds"

# B1 starts from the last B0 round. The ECO adds cells and rewires the counters' next state, so the
# logic is not frozen. It moves no placed cell and keeps ports, pins and outline for integration.
# The clock tree is kept apart from the sinks that the ECO adds.
[frozen]
start = "build/b0/round$b0_round/final/kerf_epc.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_control_registers/clear_request*", "u_control_registers/clear_taken*"]
reason = "B1 is a functional ECO on the routed B0 database that only adds cells, and its six new flops join existing leaf nets of the clock tree"

# B1 keeps the B0 clock.
[[goal]]
figure = "period_ns"
max = 0.889

# power workload at the B1 period
[power]
workload = "test=workload +period_ns=0.889"

# Sign-off modes at the B1 period, with the B0 constraints.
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
