Reticulum-SCS integration notes
===============================

Reticulum-SCS is one flat block, ``scs``, of 220.752 x 159.030 um. This
document gives what you need to place it in the chip: its views, pins and
port budgets, the M7 tracks that it leaves to the chip, its supply feed and
the power it draws, and its test access port and scan chains for the chip's
test team.
Positions are in um from the block's lower left corner, in the orientation
R0.

Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/views/``.
It runs after ``make final`` and takes about 40 s. Each corner's timing model
is written in a session of its own, with only that corner's Liberty loaded.

.. list-table:: Views
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``scs.gds``
     - The layout, a copy of the final stage's GDS.
   * - ``scs.lef``
     - Abstract: size, signal pins, supply pins and blockages.
   * - ``scs_SS.lib``, ``scs_TT.lib``, ``scs_FF.lib``
     - Timing model, one cell ``scs`` a corner, from the functional
       constraints.
   * - ``scs.v``
     - Netlist, without fillers and decaps.
   * - ``scs_SS.spef``, ``scs_TT.spef``, ``scs_FF.spef``
     - Parasitics of the routed wires.
   * - ``scs_func.sdc``, ``scs_shift.sdc``, ``scs_capture.sdc``,
       ``scs_mbist.sdc``
     - The constraints of each mode as the block was signed off, written
       from the routed layout.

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
The SRAMs have a typical view only, which serves every corner under a 10%
derate. Every figure of the models that passes an SRAM is therefore an
estimate.

Using the timing model
~~~~~~~~~~~~~~~~~~~~~~

The model's setup and hold arcs carry the block's 5% OCV. Its
clock-to-output arcs do not. Set the specification's 5% cell derate at the
chip, which then applies to those arcs and leaves the check arcs alone.

The model was written with no driving cell on ``clk``. Your own clock driver
counts at the chip.

The model carries the block's clock insertion delay from the ``clk`` pin to
its registers and SRAMs. At 0 ps input slew on ``clk`` (rising edge) it is:

.. list-table:: Clock insertion delay in the models
   :header-rows: 1

   * - Corner
     - Min, ps
     - Max, ps
   * - SS
     - 218.5
     - 260.7
   * - TT
     - 167.2
     - 199.5
   * - FF
     - 136.1
     - 166.8

The hold arcs of the inputs include this delay. Your clock tree must give the
registers that drive the block's inputs about the same insertion delay as
the block's own registers. With an ideal chip clock and no such balance, the
check below fails hold into ``s_valid`` by 65.5 ps at SS, 76.2 ps at TT and
81.3 ps at FF.

Check of the views
~~~~~~~~~~~~~~~~~~

``make views-check`` reads the abstract and each model back in a fresh
session, under a small top that instantiates ``scs``, drives ``s_valid``
from a flip-flop and captures ``o_valid`` in another. It also times the
final database flat at SS and compares every port with the SS model. Both
sides use the constraints of the functional mode with port delays against
the ``clk`` edge, 4 fF on each output and the 5% derate.

.. list-table:: SS model against flat timing, every ``s_``, ``o_`` and ``r_`` port
   :header-rows: 1

   * - Arc
     - Largest difference, ps
     - Port
   * - input setup
     - +0.1
     - ``s_data[35]``
   * - input hold
     - -0.1
     - ``s_data[61]``
   * - output, late
     - +0.9
     - ``o_phase_a[19]``
   * - output, early
     - -0.3
     - ``o_level_a[0]``

A positive difference means that the model is later than the flat timing.
Without the chip's 5% derate the outputs came out 18 to 25 ps early on the
late side and late on the early side. These figures are from the complete
layout run in ``build/pnr-full``.

.. list-table:: Register paths through the block under the check's top
   :header-rows: 1

   * - Corner
     - Into the block, setup slack, ps
     - Out of the block, setup slack, ps
     - Out of the block, hold slack, ps
     - ``clk`` to ``o_valid``, late, ps
   * - SS
     - 697.4
     - 371.1
     - 378.9
     - 460.8
   * - TT
     - 775.6
     - 513.2
     - 269.2
     - 327.8
   * - FF
     - 817.4
     - 594.1
     - 203.9
     - 252.9

For flat timing at the chip, read ``scs.v`` and each corner's SPEF with
``read_spef -path`` for the instance. The SDC views name an internal
register's clock pin as the reference of the port delays (the mean clock
arrival at the block's registers), so they serve flat timing only.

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
0.032 um spacing, so your wire on the track keeps its spacing. The check of
the views found all 1,150 tracks open, and the final stage's M7 check found
no M7 shape of the GDS on a reserved track, with the die taken from the
DEF's DIEAREA.

Place the block in R0 or MX, with its origin on a multiple of 0.064 um in x
from the chip's M7 track origin, so that the reserved tracks fall on the
chip's tracks. Mirrored about the y axis (MY or R180), the tracks fall off
the grid.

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
* the grid centred on the block: columns at x = 9.188, 59.188, 109.188,
  159.188 and 209.188, rows at y = 28.570, 78.570 and 128.570, so that every
  pad lies inside the block;
* ``VDD`` and ``VSS`` alternating in a checkerboard, with ``VDD`` at the
  south-west bump.

.. list-table:: Bump map
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 9.188
     - 59.188
     - 109.188
     - 159.188
     - 209.188
   * - 128.570
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 78.570
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 28.570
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

Power was measured by sign-off's power check (``--only power,ir``) on the
routed layout, with the activity of the testbench's workload run simulated on
the final netlist. The workload is the peak one: a full-scale 400 MHz
multicarrier signal, a zero switching penalty and every map read each cycle.
The activity is taken over the run's throughput window (4,580 to 8,198 ns,
3,618 ns), where the pipeline streams two samples a cycle. The configuration
load before it draws less: over the whole run, an earlier routed layout read
62.5 mW. Figures are at the typical corner (0.70 V, 25 C), at 1.125 GHz, and
count 2.0 mW more than Liberty for each SRAM, so that each counts 5 mW as the
requirements ask.

.. list-table:: Power at the workload
   :header-rows: 1
   :widths: 40 20

   * - Part
     - mW
   * - Internal
     - 46.38
   * - Switching
     - 14.64
   * - Leakage
     - 1.05
   * - Added for the SRAMs (8 x 2.0)
     - 16.00
   * - Total
     - 78.07
   * - of which clock network
     - 7.03
   * - of which flip-flops and latches
     - 19.72
   * - of which combinational logic
     - 9.85
   * - of which SRAMs
     - 41.47

The total is 2.39 W/mm2 over the core of 214.056 x 152.820 um. The plan had
estimated about 106 mW. The difference is in the logic: the SRAMs come to
41.5 mW against 40 mW planned.

.. list-table:: Power of each SRAM
   :header-rows: 1
   :widths: 40 15 15 15

   * - Instance
     - Liberty, mW
     - Counted, mW
     - Plan, mW
   * - ``u_maps.g_chan[0].u_ram.u_mem``
     - 3.188
     - 5.188
     - 5.0
   * - ``u_maps.g_chan[1].u_ram.u_mem``
     - 3.190
     - 5.190
     - 5.0
   * - ``u_maps.g_chan[2].u_ram.u_mem``
     - 3.184
     - 5.184
     - 5.0
   * - ``u_maps.g_chan[3].u_ram.u_mem``
     - 3.176
     - 5.176
     - 5.0
   * - ``u_maps.g_chan[4].u_ram.u_mem``
     - 3.180
     - 5.180
     - 5.0
   * - ``u_maps.g_chan[5].u_ram.u_mem``
     - 3.182
     - 5.182
     - 5.0
   * - ``u_maps.g_chan[6].u_ram.u_mem``
     - 3.184
     - 5.184
     - 5.0
   * - ``u_maps.g_chan[7].u_ram.u_mem``
     - 3.187
     - 5.187
     - 5.0

Of each SRAM's Liberty power, 3.026 mW is internal (clock and access
energy), 0.021 to 0.035 mW is the switching of its pins and 0.129 mW is
leakage. Each counts 3.5 to 3.8% more than the 5 mW plan. The SRAM views are
abstract, so these figures and the drop below are estimates.

Static IR drop
~~~~~~~~~~~~~~

The drop was judged by sign-off's ir check at the power above, with the
supplies held ideal at the feed points. The specification's limit is 3% of
the supply at 1.25 times the peak workload's power. Static drop is linear in
the current, so this is 2.4% at the workload's power.

.. list-table:: Static IR drop at the workload's power
   :header-rows: 1
   :widths: 10 12 12 12 12 42

   * - Net
     - Drop, mV
     - Drop, %
     - Drop at 1.25 x, %
     - Limit, %
     - Worst place
   * - ``VDD``
     - 8.73
     - 1.25
     - 1.56
     - 2.4
     - (69.1, 139.1), clock branch buffer in the channel of the second SRAM
       pair
   * - ``VSS``
     - 8.11
     - 1.16
     - 1.45
     - 2.4
     - (145.2, 62.6), clock leaf buffer in the logic below the SRAMs

Cell pins under a bump see about 1.6 mV on either net; that is the drop down
the via stacks and rails. The median pin sees 4.7 mV on ``VDD`` and 3.4 mV on
``VSS``. The largest drop is in the 15 um channels between the SRAMs of a
pair, where the rows are short and the flip-flops at the SRAM pins are dense.
The SRAM supply pins see at most 6.3 mV on ``VDD`` and 4.8 mV on ``VSS``.

These figures are the block's own. The drop of the chip's package, bumps and
redistribution comes on top of them, so the chip must share out the 3% with
the block's 1.56% (at 1.25 times) in mind.

Test access port
----------------

The block has an IEEE 1149.1 test access port with a 4-bit instruction
register, for daisy-chaining into the chip's. It has no boundary register:
the chip's boundary register serves the block's pins, so EXTEST and
SAMPLE/PRELOAD select the bypass register. Capture-IR loads 0001, and IDCODE
is selected after Test-Logic-Reset. Every register shifts from TDI towards
TDO, least significant bit first.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length, bits
   * - 0000
     - EXTEST
     - bypass
     - 1
   * - 0001
     - IDCODE
     - device identification
     - 32
   * - 0010
     - SAMPLE/PRELOAD
     - bypass
     - 1
   * - 1000
     - MBIST_START
     - bypass
     - 1
   * - 1001
     - MBIST_STATUS
     - BIST status
     - 9
   * - 1111 and all others
     - BYPASS
     - bypass
     - 1

The identification register captures 0x105C5001: version 1, part number
0x05C5, manufacturer code 0 (set at chip integration by a parameter of the
design) and bit 0 set. The bypass register captures 0.

The BIST status register captures {fail[7:0], done}, so done is the first
bit out. Done is the core's BIST done flag after a two-stage synchronizer on
``tst_tck``. Each fail bit belongs to one SRAM, macro m = 4 lane + bank
(instance ``u_maps.g_chan[m].u_ram.u_mem``), and is masked by that done.

Memory BIST procedure
~~~~~~~~~~~~~~~~~~~~~

Run the test in the memory BIST mode: ``clk`` at 1.125 GHz, ``rst_n`` high,
``tst_scan_mode`` and ``tst_scan_en`` low.

1. Load MBIST_START (1000). The run starts once Update-IR makes it the
   current instruction and the level has passed the core's two-stage
   synchronizer.
2. Wait in Run-Test/Idle. A run holds the core busy for exactly 20,509
   ``clk`` cycles (18.23 us): 24 cycles of pipeline drain, 20,480 March C-
   operations (eight data backgrounds on all eight SRAMs in parallel) and 5
   to flush the last compare. 1,000 TCK cycles (20 us at 50 MHz) cover the
   run and the synchronizers.
3. Load MBIST_STATUS (1001) and shift its 9 bits out. The run passed if done
   is 1 and every fail bit is 0.
4. To start another run, make another instruction current first.

A run overwrites every SRAM word and the staging row. The maps must be
loaded again afterwards, and the status word's MAPS_INVALID bit stays set
until the first commit. A test reset alone does not stop a run. The
interface document (*Reticulum-SCS interface*, sections Test access port and
Memory BIST) gives the algorithm and the data backgrounds.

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

.. list-table:: TCK-to-TDO delay
   :header-rows: 1
   :widths: 25 15 15 15 15

   * - Corner
     - ``tst_tdo`` min, ps
     - ``tst_tdo`` max, ps
     - ``tst_tdo_en`` min, ps
     - ``tst_tdo_en`` max, ps
   * - SS, 0.63 V, 100 C
     - 200.3
     - 237.2
     - 205.2
     - 244.1
   * - FF, 0.77 V, 0 C
     - 100.8
     - 117.2
     - 102.8
     - 119.7

Of the SS maximum on ``tst_tdo``, 90 ps is the ``tst_tck`` input and tree,
85 ps the flip-flop's clock-to-output and 62 ps the inverter and the port
buffer.

If you retime TDO in the chip, the budget above holds and the block uses at
most 0.25 ns of it. If you chain the block's TDO directly into the next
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
     - 1, or moved only between clock pulses
   * - ``tst_si``, ``tst_so``
     - 5 ns budget against ``clk``

For at-speed capture, keep ``tst_scan_mode`` at 1, set ``tst_scan_en`` to 0
and pulse ``clk`` at 1.125 GHz. ``tst_so`` is low while ``tst_scan_en`` is
low, and the SRAMs are not enabled while ``tst_scan_en`` is high.

The scan flip-flops have only an inverted output, so the data inverts at
every flip-flop: each holds the complement of the one before it. A bit that
enters a chain leaves it inverted once for each flip-flop of the chain.

A ``DLLx1`` lockup latch on ``clk``, transparent while ``clk`` is low, sits
wherever a chain changes clock-tree branch or clock edge. At a change of
branch it adds no shift cycle. Each chain also passes 69 flip-flops on the
falling edge of ``clk`` (the SRAM input relaunch registers). The latch at the
entry of that group adds one cycle, so the group counts one cycle a
flip-flop.

.. list-table:: Chains of the final layout of commit 7ef665c (whole sign-off run S3)
   :header-rows: 1

   * - Chains
     - Flip-flops
     - Shift cycles
     - Lockup latches
   * - 0 to 6, 10 to 13
     - 701
     - 701
     - 3
   * - 7, 8
     - 701
     - 701
     - 7
   * - 9
     - 701
     - 701
     - 24
   * - 14
     - 701
     - 701
     - 4
   * - 15
     - 700
     - 700
     - 4

The chains hold 11,215 flip-flops and 79 lockup latches. Their lengths differ
by one cycle. Chain 9 crosses the most clock-gate branches, since it takes
the middle gap between the lanes.

Chain order
~~~~~~~~~~~

The chains are ordered by placement, so their order belongs to one layout.
The stitch stage (``make stitch``) writes it to ``build/pnr/scan_chains.txt``.
Always take the file of the same run as the GDS. One line describes one
element of a chain, from ``tst_si`` to ``tst_so``:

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
     - the floorplan region that the element lies in; for a lockup latch this
       is also its clock-tree branch

To regenerate it, run the layout again to ``make stitch``. ``make
scan-check`` then checks every chain's connection, the lockups and the length
balance on the stitched layout, and ``make scan-flush`` shifts a pattern
through every chain of the stitched netlist in simulation. ``make
scan-final`` does both on the final layout and netlist, where the check
follows each cell's clock to the branch buffer it hangs on.
