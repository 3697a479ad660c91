Revision B
==========

Revision B is revision A with two changes made in metal only, on the spare
cells of the routed revision A layout. A contested pixel takes the label of
its first labelled neighbor in scan order instead of 0, and ``STATUS.NO_MARKER``
with its enable ``IRQ_ENABLE[1]`` reports a tile that arrived without a marker.
The rule is given in the Lesath-WSE specification (section Revision B) and the
register bits in the Lesath-WSE interface (section Revision B).

The revision A sources stay frozen, so that ``make`` still rebuilds revision A.
Revision B is kept as unified diffs against them, and ``make revb-rtl``
applies them to fresh copies under ``build/revb/``.

Patches
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Patch
     - Change
   * - ``flood_first_label.patch``
     - ``event_label[1] = contested ? 8'd0 : first_label`` in
       ``wse_engine_flood`` becomes ``first_label``, in every engine.
       A contested pixel already pushes its neighbors in revision A.
   * - ``registers_no_marker.patch``
     - ``status_no_marker`` and ``irq_enable_no_marker`` in
       ``wse_registers``, read back as bit 1 of ``STATUS`` and
       ``IRQ_ENABLE``, and ORed into ``irq_request``
   * - ``bench.patch``
     - The testbench reads ``build/revb/cases``, accepts bit 1 of
       ``IRQ_ENABLE``, and gains the cases below

The two new flops must go onto spare ``sky130_fd_sc_hd__sdfxtp_1`` cells,
which have no reset pin, so the RTL gives them a synchronous reset from the
register file's synchronized ``rst_n``. A set of ``STATUS.NO_MARKER`` in the
cycle of a clearing write wins, as for ``FRAMING``.

Each patch touches a few lines that the engine work is not expected to move
(the label select and the register file). ``make revb-rtl`` applies them
with no fuzz and stops with the name of a patch that no longer fits. We then
edit the copy in ``build/revb`` and write the patch again from the project
root, for example::

    diff -u --label a/rtl/wse_registers.sv --label b/rtl/wse_registers.sv \
        rtl/wse_registers.sv build/revb/rtl/wse_registers.sv > eco/registers_no_marker.patch

Note that a pop rule in which a line pixel pushes nothing in revision A
(gated by ``contested``) will need a second hunk in
``flood_first_label.patch``, because a contested pixel must still push in
revision B.

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Result
   * - ``revb-rtl``
     - ``build/revb/rtl``, ``build/revb/tb`` and ``build/revb/design.json``
       (the design description with those paths), and the cases in
       ``build/revb/cases``
   * - ``revb-sim``
     - Every run of the bench on revision B, as ``make sim`` does for
       revision A, with the ``FIGURE`` lines of each run.
       ``REVB_SIM_JOBS`` sets the compile jobs (default ``THREADS``)
   * - ``revb-synth``
     - ``build/revb/synth/wse_top.v`` with the script, constraints and
       ``THREADS`` of ``make synth``. This is ``files.synth`` of revision B
   * - ``revb-equiv``
     - Equivalence of ``REVB_EQUIV_NETLIST`` (default
       ``build/revb/eco/wse_top.v``, written by the ECO stage) with the
       revision B RTL, run as ``make equiv`` runs it for revision A.
       ``REVB_EQUIV_RTL`` names another file list. The commands are in
       ``tools/``

The sign-off configuration of revision B is ``signoff/wse_top_revb.toml``. It
reads ``build/revb/design.json``, so ``make revb-rtl`` must run first, and its
``[frozen]`` table compares the ECO layout with the routed revision A DEF.

Cases
-----

``eco/revb_cases.py`` writes every case of ``model/gen_cases.py`` with the
model's revision ``b``, together with ``revb_first_label``. The committed
revision A cases stay as they are. ``revb_first_label`` has two tiles.

- In the first, each centre pixel sits at gray 10 in walls at 255, with
  markers at gray 0 on chosen neighbor positions. The centre pops after every
  marker and before any wall, so it sees exactly the markers. The first
  labelled neighbor is placed in turn at NW, N, NE, W, E, SW and S, with a
  second label further on, and four more centres sit on the tile edges.
  About half of the groups have the larger label first, so that neither label
  value wins by itself. SE can be first only when it is the only labelled
  neighbor, and that group is not contested.
- The second holds two basins behind one-pixel contested entrances, one with
  the larger label first and one with the smaller. In revision B the whole
  basin takes the entrance's first label, where revision A splits it along a
  line.

The generator checks each centre and basin against the planned label under
both revisions before it writes any file.

Bench additions
---------------

The new checks sit in existing runs, so the bench keeps its twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Added
   * - ``+test=review``
     - ``revb_first_label``
   * - ``+test=framing``
     - ``STATUS`` and ``irq`` with bit 1, the two enables kept apart, a whole
       tile without a marker and a marked one, then the clear against a new
       tile and each reset alone
   * - ``+test=registers``
     - The write-one-to-clear checks on bit 1, and ``IRQ_ENABLE`` read and
       written with two bits

A clear and a new tile are made to meet by a sweep. Both clocks are fixed
within a run, so the crossing latency is too, and a one-beat tile without a
marker sent 0 to 23 ``clk`` cycles after an APB write starts puts its event at
a fixed cycle against the write. Each delay is run twice, once writing 0 to
``NO_MARKER_TILES`` and once clearing ``STATUS.NO_MARKER``. The counter keeps
an event of the write's own cycle or later, and the bit must then stay set
too, so the two results must agree at every delay and change exactly once
across the sweep. With a clear that wins, the bit fails at the delay of the
collision.

The reset checks set the bit and its enable, assert ``presetn`` alone for
200 ns (both kept, ``irq`` back within ten ``pclk`` cycles), and then
``rst_n`` alone for 200 ns (both 0, ``irq`` low).

We tried three faults on copies of the revision B RTL. Each was caught:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - First failure
   * - Clear wins over a set in the same cycle
     - ``tile 4 cycles into a clear: STATUS.NO_MARKER 0, but the counter kept 1``
   * - No reset on the two new flops
     - ``irq high after rst_n with STATUS.NO_MARKER set before``
   * - Revision A label select
     - ``r1_neighbors tile 0, output beat 0``, and every framing tile

Results
-------

Both revisions were run on the same revision A sources (commit ``f60cf81``),
with the sign-off command's design and bench checks (``signoff run CONFIG
--only lock,design,bench -j 2``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision A
     - Revision B
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Simulation time of all runs
     - 20.4 s
     - 19.8 s
   * - ``tile_cycles_max`` (workload)
     - 4,288
     - 4,288
   * - ``directed_cycles_max``
     - 4,579
     - 4,579
   * - ``CYCLES_MAX`` of the rough tiles
     - 4,288
     - 4,269

The directed tiles take the same cycles in both revisions, tile by tile. All
stay within 4,600.

Synthesis of the whole block and of the two changed modules alone (the latter
for area, with no clock) gives these sizes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Design
     - Revision A
     - Revision B
   * - ``wse_top`` cells, registers
     - 88,977, 12,874
     - 89,143, 12,873
   * - ``wse_registers`` cells, registers
     - 941, 242
     - 948, 244
   * - ``wse_engine_flood`` cells, registers
     - 22,754, 2,185
     - 22,731, 2,184

The register file grows by seven cells, the two flops and five gates net,
and each flooding unit loses 23 cells, the
``contested`` register among them, since nothing reads it any more. The 166
cells that the whole block gains are restructuring elsewhere, not logic of
the change. In metal, change (a) needs no spare gate if the loads of each
``contested`` register move to a tie-low net, and change (b) needs the two
spare flops and about five spare gates.

Equivalence was first proved on the routed revision A netlist, because the
ECO stage has not yet written a revision B one. The runs are listed in
``tools/``. Against the revision A RTL the netlist is equivalent (136 s on
2 threads), and against the revision B RTL it differs at ``apb_prdata[1]``,
as it must (511 s).

Open items
----------

- The revision B netlist and layout (``build/revb/eco/``) come from the ECO
  stage, which does not exist yet, so ``revb-equiv`` on them and every
  layout check of ``signoff/wse_top_revb.toml`` are still to run.
- The ``[frozen]`` layers (``met5`` and ``via4``) are to be confirmed
  against what the ECO stage rewires.
- The revision B hints did not help the proof of the revision A netlist.
  Whether they help on the ECO netlist is not known.
