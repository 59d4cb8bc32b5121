# Kerf-EPC

Kerf-EPC is the fabric-to-host edge converter of one host-facing port of a CXL 3 fabric switch.
It takes port-based-routing (PBR) half flits from the fabric crossbar, strips the port IDs, gives each request and back-invalidate snoop a host tag from a pool of `TAGS` (768), repacks the messages into 256-byte hierarchy-based-routing (HBR) flits for the host link layer, and answers tag lookups from the sibling host-to-fabric converter.
The block is implemented flat in the ASAP7 kit with ten SRAM macros, for 1.08 GHz (revision A0) and then 1.125 GHz (revision B0, by timing ECO on the routed A0 database).

![Final layout](runs/pictures/final_layout.png)

**Status: A0 signed off at 926 ps.** The RTL is frozen at commit `afc126b`.
`make signoff` on the final layout of run 14 gave SIGNOFF PASS (28 checks passed) and every own check passed (run 15).
That run judged the database built in this checkout by `make route` and `make final`; a `make signoff` from a clean checkout, which rebuilds every stage, has not been run yet.
B0 (889 ps) is not started. The layout figures come from the netlist of commit `afc126b` and the scripts of commit `1089a32` (runs 14 and 15) unless the row names another run. The function figures come from the testbench at the commit of this README.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, A0 | 926 ps at SS, 5% OCV, 3% uncertainty | WNS +4.6 ps at sign-off | run 15 |
| Main clock, B0 read on the routed A0 layout | 889 ps | WNS -32.4 ps; +1.9 ps after SLVT swaps of 1.02% of the cells (trial, not saved) | run 14 |
| Hold | met at SS and FF | +5.8 ps, worst of func, shift and capture at SS, TT and FF | run 15 |
| Host flit interval | one flit every 4 cycles | 4 cycles | bench `test=workload` |
| Lookup latency | fixed, at most 5 cycles | 4 cycles | bench `test=workload` |
| Transit, fabric to host, uncontended | at most 12 cycles | 9 cycles | bench `test=transit` |
| Instances | about 48,000 | 81,064 cells on the final layout (72,145 at synthesis), with `TAGS` at 768 | runs 14 and 15 |
| Outline | die at most 34,466 um2, 52% utilization at floorplan | die 34,466 um2 (147.744 x 233.280 um), 52.2% | run 15, `goals`; `check_floorplan` |
| SLVT share | at most 32% (plan: 20% for A0) | 1.17% on the final layout | run 15, `make own-checks` |
| Clock insertion delay and skew | at most 350 ps and 80 ps | SS 319.6 ps and 56.9 ps, FF 204.2 ps and 37.2 ps | run 15, `make own-checks` |
| Port registers from the mean clock arrival | within 30 ps | -28.4 ps at SS, -16.7 ps at FF | run 15, `make own-checks` |
| Clock-pin slew at TT | at most 60 ps | 59.9 ps | run 15, `clocks` |
| Slew | Liberty's 320 ps | 0 pins over, worst 264.5 ps at SS | run 15 |
| Detailed route | no violation | 0, and 0 in the command's routing check | runs 14 and 15 |
| DRC deck | no class beyond a stock block's | pass, 0 shapes missing from the GDS | run 15 |
| Static IR drop | 3% per rail | 1.86% VDD, 2.26% VSS | run 15 |
| LVS | pass | pass | run 15 |
| Equivalence, RTL match, crossings, structure | pass | pass | run 15 |
| Scan shift through 16 chains, four-state netlist after reset | pass | both pass on the final netlist | run 15, `make own-checks` |
| Gate-level testbench, synthesized and final netlists | pass from random starts | 24 of 24 items | run 15 |
| Power at TT, workload | no target | 101 mW | run 15 |
| Testbench | every run passes | 15 of 15 items | run 15 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | run 15 |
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
| `make cts`, `make route`, `make repair`, `make vt-swap`, `make final` | clock tree, routing, repair in ECO rounds on extracted wires, threshold swaps, and the final views |
| `make raise-read` | the final layout read at 889 ps by path group; `RAISE_TRIAL=1` also tries threshold swaps on it without saving |
| `make own-checks` | the project's own checks on the final layout: scan shift, four-state simulation, clock insertion, skew and port-register spread at SS and FF, SLVT share |
| `make signoff` | every stage to GDS, the whole `signoff` run and the own checks; `RECORD=1` writes runs/signoff.csv |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and constraints in build/handoff |
| `make ci` | what CI runs: `signoff` lock, design, bench, mutants and coverage, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check with its bad-input case |

CI runs `.ci/run`, which calls `make ci`. From a fresh clone with an empty home folder it passed all 5 steps in 9 min 7 s with 8 threads (commit `14c656e`).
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

- A `make signoff` from a clean checkout has not been run; run 15 judged the database built in this checkout.
- The clock-pin slew at TT (59.9 ps against 60 ps) and the port-register offset at SS (28.4 ps against 30 ps) have little margin.
- `make formal` fails: the tag allocator proof is undecided after 3,000 s of abc pdr (signoff/pending).
- The instance count is 69% above the plan's 48,000 at the smallest accepted `TAGS`; see Specification, Tag pool size.
- B0 is not started. On the routed A0 layout 201 endpoints miss 889 ps by up to 32.4 ps, and threshold swaps of 1% of the cells closed it in a trial that was not saved (run 14).
