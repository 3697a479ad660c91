Revision B respin
=================

Revision B is a metal-only change of the routed revision A layout. Every
cell of revision A stays where it is, with the same master, and every layer
up to li1 and licon1 stays as it is. The two changes are built from the spare
cell groups that revision A carries, by moving instance terminals from the
groups' tie nets to signals and by hanging existing pins on spare outputs.
Only the wires of the nets that gained or lost a pin are destroyed and
routed again.

The figures below come from run 19 (build 36), the 3,351 x 1,200 um revision
A layout that main builds from commit e36dfae, and from revision B's ECO on
it. The timing, the spare map, both XOR runs and equivalence were run on
these outputs afterwards.

The flow
--------

``make revb-eco`` runs ``flow/eco_revb.tcl`` on ``build/final/wse_top.odb``,
the routed and filled database of revision A. It finds everything by query:
registers by their RTL name, the nets on their pins, and the two nets of
revision A that change b takes by their logic function. Each new gate then
takes a free spare of the right kind, chosen by a search on the estimated
slew of the patch nets (see change b).
A spare is free while its inputs are on its group's tie net. A spare flop
must also hang on a leaf of the free-running clock tree, since most of them
sit behind the engines' clock gates, and it must lie below the middle band.
The stage then checks the result and writes ``build/revb/eco/``: database,
DEF, netlist with and without supply pins, SPEF of the slow and fast
corners, and lists of the spares, pins, nets and registers it used.

The stage fails if a change takes more than 30 gates, if any cell was added,
removed, moved, turned or given another master, or if the router leaves a
violation, an open net or an antenna violation. It then checks slew and
load on every pin outside the SRAMs at ss and ff (``flow/eco_electrical.tcl``),
and ``make revb-eco`` fails on a miss that ``signoff/pending`` does not list.
In run 19 (build 36) it found no miss. Antennas must be mended in metal,
because a diode would be a new cell. Vias are kept inside the cells' li1
pins so that li1 does not change.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make revb-eco``
     - the ECO stage (170 s on three threads in run 19, build 36)
   * - ``make revb-gds``
     - the GDS, merged by the same script as revision A's (100 s)
   * - ``make revb-xor``
     - XOR of every base layer of both GDS files, which must be empty
   * - ``make revb-xor-fault``
     - the same XOR on a copy with one spare inverter moved by ten sites,
       which must fail
   * - ``make revb-timing``
     - setup and hold of both revisions in both modes at three corners
       (about 270 s for the twelve sessions, three at a time)
   * - ``make spare-map``
     - the spare groups of a DEF with their clocks and use, as tables and
       a picture (``build/revb/spare_map/``), in about 9 s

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
     - ``spare_154_tie``
     - 690.23, 1187.28
     - 2
   * - 1
     - ``spare_183_tie`` (anchored group)
     - 2096.45, 216.24
     - 1
   * - 2
     - ``spare_172_tie``
     - 2624.53, 1192.72
     - 1

Places are cell centers, here and below. The script counts 3 gates for this
change (the tie cells) and 4 pins tied in run 19 (build 36).

Change b: STATUS.NO_MARKER and IRQ_ENABLE[1]
--------------------------------------------

``STATUS[1]`` is set by ``no_marker_event`` and cleared by writing 1 to it,
``IRQ_ENABLE[1]`` is a plain read-write bit, and both feed ``irq_request``
as the framing bits do. The two new bits sit on spare ``sdfxtp_1`` flops,
which have no reset pin, so the register file's synchronized reset enters
their D input as data. The script takes that reset from the root of the
buffer tree that feeds the ``RESET_B`` pin of ``status_framing``, so that
every branch of the tree is a candidate tap. A patch load on one branch
would slow the recovery paths of the registers on it. The read-back must
keep the priority of the register file's read multiplexer, in which every
later select overrides bit 1, and it must give 0 when ``held_write`` is set
or ``select_any`` is clear.

The patch takes two terms from revision A's own logic instead of building
them again: ``access_write`` (``request_seen`` and ``held_write`` without
``acknowledge``) and the read strobe ``~(access & select_any &
~held_write)``, which ``read_error``'s logic forms. The script finds them by
their function. It works out each net's truth table over the outputs of
``u_registers.request_seen``, ``acknowledge``, ``held_write`` and
``select_any`` from the cells' Liberty functions, up to six cells below
those registers, and takes every net whose table matches as a tap. No net
name is written into the script, so a new layout needs no lookup. The
equivalence run is what proves the patch, taps included. In run 19 the
search found three nets of ``access_write``: ``net34484`` (a nor2 in the
south channel), ``_008123_`` (its copy behind an inv_2 and an inv_16) and
``net10042`` (a buf_2 copy in the wide gap). It found two of the read
strobe: ``_007887_`` (a nand2 in the south channel) and ``net10035`` (its
copy behind two inverters and a buffer, in the wide gap).

``no_marker_event`` leaves the dispatcher at the west end of the middle
band, about 1.7 mm from the register file. Where revision A already carries
its complement east behind an inverter, the chain starts from that copy,
and the inverter it saves buys a second pair of repeaters: ``event_1``,
``repeat_1``, ``repeat_2`` and ``event_n``, four inverters, which bring
change b to 30 gates. Without such a copy the chain is the three inverters
``event_1``, ``event_2`` and ``event_n`` from the flop itself, and change b
takes 29 gates. Either way the a21oi takes the complement from ``event_n``.
In run 19 the script found two complements, ``net7238`` behind an inv_2
beside the flop and ``net20473`` behind an inv_2 about 0.9 mm east of it,
which revision A's inv_8 feeds. The chain starts from ``net20473``.

In run 19 the register file's selects, ``read_data[1]`` and
``irq_request`` lie together in the wide gap, about 1,900 um across and 240
to 445 um up, and its APB side (``request_seen``, ``acknowledge``,
``held_write``, ``select_any`` and ``held_wdata[1]``) lies in the south
channel about 250 um to the west. The search first spreads the gates
towards the pins they connect, from every free spare flop in reach that
hangs on a plain ``clk`` leaf below the middle band. It then anneals the
four cheapest of these starts and keeps the best result, because the
cheapest start does not always anneal to the cheapest patch. The flops are
not taken from the middle band because its routes are the most crowded of
the die, and a patch net detoured there has missed the slew limit. A signal
can be tapped on its own net or on a copy behind buffers or pairs of
inverters, down to the sixth cell, whichever gives the patch net the lower
estimated slew.

.. list-table::
   :header-rows: 1

   * - Signal
     - Function
     - Spare
     - Place (um)
   * - ``status_no_marker``
     - new flop
     - ``spare_186_sdfxtp_1_0``
     - 1938.67, 216.24
   * - ``irq_enable_no_marker``
     - new flop
     - ``spare_186_sdfxtp_1_1``
     - 1952.47, 218.96
   * - ``event_1``, ``repeat_1``, ``repeat_2``, ``event_n``
     - the complement of ``no_marker_event`` from revision A, carried on to
       the wide gap (four inv)
     - ``spare_67_inv_2_1``, ``spare_69_inv_2_1``, ``spare_71_inv_2_0``,
       ``spare_5_inv_2_1``
     - 1337.91, 507.28, 1549.97, 510.00, 1763.41, 507.28 and 1853.11,
       384.88
   * - ``reset``
     - reset taken as data, inverted (inv)
     - ``spare_7_inv_2_1``
     - 1960.75, 243.44
   * - ``write_one``, ``status_keep``
     - no write of 1 to ``STATUS[1]`` (a mux2 whose first input is tied low,
       which makes an AND of the write strobe and ``held_wdata[1]``, and a
       nand2 with ``select_status``)
     - ``spare_181_mux2_2_0``, ``spare_186_nand2_2_3``
     - 1895.89, 170.00 and 1899.11, 213.52
   * - ``status_kept_n``, ``status_next``
     - set or hold, inverted, with the reset (nand2, a21oi)
     - ``spare_186_nand2_2_2``, ``spare_186_a21oi_2_0``
     - 1908.77, 213.52 and 1934.99, 210.80
   * - ``enable_written``, ``enable_hold``, ``enable_next``
     - write of ``IRQ_ENABLE[1]``, and the reset taken as data with the last
       mux's first input on its tie net (three mux2)
     - ``spare_181_mux2_2_2``, ``spare_186_mux2_2_1``, ``spare_7_mux2_2_0``
     - 1904.63, 172.72, 1929.93, 213.52 and 1979.15, 243.44
   * - ``irq_both``, ``irq_next``
     - new D of ``irq_request`` (two mux2, the second with its select and
       second input on one net, which makes an OR)
     - ``spare_186_mux2_2_2``, ``spare_8_mux2_2_0``
     - 1931.77, 218.96 and 1977.77, 379.44
   * - ``read_bit``, ``read_bit_n``, ``read_bit_far``
     - bit 1 of ``STATUS`` or ``IRQ_ENABLE``, carried towards
       ``read_data[1]`` (mux2, two inv)
     - ``spare_186_mux2_2_0``, ``spare_186_inv_2_3``, ``spare_4_inv_2_1``
     - 1911.99, 210.80, 1894.51, 216.24 and 1856.79, 243.44
   * - ``ours_n``, ``later_counts``, ``later_busy``, ``later_south``,
       ``ours_open``, ``ours_blocked``
     - a read of ``STATUS`` or ``IRQ_ENABLE`` with no later select of
       ``TILES_OUT``, ``FRAMING_ERRORS``, ``NO_MARKER_TILES`` or
       ``ENGINE_BUSY`` (four nor2, nand2, inv)
     - ``spare_186_nor2_2_2``, ``spare_186_nor2_2_1``, ``spare_186_nor2_2_3``,
       ``spare_186_nand2_2_0``, ``spare_186_nor2_2_0``, ``spare_186_inv_2_0``
     - 1887.15 to 1907.85, 208.08 to 213.52
   * - ``later_cycles``, ``read_tiles``, ``read_gap_n``, ``read_enable``
     - the later selects of ``CYCLES_LAST``, ``CYCLES_MAX`` and
       ``TILES_IN`` and the read strobe (three nor2, nand2)
     - ``spare_186_nor2_2_4``, ``spare_4_nor2_2_1``, ``spare_4_nand2_2_1``,
       ``spare_5_nor2_2_0``
     - 1908.31, 210.80, 1866.45, 243.44, 1857.25, 240.72 and 1865.07,
       379.44
   * - ``read_next``
     - new D of ``read_data[1]`` (mux2)
     - ``spare_5_mux2_2_0``
     - 1866.45, 382.16

The script counts 30 gates for this change in run 19 (build 36): 28 logic
gates and the 2 flops (8 inv, 4 nand2, 7 nor2, 1 a21oi, 8 mux2). Note that
this is the stage's limit, so change b has no gate to spare. The flops and
14 gates took the anchored group 186 in the wide gap, just below the
selects, and the anchored group 181 and groups 4, 5, 7 and 8 around it give
11 more. Only ``no_marker_event`` comes from far away, on the repeaters
in groups 67, 69 and 71 in the middle band and ``event_n`` in group 5.

The search spread the gates from 36 starts over a pool of 35 spare flops and
annealed the four cheapest, each in 60,000 moves and three or four passes.
The two cheapest after spreading (slew cost 75.1) ended at 25.8 and 26.0,
and the next two (665) at 25.6, so the stage kept 25.6. Six signals were
taken from copies of their net, where that gave the lower estimate:
``access_write`` (``_008123_``), the read strobe (``net10035``),
``held_wdata[1]`` (``net9943``, behind an inv_2 and an inv_8),
``select_engine_busy`` (``net32579``, behind a buf_4), the reset
(``net1340``, behind the third buffer below the root) and the complement
of ``no_marker_event`` (``net20473``). The highest estimated slew of a
patch net is 1.07 ns at ss (``select_tiles_in``, taken on its register's
own net), and the stage's own slew and load check found no miss at ss or
ff.

Routing
-------

61 nets were routed again in run 19 (build 36): the 28 new ones, the tie
nets of the 12 groups that gave cells, the three ``contested`` nets, the
spare flops' two scan outputs, the 8 selects that gained loads, and 8 nets
of existing drivers (the old D nets of ``irq_request`` and
``read_data[1]``, now mux inputs, and the six tapped copies). Only these
nets lost their wires, and the router may move neighboring wires in metal
to make way. The power grid (every special net) is unchanged.

Incremental global routing of the 61 nets first left an overflow of 29.
A reroute with the nets around the congestion brought it down to 11 gcell
edges one track over their adjusted capacity, all with free tracks, in the
wide gap between 1,890 and 1,925 um across
(``build/revb/eco/congestion.rpt``).
The detailed router started from 692 violations and left none, and 3
antenna violations were mended by jumpers. It left no violation, no open
net and no antenna violation, and no cell was added, removed, moved or
changed.

.. code-block:: text

   ECO revision B
     change a: 3 gates, 4 pins tied
     change b: 30 gates
     nets routed again: 61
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
     - PASS, all 60 base layers equal, in about 125 s. 21 layers and
       purposes are present and every XOR is empty (nwell, dnwell, pwell,
       diff, tap, poly, licon1, li1, hvtp, nsdm, psdm and npc, with their
       label, pin, short and model purposes where present), and 39 are
       absent from both files
   * - ``make revb-xor-fault``
     - pass, in about 230 s with the GDS of the copy. With
       ``spare_0_inv_2_0`` moved ten sites east from its DEF origin at
       1745.24, 97.92 the XOR fails on 12 layers (nwell, diff, poly,
       licon1, li1, hvtp, nsdm, psdm, npc and the well and li1 pins) near
       the moved inverter

Both ran on the outputs of build 36 right after the GDS. The targets print
no time of their own, so the times are read from the times at which their
logs were written.

Timing
------

``make revb-timing`` times each revision with OpenSTA in OpenROAD, on the
DEF and the SPEF that its own stage extracted, one mode and corner a
session. The corners are the ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
libraries of the cells. Each session reads the SPEF of the PDK's max rules,
which the final stage and the ECO stage write for the slow corner, so only
the cells change from corner to corner. Change a is measured on the paths
through the outputs of the cells whose input was tied, and change b on the
paths into the D pins that it rewired (``irq_request``, ``read_data[1]``
and, in revision B, the two new flops). Slack is in ns, from run 19
(build 36).

The kit has only a typical view of the SRAMs (TT, 1.8 V, 25 C), which the
constraints derate by 1.10 late and 0.90 early at every corner. Every slack
at ss or ff in this document rests on that view and derate, so it is an
estimate, and it is marked as one.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup A / B
     - Hold A / B
     - Change a setup A / B
     - Change a hold A / B
     - Change b setup A / B
     - Change b hold A / B
   * - func, ss (estimate)
     - 0.345 / 0.279
     - 0.352 / 0.352
     - 0.882 / 1.898
     - 1.813 / 2.303
     - 1.521 / 0.279
     - 1.564 / 1.166
   * - func, tt
     - 2.521 / 2.521
     - 0.179 / 0.179
     - 5.223 / 5.635
     - 0.928 / 1.151
     - 5.115 / 4.529
     - 0.757 / 0.584
   * - func, ff (estimate)
     - 3.081 / 3.081
     - 0.113 / 0.113
     - 6.803 / 7.065
     - 0.569 / 0.693
     - 6.571 / 6.236
     - 0.447 / 0.369
   * - shift, ss (estimate)
     - 2.548 / 2.303
     - 0.542 / 0.542
     - 29.982 / 30.998
     - 1.813 / 2.303
     - 30.621 / 6.027
     - 1.564 / 1.166
   * - shift, tt
     - 5.809 / 5.680
     - 0.226 / 0.226
     - 34.323 / 34.735
     - 0.928 / 1.151
     - 34.215 / 7.829
     - 0.757 / 0.584
   * - shift, ff (estimate)
     - 7.158 / 7.078
     - 0.115 / 0.115
     - 35.903 / 36.165
     - 0.569 / 0.693
     - 35.671 / 8.544
     - 0.447 / 0.369

Hold does not move, and neither does the functional mode's worst setup at
tt and ff. At ss the functional mode's worst setup falls by 66 ps to the
read-back path of change b (an estimated 0.279 ns). In shift mode the worst
setup falls by 0.245 ns at ss, 0.129 ns at tt and 0.080 ns at ff, on a path
that runs through neither change's measured pins. The report prints only
the paths of the two changes, so that path is not named here.

Change a gains 1.016 ns of setup at ss (estimate), 0.412 ns at tt and
0.262 ns at ff (estimate). In revision A the worst path through the tied
cells starts at ``u_engine2.u_flood.contested`` itself and runs through the
inv_4 whose input was tied to ``win_labelled[17]``. In revision B that path
starts at a constant, and the worst path through the tied cells runs from
``u_engine0.u_flood.first_label[4]`` to ``win_labelled[4]``, entering the
tied or2b_4 by its other input.

Revision A's repairs at placement, after the clock tree and at global
routing keep 1.0 ns of setup in hand at the D pins of
``u_registers.read_data[1]`` and ``u_registers.irq_request``, where the
patch puts its muxes (``flow/eco_reserve.tcl``). They time the paths into
those pins to the clock period less 1.0 ns and take that limit off again
for every report, so the sign-off constraints are unchanged. In run 19
revision A kept an estimated 1.521 ns there at ss. The read-back path of
change b loses 1.242 ns of it to the new gate and wires and keeps an
estimated 0.279 ns. Its worst path runs from ``u_registers.select_tiles_in``
through revision A's own read multiplexer, whose last o21ai now also drives
the wire to the spare mux (0.768 ns against 0.408 ns in revision A), and
the spare mux2 (``spare_5_mux2_2_0``) alone takes 0.640 ns.

Hold on the rewired D pins falls by 0.078 to 0.398 ns and is at least an
estimated 0.369 ns, at ff. In shift mode the reset synchronizers are
bypassed, so revision B's change b figure there is the path from the
``rst_n`` pin into the D input of ``spare_186_sdfxtp_1_1``
(``irq_enable_no_marker``) through ``enable_next``, where the reset enters
as data. At ss it has an estimated 6.027 ns against the 10 ns maximum delay
that the shift constraints set from ``rst_n``. Revision A has no such path.

These are the flow's own figures, meant to compare the two revisions. The
ECO stage's own routed timing of revision B agrees with them at ss, with
an estimated worst setup of 0.277 ns in func and 2.303 ns in shift.

How far the estimates lean on the SRAMs' view is shown by ``make
sram-margin`` (``scripts/sram_margin.tcl``), which times revision A's
paths from and into the nine macros with their typical delays scaled
instead of derated. In run 19 (build 36) setup at ss held with the macros'
delays and setup times at three times the typical view, with an estimated
0.211 ns from the macros and 0.488 ns into them (1.080 and 0.684 ns at the
constraints' 1.10). Hold at ff held with their delays at 0.40 of it (an
estimated 4.975 ns from the macros), and hold into them stays at 0.171 ns
at every factor because the report keeps the typical view's hold times.

Equivalence
-----------

The revision B netlist (``build/revb/eco/wse_top.v``) was proved equal to
the revision B RTL by ``make revb-equiv``, which writes its job as ``make
equiv`` does (clocks ``clk`` and ``pclk``, ``scan_en`` and ``test_mode``
held at 0, ``scan_out`` left out). On build 36 it printed EQUIV PASS in
104 s, on eight threads, with the verdict EQUIVALENT and the nine SRAMs
compared at their pins. The new registers are matched by behavior, not by
name: ``u_registers.status_no_marker`` is ``spare_186_sdfxtp_1_0`` and
``u_registers.irq_enable_no_marker`` is ``spare_186_sdfxtp_1_1``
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
``build/revb/spare_map/``. In run 19 (build 36) it found 188 groups of
2,364 cells, 376 of them scan flops, and 33 cells used by revision B in 12
groups. The groups' flops hang on these clocks:

.. list-table::
   :header-rows: 1

   * - Flop clocks
     - Groups
   * - Both on a free-running ``clk`` leaf
     - 65
   * - One on ``pclk`` and one on a free-running ``clk`` leaf
     - 2
   * - One on ``pclk`` and one behind engine 1's clock gate
     - 11
   * - One on ``pclk`` and one behind the register file's held-access gate
     - 3
   * - Both behind an engine's clock gate
     - 107 (43 of engine 0, 23 of engine 1, 41 of engine 2)

So 132 spare flops sit on free-running ``clk`` leaves and 16 on ``pclk``
leaves, and only these can take a register that must run while the engines'
clocks are gated. The ECO stage also keeps to those below the middle band
and within reach of the patch, 35 in run 19. Revision B took two of the 132.

.. figure:: images/spare-map-run19.png
   :width: 100%
   :alt: spare groups over the die of wse_top, revision B of run 19

   Spare groups of revision B in run 19 (build 36), drawn by ``make
   spare-map``. The SRAMs are grey, groups with used cells red and
   numbered, groups with a flop on a free-running leaf green, and groups
   whose flops are all behind a clock gate blue. The number of group 172 is
   cut off at the top edge, and those of groups 181 and 186 sit close
   together in the wide gap.

Runs
----

Every figure above comes from run 19 (build 36): revision A's layout as the
flow left it, and revision B's ECO stage, GDS, both XOR runs, equivalence,
the timing and the spare map, run in that order on its outputs, and the
SRAM margin report on revision A after them, with the script of commit
5b1d35b (``runs/19-reset-monitor-release.rst``). Revision B's sign-off (``signoff/wse_top_revb.toml``) on build 36 ended
SIGNOFF OPEN, with 28 checks passed and only the cycle limit open: setup
+0.279 ns at ss and hold +0.107 ns at ff (estimates, see Timing), slew and
load met in both modes at every corner, DRC and LVS clean.

What is not checked
-------------------

- Only sign-off's gate-level check runs the bench on revision B's
  synthesized and final netlists. Our own bench target (``make revb-sim``)
  runs it on the RTL only, and it was not run on build 36.
- Every slack at ss or ff rests on the SRAMs' typical view with the
  constraints' derate, so it is an estimate and not a sign-off figure of
  the macros at those corners.
- The path behind the 0.245 ns fall of the shift mode's worst setup at ss
  was not traced.
