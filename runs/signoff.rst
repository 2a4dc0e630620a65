Whole sign-off runs
===================

Each run is ``make signoff`` on a clean clone of the named commit, with
``build/`` linked to an empty folder. The layout stages ran on 8 threads in
S1, S3 and S4 and on 6 in S2, with placement fixed at 4 threads in each of
these. From S5 on, every layout stage runs on the one pinned count of 8
(``tools/tools.mk``). It runs the flow to GDS, the project's own checks and the views,
then ``signoff run signoff/scs.toml``. Worst paths come from
``scripts/report_worst.py`` on the run's sign-off folder.

S1: commit 5b4aa44
------------------

Verdict: SIGNOFF FAIL. Real failures, each with its cause and fix:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - What the report said
     - Cause and fix
   * - ``electrical: slew/*/SS``
     - "14 pins over; worst rebuffer3636/A 0.3303 ns (at most 0.32)", in
       every mode
     - The flow's own count found none over the 320 ps limit on its
       extraction. The stages after placement now repair to 300 ps, and the
       route stage repairs slew on the global routes (commit 6a99f3f).
   * - ``crossings: reset/rst_n``
     - "in mode mbist, rst_n to u_mbist.own: stage 1 of 2 (u_mbist.own) must
       feed one flip-flop ... rst_n reaches g_lane[0].u_argmin.u_cg17.u_icg.ENA,
       which is no flip-flop and 255 more"
     - Synthesis built the scan bypass of the reset synchronizer as an OA222
       with the consensus term (rst_n | s), through which rst_n still reached
       the core structurally with ``tst_scan_mode`` held at 0. The bypass is
       now an INVx1 and an AO22x1 instance (commit 14401de).
   * - ``crossings: static/tst_si*``
     - "matches no crossing that an earlier entry has not taken"
     - The crossings check does not search scan paths, so the entry matched
       nothing; it was removed (commit 6a99f3f).
   * - ``record``
     - "runs/signoff.csv has no row for scs"
     - Recorded from a passing run.

Every other failing item was a pending row under which nothing failed any
more. The project's scan structure check failed on the final layout: the
tst_so gates sit behind port buffers after the tree stage, which the check did
not follow (fixed in commit 6a99f3f), and cells moved across region edges
after stitching (S2).

Figures: 41,572 synthesized cells, 49,556 placed cells, utilization 57.3%
final, 0 router violations, 0 DRC violations beyond the stock markers, 78.5
mW, static drop 1.25%, worst hold 9.7 ps (FF), worst flip-flop setup 18.6 ps
(SS, CORDIC iteration 10 to 11), skew 21.6 ps, clock slew 47.1 ps.

S2: commit 6a99f3f
------------------

Verdict: SIGNOFF FAIL, with every check passing except ``record`` and the
pending rows that no longer had anything under them. Worst paths:

.. code-block:: text

   func SS: 50 latch setup checks (lockups that borrow time)
     setup     40.5 ps  g_lane[1].u_cordic.g_iter[10].z_stage[1]$_DFF_P_/QN -> g_lane[1].u_cordic.g_iter[11].z_stage[15]$_DFF_P_/D
     hold      42.7 ps  g_lane[0].u_cordic.g_iter[8].x_stage[0]$_DFF_P_/QN -> g_lane[0].u_cordic.g_iter[9].x_stage[0]$_DFF_P_/D
   func FF:
     setup    263.3 ps  u_maps.g_chan[2].ce_relaunch$_DFF_N_/QN -> u_maps.g_chan[2].u_ram.u_mem/ce_in
     hold      16.1 ps  g_lane[1].u_argmin.g_offs[8].g_candidate.offs17_q[9]$_DFF_P_/QN -> g_lane[1].u_argmin.g_offs[8].g_candidate.offs18_q[9]$_DFF_P_/D
   shift SS: 56 latch setup checks (lockups that borrow time)
     setup   3869.8 ps  tst_scan_en -> u_maps.g_chan[4].cap_q[25]$_DFF_P_/SE
     hold      42.7 ps  g_lane[0].u_cordic.g_iter[8].x_stage[0]$_DFF_P_/QN -> g_lane[0].u_cordic.g_iter[9].x_stage[0]$_DFF_P_/D
   capture and mbist: as func at each corner

Figures: 41,937 synthesized cells, 49,694 placed cells, utilization 57.3%
final, 0 router violations, 0 DRC violations beyond the stock markers, 79.3
mW at TT, static drop 1.41% (9.9 mV), worst hold 16.1 ps (FF), skew 25.6 ps,
clock slew 42.5 ps, coverage 99.7% of lines and 99.5% of branches, mutants 30
of 30 and 18 of 20.

The project's scan structure check still failed on the final layout: chain 15
passed from ``u_out.o_phase_b[7]`` (pair3) to ``u_out.o_phase_a[21]``
(lane1) without a lockup, because the tree stage hangs a gated flip-flop on
its clock gate's branch and cells move after stitching, while the stitch took
each flip-flop's own region. The flush of all 16 chains through the final
netlist passed (700 to 701 shift cycles, 0 errors).

S3: commit 7ef665c
------------------

Verdict: **SIGNOFF PASS** (27 checks passed; not applicable: lock, which
needs the locked folder beside the clone, frozen, antenna, which ASAP7 has
no rules for, rebuilt, levels, faults, record). Recorded with ``--record``
into ``runs/signoff.csv``. The project's own checks all passed: skew 42.3 /
37.2 / 36.8 ps at SS / TT / FF, scan structure (16 chains, 700 to 701 shift
cycles, 79 lockups) and the flush of every chain through the final netlist,
utilization 52.0% at the floorplan, floorplan targets, SLVT 0.5% (240 of
50,279 cells, none in the CORDICs), M7 reservation on the GDS, equivalence of
the synthesized netlist with the RTL, and the four-state check.

.. code-block:: text

   func SS: 77 latch setup checks (lockups that borrow time)
     setup     47.8 ps  g_lane[1].u_cordic.g_iter[8].g_y.y_stage[19]$_DFF_P_/QN -> g_lane[1].u_cordic.g_iter[9].x_stage[19]$_DFF_P_/D
     setup     48.9 ps  g_lane[0].u_score.g_pair[10].g_candidate.score_q[1][0]$_DFF_P_/QN -> g_lane[0].u_argmin.group_idx_q[2][1][2][0]$_DFF_P_/D
     setup     49.0 ps  s_data[63] -> u_in.u_cg_arg.u_icg/ENA
   func FF:
     setup    241.7 ps  u_maps.g_chan[0].ce_relaunch$_DFF_N_/QN -> u_maps.g_chan[0].u_ram.u_mem/ce_in
     hold      15.7 ps  u_out.o_level_a[2]$_SDFF_PP0_/QN -> g_lane[1].u_score.g_pair[11].g_candidate.score_q[1][9]$_DFF_P_/SI
   shift SS: 83 latch setup checks (lockups that borrow time)
     setup   3879.5 ps  tst_scan_en -> u_maps.g_chan[6].u_cg_cap.u_icg/SE
   capture and mbist: as func at each corner

Figures: 41,937 synthesized cells, 50,279 placed cells, cell area 7,847.6
um2, utilization 57.4% final, wire 531,240 um on M2 to M7, 0 router
violations, 0 DRC violations beyond the stock markers, LVS clean, 78.96 mW at
TT (macros 41.38 mW), static drop 1.33% (9.3 mV), worst hold 15.7 ps (FF),
clock latency 246 ps, skew 45.5 ps, clock slew 49.9 ps at TT, coverage 99.7%
of lines and 99.5% of branches, mutants 30 of 30 and 18 of 20. Sign-off
marks every figure that rests on the SRAM's typical-only abstract as an
estimate.

S4: commit f64a093
------------------

``make signoff`` on a clean clone of commit f64a093, with the locked limits
beside it and the layout threads at their pinned default of 8. Verdict:
**SIGNOFF PASS** (29 checks passed, lock and record among them; not
applicable: frozen, antenna, rebuilt, levels, faults). The layout repeated
S3: skew 42.3 / 37.2 / 36.8 ps, and every recorded figure stayed within 2% of
``runs/signoff.csv``. All own checks passed.

S5: commit 3515ffa, the fixed outline
-------------------------------------

``make signoff`` on a clean clone of commit 3515ffa, with the locked limits
beside it (``rsync`` of the lock, which now holds the outline goal
``die_area_um2`` of 35,100 to 35,110 um2). Every layout stage ran on the one
pinned count of 8 threads.

Cause. The floorplan stage sized the core from the synthesized cell area on
every run, so a new synthesis or an ECO could move the die, the pins, the
macro row and the bumps. The documents gave three different die sizes. In
scan mode ``rst_n`` was bounded by a 5 ns max-delay with no hold check,
although the reset bypass drives every synchronous reset and clock-gate
enable. The ECO stage decided on flip-flop slack alone.

Fix. The outline of the RTL freeze (core 216.432 x 154.710 um, die 220.752 x
159.030 um) is now a constant of the floorplan stage, which stops if the
netlist's starting utilization leaves 52% +/- 1 point. ``rst_n`` is a scan
input on ``clk`` in shift, with its hold check, and held at 1 in capture.
The bump feed points follow the fixed die. The ECO stops on the worst slack
over every endpoint, lockup latches included. Placement now runs on 8
threads like the other stages, so the layout differs from S4's.

Verdict: **SIGNOFF PASS** (29 checks passed, lock, goals and record among
them; not applicable: frozen, antenna, rebuilt, levels, faults), and every
own check passed (``build/checks.status`` 0). ``make signoff`` took 49 min
43 s; the longest check was gate simulation (2,190 s), which now runs the
reset sweeps on both netlists. The report's last line:

.. code-block:: text

   SIGNOFF PASS scs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - S4 (f64a093)
     - S5 (3515ffa)
   * - Die
     - 220.752 x 159.030 um, sized by the stage
     - 220.752 x 159.030 um, fixed
   * - Placed cells
     - 50,279
     - 50,113
   * - Worst flip-flop setup, SS
     - +47.8 ps
     - +33.9 ps
   * - Worst flip-flop hold, FF
     - +15.7 ps
     - +14.8 ps
   * - Worst latch hold, FF
     - +21.2 ps
     - +19.9 ps
   * - Lockup latches in the chains
     - 79
     - 93
   * - Skew SS / TT / FF
     - 42.3 / 37.2 / 36.8 ps
     - 27.8 / 22.8 / 25.2 ps
   * - Wire length
     - 531,240 um
     - 512,108 um
   * - Power (TT)
     - 78.96 mW
     - 78.86 mW
   * - Static drop, worst net
     - 1.33%
     - 1.30% (VDD), bumps centred on the fixed die
   * - Exceptions, excepted endpoints
     - 30, 1,816
     - 27, 288

The lower setup margin comes from the new placement on 8 threads: the worst
path is again inside the CORDIC (iteration 10 to 11 of lane 1). Worst slack
by mode and corner, from ``scripts/report_worst.py build/signoff/scs
--table``; latch setup is 0 wherever a lockup borrows time, which passes:

.. code-block:: text

   mode     corner flop setup  flop hold latches latch setup latch hold  (ps)
   capture  FF          243.8       14.8      93         0.0       19.9
   capture  SS           33.9       42.7      93         0.0       50.1
   capture  TT          195.7       27.5      93         0.0       31.6
   func     FF          263.8       14.8      91         0.0       19.9
   func     SS           33.9       42.7      91         0.0       50.1
   func     TT          208.4       27.5      91         0.0       31.6
   mbist    FF          263.8       14.8      93         0.0       19.9
   mbist    SS           33.9       42.7      93         0.0       50.1
   mbist    TT          208.4       27.5      93         0.0       31.6
   shift    FF         4459.5       14.8      97         0.0       19.9
   shift    SS         3996.2       42.7      97         0.0       50.1
   shift    TT         4291.4       27.5      97         0.0       31.6

Worst paths:

.. code-block:: text

   func SS   flop setup  33.9 ps  g_lane[1].u_cordic.g_iter[10].z_stage[0]$_DFF_P_/QN -> g_lane[1].u_cordic.g_iter[11].z_stage[14]$_DFF_P_/D
   func FF   flop hold   14.8 ps  g_lane[0].u_argmin.g_offs[5].g_candidate.offs17_q[1]$_DFF_P_/QN -> g_lane[0].u_argmin.g_offs[5].g_candidate.offs18_q[1]$_DFF_P_/D
   func FF   latch hold  19.9 ps  u_maps.g_chan[1].g_word[3].wd_word[6]$_DFF_P_/QN -> scan_lockup_0_392/D

Own checks, all passed: skew 27.8 / 22.8 / 25.2 ps at SS / TT / FF, 16
chains of 700 to 701 shift cycles with 93 lockups and a flush of every
chain on the final netlist, utilization 51.96% at the floorplan, SLVT 0.5%
(237 of 50,113 cells), the M7 check (1,150 tracks), equivalence of the
synthesized and the stitched netlists (8 s each), the four-state check, the
views check in both modes at every corner, the chain order, and the SVF
replay of the whole BIST on the final netlist. ``make tdo`` gave 202.7 to
240.9 ps at SS and 102.4 to 119.1 ps at FF.

S6: release bars on the build of S5
-----------------------------------

``signoff run signoff/scs.toml --release --out build/signoff-release`` in the
same clone, on the build that S5 made, with ``signoff/pending`` empty.
Verdict: **SIGNOFF PASS** with the release bars (``"release": true`` in its
report.json, nothing open, nothing left unrun), 29 checks passed, not
applicable: frozen, antenna, rebuilt, levels, faults. It took 35 min 33 s,
alongside the end of S5. The figures equal S5's. The report's last line:

.. code-block:: text

   SIGNOFF PASS scs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
