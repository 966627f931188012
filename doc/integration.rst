zrop integration notes
======================

zrop is delivered as a hard block with its GDS, LEF, Liberty, netlist, SPEF
and SDC. This page lists what the chip around it must provide. The ports
and their behaviour are given in the interface specification.

Clocks
------

``clk`` is the only clock input. You drive ``axi_clk_phase`` from the chip's
clock generator so that it is high at every second rising edge of ``clk``,
one edge before each rising edge of the chip's core/2 clock. zrop's own
``axi_clk`` then rises together with that clock, and the AXI4-Lite port can
be timed against the chip's core/2 clock. If ``axi_clk_phase`` stays low,
``axi_clk`` keeps alternating on its own, with an arbitrary phase.

In the scan modes (``test_mode`` high) every register runs on ``clk``. The
block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, shifted while
``scan_en`` is high. The chains are stitched through the QN outputs of the
scan cells, so a chain can invert; the chain lengths and inversions are
reported by the flow.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low and may change at any time.
Inside, each is synchronized to its domain's clock on assertion and
release, so zrop's outputs change only on clock edges, also when a reset
begins. Hold a reset low for at least four ``clk`` periods. You can assert
either alone. A core reset alone drops the tile cache's contents without
writing them back, so software must flush first if the contents matter.

After a core reset, zrop runs a reset handshake with the shader side and
with the L2 slice (interface specification, Reset handshakes), because
they are not reset with it. The shader side answers once it owes no
completion of an earlier tag, and the L2 once it has dropped any partial
eviction and delivered what it owed. A neighbour that is reset together
with zrop owes nothing and can answer at once.

Neighbouring units
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - what it must do
   * - Raster engine
     - Send allocation pairs whose two quads lie in horizontally
       neighbouring 4 by 4 lines to reach two quads a cycle, and pass each
       returned tag to the shader.
   * - Shader
     - Complete each tag exactly once, on the lane given by its bit 0, and
       answer the completion port's reset handshake.
   * - Color stage
     - Treat ``color_ready`` as an early stop: accept retire notices and
       results without back-pressure, and keep room for 14 notices and 18
       results beyond the cycle in which it lowers ``color_ready``.
   * - L2 slice
     - Answer each fill request with three beats and each eviction with one
       acknowledge after its third beat, and answer the L2 port's reset
       handshake.

Physical
--------

The block uses M1 to M7 for signals. Every third M7 track is blocked over
the whole block, so the chip's L2 crossbar can route over it on those
tracks. The supplies are brought in on an M9 mesh with M8 below it. Pins
sit on their edges by interface: raster and completion west, color east,
L2 north, AXI, clock, resets and test south.
