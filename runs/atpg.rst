Scan test pattern runs
======================

Release 1.1.3 hands over stuck-at scan test patterns for the final netlist
of release 1.1.2's layout (``build/level_force/pnr/final.v``), with the
coverage that they reach and their replay on that netlist. The constraints
and the fault list are those of *Reticulum-SCS specification*, section
Production test. The layout, netlist and logic are not changed.

The patterns are made by an open generator, quaigh 0.0.5 (crates.io), on a
capture model that nl2bench 0.13.0 (PyPI) turns from kit cells into the
generator's gate format. Both are pinned in ``tools/atpg.mk`` and
``tools/atpg_requirements.txt`` and installed into the build folder by
``make atpg-tools``. quaigh 0.0.6 was not used: its build fetches the source
of its SAT solver from a git host, which this machine does not reach, while
0.0.5 carries its solver inside its crate.

Flow
----

``make level-force-atpg`` runs these steps, each redone only when its
inputs change:

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Output
   * - Capture model: scan flip-flops cut into pseudo inputs and outputs,
       the constraints applied, clock-gated flip-flops given a hold path,
       and the falling-edge relaunch flip-flops fed from the rising
       flip-flops' new values
     - ``scripts/atpg_model.py``
     - ``model.v``, kit cells only
   * - Conversion to the generator's format
     - converter, typical Liberty
     - ``model.bench``
   * - Generation by partitions of the observed points, merge of the
       partitions' patterns where their inputs agree, and the generator's
       own simulation of the merged set
     - ``scripts/atpg_run.py``
     - ``generate/patterns.txt``, ``generate/responses.txt``
   * - Grading of every collapsed stuck-at fault on the model, reverse-order
       compaction, classes of the faults left, and the pattern file
     - ``scripts/atpg_grade.py``
     - ``grade/report.txt``, ``grade/patterns.txt``, ``grade/faults.txt``
   * - STIL of the patterns in the hand-off chain order, read back
     - ``scripts/write_stil.py``
     - ``views/scs_scan_patterns.stil``
   * - Replay on the final netlist, a flipped bit and 20 injected faults
     - ``scripts/atpg_replay.py``, ``tests/scan/atpg_tb.sv``
     - ``replay*.log``

The generator reports only totals, so the project grades the patterns
itself. The grading evaluates each cell from the function in its Liberty
file, and before it grades anything it checks that its responses equal the
generator's own simulation at every observed point of every pattern.

Runs
----

A1, small cone
~~~~~~~~~~~~~~

The first try was the cone of ``u_out`` alone (57 observed points, about
1,700 cells), from ``scripts/atpg_model.py --prefix u_out.``::

    Analyzing network with 11297 inputs, 57 outputs, 23680 faults, 7370 unique faults
    Generated 512 random patterns, detecting 6150/7370 faults (83.45% coverage)
    Generated 1792 patterns total, detecting 6516/7370 faults (88.41% coverage)
    Kept 163 patterns, detecting 6516/7370 faults (88.41% coverage)

It took 15 s. The generator prints totals only and keeps no list of the
854 faults that it left undetected.

A2, whole model in one piece (stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    Analyzing network with 11297 inputs, 11304 outputs, 1328858 faults, 416096 unique faults
    Generated 320 random patterns, detecting 269295/416096 faults (64.72% coverage)

After the random patterns the generator solves one fault at a time and
adds 64 random variants of each solution. It keeps a flag for every pattern
and fault, so its memory grows with both. At 16,384 patterns and 72% it held
7 GB and grew by about 1 GB a minute, with 116,000 faults left, so the run
was stopped.

A3, partitions of 250 observed points (stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/atpg_run.py`` cuts the model into partitions of neighbouring
observed points, writes each partition's cone with only the inputs it reads,
and runs the generator on each. 43 of the 46 partitions finished in a few
minutes. Partition 27 held the BIST mismatch flags, each an OR over the
compare of a 128-bit read word::

    Analyzing network with 1393 inputs, 250 outputs, 117038 faults, 32562 unique faults
    Generated 128 random patterns, detecting 1785/32562 faults (5.48% coverage)

A random pattern almost never sensitizes one input of a 128-input OR, so
nearly every fault went to the SAT step, and the run reached 287,000
patterns and 9.9 GB before it was stopped. The memory grows with the square
of a partition's faults, so the fix is a smaller partition where the cone
is large.

A4, partitions held to 5,000 gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition now closes at 250 observed points or when its cone would pass
5,000 gates. The 78 partitions ran 6 at a time in 10 minutes, the largest
under 2.5 GB::

    atpg_run: 78 partitions of up to 250 observed points and 5000 gates
    atpg_run: generator's sum over partitions: 1725216 faults, 545866 unique, 440768 detected, 21763 patterns kept
    atpg_run: 21763 partition patterns merged into 4081

The generator's per-partition figures count a fault once in each partition
whose cone holds it, and a fault that only another partition observes is
counted as unobservable there, so its sum is not the block's coverage. A
partition's pattern sets only the inputs of its own cone, so patterns of
different partitions whose shared inputs agree share one load, and the
21,763 patterns fit into 4,081.

The grading of A4's patterns first found 16,071 faults undetected, of which
about 14,800 sat on cells with two input pins on one net (for example
``AO32x1`` with A2 and A3 tied together, as synthesis maps a two-input AND
into the three-input term). A stuck-at-1 on one of two tied pins of an AND
term cannot change the cell's output, so these faults are redundant. The
grading now proves this for each such fault on its cell's function, with
the pins of one net moving together, and lists them as redundant.

A5, ``make level-force-atpg`` in the working tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The make target ran the whole flow in the working tree of 178a85b, with the
partition budget at 6,000 gates (the script's default then; it is 5,000 now,
as in A4). It gave 3,984 merged patterns, which the grading compacted to
2,610:

.. list-table:: Stuck-at faults, run A5
   :header-rows: 1

   * - Class
     - Collapsed
     - Uncollapsed
   * - All faults
     - 275,881
     - 378,030
   * - Detected
     - 209,756
     - 300,834
   * - Untestable, in the non-scan TAP
     - 1,104
     - 1,416
   * - Untestable, on the clock paths
     - 24,244
     - 25,626
   * - Untestable, on the scan paths
     - 16,940
     - 24,858
   * - Untestable, tied by a test constraint
     - 2,347
     - 2,701
   * - Untestable, inside the SRAMs' shadow
     - 85
     - 198
   * - Untestable, blocked by a test constraint
     - 3,329
     - 3,431
   * - Untestable, redundant inside a cell
     - 16,460
     - 16,460
   * - Aborted
     - 0
     - 0
   * - Undetected
     - 1,616
     - 2,506

Fault coverage is 76.03% (209,756 of 275,881) and test coverage 99.24%
(209,756 of 211,372), above the 98% target. The 1,104 faults of the test
access port are 0.40% of all faults. The generator has no abort limit, so
no fault is counted as aborted. The undetected faults sit mostly in
``u_maps`` (BIST compare and staging). They are the faults that the
project's grading found undetected by the kept patterns, and no run shows
them untestable. The generator reports totals only, and run W1, with
partitions of 5,000 gates, detected 209,705 faults of the same list where
this run detected 209,756, so at least 51 of the faults that W1 left
undetected can be detected.

The classes have these reasons:

- **TAP**: every cell of ``u_tap``. Its registers are on ``tck`` and held in
  reset, so scan neither controls nor observes them.
- **Clock paths**: the clock tree, the clock gates' clock pins and every
  clock pin. A stuck clock pin stops its chain in shift, but the shift is
  not graded.
- **Scan paths**: every scan-enable stuck-at-0 (graded only in shift, which
  is not simulated), the scan-enable stuck-at-1 of the falling-edge
  flip-flops and the scan input of each chain's first flip-flop, the lockup
  latches, the scan-enable tree and the gates in front of ``tst_so``. The
  scan-enable stuck-at-1 of the rising flip-flops and the scan-in faults
  of all other flip-flops are graded: the first captures the scan input,
  the second loses the bit of the flip-flop before it in the unload.
- **Tied**: the stuck value equals the net's value under the constraints.
- **SRAMs' shadow**: the fault reaches only the macros' inputs.
- **Blocked**: a constraint holds a side input of every path at its
  controlling value.
- **Redundant**: the cell's function does not change, with its pins on one
  net moving together (``AO32x1`` with A2 and A3 on one net, for example).

Transition (launch-on-capture) faults were not run: quaigh 0.0.5 offers
stuck-at faults only. Transition coverage is open.

A6, replay on the final netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make level-force-atpg-replay`` ran A5's patterns on release 1.1.2's final
netlist, with the kit's cell models built from their Liberty files and the
bench's SRAM model, in the protocol of *Reticulum-SCS integration notes*,
section Scan test patterns. The three runs went side by side, each with its
own build (about 6.5 minutes each):

.. code-block:: text

   atpg_replay: 16 chains of 701 to 703 shift cycles, 703 per load
   atpg_replay: run took 1064.8 s, 408 s per 1,000 patterns
   atpg_replay: PASS, 2610 patterns, 29503440 bits compared

Every pattern ran, and every scan-out bit and strobed output matched. A run
of the first 16 patterns with the expected bit of pattern 5, chain 3, unload
cycle 200 flipped gave exactly that one mismatch:

.. code-block:: text

   atpg_replay: MISMATCH pattern 5 chain 3 cycle 200 expected 0 got 1
   atpg_replay: FAIL, 1 mismatches

The grading drew 20 detected faults with seed 1 (``grade/inject.txt``). The
replay built one copy of the netlist in which each of the 20 pins can be
stuck at its value, selected at run time, ran the good machine over every
pattern (no mismatch), and then each fault until its first mismatch. Every
fault was caught. The replay printed the pattern at which it caught each
fault, and the grading had printed the pattern that it predicts for each
(``first detected by pattern``), but no script compared the two and no
match was counted, so the run shows that the 20 faults were caught, not
that each was caught where the grading expected:

.. code-block:: text

   atpg_replay: fault 1 g_lane[0].u_cordic._4157_/B1 stuck-at 1 caught at pattern 79
   atpg_replay: fault 2 u_out._0967_/A3 stuck-at 0 caught at pattern 6
   atpg_replay: fault 3 g_lane[0].u_argmin._08214_/A2 stuck-at 0 caught at pattern 5
   atpg_replay: fault 4 g_lane[1].u_argmin._08888_/B2 stuck-at 1 caught at pattern 2
   atpg_replay: fault 5 g_lane[0].u_cordic._3387_/CON stuck-at 0 caught at pattern 0
   atpg_replay: fault 6 u_maps._19917_/A2 stuck-at 0 caught at pattern 27
   atpg_replay: fault 7 u_maps._18052_/B3 stuck-at 0 caught at pattern 2
   atpg_replay: fault 8 u_maps._19055_/A3 stuck-at 1 caught at pattern 2
   atpg_replay: fault 9 u_cfg._0505_/A2 stuck-at 1 caught at pattern 26
   atpg_replay: fault 10 g_lane[1].u_argmin._07252_/A1 stuck-at 0 caught at pattern 457
   atpg_replay: fault 11 g_lane[0].u_argmin._09285_/B1 stuck-at 1 caught at pattern 127
   atpg_replay: fault 12 u_maps._19590_/A stuck-at 0 caught at pattern 0
   atpg_replay: fault 13 g_lane[0].u_argmin._06923_/Y stuck-at 1 caught at pattern 36
   atpg_replay: fault 14 u_in._1857_/A stuck-at 1 caught at pattern 3
   atpg_replay: fault 15 u_maps._17471_/A stuck-at 1 caught at pattern 9
   atpg_replay: fault 16 eco_76/C1 stuck-at 0 caught at pattern 264
   atpg_replay: fault 17 u_maps._17964_/B1 stuck-at 1 caught at pattern 2
   atpg_replay: fault 18 g_lane[1].u_argmin._09264_/B1 stuck-at 1 caught at pattern 218
   atpg_replay: fault 19 g_lane[1].u_argmin._07932_/A1 stuck-at 1 caught at pattern 210
   atpg_replay: fault 20 g_lane[0].u_argmin._09552_/A1 stuck-at 1 caught at pattern 27
   atpg_replay: PASS, 20 of 20 faults caught

The detection of each drawn fault is the project's grading, not the
generator's, which reports totals only. The grading's responses are checked
equal to the generator's own simulation before it grades.

Not run
-------

- Transition faults: the generator has no transition-fault model.
- Shift-path faults: the clock pins, the scan-enable stuck-at-0 faults and
  the lockup latches are not graded, because the shift is not simulated
  with faults. The chain flush (``make level-force-scan``) and every load
  of the replay exercise these paths without a fault list.
- A per-fault proof for the 1,616 undetected faults.
- The SRAMs' insides, which are black boxes here and tested by the memory
  BIST.

W1, whole run on a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In whole run W1 (*Whole sign-off runs*, W1) ``make level-force-signoff`` ran the
flow of commit 08b47be on a freshly built layout, with the tools installed
by ``make atpg-tools`` from their pinned versions. The generator's merge
line equals A4's (``21763 partition patterns merged into 4081``). A4's
record holds no grading figures after the redundancy proof was added, so
W1's grading has no earlier run to be compared with. It gave:

.. code-block:: text

   stuck-at faults 378030 uncollapsed, 275881 collapsed
   209705 collapsed faults detected by the 4081 generated patterns, 2620 patterns kept
   undetected 1667 (2549 uncollapsed)
   fault coverage 76.01% (209705 of 275881)
   test coverage 99.21% (209705 of 211372)
   tap share 0.40% of the collapsed faults

The untestable classes are those of A5 (1,104 TAP, 24,244 clock, 16,940
scan, 2,347 tied, 85 SRAM shadow, 3,329 blocked and 16,460 redundant). The
STIL view passed its read-back, and the replay, with the waveform of
8d9997a (inputs 5 ns ahead of the rising edge), passed:

.. code-block:: text

   atpg_replay: PASS, 2620 patterns, 29616480 bits compared
   atpg_replay: MISMATCH pattern 5 chain 3 cycle 200 expected 0 got 1
   atpg_replay: PASS, 20 of 20 faults caught
   level-force-atpg-replay: PASS

The 2,620 patterns take 2,620 x 704 + 703 = 1,845,183 tester cycles, or
18.45 ms at 100 MHz.

Release 1.1.4
-------------

A reading of release 1.1.3 as a hand-off to the chip's test team found that
41,184 faults on the clock and scan paths had been left out of the test
coverage without a proof, that the STIL view listed the lockup latches as
shift positions and was never replayed itself, and that the patterns drove
and strobed ports that the chip does not bring to the tester (RY1 to RY5 in
*Reticulum-SCS design review*). Release 1.1.4 changes the capture model,
the grading, the STIL view and the replay, and keeps the netlist.

A7, grading under the chip's port access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The capture model now holds ``rst_n`` at 1, takes ``s_valid``, ``s_type``
and ``s_data`` as unknown, and strobes no ``o_`` or ``r_`` output. Each scan
flip-flop's capture passes a scan multiplexer on its SE pin, each clock
gate's enable is the OR of its enable and test enable, and the lockup
latches pass their input, so the scan-enable and test-enable faults are
graded in the capture. The run called the scripts of the working tree
directly on the final netlist, with the generator's seed 1 and six jobs:

.. code-block:: text

   atpg_model: 0 free inputs, 11230 scan flip-flops, 84632 nodes (1104 copies for the falling edge), 11128 observed points, 102 masked
   atpg_run: 83 partitions of up to 250 observed points and 5000 gates
   atpg_run: 22456 partition patterns merged into 3935
   atpg_grade: 191299 collapsed faults detected by the 3935 generated patterns, 2724 patterns kept

The 102 masked captures are the input stage's registers, which take the
sample inputs. Generation took 13 minutes and grading 4.

.. list-table:: Faults of A7, collapsed (uncollapsed)
   :header-rows: 1

   * - Class
     - Faults
   * - Detected by the patterns
     - 191,299 (274,810)
   * - Detected by the chain test
     - 58,762 (74,022)
   * - of which scan data path
     - 22,582 (35,300)
   * - of which scan-in and scan-out paths
     - 80 (468)
   * - of which scan enable stuck inactive
     - 12,070 (12,934)
   * - of which chain cells' clock pins
     - 22,624 (22,624)
   * - of which clock tree above a chain cell
     - 1,406 (2,696)
   * - Untestable, tied
     - 2,996 (3,446)
   * - Untestable, redundant in the cell
     - 14,440 (14,440)
   * - Untestable, redundant under a constraint
     - 2,262 (2,285)
   * - Untestable, blocked
     - 2,900 (4,122)
   * - Untestable, test access port
     - 154 (177)
   * - Undetected, only at masked captures or unstrobed outputs
     - 524 (1,267)
   * - Undetected, only at the SRAM inputs
     - 0 (0)
   * - Undetected, clock paths with no chain cell below
     - 24 (40)
   * - Undetected, the rest
     - 2,520 (3,421)
   * - All
     - 275,881 (378,030)

Fault coverage is 90.64% (250,061 of 275,881) and test coverage 98.79%
(250,061 of 253,129), above the 98% target. The capture now detects the
scan-enable stuck-at-1 of all 1,104 falling-edge flip-flops, 10,022 of the
10,126 rising ones (the other 104 are behind masked captures or not
detected) and 86 of the clock gates' 106 test-enable stuck-at-1 faults.

The undetected faults are mostly the B1 stuck-at-1 faults of the
``AO32`` cells in the selection compare trees of ``u_argmin`` (1,038 of the
2,520, against 17 in W1's ``grade/faults.txt``). No run shows them
untestable. A second generation pass aimed at them is open.

The same grading on the first 50 generated patterns alone fails, as the
pattern step must below the limit:

.. code-block:: text

   atpg_grade: FAIL test coverage 85.85%, at least 98% required

A8, read-back and replay of A7's STIL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make level-force-atpg-check level-force-atpg-replay ATPG_FAULT_JOBS=8``
ran on A7's outputs (``LF_ATPG`` and ``LF_STIL`` set to A7's folder) with
the final netlist of release 1.1.2, on the working tree before commit
11a8287. The replay script was edited once more before that commit, so
whole run W2 is the run of the committed scripts. The read-back passed on the STIL and
failed on both spoilt copies:

.. code-block:: text

   check_stil: PASS chain test, 24544 tst_si and tst_so bits against the 0011 rule, ScanLength and ScanInversion, 0 differ
   check_stil: PASS 1919166 tester cycles compared with the pattern file and the chain simulation, 0 differ in 0 signals
   check_stil: differs at cycle 4287 (pattern 5, load_unload shift 0): tst_si[3] 1, wanted 0
   check_stil: FAIL chain 3 ScanInversion 0, the netlist gives 1 from tst_si[3] to tst_so[3]
   level-force-atpg-check: PASS, the STIL passes and both spoilt copies fail

The replay read the STIL through its own reader and drove the sample
inputs with random bits (seed 1) in every cycle:

.. code-block:: text

   atpg_replay: run took 828.9 s, 304 s per 1,000 patterns
   atpg_replay: PASS, chain test and 2724 patterns, 1919166 cycles, 30313714 bits compared, 0 mismatches
   atpg_replay: PASS, flip run over 6 patterns gives 1 mismatches, exactly one wanted at pattern 5 unload chain 3 cycle 200
   atpg_replay: class detected, 20 faults: 20 caught at the predicted pattern, 0 FAIL
   atpg_replay: class chain-data, 10 faults: 10 caught in the chain test, 0 FAIL
   atpg_replay: class chain-port, 10 faults: 10 caught in the chain test, 0 FAIL
   atpg_replay: class chain-enable, 10 faults: 9 caught in the chain test, 1 caught by a pattern, not the chain test, 0 FAIL
   atpg_replay: class chain-clock-pin, 10 faults: 10 caught in the chain test, 0 FAIL
   atpg_replay: class chain-clock-tree, 10 faults: 10 caught in the chain test, 0 FAIL
   atpg_replay: class tied, 10 faults: 10 clean, 0 FAIL
   atpg_replay: class redundant-cell, 10 faults: 10 clean, 0 FAIL
   atpg_replay: class redundant-constraint, 10 faults: 10 clean, 0 FAIL
   atpg_replay: class blocked, 10 faults: 10 clean, 0 FAIL
   atpg_replay: class tap, 10 faults: 10 clean, 0 FAIL
   atpg_replay: PASS, 120 of 120 faults as expected

The replay compares the pattern at which each detected fault is first
caught with the grading's prediction, and all 20 matched. The one
chain-enable fault that the chain test missed is the scan enable of a
falling-edge relaunch flip-flop (``u_maps.g_chan[7].wd_relaunch[14]``)
stuck at 0, which the unload of pattern 0 caught, so the rule's credit
holds for it through the patterns' shift, not the chain test alone. The
untestable faults ran over the chain test and the first 300 patterns only,
not all 2,724, to hold the stage to about half an hour. The stage took
33 minutes, the two builds 4 and 6 minutes.

The replay is zero-delay and two-state, with a random initial state. It
shows the patterns' logic on the final netlist, not the 5 ns input timing
of the shift or hold on the shift path, which the sign-off's shift mode
covers.

W2, whole run on a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In whole run W2 (*Whole sign-off runs*, W2) ``make signoff`` ran the flow
of commit 618d0e6 on a freshly built layout, with the tools installed by
``make atpg-tools``. The generator's merge (``22456 partition patterns
merged into 3935``), the grading report, the pattern file, the drawn faults
and the STIL view are equal, byte for byte, to A7's, so A7's table holds for
W2: 98.79% test coverage and 90.64% fault coverage with 2,724 patterns, and
the first 50 patterns alone fail the limit at 85.85%.

.. code-block:: text

   test coverage 98.79% (250061 of 253129)
   PASS test coverage 98.79%, at least 98% required
   level-force-atpg-coverage-bad: PASS, 50 patterns fail the test coverage limit
   level-force-atpg-check: PASS, the STIL passes and both spoilt copies fail
   atpg_replay: run took 1013.4 s, 372 s per 1,000 patterns
   atpg_replay: PASS, chain test and 2724 patterns, 1919166 cycles, 30313714 bits compared, 0 mismatches
   atpg_replay: PASS, flip run over 6 patterns, 1 mismatched bits, exactly one wanted at pattern 5 unload chain 3 cycle 200
   atpg_replay: class detected, 20 faults: 20 caught at the predicted pattern, 0 FAIL
   atpg_replay: class chain-enable, 10 faults: 9 caught in the chain test, 1 caught by a pattern, not the chain test, 0 FAIL
   atpg_replay: PASS, 120 of 120 faults as expected
   level-force-atpg-replay: PASS, seed 1

Every class of the drawn faults gave the same counts as in A8, the one
chain-enable fault again caught by pattern 0's unload. The stage took 42
minutes, the fault runs 22 of them with four jobs. The chain test and 2,724
patterns take 767 + 2,724 x 704 + 703 = 1,919,166 tester cycles, or
19.19 ms at 100 MHz.

A9, the 1.2 GHz speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make fast-atpg`` ran release 1.1.4's pattern steps, unchanged, on the
final netlist and chain order of run D2 (*1.2 GHz speed grade runs*), with
four generator jobs beside other runs, in the working tree of commit
53c4cd7. The rules are those of A7: ``s_`` inputs unknown, no ``o_`` or
``r_`` output strobed, ``rst_n`` held at 1, the chain test's credit rule.

.. code-block:: text

   atpg_run: 22357 partition patterns merged into 4041
   stuck-at faults 381560 uncollapsed, 278308 collapsed
   detected by the patterns 192758 (276831 uncollapsed)
   detected by the chain test 58640 (74339 uncollapsed)
   untestable 22860 (24149 uncollapsed)
   undetected 4050 (6241 uncollapsed)
     undetected undetected-masked 1376 (2714 uncollapsed), observable only at masked captures or unstrobed outputs
     undetected undetected-clock 24 (40 uncollapsed), on clock paths with no chain cell among their sinks
     undetected undetected 2650 (3487 uncollapsed), observable, not detected by the patterns
   fault coverage 90.33% (251398 of 278308)
   test coverage 98.41% (251398 of 255448)
   atpg_grade: FAIL test coverage 83.92%, at least 98% required          (first 50 patterns)
   fast-atpg-coverage-bad: PASS, 50 patterns fail the test coverage limit
   fast-atpg-check: PASS, the STIL passes and both spoilt copies fail
   atpg_replay: PASS, chain test and 2772 patterns, 1950184 cycles, 30833987 bits compared, 0 mismatches
   atpg_replay: PASS, flip run over 6 patterns, 1 mismatched bits, exactly one wanted at pattern 5 unload chain 3 cycle 200
   atpg_replay: class chain-enable, 10 faults: 9 caught in the chain test, 1 caught by a pattern, not the chain test, 0 FAIL
   atpg_replay: PASS, 120 of 120 faults as expected
   fast-atpg-replay: PASS, seed 1

.. list-table:: Release 1.1.4 (A7, W2) against release 2.0 (A9)
   :header-rows: 1

   * - Figure
     - 1.1.4
     - 2.0
   * - Collapsed faults
     - 275,881
     - 278,308
   * - Patterns kept
     - 2,724
     - 2,772
   * - Test coverage, fault coverage
     - 98.79%, 90.64%
     - 98.41%, 90.33%
   * - Undetected masked, other
     - 524, 2,520
     - 1,376, 2,650
   * - Tester cycles with the chain test
     - 1,919,166 (19.19 ms at 100 MHz)
     - 1,950,184 (19.50 ms)

The target is met. The masked class grows by 852 faults, and 1,006 of its
1,376 faults lie in ``u_in`` (194 of 524 in 1.1.4). The plain load enables
of RZ3 put a 2:1 select in front of the 98 input-stage flip-flops, whose
other input comes from the ``s_`` ports, which the patterns leave unknown.
That this is the cause was not checked fault by fault. The drawn
chain-enable fault that a pattern catches instead of the chain test is again
an SE stuck-at-0 of a falling-edge relaunch flip-flop
(``u_maps.g_chan[7].wd_relaunch[62]``, pattern 0's unload). The replay stage
took 35 minutes. The untestable classes were drawn over the chain test and
the first 300 patterns only, as in A8.
