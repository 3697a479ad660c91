Run 17: the fifth attempt at the 3,351 um die, with the margin made in the RTL and the flow
===========================================================================================

Run 16 left the 3,351 um floorplan routed clean but short of setup at ss
after the ECO stage (-0.486 ns on the build of 6fc0da8, -0.230 ns at
sign-off), because every ECO round routed the nets it changed round the
crowded middle band. This fifth attempt at the outline made the margin where
it is cheap. The RTL lost the logic depth of its longest paths without a
cycle, setup is repaired with a margin at placement and after the clock
tree, detailed routing waits for a global route that meets setup, and the
ECO stage sizes cells where they stand. Every build ran at eight threads.

The best layout meets setup and hold at every corner in both modes and the
clock limits at sign-off, and misses the slow corner's slew limit on three
pins of one net (1.10 ns against 1.0 ns). Release 1.2 stays the shipped
one; the outcome is at the end of this record.

Logic depth in the RTL
----------------------

``make long-paths`` (``scripts/long_paths.tcl``) lists every path group of
the core clock whose cells take more than 7.0 ns at ss, clock-to-output
included, on the placement estimate of the wires, one worst path per
endpoint and grouped by start and end register. The specification's Timing
section derives the 7.0 ns, and ``17-long-paths.rst`` lists every group.
We read it on four databases of the release RTL
(commit 6abf8dd) and on the placed layout of the new RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 40

   * - Database
     - Endpoints over 7.0 ns
     - Worst
     - Worst groups
   * - 3,351 um, placed (6fc0da8, no setup repair at placement)
     - 6,227 of 34,475
     - 13.84 ns
     - register file counters (``held_write`` to ``framing_errors``),
       ``fetch_level`` to ``win_above``, ``dec_current`` to the write
       buffer counts, ``slot_busy`` to ``seq_need``
   * - 3,799 um, placed (release 1.2)
     - 6,525 of 34,511
     - 11.60 ns
     - ``level_current`` to ``copy_mask``, ``decide_copy`` and
       ``fetch_level`` to ``seq_need``, ``queue_read`` to the table address
   * - 3,351 um, after the tree stage's repair (6fc0da8)
     - 1,927 of 34,475
     - 8.16 ns
     - ``queue_read`` to the table address (8.16), ``seq_need`` to the bank
       address (8.05), ``seq_need`` to the write buffers' match, address
       and data entries (7.94, 544 endpoints), ``entry_valid`` and
       ``entry_age`` to the entries
   * - 3,799 um, after the tree stage's repair (release 1.2)
     - 1,991 of 34,511
     - 8.35 ns
     - ``seq_need`` to the bank address (8.35), ``queue_read`` to the table
       address (8.29), ``entry_age`` to the entries (8.13), ``seq_need`` to
       the entries (8.11)
   * - 3,351 um, placed, release 2.0 (run 17, RTL 28f7831, setup repair at
       placement)
     - 23 of 34,672
     - 7.19 ns
     - ``seq_need`` to itself and to ``copy_mask`` (7.15 to 7.19, 3
       endpoints), ``queue_head_level`` to the table's read address and
       select (7.09 to 7.12, 6), ``entry_valid`` to the write buffers'
       address entries and to the banks' selects (7.03 to 7.08, 12),
       ``push2_from_table`` to the match entries (7.08, 2)

The placed databases of the release carry no setup repair, so their cell
delays come from unsized cells on high fanout. The tree-stage databases are
the fair before figure, and the last row is the after figure on the flow of
this run. Four commits changed the RTL, each for timing only:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Commit
     - Change
     - Check
   * - 67cba3a
     - The write buffer forms its entry updates with the drain candidate
       both drained and kept, and the drain, which follows the read
       schedule, selects. The read ports select word addresses formed from
       the registered pixel, in place of an adder behind the schedule.
     - Equivalence of the old and new RTL of each module
   * - 59e11c7
     - Contested from the OR and the AND of the labelled neighbors' labels.
       The push queue's head level and pixel in registers of their own.
     - Equivalence (contested); an assertion on the head registers, seen
       to fire on a broken update
   * - 071df3a
     - The write buffer's four free-entry ranks from a count of the free
       entries below, in parallel
     - Equivalence
   * - 28f7831
     - The head update for a dual push landing on the head removed, since
       it never happens
     - The head assertion

``seq_need`` no longer reaches the buffer entries: on the tree-stage
database of the new RTL with the run 16 flow the groups from ``seq_need``
to the entries are gone, and the drain reaches only the valid bits and the
final select. The synthesized netlist has 82,029 cells and 12,691 registers
against 79,634 and 12,637 (the head registers are the 54 new ones), and
area 3,043,586 um2 against 3,030,498 (+0.4%).

The 23 endpoints left over 7.0 ns are within 0.19 ns of it and need no
cycle. The head level's path is the 256:1 select of its nonempty bit, which
a one-hot copy of the level would shorten by about 1.5 ns for about 1,000
cells in the band. The write buffer's are the compare, the free-entry choice
and the select of four writes, which must all fall in the cycle of the write
so that the next landing word is patched. ``seq_need`` to itself is the read
schedule's count and priority choice. We left them for the flow's sizing:
each has 1.35 ns or more of slack on the placed layout.

The equivalence of the old and new RTL was proved with Yosys's equivalence
commands (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``,
``equiv_status -assert``) on each changed module, with the internal
combinational names that differ kept out of the matching. The same script
failed, as it should, on a write buffer that merges a write into the entry
being drained (272 unproven cells). The push queue's head registers are new
state, so the flooding unit was proved before that change and checked by
the assertion after it.

Cycles
~~~~~~

``make cycles`` gives the same count on every tile before (release RTL,
commit 6abf8dd) and after (28f7831), so the specification's table stands:

.. list-table::
   :header-rows: 1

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
     - 4,132
   * - ``checkerboard``
     - 4,199
     - 4,199
   * - ``all_markers``
     - 4,343
     - 4,343
   * - ``serpentine_levels``
     - 4,579
     - 4,579
   * - ``r1_neighbors``
     - 4,429
     - 4,429
   * - ``dense_markers``
     - 4,525
     - 4,525
   * - ``spiral_levels``
     - 4,789
     - 4,789
   * - ``slow_serpentine_marked``
     - 5,278
     - 5,278
   * - ``slow_serpentine_walls``
     - 5,041
     - 5,041
   * - ``slow_spiral_marked``
     - 4,930
     - 4,930
   * - ``slow_spiral_walls``
     - 4,852
     - 4,852
   * - ``slow_diagonal_marked``
     - 4,861
     - 4,861
   * - Workload, 25 tiles, slowest
     - 4,288
     - 4,288

The other directed tiles (``one_marker``, ``no_marker``, ``flat0``,
``flat255``, ``r2_tail``, ``r3_order``, ``r3_pair``, ``basin``) are equal
too. A trial that let a write merge into the entry being drained, which
takes the drain off every entry update, raised ``r1_neighbors`` by one
cycle (4,430) and made ``checkerboard`` 15 cycles faster; changing which
entries drain first raised it by 13 to 31 cycles. It was not kept, since no
directed tile may get slower.

The flow
--------

Builds 1 to 11 below are named by what each changed over the one before.
Builds 1 to 4 ran on the netlist of run 16, builds 5 to 11 on that of the
first RTL commit (67cba3a).

Margins
~~~~~~~

We read the routed layout of 6fc0da8 three ways on the same netlist: with
the placement estimate, with the global routes, and extracted with the
PDK's ``max`` rules at ss. Over the 2,870 endpoints whose extracted setup
slack is under 1 ns, each reading was compared with the others endpoint by
endpoint:

.. list-table::
   :header-rows: 1

   * - Comparison (slack at ss)
     - Median
     - 5th percentile
     - 1st percentile
   * - Extracted against the placement estimate
     - -0.72 ns
     - -1.05 ns
     - -1.28 ns
   * - Global routes against the placement estimate
     - -0.89 ns
     - -1.39 ns
     - -1.84 ns
   * - Extracted against the global routes
     - +0.13 ns
     - -0.05 ns
     - -0.12 ns

The stage figures of that build tell the same story. The tree stage ended
at +0.405 ns on placed wires, the first global route read -2.346 ns, and
the routed layout -0.150 ns after repair at global routing. Setup repair at placement and
after the tree therefore aims at a margin of 1.0 ns (``setup_margin``), and
repair at global routing at 0.1 ns (``route_setup_margin``). Detailed
routing starts only from global routes with no overflow and setup at ss of
-0.10 ns or better (``route_setup_limit``). ``flow/route.tcl`` stops the
run with a line that starts ``Routing stopped`` otherwise.

Builds
~~~~~~

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Placement (ideal clocks)
     - Tree stage
     - First global route
     - After repair there
     - Result
   * - 6fc0da8
     - run 16's flow
     - -6.011 ns, no repair
     - +0.405 ns
     - -2.346 ns
     - -1.186 ns
     - routed -0.150 ns, ECO stage -0.486 ns
   * - 1
     - 1.0 ns margin, gate
     - +1.156 ns
     - +1.052 ns
     - -1.476 ns
     - -0.640 ns
     - stopped at the gate
   * - 2
     - three repairs at global routing
     - the same
     - the same
     - -1.476 ns
     - -0.640, -1.120, -2.128 ns
     - stopped, taken back
   * - 3
     - write buffers' cones padded (15,662 cells)
     - +1.199 ns
     -
     - -2.217 ns
     - -1.584 ns
     - stopped, taken back
   * - 4
     - incremental routes kept after repair
     - +1.156 ns
     - +1.052 ns
     - -1.476 ns
     - -0.446 ns
     - stopped at the gate
   * - 5
     - RTL 67cba3a
     - +1.378 ns
     - +1.170 ns
     - -2.196 ns
     - -0.790 ns
     - stopped at the gate
   * - 6
     - slew repair again on the new routes
     - the same
     - the same
     - -2.196 ns
     - -0.116 ns
     - stopped at the gate
   * - 7
     - sizing in place in that pass
     - +1.378 ns
     - +1.170 ns
     - -2.196 ns
     - -0.068 ns
     - routed +0.107 ns, final +0.103 ns
   * - 8
     - slew margin 50% at global routing
     - the same
     - the same
     - -2.196 ns
     - -1.272 ns
     - stopped, taken back
   * - 9
     - write buffer comparators padded (3,411 cells)
     - +1.422 ns
     -
     - -1.499 ns
     - -1.817 ns
     - stopped, taken back

The margin took placement from 86,882 cells and 883,625 um2 to 99,225 cells
and 957,745 um2 on the old netlist (58.2% utilization), and to 103,272 cells
and 977,126 um2 on the new one (59.3%).

After setup repair the incremental route sends some of the nets that the
repair made round the band. On build 5 the worst path went through one of
them:

.. code-block:: text

     4    0.514    2.125    1.505    9.399 ^ rebuffer56825/Y (sky130_fd_sc_hd__inv_4)
     1    0.003    0.409    1.037   10.435 v _107345_/Y (sky130_fd_sc_hd__a22oi_1)

A second repair of the whole design on the new routes made things worse
(build 2), since the nets that it changed took other ways in turn. A second
pass of slew and load repair alone, with setup by sizing in place, changes
few nets, and took build 7 through the gate:

.. code-block:: text

   Timing at global route after repair
     slow: worst setup -0.068 ns, worst hold 0.361 ns
     fast: worst setup 2.988 ns, worst hold 0.100 ns
   tns max -0.139

Detailed routing of build 7 ended with no violation and no unrouted net.
Before the ECO stage the extracted layout read +0.107 ns of setup at ss and
+0.351 ns of hold, +0.099 ns of hold at ff, with 65 slew and load misses in
either mode.

The ECO stage
~~~~~~~~~~~~~

The ECO stage now sizes cells where they stand, counts the slew and load
misses with the case analysis on ``test_mode`` and ``scan_en`` lifted, and
takes back a round that costs more than 20 ps of setup or adds misses. On
the routed layout of build 7:

.. list-table::
   :header-rows: 1

   * - Round
     - Moved, resized, added
     - Nets routed again
     - Setup at ss
     - Misses
     - Kept
   * - routed layout
     -
     -
     - +0.107 ns
     - 65
     -
   * - and2_0 to and2_1
     - 0, 70, 0
     - 194
     - +0.107 ns
     - 67
     - yes
   * - slew repair and sizing together (first version)
     - 32, 119, 206
     - 605
     - -0.987 ns
     - 19
     - no
   * - slew repair alone
     - 32, 104, 171
     - 501
     - -0.599 ns
     - 29
     - no
   * - drivers sized up, 1
     - 0, 17, 0
     - 42
     - +0.103 ns
     - 6
     - yes
   * - drivers sized up, 2
     - 0, 2, 0
     - 5
     - +0.103 ns
     - 0
     - yes
   * - skew trim 1 and 2
     - 70, 7, 232
     - 484
     - +0.103 ns
     - 0
     - always

The skew trim is not judged by setup. It was needed because the tree stage
left the clk sinks at 0.798 ns at ss on the routed wires (the SRAM chain of
engine 1's first bank ended last, at 4.807 ns).

The same stage without trials, on the routed layout of 6fc0da8, went from
-0.150 ns to -0.357 and -0.850 ns in its first rounds and ended at -0.518 ns
after the detours.

The crowded gcells
~~~~~~~~~~~~~~~~~~

The tightest gcell of run 16, 167% near (552, 690) um, and that of build 1
(148% at (552, 704) um) lie on engine 0's write buffer. In the box from
(520, 690) to (610, 745) um the placer put 448 cells, 3,462 um2 of a 4,950
um2 box: 25 flops of ``entry_addr``, and 99 o22ai, 28 a221oi and 44 XOR and
XNOR cells of its address compares. Of the 223 nets that the global route
takes through that gcell, 168 stay within 150 um. On the new netlist the
tightest gcell (153% near (2663, 469) um) is engine 2's write buffer in the
same way, at 69% of its box, beside port 0 of its second bank. The crowding
is the comparators themselves, packed beside the street at the bank's
corner.

Padding the cells within four levels of the write buffers (build 3) spread
too much logic and crowded the whole band. Padding only the entry address
registers and the gates that they drive (build 9) eased the first global
route (14,862 tracks over 115% against 20,404, setup -1.499 against -2.196
ns), but after repair the nets went round the band again and setup read
-1.817 ns. Neither was kept.

The clock tree
~~~~~~~~~~~~~~

On the final layout of build 7 the clk flops sit between 4.194 and 4.641 ns
at ss (median 4.390 ns), against 4.584 to 5.029 ns (median 4.834 ns) on
6fc0da8, and the SRAM clock pins between 4.271 and 4.866 ns. On the worst
100 setup paths:

.. list-table::
   :header-rows: 1

   * - Figure, median of the 100 paths
     - 6fc0da8
     - Build 7
   * - Launch clock latency
     - 4.926 ns
     - 4.511 ns
   * - Capture clock latency
     - 4.398 ns
     - 4.039 ns
   * - Launch path after the last shared cell
     - 1.363 ns
     - 1.277 ns
   * - Capture path after the last shared cell
     - 1.166 ns
     - 1.134 ns
   * - OCV on those parts (5% each way)
     - 0.126 ns
     - 0.121 ns
   * - Reconvergence credit
     - 0.339 ns
     - 0.305 ns

The paths part inside each engine's gated tree, two to four levels below
the clock gate. Their launch flops are clocked about 0.45 ns after their
capture flops, which costs the worst paths more than the OCV does.

The trunk was not changed, so the 4.0 ns aim is not met. Sizing up the
cells of a late SRAM chain in the tree stage (build 10, stopped) made the
chain later, 4.226 ns against 4.147 ns on the placed wires.

Checks on the layout of build 7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final layout of build 7 (flow of commit 5c87fe8) reads:

.. code-block:: text

   setup_worst_slack_slow_ns 0.103
   hold_worst_slack_fast_ns 0.099
   global_route_overflow 0
   router_violations 0
   cells 130807
   cell_area_um2 1057527
   utilization_pct 62.5

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make skew``
     - pass, 0.672 ns at ss, 0.223 ns at ff (after the ECO's trim)
   * - ``make spares``
     - pass, 2.24% of the logic, no cell beyond 150 um, 43 spare flops on
       leaves of their own (the rule of commit d2cad3e, taken back into
       this branch)
   * - ``make electrical`` and its fault run
     - pass, no miss in either mode at ss or ff; the fault run fails
       the copy with a buf_1 on the longest ``test_mode`` net (2.136 ns)
   * - ``make clock-slew``
     - pass, worst 0.410 ns at ss; 483 tree pins over 150 ps at
       typical, buffer inputs included
   * - ``make feed-points`` and its fault run
     - pass, 30 VDD and 32 VSS strap ends in both configurations
   * - ``make route-margin``
     - 258 tracks of overflow (met1 145, met2 113), against 180 on
       6fc0da8
   * - sign-off ``electrical``
     - pass, 19 of 19 items
   * - sign-off ``clocks``
     - pass, 131.05 ps at typical, skew figure 0.425 ns, clock arrival
       4.29 ns at ss
   * - sign-off ``slack``
     - fail: functional mode passes at every corner (setup +0.305 ns at
       ss, hold +0.093 ns at ff), shift mode fails at ss

The shift-mode miss is new. In shift mode ``test_mode`` is high, and
``rst_n`` runs through the reset bypass muxes to the flops' reset pins
within the 10 ns bound of the SDC. The functional case analysis, which is
all the flow reads, hides that path, and on this layout it takes 12.8 ns:

.. code-block:: text

   fail recovery/shift/ss_100C_1v60: -2.5309 ns (at least 0), rst_n to u_engine1.u_flood.g_buffer[0].u_write_buffer.entry_valid[3]$_DFF_PP0_/RESET_B; 1017 of 1986 endpoints miss, by 869.3 ns in all
   fail setup/shift/ss_100C_1v60: -0.73537 ns (at least 0), rst_n to u_apb_bridge.apb_prdata[21]$_DFFE_PP0P_/D; 33 of 32724 endpoints miss, by 6.553 ns in all

The path runs through 24 slew repair buffers from the pin to the mux and
24 more behind it. On the final layout of 6fc0da8 the same path reads
-0.15 ns in our own shift-mode timing, against -2.78 ns here.

The frozen RTL
--------------

The later RTL commits (59e11c7, 071df3a and 28f7831) came in after build 11.
A build of the merged flow at placement seed 1 stopped at the first global
route with one track over in two gcells, and builds 12 to 17 tried seeds and
repeated repair passes:

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Placement
     - First global route
     - After repair there
   * - 12
     - seed 2
     - +1.311 ns, 102,617 cells
     - no overflow, -2.246 ns
     - -0.471 ns, stopped
   * - 13
     - seed 1, density 0.60
     - +1.445 ns, 103,004 cells
     - overflow on 3 edges, stopped
     -
   * - 14
     - seed 2, slew and sizing pass repeated while it gains
     - as build 12
     - as build 12
     - -0.471, -0.465, -0.385 ns, stopped
   * - 15
     - seed 3, the same
     - +1.340 ns, 102,606 cells
     - overflow on 1 edge, stopped
     -
   * - 16
     - seed 2, up to 10 passes
     - as build 12
     - as build 12
     - -0.471, -0.465, -0.385, -0.494 ns, stopped
   * - 17
     - seed 4, the same
     - +1.317 ns, 103,406 cells
     - overflow on 1 edge, stopped
     -


Builds 18 and 19 (seed 2 with repair at global routing aiming at 0.3 ns, and
with a 1.3 ns margin) read -1.629 ns and overflowed. Build 12's worst path
runs through a nand2_1 that the first repair rebuilt, on a net that the
incremental route took round the band (0.092 pF, 1.471 ns of slew).

The reset synchronizers
~~~~~~~~~~~~~~~~~~~~~~~

The shift-mode miss of build 7 came from placement. The three slice reset
synchronizers (``g_slice[k].u_reset_sync``), whose bypass muxes reset engine
k and corridor stage k, had no owner in ``flow/regions.tcl``, so each took
the owner that the votes of its neighbours gave. Their only narrow net is
``rst_n``, which also reaches the collector's synchronizer, so all three
stood at x = 3,000 um beside it, two of their first stages in the north
channel. In shift mode ``rst_n`` ran from its pin at (1,941, 0) um to slice
1's mux at (3,002, 525) um and back 1.1 mm west to the flops of engine 1:

.. code-block:: text

     9    0.057    0.259    0.376    5.839 ^ rebuffer49376/X (sky130_fd_sc_hd__buf_4)
     1    0.005    0.101    0.350    6.189 ^ _092879_/X (sky130_fd_sc_hd__mux2_1)
     ...
                   0.215    0.008   13.161 ^ g_slice[1].u_stage.east_word_last$_DFF_PP0_/RESET_B
                                    -2.782   slack (VIOLATED)

Each slice's synchronizer now belongs to its engine, and the APB side's to
the register file (51ef382). On the placed wires of the next build the
shift-mode reset paths met with 1.63 ns to spare, and sign-off's slack check
passed in both modes on the layout below.

The integration builds
~~~~~~~~~~~~~~~~~~~~~~

With the synchronizers placed by their engines:

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Placement
     - After the tree
     - First global route
     - After repair there
   * - 20
     - seed 1
     - +1.452 ns
     - +1.340 ns
     - one track over in two gcells at (2,622 to 2,656, 849) um, beside
       engine 2's north bank
     - stopped
   * - 21
     - seed 1, strips of street density along the port 0 edge of the
       macro east of each wide gap
     - +1.280 ns
     - +1.207 ns
     - one track over, back at (1,697, 441) um
     - stopped
   * - 22
     - seed 2, the strips of build 21
     - +1.388 ns
     - +1.204 ns
     - one track over in three gcells, among them (1,697, 441) um
     - stopped
   * - 23
     - seed 2
     - +1.379 ns
     - +1.298 ns
     - no overflow, -1.832 ns
     - -0.127 ns, stopped (4 endpoints of engine 2's issue logic)
   * - 24
     - seed 2, sizing passed again while it gains
     - as build 23
     - as build 23
     - as build 23
     - -0.193 ns after the first pass, stopped
   * - 25
     - seed 2, repair plans every net's buffers anew at placement
     - +1.352 ns
     - +1.224 ns
     - no overflow, -1.962 ns
     - -0.035 ns, detailed routing clean

Build 25 is the best layout of this run (c0c7507). At
placement, ``repair_design -pre_placement`` plans the buffers of every net
anew rather than only of the nets over a limit, so a wide net gets one tree
in place of the chains that repeated repairs leave on it. The pin strips
of builds 21 and 22 and the repeated sizing of build 24 were not kept.

The ECO stage on build 25
~~~~~~~~~~~~~~~~~~~~~~~~~

The routed layout of build 25 read -0.181 ns at ss with 14 slew and load
misses by the ECO stage's own count (SRAM pins included, at the SDC's
1.0 ns limit). The ECO stage of 5c87fe8, which main keeps, ran:

.. list-table::
   :header-rows: 1

   * - Round
     - Moved, resized, added
     - Nets routed again
     - Setup at ss
     - Misses
   * - routed layout
     -
     -
     - -0.181 ns
     - 14
   * - swaps
     - 0, 119, 0
     - 319
     - -0.180 ns
     - 15
   * - 1 drivers
     - 0, 3, 0
     - 9
     - -0.050 ns
     - 4
   * - 1 sizing
     - 3, 30, 67
     - 207
     - +0.015 ns
     - 4
   * - 2 sizing
     - 0, 7, 7
     - 27
     - +0.015 ns
     - 4
   * - 3 sizing
     - 0, 0, 2
     - 4
     - +0.015 ns
     - 4
   * - detours
     - 0, 0, 1
     - 2
     - +0.015 ns
     - 3
   * - skew 1 (0.701 ns before, 0.568 ns after)
     - 0, 0, 2
     - 4
     - +0.015 ns
     - 3

Rounds 4 to 6 changed nothing. Every round was kept. The final layout
holds 129,113 cells and 1,047,249 um2 (61.9% utilization), with no
global-route overflow, router violation, unrouted net or antenna violation.

Sign-off's slack, clocks and electrical checks on that layout (``signoff
run --only slack,clocks,electrical``):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 3 pins over; worst _116790_/B2 1.1 ns (at most 1), _116781_/B2 1.099 ns (at most 1)
           fail slew/shift/ss_100C_1v60: 3 pins over; worst _116790_/B2 1.1 ns (at most 1), _116781_/B2 1.099 ns (at most 1)
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=10 setup_slack_ns=0.052121 hold_slack_ns=0.10415

Setup and hold pass at every corner in both modes, with the shift-mode
reset paths that failed on build 7 among them. The three pins are loads of
one net (``net11514``), whose inv_16 driver at (2,868, 732) um reaches three
o22ai gates near (2,600, 985) um and a detour buffer at (2,381, 549) um. Our
own extraction read them under 1.0 ns, so the ECO stage never saw them.

Three ECO variants tried to mend them, each run on the same routed layout:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Variant
     - Result
   * - Every pin held to 0.9 ns, slew repair after the drivers round
       (26a8cf0)
     - 0 misses after round 1 (11 buffers, 22 nets, -0.051 ns), but each
       sizing round that gained (to -0.013 ns) added three misses and was
       taken back
   * - The same, with slew mended inside the sizing round (a57b95b), run
       17 of that commit on a clean clone
     - the mend found nothing on the estimated wires, and the skew trim,
       which sizes again, ended its detailed route with two shorts after
       eight rounds; extraction refused the layout and the ECO stage
       stopped
   * - The stage of 5c87fe8 with a last slew round at 0.9 ns (3129a37)
     - 23 pins mended with 17 buffers on 34 nets, -0.004 ns by our
       extraction; sign-off then read two other pins over (1.067 and 1.041
       ns) and, in shift mode, which the flow does not time, two reset
       paths of the register file 0.188 ns short of recovery

None was kept, and main keeps the ECO stage of 5c87fe8 (50aa135).

Surviving mutants
-----------------

The mutant check on the RTL of 071df3a passed its bars (27 of 30 over all
modules, 19 of 20 in control logic), and four mutants survived. They sit on
the expressions of run 07's survivors 14, 18, 23 and 103, and we repeated the
analysis on the current RTL. None can change an output or a cycle count, so
no case was added.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Number
     - Mutant
     - Result
   * - 14
     - Read-port select of engine 2's bank 0 held on (``!rd_en`` stuck at 0
       in ``wse_sram_512x32``)
     - Equivalent at the outputs. Both users of the read data take it only
       in cycles that issued a read, so only the macro's pins change.
   * - 19
     - Column match at offset 0 of candidate 3 (the first pending push at
       the current level) against slot 1 in engine 0, inverted
     - Equivalent. It is read only when a pop issues from a pending push
       (``pick`` 4'b1000), which never happens; the check's own coverage
       lists that branch as not reached.
   * - 24
     - Row match at offset 0 without its upper bound in engine 2
       (``target <= 31`` stuck at 1)
     - Equivalent for every input: at offset 0 the target is the 5-bit base
       itself. The elaborated reference is byte for byte the same.
   * - 101
     - The ``push1`` registers of engine 0 loaded in every cycle, not only
       on ``push0_advance``
     - Equivalent at the outputs. Every reader is gated by its valid bit,
       and only the table's address, mask and data pins change while its
       write enable is low.

For 14, 19 and 101 the evidence is simulation. A copy of the RTL outside the
repository gave every engine shadow copies of the flooding unit (and, for
14, of the bank macros and the unload) with each mutant applied by hand,
fed with the real units' inputs and compared at every output in every
cycle. Under the twelve bench runs of ``design.json`` and the 772 tiles of
``model/search_tiles.py`` the shadows never differed at an output, although
the mutated signals differed inside the units in 1.4 to 4.0 million cycles.
The same build with the bit inverted for candidate 0 instead differed 6.6 us
into the run, so the comparison can fail. A sequential equivalence run of
the flooding unit gave no answer within 420 s for 19 and 101, and the real
macro's behaviour for a read of a word being written (mutant 14 during the
load) was not checked. The figures stay 27 of 30 and 19 of 20, since the
check counts an equivalent mutant that its own proof does not settle as a
survivor. The mutant draw of the sign-off run below is made on the final
RTL (28f7831).

Outcome
-------

The 3,351 um outline did not close in this run. The best layout, build 25
with the ECO stage of 5c87fe8, is what main builds (commit 8ecb7f7 and
later). It meets setup and hold at every corner in both modes and the clock
limits at sign-off, and misses the slew limit on three pins of one net, by
0.10 ns. The class that failed is slew at ss, on a long net that our
extraction reads just under the limit and sign-off reads over it. Release
1.2 (commit d62bc60, run 16) therefore stays the shipped one, in its
3,799 um outline.

We ran the whole sign-off of revision A on build 25 in a working tree of
main (``signoff run signoff/wse_top.toml``, not from a clean checkout and
without ``--record``), and the project's own checks of the CI on the same
build:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  bench        16 of 16 items passed, 63 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  crossings    7 of 7 items passed, 142 s
   PASS  antenna      1 of 1 items passed, 157 s
   PASS  placement    4 of 4 items passed, 182 s
   PASS  macros       11 of 11 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  parasitics   3 of 3 items passed, 273 s
   OPEN  electrical   17 of 19 items passed, 274 s
   PASS  slack        45 of 45 items passed, 284 s
   PASS  coverage     3 of 3 items passed, 285 s
   PASS  corners      12 of 12 items passed, 295 s
   PASS  constrained  19 of 19 items passed, 483 s
   PASS  clocks       16 of 16 items passed, 483 s
   PASS  exceptions   3 of 3 items passed, 484 s
   PASS  sdc          21 of 21 items passed, 485 s
   PASS  routing      6 of 6 items passed, 520 s
   PASS  gatesim      24 of 24 items passed, 527 s
   PASS  rtl          6 of 6 items passed, 574 s
   PASS  power        4 of 4 items passed, 590 s
   PASS  ir           2 of 2 items passed, 662 s
   PASS  mutants      4 of 4 items passed, 901 s
   PASS  lvs          11 of 11 items passed, 1066 s
   PASS  drc          3 of 3 items passed, 1664 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        2 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       11 of 17 items passed, 0 s
           fail slew/func/ss_100C_1v60: 3 pins over; worst _116790_/B2 1.1 ns (at most 1), _116781_/B2 1.099 ns (at most
           fail slew/shift/ss_100C_1v60: 3 pins over; worst _116790_/B2 1.1 ns (at most 1), _116781_/B2 1.099 ns (at mos
   SIGNOFF FAIL wse_top (not signed off): 26 passed; failed: record; open: electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults

Revision B's ECO on this layout passes the base-layer XOR (60 layers) and
its fault run, and equivalence with the revision B RTL, with change (a) on
3 tie cells (11 pins) and change (b) on 29 gates, 65 nets routed again. Its
own slew and load check finds 50 misses at ss, listed in
``signoff/pending``: change (b) takes its gates from the spare groups
anchored by the register file in the south channel, 1.1 to 1.5 mm from the
dispatcher's ``no_marker_event`` at the west end, and the ECO adds no
buffer. The lock check was not applicable in that working tree. Revision B's
sign-off was not run. The record check fails because
``runs/signoff.csv`` holds the figures of the shipped release (run 16): the
die area is 4,021,200 um2 here against 4,558,800, and synthesis gives 82,020
cells against 79,625. The goals check finds the die area met and only the
cycle limit open.

.. list-table:: The five attempts at 3,351 um
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Class that failed
     - Best figure
   * - 08
     - global routing
     - about 9,100 tracks over a third of the die
   * - 12
     - detailed routing
     - 4,060 violations in engine 0's band
   * - 14
     - setup at ss after the ECO stage
     - routed clean, setup short
   * - 16
     - setup at ss after the ECO stage
     - -0.230 ns at sign-off
   * - 17
     - slew at ss after the ECO stage
     - three pins at 1.10 ns against 1.0 ns; setup +0.052 ns, hold
       +0.104 ns and clocks pass at sign-off

Against run 16
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure at 3,351 um
     - Run 16 (6fc0da8)
     - Run 17 (build 25)
   * - Endpoints over 7.0 ns of cell delay at ss
     - 1,927 after the tree stage, up to 8.16 ns
     - 23 on the placed layout, up to 7.19 ns
   * - Setup at ss, placement (ideal clocks)
     - -6.011 ns, no setup repair
     - +1.352 ns
   * - Setup at ss after the tree, placed wires
     - +0.405 ns
     - +1.224 ns
   * - Setup at ss on the global routes after repair
     - -1.186 ns
     - -0.035 ns
   * - Setup at ss, routed, before the ECO stage
     - -0.150 ns
     - -0.181 ns
   * - Setup at ss after the ECO stage (our extraction)
     - -0.486 ns
     - +0.015 ns
   * - Cells moved, resized, added by the ECO stage
     - thousands a round
     - 3, 159, 79 in all (skew trim included)
   * - Sign-off slack
     - fail, -0.230 ns at ss
     - pass, +0.052 ns at ss and +0.104 ns at ff in both modes
   * - Sign-off clocks
     - pass, 120.6 ps, skew figure 0.445 ns, arrival 4.70 ns
     - pass
   * - Sign-off electrical
     - fail, 10 pins of the ``test_mode`` tree
     - fail, 3 pins of one net at 1.10 ns

Margin
~~~~~~

``make route-margin`` on build 7 left 258 tracks of overflow with 0.05 of
met1 and met2 held back (met1 145, met2 113), against 180 on 6fc0da8 and 14
on the shipped layout; it was not run on build 25.

Not done or not checked
-----------------------

- The outline did not close: three pins of one net miss the slew limit at
  sign-off, and release 1.2 stays shipped.
- 23 endpoints keep more than 7.0 ns of cell delay at ss on the placed
  layout, up to 7.19 ns. None needs a cycle.
- The clock trunk was not planned anew. Insertion delay at ss is about
  4.4 ns at the median flop (4.39 ns on build 7), not 4.0 ns, and the tree
  stage alone leaves skew at 0.70 ns at ss before the ECO stage's trim
  (0.80 ns on build 7).
- ``make route-margin`` still overflows with capacity held back.
- The crowded gcells of the write buffers were found but no placement
  change for them was kept.
- Placed utilization is 59.3% against the plan's 56%
  (``floorplan_utilization`` in ``signoff/pending``).
- The whole sign-off of revision A ran on build 25 in a working tree, not
  from a clean checkout, and revision B's sign-off did not run. The
  hand-off views and the spare map were not made on the 3,351 um layout,
  so ``doc/respin.rst`` and ``doc/integration.rst`` keep the figures of run
  16 for the shipped layout.
- Revision B's ECO leaves 50 slew and load misses on this layout.
- The CI was not run on a clean clone of main before this commit; its
  steps passed one by one on build 25.
- The judge of the ECO stage that would let a sizing round keep new misses
  for the next round to mend was written but not run.
