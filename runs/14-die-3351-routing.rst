Run 14: detailed routing at 3,351 um
====================================

Run 12 brought global routing at 3,351 um within one track of closing with
the smaller flooding unit, but a detailed routing probe still left 4,060
violations in engine 0's part of the band. This run works on the placement
until detailed routing closes, on the RTL of run 13 (checkerboard banks)
with spare cells at about 2% and anchored groups, and the 3,351 um floorplan
of run 08 with its engine regions and routability-driven placement. The die
length is locked. Every run used eight threads.

Where detailed routing fails
----------------------------

On this branch ``make route`` stopped at global routing with 16 tracks of
overflow. The router warned that 18% of the die asks for more than detailed
routing can fill, up to 166% near (1725, 455) um, and that what passes 115%
adds up to 15,059 tracks. We then ran the whole of ``flow/route.tcl`` on the
tree's database from a copy outside the repository, with the first global
routing allowed to end with overflow. Repair at global routing raised the
crowding to 27,042 tracks over 115%, and detailed routing stalled at 2,850
violations after 10 iterations (17 minutes), most of them shorts on met2.
They lie in two places, both where a wide row gap meets the band:

.. list-table::
   :header-rows: 1

   * - Place
     - Box (um)
     - Violations
   * - North-east corner of engine 1's table, at the west side of the wide
       south gap
     - x 1,650 to 1,800, y 400 to 550
     - about 2,000
   * - South-east corner of engine 0's north bank, at the west side of
       engine 0's north gap
     - x 650 to 800, y 700 to 870
     - about 600

In both places the macro west of the gap has its port 1 pins on the edge
that faces the gap (``addr1`` and ``csb1``) and its port 1 read data round
its outer corner, so these wires come up the gap along that edge. The
engine's logic fills the gap and the band on both sides of the corner, and
its nets between the gap and the band must pass the corner too. The
violations run diagonally round the corner point, and most of the nets in
them are the flooding unit's own (``fetch_tail``, ``fetch_head``,
``win_next`` and unnamed ones).

Realistic capacity at global routing
------------------------------------

Every layer's adjustment is 0.0, so global routing counts met1 and met2 as
free where pin access takes them. With capacity held back on the same
placement, the overflow shows where detailed routing fails:

.. list-table::
   :header-rows: 1

   * - Held back on met1, met2, met3
     - Overflow (tracks)
     - Where
   * - 0, 0, 0
     - 16
     - engine 1's table corner
   * - 0.2, 0.15, 0.05
     - 3,654 (met1 1,528, met2 1,230, met3 896)
     - engine 1's table corner and a column up the band to the north gap
       between engine 1's banks, engine 0's north gap mouth, thin columns
       under engine 0's and engine 2's banks
   * - 0.45, 0.35, 0.1
     - 22,948
     - most of the band

.. image:: images/14-congestion-before.png
   :width: 600
   :alt: global routing overflow with 0.2, 0.15 and 0.05 held back, before the change

The map at 0.2, 0.15 and 0.05 matches the probe's two places, so we used it
to judge each placement. Most of the overflow there is horizontal, in the
band on both sides of x 1,700. Engine 1's logic lies over its table and in
the wide south gap, and the band is the only horizontal way between the two
parts at the table's east edge.

Placement tries
---------------

Each try reran placement and the clock tree, then global routing alone.
Crowding is the router's figure of tracks over 115% of what detailed routing
fills, with no capacity held back.

.. list-table::
   :header-rows: 1

   * - Try
     - Overflow at 0.2, 0.15, 0.05
     - Crowding, peak
     - Kept
   * - Before
     - 3,654
     - 15,346, 167%
     -
   * - Placer aiming at 85% of the route capacity
       (``-routability_target_rc_metric 0.85``)
     - 2,935
     - 12,027, 159%
     - no
   * - Placer density capped at 0.8 as cells swell
     - 3,328
     - 13,360, 164%
     - no
   * - The aim at 70% with the cap, or at 85% with steeper swelling
     - 3,294 to 3,648
     -
     - no
   * - Soft blockage of 100 x 200 um at each port 1 corner, whole flow
     - 2,700
     - 14,733, 171% at (1642, 469)
     - no
   * - Corner boxes of 160 x 160 um at 45% density, global placement only
     - 1,754
     - 7,697, 152%
     - no
   * - The same with placement seed 2
     - 7,372
     -
     - no
   * - Streets at 50% density, seed 1
     - 1,117
     - 6,462, 143%
     - first
   * - Streets with seed 2
     - 2,233
     -
     -
   * - Streets on both sides of every wide gap
     - 2,413
     -
     - no
   * - Streets 200 um wide at 40%
     - 1,806
     -
     - no
   * - Corner boxes, with the narrow gaps' mouth blockages 60 um deep, or
       100 um deep with boxes of 200 x 200 um at 40%
     - 1,977 and 3,050
     -
     - no
   * - Streets at 40% density, seed 1
     - 1,102
     - 6,557, 144%
     - yes

The placer's own options moved the overflow by a fifth at most. A full soft
blockage at the corner pushed the logic 60 um west, and the crowding moved
with it. The corner boxes let global placement fill them to 45%, and a probe
of detailed routing on that placement reached 1,059 violations after about
10 iterations, most of them at x 1,650 to 1,800 and y 550 to 650, the band
just above the box. Placement seed 2 on the same boxes put new hot spots in
every engine's band, so each figure above carries a large spread.

The kept change (commit fb90562) makes the box a street: 80 um to each
side of the port 1 edge, from 80 um inside the gap across the band to the
far row, held to a density limit during global placement only, as the
regions are. The three streets cover 183,000 um2, and the placer raised
the engines' target density from 0.64 to 0.68. With seed 2 the streets
kept their gain, which the corner boxes did not. The limit was 50% at
first and is now 40% (commit cce20cd), for the ECO stage (see Results).
The map below is of the streets at 40%.

.. image:: images/14-congestion-streets.png
   :width: 600
   :alt: global routing overflow with 0.2, 0.15 and 0.05 held back, with the streets

Capacity held back at global routing
------------------------------------

With the streets, global routing ends without overflow at 0.0 on every
layer, but any capacity held back on met1 to met3 leaves some:

.. list-table:: Overflow (tracks)
   :header-rows: 1

   * - Held back
     - Streets at 50%
     - Streets at 40%
   * - met1 0.05
     - 81
     - 67
   * - met2 0.05
     - 90
     - 103
   * - met3 0.1
     - 273
     - 334
   * - met1 0.05, met2 0.05
     - 160
     -
   * - met1 0.1, met2 0.1
     - 402
     -

Global routing stops on overflow, so the adjustments stay at 0.0 in the
flow. They served to find the hot spots and to judge the placements.

Results
-------

Streets at 50% closed ``make route`` (0 router violations after 26
iterations and the antenna pass, 636 s), but the ECO stage did not close.
Its first round left 22 shorts at the north-east corner of engine 1's table
after one call of detailed routing, a second call in a trial left 31, and
extraction then stopped on the shorts. Streets at 40% (commit cce20cd) cut
the crowding that repair at global routing adds, and ``make final`` closed
with five ECO rounds. Figures of the route stage and of ``make final``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (probe)
     - Streets at 50%
     - Streets at 40%
   * - Setup at ss, placed, ideal clocks
     - -5.130 ns
     - -5.591 ns
     - -5.542 ns
   * - Setup at ss after the tree and repair, hold at ff
     - +0.348, +0.101 ns
     - +0.327, +0.100 ns
     - +0.414, +0.102 ns
   * - Global routing overflow
     - 16 (stops)
     - 0
     - 0
   * - Crowding before repair, tracks over 115%, peak
     - 15,059, 166%
     - 6,462, 143%
     - 6,557, 144%
   * - Crowding after repair
     - 27,042, 168%
     - 25,849, 165%
     - 18,706, 152%
   * - Setup at ss at global routing, before and after repair
     - -3.043, -2.509 ns
     - -3.079, -0.852 ns
     - -2.252, -0.382 ns
   * - Detailed routing
     - 2,850 violations after 10 iterations
     - 0 in 636 s
     - 0 in 369 s
   * - Routed setup at ss, before the ECO stage
     -
     - -0.196 ns
     - -0.094 ns
   * - ECO stage
     -
     - 22 shorts left, stopped
     - 5 rounds, 0 violations

With 40% the skew check failed at ss, 0.764 ns against 0.7. One sink set
it: ``u_engine1.u_bank1.u_macro/clk1`` at 4.131 ns, where the next latest
sink was at 3.957 ns and the earliest (a spare flop) at 3.367 ns. That pin
lies on the north edge of engine 1's second bank, in the outer channel. The
ECO stage drives each SRAM clock pin from a chain of its own, with the cells
spread on a straight line from the tree cell it replaces to the pin, so the
line crossed the bank and the legalizer left the cells in the band. The
last stage then drove the wire round the bank (1.12 ns for three stages).
The chain now follows a way round the end of the macro nearer to the pin,
through the gap there, and its stage count is measured along that way from
the tree cell where the chain starts (commit a75e961). The pin's arrival
at ss fell to 3.737 ns.

``build/final/summary.txt`` at commit a75e961. The stages up to routing
come from a clean build at commit cce20cd (route 405 s), whose inputs the
last commit does not change, and the ECO stage (101 s) and the final stage
ran again:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at ss, worst slack, WNS, TNS
     - +0.052 ns, 0, 0
   * - Hold at ff, worst slack
     - +0.118 ns
   * - Global routing overflow, router violations, unrouted nets, antenna
       violations
     - 0, 0, 0, 0
   * - Cells, cell area
     - 123,469, 1,039,283 um2
   * - Utilization, routed
     - 61.4%

Checks on the routed layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make skew``
     - Passes with 0.604 ns at ss (earliest ``spare_27_sdfxtp_1_0``, latest
       ``g_slice[1].u_stage.east_word_data[13]``) and 0.305 ns at ff,
       limit 0.7 ns.
   * - ``make clock-slew``
     - Passes the 1.0 ns limit in both modes at three corners, worst
       0.769 ns at ss on ``spare_102_sdfxtp_1_0/CLK``. At typical 1,013
       clock pins are over the 150 ps that sign-off holds (worst 474 ps,
       the same flop). The check reports these and does not judge them.
   * - ``make check``
     - Passes every floorplan item, utilization 54.1% against 56 +/- 2%.
       Both fault runs fail as they must.

What remains
------------

- Sign-off was not run on this layout. The clock-pin slew at typical will
  fail it: 1,013 pins are over 150 ps, against 132 ps worst in run 11. The
  worst are spare flops on a pclk leaf (``clkbuf_leaf_13_pclk``, about
  470 ps at its output) and flops of the collector, the dispatcher and the
  APB bridge. We did not trace whether the anchored spare groups or the
  shorter die cause it.
- Capacity held back at global routing stays at 0.0. Global routing now
  ends at zero overflow on the streets, but 0.05 on met1 or met2 already
  leaves 67 to 103 tracks, so global routing still counts pin access as
  free and the margin to detailed routing is small. Engine 1's table
  corner is still the tightest place at every setting.
- The streets were judged on two placement seeds only, and seed 2 of the
  corner boxes showed that one seed can move every hot spot. A change of
  netlist or seed may need the streets retuned.
- Timing-driven placement in the regions was not tried. Setup closed
  after the ECO stage without it.
- ``signoff/pending`` and the README still list the die length and the
  utilization as open. On this layout the floorplan check passes both, so
  those entries wait for a sign-off run. Equivalence, the scan shift
  simulation, the four-state reset check, the spare check and revision B
  were not run on this layout.

State in the release
--------------------

The release of run 15 keeps the 3,799 um floorplan, since this layout was
not signed off, and ``make clock-slew`` found 1,013 clock pins over the
150 ps at typical that sign-off holds. Its branch is merged
at cda67f9 and taken back in the commit after it. It was built on the
checkerboard banks of run 13, which the release does not hold, and without
the release's ECO changes of run 15 (sign-off's extraction rules, the buffers
on nets routed round the macros and the clock skew trim). The next step is
this floorplan on the release RTL and ECO stage, with the pclk leaf of the
spare flops and the collector, dispatcher and bridge leaves sized for the
150 ps clock slew, and then a whole sign-off of both revisions.
