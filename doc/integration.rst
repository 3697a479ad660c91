Integration notes
=================

Lesath-WSE is delivered as one hard block, ``wse_top``, 1.2 mm high, to sit
between the image signal processor to the north and the CPU subsystem to the
south. This page gives what chip integration needs beyond the ports and
registers of the Lesath-WSE interface page.

Views
-----

Chip integration takes each revision as a hard block. ``make handoff`` writes
the views of revision A into ``build/handoff/reva/`` from the routed database,
and those of revision B into ``build/handoff/revb/`` from the database of its
ECO stage, once that stage and its GDS have run. Both folders hold the same
25 files, and each lists them with their size and SHA-256 in its own
``MANIFEST.txt``. None of them is committed.

The figures on this page come from run 16, which built both revisions of
the 3,799 um layout from a clean clone of commit d62bc60 and wrote their
views with ``make handoff`` (*Run 16: the 3,351 um die with a tree stage
that meets its limits, and release 1.2*, section Sign-off). The layout is
that of releases 1.1 and 1.2.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``wse_top.gds``
     - Layout with the kit's cells and the SRAMs merged, pin shapes on the
       pin and drawing datatypes
   * - ``wse_top.lef``
     - Abstract, 3,799 x 1,200 um. The 238 signal pins, and ``VDD`` and
       ``VSS`` as the block's met5 straps (12 and 13 of them). Every layer
       up to met4 is blocked over the whole die, which covers the nine SRAMs.
       Nothing is blocked on met5, so that the SoC straps can land on ours.
   * - ``wse_top__ss_100C_1v60.lib``, ``wse_top__tt_025C_1v80.lib``,
       ``wse_top__ff_n40C_1v95.lib``
     - Timing models of the functional mode, one corner each
   * - ``wse_top.v``
     - Netlist without supply pins, taps, decaps and fill (109,135
       instances)
   * - ``wse_top.pg.v``
     - Netlist with supply pins and every physical cell, for LVS (268,787
       instances)
   * - ``wse_top.max.spef``, ``wse_top.nom.spef``, ``wse_top.min.spef``
     - Parasitics of the routed wires
   * - ``wse_top.func.sdc``, ``wse_top.shift.sdc``
     - Constraints of both modes as read on the routed layout at the
       typical corner
   * - ``timing/``
     - Setup and hold reports of both modes at the three corners, five worst
       paths per group, and ``summary.txt``

Corners
~~~~~~~

Every view of a corner comes from a session of its own, in which only that
corner's Liberty is loaded. With several corners loaded, a fast model takes
the slow clock-to-output and hides hold misses at the top. The SRAMs have a
typical view only, which the SDC derates by 10% each way.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Extraction rules
     - SPEF
     - Judged for
   * - ``ss_100C_1v60``
     - ss, 1.60 V, 100 C
     - max
     - ``wse_top.max.spef``
     - setup
   * - ``tt_025C_1v80``
     - tt, 1.80 V, 25 C
     - nom
     - ``wse_top.nom.spef``
     - clock slew
   * - ``ff_n40C_1v95``
     - ff, 1.95 V, -40 C
     - min
     - ``wse_top.min.spef``
     - hold

The three SPEF files describe the same wires. Each is extracted by OpenRCX
on the routed DEF with the PDK's rules of its corner (max, nom or min), as
the sign-off command extracts them. Over the 107,573 nets of revision A the
wires hold 1,387 pF at max, 1,259 pF at nom and 1,108 pF at min, that is 10%
above and 12% below nominal, and their summed resistance is 34% above
nominal at max and 25% below at min. The capacitance totals are those of
sign-off's own extraction in run 16. Revision B has 26 more nets with wires
(107,599), which add 0.6 pF at each corner.

Timing models
~~~~~~~~~~~~~

A model is written from the functional SDC without its ``set_driving_cell``
lines, so that the delays at the inputs come from the SoC's own drivers. Its
arcs include the clock tree, so clock-to-output runs from the ``clk`` pin,
and setup and hold of an input count against that pin. Exceptions that end
inside the block (the crossings between ``clk`` and ``pclk``) are not in the
model. The models cover the functional mode only, and scan shift is timed
in the reports below.

The stream figures below are read back from each model with ideal clocks,
0.1 ns input slew and 15 fF on the outputs. They are the worst over
``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` and ``m_axis_tready``
for setup and hold, and over ``m_axis_tdata``, ``m_axis_tvalid``,
``m_axis_tlast`` and ``s_axis_tready`` for clock-to-output.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, A / B (ns)
     - Hold, A / B (ns)
     - Clock-to-output, latest, A / B (ns)
     - Clock-to-output, earliest, A / B (ns)
   * - ``ss_100C_1v60``
     - 3.978 / 3.978
     - -1.112 / -1.112
     - 1.749 / 1.749
     - 1.763 / 1.763
   * - ``tt_025C_1v80``
     - 2.162 / 2.162
     - -0.565 / -0.565
     - 0.896 / 0.896
     - 0.915 / 0.915
   * - ``ff_n40C_1v95``
     - 1.294 / 1.294
     - -0.336 / -0.336
     - 0.577 / 0.577
     - 0.559 / 0.559

A negative hold means that an input may change before the ``clk`` edge at
the pin. With the 4.5 ns input budget of the west edge, for example, the
stream inputs keep 10 - 4.5 - 3.978 = 1.5 ns of setup at ss, before
the clock uncertainty of the SoC.

Note that the earliest clock-to-output reads above the latest at ss and
tt. With ideal clocks the timer takes the model's clock-tree arcs off the
output arcs, the early arc on the earliest path and the late arc on the
latest, and the late arc is the longer (4.19 to 5.41 ns at ss, against 3.67
to 4.26 ns early). A SoC that propagates its clock to the ``clk`` pin sees
the whole arcs, and the earliest below the latest.

SDC
~~~

The port budgets count from the mean clock arrival at the block's registers,
which the committed SDC works out on the layout. The hand-off SDC is written
after that, with each port delay referred to the clock pin of the register
nearest the mean, so it needs no script of ours. Each corner picks its own
register, and the typical one is handed off. The SoC should keep these
delays as they are and time its side against the budgets given under
Timing budgets below. In run 16 sign-off put the mean ``clk`` arrival at
4.006 ns at ss, 2.240 ns at tt and 1.490 ns at ff, and the mean ``pclk``
arrival at 0.805, 0.446 and 0.296 ns.

Timing reports
~~~~~~~~~~~~~~

The reports come from OpenSTA on the hand-off netlist and SPEF, with the
committed SDC of each mode. A driver without parasitics is allowed only on a
net without loads, and the summary counts them (2,376 in revision A and
2,350 in revision B, whose patch wires 26 of them). They are unused adder
outputs, tie cells, SRAM read ports and the unread address bits. No endpoint
fails in either mode at any corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup, A / B (ns)
     - Worst hold, A / B (ns)
   * - func
     - ``ss_100C_1v60``
     - 0.219 / 0.219
     - 0.330 / 0.330
   * - func
     - ``tt_025C_1v80``
     - 2.458 / 2.458
     - 0.178 / 0.178
   * - func
     - ``ff_n40C_1v95``
     - 3.158 / 3.158
     - 0.103 / 0.103
   * - shift
     - ``ss_100C_1v60``
     - 1.227 / 1.219
     - 0.522 / 0.522
   * - shift
     - ``tt_025C_1v80``
     - 5.225 / 5.220
     - 0.209 / 0.209
   * - shift
     - ``ff_n40C_1v95``
     - 6.900 / 6.897
     - 0.103 / 0.103

The views read a little more slack than sign-off's own timing of run 16,
which read functional setup at ss as +0.195 ns where the views read
+0.219 ns. Every other setup figure of the table is within 11 ps of
sign-off's, and every hold figure within 3 ps.
Sign-off of revision B read the same functional figures, and shift setup
at ss of 1.211 ns where the views read 1.219 ns.

Read-back checks
~~~~~~~~~~~~~~~~

``make handoff`` writes a manifest only when every view reads back:

- The abstract is read into OpenROAD. Its outline must match the die, its
  signal pins the netlist ports by name and direction, its supply pins the
  met5 straps of the layout, and an obstruction must cover each SRAM on met1
  to met4.
- Both netlists are linked in OpenROAD against the kit's LEF and slow
  Liberty. Every instance must have a Liberty cell, apart from taps, decaps
  and fill in ``wse_top.pg.v``, whose supply pins must all be on ``VDD`` or
  ``VSS``.
- Each timing model is read into OpenSTA and placed in a wrapper with every
  netlist port. It must have each port bit with the same direction, and
  setup, hold and clock-to-output arcs on the stream ports.
- The GDS must have ``wse_top`` as its only top cell, on the die.

``make handoff-fault`` breaks a copy of the revision A views in three ways
(the pin ``irq`` taken out of the abstract, renamed in the tt model, and one
cell of the netlist given an unknown master) and passes only when each check
fails on its own fault. In run 16 every view read back, and the fault run
passed on all three faults:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - Abstract
     - 3,799.0 x 1,200.0 um, 238 signal pins, 12 ``VDD`` and 13 ``VSS``
       straps, 9 SRAMs covered on met1 to met4
     - the same file as revision A's
   * - ``wse_top.v``
     - 109,135 instances linked
     - 109,135 instances linked
   * - ``wse_top.pg.v``
     - 268,787 instances linked
     - 268,787 instances linked
   * - Timing models
     - 238 pins at each corner
     - 238 pins at each corner
   * - GDS
     - ``wse_top`` only, 3,799.000 x 1,200.000 um
     - ``wse_top`` only, 3,799.000 x 1,200.000 um

What differs between revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B is a metal-only change of revision A, so the two blocks can be
swapped in the SoC with nothing else changed. Pins, outline and supply straps
are the same.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Label of a contested pixel
     - 0, as a watershed line
     - The label of its first labelled neighbor in scan order (NW, N, NE, W,
       E, SW, S, SE)
   * - ``STATUS[1]``
     - Reads 0
     - ``NO_MARKER``, set by a tile without a marker, cleared by writing 1
   * - ``IRQ_ENABLE[1]``
     - Reads 0, ignores writes
     - Read-write, resets to 0, and enables ``STATUS[1]`` onto ``irq``
   * - ``ID``
     - Same
     - Same

In run 16 the abstracts of the two revisions are the same file, byte for
byte. The timing views differ only where the ECO's new wires or the router's
moved neighbors touch a port's path. In the models the arcs of five
``scan_in`` bits move by up to 16 ps at ss (``scan_in[5]``), and those of
every other pin by at most 1.1 ps (``rst_n``), so the stream figures under
Timing models are the same for both. Inside the block, shift setup at ss
drops from 1.227 to 1.219 ns, and the functional figures do not change.

Rebuilding
~~~~~~~~~~

``make handoff`` rebuilds a revision's views when the hash of their inputs
changes (its database and GDS, the SDC, the SRAM views and the scripts
``flow/handoff_*.tcl``). It runs revision B only when
``build/revb/eco/wse_top.odb`` and ``build/revb/gds/wse_top.gds`` exist.
``make handoff-reva`` and ``make handoff-revb`` build one revision each, and
``make handoff-revb`` fails with a message naming the missing file. In run
16 revision A took 378 s at two threads (169 s for the abstract, netlists,
models and SPEF) and revision B 395 s.

Pins
----

The stream ports follow the data: ``s_axis_*`` and ``scan_in`` on the west
edge, ``m_axis_*`` and ``scan_out`` on the east edge. APB, ``irq``, both
clocks, both resets, ``test_mode`` and ``scan_en`` leave on the south edge
in the pin gap of the south macro row, between the table SRAMs of engines 0
and 1, about 250 um west of the middle of the block, so that the clock
enters next to the middle of its trunk. Side pins are on met3 (0.8 x 0.3 um,
at least 0.68 um apart) and south pins on met2 (0.14 x 0.485 um, at least
0.46 um apart). No pin is on the north edge.

The pin placer sets the pins at the floorplan, within the band between the
macro rows on the sides and within the pin gap on the south edge. It does
not keep the bits of a bus in order, and on the east edge the ``scan_out``
bits sit between data bits, so the SoC must take each bit's place from the
abstract. The table gives the spans in the abstract of run 16, measured at
the pin centers from the south-west corner of the die (y on the side edges,
x on the south edge).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Edge
     - Pins
     - Position (um)
   * - West, met3
     - ``scan_in[7:0]``
     - 457.98 to 462.74
   * -
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``
     - 528.70, 529.38, 543.66
   * -
     - ``s_axis_tdata[63:0]``
     - 611.66 to 742.22
   * - East, met3
     - ``m_axis_tlast``, ``m_axis_tready``, ``m_axis_tvalid``
     - 466.14, 466.82, 470.22
   * -
     - ``m_axis_tdata[63:0]``
     - 467.50 to 583.78 (32 bits) and 642.26 to 720.46 (32 bits)
   * -
     - ``scan_out[7:0]``
     - 562.02 to 585.82
   * - South, met2
     - ``apb_paddr[11:0]``
     - 1,624.49 to 1,654.85
   * -
     - ``apb_pwdata[31:0]``
     - 1,633.23 to 1,660.37
   * -
     - ``apb_prdata[31:0]``
     - 1,627.25 to 1,668.19
   * -
     - ``apb_psel``, ``apb_pready``, ``apb_pslverr``, ``apb_penable``,
       ``apb_pwrite``
     - 1,636.45, 1,640.13, 1,640.59, 1,641.05, 1,641.97
   * -
     - ``irq``, ``scan_en``, ``pclk``
     - 1,642.43, 1,642.89, 1,643.35
   * -
     - ``clk``, ``rst_n``, ``test_mode``, ``presetn``
     - 1,650.25, 1,650.71, 1,651.17, 1,654.39

Clocks and resets
-----------------

``clk`` (10 ns) and ``pclk`` (20 ns) are asynchronous to each other. Every
signal between them crosses through the block's own two-flop synchronizers,
so the SoC needs no clock relation. In scan shift both clocks run at 40 ns.
The clock trees are built inside the block; the SoC sees the insertion delay
in the block's timing views and should balance to the block's clock pins.

Both resets are asserted asynchronously and released through synchronizers
inside the block. Each must be held low for at least 200 ns with both clocks
running. ``test_mode`` must be 0 in functional operation and 1 for the whole
of scan test; it bypasses the reset synchronizers, so that a scan shift
never resets a domain from its own synchronizer.

Timing budgets
--------------

The block is timed with these budgets at its pins, against the mean clock
arrival at its registers. The SoC must meet the other side.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
   * - ``s_axis_*``
     - 4.5 ns in and out, of the 10 ns ``clk`` period
   * - ``m_axis_*``
     - 5.0 ns in and out
   * - ``apb_*``, ``irq``
     - 9 ns in and out, of the 20 ns ``pclk`` period
   * - ``scan_in``, ``scan_out``
     - a quarter of their clock's period in function, 10 ns in shift
   * - ``rst_n``, ``presetn``
     - asynchronous, bounded at one period of their clock

Ports are driven as by a ``sky130_fd_sc_hd__buf_2`` and loaded with 15 fF.

Power
-----

The block has one supply, nets ``VDD`` and ``VSS`` at 1.8 V, with its pins
on met5. Its met5 straps run east to west at the SoC's pitch of 108.8 um,
3.2 um wide, and are meant to lie under the SoC's own met5 straps, which
connect to them wherever they cross the block. Below them the grid has met4
straps at 54.28 um and met1 rails, and the met5 straps land on the SRAMs'
met4 supply pins.

The static drop is held to 3% per rail at the workload's power, with 7 mW
per 512x32 SRAM and 5 mW per 256x32 SRAM. Sign-off feeds each rail at both
ends of every met5 strap segment, the places where the SoC's grid is sure
to join them. This is pessimistic for an SoC grid that also feeds the
straps from above along their length. The inner straps run from x = 5.06
to 3,793.62 um. The straps next to the south and north edges are shorter,
so their feed points lie further in:

.. list-table::
   :header-rows: 1

   * - Net
     - Straps, y (um)
     - Feed points, x (um)
   * - ``VDD``
     - 11.90
     - 372.25 and 3,410.33
   * -
     - 114.24 to 1,093.44, ten straps 108.8 um apart
     - 6.66 and 3,792.02
   * -
     - 1,181.50
     - 453.67 and 3,356.05
   * - ``VSS``
     - 18.70
     - 372.25 and 3,410.33
   * -
     - 59.84 to 1,147.84, eleven straps 108.8 um apart
     - 6.66 and 3,792.02
   * -
     - 1,188.30
     - 453.67 and 3,356.05

The points are listed in both sign-off configurations (``[power]`` in
``signoff/wse_top.toml`` and ``signoff/wse_top_revb.toml``), 24 for
``VDD`` and 26 for ``VSS``. ``make feed-points`` prints the strap ends
from the power grid and compares both lists with them. In run 16 both
configurations had every point on a strap end and no strap end without a
point, and the fault run, with the lists of the 3,351 um die, failed as it
must (14 ``VDD`` and 15 ``VSS`` strap ends missing).

In run 16 sign-off fed the grid at these points and found a static drop of
1.93% on ``VDD`` (34.8 mV, near the middle of the block at 1,859.78,
709.92 um) and 1.60% on ``VSS`` (28.9 mV, at 1,904.63, 690.88 um) at
223.7 mW, the workload's power at the typical corner.
Revision B reads the same drop on both rails to within 0.001% in its own
sign-off run.

Scan
----

Every flip-flop is a scan flop on one of eight chains. Chain 0 holds the
``pclk`` flops and chains 1 to 7 the ``clk`` flops; no chain mixes the two
clocks. Clock gates open while ``scan_en`` is 1. The chains are stitched by
location after placement, so their lengths and order come from the flow's
report, not from the RTL. In run 16 chain 0 holds 92 flops and chains 1 to
7 hold 1,844 or 1,845 each, 13,003 in all, and the scan shift simulation
passed on every chain.

Revisions
---------

Revision A is closed with spare cell groups spread over the block, their
inputs tied. In run 16 there are 183 groups, 2.19% of the logic area, and no
logic cell is more than 110.8 um from one. Of these, 175 hold two inverters,
two NAND2, two NOR2, an XOR2, a MUX2, an AOI21 and two scan flops each.
Eight anchored groups, at the register file and at each engine's contested
and decide flops, hold four inverters, four NAND2, five NOR2, three MUX2,
two AOI21, an XOR2 and two scan flops. The four groups round the APB bridge
have one scan flop on each clock. Every one of the 366 spare flops sits on a
clock leaf that also clocks working flops. Revision B adds two changes in
metal only: a contested pixel takes the label of its first labelled neighbor
in scan order, and ``STATUS.NO_MARKER`` with its interrupt enable. Software
tells the revisions apart by writing 1 to ``IRQ_ENABLE[1]`` and reading it
back.

Tile rate
---------

Each engine floods one tile at a time, and the three engines work side by
side, so the block sustains three tiles in the time that one engine spends
on a tile. The table gives that time in the engine's own count (*Lesath-WSE
interface*, section Engine cycles) and the tile rate at 100 MHz. The
rates hold while the input stream keeps every engine fed and the output is
not held back, because cycles spent waiting on the outside are not in the
count.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 36

   * - Case
     - Cycles a tile
     - Tiles per second
     - Source
   * - Specification's limit
     - 4,600
     - 65,217
     - *Lesath-WSE specification*, section Cycle budget
   * - Slowest known tile (``slow_serpentine_marked``)
     - 5,278
     - 56,840
     - ``make cycles`` at commit a9f9b6c
   * - Bound for any legal tile
     - 117,941
     - 2,543
     - Derived in the *Lesath-WSE specification* (section Cycle budget), its premises
       checked by ``make cycles`` at commit a9f9b6c on the directed and
       the 772 searched tiles
   * - Bound without second pops (revision B)
     - 36,860
     - 8,138
     - As above

Six directed tiles take more than 4,600 cycles, so the limit is not met.
The rate at the slowest known tile is what the tiles found so far reach.
Only the rate at the bound holds for every legal tile, and it is rounded
down. The engine's count stops at 8,191 cycles, so ``CYCLES_LAST`` and
``CYCLES_MAX`` would read 8,191 for a tile near the bound.

The count also leaves out the cycles between two tiles of one engine. We
sent 12 and then 24 copies of ``slow_serpentine_marked`` back to back
through the bench's workload run (``+test=workload`` with ``+cases=`` set
to a folder that holds them, at commit a9f9b6c). The 12 extra tiles took
21,224 cycles, 5,306 a tile on each engine, so the gap is 28 cycles and the
block sustains 56,540 tiles per second on that tile. The rates at the
bound leave the gap out.
