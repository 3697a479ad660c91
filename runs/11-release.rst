Run 11: release 1.0, both revisions
===================================

This run is ``make signoff SIGNOFF_ARGS=--record`` at commit ed24c69, in a
checkout whose ``build/`` held only the stage outputs of the same commit's
flow. It builds revision A, runs our own checks and the whole sign-off of
``signoff/wse_top.toml``, then builds revision B on the routed revision A
database and runs its checks and the whole sign-off of
``signoff/wse_top_revb.toml``. The RTL, constraints and flow are those of
run 06, so the revision A layout is the same, bit for bit.

Since run 06 the bench gained the searched slow tiles of run 07 and the
``dense_markers`` case, revision B's ECO stage gained its spare search and
its own slew and load check (run 10), and the hand-off took its SPEF from
OpenRCX.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Passed
     - Open or failed
   * - ``wse_top``
     - SIGNOFF OPEN
     - 28 checks
     - goals: ``die_area_um2``, ``bench_directed_cycles_max``
   * - ``wse_top_revb``
     - SIGNOFF OPEN
     - 28 checks
     - electrical (slew and load of change (b)), goals: ``die_area_um2``, ``bench_directed_cycles_max``

The last lines of each run::

    SIGNOFF OPEN wse_top (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN wse_top_revb (not signed off): 28 passed; open: electrical, goals; not applicable: rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup at ss, func
     - +0.050 ns
     - +0.050 ns
   * - Hold at ff, func
     - +0.100 ns
     - +0.100 ns
   * - IR drop, VDD and VSS
     - 2.04% and 1.68%
     - 2.03% and 1.68%
   * - Clock-pin slew at typical
     - 132 ps
     - 132 ps
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 19 of 20
   * - Lines and branches covered
     - 99.6%, 99.1%
     - 99.6%, 99.1%
   * - Directed and workload cycles, worst tile
     - 5,278 and 4,288
     - 5,278 and 4,288
   * - Power
     - 220.8 mW
     - 220.8 mW
   * - DRC and LVS
     - clean
     - clean

Our own checks in the same run: clock skew 0.579 ns at ss and 0.258 ns at
ff, spare cells 1.68% with every logic cell within 113.4 um of a group,
clock-tree slew at most 0.445 ns, the four-state reset check, the scan shift
simulation through all eight chains and equivalence all pass, each fault
run fails as it must. For revision B: change (a) 3 tie cells and 9 pins,
change (b) 29 gates, 58 nets routed again, no cell added, moved or
changed, the XOR of the 60 base-layer purposes empty (the fault run with
one spare moved fails on 12), equivalence with the revision B RTL in 72 s,
and 32 spare cells used in the spare map.

Revision B's slew and load
--------------------------

The earlier sign-off run of revision B, at commit c4c5830 with the first
patch, failed on slew and load at the patch nets (up to 4.26 ns of slew at
ss on the read-back mux input) and on the mutant check (25 of 30). The
mutant is now caught by ``dense_markers`` (run 07). The spare search of run
10 cut the slew to 2.79 ns on 10 pins at ss, 2 at tt and none at ff, which
is still a miss. The cause is the spare plan of revision A: the groups
within reach of the register file hold one mux2 each, and change (b) needs
five. It is listed in ``signoff/pending``.

Release bars
------------

``signoff run --release`` ran once on each configuration at commit
434da29, with its own output folder:

::

    SIGNOFF FAIL wse_top (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL wse_top_revb (not signed off): 29 passed; failed: electrical, goals; not applicable: rebuilt, levels, faults

Both fail only on items that ``signoff/pending`` lists, since the release bars allow no open item. The record check, not applicable in the recording run, passes in both.

Not run
-------

- No bound on the cycles of any legal tile was derived (the specification's
  cycle budget gives per-event costs only).
- The die at 3,351 um, the smaller flooding unit and the spare cells at 2%
  stay open (runs 08 and 10).
