Run 17: the 3,351 um die with repair margins, a routing gate and an ECO stage in place
=========================================================================================

Run 16 left the 3,351 um floorplan routed clean but short of setup at ss
after the ECO stage (-0.486 ns on the build of 6fc0da8), because every ECO
round routed the nets it changed round the crowded middle band. This run put
the flow of 6fc0da8 on the current main, repaired setup earlier and with a
margin, made detailed routing wait for a global route that meets setup, and
turned the ECO stage into sizing in place. The RTL drop 67cba3a (write
buffer drain and precomputed read addresses) was merged during the run, and
the builds from build 5 on use its netlist.

Every build ran at eight threads. A build is named by what it changed over
the one before. Builds 1 to 4 ran on the netlist of run 16.

Margins
-------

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
------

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
-------------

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
------------------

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
--------------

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

Checks on the final layout
--------------------------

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

Not done
--------

- Shift mode at ss misses by 2.53 ns on the reset bypass, so this layout
  cannot be signed off. A repair of that path at placement with
  ``test_mode`` high (build 11, not kept) took it from -0.24 to +1.46 ns on
  the placed wires, but its tree came out 0.9 ns later (median flop 4.748
  ns on the placed wires) and global routing stopped at -0.456 ns.
- The tree stage alone does not meet 0.7 ns at ss on this build (0.798 ns
  routed, engine 1's first bank clocked last), and the ECO stage's skew
  trim buffered 2,346 flops on 144 leaves to bring it to 0.672 ns.
- Insertion delay at ss is 4.39 ns at the median flop, not 4.0 ns. The
  trunk was not planned anew.
- ``make route-margin`` leaves 258 tracks over, not none.
- The crowded gcells of the write buffers were found, but no change to
  their placement was kept.
- Only sign-off's slack, clocks and electrical checks ran. The equivalence,
  scan and revision B checks did not run on this layout.
