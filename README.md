# Reticulum-SCS

Reticulum-SCS is the asymmetric multilevel outphasing signal separator of one
transmit path of an eight-path base-station transmitter. Each 1.125 GHz cycle
it takes two complex samples (16-bit I and Q), finds amplitude and phase with
a pipelined CORDIC, reads per-lane level-pair maps from eight 256 x 128 SRAMs,
scores every candidate pair of supply levels against the previous choice, and
emits for each sample two 2-bit supply levels and two 12-bit branch phases.
It is one flat block, `scs`, of 220.752 x 159.030 um in ASAP7, with full
scan, a March C- memory BIST and an IEEE 1149.1 test access port.

![Final layout](runs/layout_1.2.png)

Final layout of release 1.2 (run P13, `make power-reports`), which has
release 1.1.2's placement: logic cells coloured by floorplan
unit, the eight SRAMs along the north edge, pins on the west (`s_`, `r_`),
east (`o_`) and south (`clk`, `rst_n`, `tst_`) edges; routing, supply, fill
and decap cells are not drawn. The M7 reservation (every third track, 0.192
um pitch) is finer than a pixel and is given as a note in the picture.
Release 1.1.2's picture (run E13) is `runs/layout.png`.

## Releases

| Release | Commit | What it is |
|---|---|---|
| 1.0 | 3515ffa | the signed-off block (whole runs S5 and S6) |
| 1.0.1 | dc8afa9 | corrections of the hand-off: the M7 placement rule and its check, a 10% derate on the SRAM's setup and hold requirements, the reset arcs in the views check, the proof of the synthesized netlist itself, and figures that cited no run; the new constraints gave a new layout, with two flow fixes that it needed (scan stitch at a synchronizer, slew of the static scan-mode tree) |
| 1.1 | e73e531 | the level force, a functional ECO on release 1.0.1's routed database: packet LEVEL_FORCE (opcode 8) holds both lanes on one level pair, status bit 12 reads FORCE_ON (*Reticulum-SCS interface*, section Level force (release 1.1)); replaced by 1.1.1 |
| 1.1.1 | 495b7d7 | replaces 1.1: the IDCODE carries version 2 (0x205C5001), so firmware and the test program can tell a part where opcode 8 forces from a 1.0.1 part, which 1.1 could not; a release acts whatever its pair field below NPAIRS 16; the new clock sinks hang by a leaf-load rule beside the select stage, which gives back the clock-pin slew and lockup hold that 1.1 lost; the frozen table keeps the grid; the router retry that could never fire is gone; replaced by 1.1.2 |
| 1.1.2 | c436bb8 | replaces 1.1.1 with the same function, ports and IDCODE: in 1.1.1 the new flip-flops shared the reset synchronizer's clock leaf, which moved the block's reset timing (the `rst_n` hold in shift fell to +14.6 ps and the functional model's `rst_n` bound moved by 11.4 ps); in 1.1.2 no new sink joins a leaf with a lockup, a synchronizer, a port-fed or a hold-critical register, lane0 and the middle branch each gain one leaf buffer, and the hold, the synchronizers' clocks and the functional reset bounds are back within 1 ps of 1.0.1's; goals and project checks now hold the clock-slew, hold, latch, skew and model-arc targets, and the ECO stage stops on a miss |
| 1.2 | bd9aae4 | power recovery on release 1.1.2's routed database, with the same function, ports, abstract, chains, clock tree, placement and IDCODE: 7,294 logic cells and 3,306 hold buffers take smaller cells and 6 repair buffers go, by a scripted stage that keeps setup, hold, SRAM-pin slack and clock slew within their bounds; 77.89 mW against 1.1.2's 78.42 mW at the peak workload, short of the 77.2 mW goal, which stays open |

The RTL in `rtl/`, the testbench in `tb/`, the model in `model/` and the
layout stages in `flow/` are release 1.0.1's. Release 1.1.2 keeps its RTL,
model and bench changes as patches in `eco/level_force/`, which make applies
to a copy in `build/level_force/src/`, and puts the change into the routed
database of 1.0.1 with a scripted ECO stage. Its own sign-off configuration,
`signoff/scs_level_force.toml`, includes the same locked limits and freezes
ports, pins, pin order, outline, placement and clock tree against the base.
Release 1.2 runs a power recovery stage (`eco/power/`) on release 1.1.2's
routed database; `signoff/scs_power.toml` signs it off with the same RTL,
netlist, modes and workload as 1.1.2, frozen against 1.1.2's final layout
(logic, clock tree, placement and grid included), with goals on power, the
workload window, clock slew, hold and the stage's counts.

Releases 1.0.1 and 1.1.2 were signed off together: `make signoff` on a clean clone of
commit c436bb8, with the locked limits beside it (runs S15 and E13), gave
**SIGNOFF PASS** for `signoff/scs.toml` and for
`signoff/scs_level_force.toml`, with lock, record and, for 1.1.2, frozen
(the grid layers among its items) and its goals included. Every own check of
both passed (2 h 24 min, beside other runs). The one miss of an own check,
the shift models' `rst_n` setup arcs, is listed in `signoff/pending` and
below. The commits after c436bb8 add the records of 1.1.2, release 1.2's
stage, configuration and records, and a limit option of the SRAM-pin
comparison; no stage of 1.0.1 or 1.1.2 reads them. The table below cites
S15 for release 1.0.1, whose figures equal those of its earlier runs S9 to
S13, E13 for release 1.1.2 (`runs/signoff.rst`, `runs/level_force.rst`) and
P14 and P15 for release 1.2 (`runs/power.rst`).

Release 1.2 was signed off in the working tree at commit bd9aae4 (run P15,
`signoff run signoff/scs_power.toml`, on the build of `make power-signoff`,
run P13, after run P14 had recorded its row with `--record`):
**SIGNOFF OPEN**. Every check passed, lock, frozen (the grid among its
items) and record included, and 14 of the 15 goals; the goal `power_mw`
(77.891 mW against at most 77.2 mW) is listed in `signoff/pending`,
because three attempts missed it (`runs/power.rst`). Every own check of
release 1.2 passed. A whole run of all three releases from a clean clone
was not made, and the release bars of 1.2 (`--release`) were not run,
since they allow no open item.

## Targets and results

| Target | Limit | 1.0.1 (run S15) | 1.1.2 (run E13) | 1.2 (runs P14, P15) | Source |
|---|---|---|---|---|---|
| Throughput | 2 samples a cycle (2.25 GS/s) | 2.000 samples a cycle | 2.000 | 2.000 | bench `workload` |
| Latency | at most 24 cycles | 20 cycles | 20 | 20 | bench, every streaming run |
| Setup at SS, 5% OCV, 27 ps uncertainty | >= 0 in func, shift, capture, mbist | +24.5 ps worst flip-flop path; lockups borrow time (latch setup 0) and pass | +24.5 ps | +25.9 ps (func, capture and mbist; shift +3,566.0 ps); target at least +20 ps | sign-off `slack`, `scripts/report_worst.py` |
| Hold at SS and FF, 8 ps uncertainty | >= 0 in every mode | +17.2 ps at flip-flops, +20.5 ps at lockup latches (FF) | +17.2 ps (17.183, the base's), +20.5 ps; release target within 1 ps of the base's | +16.8 ps (16.826), 0.36 ps below 1.1.2's (target within 2 ps), +20.4 ps at lockup latches | sign-off `slack`, goal `hold_slack_ns` |
| SRAM pins, 10% derate on delays and on setup and hold | >= 0 | worst setup +113.8 ps (`wd_in`, SS), worst hold +147.1 ps (`rd_out` capture, SS) | the same worst figures, every line within 2.3 ps of the base's | worst of each corner, group and side at most 1.3 ps below 1.1.2's (target 2 ps) | `make sram-pins`, `scripts/compare_sram_pins.py` |
| Selection loop | one select level at most added | +96.3 ps (flow's extraction, SS) | +86.0 ps | not measured | ECO stage report |
| Port budgets | s_ 360 ps, o_ 445 ps, r_ 400 ps, scan 5 ns, TAP 10 ns | met | met | met | sign-off `sdc`, `slack` |
| Outline | die 35,100 to 35,110 um2, fixed at RTL freeze | 220.752 x 159.030 um = 35,106.2 um2 | same, LEF identical | same, LEF identical to 1.1.2's | sign-off `goals`, `frozen` |
| Core clock skew | at most 80 ps, each corner; the ECO no worse than the base | 31.3 / 24.5 / 24.9 ps at SS / TT / FF | 30.9 / 24.5 / 24.7 ps | 31.2 / 24.6 / 24.8 ps | `make skew`, `make level-force-skew` |
| Clock-pin slew at TT | at most 60 ps (sign-off's limit); the ECO within 2 ps of 48.3 ps | 48.3 ps | 48.3 ps (48.344, the same pin) | 48.3 ps (48.335); target at most 50.3 ps | sign-off `clocks`, goal `clock_slew_ps` |
| Reset timing of the ECO | synchronizers' clock and the models' reset arcs within 1 ps of 1.0.1's | | synchronizers within 0.8 ps; functional model's `rst_n` arcs within 0.6 ps and shift models' hold arcs within 0.8 ps; shift models' setup arcs 6.6 to 27.8 ps off (open) | the synchronizers and the reset tree held as 1.1.2's; the models' arcs not compared | `make level-force-clock-report`, `make level-force-model-arcs` |
| SLVT share | at most 32% of cells, none in the CORDIC | 0.3% (151 of 49,163 cells), none in the CORDIC | 0.3% (151 of 49,290 cells), none in the CORDIC | 0.3% (151 of 49,284 cells) | `scripts/check_slvt.py` |
| Static IR drop | 3% a rail at 1.25 x peak power (2.4% at peak) | 1.22% (8.56 mV, VDD), 1.53% at 1.25 x | 1.22% (8.57 mV), 1.53% at 1.25 x | 1.22% (8.55 mV), 1.53% at 1.25 x | sign-off `ir`, `scripts/report_power.py` |
| Power at the peak workload (TT) | estimate, macros 5 mW each | 78.35 mW, of it 41.39 mW in the macros (each 5.17 to 5.18 mW) | 78.42 mW | 77.89 mW against a goal of at most 77.2 mW (open) | sign-off `power` |
| Scan | 16 chains within two flip-flops, lockups at branch and edge changes | 700 to 701 shift cycles, 84 lockups; flush of every chain passes on the final netlist | 701 to 703, 88 lockups; flush passes | 701 to 703, 88 lockups; flush passes | `make scan-final`, `make level-force-scan` |
| Memory BIST | March C-, all eight macros, per-macro result | 20,509 cycles; each macro's fault gives its exact fail mask; the SVF sequence runs the whole BIST on the final netlist and reads a pass | the same on the ECO's netlist | the same on the recovered netlist | bench `bist_fault`, `make svf-replay` |
| Utilization | 52% at the floorplan, about 1.4:1 | 51.85%, 1.40:1 (57.07% final) | 57.12% final | 56.90% final | `scripts/check_util.py`, sign-off `placement` (`utilisation_pct`) |
| Cells | about 50,000 (estimate), NPAIRS 13 to 16 | 41,628 synthesized (NPAIRS 16); 49,163 placed | 41,703 resynthesized; 49,290 placed | 41,703 resynthesized; 49,284 placed | sign-off `size`, `placement` |
| M7 reservation | every third M7 track free of the block's shapes | 1,150 tracks free in the GDS, open in the abstract at the buses' phase | the same | the same | `scripts/check_m7.py`, `make views-check` |
| ECO targets | from the patch's count; for 1.2 from the stage's count | | 186 cells added (124 to 278), 59 removed (59), 0 resized (0), 432 nets rerouted (at most 602); grid layers V7 to M9 unchanged | 0 added (0), 6 removed (6), 10,600 resized (10,600), 14,104 nets rerouted (at most 19,413); grid unchanged | sign-off `frozen`, `goals` |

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
skew checks and the functional model's reset arcs all hold 1.0.1's figures,
and each check was seen to fail on release 1.1's layout (run E10). The
release bars of 1.1.2 (`signoff run signoff/scs_level_force.toml
--release`, run E15 in the working tree of 388948b) gave SIGNOFF PASS, 30
checks passed with nothing open. Release
1.2 keeps 1.1.2's function (its final netlist proved equal to the patched
RTL), abstract (the LEF files equal), chains (flush of every chain),
clock tree, placement and grid (frozen, 12 of 12 items), with setup at SS
+20.4 ps in the stage's extraction and every sign-off timing check passed,
hold 0.36 ps below 1.1.2's, the SRAM pins' worst slack of each corner,
group and side at most 1.3 ps below 1.1.2's, and no slew or capacitance
fault; the stage stops on any of these after routing, and did so in runs
P3, P5, P6, P8, P10 and P11.

Still open, and why:

- The SRAM macro has only a typical timing view and an abstract layout. Every
  figure on its paths is an estimate: the SRAM power (5 mW each as the
  requirements count it), the static IR drop, the SRAM setup and hold
  margins and the models' arcs through the SRAMs. The kit ships no layout
  for it, so it stays a black box in the GDS: its pins are checked, its
  inside is not.
- No ATPG tool is installed, so the fault coverage of capture patterns is
  not measured. The flush proves that the chains shift.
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
- In release 1.1.2 the shift models' `rst_n` setup arcs differ from
  1.0.1's by 6.6 to 27.8 ps (27.8 ps lower on one table at SS, up to 23.0 ps
  higher on the others), against a target of 1 ps. In scan mode `rst_n`
  reaches the level force's new synchronous resets and clock-gate enable,
  and three different repairs of those paths missed the band
  (`runs/level_force.rst`, E11 and E12). The item is listed in
  `signoff/pending`, so `make level-force-model-arcs` prints it as open. The
  functional model's `rst_n` arcs and the shift models' hold arcs are within
  1 ps of 1.0.1's.
- The ECO stage's stop on a router marker was not seen on a bad input. Its
  stops on a hold margin and a setup miss were (run E9).
- Release 1.2 draws 77.89 mW at the peak workload against the goal of at
  most 77.2 mW (1.1.2: 78.42 mW), so its goal `power_mw` is listed in
  `signoff/pending` and its sign-off reads SIGNOFF OPEN. The levers'
  estimate of 1.27 mW was an upper bound; the stage recovered 0.53 mW (run
  P14: 0.23 mW in the hold buffers, 0.13 mW in the downsized logic, 0.16 mW
  in the switching of the nets that feed them, and nothing from the 6
  removed repair buffers, which are idle at the workload). Three attempts
  missed the goal: the router's own power recovery changed no cell (P2); a
  form of the stage that changed 16,000 cells drew 77.81 mW but lost 7 ps
  of setup and added slew faults once routed (P8); the final stage keeps
  every routed figure within its bounds. What limits it: no flip-flop
  qualifies, since every flip-flop's scan-enable net is over the stage's
  10 fF bound for nets that may be routed again; removing repair buffers
  shortens hold paths, and only 6 of 35 candidates kept the SRAM pins' hold
  within its bound; the clock tree (6.6 mW with the clock gates) may not
  change, and the flip-flops at x1 (16.2 mW) have no smaller drive.
- Release 1.2 was not built and signed off from a clean clone together with
  1.0.1 and 1.1.2 (`make signoff`), and its release bars were not run, since
  they allow no open item. Its figures come from the working tree.
- The recovery stage's second try after a router stop on a pin without an
  access point (the pin's net routed too) was never needed, so that path
  was not seen to run.
- The hand mutants and the broken model copies of the level force were run
  on release 1.1, not again on 1.1.1 or 1.1.2, whose RTL, model and bench
  patches are 1.1.1's (*Reticulum-SCS verification*, Level
  force). One hand mutant, a dropped BIST clear of the S17 and S18 copies,
  is not caught, because no port can show it.

The RTL was frozen at commit 14401de. After it, an RTL change needs a
reason from a report, a review or a failing test, and its commit message
gives it; a functional change is made as an ECO.

## Hand-off views

`make views` writes release 1.0.1's views into `build/views/`, `make
level-force-views` release 1.1.2's into `build/level_force/views/`, and
`make power-views` release 1.2's into `build/power/views/`: the GDS, the LEF abstract with the
reserved M7 tracks open, the netlist, the SPEF and the SDC of each mode, a
functional and a shift-mode timing model for each corner, the chain order,
and the test-port description with its SVF sequence. `make views-check`
reads them back, checks the test-port files against the interface
document's IDCODE of the release, and fails on any fault (`make
level-force-views-check` for 1.1.2, `make power-views-check` for 1.2,
which also compares its LEF with 1.1.2's); `make svf-replay` applies the
SVF to the final netlist. The releases have the same LEF abstract and pins;
their test-port descriptions differ only in the IDCODE (0x105C5001 for
1.0.1, 0x205C5001 for 1.1.1, 1.1.2 and 1.2). Releases 1.1.2 and 1.2 have
the same function, ports and IDCODE, and differ in power and in their
timing models. The integration notes (*Reticulum-SCS
integration notes*)
list every file and give the pin edges and budgets, the M7 reservation, the
bump and IR assumptions, the test access port, the BIST procedure, the scan
set-up and the chain order.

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

`make signoff` rebuilds the three releases from a clean checkout and signs
off each: `make signoff-base` builds release 1.0.1 (synthesis, the layout stages
to GDS with the routed repair stage, the project's own checks, the views and
their check, the TCK-to-TDO and SRAM-pin reports, the picture) and runs
`signoff run signoff/scs.toml`; `make level-force-signoff` then patches and
resynthesizes the RTL, measures the base's clock leaves, runs the ECO stage
on that database, the same checks, views and reports on its result with
the clock report (new and touched leaves, the synchronizers' clocks and the
worst latch hold against the base, each judged), the skew against the
base's and the comparison of the reset arcs of both releases' timing
models, and `signoff run signoff/scs_level_force.toml`; `make
power-signoff` then runs the recovery stage on the ECO's database, its
scan, equivalence, skew, floorplan and SLVT checks, its views with the
comparison of their abstract, the TCK-to-TDO and SRAM-pin reports against
1.1.2's and the picture, and `signoff run signoff/scs_power.toml`. `make
power-classes` tables the logic's power by class from sign-off's power
report, and `scripts/report_power_levers.py` splits the change between the
levers. To build release 1.0.1 alone, run `make signoff-base`. A stage is redone only when the content of its inputs changes
(`scripts/stage.py`). Make `build/` a link to a folder of your own, for
example under /var/cache, before the first run.

The project needs these installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` with their
versions, OpenROAD for pictures, ImageMagick (`convert`) to reduce the
picture's colours, Verilator, Yosys and KLayout, and Python 3 with pytest.

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `scs_pkg.sv` holds NPAIRS |
| `tb/` | self-checking testbench, macro model with fault injection |
| `model/` | bit-exact reference model and vector generator |
| `tests/` | model tests, generated vectors (`tests/cases/`), four-state, scan-flush and SVF-replay benches |
| `flow/` | constraints by mode and the layout stages |
| `scripts/` | own checks, view writers and reports |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `eco/level_force/` | release 1.1.2: RTL, model and bench patches, the patched design's description, the ECO layout stage and its make rules |
| `eco/power/` | release 1.2: the power recovery stage and its make rules |
| `signoff/` | sign-off configurations of the three releases, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, verification, design review, size |
| `runs/` | run table, run records, report excerpts and pictures |
