Run 06: routed ECO stage and the second whole sign-off run
==========================================================

Run 05 left setup, slew, capacitance, port buffers, clock-pin slew, one
crossing and 31 npc.2 markers open. The placement of run 05 routed with
about one gcell of margin between engines 1 and 2, and every earlier fix
that changed the netlist before routing (port buffers at placement, repair
after the tree, the held-access enable) made global routing overflow. This
run keeps the place and route stages and fixes the rest on the routed
database, in a new ECO stage between routing and fill (``flow/eco.tcl``).

Causes and fixes
----------------

- npc.2. The and2_0 layout draws its npc shape with notches at the cell
  edge, and the npc bar of the neighbour leaves 0.16 um gaps there,
  under the npc.2 spacing. The ECO replaces every and2_0 with and2_1, which has the
  same outline, and no repair may pick and2_0 again (``dont_use_cells``).
- Clock-pin slew and skew. The SRAM clock pins were hung on the nearest
  register leaf after the tree. That leaf was up to 970 um away, and its
  wire round the macro gave the leaf's flops 600 ps of slew at typical and
  clocked the macro up to 1 ns after the earliest register. Each SRAM pin
  now gets a chain of clkinv_8 cells of its own, one for each 300 um,
  fed from as many levels above the leaf so that the pin keeps the leaf's
  stage count and sense. A chain of clkbuf_16 was tried first and took
  0.35 ns a stage at the slow corner against 0.2 ns for the tree's
  inverters, which put the skew at 1.0 ns. The tree builder had also
  used inv_1 and low-power inverters in the tree, one of which gave its
  flops 171 ps of slew at typical, and another took 0.87 ns to drive an
  SRAM chain. They are swapped for clkinv_4 or clkbuf_4.
- Crossing. The register file now copies the held APB access on a clock
  gate that the synchronized request opens for one cycle (an RTL change
  after the freeze, called for by the crossings check of run 05). The
  changed netlist routed on the frozen die.
- Port buffers, slew, capacitance and setup. The ECO buffers every port,
  then repairs design rules with a 30% margin, setup with a 0.05 ns margin
  and hold, on wires extracted from the routed layout. Only new and changed cells are legalized, and only the nets on
  their pins are routed again. Rounds repeat until nothing is left,
  because the wires of new buffers came out up to 26% slower than global
  routing foresaw.
- Spare cells. The new spare-cell check found the register file's clk
  flops near the APB bridge 370 um from a clk spare flop, since the groups
  there were all on pclk, and 11 spare flops on leaves that the tree
  builder had made for them alone. Groups round the bridge now have one
  flop on each clock, and the tree stage moves spare flops to the nearest
  working leaf of the same branch.
- The die is frozen at 3,799 um, since the supply feed points sit at the
  strap ends.

Figures
-------

The flow figures are those of ``build/final/summary.txt`` and the stage
logs; the same commit gave the same layout in every run at eight threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05 (441a988)
     - Run 06 (2885044)
   * - Routed setup at ss, flow extraction, before the ECO
     - -0.083 ns
     - -0.549 ns
   * - Routed setup at ss, flow extraction, after the ECO
     - (no ECO)
     - +0.058 ns (three rounds)
   * - Setup at ss, sign-off
     - -0.092 ns
     - +0.050 ns
   * - Hold at ff, sign-off
     - +0.102 ns
     - +0.100 ns
   * - Slew over 1.0 ns at ss, sign-off
     - 76 pins
     - none
   * - Clock-pin slew over 150 ps at typical, sign-off
     - 31 pins, worst 600 ps
     - none
   * - clk skew, slow and fast (``make skew``)
     - 0.973 and 0.454 ns
     - 0.579 and 0.258 ns
   * - Ports without a buffer
     - 70
     - none
   * - npc.2 markers
     - 31
     - none
   * - Spare flops beyond 150 um of a spare flop of their clock
     - 215 (not checked then)
     - none
   * - Cells, cell area after routing
     - 148,542, 1,147,084 um2
     - 147,265, 1,141,137 um2

The ECO stage took 82 seconds. Its first round replaced 132 and2_0 cells,
built 18 SRAM clock chains of 26 cells, replaced 20 weak clock tree cells,
buffered 144 ports and repaired; with legalization it touched 912 cells and
routed 1,764 nets again. The second and third rounds touched 102 and 16
cells (194 and 32 nets).

Whole sign-off
--------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
2885044 at eight threads in 58 minutes: the whole flow, the own checks
and their fault runs, and the whole sign-off run (44 minutes, 30 GB at its
peak in run 05), which wrote ``runs/signoff.csv``. The own spare-cell and
clock-slew targets, which commit ed67665 then added to ``make signoff``,
were run in the same clone on the same layout and passed.

::

  PASS design size bench structure grid crossings antenna coverage
       placement equiv macros parasitics electrical slack corners clocks
       constrained exceptions sdc gatesim power rtl routing ir mutants lvs
       drc goals
  N/A  lock (no lock folder beside the clone; signoff lock passes in the
       checkout), frozen, rebuilt, levels, faults, record (written)
  figures: synth_cells=88968 cell_area_um2=1.1064e+06 power_mw=220.83
           setup_slack_ns=0.049885 hold_slack_ns=0.099774
           timed_endpoints=70522 wire_length_um=6.9686e+06
  SIGNOFF PASS wse_top: 28 passed; not applicable: lock, frozen, rebuilt,
       levels, faults, record

Lines from the reports:

- ir: drop/VDD 2.035% (at most 3), 36.6 mV; drop/VSS 1.68%, 30.3 mV.
- clocks: slew at typical 131.99 ps (at most 150); port skew of clk at ss
  0.120 ns (at most 0.5).
- electrical: worst slew at ss 0.744 ns at an SRAM address pin (at most 1).
- mutants: 26 of 30 caught, 17 of 20 in control logic.
- coverage: 99.6% of lines, 99.1% of branches.
- drc: 236 KLayout rules, no marker; density was not checked.

The own checks in the same run: floorplan check (utilization open at 44.7%
placed against 56%, listed), four-state reset check from four starts, scan
shift through all eight chains of the routed netlist, equivalence of the
routed netlist with the RTL, clk skew 0.579 ns slow and 0.258 ns fast,
every spare-cell item, and clock-tree slew at three corners in both modes,
each with its fault run failing as intended. ``make ci`` passed on a clean
clone of the same commit in 22 minutes.

Tried and taken back
--------------------

- Moving the 1,114 cells that placement parks between the SRAMs' far
  edges and the die edge into the middle band. Their long wires went away,
  but global routing then read -3.45 ns of setup after repair, and the
  SRAM clock pins, then hung on a copy of a weak leaf driver at the tree
  stage, took 4 ns of hold at the slow corner. The run was stopped in
  detailed routing.
- SRAM clock drivers fed from the leaf driver's input and placed halfway
  to the pin: the longer input wire slowed the whole branch, and the skew
  rose to 1.5 ns.
- The ECO timed with the kit's maximum and minimum extraction rules: setup
  read -0.66 ns and six rounds did not recover it, while sign-off reads the
  slow corner of the same layouts 0.01 to 0.1 ns better than the flow's
  own extraction. The flow's extraction stays.
- A 0.95 ns slew limit in the ECO, for margin against sign-off's
  extraction: the first round buffered critical nets and setup fell to
  -0.57 ns (TNS -139 ns), not recovered in six rounds.

Not checked here, and open
--------------------------

- DRC density (the sign-off command notes it as not checked).
- Timing inside the SRAMs, which have a typical view only, so paths that
  touch them are estimates at the slow and fast corners.
- Seven mutants survive, within the bars, and have no better test yet:
  the read port's chip select of a bank held on
  (``rtl/wse_sram_512x32.sv``:24), the candidate-centre match of the
  flooding unit inverted or without its upper bound
  (``rtl/wse_engine_flood.sv``:716), a write-buffer hit on a draining
  entry (``rtl/wse_engine_write_buffer.sv``:138), the upper bound of the
  window copy's source (``rtl/wse_engine_flood.sv``:1186), the speculative
  last-slot view (line 666) and the push pipeline's advance (line 1455).
  Some may be equivalent (a bank read that nobody uses, a bound that the
  copy mask already keeps), which was not proved.
- The spiral tile with walls at random levels still takes about 4,810
  cycles against 4,600, and the die stays at 3,799 um against the 56% that
  the plan asks for.
