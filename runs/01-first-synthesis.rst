Run 01: first synthesis and the engine count
============================================

The first synthesis of the full RTL, with five engines, at commit ee496b3
(slow corner Liberty, technology LEF, registers kept, same polarity).

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - All cells, with the 15 SRAMs
     - 122,574
     - 4,918,843
   * - Standard cells alone
     -
     - 1,119,895
   * - Flip-flops
     - 17,834
     - 446,441
   * - Buffers, inverters
     - 1,071, 14,016
     -

A second run that kept the hierarchy gave about 22,580 cells an engine
(flood unit 11,992, engine control 5,299, write buffers 4,148, input FIFO
580, load and unload 324) and about 6,700 outside the engines (collector
2,937, dispatcher 1,714, registers 940, corridors 794).

The plan sets ``NUM_ENGINES`` within 3 to 5 to come nearest 80,000 cells,
and keeps five unless the count is far off. Five engines came to 122,574
cells, 53% over. Four would give about 100,000 and three about 77,400, so
``NUM_ENGINES`` was set to 3 (commit 6d427a3). With it the block holds nine
SRAMs (six 512x32 banks and three 256x32 tables) instead of fifteen. The
sign-off run of a flat sky130 block took 30 GB at 80,000 cells and all of
the machine's 48 GB at 160,000, which is a second reason not to keep five.

The synthesis estimate missed the 10 ns clock by 3.65 ns, on engine paths
from the flooding unit's slot state into the write buffers (about 60 logic
levels). Those paths are RTL work, recorded with the placement runs.
