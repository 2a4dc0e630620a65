Power recovery runs
===================

Release 1.2 is withdrawn. It resized 10,600 cells and routed 14,104 nets
again, as sign-off counts them, to save 0.53 mW, 0.67% of release 1.1.2's
78.42 mW (run P14), and its sign-off stayed OPEN. It changed the timing
models of the hand-off with no check of them. At SS the TCK-to-TDO delay of
``tst_tdo`` rose from 1.1.2's 236.8 ps to 247.9 ps, and ``tst_tdo_en``
reached 249.1 ps, 0.9 ps inside the 0.25 ns that the integration notes
promise for every release (run P13). The stage held neither the ``rst_n``
tree nor the logic between the ports and their first registers, although
the README said that the reset tree was held. It lifted the flow's bar on
cells below x1, and INVxp33 cells slewed 316 to 329 ps in runs P10 and P11.
Its goals on the counts of changed cells and nets were set from its own run
P12, and its floor of +20 ps of setup was held by no check that could fail
(*Reticulum-SCS design review*, RX1 to RX3 and RX6).

Release 1.1.2's layout stays the hand-off layout, and the next release,
1.1.3, is that layout with corrections and scan test patterns. The stage,
its make targets, its sign-off configuration and
``scripts/report_power_levers.py`` are taken out of the build. ``make
power-classes`` stays and now reads release 1.1.2's layout and the power
report of its sign-off. The runs below are recorded as they were made, and
section What limited the recovery gives why the goal could not be reached.

Release 1.2 was to lower the block's power at the peak workload by a scripted
recovery stage on release 1.1.2's routed database. This record holds the
reading that came before that stage (run P1): where the logic's power goes,
by class, and what each lever can reach. The stage, its runs P2 to P12 and
the sign-off runs of release 1.2 follow it.

P1: classes of release 1.1.2
----------------------------

Run P1 read the final layout of release 1.1.2 (E12's database, commit
c436bb8, the layout of runs E13 and E14) and the power report of run E14
(``power/instances.tsv``, TT, the workload's throughput window of 4,580 to
8,198 ns):

.. code-block:: text

   SLACK_DB=build/level_force/pnr/final.odb SLACK_OUT=cell_slack.txt <layout tool> scripts/report_cell_slack.tcl
   python3 scripts/report_power_classes.py instances.tsv cell_slack.txt

``scripts/report_cell_slack.tcl`` times the layout at SS in the four modes
(the flow's extraction) and writes each cell's worst setup slack through its
outputs, its class and the smallest master of its family. It took 47 s on 4
threads. ``scripts/report_power_classes.py`` joins that with the power
report, in 17 s. The classes are found by query: flip-flops and latches by
the timer's register lists, clock-tree cells by a walk from ``clk`` and
``tst_tck`` through buffers, inverters and clock gates, hold buffers by
their ``hold<N>`` names, repair buffers and inverters by the repair steps'
names (``rebuffer``, ``split``, ``wire``, ``max_``, ``load_slew``) and the
port buffers. A master is above the smallest drive where its family (the
function and threshold flavour) has a smaller drive in the kit.

.. list-table:: Logic power at TT by class, release 1.1.2 (P1)
   :header-rows: 1

   * - Class
     - Cells
     - Power, mW
     - Worst setup at SS, ps
     - Median setup at SS, ps
   * - Flip-flops x1
     - 10,025
     - 16.30
     - 0.0 (into a lockup that borrows)
     - 231.9
   * - Flip-flops above x1
     - 1,264
     - 3.41
     - 19.1
     - 356.0
   * - Lockup latches
     - 92
     - 0.11
     - 146.0
     - 271.2
   * - Clock-tree cells
     - 582
     - 6.07
     - untimed
     -
   * - Clock gates
     - 106
     - 0.50
     - untimed
     -
   * - Hold buffers
     - 3,767
     - 0.69
     - 0.0
     - 680.4
   * - Repair buffers and inverters
     - 3,453
     - 3.34
     - 0.0
     - 234.8
   * - Inverters
     - 12,728
     - 2.86
     - 19.1
     - 239.7
   * - Other logic
     - 17,273
     - 3.75
     - 0.0
     - 125.9
   * - Above the smallest drive (across the classes)
     - 20,199
     - 16.49
     - 0.0
     - 243.1
   * - Logic
     - 49,290
     - 37.03
     -
     -

The eight SRAMs add 25.39 mW from Liberty and 16 mW more as the requirements
count them (5 mW each), which sign-off's ``power_mw`` includes. Logic leakage
is 0.019 mW. Of the repair class, 1,415 cells are inverting repair cells
(1.25 mW); with them the inverters would be 4.12 mW and the repair buffers
2.09 mW. The above-the-smallest-drive class holds the whole clock tree, the
flip-flops above x1 and the clock gates; without them it is 6.52 mW.

Estimates of each lever
-----------------------

Each estimate counts only cells with at least 30 ps of setup at SS (the
stage's 20 ps margin and 10 ps for the difference between the flow's
timing and sign-off's, 5.4 ps at the worst path). It takes each lever alone
and uses no slack that a change spends, so each is an upper bound.

.. list-table:: Recovery estimates, P1
   :header-rows: 1

   * - Lever
     - Cells
     - Estimate, mW
     - Rule
   * - Downsizing, flip-flops above x1 included
     - 10,678
     - 0.81 (flip-flops 0.05 of it)
     - internal power by the ratio of the masters' mean internal-power
       tables at TT, and each input pin's share of its driver's switching
       power by the ratio of pin capacitances
   * - Removing repair buffers
     - 1,699
     - 0.40
     - the buffer's internal and leakage power and its input pin's share,
       less the rise of the driver's internal power at the new load
   * - Smaller hold cells (BUFx4 to BUFx2)
     - 320
     - 0.06
     - as for downsizing; hold is not checked here
   * - Sum
     -
     - 1.27
     -

The sum falls short of the 2 to 2.5 mW that the plan of release 1.2
expects, by 0.7 to 1.2 mW. The flip-flops fall short most. The 1,264
flip-flops above x1 draw 3.41 mW, but their internal power sits mostly in
the clock and data pins' tables, which hardly change with the drive
(SDFHx2 to SDFHx1 ratio 0.988 over all tables), so downsizing them gains
0.05 mW. With the output stage's tables alone the gain would be 0.36 mW,
and the sum 1.58 mW. The repair buffers fall short next: the 1,415
inverting repair cells (1.25 mW) can only go in pairs and are not counted,
and a removed buffer's load moves to its driver, so only 0.40 mW of their
3.34 mW is saved. Clock-tree cells and clock gates carry 6.57 mW but must
stay as they are.

The goal on ``power_mw`` for release 1.2 is therefore set from the sum, above
76.0 mW: 78.42 mW less 1.27 mW, at most 77.2 mW (*Reticulum-SCS
specification*, section Power recovery).

Both scripts were seen to fail on bad inputs (a missing and a truncated
database; a power report cut short or cut mid-line; a slack file without one
hold buffer; a garbled slack line), each with a line naming the fault and
exit 1. Hold was not analysed in P1.

The recovery stage
------------------

``eco/power/recover.tcl`` is the stage; ``make power-layout`` runs it on
release 1.1.2's final database (``build/level_force/pnr/final.odb``) into
``build/power/pnr/``. It reads the slow and fast Liberty of every threshold
voltage and the four modes as scenes at SS and FF (the layout stages'
``flow/scenes.tcl``), takes the fill out, extracts the routed wires with the
kit's rules (one set of rules, so every corner has the same wires), and
reads each mode's constraints again on them. It then works three levers in
order, each chosen by query:

1. Downsizing. Every free cell with at least 30 ps of setup at SS through
   its outputs (a register also at its data inputs) goes one drive down its
   family (one function and one threshold flavour, the same pins, no wider
   cell), the cells with most slack first, in chunks of 3,000. The logic
   goes first and the flip-flops after it. Each pass stops at the first
   figure that it would break; the cells of that try are not tried again,
   and a group ends after a pass that changes nothing, or after four.
2. Smaller hold cells. Each hold buffer (``hold<N>``, BUFx2 and BUFx4 of
   RVT) goes one size down, BUFx4 to BUFx3 to BUFx2 and BUFx2 to the delay
   cell HB1xp67, which is narrower, in two passes.
3. Removal of repair buffers. A non-inverting repair buffer goes where its
   output keeps 40 ps of setup, its driver is at least as strong, the
   driver's resistance times the merged load stays under 40 ps, neither net
   is a clock or port net, and no other removal meets it on a net.

A cell is a candidate only where each of its signal nets, the clock aside,
is under 10 fF, since the router takes the nets of a resized cell anew. A
change is kept only where the changed cell keeps 30 ps of setup, its
outputs and loads slew at most half the 300 ps aim, and its outputs and its
inputs' drivers keep 25 ps of hold or lose none. Each try is then judged as
a whole against the figures of the database as read: flip-flop setup at SS
in each mode at most 2 ps lower (a mode with over 50 ps of setup keeps 48
ps), port setup no worse, hold at SS and FF and the SRAM pins' worst setup
and hold at most 1.5 ps lower, the register clock pins' slew at most 1.5 ps
higher, and no new slew or capacitance fault. Before routing each bound is
taken 1 ps tighter. A try that breaks a bound is taken back whole (the
router's trials, wires and all) and tried in halves, down to 20 cells.

Steps 1 and 2 change no net, so their extracted wires stay valid while
they are judged; the nets of every resized cell are routed again once,
after step 2, and the routed layout is extracted and judged with the full
bounds and the router's report. Step 3 is judged on routed and extracted
wires inside a trial. The stage writes the database after each step
(``1_downsized.odb``, ``2_hold.odb``, ``2_routed.odb``, ``3_unbuffered.odb``)
and, on any broken bound after routing, stops: it writes
``power_stopped.odb`` and the report for reading, and no final database.

Held, and so never changed: every cell that drives a clock net and the
clock nets themselves (688 cells, the clock gates among them), the lockup
latches (92), the synchronizers (8), the port buffers (10 by name, with
179 cells that the earlier stages set dont_touch), the tie cells (141),
every cell on an SRAM signal net (2,209), and the SRAMs.

Runs of the stage
-----------------

Runs P2 to P11 were made on the working tree, on E12's database of release
1.1.2 (the layout of E13), each with 8 threads (P5, P7 and P9 with 6), into
folders outside the build; the stage's lines are quoted as it printed them.
P12 is ``make power-layout`` at commit 078955b.

P2: the router's own power recovery
   A scratch session read E12's database, extracted it with the kit's rules,
   timed the four modes with the flow's scenes and set dont_touch on every
   clock net and its drivers, the hold buffers, the lockup latches, the
   synchronizers and the port buffers. It then lifted the flow's bar on
   cells below x1 and ran the router's timing repair in its recovery form:

   .. code-block:: tcl

      unset_dont_use {*xp*_ASAP7_75t_R *xp*_ASAP7_75t_L}
      repair_timing -recover_power 100 -setup_margin 30 -skip_vt_swap -skip_pin_swap \
        -skip_gate_cloning -skip_buffering -verbose

   Two more switches, which the router has and OpenROAD does not, left out
   the rebuilding of logic and the moving of cells. A second session ran the
   same command without ``-setup_margin 30``. The sessions' script was not
   committed. Neither session changed a cell (0 resized and 0 new of 142,880
   instances); the repair printed only its setup rows, with the worst path
   at +19.1 ps, and took 30 s each time. The stage was written instead.

P3: first form, one group, setup loss 0.5 ps
   Logic and flip-flops in one pass stopped at 9,021 changes; a bug held
   every buffer as a port buffer through its supply pins, so no hold buffer
   was tried. Routed, the layout broke the bounds:

   .. code-block:: text

      power_recovery: downsizing pass 1: 17030 candidates, 9021 changed; setup SS func 18.7, ... hold SS 40.1, FF 16.9; SRAM setup 114.0, hold 354.2; ...
      power_recovery: routed steps 1 and 2: setup SS func 17.7, shift 3536.6, capture 17.7, mbist 17.7, with ports -0.0; hold SS 40.2, FF 16.2; SRAM setup 117.6, hold 352.0; clock-pin slew 72.0 ps; 0 slew and 0 capacitance faults; 0 router report lines
      power_recovery: STOPPED: routed steps 1 and 2 break setup in func, setup in shift, setup in capture, setup in mbist, sram_hold

   Shift mode, with 3,544 ps of setup, lost 8 ps and failed a bound meant
   for the flip-flop paths near zero; such a mode now keeps 48 ps. Setup may
   lose 2 ps (sign-off reads +24.5 ps where the stage reads +19.2 ps). A
   second start (P4) ended on a cell that an earlier stage had set
   dont_touch (``port_buffer_174``); such cells are held now.

P5: groups apart, setup loss 2 ps
   The logic changed 12,568 cells and the flip-flops 904, and 268 hold
   buffers went from BUFx4 to BUFx3 or BUFx2. Routed, the SRAM pins' worst
   setup fell from 113.9 to 112.3 ps, under the bound of 112.5 ps, and the
   stage stopped. The cells on the SRAMs' nets are held since.

P6: SRAM nets held, a route guard of 0.5 ps, passes that go on
   The logic changed 19,410 cells in four passes, the flip-flops 929, the
   hold buffers 229. Routed, setup fell 0.9 ps, hold at FF 1.2 ps and 6
   slew faults came up:

   .. code-block:: text

      power_recovery: hold buffers: 449 candidates, 229 changed; setup SS func 17.9, ... hold SS 40.1, FF 16.4; ...
      power_recovery: routed steps 1 and 2: setup SS func 17.0, shift 3326.0, capture 17.0, mbist 17.0, with ports -0.0; hold SS 39.9, FF 15.2; SRAM setup 113.9, hold 391.1; clock-pin slew 72.2 ps; 6 slew and 0 capacitance faults; 0 router report lines
      power_recovery: STOPPED: routed steps 1 and 2 break setup in func, setup in capture, setup in mbist, hold_FF, slew_faults

   Hold had fallen at FF with the logic's first pass, from 17.3 to 16.4 ps:
   a smaller input pin speeds up the driver and its other paths. The route
   guard became 1 ps, and a changed cell and its inputs' drivers keep 25 ps
   of hold.

P7: repair buffers alone, all at once
   1,838 buffers came out together, chains of them included, so that one
   driver took the loads of several:

   .. code-block:: text

      power_recovery: repair buffers: 1838 candidates
      power_recovery: routed step 3: setup SS func -2455.0, shift 3258.7, capture -2454.3, mbist -2455.0, with ports -2455.0; hold SS 40.0, FF 17.3; SRAM setup 115.6, hold 184.2; clock-pin slew 72.3 ps; 9486 slew and 70 capacitance faults; 0 router report lines
      power_recovery: second routed step 3: setup SS func 5.6, ... 1210 slew and 1 capacitance faults; 0 router report lines
      power_recovery: repair buffers removed: 0

   Both trials were taken back, and the layout came back to the base's
   figures. Removals now keep apart, and the driver must be as strong as
   the buffer, with its resistance times the merged load under 40 ps.

P8: hold kept, route guard 1 ps
   The logic changed 15,091 cells, the flip-flops 797 and the hold buffers
   109, with hold at FF unchanged at 17.3 ps before routing. Routed, setup
   fell to +11.0 ps: a 19 fF net from ``rebuffer3183`` (BUFx4f) into the
   downsized ``u_out.o_phase_a[10]`` flip-flop came back longer, and four
   pins went over the slew aim, two of them driven by INVxp33 cells. Its
   stopped layout drew 77.806 mW in sign-off's power check alone
   (``signoff run --only power`` with a copy of the configuration on that
   DEF, outside the build), 0.61 mW less than 1.1.2. That layout broke setup
   and slew once routed, so 77.806 mW is not an admissible figure of the
   recovery. A cell's nets must now stay under 10 fF, and a register's data
   inputs count in its setup.

P9: repair buffers alone, with the new rules
   36 candidates. Routed, one removal took the SRAM pins' hold from 354.2
   to 331.3 ps; the second try without the 7 buffers whose nets had missed
   setup or slew read 330.6 ps, and the lever ended with none removed. A
   net whose hold is within 30 ps of a broken hold figure now counts as
   missed.

P10: nets under 10 fF
   The logic changed 9,644 cells; no flip-flop qualified, since each one's
   scan-enable net is far over 10 fF (the net test first counted the clock
   net too, which is left out since). Routed, setup rose to +19.9 ps, but
   two INVxp33 cells, ``g_lane[0].u_score._2453_`` and ``_2526_``, slewed
   329 and 318 ps into their flip-flops over nets of 7 fF.

P11: hold buffers to the delay cell
   With BUFx2 allowed to become HB1xp67, 2,961 hold buffers changed, and
   setup rose from +19.0 to +20.2 ps, since the delay cell's input is
   smaller than the buffer's. Routed, ``_2453_`` slewed 316.5 ps and the
   stage stopped. Its stopped layout drew 77.942 mW in the power check
   alone. The slew bound of a changed cell is now half the aim, and a cell
   whose hold does not fall passes the hold keep.

P12: ``make power-layout`` at commit 078955b
   The stage ended and wrote its final database in 35 minutes:

   .. code-block:: text

      power_recovery: before: setup SS func 19.2, shift 3544.2, capture 19.2, mbist 19.2, with ports -0.0; hold SS 40.1, FF 17.3; SRAM setup 114.0, hold 354.2; clock-pin slew 72.3 ps; 0 slew and 0 capacitance faults
      power_recovery: downsizing of logic, pass 1: 11647 candidates, 7294 changed; ...
      power_recovery: downsizing of logic, pass 2: 11263 candidates, 1876 changed; ...
      power_recovery: downsizing of logic, pass 3: 9370 candidates, 745 changed; ...
      power_recovery: downsizing of logic, pass 4: 8629 candidates, 689 changed; ...
      power_recovery: downsizing of flip-flops, pass 1: 0 candidates, 0 changed; ...
      power_recovery: hold buffers, pass 1: 3735 candidates, 3303 changed; setup SS func 20.2, ...
      power_recovery: hold buffers, pass 2: 566 candidates, 131 changed; ...
      power_recovery: route of steps 1 and 2: 19407 nets to route
      power_recovery: routed steps 1 and 2: setup SS func 20.5, shift 3542.8, capture 20.5, mbist 20.5, with ports -0.0; hold SS 40.0, FF 17.3; SRAM setup 114.2, hold 355.1; clock-pin slew 72.2 ps; 0 slew and 0 capacitance faults; 0 router report lines
      power_recovery: repair buffers: 35 candidates
      power_recovery: routed step 3 breaks sram_hold; taken back, and 29 buffers whose nets missed are left out
      power_recovery: second routed step 3: setup SS func 20.5, shift 3542.4, capture 20.5, mbist 20.5, with ports -0.0; hold SS 40.0, FF 17.3; SRAM setup 114.2, hold 355.1; clock-pin slew 72.2 ps; 0 slew and 0 capacitance faults; 0 router report lines
      power_recovery: repair buffers removed: 6
      power_recovery: final: setup SS func 20.4, shift 3541.0, capture 20.4, mbist 20.4, with ports -0.0; hold SS 40.0, FF 17.3; SRAM setup 114.1, hold 355.1; clock-pin slew 72.4 ps; 0 slew and 0 capacitance faults; 0 router report lines
      power_recovery: cells added 0, removed 6, resized 10600, nets rerouted 19413

   7,294 logic cells changed (passes 2 to 4 took cells of pass 1 further
   down), 3,306 hold buffers, and 6 repair buffers went. The router needed
   no second try on a pin without access, so that path of the stage was not
   seen to run. The sign-off configuration's counts are these (no cell
   added, 6 removed, 10,600 resized, at most 19,413 nets rerouted).

P13 and P14: sign-off of release 1.2
------------------------------------

P13 is ``make power-signoff`` in the working tree at commit 078955b, after
P12: the own checks, views and reports, then ``signoff run
signoff/scs_power.toml``. All own checks passed (``build/power/checks.status``
0):

.. code-block:: text

   check_scan: PASS
   scan_flush: PASS
   equiv: exit 0, equivalent, 18 s
   check_skew: PASS, skew 30.9 ps at SS within 80.0 ps     (1.1.2)
   check_skew: PASS, skew 31.2 ps at SS within 80.0 ps     (1.2)
   check_skew: PASS, skew 24.5 ps at TT within 80.0 ps     (1.1.2)
   check_skew: PASS, skew 24.6 ps at TT within 80.0 ps     (1.2)
   check_skew: PASS, skew 24.7 ps at FF within 80.0 ps     (1.1.2)
   check_skew: PASS, skew 24.8 ps at FF within 80.0 ps     (1.2)
   check_floorplan: PASS
   check_slvt: all units 151 of 49284 cells SLVT (0.3%, limit 32%)
   power-views-check: the abstract equals release 1.1.2's
   write_test_port: PASS
   check_views: abstract PASS, and every mode and corner PASS
   svf_replay: PASS
   report_sram_pins: PASS (SS, TT, FF)
   compare_sram_pins: PASS, the largest loss is 1.3 ps (FF we_in hold), within 2.0 ps

Sign-off passed every check but ``record``, which had no row for
``scs_power`` yet, and left the goal ``power_mw`` open:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 327 s
   PASS  slack        84 of 84 items passed, 260 s
   PASS  clocks       32 of 32 items passed, 532 s
   PASS  power        4 of 4 items passed, 798 s
   PASS  ir           2 of 2 items passed, 1052 s
   PASS  drc          3 of 3 items passed, 1337 s
   PASS  gatesim      24 of 24 items passed, 1854 s
   OPEN  goals        14 of 15 items passed, 0 s
           fail power_mw: 77.891 (at most 77.2) [open: ...]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for scs_power: run once with --record, and commit it
   SIGNOFF FAIL scs_power (not signed off): 28 passed; failed: record; open: goals; not applicable: antenna, rebuilt, levels, faults

P14 is ``signoff run signoff/scs_power.toml --record`` on the same build,
in the working tree of commit 21f96d2, which wrote the row of
``runs/signoff.csv`` and read SIGNOFF OPEN, with ``record`` not compared.

P15 is ``signoff run signoff/scs_power.toml`` on the same build, in the
working tree of commit bd9aae4, which holds that row (release 1.2):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        84 of 84 items passed, 465 s
   PASS  frozen       12 of 12 items passed, 572 s
   PASS  equiv        6 of 6 items passed, 713 s
   PASS  lvs          7 of 7 items passed, 809 s
   PASS  clocks       32 of 32 items passed, 1006 s
   PASS  power        4 of 4 items passed, 1224 s
   PASS  routing      6 of 6 items passed, 1256 s
   PASS  ir           2 of 2 items passed, 1674 s
   PASS  drc          3 of 3 items passed, 2234 s
   PASS  mutants      2 of 2 items passed, 2357 s
   PASS  gatesim      24 of 24 items passed, 2631 s
   OPEN  goals        14 of 15 items passed, 0 s
           fail power_mw: 77.891 (at most 77.2) [open: release 1.2 draws 77.89 mW at TT against the goal of 77.2 mW ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN scs_power (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

Every figure of P15 equals P14's but the bench simulation's run time. The release bars (``--release``) were
not run for release 1.2, since they allow no open item.

Release 1.2 against 1.1.2
-------------------------

The figures below are those of P14 and P15 (sign-off), of P13's own checks and
reports, and of ``make power-classes`` and ``scripts/report_power_levers.py``
on P14's power report against E14's, the power report of release 1.1.2's
layout (``power/instances.tsv``, the same layout as E13's). The goals are
those of ``signoff/scs_power.toml``.

.. list-table:: Goals of release 1.2, P14
   :header-rows: 1

   * - Figure
     - 1.1.2
     - 1.2
     - Goal
   * - ``power_mw``
     - 78.42
     - 77.891
     - at most 77.2: open, listed in ``signoff/pending``
   * - ``workload_ns``
     - 3,618
     - 3,618
     - 3,618
   * - ``clock_slew_ps``
     - 48.344
     - 48.335
     - at most 50.3
   * - ``hold_slack_ns``
     - 0.017183
     - 0.016826
     - at least 0.0152
   * - ``cells_added``
     -
     - 0
     - 0
   * - ``cells_removed``
     -
     - 6
     - 6
   * - ``cells_resized``
     -
     - 10,600
     - 10,600
   * - ``nets_rerouted``
     -
     - 14,104
     - at most 19,413 (the stage removed and routed the wires of 19,413
       nets; sign-off counts the nets whose wires differ)

.. list-table:: Each lever's estimate (P1) and what it gained (P14)
   :header-rows: 1

   * - Lever
     - Estimate, mW
     - Cells changed
     - Own change, mW
   * - Downsizing
     - 0.81 (flip-flops 0.05 of it)
     - 7,294 logic cells, no flip-flop
     - -0.133
   * - Smaller hold cells
     - 0.06 (BUFx4 to BUFx2 only)
     - 3,306 (3,171 of them BUFx2 to HB1xp67)
     - -0.234
   * - Removing repair buffers
     - 0.40
     - 6
     - 0.000 (the six are idle at the workload)
   * - Unchanged cells
     -
     -
     - -0.160 (switching of the nets that feed smaller pins)
   * - All
     - 1.27
     - 10,606
     - -0.527 in the instances, 78.42 to 77.89 mW

.. code-block:: text

   report_power_levers: power at TT in mW, before and after, and the change
   lever                      cells    before     after    change
   downsizing                  7294     1.210     1.078    -0.133
   smaller hold cells          3306     0.564     0.330    -0.234
   repair buffer removal          6     0.000     0.000    -0.000
   unchanged cells            38692    60.644    60.484    -0.160
   all instances             142880    62.419    61.891    -0.527

Downsizing reached 7,294 of the 10,682 cells that P1 counted and less per
cell than its estimate, since the cells that reached the smallest drive are
mostly the ones with light loads and little activity. The flip-flops gave
nothing: each one's scan-enable net is far over the 10 fF bound on nets that
may be routed again. Hold cells gave four times their estimate, because the
stage took BUFx2 to the delay cell HB1xp67, which P1 did not count. Repair
buffers gave nothing: of 35 candidates, 29 shortened paths into the SRAM
pins' hold bound or missed setup or slew once routed, and the six that went
are idle in the workload's window.

.. code-block:: text

   Logic power at TT on the workload window, setup slack at SS over the four modes (make power-classes, P14's power report)
   class                     cells   int mW    sw mW   tot mW  worst ps median ps untimed  >=30 ps   its mW  above   its mW
   flop_x1                   10025   14.392    1.797   16.193       0.0     222.5       0    10001   16.144      0    0.000
   flop_above_x1              1264    2.310    1.089    3.400      20.4     341.7       0     1257    3.382   1264    3.400
   latch                        92    0.094    0.020    0.114     146.1     271.7       0       92    0.114      8    0.012
   clock_tree                  582    1.861    4.209    6.071         -         -     582        0    0.000    582    6.071
   clock_gate                  106    0.214    0.286    0.500         -         -     106        0    0.000    106    0.500
   hold_buffer                3767    0.296    0.154    0.451       0.0     681.1       0     3766    0.451    328    0.105
   repair_buffer              3447    0.490    2.836    3.327       0.0     228.3     104     3326    3.318   2626    2.886
   inverter                  12728    0.310    2.483    2.796      20.4     230.5       7    12669    2.778   9652    2.513
   other                     17273    2.053    1.591    3.652       0.0     116.4     141    16900    3.569   1860    0.383
   logic total               49284   22.020   14.465   36.503       0.0     194.1     940    48011   29.755  16426   15.870

Against P1: the logic fell from 37.03 to 36.50 mW, the hold buffers from
0.69 to 0.45 mW, the inverters from 2.87 to 2.80 mW, the other logic from
3.75 to 3.65 mW and the x1 flip-flops from 16.30 to 16.19 mW (their data
nets). The cells above the smallest drive fell from 20,199 to 16,426.

Timing, slew, SRAM pins and drop (P13 and P14, and the stage's last
judgement in P12):

.. list-table:: Release 1.2 against 1.1.2
   :header-rows: 1

   * - Figure
     - 1.1.2
     - 1.2
   * - Worst flip-flop setup at SS, the stage's extraction, func, capture and
       mbist
     - +19.2 ps
     - +20.4 ps
   * - Worst flip-flop setup at SS, shift
     - +3,544.2 ps
     - +3,541.0 ps
   * - Worst flip-flop setup at SS, sign-off, func, capture and mbist
     - +24.5 ps
     - +25.9 ps, the same path (``g_iter[5].x_stage[6]`` to
       ``g_iter[6].g_y.y_stage[18]`` of lane 0)
   * - Worst lockup-latch hold at FF, sign-off
     - +20.5 ps
     - +20.4 ps
   * - Hold at SS and FF, the stage's extraction
     - +40.1, +17.3 ps
     - +40.0, +17.3 ps
   * - Hold, sign-off (``hold_slack_ns``)
     - +17.183 ps
     - +16.826 ps
   * - Clock-pin slew at TT, sign-off
     - 48.344 ps
     - 48.335 ps
   * - Clock skew at SS, TT, FF (``scripts/check_skew.tcl``)
     - 30.9, 24.5, 24.7 ps
     - 31.2, 24.6, 24.8 ps
   * - SRAM pins, largest loss of a corner, group and side
     -
     - 1.3 ps (FF ``we_in`` hold)
   * - Static drop, VDD, at peak and at 1.25 x
     - 8.57 mV, 1.22%; 1.53%
     - 8.55 mV, 1.22%; 1.53%
   * - Utilization, final
     - 57.12%
     - 56.90%
   * - Placed cells, SLVT
     - 49,290, 151
     - 49,284, 151
   * - Router violations, DRC
     - 0, 0
     - 0, 0

.. list-table:: Worst SRAM-pin slack over the modes, ps (1.1.2, 1.2), P13
   :header-rows: 1

   * - Corner
     - Pins
     - Setup
     - Hold
   * - SS
     - ``addr_in``
     - 123.3, 123.4
     - 467.8, 467.9
   * - SS
     - ``wd_in``
     - 113.8, 114.1
     - 460.9, 459.8
   * - SS
     - ``we_in``
     - 136.7, 138.2
     - 478.2, 478.3
   * - SS
     - ``ce_in``
     - 133.7, 137.0
     - 490.4, 490.4
   * - SS
     - ``rd_out``
     - 493.7, 493.6
     - 147.1, 147.1
   * - TT
     - ``addr_in``
     - 199.8, 199.9
     - 440.6, 440.6
   * - TT
     - ``wd_in``
     - 196.3, 196.5
     - 436.1, 435.0
   * - TT
     - ``we_in``
     - 208.9, 209.9
     - 451.9, 450.8
   * - TT
     - ``ce_in``
     - 202.4, 207.6
     - 456.6, 456.6
   * - TT
     - ``rd_out``
     - 534.9, 534.9
     - 161.4, 161.5
   * - FF
     - ``addr_in``
     - 243.3, 243.4
     - 424.9, 424.9
   * - FF
     - ``wd_in``
     - 242.6, 242.7
     - 420.4, 419.3
   * - FF
     - ``we_in``
     - 249.8, 250.6
     - 433.8, 432.5
   * - FF
     - ``ce_in``
     - 241.1, 245.0
     - 358.2, 359.1
   * - FF
     - ``rd_out``
     - 558.3, 558.2
     - 169.0, 169.1

.. code-block:: text

   compare_sram_pins: largest change of any line 5.2 ps, TT func ce_in setup
   compare_sram_pins: PASS, the largest loss is 1.3 ps (FF we_in hold), within 2.0 ps

Setup and hold of release 1.2 by mode and corner, from sign-off's timing
(``scripts/report_worst.py build/signoff/scs_power --table`` on run P15;
P14 timed the same layout):

.. code-block:: text

   mode     corner flop setup  flop hold latches latch setup latch hold  (ps)
   capture  FF          245.6       16.8      88         0.0       20.4
   capture  SS           25.9       40.0      88         0.0       58.1
   capture  TT          201.0       26.6      88         0.0       33.9
   func     FF          245.6       16.8      88         0.0       20.4
   func     SS           25.9       40.0      88         0.0       58.1
   func     TT          201.0       26.6      88         0.0       33.9
   mbist    FF          245.6       16.8      88         0.0       20.4
   mbist    SS           25.9       40.0      88         0.0       58.1
   mbist    TT          201.0       26.6      88         0.0       33.9
   shift    FF         4298.7       16.8      92         0.0       20.4
   shift    SS         3566.0       40.0      92         0.0       58.1
   shift    TT         4038.0       26.6      92         0.0       33.9

What limited the recovery
-------------------------

Most of the logic's power was out of reach of any sizing. P1's report gives
these lines for the flip-flops, the clock tree and the whole logic:

.. code-block:: text

   class                     cells   int mW    sw mW   tot mW  worst ps median ps untimed  >=30 ps   its mW  above   its mW
   flop_x1                   10025   14.394    1.902   16.301       0.0     231.9       0    10006   16.263      0    0.000
   flop_above_x1              1264    2.310    1.096    3.406      19.1     356.0       0     1260    3.393   1264    3.406
   clock_tree                  582    1.861    4.205    6.067         -         -     582        0    0.000    582    6.067
   clock_gate                  106    0.214    0.286    0.500         -         -     106        0    0.000    106    0.500
   logic total               49290   22.378   14.633   37.030       0.0     207.7     941    48168   30.348  20199   16.490

Of the logic's 37.03 mW, the flip-flops draw 19.71 mW. Their internal power
is 16.70 mW (14.39 mW at x1 and 2.31 mW above x1, the ``int mW`` column).
Most of it sits in the clock and data pins' tables, which hardly change with the
drive (SDFHx2 to SDFHx1, 0.988). The clock-tree cells and the clock gates
draw 6.57 mW (6.07 and 0.50 mW). At a workload that keeps every stage busy,
only a change of the RTL or of the clock tree lowers either part. The latches
add 0.11 mW. What is left, and open to sizing at all, is 10.64 mW: the hold
buffers (0.69 mW), the repair buffers and inverters (3.34 mW), the inverters
(2.86 mW) and the other logic (3.75 mW). The estimate of 1.27 mW for all
three levers is 12% of that part.

The stage's own rules limited it further. The router takes out every net of
a resized cell whole and routes it again, so a cell is a candidate only
where each of its signal nets stays under 10 fF. That bound kept out every
flip-flop, whose scan-enable net is far over it, and left 11,647 logic
cells in the first pass of P12. A group also ends after four passes, and in
P12 the fourth pass of the logic still changed 689 cells.

The row of ``power_mw`` that release 1.2 kept open in ``signoff/pending``
named three attempts that had missed the goal (P2, P8 and P12). They do
not meet the rule for a target missed by three well-founded attempts. The
goal of 77.2 mW asked for 1.22 mW, 96% of the 1.27 mW that P1 gives as an
upper bound, so it could be met only if every lever reached nearly all of
its estimate. P2 changed no cell, and the script of its sessions was not
kept, so only its command above is recorded. P8's 77.806 mW came from a
layout that failed setup and slew once routed, and is not counted. That
leaves P12 as the one attempt, and the row was removed with release 1.2
instead of being kept open (*Reticulum-SCS design review*, RX6).
