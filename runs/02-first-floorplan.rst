Run 02: first floorplan and placement, five engines
===================================================

The first floorplan and placement ran on the five-engine netlists of run 01
and of commit 3aea3a2 (125,811 to 133,503 cells), on a die of 4,900 x 1,200
um. It checked the plan's floorplan (review finding R8) before the engine
count changed.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - North row (six banks, one table, six gaps of 25.3 um)
     - 4,730.18 um
   * - South row (four banks, four tables, six gaps of 25.3 um, one of 60.26 um)
     - 4,863.58 um
   * - Core area, macro area
     - 5,819,100 um2, 3,798,947 um2
   * - Utilization at floorplan, netlist of commit 3aea3a2
     - 57.8%
   * - Utilization placed, with scan flops, spares and taps
     - 64.9%
   * - Worst setup slack of clk, placed, ideal clocks, no repair
     - -104.4 ns
   * - Worst setup slack of pclk
     - +4.10 ns

The rows fit the plan's length of about 4.88 mm. One engine kept both of
its banks in the north row and spanned 1.39 mm, against 1.19 to 1.22 mm for
the others. The clk slack came from unbuffered nets (the core reset through
one inverter to thousands of pins, and scan_en to about 18,000 pins), not
from logic depth. With design-rule repair alone on a scratch copy, clk came
to -4.88 ns (``u_engine4.u_flood.slot_busy`` to ``seq_need``), pclk to
+6.88 ns, and the clk to pclk bound to -2.52 ns
(``u_apb_bridge.hold_address`` to ``u_registers.tiles_in[31]``).

What followed: the engine count went to three (run 01), the floorplan was
redrawn for nine macros, and placement gained buffering of the high-fanout
nets.
