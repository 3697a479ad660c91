Integration notes
=================

Lesath-WSE is delivered as one hard block, ``wse_top``, 1.2 mm high, to sit
between the image signal processor to the north and the CPU subsystem to the
south. This page gives what chip integration needs beyond the ports and
registers of the Lesath-WSE interface page.

Views
-----

``make`` builds every view from the repository. The hand-off views land in
``build/final/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``wse_top.gds`` (cells and SRAMs merged, pin shapes on the pin and
       label datatypes)
   * - Placed and routed database, as DEF
     - ``wse_top.def``
   * - Netlist
     - ``wse_top.v`` (scan inserted, with fill, taps, spares and decaps)
   * - Parasitics
     - ``wse_top.spef``, one per corner, written by the sign-off run
   * - Constraints
     - ``constraints/wse_top.func.sdc``, ``constraints/wse_top.shift.sdc``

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
