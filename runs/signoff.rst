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

Release 1.0.1
-------------

Release 1.0.1 corrects release 1.0 where a reading of its hand-off found
faults (review table, RR1 to RR5): the M7 placement rule and its check, the
derate of the SRAM's setup and hold requirements, the reset arcs in the
views check, the proof of the synthesized netlist itself, and figures that
cited no run. The derate changes the functional constraints, so synthesis
and every layout stage ran again. Runs S7 to S9 are ``make signoff`` in the
working tree, with ``build/`` linked to a folder of its own and each stage
redone only where its inputs' content changed.

S7: commit ca6f382
~~~~~~~~~~~~~~~~~~

Verdict: SIGNOFF FAIL on one item, every own check passed, 34 min 20 s.

.. code-block:: text

   FAIL  crossings    13 of 14 items passed, 245 s
           fail reset/rst_n: rst_n to u_rst_sync.stage[0]: stage 1 of 2 (u_rst_sync.stage[0]) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_7_648, u_rst_sync.stage[1]

Cause. The derated constraints gave a new synthesis (41,628 cells against
41,937) and so a new placement. The stitch kept a synchronizer's first stage
off the end of its chain only, and here the next cell of chain 7 hung on
another clock branch, so a lockup latch became a second load of the reset
synchronizer's first stage. Fix (commit 8012164): the stitch moves such a
stage in front of the nearest rising cell of its own branch. On the same
placement the crossings and structure checks then passed.

S8: commit 8012164
~~~~~~~~~~~~~~~~~~

Verdict: SIGNOFF FAIL on two items, every own check passed, 38 min 57 s.

.. code-block:: text

   FAIL  electrical   21 of 25 items passed, 197 s
           fail slew/func/SS: 31 pins over; worst rebuffer3531/A 0.3644 ns (at most 0.32), u_maps._20668_/B1 0.36 ns (at most 0.32)
   FAIL  record       17 of 18 items passed, 0 s
           fail wire_length_um: 5.3021e+05, recorded as 5.1211e+05 (within 1.02e+04)

Cause. A BUFx2 drove 30 scan-observe selects of ``u_maps`` over about 40 fF.
Its input comes from ``tst_scan_mode``, which every mode holds by case
analysis, so the flow's timer carried no slew along that tree (it read 123
ps at the pin from the wire alone) and the routed repair counted no fault.
Sign-off judges the slew there at 364 ps. Fix (commit dc8afa9): the routed
repair stage counts and mends slew in the functional mode with
``tst_scan_mode`` free, then reads the constraints again for timing repair.
It found the 31 pins and mended them with setup at +19.2 ps and hold at
+17.3 ps (FF). The wire length moved with the new placement, 3.6% over the
record of release 1.0.

S9: commit dc8afa9
~~~~~~~~~~~~~~~~~~

Verdict: SIGNOFF FAIL on ``record`` alone (wire length 530,461 um against
512,108 um), 28 checks passed, every own check passed, 32 min 42 s. The
figures were then recorded into ``runs/signoff.csv`` with ``signoff run
signoff/scs.toml --only bench,size,placement,routing,power,slack,constrained,exceptions,goals,record --record``
on the same build.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - S5 (release 1.0)
     - S9 (release 1.0.1)
   * - Synthesized cells
     - 41,937
     - 41,628
   * - Placed cells
     - 50,113
     - 49,163
   * - Worst flip-flop setup, SS
     - +33.9 ps
     - +24.5 ps
   * - Worst flip-flop hold, FF
     - +14.8 ps
     - +17.2 ps
   * - Worst latch hold, FF
     - +19.9 ps
     - +20.5 ps
   * - Lockup latches in the chains
     - 93
     - 84
   * - Skew SS / TT / FF
     - 27.8 / 22.8 / 25.2 ps
     - 31.3 / 24.5 / 24.9 ps
   * - Wire length
     - 512,108 um
     - 530,461 um
   * - Power (TT)
     - 78.86 mW
     - 78.35 mW
   * - Static drop, worst net
     - 1.30%
     - 1.22% (8.56 mV)
   * - SLVT
     - 237 of 50,113 cells
     - 151 of 49,163 cells
   * - TCK to TDO, SS / FF
     - 202.7 to 240.9 / 102.4 to 119.1 ps
     - 199.7 to 236.8 / 100.3 to 116.7 ps

The final utilization of S9 is 57.07%, the figure ``utilisation_pct`` of
sign-off's ``placement`` check in ``build/signoff/scs/report.json``. The
clock-pin slew lines of S9 are in ``runs/signoff_clocks.txt``.

Worst slack by mode and corner, from ``scripts/report_worst.py
build/signoff/scs --table``:

.. code-block:: text

   mode     corner flop setup  flop hold latches latch setup latch hold  (ps)
   capture  FF          245.5       17.2      84         0.0       20.5
   capture  SS           24.5       40.0      84         0.0       57.7
   capture  TT          200.9       26.6      84         0.0       34.0
   func     FF          245.5       17.2      84         0.0       20.5
   func     SS           24.5       40.0      84         0.0       57.7
   func     TT          200.9       26.6      84         0.0       34.0
   mbist    FF          245.5       17.2      84         0.0       20.5
   mbist    SS           24.5       40.0      84         0.0       57.7
   mbist    TT          200.9       26.6      84         0.0       34.0
   shift    FF         4300.0       17.2      88         0.0       20.5
   shift    SS         3571.1       40.0      88         0.0       57.7
   shift    TT         4040.0       26.6      88         0.0       34.0

Worst paths:

.. code-block:: text

   func SS   flop setup  24.5 ps  g_lane[0].u_cordic.g_iter[5].x_stage[6]$_DFF_P_/QN -> g_lane[0].u_cordic.g_iter[6].g_y.y_stage[18]$_DFF_P_/D
   func FF   flop hold   17.2 ps  g_lane[1].u_score.g_pair[13].g_candidate.score_q[1][10]$_DFF_P_/QN -> g_lane[1].u_score.g_pair[15].g_candidate.score_q[0][3]$_DFF_P_/SI
   func FF   latch hold  20.5 ps  u_maps.g_chan[2].bg_ch[1]$_DFF_P_/QN -> scan_lockup_6_392/D

Worst slack at the SRAM pins, with the 10% check derate, by mode and corner
(``make sram-pins``, lines of ``build/pnr/sram_pins_CORNER.log``, in ps).
The read data is timed through ``rd_out`` to the capture flip-flops; in
shift and capture the scan enable and the observe multiplexer block it, so
it is timed in func and mbist only:

.. code-block:: text

   mode     corner    addr_in   wd_in   we_in   ce_in  rd_out |  addr_in   wd_in   we_in   ce_in  rd_out
                      setup                                   |  hold
   capture  FF          243.3   242.6   249.8   241.2       - |   424.9   420.5   433.8   437.0       -
   capture  SS          123.3   113.8   136.7   133.7       - |   467.9   461.0   478.2   490.4       -
   capture  TT          199.8   196.3   208.9   202.4       - |   440.6   436.1   451.9   456.6       -
   func     FF          243.3   242.6   249.8   241.2   558.3 |   424.9   420.5   433.8   437.0   169.0
   func     SS          123.3   113.8   136.7   133.7   493.7 |   467.9   461.0   478.2   490.4   147.1
   func     TT          199.8   196.3   208.9   202.4   534.9 |   440.6   436.1   451.9   456.6   161.4
   mbist    FF          243.3   242.6   249.8   241.2   558.3 |   424.9   420.5   433.8   437.0   169.0
   mbist    SS          123.3   113.8   136.7   133.7   493.7 |   467.9   461.0   478.2   490.4   147.1
   mbist    TT          199.8   196.3   208.9   202.4   534.9 |   440.6   436.1   451.9   456.6   161.4
   shift    FF         4798.9  4798.1  4805.4  4287.3       - |  4980.5  4976.0  4989.4   359.3       -
   shift    SS         4678.9  4669.4  4692.2  3612.5       - |  5023.4  5016.5  5033.8   786.3       -
   shift    TT         4755.4  4751.8  4764.4  4049.4       - |  4996.2  4991.7  5007.4   517.6       -

On the layout of release 1.0 (S5) the derate lowered every SRAM setup and
hold slack by exactly 5 ps, the 10% of the view's 50 ps requirement (worst
setup at SS 128.5 ps before, 123.5 ps after, at ``ce_in``).

Own checks, all passed: skew as above, 16 chains of 700 to 701 shift cycles
with 84 lockups and a flush of every chain on the final netlist,
utilization 51.85% at the floorplan, SLVT 0.3%, the M7 check (1,150
tracks), equivalence of the synthesized and the stitched netlists (7 s and
8 s), the four-state check, the views check in both modes at every corner
(each orientation of the abstract clear at its bus phase and blocked 0.064
and 0.128 um off it), the chain order, and the SVF replay of the whole BIST
on the final netlist.

S10: clean clone of commit e73e531, both releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` on a clean clone of commit e73e531, with the locked limits
beside it and ``build/`` linked to an empty folder, rebuilt release 1.0.1
from synthesis to GDS and then release 1.1 on its routed database (run E2 in
``level_force.rst``). It took 71 min 26 s and ended with exit 0: both
sign-off runs passed and every own check of both releases passed
(``build/checks.status``, ``build/signoff-base.status``,
``build/signoff-level-force.status`` and ``build/level_force/checks.status``
all 0). The base's verdict:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure repeated S9 exactly: the same line of figures (setup 0 at the
borrowing lockups, hold 17.183 ps, wire 530,461 um, 78.352 mW), the same
slack table, skew 31.3 / 24.5 / 24.9 ps, 16 chains of 700 to 701 shift
cycles with 84 lockups.

S11: release bars on the build of S10
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/scs.toml --release --out build/signoff-release`` in the
same clone, on the build that S10 made, with ``signoff/pending`` empty.
Verdict: **SIGNOFF PASS** with the release bars (``"release": true`` in its
report.json, nothing open), 29 checks passed, in 31 min 38 s, alongside the
ECO part of S10. The figures equal S10's.

.. code-block:: text

   SIGNOFF PASS scs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

S12: clean clone of commit 9ece6d2, releases 1.0.1 and 1.1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` on a clean clone of commit 9ece6d2, with the locked limits
beside it and ``build/`` linked to an empty folder, rebuilt release 1.0.1
from synthesis to GDS and then release 1.1.1 on its routed database (run E5
in ``level_force.rst``). It took 64 min 27 s, with ``make ci`` of the same
commit running beside it for 11 minutes, and ended with exit 0: both
sign-off runs passed and every own check of both releases passed (all four
status files 0). The base's verdict:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0.1's sources did not change after S10, and every figure of S12's
report.json equals S10's, apart from the bench's simulation time (26.9 s
against 21.3 s): hold 17.183 ps, wire 530,461 um, 78.352 mW, clock-pin slew
48.344 ps, drop 8.56 mV.

S13: clean clone of commit 495b7d7, releases 1.0.1 and 1.1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` on a clean clone of commit 495b7d7, the commit that adds the
README and records of release 1.1.1 to the sources of S12, with the locked
limits beside it. It took 65 min 10 s, with ``.ci/run`` of the same commit
running beside it for 8 minutes, and ended with exit 0. Both sign-off runs
passed, record included, and every own check of both releases passed (all
four status files 0). Every figure of both report.json files equals S12's
and E5's, apart from the bench's simulation time, and the ECO's final DEF is
identical to E5's (``md5sum``):

.. code-block:: text

   SIGNOFF PASS scs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scs_level_force: 30 passed; not applicable: antenna, rebuilt, levels, faults

S14: release bars on the build of S13
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/scs.toml --release --out build/signoff-release`` in the
same clone, on the build that S13 made, with ``signoff/pending`` empty.
Verdict: **SIGNOFF PASS** with the release bars (``"release": true`` in its
report.json, nothing open), 29 checks passed, in 25 min 16 s.

.. code-block:: text

   SIGNOFF PASS scs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

S15: clean clone of commit c436bb8, releases 1.0.1 and 1.1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` on a clean clone of commit c436bb8 on a new machine, with
the locked limits beside it and ``build/`` linked to an empty folder. The
base part rebuilt release 1.0.1 from synthesis, and ``signoff run
signoff/scs.toml`` passed, record included, with every own check of the
base passing. Its figures equal S9's to S13's: setup +24.5 ps, hold
+17.183 ps, clock-pin slew 48.344 ps, power 78.352 mW, drop 8.565 mV
(1.224%), final utilization 57.07%, 151 of 49,163 cells SLVT, skew 31.3,
24.5 and 24.9 ps at SS, TT and FF:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The level-force part of the same run is E13 (*Level-force ECO runs*).

W1: clean clone, releases 1.0.1 and 1.1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` was started on a clean clone of commit aaa4425 with the
locked limits beside it and ``build/`` linked to an empty folder. While its
base part ran, the clone was moved to commit 08b47be, which adds only the
scan pattern flow and its tools, none of which the base reads. One after the
other, the two parts would not have ended in the time left, so the top-level
make was stopped once the base part had started, and ``make
level-force-signoff`` was started beside it in the same clone. The base
part rebuilt release 1.0.1 from synthesis, and every own check of it passed
(``build/checks.status`` 0): skew 31.3, 24.5 and 24.9 ps at SS, TT and FF,
scan structure and flush, utilization, floorplan, SLVT, M7, equivalence,
the four-state check, the views and their check, the SVF replay, TDO and
the SRAM pins.

``signoff run signoff/scs.toml`` gave 28 passed and one failure, with the
figures of S9 to S15 (setup 0 over the bars, hold +17.183 ps, power
78.352 mW, record passed):

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 3856 s
           fail final/test=reset_alone,verilator+rand+reset+2,half=0: fails from seed3: no verdict after 20 minutes
           fail final/test=reset_both,verilator+rand+reset+2,half=0: fails from seed3, ones: no verdict after 20 minutes
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL scs (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

Both failures are time-outs of the final netlist's reset runs, not
mismatches. The run shared the machine with the level-force part, a
sign-off run of 1.1.3 and a CI run, at a load average of about 30 on 15
cores; in S15 the same runs ended within their time. They are not
counted as passed.

The level-force part rebuilt release 1.1.2's layout on that base, and every
own check passed (``build/level_force/checks.status`` 0): scan and flush,
equivalence of the synthesized and final netlists with the patched RTL,
the four-state check, skew within the base's at each corner (30.9, 24.5,
24.7 ps), the views and their check, the SVF replay, the reset arcs
(``compare_model_arcs: PASS, 24 tables within 1.0 ps of the base, 6 shift
setup tables within their budget``), the clock report with the
synchronizer count, every bench run in the four-state simulator, and the
scan patterns with their replay (*Scan test pattern runs*, W1). The
sign-off command of that part ran with ``--release`` in the same clone,
beside the part's own checks, instead of after them, with
``signoff/pending`` empty at commit 08b47be:

.. code-block:: text

   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scs_level_force: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal E13's and E18's (hold +17.183 ps, power 78.419 mW, cell
area 7,751.8 um2), so the record check compared 1.1.3 with 1.1.2's own rows.

After the level-force part had ended, ``signoff run signoff/scs.toml --only
gatesim --out build/signoff-w1-gatesim`` in the same clone, with the machine
otherwise quiet, passed every item in 22 minutes:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1346 s
   SIGNOFF PARTIAL scs (not signed off): 1 passed; not run: lock, design, ...

Release 1.0.1 has therefore passed every check in W1, but across two runs,
so W1 gives it no SIGNOFF PASS of its own. Its last whole SIGNOFF PASS is
S15.

W2: clean clone, releases 1.0.1 and 1.1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` was started at 23:41 on a clean clone of commit 618d0e6
with the locked limits beside it and ``build/`` linked to an empty folder,
as one call. A clean clone of the same commit ran ``.ci/run`` beside it for
its first 20 minutes, with an empty HOME, and passed (20 min 18 s).

The base part rebuilt release 1.0.1 from synthesis, every own check passed
(``build/checks.status`` 0), and the sign-off command passed with S15's
figures (hold +17.183 ps, power 78.352 mW, cell area 7,735.4 um2):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2153 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The level-force part rebuilt release 1.1.2's layout on that base and ran
its own checks: scan and flush, equivalence, four-state runs of every bench
test, views and their check, model arcs, the clock report with the
synchronizer count, the new synchronizer check on a patched copy, and the
scan patterns of release 1.1.4 with their read-back and replay (*Scan test
pattern runs*, W2).

.. code-block:: text

   compare_leaves: PASS, every net within 51.0 ps of slew at TT, every synchronizer's clock within 1.0 ps, 2 synchronizers on clk as in the RTL
   level-force-sync-check-bad: PASS, the comparison fails on the added synchronizer (exit 1)
   level-force-atpg-coverage-bad: PASS, 50 patterns fail the test coverage limit
   level-force-atpg-check: PASS, the STIL passes and both spoilt copies fail
   atpg_replay: run took 1013.4 s, 372 s per 1,000 patterns
   atpg_replay: PASS, chain test and 2724 patterns, 1919166 cycles, 30313714 bits compared, 0 mismatches
   atpg_replay: PASS, flip run over 6 patterns, 1 mismatched bits, exactly one wanted at pattern 5 unload chain 3 cycle 200
   atpg_replay: class detected, 20 faults: 20 caught at the predicted pattern, 0 FAIL
   atpg_replay: class chain-enable, 10 faults: 9 caught in the chain test, 1 caught by a pattern, not the chain test, 0 FAIL
   atpg_replay: PASS, 120 of 120 faults as expected
   level-force-atpg-replay: PASS, seed 1

The ECO stage's report of the rebuilt layout (``build/level_force/pnr/level_force.rpt``)
gives the selection loop at the flow's extraction:

.. code-block:: text

   before selection loop setup SS 96.3 ps, 8 endpoints, worst u_select.c_prev[1]$_SDFF_PP0_/D
   after selection loop setup SS 86.0 ps, 8 endpoints, worst u_select.c_prev[0]$_SDFF_PP0_/D

The part would have ended after the 6-hour limit of the work that landed
this release, so at 01:21, once the views had been checked, the sign-off
command of the level-force layout was also started in the same clone,
``signoff run signoff/scs_level_force.toml --release --out
build/signoff-w2-lf``, beside the part's remaining checks and scan
patterns. It passed with the release bars and nothing open, with the
figures of E13, E18 and W1 (hold +17.183 ps, power 78.419 mW, cell area
7,751.8 um2), in 40 min 14 s:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2398 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scs_level_force: 30 passed; not applicable: antenna, rebuilt, levels, faults

At 02:43, when this record was written, ``make signoff`` had finished
every own check of the level-force part at 02:41
(``build/level_force/checks.status`` 0) and was running its last step, the same sign-off command with
``--release``. That step had not ended when the release landed, so W2 is
one ``make signoff`` call whose every step ended except the repeated
level-force sign-off, and the level-force verdict is the one above. The
base part took 1 h 15 min, from 23:41 to 00:56.

W3: clean clone, releases 1.0.1, 1.1.4 and 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` was started at 05:07 on a clean clone of commit 48effd3
with the locked limits beside it and ``build/`` linked to an empty folder,
as one call. It runs release 2.0's layout and own checks (``make
fast-own``) beside the base and then the level force, and release 2.0's
abstract check and sign-off (``make fast-late``) last. A clean clone of
commit 53c4cd7 had run ``.ci/run`` with an empty HOME just before, beside a
sign-off and the pattern generation of run D2, and passed in 25 min 7 s.

The times that the call wrote to ``build/signoff-times.txt``:

.. code-block:: text

   start 05:07:03
   base-end 06:24:12
   fast-own-end 07:15:51

The base part rebuilt release 1.0.1 in 1 h 17 min. Its final DEF is equal
(``md5sum``) to W2's, every own check passed, and the sign-off command
passed with S15's figures:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2625 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 2.0's own part took 2 h 9 min beside the base and the level
force, and every step passed (``build/signoff-fast-own.status`` 0). Its
synthesized and final netlists, final DEF, views, chain order, pattern file,
grading report and STIL are equal, byte for byte, to run D2's and A9's:
equivalence of both netlists, four-state, scan and flush, skew 31.2 /
26.6 / 24.4 ps, utilization, floorplan and SLVT checks, the views check
with IDCODE 0x305C5001 and the SVF replay of the whole BIST, the reports,
the model tests, the four-state bench at 833.3 ps, the NPAIRS 13 runs, and
the patterns with their coverage limit seen to fail, their read-back and
their replay (``fast-atpg-replay: PASS, seed 1``, 120 of 120 drawn faults
as expected).

The whole call would end after the 6-hour limit of the work that lands
release 2.0, so at 06:47 release 2.0's sign-off command was also started by
hand in the same clone, ``signoff run signoff/scs_1200.toml --release --out
build/signoff-w3-fast``, beside the level force's steps. Its inputs (the
layout, the netlists, the patched sources and release 1.0.1's routed DEF
for the frozen table) were complete by then. It passed with the release
bars, nothing open, and D2's recorded figures, in 44 minutes:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  gatesim      24 of 24 items passed, 2409 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=82.67 period_ns=0.83333 setup_slack_ns=0 hold_slack_ns=0.015398 ...
   SIGNOFF PASS scs_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The abstract check of ``make fast-late`` reads release 1.1.4's LEF from the
level-force views, which that part writes again several times. It was run
by hand against W2's release 1.1.4 LEF, which is equal (``md5sum``) to the
one in the main build, and passed: SIZE, ORIGIN and 184 pins with 251
shapes equal.

The level-force part rebuilt release 1.1.2's layout on that base, and every
own check of release 1.1.4 passed (``build/level_force/checks.status`` 0 at
08:11), the scan patterns with their read-back and replay included
(``level-force-atpg-replay: PASS, seed 1``, 120 of 120 drawn faults as
expected). Its final DEF, pattern file, grading report and STIL are equal,
byte for byte, to W2's. At 07:37 its sign-off command was also started by
hand in the same clone, ``signoff run signoff/scs_level_force.toml --release
--out build/signoff-w3-lf``, beside the part's pattern replay, and passed
with the release bars and nothing open:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 380 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scs_level_force: 30 passed; not applicable: antenna, rebuilt, levels, faults

When this record was written, at 08:20, the call was running the level
force's own sign-off command (from 08:12), and ``make fast-late``, release
2.0's abstract check and sign-off, was still to come. Neither had ended when
release 2.0 landed, so W3 is one ``make signoff`` call whose every step
ended except those two repeated commands, and the verdicts of the level
force and of release 2.0 are the ones above, from the same commands started
by hand in the same clone. The base part took 1 h 17 min and release 2.0's
own part 2 h 9 min beside it; the level-force part had taken 1 h 47 min to
the end of its own checks.
