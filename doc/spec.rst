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
   0) in scan order. If they all carry one label, P takes that label. If two
   of them differ, P is contested. It stays 0 and becomes a watershed line
   pixel.

2. If P is now labelled, it pushes every in-tile neighbor whose queued flag is
   0, in scan order, at the tail of level max(L, gray of the neighbor), and
   sets that neighbor's queued flag. A line pixel pushes nothing.

Only labelled pixels push, and labels never change once written, so every
pixel that is popped without being a marker has at least one labelled
neighbor (the one that pushed it). A queued flag is never cleared, so every
pixel is pushed at most once and pops at most once. Because every push goes to
level L or above, the current level never falls during a flood. A tile without
a marker pushes nothing and returns all labels 0.

The line rule matters at a narrow entrance. If a line pixel pushed its
neighbors, the pixels behind it at its own level would meet only line pixels
or the far side's label. Because a line pixel pushes nothing, a basin behind
it is reached later, at the level of its rim, from labelled pixels. A pocket
that only line pixels touch is never pushed, never pops and keeps label 0
(``pocket`` test case).

Worked example
~~~~~~~~~~~~~~

Take markers 1 at (0, 0) and 2 at (0, 2) at gray 10, pixel (1, 1) and a
10 x 10 basin at rows 3 to 12, columns 0 to 9 also at gray 10, and everything
else at 200. After the load, level 10 holds (0, 2) ahead of (0, 0).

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
     - Neighbors 1 and 2, contested, line
     - None
   * - 4
     - (0, 1)
     - Neighbors 1 and 2, contested, line
     - None
   * - 5
     - (0, 3)
     - Label 2
     - (0, 4), (1, 4) at 200
   * - 6
     - (1, 2)
     - Label 2
     - (2, 1), (2, 2), (2, 3) at 200

Level 10 is empty after pop 3, and the flood goes on at level 200. The basin
is flooded at level 200 from both sides. Column 0 takes label 1, column 1
stays a line, and columns 2 to 9 take label 2. Had pixel (1, 1) pushed (2, 1)
at level 10, the basin would have been flooded at level 10 through a line
pixel. This tile is the ``basin`` test case.

Properties
~~~~~~~~~~

The model asserts these, and the engine's assertions can use the same ones.

- No pixel is pushed while it is on a list, and no pixel is pushed twice.
- Every pixel pops at most once, so a tile takes at most 1,024 pops. A marker
  always pops. Any other pixel pops exactly when a labelled neighbor pushes it.
- Every popped pixel that is not a marker has a labelled neighbor when it
  pops.
- Every label is 0 or the label of a marker in the tile, and every labelled
  pixel is joined to a marker of its label through pixels of that label. In
  revision A two different labels touch only where both pixels are markers.

Revision B
~~~~~~~~~~

Revision B changes one thing in the rule. A contested pixel takes the label of
its first labelled neighbor in scan order instead of 0, and then pushes like
any labelled pixel. The engine registers ``contested`` (an unlabelled pixel
whose labelled neighbors disagree) and ``first_label`` separately at the
decide stage. In revision A the ``contested`` flop drives two things: the label
select (``contested ? 0 : first_label``) and the commit gate, which drops the
pixel's label write and pushes and squashes a serial refill issued from it.
Revision B is a metal change in each engine that disconnects the ``contested``
flop from its loads and ties that net to 0, so no flop is added. Revision B
also adds a sticky status bit for a tile without a marker, which builds on the
``NO_MARKER_TILES`` counter.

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
     - Set at load for a marker and by a push, never cleared in a flood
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

A pop goes through five stages. Two pops can be in flight, each in a slot with
its own 3 x 3 window of bank words.

.. list-table::
   :header-rows: 1
   :widths: 15 12 73

   * - Stage
     - Cycle
     - Work
   * - issue
     - 0
     - Take the list successor, the serial refill or the prefetched head, and form the window addresses
   * - read
     - 1 to 3
     - Words not shared with the other slot's window, up to two a cycle from each bank
   * - capture
     - 3 to 5
     - Read data lands in the window, patched from the write buffers
   * - decide
     - 4 to 6
     - Pick the label and the pushes, register ``contested`` and ``first_label``
   * - commit
     - 5 and on
     - Label write, push writes, tail links, push queue toward the table

For a window around (r, c) the engine reads rows r-1 and r+1 on both ports of
the other bank and row r on the read port of the pixel's own bank, centre
column first. When the new pixel lies within two rows and two columns of the
previous one, the words that both windows share are copied from the other slot
with every write since applied, and only the rest is read. A step along a row
reads one new column (three words in two banks, one cycle). A step along a
column reads one new row, whose three words lie in one bank, so it takes two
cycles.

A full window takes 3 read cycles, which is the rate of pops that share
nothing. The next pop is issued while the current one is read. A pop decides
only when the commit of the previous one has ended, because its window must see
that commit's queued flags and label. The commit writes the label and one push
a cycle, or two pushes when both go above the current level. Pushes of one pop
to one level are chained through their own next pointers, with one tail link
per level. Pushes above the current level go through a push queue to the push
unit, which links them into their lists through the table.

Serial refill
   When the decided pop is the tail of its level and pushes at the current
   level, its first such push issues in the decide cycle and reuses the
   window. The refill waits for its read data, so a serial pop costs 4 cycles
   along a row and 5 along a column.

Level change
   The table read port prefetches two levels: the lowest nonempty level above
   the current one (the fetch) and the lowest nonempty level above that (the
   next fetch). When the current level runs dry, the fetch head issues in the
   next free slot, speculatively while pops are still in flight. At the level
   change the next fetch moves into the fetch, and a new next fetch is read
   over the following 4 cycles. A fetch that no longer names the lowest level
   is replaced by the next fetch when that one does, and read again otherwise.

Hazards
~~~~~~~

Pops overlap, so a pop can read words that earlier pops have not yet written.
The engine must give exactly the result of the sequential rule. These are the
cases it resolves.

Writes not yet in the array (review finding R1)
   Every word that a pop reads is patched, before it is used, from each write
   that had not reached the array when the word was read. That covers buffered
   writes, writes that drained between the read and the use, and writes made in
   the same cycle. Without the middle group, pop (1,1) would read (1,2) while a
   push of (1,2) by pop (1,3) drains, see the queued flag clear and push it
   again, overwriting its next pointer. A window copied from the other slot
   takes that slot's words with the same patches applied.

The popped pixel's next pointer (R2)
   When the next pop issues from the pixel just taken, that pixel's next
   pointer can still sit in a write buffer as a tail link, or be written in the
   same cycle. It is patched from buffered and current links before the next
   pop issues from it. Otherwise the engine would follow the previous tile's
   pointer and lose the rest of the list.

Same address on both ports
   The OpenRAM macros give no defined data for a read and a write of one
   address on the two ports of a bank, or of the table, in one cycle. The
   engine never issues that pair. It delays the write, and an assertion
   checks it.

Line pixels
   A line pixel pushes nothing, but its pushes and its serial refill are chosen
   at the decide, before ``contested`` is registered. Every gate on
   ``contested`` uses the flop output in the commit's first cycle: the commit
   drops the pixel's writes and pushes, a refill issued from it is squashed,
   and the pending-push tests (issue from a pending push, early squash of a
   speculative pop) ignore its pushes. Revision B ties that one net to 0.

Speculative level change and squash
   When the current level runs dry, the fetch head issues at once. If a pop
   still in flight then pushes at or below that level, the speculative pop is
   squashed before its commit, nothing it decided is written, and issue
   restarts at the lower level. A level change waits while a pop is in its
   commit and while any push at or below the fetch level is still in the push
   queue or the push unit, so a push decided in the same cycle is never
   passed over (``level_race`` test case). The lowest nonempty level is found
   in one cycle from the nonempty register, and the next fetch from the same
   register with the fetch level masked.

Load table writes (R6)
   The table has one write port, so two markers of two levels in one pair stall
   the load for a cycle, as described under Load above.

Cycle budget
~~~~~~~~~~~~

An engine may take at most 4,600 cycles a tile, counted from the cycle the
first pair leaves its input FIFO to the cycle the last label word is sent.
Cycles spent waiting on the outside are left out (see the *Lesath-WSE
interface*, section Engine cycles).

Where the cycles go
^^^^^^^^^^^^^^^^^^^

The table gives every flood cycle of the revision A engine before this change
(the old rule, one push a commit cycle, one prefetched level), sorted by the
pop that was decided next: serial pops (pushed by the pop just before them),
level-change pops (first pop of a new level) and the rest. A pop's share is
its decide cycle and the cycles since the previous decide. The model's counts
of the same classes stand beside them. The spiral with random walls (path at 0,
each wall pixel at a random level 1 to 255, seed 0) took 4,796 cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 8 16 16 16 9 8 9

   * - Tile
     - Flood
     - Serial pops, cycles
     - Level-change pops, cycles
     - Other pops, cycles
     - Drain
     - Squash
     - Total
   * - ``spiral`` with random walls
     - 4,028
     - 496, 2,166
     - 203, 858
     - 324, 992
     - 0
     - 15
     - 4,796
   * - ``spiral``
     - 3,421
     - 496, 2,166
     - 1, 2
     - 526, 1,241
     - 0
     - 15
     - 4,189
   * - ``serpentine``
     - 3,120
     - 488, 1,944
     - 1, 4
     - 534, 1,160
     - 0
     - 8
     - 3,888
   * - ``ramp``
     - 2,710
     - 31, 172
     - 248, 737
     - 744, 1,789
     - 0
     - 7
     - 3,478
   * - ``stripes``
     - 3,364
     - 0
     - 223, 923
     - 800, 2,428
     - 0
     - 0
     - 4,132
   * - ``checkerboard``
     - 3,431
     - 0
     - 1, 2
     - 1,022, 3,417
     - 97
     - 0
     - 4,199
   * - ``all_markers``
     - 3,064
     - 0
     - 255, 750
     - 768, 2,304
     - 0
     - 0
     - 4,343
   * - ``flat0``
     - 2,748
     - 0
     - 0
     - 1,023, 2,734
     - 0
     - 0
     - 3,516

Serial pops cost 4.4 cycles on the spiral (4 along a row, 4 or 5 along a
column or a diagonal), because the refill issued at the decide waits for its
read data. On the spiral with random walls each wall level holds one to three
pixels, and its level-change pops cost 4.2 cycles, because the single prefetch
only restarted at a level change and took 3 cycles. That is the 250 cycles by
which the tile exceeded the model's estimate. The commit column of the
monitor (own write and one push a cycle) accounts for 1,519 of the spiral's
flood cycles, but it overlaps the reads of the next pop. With the old rule the
model counts 27 second pops in ``r1_neighbors`` and 1 in ``basin``. None is
left with the line rule.

After this change
^^^^^^^^^^^^^^^^^

With the line rule and the two-level prefetch every test tile gives the
model's labels. The level-change pops of the spiral with random walls now cost
3.5 cycles, and the tile takes 4,641 cycles, still over the limit because of
its 496 serial pops. The ``stair`` tile (a column serpentine whose path rises
one level a pixel, between walls of markers at 254 and 255, 241 load stalls)
takes 6,691 cycles. Each of its path pixels is the only entry of its level and
pushes its successor one level up, so no serial refill applies, the fetch head
at 254 issues speculatively and is squashed at every step.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14

   * - Tile
     - Before
     - After
   * - ``ramp``
     - 3,478
     - 3,478
   * - ``serpentine``
     - 3,888
     - 3,888
   * - ``spiral``
     - 4,189
     - 4,189
   * - ``stripes``
     - 4,132
     - 3,955
   * - ``checkerboard``
     - 4,199
     - 4,197
   * - ``all_markers``
     - 4,343
     - 4,343
   * - ``one_marker``
     - 3,467
     - 3,467
   * - ``no_marker``
     - 769
     - 769
   * - ``flat0``, ``flat255``
     - 3,516, 3,526
     - 3,527, 3,538
   * - ``serpentine_levels`` (every engine)
     - 4,579
     - 4,431
   * - ``spiral`` with random walls (seed 0)
     - 4,796
     - 4,641
   * - ``stair``
     -
     - 6,691
   * - ``pocket``, ``level_race``
     -
     - 3,321, 3,183
   * - Workload, largest of 25 tiles
     - 4,287
     - 4,242
   * - ``rough``, largest of 96 tiles
     -
     - 4,268

Bound
^^^^^

The bound adds the worst count of every event, each with its cost. P is the
number of pops, M the number of markers and K = P - M the number of pushes
(every non-marker that pops is pushed exactly once). The costs are those of
the engine as built, and the last column gives the cost that the planned
pipeline needs.

.. list-table::
   :header-rows: 1
   :widths: 30 12 24 14 20

   * - Event
     - Cost
     - Count bound
     - Worst term
     - Needed cost
   * - Load of a pair
     - 1
     - 512
     - 512
     - 1
   * - Load stall (pair of markers at two levels)
     - 1
     - M / 2
     - M / 2
     - 1
   * - Pop
     - 3
     - 1,024
     - 3,072
     - 3
   * - Serial pop along a row, extra
     - 1
     - 512
     - 512
     - 0
   * - Serial pop along a column, extra
     - 2
     - 512
     - 1,024
     - 1
   * - Long commit, extra
     - k - 2
     - 3K / 4
     - 3K / 4
     - 2K / 7
   * - Level change
     - 0 to 1
     - 255
     - 255
     - 0
   * - Squash
     - about 11 (``stair``)
     - 255
     - 2,805
     - 1
   * - Drain
     - 1
     - not derived
     -
     - 1
   * - Pipeline fill and drain
     - 16
     - 1
     - 16
     - 16
   * - Unload word
     - 1
     - 256
     - 256
     - 1

Every pixel pushed by another pixel has that pusher and at least two of the
pusher's neighbors queued, so it pushes at most 5, and a marker at most 8. With
one push a commit cycle a pop with k pushes takes 1 + k cycles, and with two
writes a cycle 1 + ceil((k + w) / 2), where w is 1 for a label write.
Serial pops are at most two in every 2 x 2 block (a serial pixel has no
neighbor popped before its pusher), so at most 512.

With the costs of the engine as built there is no bound within 4,600, and the
``stair`` tile shows it. With the needed costs the sum is largest where marker
pairs and serial paths mix, as in ``stair``. With 256 stalled pairs there are
at most 512 pushes, so the long commits add at most 146:

  512 + 256 + 3,072 + 512 + 146 + 255 + 16 + 256 = 5,025 cycles

so even the planned pipeline, with a serial refill at capture and one cycle a
squash, does not give a bound within 4,600 from these counts. The counts are
loose (a tile cannot have 512 serial pops along columns and 256 stalled marker
pairs at once), but no tighter joint count is derived yet. Three changes
remain open:

- A serial refill chosen at capture, and a refill of a push one level up when
  that level is the lowest nonempty one, so that neither a path along a column
  nor a rising path waits on its read data or on a squash.
- A serial step along a column that costs no more than one along a row,
  which needs its new row of three words (one bank) read while the previous
  pop commits.
- A count bound for drains, measured against the engine with two commit
  writes a cycle.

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
frozen RTL. At that length global routing overflowed by about 9,100 tracks
over a third of the die: the macros block met1 to met4, so every wire runs in
the middle band and the channels, and a vertical cut through both rows leaves
about 1,350 to 1,470 horizontal tracks, about what one engine's flooding unit
needs. The die is therefore sized for 43% at the floorplan and is 3,799 um
long, and the 56% figure stays a listed miss. Routed, the utilization is
about 52%.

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
