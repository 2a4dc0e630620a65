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

Final layout of run S5: logic cells coloured by floorplan unit, the eight
SRAMs along the north edge, pins on the west (`s_`, `r_`), east (`o_`) and
south (`clk`, `rst_n`, `tst_`) edges; routing, supply, fill and decap cells
are not drawn. The M7 reservation (every third track, 0.192 um pitch) is
finer than a pixel and is given as a note in the picture (`make picture`).

## Release 1.0

Release 1.0 is the design and flow of commit 3515ffa. Whole run S5 (`make
signoff` on a clean clone of it, with the locked limits beside it) gave
**SIGNOFF PASS** in every mode (func, shift, capture, mbist) at every corner
(SS, TT, FF), with the lock, the outline goal and the run record included,
and every own check passed. Run S6, `signoff run signoff/scs.toml --release`
on the same build, passed the release bars with nothing open. The later
commits add only this README, the run records and documents. The figures
below are those of run S5 (`runs/signoff.rst`) unless a row names another
source.

## Targets and results

| Target | Limit | Result (run S5) | Source |
|---|---|---|---|
| Throughput | 2 samples a cycle (2.25 GS/s) | 2.000 samples a cycle | bench `workload` |
| Latency | at most 24 cycles | 20 cycles | bench, every streaming run |
| Setup at SS, 5% OCV, 27 ps uncertainty | >= 0 in func, shift, capture, mbist | +33.9 ps worst flip-flop path; lockup latches borrow time (latch setup slack 0) and pass | sign-off `slack`, `scripts/report_worst.py` |
| Hold at SS and FF, 8 ps uncertainty | >= 0 in every mode | +14.8 ps at flip-flops, +19.9 ps at lockup latches (FF) | sign-off `slack`, `scripts/report_worst.py` |
| Port budgets | s_ 360 ps, o_ 445 ps, r_ 400 ps, scan 5 ns, TAP 10 ns | met | sign-off `sdc`, `slack` |
| Outline | die 35,100 to 35,110 um2, fixed at RTL freeze | 220.752 x 159.030 um = 35,106.2 um2 | sign-off `goals` |
| Core clock skew | at most 80 ps, each corner | 27.8 / 22.8 / 25.2 ps at SS / TT / FF | `make skew` |
| Clock-pin slew at TT | at most 60 ps | 49.5 ps | sign-off `clocks` |
| SLVT share | at most 32% of cells, none in the CORDIC | 0.5% (237 of 50,113 cells), none in the CORDIC | `scripts/check_slvt.py` |
| Static IR drop | 3% a rail at 1.25 x peak power (2.4% at peak) | 1.30% (9.08 mV, VDD), 1.62% at 1.25 x | sign-off `ir`, `scripts/report_power.py` |
| Power at the peak workload (TT) | estimate, macros 5 mW each | 78.86 mW, of it 41.38 mW in the macros (each 5.17 to 5.18 mW) | sign-off `power` |
| Scan | 16 chains within two flip-flops, lockups at branch and edge changes | 16 chains of 700 to 701 shift cycles, 93 lockups; flush of every chain passes on the final netlist | `make scan-final` |
| Memory BIST | March C-, all eight macros, per-macro result | 8 backgrounds, 20,509 cycles; a fault in each macro in turn gives its exact fail mask; the SVF sequence runs the whole BIST on the final netlist and reads a pass | bench `bist_fault`, `make svf-replay` |
| Utilization | 52% at the floorplan, about 1.4:1 | 51.96%, 1.40:1 (56.96% final) | `scripts/check_util.py` |
| Cells | about 50,000 (estimate), NPAIRS 13 to 16 | 41,937 synthesized (NPAIRS 16); 50,113 placed with scan lockups, clock tree and repair buffers | sign-off `size`, `placement` |
| M7 reservation | every third M7 track free of the block's shapes | 1,150 tracks free in the GDS and open in the abstract | `scripts/check_m7.py`, `make views-check` |

TCK-to-TDO delay of the block itself (for a direct daisy-chain hop), from
`make tdo` in run S5: 202.7 to 240.9 ps at SS and 102.4 to 119.1 ps at FF.
TDO changes on the falling edge of TCK; its 10 ns output budget is referenced
to that edge (*Reticulum-SCS interface*, section TDO output timing).

NPAIRS is 16. The first synthesis gave 37,937 cells at 16 pairs, the largest
count of the four settings, so 16 comes nearest the 50,000-cell estimate
(*Reticulum-SCS size by unit*).

## What is closed and what is open

Closed in this release: sign-off in every mode and corner at the outline of
the RTL freeze; scan shift through every chain and a BIST run on all eight
SRAMs, both on the final netlist; static IR at the margin; the hand-off views
with the chain order and the test-port description; equivalence of the
synthesized and the stitched netlists with the RTL in CI, and of the final
netlist in sign-off; resets alone and together, at their minimum lengths,
in every cycle of both transfers between the clocks.

Still open, and why:

- The SRAM macro has only a typical timing view and an abstract layout. Every
  figure on its paths is an estimate: the SRAM power (5 mW each as the
  requirements count it), the static IR drop, the SRAM setup and hold
  margins and the models' arcs through the SRAMs. The kit ships no layout
  for it, so it stays a black box in the GDS: its pins are checked, its
  inside is not.
- No ATPG tool is installed, so the fault coverage of capture patterns is
  not measured. The flush proves that the chains shift.
- One control mutant survives: the core reset taken out of the logic of the
  BIST controller's operation polarity. No port shows the change, since the
  next run's drain sets the polarity before the BIST owns the macros again
  (*Reticulum-SCS verification*, Coverage and mutants).
- The timing models hold no arc between `tst_tck` and `clk`. The chip times
  those bounds as the integration notes say (*Reticulum-SCS integration
  notes*, Using the timing model).

The RTL was frozen at commit 14401de. After it, an RTL change needs a
reason from a report, a review or a failing test, and its commit message
gives it.

## Hand-off views

`make views` writes into `build/views/`: the GDS, the LEF abstract with the
reserved M7 tracks open, the netlist, the SPEF and the SDC of each mode, a
functional and a shift-mode timing model for each corner, the chain order,
and the test-port description with its SVF sequence. `make views-check`
reads them back and fails on any fault; `make svf-replay` applies the SVF to
the final netlist. The integration notes (*Reticulum-SCS integration notes*)
list every file and give the pin edges and budgets, the M7 reservation, the
bump and IR assumptions, the test access port, the BIST procedure, the scan
set-up and the chain order.

## Build and test

The test command is `make ci`: sign-off's lock, design, bench, coverage and
mutant checks, the model's own tests, the flow through placement and scan
stitching, the early sign-off on the stitched layout, the floorplan,
utilization and scan checks, and the equivalence of the synthesized and the
stitched netlists with the RTL. `.ci/run` installs what it needs and calls
it. On a clean clone of commit 3515ffa it took 6 min 10 s. `make
bench-fourstate` runs every bench run in the four-state simulator as well.

`make signoff` rebuilds everything from a clean checkout: synthesis, the
layout stages to GDS (with the ECO stage), the project's own checks (skew,
scan structure and flush, utilization, floorplan, SLVT, M7, equivalence,
four-state), the hand-off views and their check, the TCK-to-TDO report, the
layout picture and then the whole sign-off run. It took about 50 minutes in
run S5. A stage is redone only when the content of its inputs changes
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
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, verification, design review, size |
| `runs/` | run table, run records, report excerpts and pictures |
