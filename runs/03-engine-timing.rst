Run 03: engine timing at placement
==================================

The first placement of the three-engine design missed the 10 ns clock at
the slow corner by 3.65 ns (ideal clocks, 5% derates, 0.3 ns uncertainty,
scan flops in, no timing repair). Every failing path was inside the
engines' flooding unit or on its way to an SRAM select, for example::

  u_engine0.u_fifo.read_pointer[3] -> (40 cells) -> u_engine0.u_table.u_macro/csb1   -3.646 ns
  reset recovery, u_core_reset_sync.reset_stage2 -> 25 buffers -> u_engine2.u_flood   -0.822 ns
  pclk to clk bound, u_apb_bridge.hold_address -> u_registers.tiles_in[31]            -0.232 ns

The RTL was changed in fourteen commits, each judged by the paths it
targeted, with all ten bench runs passing after each and the cycle figures
unchanged (workload 4,288, directed 4,343). The main ones: a register for
the input FIFO's head word and for the decide slot, one-hot masks for the
prefetched level and the commit's pixels, window reuse found by equality
with each slot, labelled and above-level flags kept with each window word,
the write buffer's patch matches found a cycle ahead, and a reset
synchronizer per block so that each release is local. The register file
now loads the APB access into core flops before it decodes it, which adds
one core cycle to an access.

.. list-table::
   :header-rows: 1

   * - Figure (placed, slow corner)
     - Commit 53aa495
     - Commit eec89be
   * - clk worst setup slack
     - -3.770 ns
     - -3.475 ns
   * - clk total negative slack
     - -5,632 ns
     - -4,622 ns
   * - pclk worst setup slack
     - +7.251 ns
     - +7.373 ns
   * - Reset recovery
     - +1.345 ns
     - +4.733 ns
   * - pclk to clk bound
     - -0.781 ns
     - +5.556 ns
   * - Cells
     - 89,983
     - 98,915

Both columns come from the same flow, which places by wire length (run
04). With the earlier timing-driven placement the same changes had brought
clk from -2.72 to -1.33 ns. What is left is one path family in each engine:
the decide result selects the next pop, which selects the window positions
that can be reused (``decide_copy`` to ``seq_need``, ``dec_current`` to
``win_next``). Closing it needs the next pop chosen without waiting on the
same cycle's decide, which costs a cycle on every serial pop unless it is
done speculatively. It was not attempted in this run.
