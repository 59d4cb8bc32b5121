include = "signoff/kerf_epc.common.toml"
design = "build/b1/design.json"

# the ECO round to judge, with -D round=N
[vars]
round = "1"

# The C0 database of a round, and the B1 RTL as synthesized by the project's synthesis script, so
# that every round is proved equal to B1's function.
[files]
synth = "build/b1/synth/kerf_epc.v"
odb = "build/c0/round$round/final/kerf_epc.odb"
gds = "build/c0/round$round/final/kerf_epc.gds"

# C0 starts from the signed-off B1 layout. Its rounds swap, size and buffer standard cells only, so
# the logic is B1's. Ports, pins, pin order and outline stay for integration, the clock tree because
# no round touches a clock cell, and placement because a threshold swap keeps its cell in place.
[frozen]
start = "build/b1/final/kerf_epc.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "C0 is raised from the routed B1 database by timing ECO rounds that change no function, pin, clock cell or cell place"

# C0 runs the core clock at 1.2 GHz.
[[goal]]
figure = "period_ns"
max = 0.833

# power workload at the C0 period
[power]
workload = "test=workload +period_ns=0.833"

# Sign-off modes at the C0 period, with the B0 constraints.
[[mode]]
name = "func"
sdc = ["constraints/kerf_epc_b0.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/kerf_epc_b0.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "capture"
sdc = ["constraints/kerf_epc_b0.sdc"]
vars = { CLK_PERIOD_PS = "833" }
