zrop integration notes
======================

zrop is delivered as a hard block with its GDS, LEF, Liberty, netlist, SPEF
and SDC, in two revisions: the layout signed off at 909 ps (1.10 GHz) and
the layout of the timing ECO for 869 ps (1.15 GHz), which the second
stepping uses. Both have the same outline, pins, logic and clock tree.
This page lists what the chip around it must provide. The ports and their
behaviour are given in the interface specification.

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
begins. A reset input must be sampled low on at least four rising edges of
``clk``, so hold it low for at least five ``clk`` periods. You can assert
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
     - Give each allocated quad's 4 by 4 line on ``alloc_line`` with its
       request, send allocation pairs whose two quads lie in horizontally
       neighbouring lines to reach two quads a cycle, and pass each
       returned tag to the shader. Allocation may stall while line claims
       wait (``alloc_ready`` low).
   * - Shader
     - Complete each tag exactly once, on the lane given by its bit 0, with
       a position inside the line given at its allocation (zrop does not
       check it, and a completion outside that line leaves the tile cache
       undefined), and answer the completion port's reset handshake.
   * - Color stage
     - Treat ``color_ready`` as an early stop: accept retire notices and
       results without back-pressure, and keep room for 14 notices and 18
       results beyond the cycle in which it lowers ``color_ready``.
   * - L2 slice
     - Take up to 32 fill requests outstanding and answer them in request
       order with three beats each, which zrop may slow with
       ``l2_fill_ready``. Take eviction beats whatever the fills do, answer
       each eviction with one acknowledge after its third beat, in eviction
       order, and never hold an acknowledge behind a fill beat. Answer the
       L2 port's reset handshake.

Physical
--------

The die is 228.96 by 144.72 um (33,135 um2), and its core, 2.16 um inside
each edge, is 224.64 by 140.4 um. Both revisions of releases 1.2 and
1.2.1 have this outline. Release 1.1's die was 239.328 by 151.2 um, with its pins and bumps
placed by the same rules. The
block uses M1 to M7 for signals. Every third M7 track is blocked over the
whole block, so the chip's L2 crossbar can route over it on those tracks.
The supplies are brought in on an M9 mesh with M8 below it. Pins sit on
their edges by interface: raster and completion west, color east, L2
north, AXI, clock, resets and test south. The spans below are the pin
centres in the block's coordinates, from the die's lower left corner
(``y`` on the west and east edges, ``x`` on the north and south edges).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - span (um)
     - layers
   * - west
     - ``cmpl_`` lane 1 (the second half of each bus)
     - 7.9 to 61.8
     - M4, M6
   * - west
     - ``cmpl_reset_req``, ``cmpl_reset_ack``, ``alloc_``
     - 62.2 to 82.6
     - M4, M6
   * - west
     - ``cmpl_`` lane 0
     - 82.9 to 136.8
     - M4, M6
   * - east
     - ``color_`` lane 1
     - 8.0 to 72.0
     - M4, M6
   * - east
     - ``color_ready``
     - 72.4
     - M4
   * - east
     - ``color_`` lane 0
     - 72.7 to 136.8
     - M4, M6
   * - north
     - ``l2_req_``, ``l2_ack_``, ``l2_reset_``
     - 58.4 to 63.8
     - M5, M7
   * - north
     - ``l2_evict_``
     - 64.0 to 119.3
     - M5, M7
   * - north
     - ``l2_fill_``
     - 119.5 to 170.6
     - M5, M7
   * - south
     - ``rst_n``, ``axi_clk_phase``, ``clk``, ``test_mode``,
       ``scan_en``, ``axi_rst_n``
     - 110.7 to 118.2
     - M5, M7
   * - south
     - ``axi_``
     - 128.3 to 195.0
     - M5, M7
   * - south
     - ``scan_in[i]`` and ``scan_out[i]``, chain ``i`` in the ``i``-th
       sixteenth of the edge
     - 10.0 to 219.0
     - M5, M7

The abstract (``zrop.lef``) gives every pin's exact shape.

Port budgets
------------

Every input and output is registered at its pin, and the block's port
delays are shares of the clock period, counted from the mean clock arrival
at the block's registers. The chip must deliver inputs and take outputs
within the outside share. The AXI4-Lite budget is a share of ``axi_clk``,
whose period is twice that of ``clk``.

.. list-table::
   :header-rows: 1

   * - ports
     - outside share
     - outside at 909 ps
     - inside at 909 ps
     - outside at 869 ps
     - inside at 869 ps
   * - ``alloc_``, ``cmpl_`` (west)
     - 40%
     - 364 ps
     - 545 ps
     - 348 ps
     - 521 ps
   * - ``color_`` (east)
     - 35%
     - 318 ps
     - 591 ps
     - 304 ps
     - 565 ps
   * - ``l2_`` (north)
     - 55%
     - 500 ps
     - 409 ps
     - 478 ps
     - 391 ps
   * - ``axi_`` (south)
     - 50% of ``axi_clk``
     - 909 ps
     - 909 ps
     - 869 ps
     - 869 ps
   * - ``axi_clk_phase``, ``test_mode``, ``scan_en``, scan ports
     - 50%
     - 455 ps
     - 455 ps
     - 435 ps
     - 435 ps

The resets ``rst_n`` and ``axi_rst_n`` have no budget of this kind. Each
must reach its synchronizer within half a ``clk`` period, and has no hold
requirement.

Views
-----

``make views`` writes the views of both revisions into
``build/views/zrop_909`` and ``build/views/zrop_869``. Take those of the
revision that your chip's clock runs at.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how to use it
   * - Layout
     - ``zrop.gds``
     - Merge it into the chip's GDS. The register files
       (``fakeregfile_128x64``, ``fakeregfile_32x46``) are empty cells of
       those names, which the memory's own layout fills.
   * - Abstract
     - ``zrop.lef``
     - Place the block and route the chip over it. M1 to M9 are blocked
       over the whole die, except every third M7 track, which stays open
       for the L2 crossbar. Connect the supplies to the M9 pins ``VDD``
       and ``VSS``.
   * - Timing
     - ``zrop_func_SS.lib``, ``zrop_func_FF.lib``
     - Time the chip's paths to and from the block in functional mode,
       the slow model for setup and the fast one for hold. The models
       include the block's clock insertion delay. They were written from
       the block's constraints without the driving cells, so no delay of
       an assumed driver is built into their arcs, and each corner in a
       session of its own, so the fast model carries the fast corner's
       delays: ``clk`` to ``l2_req_valid`` at the smallest input slew
       and load rises after 157.5 ps in the FF model and 273.7 ps in the
       SS one (909 ps, ``views-1.2c``).
   * - Netlist
     - ``zrop.v``
     - Run gate-level simulation and equivalence checks of the chip. The
       register files are instances of their macros.
   * - Parasitics
     - ``zrop_SS.spef``, ``zrop_FF.spef``
     - Time the chip flat with the block's netlist, one file a corner.
       ASAP7 has one set of extraction rules, so the two files agree to
       within rounding.
   * - Constraints
     - ``zrop_func.sdc``, ``zrop_shift.sdc``, ``zrop_capture.sdc``
     - Time the block flat in each mode. They are the block's own
       constraints as read on its layout, with the clock period of the
       revision and the port budgets' reference pins resolved.

Supply bumps
------------

The static IR-drop figures assume the chip's bumps over the block at a
43.2 um pitch on each rail, VDD and VSS in a checkerboard whose six rows are
centred on the die's height, each a 16 um pad on the Pad layer, centred at
each pair of the x and y given for its net in the block's coordinates. Each
row of register files has one rail's row over it and the other's about
20 um off. Each pad must join, through an array of V9 cuts, every M9 strap
of its own net whose centre line lies under it: five straps under each pad
(three under the VSS pads at x = 6.16 and four under those at x = 222.16,
where the die ends). Straps of the other net that pass under a pad must
not be joined to it. The M9 straps are 2.0 um wide, 3.6 um apart, in
groups of twelve that repeat with the bumps, so a pad lands on five straps
of its net wherever the bump pitch is kept.

.. list-table::
   :header-rows: 1

   * - net
     - x (um)
     - y (um)
   * - VDD
     - 31.36, 74.56, 117.76, 160.96, 204.16
     - 18.36, 61.56, 104.76
   * - VSS
     - 6.16, 49.36, 92.56, 135.76, 178.96, 222.16
     - 39.96, 83.16, 126.36

On these bumps the worst static drop of release 1.2.1 is 2.62% on VDD and
2.65% on VSS at 909 ps, and 2.72% and 2.74% at 869 ps, against a budget of
3% (``signoff-12``). Release 1.1's taller die held seven
rows, with a row of each rail over each row of register files, and
dropped 2.00% and 1.49% at 909 ps. Bumps that lie farther apart, rows
placed otherwise, or pads that join fewer straps leave less margin.

Power
-----

Since release 1.2, zrop clocks every register group that loads on one
enable through a clock gate of its own. The gating shows nowhere at the ports: every port
keeps its cycle behaviour and its budget, every output still changes only
after a rising edge of ``clk``, no clock leaves the block, and the gated
port registers (``color_*``, ``alloc_tag``, ``axi_rdata``, ``axi_rresp``)
stay within 14 ps of the mean clock arrival, like the rest. In shift the
gates are transparent, so the scan chains are as before. The register
files' clocks are not gated.

At TT the block draws, with the register files as the sign-off command
counts them (their Liberty power and 3 mW for each 128x64 file and 1 mW
for each 32x46 file):

.. list-table::
   :header-rows: 1

   * - workload
     - 909 ps, total
     - 909 ps, logic
     - 869 ps, total
     - 869 ps, logic
   * - sustained (8 samples a cycle)
     - 217.6 mW
     - 25.1 mW
     - 224.9 mW
     - 26.3 mW
   * - overdraw
     - 211.4 mW
     - 19.4 mW
     - 218.3 mW
     - 20.3 mW
   * - idle, clocks running
     - 197.5 mW
     - 6.4 mW
     - 203.8 mW
     - 6.7 mW

Logic is the block less its register files. Release 1.1 drew 39.8 mW of
logic at 909 ps on the sustained workload and 29.3 mW at idle. The
figures are from ``layout-1.2c`` of release 1.2.1, whose databases
``signoff-12`` rebuilt unchanged (power record). The hand-off views of both
revisions were written with ``make views`` from those databases
(``views-1.2c``).

Estimated figures
-----------------

The register files have a typical timing and power view only, so these
figures are estimates:

- The timing at SS and FF of every path into and out of a register file,
  which is derated by 10% instead of 5%. This covers the macro read paths inside
  the block and the arcs of the Liberty models that run through them.
- The power of the block at TT (Power, above), most of it in the register
  files as the sign-off command counts them, and the static IR drop
  computed from it.
