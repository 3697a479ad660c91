Lesath-WSE interface
====================

Lesath-WSE takes 32 x 32 tiles of gradient values and markers on a 64-bit
AXI4-Stream, floods each tile from its markers in one of ``NUM_ENGINES``
flooding engines, and returns one 8-bit label per pixel on a second 64-bit
AXI4-Stream, in the order the tiles came in. An APB3 port in its own clock
domain carries configuration, status and counters. This page gives what is
seen at the ports and registers. The flooding rule itself is given in the
Lesath-WSE specification, section Flooding rule.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - Input beat, four pixels
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - Input beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a tile
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - Input beat accepted when high with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - Output beat, eight labels
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - Output beat valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of a tile
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - Output beat taken when high with ``m_axis_tvalid``
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address; bits 1 and 0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Error response, valid with ``apb_pready``
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - Interrupt, active high, level, driven by a ``pclk`` register
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test: reset synchronizers are bypassed
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 during scan shift; also opens every clock gate
   * - ``scan_in``
     - in
     - 8
     - shift
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - Scan chain outputs

In functional operation ``test_mode`` and ``scan_en`` are held at 0, and
``scan_in`` is ignored. Before scan insertion ``scan_out`` is driven low.
Chain 0 is clocked by ``pclk`` and chains 1 to 7 by ``clk``.

Input stream
------------

A tile is 256 beats in raster order, with ``s_axis_tlast`` on beat 255. Each
beat holds four pixels of one row, pixel *i* (column 4k + i of beat k of the
row) in bits 16i+15 to 16i. A pixel is ``{marker[7:0], gray[7:0]}``: the gray
level is the gradient value, and a nonzero marker is the label that the
flood starts from. Marker 0 means no marker.

``s_axis_tready`` is low while ``rst_n`` is low or its synchronizer has not
released the core, while no engine is enabled at a tile start, and whenever
the dispatcher has no room. An engine takes one pixel pair a cycle, so a
tile needs at least 512 cycles and the input runs at no more than one beat
every two cycles on average: ``s_axis_tready`` is low about half the time
even with every engine free.

Framing errors
~~~~~~~~~~~~~~

The dispatcher counts beats. Every tile that it accepts gives one output
tile. Dropped beats give none, so a tile that follows a missing
``s_axis_tlast`` is lost whole.

- ``s_axis_tlast`` on beat *k* < 255 ends the tile early. The missing pixels
  are filled with gray 255 and marker 0, and one framing error is counted.
- Beat 255 without ``s_axis_tlast``: the tile ends there, the beats that
  follow are dropped up to and including the next beat with
  ``s_axis_tlast``, and one framing error is counted with the tile at beat
  255.

Each framing error increments ``FRAMING_ERRORS`` and sets ``STATUS.FRAMING``.
A tile is counted in ``TILES_IN`` when its last beat is accepted (beat 255,
or the early ``s_axis_tlast``). A tile in which no pixel carries a marker,
padding included, increments ``NO_MARKER_TILES`` at the same time. Such a
tile is still flooded and returns all labels 0. Dropped beats are not
counted. A stream that stops in the middle of a tile leaves the tile open:
nothing times out, and the tile ends when the stream resumes. A drop likewise
stays open until its ``s_axis_tlast``, while the tile before it is flooded
and sent.

Output stream
-------------

A tile leaves as 128 beats in raster order, with ``m_axis_tlast`` on beat
127. Each beat holds eight labels of one row, label *i* (column 8k + i of
beat k of the row) in bits 8i+7 to 8i. Label 0 marks a watershed line, or a
pixel that no marker reached. Tiles leave in the order they were accepted,
whichever engine flooded them. The output follows the AXI4-Stream rules:
once ``m_axis_tvalid`` is high, it and ``m_axis_tdata`` and ``m_axis_tlast``
hold until ``m_axis_tready`` is seen high. ``TILES_OUT`` counts each beat
with ``m_axis_tlast`` that is taken.

APB3
----

Every access that reaches the core takes at least four ``pclk`` cycles,
since it is passed to the core clock domain and back. There are no wait-free
registers. Writes to read-only registers are ignored and complete without
``apb_pslverr``. A read returns
the register's value at a single ``clk`` cycle. A read in the ``clk`` cycle
of an event returns the value from before it. Accesses to addresses outside
the map complete with ``apb_pslverr`` high, read data 0 and no effect.
While the core is in reset (``rst_n`` low, or until its synchronizer
releases), every access completes with ``apb_pslverr`` high, read data 0 and
no effect.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5753_0103
     - [31:16] 0x5753, [15:8] register map version 1, [7:0] ``NUM_ENGINES``
       (3 in this build)
   * - 0x004
     - ``ENGINE_ENABLE``
     - RW
     - 0x0000_0007
     - [``NUM_ENGINES``-1:0] one bit per engine, all set at reset; only
       enabled engines are given new tiles
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] ``FRAMING``; revision B adds [1] ``NO_MARKER``
   * - 0x00C
     - ``STATUS``
     - W1C
     - 0
     - [0] ``FRAMING``: a framing error was seen. Revision B adds [1]
       ``NO_MARKER``: a tile without a marker was accepted
   * - 0x010
     - ``TILES_IN``
     - RW
     - 0
     - Tiles accepted at the input
   * - 0x014
     - ``TILES_OUT``
     - RW
     - 0
     - Tiles sent at the output
   * - 0x018
     - ``FRAMING_ERRORS``
     - RW
     - 0
     - Framing errors
   * - 0x01C
     - ``NO_MARKER_TILES``
     - RW
     - 0
     - Tiles that arrived without a marker
   * - 0x020
     - ``ENGINE_BUSY``
     - RO
     - 0
     - [``NUM_ENGINES``-1:0] one bit per engine, high from the tile's first
       pixel to its last label
   * - 0x024
     - ``CYCLES_LAST``
     - RO
     - 0
     - [12:0] engine cycles of the last tile that any engine finished
   * - 0x028
     - ``CYCLES_MAX``
     - RW
     - 0
     - [12:0] largest engine cycles of any tile since reset or the last write

Bits not listed read 0 and ignore writes. In revision A this includes bit 1
of ``IRQ_ENABLE`` and of ``STATUS``, which revision B adds (see section
Revision B). ``ENGINE_ENABLE`` and ``ENGINE_BUSY`` bits from ``NUM_ENGINES``
up read 0. The counters are 32 bits and wrap.

``irq`` is high while ``STATUS & IRQ_ENABLE`` is nonzero. It is formed in
the core domain and passes a two-flop synchronizer and one ``pclk`` register,
so it follows the status by two to four ``pclk`` cycles.

Engine cycles
~~~~~~~~~~~~~

An engine counts the cycles that it spends on a tile, from the cycle it takes
the tile's first pixel pair to the cycle it sends the tile's last label word.
Cycles in which it waits on something outside are left out: a load cycle
with no pixel pair waiting, and an unload cycle in which the collector has
given it no room (also before the tile's turn at the output). The count is
held to 8191. ``CYCLES_LAST`` and ``CYCLES_MAX`` report it, and the bench
prints the maximum as ``FIGURE tile_cycles_max``. The specification limits it
to 4,600.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - APB write to a counter in the ``clk`` cycle in which it increments
     - The counter takes the written value plus the increment; no event is lost.
   * - Write of 1 to a ``STATUS`` bit in the cycle in which it is set
     - The bit stays 1.
   * - APB write to ``CYCLES_MAX`` in the cycle an engine finishes a tile
     - The register takes the larger of the written value and the tile's count.
   * - Read and write of one SRAM address on the two ports of a bank in one cycle
     - Never issued. The engine delays the read or the write; the bench asserts it.
   * - Two markers of one level loaded in one cycle
     - Both are queued with one table write, the row 2p+1 pixel ahead of the row 2p pixel.
   * - Two markers of two levels loaded in one cycle
     - The load stalls one cycle; the queue order is the same as if they had come one after the other.
   * - ``ENGINE_ENABLE`` changed while tiles are in flight
     - An engine that holds a tile finishes it, load, flood and unload. The mask is read only when a new tile starts. With every bit 0, ``s_axis_tready`` stays low at the next tile start until a bit is set. A tile starts when its first beat is accepted. Dropped beats are taken whatever the mask holds.
   * - APB access while ``rst_n`` is low or the core has not left reset
     - Completes with ``apb_pslverr`` high, read data 0, no effect.
   * - ``rst_n`` asserted while an APB access is pending in the core domain
     - The access completes with ``apb_pslverr`` high and read data 0. Whether the write took effect before the reset is free, since the reset returns every register to its reset value anyway.
   * - ``presetn`` asserted while an APB write is pending in the core domain
     - The write either completes intact in the core or has no effect. A later access cannot see its acknowledge.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Each must be held low for at least 200 ns
(10 ``pclk`` cycles, 20 ``clk`` cycles), with both clocks running, so that
the other domain sees it and every handshake between the domains returns to
idle.

- ``rst_n`` alone clears the dispatcher, engines, collector and registers.
  Tiles in flight are lost, ``s_axis_tready`` and ``m_axis_tvalid`` go low
  at once and stay low until the core has left reset. The ``pclk`` side keeps
  running: an access in progress completes with ``apb_pslverr`` and read
  data 0, unless its acknowledge was already crossing back (then it ends
  normally within three ``pclk`` cycles of ``rst_n`` falling). Accesses are
  answered with ``apb_pslverr`` until the ``pclk`` side sees the core out of
  reset, which takes up to two ``clk`` and three ``pclk`` cycles (80 ns)
  after ``rst_n`` rises.
  ``irq`` falls within four ``pclk`` cycles.
- ``presetn`` alone clears the APB bridge and ``irq``. ``apb_pready`` is low
  during the reset. The core keeps running: tiles flow, registers keep their
  values, and a pending write completes intact or not at all.
- With ``test_mode`` high, each domain's reset comes straight from its pin,
  so that a scan shift never resets a domain from its own synchronizer.

After ``presetn`` alone, or both resets together, the access in the first
``pclk`` cycle after the release is served normally. After ``rst_n`` alone,
the first access that starts 80 ns or more after the release is served
normally, and an earlier one is refused as above or served normally.

Revision B
----------

Revision B adds one status bit and its interrupt enable. Everything else in
the register map, including ``ID``, is the same in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Bit
     - Reset
     - Behavior
   * - ``STATUS[1]`` ``NO_MARKER``
     - 0
     - Set in the cycle in which ``NO_MARKER_TILES`` increments, that is when
       the last beat of a tile without a marker is accepted. Sticky, cleared
       by writing 1 to bit 1. Writing 0 leaves it unchanged.
   * - ``IRQ_ENABLE[1]`` ``NO_MARKER``
     - 0
     - Read-write. Enables ``STATUS.NO_MARKER`` onto ``irq``.

``irq`` is high while ``STATUS & IRQ_ENABLE`` is nonzero, so either bit can
raise it on its own and each is masked only by its own enable. For example,
after a tile without a marker with ``IRQ_ENABLE`` at 1, ``STATUS`` reads 2
and ``irq`` stays low. Writing 2 to ``IRQ_ENABLE`` then raises it within the
usual two to four ``pclk`` cycles, and writing 2 to ``STATUS`` drops it again.

The bit follows the ``FRAMING`` rules. A clear that reaches the register in
the same ``clk`` cycle as a new tile without a marker leaves the bit at 1,
because the set wins. A clear in the cycle before the event also leaves it at
1, and one in the cycle after leaves it at 0.

Both bits are cleared by ``rst_n`` and kept through ``presetn``. After
``presetn`` alone, ``irq`` comes back within ten ``pclk`` cycles if the bit and
its enable are still set.

Because revision B is a metal-only change, the two bits are held in spare
scan flops (``sky130_fd_sc_hd__sdfxtp_1``), which have no reset pin. They
therefore take the core reset synchronously. The synchronized ``rst_n`` of the
register file is gated into their data input, so they clear at the first
``clk`` edge after ``rst_n`` falls rather than at once. This adds one
``clk`` cycle (10 ns) to what the reset must cover, well inside the 200 ns
minimum, but it does mean that ``clk`` must run while ``rst_n`` is low, which
the minimum already asks for. Until that first edge, such as at power-up,
the two flops hold any value. Nothing can read them or see them on ``irq``
in that time, since accesses are refused during the reset and the
interrupt request flop is cleared asynchronously.

Software tells the revisions apart by writing 1 to ``IRQ_ENABLE[1]`` and
reading it back: revision A returns 0 there, revision B returns 1.
