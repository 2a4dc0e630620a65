# Reticulum-SCS

Reticulum-SCS is the asymmetric multilevel outphasing signal separator of one
transmit path of an eight-path base-station transmitter. Each 1.125 GHz cycle
it takes two complex samples (16-bit I and Q), finds amplitude and phase with
a pipelined CORDIC, reads per-lane level-pair maps from eight 256 x 128 SRAMs,
scores every candidate pair of supply levels against the previous choice, and
emits for each sample two 2-bit supply levels and two 12-bit branch phases.
It is one flat block, `scs`, in ASAP7, with full scan, a March C- memory BIST
and an IEEE 1149.1 test access port.

![Final layout](runs/layout.png)

The figures below come from the whole sign-off run of commit 7ef665c
(`make signoff` on a clean clone), recorded in `runs/signoff.rst`, unless a
row names another run.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput | 2 samples a cycle (2.25 GS/s) | 2.000 samples a cycle | bench `workload` |
| Latency | at most 24 cycles | 20 cycles | bench, every streaming run |
| Setup at SS, 5% OCV, 27 ps uncertainty | >= 0 in func, shift, capture, mbist | +47.8 ps worst flip-flop path (SS); lockup latches borrow time and pass; all four modes at SS, TT, FF | sign-off `slack` |
| Hold at SS and FF, 8 ps uncertainty | >= 0 in every mode | +15.7 ps (FF) | sign-off `slack` |
| Port budgets | s_ 360 ps, o_ 445 ps, r_ 400 ps, scan 5 ns, TAP 10 ns | met | sign-off `sdc`, `slack` |
| Core clock skew | at most 80 ps, each corner | 42.3 / 37.2 / 36.8 ps at SS / TT / FF | `make skew` |
| Clock-pin slew at TT | at most 60 ps | 49.9 ps | sign-off `clocks` |
| SLVT share | at most 32% of cells, none in the CORDIC | 0.5% (240 of 50,279 cells), none in the CORDIC | `scripts/check_slvt.py` |
| Static IR drop | 3% a rail at 1.25 x peak power (2.4% at peak) | 1.33% (9.3 mV), worst of VDD and VSS | sign-off `ir` |
| Power at the peak workload (TT) | estimate, macros 5 mW each | 78.96 mW, of it 41.38 mW in the macros (each 5.18 mW) | sign-off `power` |
| Scan | 16 chains within two flip-flops, lockups at branch and edge changes | 16 chains of 700 to 701 shift cycles, 79 lockups; flush of every chain passes on the final netlist | `make scan-check scan-flush` |
| Memory BIST | March C-, all eight macros, per-macro result | 8 backgrounds, 20,509 cycles; faults found per macro | bench `bist`, `bist_fault` |
| Utilization | 52% at the floorplan, about 1.4:1 | 52.0%, 1.40:1 | `scripts/check_util.py` |
| Cells | about 50,000 (estimate), NPAIRS 13 to 16 | 41,937 synthesized (NPAIRS 16); 50,279 placed with scan lockups, clock tree and repair buffers | sign-off `placement` |
| M7 reservation | every third M7 track free of the block's shapes | 1,138 tracks free | `scripts/check_m7.py` on the GDS |

TCK-to-TDO delay of the block itself (for a direct daisy-chain hop): 200 to
237 ps at SS and 101 to 117 ps at FF, from `make tdo` on the routed layout of
commit eea66d8. TDO changes on the falling edge of TCK; its 10 ns output
budget is referenced to that edge (the interface specification, section TDO
output timing).

NPAIRS is 16. The first synthesis gave 37,937 cells at 16 pairs, the largest
count of the four settings, so 16 comes nearest the 50,000-cell estimate
(*Reticulum-SCS size by unit*).

## What is closed and what is open

The design is signed off: the whole sign-off run S3 of commit 7ef665c gave
**SIGNOFF PASS** in every mode (func, shift, capture, mbist) at every corner
(SS, TT, FF), and every own check passed. Run S4 of commit f64a093 repeated
it from a clean clone with the locked limits beside it: SIGNOFF PASS, lock and
record included. Placed timing of the trial netlist
met its aim at +32.9 ps in func, capture and mbist (run R11 of
`runs/placed.rst`, commit 614bf4e, `make place placed-reports`).

Still open, and why:

- The SRAM macro has only a typical timing view and an abstract layout: every
  figure on its paths is an estimate, and the kit ships no layout for it, so
  it stays a black box in the GDS (its pins are checked, its inside is not).
- Resets are tested at chosen points of a transfer between the clocks, not in
  every cycle of one.
- The flush proves that the chains shift; the fault coverage of capture
  patterns (ATPG) is not measured.
- CI proves the synthesized netlist equal to the RTL; the final netlist is
  proved by sign-off's `equiv` and `rtl` checks in the whole run only.
- The Liberty models leave out the `tst_tck` to `clk` delay bounds, which the
  model writer drops, and have no shift-mode arcs for `tst_so`
  (*Reticulum-SCS integration notes*, Hand-off views).
- Two control mutants survive without a test that could catch them
  (*Reticulum-SCS verification*, Coverage and mutants).

The RTL was frozen at commit 14401de. After it, an RTL change needs a
reason from a report, a review or a failing test, and its commit message
gives it.

## Build and test

The test command is `make ci`: sign-off's lock, design, bench, coverage and
mutant checks, the model's own tests, the flow through placement and scan
stitching, the early sign-off on the stitched layout, the floorplan,
utilization and scan checks, and the equivalence of the synthesized netlist
with the RTL. `.ci/run` installs what it needs and calls it. `make bench-fourstate` runs
the eight bench runs in the four-state simulator as well.

`make signoff` rebuilds everything from a clean checkout: synthesis, the
layout stages to GDS (with the ECO stage), the project's own checks (skew,
scan structure and flush, utilization, floorplan, SLVT, M7, equivalence,
four-state), the hand-off views (`make views`: GDS, LEF, Liberty per corner,
netlist, SPEF, SDC per mode) and then the whole sign-off run. A stage is
redone only when the content of its inputs changes (`scripts/stage.py`).
Make `build/` a link to a folder of your own, for example under /var/cache,
before the first run.

The project needs these installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` with their
versions, OpenROAD for pictures, Verilator, Yosys and KLayout, and Python 3
with pytest.

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `scs_pkg.sv` holds NPAIRS |
| `tb/` | self-checking testbench, macro model with fault injection |
| `model/` | bit-exact reference model and vector generator |
| `tests/` | model tests, generated vectors (`tests/cases/`), four-state and scan-flush benches |
| `flow/` | constraints by mode and the layout stages |
| `scripts/` | own checks and reports |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, verification, design review, size |
| `runs/` | run table, run records, report excerpts and pictures |
