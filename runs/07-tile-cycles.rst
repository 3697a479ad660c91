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
path's label. Orientation 4 is the transposed serpentine starting at (0, 0), and
orientations 5, 6 and 7 start at (31, 0), (0, 31) and (31, 31).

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
A tile over 4,600 is printed, not failed, in every run, because the sign-off
goals judge the figures.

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
     - 2.3 s (every tile on each engine)
   * - All twelve runs, wall time
     - 23.8 s
     - 26.4 s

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

Surviving mutants
-----------------

Seven mutants survived the mutant check of run 06. The check injects each
mutant into one instance, so a mutant of the flooding unit sits in one engine
and leaves the other two as they were. We repeated every survivor in a build
of the mutated netlist with the new bench. Mutants 18 and 23 were also
applied to a copy of the RTL in all engines and run through the cycle bench
on 189 tiles (directed, review, searched, workload, rough and the 48 measured
candidates).

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Number
     - Mutant
     - Result
   * - 14
     - Read-port chip select of engine 2's bank 0 held on (``!rd_en`` stuck
       at 0)
     - Equivalent, see below
   * - 18
     - Column match of engine 0 for an offset of zero, candidate 3 (the
       first pending push) against slot 1, inverted
       (``column_match[2]``)
     - Equivalent, see below
   * - 23
     - Candidate-centre match of engine 2 without its upper bound
       (``target <= 31`` stuck at 1)
     - Equivalent, see below
   * - 27
     - Write-buffer hit on a draining entry, in the mask logic of engine 1
       (``!drain_select[i]`` stuck at 1)
     - Equivalent, see below
   * - 100
     - Upper bound of the window copy's source in engine 1
       (``source < 9`` stuck at 1)
     - Equivalent, see below
   * - 102
     - Last-slot view of engine 0 (``last_slot`` stuck at 0 in
       ``!last_slot``)
     - Caught by the directed run, which now runs every tile on each engine
       and compares the counts. The mutant only slows engine 0 (``spiral``
       4,197 cycles against 4,189 on engines 1 and 2), and the labels of
       every tile up to that point were right.
   * - 103
     - Push pipeline's advance of engine 0 held on as the load condition of
       the ``push1`` registers
     - Equivalent at the outputs, see below

Mutant 14. With ``csb1`` held low the bank's read port reads every cycle, and
``dout1`` carries a word (or x on a collision) where it would otherwise carry
x. Two users read the registered data. The flooding unit takes a landing
word only when ``land_valid`` is set, which follows ``tag1_valid`` and
``tag2_valid`` from ``read_valid``, and ``read_valid`` is exactly the
unmutated ``rd_en`` (``port_read_rd``). The unload takes its data only when
``valid`` is set, two cycles after ``send``, and ``send`` drives ``rd_en``.
The load never uses the banks' read ports. No output depends on a read the
port would not have made, so only the macro's pins change, in cycles whose
data nobody uses.

Mutant 23. Without the upper bound, a match index j also matches when base
+ j - 2 is 32 or 33, which wraps to value 0 or 1. That needs base 30 or 31
and value 0 or 1. ``slot_candidate_center`` only matters through
``copy_center``, which ``center_next`` reads only with ``copy_mask[s][4]``
set, and the centre is reused only when the new pixel lies within one row and
one column of the previous one (``SHARED_OFFSET[1]`` holds offsets -1 to
+1). A value within one of a base of 30 or 31 is 29 or more, so a wrapped
match can never stand beside a real one where the centre is copied. The
changed bits are never read. The cycle bench found the same labels and counts
on all 189 tiles with the change in all engines.

Mutant 27. The mutated copy of ``hit`` feeds only ``if (!hit[i])
variant_mask[v][i] = 3'd0`` inside ``if (take[i])``. ``take`` itself uses
the unmutated ``hit``, so an entry is taken either because its unmutated
``hit`` is 1, where the mutated one is 1 too, or because it is the lowest
free entry, where ``entry_valid`` is 0 and both copies are 0. The two copies
differ only on the entry being drained, which is never taken. The mask, and
so every entry, is unchanged.

Mutant 100. ``copy_mask``, ``copy_row`` and ``copy_column`` of a slot are
written together at issue (``copy_mask`` from ``issue_reuse``, reset to 0,
and cleared on a copy or a squash). A position p is reused only when the row
match bit j of the new pixel is in ``SHARED_OFFSET[p / 3]``, that is when
p / 3 + j - 2 lies in 0 to 2, and likewise for the column. The follow push
gives the same for its direction through ``follow_reuse``. The source
position 3 (p / 3 + j - 2) + (p % 3 + k - 2) is then always 0 to 8, so
``source < 9`` is true wherever ``copy_go[s] && copy_mask[s][p]`` holds, and
the mutant changes nothing. The same bound in the other copy loop is
redundant for the same reason.

Mutant 103. With the condition held on, ``push1_level``, ``push1_pixel``,
``push1_linked``, ``push1_from_table`` and ``push1_forward`` load every cycle
instead of only with ``push0_advance``. ``push1_valid`` still follows
``push0_advance``. Every reader of the ``push1`` fields is gated by
``push1_valid`` (``push0_hit1``, ``push_below``, ``push1_forward``), and
every reader of the ``push2`` fields that they feed is gated by
``push2_valid`` (``event_valid[0]``, ``table_write``, ``fetch_open`` and the
fetch update). What remains is ``table_rw_addr``, ``table_rw_wmask`` and
``table_rw_wdata``, which reach the table macro while its write enable is
low, where the macro ignores them.

Mutant 18. The check reports only the expression::

  18,all,survived,,"rtl/wse_engine_flood.sv:716: '(target >= 0) && (target <= 31)
    && (value == 5'(target))' inverted, in the logic of u_engine0.u_flood.slot_candidate_center"

Its own files name the bit. In ``mutants/mutated.v`` select bit 18 inverts
``match[2]`` of the ``offset_match`` call that compares the column of
candidate 3 (``dec_neighbor[current_index]``, the first pending push at the
current level) with the column of slot 1, and ``mutants/rtl.json`` names the
net ``column_match[2]`` of that loop pass (s = 1, k = 3). It is a column bit,
set when the candidate stands in the same column as the slot's pixel, and not
row bit 0 or 4. The bit feeds
``near``, ``match_index`` and the reuse mask of that pass, and bits 1, 4 and 7
of ``slot_candidate_center[1][3]``. All of them reach a register only through
``issue_copy_*`` and ``issue_reuse``, and only when ``pick`` is 4'b1000, that
is when a pop issues from the pending push.

That pick is never taken. It needs a pending push at the current level while
``head_valid`` is low and the last pop is not busy. During a commit the head
can only have gone invalid at the decide of the tail, because a level change
waits until no commit is active. A push at the current level is one whose
neighbor is not above the current level, so the same decide also had
``decide_follow`` set, and ``follow`` issued that push in the decide cycle
itself. Every pop issued after the tail is speculative (a successor is not
issued past the tail, and a level change waits for the tail's decide), so at
that decide either ``spec_busy`` is set or the tail is the youngest pop, and its
full window means that none of its reads is still waiting. The follow
condition holds in both cases. The follow pop then stays busy and youngest
until the commit writes its push and sets ``head_valid`` again: its own decide
needs a valid head, no drop applies to a pop that is not speculative, and
nothing else issues while the head is invalid. ``last_busy`` is therefore set
in every cycle in which the pending-push pick could be chosen, and the mutant
changes no register.

We applied the same change to a copy of the RTL, in engine 0 only, as one
line after the column match in the candidate loop::

  if ((s == 1) && (k == 3)) column_match[2] = !column_match[2];

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Run
     - Result
   * - Mutated copy, all twelve bench runs (``make THREADS=4 sim``)
     - pass, with the same ``tile`` and ``FIGURE`` lines as the committed
       RTL and equal counts on the three engines
   * - Mutated copy, cycle bench on engine 0: the 45 tiles of ``make
       cycles`` and 2,724 more
     - every ``TILE`` and ``CLASSES`` line equal to the committed RTL
   * - The check's own build of the mutant (``+signoff_mutant=18``), directed
       run
     - pass, the same counts as with no mutant
   * - Committed RTL with a count of issues by pick, all twelve runs
     - no pending-push issue on any engine (3,963 follow issues on each
       engine in the directed run)
   * - Copy with the same bit inverted for candidate 0 (the list successor)
       of slot 1 instead
     - 11 of 12 runs fail, at the assertion that only a speculative pop is
       dropped or on the output watchdog

The 2,724 tiles are the 676 candidates of ``model/search_tiles.py`` and 2,048
tiles made from seeds 1 to 4 with its random, marker-dense and contested
generators, and plateaus of two to four levels with 1 to 20 markers. They ran
as multi-tile cases through the cycle bench, and through the main bench's rough
run with and without the check's mutant. The last row shows that the bench
catches this bit where the candidate is used. No tile can catch mutant 18, so
no case was added for it.

The check on the final bench, ``signoff run signoff/wse_top.toml --only
mutants -j 2``, on the RTL of f60cf81::

  PASS  mutants      4 of 4 items passed, 1222 s
  all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
  control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - This run
   * - Mutants caught, all modules
     - 26 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 18 of 20
   * - Survivors
     - 7
     - 6 (14, 18, 23, 27, 100, 103)

All six survivors are equivalent by the reasoning above, which the
check's own proof did not finish.

The same check after the record of mutant 18, with the RTL and bench
unchanged, draws the same 50 mutants and gives the same verdicts::

  PASS  mutants      4 of 4 items passed, 851 s
  all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
  control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The figures stay at 26 of 30 and 18 of 20, because the check counts an
equivalent mutant that its proof did not settle as a survivor.

Revision B mutant 1
-------------------

The mutant check on revision B (``signoff/wse_top_revb.toml``) caught 25 of
30 and drew one survivor that revision A's draw did not have::

  1,all,survived,,"build/revb/rtl/wse_engine_write_buffer.sv:149:
    u_engine0.u_flood.g_buffer[0].u_write_buffer.patch_addr_early[4] stuck at 1
    in 'insert_addr[k] == patch_addr_early[p]', in the logic of
    u_engine0.u_flood.g_buffer[0].u_write_buffer.variant_match (Yosys's $eq, pin B, bit 4 of 9)"

The write buffer is the same in both revisions. In ``mutants/mutated.v``
select bit 1 ORs bit 4 of the early patch address of port 0 (the read-write
port of bank 0, that is ``tag1_pixel[0]``) in one compare. That compare sits
in the mux chain of entry 1 in the late variant (``v = 1``) and belongs to
write 2, the commit's push. Bit 4 of a bank address is pixel column bit 4.
The match says whether a word that lands in the next cycle must be patched
from an entry written in the cycle its read was in flight. The mutant makes
two errors. A push to a column below 16 no longer patches its own word as it
lands (the word shows no queued flag and the old next pointer). A push to a
column of 16 or more patches the word 16 columns to its left.

The directed tiles, workload and rough tiles do set the bit, but the landing
was either not used (a stale ``tag1_pixel`` with no read, or a dropped pop)
or changed nothing that reached a label or the count. We applied the change
to a copy of the RTL in engine 0 alone and ran the cycle bench on about
1,750 random, contested, plateau and marker-dense tiles. Some of them gave
another count on engine 0, three gave wrong labels, two never finished, and
some failed the write buffer's own assertion (two writes of one word in a
cycle). In
``marker_dense_tile(random.Random(100092), 0.1, 4)`` of
``model/search_tiles.py``, pixel (22, 15) is pushed while the pop at (21, 14)
reads it on port 0. The word lands without its queued flag, so (21, 14)
pushes it a second time and the level list is corrupted.

That tile is now the case ``dense_markers`` (``model/gen_cases.py``) and the
last tile of the directed run. It takes 4,525 cycles in revision A and 4,435
in revision B, under the directed maximum of 5,278, so no listed figure
changes. The directed run of revision B grows from 204,475 to 218,401
cycles (2.0 s).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Run
     - Result
   * - Committed RTL, ``make THREADS=4 sim``
     - all twelve runs pass, ``tile dense_markers cycles 4525`` on each engine
   * - Committed RTL, ``make revb-sim``
     - all twelve runs pass, ``dense_markers`` 4,435 cycles
   * - Mutated copy, ``make THREADS=4 sim``
     - directed fails at ``dense_markers``, output beat 66; rough fails on
       the write buffer's assertion
   * - Mutated copy, ``make revb-sim``
     - directed fails at ``dense_markers``, output beat 77; rough as above
   * - The check's netlist of revision B with ``+signoff_mutant=1``, revision
       B bench, directed run
     - fails at ``dense_markers``, output beat 77; the same netlist with no
       mutant passes

The rough run fails only on an assertion, which the check's netlist does
not carry, so the directed case is what catches the mutant there.

The check on revision B with the new bench, ``signoff run
signoff/wse_top_revb.toml --only mutants -j 2``, draws the same mutants and
catches mutant 1 in the directed run::

  PASS  mutants      4 of 4 items passed, 865 s
  all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
  control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

The four survivors left in the draw are 14, 18, 23 and 27, and 103 in control,
all shown equivalent above.

Not checked
-----------

- No formal proof shows that the pending-push pick is never taken. The
  argument above and the runs with the mutated copy stand in for it.

- The cycle bench measures each tile on engine 0. The directed run repeats
  every directed tile on all three engines and finds the same count.
- The search covers the families above. A slower legal tile may exist, and
  the ranking by the model's estimate misses row steps, so families with
  many of them were measured only through the best two of each family.
- The classes follow the flooding unit's signals as they are in this RTL.
  When the pipeline changes, the signal block at the top of the cycle bench
  must be repointed, and the bench then checks again that its total equals
  the engine's count.
