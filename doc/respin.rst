Revision B respin
=================

Revision B is a metal-only change of the routed revision A layout. Every
cell of revision A stays where it is, with the same master, and every layer
up to li1 and licon1 stays as it is. The two changes are built from the spare
cell groups that revision A carries, by moving instance terminals from the
groups' tie nets to signals and by hanging existing pins on spare outputs.
Only the wires of the nets that gained or lost a pin are destroyed and
routed again.

The figures below come from run 16 (``make signoff`` on a clean clone of
commit d62bc60), on the 3,799 um revision A layout of releases 1.1 and 1.2.

The flow
--------

``make revb-eco`` runs ``flow/eco_revb.tcl`` on ``build/final/wse_top.odb``,
the routed and filled database of revision A. It finds everything by query:
registers by their RTL name and the nets on their pins. Each new gate then
takes a free spare of the right kind, chosen by a search on the estimated
slew of the patch nets (see change b).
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
In run 16 it found no miss. Antennas must be mended in metal, because a
diode would be a new cell. Vias are kept inside the cells' li1 pins so that
li1 does not change.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make revb-eco``
     - the ECO stage (28 s on three threads in run 16)
   * - ``make revb-gds``
     - the GDS, merged by the same script as revision A's (86 s)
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
     - Tie cell (``conb_1``)
     - Place (um)
     - Pins tied
   * - 0
     - ``spare_177_tie`` (anchored group)
     - 272.09, 1073.04
     - 3
   * - 1
     - ``spare_144_tie``
     - 3117.65, 694.96
     - 3
   * - 2
     - ``spare_179_tie`` (anchored group)
     - 3368.35, 1005.04
     - 2

The script counts 3 gates for this change (the tie cells) and 8 pins tied.

Change b: STATUS.NO_MARKER and IRQ_ENABLE[1]
--------------------------------------------

``STATUS[1]`` is set by ``no_marker_event`` and cleared by writing 1 to it,
``IRQ_ENABLE[1]`` is a plain read-write bit, and both feed ``irq_request``
as the framing bits do. The two new bits sit on spare ``sdfxtp_1`` flops,
which have no reset pin, so the register file's synchronized reset (the
``RESET_B`` net of ``status_framing``) enters their D input as data. The
read-back must keep the priority of the register file's read multiplexer,
in which every later select overrides bit 1, and it must give 0 when
``held_write`` is set or ``select_any`` is clear.

The patch is built from register outputs and from two nets of revision A,
``access_write`` (``net9834``, an inv_8 in the wide gap that a buf_6 carries
into the south channel) and ``~(access & select_any & ~held_write)``
(``_002760_``, the nand3b beside ``read_error``). Taking them saves about four
gates and two crossings of the wide gap. The script finds them by their
names in build 28 and stops if a name is missing or has another driving
cell, so a new revision A layout needs the two names looked up again.
The equivalence run is what proves their functions.

The register file lies in two clusters about 700 um apart, the selects,
reset and ``irq_request`` in the south channel and the APB side with
``read_data[1]`` in the wide gap. The two flops and their next-state logic
go to the south cluster, and only the read-back crosses, as ``read_bit`` on
two inverters and ``ours_open`` on one. The search first spreads the gates
towards the pins they connect, from every free spare flop on the plain
clock, and then anneals. Started from the read-back register alone, it kept
the flops in the middle band, with their weak outputs on 500 to 600 um of
wire. A signal is tapped after a buffer or a pair of inverters where that
gives a stronger driver (``select_status`` after its bufinv_8 and
``held_wdata[1]`` after its inv_8).

.. list-table::
   :header-rows: 1

   * - Signal
     - Function
     - Spare
     - Place (um)
   * - ``status_no_marker``
     - new flop
     - ``spare_53_sdfxtp_1_0``
     - 1250.05, 25.84
   * - ``irq_enable_no_marker``
     - new flop
     - ``spare_53_sdfxtp_1_1``
     - 1262.01, 28.56
   * - ``request_seen_n``, ``access``
     - ``request_seen & ~acknowledge`` (inv, nor2)
     - ``spare_55_inv_2_0``, ``spare_55_nor2_2_0``
     - 1515.47, 25.84 and 1524.67, 20.40
   * - ``write_n``, ``write``
     - access and ``held_write`` (nand2, inv)
     - ``spare_54_nand2_2_0``, ``spare_176_inv_2_1``
     - 1372.41, 25.84 and 1268.45, 23.12
   * - ``status_select_n``, ``status_keep``
     - no write of 1 to ``STATUS[1]`` (nand2, and a mux2 whose select and
       second input share ``write_n``, which makes an OR)
     - ``spare_176_nand2_2_2``, ``spare_175_mux2_2_1``
     - 1276.27, 20.40 and 1271.21, 23.12
   * - ``status_hold_n``
     - set or hold, inverted (a21oi)
     - ``spare_53_a21oi_2_0``
     - 1242.23, 28.56
   * - ``reset``, ``status_next``
     - reset taken as data (inv, nor2)
     - ``spare_175_inv_2_3``, ``spare_53_nor2_2_0``
     - 1241.77, 23.12 and 1231.65, 23.12
   * - ``enable_write_n``, ``enable_hold``
     - write of ``IRQ_ENABLE[1]`` (nand2, mux2)
     - ``spare_176_nand2_2_0``, ``spare_175_mux2_2_0``
     - 1273.51, 20.40 and 1267.53, 20.40
   * - ``enable_next``
     - reset taken as data, the mux's other input on its tie net (mux2)
     - ``spare_176_mux2_2_0``
     - 1301.57, 25.84
   * - ``irq_n``, ``irq_next``
     - new D of ``irq_request`` (a21oi, inv)
     - ``spare_175_a21oi_2_0``, ``spare_176_inv_2_0``
     - 1279.03, 20.40 and 1267.07, 23.12
   * - ``later``
     - any select that overrides bit 1 (four nor2, two nand2)
     - ``spare_176_nor2_2_0``, ``spare_176_nor2_2_3``, ``spare_54_nor2_2_0``,
       ``spare_175_nand2_2_3``, ``spare_176_nor2_2_1``, ``spare_176_nand2_2_1``
     - 1250.97 to 1380.69, 17.68 to 28.56
   * - ``read_enable_n``
     - read of ``IRQ_ENABLE`` or ``STATUS`` that bit 1 answers (three nor2,
       two nand2)
     - ``spare_176_nor2_2_4``, ``spare_54_nand2_2_1``, ``spare_54_nor2_2_1``,
       ``spare_176_nor2_2_2``, ``spare_176_nand2_2_3``
     - 1283.63 to 1379.77, 20.40 to 25.84
   * - ``read_bit``, ``read_next``
     - new D of ``read_data[1]`` (two mux2)
     - ``spare_175_mux2_2_2``, ``spare_53_mux2_2_0``
     - 1277.19, 17.68 and 1241.31, 25.84

The script counts 29 gates for this change: 27 logic gates and the 2 flops
(4 inv, 7 nand2, 9 nor2, 2 a21oi, 5 mux2). Eighteen of the gates come from
the two anchored groups beside the register file (175 and 176), which give
up every nand2 and nor2 of group 176. The rest, and the two flops, come from
groups 53 to 55 along the south edge, so the whole patch lies between
x = 1,231.65 and 1,524.67 um. The stage chooses the spares by a search that
weighs the wire it adds to each net by the strength of the net's driver,
since a long wire on a weak driver breaks the slew limit, and it taps a
signal from a weak driver after that driver's buffer where there is one
(``acknowledge`` after ``rebuffer31165`` and ``no_marker_event`` after
``load_slew1374``). The search cut its cost from 1.5e6 to 7.48e5 (square
microns, weighted) in 5 passes, and the stage's own slew and load check
found no miss at ss or ff.

Routing
-------

58 nets were routed again: the 27 new ones, the tie nets of the eight
groups that gave cells, the three ``contested`` nets, the spare flops' two
scan outputs, the 13 register outputs that gained loads, and five nets of
existing drivers (the D nets of ``irq_request`` and ``read_data[1]``, the
reset net and the two tapped nets). Only these nets lost their wires, and
the router may move neighboring wires in metal to make way. The power grid
(every special net) is unchanged. The router cleared its violations in six
rounds (61 after the first) and left no violation, no open net and no
antenna violation. No cell was added, removed, moved or changed.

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
     - PASS, all 60 base layers equal. 21 layers and purposes are present
       and every XOR is empty (nwell, dnwell, diff, tap, poly, licon1, li1
       drawing and pins, nsdm, psdm, hvtp, npc and their label and pin
       purposes), and 39 are absent from both files
   * - ``make revb-xor-fault``
     - pass, with ``spare_0_inv_2_0`` moved ten sites from (53.82, 103.36)
       the XOR fails on 12 layers (nwell, diff, poly, licon1, li1, hvtp,
       nsdm, psdm, npc and the well and li1 pins) near the moved inverter

Timing
------

``make revb-timing`` times each revision with OpenSTA in OpenROAD, on the
DEF and the SPEF that its own stage extracted, one mode and corner a
session. The corners are the ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
libraries with the SRAMs' typical views. Each session reads the SPEF of the
PDK's max rules, which the final stage and the ECO stage write for the slow
corner, so only the cells change from corner to corner. Change a is
measured on the paths through the outputs of the cells whose input was
tied, and change b on the paths into the D pins that it rewired
(``irq_request``, ``read_data[1]`` and, in revision B, the two new flops).
Slack is in ns.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup A / B
     - Hold A / B
     - Change a setup A / B
     - Change a hold A / B
     - Change b setup A / B
     - Change b hold A / B
   * - func, ss
     - 0.050 / 0.050
     - 0.354 / 0.354
     - 1.189 / 2.095
     - 0.893 / 1.838
     - 4.886 / 4.396
     - 1.175 / 1.346
   * - func, tt
     - 2.329 / 2.329
     - 0.192 / 0.192
     - 5.121 / 5.778
     - 0.407 / 0.881
     - 7.264 / 6.979
     - 0.558 / 0.664
   * - func, ff
     - 3.016 / 3.016
     - 0.105 / 0.106
     - 6.629 / 7.224
     - 0.242 / 0.535
     - 8.136 / 7.968
     - 0.326 / 0.402
   * - shift, ss
     - 1.027 / 1.022
     - 0.534 / 0.535
     - 30.289 / 31.195
     - 0.893 / 1.838
     - 33.986 / 5.871
     - 1.175 / 1.346
   * - shift, tt
     - 4.957 / 4.954
     - 0.213 / 0.213
     - 34.221 / 34.878
     - 0.407 / 0.881
     - 36.364 / 7.807
     - 0.558 / 0.664
   * - shift, ff
     - 6.595 / 6.593
     - 0.105 / 0.106
     - 35.729 / 36.324
     - 0.242 / 0.535
     - 37.236 / 8.528
     - 0.326 / 0.402

The worst slack of either mode moves by at most 5 ps (shift setup at ss,
1.027 to 1.022 ns). The label-write paths gain, because the tied select no
longer switches: change a's worst setup at ss goes from 1.189 to 2.095 ns
and its hold from 0.893 to 1.838 ns. The read-back path of change b loses
0.49 ns of setup at ss to its new wires and gates and keeps 4.396 ns. In
shift mode the reset synchronizers are bypassed, so revision B's change b
figure there is the path from the ``rst_n`` pin into the D input of
``spare_53_sdfxtp_1_1``, where the reset enters as data (5.871 ns at ss
against the 40 ns shift clock). Revision A has no such path.

These are the flow's own figures, and at ss they read less setup slack than
sign-off (+0.050 against +0.195 ns on revision A), so they serve to compare
the two revisions. Sign-off's run of revision B, with its own parasitics at
each corner, reads the same functional figures as revision A (+0.195 ns of
setup at ss, +0.103 ns of hold at ff), and shift setup at ss drops from
1.218 to 1.211 ns.

Equivalence
-----------

The revision B netlist (``build/revb/eco/wse_top.v``) was proved equal to
the revision B RTL by ``make revb-equiv``, which writes its job as ``make
equiv`` does (clocks ``clk`` and ``pclk``, ``scan_en`` and ``test_mode``
held at 0, ``scan_out`` left out): EQUIVALENT in 47 s in run 16. The new
registers are matched by behavior, not by name: ``u_registers.status_no_marker``
is ``spare_53_sdfxtp_1_0`` and ``u_registers.irq_enable_no_marker`` is
``spare_53_sdfxtp_1_1`` (``build/revb/eco/registers.txt``).

The first patch failed this proof at ``irq``, because its clear term for
``STATUS[1]`` was true on any write rather than on a write of 1 to
``STATUS``. The clear is now a NAND of ``select_status`` and
``held_wdata[1]``, ORed with the inverted write strobe by a spare mux.

Spare map
---------

``make spare-map`` reads the revision B DEF and writes every spare group
with its cells, place, flop clocks and use (``spare_map.csv`` and
``spare_map.rst``) and a picture (``spare_map.png``) into
``build/revb/spare_map/``. In run 16 it found 183 groups of 2,276 cells,
366 of them scan flops, and 32 cells used by revision B in eight groups.
The groups' flops hang on these clocks:

.. list-table::
   :header-rows: 1

   * - Flop clocks
     - Groups
   * - Both on a free-running ``clk`` leaf
     - 29
   * - One on ``pclk`` and one on ``clk`` (round the APB bridge), the
       ``clk`` flop behind the register file's held-access gate in three
     - 4
   * - Both behind an engine's clock gate
     - 150 (47 of engine 0, 58 of engine 1, 45 of engine 2)

So 59 spare flops sit on free-running ``clk`` leaves and four on ``pclk``
leaves, and only these can take a register that must run while the engines'
clocks are gated. Revision B took two of the 59.

.. figure:: images/spare-map-run16.png
   :width: 100%
   :alt: spare groups over the die of wse_top, revision B of run 16

   Spare groups of revision B in run 16, drawn by ``make spare-map``. The
   SRAMs are grey, groups with used cells red and numbered, groups with a
   flop on a free-running leaf green, and groups whose flops are all behind
   a clock gate blue. The numbers of groups 53, 54, 175 and 176 overlap
   south of engine 0's table SRAM.

Runs
----

Every figure above comes from run 16, ``make signoff`` on a clean clone of
commit d62bc60: the ECO stage, the GDS, both XOR runs, the timing, the spare
map and equivalence. The sign-off run of revision B
(``signoff/wse_top_revb.toml``) ended SIGNOFF OPEN with 28 checks passed,
among them slew and load, the ``[frozen]`` check against the revision A
layout, equivalence, DRC and LVS. Only the goals are open (the die area and
the directed run's slowest tile, both listed in ``signoff/pending``), as on
revision A. Its record is *Run 16: the 3,351 um die with a tree stage that
meets its limits, and release 1.2*, section Sign-off.

What is not checked
-------------------

- The sign-off run's gate-level check passes the bench on revision B's
  synthesized and final netlists; our own bench targets run it on the RTL
  only.
