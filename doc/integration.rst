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

The figures on this page come from run 18 (build 28), the 3,351 x 1,200 um
layout of revision A and revision B's ECO on it, whose views were written by
``make handoff``. Sign-off's figures are those of run 18 on the same
layout, rebuilt from a clean clone of commit 9058a8f.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``wse_top.gds``
     - Layout with the kit's cells and the SRAMs merged, pin shapes on the
       pin and drawing datatypes
   * - ``wse_top.lef``
     - Abstract, 3,351 x 1,200 um. The 238 signal pins, and ``VDD`` and
       ``VSS`` as the block's met5 straps (15 and 16 segments). Every layer
       up to met4 is blocked over the whole die, which covers the nine SRAMs.
       Nothing is blocked on met5, so that the SoC straps can land on ours.
   * - ``wse_top__ss_100C_1v60.lib``, ``wse_top__tt_025C_1v80.lib``,
       ``wse_top__ff_n40C_1v95.lib``
     - Timing models of the functional mode, one corner each
   * - ``wse_top.v``
     - Netlist without supply pins, taps, decaps and fill (108,743
       instances)
   * - ``wse_top.pg.v``
     - Netlist with supply pins and every physical cell, for LVS (200,646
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
the sign-off command extracts them. In run 18 (build 28) the hand-off SPEF
of revision A holds 107,177 nets, whose wires hold 1,224 pF at max, 1,109 pF
at nom and 970 pF at min, that is 10% above and 12.5% below nominal. Their
summed resistance is 14% above nominal at max and 10% below at min.
Revision B has 27 more nets with wires (107,204), which add 1.2 to 1.5 pF.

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
     - 3.909 / 3.909
     - -1.258 / -1.258
     - 2.271 / 2.271
     - 1.678 / 1.678
   * - ``tt_025C_1v80``
     - 1.930 / 1.930
     - -0.619 / -0.619
     - 1.036 / 1.036
     - 0.846 / 0.846
   * - ``ff_n40C_1v95``
     - 1.226 / 1.226
     - -0.377 / -0.377
     - 0.683 / 0.683
     - 0.527 / 0.527

A negative hold means that an input may change before the ``clk`` edge at
the pin. With the 4.5 ns input budget of the west edge, for example, the
stream inputs keep 10 - 4.5 - 3.909 = 1.6 ns of setup at ss, before
the clock uncertainty of the SoC.

With ideal clocks the timer takes the model's clock-tree arcs off the
output arcs, the early arc on the earliest path and the late arc on the
latest. A SoC that propagates its clock to the ``clk`` pin sees the whole
arcs.

SDC
~~~

The port budgets count from the mean clock arrival at the block's registers,
which the committed SDC works out on the layout. The hand-off SDC is written
after that, with each port delay referred to the clock pin of the register
nearest the mean, so it needs no script of ours. Each corner picks its own
register, and the typical one is handed off. The SoC should keep these
delays as they are and time its side against the budgets given under
Timing budgets below. The mean arrivals of run 18 (build 28) are given
under Clocks and resets. Revision B's SDC refers the ``clk`` ports to
another register near the same mean.

Timing reports
~~~~~~~~~~~~~~

The reports come from OpenSTA on the hand-off netlist and SPEF, with the
committed SDC of each mode. A driver without parasitics is allowed only on a
net without loads, and the summary counts them (2,454 in revision A and
2,427 in revision B, whose patch wires 27 of them). They are unused adder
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
     - 0.527 / 0.527
     - 0.396 / 0.396
   * - func
     - ``tt_025C_1v80``
     - 2.739 / 2.739
     - 0.194 / 0.194
   * - func
     - ``ff_n40C_1v95``
     - 3.311 / 3.311
     - 0.095 / 0.095
   * - shift
     - ``ss_100C_1v60``
     - 1.294 / 1.293
     - 0.474 / 0.474
   * - shift
     - ``tt_025C_1v80``
     - 5.247 / 5.247
     - 0.197 / 0.197
   * - shift
     - ``ff_n40C_1v95``
     - 6.904 / 6.904
     - 0.095 / 0.095

Sign-off read revision A at +0.527 ns of setup at ss (+1.294 ns in shift
mode) and +0.095 ns of hold at ff in both modes, as the views do. The final stage's own timing of revision A reads the
same functional setup at ss (0.527 ns), hold at ff of 0.096 ns where the
views read 0.095 ns, and shift setup at ss of 1.292 ns where the views read
1.294 ns.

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
fails on its own fault. In run 18 (build 28) every view of both revisions
read back, and the fault run passed on all three faults:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - Abstract
     - 3,351.0 x 1,200.0 um, 238 signal pins, 15 ``VDD`` and 16 ``VSS``
       straps, 9 SRAMs covered on met1 to met4
     - the same file as revision A's
   * - ``wse_top.v``
     - 108,743 instances linked
     - 108,743 instances linked
   * - ``wse_top.pg.v``
     - 200,646 instances linked
     - 200,646 instances linked
   * - Timing models
     - 238 pins at each corner
     - 238 pins at each corner
   * - GDS
     - ``wse_top`` only, 3,351.000 x 1,200.000 um
     - ``wse_top`` only, 3,351.000 x 1,200.000 um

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

In run 18 (build 28) the abstracts of the two revisions are the same file,
byte for byte. The timing views differ only where the ECO's new wires or the
router's moved neighbors touch a port's path. In the models at ss the arcs
of ``s_axis_tlast`` move by up to 28 ps and those of ``apb_pwdata[28]`` by
9 ps, and those of every other pin by at most 6.3 ps (``scan_in[0]``), so
the stream figures under Timing models are the same for both. Inside the
block, shift setup at ss drops from 1.294 to 1.293 ns, and the functional
figures do not change.

Rebuilding
~~~~~~~~~~

``make handoff`` rebuilds a revision's views when the hash of their inputs
changes (its database and GDS, the SDC, the SRAM views and the scripts
``flow/handoff_*.tcl``). It runs revision B only when
``build/revb/eco/wse_top.odb`` and ``build/revb/gds/wse_top.gds`` exist.
``make handoff-reva`` and ``make handoff-revb`` build one revision each, and
``make handoff-revb`` fails with a message naming the missing file. In run
18 (build 28), with ``HANDOFF_THREADS=3``, revision A took 356 s (162 s for
the abstract, netlists, models and SPEF) and revision B 374 s (163 s), and
``make handoff-fault`` took 3 s.

Pins
----

The stream ports follow the data: ``s_axis_*`` and ``scan_in`` on the west
edge (75 pins), ``m_axis_*`` and ``scan_out`` on the east edge (75 pins).
APB, ``irq``, both clocks, both resets, ``test_mode`` and ``scan_en`` leave
on the south edge (88 pins) in the pin gap of the south macro row, between
the table SRAMs of engines 1 and 2, about 240 um east of the middle of the
block. Side pins are on met3 (0.8 x 0.3 um, at least 0.68 um apart) and
south pins on met2 (0.14 x 0.485 um, at least 0.46 um apart). No pin is on
the north edge.

The pin placer sets the pins at the floorplan, within the band between the
macro rows on the sides and within the pin gap on the south edge. It does
not keep the bits of a bus in order, and on the west edge the ``scan_in``
bits sit on both sides of the data bits, so the SoC must take each bit's
place from the abstract. The table gives the spans in the abstract of run 18
(build 28), the same for both revisions, measured at the pin centers from
the south-west corner of the die (y on the side edges, x on the south
edge).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Edge
     - Pins
     - Position (um)
   * - West, met3
     - ``s_axis_tlast``
     - 457.98
   * -
     - ``scan_in[7:0]``
     - 458.66 to 461.38 (5 bits) and 738.82 to 742.22 (3 bits)
   * -
     - ``s_axis_tvalid``, ``s_axis_tready``
     - 466.14, 468.86
   * -
     - ``s_axis_tdata[63:0]``
     - 493.34 to 725.90
   * - East, met3
     - ``scan_out[7:0]``
     - 532.78 to 574.94
   * -
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - 697.34, 698.02, 698.70
   * -
     - ``m_axis_tdata[63:0]``
     - 699.38 to 742.22
   * - South, met2
     - ``apb_paddr[11:0]``
     - 1,906.01 to 1,917.51
   * -
     - ``apb_pwdata[31:0]``
     - 1,911.99 to 1,939.13
   * -
     - ``apb_prdata[31:0]``
     - 1,910.61 to 1,949.71
   * -
     - ``apb_pwrite``, ``apb_pslverr``, ``apb_psel``, ``apb_pready``,
       ``apb_penable``
     - 1,914.75, 1,921.19, 1,923.03, 1,923.49, 1,924.41
   * -
     - ``irq``, ``scan_en``, ``clk``, ``pclk``
     - 1,915.21, 1,916.13, 1,916.59, 1,924.87
   * -
     - ``presetn``, ``rst_n``, ``test_mode``
     - 1,928.55, 1,929.01, 1,929.47

Clocks and resets
-----------------

``clk`` (10 ns) and ``pclk`` (20 ns) are asynchronous to each other. Every
signal between them crosses through the block's own two-flop synchronizers,
so the SoC needs no clock relation. In scan shift both clocks run at 40 ns.
The clock trees are built inside the block. The SoC sees their insertion
delay in the block's timing views and should balance to the block's clock
pins.

The table gives the insertion delay from each clock pin to the registers'
clock pins, earliest to latest, and the skew between them, on the hand-off
netlist and SPEF of run 18 (build 28) at each corner. They are read without
the SDC's on-chip derates, which widen the spread as the timing reports see
it (``clk`` skew at ss reads 1.078 ns with them). The mean is the arrival
that the committed SDC works out and the port budgets count from (see SDC).
Revision B reads the same figures to within 1 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` delay (ns)
     - ``clk`` skew (ns)
     - ``clk`` mean (ns)
     - ``pclk`` delay (ns)
     - ``pclk`` skew (ns)
     - ``pclk`` mean (ns)
   * - ``ss_100C_1v60``
     - 4.470 to 5.071
     - 0.601
     - 4.832
     - 1.146 to 1.194
     - 0.048
     - 1.172
   * - ``tt_025C_1v80``
     - 2.498 to 2.819
     - 0.321
     - 2.693
     - 0.645 to 0.672
     - 0.028
     - 0.657
   * - ``ff_n40C_1v95``
     - 1.645 to 1.838
     - 0.193
     - 1.761
     - 0.429 to 0.447
     - 0.018
     - 0.437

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
straps from above along their length. In run 18 (build 28) the inner
straps run from x = 5.06 to 3,345.58 um. The straps next to the south and
north edges are cut into segments, the south one at the pin gap and the
north one twice, so they have more ends:

.. list-table::
   :header-rows: 1

   * - Net
     - Straps, y (um)
     - Feed points, x (um)
   * - ``VDD``
     - 11.90
     - 6.66, 1,754.79, 2,109.21 and 3,343.98
   * -
     - 114.24 to 1,093.44, ten straps 108.8 um apart
     - 6.66 and 3,343.98
   * -
     - 1,181.50
     - 6.66, 723.47, 942.19, 2,406.15, 2,624.87 and 3,343.98
   * - ``VSS``
     - 18.70
     - 6.66, 1,754.79, 2,109.21 and 3,343.98
   * -
     - 59.84 to 1,147.84, eleven straps 108.8 um apart
     - 6.66 and 3,343.98
   * -
     - 1,188.30
     - 6.66, 723.47, 942.19, 2,406.15, 2,624.87 and 3,343.98

The points are listed in both sign-off configurations (``[power]`` in
``signoff/wse_top.toml`` and ``signoff/wse_top_revb.toml``), 30 for
``VDD`` and 32 for ``VSS``. ``make feed-points`` takes the strap ends from
the power grid stage's database (``build/pdn/wse_top.odb``) and compares
both lists with them. In run 18 (build 28) both configurations had every
point on a strap end and no strap end without a point, and the fault run,
with the lists of the 3,799 um die, failed as it must (20 ``VDD`` and 21
``VSS`` strap ends missing).

Sign-off's static drop in run 18 is 1.13% on ``VDD`` (20.3 mV) and 1.13%
on ``VSS`` (20.2 mV) at 218.3 mW, with these feed points.

Scan
----

Every flip-flop is a scan flop on one of eight chains. Chain 0 holds the
``pclk`` flops and chains 1 to 7 the ``clk`` flops; no chain mixes the two
clocks. Clock gates open while ``scan_en`` is 1. The chains are stitched by
location after placement, so their lengths and order come from the flow's
report, not from the RTL. In run 18 (build 28) chain 0 holds 104 flops
and chains 1 to 7 hold 1,851 or 1,852 each, 13,067 in all. The scan shift
simulation (``make scan-sim``) passed every chain in run 18, and its fault
run failed on a broken chain as it must.

Revisions
---------

Revision A is closed with spare cell groups spread over the block, their
inputs tied. In run 18 (build 28) there are 188 groups, 2.23% of the cell
area expected after routing, and no cell is more than 112.0 um from one at
placement. Of these, 176 hold two inverters, two NAND2, two NOR2, an XOR2, a
MUX2, an AOI21 and two scan flops each, and three hold the same with one of
the flops an sdfxtp_2. Nine anchored groups, three at the register file and
one at each engine's contested and decide flops, hold six inverters (two of
them inv_4), four NAND2, five NOR2, three MUX2, two AOI21, an XOR2 and two
scan flops. Sixteen groups have one of their flops on ``pclk``. Of the 376
spare flops, 137 sit on free-running ``clk`` leaves and 16 on ``pclk``
leaves. ``make spares`` passed in run 18: 2.26% of the routed logic area, no
cell beyond 150 um, every spare flop on a clock leaf and a scan chain.

Revision B adds two changes in metal only: a contested pixel takes the label
of its first labelled neighbor in scan order, and ``STATUS.NO_MARKER`` with
its interrupt enable. Software tells the revisions apart by writing 1 to
``IRQ_ENABLE[1]`` and reading it back.

Tile rate
---------

Each engine floods one tile at a time, and the three engines work side by
side, so the block sustains three tiles in the time that one engine holds a
tile. That time is the engine's count (*Lesath-WSE interface*, section
Engine cycles) plus a gap that the count leaves out, even with both streams
always free. On most tiles the gap is 103 cycles: 78 load cycles in which
the dispatcher's row buffer has no pixel pair ready for the engine, 7 to 11
unload cycles in which the collector gives it no room, and the change from
one tile to the next. Where pairs of markers at two levels fill the load,
the load's own stalls hide the row buffer's refill and the gap is 28
cycles. The table gives the rate at 100 MHz from the count plus the gap,
rounded down.

.. list-table::
   :header-rows: 1
   :widths: 34 12 8 14 32

   * - Case
     - Count
     - Gap
     - Tiles per second
     - Source
   * - Specification's limit
     - 4,600
     - 103
     - 63,789
     - *Lesath-WSE specification*, section Cycle budget
   * - Blob tile, four basins with a marker each
     - 4,198
     - 103
     - 69,751
     - Workload run, commit 855d904
   * - ``slow_serpentine_marked``
     - 5,278
     - 28
     - 56,539
     - Workload run, commit a9f9b6c
   * - Slowest known tile
     - 6,689
     - 28
     - 44,662
     - Workload run, commit 855d904
   * - Bound for any legal tile
     - 117,941
     - 103
     - 2,541
     - Derived in the *Lesath-WSE specification* (section Cycle budget), its premises
       checked by ``make cycles`` at commit a9f9b6c on the directed and
       the 772 searched tiles
   * - Bound without second pops (revision B)
     - 36,860
     - 103
     - 8,116
     - As above

The slowest known tile is described in the specification's section Cycle
budget. Each workload figure comes from the bench's workload run
(``+test=workload`` with ``+cases=`` set to a folder that holds 12 and then
24 copies of the tile, both streams always free). The 12 extra tiles took
four times the count plus the gap on each engine: 17,204 cycles for the blob
tile, 21,224 for ``slow_serpentine_marked`` and 26,868 for the slowest known
tile. A single copy of the slowest known tile takes 6,725 cycles from its
first beat in to its last beat out.

Eight directed tiles take more than 4,600 cycles counted with the waits
(run 19), and six by the count alone, so the limit is not met. Only the rate at the
bound holds for every legal tile. The engine's count stops at 8,191 cycles,
so ``CYCLES_LAST`` and ``CYCLES_MAX`` would read 8,191 for a tile near the
bound.
