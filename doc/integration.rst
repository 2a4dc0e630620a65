Reticulum-SCS integration notes
===============================

Reticulum-SCS is one flat block, ``scs``, of 220.752 x 159.030 um. This
document gives what you need to place it in the chip: its views, pins and
port budgets, the M7 tracks that it leaves to the chip, its supply feed and
the power it draws, and its test access port and scan chains for the chip's
test team.
Positions are in um from the block's lower left corner, in the orientation
R0.

These notes serve releases 1.0.1 and 1.1.2. Release 1.1.2 adds the level
force (*Reticulum-SCS interface*, section Level force (release 1.1)) as an ECO
on the routed layout of release 1.0.1. It has the function, ports and
IDCODE of release 1.1.1, which it replaces: in 1.1.1 the new flip-flops
shared the reset synchronizer's clock leaf, which moved the block's reset
timing. Release 1.1.1 in turn replaced release 1.1, an earlier form of the
same ECO whose IDCODE read as release 1.0.1's and whose decode dropped a
release with a pair field outside the candidates. Since release 1.1.1 the
IDCODE carries version 2, and a release of the force acts whatever its pair
field. Both releases have the same LEF abstract, pins and M7
reservation, and ``diff build/views/scs.lef build/level_force/views/scs.lef``
prints nothing. Their test-port descriptions differ only in the IDCODE
(section Telling the releases apart). The level-force release differs in its
GDS, netlist, SPEF, timing models and chain order. Its 16 chains are 701 to
703 shift cycles long and hold 88 lockup latches, against 700 to 701 cycles
and 84 latches in release 1.0.1 (section Scan test).

Release 1.2, a power recovery on the routed layout of release 1.1.2, is
withdrawn (*Power recovery runs*). Do not integrate its views. Release
1.1.2's layout is the hand-off layout, and release 1.1.3 is that layout
with corrections and scan test patterns.

Release 2.0 is the 1.2 GHz speed grade ``scs_1200``, for a transmit path at
2.4 GS/s. It has release 1.1.4's function and ports and drops into the same
place: its outline, every pin's layer, shape and place, the M7 reservation
and the power grid are those of ``scs``, and its LEF is compared with
release 1.1.4's by ``make fast-abstract``. The bump assumptions of section
Bump assumptions hold for it unchanged. It has a layout of its own, so its
GDS, netlist, SPEF, timing models (at 833.3 ps), chain order and scan
patterns are its own, and its IDCODE carries version 3 (section Telling the
releases apart). ``make fast-views`` writes its views into
``build/scs_1200/views/`` and ``make fast-views-check`` checks them. Its 16
chains are 701 to 702 shift cycles long with 94 lockup latches. At the peak
workload at 1.2 GHz it draws 82.67 mW at TT (sign-off of run D2, *1.2 GHz
speed grade runs*), against 78.42 mW for release 1.1.2 at 1.125 GHz. Use
its own views and patterns only with a part that reads version 3.

Release 2.0.1 bounds the path from ``tst_scan_en`` to ``tst_so`` in the shift
constraints, where a false path stood (section Using the timing model). The
layout stages read these constraints, so release 2.0.1 lays out the three
designs again from the same netlists: ``scs`` of release 1.0.1, its level
force with the function and IDCODE of release 1.1.4, and ``scs_1200``, whose
timing ECO now repairs setup to 15 ps. Their outline, pins and scan chain
lengths are unchanged. Their GDS, netlists, SPEF, timing models, constraints
and scan patterns are new, so take all views of one release together.
Figures in these notes name the run that made them, and a figure from a run
before B1 belongs to the earlier layout of the same design. Release 2.0.2
changes only documents and the text of the test-port description.

Hand-off views
--------------

``make views`` writes release 1.0.1's views of the final layout into
``build/views/`` (``VIEWS_DIR`` names another folder). It runs after ``make
final``. ``make level-force-views`` writes release 1.1.2's views of the ECO's
final layout into ``build/level_force/views/``, and ``make
level-force-views-check`` checks them as ``make views-check`` checks those of
1.0.1, with the IDCODE of release 1.1.2 (that of 1.1.1). Each corner's
timing models are written in sessions of their own, with only that corner's
Liberty loaded.

The figures of this section, of section Test access port, of section Test
access port timing and of section Scan test come from whole run S9 (commit
dc8afa9, release 1.0.1): ``make signoff`` in the working tree, with a die of
220.752 x 159.030 um. Where release 1.1.2 differs, the text gives the
figure of run E12 (``make level-force-signoff`` in the working tree at
commit c436bb8) or of run E13, the level-force part of ``make signoff`` on a
clean clone of the same commit (*Level-force ECO runs*). Figures of release
1.1.1 come from its runs E4 and E5, described below. Run E4 built the
ECO's layout, its views and their check in the working tree at commit
9ece6d2 (``make level-force-layout``, ``make level-force-clock-report`` and
``make level-force-views-check``), and gives the layout and views figures.
Run E5 is the level-force part of ``make signoff`` on a clean clone of the
same commit (whole run S12), and gives the sign-off figures and those of the
ECO's own checks. The two runs built the same layout. The final DEF and
netlist of E5 are identical to E4's (``md5sum``), its GDS differs only in
the time stamps of its library and structure records, and every file of its
views folder but the GDS equals E4's. Each table names the output lines that
print its figures. Where a figure comes from another run, the text names
that run.

The views rerun on S5 is ``make views-check`` run again on the views of whole
run S5 of release 1.0, after the check had been made to place the abstract
under a top and to compare the reset bounds. It passed every session and
the replay, in 140 s with 4 router threads, of which building the replay's
bench took 126 s.

.. list-table:: Files of the views folder
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``scs.gds``
     - The layout, a copy of the final stage's GDS.
   * - ``scs.lef``
     - Abstract: size, signal pins, supply pins and blockages, with the
       reserved M7 tracks open.
   * - ``scs.v``
     - Netlist, without fillers and decaps.
   * - ``scs_SS.spef``, ``scs_TT.spef``, ``scs_FF.spef``
     - Parasitics of the routed wires.
   * - ``scs_func.sdc``, ``scs_shift.sdc``, ``scs_capture.sdc``,
       ``scs_mbist.sdc``
     - The constraints of each mode as the block was signed off, written
       from the routed layout.
   * - ``scs_SS.lib``, ``scs_TT.lib``, ``scs_FF.lib``
     - Timing model of the functional mode, library ``scs_CORNER``, cell
       ``scs``.
   * - ``scs_shift_SS.lib``, ``scs_shift_TT.lib``, ``scs_shift_FF.lib``
     - Timing model of the scan shift mode, library ``scs_shift_CORNER``,
       cell ``scs``.
   * - ``scs_scan_chains.txt``
     - Chain order, traced in the final netlist (section Chain order).
   * - ``scs_test_port.rst``
     - Description of the test access port and the memory BIST procedure
       for the chip's test team (section Test access port).
   * - ``scs_test_port.svf``
     - The test access port's checks and the memory BIST run as an SVF
       sequence.
   * - ``model_sdc/scs_*.sdc``
     - Copies of the constraint files without ``set_driving_cell``, from
       which the models are written.
   * - ``check/``
     - Written by ``make views-check``: the port tables of the flat timing
       and of each model, and the check's top netlists.

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Supply, V
     - Temperature, C
     - Use
   * - SS
     - 0.63
     - 100
     - setup and hold
   * - TT
     - 0.70
     - 25
     - power
   * - FF
     - 0.77
     - 0
     - hold

The kit has one set of extraction rules, so the three SPEF files are equal.
The SRAM macro has a typical timing view only, which serves every corner.
Its delays are derated by 10%, and so are its setup and hold requirements
(*Reticulum-SCS design specification*, section Timing margins). Every figure
of the models that passes an SRAM is therefore an estimate. With this derate
the worst slack at the SRAM pins in run S9 was +113.8 ps for setup
(``wd_in``, SS) and +147.1 ps for hold (``rd_out`` into the capture
flip-flops, SS), lines ``report_sram_pins:`` of ``make sram-pins``. Run E5
gave the same +113.8 and +147.1 ps on the ECO's layout (``make
level-force-reports``, ``build/level_force/pnr/sram_pins_CORNER.log``), and
every other line of the report lay within 2.4 ps of release 1.0.1's. The
largest change was the hold slack at ``ce_in`` in shift at TT, 515.2
against 517.6 ps.

Using the timing model
~~~~~~~~~~~~~~~~~~~~~~

Time the functional mode and memory BIST with the functional model,
``scs_CORNER.lib``. It is written with ``tst_scan_mode`` and ``tst_scan_en``
held at 0, so it has no arcs on ``tst_so`` and ``tst_scan_en`` and only a
setup bound on ``tst_si``. Time scan shift with the shift model,
``scs_shift_CORNER.lib``, with ``clk`` at 10 ns and ``tst_scan_mode`` at 1.
It has setup and hold arcs on every ``tst_si`` pin and on ``tst_scan_en``,
clock-to-output arcs on every ``tst_so`` pin, and the arcs of the other
ports at the scan pins' 5 ns budget.

The models' setup and hold arcs carry the block's 5% OCV. Their
clock-to-output arcs do not. Set the specification's 5% cell derate at the
chip, which then applies to those arcs and leaves the check arcs alone.

The models were written with no driving cell on ``clk``. Your own clock
driver counts at the chip.

The shift model has an arc from ``tst_scan_en`` to every ``tst_so`` pin,
through the gates that hold the outputs low outside shift. The tester raises
the enable at the start of the first unload cycle and strobes ``tst_so`` 4 ns
later (section Scan test patterns), so the first unload bit of every chain
crosses this path. The block takes 2 ns of that window and the chip the other
2 ns, for its enable tree from the tester's pin to ``tst_scan_en`` and for
the routes from ``tst_so`` to the tester's pins. The block's shift
constraints bound the path with ``set_max_delay 12000``, which counts the two
5 ns scan budgets and the block's 2 ns. From pin to pin the path takes 424 to
468 ps at SS and 218 to 248 ps at FF in the layouts of ``scs`` and its level
force, and 721 to 788 ps at SS and 358 to 404 ps at FF in ``scs_1200`` (``make
scan-out``, run B1). At the chip, bound the path from the enable's pin to each scan-out pin to the
4 ns window, with the block's part taken from the shift model, and declare no
exception on it.

In scan mode ``rst_n`` bypasses the reset synchronizer and reaches every
synchronous reset and clock-gate enable directly. The shift model therefore
times it as a scan input on ``clk``, with setup and hold arcs, at the scan
pins' 5 ns budget. In capture the test protocol holds ``rst_n`` at 1 from
the last shift pulse through the capture pulses; the block's capture
constraints hold it there by case analysis.

In the functional mode ``rst_n`` enters the reset synchronizer, and in every
mode ``tst_trst_n`` sets and clears the test access port's registers without
a clock. The block bounds each with a maximum delay and no hold check, with
the clock latency ignored (section Pins and port budgets). A model cannot
hold a bound of that form. The functional model gives ``rst_n`` a setup arc
to ``clk``, and both models give ``tst_trst_n`` setup arcs to both edges of
``tst_tck``, each with the block's clock tree from the pin to the register
inside it. Neither model has a hold arc on them. Applied to a model with
``-ignore_clock_latency``, the bound is therefore looser than the block's own
by that tree delay:

.. list-table:: Bound of the resets under a model against the block's own,
   whole run S9 (commit dc8afa9) and runs E4 and E12, lines ``check_views:
   CORNER MODE PORT under the block's own bound``
   :header-rows: 1

   * - Corner
     - ``rst_n``, functional model, 1.0.1, ps
     - ``rst_n``, functional model, 1.1.1, ps
     - ``rst_n``, functional model, 1.1.2, ps
     - ``tst_trst_n``, both models, every release, ps
   * - SS
     - 204.5
     - 215.9
     - 205.1
     - 61.7
   * - TT
     - 153.6
     - 161.6
     - 154.0
     - 43.6
   * - FF
     - 124.7
     - 130.9
     - 125.1
     - 34.0

The ``rst_n`` figures of release 1.1.1 are larger because its ECO put 14
new sinks on ``clknet_leaf_0_clk_middle``, the leaf that clocks the reset
synchronizer, whose latest insertion rose from 224.2 to 242.0 ps at SS. In
release 1.1.2 the new sinks hang on two leaf buffers of their own, and the
synchronizers' clock moved at most 0.8 ps (*Level-force ECO runs*, E12). When
you time these two pins with the models, lower their bounds by the figures
of your release (for example 684.4 ps instead of 888.89 ps on ``rst_n`` at
SS in release 1.0.1, and 683.8 ps in release 1.1.2), or time them flat with
``scs.v``.

In the shift models the ``rst_n`` arcs of release 1.1.2 differ from 1.0.1's.
Their hold arcs lie within 0.8 ps of 1.0.1's, but their setup arcs move by
6.6 to 27.8 ps (27.8 ps lower on one table at SS, 6.6 to 23.0 ps higher on
the others), because in scan mode ``rst_n`` also reaches the level force's
new synchronous resets and clock-gate enable. Against the scan pins' 5 ns
budget this is small, but time ``rst_n`` in shift with the models of the
release that you integrate.

The block's constraints bound every path between ``tst_tck`` and ``clk`` to
one ``clk`` period with the clock latency ignored (888.89 ps in the
functional mode, 10 ns in the scan modes) and give them no hold check. These
paths carry the BIST start level into the core and the done and fail flags
into the test access port. They start and end inside the block, each ends on
a synchronizer, and they were signed off there. The models therefore hold no
arc between the two clocks, and no path between them crosses the block's
pins. With the models, time ``tst_tck`` and ``clk`` as asynchronous clocks
(``set_clock_groups -asynchronous``). For flat timing with ``scs.v``, a clock
group would drop the block's bounds. Keep them instead: apply the
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` lines
between ``tck`` and ``clk`` of the views' SDC files to your clocks at the
block's ``tst_tck`` and ``clk`` pins, limited to the block (for example
``-to [get_cells u_scs/*]``).

The models carry the block's clock insertion delay from the ``clk`` pin to
its registers, as clock tree path tables on ``clk``. At 0 ps input slew on
``clk`` (rising edge) they give:

.. list-table:: Clock insertion delay in the models, whole run S9 (commit
   dc8afa9) and run E12, lines ``check_views: CORNER MODE clk insertion in
   the model``
   :header-rows: 1

   * - Corner
     - Min, 1.0.1, ps
     - Max, 1.0.1, ps
     - Min, 1.1.2, ps
     - Max, 1.1.2, ps
   * - SS
     - 208.5
     - 255.1
     - 208.8
     - 255.3
   * - TT
     - 156.4
     - 191.2
     - 156.9
     - 191.4
   * - FF
     - 125.9
     - 155.4
     - 126.3
     - 155.6

The functional and the shift model give the same figures. Take the range of
the release that you integrate. The hold arcs of
the inputs include this delay. The chip must therefore clock the registers
that drive the block's inputs and capture its outputs within the block's own
insertion range: no earlier than the model's minimum and no later than its
maximum, at every corner. This holds for the chip's scan registers on
``tst_si`` and ``tst_so`` too, if the chip has any. The check below times its
top by this rule. With an ideal chip clock instead, hold into the block
fails:

.. list-table:: Hold into the block with an ideal top clock, not judged,
   whole run S9 (commit dc8afa9), lines ``check_views: CORNER MODE
   into_block hold slack with an ideal top clock``
   :header-rows: 1

   * - Corner
     - ``s_valid``, functional model, ps
     - ``tst_si[0]``, shift model, ps
   * - SS
     - -70.7
     - -57.7
   * - TT
     - -73.6
     - -64.4
   * - FF
     - -74.2
     - -68.9

In run E4 the functional model gave -62.6, -68.1 and -70.2 ps on
``s_valid`` at SS, TT and FF, and the shift model's figures on ``tst_si[0]``
lay within 0.4 ps of the table.

For flat timing at the chip, read ``scs.v`` and each corner's SPEF with
``read_spef -path`` for the instance. The SDC views name an internal
register's clock pin as the reference of the port delays (the mean clock
arrival at the block's registers), so they serve flat timing only.

Check of the views
~~~~~~~~~~~~~~~~~~

``make views-check`` first compares the test-port files with those that
``scripts/write_test_port.py --check`` makes from the interface document and
the RTL of the release (section Test access port). It fails on the first
line that differs in each file, such as an IDCODE of the other release. It
then reads the views back in fresh sessions and replays the SVF sequence
(section SVF replay). Each session prints its faults as ``check_views: ...
FAIL`` lines, ends with one PASS or FAIL line and exits non-zero on a fault.
Every session runs, and the target fails if any of them failed. A session
that cannot run fails too.

.. list-table:: Sessions of the check
   :header-rows: 1
   :widths: 22 78

   * - Session
     - Fails when
   * - abstract
     - The abstract's size differs from the die of the final DEF's DIEAREA.
       Placed under the top at its bus phase, an orientation has a bus
       track blocked, or fewer clear bus tracks than the reserved tracks
       that fit in the die's width (1,150 for 220.752 um). Placed 0.064 or
       0.128 um off that phase, an orientation leaves any bus track clear.
       A port of ``scs.v`` has no pin in the abstract, or the reverse, or a
       direction differs. The supply pins are not one power and one ground
       pin on M9 alone.
   * - flat, each mode and corner
     - A compared port has no setup or no hold path in the final database,
       or a reset bound has no setup path.
   * - top, each mode and corner
     - A port of ``scs.v`` has no pin in the model, or the reverse, or a
       direction differs. The model lacks a required arc (table below). A
       register path of the top has negative setup or hold slack. A
       compared port's figure under the model differs from the flat figure
       by more than 2.0 ps, or is timed on one side only.

The abstract session places the abstract in a top of its own, whose sample
buses run on M7 at x = 0.016 + 0.192 j um from the top's origin. It works out
each orientation's phase from the abstract's width (section Placement against
the sample buses) and places the block at X = 19.200 um in R0 and MX and
19.280 um in MY and R180, then 0.064 and 0.128 um further east. A bus track
crosses the block where its wire overlaps the block's width, and it is
blocked where an M7 rectangle of the placed abstract comes within 0.048 um of
its centre.

The flat session times the final database with the model's constraints at
one corner, with the port delays counted from the ``clk`` edge. The top
session links a small top that instantiates ``scs`` and drives one input
from a flip-flop and captures one output in another: ``s_valid`` and
``o_valid`` for the functional model, ``tst_si[0]`` and ``tst_so[0]`` for
the shift model. Every other block pin is a top port. Both sides use the
mode's port budgets against the ``clk`` edge, 10 ns against ``tst_tck`` for
the test access port, 4 fF on each output and the 5% derate. In shift the top
repeats the block's bound from ``tst_scan_en`` to ``tst_so``, and the model
must hold an arc from ``tst_scan_en`` to every ``tst_so`` pin. The path out
of the block to the capturing flip-flop starts at the block's ``clk`` pin.

The top's two flip-flops are clocked as the chip must clock its own. Their
clock pins take the model's insertion delay as latency, its minimum as the
early and its maximum as the late arrival. The session reads both from the
model's ``clk`` pin (first entry of the clock tree path tables, 0 ps slew).

The ports compared are ``s_``, ``o_`` and ``r_`` and ``tst_tms``,
``tst_tdi``, ``tst_tdo`` and ``tst_tdo_en`` in both modes, and ``rst_n``,
``tst_si``, ``tst_so`` and ``tst_scan_en`` in shift. The resets that keep
only a maximum delay, ``rst_n`` in the functional mode (888.89 ps) and
``tst_trst_n`` in both modes (10 ns), are compared on their setup side. Both
sessions count that bound from the clock edge at the pin with the clock tree
included, as the models hold it. Each session also times the two resets with
the clock latency ignored, as the block's constraints do, and the top session
prints the difference without judging it (section Using the timing model).
For an input the figure is the latest (setup) or earliest (hold) arrival that
just meets. For an output it
is the arrival at the pin. A lockup latch that borrows time shows zero setup
slack at any arrival, so an input's setup figure is taken over the other
endpoints. The path through the latch is judged at the register after it.
An endpoint that no clock checks is left out as well. With the clock latency
counted, the ``rst_n`` bound also ends at the reset bypass input, where case
analysis stops the path.
The models' tables are interpolated between slew and load points, which
moved figures by up to 0.9 ps, hence the 2.0 ps tolerance.

.. list-table:: Arcs that each model must carry
   :header-rows: 1

   * - Pins
     - Related pin
     - Arcs
   * - ``s_valid``, ``s_type``, ``s_data``, and in shift also ``rst_n``,
       ``tst_si`` and ``tst_scan_en``
     - ``clk``
     - setup, hold
   * - ``rst_n``, functional model
     - ``clk``
     - setup
   * - ``o_``, ``r_``, and in shift also ``tst_so``
     - ``clk``
     - clock to output
   * - ``tst_tms``, ``tst_tdi``
     - ``tst_tck``
     - setup, hold
   * - ``tst_trst_n``
     - ``tst_tck``
     - setup
   * - ``tst_tdo``, ``tst_tdo_en``
     - ``tst_tck``
     - clock to output
   * - ``clk``
     - ``clk``
     - min and max clock tree path

.. list-table:: Model against flat timing, largest difference of each kind,
   whole run S9 (commit dc8afa9), lines ``check_views: CORNER MODE KIND
   largest difference`` (KIND ``input max``, ``input min``, ``output max``,
   ``output min``)
   :header-rows: 1

   * - Model
     - Input setup, ps
     - Input hold, ps
     - Output late, ps
     - Output early, ps
   * - ``scs_SS``
     - -0.1
     - -0.1
     - +0.9
     - -0.1
   * - ``scs_TT``
     - +0.1
     - -0.1
     - +0.4
     - -0.1
   * - ``scs_FF``
     - +0.1
     - -0.1
     - +0.5
     - -0.1
   * - ``scs_shift_SS``
     - -0.1
     - -0.1
     - +0.9
     - -0.1
   * - ``scs_shift_TT``
     - -0.2
     - -0.1
     - +0.4
     - -0.1
   * - ``scs_shift_FF``
     - -0.1
     - -0.1
     - +0.5
     - -0.1

A positive difference means that the model is later than the flat timing.
The output late difference lies on ``o_phase_b[23]`` (SS), ``o_level_b[3]``
(TT) or ``o_level_a[3]`` (FF), in both modes. The output early one lies on
``tst_tdo`` (SS) or ``o_phase_b[17]`` (FF) in both modes, and at TT on
``o_level_a[1]`` in the functional and ``o_valid`` in the shift model.
``rst_n`` and ``tst_trst_n`` agreed exactly with the flat timing (the port
tables in ``check/``). In run E4 the largest difference was again +0.9 ps
(output late at SS, on ``o_level_a[3]``), no input differed by more than
0.2 ps, and ``rst_n`` and ``tst_trst_n`` again agreed exactly.

.. list-table:: Register paths under the check's top, whole run S9 (commit
   dc8afa9), lines ``check_views: CORNER MODE into_block`` and
   ``from_block``
   :header-rows: 1

   * - Model
     - Into the block, setup slack, ps
     - Into the block, hold slack, ps
     - Out of the block, setup slack, ps
     - Out of the block, hold slack, ps
   * - ``scs_SS``
     - 495.0
     - 137.9
     - 573.6
     - 129.9
   * - ``scs_TT``
     - 614.4
     - 82.8
     - 668.4
     - 79.7
   * - ``scs_FF``
     - 679.4
     - 51.6
     - 720.4
     - 47.9
   * - ``scs_shift_SS``
     - 9663.4
     - 150.8
     - 9730.0
     - 90.4
   * - ``scs_shift_TT``
     - 9767.6
     - 92.0
     - 9807.3
     - 52.0
   * - ``scs_shift_FF``
     - 9823.1
     - 57.0
     - 9848.5
     - 29.3

In run E4 the functional models gave a setup slack into the block of
423.9, 558.0 and 633.6 ps and a hold slack into the block of 146.1, 88.7 and
56.0 ps at SS, TT and FF. Every other figure lay within 0.2 ps of the table.

In run S9 the abstract session found the abstract at 220.752 x 159.030 um,
equal to the die, with 1,150 reserved M7 tracks and 182 signal pins, equal
to the netlist's ports. It found the bus phase at 0.016 um in R0 and MX and
0.128 um in MY and R180. In each orientation all 1,150 crossings were clear
at that phase and all 1,150 were blocked 0.064 and 0.128 um off it (lines
``check_views: abstract``). Run E4 found the same. Building the replay's
bench took 101 s of the target in run S9 and 130 s in run E4 (line
``svf_replay: bench built in``).

The bad copies below were made of the views of the build of whole run S4
(commit f64a093), an older routed database. Runs S5, S9 and E5 made none of
them, and run E4 checked only a copy with the IDCODE of release 1.0.1
(*Reticulum-SCS verification*, section Release identification).
The check failed on each, a copy of the views folder with one file changed:

.. list-table:: Bad copies
   :header-rows: 1
   :widths: 40 60

   * - Copy
     - Lines printed
   * - Abstract with one M7 rectangle at x = 19.190 to 19.240 um, y = 0 to
       10 um, on reserved track 100
     - ``abstract FAIL reserved M7 track 100 at x = 19.216 um is blocked``,
       ``1149 reserved M7 tracks open, 1150 expected``
   * - ``scs_SS.lib`` without the hold arc of ``s_data[5]``
     - ``model has no hold arc from clk to s_data[5]``, ``no min path at
       port s_data[5]``, ``s_data[5] min is timed flat but not under the
       model``
   * - ``scs_SS.lib`` with 300 ps added to the hold arc of ``s_valid``
     - ``into_block hold slack -106.0 ps``
   * - ``scs_SS.lib`` with 5 ps added to one clock-to-output table of
       ``o_phase_b[5]``
     - ``o_phase_b[5] min differs by +3.9 ps from the flat timing``

In the views rerun on S5, copies of the views of whole run S5 were checked
the same way, each with one file changed, and the check failed on each. The
check as it stood before, without the top's placement and the reset bounds,
passed the first and the fourth copy.

.. list-table:: Bad copies of the views of whole run S5
   :header-rows: 1
   :widths: 40 60

   * - Copy
     - Lines printed
   * - Abstract without its M7 blockage
     - ``R0 at x = 19.264 um, 0.064 um off the bus phase: 1150 bus tracks
       clear, the abstract must block every one``, and the same at 0.128 um
       off and in MX, MY and R180, 8 faults
   * - Abstract with one M7 rectangle at x = 19.190 to 19.240 um, y = 0 to
       10 um, on reserved track 100
     - ``R0 at x = 19.200 um, on the bus phase: bus track at x = 19.216 um of
       the block is blocked``, ``1149 bus tracks clear, 1150 expected``, and
       the same in MX, MY and R180
   * - Abstract with M7 blocked over the whole die
     - ``0 bus tracks clear, 1150 expected`` at the bus phase of every
       orientation
   * - ``scs_shift_SS.lib`` without the hold arc of ``rst_n``
     - ``model has no hold arc from clk to rst_n``, ``no min path at port
       rst_n``, ``rst_n min is timed flat but not under the model``
   * - ``scs_SS.lib`` without the setup arc of ``rst_n``
     - ``model has no setup arc from clk to rst_n``, ``no bound path at port
       rst_n``, ``no max path at port rst_n``, and both sides timed flat but
       not under the model
   * - ``scs_shift_SS.lib`` without the two setup arcs of ``tst_trst_n``
     - ``model has no setup arc from tst_tck to tst_trst_n``, ``no bound
       path at port tst_trst_n``, ``no max path at port tst_trst_n``, and
       both sides timed flat but not under the model

Pins and port budgets
---------------------

Signal pins lie on M4 on the west and east edges and on M5 on the south edge.
The north edge holds the SRAM row and has no pins.

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - ``s_valid``, ``s_type``, ``s_data``, ``r_valid``, ``r_data``
   * - east
     - M4
     - ``o_valid``, ``o_phase_a``, ``o_phase_b``, ``o_level_a``,
       ``o_level_b``
   * - south
     - M5
     - ``clk`` and ``rst_n`` at the middle, every ``tst_`` pin

The block was signed off with the budgets below. The ``clk`` budgets count
from the mean clock arrival at the block's registers, so the chip's clock
must arrive at the neighbouring blocks' registers at that time too. A
mid-size buffer (``BUFx2_ASAP7_75t_R``) drives every input, clocks included,
and 4 fF loads every output. Setup uncertainty is 27 ps and hold uncertainty
8 ps.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 28 16 14 42

   * - Ports
     - Clock
     - Budget
     - Note
   * - ``s_valid``, ``s_type``, ``s_data``
     - ``clk``
     - 360 ps in
     - input delay, min 0 ps
   * - ``o_*``
     - ``clk``
     - 445 ps out
     - output delay, min 0 ps
   * - ``r_*``
     - ``clk``
     - 400 ps out
     - output delay, min 0 ps
   * - ``tst_si``, ``tst_so``, ``tst_scan_en``
     - ``clk``, 10 ns
     - 5 ns
     - shift mode; ``s_``, ``o_`` and ``r_`` pins take the same 5 ns there
   * - ``tst_tms``, ``tst_tdi``
     - ``tck``, rising
     - 10 ns in
     -
   * - ``tst_tdo``, ``tst_tdo_en``
     - ``tck``, falling
     - 10 ns out
     - counted from the falling edge that launches them
   * - ``rst_n``
     - ``clk``
     - 888.89 ps
     - maximum delay, no hold check; enters a synchronizer (5 ns in scan
       modes)
   * - ``tst_trst_n``
     - none
     - 10 ns
     - maximum delay, no hold check
   * - ``tst_scan_mode``
     - none
     - static
     - 0 in functional use and memory BIST, 1 in scan

The ``tst_tdo`` reading is given in section Test access port timing below.

M7 reservation
--------------

The chip routes the neighbouring paths' sample buses over the block on every
third M7 track. M7 runs north to south at a pitch of 0.064 um with 0.032 um
wires. The reserved tracks lie at x = 0.016 + 0.192 k um from the block's
origin, k = 0 to 1,149, over the whole width and height of the block. The block keeps
its signal wires and its thin M7 supply straps on the other two tracks of
each three.

In the abstract, M7 is blocked in 1,150 strips between the reserved tracks.
Each strip stops 0.048 um from a reserved track's centre, half a wire and the
0.032 um spacing, so your wire on the track keeps its spacing. The gap between
two strips is therefore exactly one wire with its spacing on each side, and
a bus track passes only on a reserved track's centre. The final stage's M7
check found no M7 shape of the GDS on any of the 1,150 reserved tracks, with
the die taken from the DEF's DIEAREA, in run S9 and on the ECO's GDS in runs
E4 and E5 (line ``check_m7: PASS``).

Placement against the sample buses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The open tracks repeat every 0.192 um, three M7 pitches. Your sample-bus
tracks must therefore fall on them modulo 0.192 um, and a bus track one or
two pitches away runs through a strip. Let X be the x of the block's placed
lower left corner (the DEF placement point) and B the x of any one of your
sample-bus tracks, both in your coordinates. W is the block's width, 220.752
um.

.. list-table:: Bus phase of each orientation
   :header-rows: 1
   :widths: 18 40 42

   * - Orientation
     - Open tracks in your coordinates, k = 0 to 1,149
     - Rule
   * - R0, MX
     - X + 0.016 + 0.192 k um
     - X + 0.016 - B is a multiple of 0.192 um
   * - MY, R180
     - X + 0.128 + 0.192 k um
     - X + 0.128 - B is a multiple of 0.192 um

Mirrored about the y axis, a block position x lands at X + W - x. The last
reserved track, at x = 220.624 um, then lies at X + 0.128 um, and the others
follow it every 0.192 um. MX mirrors y alone and keeps the x positions of R0,
and R180 keeps those of MY. Exactly one phase in three works in each
orientation. At the other two, 0.064 and 0.128 um off, every one of the 1,150
crossings is blocked. A block turned from R0 to MY at the same X is 0.112 um
off and loses every crossing as well.

The pins add a condition of their own. The south pins lie on M5 at x = 0.012 +
0.048 n um and the west and east pins on M4 at y = 0.012 + 0.048 n um, the
kit's track offsets from the block's origin. If your M5 and M7 tracks keep the
kit's offsets from one origin, R0 puts the south pins on your M5 tracks and
the buses on the open tracks together only where X is a multiple of 0.192 um
from that origin. Your bus tracks must then be the M7 tracks at 0.016 + 0.192
j um from it. In MY and R180 the south pins land at X + 0.036 um modulo 0.048
um, and no X puts them on such M5 tracks while the buses fall on the open
tracks. Place the block in R0 or MX for this reason. In MX the west and east
pins lie at Y + 0.042 um modulo 0.048 um, where Y is the y of the placed
corner, so choose Y to put them on your M4 tracks. These pin positions are
read from the abstract. The views check places the M7 blockage only, not the
pins.

The views check places the abstract under a small top whose buses run every
0.192 um, in each orientation at its phase and at the two others (section
Check of the views).

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Both are block
pins on M9. M8 and M9 carry them as a mesh of 2.0 um straps, 6.25 um apart for
each net, with the nets alternating. Each net covers 31 to 33% of each layer.
M8 runs east to west and M9 north to south. Below the mesh, thin M7 straps on
free M7 tracks join M8 to the M5 and M6 straps. These cross the SRAMs too,
feed their M4 supply stripes, and feed the M1 and M2 rails of the rows.

Bump assumptions
~~~~~~~~~~~~~~~~

The block is fed from bumps directly above it. Its static IR drop was judged
with the following bump map, which you must reproduce at the chip or judge
again:

* bumps on a 50 um pitch in both directions, 16 um square pads;
* the grid centred on the block: columns at x = 10.376, 60.376, 110.376,
  160.376 and 210.376, rows at y = 29.515, 79.515 and 129.515, so that every
  pad lies inside the block;
* ``VDD`` and ``VSS`` alternating in a checkerboard, with ``VDD`` at the
  south-west bump.

.. list-table:: Bump map
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 10.376
     - 60.376
     - 110.376
     - 160.376
     - 210.376
   * - 129.515
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 79.515
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 29.515
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

This gives 8 ``VDD`` and 7 ``VSS`` bumps. A pad covers the M9 straps of its
own net beneath it: two ``VDD`` straps under each ``VDD`` pad and three
``VSS`` straps under each ``VSS`` pad, since the straps do not stand
symmetrically about the bumps. The sign-off configuration holds each such
strap as a row of 2 um feed points along its centre line over the pad's
16 um, 128 points for ``VDD`` and 168 for ``VSS``. ``make bumps`` prints
these points from the routed layout. If your bump grid lands elsewhere on the
block, give the centre of its south-west bump, a ``VDD`` bump, as in
``make bumps BUMP_ARGS="--first 30.0 20.0"``. Then replace the points in the
configuration's ``[power]`` table and judge the drop again.

Measured power
~~~~~~~~~~~~~~

Power was measured by sign-off's power check in whole run S9 (``make
signoff``, *Whole sign-off runs*) and in run E5, each on its routed layout,
with the activity of the testbench's workload run simulated on its final
netlist. The workload
is the peak one: a full-scale 400 MHz multicarrier signal, a zero switching
penalty and every map read each cycle. The activity is taken over the run's
throughput window (4,580 to 8,198 ns, 3,618 ns), where the pipeline streams
two samples a cycle. Figures are at the typical corner (0.70 V, 25 C), at
1.125 GHz, and count 2.0 mW more than Liberty for each SRAM, so that each
counts 5 mW as the requirements ask. ``scripts/report_power.py`` prints them
from the run's sign-off folder.

.. list-table:: Power at the workload, runs S9 and E5
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - 1.0.1 (S9), mW
     - 1.1.1 (E5), mW
   * - Internal
     - 46.55
     - 46.58
   * - Switching
     - 14.75
     - 14.78
   * - Leakage
     - 1.05
     - 1.05
   * - Total, with 8 x 2.0 mW added for the SRAMs
     - 78.35
     - 78.41
   * - of which clock network
     - 6.55
     - 6.56
   * - of which flip-flops and latches
     - 19.80
     - 19.82
   * - of which combinational logic
     - 10.62
     - 10.64
   * - of which SRAMs
     - 41.39
     - 41.39

The total is 2.34 W/mm2 over the core of 216.432 x 154.710 um. Release
1.1.2 draws 78.42 mW (run E13). The plan had
estimated about 106 mW. The difference is in the logic: the SRAMs come to
41.4 mW against 40 mW planned.

.. list-table:: Power of each SRAM, run S9
   :header-rows: 1
   :widths: 40 15 15 15

   * - Instance
     - Liberty, mW
     - Counted, mW
     - Plan, mW
   * - ``u_maps.g_chan[0].u_ram.u_mem``
     - 3.169
     - 5.169
     - 5.0
   * - ``u_maps.g_chan[1].u_ram.u_mem``
     - 3.176
     - 5.176
     - 5.0
   * - ``u_maps.g_chan[2].u_ram.u_mem``
     - 3.175
     - 5.175
     - 5.0
   * - ``u_maps.g_chan[3].u_ram.u_mem``
     - 3.171
     - 5.171
     - 5.0
   * - ``u_maps.g_chan[4].u_ram.u_mem``
     - 3.174
     - 5.174
     - 5.0
   * - ``u_maps.g_chan[5].u_ram.u_mem``
     - 3.174
     - 5.174
     - 5.0
   * - ``u_maps.g_chan[6].u_ram.u_mem``
     - 3.181
     - 5.181
     - 5.0
   * - ``u_maps.g_chan[7].u_ram.u_mem``
     - 3.169
     - 5.169
     - 5.0

Run E5 gave the same figure for each SRAM. An earlier version of this table
carried figures of another run (3.170 to 3.179 mW); the table now gives
``scripts/report_power.py build/signoff/scs`` on run S9, which S12 repeats. Of each SRAM's Liberty power, 3.026 mW is internal
(clock and access energy), 0.014 to 0.026 mW is the switching of its pins
and 0.129 mW is leakage. Each counts 3.4 to 3.6% more than the 5 mW plan.
The SRAM views are abstract, so these figures and the drop below are
estimates.

Static IR drop
~~~~~~~~~~~~~~

The drop was judged by sign-off's ir check in run S9 at the power above, with
the supplies held ideal at the feed points of the bump map. The
specification's limit is 3% of the supply at 1.25 times the peak workload's
power. Static drop is linear in the current, so this is 2.4% at the
workload's power.

.. list-table:: Static IR drop at the workload's power, run S9
   :header-rows: 1
   :widths: 10 12 12 12 12 42

   * - Net
     - Drop, mV
     - Drop, %
     - Drop at 1.25 x, %
     - Limit, %
     - Worst place
   * - ``VDD``
     - 8.56
     - 1.22
     - 1.53
     - 2.4
     - (69.1, 93.7), capture clock gate of channel 2
       (``u_maps.g_chan[2].u_cg_cap.u_icg``)
   * - ``VSS``
     - 7.93
     - 1.13
     - 1.42
     - 2.4
     - (69.1, 93.4), the same clock gate

The median cell pin sees 4.5 mV on ``VDD`` and 3.3 mV on ``VSS``. The
largest drop is in the 15 um channels between the SRAMs of a pair, here the
channel of the second pair, where the rows are short and the clock cells
load them densely. The SRAM supply pins see at most 6.2 mV on ``VDD`` and
5.1 mV on ``VSS``. In run E5 the worst ``VDD`` drop was 8.57 mV at the same
place, with the same percentages, and the ``VSS`` figures were unchanged
(``scripts/report_power.py`` on each run's sign-off folder).

These figures are the block's own. The drop of the chip's package, bumps and
redistribution comes on top of them. Budget the chip's share of the 3% (at
1.25 times the peak power) as 3% less the block's 1.53%, that is 1.47% of
the supply, for either release, and judge the block again if your bump map
differs from the one above.

Test access port
----------------

The block has an IEEE 1149.1 test access port with a 4-bit instruction
register, for daisy-chaining into the chip's. It has no boundary register:
the chip's boundary register serves the block's pins, so EXTEST and
SAMPLE/PRELOAD select the bypass register. Capture-IR loads 0001, IDCODE is
selected after Test-Logic-Reset, and every register shifts from TDI towards
TDO, least significant bit first. TDO and TDO enable change
only on the falling edge of TCK.

The views folder holds two files for the chip's test team. Both are written
by ``scripts/write_test_port.py`` from the tables and text of the interface
document (*Reticulum-SCS interface*, sections Test access port and Memory
BIST), and each states so in its first lines. The script also reads the
IDCODE from the RTL's package and the instruction codes and register widths
from the test access port's RTL, and stops if any of them differs from the
document. Its option ``--release`` names the release whose IDCODE the
document's table must give (1.0.1 unless named), and ``make
level-force-views`` names 1.1.2.

.. list-table:: Test-port files
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``scs_test_port.rst``
     - Instruction length, Capture-IR value and the instruction after
       reset. Every one of the 16 codes with its data register, length and
       capture value. The IDCODE's fields and the BIST status register's
       bits. TDO on the falling edge of TCK. The memory BIST procedure with
       its expected status.
   * - ``scs_test_port.svf``
     - The same facts as a vector sequence (table below), ending in ENDIR
       and ENDDR in Run-Test/Idle. HIR, TIR, HDR and TDR are 0: set them for
       the block's place in the chip's chain. SCK stands for ``clk``.

.. list-table:: Parts of the SVF sequence
   :header-rows: 1
   :widths: 30 38 32

   * - Part
     - Statements
     - Compared on TDO
   * - Reset
     - ``TRST OFF``, ``STATE RESET``, ``STATE IDLE``
     - nothing
   * - IDCODE after reset
     - ``SDR 32``
     - 0x105C5001 (release 1.0.1) or 0x205C5001 (releases 1.1.1 and 1.1.2)
   * - Instruction length
     - ``SIR 8 TDI (1A)``, which leaves IDCODE loaded
     - 0xA1: Capture-IR 0001, then the first four bits in
   * - Each code but 1000
     - ``SIR 4`` with the code, then ``SDR`` of the register's length plus
       8, with 0xA5 shifted in
     - Capture-IR 0001, the register's capture value, and 0xA5 after
       exactly the register's length
   * - Memory BIST
     - ``SIR 4 TDI (8)``, ``RUNTEST IDLE 3 SCK``, ``RUNTEST IDLE 20509
       SCK``, ``SIR 4 TDI (9)``, ``SDR 9``
     - status 0x001: done 1, every fail bit 0
   * - End
     - ``SIR 4 TDI (F)``, ``STATE RESET``
     - Capture-IR 0001

Telling the releases apart
~~~~~~~~~~~~~~~~~~~~~~~~~~

The releases differ at the ports only in the level force and in the version
field [31:28] of the IDCODE (*Reticulum-SCS interface*, section Test access
port). Read the version before you use opcode 8.

.. list-table:: IDCODE by release
   :header-rows: 1

   * - Release
     - IDCODE
     - Opcode 8
   * - 1.0.1
     - 0x105C5001
     - No operation
   * - 1.1.1 and 1.1.2
     - 0x205C5001
     - LEVEL_FORCE
   * - 2.0 (``scs_1200``, 1.2 GHz)
     - 0x305C5001
     - LEVEL_FORCE

The chip's test program reads the IDCODE through the test access port.
IDCODE is the current instruction after Test-Logic-Reset, so a 32-bit
Shift-DR returns it, as the first ``SDR`` of ``scs_test_port.svf`` does. Use
the SVF of the release under test, because on a part of another release it
fails with errors in the version bits [31:28] of each IDCODE read.

The calibration firmware reads the IDCODE with ID_READ (opcode 6). Its second
response beat is IDCODE[31:16], whose bits [15:12] are the version. Send
LEVEL_FORCE only to a part that reads version 2 or 3. A STATUS_READ cannot tell
the releases apart, because FORCE_ON reads 0 in both until a force is set.
Parts of release 1.1 read version 1 and so look like release 1.0.1, which is
why release 1.1.1 replaces it. Parts of releases 1.1.1 and 1.1.2 read the
same IDCODE and behave the same at the ports. Only their layouts and timing
models differ.

Memory BIST procedure
~~~~~~~~~~~~~~~~~~~~~

Run the test in the memory BIST mode: ``clk`` at 1.125 GHz, ``rst_n`` high,
``tst_scan_mode`` and ``tst_scan_en`` low.

1. Load MBIST_START (1000). The run starts once Update-IR makes it the
   current instruction and the level has passed the core's two-stage
   synchronizer. The start is taken at the third ``clk`` edge.
2. Wait in Run-Test/Idle. A run holds the core busy for exactly 20,509
   ``clk`` cycles (18.23 us): 24 cycles of pipeline drain, 20,480 March C-
   operations (eight data backgrounds on all eight SRAMs in parallel) and 5
   to flush the last compare. Count at least 20,512 ``clk`` cycles after
   Update-IR, as the SVF does. With ``clk`` running freely, 1,000 TCK cycles
   (20 us at 50 MHz) cover the run and the synchronizers.
3. Load MBIST_STATUS (1001) and shift its 9 bits out. Done passes two TCK
   edges of synchronizer, which the instruction scan gives. The run passed if
   done is 1 and every fail bit is 0 (0x001).
4. To start another run, make another instruction current first.

A run overwrites every SRAM word and the staging row. The maps must be
loaded again afterwards, and the status word's MAPS_INVALID bit stays set
until the first commit. A test reset alone does not stop a run. The
interface document (*Reticulum-SCS interface*, sections Test access port and
Memory BIST) gives the algorithm and the data backgrounds. Fail bit m
belongs to macro m = 4 lane + bank, instance ``u_maps.g_chan[m].u_ram.u_mem``.

SVF replay
~~~~~~~~~~

``make svf-replay``, which ``make views-check`` also runs, applies
``scs_test_port.svf`` to the final netlist (``build/pnr/final.v``) in
simulation. ``scripts/svf_replay.py`` turns the SVF into TCK cycles with
their TMS, TDI and expected TDO, and into ``clk`` pulses for each ``RUNTEST
... SCK``. The bench ``tests/svf/svf_replay_tb.sv`` applies them to the
netlist with the kit's cell models, made from the slow corner's Liberty,
and the testbench's SRAM model, in Verilator (two states, every cell from a
random value, no delays). TCK runs at 50 MHz. ``clk`` runs at 1.125 GHz and
only during ``RUNTEST ... SCK``, so the SVF's own counts must cover the BIST
run. The bench resets the core and the test access port first, compares TDO
just before each rising edge of TCK, and fails if TDO or TDO enable changes
anywhere but at a falling edge of TCK.

The replay runs the whole BIST on all eight SRAMs of the final netlist and
reads done 1 and no fail bit, so it answers the exit criterion that a BIST
run on all SRAMs passes on the final netlist.

.. list-table:: SVF replay on the final netlist of whole run S9 (commit
   dc8afa9), lines ``svf_replay:``
   :header-rows: 1

   * - Item
     - Value
   * - TCK cycles, ``clk`` cycles in RUNTEST
     - 505, 20,512
   * - ``clk`` cycles in all, with the bench's 12 reset cycles before the
       SVF
     - 20,524
   * - TDO bits compared, errors
     - 295, 0
   * - Simulated time
     - 28.375 us
   * - Bench build, replay
     - 101 s, 0.4 s
   * - Random start states (seeds) passed
     - 1, the default; run S9 ran no other

In run E4 ``make level-force-views-check`` replayed the SVF of release 1.1.1
on the ECO's final netlist (``build/level_force/pnr/final.v``) with the same
counts and 0 errors, in 0.5 s after a bench build of 130 s, and run E5
repeated it with the same result after a bench build of 103 s. The SVF of
release 1.0.1 fails on that netlist at the IDCODE (*Reticulum-SCS
verification*, section Level force (release 1.1)).

The replays below were run on the build of whole run S4 (commit f64a093), an
older routed database. Runs S5, S9, E4 and E5 ran none of them. Each
failed as follows:

.. list-table:: Replays that must fail
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Result
   * - Netlist copy with the D input of ``u_tap.idcode_shift[1]`` tied to 1
     - 52 TDO errors, the first in the IDCODE read after reset
   * - SRAM model of macro 5 with read bit 77 stuck at 1, by ``make
       svf-replay`` with ``SVF_REPLAY_ARGS="--plusargs +fault_macro=5
       +fault_bit=77 +fault_value=1"``
     - 1 error at the status read, bit 6 (fail flag of macro 5) read 1
   * - SVF copy with ``RUNTEST IDLE 20508 SCK``, 20,511 ``clk`` cycles in
       all
     - 1 error at the status read, done read 0
   * - SVF copy with ``RUNTEST IDLE 2 SCK`` before the run, 20,511 ``clk``
       cycles in all
     - 1 error at the status read, done read 0

The last two show that the run takes exactly the 20,509 cycles that the
interface document states, and that the SVF's 20,512 are the least that
pass.

Test access port timing
-----------------------

``tst_tdo`` and ``tst_tdo_en`` are launched by flip-flops on the falling edge
of ``tst_tck``, as IEEE 1149.1 requires, and reach the pins through one
inverter and a port buffer. The interface document (*Reticulum-SCS
interface*, section TDO output timing) references their 10 ns output budget
to that falling edge, where the chip's TDO retiming register captures them.
A literal 10 ns before the next rising edge would leave a falling-edge TDO no
time at all.

The block's own delay from the falling edge of ``tst_tck`` at its pin to
``tst_tdo`` and ``tst_tdo_en`` at their pins is given below. It was measured
by ``make tdo`` on the routed layout with extracted parasitics and the
propagated ``tst_tck`` tree, a BUFx2 driving ``tst_tck``, 4 fF on each output
and the specification's 5% OCV (max paths late, min paths early), one corner
per session.

.. list-table:: TCK-to-TDO delay, whole run S9 (commit dc8afa9), lines
   ``report_tdo: CORNER PIN min delay`` and ``max delay``
   :header-rows: 1
   :widths: 25 15 15 15 15

   * - Corner
     - ``tst_tdo`` min, ps
     - ``tst_tdo`` max, ps
     - ``tst_tdo_en`` min, ps
     - ``tst_tdo_en`` max, ps
   * - SS, 0.63 V, 100 C
     - 200.0
     - 236.8
     - 199.7
     - 236.6
   * - FF, 0.77 V, 0 C
     - 100.4
     - 116.7
     - 100.3
     - 116.7

Run E5 gave the same figures on the ECO's layout (``make
level-force-reports``), and so did release 1.1.2's layout in run P13. Of
the SS maximum on ``tst_tdo``, 88 ps is the ``tst_tck`` input and tree,
87 ps the flip-flop's clock-to-output and 62 ps the inverter and the port
buffer (run S9, the path printed before line ``report_tdo: SS tst_tdo max
delay``).

If you retime TDO in the chip, the budget above holds and the block uses at
most 0.25 ns of it in every release. If you chain the block's TDO directly into the next
device's TDI, that device samples on the next rising edge of TCK, half a
period (10 ns at 50 MHz) after the launching edge. Budget the chip's wire,
the next device's setup and the TCK skew between the two devices against
10 ns less 0.25 ns. For hold at that device, count on no less than 0.10 ns.

Scan test
---------

Every ``clk`` flip-flop is on one of 16 scan chains. The test access port's
registers on ``tst_tck`` are not scanned. ``tst_si[n]`` enters chain n and
``tst_so[n]`` leaves it, and both pins of a chain lie on the south edge
beneath its ends.

Shift
~~~~~

.. list-table:: Shift set-up
   :header-rows: 1

   * - Pin
     - Value
   * - ``tst_scan_mode``
     - 1
   * - ``tst_scan_en``
     - 1
   * - ``clk``
     - 100 MHz (10 ns)
   * - ``rst_n``
     - Held at 1 through shift and the capture pulses
   * - ``tst_si``, ``tst_so``
     - 5 ns budget against ``clk``

For at-speed capture, keep ``tst_scan_mode`` at 1, set ``tst_scan_en`` to 0
and pulse ``clk`` at 1.125 GHz. ``tst_so`` is low while ``tst_scan_en`` is
low, and the SRAMs are not enabled while ``tst_scan_en`` is high.

The scan flip-flops have only an inverted output, so the data inverts at
every flip-flop: each holds the complement of the one before it. A bit that
enters a chain leaves it inverted once for each flip-flop of the chain.

A lockup latch on ``clk``, transparent while ``clk`` is low, sits wherever a
chain changes clock-tree branch or clock edge. Stitching inserts ``DLLx1``.
In the final netlist of run S9, 76 are ``DLLx1`` and 8 ``DLLx2`` (instances
``scan_lockup_*`` of ``build/pnr/final.v``). The ECO of run E4 resized none
and added four ``DLLx1`` (``scan_lockup_eco_9_1``, ``scan_lockup_eco_11_2``,
``scan_lockup_eco_10_3`` and ``scan_lockup_eco_15_4``), because the
select-stage copies sit on the middle branch and four of the chains that
took them change branch to reach them. Release 1.1.1 therefore holds 80
``DLLx1`` and 8 ``DLLx2`` (``build/level_force/pnr/final.v``). At a change
of branch a latch adds no shift cycle. Each chain also passes 69 flip-flops
on the falling edge of ``clk`` (the SRAM input relaunch registers). The latch at the
entry of that group adds one cycle, so the group counts one cycle a
flip-flop.

.. list-table:: Chains of whole run S9 (commit dc8afa9) and runs E4 and E5,
   lines ``write_chain_order: chain N`` of the views and ``check_scan: chain
   N`` of ``make scan-final`` and ``make level-force-scan``
   :header-rows: 1

   * - Chains
     - Flip-flops and shift cycles, 1.0.1
     - Flip-flops and shift cycles, 1.1.1
     - Lockup latches, 1.0.1
     - Lockup latches, 1.1.1
   * - 0, 1
     - 701
     - 703
     - 3
     - 3
   * - 2
     - 701
     - 702
     - 3
     - 3
   * - 3 to 6, 12, 13
     - 701
     - 701
     - 3
     - 3
   * - 7, 8
     - 701
     - 703
     - 7
     - 7
   * - 9
     - 701
     - 703
     - 29
     - 30
   * - 10
     - 701
     - 703
     - 3
     - 4
   * - 11
     - 701
     - 702
     - 3
     - 4
   * - 14
     - 701
     - 701
     - 5
     - 5
   * - 15
     - 700
     - 701
     - 3
     - 4

In release 1.0.1 the chains hold 11,215 flip-flops and 84 lockup latches
(run S9, lines ``check_scan: 11215 registers on clk`` and ``check_scan:
lengths 700 to 701 shift cycles, 84 lockups in the chains``), and their
lengths differ by one cycle. Release 1.1.1 adds the ECO's 15 flip-flops to
nine of the chains, for 11,230 flip-flops and 88 lockup latches, with
lengths of 701 to 703 shift cycles (run E5, the same lines of ``make
level-force-scan``, and run E4, ``build/level_force/pnr/level_force.rpt``).
Chain 9 crosses the most clock-tree branches, since it takes the middle gap
between the lanes.

Chain order
~~~~~~~~~~~

The chains are ordered by placement, so their order belongs to one layout.
Always take the chain order of the same run as the GDS, and never mix the
two releases. The stitch stage (``make stitch``) writes it to
``build/pnr/scan_chains.txt``. ``make views`` writes the copy for the chip's
test team, ``build/views/scs_scan_chains.txt``, from the final netlist. For
release 1.1.1 the ECO stage writes ``build/level_force/pnr/scan_chains.txt``,
and ``make level-force-views`` writes
``build/level_force/views/scs_scan_chains.txt``.
``scripts/write_chain_order.py`` traces every chain from ``tst_si[n]``, through buffers, through each scan flip-flop (SI to QN)
and lockup latch (D to Q), to the output gate and ``tst_so[n]``. It takes
each element's region from the final DEF and compares the chains position by
position with the stitch stage's file. The script fails, and writes no file,
if an instance, an edge or a lockup's branch differs, if a chain does not
reach its own ``tst_so``, or if a chain's length differs. A flip-flop that
placement moved into another region after stitching is only counted: none
in runs S9 and E4, against 21 in whole run S5 of release 1.0 (line
``write_chain_order: ... placed in another region since the stitch
stage``). In the build of whole run S4 (commit f64a093), an older routed
database, a copy of the stitch stage's file with two instances of chain 4
swapped made the script fail (``write_chain_order: FAIL chain 4: netlist has
100 ...``). Runs S5, S9, E4 and E5 made no such copy.

One line describes one element of a chain, from ``tst_si`` to ``tst_so``:

.. list-table:: Chain order file
   :header-rows: 1

   * - Column
     - Content
   * - chain
     - 0 to 15
   * - position
     - 1 at ``tst_si``, counting every flip-flop and latch
   * - instance
     - flip-flop or lockup latch, by its name in the netlist
   * - edge
     - ``rise``, ``fall`` or ``lockup``
   * - region
     - The floorplan region of a flip-flop's final placement, or the
       clock-tree branch that a lockup latch's clock pin is traced to

To regenerate the order, run the layout again to ``make stitch``. ``make
scan-check`` then checks every chain's connection, the lockups and the length
balance on the stitched layout, and ``make scan-flush`` shifts a pattern
through every chain of the stitched netlist in simulation. ``make
scan-final`` does both on the final layout and netlist, where the check
follows each cell's clock to the branch buffer it hangs on. ``make
level-force-scan`` does both on the ECO's final layout and netlist.

Scan test patterns
~~~~~~~~~~~~~~~~~~

The views hold the stuck-at scan test patterns of release 1.1.2's layout,
``scs_scan_patterns.stil`` (STIL, IEEE 1450-1999), written by ``make
level-force-atpg`` into ``build/level_force/views/``. They belong to that
layout and its chain order, so never apply them to another release's part.
The generator, the fault list and the constraints are given in
*Reticulum-SCS specification*, section Production test, and the runs in
*Scan test pattern runs*.

Every tester cycle lasts 10 ns. Inputs change at 0 ns, outputs are strobed
at 4 ns and ``clk`` is high from 5 ns to 9 ns. The first cycle of each
``load_unload`` raises ``tst_scan_en`` and strobes ``tst_so`` in the same
cycle, so the block's delay from ``tst_scan_en`` to ``tst_so`` counts against
the 4 ns (section Using the timing model). The file holds two
procedures, ``load_unload`` for the shift and ``capture`` for one capture
cycle, and you apply the ports as follows in both.

.. list-table:: Pattern protocol
   :header-rows: 1

   * - Port
     - Load and unload
     - Capture
   * - ``clk``
     - One pulse a cycle
     - One pulse
   * - ``tst_scan_en``
     - 1
     - 0
   * - ``tst_scan_mode``
     - 1
     - 1
   * - ``rst_n``
     - 1
     - 1
   * - ``s_valid``, ``s_type``, ``s_data``
     - Unknown to the tester (N)
     - Unknown to the tester (N)
   * - ``tst_trst_n``, ``tst_tck``, ``tst_tms``, ``tst_tdi``
     - 0, 0, 1, 0
     - 0, 0, 1, 0
   * - ``tst_si[15:0]``
     - Scan-in data
     - 0
   * - ``tst_so[15:0]``
     - Compared where the data is known
     - Not strobed
   * - ``o_`` and ``r_`` outputs, ``tst_tdo``, ``tst_tdo_en``
     - Not strobed
     - Not strobed

The N inputs can be driven to any value, and they can change in every
cycle. A capture takes values from its call only for the groups
``pattern_inputs`` and ``pattern_outputs``, which the file declares only
when its patterns drive inputs or strobe outputs in capture.

The pattern block opens with the chain test, a ``load_unload`` call
labelled ``chain_test`` with no capture after it. It shifts 0011 repeated
into every ``tst_si`` for 767 cycles, the 703 cycles of a load and 64 more.
On a chain of L shift positions, ``tst_so`` is compared from cycle L on,
where it shows the bit applied L cycles earlier, inverted if the chain's
``ScanInversion`` is 1. Each pattern then takes one load, overlapped with
the unload of the pattern before, and one capture. The first load, which
follows the chain test, compares nothing, and a last unload follows the
last pattern. A set of N patterns takes 1,470 + 704 N tester cycles.

In a ``load_unload`` call, character k of a ``tst_si[n]`` or ``tst_so[n]``
string belongs to shift cycle k, counted from 0. On a chain of L positions
the last character of a ``tst_si`` string ends in the first cell (nearest
``tst_si``) and character 703 - L in the last cell. The characters before it
are padding (0), which leaves the chain during the load. The first L
characters of a ``tst_so`` string unload the cells from the last to the
first, and the rest are X.

``ScanCells`` lists the shift positions only: the scan flip-flops of the
hand-off chain order, from ``tst_si`` to ``tst_so``, so their count equals
``ScanLength`` in every chain. The lockup latches are left out. Of the 88
latches in the chain order file, 56 sit between two rising-edge flip-flops
where the chain changes clock-tree branch, 16 between a rising-edge
flip-flop and the first flip-flop of the chain's falling-edge group, and 16
between the last flip-flop of that group and the next rising-edge
flip-flop. A latch adds no shift position, except at the entry of the
falling-edge group, where it adds the cycle that makes every flip-flop of
the group one position (see Shift).

A ``!`` before a cell marks an inversion from the bit captured by the cell
before it, or from ``tst_si`` for the first cell. Every scan flip-flop
inverts from SI to QN, a lockup latch passes D to Q without inversion, and
the hops carry no inverters in this netlist, so every cell but the first is
marked. ``ScanInversion``, the inversion from ``tst_si[n]`` to
``tst_so[n]``, is 1 on the chains of 701 and 703 positions and 0 on chains
2 and 11 (702 positions).

``make level-force-atpg-check`` reads the file back with a STIL reader of
its own (``scripts/stil_read.py``), which shares no code with the writer and
fails on any statement, string or signal that it cannot read, and on any
timing other than the tester cycle above. The check compares every tester
cycle, every load, unload, input and output bit, with the grading's pattern
file, which it maps onto shift cycles through the chains of the final
netlist. It holds the chain test to the 0011 rule and to a shift simulation
of each chain, compares ``ScanCells`` and ``ScanLength`` with the chain
order's flip-flops, compares the inversion marks and ``ScanInversion`` with
a trace of the final netlist from ``tst_si[n]`` to ``tst_so[n]``, and
compares the pattern count with the grading report. The same target writes
two spoilt copies, one with a load string of pattern 5 reversed on chain 3
and one with the ``ScanInversion`` of chain 3 flipped, and fails unless the
check fails on each.

``make level-force-atpg-replay`` applies the file to the final netlist in
the simulator (``scripts/atpg_replay.py`` and the bench
``tests/scan/stil_tb.sv``), with cell models made from the kit's Liberty.
It expands the file with the same reader into one line a tester cycle,
drives every N input with random bits from a recorded seed, and compares
every ``tst_so`` bit and strobed output of the chain test and every pattern.
The run fails if the bench's cycle count or compared-bit count differs from
the file's. The target also runs a copy with the expected bit of pattern 5's
unload on chain 3, cycle 200, flipped, which must give exactly one mismatch
there, and injects the grading's drawn faults. A fault that the grading
credits to a pattern must be caught at that pattern, or earlier in the chain
test. A fault credited to the chain test must be caught, and a fault of an
untestable class must give no mismatch over the chain test and the first
300 patterns.

The replay is zero-delay and two-state. The lockup latches alone get 1 ps
of clock-to-output time, so that the falling-edge flip-flops take the old
value as they do in silicon. The replay therefore cannot show the 5 ns
input timing or hold on the shift path, which static timing covers, and it
starts from random register values rather than unknown ones.
