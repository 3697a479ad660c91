Run 13: pixel banks as a checkerboard
=====================================

The directed run must finish every tile within 4,600 cycles, and at release
1.0 its slowest tile took 5,278 (``slow_serpentine_marked``). Run 07 traced
most of the excess to the bank layout. With pixel (r, c) in bank r mod 2, a
window step along a row reads one new column, two words in the other bank
and one in the own bank, in one cycle. A step along a column reads a new row
of three words that all lie in one bank, which has two ports, so it takes two
cycles. The transposed serpentine spent 2,380 cycles waiting on window reads,
against 1,514 on the same serpentine along the rows.

Change
------

The pixels now lie in the banks as a checkerboard, bank (r + c) mod 2, with
the word address {r[4:1], c} unchanged (specification, sections Storage,
Load, Unload and Pipeline, commit 323d149). A pixel and its four diagonal
neighbors (window positions 0, 2, 4, 6 and 8) share a bank, and the other
four neighbors lie in the other bank. A new row or a new column is then two
words in one bank and one in the other, one read cycle in either direction,
and a full window is five words and four, three cycles as before. The RTL
(commit 12f0365) changes these places and nothing in the pipeline:

- A pixel's bank is bit 5 XOR bit 0 of its index, in the routing of the
  write events to the two write buffers and in the commit's room check,
  where a diagonal neighbor now counts in the pixel's own bank.
- The read scheduler reads the own-bank positions in the order 4, 0, 6, 2,
  8 and the far-bank positions in the order 1, 7, 3, 5, so that the centre
  word comes first. Either bank's read-write port reads only when that bank
  would otherwise take longer than the other bank on both ports. We first
  kept the far bank on both ports at all times, as before, and the
  workload's slowest tile then took 4,305 cycles instead of 4,284. The
  write buffers found fewer free read-write ports, filled more often and
  held back more reads (350 withheld against 245 on that tile).
- The load writes row 2p to bank 0 on an even column and to bank 1 on an
  odd one, and the unload takes the four labels of a word from the swapped
  ports.

The cycle bench's withheld-read test follows the new read-port rule
(commit f78840c). The storage model of the case generator places words the
same way, and ``make cases`` writes the same cases. The reference model's
estimate does not depend on the bank layout and is unchanged.

Cycles
------

All twelve runs of ``make THREADS=4 sim`` pass with the same labels, and the
directed run finds the same count on each engine. ``make cycles`` counts the
same pops, serial pops, level changes, second pops, requeues and full window
reads on all 45 tiles as before, so the pop order is unchanged and only the
waiting moves. Counts on engine 0, before at commit 3798148:

.. list-table:: Directed tiles (cycles)
   :header-rows: 1

   * - Tile
     - Before
     - After
   * - ``ramp``
     - 3,478
     - 3,388
   * - ``serpentine``
     - 3,888
     - 3,888
   * - ``spiral``
     - 4,189
     - 3,899
   * - ``stripes``
     - 4,132
     - 4,132
   * - ``checkerboard``
     - 4,199
     - 4,006
   * - ``all_markers``
     - 4,343
     - 4,343
   * - ``one_marker``
     - 3,467
     - 3,337
   * - ``no_marker``
     - 769
     - 769
   * - ``flat0``
     - 3,516
     - 3,414
   * - ``flat255``
     - 3,526
     - 3,414
   * - ``serpentine_levels``
     - 4,579
     - 4,579
   * - ``spiral_levels``
     - 4,789
     - 4,617
   * - ``slow_serpentine_marked``
     - 5,278
     - 4,844
   * - ``slow_serpentine_walls``
     - 5,041
     - 4,600
   * - ``slow_spiral_marked``
     - 4,930
     - 4,733
   * - ``slow_spiral_walls``
     - 4,852
     - 4,656
   * - ``dense_markers`` (seed 101233, see below)
     - 4,481
     - 4,445
   * - ``FIGURE directed_cycles_max``
     - 5,278
     - 4,844
   * - ``FIGURE tile_cycles_max`` (workload)
     - 4,288
     - 4,284

The flood cycles of the slow tiles by class (other holds successor, drain,
commit, second, tail and unclassed cycles):

.. list-table:: Flood cycles by class, before and after
   :header-rows: 1

   * - Tile
     - Issue
     - Window
     - Bank
     - Level
     - Serial
     - Squash
     - Other
     - Flood
   * - ``slow_serpentine_marked``
     - 1,024
     - 2,380 / 1,513
     - 0 / 0
     - 228 / 227
     - 83 / 510
     - 503
     - 51 / 58
     - 4,269 / 3,835
   * - ``slow_serpentine_walls``
     - 1,024
     - 2,378 / 1,506
     - 2 / 9
     - 231 / 228
     - 84 / 512
     - 500
     - 54 / 53
     - 4,273 / 3,832
   * - ``slow_spiral_marked``
     - 1,024
     - 1,919 / 1,525
     - 0 / 0
     - 227 / 226
     - 318 / 514
     - 524
     - 31 / 33
     - 4,043 / 3,846
   * - ``slow_spiral_walls``
     - 1,024
     - 1,699 / 1,304
     - 0 / 2
     - 246 / 246
     - 543 / 739
     - 523
     - 49 / 50
     - 4,084 / 3,888
   * - ``spiral_levels``
     - 1,024
     - 1,628 / 1,286
     - 1 / 2
     - 219 / 219
     - 584 / 753
     - 523
     - 42 / 42
     - 4,021 / 3,849

The transposed serpentine now spends as much on window reads as the one
along the rows (1,513 against 1,514 in ``serpentine_levels``). About half of
the saved window cycles reappear as serial cycles, since a serial pop still
waits for the push of the pop before it, so the flood of
``slow_serpentine_marked`` falls by 434 cycles. With 753 load cycles (241
stalled pairs) and 256 unload cycles it still ends 244 cycles over the
limit.

Speculative issue behind a serial pop
-------------------------------------

Run 07 counted one squash cycle for almost every serial pop, about 500 on
each slow tile, and the planned second change was to issue nothing from the
prefetched level while the pop in flight may still push to the current level.
We tried it on a copy of the RTL before writing it into the specification.
The squash class holds the cycle in which the dropped pop issued, and in a
serial chain that cycle would otherwise wait for the push all the same.

.. list-table:: Trials on the cycle bench (cycles)
   :header-rows: 1

   * - Trial
     - ``serpentine``
     - ``slow_serpentine_marked``
     - ``all_markers``
     - Workload, slowest
   * - Checkerboard as committed
     - 3,888 (478 squashes)
     - 4,844
     - 4,343
     - 4,284
   * - No speculative issue while the tail pop is busy
     - 3,891 (0 squashes)
     - 5,458
     - 5,331
     - 4,587
   * - None while a window word of the tail pop is missing or shows an
       unqueued neighbor at the current level
     - 3,888 (0 squashes)
     - 5,234
     - 5,076
     - 4,427
   * - None while a landed word shows an unqueued neighbor at the current
       level
     - 3,888 (478 squashes)
     - 4,844
     - 4,343
     - 4,284

Removing the squashes from the serpentine saves nothing, and holding the
speculative issue back delays every level change whose tail pop pushes
only to higher levels. The last trial changes nothing, because the word
that holds the next path pixel has not landed when the speculative pop
issues. No version gains a cycle, so none was committed. The second pops and
requeues stayed as before in every trial.

Mutant 1 and the case ``dense_markers``
---------------------------------------

The mutant check (``signoff run signoff/wse_top.toml --only mutants -j
4``) on commit 0ed4984 failed with 25 of 30 caught. The change of the
flooding unit's text moved the draw, which now takes revision B's mutant 1
of run 07 into revision A as well::

  1,all,survived,,"rtl/wse_engine_write_buffer.sv:149:
    u_engine0.u_flood.g_buffer[0].u_write_buffer.patch_addr_early[4] stuck at 1
    in 'insert_addr[k] == patch_addr_early[p]', ..."

The net behind the select bit in ``mutants/mutated.v`` is the same
compare as in run 07: the commit's push (write 2) against the early patch
address of port 0, in the entry 1 chain of the late variant. With the
checkerboard the tile of ``dense_markers`` no longer makes that push land on
a word that bank 0's read-write port is reading. We applied the mutant to a
copy of the RTL, in buffer 0 only, through a parameter of the write buffer.
On the RTL of 3798148 that copy still fails the old tile at output beat 66,
as in run 07, and on this branch it passes it. We then ran 2,000
marker-dense tiles from ``marker_dense_tile`` (seeds 100000 to 101999)
through the cycle bench on the mutated copy. Six gave wrong labels, 15 of
the first 400 gave another count, and many failed the write buffer's
assertion, which the check's netlist does not carry. Seed 101233 has the
settings of the old case (a tenth of the pixels marked, four labels) and
gives a wrong label at output beat 44 with the mutant and the right labels
without it, so it is now the tile of ``dense_markers`` (commit 0a23568).

The same check on commit 0a23568 catches mutant 1 in the directed run::

  PASS  mutants      4 of 4 items passed, 714 s
  all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
  control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The survivors are 14, 18, 24, 28, 100 and 103. Mutants 24 and 28 change the
same expressions as 23 and 27 of run 07 under new numbers, and the
reasoning of run 07 shows all six equivalent. None of them lies in the
code that this change touched. All twelve bench runs and revision B's
twelve runs (``make revb-sim``) pass with the new tile.

Area and timing
---------------

Synthesis (``make synth``) and the flow up to the final netlist (``make
final``) ran on this branch and, for comparison, on a clean clone of commit
3798148, each in its own build folder. The flooding unit alone was also
synthesized with the same script settings and a 10 ns clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3798148
     - This change
   * - Flooding unit, synthesized alone (cells, um2)
     - 24,165, 191,814
     - 24,410, 192,393
   * - ``wse_top`` synthesized (cells, um2)
     - 88,977, 3,093,813
     - 90,009, 3,097,177
   * - Synthesis estimate of the layout, worst slack (ns)
     - +0.084
     - +0.081
   * - Setup at ss after placement (ns)
     - -4.061
     - -3.419
   * - After the tree and repair (ns)
     - +0.385
     - +0.364
   * - At global route after repair (ns)
     - -1.400
     - -0.440
   * - Routed, before the ECO stage (ns)
     - -0.549
     - +0.030
   * - After the routed ECO stage (ns)
     - +0.058 (3 rounds)
     - +0.060 (5 rounds)
   * - Hold at ff, final (ns)
     - +0.108
     - +0.105
   * - Final cells, cell area (um2), utilization
     - 147,265, 1,141,137, 51.3%
     - 148,530, 1,138,880, 51.2%

The flooding unit grows by 0.3%. The new logic is an XOR of two pixel bits
for each bank select and a count compare for the far bank's read-write
port, next to the one the own bank already had. In the commit's room check
the XOR takes register bits (``dec_pixel``, ``tail_pixel``), so no late
signal enters the commit's go condition. The worst synthesis estimate of
``wse_top`` runs from ``dec_push`` to ``queue_near_full`` (+0.081 ns), a
path that the change does not touch. In the flooding unit synthesized
alone, the worst path by ideal clocks and fan-out wires now runs from
``seq_need`` through the read-port choice into a write buffer's drain,
-1.56 ns against -0.96 ns before any repair, and neither the estimate of
``wse_top`` nor the flow shows it among the worst paths. The first ECO
round fell to -1.067 ns and the later ones recovered it.

Not done
--------

- ``slow_serpentine_marked`` is 244 cycles over the limit, and the goal
  ``bench_directed_cycles_max`` stays open. What is left on the slow tiles
  is the serial pop itself (issue, read, landing and capture, about 4
  cycles), the full window read after each level change and the load
  stalls of marked walls.
- The whole sign-off was not run on the branch. The design, bench and
  coverage checks pass (99.64% of lines, 99.12% of branches, as before),
  and the mutant check is given above. Equivalence, sign-off timing, IR
  drop and the layout checks were not run.
- Revision B was checked by its bench only, not by its own mutant draw.
- The search of run 07 was not repeated with the new layout, so a tile
  slower than ``slow_serpentine_marked`` may now exist among other
  families.

Taken back
----------

The change did not bring the directed tiles within 4,600 cycles, and the
review (design review, section "Engine change of run 13") found a blocking
case, ``ramp_diagonal``, which it takes from 3,950 to 4,621 cycles. Built
with the spare cells of run 15 at 3,799 um, the change missed setup by
0.322 ns after the ECO stage, and together with the smaller flooding unit of
run 12 global routing after repair left 4 gcell edges over. We therefore
kept it out of the release. The RTL, specification, bench, model and the
review cases are on the branch merged at bfd13ac and taken back in the
commit after it, so the engine, cases and figures of the release are those
of run 12.
