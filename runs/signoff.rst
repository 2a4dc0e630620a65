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
