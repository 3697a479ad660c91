Run 04: first routed layout, and why the die is longer than 56% gives
=====================================================================

The three-engine design went through clock trees, global and detailed
routing, fill and the GDS merge at commit 35f868f (RTL 839bb97, 8 threads).

Floorplan. The north row holds engine 0's first bank, both banks of engine
1 and engine 2's first bank (2,808.3 um with gaps of 25.3 um). The south row
holds engine 0's second bank and table, engine 1's table, the pin gap of
60.26 um, and engine 2's second bank and table (2,941.7 um). Engines 0 and 2
span 1.19 mm along the die and engine 1, with both banks in the north row,
1.39 mm: with four banks in one row one engine always keeps two.

Die length. The rows need 2,951.7 um. The 56% rule gives 3,323.9 um. At
that length global routing overflowed by about 9,100 tracks over a third of
the die. A vertical cut through both macro rows leaves about 1,350 to 1,470
horizontal tracks on met1 to met4 in the middle band and the channels, and
the flooding unit of one engine needs about that many (the router reported
1,499 nets for 1,473 tracks at one cut). Timing-driven placement, which
pulls each engine's logic together, left over 1,300 tracks of overflow even
on a longer die, so placement now optimizes wire length and global routing
runs without timing weights. The die was sized for 43% at the floorplan
(3,764 um), which routed:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, ss_100C_1v60
     - Hold, ff_n40C_1v95
   * - Placed, ideal clocks
     - clk -4.73 ns
     -
   * - After the clock tree and repair
     - +0.33 ns
     - +0.10 ns
   * - Global route, before and after repair
     - -7.37 / -2.46 ns
     -
   * - Routed, extracted
     - clk -0.95 ns, TNS -27.6 ns
     - +0.07 ns

Routing left no overflow, no router violation, no unrouted net, and no
antenna violation after 3 diodes and 2 jumpers. Utilization was 38.4% at
the floorplan, 44.8% placed and 51.0% routed (decaps excluded).

Clocks. The tree's own skew was 58 ps. Over the registers alone the
arrivals spread over 0.43 ns with derates; with the SRAM clock pins, which
are reconnected to the nearest leaf after the tree is built, the spread was
0.99 ns at the slow corner and 0.36 ns at the fast one. Leaving the SRAM
pins on the tree as ordinary sinks measured worse (1.13 ns, and -0.155 ns
more setup).

Open after this run: the 56% utilization (a routability miss with the
figures above), the routed setup slack, the skew with SRAM pins at the slow
corner, and global routing at four threads, which overflowed by one gcell
on the same netlist. All tools now run at eight threads.
