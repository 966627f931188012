Clock tree and routing runs
===========================

These runs took zrop from the placed database through the clock tree,
routing, fill and GDS (``make cts route final gds routed-picture``), and
checked each layout with ``signoff run signoff/zrop.toml --only
slack,electrical,clocks`` before the whole sign-off run of ``signoff-1``.
The layout that was signed off was built in a clean clone of commit
``e7a4336`` with every stage rebuilt on 8 threads.

Flow
----

The tree is built from the clock port with clock wires estimated on M5. The
register files are sinks of the same tree as the flops, and their clock
pins arrive with them (220 to 235 ps at SS against 216 to 234 ps at the
flops), so they need no tree of their own. After the tree the constraints
are read again, so that the port budgets count from its mean arrival, and
setup and hold are repaired at SS and FF. The scan modes are timed at FF
beside the functional mode from the tree on. Routing repairs setup and hold
on the global routes, routes in detail, and repairs hold once more on the
extracted wires. Fill goes in after routing. KLayout merges the kit's cell
layouts into the routed DEF and leaves the register files empty.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis, floorplan, grid, placement
     - 56 s, 6 s, 4 s, 16 s
     - 48,612 cells, +66.2 ps at 909 ps with ideal clocks
   * - clock tree and repair
     - 74 s
     - 305 buffers, 7 levels, 231 to 240 ps, 8.8 ps of skew; 1,535 hold buffers
   * - routing and repair
     - 86 s
     - no overflow, 29.4% of the tracks used (M6 46%); 1,334 more hold buffers
   * - fill and extraction
     - 37 s
     - +41.4 ps at 909 ps and +1.4 ps at 869 ps in the flow's own timing
   * - GDS and picture
     - 77 s, 12 s
     - 88 MB
   * - whole sign-off run
     - 26 min 44 s
     - ``signoff-1``

Register-file pins
------------------

The first detailed route did not converge. After 18 iterations it still
held about 2,200 markers, 2,016 of them M4 spacing to a fixed shape at the
register files' pins. It was stopped there.

.. code-block:: text

   violation type: Fixed Spacing
           srcs: net:_08901_ net:
           bbox = (7.0090, 2.2080) - (7.0680, 2.2320) on Layer M4

Each pin is a 24 nm square on M4 at the macro's west edge, and the macro's
M4 obstruction starts 76 nm east of it. A via from M5 onto the pin puts M4
within the 72 nm wide-metal spacing of that obstruction, and M5 tracks over
the pin column made the router try exactly that. The route now keeps M5 off
each pin column, so every pin is reached along its own M4 track from the
channel. The keep-out first ended at the edge of the topmost pin, the
read clock, which left 16 markers there on eight data macros, where a via
just past the keep-out still came too close. With 0.1 um added at both
ends, the route is clean after 6 iterations, and again after the routed
hold repair.

Hold in the scan modes
----------------------

The first sign-off timing check of a routed layout failed hold in the shift
and capture modes at FF by 2.2 ps, on AXI inputs:

.. code-block:: text

   fail hold/shift/FF: -0.002248 ns (at least 0), axi_wdata[6] to u_axi.wdata_q[6]$_DFFE_PP_/D

In the test modes the AXI ports are timed against the mean arrival of
``clk``, while their registers sit behind the divider's clock gate and see
the clock about 26 ps later. The flow had repaired hold in the functional
mode alone, where these ports count from ``axi_clk``. The flow now times
the shift and capture modes at FF as well. That left +1.0 ps, because the
global-route estimates read these input paths several ps slower than
extraction, so hold is now repaired again on the extracted wires with a
margin of 10 ps.

.. list-table::
   :header-rows: 1

   * - run
     - setup, func SS
     - hold, worst mode at FF
     - router markers
   * - ``route-1``
     - not reached
     - not reached
     - about 2,200, stopped
   * - ``route-2``
     - not reached
     - not reached
     - 16
   * - ``timing-try-1``
     - +46.0 ps
     - -2.2 ps (shift, capture)
     - 0
   * - ``timing-try-2``
     - +51.6 ps
     - +1.0 ps (shift, capture)
     - 0
   * - ``signoff-1``
     - +51.5 ps
     - +13.0 ps (every mode)
     - 0

IR drop
-------

The whole run failed the static IR drop at 22.4% on VDD and 22.7% on VSS,
at the tag register file of bank 2. Two runs of the power and IR checks
alone, on the same layout, separate the causes:

.. list-table::
   :header-rows: 1

   * - run
     - feed
     - register-file power
     - total power
     - worst drop, VDD / VSS
   * - ``signoff-1``
     - bumps, 43.2 um apart on each rail
     - Liberty and the specification's share
     - 212.3 mW
     - 22.4% / 22.7%
   * - ``ir-pins``
     - every M9 pin along its length
     - Liberty and the specification's share
     - 212.3 mW
     - 12.5% / 12.7%
   * - ``ir-macro-power``
     - bumps, 43.2 um apart on each rail
     - the specification's share alone
     - 82.0 mW
     - 7.4% / 7.2%

In ``ir-pins`` the band between the macro rows stays within 2.1%, and the
rows themselves drop 4 to 9%. The register files reach the M8 and M9 mesh
only through the M6 straps of the macro grid, so their current crosses thin
M6 to the channels before it meets a via stack. In ``ir-macro-power`` the
register files' internal power was left out of a run-time copy of their
Liberty, so that each counts at 3 mW or 1 mW as the requirements say.
Even so the drop is more than twice the 3% budget, so the grid over the
macro rows needs more vias and straps whatever the power accounting.

Not checked
-----------

The 869 ps revision was not timed by the sign-off command. The bump pitch
is an assumption of this run, not a figure of the chip. Current density is
not judged.
