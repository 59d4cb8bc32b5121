# Kerf-EPC

Kerf-EPC is the fabric-to-host edge converter of one host-facing port of a CXL 3 fabric switch.
It takes port-based-routing (PBR) half flits from the fabric crossbar, strips the port IDs, gives each request and back-invalidate snoop a host tag from a pool of `TAGS` (768), repacks the messages into 256-byte hierarchy-based-routing (HBR) flits for the host link layer, and answers tag lookups from the sibling host-to-fabric converter.
The block is implemented flat in the ASAP7 kit with ten SRAM macros, for 1.08 GHz (revision A0) and then 1.125 GHz (revision B0, by timing ECO on the routed A0 database).

![Final layout](runs/pictures/final_layout.png)

**Status: not signed off.** The RTL is frozen at commit `afc126b`.
The final layout of run 11 is routed with no router violation and misses 926 ps by 42.3 ps on 2 endpoints with extracted parasitics.
The whole `signoff` run on that layout (run 12) ends SIGNOFF FAIL with 23 checks passed and setup, slew, routing, DRC and LVS failed. The routing, DRC and LVS failures come from router patches that the repair stage drops before it saves the database; IR drop, hold in every mode and the trunk's DRC now pass.
The layout figures come from the netlist of commit `72ccbd1` and the scripts of commit `f4960df` (run 11) unless the row names another run. The function figures come from the testbench at the commit of this README.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, A0 | 926 ps at SS, 5% OCV, 3% uncertainty | WNS -43.1 ps, 2 endpoints at sign-off; +1.4 ps at global route | runs 11 and 12 |
| Main clock, B0 read on the A0 placement | 889 ps | WNS -24.4 ps at placement; +0.1 ps after LVT sizing | runs 04 and 06 |
| Hold | met at SS and FF | met in func, shift and capture at SS, TT and FF | run 12 |
| Host flit interval | one flit every 4 cycles | 4 cycles | bench `test=workload` |
| Lookup latency | fixed, at most 5 cycles | 4 cycles | bench `test=workload` |
| Transit, fabric to host, uncontended | at most 12 cycles | 9 cycles | bench `test=transit` |
| Instances | about 48,000 | 80,102 cells at global route (72,048 at synthesis), with `TAGS` at 768 | runs 01 and 11 |
| Utilization at floorplan | 52% | 52.2% (core 143.424 x 228.960 um) | run 11, `check_floorplan` |
| SLVT share | at most 32% (plan: 20% for A0) | 1.22% on the final layout | run 12, `make own-checks` |
| Clock insertion delay and skew | at most 350 ps and 80 ps | SS 308.5 ps and 43.5 ps, FF 201.0 ps and 32.1 ps | run 12, `make own-checks` |
| Port registers from the mean clock arrival | within 30 ps | -22.5 ps at SS, +15.1 ps at FF | run 12, `make own-checks` |
| Clock-pin slew at TT, clock checks | at most 60 ps | clocks check passes 18 of 18 items (61.6 ps at one flop in run 10) | run 12 |
| Slew | Liberty's 320 ps | 22 pins over at SS, worst 363.4 ps | run 12 |
| Detailed route | no violation | 0 | run 11 |
| DRC deck | no class beyond a stock block's | trunk markers gone; 20,041 markers of M2, M3 and V1 rules where router patches are missing from the GDS | runs 10 and 12 |
| Static IR drop | 3% per rail | pass on both rails (4.3% and 3.9% before the denser grid) | runs 10 and 12 |
| LVS | pass | 15 router patches of the database missing from the GDS | run 12 |
| Equivalence, RTL match, crossings, structure | pass | pass | run 12 |
| Scan shift through 16 chains, four-state netlist after reset | pass | both pass on the final netlist | run 12, `make own-checks` |
| Gate-level testbench, synthesized and final netlists | pass from random starts | 24 of 24 items | run 12 |
| Testbench | 12 runs pass | 12 of 12 | `make bench` |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | `make mutants` |
| Line and branch coverage | 90% | 100% and 100% | `signoff run --only coverage` |

## Required tools

The sign-off is the installed `signoff` command, which the project needs and does not contain.
The flow uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`make model` needs rumur (Debian package `rumur`), and `make formal` needs SymbiYosys with ABC and Z3.

## Use

| Command | What it does |
|---|---|
| `make bench` | lock, design and testbench checks by `signoff` |
| `make mutants` | the same with mutants |
| `make model` | the Murphi models of the tag protocol (outside CI) |
| `make formal` | the formal proof of the tag allocator (outside CI, not passing yet) |
| `make synth`, `make synth-timing` | synthesis, and timing of the netlist without wires |
| `make floorplan`, `make place` | floorplan, placement, scan, global route, timing at 926 ps and 889 ps |
| `make cts`, `make route`, `make repair`, `make vt-swap`, `make final` | clock tree, routing, repair on extracted wires, threshold swaps, and the final views |
| `make own-checks` | the project's own checks on the final layout: scan shift, four-state simulation, clock insertion, skew and port-register spread at SS and FF, SLVT share |
| `make signoff` | every stage to GDS, the whole `signoff` run and the own checks; `RECORD=1` writes runs/signoff.csv |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and constraints in build/handoff |
| `make ci` | what CI runs: `signoff` lock, design, bench, mutants and coverage, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check with its bad-input case |

CI runs `.ci/run`, which calls `make ci`. From a fresh clone with an empty home folder it passed all 5 steps in 9 min 32 s with 8 threads (commit `bd9f5f2`).
The utilization and the other floorplan targets are held by `scripts/check_floorplan.tcl` in CI, and the command's own figures cover IR drop, so the project has no separate script for them.
Make `build/` a link to a cache folder before long runs, since a run rewrites its stage folder.

## Documents

- [Specification](doc/specification.rst), with the floorplan, clocking, sizes and margins
- [Interface](doc/interface.rst), the ports, formats and registers that the testbench checks
- [Integration notes](doc/integration.rst)
- [Verification](doc/verification.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/index.rst)

## Open

- Setup misses 926 ps by 42.3 ps on the final layout, on the two clock-gate enables behind `fab_rx_valid`, where the last repair round put a hold delay cell (run 11). 24 pins are just over the slew limit.
- The repair stage routes the whole block again in each round, which moves the worst slack by 5 to 50 ps. An ECO route of only the changed nets stopped on guides that missed the pins of 14,700 nets.
- The repair stage saves its database after extraction, which drops the router's patches, so routing, DRC and LVS fail (run 12). Each round must save before it extracts, and the threshold swaps must be applied to a database read without extraction.
- Every sign-off miss stands in signoff/pending with its figure.
- `make formal` fails: the tag allocator proof is undecided after 3,000 s of abc pdr (signoff/pending).
- The instance count is 67% above the plan's 48,000 at the smallest accepted `TAGS`; see Specification, Tag pool size.
- B0 is not started.
