# Reticulum-SCS

Reticulum-SCS is the asymmetric multilevel outphasing signal separator of one
transmit path of an eight-path base-station transmitter. Each 1.125 GHz cycle
it takes two complex samples (16-bit I and Q), finds amplitude and phase with
a pipelined CORDIC, reads per-lane level-pair maps from eight 256 x 128 SRAMs,
scores every candidate pair of supply levels against the previous choice, and
emits for each sample two 2-bit supply levels and two 12-bit branch phases.
It is one flat block, `scs`, of 220.752 x 159.030 um in ASAP7, with full
scan, a March C- memory BIST and an IEEE 1149.1 test access port.

![Final layout](runs/layout.png)

Final layout of releases 1.1.2 and 1.1.3 (run E13, `make
level-force-reports`): logic cells coloured by floorplan unit, the eight
SRAMs along the north edge, pins on the west (`s_`, `r_`), east (`o_`) and
south (`clk`, `rst_n`, `tst_`) edges; routing, supply, fill and decap cells
are not drawn. The M7 reservation (every third track, 0.192 um pitch) is
finer than a pixel and is given as a note in the picture.

## Releases

| Release | Commit | What it is |
|---|---|---|
| 1.0 | 3515ffa | the signed-off block (whole runs S5 and S6) |
| 1.0.1 | dc8afa9 | corrections of the hand-off: the M7 placement rule and its check, a 10% derate on the SRAM's setup and hold requirements, the reset arcs in the views check, the proof of the synthesized netlist itself, and figures that cited no run; the new constraints gave a new layout, with two flow fixes that it needed (scan stitch at a synchronizer, slew of the static scan-mode tree) |
| 1.1 | e73e531 | the level force, a functional ECO on release 1.0.1's routed database: packet LEVEL_FORCE (opcode 8) holds both lanes on one level pair, status bit 12 reads FORCE_ON (*Reticulum-SCS interface*, section Level force (release 1.1)); replaced by 1.1.1 |
| 1.1.1 | 495b7d7 | replaces 1.1: the IDCODE carries version 2 (0x205C5001), so firmware and the test program can tell a part where opcode 8 forces from a 1.0.1 part, which 1.1 could not; a release acts whatever its pair field below NPAIRS 16; the new clock sinks hang by a leaf-load rule beside the select stage, which gives back the clock-pin slew and lockup hold that 1.1 lost; the frozen table keeps the grid; the router retry that could never fire is gone; replaced by 1.1.2 |
| 1.1.2 | c436bb8 | replaces 1.1.1 with the same function, ports and IDCODE: in 1.1.1 the new flip-flops shared the reset synchronizer's clock leaf, which moved the block's reset timing (the `rst_n` hold in shift fell to +14.6 ps and the functional model's `rst_n` bound moved by 11.4 ps); in 1.1.2 no new sink joins a leaf with a lockup, a synchronizer, a port-fed or a hold-critical register, lane0 and the middle branch each gain one leaf buffer, and the hold, the synchronizers' clocks and the functional reset bounds are back within 1 ps of 1.0.1's; goals and project checks now hold the clock-slew, hold, latch, skew and model-arc targets, and the ECO stage stops on a miss |
| 1.2 | bd9aae4 | withdrawn: a power recovery on release 1.1.2's routed database that resized 10,600 cells and rerouted 14,104 nets for 0.53 mW (run P14) with its sign-off OPEN; it changed the hand-off timing models unchecked, held neither the `rst_n` tree nor the port cones, used sub-x1 cells, and took its count goals from its own run (*Reticulum-SCS design review*, RX1 to RX3) |
| 1.1.3 | 08b47be | the hand-off, replacing 1.2: release 1.1.2's layout, GDS, netlist, abstract and IDCODE (0x205C5001) with stuck-at scan test patterns in STIL and their coverage, the shift models' `rst_n` setup arcs bounded by the shift budget (RX4), a synchronizer count in the leaf check (RX5), and 1.1.2's own row in the figures record |

The RTL in `rtl/`, the testbench in `tb/`, the model in `model/` and the
layout stages in `flow/` are release 1.0.1's. Release 1.1.2 keeps its RTL,
model and bench changes as patches in `eco/level_force/`, which make applies
to a copy in `build/level_force/src/`, and puts the change into the routed
database of 1.0.1 with a scripted ECO stage. Its own sign-off configuration,
`signoff/scs_level_force.toml`, includes the same locked limits and freezes
ports, pins, pin order, outline, placement and clock tree against the base.
Release 1.1.3 adds to 1.1.2's layout the scan test patterns
(`eco/level_force/atpg.mk`, `scripts/atpg_*.py`), built and checked by
`make level-force-signoff`.

Releases 1.0.1 and 1.1.3 were built in whole run W1, on a clean clone with
the locked limits beside it (`runs/signoff.rst`). The clone was taken at
commit aaa4425 and moved to 08b47be before its level-force part, and the
base part (`make signoff-base`) and the level-force part (`make
level-force-signoff`) ran side by side, because one after the other they
would not have ended in time. Every own check of both passed, the scan
patterns with their grading, STIL check and replay included, and
`signoff/pending` is empty. For release 1.1.3, `signoff run
signoff/scs_level_force.toml --release` in that clone gave **SIGNOFF
PASS**, 30 checks passed with lock, frozen (the grid among its items),
goals, record and the release bars, nothing open. For release 1.0.1,
`signoff run signoff/scs.toml` passed 28 checks, record included, with the
figures of S15, but **gatesim failed**: two reset runs of the final netlist
gave no verdict within 20 minutes while the machine ran at a load of about
30 on 15 cores. Run alone afterwards in the same clone,
`signoff run signoff/scs.toml --only gatesim` passed all 24 items in 22
minutes (SIGNOFF PARTIAL, as `--only` always gives), so 1.0.1 has every
check passed across the two runs but no single SIGNOFF PASS from W1; its
last whole PASS is S15. The commits after 08b47be add only the
README and the run records. The table below cites S15 for release 1.0.1,
whose figures W1 repeats, and E13 for the layout of 1.1.2 and 1.1.3, whose
figures W1's sign-off repeats (`runs/level_force.rst`).

## Targets and results

| Target | Limit | 1.0.1 (run S15) | 1.1.2 and 1.1.3 (run E13) | Source |
|---|---|---|---|---|
| Throughput | 2 samples a cycle (2.25 GS/s) | 2.000 samples a cycle | 2.000 | bench `workload` |
| Latency | at most 24 cycles | 20 cycles | 20 | bench, every streaming run |
| Setup at SS, 5% OCV, 27 ps uncertainty | >= 0 in func, shift, capture, mbist | +24.5 ps worst flip-flop path; lockups borrow time (latch setup 0) and pass | +24.5 ps | sign-off `slack`, `scripts/report_worst.py` |
| Hold at SS and FF, 8 ps uncertainty | >= 0 in every mode | +17.2 ps at flip-flops, +20.5 ps at lockup latches (FF) | +17.2 ps (17.183, the base's), +20.5 ps; release target within 1 ps of the base's | sign-off `slack`, goal `hold_slack_ns` |
| SRAM pins, 10% derate on delays and on setup and hold | >= 0 | worst setup +113.8 ps (`wd_in`, SS), worst hold +147.1 ps (`rd_out` capture, SS) | the same worst figures, every line within 2.3 ps of the base's | `make sram-pins`, `scripts/compare_sram_pins.py` |
| Selection loop | one select level at most added | +96.3 ps (flow's extraction, SS) | +86.0 ps | ECO stage report |
| Port budgets | s_ 360 ps, o_ 445 ps, r_ 400 ps, scan 5 ns, TAP 10 ns | met | met | sign-off `sdc`, `slack` |
| Outline | die 35,100 to 35,110 um2, fixed at RTL freeze | 220.752 x 159.030 um = 35,106.2 um2 | same, LEF identical | sign-off `goals`, `frozen` |
| Core clock skew | at most 80 ps, each corner; the ECO no worse than the base | 31.3 / 24.5 / 24.9 ps at SS / TT / FF | 30.9 / 24.5 / 24.7 ps | `make skew`, `make level-force-skew` |
| Clock-pin slew at TT | at most 60 ps (sign-off's limit); the ECO within 2 ps of 48.3 ps | 48.3 ps | 48.3 ps (48.344, the same pin) | sign-off `clocks`, goal `clock_slew_ps` |
| Reset timing of the ECO | synchronizers' clock, the functional models' reset arcs and the shift models' hold arcs within 1 ps of 1.0.1's; the shift models' `rst_n` setup arcs within the shift budget (4,973 ps) | | synchronizers within 0.8 ps; functional model's `rst_n` arcs within 0.6 ps and shift models' hold arcs within 0.8 ps; shift setup arcs at most 571.6 ps (run E16) | `make level-force-clock-report`, `make level-force-model-arcs` |
| SLVT share | at most 32% of cells, none in the CORDIC | 0.3% (151 of 49,163 cells), none in the CORDIC | 0.3% (151 of 49,290 cells), none in the CORDIC | `scripts/check_slvt.py` |
| Static IR drop | 3% a rail at 1.25 x peak power (2.4% at peak) | 1.22% (8.56 mV, VDD), 1.53% at 1.25 x | 1.22% (8.57 mV), 1.53% at 1.25 x | sign-off `ir`, `scripts/report_power.py` |
| Power at the peak workload (TT) | estimate, macros 5 mW each | 78.35 mW, of it 41.39 mW in the macros (each 5.17 to 5.18 mW) | 78.42 mW | sign-off `power` |
| Scan | 16 chains within two flip-flops, lockups at branch and edge changes | 700 to 701 shift cycles, 84 lockups; flush of every chain passes on the final netlist | 701 to 703, 88 lockups; flush passes | `make scan-final`, `make level-force-scan` |
| Stuck-at test coverage | at least 98%, fault coverage beside it | not measured | 99.21% test coverage (209,705 of 211,372 testable collapsed faults), 76.01% fault coverage (of 275,881 collapsed, 378,030 uncollapsed); the TAP's faults are 0.40% of all (run W1) | `make level-force-atpg`, `scripts/atpg_grade.py` |
| Scan test patterns | replayed on the final netlist without a mismatch | | 2,620 patterns, 1,845,183 cycles (18.45 ms) at 100 MHz shift; every pattern replayed on the final netlist without a mismatch, one flipped bit found at its chain and cycle, 20 drawn faults caught (run W1) | `make level-force-atpg-replay` |
| Transition coverage | where the generator offers a transition model | | open: the generator has stuck-at faults only | |
| Memory BIST | March C-, all eight macros, per-macro result | 20,509 cycles; each macro's fault gives its exact fail mask; the SVF sequence runs the whole BIST on the final netlist and reads a pass | the same on the ECO's netlist | bench `bist_fault`, `make svf-replay` |
| Utilization | 52% at the floorplan, about 1.4:1 | 51.85%, 1.40:1 (57.07% final) | 57.12% final | `scripts/check_util.py`, sign-off `placement` (`utilisation_pct`) |
| Cells | about 50,000 (estimate), NPAIRS 13 to 16 | 41,628 synthesized (NPAIRS 16); 49,163 placed | 41,703 resynthesized; 49,290 placed | sign-off `size`, `placement` |
| M7 reservation | every third M7 track free of the block's shapes | 1,150 tracks free in the GDS, open in the abstract at the buses' phase | the same | `scripts/check_m7.py`, `make views-check` |
| ECO targets | from the patch's count | | 186 cells added (124 to 278), 59 removed (59), 0 resized (0), 432 nets rerouted (at most 602); grid layers V7 to M9 unchanged | sign-off `frozen`, `goals` |

The clock-slew figures are sign-off's (`runs/signoff_clocks.txt` gives the
lines of runs S5, S9, E1, S10, E2, S15 and E13, with the SLVT check's lines
of S15 and E13). The S15 figures of power, drop and utilization are in
`runs/signoff.rst`, the E13 figures in `runs/level_force.rst`. TCK-to-TDO
delay of the block itself (for a direct daisy-chain hop), from `make tdo` in
run S9: 199.7 to 236.8 ps at SS and 100.3 to 116.7 ps at FF, the same in
E5. TDO changes on the falling edge of TCK; its 10 ns output budget is
referenced to that edge (*Reticulum-SCS interface*, section TDO output
timing).

NPAIRS is 16. One synthesis of the released RTL at each accepted value gave
38,737, 39,987, 40,629 and 41,937 cells for NPAIRS 13, 14, 15 and 16, so 16
comes nearest the 50,000-cell estimate (*Reticulum-SCS size by unit*,
section Candidate pairs). With release 1.0.1's constraints the same RTL
synthesizes to 41,628 cells.

## What is closed and what is open

Closed: sign-off of both releases in every mode and corner at the outline of
the RTL freeze; scan shift through every chain and a BIST run on all eight
SRAMs, both on the final netlists; static IR at the margin; the hand-off
views of both releases with the chain order and the test-port description;
the proof of the synthesized netlist that the layout is built from, and of
the stitched netlist, in CI; resets alone and together, at their minimum
lengths, in every cycle of both transfers between the clocks; the level
force with its own bench run, vectors, coverage and mutants, its force runs
at NPAIRS 13, its frozen comparison (grid layers included) and targets, the
equivalence of its final netlist with the patched RTL, and the release's
own IDCODE, which the views check holds. In release 1.1.2 the ECO's clock
sinks leave the base's reset, lockup, port and hold timing as it was: the
goals on clock-pin slew and hold, the judged leaf, synchronizer, latch and
skew checks, the functional model's reset arcs and the shift models' hold
arcs all hold 1.0.1's figures, and each check was seen to fail on release
1.1's layout (run E10). The shift models' `rst_n` setup arcs are held to the
shift budget instead, a one-sided bound that the specification explains,
and the check was seen to fail on a model raised past it (run E16). The
leaf check fails when the synchronizers it finds differ from the RTL's
(run E17). Release 1.1.3 hands over stuck-at scan test patterns with their
coverage (`runs/atpg.rst`): 99.21% test coverage and 76.01% fault coverage over 275,881
collapsed stuck-at faults with 2,620 patterns, replayed on the final
netlist without a mismatch (run W1, the same figures as run A4 in the
working tree).

Still open, and why:

- The SRAM macro has only a typical timing view and an abstract layout. Every
  figure on its paths is an estimate: the SRAM power (5 mW each as the
  requirements count it), the static IR drop, the SRAM setup and hold
  margins and the models' arcs through the SRAMs. The kit ships no layout
  for it, so it stays a black box in the GDS: its pins are checked, its
  inside is not.
- Transition-fault (at-speed) coverage is not measured. The generator,
  quaigh 0.0.5, has only stuck-at faults.
- Fault coverage is far below test coverage. The faults on the clock pins
  and clock tree, the scan-enable stuck-at-0 faults and the scan paths of
  the lockups and the scan-enable tree are not graded by the capture
  model. A stuck clock or scan-enable pin stops its chain, which the chain
  flush and every load would show, but no fault simulation of the shift was
  run, so they count as untestable. The faults of the test access port
  (0.40% of all) are not reached by scan. About 16,000 faults are
  redundant inside cells that synthesis gave two input pins on one net.
- The faults left undetected (about 0.8% of the testable ones) are not
  classified further. The generator proved the matching faults of its own
  model unobservable, but it keeps no list of them, so no per-fault proof
  is recorded.
- One control mutant survives in both releases: the core reset taken out of
  the logic of the BIST controller's operation polarity. No port shows the
  change, since the next run's drain sets the polarity before the BIST owns
  the macros again (*Reticulum-SCS verification*, Coverage and mutants).
- The timing models hold no arc between `tst_tck` and `clk`. The chip times
  those bounds as the integration notes say (*Reticulum-SCS integration
  notes*, Using the timing model). The models hold the `rst_n` and
  `tst_trst_n` bounds with the block's clock tree included; the notes give
  the difference.
- Below NPAIRS 16 the RTL is simulated only in the two force runs (`force`
  and `force_random` at NPAIRS 13, `make level-force-npairs13`), not in
  every bench run.
- The ECO stage's stop on a router marker was not seen on a bad input. Its
  stops on a hold margin and a setup miss were (run E9).
- The hand mutants and the broken model copies of the level force were run
  on release 1.1, not again on 1.1.1 or 1.1.2, whose RTL, model and bench
  patches are 1.1.1's (*Reticulum-SCS verification*, Level
  force). One hand mutant, a dropped BIST clear of the S17 and S18 copies,
  is not caught, because no port can show it.
- Power: of release 1.1.2's 78.42 mW the logic draws 37.03 mW, of which
  16.70 mW is the flip-flops' internal power and 6.57 mW the clock tree and
  gates, and only 10.64 mW is open to sizing, so a lower power needs an RTL
  or clock-tree change (`runs/power.rst`, run P1). Release 1.2's recovery
  is withdrawn.

The RTL was frozen at commit 14401de. After it, an RTL change needs a
reason from a report, a review or a failing test, and its commit message
gives it; a functional change is made as an ECO.

## Hand-off views

`make views` writes release 1.0.1's views into `build/views/`, `make
level-force-views` release 1.1.2's into `build/level_force/views/`: the GDS, the LEF abstract with the
reserved M7 tracks open, the netlist, the SPEF and the SDC of each mode, a
functional and a shift-mode timing model for each corner, the chain order,
and the test-port description with its SVF sequence. `make views-check`
reads them back, checks the test-port files against the interface
document's IDCODE of the release, and fails on any fault (`make
level-force-views-check` for 1.1.2); `make svf-replay` applies the
SVF to the final netlist. The releases have the same LEF abstract and pins;
their test-port descriptions differ only in the IDCODE (0x105C5001 for
1.0.1, 0x205C5001 for 1.1.1, 1.1.2 and 1.1.3). Release 1.1.3 adds
`scs_scan_patterns.stil`, the stuck-at scan test patterns in STIL, written
by `make level-force-atpg` into `build/level_force/views/` and read back
against the chain order and the grading report. The integration notes (*Reticulum-SCS
integration notes*)
list every file and give the pin edges and budgets, the M7 reservation, the
bump and IR assumptions, the test access port, the BIST procedure, the scan
set-up, the chain order and how to apply the patterns.

## Build and test

The test command is `make ci`: sign-off's lock, design, bench, coverage and
mutant checks, the model's own tests, the flow through placement and scan
stitching, the early sign-off on the stitched layout, the floorplan,
utilization and scan checks, the equivalence of the synthesized and the
stitched netlists with the RTL, and for release 1.1.2 the patched design's
lock, design, bench, coverage and mutant checks, its model tests, its force
runs at NPAIRS 13 and the equivalence of its synthesized netlist (`make
level-force-ci`). `.ci/run` installs what it needs and calls it. On a clean
clone of commit 21f96d2, beside a working-tree sign-off, it passed in 22
min 34 s (`runs/ci_timing.txt`). `make bench-fourstate` and `make
level-force-bench-fourstate` run every bench run in the four-state
simulator as well.

`make signoff` rebuilds both releases from a clean checkout and signs off
each: `make signoff-base` builds release 1.0.1 (synthesis, the layout stages
to GDS with the routed repair stage, the project's own checks, the views and
their check, the TCK-to-TDO and SRAM-pin reports, the picture) and runs
`signoff run signoff/scs.toml`; `make level-force-signoff` then patches and
resynthesizes the RTL, measures the base's clock leaves, runs the ECO stage
on that database, the same checks, views and reports on its result with
the clock report (new and touched leaves, the synchronizers' clocks and the
worst latch hold against the base, each judged), the skew against the
base's, the comparison of the reset arcs of both releases' timing models,
the scan test patterns with their grading, STIL view and replay (`make
level-force-atpg`), and `signoff run signoff/scs_level_force.toml`. `make
power-classes` tables the logic's power by class on release 1.1.2's layout
and its sign-off power report. To build release 1.0.1 alone, run `make signoff-base`. A stage is redone only when the content of its inputs changes
(`scripts/stage.py`). Make `build/` a link to a folder of your own, for
example under /var/cache, before the first run.

The project needs these installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` with their
versions, OpenROAD for pictures, ImageMagick (`convert`) to reduce the
picture's colours, Verilator, Yosys and KLayout, Python 3 with pytest and
venv, and Rust's cargo. `make atpg-tools` installs the scan pattern
generator, quaigh 0.0.5 from crates.io, and its netlist converter, nl2bench
0.13.0 from PyPI, with the versions pinned in `tools/atpg.mk` and
`tools/atpg_requirements.txt`, into `build/atpg-tools/`.

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `scs_pkg.sv` holds NPAIRS |
| `tb/` | self-checking testbench, macro model with fault injection |
| `model/` | bit-exact reference model and vector generator |
| `tests/` | model tests, generated vectors (`tests/cases/`), four-state, scan-flush and SVF-replay benches |
| `flow/` | constraints by mode and the layout stages |
| `scripts/` | own checks, view writers and reports |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `eco/level_force/` | releases 1.1.2 and 1.1.3: RTL, model and bench patches, the patched design's description, the ECO layout stage, the scan test patterns and their make rules |
| `signoff/` | sign-off configurations of the two releases, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, verification, design review, size |
| `runs/` | run table, run records, report excerpts and pictures |
