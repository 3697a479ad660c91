Lesath-WSE specification
========================

Lesath-WSE is a marker-driven watershed block. Tiles of 32 x 32 pixels come in
on a 64-bit AXI4-Stream at the west edge, each pixel carrying an 8-bit gradient
value (its gray level) and an 8-bit marker. A dispatcher hands each tile to a
free flooding engine, the engine floods the tile from its markers, and a
collector at the east edge sends one 8-bit label per pixel out on a second
64-bit AXI4-Stream, in the order the tiles came in. Three engines work side
by side, each with two 512x32 SRAM banks for its pixels and one 256x32 SRAM
table for its gray-level queues, so the block holds nine OpenRAM macros. An APB3
port in its own clock domain carries configuration, status and counters.

The block is built flat as one level, ``wse_top``, in sky130hd at 100 MHz. What
is seen at the ports and registers is given in the *Lesath-WSE interface*. This
page explains how the block works inside and why it is built that way.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Name
   * - Top module, level
     - ``wse_top``
   * - Engine module, instances
     - ``wse_engine``, ``u_engine0`` to ``u_engine2`` (``g_engine3.u_engine3``
       and ``g_engine4.u_engine4`` with four or five engines)
   * - Engine macros
     - ``u_engineN/u_bank0/u_macro``, ``u_bank1/u_macro``, ``u_table/u_macro``
   * - Sizing parameter
     - ``NUM_ENGINES``, 3 (3 to 5 accepted; three come nearest the
       planned 80,000 cells, see the run records)
   * - Clocks
     - ``clk`` (core, 10 ns), ``pclk`` (APB, 20 ns, asynchronous to ``clk``)
   * - Resets
     - ``rst_n`` for ``clk``, ``presetn`` for ``pclk``, both active low
   * - Modes
     - ``func``, ``shift`` (both clocks at 40 ns, ``scan_en`` and ``test_mode`` at 1)

Flooding rule
-------------

Each engine floods by Meyer's rule. Every gray level has a FIFO of pixels, and
the engine always takes the pixel at the head of the lowest nonempty level. The
rule below is exact. The reference model follows it, and the testbench compares
every label of every tile against the model.

Pixel (r, c) has row r and column c, both 0 to 31. Its neighbors are the
in-tile pixels of its 3 x 3 window, always visited in the scan order NW, N, NE,
W, E, SW, S, SE. Each pixel has a gray level, a label and a queued flag.

Load order
~~~~~~~~~~

The engine loads a tile two pixels at a time, by row pairs. For p = 0 to 15 and
c = 0 to 31 it loads pixel (2p, c) and then pixel (2p+1, c). Every pixel takes
its gray level, and its label is set to its marker. A marker pixel (marker not
0) also gets its queued flag set and is put at the head of its gray level's
list as it is loaded. A level's markers therefore stand in reverse load order.
For example, a marker at (1, 2) is loaded before one at (0, 5), so the marker at
(0, 5) is popped first.

Pops and pushes
~~~~~~~~~~~~~~~

The engine repeats the following until every list is empty. It takes the head
pixel P of the lowest nonempty level L.

1. If P is unlabelled (label 0), it looks at its labelled neighbors (label not
   0) in scan order.

   - If there is at least one and they all carry one label, P takes that label.
   - If two of them differ, P stays 0. It is contested and becomes a
     watershed line pixel.
   - If none is labelled, P stays 0, its queued flag is cleared, and it pushes
     nothing. A labelled neighbor can push it again later.

2. Unless P had no labelled neighbor, P now pushes every in-tile neighbor whose
   queued flag is 0, in scan order, at the tail of level max(L, gray of the
   neighbor), and sets that neighbor's queued flag. This holds for a pixel
   that was labelled before, one that has just taken a label, and a contested
   pixel.

Because every push goes to level L or above, the current level never falls
during a flood. A tile without a marker pushes nothing and returns all labels
0.

The rule for a pixel with no labelled neighbor matters at a narrow entrance.
Such a pixel can only have been pushed by a contested neighbor. If it became a
line pixel and pushed its neighbors, every pixel behind it at the same level
would meet only line pixels and turn into line too, although no two labels
disagree there. Leaving it unqueued lets the flood come back to it at a higher
level from a labelled side.

Worked example
~~~~~~~~~~~~~~

Take markers 1 at (0, 0) and 2 at (0, 2) at gray 10, pixels (1, 1) and (2, 1)
and a 10 x 10 basin at rows 3 to 12, columns 0 to 9 also at gray 10, and
everything else at 200. After the load, level 10 holds (0, 2) ahead of (0, 0).

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - Pop
     - Pixel
     - Decision
     - Pushes
   * - 1
     - (0, 2)
     - Marker, label 2
     - (0, 1), (0, 3) at 200, (1, 1) at 10, (1, 2), (1, 3) at 200
   * - 2
     - (0, 0)
     - Marker, label 1
     - (1, 0) at 200
   * - 3
     - (1, 1)
     - Neighbors 1 and 2, contested, stays 0
     - (2, 0) at 200, (2, 1) at 10, (2, 2) at 200
   * - 4
     - (2, 1)
     - No labelled neighbor, stays 0, queued flag cleared
     - None
   * - 5
     - (0, 1)
     - Neighbors 1 and 2, contested
     - None
   * - 6
     - (0, 3)
     - Label 2
     - (0, 4), (1, 4) at 200
   * - 7
     - (1, 2)
     - Label 2
     - (2, 1) again, now at 200, and (2, 3) at 200

Level 10 is empty after pop 4, and the flood goes on at level 200. The basin is
then flooded at level 200 from both sides. Column 0 takes label 1, column 1
stays a line, and columns 2 to 9 take label 2. Had pixel (2, 1) pushed at pop
4, all 100 basin pixels would have become line. This tile is the ``basin``
test case.

Properties
~~~~~~~~~~

The model asserts these, and the engine's assertions can use the same ones.

- No pixel is pushed while it is on a list.
- A pixel takes a label, or is found contested, in exactly one pop. Every
  marker pops exactly once.
- Only a pop without a labelled neighbor repeats. A pixel can be pushed again
  after one, so it can pop more than once before it decides. A tile therefore
  takes 1,024 pops plus one for every such pop (27 extra in the
  ``r1_neighbors`` case, 1 in ``basin``, none in the blob workload).
- Every label is 0 or the label of a marker in the tile, and every labelled
  pixel is joined to a marker of its label through pixels of that label. In
  revision A two different labels touch only where both pixels are markers.

Revision B
~~~~~~~~~~

Revision B changes one thing in the rule. A contested pixel takes the label of
its first labelled neighbor in scan order instead of 0. It still pushes as
before. A pixel without a labelled neighbor can then no longer occur, since
every pushing pixel is labelled. The engine registers ``contested`` and
``first_label`` separately at the decide stage and writes
``contested ? 0 : first_label``, so revision B ties that select off with a
metal change in each engine. Revision B also adds a sticky status bit for a tile
without a marker, which builds on the ``NO_MARKER_TILES`` counter.

Engine
------

An engine runs one tile at a time through four phases: idle, load, flood and
unload. The phases do not overlap. The engine loads two pixels a cycle, floods,
and then unloads four labels a cycle through both ports of both banks. A new
tile's first pair can arrive in the cycle after the last label word of the
previous tile leaves.

Storage
~~~~~~~

Each bank is a ``sky130_sram_2kbyte_1rw1r_32x512_8`` (port 0 read-write with a
byte write mask, port 1 read-only), and the table is a
``sky130_sram_1kbyte_1rw1r_32x256_8``. Pixel (r, c) lives in bank r mod 2 at
address {r[4:1], c[4:0]}, and its index in a list is {r[4:0], c[4:0]}. Rows r-1
and r+1 of a pixel therefore lie in the other bank.

.. list-table:: Bank word
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Use
   * - [7:0]
     - gray
     - Gray level, written at load
   * - [15:8]
     - label
     - Marker at load, the decided label in the flood
   * - [25:16]
     - next
     - Index of the next pixel on the same list
   * - [26]
     - queued
     - Set at load for a marker and by a push, cleared by a pop without a labelled neighbor
   * - [31:27]
     - 0
     -

.. list-table:: Table word (one per level)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Use
   * - [9:0]
     - head
     - First pixel of the level's list, in bytes 0 and 1
   * - [25:16]
     - tail
     - Last pixel of the level's list, in bytes 2 and 3

Head and tail sit in separate byte pairs, so either can be written alone with
the byte mask. A label write touches byte 1 of the pixel's word, and a push or a
link writes bytes 2 and 3 (next pointer and queued flag together). A list ends
at its tail, so no null pointer is needed and a stale next pointer at the tail
is harmless. A 256-bit nonempty register says which table entries are valid.
Nothing in the banks or the table is cleared between tiles, because the load
writes every pixel word and the nonempty register starts each tile at 0.

The head and tail of the current level are kept in registers. The head of the
next nonempty level is fetched through the table's read port while the current
level drains.

Load
~~~~

A pixel pair arrives as pixel (2p, c) for bank 0 and pixel (2p+1, c) for bank
1, both at address {p, c}, and both are written in one cycle through the
read-write ports. A marker is linked in at the head of its level with one table
write, and its next pointer is the level's previous head. Two markers of one
level in one pair share that write, with the row 2p+1 pixel ahead. Two markers
of two levels need two table writes, so the load stalls one cycle. A tile loads
in 512 cycles, or up to 1,024 when every pair holds markers of two levels.

Unload
~~~~~~

After the flood the engine reads pixels (2p, c) and (2p, c+1) from bank 0 and
(2p+1, c) and (2p+1, c+1) from bank 1, both ports of each bank, for p = 0 to 15
and even c. Each cycle gives one word
{label(2p+1, c+1), label(2p+1, c), label(2p, c+1), label(2p, c)}, so a tile
leaves in 256 words. A word is sent only against a credit from the collector.

Pipeline
~~~~~~~~

A pop goes through seven stages. The figures below are the intended ones and
will be replaced by the RTL's when it lands.

.. list-table::
   :header-rows: 1
   :widths: 15 12 73

   * - Stage
     - Cycle
     - Work
   * - issue
     - 0
     - Take the head, form the window addresses
   * - read
     - 1 to 3
     - Centre, west and east column (fewer when the window is reused)
   * - capture
     - 4
     - Register the read data, patch the window, choose the pushes and their levels
   * - decide
     - 5
     - Pick the label, register ``contested`` and ``first_label``
   * - write
     - 6
     - Label write, push writes, tail links, table and nonempty updates

A window is read one column a cycle, centre column first. For column x the
engine reads (r-1, x) and (r+1, x) on both ports of the other bank and (r, x)
on the read port of the pixel's own bank. When the new pixel is a neighbor of
the previous one, the columns or rows that both windows share are kept, with
the previous pop's own results applied, and only the new column (one cycle) or
row (two cycles) is read.

A pop reaches its label write 6 cycles after issue, within the limit of 7. A
new pop issues every 3 cycles while the current level holds more than the pixel
just taken. Pushes are chosen at capture because they depend only on the queued
flags and on whether any neighbor is labelled, not on which label wins. Pushes
to one level within one pop are chained through their own next pointers, so a
pop costs one tail link per level it pushes to.

Writes go through a posted write buffer per bank, which drains on any free
read-write port. Once it is more than half full, it takes a read slot.

Three signals of a cycle come late: the commit's go, which decides whether
writes 1 to 3 count, the drain, which follows that cycle's read schedule, and
the read schedule itself. None of them feeds a compare. The write buffer forms
each entry's next value for the go high and low and for its drain candidate
drained and kept, and the two late signals only select among the four. The
word address of each window position is formed from the registered pixel, and
the schedule only selects one for each port. The push queue keeps its head
entry in registers of its own, so the table read that the head starts needs
no select by the read pointer. Each of these was made for timing, and the
write buffer, the read addresses and the contested flag are the same
functions of the registers as before (an equivalence check of the two RTL
versions proves it).

Hazards
~~~~~~~

Pops overlap, so a pop can read words that earlier pops have not yet written.
The engine must give exactly the result of the sequential rule. These are the
cases it resolves.

Writes not yet in the array (review finding R1)
   Every word that a pop reads is patched, before it is used, from each write
   that had not reached the array when the word was read. That covers buffered
   writes, writes that drained between the read and the use, and writes decided
   in the same cycle. Without the middle group, pop (1,1) would read (1,2)
   while a push of (1,2) by pop (1,3) drains, see the queued flag clear and push
   it again, overwriting its next pointer. The cleared queued flag of a pop
   without a labelled neighbor is patched in the same way.

The popped pixel's next pointer (R2)
   When the next pop issues from the pixel just taken, that pixel's next
   pointer can still sit in a write buffer as a tail link, or be decided in
   the same cycle. It is patched from buffered and decided links before the
   next pop issues from it. Otherwise the engine would follow the previous
   tile's pointer and lose the rest of the list. The pointer must also be taken
   before a clear of the pixel's queued flag rewrites bytes 2 and 3.

Same address on both ports
   The OpenRAM macros give no defined data for a read and a write of one
   address on the two ports of a bank, or of the table, in one cycle. The
   engine never issues that pair. It delays the read or the write, and an
   assertion checks it.

Serial refill
   When the level holds nothing but a push from a pop in flight, that push
   issues straight from capture and reuses the window, so a chain of pixels
   along a one-pixel path costs about 4 cycles a pop instead of 6 or 7.

Speculative level change and squash
   When the current level runs dry, the prefetched head of the next nonempty
   level issues at once. If a pop still in flight then pushes below that level,
   the speculative pop is squashed before its write stage, nothing it decided
   is written, and issue restarts at the lower level. The lowest nonempty level
   is found in one cycle from the nonempty register with that cycle's pushes and
   pops applied.

Load table writes (R6)
   The table has one write port, so two markers of two levels in one pair stall
   the load for a cycle, as described under Load above.

Cycle budget
~~~~~~~~~~~~

An engine may take at most 4,600 cycles a tile, counted from the cycle the
first pair leaves its input FIFO to the cycle the last label word is sent.
Cycles spent waiting on the outside are left out (see the *Lesath-WSE
interface*, section Engine cycles). A tile loads in 512 cycles, plus one
for each pair of markers at two levels, and unloads in 256, so the flood of
an ordinary tile has 3,832 cycles. At one pop every 3 cycles its 1,024 pops
would take 3,072 of them.

The count leaves out two waits that are the block's own. The dispatcher's
row buffer leaves the engine without a pair for 78 load cycles of most
tiles, and for 3 to 12 where pairs of markers at two levels fill the load,
because the load's own stalls give the buffer time to refill. The collector
gives the engine no room for 7 to 11 unload cycles. Counted from the first
pair to the last label word with both streams always free, which is the
requirement's measure, a tile therefore takes up to 89 cycles more than its
count, and up to 23 more where marker pairs fill the load (run 19, a probe
on each engine in the directed run). The figures in this section are the
engine's count.

The table gives the cycles of every tile that ``make cycles`` counts, at
commit f2c6c8d. The timing changes of release 2.0 (commit 071df3a) give the
same count on every tile. These are the directed tiles, the review tiles and the
workload. Load, flood and unload are the figures of the cycle bench's
``TILE`` lines on engine 0, and the total is their sum, which the bench
checks against the engine's own count. For the tiles of the directed run,
``make sim`` prints the same totals and finds them on all three engines.

.. list-table:: Measured cycles per tile, ``make cycles`` at commit f2c6c8d
   :header-rows: 1
   :widths: 26 9 9 9 9 10 28

   * - Tile
     - Pops
     - Load
     - Flood
     - Unload
     - Total
     - Limit of 4,600
   * - ``ramp``
     - 1,024
     - 512
     - 2,710
     - 256
     - 3,478
     - met
   * - ``serpentine``
     - 1,024
     - 512
     - 3,120
     - 256
     - 3,888
     - met
   * - ``spiral``
     - 1,024
     - 512
     - 3,421
     - 256
     - 4,189
     - met
   * - ``stripes``
     - 1,024
     - 512
     - 3,364
     - 256
     - 4,132
     - met
   * - ``checkerboard``
     - 1,024
     - 512
     - 3,431
     - 256
     - 4,199
     - met
   * - ``all_markers``
     - 1,024
     - 1,023
     - 3,064
     - 256
     - 4,343
     - met
   * - ``one_marker``
     - 1,024
     - 512
     - 2,699
     - 256
     - 3,467
     - met
   * - ``no_marker``
     - 0
     - 512
     - 1
     - 256
     - 769
     - met
   * - ``flat0``
     - 1,024
     - 512
     - 2,748
     - 256
     - 3,516
     - met
   * - ``flat255``
     - 1,024
     - 512
     - 2,758
     - 256
     - 3,526
     - met
   * - ``serpentine_levels``
     - 1,024
     - 512
     - 3,811
     - 256
     - 4,579
     - met
   * - ``spiral_levels``
     - 1,024
     - 512
     - 4,021
     - 256
     - 4,789
     - miss, 189 over
   * - ``slow_serpentine_marked``
     - 1,024
     - 753
     - 4,269
     - 256
     - 5,278
     - miss, 678 over
   * - ``slow_serpentine_walls``
     - 1,024
     - 512
     - 4,273
     - 256
     - 5,041
     - miss, 441 over
   * - ``slow_spiral_marked``
     - 1,024
     - 631
     - 4,043
     - 256
     - 4,930
     - miss, 330 over
   * - ``slow_spiral_walls``
     - 1,024
     - 512
     - 4,084
     - 256
     - 4,852
     - miss, 252 over
   * - ``slow_diagonal_marked``
     - 1,024
     - 673
     - 3,932
     - 256
     - 4,861
     - miss, 261 over
   * - ``dense_markers``
     - 1,048
     - 516
     - 3,753
     - 256
     - 4,525
     - met
   * - ``r3_pair``
     - 1,024
     - 512
     - 2,401
     - 256
     - 3,169
     - met
   * - ``r1_neighbors``
     - 1,051
     - 512
     - 3,661
     - 256
     - 4,429
     - met
   * - ``r2_tail``
     - 1,024
     - 512
     - 2,364
     - 256
     - 3,132
     - met
   * - ``r3_order``
     - 1,024
     - 512
     - 2,357
     - 256
     - 3,125
     - met
   * - ``basin``
     - 1,025
     - 512
     - 2,374
     - 256
     - 3,142
     - met
   * - workload, 25 tiles
     - 1,024
     - 512
     - 2,880 to 3,520
     - 256
     - 3,648 to 4,288
     - met

Six tiles miss the limit, all of them one-pixel paths at gray 0 between
walls at random levels, found by the tile search (``model/search_tiles.py``).
Counted with the waits, ``serpentine_levels`` (4,668 cycles) and
``dense_markers`` (4,610) miss it too. The slowest in the table is
``slow_serpentine_marked`` at 5,278 cycles. Its walls are
marked, so 241 load pairs hold markers of two levels and the load alone
takes 753 cycles. Its flood waits 2,380 cycles on window reads, because
each step along a column needs a new row of three words in one bank, and
about 500 cycles go to speculative pops that are squashed when the path
pixel ahead refills the current level.

The reference model's estimate (3 cycles a pop, one more for a serial pop
or a level change, 6 to drain) is no longer given here. The tile search
still ranks its candidates by it, but it misses the measured totals of
these tiles by -721 to +479 cycles. The ``all_markers`` tile meets the
limit with 257 cycles to spare. Its 256 level changes cost 6 flood cycles
in all, because the prefetched head issues in the slot that the next pop
would have taken anyway. In ``stripes`` the bench sees one withheld read
and no blocked commit, and the tile's extra cycles are the window reads of
521 full windows.

Bound for any legal tile
^^^^^^^^^^^^^^^^^^^^^^^^

The limit is set for any legal tile, and the tiles above are only the ones
we know. This section derives an upper bound from what each part of the
flooding unit can do for each event of a flood. The bound is far above
4,600, so it shows that every tile ends, and by when, but it cannot show
the limit. The limit stays open.

We first count the pops. Every pop takes one list entry, and entries come
from the load (one per marker) and from pushes. A pixel is pushed only
while its queued flag is clear, and only its own pop without a labelled
neighbor clears the flag again (in the RTL that pop's own write sets the
next pointer and the queued flag to zero). A pixel pushes only in the pop
that decides it, and it decides once, so each neighbor pushes it at most
once. A pixel therefore pops at most once for each neighbor: 8 times inside
the tile, 5 times on an edge and 3 times in a corner. A marker pops once.

Every pop of a pixel beyond its first comes after a pop without a labelled
neighbor, and that pop was pushed by a contested neighbor C, because a
labelled pusher would still be a labelled neighbor when the pixel pops.
Labels are never cleared, so such a pixel touches no labelled neighbor of
C. C has at least two labelled neighbors, and at most three of its eight
neighbors touch neither of them (for labelled neighbors at NW and N, only
SW, S and SE). A labelled pixel touches at most eight contested ones, so a tile has
at most four contested pixels for each labelled one, at most 819 in all,
and at most 3 x 819 = 2,457 pops without a labelled neighbor. With at most
one deciding pop per pixel, a tile has at most P = 1,024 + 2,457 = 3,481
pops. Revision B has no pop without a labelled neighbor, so P is at most
1,024 there.

Next we bound the busy cycles of each part of the flooding unit, in terms
of the pops P, the squashes S, the pushes U (P less the markers) and the
level changes V. Every issued pop is decided or squashed, so there are
P + S issues.

.. list-table:: Busy cycles of each part in one flood
   :header-rows: 1
   :widths: 20 20 60

   * - Part
     - Cycles at most
     - Reason
   * - Issue
     - P + S
     - One pop an issue
   * - Window reads
     - 6 (P + S)
     - A window holds at most six words in the far bank, and that bank's
       read port reads one of them in every cycle, also while its
       read-write port gives up its slot
   * - Landing data
     - 2 (P + S)
     - Read data lands two cycles after the read
   * - Window copy
     - P + S
     - One copy an issue
   * - Decide, squash, level change
     - P, S, V
     - One cycle each
   * - Commit
     - P + U
     - Each commit cycle writes the pop's own word or at least one push
   * - Buffer drains
     - P + 2U
     - One drain for each own write, push and link, and a push needs at most
       one link
   * - Push unit
     - 3U
     - Three stages for each push above the current level
   * - Level prefetch
     - 3 (1 + U + 2V)
     - Three cycles a fetch. A fetch starts once at the start, once after a
       push that opens a lower level or writes the level in flight, and at
       most twice around a level change
   * - None at work
     - 2
     - The last two flood cycles, while the registered buffer counts and
       ``done`` catch up

Every other flood cycle has at least one of these parts at work, because
every stall waits on one of them. A pop waits on its reads, its landing
data or its copy. A decide waits on the commit before it. A commit waits on
buffer room or on room in the push queue. A buffer over four entries drains
in every cycle in which its read port does not read the same word, since
its read-write port reads only at four entries or fewer, and the push queue
empties through the push unit. A level change waits on the push unit and
the prefetch. Adding the parts up gives the flood bound

   F <= 5 + 13P + 11S + 9U + 7V.

A squash drops the one speculative pop in flight, and the pop after a
squash comes from the current level and is decided, so S <= P. U is at
most P - 1, and V is at most 256, because the current level only rises.
The flood therefore takes at most 33P + 1,788 cycles, and with the load at
most 1,024 and the unload 256 a tile takes at most 33P + 3,068. With
P = 3,481 that is 117,941 cycles, and with P = 1,024 (revision B) 36,860.

The cycle bench checks the premises on every tile it counts. Its ``UNITS``
line gives the busy cycles of each part and the flood bound for the tile's
own counts, and the run fails when a part goes over its limit or a flood
cycle before the last two has no part at work. ``make cycles`` at commit
a9f9b6c passes with the 48 tiles of the table, and so do the 772 tiles of
the tile search (``python3 model/search_tiles.py --measure build/tiles
--top 772`` and ``make cycles CYCLES_FOLDER=build/tiles
CYCLES_CASES=candidates`` at the same commit). No flood comes above 21% of
its own bound. The slowest known tile counts 6,689 cycles, 6,703 with the
waits. It is a one-pixel path down column 0, up column 2 and so on to
column 30, which turns through one pixel of each odd column (row 31 of
column 1, row 0 of column 3 and so on to row 0 of column 31). The path's
gray is 0 at (0, 0) and rises by one a step, held at 253 from the 253rd
step on. Every other pixel is a marker at gray 254 in even rows and 255 in
odd rows, so 240 load pairs hold markers of two levels and every pop
changes the level, and (0, 0) carries a marker too. The bound of 117,941 is
17.6 times its count, 111,252 cycles higher.

The bound is loose for two reasons. The first is the count of second
pops. The rule allows 2,457 pops without a labelled neighbor, while no
known tile has more than 27 (``r1_neighbors``), and no searched tile more
than 26. The second is that the sum treats the parts as if they
never worked at the same time. The ``CLASSES`` lines, which give each flood
cycle to one stall class, show how much they overlap. Over the 772
searched tiles (``python3 model/search_tiles.py --report``) a pop costs
1.02 cycles in the issue and successor classes, a full window 3.00 cycles,
a level change 1.03, a squash 1.08, a serial pop 0.95 and a second pop
3.92, and no tile spends more than 4.19 flood cycles a pop. The longest gap between two decides is 20 cycles
(workload tile 3, counted from 0), a level change that waits until the
pushes of the pop before it have passed the push unit and the next level
has been fetched. A bound near 4,600 would need a proven limit of a few
cycles a pop, which the pipeline does not give after a level change or a
blocked commit, and a tight limit on second pops. Neither is derived.

Dispatcher, corridors and collector
-----------------------------------

The dispatcher sits at the west end of the middle band. It registers the input
stream at the pins, counts beats and applies the framing rule of the
*Lesath-WSE interface* (section Framing errors), so that every input tile gives
exactly one output tile. It tags each tile with a 3-bit sequence number and
gives it to the lowest-numbered free engine that is enabled in
``ENGINE_ENABLE``. It keeps the eight beats of row 2p in a row buffer and pairs
them with the beats of row 2p+1, so each beat of row 2p+1 gives four pixel pairs.

An engine takes one pair a cycle, so a tile enters in at least 512 cycles and
the input stream carries at most one beat every two cycles on average.
``s_axis_tready`` is low for the rest.

Because ``s_axis_tready`` cannot come back across 5 mm in one cycle, the
dispatcher sends pairs against credits. It starts with 16 credits per engine,
matching the engine's 16-entry input FIFO, and each engine returns a credit on a
pipelined path whenever a pair leaves its FIFO. The input corridor is a
pipelined bus along the middle band with one register stage per engine slice,
and the output corridor runs the other way. Every corridor wire runs from a
register to a register within one slice, about 1 mm.

The collector at the east end grants the engine whose tile carries the next
sequence number and returns unload credits to it. Each unload word holds two
columns of rows 2p and 2p+1, so the collector sends row 2p as it arrives and
keeps row 2p+1 in a row buffer until row 2p is out. The output stream is
registered at the east pins behind a skid buffer and follows the AXI4-Stream
hold rules.

Registers and APB
-----------------

The registers are listed in the *Lesath-WSE interface*, section Registers,
together with the outcome of every access that meets an event on the same
register. The register file sits in the ``clk`` domain near the APB bridge in
the centre of the middle band. The bridge in the ``pclk`` domain passes each
access across with a four-phase request and acknowledge through two-flop
synchronizers. Address, direction and write data are held in ``pclk`` flops
without reset that load only while request and synchronized acknowledge are
both low, so the core always sees one intact access. The register file copies
them into ``clk`` flops on a clock gate that opens only in the cycle in which
the synchronized request rises, so no ``pclk`` data enters the core except
under the synchronizer's control. The bridge raises no new request until it
sees the acknowledge of the previous one low.

The interrupt is formed in the ``clk`` domain from ``STATUS`` and
``IRQ_ENABLE``, passes a two-flop synchronizer into ``pclk`` and is registered
before ``irq``.

Clocks and resets
-----------------

``clk`` runs at 100 MHz and ``pclk`` at 50 MHz, asynchronous to each other. Only
the APB bridge with its synchronizers and the ``irq`` register run on ``pclk``.
Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. With ``test_mode`` at 1 each domain takes its
reset straight from its pin, so a scan shift never resets a domain from its own
synchronizer (R7).

A reset of one domain alone leaves the other running.

- ``rst_n`` alone clears the dispatcher, the engines, the collector and the
  registers. Tiles in flight are lost, and neither stream accepts or offers a
  transfer until the core has left reset. The APB side keeps running and
  answers every access with ``apb_pslverr`` until it sees the core out of reset.
  It sees ``rst_n`` through a two-flop ``pclk`` synchronizer that no reset
  clears, so that every bridge flop takes the core's state at the same edge,
  and the bridge still knows that state right after ``presetn``. The fall
  arrives within three ``pclk`` edges. An access that starts in those edges
  gets no acknowledge from the core and ends with ``apb_pslverr`` when the
  fall arrives.
- ``presetn`` alone clears the APB bridge and ``irq``. Tiles keep flowing and
  the registers keep their values. A write that was pending in the core
  completes intact or not at all.

Each reset must be held low for at least 200 ns, with both clocks running. The
length comes from the longest chain that a reset must clear before it is
released.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Step
     - Time
     - Why
   * - ``rst_n`` seen by the ``pclk`` side through its synchronizer
     - 60 ns
     - Up to three ``pclk`` edges
   * - APB side aborts the access and drops its request
     - 20 ns
     - One ``pclk`` cycle
   * - Longest chain for ``rst_n``
     - 80 ns
     - The request must be low before the core's request synchronizer
       samples again, or the aborted access would be replayed
   * - ``presetn`` drop of the request seen by the core
     - 30 ns
     - Up to three ``clk`` edges
   * - Core drops its acknowledge
     - 10 ns
     - One ``clk`` cycle
   * - Longest chain for ``presetn``
     - 40 ns
     - The acknowledge must be low before the APB side's synchronizer,
       which restarts at 0, is trusted again

Both chains fit in 200 ns (10 ``pclk`` cycles, 20 ``clk`` cycles) with more
than a factor of two to spare, which also covers the two-cycle release of each
reset synchronizer and every core pipeline, all of which clear asynchronously.
The resets must be tested at exactly that length, alone and together, from a
random start and in each cycle of a transfer between the clocks.

Timing
------

The core clock has a 10 ns period at ss (1.60 V, 100 C) with 5% on-chip
variation each way. A register-to-register path must fit its cell delays into
what the period leaves once the clock and the wires have taken their share.
The budget below uses the figures of the 3,351 um layout (run 17, the worst
100 setup paths of its routed layout and the placed and extracted readings
of the same netlist).

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Item
     - ns
     - Source
   * - Period
     - 10.00
     - ``clk`` at 100 MHz
   * - Setup uncertainty
     - -0.30
     - functional SDC
   * - Setup time of the capture flop
     - -0.49
     - ``sdfxtp`` at ss, as the worst paths see it
   * - Launch clock later than capture clock
     - -0.45
     - median of the worst 100 paths, which part two to four levels below
       an engine's clock gate
   * - On-chip variation on the unshared clock path
     - -0.12
     - 5% each way of 1.28 ns (launch) and 1.13 ns (capture)
   * - Wires beyond the placement estimate
     - -1.28
     - extracted against placed slack, 1st percentile of the endpoints
       within 1 ns of failing
   * - Kept for the routed ECO stage and its sizing
     - -0.36
     -
   * - Cell delay on the placed layout
     - 7.00
     - ``make long-paths``

``make long-paths`` lists every path group of the core clock whose cells,
clock-to-output included, take more than 7.0 ns at ss on the placed layout,
with the placement estimate of the wires. The same readings set the flow's
margins. Setup repair at placement and after the clock tree aims at 1.0 ns of
slack (``setup_margin`` in ``flow/settings.tcl``), since the extracted layout
reads 0.72 ns worse than the placed one at the median of those endpoints and
1.05 ns worse at the 5th percentile. Repair at global routing aims at 0.1 ns
(``route_setup_margin``), since extraction reads within 0.12 ns of the global
routes at the 1st percentile, and detailed routing starts only from a global
route with no overflow and setup of -0.10 ns or better.

Slew has a margin of its own. Routed timing reads OpenRCX's extraction, the
one that sign-off runs, with the same rules and cut resistances, so the
flow's reading of a routed net equals sign-off's. Before routing the flow can
only estimate a net's wires. On the routed layout of run 17 (build 25) we
read every pin that any reading put over 0.8 ns at ss four ways
(``make slew-correlation``, ``runs/18``). Sign-off read 13 nets over 0.8 ns,
and the table gives sign-off's slew over each reading, net by net:

.. list-table::
   :header-rows: 1

   * - Reading
     - Nets
     - Median
     - Second worst
     - Worst
   * - Placement estimate
     - 13
     - 2.14
     - 4.36
     - 4.42
   * - Global-route estimate
     - 10 with a route
     - 1.31
     - 1.45
     - 2.56
   * - The router's own extraction
     - 13
     - 1.00
     - 1.03
     - 1.06

The global routes are the first reading that follows a net round the
macros, so the nets are planned against the slew limit less 30%
(``slew_margin``), which covers a factor of 1.43. The worst net (2.56) is
``net11514``, whose driver setup repair at global routing had moved 0.26 mm
away from its loads, and the flow no longer moves cells there. The same
margin applies at placement and after the tree, where it catches the nets
that setup repair makes.

Floorplan
---------

The SoC fixes the height at 1.2 mm, with the image signal processor to the
north and the CPU subsystem to the south. The core is 1,190 um high inside 5 um
margins and is split into five bands.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Band
     - Height (um)
     - Contents
   * - North channel
     - 30
     - Read-port wiring and capture registers, spare groups
   * - North macro row
     - 417
     - Four 512x32 banks
   * - Middle band
     - about 296
     - Engine logic, both corridors, dispatcher (west end), collector (east
       end), APB bridge and register file (centre)
   * - South macro row
     - 417
     - Two 512x32 banks and three tables
   * - South channel
     - 30
     - As the north channel

The 512x32 macro is 683.1 x 416.5 um and the 256x32 macro 479.8 x 397.5 um,
2.28 mm2 for all nine. Three macros cannot be stacked in 1,190 um (they need
1,232 um), so the macros form two rows, balanced to make them as short as
possible.

- North row: 4 x 683.1 = 2,732 um of macros, with three gaps of about 25 um.
- South row: 2 x 683.1 + 3 x 479.8 = 2,806 um of macros, with three gaps of
  about 25 um for the wires that turn from the outer channels (about 55 a
  gap, on met2 and met4) and one gap of about 60 um near its middle for the
  APB, interrupt, clock, reset and test pins: 2,806 + 3 x 25 + 60 = 2,941 um.

With its margins the die is at least 2,952 um long. Engines 0 and 2 keep one
bank in each row and span 1.19 mm along the die; engine 1 keeps both banks in
the north row and spans 1.39 mm, because with four banks in one row one engine
always keeps two. The floorplan script finds the macros by query and places
them by this rule.

The length is set by utilization at RTL freeze, where utilization is
standard-cell area (logic, buffers, flops, spares and taps, without fill or
decap) over core area less macro area. The plan's 56% gives 3,351 um for the
frozen RTL, and the die is 3,351 um long. The macros block met1 to met4, so
every wire runs in the middle band and the channels, and a vertical cut
through both rows leaves about 1,350 to 1,470 horizontal tracks, about what
one engine's flooding unit needs. Placement therefore keeps each engine's
logic in a region of its own, with low-density streets across the band at
the wide gaps, and each slice's reset synchronizer in its engine's region.
The attempts at this length overflowed global routing (run 08), left
detailed routing faults (run 12) or missed setup after the routed ECO stage
(runs 14 and 16), and releases 1.0 to 1.2 are 3,799 um long. With the timing
changes of the RTL and the repair margins of section Timing, the 3,351 um
layout of run 17 meets setup, hold and the clock limits at sign-off but
misses the slew limit on three pins of one net, so it is not yet released.
Its placed utilization is 59.3%, above the plan's 56% because setup repair
with a 1.0 ns margin adds buffers and larger cells.

The SRAMs keep their read-write port (bottom and left edge) toward the middle
band, so the north row is placed in orientation N and the south row in FS. The
read port (top and right edge) faces the outer channel, where its data is
registered next to the macro pins before it crosses a gap to the middle band.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - West
     - Input stream, ``scan_in``
   * - East
     - Output stream, ``scan_out``
   * - South
     - APB, ``irq``, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``test_mode``
       and ``scan_en``, all in the central gap
   * - North
     - None

The clocks enter on the south edge in the central gap. ``clk`` runs along the
middle band as a planned trunk with local trees from taps in each engine slice,
and the SRAM clock pins hang on the same trees as the registers. Skew is held
to 0.7 ns at every corner. The power grid has met1 rails and met4 straps, and
met5 straps at the SoC's pitch cross them and reach the SRAM power pins.
Signals stay on met1 to met4.
