Run 09: the line rule and the two-level prefetch, taken back
=============================================================

The directed run has tiles over the 4,600-cycle limit (run 07), so we tried
an engine change at the cause. A watershed line pixel pushed nothing any
more, so every pixel popped at most once, and the level table fetched the
level after the next one too, so that a level change no longer waited for
the prefetch to restart. The specification of the change is at commit
3133e50, the RTL at 5cbfeac, and the pipeline as built with its measured
figures and the answers to the review at 8421d48. The flow of this run is
``make ci`` on a clean clone of commit 2996432.

Review
------

Before the RTL landed, the change was worked through by concrete cases by
someone who had not written it. R1 to R3, the rule change and revision B's
metal tie held. Four findings were open when the RTL landed:

.. list-table::
   :header-rows: 1
   :widths: 8 62 10 20

   * - Id
     - Failing case
     - Severity
     - State
   * - A1
     - A serial pop that steps along a column needs three new words in one
       bank, so it costs 4 or 5 cycles, not 3 (``slow_serpentine_marked``)
     - blocking
     - open
   * - A2
     - A refill chosen at capture is blocked when the pop two back still
       commits (``spiral_levels``, ``serpentine``)
     - major
     - open
   * - A3
     - A one-pixel level step is not a serial refill, so the stale fetch
       issues and is squashed, at least 4 cycles a step (``stair``)
     - blocking
     - open, ``stair`` took 6,691 cycles
   * - A4
     - The drain term had no count bound
     - major
     - open
   * - A5
     - A refill check at the decide used ``contested`` before it is known
     - minor
     - fixed in 5cbfeac
   * - A6
     - The level search with a push still in the push queue
     - minor
     - no change, ``level_race`` case

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 RTL
     - This change
   * - Spiral with walls at random levels (cycles)
     - 4,789
     - 4,641
   * - ``serpentine_levels`` (cycles)
     - 4,579
     - 4,431
   * - ``stair`` (cycles)
     - not in the bench
     - 6,691
   * - Workload, largest tile (cycles)
     - 4,288
     - 4,242
   * - Setup at ss after placement (ns)
     - -4.061
     - -3.446
   * - After the tree and repair
     - 
     - +0.317
   * - At global route after repair
     - -1.400
     - -1.604
   * - After the routed ECO stage
     - +0.058
     - -2.050 (TNS -612.7 ns)

The ECO stage did not converge. The first extraction gave -0.742 ns, and
the six rounds went -1.400, -1.010, -0.832, -1.327, -1.613, -2.050 ns, two
of them with 6,000 to 7,000 cells resized or added. The failing paths run
through the engines' flooding units into their bank macros. The line rule
puts ``contested`` into the commit's go condition (``commit_go``), in the
loop that run 03 had already closed with little margin.

The change did not bring the directed tiles within 4,600, and it cost 2 ns
of setup, so we took it back (the revert of merge c453003). The engine,
model, cases and specification are those of run 06 again. The serial
refill at capture (A1, A2) and two commit writes a cycle were not built,
and neither was the smaller flooding unit, so the engine area stayed at
about 228,000 um2 in synthesis.
