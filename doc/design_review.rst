Design review
=============

The architecture was reviewed twice by engineers who had not written it. Each
finding below came with a failing case worked through the design, and each led
to a fix. Findings R1 to R8 are from the first review and S1 to S4 from the
second. The last column names the testbench run or the CI step that covers
the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two pops in flight next to each other. The first pushes a pixel, and
       that write drains to the array after the second pop has read the word
       but before it decides. The second pop sees the queued flag clear,
       pushes the pixel again and overwrites its next pointer, so part of a
       level is lost or a list loops.
     - Serious
     - Every word is patched, before use, from each write that had not reached
       the array when it was read, including writes that drained in between.
     - ``test=review`` (case ``r1_neighbors``), the engine's assertion that
       no pixel is pushed while queued, and ``make wb-bench``, which checks
       the write buffer alone
   * - R2
     - A tail link to the pixel just popped is still in a write buffer when the
       next pop issues from that pixel. The engine follows the previous tile's
       next pointer and drops the rest of the level.
     - Serious
     - The popped pixel's next pointer is patched from buffered and decided
       links before the next pop issues from it.
     - ``test=review`` (case ``r2_tail``)
   * - R3
     - The load writes row pairs column by column, so a marker at (1, 2) is
       queued before one at (0, 5). Ordering markers by raster position gives
       pixel (0, 4) another label than the hardware.
     - Serious
     - The rule and the model use the order that the load produces: reverse
       load order within a level.
     - ``test=review`` (case ``r3_order``)
   * - R4
     - A one-pixel serpentine empties its level on almost every pop. Waiting
       for decide and a separate level search costs 6 to 7 cycles a pop, about
       5,100 to 5,600 cycles a tile.
     - Serious
     - Pushes are chosen at capture, a push that refills the current level
       issues straight from capture, and a dry level issues the prefetched
       next level speculatively with a squash.
     - ``test=directed`` (``serpentine``, ``spiral``, ``ramp`` held to 4,600
       cycles)
   * - R5
     - Stripes of gray-0 rows with markers send about 769 writes to one bank
       whose ports every window holds, costing at least 353 drain cycles.
     - Serious
     - Windows are reused between neighboring pops, the write buffer takes a
       read slot when more than half full, and drain cycles are in the budget.
     - ``test=directed`` (``stripes`` held to 4,600 cycles)
   * - R6
     - Every pixel a marker, gray (32r + c) mod 256. The two pixels of a pair
       sit at two levels and the table has one write port, so the load takes
       1,024 cycles, and slow level changes push the tile past 4,600.
     - Serious
     - The load budget is up to 1,024 cycles, markers of one level in a pair
       share a table write, and level changes go through the speculative
       issue.
     - ``test=directed`` (``all_markers`` held to 4,600 cycles)
   * - R7
     - The reset synchronizer's second stage sits on a scan chain. The first 0
       shifted into it resets the domain in mid-shift.
     - Serious
     - With ``test_mode`` at 1 each domain takes its reset from its pin, and
       the shift constraints set ``test_mode`` to 1.
     - Scan shift simulation
   * - R8
     - With routing gaps the macro rows reach 5,065 to 5,135 um while 56%
       utilization gives 4.6 to 5.0 mm, so the macros do not fit the outline.
     - Serious
     - Rows are balanced (six banks and a table north, four banks and four
       tables south) and the gaps sized from the wires. Below 1.12 mm2 of cells
       the outline is the rows' shortest length and the utilization a listed
       miss.
     - Floorplan check, and the first floorplan run record
   * - S1
     - The per-tile cycle figure stopped at the end of the flood, while load
       and unload share no cycles. Unload adds 256 cycles, enough to take the
       worst directed tiles past 4,600 unseen.
     - Serious
     - The figure counts to the last label unloaded, at four labels a cycle.
     - ``test=directed`` and ``test=workload`` (``FIGURE tile_cycles_max``)
   * - S2
     - A basin whose only entrance at its own level is a contested pixel. A
       popped pixel with no labelled neighbor became line and pushed, so the
       whole basin turned into line without any disagreement.
     - Serious
     - A pixel with no labelled neighbor stays unlabelled, clears its queued
       flag and pushes nothing, so a labelled neighbor pushes it again later.
     - ``test=review`` (case ``basin``)
   * - S3
     - ``presetn`` falls while an APB write is crossing to the core. The
       address and data registers reset or reload, and the core writes a
       changing value into a register.
     - Serious
     - Address, direction and data are held in ``pclk`` flops without reset
       that load only while request and acknowledge are both low, so the write
       completes intact or not at all.
     - ``test=resets``
   * - S4
     - No minimum reset length. A short ``rst_n`` pulse ends before the APB
       side has dropped its request, and the core replays the aborted access.
     - Serious
     - Both resets are held at least 200 ns, and the bridge raises no new
       request until the synchronized acknowledge is low.
     - ``test=resets``

Engine change of run 09
-----------------------

A change to the flooding rule and the level prefetch, made for the cycle
limit, was reviewed the same way before its RTL. Its six findings (A1 to
A6), with their cases and state, are in the record of run 09. The change
missed setup by 2 ns after routing and was taken back, so none of them
applies to the current engine; A1 and A3 name the costs that any later
change must remove (a serial pop on a column step, and a one-pixel level
step).

State at release 1.0
--------------------

Run 11 (commit ed24c69) ran the bench with every case named above, and the
cases of runs 07 and 11, on both revisions. The directed run passes on
every engine with equal counts, and its slowest tile takes 5,278 cycles,
over the 4,600-cycle limit, which stays open. The mutant check catches 26
of 30 mutants on either revision (18 and 19 of 20 in control), and run 07
shows every survivor of both draws equivalent or caught.

Engine change of run 13
-----------------------

After release 1.0 we proposed holding the pixels as a checkerboard. Pixel
(r, c) goes to bank (r + c) mod 2, and its word address stays {r[4:1], c}.
The specification is at commit 323d149, the RTL at 12f0365 and the record
in run 13. With this mapping a new window row or column is two words in the
pixel's own bank and one in the other, so a column step takes one read cycle,
as a row step does. Before the change was merged we worked it through by
concrete cases. We used the reference model, the bench and the cycle bench on
the RTL of 008eb09.

The hazards still hold. Every write event, window port, patch compare and the
commit's room check takes the bank from bit 5 XOR bit 0 of the pixel index.
The two pixels that share a word address, (2p, c) and (2p+1, c), are still in
different banks, so an address compare inside one bank cannot alias. Take the
case of R1. Pop (1, 3) is in bank 0 and pushes (1, 2), which is in bank 1 at
address {0, 2}. Pop (1, 1), also in bank 0, reads (1, 2) as window position 5
on a bank 1 port. If the push drains on bank 1's read-write port after that
read, the early patch in bank 1's write buffer matches {0, 2}, and the word
lands with its queued flag set. For R2, ``r2_tail`` keeps the tail links of
the markers at (1, 1) and (2, 10) in bank 0 and the one of (3, 20) in bank 1,
and the case passes.

The load order (R3) is also unchanged. A pair is still (2p, c) followed by
(2p+1, c), and on an odd column only the write enables and data of the two
banks are swapped. The level search and the speculative issue never look at
a bank, so neither changes, and a squash costs what it did before
(``slow_diagonal_marked`` squashes 350 pops, against 345 before). The unload
reads {p, c} on the read-write ports and {p, c+1} on the read ports, so no
port pair shares an address, and each word still carries four labels. All
twelve bench runs pass.

A window read takes the following number of cycles. The figure in
parentheses applies when the bank that needs its second port has a write
buffer more than half full, so that the bank's read-write port gives up its
read slot.

.. list-table::
   :header-rows: 1

   * - Read
     - Words, own and other bank, r mod 2
     - Cycles
     - Words, own and other bank, checkerboard
     - Cycles
   * - Row step
     - 1 and 2
     - 1 (2)
     - 2 and 1
     - 1 (2)
   * - Column step
     - 0 and 3
     - 2 (3)
     - 2 and 1
     - 1 (2)
   * - Diagonal step
     - 1 and 4
     - 2 (4)
     - 3 and 2
     - 2 (3)
   * - Full window
     - 3 and 6
     - 3 (6)
     - 5 and 4
     - 3 (5)

We measured the 676 tiles of the search of run 07 and 96 new tiles on
diagonal paths, in each of the two mappings. The checkerboard makes 695 of
these 772 tiles faster, by 129 cycles on average, and cuts the slowest tile
from 5,278 to 4,844 cycles. However, 260 tiles still take more than 4,600
cycles (325 before). All 24 diagonal ramps are slower, by up to 674 cycles,
and two marker-dense tiles are slower by one cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - State or Fix
     - Covered by
   * - C1
     - Each diagonal of a tile lies in one bank. In a ramp rising toward
       (31, 0), every level is one diagonal, so every pop of the level is
       in the same bank. Most of these pops read a full window, five words
       of which lie in that bank, and each writes its label and its
       south-west push to the same bank. The bank's write buffer therefore
       stays over half full, and a full window takes up to 5 cycles. The
       tile rises from 3,950 to 4,621 cycles, with 1,548 withheld reads
       against 25 before.
     - blocking
     - Open. No change to the read-port rule or to the buffer depth has
       been measured.
     - ``ramp_diagonal`` in the directed run and the cycle bench, printed
       over the limit
   * - C2
     - The specification still gives no upper bound for a legal tile. The
       slowest measured tiles take 4,844 cycles (``slow_serpentine_marked``
       and ``slow_diagonal_marked``). The bound would need these missing
       items. The first is a count of repeat pops, each of which needs a
       push from a contested neighbor. The second is the cost of a full
       window (3 read cycles, 5 with a withheld read), of a diagonal step and
       of a squash. The third is a limit on withheld reads and blocked
       commits (A4).
     - blocking
     - Open
     - ``FIGURE directed_cycles_max``, 4,844
   * - C3
     - The estimate is said not to depend on the direction of a step, but a
       diagonal step still takes two read cycles. A path along every third
       diagonal takes 4,844 cycles, and the model estimates 4,575. For
       ``ramp_diagonal`` the model gives 3,908 against 4,621 measured. The
       search of run 07 had no diagonal paths.
     - major
     - Diagonal families added to ``model/search_tiles.py``. The estimate
       still has no term for them (open).
     - ``slow_diagonal_marked`` in the directed run and the cycle bench
   * - C4
     - No case showed the order of two markers of one level in one pair on
       an odd column. In the model, a load that put a pair's bank 0 pixel
       first changed the output of no earlier case. In a copy of the RTL
       with that load, eleven of the twelve runs passed.
     - major
     - Case ``r3_pair``. Markers 1 at (2, 5) and 2 at (3, 5) have corridors
       that meet at (2, 9) and (3, 9). (3, 5) pops first, so (3, 9) takes
       label 2 and (2, 9) becomes a line pixel. The copy fails the directed
       run on this case, at output beat 8.
     - ``test=directed`` (``r3_pair``) and the case generator's own check
   * - C5
     - The stripes paragraph of the specification and the case of R5 no
       longer describe the tile. The pushes of ``stripes`` alternate banks
       by column, not by pop. The level list takes (30, c), (28, c) and so
       on to (0, c), which are 16 pops in a row in bank c mod 2. Each of
       them writes its label and two diagonal pushes to that bank. Withheld
       reads rise from 1 to 217, and the tile still takes 4,132 cycles.
     - minor
     - Open, text only
     - ``stripes``, class ``bank`` of the cycle bench
   * - C6
     - With a marker on every bank 0 pixel at gray 0 and gray 1 on the rest,
       all 512 pushes go to bank 1. The tile takes 3,364 cycles against
       3,354 before, with 19 blocked commits against none.
     - minor
     - No change
     - ``one_bank`` in the cycle bench
   * - C7
     - No assertion ties a window read or a buffered write to the bank of
       its pixel. If either were routed by the old select, (2p, c) and
       (2p+1, c) would share a compare.
     - minor
     - Proposed assertion. Every valid read on a port of bank b, and every
       event inserted into buffer b, has ``pixel_bank`` equal to b.
     - Not covered

.. list-table:: Cycles per tile
   :header-rows: 1

   * - Case
     - Bank r mod 2
     - Checkerboard
     - Model estimate
   * - ``slow_serpentine_marked``
     - 5,278
     - 4,844
     - 4,799
   * - ``slow_diagonal_marked``
     - 4,861
     - 4,844
     - 4,575
   * - ``ramp_diagonal``
     - 3,950
     - 4,621
     - 3,908
   * - ``stripes``
     - 4,132
     - 4,132
     - 4,069
   * - ``one_bank``
     - 3,354
     - 3,364
     - 3,847
   * - ``r3_pair``
     - 3,169
     - 3,030
     - 3,847
   * - Workload, slowest tile
     - 4,288
     - 4,284
     -

The new cases come from the case generators. ``model/gen_cases.py`` writes
``r3_pair`` and ``one_bank``, and ``model/search_tiles.py`` writes
``slow_diagonal_marked`` and ``ramp_diagonal``. All twelve runs of both
revisions' benches pass with them (``make sim``, ``make revb-sim``). Timing
gives no finding, since run 13 met setup after the routed ECO stage
(+0.060 ns against +0.058 ns). The review did not repeat it.

C1 and C2 stay open, and the change was taken back (run 13, "Taken back").
The four review cases are on the branch merged at bfd13ac, together with the
RTL they were run on. Of them, ``slow_diagonal_marked`` (4,861 cycles) and
``r3_pair`` also apply to the release's bank layout. Both are now in its
directed run and its cycle bench, with the check of ``r3_pair`` written for
banks by row (commits da58f72 and f2c6c8d).

Timing change of release 2.0
----------------------------

Release 2.0 shortens the engine's longest paths in the RTL (run 17). The
write buffer forms its entry updates with its drain candidate both drained and
kept and lets the late drain select, the read ports select word addresses
formed from the registered pixel, contested is found from the OR and the AND
of the labelled neighbors' labels, the write buffer's free-entry ranks are
found in parallel, and the push queue keeps its head entry in registers of its
own. The change is meant to leave every cycle as it was, so it does not change
how a neighbor test sees earlier pops' writes. We still had it reviewed as the
plan was, by an engineer who had only the specification and the diff
(6abf8dd to 071df3a). The reviewer worked 25 cases by hand through the RTL
before and after, among them pops that meet on one address, and found that
every one agrees in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 42 25 25

   * - Id
     - Case
     - Result
     - Covered by
   * - W1 to W6
     - A write of any of the four events to the word of the drain candidate,
       with the candidate drained and kept, with ``insert_go`` low and high,
       and beside a second write that takes a free entry
     - Same entries, ranks and masks before and after
     - Equivalence of the two RTL versions of the write buffer (run 17),
       ``make wb-bench`` (kind ``insert_on_drain``)
   * - W7, W10
     - A read of that word landing in the next cycle, and a tail link to a
       pixel pushed two cycles before
     - Patched from the log and the new entry, or from the merged entry, as
       before
     - ``make wb-bench`` (``read_after_drain``, ``drain_at_landing``),
       ``test=review`` (``r1_neighbors``)
   * - W8
     - A read and a drain of one word in one cycle
     - Not reachable in either version
     - The SRAM wrapper's assertion, ``make wb-bench``
   * - W9
     - Free ranks for every pattern of valid entries
     - Same
     - Equivalence of the two RTL versions of the write buffer
   * - A1
     - Read-port addresses for every position, the idle one included
     - Same
     - Equivalence of the two RTL versions of the flooding unit
   * - C1 to C6
     - Contested with 0, 1, 2 and 8 labelled neighbors, equal and unequal,
       and the label that revision B writes
     - Same for any labels, since the OR and the AND agree exactly when
       all labels are equal
     - Equivalence of the two RTL versions of the flooding unit,
       ``test=directed``, ``make revb-sim``
   * - Q1 to Q6
     - The push queue empty, with one entry, full and at seven, with a push
       landing on the head as it advances, and with dual pushes
     - The head registers hold the entry at the read pointer whenever the
       queue is busy
     - The engine's assertion on the head registers in every bench run, and
       ``make cycles`` (same count on every tile)
   * - Q7
     - A dual push landing on the head
     - Never happens, since a dual push needs a queue that is neither empty
       nor near full; the update for it was removed
     - The same assertion

The review found no hazard, so no new case came of it. Its own checks were a
co-simulation of the two write buffers over 1,000,000 random cycles and small
models of the queue head and of the contested rule. The equivalence of the two
RTL versions was proved with Yosys's equivalence commands, module by module,
and seen to fail on a write buffer that merges into the entry being drained.
