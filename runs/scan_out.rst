Scan-out bound runs
===================

Releases 1.0.1, 1.1.4 and 2.0 cut the path from ``tst_scan_en`` to
``tst_so`` in the shift constraints, on the reason that the tester holds the
enable through a whole unload. The delivered patterns do not: the first
cycle of every ``load_unload`` raises the enable at 0 ns and strobes
``tst_so`` at 4 ns, so the first unload bit of every chain crosses the path,
and neither the block nor a chip that followed the integration notes timed
it. Release 2.0.1 bounds the path at the block's 2 ns of that window over the
two 5 ns scan budgets (``set_max_delay 12000`` in ``flow/scs_shift.sdc``),
gives the chip the other 2 ns in the integration notes, and makes the views
check's top repeat the bound and require the arc in the shift model.
``make scan-out`` reports the 16 paths at SS and FF on a final database and
fails unless each is timed by a bound and meets it; ``make scan-out-bad``
runs it on two spoilt copies of the constraints, which must fail.

B1: the three layouts under the bound
-------------------------------------

Run B1 is the build of ``build/`` in the working tree, from commit 11bb706
(the bound) to 039ff9c (the speed grade's ECO margin), on this machine. The
runs of commit da2c763, the last before the bound, were repeated in a
clone of their own for comparison; they are called "released" below.

The check fails before the mend. On the released layout of ``scs_1200``,
with the shift constraints of da2c763:

.. code-block:: text

   report_scan_out: SS tst_so[0] FAIL, no timed path from tst_scan_en
   report_scan_out: SS tst_so[1] FAIL, no timed path from tst_scan_en
   report_scan_out: SS FAIL, 16 of 16 scan outputs

``make scan-out-bad`` on each layout of B1:

.. code-block:: text

   report_scan_out: SS tst_so[0] FAIL, no timed path from tst_scan_en
   scan-out-bad: PASS, the false copy fails on every scan output
   report_scan_out: SS tst_so[0] delay 465.8 ps, slack -773.1 ps against the bound, FAIL
   scan-out-bad: PASS, the short copy fails on every scan output

The layout stages read the shift constraints from clock tree synthesis on, so
the bound moved every layout. The netlists and placements up to scan
stitching are byte for byte the released ones, and the clock tree stage is
the first that differs: with a finite slack on the scan-enable tree in
shift, repair resized 10,462 cells where it had resized 9,690 and inserted
3,217 hold buffers where it had inserted 3,271. The comment lines of the
constraints moved nothing: ``scs`` and ``scs_1200`` built with an earlier
wording gave the same final DEF (``md5sum``).

.. list-table:: Scan-enable to scan-out delay, pin to pin, ``make scan-out``
   :header-rows: 1

   * - Layout
     - Released, SS
     - Released, FF
     - B1, SS
     - B1, FF
     - B1, least slack (SS)
   * - ``scs``
     - 743.6 to 925.1 ps
     - 363.1 to 438.3 ps
     - 423.6 to 468.3 ps
     - 217.7 to 247.6 ps
     - 1,224.4 ps
   * - level force
     - 743.8 to 925.6 ps
     - 363.3 to 438.7 ps
     - 424.1 to 468.4 ps
     - 218.0 to 247.7 ps
     - 1,223.5 ps
   * - ``scs_1200``
     - 772.0 to 814.7 ps
     - 373.3 to 400.2 ps
     - 721.0 to 788.3 ps
     - 357.5 to 403.8 ps
     - 916.1 ps

The released layouts would also have met the bound, so no ECO of a released
layout was needed for it. The slack is the block's 2 ns less the delay, the
mean clock arrival that the enable's budget carries and the 27 ps setup
uncertainty.

``scs_1200`` missed setup. Its first layout under the bound passed the flow's
own final timing at +7.4 ps, and the ECO stage found nothing to mend at its
zero margin, but sign-off read 10 input-port paths short at SS in func,
capture and mbist:

.. code-block:: text

   fail setup/func/SS: -0.004554 ns (at least 0), s_valid to u_in.smp[46]$_DFFE_PP_/D; 10 of 24751 endpoints miss, by 0.02242 ns in all

The path carries five hold buffers after ``u_in._2045_``, and its hold at FF
had 69.8 ps to spare. The ECO stage of the speed grade now repairs setup to
15 ps (commit 039ff9c): it rerouted 298 nets, the flow read +19.3 ps, and
sign-off's slack check passed in every mode and corner, first in a trial
folder and then in the main build, whose final DEF equals the trial's.

Sign-off of the three layouts, in the main build. ``scs`` ran with the record
written (``signoff run signoff/scs.toml --record``), and passed:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2562 s
   SIGNOFF PASS scs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=7763.8 power_mw=78.489 period_ns=0.88889 setup_slack_ns=0 hold_slack_ns=0.017328 ... max_delays_ns=27.889

The level force's and the speed grade's figures were recorded by runs of the
checks that give them (``--record --only
bench,size,placement,routing,power,slack,sdc,constrained,exceptions``),
since ``--record`` and ``--release`` cannot be given together. The longest
max delay is now the 12 ns bound, so ``max_delays_ns`` moved from 15.9 to
27.9 ns in all three rows; the other figures moved by 0.5% or less.

The level force's first sign-off with the release bars (B1) failed on its
configuration alone:

.. code-block:: text

   fail placement: 8 changes: rebuffer4293 (removed), rebuffer4301 (removed), remap6289 (removed), remap6290 (removed), u_select._1700_ (removed) and 3 more
   fail clock_tree: 2 changes: scan_lockup_eco_11_1 (added), scan_lockup_eco_9_2 (added)
   fail cells_removed/min: 58 (at least 59)

Its frozen list names the gates that the patch leaves without loads, and
among them the repair buffers that the base's own repair put into the old
cones. On the new base those are other buffers, 58 gates in all, and the
lockups of chains 9 and 11 take each other's index. The configuration now
takes the list from the ECO stage's ``level_force_frozen.toml`` for this
base, and its hold, clock-slew and latch-hold targets from the base's own
figures (17.3 ps, 48.2 ps and 23.6 ps); the ECO reads 17.3, 48.2 and 23.6 ps
(commit c1dd892). Run B2 then passed:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 237 s
   PASS  gatesim      24 of 24 items passed, 1889 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scs_level_force: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals read 181 cells added (124 to 278), 58 removed, 0 resized and 419
nets rerouted (at most 602). The speed grade's sign-off with the release bars
(B2) passed with +21.5 ps of flip-flop setup at SS and 833.3 ps and +17.1 ps
of hold at FF:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 261 s
   PASS  gatesim      24 of 24 items passed, 2391 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scs_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Worst paths over the four modes, from ``scripts/report_worst.py``:

.. list-table::
   :header-rows: 1

   * - Layout
     - Flip-flop setup (SS)
     - Hold (FF)
     - Latch hold (FF)
     - Shift setup (SS), the bound's path
   * - ``scs``
     - +23.8 ps
     - +17.3 ps
     - +22.9 ps
     - +1,230.9 ps
   * - level force
     - +23.8 ps
     - +17.3 ps
     - +22.9 ps
     - +1,230.6 ps
   * - ``scs_1200``
     - +21.5 ps
     - +17.1 ps
     - +21.3 ps
     - +937.3 ps

The own checks of the three layouts passed in the same build (``make
checks`` with the views, ``make tdo``, ``make sram-pins`` and the picture for
``scs``; ``level-force-checks``, its views, model arcs, reports, clock report
at the new latch-hold limit, synchronizer check, four-state bench and scan
patterns; ``make fast-own`` and ``make fast-abstract``). The three LEF
abstracts are equal (``md5sum``). Skew is 32.1 / 25.1 / 25.0 ps for ``scs``,
31.8 / 24.7 / 24.8 ps for the level force and 49.5 / 44.4 / 41.5 ps for the
speed grade, whose skew was 31.2 ps at SS in D2; the rise was not traced.
The scan patterns were made again on the new netlists:

.. list-table::
   :header-rows: 1

   * - Layout
     - Patterns
     - Test coverage
     - Fault coverage
     - First 50 patterns
     - Replay
   * - level force
     - 2,908
     - 98.71%
     - 90.63%
     - 84.02%, the limit fails
     - 2,048,702 cycles, 0 mismatches; flipped bit found; 120 of 120 faults
   * - ``scs_1200``
     - 2,738
     - 98.39%
     - 90.31%
     - 83.57%, the limit fails
     - 1,926,282 cycles, 0 mismatches; flipped bit found; 120 of 120 faults

Not run in B1 or B2: one sign-off run of the level force or the speed grade
that both wrote the record and held the release bars, which the command
refuses, and a whole ``make signoff`` (W4 below).

W4: clean clone, releases 2.0.1 and 2.0.2
-----------------------------------------

Two starts on earlier commits were stopped by hand within 14 minutes, once
because the level force's configuration still named the old base and once to
put release 2.0.2's commit last. ``make signoff`` was then started at 17:19
on a clean clone of 9780ced with
``build/`` linked to an empty folder, beside the two sign-offs of B2, the
speed grade's pattern generation and the level force's pattern replay. The
machine ran out of memory at about 17:25: the kernel stopped a layout
session of the call (``stage cts: FAIL, exit -9`` in the speed grade's part)
and the level force's sign-off of B2 (exit 137), and the run was abandoned
and started again later.

It was started again at 18:51 on a clean clone of 9780ced, as one call,
with the locked limits beside it. The times that it wrote to
``build/signoff-times.txt``:

.. code-block:: text

   start 18:51:00
   base-end 19:35:48
   fast-own-end 20:05:20

The base part rebuilt ``scs`` with the final DEF equal (``md5sum``) to B1's,
every own check passed (``build/checks.status`` 0), and the sign-off
command passed with the record check:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1506 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The speed grade's own part passed every step (``make fast-own``, status 0).
Its final DEF, shift model, test-port description, grading report and STIL
are equal (``md5sum``) to B1's. The level force's layout is equal to B1's
too. The call would end after the 6-hour limit of this work, so the two
sign-offs with the release bars were also started by hand in the same clone,
once their layouts stood (``--out build/signoff-w4-fast`` at 19:41 and
``--out build/signoff-w4-lf`` at 19:52), beside the call's level-force
checks and pattern generation:

.. code-block:: text

   SIGNOFF PASS scs_level_force: 30 passed; not applicable: antenna, rebuilt, levels, faults

   FAIL  gatesim      22 of 24 items passed, 2467 s
         fail final/test=reset_alone,verilator+rand+reset+2,half=0: fails from seed1, seed3, ones: no verdict after 20 minutes
         fail final/test=reset_both,verilator+rand+reset+2,half=1: fails from ones: not run, since test=reset_alone,verilator+rand+reset+2,half=0.ones had timed out
   SIGNOFF FAIL scs_1200 (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, faults

The speed grade's reset run on the final netlist had no verdict in 20
minutes while the machine ran at a load of about 30. Its log was still
advancing (the BIST status transfers at edge 583,158 of the run). Every other
check passed, the record included. The same netlist (equal final DEF)
passed all 24 gate-level items in B2. When this record was written, at
20:38, the call was running the level force's own checks, and its
level-force sign-off and ``make fast-late`` were still to come. Neither
had ended when release 2.0.2 landed.
