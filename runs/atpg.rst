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

It took 15 s. The undetected 854 were proven unobservable by the
generator's SAT step, most of them on logic tied by the scan-mode
constraints.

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
