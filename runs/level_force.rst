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

Two margins fell. The clock-pin slew rose by 10.3 ps because ten new sinks
joined one leaf of ``lane1``, ``clknet_leaf_7_clk_lane1``; it still passes
the 60 ps limit. The latch hold at FF fell from 20.5 to 9.8 ps at
``scan_lockup_9_639`` in lane 1's argmin, one of the 13 lockups on that same
leaf. The first version of this record put the loss on the router's moved
wires, with no report behind it. ``scripts/report_latch_hold.tcl`` and
``scripts/report_clock_leaves.tcl``, run later on the database of E2 (equal
to E1) and on the base, show the cause: the leaf went from 13 to 23 sinks
and from 11.08 to 21.31 fF, its slew at TT from 29.4 to 60.2 ps (the flow's
extraction). At FF the latch's clock arrived 6.6 ps later (157.6 to 164.2
ps at its CLK pin) and, with the slower clock edge, its library hold time
rose by 5.9 ps (2.0 to 7.9 ps), so the data required time went from 155.9
to 168.4 ps, while the data arrival moved by 0.2 ps (178.5 to 178.7 ps).
Release 1.1.1 corrects this (run E4).

Sign-off's ``placement`` check gives a final utilization of 57.11%
(``utilisation_pct`` in ``build/signoff/scs_level_force/report.json``),
against 57.07% in S9. The clock-pin slew lines of E1 are in
``runs/signoff_clocks.txt``.

SRAM-pin slack, from ``make level-force-reports`` (``sram_pins_*.log`` of
the base and of the ECO) tabled by ``scripts/compare_sram_pins.py``; the
largest change of any mode's line is 1.6 ps (hold at ``ce_in`` in shift, SS):

.. list-table:: Worst SRAM-pin slack over the modes, ps (base, changed)
   :header-rows: 1

   * - Corner
     - Pins
     - Setup
     - Hold
   * - SS
     - ``addr_in``
     - 123.3, 123.3
     - 467.9, 467.9
   * - SS
     - ``wd_in``
     - 113.8, 113.8
     - 461.0, 461.0
   * - SS
     - ``we_in``
     - 136.7, 136.6
     - 478.2, 478.2
   * - SS
     - ``ce_in``
     - 133.7, 133.7
     - 490.4, 490.4
   * - SS
     - ``rd_out``
     - 493.7, 493.7
     - 147.1, 147.0
   * - TT
     - ``addr_in``
     - 199.8, 199.8
     - 440.6, 440.6
   * - TT
     - ``wd_in``
     - 196.3, 196.2
     - 436.1, 436.1
   * - TT
     - ``we_in``
     - 208.9, 208.8
     - 451.9, 451.9
   * - TT
     - ``ce_in``
     - 202.4, 202.4
     - 456.6, 456.6
   * - TT
     - ``rd_out``
     - 534.9, 534.9
     - 161.4, 161.4
   * - FF
     - ``addr_in``
     - 243.3, 243.3
     - 424.9, 425.0
   * - FF
     - ``wd_in``
     - 242.6, 242.5
     - 420.5, 420.5
   * - FF
     - ``we_in``
     - 249.8, 249.8
     - 433.8, 433.8
   * - FF
     - ``ce_in``
     - 241.2, 241.2
     - 359.3, 358.1
   * - FF
     - ``rd_out``
     - 558.3, 558.3
     - 169.0, 169.0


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

E4: release 1.1.1 in the working tree, commit 9ece6d2
-----------------------------------------------------

Release 1.1 is replaced by 1.1.1 (``eco/level_force/``): IDCODE version 2,
a release with any pair field, a leaf-load rule for the new clock sinks, no
router retry, and the grid layers in the frozen table. The ECO stage ran on
the base of S10 (equal to S9) with ``make level-force-layout`` in 2 min 27 s
on 8 threads, then ``make level-force-clock-report``, ``make
level-force-views-check`` and ``signoff run signoff/scs_level_force.toml
--only frozen,goals``.

The patch counted 17 changed endpoints (the four ID bits are new), 15 new
flip-flops, 107 gates, 59 gates left without loads, 122 new and 130 rewired
nets, from which the targets were set before the run (*Reticulum-SCS
specification*, section Level-force layout (release 1.1.1)). The stage kept
the select stage's copies in the box of ``scs_select`` on the middle branch
and hung them by the leaf rule (``level_force.rpt``):

.. code-block:: text

   unit u_cfg: new flip-flops kept within 4.2 44.8 8.5 64.8 in lane0
   unit u_select: new flip-flops kept within 102.5 78.6 117.8 118.3 in middle
   leaf rule: BUFx4_ASAP7_75t_L leaves up to 19.45 fF
   clock of u_cfg.force_pair\[3\]$_SDFFE_PP0P_ on clknet_leaf_29_clk_lane0, 0.8 um from its nearest sink, 20 sinks, 14.19 fF estimated
   clock of u_select.force18_pair\[3\]$_SDFF_PP0_ on clknet_leaf_0_clk_middle, 1.0 um from its nearest sink, 15 sinks, 14.74 fF estimated
   clock of scan_lockup_eco_15_4 on clknet_leaf_0_clk_middle, 0.6 um from its nearest sink, 19 sinks, 17.02 fF estimated

The only non-lockup leaf of the middle branch is ``clknet_leaf_0_clk_middle``,
which clocks the reset and BIST-start synchronizers, so the ten copies and
the four new lockups went there. The other, ``clknet_leaf_1_clk_middle``,
clocks four lockups of the base. The copies joined chains 7 to 11 and 15, which need a lockup wherever a chain
enters the middle branch from a lane, so 4 lockups were added (88 in all),
where release 1.1 added none.

``make level-force-clock-report`` (flow's extraction, one session a
corner):

.. list-table:: Touched leaves, base and ECO
   :header-rows: 1

   * - Leaf
     - Sinks
     - Capacitance at TT
     - Slew at TT
     - Insertion SS (latest)
     - Insertion FF (latest)
   * - ``clknet_leaf_0_clk_middle`` (BUFx4)
     - 5 to 19
     - 5.68 to 16.15 fF
     - 17.1 to 42.2 ps
     - 224.2 to 242.0 ps
     - 136.4 to 147.4 ps
   * - ``clknet_leaf_29_clk_lane0`` (BUFx4)
     - 15 to 20
     - 9.59 to 13.80 fF
     - 25.2 to 32.9 ps
     - 231.6 to 237.7 ps
     - 141.5 to 144.6 ps

The middle leaf's insertion rose 18 ps at SS, but it was the earliest of the
tree before (the base's latency spans 223.8 to 255.1 ps at SS), so it moved
into the span. ``scripts/check_skew.tcl`` on the ECO stage's database gave
29.8, 24.5 and 24.7 ps at SS, TT and FF, against the base's 31.3, 24.5 and
24.9 ps. The worst latch hold at FF is the base's:

.. code-block:: text

   base: scan_lockup_6_392, func: slack 20.6 ps, data arrival 182.6 ps, required 162.0 ps
   ECO:  scan_lockup_6_392, func: slack 20.6 ps, data arrival 182.7 ps, required 162.1 ps
   base: scan_lockup_9_639, func: slack 22.6 ps, data arrival 178.5 ps, required 155.9 ps
   ECO:  scan_lockup_9_639, func: slack 22.4 ps, data arrival 178.7 ps, required 156.3 ps
   ECO:  scan_lockup_eco_15_4 (worst new lockup), func: slack 46.2 ps

The clock arrives at ``scan_lockup_6_392/CLK`` at 166.2 ps on the base and
166.3 ps on the ECO, and at ``scan_lockup_9_639/CLK`` at 157.6 and 158.0 ps
(FF, from the expanded paths of the same reports).

The selection loop's setup at SS went from +96.3 ps on the base to +54.6 ps
(release 1.1: +52.5 ps). Flip-flop setup at SS stayed at +19.1 ps and hold at
FF at +16.9 ps in the flow's extraction. The stage routed 320 nets in one
round with no stop of the router. The retry that release 1.1 had after a
router stop is removed rather than mended: a stop now ends the stage with
the router's message, and no wire of an untouched net is removed.

Sign-off on this layout, ``--only frozen,goals``: frozen passed 11 of 11
items (ports, pins, pin order, outline, placement, clock tree, and the layers
V7, M8, V8 and M9 with 0 changes), and the ECO's goals with 172 cells added
(122 to 274), 59 removed (59), 0 resized (0) and 407 nets rerouted (at most
594).

``make level-force-views-check`` passed: the test-port files agree with the
interface document's ID for release 1.1.1 (0x205C5001), every views session
passed, and the SVF replay compared 295 TDO bits with 0 errors. The LEF
abstract is identical to the base's. The same check on a copy of these
views whose test-port files carry the 1.0.1 ID (written by
``scripts/write_test_port.py`` without ``--release``) failed, as it must:

.. code-block:: text

   write_test_port: .../scs_test_port.svf:19: 'SDR 32 TDI (00000000) TDO (105C5001) MASK (FFFFFFFF);', expected 'SDR 32 TDI (00000000) TDO (205C5001) MASK (FFFFFFFF);'
   write_test_port: FAIL
   svf_replay: 508 vectors, 505 TCK cycles, 20524 clk cycles, 295 TDO bits compared, 4 errors
   svf_replay: FAIL

E5: clean clone of commit 9ece6d2
---------------------------------

The ECO part of whole run S12 (``runs/signoff.rst``): ``make
level-force-signoff`` after the base's sign-off, on the base that S12 had
just built from a clean clone. The ECO stage took 1.1 min on 8 threads. Its
final DEF and netlist are identical to E4's (``md5sum``). Every own check
passed: the chain structure and a flush of all 16 chains (701 to 703 shift
cycles, 88 lockups), the equivalence of the patched synthesized netlist (6
s) and of the ECO's final netlist (7 s) with the patched RTL, the four-state
check, skew (29.8 / 24.5 / 24.7 ps), floorplan, SLVT and M7 checks, the
views check at every corner and mode with the test-port files at IDCODE
0x205C5001 and the SVF replay of the whole BIST, the TCK-to-TDO report
(199.7 to 236.8 ps at SS, 100.3 to 116.7 ps at FF, as the base), the clock
report (the lines of E4) and every bench run of the patched design in the
four-state simulator. The sign-off verdict:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 173 s
   PASS  clocks       32 of 32 items passed, 311 s
   PASS  gatesim      24 of 24 items passed, 1148 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scs_level_force: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Base (S12)
     - 1.1 (E1)
     - 1.1.1 (E5)
   * - Synthesized cells
     - 41,628
     - 41,720
     - 41,703
   * - Placed cells
     - 49,163
     - 49,273
     - 49,276
   * - Cells added, removed, resized (targets)
     -
     - 165, 55, 0 (114 to 258, 55, 0)
     - 172, 59, 0 (122 to 274, 59, 0)
   * - Nets rerouted (target)
     -
     - 374 (at most 544)
     - 407 (at most 594)
   * - Selection loop setup, SS (flow's extraction)
     - +96.3 ps
     - +52.5 ps
     - +54.6 ps
   * - Worst flip-flop setup, SS
     - +24.5 ps
     - +24.5 ps
     - +24.5 ps
   * - Worst flip-flop hold, FF
     - +17.2 ps
     - +16.0 ps
     - +14.6 ps (shift, ``rst_n`` into ``u_rst_sync.stage[0]``); +15.8 ps in func
   * - Worst latch hold, FF
     - +20.5 ps
     - +9.8 ps
     - +20.5 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 48.344 ps
     - 58.646 ps
     - 48.344 ps, the base's pin
   * - Skew SS / TT / FF
     - 31.3 / 24.5 / 24.9 ps
     - 31.3 / 24.5 / 24.8 ps
     - 29.8 / 24.5 / 24.7 ps
   * - Wire length
     - 530,461 um
     - 536,050 um
     - 536,900 um
   * - Utilization, final (sign-off ``placement``)
     - 57.07%
     - 57.11%
     - 57.11%
   * - Power (TT)
     - 78.35 mW
     - 78.41 mW
     - 78.41 mW
   * - Static drop, worst net
     - 1.22% (8.56 mV)
     - 1.22% (8.57 mV)
     - 1.22% (8.57 mV), 1.53% at 1.25 x
   * - Scan chains
     - 700 to 701 shift cycles, 84 lockups
     - 701 to 703, 84 lockups
     - 701 to 703, 88 lockups

The clock-pin slew and the latch hold are back at the base's figures, both
within the targets set for this release (2 ps of 48.3 ps, 3 ps of 20.5 ps).
The clock-slew lines are in ``runs/signoff_clocks.txt``. The price is on the
middle leaf, which also clocks the reset synchronizer and the BIST-start
synchronizer: its clock now arrives 11 ps later at FF. In shift mode, where
``rst_n`` is a tester input with a 0 ns minimum delay, its hold into
``u_rst_sync.stage[0]`` fell to +14.6 ps, the worst hold of the release,
and the scan paths into ``u_mbist.history`` and ``u_bist_req_sync.q`` to
+16.3 and +16.7 ps. Each passes. The functional ``rst_n`` bound of the
timing models moves by the same delay (*Reticulum-SCS integration notes*,
Using the timing model).

Worst slack by mode and corner, from ``scripts/report_worst.py
build/signoff/scs_level_force --table``:

.. code-block:: text

   mode     corner flop setup  flop hold latches latch setup latch hold  (ps)
   capture  FF          245.4       15.8      88         0.0       20.5
   capture  SS           24.5       40.0      88         0.0       58.8
   capture  TT          200.9       26.6      88         0.0       34.0
   func     FF          245.4       15.8      88         0.0       20.5
   func     SS           24.5       40.0      88         0.0       58.8
   func     TT          200.9       26.6      88         0.0       34.0
   mbist    FF          245.4       15.8      88         0.0       20.5
   mbist    SS           24.5       40.0      88         0.0       58.8
   mbist    TT          200.9       26.6      88         0.0       34.0
   shift    FF         4300.1       14.6      92         0.0       20.5
   shift    SS         3571.0       40.0      92         0.0       58.8
   shift    TT         4039.4       23.3      92         0.0       34.0

SRAM-pin slack of S12 and E5, tabled by ``scripts/compare_sram_pins.py
--base build/pnr --eco build/level_force/pnr``; the largest change of any
mode's line is 2.4 ps (hold at ``ce_in`` in shift, TT):

.. list-table:: Worst SRAM-pin slack over the modes, ps (base, changed)
   :header-rows: 1

   * - Corner
     - Pins
     - Setup
     - Hold
   * - SS
     - ``addr_in``
     - 123.3, 123.3
     - 467.9, 467.9
   * - SS
     - ``wd_in``
     - 113.8, 113.8
     - 461.0, 461.0
   * - SS
     - ``we_in``
     - 136.7, 136.7
     - 478.2, 478.2
   * - SS
     - ``ce_in``
     - 133.7, 133.7
     - 490.4, 490.4
   * - SS
     - ``rd_out``
     - 493.7, 493.7
     - 147.1, 147.1
   * - TT
     - ``addr_in``
     - 199.8, 199.8
     - 440.6, 440.6
   * - TT
     - ``wd_in``
     - 196.3, 196.3
     - 436.1, 436.1
   * - TT
     - ``we_in``
     - 208.9, 208.8
     - 451.9, 451.9
   * - TT
     - ``ce_in``
     - 202.4, 202.4
     - 456.6, 456.6
   * - TT
     - ``rd_out``
     - 534.9, 534.9
     - 161.4, 161.4
   * - FF
     - ``addr_in``
     - 243.3, 243.3
     - 424.9, 424.9
   * - FF
     - ``wd_in``
     - 242.6, 242.6
     - 420.5, 420.5
   * - FF
     - ``we_in``
     - 249.8, 249.8
     - 433.8, 433.8
   * - FF
     - ``ce_in``
     - 241.2, 241.2
     - 359.3, 358.1
   * - FF
     - ``rd_out``
     - 558.3, 558.4
     - 169.0, 169.0

E6: clean clone of commit 495b7d7
---------------------------------

The ECO part of whole run S13 (``runs/signoff.rst``), on the commit that adds
the README and records of release 1.1.1 and the renewed row of
``runs/signoff.csv``. The ECO stage, its checks, views and reports and the
sign-off run all passed, with lock, frozen, goals and record included. Every
figure equals E5's, and the final DEF is identical to E5's:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 166 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scs_level_force: 30 passed; not applicable: antenna, rebuilt, levels, faults

E7: release bars on the build of E6
-----------------------------------

``signoff run signoff/scs_level_force.toml --release --out
build/signoff-release-lf`` in the same clone, on the build that S13 and E6
made, with ``signoff/pending`` empty. Verdict: **SIGNOFF PASS** with the
release bars (``"release": true`` in its report.json, nothing open), 30
checks passed, frozen and goals among them, in 20 min 37 s. The figures
equal E6's. A first attempt, started beside run S14, was stopped by the
kernel's out-of-memory killer after five minutes with 7 checks passed and
none failed; the run above was made alone afterwards.

.. code-block:: text

   SIGNOFF PASS scs_level_force: 30 passed; not applicable: antenna, rebuilt, levels, faults
