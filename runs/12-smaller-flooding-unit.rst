Run 12: a smaller flooding unit, judged at 3,351 um
===================================================

Run 08 left the 3,351 um die with 3,107 tracks of global-routing overflow,
because one engine's flooding unit needs about as many horizontal tracks as
the band between the macro rows holds. Its second attempt, a smaller
flooding unit, was not built then. This run builds it. The window copy and
the write buffer's data get smaller, and the pipeline, its rules and every
cycle stay as they were. The layout is then judged at global routing on the
run 08 floorplan.

Where the area was
------------------

We synthesized main (commit 3798148) with ``make synth`` and again with the
engine's modules kept whole, so that each module's area can be read off.
Inside the flooding unit every gate of engine 0 was given to the registers
it feeds, split evenly where it feeds several groups. The window copy and
the patch were also measured by taking them out of a copy of the RTL and
synthesizing again.

.. list-table:: Flooding unit of engine 0, by the registers each gate feeds (um2)
   :header-rows: 1

   * - Group
     - Main
     - This run
   * - Windows (``win_*``): copy, landing data, this cycle's writes, registers
     - 73,917
     - 57,994
   * - Two write buffers
     - 46,505
     - 45,309
   * - Level search and prefetch
     - 24,882
     - 24,948
   * - Bank and table ports
     - 12,564
     - 11,862
   * - Read scheduler and read tags
     - 10,455
     - 10,119
   * - Decide and commit
     - 10,437
     - 10,210
   * - Copy control (``copy_mask``, ``copy_row``, ``copy_column``, ``copy_center``)
     - 8,106
     - 8,111
   * - Push queue
     - 7,218
     - 7,233
   * - Issue
     - 5,481
     - 5,221
   * - Push unit
     - 3,506
     - 3,565
   * - Head, tail and current level
     - 2,076
     - 1,984
   * - Total
     - 205,149
     - 186,555

The table comes from the flat netlist of ``make synth``. In the run with
modules kept the unit has 205,929 um2, and taking the copy's data out of the
RTL saved 34,192 um2 of it, while taking the patch out of both write buffers
saved 15,892 um2. So the copy was the better target. Every position of each slot's window could take
any of the nine positions of the other slot's window, through an index that
was computed from ``copy_row`` and ``copy_column``. That gave 18 nine-way
choices of 30 bits each, and all of them were wired across the unit.

Change
------

Both slots now share one copy network (commits cfd58b1 and ede7af9). It
shifts the source window by rows and then by columns, so each bit passes two
three-way choices instead of one nine-way choice. Its selects come from
``copy_slot``, a copy of ``last_slot``, because only the slot of the last
issue can ever copy. A slot copies once the other window is full, and an older
pop's window is full before a younger pop can take the other slot. An
assertion checks this, and one more checks that every copied position has its
source inside the window. The offsets are still -2 to +2 rows and columns, as
``SHARED_OFFSET`` allows, so every reuse of main is kept. A copy limited to
-1 to +1 loses the reuse of pops two rows or columns apart. With
``SHARED_OFFSET`` cut to that range in a copy of the RTL, ``stripes`` took
4,461 cycles instead of 4,132 and ``checkerboard`` 4,481 instead of 4,199.

The write buffer's entries now keep 19 data bits (label, next, queued) in
place of 24 (commit 5d8568f). The flooding unit always wrote bits 27 to 31 of
a word as zero, and the buffer still drains and patches them as zero. An
assertion checks that nothing above bit 26 is written.

Both assertions were seen to fail once on a bad RTL in the cycle bench. With
``copy_slot`` left alone at a squash the copy assertion fails 173 times, and
with a one in bit 27 of every write the buffer's assertion fails at once.

Results
-------

.. list-table:: Synthesis at ss, before and after
   :header-rows: 1

   * - Figure
     - Main
     - This run
     - Change
   * - ``wse_top`` cells (``make synth``)
     - 88,977
     - 79,634
     - -10.5%
   * - ``wse_top`` registers
     - 12,874
     - 12,637
     - -237
   * - ``wse_top`` standard-cell area (um2)
     - 814,445
     - 751,131
     - -7.8%
   * - ``wse_engine`` (um2, modules kept)
     - 241,681
     - 218,405
     - -9.6%
   * - ``wse_engine_flood`` with its write buffers (um2, modules kept)
     - 205,929
     - 182,665
     - -11.3%
   * - Flooding unit without its write buffers (um2)
     - 135,654
     - 118,744
     - -12.5%
   * - One write buffer (um2)
     - 32,093
     - 28,917
     - -9.9%
   * - Window copy, by taking it out (um2)
     - 34,192
     - 17,200
     - -49.7%
   * - Patch of both write buffers, by taking it out (um2)
     - 15,892
     - 13,148
     - -17.3%

The synthesis estimate of setup was +0.08 ns on main and is +0.04 ns now. Its
latest path runs from ``slot_pixel`` into ``win_next``, through this cycle's
writes rather than the copy. Synthesis also no longer warns of the seven
window reads whose computed index could pass position 8.

``make THREADS=4 sim`` passes all twelve runs. ``make cycles`` gives the same
``TILE`` and ``CLASSES`` lines as main for all 45 tiles (90 lines compared).
The same holds for the 676 tiles of ``model/search_tiles.py``, which ran as
three cases of at most 250 tiles through the cycle bench on both RTLs (1,352
lines compared).

Global routing at 3,351 um
--------------------------

The floorplan, the engine regions and the routability-driven placement of
run 08 come back in one commit at the end of this branch, which reverts
4126611. The RTL commits can be taken without it. We ran the flow at eight
threads up to the clock tree stage. Then global routing ran alone on the
tree's database with the settings of ``flow/route.tcl``, but allowed to end
with overflow (``-allow_congestion``), as in run 08. The same steps on main's
netlist gave run 08's figures again, to the track.

.. list-table::
   :header-rows: 1

   * - Figure
     - Main at 3,351 um (run 08, attempt 3)
     - This run
   * - Global routing overflow (tracks)
     - 3,107 (met1 574, met2 972, met3 744, met4 817)
     - 1 (met2 1)
   * - Gcells over
     - 2,014
     - 1
   * - Setup at ss, placed, ideal clocks
     - -5.737 ns
     - -5.155 ns
   * - Setup at ss, after the tree and repair
     - +0.399 ns, hold +0.100 ns at ff
     - +0.463 ns, hold +0.100 ns at ff
   * - Setup at ss, at global routing, before repair
     - -3.734 ns
     - -2.705 ns
   * - Placed cells, utilization
     - 96,649, 57.7%
     - 86,413, 53.5%
   * - Wire length, global routing
     - 8.81 m
     - 7.80 m

.. list-table:: Global routing of this run, by layer
   :header-rows: 1

   * - Layer
     - Capacity (tracks)
     - Demand
     - Usage
     - Overflow
   * - met1
     - 491,124
     - 173,612
     - 35.4%
     - 0
   * - met2
     - 487,401
     - 241,923
     - 49.6%
     - 1 (vertical)
   * - met3
     - 376,289
     - 217,729
     - 57.9%
     - 0
   * - met4
     - 361,327
     - 151,706
     - 42.0%
     - 0

The one gcell over lies in engine 2's north gap, about 60 um west of its
north bank, where run 08 also had its second hot spot. Engine 0's hot spot of
run 08 is gone.

.. image:: images/12-congestion.png
   :width: 600
   :alt: global routing overflow of the smaller flooding unit at 3,351 um

The router still warns that 19% of the die asks for more than detailed
routing can fill, up to 161% near (580, 690) um, against 23% and 188% on
main. The floorplan check passes except for utilization, which is 53.5%
against 56%. That item is open in ``signoff/pending`` already, and the die
length is locked.

Detailed routing, as a probe
----------------------------

To see whether the last track is all that is missing, we ran the whole of
``flow/route.tcl`` once more on the tree's database, with the first global
routing allowed to end with overflow. This ran from a copy of the script
outside the repository. Repair at global routing left 4 tracks of overflow
and setup at ss at -0.779 ns (hold +0.090 ns at ff). Detailed routing then
stopped after 7 rounds, because the count of violations fell too slowly,
and left 4,060 violations and 877 nets with antenna violations, with no
unrouted net.

.. list-table:: Violations left by detailed routing
   :header-rows: 1

   * - Layer
     - Shorts
     - Metal spacing
   * - met1
     - 594
     - 555
   * - met2
     - 1,533
     - 265
   * - met3
     - 337
     - 362
   * - met4
     - 263
     - 125

The other 26 are cut spacing, cut shorts, minimum holes and opens. The worst
places lie in engine 0's slice of the band, at x 580 to 680 um and y 650 to
695 um, under both closed rows and just west of the east edges of engine 0's
banks (x 688 um). The router had warned of 161% fill there at global routing.
That is run 08's first hot spot, which global routing now hides and detailed
routing still finds.

RTL checks
----------

``signoff run signoff/wse_top.toml --only design,bench,coverage,mutants``
passes all four. The mutant check catches 26 of 30, and 19 of 20 in control
logic (run 11, revision A: 26 of 30 and 18 of 20). Its draw moved by one number after the copy's bound went
away. Survivors 14, 23 and 27 are those of run 07, survivor 101 is run 07's
103, and survivor 19 comes from the same expression as run 07's 18 (in
``slot_candidate_center`` of engine 0). We did not trace whether 19 is the
same bit.

What comes next
---------------

Global routing at 3,351 um is within one track of closing, but detailed
routing is not, so a smaller flooding unit alone does not make the die
route. The remaining crowding is local to engine 0 under both closed rows.
The next attempt should give that spot room, either by a placement that
spreads engine 0's logic away from that corner, or by a further cut in the
windows' landing and write logic. With its registers and the copy, the
window group is still the largest in the unit (57,994 of 186,555 um2 in
engine 0). ``make route`` still stops on the track of overflow on this
floorplan.

Not checked
-----------

Nothing past global routing was checked in the main flow. Equivalence, the
scan shift simulation, the four-state reset check, sign-off timing and
revision B on this netlist were not run. The floorplan check's utilization
item is open, as above.

State in the release
--------------------

The three RTL commits (cfd58b1, 5d8568f and ede7af9) are in the release and
were signed off in run 15 at 3,799 um. The floorplan revert of this run is
not.
