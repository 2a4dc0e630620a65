# Reticulum-SCS

Reticulum-SCS is the asymmetric multilevel outphasing signal separator of one
transmit path of an eight-path base-station transmitter. Each 1.125 GHz cycle
it takes two complex samples (16-bit I and Q), finds amplitude and phase with
a pipelined CORDIC, reads per-lane level-pair maps from eight 256 x 128 SRAMs,
scores every candidate pair of supply levels against the previous choice, and
emits for each sample two 2-bit supply levels and two 12-bit branch phases.
It is one flat block, `scs`, of 220.752 x 159.030 um in ASAP7, with full
scan, a March C- memory BIST and an IEEE 1149.1 test access port.
Release 2.0, `scs_1200`, is a 1.2 GHz speed grade of the same function for a
2.4 GS/s path, with its own layout in the same outline, pins and power grid.

![Final layout](runs/layout.png)

Layout of release 1.1.2, the hand-off layout since (run E13, `make level-force-reports`). Logic cells are coloured by floorplan unit, and the eight SRAMs sit along the north edge.

![Final layout of the 1.2 GHz speed grade](runs/scs_1200/layout.png)

Layout of release 2.0, `scs_1200` (run D2, `make fast-reports`). The output stage stands with the select in the column between the lanes, and no fence holds it at the east edge.

## Releases

The findings named below are those of *Reticulum-SCS design review*.

| Release | Commit | What it is |
|---|---|---|
| 1.0 | 3515ffa | the first signed-off block (whole runs S5 and S6) |
| 1.0.1 | dc8afa9 | corrections of 1.0's hand-off (RR1 to RR5), among them the M7 placement rule and a 10% derate on the SRAM's setup and hold, and the new layout that they gave |
| 1.1 | e73e531 | the level force (opcode 8, status bit FORCE_ON) as an ECO on 1.0.1's routed database, replaced by 1.1.1 |
| 1.1.1 | 495b7d7 | IDCODE 0x205C5001, a release that acts whatever its pair field, and new clock sinks placed by a leaf-load rule (RV1 to RV6), replaced by 1.1.2 |
| 1.1.2 | c436bb8 | the same function and IDCODE, with no new sink on a protected clock leaf, so the reset timing is back within 1 ps of 1.0.1's (RW1 to RW5) |
| 1.2 | bd9aae4 | withdrawn, a power recovery on 1.1.2's database that saved 0.53 mW with its sign-off OPEN (RX1 to RX3, RX6) |
| 1.1.3 | 08b47be | 1.1.2's layout with stuck-at scan patterns (99.21% test coverage, 76.01% fault coverage, run W1) and the fixes of RX4 and RX5 |
| 1.1.4 | 618d0e6 | the hand-off, with 1.1.2's layout, netlist and IDCODE and the scan patterns made, counted, written and checked again (RY1 to RY5) |
| 2.0 | 48effd3 | the 1.2 GHz speed grade `scs_1200` beside 1.1.4: its function with the force loaded at S18 and plain load enables at the input stage, IDCODE 0x305C5001, a new layout in 1.0.1's outline, pins and grid, and its own views and scan patterns (RZ1 to RZ5) |

## Targets and results

Release 1.0.1's figures are those of whole run S15 and release 1.1.2's layout those of run E13, unless a cell names another run.

| Target | Limit | 1.0.1 (S15) | 1.1.2 layout, releases 1.1.2, 1.1.3 and 1.1.4 (E13) | 2.0, `scs_1200` (D2) | Source |
|---|---|---|---|---|---|
| Throughput | 2 samples a cycle (2.25 GS/s) | 2.000 samples a cycle | 2.000 | 2.000, 2.40 GS/s at 1.2 GHz (limit 2.4) | bench `workload` |
| Latency | at most 24 cycles | 20 cycles | 20 | 20 | bench, every streaming run |
| Setup at SS, 5% OCV, 27 ps uncertainty | >= 0 in func, shift, capture and mbist | +24.5 ps at flip-flops, lockups borrow and pass | +24.5 ps | +19.0 ps at flip-flops at 833.3 ps | sign-off `slack` |
| Hold at SS and FF, 8 ps uncertainty | >= 0, the ECO within 1 ps of the base | +17.2 ps, +20.5 ps at lockups (FF) | +17.2 ps (17.183, the base's), +20.5 ps | +15.4 ps, +20.3 ps at lockups (FF) | sign-off `slack`, goal `hold_slack_ns` |
| SRAM pins, 10% derate | >= 0 | setup +113.8 ps (`wd_in`, SS), hold +147.1 ps (`rd_out`, SS) | the same worst figures (P13's table of 1.1.2) | setup +88.6 ps (`wd_in`, SS), hold +138.9 ps (`rd_out`, SS) | `make sram-pins` |
| Selection loop | at most one select level added | +96.3 ps (flow's extraction, SS) | +86.0 ps (flow's extraction, SS, W2's ECO stage report) | two 16:1 selects, outside the 80 ps window of the placed report (D1: +94.5 ps) | ECO stage report |
| Port budgets | s_ 360 ps, o_ 445 ps, r_ 400 ps, scan 5 ns, TAP 10 ns | met | met | met, in picoseconds as for `scs` | sign-off `sdc`, `slack` |
| TCK to TDO, for a direct daisy-chain hop | 10 ns from the falling TCK edge | 199.7 to 236.8 ps at SS, 100.3 to 116.7 ps at FF (S9) | the same in 1.1.1 (E5) | 208.1 to 250.8 ps at SS, 105.9 to 124.9 ps at FF | `make tdo` |
| Outline | die 35,100 to 35,110 um2, fixed at the RTL freeze | 220.752 x 159.030 um = 35,106.2 um2 | the same, LEF identical | the same, every LEF pin equal to 1.1.4's | sign-off `goals`, `frozen` |
| Core clock skew | at most 80 ps, the ECO no worse than the base | 31.3 / 24.5 / 24.9 ps at SS / TT / FF | 30.9 / 24.5 / 24.7 ps | 31.2 / 26.6 / 24.4 ps | `make skew`, `make level-force-skew` |
| Clock-pin slew at TT | at most 60 ps, the ECO within 2 ps of 48.3 ps | 48.3 ps | 48.3 ps, the same pin | 50.4 ps | sign-off `clocks` |
| Reset timing of the ECO | within 1 ps of 1.0.1's, shift setup arcs within 4,973 ps |  | synchronizers 0.8 ps, functional arcs 0.6 ps, shift hold arcs 0.8 ps, shift setup arcs at most 571.6 ps (E16) | not a target of 2.0 | `make level-force-clock-report`, `make level-force-model-arcs` |
| SLVT share | at most 32% of cells, none in the CORDIC | 0.3% (151 of 49,163) | 0.3% (151 of 49,290) | 8.2% (4,078 of 49,716), the CORDIC allowed SLVT | `scripts/check_slvt.py` |
| Static IR drop | 3% a rail at 1.25 x peak power | 1.22% (8.56 mV), 1.53% at 1.25 x | 1.22% (8.57 mV), 1.53% at 1.25 x | 1.40% (9.80 mV), 1.75% at 1.25 x | sign-off `ir` |
| Power at the peak workload, TT | estimate, 5 mW a macro | 78.35 mW, 41.39 mW of it in the macros | 78.42 mW | 82.67 mW at 1.2 GHz, 43.01 mW of it in the macros | sign-off `power` |
| Scan | 16 chains within two flip-flops | 700 to 701 shift cycles, 84 lockups, flush passes | 701 to 703, 88 lockups, flush passes | 701 to 702, 94 lockups, flush passes | `make scan-final`, `make level-force-scan` |
| Stuck-at coverage | test coverage at least 98%, fault coverage beside it | not measured | 98.79% test coverage, 90.64% fault coverage (A7, W2) | 98.41% test coverage, 90.33% fault coverage (A9) | `make level-force-atpg` |
| Scan test patterns | replayed from the STIL view without a mismatch |  | chain test and 2,724 patterns, 1,919,166 tester cycles at 100 MHz, replay without a mismatch, 120 drawn faults each as the grading predicts (A8, W2) | chain test and 2,772 patterns, 1,950,184 tester cycles, replay without a mismatch, 120 drawn faults each as the grading predicts (A9) | `make level-force-atpg-replay` |
| Memory BIST | March C-, all eight macros, a result per macro | 20,509 cycles, exact fail mask per macro, SVF run passes on the final netlist | the same | SVF run passes on the final netlist | bench `bist_fault`, `make svf-replay` |
| Utilization | 52% at the floorplan, about 1.4:1 | 51.85%, 1.40:1, 57.07% final | 57.12% final | 52.03% at the floorplan (bound 51% to 56%), 57.15% final | `scripts/check_util.py`, sign-off `placement` |
| Cells | about 50,000, NPAIRS 13 to 16 | 41,628 synthesized at NPAIRS 16, 49,163 placed | 41,703 resynthesized, 49,290 placed | 42,202 synthesized, 49,716 placed | sign-off `size`, `placement` |
| M7 reservation | every third M7 track free | 1,150 tracks free in the GDS, open in the abstract | the same | the same | `scripts/check_m7.py`, `make views-check` |
| ECO targets | from the patch's count |  | 186 cells added (124 to 278), 59 removed, 0 resized, 432 nets rerouted (at most 602), grid layers unchanged | not a target of 2.0 | sign-off `frozen`, `goals` |

The report lines behind each figure are in *Whole sign-off runs*, *Level-force ECO runs*, *Scan test pattern runs*, *Power recovery runs* and *1.2 GHz speed grade runs*.
Release 2.0's figures are those of run D2 (layout of commit 5b595d3, sign-off and own checks on the sources of commit 53c4cd7), which whole run W3 repeated byte for byte from a clean clone of 48effd3, and its limits are those of `signoff/scs_1200.limits.toml`: `clk` at 833.3 ps in func, capture and mbist, the port budgets in picoseconds as for `scs`, 2.4 GS/s and the outline of `scs`.
The RTL was frozen at commit 14401de, and from then on a functional change is made as a patch, applied to a copy: the level force's as an ECO, the speed grade's in a layout of its own.

## What is closed and what is open

Closed:

- Release 2.0, the 1.2 GHz speed grade: SIGNOFF PASS of `signoff/scs_1200.toml` with the release bars (30 checks, nothing open) in whole run W3 on a clean clone of 48effd3, every own check of `make fast-own` passing in W3's `make signoff`, the frozen outline, pins and grid against 1.0.1, its LEF equal to 1.1.4's in footprint and every pin, and its scan patterns graded, read back and replayed (*Whole sign-off runs*, W3; *1.2 GHz speed grade runs*).
- Release 1.0.1 gave SIGNOFF PASS (29 checks) in whole runs W2 and W3 from clean clones of 618d0e6 and 48effd3, with every own check passing and the same final DEF.
- The layout of 1.1.2 gave SIGNOFF PASS with the release bars in E15, as release 1.1.3 in W1, and as release 1.1.4 in W2 and W3 (30 checks, nothing open).
- The scan patterns of 1.1.4 in W2: 98.79% test coverage under the chip's port access, the limit seen to fail on 50 patterns, the STIL read back bit by bit, and the chain test and every pattern replayed from the STIL with 120 drawn faults each as the grading predicts.
- Scan shift of every chain and a BIST run on all eight SRAMs, both on the final netlists, and static IR at the margin.
- The hand-off views of the three layouts, read back with the test-port description and the release's IDCODE.
- Equivalence of the synthesized and stitched netlists in CI, of the ECO's final netlist with the patched RTL, and of release 2.0's synthesized and final netlists with its RTL.
- Resets alone and together, at their minimum lengths, in every cycle of both clock transfers.
- The ECO leaves 1.0.1's reset, lockup, port and hold timing as it was. Each check failed on 1.1's layout (E10), the shift setup bound on a raised arc (E16), and the synchronizer count on an RTL with one more (E17 on the base RTL, and on the patched RTL by `make level-force-sync-check-bad` in W2).

Open:

- W3 is not one `make signoff` call that ended. Its base part passed, and release 2.0's own part and the level force's own checks all passed, but the call's last two steps, the level force's sign-off and release 2.0's `make fast-late`, had not ended at landing. The verdicts of both come from the same sign-off commands started by hand in W3's clone, and release 2.0's abstract check was run by hand against W2's release 1.1.4 LEF (*Whole sign-off runs*, W3).
- `make ci` took 25 min 7 s on a clean clone of 53c4cd7 with release 2.0's sign-off and pattern generation running beside it, over the 20-minute aim; it was not timed on a quiet machine.
- Release 2.0 keeps the base's limits on what is measured: no stage report gives its selection loop's routed slack, and its timing models are checked against its own flat timing only.
- The SRAM has a typical timing view and an abstract only, so every figure on its paths is an estimate and its inside is not checked.
- Transition-fault coverage is not measured, because the generator has stuck-at faults only.
- 3,068 faults are undetected with no proof, 2,520 of them observable, mostly in the selection compare trees; a second generation pass is open (*Scan test pattern runs*, A7). In release 2.0 4,050 are, 2,650 of them observable and 1,376 masked, 1,006 of those in the input stage (A9).
- The untestable faults drawn for the replay ran over the chain test and the first 300 patterns, not all 2,724 (2,772 in release 2.0).
- One control mutant survives (*Reticulum-SCS verification*, Coverage and mutants).
- The timing models hold no arc between `tst_tck` and `clk` (*Reticulum-SCS integration notes*, Using the timing model).
- Below NPAIRS 16 the RTL is simulated only in the two force runs (`make level-force-npairs13`).
- The ECO stage's stop on a router marker was not seen on a bad input, and its other stops were (E9).
- The level force's hand mutants ran on release 1.1 only, and one is not caught (*Reticulum-SCS verification*, Level force).
- Of the 78.42 mW at the peak workload the logic draws 37.03 mW, of which only 10.64 mW is open to sizing, so a lower power needs an RTL or clock-tree change (*Power recovery runs*, P1).

## Build and test

Make `build/` a link to a folder of your own, for example under /var/cache, before the first run. A stage is redone only when the content of its inputs changes.

| Command | What it runs |
|---|---|
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks, the model tests, the flow through scan stitching with the early sign-off and the floorplan, utilization and scan checks, and the equivalence proofs, for the base and the level force; beside them release 2.0's lock, design and bench checks and its flow through stitching with the early sign-off (25 min 7 s on a clean clone of 53c4cd7, with other runs beside it) |
| `make signoff` | the three releases from a clean checkout: `make signoff-base` for release 1.0.1, then `make level-force-signoff` for the ECO with its checks, views, reports and scan patterns, and beside them `make fast-own` for release 2.0, each ending in the sign-off command; release 2.0's `make fast-late` runs last. The start and end of each part go to `build/signoff-times.txt` |
| `make level-force-atpg` | generation and grading of the scan patterns, the STIL view and its read-back |
| `make level-force-atpg-replay` | the STIL replayed on the final netlist, with a flipped bit and injected faults |
| `make fast-final`, `make fast-signoff` | release 2.0's layout in `build/scs_1200`, then its own checks, views, reports and scan patterns (`make fast-own`) and its abstract check and sign-off with the release bars (`make fast-late`), which read release 1.0.1's layout and release 1.1.4's views |
| `make views`, `make level-force-views` | the hand-off views, checked by `make views-check` and `make level-force-views-check` |

The project's sign-off is the installed `signoff` command, and a release is signed off only when it reads SIGNOFF PASS.
The synthesis, layout, simulation and equivalence tools and their versions are given in `tools/`, which holds everything that names them.
You also need OpenROAD for pictures, ImageMagick, Verilator, Yosys, KLayout, Python 3 with pytest and venv, and cargo.
`make atpg-tools` installs the pattern generator quaigh 0.0.5 (crates.io) and its converter nl2bench 0.13.0 (PyPI) into `build/atpg-tools/`.

The RTL in `rtl/`, the testbench in `tb/`, the model in `model/` and the layout stages in `flow/` are release 1.0.1's. The later releases keep their patches, ECO stage and scan pattern rules in `eco/level_force/`, which make applies to a copy in `build/level_force/src/`.
Release 2.0 keeps its patches of the RTL, model, testbench and flow settings, its pin table and its make targets in `scs_1200/`; make applies the level force's patches and its own to a copy in `build/scs_1200/src/`, and its stages run that copy of the flow.
The documents are in `doc/`: the specification, the interface, the integration notes with the list of hand-off files, verification, size and the design review.
The run table, the run records and the pictures are in `runs/`.
