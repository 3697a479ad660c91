Run 18: the 3,351 um die with slew read as sign-off reads it
=============================================================

Run 17 put the block in its outline of 3,351 x 1,200 um with setup, hold and
the clock limits met at sign-off, and left three pins of one net at 1.10 ns
of slew against 1.0 ns, which the flow had read at 1.037 ns. Revision B's
ECO on that layout left 50 slew and load misses. This sixth attempt at the
outline makes the flow read slew as sign-off does, times both modes in every
repair and judgment, plans the nets against a slew margin derived from a
correlation table, and closes revision B's change (b) on spare cells chosen
for it. The RTL of 28f7831 is unchanged, ``make cycles`` gives the same
count on every tile, and ``signoff lock`` passes.

The layout is build 28, which main builds (commit 9058a8f and later). Its
outcome is at the end of this record.

Slew, read as sign-off reads it
-------------------------------

Sign-off found three loads of ``net11514`` at 1.10 ns of slew at ss on build
25, where the flow's own count read them at 1.037 ns. We read every pin that
any reading put over 0.8 ns on the routed layout of build 25 four ways, with
the functional constraints and the case analysis on ``test_mode`` and
``scan_en`` lifted (``make slew-correlation``, ``scripts/slew_correlation.tcl``):
the placement estimate, the estimate from a new global route, the router's
own extraction that the flow used until now, and sign-off's parasitics file.
Sign-off read 13 nets over 0.8 ns:

.. list-table::
   :header-rows: 1

   * - Net (worst pin)
     - Driver
     - Routed, box (um)
     - Placed
     - Global routes
     - Router's extraction
     - Sign-off (OpenRCX)
   * - ``net11514`` (``_116790_/B2``)
     - inv_16
     - 2,048, 928
     - 0.287
     - 0.430
     - 1.037
     - 1.100
   * - ``net44350`` (``rebuffer12784/A``)
     - buf_4
     - 945, 211
     - 0.232
     - 0.939
     - 0.972
     - 0.980
   * - ``_021885_`` (``_137307_/B1``)
     - inv_16
     - 1,699, 591
     - 0.220
     - 0.672
     - 0.943
     - 0.971
   * - ``_024226_`` (``_093638_/B``)
     - o221ai_1
     - 72, 67
     - 0.760
     - 0.762 (no route)
     - 0.929
     - 0.924
   * - ``u_engine1.u_flood.fetch_tail[6]`` (``_102834_/B1``)
     - sedfxtp_2
     - 432, 242
     - 0.438
     - 0.616
     - 0.916
     - 0.880
   * - ``net6369`` (``load_slew46341/A``)
     - inv_8
     - 1,426, 432
     - 0.200
     - 0.656
     - 0.860
     - 0.870
   * - ``net4131`` (``u_engine2.u_flood.win_next[46]$_DFFE_PP_/DE``)
     - buf_6
     - 992, 283
     - 0.292
     - 0.862
     - 0.888
     - 0.869
   * - ``net404`` (``_082312_/B1``)
     - clkbuf_4
     - 774, 477
     - 0.403
     - 0.675
     - 0.912
     - 0.860
   * - ``net5924`` (``rebuffer5926/A``)
     - inv_8
     - 1,331, 960
     - 0.435
     - 0.676
     - 0.855
     - 0.844
   * - ``net5799`` (``rebuffer5800/A``)
     - inv_2
     - 450, 306
     - 0.421
     - 0.668
     - 0.863
     - 0.828
   * - ``_002596_`` (``remap17465/B1``)
     - inv_8
     - 1,166, 897
     - 0.413
     - 0.413 (no route)
     - 0.812
     - 0.827
   * - ``net3753`` (``load_slew46787/A``)
     - buf_4
     - 713, 390
     - 0.319
     - 0.620
     - 0.825
     - 0.823
   * - ``net36001`` (``load_slew46954/A``)
     - buf_8
     - 1,233, 659
     - 0.412
     - 0.412 (no route)
     - 0.818
     - 0.815

The router's extraction differs from sign-off's for two reasons. The
technology LEF gives the cuts no resistance, and sign-off sets sky130's
(9.3 ohm for mcon, 4.5 for via, 3.41 for via2 and via3, 0.38 for via4).
With those set, the router's extraction gave ``net11514`` 2,309 ohm against
sign-off's 2,381 ohm, with the same total capacitance (0.446 pF against
0.441 pF) split differently between ground and coupling. None of the
router's older extraction engines came closer. OpenRCX run by OpenROAD on the
same DEF, with the same rules, cut resistances and process corner, gave
``net11514`` exactly sign-off's parasitics (0.440758 pF, 2,380.8 ohm, 58
resistors). The flow now extracts that way in the ECO stage, the final
stage and revision B's ECO (``flow/extract.tcl``), and on the release
layout the final stage's SPEF at ss and sign-off's agree on every one of
107,177 nets in total capacitance and resistance. The flow's reading of a
routed net is therefore sign-off's, and no margin is kept for the
extraction. Across all 73 pins the router's extraction had read from 6% over
to 6% under sign-off, and on build 25 it read setup at ss 0.14 ns worse.

What remains is the estimate before routing. Against sign-off, the
global-route estimate read these nets 1.31 times low at the median and 1.45
times at the second worst of the ten nets that had a route, and the
placement estimate 2.14 times at the median. Repair at placement, after the
tree (new in this run) and at both repairs of global routing therefore plans
every net against the slew limit less 30% (``slew_margin``), which covers a
factor of 1.43. The specification's Timing section gives the same table.
Three nets had no new global route on the finished layout and read their
placement estimate there, and the worst net, ``net11514`` (2.56), is taken
up below.

``net11514``
~~~~~~~~~~~~

``net11514`` carries ``landing_word[0][0][26]`` of engine 2's flooding unit,
the queued bit of the word that bank 0's read-write port lands, after write
buffer 0 has patched it (``patch_out``). The bit feeds ``win_queued_next`` of
all 18 window words, so synthesis gave it a clkbuf_4 with 18 loads, and the
loads stand by their window registers, from the north gap of engine 2 at
(2,600, 985) um down to the middle band. Setup repair at placement split off
the four north loads behind an inverter pair (``rebuffer11513``, inv_1, and
``rebuffer11514``, inv_2). At placement and after the tree the inv_2 stood
at (2,617, 715) um, straight below its loads.

Setup repair at global routing then moved it 258 um east, to (2,868, 732)
um, next to the patch logic that drives it, and sized it to an inv_16. That
repair moved 645 cells by 100 um or more on build 25, some by 1 to 3.3 mm.
The global-route estimate of the moved net read well under the limit (0.43
ns on a new global route of the finished layout), so neither slew repair at
global routing nor the ECO stage split it, and detailed routing took it
2,048 um through the mouth of the north gap, 2.2 times its pin box.

Setup repair at global routing now runs without its cell moves
(``tools/sizing.tcl``), so that a driver stays where placement planned its
net. That did not stop every move, as the builds below show, but none of
the misses that the routed layout of build 28 left came from a moved
driver.

Both modes
~~~~~~~~~~

The flow timed only the functional mode until now, and twice in run 17 a
change broke the shift-mode reset paths (``rst_n`` through the bypass muxes,
within 10 ns) that it never timed. Repair after the tree, both repairs at
global routing, the gate before detailed routing and every judged round of
the ECO stage now read four scenes on the same parasitics: ``slow`` and
``fast`` in the functional mode, ``shift_slow`` and ``shift_fast`` in the
shift mode (``flow/modes.tcl``). The repairs work on all four, and a round
of the ECO stage is taken back if functional setup at ss falls by more than
0.02 ns, or any scene's setup or hold falls by more than that to below its
margin. On build 25 the two-mode session read 0.0506 ns of shift-mode
recovery at ss where sign-off read 0.0521 ns, and 0.2265 ns of functional
setup where sign-off read 0.2274 ns.

Builds
------

Every build ran the whole flow at eight threads from the netlist of RTL
28f7831, which this run did not change.

.. list-table::
   :header-rows: 1
   :widths: 8 32 10 14 12 12 22

   * - Build
     - Change
     - Placement (ideal clocks)
     - After the tree (func, shift)
     - First global route
     - After repair there
     - Result
   * - 26
     - OpenRCX in the ECO and final stages, both modes, slew margin 30% at
       placement, after the tree and at global routing, no cell moves in
       setup repair at global routing
     - +1.461 ns
     - +1.251, +3.321 ns
     - -1.733 ns
     - +0.005 ns
     - routed clean, +0.320 ns and 19 misses before the ECO stage; after it
       +0.316 ns and one miss, an SRAM output
   * - 27
     - an inv_4 in every spare group, and an anchored group for the
       register file's APB side
     - +1.482 ns
     - +1.282, +2.984 ns
     - -2.758 ns
     - -0.723 ns
     - stopped at the gate (engine 2's ``copy_center`` and ``copy_mask``)
   * - 28
     - inv_4 cells in the anchored groups only, and the ECO stage's driver
       round leaves alone a cell that an SRAM drives
     - +1.232 ns
     - +1.250, +2.483 ns
     - -2.217 ns
     - +0.193 ns
     - routed clean, +0.504 ns and 34 misses before the ECO stage, +0.527
       ns and none after it
   * - 29
     - slew and load read again on the last global routes, and repaired in
       up to three more passes
     - as 28
     - as 28
     - as 28
     - +0.059 ns (54, 43 and 16 pins over the planned limit)
     - 4 router violations and 50 misses on the routed layout; taken back
   * - 30
     - the register file in a region of its own in the pin gap
     - +1.333 ns
     - +1.351, +5.104 ns
     - overflow, 7 tracks near (497, 524) um
     -
     - stopped; taken back
   * - 31, 32
     - the same at placement seeds 1 and 3
     - +1.440, +1.445 ns
     - +1.235, +1.301 ns
     - overflow, 6 and 14 tracks
     -
     - stopped; taken back

Build 28 is the layout of this run, and main builds it. The spare groups of
build 27 moved every grid group, and setup at the first global route fell
by half a nanosecond in engine 2. Build 28 keeps the grid of build 26 and
adds only the anchored group and the anchored inv_4 cells.

The register file's region of builds 30 to 32 made its reset paths much
shorter (shift-mode setup after the tree rose from +2.5 to +4.4 to +5.1 ns),
but every seed left the first global route short of tracks, in engine 0's
band or in engine 1's middle band, and the flow does not route on from
overflow.

Setup repair without cell moves did not keep every cell in place. On build
28, 658 cells stood 100 um or more from where the tree stage had left them
after global routing, because rebuffering took out 2,071 buffers and put
in 4,782. None of the drivers of the 34 misses below had moved.

Slew on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~

The planning did not leave the routed layout free of misses. By OpenRCX's
reading, build 26 had 19 misses on five nets and build 28 had 34 on ten
nets, all of them in engine 2 between x = 2,580 and 2,880 um, each net
routed 2.5 to 9 times its pin box:

.. list-table::
   :header-rows: 1

   * - Net (build 28)
     - Driver
     - Pins over
     - Routed, box (um)
   * - ``net12989``
     - clkinv_4 at (2,877, 726) um
     - 7
     - 1,840, 556
   * - ``net18800``
     - inv_6 at (2,604, 568) um
     - 5
     - 1,186, 515
   * - ``net4080``
     - inv_2 at (2,580, 650) um
     - 4
     - 555, 205
   * - ``net12523``
     - inv_2 at (2,620, 740) um
     - 4
     - 785, 127
   * - ``net9744``
     - inv_6 at (2,651, 963) um
     - 3
     - 2,065, 537
   * - ``net48918``
     - buf_4 at (2,623, 666) um
     - 3
     - 1,220, 263
   * - ``_022858_``
     - bufinv_8 at (2,642, 933) um
     - 3
     - 1,698, 419
   * - three more nets
     -
     - 5
     - 1,523 to 1,821, 485 to 817

Build 29 tested whether these detours show on the global routes. Reading
slew again on the final global routes and repairing there brought the pins
over the planned limit from 54 to 16, but the routed layout then had 50
misses and four router violations. The detours come from detailed routing
in engine 2's crowded band, and the global routes do not foresee them.

The ECO stage
~~~~~~~~~~~~~

On build 28 the ECO stage mended the 34 misses by sizing up 15 drivers in
two rounds, with no cell moved or added. Skew at ss was 0.631 ns, under the
0.64 ns target, so the trim did not run.

.. list-table::
   :header-rows: 1

   * - Round
     - Moved, resized, added
     - Nets routed again
     - Setup at ss (func, shift)
     - Hold at ff (func, shift)
     - Misses
   * - routed layout
     -
     -
     - +0.504, +1.292 ns
     - +0.096, +0.096 ns
     - 34
   * - swaps
     - 0, 119, 0
     - 320
     - +0.503, +1.292 ns
     - +0.096, +0.096 ns
     - 34
   * - 1 drivers
     - 0, 10, 0
     - 20
     - +0.532, +1.292 ns
     - +0.096, +0.096 ns
     - 23
   * - 2 drivers
     - 0, 5, 0
     - 12
     - +0.527, +1.292 ns
     - +0.096, +0.096 ns
     - 0

On build 26 the same stage showed why the driver round must look at what
drives the cell it sizes: one round sized up a buffer that an SRAM output
drives, and the buffer's input alone took the SRAM's ``dout0[4]`` to 34.5
fF against its 27.6 fF limit. The round was kept, since it took the misses
from 21 to 1. Run again on build 26's routed layout with that fixed, the
driver round left 8 misses, and the slew round after it, which buffers,
cost 0.23 ns of setup and was taken back, as in run 17.

The same stage on build 25's routed layout, now with OpenRCX, read setup at
ss as -0.041 ns where the router's extraction had read -0.181 ns.

Revision B's change (b)
-----------------------

Change (b) adds ``STATUS[1]`` (``NO_MARKER``) and ``IRQ_ENABLE[1]`` to the
register file: two new flops, their next-state logic, the interrupt and the
read-back of bit 1. On build 25 the ECO took the event from
``u_dispatcher.no_marker_event`` at the west end and the gates from spares
by the register file, and left 50 misses on new nets 1.1 to 1.5 mm long.
On this die the event does not reach the register file at all: bits 0 and 1
of ``no_marker_tiles`` stand by the dispatcher and take it there, on a net
of 150 um. The register file itself lies in two clusters about 700 um apart,
the selects, status, reset and ``irq_request`` in the south channel near
x = 1,300 to 1,660 um, and the APB side (``held_*``, ``acknowledge``,
``read_data[1]``, ``read_error``) in the wide south gap near x = 1,900 um.

Three steps closed it:

- The spare plan gained an anchored group for the APB side and two inv_4
  cells in every anchored group (build 28). The grid of groups stayed as it
  was.
- The event crosses on three spare inverters, and an a21oi takes its
  complement. The two flops and their next-state and interrupt logic sit
  in the south cluster, on spare flops of the free-running ``clk`` tree
  there (``spare_35``, ``spare_179``), and only the read-back crosses to
  ``read_data[1]``, as ``read_bit`` on two inverters and ``ours_open`` on
  one.
- Two nets of revision A give the access strobe for a write
  (``net9834``, an inv_8) and the read strobe (``_002760_``, the nand3b
  beside ``read_error``), and a select is tapped behind its buffer or
  inverter pair where that gives a stronger driver. The script stops if a
  tapped net is missing or has another driving cell, and equivalence with
  the revision B RTL proves what they carry. Spares are chosen by a search
  on the estimated slew of every patch net, started from each of the 69
  free spare flops of the plain clock.

.. list-table:: Revision B's nets on build 28, before and after the last step
   :header-rows: 1

   * - Net
     - Driver
     - Routed
     - Slew at ss before
     - After
   * - the status flop's ``Q``
     - sdfxtp_1, then at (1,785, 601) um
     - 621 um
     - 2.13 ns
     - 0.70 ns (estimate), south channel
   * - the enable flop's ``Q``
     - sdfxtp_1, then at (1,800, 601) um
     - 498 um
     - 1.81 ns
     - 0.54 ns (estimate)
   * - ``u_registers.select_status``
     - sdfxtp_1 at (1,459, 30) um
     - 564 um
     - 1.80 ns
     - taken behind its bufinv_8, 0.63 ns (estimate)
   * - ``u_registers.select_irq_enable``
     - sdfxtp_1 at (1,449, 30) um
     - 529 um
     - 1.46 ns
     - 0.91 ns (estimate)
   * - ``u_registers.select_any``
     - sdfxtp_1 at (1,641, 19) um
     - 323 um
     - 1.20 ns
     - no longer used, the read strobe of revision A serves
   * - ``_002758_`` (access)
     - and2b_1 at (1,900, 237) um
     - 272 um
     - 1.09 ns
     - no longer used
   * - ``revb_irq_both``
     - mux2_2 at (1,759, 381) um
     - 592 um
     - 1.02 ns
     - 0.15 ns (estimate), beside ``irq_request``

With the last step ``make revb-eco`` reads no slew or load miss; the worst
new net reads 0.87 ns (``revb_ours_n``, 233 um). Change (a) keeps its 3 tie
cells on 11 pins, and change (b) uses 29 gates. No cell is added, removed,
moved or resized, the router ends clean, the base-layer XOR through li1 and
licon is empty and its fault run fails on a moved spare, and revision B's
netlist is equivalent to its RTL.

Routing margin
--------------

``make route-margin`` routes the final placement globally again with 0.05
of met1 and met2 held back. On build 28 it leaves 198 tracks over (met1 82,
met2 116, none on met3 or met4), against 90 on build 25 and 258 on build 7
of run 17. The aim of no overflow is not met. The layout routes clean
without the held-back capacity, but an ECO that needs new wires in the
crowded bands has less room than the shipped 3,799 um layout (14 tracks).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   met1            453877        171937           37.88%             2 /  0 / 82
   met2            451810        246744           54.61%             0 /  1 / 116
   met3            376289        225518           59.93%             0 /  0 /  0
   met4            361327        167150           46.26%             0 /  0 /  0
   Total          1643303        811349           49.37%             2 /  1 / 198

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
9058a8f with an empty build folder. It rebuilt synthesis and every layout
stage, and its layout equals build 28 figure for figure. It passed the
project's own checks (the floorplan check and its fault runs, the feed
points, the four-state reset check, the scan shift simulation through all
eight chains, equivalence of the routed netlist, clock skew of 0.631 ns at
ss and 0.202 ns at ff, the spare cells at 2.26% with no cell beyond 150 um,
clock-tree slew) and the CI gate, and then the whole sign-off of revision A,
in 70 minutes:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  grid         7 of 7 items passed, 55 s
   PASS  bench        16 of 16 items passed, 62 s
   PASS  crossings    7 of 7 items passed, 112 s
   PASS  antenna      1 of 1 items passed, 137 s
   PASS  placement    4 of 4 items passed, 139 s
   PASS  macros       11 of 11 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  coverage     3 of 3 items passed, 238 s
   PASS  parasitics   3 of 3 items passed, 250 s
   PASS  electrical   19 of 19 items passed, 251 s
   PASS  slack        45 of 45 items passed, 253 s
   PASS  corners      12 of 12 items passed, 256 s
   PASS  constrained  19 of 19 items passed, 447 s
   PASS  clocks       16 of 16 items passed, 448 s
   PASS  sdc          21 of 21 items passed, 448 s
   PASS  exceptions   3 of 3 items passed, 448 s
   PASS  power        4 of 4 items passed, 531 s
   PASS  routing      6 of 6 items passed, 574 s
   PASS  rtl          6 of 6 items passed, 577 s
   PASS  gatesim      24 of 24 items passed, 578 s
   PASS  ir           2 of 2 items passed, 614 s
   PASS  mutants      4 of 4 items passed, 874 s
   PASS  lvs          11 of 11 items passed, 994 s
   PASS  drc          3 of 3 items passed, 1609 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        2 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_tile_cycles_max=4288 bench_directed_cycles_max=5278 synth_cells=82020 die_area_um2=4.0212e+06 core_area_um2=3.9707e+06 cell_area_um2=1.033e+06 wire_length_um=5.4396e+06 power_mw=218.33 period_ns=10 setup_slack_ns=0.52689 hold_slack_ns=0.095469 timed_endpoints=69982 exceptions=18 excepted_endpoints=4500 max_delays_ns=30
   SIGNOFF OPEN wse_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Revision B's half (``make signoff-revb SIGNOFF_ARGS=--record``) stopped in
the base-layer XOR fault run when the machine's disk filled, and ran again
in the same clone once space was freed. It rebuilt nothing of revision A,
reran revision B's ECO checks (the XOR passes on all 60 base layers and its
fault run fails on a moved spare, equivalence passes in 66 s, then timing
and the spare map) and its whole sign-off, in 40 minutes:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  bench        16 of 16 items passed, 59 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  antenna      1 of 1 items passed, 151 s
   PASS  crossings    7 of 7 items passed, 170 s
   PASS  macros       11 of 11 items passed, 189 s
   PASS  placement    4 of 4 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 250 s
   PASS  parasitics   3 of 3 items passed, 252 s
   PASS  electrical   19 of 19 items passed, 254 s
   PASS  slack        45 of 45 items passed, 270 s
   PASS  corners      12 of 12 items passed, 305 s
   PASS  constrained  19 of 19 items passed, 439 s
   PASS  clocks       16 of 16 items passed, 440 s
   PASS  sdc          21 of 21 items passed, 440 s
   PASS  exceptions   3 of 3 items passed, 440 s
   PASS  frozen       6 of 6 items passed, 443 s
   PASS  coverage     3 of 3 items passed, 444 s
   PASS  gatesim      24 of 24 items passed, 527 s
   PASS  power        4 of 4 items passed, 617 s
   PASS  rtl          6 of 6 items passed, 626 s
   PASS  routing      6 of 6 items passed, 664 s
   PASS  ir           2 of 2 items passed, 740 s
   PASS  mutants      4 of 4 items passed, 940 s
   PASS  lvs          11 of 11 items passed, 1195 s
   PASS  drc          3 of 3 items passed, 1836 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        2 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_tile_cycles_max=4288 bench_directed_cycles_max=5278 synth_cells=82042 die_area_um2=4.0212e+06 core_area_um2=3.9707e+06 cell_area_um2=1.033e+06 wire_length_um=5.4458e+06 power_mw=218.32 period_ns=10 setup_slack_ns=0.52689 hold_slack_ns=0.095469 timed_endpoints=69986 exceptions=18 excepted_endpoints=4504 max_delays_ns=30
   SIGNOFF OPEN wse_top_revb (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record

Both revisions end SIGNOFF OPEN with the cycle limit as the only open item,
and the goals check finds the die area met. ``make handoff`` and its fault
run then wrote and read back the views of both revisions in the same clone
(837 s on three threads).

Outcome
-------

Both revisions sign off at 3,351 um with the cycle limit as the only open
item, which is release 2.0 (commit 9058a8f). The flow reads a routed net's
slew as sign-off does, times both modes in every repair and judgment, and
revision B's change (b) leaves no miss on spares chosen for it. The
documents that describe the layout (``doc/respin.rst``,
``doc/integration.rst``, the spare map and the feed points) give run 18's
figures.

.. list-table:: The six attempts at 3,351 um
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
     - three pins at 1.10 ns against 1.0 ns
   * - 18
     - none, both revisions sign off
     - setup +0.527 ns, hold +0.095 ns, no slew or load miss at sign-off

Not done or not checked
-----------------------

- The routed layout leaves the ECO stage 34 slew and load misses by the
  flow's own reading, all on nets that detailed routing took round engine
  2's crowded band. The ECO stage mends them by sizing drivers in place.
  Reading slew again on the last global routes (build 29) did not help.
- ``make route-margin`` overflows by 198 tracks with 0.05 of met1 and met2
  held back; the aim of no overflow is not met.
- Setup repair without its cell moves still left 658 cells 100 um or more
  from where the tree stage had them, through rebuffering.
- The register file's own region (builds 30 to 32) overflowed at the first
  global route on three seeds and was taken back, so the register file stays
  in two clusters and change (b) takes two revision A nets by name.
- The clock trunk was not planned anew; insertion delay at ss is 4.83 ns at
  the mean register.
- Placed utilization is 58.8% against 56%.
- Revision B's sign-off half of ``make signoff`` ran again in the same clone
  after the machine's disk filled during its base-layer XOR fault run; the
  revision A half and the layout were not rebuilt for it.
- CI on a clean clone of 9058a8f (``.ci/run``) passed in 43 minutes
  (2,605 s), over the 30-minute aim. The routed ECO stage alone took 18
  minutes, since every round now extracts both corners with OpenRCX, and
  routing 11. No step was moved out of CI or run side by side beyond the
  function checks that already run beside the flow.
