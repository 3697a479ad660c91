Run 07: the slowest legal tiles and where their cycles go
=========================================================

The specification allows an engine 4,600 cycles a tile, load and unload
included, for every legal tile. Until this run the directed tiles peaked at
4,579 (``serpentine_levels``), and a probe had seen a spiral with walls at
random levels take about 4,810. This run searches for slower tiles, puts the
worst ones into the directed run, and counts where the engine spends its
cycles. The RTL is that of commit f60cf81, unchanged.

Search
------

``model/search_tiles.py`` builds 676 legal tiles from fixed seeds: spirals,
serpentines and depth-first mazes with one-pixel paths at gray 0 (or a raised
level) and one-pixel walls at random levels, plain or marked with the path's
label, ramps in the four directions and the diagonals, marker-dense tiles with
many levels, rows of markers with alternating labels that leave pixels behind
a contested row, and random tiles. Every tile is tried in each of its eight
orientations. The tiles are ranked by the model's cycle estimate, and the top
20 plus the best two of every family were measured with the cycle bench::

    python3 model/search_tiles.py --measure build/tiles
    make cycles CYCLES_FOLDER=build/tiles CYCLES_CASES=candidates
    python3 model/search_tiles.py --report build/cycles/cycles.log --cases-folder build/tiles

The ten slowest measured tiles are all one family, a serpentine that runs
along the columns, with walls at random levels that are marked with the
path's label. Orientation 4 is the transposed serpentine starting at (0, 0),
orientation 5 starts at (31, 0), and 6 and 7 start at the far end.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Model estimate
     - Measured
   * - ``serpentine.marked.s1.t4``
     - 4,799
     - 5,278
   * - ``serpentine.marked.s3.t4``
     - 4,802
     - 5,277
   * - ``serpentine.marked.s3.t5``
     - 4,803
     - 5,276
   * - ``serpentine.marked.s1.t5``
     - 4,800
     - 5,273
   * - ``serpentine.marked.s1.t6``
     - 4,784
     - 5,269
   * - ``serpentine.marked.s4.t5``
     - 4,794
     - 5,267
   * - ``serpentine.marked.s3.t7``
     - 4,788
     - 5,266
   * - ``serpentine.marked.s3.t6``
     - 4,787
     - 5,266
   * - ``serpentine.marked.s1.t7``
     - 4,785
     - 5,264
   * - ``serpentine.marked.s2.t5``
     - 4,790
     - 5,262

The best of the other families measured 5,041 (serpentine along the
columns, unmarked walls), 4,930 (spiral from (31, 0), marked walls), 4,852
(spiral from (31, 0)), 4,532 (random), 4,526 (maze) and 4,473 (contested
rows). Marker-dense tiles and ramps came in under their estimates (4,454
against 4,610, and 3,508 against 4,125).

The directed run now holds the spiral with walls at random levels
(``spiral_levels``) and the slowest tile of each of the four slowest groups.
A tile over 4,600 is printed, not failed, because the sign-off goal judges
the figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (f60cf81)
     - After
   * - ``FIGURE directed_cycles_max``
     - 4,579 (``serpentine_levels``)
     - 5,278 (``slow_serpentine_marked``)
   * - ``FIGURE tile_cycles_max`` (workload)
     - 4,288
     - 4,288
   * - ``spiral_levels``
     - not in the run
     - 4,789 (model 4,557)
   * - Directed run, wall time
     - 0.9 s
     - 1.2 s
   * - All twelve runs, wall time
     - 23.8 s
     - 23.0 s

The goal ``bench_directed_cycles_max`` is therefore open and listed as
pending.

Where the cycles go
-------------------

``tb/wse_cycle_tb.sv`` runs single tiles through ``wse_top`` and watches the
flooding unit of each engine. Its load, flood and unload cycles add up to the
engine's own ``tile_cycles`` on every tile, and it checks every label. Each
flood cycle is put into one class, in this order:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Class
     - Flood cycle in which
   * - issue
     - a pop issues and is not squashed later
   * - squash
     - a speculative pop is dropped (its issue cycle moves here too)
   * - bank
     - window reads wait and a read-write port is left to the write buffer
   * - window
     - window reads wait otherwise, or both slots wait for their data
   * - drain
     - the commit waits for room in a write buffer
   * - commit
     - both slots are busy while a pop's pushes are committed
   * - level
     - issue waits for the next level's head, or for a speculative pop to be confirmed
   * - serial
     - issue waits for a push of the pop in flight
   * - successor
     - issue waits for the next pointer of the last pop
   * - second
     - any cycle up to the decide of a pixel that was popped before
   * - tail
     - the flood has no pop left and drains

``make cycles`` runs the directed, review, searched and workload tiles
(45 tiles, 2 s). The counts beside the model's are those of
``search_tiles.py --report``. The model's serial pops and second pops come
from its own counters. Level changes and window misses are counted from its
pop sequence, where a window miss is a pop more than two rows or columns from
the pop before, so that no window row or column can be reused.

.. list-table:: Counts, measured (model)
   :header-rows: 1

   * - Tile
     - Cycles (model)
     - Pops
     - Serial pops
     - Level changes
     - Second pops
     - Window misses
   * - ``serpentine``
     - 3,888 (4,335)
     - 1,024 (1,024)
     - 488 (488)
     - 2 (1)
     - 0 (0)
     - 10 (10)
   * - ``spiral``
     - 4,189 (4,343)
     - 1,024 (1,024)
     - 496 (496)
     - 2 (1)
     - 0 (0)
     - 2 (2)
   * - ``stripes``
     - 4,132 (4,069)
     - 1,024 (1,024)
     - 0 (0)
     - 224 (223)
     - 0 (0)
     - 521 (521)
   * - ``all_markers``
     - 4,343 (4,613)
     - 1,024 (1,024)
     - 0 (0)
     - 256 (255)
     - 0 (0)
     - 1,024 (1,024)
   * - ``r1_neighbors``
     - 4,429 (4,002)
     - 1,051 (1,051)
     - 0 (0)
     - 76 (75)
     - 27 (27)
     - 869 (869)
   * - ``serpentine_levels``
     - 4,579 (4,549)
     - 1,024 (1,024)
     - 488 (488)
     - 216 (215)
     - 0 (0)
     - 479 (479)
   * - ``spiral_levels``
     - 4,789 (4,557)
     - 1,024 (1,024)
     - 496 (496)
     - 216 (215)
     - 0 (0)
     - 471 (471)
   * - ``slow_serpentine_walls``
     - 5,041 (4,562)
     - 1,024 (1,024)
     - 489 (489)
     - 228 (227)
     - 0 (0)
     - 485 (485)
   * - ``slow_serpentine_marked``
     - 5,278 (4,799)
     - 1,024 (1,024)
     - 488 (488)
     - 225 (224)
     - 0 (0)
     - 482 (482)
   * - workload, 25 tiles
     - 3,648 to 4,288
     - 1,024
     - 0 to 8
     - 21 to 188
     - 0
     - 319 to 924

The engine counts one level change more than the model on every tile with
pops, because it also counts the first level taken at the start of the
flood. Pops, second pops and window misses agree on every tile. Serial pops
agree except on ``ramp`` (24 against 31), ``one_marker`` and seven workload
tiles (one or two fewer), where the engine takes the pushed pixel from the
list head instead of following the push. The flood cycles of the same tiles by
class:

.. list-table:: Flood cycles by class
   :header-rows: 1

   * - Tile
     - Issue
     - Window
     - Bank
     - Commit
     - Level
     - Serial
     - Squash
     - Second
     - Other
   * - ``serpentine``
     - 1,024
     - 571
     - 0
     - 456
     - 43
     - 510
     - 486
     - 0
     - 30
   * - ``spiral``
     - 1,024
     - 911
     - 0
     - 256
     - 341
     - 584
     - 290
     - 0
     - 15
   * - ``stripes``
     - 1,024
     - 1,542
     - 1
     - 481
     - 223
     - 0
     - 0
     - 0
     - 93
   * - ``all_markers``
     - 1,024
     - 1,997
     - 0
     - 0
     - 6
     - 0
     - 0
     - 0
     - 37
   * - ``r1_neighbors``
     - 1,037
     - 1,554
     - 650
     - 167
     - 138
     - 0
     - 4
     - 83
     - 28
   * - ``serpentine_levels``
     - 1,024
     - 1,514
     - 0
     - 7
     - 212
     - 510
     - 502
     - 0
     - 42
   * - ``spiral_levels``
     - 1,024
     - 1,628
     - 1
     - 1
     - 219
     - 584
     - 523
     - 0
     - 41
   * - ``slow_serpentine_walls``
     - 1,024
     - 2,378
     - 2
     - 0
     - 231
     - 84
     - 500
     - 0
     - 54
   * - ``slow_serpentine_marked``
     - 1,024
     - 2,380
     - 0
     - 0
     - 228
     - 83
     - 503
     - 0
     - 51

Other holds the successor, drain, tail and unclassed cycles, none above 93
on these tiles. Over all 45 tiles, the cost of each class per event is:

.. list-table::
   :header-rows: 1

   * - Class
     - Cycles
     - Events
     - Cycles an event
   * - issue and successor
     - 46,714
     - 45,084 pops
     - 1.04
   * - window
     - 67,535
     - 24,434 window misses
     - 2.76
   * - level
     - 7,999
     - 4,903 level changes
     - 1.63
   * - serial
     - 3,527
     - 3,996 serial pops
     - 0.88
   * - squash
     - 3,990
     - 3,857 squashes
     - 1.03
   * - bank
     - 5,429
     - 5,435 withheld reads
     - 1.00
   * - drain
     - 125
     - 834 blocked commits
     - 0.15
   * - second
     - 86
     - 28 second pops
     - 3.07

A least-squares fit of the measured flood cycles to the model's counts over
the same tiles gives 2.46 cycles a pop, 1.89 a serial pop, 0.47 a level
change, 6.3 a second pop and 0.99 a window miss, with a worst residual of
590 cycles. The fit is poor because the slowest tiles depend on something the
model does not count, described below.

Cause
-----

Three things make the searched tiles slow, and the model's estimate sees
only the last.

- A serial pop along a column costs about one cycle more than one along a
  row. A step along a row reads one new column, two words from the other
  bank on its two ports and one from the own bank, in one cycle. A step
  along a column reads a new row of three words that all lie in the other
  bank, which takes two cycles. Transposing the serpentine with walls at
  random levels moves it from 4,579 to 5,041 cycles, and its serial cycles
  become window cycles (510 to 84, and 1,514 to 2,378).
- After a level change the next pop is far from the last one, so its window
  is read whole. With walls at random levels about half the pops are such
  misses. Every serial pop also issues a speculative pop from the prefetched
  level that is squashed a cycle later, which costs one cycle each (290 to
  524 squash cycles on the path tiles).
- Marked walls stall the load wherever both pixels of a pair are walls at two
  levels, 241 pairs in the transposed serpentine, which the model counts.

The engine is within 4,600 on every directed tile of the specification and
on the workload, so the block misses the limit only on tiles of this kind.
A fix belongs to the engine's pipeline (a second read slot for a row step,
or no speculative issue while a push to the current level may still come),
and the model's estimate needs a cost for a row step and for a full window
read before it can rank such tiles correctly.

Not checked
-----------

- The tiles were measured on engine 0 alone, except ``serpentine_levels``,
  which the directed run repeats on all three engines with the same count.
- The search covers the families above. A slower legal tile may exist, and
  the ranking by the model's estimate misses row steps, so families with
  many of them were measured only through the best two of each family.
- The classes follow the flooding unit's signals as they are in this RTL.
  When the pipeline changes, the signal block at the top of the cycle bench
  must be repointed, and the bench then checks again that its total equals
  the engine's count.
