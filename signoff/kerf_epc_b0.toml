include = "signoff/kerf_epc.common.toml"
design = "design.json"

# the ECO round to judge, with -D round=N
[vars]
round = "1"

# The B0 database of a round, and the frozen A0 netlist from synthesis, so that every round is
# proved equivalent to the frozen RTL.
[files]
synth = "build/kerf_epc/synth/kerf_epc.v"
odb = "build/b0/round$round/final/kerf_epc.odb"
gds = "build/b0/round$round/final/kerf_epc.gds"

# B0 starts from the signed-off A0 layout and keeps its logic, ports, pins and outline.
[frozen]
start = "build/kerf_epc/final/kerf_epc.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "B0 is raised from the routed A0 database by timing ECO rounds, which may only swap, size, buffer and move standard cells"

# B0 runs the core clock at 1.125 GHz.
[[goal]]
figure = "period_ns"
max = 0.889

# The workload for power runs the bench at the B0 period too. The bench takes the first period
# given, and sign-off adds the A0 period of design.json after this one.
[power]
workload = "test=workload +period_ns=0.889"

# Sign-off modes at the B0 period.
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
