Run 16: the 3,351 um die with a tree stage that meets its limits, and release 1.2
=================================================================================

Run 14 routed the 3,351 um floorplan (engine regions, streets of 40% at the
wide gaps) on the checkerboard banks that run 13 took back, and was never
signed off. This run put that floorplan back under the release RTL and the
release ECO stage (commit 876fb6e), rebuilt the clock tree stage so that it
meets the clock limits by itself, moved the supply feed points, and tried to
close the routed ECO stage at 3,351 um. The tree stage closed; setup at ss
after the ECO stage did not, on any of the builds below. Release 1.2 therefore
keeps the 3,799 um layout of release 1.1, and the 3,351 um flow stays in the
history (commits 876fb6e to d2cad3e, taken back in d62bc60).

Figures of a build name the commit of its flow. The builds ran in their own
folders at eight threads. The sign-off figures at the end are those of
``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit d62bc60.

The tree stage
--------------

On the first 3,351 um build (876fb6e, with the chain fix of 58fcb9c) the
routed tree, before any ECO round, had 413 clock pins over 150 ps at
typical, up to 1,325 ps, and a skew of 1.27 ns at ss. We read the sinks on
the routed database with the PDK's extraction rules of each corner
(``nom`` at typical, ``max`` at ss, ``min`` at ff) and traced the worst:

- SRAM clock pins hung on the nearest leaf, which could be a leaf that the
  builder had made for two spare flops with a buf_1 (``clk1`` of engine 1's
  second bank, 1,325 ps). The ECO's first round then built a chain for each
  SRAM pin, after the tree had been balanced and repaired.
- Spare flops that the builder had clustered on a leaf of their own were
  moved to the leaf of the nearest logic flop of the same branch, up to
  633 um away. The groups in the outer channels (y = 23 and 1,185 um) have
  no logic flop within 440 um, and the pclk groups at the middle of the
  bridge's box are 400 to 630 um from a pclk flop, so the leaf wire ran
  through a macro gap to them (``clknet_leaf_17_pclk``, 725 ps).
- The other pins over 150 ps were leaves that such moves had stretched.

The tree stage (``flow/cts.tcl``, commits 58fcb9c, 6fc0da8 and 5b9fdd1) now
does, after the builder:

- builds the SRAM chains (moved from the ECO stage), from a leaf that clocks
  logic flops, with the chain round the end of the macro that is inside the
  core;
- moves a spare flop to the leaf of the nearest logic flop of its clock,
  through the clock gates too, only where one is within the spare reach
  (150 um, plus the 10 um margin), and otherwise leaves it on the leaf
  that the builder made and balanced for it (87 of 366 flops here);
- replaces weak tree cells (moved from the ECO stage);
- gives the builder a sink slew aim of 0.22 ns at ss, and gives a leaf whose
  sinks read over 0.20 ns at ss on the placed wires the size 16 driver of
  its kind (typical slew runs at 0.61 of that at ss on the extracted
  layout);
- puts a delay cell at the head of an SRAM chain that ends more than
  0.25 ns before the flops' median at ss. A chain of clkinv_8 came 0.45 to
  0.70 ns before the flops after routing, which alone broke the skew limit.

The spare check (``scripts/check_spares.tcl``) took the rule along: a spare
flop with no logic flop of its clock within 150 um may hang on a leaf of
its own. The ECO stage's far-spare-leaf swaps were dropped, since the tree
stage sizes the leaves by their slew; on the build of 58fcb9c they had moved
6,642 cells and taken setup from -0.82 to -1.75 ns.

Routed, before any ECO round, with the three extractions:

.. list-table::
   :header-rows: 1

   * - Figure
     - 876fb6e (tree of release 1.1)
     - 58fcb9c
     - 6fc0da8
   * - Clock pins over 150 ps at typical, worst
     - 413, 1,325 ps
     - 0, 138 ps
     - 0, 123 ps
   * - clk sinks span at ss (flops and SRAM pins)
     - 1.269 ns
     - 0.960 ns
     - 0.629 ns
   * - clk sinks span at ff
     - 0.505 ns
     - 0.318 ns
     - 0.237 ns
   * - Flops alone, span at ss
     -
     - 0.447 ns
     - 0.451 ns
   * - Insertion delay at ss, median flop
     - 4.92 ns
     - 4.97 ns
     - 4.84 ns

With 6fc0da8 the tree meets the 150 ps and the 0.7 ns limits before the ECO
stage, and the skew trim found nothing to do (0.633 ns at ss before it).
These are our own readings, not sign-off's: ``make clock-slew`` counts every
pin of the tree nets, buffer inputs included (595 pins over 150 ps on the
release layout, worst 287 ps at a leaf buffer's input), where sign-off's
``clocks`` check reads the register and SRAM clock pins (112.9 ps on the
same layout). Sign-off read the build of 6fc0da8 too (below).

The insertion delay stays at about 4.8 ns at ss. Of it, 2.0 ns is the trunk
from the pin to the tap buffers, which the builder buffers again in five
stages (its longest wire is 991 um from the root), and 2.6 to 3.0 ns is
the seven or eight levels of each engine's gated tree over a slice of
1.1 mm by 1.19 mm. We did not change the trunk.

Routing and the ECO stage
-------------------------

Detailed routing ended clean on every build (388 to 923 s), but the band
stays crowded. On the build of 6fc0da8 the global router counts 10,870
tracks over 115% before repair at global routing and 28,408 after it, up to
167% near (552, 690) um, in engine 0's part of the band. Setup at ss:

.. list-table::
   :header-rows: 1

   * - Build
     - Global route, after repair
     - Routed, before the ECO
     - After the ECO stage
   * - 876fb6e
     - -1.370 ns
     - -0.431 ns, 151 slew misses
     - -0.818 ns after 6 rounds
   * - 58fcb9c
     - -0.933 ns
     - -0.187 ns, 93
     - -1.752 ns after 6 rounds and the far-leaf swaps
   * - 6fc0da8
     - -1.186 ns
     - -0.150 ns, 74
     - -0.486 ns, 0 misses, after 6 rounds and the detours
   * - 5b9fdd1 (repair at high effort)
     - -1.174 ns
     - -0.773 ns, 106
     - -1.570 ns after 2 rounds, stopped

The worst path of 6fc0da8 is engine 2's ``seq_need`` into the write
buffer's match and address entries, 8.8 ns of logic at ss. Each ECO round
fixes the worst paths on the extracted wires, but the nets that it changes
are routed again round the crowded band: the incremental route of 300 to
600 nets reports 650 to 4,100 tracks of overflow, and in one of the
variants below a repair buffer's net came out with 0.31 pF and 1.35 ns of
slew. The next round then starts
worse. On the routed database of 6fc0da8 we tried, with changes to the ECO
script that were not committed:

.. list-table::
   :header-rows: 1

   * - ECO variant
     - Setup at ss after each round
   * - Slew repair margin 10% (was 30%)
     - -1.044 ns (round 2), -0.491 ns (round 3)
   * - The same, with the route stage's global route made again first
     - -0.372, -1.039 ns
   * - The same, with repair at high effort
     - -0.613, -0.942 ns
   * - Incremental route with 3 rounds against congestion
     - -0.727, -1.042, -0.390, -0.835 ns, and -1.380 ns after the detours
   * - Incremental route with unlimited capacity
     - detailed routing still at 1 to 23 violations after 10 minutes, stopped
   * - A whole new route after each round's edits
     - without accepting overflow: stops (2 gcell edges over); with it:
       -0.529 ns (86 slew misses), -0.429 ns (36), stopped
   * - Setup repair without cell moves
     - the same as the 3-round row in its first rounds, stopped

Sign-off on the best build
--------------------------

We rebuilt 6fc0da8 from its committed flow (the same figures again: -0.150
ns routed, -0.486 ns after the ECO stage) and ran ``signoff run --only
slack,clocks,electrical`` on it:

.. list-table::
   :header-rows: 1

   * - Check
     - 3,351 um, 6fc0da8
     - 3,799 um, release (run 16)
   * - clocks: clock-pin slew at typical, skew figure
     - pass, 120.6 ps, 0.445 ns
     - pass, 112.9 ps, 0.527 ns
   * - Clock arrival at ss (sign-off's ``clock_arrival``)
     - 4.70 ns
     - 4.01 ns
   * - slack: setup at ss, hold at ff
     - fail, -0.230 ns (9 of 32,722 endpoints, 0.41 ns in all), +0.096 ns
     - pass, +0.195 ns, +0.103 ns
   * - electrical
     - fail, 10 pins over 1 ns at ss and typical in both modes, worst
       2.13 ns at the select of a reset bypass mux (``_071162_/S``)
     - pass, 19 of 19

Sign-off reads setup 0.26 ns better than the flow's own extraction, but the
same paths of engine 2 miss. The slew misses are on the ``test_mode``
buffer tree. 6fc0da8 moved the port buffers from the first ECO round to
placement, so that net was last repaired before routing, and the ECO
stage's own count of slew misses, which reads the functional SDC and its
case analysis on ``test_mode``, saw none. That is a fault of the change,
not of the die, and it went with the flow when the release went back to
3,799 um.

Margin
------

Global routing of the placement of 6fc0da8 with 0.05 of met1 and met2 held
back (``make route-margin``) leaves 180 tracks of overflow (134 on met1, 46
on met2). A second placement seed (2) at the settings of 6fc0da8 routes
globally after the tree stage without overflow (25,925 tracks over at the
first route, against 23,106 for seed 1), so the seed is not what limits
the die. On the shipped 3,799 um layout the same margin leaves 14 tracks
(1 on met1, 13 on met2), and seed 2 of release 1.1's flow also routes
globally after the tree stage without overflow.

The 3,799 um layout with the new tree stage
-------------------------------------------

A build of the flow of d2cad3e with the 3,799 um floorplan put back (not
kept) closed the ECO stage at +0.065 ns at ss and +0.110 ns at ff with no
slew miss, but needed the skew trim (0.772 ns at ss before it, on an SRAM
chain of engine 2 that ended late), against +0.195 ns for release 1.1. It
was not signed off, and release 1.2 keeps release 1.1's flow.

Feed points
-----------

``scripts/feed_points.tcl`` prints both ends of every met5 strap segment of
the power grid, and ``make feed-points`` compares both sign-off
configurations with it (fault run: the strap ends of the 3,351 um die must
fail). At 3,351 um the top and bottom straps are cut at the pin gaps, so the
lists have 30 VDD and 32 VSS points there. The 3,799 um lists are
unchanged.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit d62bc60,
whose layout is that of release 1.1, took 89 minutes for both revisions,
synthesis and layout included. The project's own checks passed, each with
its fault run (floorplan, feed points, four-state reset, scan shift,
equivalence, skew 0.505 ns at ss and 0.175 ns at ff, spares 2.19% and
0 of 366 flops off a leaf, clock-tree slew). The sign-off lines:

.. code-block:: text

   SIGNOFF OPEN wse_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN wse_top_revb (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16, revision A
     - Run 16, revision B
   * - Setup at ss, hold at ff
     - +0.195 ns, +0.103 ns
     - +0.195 ns, +0.103 ns
     - +0.195 ns, +0.103 ns
   * - Clock-pin slew at typical, skew figure, clock arrival at ss
     - 112.9 ps, 0.527 ns
     - 112.9 ps, 0.527 ns, 4.01 ns
     - 112.9 ps, 0.527 ns, 4.01 ns
   * - IR drop, VDD and VSS
     - 1.93%, 1.60%
     - 1.93%, 1.60%
     - 1.93%, 1.60%
   * - Directed run, slowest tile
     - 5,278 cycles
     - 5,278 cycles, with ``slow_diagonal_marked`` (4,861) and ``r3_pair``
       in the run
     - the same
   * - Mutants, coverage
     - 26 of 30, 19 of 20; 99.6%, 99.3%
     - 26 of 30, 19 of 20; 99.6%, 99.3%
     - 26 of 30, 19 of 20; 99.6%, 99.3%
   * - ECO of revision B
     - (a) 3 tie cells, (b) 29 gates, 58 nets
     -
     - (a) 3 tie cells, 8 pins; (b) 29 gates; 58 nets; XOR of 60 base
       layers equal; equivalence passed

The lock check is not applicable in a clean clone; in the working copy
``signoff run --only lock`` passes (2 of 2 items). Run 15 counted it among
its 28 checks of revision A. The figures that ``--record`` writes to
``runs/signoff.csv`` came out equal to run 15's. ``make handoff`` then ran
on this build for both revisions, with its read-back and fault runs.

Not done
--------

- The 3,351 um die is not closed. Setup at ss after the ECO stage is the
  class, -0.49 ns on the best build, with the crowded middle band as the
  cause.
- Only sign-off's slack, clocks and electrical checks ran on a 3,351 um
  build; the tree stage's figures before the ECO stage are our own
  readings.
- The trunk was not changed, so the insertion delay stays at about 4.8 ns
  at ss at 3,351 um (about 4.0 ns on the shipped layout).
- Revision B, ``doc/respin.rst`` and the hand-off were made on the shipped
  3,799 um layout, not at 3,351 um.
