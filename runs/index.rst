Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01 first synthesis, five engines
     - ee496b3
     - synthesis
     - -3.65 (estimate)
     -
     -
     -
     -
     - 1,119,895
   * - 02 first floorplan, five engines
     - 3aea3a2
     - placement
     - -104.4 (unbuffered)
     -
     -
     -
     -
     -
   * - 03 engine timing, three engines
     - eec89be
     - placement
     - -3.475
     - -4,622
     -
     -
     -
     -
   * - 04 first route
     - 35f868f
     - GDS
     - -0.95
     - -27.6
     - +0.07
     - 0
     - 0
     -
   * - 05 whole sign-off
     - 441a988
     - sign-off
     - -0.092
     - -0.17
     - +0.102
     - 0
     - 0 router, 31 npc.2
     - 1,112,300
   * - 06 routed ECO, second whole sign-off
     - 2885044
     - sign-off
     - +0.050
     - 0
     - +0.100
     - 0
     - 0
     - 1,141,137
   * - 07 tile cycles, simulation only
     - f60cf81
     - testbench
     -
     -
     -
     -
     -
     -
   * - 08 die at 3,351 um, attempts at global routing
     - cbf7f1d
     - global routing
     - +0.399 (after the tree)
     -
     -
     - 3,107
     -
     -
   * - 09 line rule and two-level prefetch, taken back
     - 2996432
     - ECO stage
     - -2.050
     - -612.7
     - +0.105
     - 0
     - 0
     - 1,126,468
   * - 10 spare cells at 2% of the routed area, taken back
     - d59556f
     - ECO stage
     - +0.011
     - 0
     - +0.105
     - 0
     - 0
     -
   * - 11 release 1.0, both revisions signed off as far as they go
     - ed24c69
     - sign-off
     - +0.050
     - 0
     - +0.100
     - 0
     - 0
     - 1,106,374
   * - 12 smaller flooding unit, global routing at 3,351 um
     - ede7af9 with the floorplan revert
     - global routing
     - +0.463 (after the tree)
     -
     - +0.100
     - 1
     -
     -
   * - 13 pixel banks as a checkerboard
     - 008eb09
     - ECO stage
     - +0.060
     - 0
     - +0.105
     - 0
     - 0
     - 1,138,880
   * - 14 detailed routing at 3,351 um
     - a75e961
     - ECO stage
     - +0.052
     - 0
     - +0.118
     - 0
     - 0
     - 1,039,283
   * - 15 release 1.1: spares at 2%, skew trim, sign-off's parasitics in the ECO stage
     - 1b45cc9
     - sign-off
     - +0.195
     - 0
     - +0.103
     - 0
     - 0
     - 1,066,130
   * - 16 3,351 um with the tree stage of run 16, best build (taken back)
     - 6fc0da8
     - ECO stage
     - -0.486
     - -11.605
     - +0.107
     - 0
     - 0
     -
   * - 16 release 1.2: the layout of release 1.1, signed off again
     - d62bc60
     - sign-off
     - +0.195
     - 0
     - +0.103
     - 0
     - 0
     - 1,066,130
   * - 17 3,351 um, RTL timing changes, repair margins, routing gate, ECO
       stage in place; sign-off misses slew on three pins
     - c0c7507
     - sign-off in a working tree
     - +0.052
     - 0
     - +0.104
     - 0
     - 0
     - 1,047,249
   * - 18 3,351 um, OpenRCX in the flow, both modes, slew margin, revision
       B's change (b) on spares chosen for it; release 2.0
     - 9058a8f
     - whole sign-off of both revisions on a clean clone
     - +0.527
     - 0
     - +0.095
     - 0
     - 0
     - 1,033,008
   * - 19 the bridge's reset monitor, a new draw of cells laid out again,
       repair before detailed routing on failing paths alone, setup kept
       for revision B; release 2.1
     - 5b1d35b
     - whole sign-off of both revisions on a clean clone
     - +0.345
     - 0
     - +0.107
     - 0
     - 0
     - 1,014,700

Records: ``01-first-synthesis.rst``, ``02-first-floorplan.rst``,
``03-engine-timing.rst``, ``04-first-route.rst``, ``05-whole-signoff.rst``,
``06-eco-closure.rst``, ``07-tile-cycles.rst``, ``08-die-3351.rst``, ``09-line-rule.rst``, ``10-spares.rst``,
``11-release.rst``, ``12-smaller-flooding-unit.rst``, ``13-checkerboard-banks.rst``,
``14-die-3351-routing.rst``, ``15-release-closure.rst``, ``16-die-3351-closure.rst``,
``17-die-3351-attempt.rst``, ``17-long-paths.rst``, ``18-die-3351-release.rst``,
``19-reset-monitor-release.rst``. ``signoff.csv`` holds the
figures of the last whole sign-off run, which the sign-off command's record
check compares with.
