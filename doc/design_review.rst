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
     - ``test=review`` (case ``r1_neighbors``), and the engine's assertion that
       no pixel is pushed while queued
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
