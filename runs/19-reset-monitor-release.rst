Run 19: the bridge's view of the core reset, laid out again
=============================================================

The APB bridge read ``core_ready`` from a ``wse_reset_sync`` on ``pclk``
whose two flops ``rst_n`` clears asynchronously. Its fall could reach the
bridge's 35 response flops and 43 hold flops between two ``pclk`` edges, so
one edge could end a read with part of ``apb_prdata`` cleared and no error.
``core_ready`` now comes from ``wse_reset_monitor``, two ``pclk`` flops
without reset that sample ``rst_n`` (commit 855d904), and
``scripts/reset_crossings.py`` checks the RTL for any flop that reads a
flop of another asynchronous reset other than at a synchronizer's first
stage (commit 8de0ecc, in CI). This changes revision A's netlist, so both
revisions were laid out again on one new layout, build 36, which main
builds from commit e36dfae. Its outcome is at the end of this record.

The check
---------

On the RTL of release 2.0 the check fails on 78 bridge flops, all reading
``u_core_reset_apb_sync.reset_stage2``: the 35 response flops and the 43
hold flops, whose load enable takes ``core_ready`` through ``start``. On the
mended RTL it finds four crossings, all at first stages (the acknowledge,
interrupt and request synchronizers and ``monitor_stage1``), on both
revisions. ``make reset-crossings-fault`` applies the old instance as a patch
to a copy and passes because the check fails on it. The directed bench passes
on all twelve runs of the mended RTL, and sign-off's crossings check takes
the new first stage under the ``rst_n`` reset entry (build 35).

A new draw of cells
-------------------

Synthesis of the mended RTL gave 83,117 cells where release 2.0's RTL gives
82,029, although only two flops changed. The synthesis tool builds the
logic in the order in which it meets the gates, and a change of the logic
draws the cells anew (its manual gives 2% either way). The engines each
gained 300 to 470 cells. We tried to keep the old draw and could not:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Synthesis
     - Cells
   * - Release 2.0 RTL (the draw of run 18)
     - 82,029
   * - Mended RTL, the monitor as a module of its own, inside
       ``wse_reset_sync`` by a parameter, or in another file order
     - 83,117
   * - Mended RTL, the monitor sampling the core's synchronized reset
     - 83,276
   * - Mended RTL, operators built as in run 18 (``-like``)
     - 83,631
   * - Mended RTL, seeds 1 to 4
     - 83,618 to 84,732
   * - Mended RTL, best of six seeds by the tool's estimate
     - seed 0 kept (83,117)

So the flow had to route a different netlist.

Builds
------

Every build ran the whole flow at eight threads from the mended netlist.

.. list-table::
   :header-rows: 1
   :widths: 8 34 12 14 32

   * - Build
     - Change
     - Placed
     - Global route, after repair
     - Result
   * - 33
     - the flow of release 2.0
     - 59.7%
     - -0.331 ns, busiest gcells at 175%
     - stopped at the routing gate (-0.10 ns)
   * - 34
     - gate at -0.40 ns, to see the routed result
     - as 33
     - as 33
     - detailed routing still had 1,262 violations after 25 passes, 892 of
       them in engine 0's write-buffer logic; stopped
   * - 35
     - setup repair before detailed routing changes only cells of failing
       paths
     - as 33
     - -0.176 ns, 162%
     - routed clean in 802 s at +0.370 ns; the ECO stage left 11 slew
       misses on one net; revision B left read_data[1] at -0.660 ns
   * - 36
     - the ECO stage's detour buffer shared by a net's loads, and 1.0 ns of
       setup kept at the registers that revision B extends
     - 59.2%
     - -0.158 ns, 165%
     - routed clean in 1,339 s at +0.303 ns with 24 slew misses, which the
       ECO stage mended (five drivers upsized, one detour buffer); +0.343 ns
       after it; the layout of release 2.1

Build 33 stopped at the routing gate on one net of engine 0, an and2_4 with
ten loads that the last incremental route had taken round the crowded band
(0.42 pF, 1.85 ns of slew). Before detailed routing the router's setup
repair had resized 28,019 cells, most of them on paths that met, and routed
their nets again, which left engine 0's busiest gcells at 175% of what
detailed routing can fill. In the window of 240 x 220 um around them the
mended netlist places 6,585 cells where the netlist of release 2.0 placed
4,876 (77% and 72% of the area), nearly all of them small gates of the
write buffers' indexed reads. Build 34 let it route, and detailed routing
did not converge there.

Build 35 resized only the cells of failing paths (548 of them). The busiest
gcells came to 162%, setup on the global routes to -0.176 ns, and the
routed, extracted layout read +0.370 ns, so the gate was set to -0.25 ns
from this and run 18's build 28 (+0.193 ns on the global routes, +0.504 ns
routed).

The ECO stage of build 35 left eleven misses, all on one net in engine 2's
gap: an and2_4 whose ten loads stand in a column of 180 um, on a route of
970 um for a pin box of 260 um, at 1.17 ns. Its detour round gave each load
its own buffer at the route's far corner, which cost 0.12 ns of setup and
mended nothing, so it was taken back. One buffer at the loads' centre
mended all eleven with setup unchanged (+0.371 ns).

Revision B on build 35 found both taps of change (b) by their function
(``write`` on ``net10044``, ``read_open_n`` on ``_007887_`` and
``net10039``). Its first patch left eight slew misses on the chain that
carries ``no_marker_event`` 1.7 mm east from the dispatcher, estimated at up
to 1.32 ns. Revision A already carries the complement of that event 0.8 mm
east behind the dispatcher's inv_6 (``net7238``), so the chain now starts
there and spends the inverter it saves on a second pair of repeaters (30
gates). The patch then had no miss of its own, but its mux in front of
``read_data[1]`` took that path from +0.13 ns to -0.660 ns. The repairs of
revision A now keep 1.0 ns of setup at the two registers whose D pins the
patch extends (``flow/eco_reserve.tcl``), by a maximum delay that only the
repairs read.

Revision B on build 36 took three tries of its ECO stage, each about two
minutes:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Change
     - Slew cost
     - Routed result
   * - the script as on build 35, with the four cheapest starts annealed
       instead of one
     - 73.6, then 69.7
     - both flops at the middle band's centre line (groups 103 and 104);
       ``irq_enable_no_marker`` routed round the crowded band, six pins over
       the slew limit, setup +0.185 ns
   * - spare flops only below the middle band
     - 59.8
     - flops in anchored group 186; the reset tap on one branch of the
       register file's reset tree left five ``RESET_B`` pins and its buffer
       over the limit, and their recovery at -0.384 ns
   * - the reset taken from the root of its tree, copies searched to the
       sixth cell
     - 25.6
     - no slew or load miss, setup +0.277 ns at ss, 30 gates in change b

Engine cycles
-------------

The cycle figures of the specification and the integration notes come from
the directed run and two workload runs of the bench at commit 855d904,
whose engines are those of release 2.0. To count what the engine's own count
leaves out, a probe was bound to each engine for these runs. It is not in
the tree:

.. code-block:: systemverilog

   always @(posedge gclk) begin
     if (phase == 2'd0 && fifo_pop) begin
       total = 1; load_waits = 0; unload_waits = 0;
     end else if (phase != 2'd0) begin
       total++;
       if (phase == 2'd1 && !load_step) load_waits++;
       if (phase == 2'd3 && !unload_send) unload_waits++;
       if (phase == 2'd3 && tile_done) $display(...);
     end
   end

.. list-table::
   :header-rows: 1

   * - Tile
     - Count
     - Load waits
     - Unload waits
     - First pair to last word
   * - Most directed tiles, the workload's blobs
     - as before
     - 78
     - 7 to 11
     - count + 85 to 89
   * - ``slow_serpentine_marked``
     - 5,278
     - 3
     - 7 to 11
     - 5,292 on engine 0
   * - ``slow_spiral_marked``
     - 4,930
     - 12
     - 7 to 11
     - 4,953 on engine 0
   * - Workload, slowest tile
     - 4,288
     - 78
     - 9
     - 4,375
   * - Column serpentine with marked walls
     - 6,689
     - 3
     - 7 to 11
     - 6,703 on engine 0

By the probe's measure ``serpentine_levels`` (4,668) and ``dense_markers``
(4,610) are over 4,600 too. Workload runs of 1, 12 and 24 copies of a blob
tile with four marked basins took 4,309, 18,392 and 35,596 cycles (count
4,198), and of the column serpentine 6,725, 28,358 and 55,226 (count
6,689), so each engine takes a new tile every count + 103 and count + 28
cycles.

Outcome
-------

Build 36 is the layout of release 2.1. ``make signoff SIGNOFF_ARGS=--record``
ran on a clean clone of commit e36dfae with an empty build folder.
Revision A's half took 112 minutes, layout included (routing 1,339 s, the
ECO stage 1,740 s). Meanwhile the revision B tries above ran in a copy of
the build folder, since the ECO script of e36dfae left slew misses on this
layout. Before the run reached revision B, the clone was brought to commit
5b1d35b, whose only change to the build is ``flow/eco_revb.tcl``, so
revision B's half ran at 5b1d35b in the same clone, with nothing of
revision A rebuilt. The revision B figures of the documents come from the
copy, in which the revision B targets, ``make handoff``, ``make
sram-margin`` and ``make route-margin`` ran at 5b1d35b.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 414 s
   PASS  slack        45 of 45 items passed, 418 s
   PASS  ir           2 of 2 items passed, 902 s
   PASS  mutants      4 of 4 items passed, 1153 s
   PASS  lvs          11 of 11 items passed, 1552 s
   figures: bench_tile_cycles_max=4288 bench_directed_cycles_max=5278 synth_cells=83108 die_area_um2=4.0212e+06 core_area_um2=3.9707e+06 cell_area_um2=1.0147e+06 wire_length_um=5.4272e+06 power_mw=222.57 period_ns=10 setup_slack_ns=0.34527 hold_slack_ns=0.10749 timed_endpoints=69982 exceptions=18 excepted_endpoints=4500 max_delays_ns=30
   SIGNOFF OPEN wse_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Revision B's half, at 5b1d35b in the same clone, took 56 minutes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 566 s
   PASS  lvs          11 of 11 items passed, 1521 s
   PASS  drc          3 of 3 items passed, 2352 s
   figures: bench_tile_cycles_max=4288 bench_directed_cycles_max=5278 synth_cells=82634 die_area_um2=4.0212e+06 core_area_um2=3.9707e+06 cell_area_um2=1.0147e+06 wire_length_um=5.4319e+06 power_mw=222.57 period_ns=10 setup_slack_ns=0.27859 hold_slack_ns=0.10749 timed_endpoints=69986 exceptions=18 excepted_endpoints=4504 max_delays_ns=30
   SIGNOFF OPEN wse_top_revb (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record

Both revisions end SIGNOFF OPEN with the cycle limit as the only open item,
and the goals check finds the die area met. Revision B's setup at ss is
+0.279 ns, on the path into ``read_data[1]`` through the patch's mux, which
revision A's reserve left at 1.52 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 18)
     - Release 2.1 (run 19)
   * - Synthesized cells (sign-off's count)
     - 82,020
     - 83,108
   * - Placed utilization
     - 58.8%
     - 59.2%
   * - Setup at ss, func and shift (ns)
     - +0.527, +1.294
     - +0.345, +2.548 (revision B +0.279, +2.303)
   * - Hold at ff, func and shift (ns)
     - +0.095, +0.095
     - +0.107, +0.109
   * - Static drop, VDD
     - 1.13% at 218.3 mW
     - 1.16% at 222.6 mW
   * - Routing, ECO stage (s)
     - 668, 1,071
     - 1,339, 1,740
   * - ``make route-margin`` overflow (tracks)
     - 198
     - 316
   * - Revision B gates, change a and b
     - 3, 29
     - 3, 30

Setup and hold at ss and ff on paths through the SRAMs rest on their typical
view. ``make sram-margin`` found those paths at +0.577 ns (from the macros)
and +0.571 ns (into them) with the macros' delays at 2.2 times typical, and
+0.211 and +0.488 ns at 3.0 times.

Not met or not checked:

- The cycle limit, as before (``signoff/pending``).
- ``.ci/run`` on a clean clone of commit 91efb28 passed in 66 minutes
  (3,983 s; routing 1,170 s, the ECO stage 1,658 s), over the aim of 30.
- ``make cycles`` was not run again; the engines are those of release 2.0.
- The engine-cycle probe is not in the tree; its listing is above.
- The layout's routing margin fell (316 tracks over with 0.05 held back).
