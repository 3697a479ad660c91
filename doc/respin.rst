Revision B respin
=================

Revision B is a metal-only change of the routed revision A layout. Every
cell of revision A stays where it is, with the same master, and every layer
up to li1 and licon1 stays as it is. The two changes are built from the spare
cell groups that revision A carries, by moving instance terminals from the
groups' tie nets to signals and by hanging existing pins on spare outputs.
Only the wires of the nets that gained or lost a pin are destroyed and
routed again.

The figures below come from run 11 (``make signoff`` at commit ed24c69),
on the revision A layout that the flow builds, the layout of run 06.

The flow
--------

``make revb-eco`` runs ``flow/eco_revb.tcl`` on ``build/final/wse_top.odb``,
the routed and filled database of revision A. It finds everything by query:
registers by their RTL name, the nets on their pins, and for each new gate
the nearest free spare of the right kind to the cells that drive its inputs.
A spare is free while its inputs are on its group's tie net. A spare flop
must also hang on a leaf of the free-running clock tree, since most of them
sit behind the engines' clock gates. The stage then checks the result and
writes ``build/revb/eco/``: database, DEF, netlist with and without supply
pins, SPEF, and lists of the spares, pins and nets it used.

The stage fails if a change takes more than 30 gates, if any cell was added,
removed, moved, turned or given another master, or if the router leaves a
violation, an open net or an antenna violation. It then checks slew and
load on every pin outside the SRAMs at ss and ff (``flow/eco_electrical.tcl``),
and ``make revb-eco`` fails on a miss that ``signoff/pending`` does not list.
On the ECO database of the first patch it found 47 misses, and none on
revision A's. Antennas must be mended in
metal, because a diode would be a new cell. Vias are kept inside the cells'
li1 pins so that li1 does not change.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make revb-eco``
     - the ECO stage (24 s on three threads)
   * - ``make revb-gds``
     - the GDS, merged by the same script as revision A's
   * - ``make revb-xor``
     - XOR of every base layer of both GDS files, which must be empty
   * - ``make revb-xor-fault``
     - the same XOR on a copy with one spare inverter moved by ten sites,
       which must fail
   * - ``make revb-timing``
     - setup and hold of both revisions in both modes at three corners
   * - ``make spare-map``
     - the spare groups of a DEF with their clocks and use, as tables and
       a picture (``build/revb/spare_map/``)

Change a: first labelled neighbor
---------------------------------

A contested pixel takes the label of its first labelled neighbor in scan
order instead of the line label. The flooding unit registers ``contested``
and ``first_label`` separately, and the label written back is
``contested ? 0 : first_label``. We tie that select off: every logic load of
each engine's ``contested`` register moves to the tie-low net of the nearest
spare group. The register stays on its scan chain and now drives only the
next shift input. No logic gate is needed, so the tie net is the only
changed net on the label-write path, and it carries a constant.

.. list-table::
   :header-rows: 1

   * - Engine
     - Tie cell
     - Place (um)
     - Pins tied
   * - 0
     - ``spare_134_tie``
     - 244.95, 1190.00
     - 5
   * - 1
     - ``spare_83_tie``
     - 2827.85, 510.00
     - 3
   * - 2
     - ``spare_19_tie``
     - 3706.45, 243.44
     - 1

The script counts 3 gates for this change (the tie cells).

Change b: STATUS.NO_MARKER and IRQ_ENABLE[1]
--------------------------------------------

``STATUS[1]`` is set by ``no_marker_event`` and cleared by writing 1 to it,
``IRQ_ENABLE[1]`` is a plain read-write bit, and both feed ``irq_request``
as the framing bits do. The two new bits sit on spare ``sdfxtp_1`` flops,
which have no reset pin, so the register file's synchronized reset (the
``RESET_B`` net of ``status_framing``) enters their D input as data. The
read-back must keep the priority of the register file's read multiplexer,
in which every later select overrides bit 1, and it must give 0 when
``held_write`` is set or ``select_any`` is clear. It is built from register
outputs only, so the patch does not depend on the gate names that
synthesis chose.

.. list-table::
   :header-rows: 1

   * - Signal
     - Function
     - Spare
     - Place (um)
   * - ``status_no_marker``
     - new flop
     - ``spare_52_sdfxtp_1_0``
     - 1297.89, 25.84
   * - ``irq_enable_no_marker``
     - new flop
     - ``spare_52_sdfxtp_1_1``
     - 1308.93, 39.44
   * - ``access``
     - ``request_seen & ~acknowledge`` (inv, nor2)
     - ``spare_53_inv_2_0``, ``spare_54_nor2_2_0``
     - 1449.69, 23.12 and 1629.09, 23.12
   * - ``write_n``, ``write``
     - access and ``held_write`` (nand2, inv)
     - ``spare_54_nand2_2_0``, ``spare_53_inv_2_1``
     - 1626.79, 23.12 and 1453.37, 23.12
   * - ``status_select_n``, ``status_keep``
     - no write of 1 to ``STATUS[1]`` (nand2, and a mux2 whose select and
       second input share ``write_n``, which makes an OR)
     - ``spare_52_nand2_2_0``, ``spare_53_mux2_2_0``
     - 1282.25, 23.12 and 1457.97, 25.84
   * - ``status_hold_n``
     - set or hold, inverted (a21oi)
     - ``spare_51_a21oi_2_0``
     - 1118.95, 12.24
   * - ``reset``, ``status_next``
     - reset taken as data (inv, nor2)
     - ``spare_52_inv_2_0``, ``spare_51_nor2_2_0``
     - 1278.11, 25.84 and 1105.61, 20.40
   * - ``enable_write_n``, ``enable_hold``
     - write of ``IRQ_ENABLE[1]`` (nand2, mux2)
     - ``spare_52_nand2_2_1``, ``spare_52_mux2_2_0``
     - 1284.55, 23.12 and 1296.97, 23.12
   * - ``enable_next``
     - reset taken as data, the mux's other input on its tie net (mux2)
     - ``spare_54_mux2_2_0``
     - 1638.75, 25.84
   * - ``irq_n``, ``irq_next``
     - new D of ``irq_request`` (a21oi, inv)
     - ``spare_52_a21oi_2_0``, ``spare_52_inv_2_1``
     - 1300.65, 23.12 and 1280.41, 23.12
   * - ``later``
     - any select that overrides bit 1 (four nor2, two nand2)
     - ``spare_53_nor2_2_0``, ``spare_53_nor2_2_1``, ``spare_52_nor2_2_0``,
       ``spare_53_nand2_2_1``, ``spare_52_nor2_2_1``, ``spare_51_nand2_2_1``
     - 1107.91 to 1454.75, 23.12 to 25.84
   * - ``read_enable_n``
     - read of ``IRQ_ENABLE`` or ``STATUS`` that bit 1 answers (three nor2,
       two nand2)
     - ``spare_51_nor2_2_1``, ``spare_53_nand2_2_0``, ``spare_50_nor2_2_0``,
       ``spare_50_nor2_2_1``, ``spare_50_nand2_2_1``
     - 940.01 to 1451.53, 17.68 to 23.12
   * - ``read_bit``, ``read_next``
     - new D of ``read_data[1]`` (two mux2)
     - ``spare_51_mux2_2_0``, ``spare_50_mux2_2_0``
     - 1117.11, 17.68 and 951.51, 23.12

The script counts 29 gates for this change: 27 logic gates and the 2 flops
(4 inv, 7 nand2, 9 nor2, 2 a21oi, 5 mux2). The gates come from groups 50 to
54 along the south edge, about 700 um apart, because the groups within
reach of the register file hold one mux2 and two nor2 each. The stage
chooses the spares by a search that weighs the wire it adds to each net by
the strength of the net's driver, since a long wire on a weak driver breaks
the slew limit, and it taps a signal from a weak driver after that driver's
buffer where there is one (``no_marker_event`` after ``load_slew1329``).
The search cut its cost from 1.17e7 to 4.7e6 (square microns, weighted),
but the layout leaves no choice that meets every limit. The read-back mux
``read_next`` sits 286 um from the ``o21ai_0`` that drives the old bit,
which gives 2.79 ns of slew and 52 fF on a 27 fF limit at ss. This miss is
listed in ``signoff/pending``. Anchored groups at the register file removed
every miss (run 10), but they were taken back on clock skew.

Routing
-------

58 nets were routed again: the 27 new ones, and the nets that gained or
lost a pin (tie nets, the three ``contested`` nets, the spare flops' scan
outputs, the D nets of ``irq_request`` and ``read_data[1]``, the reset net
and the register outputs that gained loads). Only these nets lost their
wires, and the router may move neighboring wires in metal to make way. The
power grid (every special net) is unchanged. The router left no violation
and no antenna violation.

Base layers
-----------

``make revb-xor`` compares revision A's and revision B's GDS on every
layer and datatype that the PDK's KLayout layer properties give for dnwell,
nwell, pwell, pwelliso, diff, tap, nsdm, psdm, lvtn, hvtp, hvtr, hvi, vhvi,
ldntm, tunm, poly, npc, licon1 and li1. mcon shares li1's layer number
(67/44), so layers are taken by name and purpose. A datatype on one of
these layer numbers that the properties do not name fails the check. Text
labels carry no area and are not compared.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make revb-xor``
     - PASS, 21 layers present and every XOR empty (nwell, dnwell, diff,
       tap, poly, licon1, li1 drawing and pins, nsdm, psdm, hvtp, npc and
       their label and pin purposes), 39 purposes absent from both files
   * - ``make revb-xor-fault``
     - pass, the XOR fails on 12 layers (nwell, diff, poly, licon1, li1,
       hvtp, nsdm, psdm, npc and the well pins) near the moved inverter

Timing
------

``make revb-timing`` times each revision with OpenSTA in OpenROAD, on the
DEF and the SPEF that its own stage extracted, one mode and corner a
session. The corners are the ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
libraries with the SRAMs' typical views. Change a is measured on the paths
through the outputs of the cells whose input was tied, and change b on the
paths into the D pins that it rewired (``irq_request``, ``read_data[1]``
and, in revision B, the two new flops). Slack is in ns.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup A
     - Setup B
     - Hold A
     - Hold B
     - Change a setup A / B
     - Change b setup A / B
     - Change a hold A / B
     - Change b hold A / B
   * - func, ss
     - 0.058
     - 0.058
     - 0.378
     - 0.378
     - 1.388 / 1.636
     - 4.487 / 1.739
     - 1.508 / 2.111
     - 1.117 / 1.562
   * - func, tt
     - 2.322
     - 2.322
     - 0.185
     - 0.185
     - 5.302 / 5.383
     - 6.887 / 5.545
     - 0.791 / 1.045
     - 0.525 / 0.779
   * - func, ff
     - 3.047
     - 3.048
     - 0.108
     - 0.108
     - 6.778 / 6.864
     - 7.905 / 7.135
     - 0.499 / 0.629
     - 0.304 / 0.479
   * - shift, ss
     - 0.717
     - 0.659
     - 0.552
     - 0.552
     - 30.488 / 30.736
     - 33.587 / 5.124
     - 1.508 / 2.111
     - 1.117 / 1.562
   * - shift, tt
     - 4.697
     - 4.663
     - 0.221
     - 0.221
     - 34.402 / 34.483
     - 35.987 / 7.294
     - 0.791 / 1.045
     - 0.525 / 0.779
   * - shift, ff
     - 6.394
     - 6.371
     - 0.108
     - 0.108
     - 35.878 / 35.964
     - 37.005 / 8.216
     - 0.499 / 0.629
     - 0.304 / 0.479

The functional worst slack does not move. The label-write path gains a
little, because the tied select no longer switches. The read-back path of
change b loses 2.7 ns of setup at ss to its wires and keeps 1.739 ns. The
worst shift setup at ss drops by 58 ps and stays positive.

These figures use the flow's own extraction (one RC corner). The sign-off
run of revision B, with its own parasitics for each corner, gives the same
worst setup and hold as revision A (``runs/11-release.rst``).

Equivalence
-----------

The revision B netlist (``build/revb/eco/wse_top.v``) was proved equal to
the revision B RTL by an equivalence job written as ``make equiv`` writes it
(clocks ``clk`` and ``pclk``, ``scan_en`` and ``test_mode`` held at 0,
``scan_out`` removed): EQUIVALENT in 72 s in run 11. The new registers
are matched by behavior, not by name: ``u_registers.status_no_marker`` is
``spare_52_sdfxtp_1_0`` and ``u_registers.irq_enable_no_marker`` is
``spare_52_sdfxtp_1_1`` (``build/revb/eco/registers.txt``).

The first patch failed this proof at ``irq``, because its clear term for
``STATUS[1]`` was true on any write rather than on a write of 1 to
``STATUS``. The clear is now a NAND of ``select_status`` and
``held_wdata[1]``, ORed with the inverted write strobe by a spare mux.

Runs
----

Every figure above comes from run 11, ``make signoff`` at commit ed24c69 on
the revision A layout of run 06: the ECO stage, the GDS, both XOR runs, the
timing, the spare map and equivalence. The sign-off run of revision B is in
``runs/11-release.rst``.

What is not checked
-------------------

- Slew and load on change (b)'s patch nets break the limits at ss and tt
  (see above), so revision B is not signed off.
- The sign-off run's gate-level check passes the bench on revision B's
  synthesized and final netlists; our own bench targets run it on the RTL
  only.
