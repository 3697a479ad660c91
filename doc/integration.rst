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
files, and each lists them with their size and SHA-256 in its own
``MANIFEST.txt``. None of them is committed.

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
     - Netlist without supply pins, taps, decaps and fill
   * - ``wse_top.pg.v``
     - Netlist with supply pins and every physical cell, for LVS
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
the sign-off command extracts them. Over the 118,356 nets of revision A the
wires hold 1,558 pF at max, 1,412 pF at nom and 1,235 pF at min, that is 10%
above and 13% below nominal, the same totals as the sign-off run's, and
their summed resistance is 34% above nominal at max and 25% below at min.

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
     - 3.987 / 3.984
     - -1.170 / -1.188
     - 1.734 / 1.716
     - 1.522 / 1.522
   * - ``tt_025C_1v80``
     - 2.240 / 2.240
     - -0.605 / -0.617
     - 0.884 / 0.872
     - 0.816 / 0.816
   * - ``ff_n40C_1v95``
     - 1.322 / 1.322
     - -0.355 / -0.362
     - 0.562 / 0.554
     - 0.506 / 0.506

A negative hold means that an input may change before the ``clk`` edge at
the pin. With the 4.5 ns input budget of the west edge, for example, the
stream inputs keep 10 - 4.5 - 3.987 = 1.5 ns of setup at ss, before
the clock uncertainty of the SoC.

SDC
~~~

The port budgets count from the mean clock arrival at the block's registers,
which the committed SDC works out on the layout. The hand-off SDC is written
after that, with each port delay referred to the clock pin of the register
nearest the mean, so it needs no script of ours. Each corner picks its own
register, and the typical one is handed off. The SoC should keep these
delays as they are and time its side against the budgets given under
Timing budgets below.

Timing reports
~~~~~~~~~~~~~~

The reports come from OpenSTA on the hand-off netlist and SPEF, with the
committed SDC of each mode. A driver without parasitics is allowed only on a
net without loads, and the summary counts them (1,947 in revision A and 1,920
in revision B, which uses some of the spare tie cells). They are unused adder
outputs, tie cells, SRAM read ports and the unread address bits.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup, A / B (ns)
     - Worst hold, A / B (ns)
   * - func
     - ``ss_100C_1v60``
     - 0.055 / 0.055
     - 0.365 / 0.365
   * - func
     - ``tt_025C_1v80``
     - 2.436 / 2.435
     - 0.170 / 0.170
   * - func
     - ``ff_n40C_1v95``
     - 3.202 / 3.202
     - 0.099 / 0.099
   * - shift
     - ``ss_100C_1v60``
     - 0.805 / 0.755
     - 0.547 / 0.547
   * - shift
     - ``tt_025C_1v80``
     - 4.896 / 4.868
     - 0.216 / 0.216
   * - shift
     - ``ff_n40C_1v95``
     - 6.665 / 6.650
     - 0.103 / 0.103

An earlier hand-off took its SPEF from the router's own extraction, which
read functional setup at ss as -0.093 ns on this layout (11 endpoints into
``u_engine2.u_bank1.u_macro``), where sign-off read +0.050 ns. With the
OpenRCX extraction the views read +0.055 ns, within 5 ps of sign-off.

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
fails on its own fault.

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

The timing views differ only where the ECO's new wires or the router's
moved neighbors touch a port's path. No stream figure of the models moves by
more than 18 ps (see the table above). Inside the block, shift setup at ss
drops from 0.805 to 0.755 ns and the functional figures do not change. The
views of the two revisions were not compared pin by pin in run 11.

Rebuilding
~~~~~~~~~~

``make handoff`` rebuilds a revision's views when the hash of their inputs
changes (its database and GDS, the SDC, the SRAM views and the scripts
``flow/handoff_*.tcl``). It runs revision B only when
``build/revb/eco/wse_top.odb`` and ``build/revb/gds/wse_top.gds`` exist.
``make handoff-reva`` and ``make handoff-revb`` build one revision each, and
``make handoff-revb`` fails with a message naming the missing file. A
revision takes about ten minutes at two threads.

Pins
----

The stream ports follow the data: ``s_axis_*`` and ``scan_in`` on the west
edge, ``m_axis_*`` and ``scan_out`` on the east edge. APB, ``irq``, both
clocks, both resets, ``test_mode`` and ``scan_en`` leave on the south edge
in the pin gap of the south macro row, near the middle of the block, so that
the clock enters next to the middle of its trunk. Side pins are on met3 and
south pins on met2. No pin is on the north edge.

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
per 512x32 SRAM and 5 mW per 256x32 SRAM. Sign-off feeds each rail at the
west and east ends of its met5 straps, the places where the SoC's grid is
sure to join them. This is pessimistic for an SoC grid that also feeds the
straps from above along their length.

Scan
----

Every flip-flop is a scan flop on one of eight chains. Chain 0 holds the
``pclk`` flops and chains 1 to 7 the ``clk`` flops; no chain mixes the two
clocks. Clock gates open while ``scan_en`` is 1. The chains are stitched by
location after placement, so their lengths and order come from the flow's
report, not from the RTL.

Revisions
---------

Revision A is closed with spare cell groups spread over the block (two
inverters, two NAND2, two NOR2, an XOR2, a MUX2, an AOI21 and two scan flops
each, inputs tied). The groups round the APB bridge have one scan flop on
each clock, and every spare flop sits on a clock leaf that also clocks working
flops. Revision B adds two changes in metal only: a contested
pixel takes the label of its first labelled neighbor in scan order, and
``STATUS.NO_MARKER`` with its interrupt enable. Software tells the
revisions apart by writing 1 to ``IRQ_ENABLE[1]`` and reading it back.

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
