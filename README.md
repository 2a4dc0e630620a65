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

Layout of the level force, the hand-off layout of release 2.0.1 (run B1, `make level-force-reports`). Logic cells are coloured by floorplan unit, and the eight SRAMs sit along the north edge.

![Final layout of the 1.2 GHz speed grade](runs/scs_1200/layout.png)

Layout of the speed grade `scs_1200` of release 2.0.1 (run B1, `make fast-reports`). The output stage stands with the select in the column between the lanes, and no fence holds it at the east edge.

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
| 2.0.1 | ccbd11f | the path from `tst_scan_en` to `tst_so` bounded at the block's 2 ns of the tester's 4 ns strobe window, in place of a false path that the delivered patterns made untrue; the three designs laid out again under it, with the speed grade's timing ECO repairing setup to 15 ps, and signed off with their views and scan patterns (RA1) |
| 2.0.2 | 9780ced | *Reticulum-SCS interface* states eight outcomes that it had left open and the IDCODE's manufacturer field as fixed in the delivered block, as the test-port description now does too (RA2) |

## Targets and results

The three layouts are those of release 2.0.1, built again under the bounded shift constraints, and their figures are those of run B1 unless a cell names another run.

| Target | Limit | `scs`, release 1.0.1's design | Level force, the hand-off with release 1.1.4's function | `scs_1200`, the 1.2 GHz speed grade | Source |
|---|---|---|---|---|---|
| Throughput | 2 samples a cycle (2.25 GS/s) | 2.000 samples a cycle | 2.000 | 2.000, 2.40 GS/s at 1.2 GHz (limit 2.4) | bench `workload` |
| Latency | at most 24 cycles | 20 cycles | 20 | 20 | bench, every streaming run |
| Setup at SS, 5% OCV, 27 ps uncertainty | >= 0 in func, shift, capture and mbist | +23.8 ps at flip-flops, lockups borrow and pass | +23.8 ps | +21.5 ps at flip-flops at 833.3 ps | sign-off `slack` |
| Hold at SS and FF, 8 ps uncertainty | >= 0, the ECO within 1 ps of the base | +17.3 ps, +22.9 ps at lockups (FF) | +17.3 ps, +22.9 ps at lockups | +17.1 ps, +21.3 ps at lockups (FF) | sign-off `slack`, goal `hold_slack_ns` |
| Scan enable to scan out | `tst_scan_en` to `tst_so` within the block's 2 ns of the tester's 4 ns strobe window | 423.6 to 468.3 ps at SS, 217.7 to 247.6 ps at FF, least slack +1,224.4 ps | 424.1 to 468.4 ps at SS, 218.0 to 247.7 ps at FF, +1,223.5 ps | 721.0 to 788.3 ps at SS, 357.5 to 403.8 ps at FF, +916.1 ps | `make scan-out`, sign-off `slack` in shift |
| SRAM pins, 10% derate | >= 0 | setup +106.3 ps (`ce_in`, SS), hold +142.9 ps (`ce_in`, FF) | setup +106.3 ps, hold +143.0 ps | setup +94.1 ps (`wd_in`, SS), hold +126.7 ps (`rd_out`, SS) | `make sram-pins` |
| Selection loop | at most one select level added | +114.7 ps (flow's extraction, SS) | +52.1 ps (flow's extraction, SS, the ECO stage's report) | two 16:1 selects, outside the 80 ps window of the placed report (D1: +94.5 ps) | ECO stage report |
| Port budgets | s_ 360 ps, o_ 445 ps, r_ 400 ps, scan 5 ns, TAP 10 ns | met | met | met, in picoseconds as for `scs` | sign-off `sdc`, `slack` |
| TCK to TDO, for a direct daisy-chain hop | 10 ns from the falling TCK edge | 200.0 to 237.0 ps at SS, 100.5 to 116.9 ps at FF | the same within 0.1 ps | 208.1 to 250.2 ps at SS, 105.9 to 124.7 ps at FF | `make tdo` |
| Outline | die 35,100 to 35,110 um2, fixed at the RTL freeze | 220.752 x 159.030 um = 35,106.2 um2 | the same | the same, pins and grid frozen against `scs` | sign-off `goals`, `frozen` |
| Core clock skew | at most 80 ps, the ECO no worse than the base | 32.1 / 25.1 / 25.0 ps at SS / TT / FF | 31.8 / 24.7 / 24.8 ps | 49.5 / 44.4 / 41.5 ps | `make skew`, `make level-force-skew` |
| Clock-pin slew at TT | at most 60 ps, the ECO within 2 ps of the base | 48.2 ps | 48.2 ps | 50.7 ps | sign-off `clocks` |
| Reset timing of the ECO | within 1 ps of the base, shift setup arcs within 4,973 ps | | synchronizers 0.8 ps, functional arcs 0.6 ps, shift hold arcs 0.8 ps, shift setup arcs at most 589.4 ps | not a target of the speed grade | `make level-force-clock-report`, `make level-force-model-arcs` |
| SLVT share | at most 32% of cells, none in the CORDIC | 0.3% (160 of 49,256) | 0.3% (160 of 49,379) | 8.2% (4,130 of 50,196), the CORDIC allowed SLVT | `scripts/check_slvt.py` |
| Static IR drop | 3% a rail at 1.25 x peak power | 1.23% (8.59 mV), 1.53% at 1.25 x | 1.23% (8.60 mV), 1.54% at 1.25 x | 1.40% (9.79 mV), 1.75% at 1.25 x | sign-off `ir` |
| Power at the peak workload, TT | estimate, 5 mW a macro | 78.49 mW, 41.39 mW of it in the macros | 78.56 mW | 82.77 mW at 1.2 GHz, 43.01 mW of it in the macros | sign-off `power` |
| Scan | 16 chains within two flip-flops | 700 to 701 shift cycles, 84 lockups, flush passes | 701 to 703, 88 lockups, flush passes | 701 to 702, 94 lockups, flush passes | `make scan-final`, `make level-force-scan` |
| Stuck-at coverage | test coverage at least 98%, fault coverage beside it | not measured | 98.71% test coverage, 90.63% fault coverage | 98.39% test coverage, 90.31% fault coverage | `make level-force-atpg`, `make fast-atpg` |
| Scan test patterns | replayed from the STIL view without a mismatch | | chain test and 2,908 patterns, 2,048,702 tester cycles at 100 MHz, replay without a mismatch, 120 drawn faults each as the grading predicts | chain test and 2,738 patterns, 1,926,282 tester cycles, replay without a mismatch, 120 drawn faults each as the grading predicts | `make level-force-atpg-replay` |
| Memory BIST | March C-, all eight macros, a result per macro | 20,509 cycles, exact fail mask per macro, SVF run passes on the final netlist | SVF run passes on the final netlist | SVF run passes on the final netlist | bench `bist_fault`, `make svf-replay` |
| Utilization | 52% at the floorplan, about 1.4:1 | 51.85%, 1.40:1, 57.15% final | 57.20% final | 52.03% at the floorplan (bound 51% to 56%), 57.27% final | `scripts/check_util.py`, sign-off `placement` |
| Cells | about 50,000, NPAIRS 13 to 16 | 41,628 synthesized at NPAIRS 16, 49,256 placed | 41,703 synthesized, 49,379 placed | 42,202 synthesized, 50,196 placed | sign-off `size`, `placement` |
| M7 reservation | every third M7 track free | 1,150 tracks free in the GDS, open in the abstract | the same | the same | `scripts/check_m7.py`, `make views-check` |
| ECO targets | from the patch's count on its base |  | 181 cells added (124 to 278), 58 removed, 0 resized, 419 nets rerouted (at most 602), grid layers unchanged | not a target of the speed grade | sign-off `frozen`, `goals` |

The report lines behind each figure are in *Scan-out bound runs* (run B1), and those of earlier layouts in *Whole sign-off runs*, *Level-force ECO runs*, *Scan test pattern runs*, *Power recovery runs* and *1.2 GHz speed grade runs*.
The speed grade's limits are those of `signoff/scs_1200.limits.toml`: `clk` at 833.3 ps in func, capture and mbist, the port budgets in picoseconds as for `scs`, 2.4 GS/s and the outline of `scs`.
The RTL was frozen at commit 14401de, and from then on a functional change is made as a patch, applied to a copy: the level force's as an ECO, the speed grade's in a layout of its own.

## What is closed and what is open

Closed:

- Release 2.0.1: the path from `tst_scan_en` to `tst_so` is bounded in the shift constraints of all three designs, the views check's top repeats the bound, and the integration notes give the chip its 2 ns. `make scan-out` passes at SS and FF on the three layouts, and fails on all 16 scan outputs with the released constraints and with both spoilt copies of `make scan-out-bad` (*Scan-out bound runs*, B1).
- The three layouts of release 2.0.1 signed off in the main build of the release's sources: `scs` with SIGNOFF PASS (28 checks, the record written, B1), the level force with SIGNOFF PASS with the release bars (30 checks, nothing open, the record check passing, B2), and `scs_1200` with SIGNOFF PASS with the release bars (30 checks, nothing open, the record check passing, B2), its LEF equal to the level force's in footprint and every pin (`make fast-abstract`).
- Their own checks in the same build: skew, scan structure and flush, utilization, floorplan, SLVT, M7, equivalence of the synthesized and final netlists, four-state, views written and checked (the shift models with the new arc), the SVF replay of the whole BIST, TDO and SRAM pin reports, and for the level force its reset, clock-leaf, latch-hold and model-arc targets against the new base.
- The level force's scan patterns on its new layout: 98.71% test coverage, the limit seen to fail on 50 patterns, the STIL read back with both spoilt copies failing, and the chain test and all 2,908 patterns replayed from the STIL without a mismatch, the flipped bit found, and 120 drawn faults each as the grading predicts. The speed grade's likewise: 98.39% test coverage and 2,738 patterns, the same checks passing.
- Release 2.0.2: *Reticulum-SCS interface* states the eight outcomes and the manufacturer field, and the test-port descriptions of the three layouts were written and checked with the new row (B1).
- `.ci/run` on a clean clone of 9780ced with an empty HOME passed in 14 min 27 s, with a sign-off and `make signoff` running beside it.
- Earlier releases keep their own records: 1.0.1 signed off in W2 and W3, 1.1.4 in W2 and W3 with the release bars, 2.0 in D2 and W3 (*Whole sign-off runs*).
- Scan shift of every chain and a BIST run on all eight SRAMs, both on the final netlists, and static IR at the margin.
- Resets alone and together, at their minimum lengths, in every cycle of both clock transfers.

Open:

- No whole `make signoff` has ended on a clean clone of release 2.0.2 (W4, *Scan-out bound runs*). The first start ran out of memory with two sign-offs and a pattern replay beside it. The second start, from 18:51, had not ended at landing.
  - Its base part passed: SIGNOFF PASS, 29 checks, and every own check.
  - The speed grade's own part passed, with layout, views and patterns byte-equal to B1's.
  - The level force's sign-off with the release bars, started by hand in the same clone, passed.
  - The speed grade's sign-off, started by hand beside it, failed only on `gatesim`: a reset run had no verdict within 20 minutes at a load of about 30. The same netlist passed all 24 gate-level items in B2.
- The level force and the speed grade were signed off with the release bars in runs of their own after their figures were recorded by runs of the figures' checks, not by one run with the record written.
- The speed grade's skew rose from 31.2 to 49.5 ps at SS in its new layout, within the 80 ps limit, and its cause was not traced.
- Release 2.0's limits on what is measured stay: no stage report gives the speed grade's selection loop's routed slack, and its timing models are checked against its own flat timing only.
- The SRAM has a typical timing view and an abstract only, so every figure on its paths is an estimate and its inside is not checked.
- Transition-fault coverage is not measured, because the generator has stuck-at faults only.
- Faults undetected with no proof: 3,278 in the level force's patterns, 2,742 of them observable and 512 masked (B1). In the speed grade's, 4,113, 2,697 of them observable and 1,392 masked (B1).
- The untestable faults drawn for the replay run over the chain test and the first 300 patterns, not all of them.
- One control mutant survives (*Reticulum-SCS verification*, Coverage and mutants).
- The timing models hold no arc between `tst_tck` and `clk` (*Reticulum-SCS integration notes*, Using the timing model).
- Below NPAIRS 16 the RTL is simulated only in the two force runs (`make level-force-npairs13`).
- The ECO stage's stop on a router marker was not seen on a bad input, and its other stops were (E9).
- The level force's hand mutants ran on release 1.1 only, and one is not caught (*Reticulum-SCS verification*, Level force).
- Of the 78.42 mW at the peak workload of release 1.1.2's layout the logic drew 37.03 mW, of which only 10.64 mW was open to sizing, so a lower power needs an RTL or clock-tree change (*Power recovery runs*, P1).

## Build and test

Make `build/` a link to a folder of your own, for example under /var/cache, before the first run. A stage is redone only when the content of its inputs changes.

| Command | What it runs |
|---|---|
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks, the model tests, the flow through scan stitching with the early sign-off and the floorplan, utilization and scan checks, and the equivalence proofs, for the base and the level force; beside them release 2.0's lock, design and bench checks and its flow through stitching with the early sign-off (14 min 27 s on a clean clone of 9780ced, with other runs beside it) |
| `make signoff` | the three layouts from a clean checkout: `make signoff-base` for `scs`, then `make level-force-signoff` for the ECO with its checks, views, reports and scan patterns, and beside them `make fast-own` for the speed grade, each ending in the sign-off command; the speed grade's `make fast-late` runs last. The start and end of each part go to `build/signoff-times.txt` |
| `make scan-out`, `make scan-out-bad` | the scan-enable to scan-out paths of a final database at SS and FF under the shift constraints' bound, and the same report on two spoilt copies of the constraints, which must fail; both run among the own checks of each layout |
| `make level-force-atpg` | generation and grading of the scan patterns, the STIL view and its read-back |
| `make level-force-atpg-replay` | the STIL replayed on the final netlist, with a flipped bit and injected faults |
| `make fast-final`, `make fast-signoff` | the speed grade's layout in `build/scs_1200`, then its own checks, views, reports and scan patterns (`make fast-own`) and its abstract check and sign-off with the release bars (`make fast-late`), which read the layout of `scs` and the level force's views |
| `make views`, `make level-force-views` | the hand-off views, checked by `make views-check` and `make level-force-views-check` |

The project's sign-off is the installed `signoff` command, and a release is signed off only when it reads SIGNOFF PASS.
The synthesis, layout, simulation and equivalence tools and their versions are given in `tools/`, which holds everything that names them.
You also need OpenROAD for pictures, ImageMagick, Verilator, Yosys, KLayout, Python 3 with pytest and venv, and cargo.
`make atpg-tools` installs the pattern generator quaigh 0.0.5 (crates.io) and its converter nl2bench 0.13.0 (PyPI) into `build/atpg-tools/`.

The RTL in `rtl/`, the testbench in `tb/`, the model in `model/` and the layout stages in `flow/` are release 1.0.1's, with the shift constraints of release 2.0.1. Make builds the layouts of release 2.0.1; the layouts of earlier releases are built from their own commits. The later releases keep their patches, ECO stage and scan pattern rules in `eco/level_force/`, which make applies to a copy in `build/level_force/src/`.
Release 2.0 keeps its patches of the RTL, model, testbench and flow settings, its pin table and its make targets in `scs_1200/`; make applies the level force's patches and its own to a copy in `build/scs_1200/src/`, and its stages run that copy of the flow.
The documents are in `doc/`: the specification, the interface, the integration notes with the list of hand-off files, verification, size and the design review.
The run table, the run records and the pictures are in `runs/`.
