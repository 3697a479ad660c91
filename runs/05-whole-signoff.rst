Run 05: first whole sign-off run
================================

The whole sign-off command ran once on the routed layout of commit 441a988
(RTL frozen at eec89be, 8 threads, 57 minutes). It ended SIGNOFF FAIL. The
design is one flat level, so the sign-off timing is the flat timing of the
whole block.

::

  PASS lock design size bench grid coverage antenna placement macros equiv
       parasitics corners gatesim exceptions constrained sdc routing rtl
       power ir lvs goals
  FAIL structure    unread_input: apb_paddr[0], apb_paddr[1]
  FAIL crossings    205 crossings with no [[crossing]] entry
  FAIL electrical   slew/func/ss_100C_1v60: 76 pins over; worst remap52119/B 2.759 ns (at most 1)
                    capacitance/func/ss_100C_1v60: 3 pins over; worst load_slew2531/X 351.1 fF (at most 198.7)
                    port_buffers: 70 ports meet logic with no buffer or pad between
  FAIL slack        setup/func/ss_100C_1v60: -0.092321 ns, tag2_target[43] to win_next[78]; 4 of 33171 endpoints
  FAIL clocks       slew/func/tt_025C_1v80: 599.99 ps (at most 150); 31 of 13184 pins over
  FAIL drc          rule/npc.2: 31 markers
  OPEN mutants      22 of 30 caught (then listed)
  ERROR record      runs/signoff.csv has no row for wse_top
  figures: bench_tile_cycles_max=4288 synth_cells=90176 cell_area_um2=1.1123e+06
           power_mw=221.39 setup_slack_ns=-0.092321 hold_slack_ns=0.10217

What followed each failure:

- structure: the two unread address bits are ignored by the interface's
  definition and are now allowed with that reason.
- crossings: the configuration now lists each crossing with its scheme.
  The rerun (``--only crossings,structure``) passed structure and every
  crossing but one: the register file loads the held APB access from the
  pclk hold flops in every cycle, without an enable from the request
  synchronizer. Loading it on the synchronized request's rise fixed that,
  but the changed netlist no longer routed (overflow of 3 to 4 gcells
  between engines 1 and 2, where this die has one gcell of margin), so the
  change was taken back and the finding stays open.
- electrical and slack: an ECO stage on the routed database (repair after
  extraction, port buffers at placement, repair after the tree) cleared 74
  of the 76 slew pins, 2 of the 3 capacitance pins and every port buffer,
  but setup fell to -0.459 ns, since the repair buffered long nets from
  registers that placement had put below the south macro row, 460 um from
  their logic; and the new placement did not route at HEAD. Both commits
  were taken back. The cause to fix is where those registers are placed.
- mutants: new bench cases (a rough case of 96 tiles, a reset with the
  input backed up, a serpentine with walls at random levels on every
  engine) brought the score to 26 of 30 and 17 of 20 in control logic.
- ir: with feed points at both ends of every met5 strap, the drop is 2.09%
  (37.6 mV) at 221 mW (``--only power,ir``).
- drc: the npc.2 markers sit where and2_0 cells abut decap and fill cells.
  Not fixed in this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - After the listed fixes
   * - Setup, ss
     - -0.092 ns
     - -0.459 ns with the ECO stage (taken back)
   * - Slew pins over 1.0 ns, ss
     - 76
     - 2 with the ECO stage (taken back)
   * - Mutants caught, all / control
     - 22 of 30 / met
     - 26 of 30 / 17 of 20
   * - IR drop
     - 2.09% fed over whole straps
     - 2.09% fed at strap ends

Not run again: drc and lvs on a later layout, and the whole run after the
fixes above.
