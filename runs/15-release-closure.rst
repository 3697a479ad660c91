Run 15: spare cells at 2%, skew trim and sign-off's parasitics in the ECO stage
==============================================================================

Release 1.0 left the spare cells at 1.68% of the routed logic, and revision
B's change (b) broke the slew limit because the spare groups near the
register file held one mux2 each. The anchored groups that fixed that in run
10 broke the 0.7 ns skew limit at an SRAM clock pin of engine 2. This run
brings the spares to about 2% with the anchored groups, takes in the smaller
flooding unit of run 12, and closes the clock skew and the last slew misses
in the ECO stage. The die stays at 3,799 um (run 14 has the 3,351 um layout).
Figures are those of ``make signoff SIGNOFF_ARGS=--record`` at commit
1b45cc9, both revisions, unless a line names another build.

Changes
-------

- Spares (``flow/spares.tcl``, ``flow/settings.tcl``). The grid is sized to
  2% of the logic expected after routing (the growth factor of run 10,
  1.215), and eight anchored groups of 4 inv2, 4 nand2, 5 nor2, 3 mux2,
  2 a21oi, 1 xor2 and 2 flops sit at the status and interrupt flops of the
  register file (two) and at each engine's contested and decide flops.
- Spare-flop leaves (``flow/cts.tcl``). The tree stage searched only the
  nearest subtree that held a working flop and once hung a spare flop on a
  leaf 990 um away (``spare_174``, 5.07 ns at ss, the latest sink). It now
  takes the leaf of the nearest working flop in the whole branch below the
  tap or clock gate (longest move 289 um). It still counts an SRAM clock pin
  as a working sink, so three spare flops stayed on a leaf that clocks only
  an SRAM; the first ECO round moves such flops to the nearest leaf with
  logic flops.
- Route stage (``flow/route.tcl``). After repair at global routing the
  incremental route gave up and routed all nets anew in a few rounds,
  leaving 4 gcell edges over on one of the builds below. Every net is now
  routed again with the first route's 200 rounds, which still stop on any
  overflow.
- Extraction (``flow/eco.tcl``, ``flow/final.tcl``, ``flow/eco_revb.tcl``).
  The ECO stages and the final summary extracted with the platform's rules,
  which read 0.92 ns of slew at ss on three nets where sign-off, with the
  PDK's max rules, read 1.24 ns, so rev A failed the electrical check in a
  first sign-off run of this branch. Each corner now takes the rules that
  sign-off takes there (max at ss, min at ff).
- Nets round the macros (``flow/eco.tcl``). With those rules the ECO stage
  saw the three misses (1.07 to 1.09 ns) but could not mend them. Their
  routes ran 2.0 to 2.1 mm, round the east end of the north macro row and
  along the north channel, for pin boxes of about 0.45 mm, because the 25 um gaps between the
  north macros were full, and repair buffers a net by its pin box. A slew
  miss on a net routed over twice its pin box now gets a buf_8 at the far
  corner of its route's box (three buffers here).
- Clock skew trim (``flow/eco.tcl``). The tree builder balances the taps'
  free corridor flops against the gated engine trees only to about 0.7 ns,
  and an SRAM chain of the first ECO round can end past the latest flop.
  After the repair rounds an SRAM chain that ends after the latest flop
  gets stronger cells, the earliest flops, with the spare flops of their
  leaves, get a clkbuf_16 of their own beside the leaf's driver, and setup
  and hold are repaired again, until the clk sinks span at most 0.64 ns at
  ss on the stage's own extraction. A clkbuf_2 at first gave its corridor
  flops 298 ps of clock slew at typical, where sign-off holds 150 ps.
- Leaves with far spare flops (``flow/eco.tcl``). A clkbuf_4 leaf that ran
  304 um along the north channel to four spare flops gave them 179 ps of
  clock slew at typical. After the repair rounds, the driver of a leaf with
  spare flops and over 200 um of wire takes the size 16 cell of its kind
  (10 drivers). Done in the first ECO round instead, the swaps sent the
  repair elsewhere and left -0.830 ns of setup.

The first whole sign-off run of this branch (commit 577482f) failed clock-pin
slew at typical on 21 pins (the clkbuf_2 of the trim), and a partial run
after the clkbuf_16 change still failed it on the six pins of that leaf
(179 ps). Sign-off's slack, electrical and clocks checks then passed on
commit 1b45cc9, from which the whole run below was made.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - This run
   * - Synthesized cells
     - 88,968
     - 79,634 (smaller flooding unit)
   * - Spare cells, share of the routed logic
     - 18,230 um2, 155 groups, 1.68%
     - 22,084 um2, 183 groups (8 anchored), 2.19%
   * - Farthest logic cell from a group
     - 113.4 um
     - 110.8 um
   * - Spare flops off a leaf with logic flops
     - 0 of 310
     - 0 of 366
   * - ECO rounds (limit 6), then detours, far spare leaves and skew trim
     - 3
     - 6, 1, 1, 1
   * - Setup at ss after the ECO stage (flow)
     - +0.058 ns
     - +0.050 ns
   * - Hold at ff after the ECO stage (flow)
     - +0.108 ns
     - +0.101 ns
   * - Clock skew at ss, before and after the trim (``make skew``)
     - 0.579 ns
     - 0.747 ns, then 0.505 ns (0.175 ns at ff)
   * - Routed cells, cell area, utilization
     - 
     - 136,910, 1,066,130 um2, 47.9%
   * - Floorplan check's utilization (56% +/- 2%)
     - 38.1% at floorplan
     - 41.8% placed

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on commit 1b45cc9, after the
project's own checks (floorplan, four-state reset, scan shift, equivalence,
skew, spares and clock slew, each with its fault run) passed or were listed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Verdict
     - SIGNOFF OPEN, 28 checks passed, open: goals
     - SIGNOFF OPEN, 29 checks passed, open: goals
   * - Setup at ss, hold at ff
     - +0.195 ns, +0.103 ns
     - +0.195 ns, +0.103 ns
   * - Slew and load (electrical)
     - 19 of 19 items
     - 19 of 19 items
   * - Clock-pin slew at typical, skew figure
     - 112.9 ps, 0.527 ns
     - 112.9 ps, 0.527 ns
   * - IR drop, VDD and VSS
     - 1.93%, 1.60%
     - 1.93%, 1.60%
   * - Mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.6%, 99.3%
     - 99.6%, 99.3%

The open goals are ``die_area_um2`` and ``bench_directed_cycles_max``, both
listed in ``signoff/pending``. Revision B's ECO took 3 tie cells (8 pins)
for change (a) and 29 gates for change (b), rerouted 58 nets, and its own
slew and load check found no miss, so the two electrical rows of release 1.0
are gone. The base-layer XOR found all 60 base layers equal, and
equivalence of the ECO netlist with the revision B RTL passed.

Not done
--------

- ``make clock-slew`` reports the 150 ps at typical but does not judge it,
  so the two failing sign-off runs above were the first to show the miss.
- ``doc/respin.rst``, ``doc/integration.rst`` and the hand-off views were
  not made again on this layout.
- The skew trim and the far-leaf swaps are settings found on this layout.
  The tree stage's coarse balance of gated and free branches (0.75 ns
  before the trim) is the cause they work round, and it is not fixed.
