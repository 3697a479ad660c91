Design review
=============

The architecture was reviewed three times by engineers who had not written it. Each
finding below came with a failing case worked through the design, and each led
to a fix or to a reason for none. Findings R1 to R8 are from the first review,
S1 to S4 from the second and A1 to A6 from the review of the line rule and the
engine's cycle bound. The last column names the testbench run, the CI step or
the test case that covers the finding.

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
   * - A1
     - A serial step along a column keeps six window words and reads a new
       row whose three words lie in one bank, so it needs two read cycles.
       The serial pop then costs 4 or 5 cycles where the bound counted 3.
     - Serious
     - Not fixed. The specification charges column steps at their measured
       cost (4 or 5 cycles) and lists a cheaper column step as open.
     - ``test=directed`` (``spiral``, ``serpentine``), cycle figures
   * - A2
     - The serial refill chosen at capture is blocked whenever the commit of
       the pop two back is still running, so unmarked-wall paths alternate 3
       and 4 cycles.
     - Major
     - Not fixed. The refill at capture did not land, and the refill still
       issues at the decide (4 cycles along a row).
     - ``test=directed`` (``serpentine_levels`` on every engine)
   * - A3
     - A path that rises one level a pixel, between walls of markers at two
       levels: each pixel is alone on its level and pushes its successor one
       level up, so no refill applies and the speculative fetch is squashed
       at every step. The engine takes 6,691 cycles for the ``stair`` tile.
     - Serious
     - Not fixed. The bound now counts squashes at their measured cost and
       no longer claims 4,600. A refill of a push to the next level is listed
       as open.
     - Case ``stair`` in the test cases (over the limit, so not in a
       testbench run)
   * - A4
     - The drain term rested on 97 cycles measured with one push a commit
       cycle, while two writes a cycle into the far bank of the next window
       are the normal case in flat regions.
     - Major
     - Not fixed. Two writes a cycle did not land. The bound lists drains
       as not derived.
     - ``test=directed`` (``checkerboard``, ``flat0``, ``stripes``)
   * - A5
     - The refill check at the decide named ``contested``, which is
       registered at the decide, so a decide-stage check could only use the
       flop's input, which the revision B tie does not reach.
     - Minor
     - Every gate on ``contested`` uses the flop output in the commit's
       first cycle (label select, commit drop, refill squash, pending-push
       tests), so revision B stays one metal tie.
     - Case ``revb_refill`` (revision B labels from the model, for the
       revision B netlist), and the engine's assertion that a dropped pop is
       speculative or refilled from a line pixel
   * - A6
     - A push decided in the cycle in which a dry level picks its fetch could
       be passed over, so a higher level pops first and (0, 2) takes label 2
       instead of 0.
     - Minor
     - No change needed. A level change waits while a pop commits and while
       any push at or below the fetch level is in the push queue or the push
       unit. The specification now says so.
     - Case ``level_race``, whose labels the engine matches
