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

The figures on this page come from run 19 (build 36), the 3,351 x 1,200 um
layout that commit e36dfae builds after the mend of the APB bridge's view
of ``rst_n``, and revision B's ECO on it as commit 5b1d35b makes it.
``make handoff`` wrote the views of both. Sign-off's figures of revision A
come from ``make signoff`` in a clone of commit e36dfae, which rebuilt the
same layout (its final DEF is the same file). Revision B's sign-off comes
from the same clone at commit 5b1d35b, whose ECO gives the same DEF as the
views were made from.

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
     - Netlist without supply pins, taps, decaps and fill (107,256
       instances)
   * - ``wse_top.pg.v``
     - Netlist with supply pins and every physical cell, for LVS (204,913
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
the slow clock-to-output and hides hold misses at the top.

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
the sign-off command extracts them. In run 19 (build 36) the hand-off SPEF
of revision A holds 105,724 nets, whose wires hold 1,212 pF at max, 1,096 pF
at nom and 961 pF at min, that is 10.5% above and 12.4% below nominal, the
same totals as sign-off's own extraction. Their summed resistance is 14%
above nominal at max and 10% below at min. Revision B has 28 more nets with
wires (105,752), which add 1.1 to 1.5 pF.

The SRAMs have a typical view only (tt, 1.8 V, 25 C), which the SDC derates
by 1.10 late and 0.90 early at every corner, while the kit's cells take about
twice as long at ss as at typical. The ss and ff figures of paths through
the SRAMs rest on that view and derate and are estimates, and so is every
worst slack at ss or ff on this page, because it is taken over those paths
too. Such figures are marked as estimates where they stand. The stream
figures of the timing models come from paths that pass no SRAM.
``make sram-margin`` (``scripts/sram_margin.tcl``) times the paths from and
into the SRAMs on the routed layout of run 19 (build 36) with the macros'
delays, and at ss their setup times, scaled in place of the derate, while
their hold times stay those of the typical view. With the delays doubled at
ss, the paths from the macros keep 0.669 ns of setup and those into them
0.591 ns (0.211 and 0.488 ns at three times), and with the delays scaled to
0.40 at ff they keep 4.975 and 0.171 ns of hold.

Timing models
~~~~~~~~~~~~~

A model is written from the functional SDC without its ``set_driving_cell``
lines, so that the delays at the inputs come from the SoC's own drivers. Its
arcs include the clock tree, so clock-to-output runs from the ``clk`` pin,
and setup and hold of an input count against that pin. Exceptions that end
inside the block (the crossings between ``clk`` and ``pclk``) are not in the
model. The models cover the functional mode only, and scan shift is timed
in the reports below.

The stream figures below are read back from each model of run 19
(build 36) with ideal clocks, 0.1 ns input slew and 15 fF on the outputs.
They are the worst over ``s_axis_tdata``, ``s_axis_tvalid``,
``s_axis_tlast`` and ``m_axis_tready`` for setup and hold, and over
``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``s_axis_tready``
for clock-to-output.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, A / B (ns)
     - Hold, A / B (ns)
     - Clock-to-output, latest, A / B (ns)
     - Clock-to-output, earliest, A / B (ns)
   * - ``ss_100C_1v60``
     - 4.351 / 4.351
     - -1.501 / -1.501
     - 1.596 / 1.596
     - 1.543 / 1.543
   * - ``tt_025C_1v80``
     - 2.134 / 2.134
     - -0.823 / -0.823
     - 0.791 / 0.791
     - 0.799 / 0.799
   * - ``ff_n40C_1v95``
     - 1.324 / 1.324
     - -0.540 / -0.540
     - 0.469 / 0.469
     - 0.496 / 0.496

A negative hold means that an input may change before the ``clk`` edge at
the pin. With the 4.5 ns input budget of the west edge, for example, the
stream inputs keep 10 - 4.5 - 4.351 = 1.1 ns of setup at ss, before
the clock uncertainty of the SoC.

Note that the earliest clock-to-output reads above the latest at tt and ff.
With ideal clocks the timer takes the model's clock-tree arcs off the
output arcs, the early arc on the earliest path and the late arc on the
latest, and the late arc is the longer (5.22 ns at ss, against 4.63 ns
early, at the smallest slew). A SoC that propagates its clock to the ``clk``
pin sees the whole arcs, and the earliest below the latest.

SDC
~~~

The port budgets count from the mean clock arrival at the block's registers,
which the committed SDC works out on the layout. The hand-off SDC is written
after that, with each port delay referred to the clock pin of the register
nearest the mean, so it needs no script of ours. Each corner picks its own
register, and the typical one is handed off. The SoC should keep these
delays as they are and time its side against the budgets given under
Timing budgets below. The mean arrivals of run 19 (build 36) are given
under Clocks and resets. Revision B's SDC refers the ``clk`` ports to
another register near the same mean.

Timing reports
~~~~~~~~~~~~~~

The reports come from OpenSTA on the hand-off netlist and SPEF, with the
committed SDC of each mode, and the figures below are those of run 19
(build 36). A driver without parasitics is allowed only on a net without
loads, and the summary counts them (2,463 in revision A and 2,435 in
revision B, whose patch wires 28 of them). They are unused adder outputs,
tie cells, SRAM read ports and the unread address bits. No endpoint fails
in either mode at any corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup, A / B (ns)
     - Worst hold, A / B (ns)
   * - func
     - ``ss_100C_1v60`` (estimate)
     - 0.345 / 0.279
     - 0.352 / 0.352
   * - func
     - ``tt_025C_1v80``
     - 2.568 / 2.568
     - 0.176 / 0.176
   * - func
     - ``ff_n40C_1v95`` (estimate)
     - 3.166 / 3.166
     - 0.107 / 0.107
   * - shift
     - ``ss_100C_1v60`` (estimate)
     - 2.548 / 2.303
     - 0.542 / 0.542
   * - shift
     - ``tt_025C_1v80``
     - 5.922 / 5.805
     - 0.229 / 0.229
   * - shift
     - ``ff_n40C_1v95`` (estimate)
     - 7.344 / 7.277
     - 0.109 / 0.109

In run 19 sign-off read revision A at +0.345 ns of setup at ss (+2.548 ns
in shift mode) and +0.107 ns of hold at ff (+0.109 ns in shift mode), as
the views do, all of them estimates. Sign-off of revision B read +0.279 ns
of setup at ss (+2.303 ns in shift mode) and +0.107 ns of hold at ff
(+0.109 ns in shift mode), estimates too. The final stage's own timing of revision A reads
functional setup at ss of 0.343 ns where the views read 0.345 ns, hold at ff
of 0.108 ns where they read 0.107 ns, the same shift setup at ss
(2.548 ns), and shift hold at ff of 0.122 ns where the views read 0.109 ns
(estimates too).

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
fails on its own fault. In run 19 (build 36) every view of both revisions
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
     - 107,256 instances linked
     - 107,256 instances linked
   * - ``wse_top.pg.v``
     - 204,913 instances linked
     - 204,913 instances linked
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

In run 19 (build 36) the abstracts of the two revisions are the same file,
byte for byte. In the models at ss the arcs of ``apb_prdata`` move by up to
14 ps (``apb_prdata[10]``), those of ``scan_in[4]`` and ``scan_out[0]`` by
12 and 11 ps, and those of every other pin by at most 3.4 ps
(``apb_pwdata[21]``), so the stream figures under Timing models are the
same for both. The minimum period that the ss model gives ``clk`` follows
the functional setup inside the block and rises from 9.657 to 9.723 ns.
Inside the block, functional setup at ss drops from 0.345 to 0.279 ns on
the path into ``read_data[1]`` that revision B's patch extends. Shift setup,
the recovery of the register file's flops from ``rst_n``, drops from 2.548 to
2.303 ns at ss, 5.922 to 5.805 ns at tt and 7.344 to 7.277 ns at ff. The
figures at ss and ff are estimates, and the hold figures do not change.

Rebuilding
~~~~~~~~~~

``make handoff`` rebuilds a revision's views when the hash of their inputs
changes (its database and GDS, the SDC, the SRAM views and the scripts
``flow/handoff_*.tcl``). It runs revision B only when
``build/revb/eco/wse_top.odb`` and ``build/revb/gds/wse_top.gds`` exist.
``make handoff-reva`` and ``make handoff-revb`` build one revision each, and
``make handoff-revb`` fails with a message naming the missing file. In run
19 (build 36), with ``HANDOFF_THREADS=3`` and sign-off running on the same
machine, revision A took 639 s (305 s for the abstract, netlists, models and
SPEF) and revision B 690 s (294 s), and ``make handoff-fault`` took about
2 s.

Pins
----

The stream ports follow the data: ``s_axis_*`` and ``scan_in`` on the west
edge (75 pins), ``m_axis_*`` and ``scan_out`` on the east edge (75 pins).
APB, ``irq``, both clocks, both resets, ``test_mode`` and ``scan_en`` leave
on the south edge (88 pins) in the pin gap of the south macro row, between
the table SRAMs of engines 1 and 2, about 250 um east of the middle of the
block. Side pins are on met3 (0.8 x 0.3 um, at least 0.68 um apart) and
south pins on met2 (0.14 x 0.485 um, at least 0.46 um apart). No pin is on
the north edge.

The pin placer sets the pins at the floorplan, within the band between the
macro rows on the sides and within the pin gap on the south edge. It does
not keep the bits of a bus in order, and on the south edge the
``apb_paddr`` bits sit on both sides of the other APB pins, so the SoC must
take each bit's place from the abstract. The table gives the spans in the
abstract of run 19 (build 36), the same for both revisions, measured at the
pin centers from the south-west corner of the die (y on the side edges, x on
the south edge).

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
     - 472.26, 477.02, 479.06
   * -
     - ``s_axis_tdata[63:0]``
     - 539.58 to 742.22
   * - East, met3
     - ``scan_out[7:0]``
     - 516.46 to 539.58
   * -
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - 697.34, 698.02, 698.70
   * -
     - ``m_axis_tdata[63:0]``
     - 699.38 to 742.22
   * - South, met2
     - ``apb_paddr[11:0]``
     - 1,906.01 to 1,908.31 (6 bits) and 1,943.73 to 1,948.33 (6 bits)
   * -
     - ``apb_prdata[31:0]``
     - 1,908.77 to 1,923.03
   * -
     - ``apb_penable``, ``apb_pready``, ``apb_psel``
     - 1,923.49, 1,923.95, 1,924.41
   * -
     - ``apb_pwdata[31:0]``
     - 1,924.87 to 1,940.05
   * -
     - ``apb_pslverr``, ``apb_pwrite``
     - 1,930.39, 1,939.59
   * -
     - ``irq``, ``presetn``, ``rst_n``, ``test_mode``
     - 1,940.51, 1,940.97, 1,941.43, 1,941.89
   * -
     - ``scan_en``, ``pclk``, ``clk``
     - 1,942.35, 1,942.81, 1,943.27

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
netlist and SPEF of run 19 (build 36) at each corner. They are read without
the SDC's on-chip derates, which widen the spread as the timing reports see
it (``clk`` skew at ss reads 0.884 ns with them). The mean is the arrival
that the committed SDC works out and the port budgets count from (see SDC).
Revision B reads the same figures to within 2 ps, apart from its latest
``clk`` register (``u_registers.held_wdata[1]``, as in revision A), which
arrives 11 ps later at ss and 7 ps later at tt, so that its ``clk`` skew
reads 0.399 ns at ss and 0.195 ns at tt.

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
     - 4.756 to 5.145
     - 0.389
     - 4.910
     - 1.169 to 1.247
     - 0.078
     - 1.200
   * - ``tt_025C_1v80``
     - 2.625 to 2.814
     - 0.189
     - 2.715
     - 0.654 to 0.696
     - 0.042
     - 0.671
   * - ``ff_n40C_1v95``
     - 1.695 to 1.811
     - 0.116
     - 1.762
     - 0.429 to 0.456
     - 0.028
     - 0.441

Both resets are asserted asynchronously and released through synchronizers
inside the block. The APB bridge sees ``rst_n`` through two ``pclk`` flops
without a reset, so the core's reset reaches it at a ``pclk`` edge, on
assertion as on release. Each reset must be held low for at least 200 ns
with both clocks running. ``test_mode`` must be 0 in functional operation
and 1 for the whole of scan test; it bypasses the reset synchronizers, so
that a scan shift never resets a domain from its own synchronizer.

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
straps from above along their length. In run 19 (build 36) the inner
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
both lists with them. In run 19 (build 36) both configurations had every
point on a strap end and no strap end without a point, and the fault run,
with the lists of the 3,799 um die, failed as it must (20 ``VDD`` and 21
``VSS`` strap ends missing).

Sign-off's static drop of revision A in run 19 is 1.16% on ``VDD``
(20.8 mV) and 1.16% on ``VSS`` (20.8 mV) at 222.6 mW, with these feed
points. Sign-off takes both as estimates, because the SRAMs' power is only
what their Liberty view and the figures above give. Revision B's static drop
is the same, 1.16% on each rail (20.8 mV) at 222.6 mW.

Scan
----

Every flip-flop is a scan flop on one of eight chains. Chain 0 holds the
``pclk`` flops and chains 1 to 7 the ``clk`` flops; no chain mixes the two
clocks. Clock gates open while ``scan_en`` is 1. The chains are stitched by
location after placement, so their lengths and order come from the flow's
report, not from the RTL. In run 19 (build 36) chain 0 holds 104 flops
and chains 1 to 7 hold 1,851 or 1,852 each, 13,067 in all. The scan shift
simulation (``make scan-sim``) passed every chain in run 19, and its fault
run failed on a broken chain as it must.

Revisions
---------

Revision A is closed with spare cell groups spread over the block, their
inputs tied. In run 19 (build 36) there are 188 groups, 2.21% of the cell
area expected after routing, and no cell is more than 110.8 um from one at
placement. Of these, 174 hold two inverters, two NAND2, two NOR2, an XOR2, a
MUX2, an AOI21 and two scan flops each, four hold the same with one of the
flops an sdfxtp_2, and one with both. Nine anchored groups, three at the
register file and one at each engine's contested and decide flops, hold six
inverters (two of them inv_4), four NAND2, five NOR2, three MUX2, two AOI21,
an XOR2 and two scan flops, one of which is an sdfxtp_2 in one group.
Sixteen groups have one of their flops on ``pclk``. Of the 376 spare flops,
132 sit on free-running ``clk`` leaves and 16 on ``pclk`` leaves.
``make spares`` passed in run 19: 2.31% of the routed logic area, no cell
beyond 150 um, every spare flop on a clock leaf and a scan chain.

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
