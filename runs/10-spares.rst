Run 10: spare cells at 2% of the routed area, taken back
========================================================

The spare groups are placed after global placement and sized to 2% of the
logic area at that point. Timing repair and the ECO stage add cells later,
so in run 06 the spares were only 1.68% of the routed logic area. Only 49 of
the 310 spare flops sat on a free-running clock leaf, since almost all of an
engine's flops are behind its clock gate, and the revision B groups were
spread over six grid groups because nothing was placed for them. This run
changed ``flow/spares.tcl`` and ``flow/settings.tcl`` for all three (commits
c9eb219, 2637337 and 0300177, merged in d59556f) and ran the flow from the
same netlist.

Changes
-------

- The share is set against the routed area: 2.1%, scaled at placement by
  the growth from global placement to the routed layout measured on the run
  06 layout, 894,996 um2 to 1,087,681 um2 (1.215).
- Eight anchored groups with more gates (4 nand2, 5 nor2 and 3 mux2 each)
  are placed by query next to the status and interrupt flops of
  ``u_registers`` and next to each engine's contested and decide flops.
- The first spare flop of a group goes on the nearest free-running ``clk``
  leaf, that is one with no clock gate between it and the port, if such a
  leaf has a flop within 150 um. A first try without that bound wired spare
  flops to leaves up to 960 um away and overflowed global routing by one
  track.

Results
-------

The flow was run twice on the committed scripts and gave the same DEF and
netlist byte for byte. Figures from the flow's reports, ``make spares``,
``make skew``, ``make revb-eco`` and ``make revb-timing``, and
``signoff run --only slack,electrical``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 layout
     - This run
   * - Setup at ss after the ECO stage (flow)
     - +0.058 ns
     - +0.011 ns
   * - Hold at ff after the ECO stage (flow)
     - +0.108 ns
     - +0.105 ns
   * - Setup and hold in sign-off's slack check
     - +0.050 / +0.100 ns
     - +0.105 / +0.095 ns
   * - ECO rounds (limit 6)
     - 3
     - 5
   * - Spare share of the routed logic area
     - 1.68%, 155 groups
     - 2.13%, 193 groups
   * - Farthest logic cell from a group
     - 113.4 um
     - 108.8 um
   * - Spare flops on a free-running leaf
     - 49 of 310
     - 116 of 386
   * - Revision B change (b): groups used, read-back setup at ss
     - six, +0.474 ns
     - four (16 gates and both flops from the two groups at the registers),
       +4.277 ns
   * - Clock skew at ss (limit 0.70 ns)
     - 0.579 ns
     - 0.851 ns, fails
   * - Slew on ``scan_en`` at ss (limit 1.0 ns)
     - met
     - 1.07 ns on 70 pins of one buffer's net, fails

Two checks that passed on the run 06 layout fail. In the clock tree stage
the tree builder moved engine 2's clock gate about 430 um west and sized it
down from ``sdlclkp_4`` to ``sdlclkp_1``. The latest sink is then
``u_engine2.u_bank1.u_macro/clk0`` at 5.085 ns, behind a chain of three
inverters over about 500 um. The sinks of the gated and free-running leaves
changed with the new flops, which is the likely cause, but we did not trace
it further. The slew miss is a ``buf_16`` that drives 70 loads over about
400 x 280 um, eight of them spare flops, which the flow's own check did not
report. Six spare flops lie more than 200 um from their leaf's driver (two
in run 06).

The change was taken back (dce10a5), and the flow keeps the spares of run
06. The next try should bound where a spare flop may join a leaf, so that
the tree builder keeps its gates where they were, and give ``scan_en`` its
buffer tree after the spares are in. Not run on this layout: the whole
sign-off, the scan shift simulation, equivalence and the revision B
sign-off.

Second try: anchored groups alone
---------------------------------

The revision B sign-off run on the run 06 layout then failed its
electrical check. Change (b) took its gates from six grid groups spread
over 850 um of the south channel, and the patch nets loaded weak drivers:
2.79 to 4.26 ns of slew at ss on the ``o21ai_0`` that feeds STATUS bit 1 of
the read data, and on a ``nor2_2`` of the patch. The ECO stage now places
the patch gates by a search that weighs each added wire by its driver's
strength (``flow/eco_revb.tcl``), taps a weak signal after its buffer where
it has one, and ends with a slew and load check of its own
(``flow/eco_electrical.tcl``). On the run 06 layout that brought the worst
slew down to 2.79 ns on 10 pins at ss, which is still a miss
(``signoff/pending``).

We then kept the grid of run 06 and added only the eight anchored groups
(4 inv2, 4 nand2, 5 nor2, 3 mux2, 2 a21oi, 1 xor2 and 2 flops each, two of
them side by side at the register file). The flow gave +0.059 ns of setup
at ss and +0.111 ns of hold at ff, and the ECO stage found no slew or load
miss. But ``make skew`` read 1.088 ns at ss, again with
``u_engine2.u_bank1.u_macro/clk0`` as the latest sink (4.599 ns), so this
try was not committed either. Its patch is kept outside the repository.
The skew of that SRAM's clock pin moves with any change of the placement
around engine 2, so the next step is to fix that branch of the tree
before the spares change.
