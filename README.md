# Kerf-EPC

Kerf-EPC is the fabric-to-host edge converter of one host-facing port of a CXL 3 fabric switch.
It takes port-based-routing (PBR) half flits from the fabric crossbar, strips the port IDs, gives each request and back-invalidate snoop a host tag from a pool of `TAGS` (768), repacks the messages into 256-byte hierarchy-based-routing (HBR) flits for the host link layer, and answers tag lookups from the sibling host-to-fabric converter.
The block is implemented flat in the ASAP7 kit with ten SRAM macros, for 1.08 GHz (revision A0) and then 1.125 GHz (revision B0, by timing ECO on the routed A0 database).
Revision B1 adds to B0 a clear of the error counters by an AXI write, as a functional ECO on the routed B0 database.

![Final layout](runs/pictures/final_layout.png)

**Status: A0 signed off at 926 ps, B0 signed off at 889 ps.** The RTL is frozen at commit `afc126b`.
A0: `make signoff` gave SIGNOFF PASS (28 checks) and every own check passed on the final layout of run 14 (run 15). The same command in a clean checkout of commit `c975191` rebuilt every stage in 3 h 12 min, gave the same layout and the same figures, and passed again (run 17).
B0: one timing ECO round on a copy of that database swapped 1,017 cells to SLVT, and its whole sign-off gave SIGNOFF PASS (29 checks, equivalence to the frozen RTL and the frozen outline and pins among them) with every own check passing (run 16).
The layout figures of A0 come from the netlist of commit `afc126b` and the scripts of commit `1089a32`, and those of B0 from the ECO scripts and configuration of commit `bb5996c`. The function figures come from the testbench at the commit of this README.

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Main clock | A0 926 ps, B0 889 ps, at SS with 5% OCV and 27.78 ps setup uncertainty | WNS +4.6 ps | WNS +6.4 ps | 15 (`1089a32`), 16 (`bb5996c`) |
| Hold | met at SS and FF | +5.8 ps | +5.8 ps | 15 (`1089a32`), 16 (`bb5996c`) |
| Host flit interval | one flit every 4 cycles | 4 cycles | 4 cycles | bench `test=workload` |
| Lookup latency | fixed, at most 5 cycles | 4 cycles | 4 cycles | bench `test=workload` |
| Transit, fabric to host, uncontended | at most 12 cycles | 9 cycles | 9 cycles | bench `test=transit` |
| Instances | about 48,000 | 81,064 on the final layout (72,145 at synthesis), `TAGS` at 768 | 81,064, none added | 15 (`1089a32`), 16 (`bb5996c`) |
| ECO round size | at most 3% of the standard cells a round | | 1,017 swapped (1.25%), 0 added, moved or resized | 16 |
| Outline and pins | die at most 34,466 um2, B0 the same as A0 | die 34,466 um2 (147.744 x 233.280 um), 52.2% at floorplan | same outline, pins and pin order (`frozen`) | 15 (`1089a32`), 16 (`bb5996c`) |
| SLVT share | at most 32% (plan: 20% for A0) | 1.17% | 2.42% | 15 (`1089a32`), 16 (`bb5996c`) |
| Clock insertion delay and skew | at most 350 ps and 80 ps | SS 319.6 ps and 56.9 ps, FF 204.2 ps and 37.2 ps | the same tree | 15 (`1089a32`), 16 (`bb5996c`) |
| Port registers from the mean clock arrival | within 30 ps | -28.4 ps at SS, -16.7 ps at FF | the same | 15 (`1089a32`), 16 (`bb5996c`) |
| Clock-pin slew at TT | at most 60 ps | 59.9 ps | 59.9 ps | 15 (`1089a32`), 16 (`bb5996c`) |
| Slew | Liberty's 320 ps | 0 pins over, worst 264.5 ps at SS | 0 pins over, worst 270.7 ps at FF | 15 (`1089a32`), 16 (`bb5996c`) |
| Routing, DRC deck, LVS | clean, no class beyond a stock block's | pass | pass | 15 (`1089a32`), 16 (`bb5996c`) |
| Static IR drop | 3% per rail | 1.86% VDD, 2.26% VSS | 1.94% VDD, 2.35% VSS | 15 (`1089a32`), 16 (`bb5996c`) |
| Equivalence to the frozen RTL, crossings, structure | pass | pass | pass, every round | 15 (`1089a32`), 16 (`bb5996c`) |
| Scan shift through 16 chains, four-state netlist after reset | pass | pass | pass | 15 (`1089a32`), 16 (`bb5996c`) |
| Gate-level testbench, synthesized and final netlists | pass from random starts | 24 of 24 items | 24 of 24 items | 15 (`1089a32`), 16 (`bb5996c`) |
| Power at TT, workload | no target | 101 mW | 104 mW | 15 (`1089a32`), 16 (`bb5996c`) |
| Testbench | every run passes | 15 of 15 items | 15 of 15 items | 15 (`1089a32`), 16 (`bb5996c`) |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20 | 15 (`1089a32`), 16 (`bb5996c`) |
| Line and branch coverage | 90% | 100% and 100% | 100% and 100% | 15 (`1089a32`), 16 (`bb5996c`) |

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
| `make b0` | the B0 timing ECO rounds on a copy of the signed-off A0 database, each with its views, whole sign-off at 889 ps, own checks and change count; `make b0-round ROUND=N` and `make b0-signoff ROUND=N` run one round's parts |
| `make signoff` | every A0 stage to GDS, the whole `signoff` run and the own checks, then `make b0`; `RECORD=1` writes runs/signoff.csv for both |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF for each corner and the constraints of each mode, for A0 in build/handoff/a0 and for B0 in build/handoff/b0 |
| `make ci` | what CI runs: `signoff` lock, design, bench, mutants and coverage, the flow through global placement, `signoff run --early` of A0 and of B0 on the placed database, and the floorplan check with its bad-input case |

CI runs `.ci/run`, which calls `make ci`. From a fresh clone with an empty home folder it passed all 6 steps in 10 min 26 s with 8 threads (commit `556ad4a`).
The utilization and the other floorplan targets are held by `scripts/check_floorplan.tcl` in CI, and the command's own figures cover IR drop, so the project has no separate script for them.
Make `build/` a link to a cache folder before long runs, since a run rewrites its stage folder.

## Documents

- [Specification](doc/specification.rst), with the floorplan, clocking, sizes and margins
- [Interface](doc/interface.rst), the ports, formats and registers that the testbench checks
- [Integration notes](doc/integration.rst)
- [Verification](doc/verification.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/index.rst)

## Releases

| Release | Commit | Content |
|---|---|---|
| 1.0 | `556ad4a` | A0 at 926 ps and B0 at 889 ps, both signed off; `signoff run --release` gave SIGNOFF PASS for each (run 18) |

## Open

- The clock-pin slew at TT (59.9 ps against 60 ps) and the port-register offset at SS (28.4 ps against 30 ps) have little margin in both revisions, because B0 keeps the A0 tree.
- `make formal` fails: the tag allocator proof is undecided after 3,000 s of abc pdr (signoff/pending).
- The instance count is 69% above the plan's 48,000 at the smallest accepted `TAGS`; see Specification, Tag pool size.
- `make signoff` with the B0 rounds in it has not run from a clean checkout as one command. A0 passed from a clean checkout, and `make b0` then passed on that clean build with the same figures as run 16 (run 17).
