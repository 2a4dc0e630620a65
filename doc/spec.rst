Reticulum-SCS design specification
==================================

Reticulum-SCS is the asymmetric multilevel outphasing signal separator of one
transmit path. It is one flat level, ``scs``, with eight 256 x 128 SRAM macros
(``fakeram_256x128``), full scan, a March C- memory BIST and an IEEE 1149.1
test access port. What is seen at the ports is given in the interface
document (*Reticulum-SCS interface*); this document gives how the block is
built to do it. The design parameter is ``NPAIRS`` in ``scs_pkg``.

Pipeline
--------

One beat enters each cycle and moves one stage each cycle. Nothing stalls.
Stage Sn is the register loaded at edge n after the edge that accepted the
beat at S0. Latency is 20 of the 24 cycles allowed.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Stage
     - Unit
     - Work
   * - S0
     - ``scs_in``
     - Input register; sample valid, packet decode
   * - S1 to S12
     - ``scs_cordic`` x2
     - Fold and iteration 0 in S1, iteration i in S(i+1)
   * - S13
     - ``scs_quant`` x2, ``scs_maps``
     - Bin, saturating; functional, packet and BIST select; channel register
       (address, chip enable, write enable, write data) beside each macro;
       staging row written
   * - S13.5
     - ``scs_maps``
     - Falling-edge relaunch flip-flops at the macro pins
   * - S14
     - ``scs_maps``
     - SRAM read or write
   * - S15
     - ``scs_maps``
     - Capture register at the macro pins
   * - S16
     - ``scs_score`` x2, ``scs_cfg``
     - Infeasible decode; four score variants per pair; weights written;
       response stage loaded
   * - S17
     - ``scs_argmin`` x2
     - Two compare levels for every prior pair
   * - S18
     - ``scs_argmin`` x2
     - Two more compare levels: T(s) for every prior pair s
   * - S19
     - ``scs_select``
     - c0 = T0(c_prev), c1 = T1(c0); c_prev updated
   * - S20
     - ``scs_out``
     - Offsets picked, added to the phase mod 4096; output register

The phase from the CORDIC is rounded to 12 bits at S13 and carried to S19 by
``scs_phase_dly``. The offsets of all pairs are carried from S15 to S19 beside
the scores.

Packets travel in their own pipeline inside ``scs_in``: opcode (3 bits, 0 for
none) and fields [33:0] to S12, where the maps act on them at S13 and S14, then
opcode and fields [16:0] to S15, where the weights and the response stage act
on them at S16.

Valid bits ``vs[n]`` (sample in stage Sn, n = 0 to 19) are one flip-flop each
and are reset. Each stage's data registers sit behind one clock gate per stage
and lane, enabled by the valid bit of the stage before it.

Selection loop
--------------

Each sample's choice depends on the choice before it, and a beat holds two
samples. Scoring and comparing inside the loop would need two 16-way compare
trees a cycle, which does not fit 888.9 ps at the slow corner. The loop is
therefore opened: S16 to S18 compute, for every possible prior pair s, the best
pair T(s), which needs no knowledge of the real prior pair. S19 closes the loop
with two 16:1 multiplexers of 4 bits and nothing else.

Score variants
~~~~~~~~~~~~~~

For a pair p, S16 registers four 11-bit variants, index v = {B changes,
A changes}:

.. list-table::
   :header-rows: 1

   * - v
     - Value
   * - 0
     - {inf, err}
   * - 1
     - {inf, err + wA}
   * - 2
     - {inf, err + wB}
   * - 3
     - {inf, err + wA + wB}

``inf`` is 1 when err = 255. The sums are 10 bits and never overflow (at most
765). A pair that is not a candidate gets the constant 2047 in every variant,
so it never wins and its logic is removed by synthesis. For prior pair s and
candidate p the variant is chosen by wiring: v = {lb(p) != lb(s), la(p) !=
la(s)}.

Compare tree
~~~~~~~~~~~~

For each prior pair s that is a candidate, a 16-entry tournament in pair index
order finds the least variant value: two levels in S17 (four survivors with
their indexes), two in S18. At each node the left entry, which holds the lower
indexes, wins a tie. If the winner has ``inf`` set, T(s) = s. States that are
not candidates are never reached and get T(s) = s.

Level force
~~~~~~~~~~~

Release 1.1 adds the level force (*Reticulum-SCS interface*, section Level
force (release 1.1)) as an ECO on the routed database of release 1.0.1, with its
RTL change kept as a patch in ``eco/level_force``. Release 1.1.1 replaces it
with the same patch corrected in two places: the IDCODE carries version 2
(0x205C5001), and a release passes the decode whatever its pair field. The
packet pipeline keeps its 3-bit code: S0 gives opcode 8 the code of
WEIGHT_WRITE and sets field bit 16 to 1 for opcode 8 and to 0 for opcode 4. It
drops a LEVEL_FORCE with enable 1 whose pair is not a candidate, and passes
every LEVEL_FORCE with enable 0. At S16 ``scs_cfg`` writes the weights when field bit 16 is 0
and the force state (enable and pair) when it is 1. The force state is copied
to S17 and S18 with the beats, on the ungated clock, and held clear while BIST
is busy. S19 takes c0 = f when forced, else T0(c_prev), and c1 = f when forced,
else T1 of the unforced c0.

Maps
----

Eight macros: lane k, bank b is macro m = 4k + b and holds pairs 4b to 4b + 3
of every bin, address = bin. Both lanes read all their banks on every valid
sample beat.

Each macro has a channel in ``scs_maps``:

* an S13 register of address, chip enable and write enable, loaded every
  cycle, and a 128-bit write data register, which holds the staging row;
* falling-edge relaunch flip-flops for all 138 macro inputs, not clock-gated,
  so that the first half cycle carries only local wire and the macro's hold
  check has half a period of margin;
* chip enable forced low while ``tst_scan_en`` is high;
* a 128-bit capture register at the macro's ``rd_out``, whose only logic in
  front is the scan observe multiplexer. In ``tst_scan_mode`` it captures the
  macro's relaunched inputs (write data XOR {address, chip enable, write enable}
  in bits [9:0]) so that the logic feeding the macro is tested;
* the BIST comparator, which reads the capture register and gives one
  registered mismatch bit.

Select at S13, by priority: BIST (when it owns the memories), packet (STAGE,
COMMIT, ROW_READ at S12), sample (at S12). A sample reads all eight macros; a
COMMIT writes the macros of its lane mask and bank; a ROW_READ reads one macro;
a STAGE writes one 32-bit word of every channel's write data register.

The capture register is clock-gated by a flag that the macro was read on the
edge before, or by ``tst_scan_mode``.

Memory BIST
-----------

``scs_mbist`` is one controller for all eight macros. It sends every channel
the owner select, chip enable, write enable, address, background number (3
bits) and polarity, which each channel registers beside itself before its S13
select, so that no path crosses the macro row in the cycle that feeds the
write-data registers. Each channel builds the write data and the expected word
from the background and polarity, and compares the capture register with the
expected word two cycles after the read. The controller keeps one sticky fail
flag per macro and the done flag.

The start level from the test access port passes a two-stage synchronizer and
an edge-history flip-flop on ``clk``. These three flip-flops have no reset, so
a core reset never makes an edge: after a run the level is still high, and the
history equals it. The fail flags have no reset either (interface, section
Resets).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Registers
   * - ``clk``
     - ``clk``
     - 888.89 ps (10 ns in shift)
     - every core register
   * - ``tck``
     - ``tst_tck``
     - 20 ns, asynchronous to ``clk``
     - the test access port

The core uses synchronous reset from ``scs_rst_sync``. In ``tst_scan_mode`` the
synchronizer is bypassed by a multiplexer, so that scan controls the reset.
Every clock gate's enable includes the synchronized reset, so every register
with a reset sees it while its stage is idle.

Clock gates are ``ICGx1_ASAP7_75t_R`` instances behind the wrapper ``scs_cg``.
Their test enable is ``tst_scan_en``.

Every synchronizer is an instance of one of two wrappers, ``scs_sync`` (two
stages) or ``scs_rst_sync`` (the core reset with its scan bypass), and its
instance name ends in ``_sync``: ``u_rst_sync`` and ``u_bist_req_sync`` on
``clk``, ``u_tap.u_done_sync`` on ``tck``. The level-force leaf rule and the
leaf report find a synchronizer by that name alone, so a new synchronizer
must keep both the wrapper and the name. The leaf comparison fails where the
synchronizers that it finds on ``clk`` differ from the instances of the two
wrappers on ``clk`` in the RTL that the layout is built from, which for the
level force is the patched RTL.

Crossings, all through the test access port:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
   * - ``tck``
     - ``clk``
     - BIST start level
     - two-stage synchronizer, then edge detect
   * - ``clk``
     - ``tck``
     - BIST done
     - two-stage synchronizer
   * - ``clk``
     - ``tck``
     - BIST fail flags
     - qualified by the synchronized done; stable while done is 1
   * - pin
     - ``clk``
     - ``rst_n``
     - two-stage synchronizer

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - clk
     - tck
     - tst_scan_mode
     - tst_scan_en
     - BIST
   * - func
     - 888.89 ps
     - 20 ns
     - 0
     - 0
     - idle; owner select held functional
   * - shift
     - 10 ns
     - 20 ns
     - 1
     - 1, timed as a 5 ns input
     - idle
   * - capture
     - 888.89 ps
     - 20 ns
     - 1
     - 0
     - idle
   * - mbist
     - 888.89 ps
     - 20 ns
     - 0
     - 0
     - owns the memories; owner select live

In shift ``tst_scan_en`` also reaches every ``tst_so`` through the gates that
hold the scan outputs low outside shift. The tester raises the enable at the
start of the first unload cycle and strobes ``tst_so`` 4 ns later, so this
path is bounded rather than cut. The block takes 2 ns of the window, half of
it, as the scan pins take half the tester cycle, and the chip keeps the other
2 ns for its enable tree and its routes to the scan-out pins.

Timing margins
~~~~~~~~~~~~~~

Every mode is timed with 27 ps of setup and 8 ps of hold uncertainty on both
clocks and a 5% derate, early and late, on every cell and net delay.

The SRAM macro has one timing view, at the typical corner, which serves SS and
FF alike. Its arcs therefore take twice the cell margin, 10%, split as the
specification's 5% of on-chip variation and 5% for a view that was not
characterized at the corner where it is used. The margin applies to what the
macro gives and to what it asks:

.. list-table::
   :header-rows: 1

   * - Arc
     - Typical view
     - Derate
     - Timed as
   * - ``clk`` to ``rd_out``
     - 218 ps
     - 0.90 early, 1.10 late
     - 196 ps (hold), 240 ps (setup)
   * - setup of ``addr_in``, ``wd_in``, ``we_in``, ``ce_in``
     - 50 ps
     - 1.10
     - 55 ps
   * - hold of the same pins
     - 50 ps
     - 1.10
     - 55 ps

The timer scales a setup requirement by the late factor and a hold
requirement by the early one, so both check factors are set to 1.10 in the
constraints (``set_timing_derate -cell_check``). An early factor of 0.90, as
on the delays, would shrink the hold requirement instead.

Production test
---------------

Every ``clk`` flip-flop is scanned, the falling-edge relaunch flip-flops
included. The test access port's registers on ``tck`` are not scanned: they
are test-control logic, which the chip tests through its own TAP controller,
and scanning them would let shift disturb the port that controls the test.

.. list-table:: Non-scan registers
   :header-rows: 1

   * - Registers
     - Reason
   * - ``u_tap`` (state, instruction, shift and status registers, TDO)
     - test-control logic on ``tck``

The scan chains, their order and the lockup latches are given in the
integration notes once they are stitched.

Scan test patterns
~~~~~~~~~~~~~~~~~~

The stuck-at patterns are generated for the final netlist on a capture
model: every scan flip-flop is cut into a pseudo input (its QN after the
load) and a pseudo output (its QN after the capture pulse), and the
constraints below hold for every pattern. The model keeps each flip-flop's
scan multiplexer and each clock gate's enable and test enable, so that a
fault on a scan enable or test enable is graded by the capture that it
changes. The lockup latches are transparent while ``clk`` is low, so they
pass their input before the rising edge and hold it until the falling edge.

.. list-table:: Test constraints
   :header-rows: 1

   * - Signal or part
     - Value in the patterns
     - Reason
   * - ``tst_scan_mode``
     - 1 throughout
     - selects the bypass of the reset synchronizer and the SRAM observe
       path, so that every scan cell is controlled and observed
   * - ``tst_scan_en``
     - 1 in shift, 0 in capture
     - the scan protocol; the macros' chip enable is held low in shift
   * - ``clk``
     - 100 MHz in shift, one pulse in capture
     - the shift budgets are set for 100 MHz; in the capture pulse the
       falling-edge relaunch flip-flops take their data after the rising
       edge, and the model does the same
   * - ``rst_n``
     - 1 throughout
     - the chip holds the block out of reset for the whole test, as for
       shift, so the patterns need no control of it
   * - ``s_valid``, ``s_type``, ``s_data``
     - unknown throughout
     - at the chip they come from the neighbouring block, not from tester
       pins, so every capture that they reach is masked
   * - ``o_``, ``r_`` outputs, ``tst_tdo``, ``tst_tdo_en``
     - not strobed
     - at the chip the ``o_`` and ``r_`` outputs drive the modulators and
       the response path, not tester pins, and the test access port is
       held in reset
   * - ``tst_so``
     - strobed in shift only
     - it is gated by ``tst_scan_en``
   * - ``tst_trst_n``, ``tst_tck``, ``tst_tms``, ``tst_tdi``
     - 0, 0, 1, 0 throughout
     - the test access port is held in Test-Logic-Reset; its registers on
       ``tck`` are not scanned, and the reset gives the core fixed values
       from it
   * - SRAM read data
     - unknown
     - the macros are black boxes; in scan mode the capture registers take
       the observe path, so no unknown value reaches a scan cell

A capture that an unknown value can reach is masked, and its unload bit is
not compared.

The pattern set begins with a chain test: 0011 repeated on every
``tst_si`` for longer than the longest chain, with ``tst_scan_en`` held at
1 and every ``tst_so`` bit compared once the shifted data reaches it.

The fault list has a stuck-at-0 and a stuck-at-1 fault on every pin of every
standard cell, the tie cells included and the macros, tap and fill cells
left out. Faults that are equivalent on a fanout-free net or through a
controlling input value are collapsed into one, and a collapsed fault takes
the class that any of its equivalent faults shows. Every collapsed fault
falls in exactly one of the classes below.

.. list-table:: Fault classes
   :header-rows: 1

   * - Class
     - Rule
   * - Detected by the patterns
     - the fault simulation of the capture model gives a different unload
       bit in at least one pattern
   * - Detected by the chain test
     - the fault holds the scan data, clock or scan enable of a chain cell
       fixed, or breaks the path to its pins: the pins and buffers on the
       scan data path between chain cells and from ``tst_si`` and to
       ``tst_so`` (both values), the scan-out gate's enable input, the
       scan-enable tree and the flip-flops' and clock gates' scan-enable
       pins stuck at the capture value, the clock pins of the flip-flops
       and lockup latches of the chains (both values), and the pins of
       every clock buffer and clock gate with a chain cell among its sinks
       (both values)
   * - Untestable, tied
     - the pin is held at the stuck value by the constraints
   * - Untestable, redundant in the cell
     - the cell's outputs ignore the fault for every value of its inputs,
       with the pins on one net moving together
   * - Untestable, redundant under a constraint
     - the same, with the cell's tied inputs held at their values
   * - Untestable, blocked
     - the fault reaches no capture and no output, or every path to them
       passes an input held at its controlling value by a constraint; a
       fault on a tied net is never put in this class, because it changes
       other tied nets at once
   * - Untestable, test access port
     - the fault is in the test access port or in the clock tree that
       reaches only its registers, which are held in reset
   * - Undetected
     - every other fault, counted apart as observable only at masked
       captures or unstrobed outputs, observable only at the SRAM inputs,
       on clock paths with no chain cell among their sinks, and the rest

Fault coverage is the detected faults, by the patterns and by the chain
test, over all collapsed faults. Test coverage is the same detected faults
over all collapsed faults less the untestable ones. Test coverage must be
at least 98%, and the pattern step fails below that. Fault coverage is
reported beside it.

A credited fault counts as shown when the chain test or the shift of any
pattern catches it. The rules are checked in simulation on the final
netlist. Ten faults drawn
with a recorded seed from each subclass of the chain test's class must each
fail the chain test or a pattern, ten from each untestable class must pass
the chain test and the first 300 patterns, and 20 detected faults drawn the
same way must each fail at the pattern that the grading predicts, or
earlier in the chain test.

Floorplan
---------

The floorplan follows the data flow. The outline was fixed at the RTL freeze
from the synthesized netlist of that commit, and the floorplan stage holds
it as constants. The stage stops, rather than resizing the die, when a
netlist's starting utilization leaves 52% by more than one point.

.. list-table:: Outline derivation
   :header-rows: 1

   * - Step
     - Value
   * - Standard cells of the synthesized netlist (before the scan swap)
     - 6,161.6 um2
   * - Eight SRAM macros
     - 11,235.8 um2
   * - Core area at 52%
     - 17,397.4 / 0.52 = 33,456.5 um2
   * - Core width at 1.4:1, whole 0.054 um sites
     - 216.432 um (4,008 sites)
   * - Core height, whole 0.270 um rows
     - 154.710 um (573 rows)
   * - Core
     - 216.432 x 154.710 um = 33,484.2 um2, 1.40:1, 51.96% starting
       utilization
   * - Die, 2.16 um margin on each side
     - 220.752 x 159.030 um = 35,106.2 um2

The 52% counts the synthesized netlist, before the scan swap, as cells and
macros over the core. Tap cells are left out. The scan swap, the lockup
latches, the clock tree and timing repair raise it later. In the whole run
S5 (``scripts/check_util.py``, same count) it is 51.96% at the floorplan,
54.40% after the scan swap, 55.21% placed and 56.96% in the final layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 220.752 x 159.030 um
   * - Core
     - 216.432 x 154.710 um, 2.16 um inside the die
   * - Macros
     - one row flush with the core's north edge; lane 0 (macros 0 to 3)
       west, lane 1 (macros 4 to 7) east; each pair mirrored to face its
       partner across a 15 um channel that holds its relaunch and capture
       flip-flops
   * - Logic
     - each lane's CORDIC, quantizer, score and compare tree under its own
       macros; the select stage and the BIST controller in the gap between
       the lanes; the input stage and the response port at the west edge;
       the output registers at the east edge; the TAP at the south edge
   * - Pins
     - ``s_`` and ``r_`` west, ``o_`` east, ``tst_``, ``clk`` and ``rst_n``
       south, each beside the logic that uses it; scan pins under the first
       and last cell of their chain
   * - M7
     - a routing blockage on every third track over the whole die (1,150
       tracks), kept free for the neighbouring paths' sample buses
   * - Grid
     - M1/M2 follow-pins; M5/M6 straps over logic and macros; M7 straps on
       free tracks only; M8/M9 mesh of 2.0 um straps at 6.25 um pitch, about
       31% of each layer a rail; the bumps feed M9

The BIST controller stands in the gap between the lanes rather than at the
south edge: it drives all eight channels, and the TAP reaches it only through
the start synchronizer, so the gap is nearest to what it drives.

Clock tree
----------

The ``clk`` tree has one named top-level branch for each floorplan region:
``lane0`` and ``lane1`` (each lane's logic), ``pair0`` to ``pair3`` (each
macro pair with its channel) and ``middle`` (the gap between the lanes). The
floorplan stage writes the regions, and the scan chains put a lockup latch
wherever they pass from one region to another. The SRAM clock pins are taken
off the tree while it is built and fed afterwards by one buffer each from the
nearest leaf, so that each macro is clocked with its own relaunch and capture
flip-flops. Skew over the ``clk`` registers must stay within 80 ps at every
corner.

Level-force layout (release 1.1.2)
----------------------------------

The level force is put into the routed database of release 1.0.1 by a
scripted ECO stage (``make level-force-layout``), so that the base's
placement, clock tree, pins and grid stay as they are. The patched RTL is
synthesized with the base's script and constraints. Synthesis does not
repeat its gate names, so the stage finds the changed logic by simulating
both synthesized netlists on the same random register and port values: an
endpoint whose values differ is changed. Each changed endpoint's cone is then
copied from the patched netlist into the database, joined to the layout's
existing nets wherever they carry the same values, and the gates left
without loads are removed. The stage then checks the edited layout against
the patched netlist on a second set of values.

Before the layout run the patch of release 1.1.2 (the same patch as release
1.1.1) on the release 1.0.1 base counted (``build/level_force/pnr/cones.txt``):

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Changed endpoints
     - 17 (``c_prev`` and ``c0_q`` of ``scs_select``, ``op[0][2]`` and
       ``arg_first[16]`` of ``scs_in``, ``r_data[12]`` and the ID_READ
       response bits ``buffer[12]`` and ``buffer[13]`` of ``scs_cfg``,
       ``idcode_shift[28]`` and ``idcode_shift[29]`` of the test access port,
       and two clock-gate enables)
   * - New flip-flops
     - 15 (the force state in ``scs_cfg``, its S17 and S18 copies in
       ``scs_select``)
   * - New gates
     - 107
   * - Gates left without loads
     - 59
   * - New nets and rewired layout nets
     - 122 and 130

The targets of the ECO's sign-off configuration follow from this count and
from the two leaf buffers that the rule below adds, one on ``lane0`` and
one on ``middle`` (found by a trial run of the stage before the targets were
set). Cells added must lie between the 124 patch cells (122 and the two
leaf buffers) and 278, which allows two lockup latches for each new
flip-flop and one repair buffer for each patch cell. Cells removed must be
exactly the 59 dead gates, and no cell may be resized. Nets rerouted may
reach 602, twice the 256 new and rewired nets (the leaf buffers' outputs
and the nets that feed them included) and the 45 scan, scan-enable and
clock connections of the new flip-flops, because the router also moves
neighbouring wires. Release 1.1.1 had the same patch with no leaf buffer
(targets 122 to 274 and 594). Release 1.1 counted 13 endpoints, 99 gates,
55 dead gates and 114 and 113 nets, with targets of 114 to 258 cells added,
55 removed and 544 nets.

Release 2.0.1 lays the base out again, and its repair leaves other buffers in
the cones that the patch replaces. On that base the same patch counts 58
gates without loads and 132 rewired layout nets, the rest as above. Cells
removed must then be exactly those 58, and the configuration takes their
names from the stage's ``level_force_frozen.toml``. The other targets stay
as set above.

Each new flip-flop is first kept within its unit: inside the middle 80% of
the unit's placed cells in x and y, and inside the clock region of the
unit's median cell. The S17 and S18 copies therefore sit beside
``scs_select`` on the middle branch, and not beside the far driver of their
data in ``scs_cfg``. The flip-flops are swapped to scan flip-flops and hung
on clock leaves by a rule that is set from the base before the run.

* ``make level-force-leaves`` measures every leaf of the base at TT: sinks,
  pin and wire capacitance, slew and insertion delay.
* A leaf is protected, and takes no new sink, where it clocks a lockup latch,
  a synchronizer (a register of an instance whose name ends in ``_sync``,
  section Clocks, resets and modes), a register fed from a port, or a
  register with under 25 ps of hold at FF in any mode (the flow's
  extraction: the repair's 20 ps margin and 5 ps for the added delay). A
  register is fed from a port where a path of the functional mode starts at
  a data input (any input but ``clk``, ``tst_tck``, ``tst_scan_en`` and
  ``tst_scan_mode``) and ends at it, or a path of shift mode starts at a
  ``tst_si`` pin. A delay added to such a leaf comes straight off a lockup's
  hold against a flip-flop on another branch or off the hold of a path into
  the leaf, moves a synchronizer's timing, or moves a port's bound in the
  timing models. Five sinks on a ``lane0`` leaf of ``scs_in`` registers took
  1.7 ps from a scan path into ``u_in.op[12][2]`` at sign-off. The base has
  4,401 registers under 25 ps, and 450 of its leaves are protected.
* A leaf may take a new sink only while its estimated capacitance stays
  within that of the base's most loaded leaf with the same driver (19.45 fF
  for a BUFx4 leaf), and its estimated slew at TT within the base's worst
  leaf (51.0 ps in the flow's extraction). The capacitance estimate adds the
  sink's clock-pin capacitance and 0.17 fF per um of Manhattan distance to
  the leaf's nearest sink, which is the clock layer's capacitance. The slew
  estimate is a straight line in the capacitance, fitted to the base's
  leaves of the same driver (5.7 ps + 2.02 ps/fF for BUFx4).
* A leaf whose nearest sink lies more than 25 um away is not taken.
* Among the leaves that pass, the nearest one is taken.
* Where no leaf of a branch passes for a new flip-flop, the branch gains one
  leaf buffer of the master that drives most of its leaves, fed from the net
  that feeds the leaf buffer nearest to the flip-flops that need it, so that
  it sits at the depth of the other leaves. It stands beside that net's
  driver, so that the feed net grows by one pin and a short stub. Placed at
  the flip-flops' centre instead, 12 um further, the middle branch's buffer
  moved the synchronizers' clock by 2.2 ps at SS. No cell of the base tree
  moves or changes.
* In release 1.1.2 both branches that take new flip-flops gain a buffer.
  The five ``scs_cfg`` flip-flops take ``clkbuf_leaf_eco_lane0``, a BUFx4
  fed from ``clknet_leaf_6_clk_lane0``. The middle branch's two leaves clock
  the synchronizers and four base lockups, so its ten select-stage copies and
  their four lockups take ``clkbuf_leaf_eco_middle``, a BUFx4 on
  ``clk_middle`` beside ``clk_branch_middle``, 5 um below ``scs_select``'s
  box.

Release 1.1 hung every sink on the leaf with the nearest driver. Its ten
select-stage copies joined a leaf of 13 lockup latches in ``lane1``, which
raised that leaf's slew from 29 to 60 ps (the flow's extraction) and took
10.7 ps of hold from one of its latches. Release 1.1.1 kept them off lockup
leaves only, so they joined the middle branch's synchronizer leaf, whose
slew rose from 17.1 to 42.2 ps; the ``rst_n`` hold in shift fell from
+17.2 to +14.6 ps and the functional ``rst_n`` bound of the timing models
moved by 11.4 ps at SS.

The flip-flops are then spliced into the scan chains. Chains take them at
the highest length floor that keeps all 16 within two flip-flops, each
between the two chain neighbours nearest to it, with a lockup latch wherever
the chain then changes branch. Only the new and the resized cells are
placed. Every other cell is locked, and only nets whose pins changed are
routed again. A stop of the detailed router ends the stage with the router's
message, so that no wire of a net that the patch did not touch is removed.

The stage repairs the patch (every base cell, the leaf buffers and every
untouched net held) with a hold margin of 20 ps. Its setup repair runs with
``rst_n``'s shift budget tightened by the base's slack on that pin less
2 ps, so that a patch path from ``rst_n`` that is slower than the base's
slowest fails and is repaired. In scan mode ``rst_n`` reaches every
synchronous reset and clock-gate enable, and without this the new enable
cone of ``u_in.u_cg_arg`` set the shift models' ``rst_n`` setup arcs 52 to
95 ps higher. A base endpoint on a rewired net that stays below the hold
margin gets a hold buffer in front of its pin. The stage then routes the
patch and measures it on extracted wires, with the constraints read again
there, because port delays count from the mean clock arrival. Where it
misses, it repairs and routes once more. After the last round it stops,
without writing the final database, on any of these:

* a line in the detailed router's report (a rule marker);
* setup below 0 at a flip-flop or latch, or below -0.1 ps with the port
  paths whose budget is the whole margin;
* hold below 0 anywhere, or more than 1 ps below the base's worst hold
  (both in the flow's extraction, at SS and FF);
* hold below the margin on any path through a new cell or into a new
  flip-flop or latch;
* setup of ``rst_n`` in shift at SS, or its hold at FF, more than 1 ps below
  the base's;
* a slew or capacitance fault.

It prints the hold reached on the patch's paths against the margin, the
block's hold against the base's and the ``rst_n`` slacks against the base's.
The stopped layout is written apart, for reading.

Level-force targets and their checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch must leave the block's clock and reset timing as the base has it.
The base's figures below are those of run B1, the layout of release 2.0.1.
Each target has a check that fails past it:

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - Clock-pin slew at TT within 2 ps of the base's 48.2 ps
     - sign-off goal on ``clock_slew_ps``, 46.2 to 50.2 ps
   * - Worst hold within 1 ps of the base's 17.3 ps
     - sign-off goal on ``hold_slack_ns``, 16.3 to 18.3 ps
   * - Worst latch hold at FF within 3 ps of the base's 23.6 ps
     - ``scripts/report_latch_hold.tcl`` with a least slack of 20.6 ps, in
       ``make level-force-clock-report``
   * - Slew at TT of every new or touched leaf, and of the net that feeds
       a new leaf buffer, within the base's worst leaf
     - ``scripts/compare_leaves.py``, in ``make level-force-clock-report``
   * - Each synchronizer's clock arrival within 1 ps of the base's at SS,
       TT and FF, and the synchronizers found on ``clk`` equal to the RTL's
     - ``scripts/compare_leaves.py``, in ``make level-force-clock-report``
   * - Every ``rst_n`` and ``tst_trst_n`` arc of the functional models, and
       every hold arc and ``tst_trst_n`` arc of the shift models, within
       1 ps of release 1.0.1's at every corner
     - ``scripts/compare_model_arcs.py``, ``make level-force-model-arcs``
   * - The shift models' ``rst_n`` setup arcs at every corner at most the
       shift period less the input delay of ``rst_n`` and the setup
       uncertainty (10,000 - 5,000 - 27 = 4,973 ps)
     - ``scripts/compare_model_arcs.py`` with the shift constraints, ``make
       level-force-model-arcs``
   * - Skew at each corner no larger than the base's
     - ``scripts/check_skew.tcl`` with the base's skew as its limit, ``make
       level-force-skew``

The shift models' setup arc of ``rst_n`` is not held to the base's. In scan
mode ``rst_n`` passes the bypass of ``u_rst_sync`` to every synchronous
reset and clock-gate enable, and the arc is the largest requirement over all
of those endpoints. The patch adds 15 synchronous resets and the enable of
``u_in.u_cg_arg`` to them, so the arc moves with any layout of the patch.
What you need at integration is that ``rst_n`` meets the shift period with
its input budget. The arc plus the 5 ns input delay of ``rst_n`` must
therefore stay within the 10 ns shift period less the setup uncertainty,
and the check reads all three from the shift constraints. The bound is
one-sided, because a smaller arc only leaves more of the period and is never
a hazard. In the functional models ``rst_n`` reaches only the first stage of
its synchronizer, and the shift models' hold arc is set by that same path,
ahead of the bypass. Neither depends on the patch's endpoints, so the 1 ps
band stays on them.

Power recovery (release 1.2)
----------------------------

Release 1.2 was a recovery stage on the routed database of release 1.1.2.
It gave smaller cells to logic with setup to spare and to hold buffers, and
removed repair buffers, to lower the power at the peak workload. It saved
0.53 mW of 1.1.2's 78.42 mW (*Power recovery runs*, P14). Release 1.2 is
withdrawn, because it changed the timing models of the hand-off with no
check, left the ``rst_n`` tree and the ports' logic free to change, used
cells below x1 that the flow bars, and held its goals on counts and on
setup by no check that could fail (*Reticulum-SCS design review*, RX1 to
RX3). Its stage and sign-off configuration are no longer built.

Release 1.1.2's layout is the hand-off layout. Release 1.1.3 is that layout
with corrections and scan test patterns.

Of the logic's 37.03 mW in release 1.1.2, 16.70 mW is the flip-flops'
internal power and 6.57 mW the clock tree and clock gates, and only
10.64 mW is open to sizing (*Power recovery runs*, section What limited the
recovery). A larger saving needs a change of the RTL or of the clock tree.

1.2 GHz speed grade (release 2.0)
---------------------------------

Release 2.0, ``scs_1200``, is a new implementation of release 1.1.4's
function (the base with the level force) with ``clk`` at 1.2 GHz (833.3 ps)
in func, capture and mbist. Shift stays at 100 MHz and ``tck`` at 50 MHz.
The port budgets stay in picoseconds (360 ps in, 445 ps out, 400 ps on the
response port). Its limits are the sign-off limits of ``scs_1200``. It keeps
the outline, pins and power grid of ``scs``, so the chip swaps it in without
a change of floorplan or power plan. Placement, macro placement and the
clock tree are its own; the floorplan script places the macros where the
base has them.

Plan from the records
~~~~~~~~~~~~~~~~~~~~~

The plan was written before the first run of the speed grade. Each path
class's slack at 833.3 ps is its recorded slack at 888.9 ps less 55.6 ps,
a full cycle. On a half-cycle path through the relaunch flip-flops, each
half loses 27.8 ps. Run D0 is release 1.1.4's routed layout (whole run W2)
timed with the placement's wire estimate by the placed-timing report. It
shows each stage's worst path with the level force in place. S3, S15, E1 and
E4 are runs of the run table.

.. list-table::
   :header-rows: 1
   :widths: 24 22 12 42

   * - Path class
     - At 888.9 ps (run)
     - At 833.3 ps
     - Fix, named before the first run
   * - Selection loop with the force select, S19 to S19
     - +52.5 ps (E1), +54.6 ps (E4)
     - -3.1, -1.0 ps
     - RZ1: the force leaves the loop; the loop without it had +96.3 ps
       (E1), so about +40.7 ps
   * - CORDIC, iteration 5 to 6 (S6 to S7)
     - +24.5 ps (S15), +24.1 ps (D0)
     - -31.1 ps
     - SLVT in the CORDICs, whose bar the speed grade lifts, with repair
       free to use SLVT; the share is measured (at most 32%)
   * - CORDIC, other iterations (S1 to S12)
     - +27.9 to +47.7 ps (D0)
     - -27.7 to -7.9 ps
     - as above
   * - Input register to CORDIC fold (S0 to S1)
     - +43.9 ps (D0)
     - -11.7 ps
     - SLVT and sizing by repair
   * - Capture register to BIST mismatch (S15 to S16)
     - +37.8 ps (D0)
     - -17.8 ps
     - SLVT and sizing by repair
   * - Weights to the score registers (``u_cfg`` to S16, 181 um)
     - +38.4 ps (D0)
     - -17.2 ps
     - buffering and SLVT by repair
   * - Score to argmin (S16 to S17)
     - +48.9 ps (S3), +54.1 ps (D0)
     - -6.7, -1.5 ps
     - SLVT and sizing by repair
   * - Argmin levels 3 and 4 (S17 to S18)
     - +73.3 ps (D0)
     - +17.7 ps, less the force select of RZ1
     - none planned; the report after placement decides
   * - Offset pick and phase add (S19 to S20, 110 to 117 um)
     - +26.4 ps (R12), +42.1 ps (R11), +49.6 ps (D0)
     - -29.2 to -6.0 ps
     - RZ2: the output stage moves beside the select
   * - ``s_data[63]`` to the input stage's clock-gate enable
     - +49.0 ps (S3)
     - -6.6 ps
     - RZ3: plain load enables
   * - Relaunch halves, S13 to S13.5 and S13.5 to S14
     - +183.8 and +160.1 ps (D0)
     - +156.0 and +132.3 ps
     - none
   * - BIST controls into the channels
     - +249.9 ps (D0)
     - +194.3 ps
     - none

Hold does not depend on the period and keeps the base's repair and margins.
The port paths were outside D0's 80 ps window, so they keep at least
+24 ps.

Each fix, and the five faults that a reading of the plan found (RZ1 to RZ5
in the design review):

RZ1, the loop. With the force on, S18 loads every T0(s) and T1(s) with the
forced pair, so that S19 stays two 16:1 selects of 4 bits. The argmins take
the force state's S17 copy, on the free clock as before, and S18's copy
goes. A force accepted at edge 0 is in the S17 copy from edge 17 and in
every S18 best from edge 18. S19 then chooses the sample accepted at edge
-1 without it and the one accepted at edge 1 with it, as in release 1.1.
The order of the force against samples in flight is as the section Level
force gives it. The prior pair is always a candidate (pair 0 after reset,
then a T(s) or the forced pair), so both selects give the forced pair. The
select before S18 adds one 2:1 select to S17 to S18, which had +17.7 ps at
833.3 ps before it.

RZ2, the output stage. Release 1.1.4 fences the output registers at the east
edge, 110 to 117 um from the select, so that wire takes most of S19 to S20.
The speed grade has no east fence. The output stage is placed as the select
is placed, in the column between the lanes. The 110 um to the pins then
lies on the output ports' paths, which have 833.3 - 445 = 388 ps for
clock-to-output and wire. No stage is added, because the latency of 20
cycles is in every vector of the bench. A floorplan change is enough, so
the RTL is not changed for RZ2.

RZ3, the input stage. The sample register and the packet argument
register load by a plain enable on the free clock, not through a clock
gate. No path from ``s_*`` ends at a clock-gate enable. The change adds a
2:1 select in front of 98 flip-flops and removes two clock gates.

RZ4, the power window. The window of ``scs`` is fixed in nanoseconds for
888.9 ps. The speed grade takes the same edges of the workload run, 5152 to
9223, at its own period: 4294 to 7685 ns.

RZ5, the drop-in. The sign-off configuration's ``[frozen]`` table keeps
``ports``, ``pins``, ``pin_order`` and ``outline`` against release 1.0.1's
routed layout, and the grid layers V7 to M9. The speed grade's LEF is
compared with release 1.1.4's for its footprint and every pin's layer and
shapes.

Settings by stage
~~~~~~~~~~~~~~~~~

The speed grade runs a copy of the flow with ``scs_1200/flow.patch``
applied, each change named there:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Setting
   * - Constraints
     - ``clk`` at 833.33 ps in func, capture and mbist; shift and the test
       port as for ``scs``
   * - Synthesis
     - the released script at 833.3 ps, RVT, LVT and SLVT
   * - Floorplan
     - starting utilization 51% to 56% of the fixed core (52.0% for
       ``scs``; the plan allows for sizing at the shorter period); no east
       fence, so the output stage shares the column of the select
   * - Placement, clock tree, routing, ECO
     - SLVT free to repair, none swapped out of the CORDICs
   * - Views and scan stitch
     - the speed grade's constraints

Targets and their checks
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - Setup and hold at every corner and mode at 833.3 ps, port budgets,
       clock slew and the rest of sign-off
     - ``signoff run signoff/scs_1200.toml``
   * - Outline, pins and grid of ``scs``
     - ``[frozen]`` against release 1.0.1's layout; the LEF against
       release 1.1.4's (``scripts/compare_abstract.py``)
   * - Starting utilization 51% to 56%
     - ``scripts/check_util.py`` at the floorplan
   * - SLVT at most 32% of cells
     - ``scripts/check_slvt.py --cordic-slvt``
   * - Skew at most 80 ps at SS, TT and FF
     - ``scripts/check_skew.tcl``
   * - 16 chains within two flip-flops, lockups, every chain flushed
     - ``scripts/check_scan.py`` and ``scripts/scan_flush.py`` on the final
       layout
   * - M7 reservation
     - ``scripts/check_m7.py`` on the GDS
   * - Test coverage of stuck-at faults at least 98%
     - the grading of release 1.1.4's pattern flow on the final netlist

The IDCODE is 0x305C5001 (version 3), so a test program tells the speed grade
from release 1.1.4 (0x205C5001), whose chains and patterns differ.
