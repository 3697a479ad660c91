Revision B respin
=================

Revision B is a metal-only change of the routed revision A layout. Every
cell of revision A stays where it is, with the same master, and every layer
up to li1 and licon1 stays as it is. The two changes are built from the spare
cell groups that revision A carries, by moving instance terminals from the
groups' tie nets to signals and by hanging existing pins on spare outputs.
Only the wires of the nets that gained or lost a pin are destroyed and
routed again.

The figures below come from run 18 (build 28), the 3,351 x 1,200 um revision
A layout, and from revision B's ECO on it. The timing, the spare map, both
XOR runs and equivalence were run on these outputs afterwards. The whole
sign-off of both revisions ran on the same layout, rebuilt from a clean
clone of commit 9058a8f (``runs/18-die-3351-release.rst``).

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
In run 18 (build 28) it found no miss. Antennas must be mended in metal,
because a diode would be a new cell. Vias are kept inside the cells' li1
pins so that li1 does not change.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make revb-eco``
     - the ECO stage (62 s on three threads in run 18, build 28)
   * - ``make revb-gds``
     - the GDS, merged by the same script as revision A's (77 s)
   * - ``make revb-xor``
     - XOR of every base layer of both GDS files, which must be empty
   * - ``make revb-xor-fault``
     - the same XOR on a copy with one spare inverter moved by ten sites,
       which must fail
   * - ``make revb-timing``
     - setup and hold of both revisions in both modes at three corners
       (179 s for the twelve sessions, three at a time)
   * - ``make spare-map``
     - the spare groups of a DEF with their clocks and use, as tables and
       a picture (``build/revb/spare_map/``), in 5 s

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
     - ``spare_182_tie`` (anchored group)
     - 702.19, 1119.28
     - 2
   * - 1
     - ``spare_134_tie``
     - 1871.97, 692.24
     - 8
   * - 2
     - ``spare_184_tie`` (anchored group)
     - 2608.43, 1149.20
     - 1

Places are cell centers, here and below. The script counts 3 gates for this
change (the tie cells) and 11 pins tied in run 18 (build 28).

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
     - ``spare_35_sdfxtp_1_1``
     - 1259.71, 25.84
   * - ``irq_enable_no_marker``
     - new flop
     - ``spare_179_sdfxtp_1_0``
     - 1337.91, 39.44
   * - ``event_1``, ``event_2``, ``event_n``
     - ``no_marker_event`` carried east from the dispatcher, inverted (three
       inv)
     - ``spare_58_inv_2_0``, ``spare_62_inv_2_0``, ``spare_66_inv_2_0``
     - 360.87, 789.13 and 1220.61, all at 504.56
   * - ``reset``
     - reset taken as data, inverted (inv)
     - ``spare_35_inv_2_1``
     - 1227.05, 25.84
   * - ``write_one``, ``status_keep``
     - no write of 1 to ``STATUS[1]`` (a mux2 whose first input is tied low,
       which makes an AND of the write strobe and ``held_wdata[1]``, and a
       nand2 with ``select_status``)
     - ``spare_179_mux2_2_2``, ``spare_179_nand2_2_1``
     - 1334.23, 36.72 and 1309.39, 36.72
   * - ``status_kept_n``, ``status_next``
     - set or hold, inverted, with the reset (nand2, a21oi)
     - ``spare_179_nand2_2_3``, ``spare_35_a21oi_2_0``
     - 1297.89, 36.72 and 1244.53, 25.84
   * - ``enable_written``, ``enable_hold``, ``enable_next``
     - write of ``IRQ_ENABLE[1]``, and the reset taken as data with the last
       mux's first input on its tie net (three mux2)
     - ``spare_180_mux2_2_0``, ``spare_180_mux2_2_2``, ``spare_179_mux2_2_0``
     - 1357.69, 39.44, 1370.57, 36.72 and 1334.69, 34.00
   * - ``irq_both``, ``irq_next``
     - new D of ``irq_request`` (two mux2, the second with its select and
       second input on one net, which makes an OR)
     - ``spare_179_mux2_2_1``, ``spare_180_mux2_2_1``
     - 1338.83, 34.00 and 1365.97, 36.72
   * - ``read_bit``, ``read_bit_n``, ``read_bit_far``
     - bit 1 of ``STATUS`` or ``IRQ_ENABLE``, carried to the wide gap (mux2,
       two inv)
     - ``spare_36_mux2_2_0``, ``spare_39_inv_2_0``, ``spare_1_inv_2_1``
     - 1350.33, 25.84, 1660.37, 28.56 and 1741.33, 243.44
   * - ``ours_n``, ``later_counts``, ``later_busy``, ``later_south``,
       ``ours_open``, ``ours_blocked``
     - a read of ``STATUS`` or ``IRQ_ENABLE`` with no later select of the
       south channel, carried to the wide gap (four nor2, nand2, inv)
     - ``spare_37_nor2_2_1``, ``spare_38_nor2_2_1``, ``spare_39_nor2_2_1``,
       ``spare_39_nand2_2_0``, ``spare_39_nor2_2_0``, ``spare_0_inv_2_1``
     - 1451.07 to 1664.97, 20.40 to 31.28, and 1741.33, 102.00
   * - ``later_cycles``, ``read_tiles``, ``read_gap_n``, ``read_enable``
     - the later selects of the wide gap and the read strobe (three nor2,
       nand2)
     - ``spare_4_nor2_2_1``, ``spare_5_nor2_2_1``, ``spare_5_nand2_2_1``,
       ``spare_5_nor2_2_0``
     - 1855.41 to 1868.29, 246.16 to 382.16
   * - ``read_next``
     - new D of ``read_data[1]`` (mux2)
     - ``spare_186_mux2_2_1``
     - 1871.97, 442.00

The script counts 29 gates for this change in run 18 (build 28): 27 logic
gates and the 2 flops (7 inv, 4 nand2, 7 nor2, 1 a21oi, 8 mux2). The flops
and 17 gates lie in the south channel, in groups 35 to 39 along the south
edge and in the anchored groups 179 and 180 beside the selects, which give
up all six of their mux2 and two nand2. Groups 58, 62 and 66 in the middle
band carry ``no_marker_event``, and seven gates in groups 0, 1, 4, 5 and the
anchored group 186 take the read-back up the wide gap to ``read_data[1]``.

The search spread the gates from 70 starts over a pool of 69 spare flops,
and the annealing then took the slew cost from 316 to 52.2 in 60,000 moves
and 2 passes. Five signals were taken from copies behind their driver's
buffer or inverter pair, where that gave the lower estimate:
``held_wdata[1]`` (``net26985``), ``access_write`` (``net46565``),
``select_status`` (``net9733``), ``select_engine_busy`` (``net9728``) and the
read strobe (``net18480``). The highest estimated slew of a patch net is
1.18 ns at ss (``ours_n``), and the stage's own slew and load check found no
miss at ss or ff.

Routing
-------

66 nets were routed again in run 18 (build 28): the 27 new ones, the tie
nets of the 18 groups that gave cells, the three ``contested`` nets, the
spare flops' two scan outputs, the 8 register outputs that gained loads
(``no_marker_event`` and seven selects), and 8 nets of existing drivers (the
old D nets of ``irq_request`` and ``read_data[1]``, now mux inputs, and the
six tapped copies, the reset's among them). Only these nets lost their
wires, and the router may move neighboring wires in metal to make way. The
power grid (every special net) is unchanged.

Incremental global routing of the 66 nets first left an overflow of 12,
which a reroute with the nets around the congestion cleared. The detailed
router found 246 violations in its first round and none after the second,
and 5 antenna violations were mended by jumpers. It left no violation, no
open net and no antenna violation, and no cell was added, removed, moved or
changed.

.. code-block:: text

   ECO revision B
     change a: 3 gates, 11 pins tied
     change b: 29 gates
     nets routed again: 66
     cells added, removed, moved or changed: 0
     router violations: 0
     unrouted nets: 0
     antenna violations: 0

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
     - PASS, all 60 base layers equal, in 84 s. 21 layers and purposes are
       present and every XOR is empty (nwell, dnwell, pwell, diff, tap,
       poly, licon1, li1, hvtp, nsdm, psdm and npc, with their label, pin,
       short and model purposes where present), and 39 are absent from
       both files
   * - ``make revb-xor-fault``
     - pass, in 162 s with the GDS of the copy. With ``spare_0_inv_2_0``
       moved ten sites from (1736.96, 106.08) the XOR fails on 12 layers
       (nwell, diff, poly, licon1, li1, hvtp, nsdm, psdm, npc and the well
       and li1 pins) near the moved inverter

Both were run again on the outputs of build 28 for these figures. The
targets print no time of their own, so the times are the wall time of each
``make`` call.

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
Slack is in ns, from run 18 (build 28).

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
     - 0.527 / 0.527
     - 0.396 / 0.396
     - 1.511 / 1.513
     - 1.661 / 1.663
     - 1.781 / 0.622
     - 1.039 / 1.254
   * - func, tt
     - 2.664 / 2.664
     - 0.195 / 0.195
     - 5.625 / 5.626
     - 0.874 / 0.875
     - 5.341 / 4.750
     - 0.483 / 0.630
   * - func, ff
     - 3.162 / 3.162
     - 0.099 / 0.099
     - 7.163 / 7.163
     - 0.553 / 0.554
     - 6.736 / 6.419
     - 0.282 / 0.391
   * - shift, ss
     - 1.294 / 1.293
     - 0.474 / 0.474
     - 30.611 / 30.613
     - 1.661 / 1.663
     - 30.881 / 3.645
     - 1.039 / 1.254
   * - shift, tt
     - 5.110 / 5.109
     - 0.199 / 0.199
     - 34.725 / 34.726
     - 0.874 / 0.875
     - 34.441 / 6.660
     - 0.483 / 0.630
   * - shift, ff
     - 6.675 / 6.675
     - 0.099 / 0.099
     - 36.263 / 36.263
     - 0.553 / 0.554
     - 35.836 / 7.815
     - 0.282 / 0.391

The worst slack of either mode moves by at most 1 ps. Change a moves by
2 ps at most. Its worst path through the tied cells runs from
``u_engine0.u_flood.first_label[3]`` to ``win_labelled[10]`` and enters
them by another input, so tying the select does not shorten it. Run 16 had
read a gain of 0.9 ns of setup at ss there, which build 28 does not show.

The read-back path of change b loses 1.16 ns of setup at ss to its new
wires and gates and keeps 0.622 ns. Its worst path runs from
``u_registers.select_tiles_out`` through the wide gap to
``read_data[1]``, and the last spare mux2 (``spare_186_mux2_2_1``) alone
takes 0.734 ns of it. Hold on the rewired D pins gains at every corner. In
shift mode the reset synchronizers are bypassed, so revision B's change b
figure there is the path from the ``rst_n`` pin into the D input of
``spare_179_sdfxtp_1_0``, where the reset enters as data (3.645 ns at ss
against the 40 ns shift clock). Revision A has no such path.

These are the flow's own figures, meant to compare the two revisions. The
ECO stage's own routed timing of revision B agrees with them at ss (worst
setup 0.527 ns in func and 1.292 ns in shift). Sign-off read revision B at
+0.527 ns of setup at ss in the functional mode and +1.293 ns in shift
mode, and +0.095 ns of hold at ff in both.

Equivalence
-----------

The revision B netlist (``build/revb/eco/wse_top.v``) was proved equal to
the revision B RTL by ``make revb-equiv``, which writes its job as ``make
equiv`` does (clocks ``clk`` and ``pclk``, ``scan_en`` and ``test_mode``
held at 0, ``scan_out`` left out). On build 28 it printed EQUIV PASS in
19 s, on three threads, with the verdict EQUIVALENT and the nine SRAMs
compared at their pins. The new registers are matched by behavior, not by
name: ``u_registers.status_no_marker`` is ``spare_35_sdfxtp_1_1`` and
``u_registers.irq_enable_no_marker`` is ``spare_179_sdfxtp_1_0``
(``build/revb/eco/registers.txt``).

The first patch failed this proof at ``irq``, because its clear term for
``STATUS[1]`` was true on any write rather than on a write of 1 to
``STATUS``. The clear is now the NAND of ``select_status`` with the AND of
the write strobe and ``held_wdata[1]``, which a spare mux with its first
input tied low makes.

Spare map
---------

``make spare-map`` reads the revision B DEF and writes every spare group
with its cells, place, flop clocks and use (``spare_map.csv`` and
``spare_map.rst``) and a picture (``spare_map.png``) into
``build/revb/spare_map/``. In run 18 (build 28) it found 188 groups of
2,364 cells, 376 of them scan flops, and 32 cells used by revision B in 18
groups. The groups' flops hang on these clocks:

.. list-table::
   :header-rows: 1

   * - Flop clocks
     - Groups
   * - Both on a free-running ``clk`` leaf
     - 68
   * - One on ``pclk`` and one on a free-running ``clk`` leaf
     - 1
   * - One on ``pclk`` and one behind engine 1's clock gate
     - 13
   * - One on ``pclk`` and one behind the register file's held-access gate
     - 2
   * - Both behind the register file's held-access gate
     - 1
   * - Both behind an engine's clock gate
     - 103 (40 of engine 0, 22 of engine 1, 41 of engine 2)

So 137 spare flops sit on free-running ``clk`` leaves and 16 on ``pclk``
leaves, and only these can take a register that must run while the engines'
clocks are gated. Revision B took two of the 137.

.. figure:: images/spare-map-run18.png
   :width: 100%
   :alt: spare groups over the die of wse_top, revision B of run 18

   Spare groups of revision B in run 18 (build 28), drawn by ``make
   spare-map``. The SRAMs are grey, groups with used cells red and
   numbered, groups with a flop on a free-running leaf green, and groups
   whose flops are all behind a clock gate blue. The numbers of groups 35,
   36, 179 and 180 overlap in the south channel.

Runs
----

Every figure above comes from run 18 (build 28): the ECO stage and the GDS
as the flow left them, and both XOR runs, equivalence, the timing and the
spare map run afterwards on its outputs. Revision B's sign-off
(``signoff/wse_top_revb.toml``) on the same layout, rebuilt from a clean
clone, ended SIGNOFF OPEN, with 28 checks passed and only the cycle limit open, slew
and load met in both modes at every corner, DRC and LVS clean.

What is not checked
-------------------

- The sign-off run's gate-level check passes the bench on revision B's
  synthesized and final netlists. Our own bench targets run it on the RTL
  only.
