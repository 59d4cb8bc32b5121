# Kerf-EPC

Kerf-EPC is the fabric-to-host edge converter of one host-facing port of a CXL 3 fabric switch.
It takes port-based-routing (PBR) half flits from the fabric crossbar, strips the port IDs, gives each request and back-invalidate snoop a host tag from a pool of `TAGS` (768), repacks the messages into 256-byte hierarchy-based-routing (HBR) flits for the host link layer, and answers tag lookups from the sibling host-to-fabric converter.
The block is implemented flat in the ASAP7 kit with ten SRAM macros, for 1.08 GHz (revision A0) and then 1.125 GHz (revision B0, by timing ECO on the routed A0 database).
Revision B1 adds to B0 a clear of the error counters by an AXI write, as a functional ECO on the routed B0 database, and revision C0 runs B1 at 1.2 GHz, by timing ECO on the routed B1 database.
A compact derivative implements the B1 function again at 1.125 GHz in a die 15% smaller, because the switch carries sixteen of these blocks.

![Final layout](runs/pictures/final_layout.png)

**Status: A0 signed off at 926 ps, B0 and B1 signed off at 889 ps, C0 signed off at 833 ps. The compact derivative is not signed off.** The RTL of A0 and B0 is frozen at commit `afc126b`, and B1 adds eco/b1/control_registers.patch to it.
A0: `make signoff` gave SIGNOFF PASS (28 checks) and every own check passed on the final layout of run 14 (run 15). The same command in a clean checkout of commit `c975191` rebuilt every stage in 3 h 12 min, gave the same layout and the same figures, and passed again (run 17).
B0: one timing ECO round on a copy of that database swapped 1,017 cells to SLVT, and its whole sign-off gave SIGNOFF PASS (29 checks, equivalence to the frozen RTL and the frozen outline and pins among them) with every own check passing (run 16).
B1: a functional ECO on a copy of the B0 database adds a clear of the error counters by an AXI write (114 cells, nothing moved), and its whole sign-off gave SIGNOFF PASS (29 checks, equivalence to the patched RTL and the frozen outline, pins, placement and clock tree among them) with every own check passing (run 19).
C0: one timing ECO round on a copy of the B1 database swapped 1,821 cells to SLVT, and its whole sign-off gave SIGNOFF PASS (29 checks, equivalence to the B1 RTL and the frozen outline, pins, placement and clock tree among them) with every own check passing (run 26, after the read of run 25).
All four: `make signoff` in a clean checkout of commit `e4e3720`, advanced during A0's routing to `4d996f1` for a make fix of the C0 change count, built A0, B0, B1 and C0 from synthesis in 4 h 19 min with each sign-off beside the next ECO, gave SIGNOFF PASS for each with every own check passing, and repeated the layouts and figures of runs 15, 16, 19 and 26 (run 27). The same command for three revisions took 4 h 40 min (run 23).
Compact derivative: built from B1's netlist in a die of 29,206.7 um2 (135.216 x 216.000 um), it routes with no violation, and its whole sign-off passes every check but two, both on the reset fan-out to the host egress outputs: setup misses by 44.3 ps at 889 ps and 12 pins exceed the slew limit by 3.9 ps (run 32, after runs 29 to 31). The two misses stand in signoff/pending, and its views are in the hand-off. Its clock tree reads 37.6 ps of clock-pin slew at TT and 24.5 ps of port-register offset, and its IR drop 2.14% and 2.25%.
The layout figures of A0 come from the netlist of commit `afc126b` and the scripts of commit `1089a32`, those of B0 from the ECO scripts and configuration of commit `bb5996c`, those of B1 from commit `7035de9`, those of C0 from commit `e7d108d`, and those of the compact derivative from commit `cbc9269`. The function figures come from the testbench at the commit of this README, with eco/b1/bench.patch for B1 and C0.

| Target | Specification | A0 | B0 | B1 | C0 | Compact | Run |
|---|---|---|---|---|---|---|---|
| Main clock | A0 926 ps, B0, B1 and compact 889 ps, C0 833 ps, at SS with 5% OCV and 27.78 ps setup uncertainty | WNS +4.6 ps | WNS +6.4 ps | WNS +6.3 ps | WNS +5.0 ps | WNS -44.3 ps at 889 ps, not met | 15 (`1089a32`), 16 (`bb5996c`), 19 (`7035de9`), 26 (`e7d108d`), 32 (`cbc9269`) |
| Hold | met at SS and FF | +5.8 ps | +5.8 ps | +5.8 ps | +5.8 ps | +6.2 ps | 15 (`1089a32`), 16 (`bb5996c`), 19 (`7035de9`), 26 (`e7d108d`), 32 (`cbc9269`) |
| Host flit interval | one flit every 4 cycles | 4 cycles | 4 cycles | 4 cycles | 4 cycles | 4 cycles | bench `test=workload` |
| Lookup latency | fixed, at most 5 cycles | 4 cycles | 4 cycles | 4 cycles | 4 cycles | 4 cycles | bench `test=workload` |
| Transit, fabric to host, uncontended | at most 12 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles | bench `test=transit` |
| Instances | about 48,000 | 81,064 on the final layout (72,145 at synthesis), `TAGS` at 768 | 81,064, none added | 81,178, 114 added to B0 | 81,178, none added | 80,274 on the final layout, B1's netlist | 15 (`1089a32`), 16 (`bb5996c`), 19 (`7035de9`), 26 (`e7d108d`), 32 (`cbc9269`) |
| ECO round size | at most 3% of the standard cells a round (of A0 for B0, of B1 for C0), 1% for the B1 change |  | 1,017 swapped (1.25%), 0 added, moved or resized | 114 added (0.14%), 0 moved, resized, swapped or removed, against a bound of 810 (1%) | 1,821 swapped (2.24%), 0 added, moved, resized or removed, against a bound of 2,435 (3% of B1) | a new layout, not an ECO | 16, 19 (`7035de9`), 26 (`e7d108d`), 32 (`cbc9269`) |
| Outline and pins | die at most 34,466 um2, B0, B1 and C0 the same as A0; compact at most 29,296 um2 | die 34,466 um2 (147.744 x 233.280 um), 52.2% at floorplan | same outline, pins and pin order (`frozen`) | same outline, pins, pin order and placement as B0 (`frozen`) | same outline, pins, pin order, placement and clock tree as B1 (`frozen`) | die 29,206.7 um2 (135.216 x 216.000 um) against at most 29,296 um2, 61.9% at floorplan; A0's pin edges, layers and order | 15 (`1089a32`), 16 (`bb5996c`), 19 (`7035de9`), 26 (`e7d108d`), 32 (`cbc9269`) |
| SLVT share | at most 32% (plan: 20% for A0) | 1.17% | 2.42% | 2.42% | 4.66% | 1.60% | 15 (`1089a32`), 16 (`bb5996c`), 19 (`7035de9`), 26 (`e7d108d`), 32 (`cbc9269`) |
| Clock insertion delay and skew | at most 350 ps and 80 ps | SS 319.6 ps and 56.9 ps, FF 204.2 ps and 37.2 ps | the same tree | the same tree with 6 sinks added: SS 319.6 ps and 56.9 ps, FF 204.2 ps and 37.2 ps | the B1 tree: SS 319.6 ps and 56.9 ps, FF 204.2 ps and 37.2 ps | SS 315.7 ps and 47.5 ps, FF 205.1 ps and 36.0 ps | 15 (`1089a32`), 16 (`bb5996c`), 19 (`7035de9`), 26 (`e7d108d`), 32 (`cbc9269`) |
| Port registers from the mean clock arrival | within 30 ps | -28.4 ps at SS, -16.7 ps at FF | the same | -28.5 ps at SS, -16.7 ps at FF | -28.5 ps at SS, -16.7 ps at FF | -24.4 ps at SS, -14.6 ps at FF | 15 (`1089a32`), 16 (`bb5996c`), 19 (`7035de9`), 26 (`e7d108d`), 32 (`cbc9269`) |
| Clock-pin slew at TT | at most 60 ps | 59.9 ps | 59.9 ps | 59.9 ps | 59.9 ps | 37.6 ps | 15 (`1089a32`), 16 (`bb5996c`), 19 (`7035de9`), 26 (`e7d108d`), 32 (`cbc9269`) |
| Slew | Liberty's 320 ps | 0 pins over, worst 264.5 ps at SS | 0 pins over, worst 270.7 ps at FF | 0 pins over, worst 270.7 ps at FF | 0 pins over, worst 271.5 ps at FF | 12 pins over at FF, worst 323.9 ps, not met | 15 (`1089a32`), 16 (`bb5996c`), 19 (`7035de9`), 26 (`e7d108d`), 32 (`cbc9269`) |
| Routing, DRC deck, LVS | clean, no class beyond a stock block's | pass | pass | pass | pass | pass | 15 (`1089a32`), 16 (`bb5996c`), 19 (`7035de9`), 26 (`e7d108d`), 32 (`cbc9269`) |
| Static IR drop | 3% per rail | 1.86% VDD, 2.26% VSS | 1.94% VDD, 2.35% VSS | 1.94% VDD, 2.35% VSS | 2.06% VDD, 2.51% VSS | 2.14% VDD, 2.25% VSS | 15 (`1089a32`), 16 (`bb5996c`), 19 (`7035de9`), 26 (`e7d108d`), 32 (`cbc9269`) |
| Equivalence to the frozen RTL, crossings, structure | pass | pass | pass, every round | pass, to the patched RTL | pass, to the B1 RTL | pass, to the B1 netlist | 15 (`1089a32`), 16 (`bb5996c`), 19 (`7035de9`), 26 (`e7d108d`), 32 (`cbc9269`) |
| Scan shift through 16 chains, four-state netlist after reset | pass | pass | pass | pass, chains of up to 708 flops | pass, B1's chains | pass, 16 chains of 702 to 703 flops | 15 (`1089a32`), 16 (`bb5996c`), 19 (`7035de9`), 26 (`e7d108d`), 32 (`cbc9269`) |
| Gate-level testbench, synthesized and final netlists | pass from random starts | 24 of 24 items | 24 of 24 items | 24 of 24 items | 24 of 24 items | 24 of 24 items | 15 (`1089a32`), 16 (`bb5996c`), 19 (`7035de9`), 26 (`e7d108d`), 32 (`cbc9269`) |
| Power at TT, workload | no target | 101 mW | 104 mW | 104 mW | 110 mW | 105 mW | 15 (`1089a32`), 16 (`bb5996c`), 19 (`7035de9`), 26 (`e7d108d`), 32 (`cbc9269`) |
| Testbench | every run passes | 15 of 15 items | 15 of 15 items | 15 of 15 items, with the counter clear | 15 of 15 items, the B1 bench | 15 of 15 items, the B1 bench | 15 (`1089a32`), 16 (`bb5996c`), 19 (`7035de9`), 26 (`e7d108d`), 32 (`cbc9269`) |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20 | 15 (`1089a32`), 16 (`bb5996c`), 19 (`7035de9`), 26 (`e7d108d`), 32 (`cbc9269`) |
| Line and branch coverage | 90% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 15 (`1089a32`), 16 (`bb5996c`), 19 (`7035de9`), 26 (`e7d108d`), 32 (`cbc9269`) |

## Required tools

The sign-off is the installed `signoff` command, which the project needs and does not contain.
The flow uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`make model` needs rumur (Debian package `rumur`), and `make formal` needs SymbiYosys with Yices and Z3.

## Use

| Command | What it does |
|---|---|---|
| `make bench` | lock, design and testbench checks by `signoff` |
| `make mutants` | the same with mutants |
| `make model` | the Murphi models of the tag protocol (outside CI) |
| `make formal` | the formal proof of the tag allocator at `TAGS` of 768 and 1,024, one task a check (outside CI, not passing yet at 1,024) |
| `make synth`, `make synth-timing` | synthesis, and timing of the netlist without wires |
| `make floorplan`, `make place` | floorplan, placement, scan, global route, timing at 926 ps and 889 ps |
| `make cts`, `make route`, `make repair`, `make vt-swap`, `make final` | clock tree, routing, repair in ECO rounds on extracted wires, threshold swaps, and the final views |
| `make raise-read` | the final layout read at 889 ps by path group; `RAISE_TRIAL=1` also tries threshold swaps on it without saving |
| `make own-checks` | the project's own checks on the final layout: scan shift, four-state simulation, clock insertion, skew and port-register spread at SS and FF, SLVT share |
| `make b1` | B1 from a built B0: the patched tree (`make b1-tree`), its synthesis (`make b1-synth`), the ECO with its views (`make b1-eco`), and the whole sign-off at 889 ps with the own checks and the change count (`make b1-signoff`) |
| `make b0` | the B0 timing ECO rounds on a copy of the signed-off A0 database, each with its views, whole sign-off at 889 ps, own checks and change count; `make b0-round ROUND=N` and `make b0-signoff ROUND=N` run one round's parts |
| `make c0-read` | the B1 database read at 833 ps, setup at SS and hold at FF in each mode, one corner a session, with a trial of every threshold swap and the shortest period that B1 meets unchanged |
| `make c0` | C0 from a built B1: its timing ECO rounds on a copy of the B1 database (`make c0-round C0_ROUND=N`, each checked by `make c0-round-check C0_ROUND=N` before the next), then the whole sign-off at 833 ps with the own checks and the change count (`make c0-signoff`) |
| `make compact` | the compact derivative from B1's netlist: floorplan sized from the die limit, placement, clock tree, routing, repair, threshold swaps and views (`make compact-build`), then its whole sign-off at 889 ps with the own checks (`make compact-signoff`); `make compact-read` reads the placed design at global route |
| `make signoff` | A0's flow and, beside it, B1's netlist and the compact flow; then each revision's whole `signoff` run and own checks beside the next revision's ECO (A0 beside the B0 round, B0 beside the B1 ECO, B1 beside the C0 rounds), C0's last, and the compact sign-off when its flow ends; `RECORD=1` writes runs/signoff.csv for all five |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF for each corner and the constraints of each mode, for A0, B0, B1, C0 and the compact derivative in build/handoff/a0, b0, b1, c0 and compact |
| `make ci` | what CI runs, in three lanes side by side: `signoff` lock, design, bench, mutants and coverage for A0 and, on the patched tree, for B1; the flow through global placement, `signoff run --early` of A0 and of B0 on the placed database, and the floorplan check with its bad-input case; and B1 synthesis, the compact floorplan and global placement with the floorplan check held to the compact outline, `signoff run --early` of the compact derivative on its placement and of B1 and C0 on B1's netlist, and the compact bad-input case |

CI runs `.ci/run`, which calls `make ci`. With the B1 review cases of run 22 and its steps one after another, it passed all 7 steps in 22 min 57 s from a fresh clone (commit `f2e9d83`). Its two lanes now run side by side, the benches with 8 threads and the layout steps with 6, since they share nothing. From a fresh clone of commit `e4e3720` with an empty home folder it passed all 7 in 12 min 35 s, the layout lane done after 8 min and the B1 bench lane after 12 min 34 s, while the C0 sign-off and a clean-checkout `make signoff` were using the other cores. With the compact lane added, three lanes run side by side (the benches with 8 threads, the A0 layout with 4 and the compact layout with 3), and from a fresh clone of commit `cbc9269` with an empty home folder CI passed all 14 steps in 13 min 5 s, while the compact flow was placing with 8 threads beside it. From a fresh clone of commit `cc4dc2a`, with the machine otherwise idle, it passed all 14 in 14 min 0 s, and from one of commit `a21d8b6`, beside two layout flows, in 22 min 36 s.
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
|---|---|---|---|
| 1.0 | `556ad4a` | A0 at 926 ps and B0 at 889 ps, both signed off; `signoff run --release` gave SIGNOFF PASS for each (run 18) |
| 1.1 | `7035de9` | A0 at 926 ps, B0 and B1 at 889 ps, all three signed off; B1 adds the counter clear; `signoff run --release` gave SIGNOFF PASS for each (run 20) |
| 1.2 | `f37c95d` | A0 at 926 ps, B0 and B1 at 889 ps, C0 at 833 ps, all four signed off; C0 runs B1 at 1.2 GHz after 1,821 threshold swaps; `signoff run --release` gave SIGNOFF PASS for each (run 28) |

## Open

- The compact derivative is not signed off: output setup at SS misses by 44.3 ps on 47 host egress outputs and 12 pins exceed the slew limit at FF, all on the reset fan-out from the core reset synchronizer, which the routed repair rounds of run 32 made worse each time (signoff/pending). Three attempts were made (runs 30 to 32). A fourth attempt, a routed ECO of one `repair_design` pass after the threshold swaps, which a probe on run 32's database had read at +7.3 ps on estimated wires, read -88.8 ps and 46 slew pins once routed and extracted (run 33). That stage, flow/stages/route_eco.tcl, stays in the tree outside the build (`make compact-route-eco`, part of the build at commit `34a8f99`), and `make compact-build` again ends with the threshold swaps, whose layout of run 32 is the best one.
- `make signoff` for all five levels has not run from a clean checkout to its end in one go. In run 33 A0 and B0 gave SIGNOFF PASS with their committed figures, the compact router ran out of memory beside a sign-off and the B1 ECO, and B1 and C0 were not built. The same command, resumed in that checkout and build folder at commit `0f69f1b` with the script's two job slots, rebuilt B1 and C0 from run 33's databases in 5 h 10 min with a peak of 34.6 GB, gave SIGNOFF PASS with every own check for A0, B0, B1 and C0, and rewrote runs/signoff.csv byte for byte, the compact level OPEN as in run 32 (run 35). Release 1.3 has not been made.
- The repair stage runs a round on a layout that meets every bar at round 0, to make its AXI input port buffers delay cells. No layout of the build meets every bar at round 0, so this was shown on a copy of A0 with its 35 port buffers set back to plain buffers: one round swapped exactly those, and sign-off's slack check passed, with the AXI inputs at +19.0 ps of hold in shift and capture at FF (run 34). That copy did not get the whole sign-off.
- Two M5 straps beside the header queue lowered the compact's grid estimate from 3.91% to 2.16% on VDD, but their layout was stopped in routing, so they are not in the scripts (run 32).
- The clock-pin slew at TT (59.9 ps against 60 ps) and the port-register offset at SS (28.5 ps against 30 ps) have little margin in A0, B0, B1 and C0, because B0, B1 and C0 keep the A0 tree.
- `make formal` fails: the tag allocator proof, split into one task a check, passes at `TAGS` = 768, the built size, but four bank-count checks at 1,024 are undecided after 1,800 s each (run 24, signoff/pending).
- The instance count is 69% above the plan's 48,000 at the smallest accepted `TAGS`; see Specification, Tag pool size.
- No register tells B1 from A0 and B0, or C0 from B1 (Integration notes, B1 and C0), and no revision carries spare cells, so a later fix needs new base layers.
- In B1 a clear one cycle early is caught by the bench only on `CNT_DISCARD` and `CNT_LOOKUP_ERROR`, because the Interface leaves the counting edge of the unpacker's three counters free (Verification, Known limits).
- C0's worst paths, the tag loop (+5.5 ps) and the core reset synchronizer to `host_tx_data` (+5.0 ps), have every logic cell at SLVT, so a grade faster than 833 ps needs sizing, buffering or an RTL change there (run 26).
