Run 08: the die at 3,351 um
===========================

The specification's outline is 3,351 x 1,200 um, 56% utilization of the
frozen RTL, and it is now a locked limit. Run 04 found why that length did
not route: the macros block met1 to met4, so a vertical cut through both
macro rows leaves only the middle band and the two outer channels for
horizontal wires, about 1,350 to 1,470 tracks, and one engine's flooding
unit needs about that many. Placement by wire length also spread each engine
along the band into its neighbours' slices, so a cut saw more than one
engine. This run sets ``die_width_frozen`` to 3,351 um and judges each
attempt at global routing, from the congestion report and the layout.

Every attempt runs the flow at eight threads on the netlist of run 06 up to
the clock tree stage, then global routing alone on the tree's database with
the settings of ``flow/route.tcl``, but allowed to finish with overflow. The
congestion maps are drawn by ``runs/images/congestion_map.py`` from the
placed DEF and the congestion report, with gcells shaded from yellow (one
track over) to red (20 or more).

Attempt 1: a floorplan from the data flow
-----------------------------------------

The macro rows no longer have to be their shortest, so the rows now run
from core edge to core edge and the spare length goes to the engine
boundaries. Each engine keeps its three macros side by side:

.. list-table::
   :header-rows: 1

   * - Row
     - West to east
     - Gaps (um)
   * - North
     - 0.bank0, 1.bank0, 1.bank1, 2.bank0
     - 291.6, 25.3, 291.6
   * - South
     - 0.bank1, 0.table, 1.table, 2.table, 2.bank1
     - 25.3, 25.3, 459.1, 25.3

Engine 1's table stands against engine 0's so that the south row leaves
one wide gap. Each engine slice then has one stretch where a row is open
and horizontal wires are not held to the band: engines 0 and 2 at their
north gaps, and engine 1 at the wide south gap, which also holds the pins.
The spans stay as before (1.19, 1.39 and 1.19 mm).

Global placement holds each block in a region of its own
(``flow/regions.tcl``). Synthesis keeps names on registers only, so every
other cell takes the owner that most of its neighbours have, spreading out
from the named registers over nets of up to 40 pins. The regions are:

- an engine slice of the middle band for each engine, plus the wide row
  gaps inside the slice, with the slice boundaries set so that every
  engine region is filled alike (68.5%);
- a 20 um strip along the centre line of the band for each corridor stage,
  kept out of the engine regions so that the corridors have tracks of their
  own;
- the west end of the band for the dispatcher (to x 225) and the east end
  for the collector (from x 2,982), each sized for its cells at 60%;
- the pin gap for the register file, the APB bridge and the resets, which
  belong to no region. The placer closes a region that holds cells to all
  other cells, so these need rows outside every region.

The regions are removed after global placement. Buffers from repair and
the clock tree join no group, and the legalizer would push them out of
every region.

A first try gave the engine regions the outer channels above and below
their slices as well. The placer filled the channels with engine logic, and
global routing overflowed by 93,651 tracks, most of it along the south
channel under engine 2. The channels now belong to no region. The narrow
gaps keep their soft blockages, and the wide ones are left open for logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04, 3,324 um
     - Attempt 1, 3,351 um
   * - Global routing overflow (tracks)
     - about 9,100
     - 3,609 (met1 772, met2 1,006, met3 931, met4 900)
   * - Gcells over
     -
     - 2,277
   * - Setup at ss, placed, ideal clocks
     -
     - -4.226 ns (run 06 at 3,799 um: -4.061 ns)
   * - Setup at ss, after the tree and repair
     -
     - +0.483 ns, hold +0.101 ns at ff
   * - Setup at ss, at global routing, before repair
     -
     - -2.821 ns
   * - Utilization placed
     -
     - 57.6%
   * - Wire length, global routing
     -
     - 8.68 m (placed HPWL 4.33 m)

.. image:: images/08-attempt1-congestion.png
   :width: 600
   :alt: global routing overflow of attempt 1

Most of the overflow is horizontal, in the band between x 250 and 750
(1,540 tracks), where both rows are closed and engine 0's logic meets the
read-write pins of its two banks. The next most is vertical, in and around
engine 2's north gap (x 2,250 to 2,750, 1,070 tracks). The thin vertical
lines across the macros are single nets that the router took over a macro
(capacity 0) where the gaps beside it were full. The floorplan check
passes on this placement, utilization included (57.6% against 56 +/- 2%).

What is left is local, so the next step works on the placement inside the
regions: density and padding at the hot spots, room at the SRAM pin rows,
and layer adjustments at global routing.

Attempt 2: the smaller flooding unit
------------------------------------

A netlist with a smaller flooding unit is on its way from the RTL side.
The floorplan, the regions and their balancing are computed from the
netlist each time, so the same scripts run on it unchanged, but it had not
arrived by the end of this run and this attempt was not made.

Attempt 3: placement set from the congestion map
------------------------------------------------

Each try keeps attempt 1 and changes one thing.

.. list-table::
   :header-rows: 1

   * - Try
     - Overflow (tracks)
     - Placed setup
     - After tree and repair
     - At global routing
     - Kept
   * - Attempt 1
     - 3,609
     - -4.226 ns
     - +0.483 ns
     - -2.821 ns
     -
   * - Timing-driven placement in the regions
     - not routed
     -
     -
     -
     - no
   * - Routability-driven placement in the regions
     - 3,107 (met1 574, met2 972, met3 744, met4 817)
     - -5.737 ns
     - +0.399 ns
     - -3.734 ns
     - yes
   * - As above, band under two closed rows capped at 55% density
     - 4,394 (met2 1,523, met4 1,391)
     -
     -
     - -3.480 ns
     - no

Placed utilization was 57.7% in every try, and the wire length at global
routing 8.81 m with routability-driven placement.

Timing-driven placement repairs the netlist while it places. It left one
scan flop's shift input on the tie net that scan stitching removes, so the
place stage stopped (``1 shift inputs are still tied low``). The stitching
must follow the flops that the placer replaces before this can be judged.

Routability-driven placement swells cells where the global routes are
short of tracks and took 500 tracks off the overflow. The map still shows
the same two hot spots, smaller.

.. image:: images/08-attempt3-congestion.png
   :width: 600
   :alt: global routing overflow with routability-driven placement

In the hot spot of engine 0 most of the overflowing nets are repair
buffers' nets and unnamed nets of engine 0's flooding unit (in the report,
about 7,100 and 7,000 mentions against 1,360 for named flooding-unit nets
and 40 for the corridors). Capping the density of the band under the
closed rows pushed the logic into the wide gaps and the band beside them,
and vertical overflow in the gaps rose more than the horizontal overflow
fell, so the cap was taken back.

Not done, and open
------------------

- The die does not route at 3,351 um yet. Global routing stops on the
  overflow, so ``make route`` fails on this floorplan, and nothing was
  taken past the clock tree stage. The supply feed points in the sign-off
  configuration stay at the ends of the 3,799 um straps.
- Pin access at the SRAM pin rows and layer adjustments at global routing
  were not tried. The hot spot at engine 2's north gap sits against the
  left edge of engine 2's north bank, where port 0's address and control
  pins are, which is where room at the pin row would be tried first.
- The spare cells were not brought to 2% of the final area, and no anchored
  spare groups were added, since the layout they would be placed in is not
  settled.
