Level-force ECO runs
====================

The level force (release 1.1) is put into the routed database of release
1.0.1 by ``make level-force-layout`` and signed off with
``signoff/scs_level_force.toml``. Each run below names the base it started
from. Figures of the layout stage come from
``build/level_force/pnr/level_force.rpt``, which the stage writes, and the
sign-off figures from ``build/signoff/scs_level_force/report.json``.

E1: on the base of run S9 (commit 2a95920)
------------------------------------------

The ECO stage ran on the routed base of S9 in the working tree, then the
ECO's own checks (``make level-force-checks level-force-views-check
level-force-reports level-force-bench-fourstate``) and ``signoff run
signoff/scs_level_force.toml``. The layout stage took 2 min 13 s on 8
threads.

Verdict: SIGNOFF FAIL on ``record`` alone ("runs/signoff.csv has no row for
scs_level_force"), 29 checks passed, frozen and the four frozen goals among
them, in 24 min 23 s. Every own check passed. The figures were then recorded
with ``signoff run signoff/scs_level_force.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals,frozen,record
--record``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 104 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF FAIL scs_level_force (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The patch, counted before the layout run by ``eco/level_force/cones.py``:
13 changed endpoints, 15 new flip-flops, 99 new gates, 55 gates left without
loads, 114 new nets and 113 rewired layout nets. The layout stage then
added 51 repair cells, and the router moved neighbouring wires of 18 more
nets.

.. list-table:: Frozen figures against their targets
   :header-rows: 1

   * - Figure
     - Target
     - Sign-off
     - Stage report
   * - cells_added
     - 114 to 258
     - 165
     - 165
   * - cells_removed
     - 55
     - 55
     - 55
   * - cells_resized
     - 0
     - 0
     - 0
   * - nets_rerouted
     - at most 544
     - 374
     - 297 with changed pins, 315 with changed wires

Sign-off counts more rerouted nets than the stage, because it compares every
wire of the final DEF with the base's and the router also moves wires of
nets that the stage did not touch. Ports, pins, pin order, outline,
placement and clock tree show 0 changes beyond the 55 removed gates and the
15 new sinks listed under ``except``.

The 15 new flip-flops hang on two existing leaves: the five of ``scs_cfg``
on ``clknet_leaf_26_clk_lane0`` and ``clknet_leaf_29_clk_lane0``, the ten of
``scs_select`` on ``clknet_leaf_7_clk_lane1``. Scan takes them at a floor of
701 shift cycles: 8 chains were restitched (25 scan nets), lengths are now
701 to 703 shift cycles, and no lockup was added.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Base (S9)
     - ECO (E1)
   * - Synthesized cells
     - 41,628
     - 41,720 (the patched RTL resynthesized)
   * - Placed cells
     - 49,163
     - 49,273
   * - Selection loop setup, SS (flow's extraction)
     - +96.3 ps
     - +52.5 ps
   * - Worst flip-flop setup, SS
     - +24.5 ps
     - +24.5 ps
   * - Worst flip-flop hold, FF
     - +17.2 ps
     - +16.0 ps
   * - Worst latch hold, FF
     - +20.5 ps
     - +9.8 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 48.3 ps
     - 58.6 ps, at ``u_select.force18_pair[3]``
   * - Skew SS / TT / FF
     - 31.3 / 24.5 / 24.9 ps
     - 31.3 / 24.5 / 24.8 ps
   * - Wire length
     - 530,461 um
     - 536,050 um
   * - Power (TT)
     - 78.35 mW
     - 78.41 mW
   * - Static drop, worst net
     - 1.22% (8.56 mV)
     - 1.22% (8.57 mV), 1.53% at 1.25 x
   * - Scan chains
     - 700 to 701 shift cycles, 84 lockups
     - 701 to 703 shift cycles, 84 lockups

The selection loop lost 43.8 ps. Its worst path now runs from ``best_q``
through the base's T0 select into the copied T1 select and the force select
(``eco_37`` to ``eco_25``). The base's own c1 value existed only merged with
the reset, so the stage copied the T1 select rather than reuse it.

Two margins fell and should be watched in a later ECO. The clock-pin slew
rose by 10.3 ps because ten new sinks joined one leaf of ``lane1``; it still
passes the 60 ps limit. The latch hold at FF fell from 20.5 to 9.8 ps at
``scan_lockup_9_639`` in lane 1's argmin, a lockup whose wires the router
moved beside the new nets; it still passes.

Worst slack by mode and corner, from ``scripts/report_worst.py
build/signoff/scs_level_force --table``:

.. code-block:: text

   mode     corner flop setup  flop hold latches latch setup latch hold  (ps)
   capture  FF          245.4       16.0      84         0.0        9.8
   capture  SS           24.5       40.0      84         0.0       41.9
   capture  TT          200.8       26.6      84         0.0       23.3
   func     FF          245.4       16.0      84         0.0        9.8
   func     SS           24.5       40.0      84         0.0       41.9
   func     TT          200.8       26.6      84         0.0       23.3
   mbist    FF          245.4       16.0      84         0.0        9.8
   mbist    SS           24.5       40.0      84         0.0       41.9
   mbist    TT          200.8       26.6      84         0.0       23.3
   shift    FF         4300.5       16.0      88         0.0        9.8
   shift    SS         3570.7       40.0      88         0.0       41.9
   shift    TT         4040.4       26.6      88         0.0       23.3

Worst paths:

.. code-block:: text

   func SS   flop setup  24.5 ps  g_lane[0].u_cordic.g_iter[5].x_stage[6]$_DFF_P_/QN -> g_lane[0].u_cordic.g_iter[6].g_y.y_stage[18]$_DFF_P_/D
   func FF   flop hold   16.0 ps  u_in.g_arg[11].arg_stage[11]$_DFF_P_/QN -> u_in.op[11][2]$_SDFF_PP0_/SI
   func FF   latch hold   9.8 ps  g_lane[1].u_argmin.g_offs[9].g_candidate.offs18_q[14]$_DFF_P_/QN -> scan_lockup_9_639/D

Own checks on the ECO's layout, all passed: scan structure and a flush of
every chain on the final netlist, equivalence of the patched synthesized
netlist (7 s) and of the ECO's final netlist (14 s) with the patched RTL,
the four-state check on the patched RTL and netlist, skew, floorplan, SLVT
and M7 checks, the views check in both modes at every corner with the SVF
replay of the whole BIST, the SRAM-pin report, and every bench run of the
patched design in the four-state simulator. Sign-off's own gate simulation
passed every run on the patched synthesized and the ECO's final netlists
(24 of 24 items). The ECO's LEF abstract is identical to the base's
(``diff build/views/scs.lef build/level_force/views/scs.lef`` prints
nothing), so the pins and outline are unchanged, and the test-port
description and SVF sequence are identical too, since the test access port
did not change. ``make tdo`` on the ECO gave the base's figures (199.7 to
236.8 ps at SS, 100.3 to 116.7 ps at FF).

Not checked: the force of a pair outside the candidates is only reachable
below NPAIRS 16, so it rests on the model's tests; the RTL was not simulated
at another NPAIRS.

E2: clean clone of commit e73e531
---------------------------------

The ECO part of whole run S10 (``runs/signoff.rst``): ``make
level-force-signoff`` after the base's sign-off, on the base that S10 had
just built from a clean clone. The ECO stage, its checks, views and reports
and the sign-off run all passed, with lock, frozen, goals and record
included:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 143 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scs_level_force: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure repeated E1 exactly: the base's selection loop at +96.3 ps and
the ECO's at +52.5 ps, 165 cells added, 55 removed, 0 resized, 374 nets
rerouted, chains of 701 to 703 shift cycles with 84 lockups, hold 9.786 ps
at the worst lockup, 78.408 mW and the same slack table.

E3: release bars on the build of E2
-----------------------------------

``signoff run signoff/scs_level_force.toml --release --out
build/signoff-release-lf`` in the same clone, on the build that S10 and E2
made, with ``signoff/pending`` empty. Verdict: **SIGNOFF PASS** with the
release bars (``"release": true`` in its report.json, nothing open), 30
checks passed, frozen and goals among them, in 17 min 53 s. The figures equal E2's.

.. code-block:: text

   SIGNOFF PASS scs_level_force: 30 passed; not applicable: antenna, rebuilt, levels, faults
