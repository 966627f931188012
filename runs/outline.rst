Release 1.1 outline
===================

Release 1.0 kept the outline that was sized for the netlist before line
claims (core 190.08 by 118.80 um), so its line-claim netlist started at
67.5%, and it kept two fill and two eviction buffers, which missed the
streaming-miss bar. Release 1.1 takes five fill and three eviction buffers
(line-claim run record, Line buffers) and sizes the outline again for that
netlist. Every layout below was built with ``make final THREADS=8`` (or 4
where noted) from the synthesized netlist of commit ``951aef2``, and timed
by the flow's own reports at SS unless a sign-off run is named.

Outline
-------

The floorplan stage counts 75,892 cells of 11,721 um2, with the 15,491
flops that scan swaps counted as their scan twins, and 5,465 um2 of
macros. The core of 235.008 by 146.88 um (544 rows, 1.6:1) gives 49.8%,
and the utilization check reads 50.0% on the floorplan stage's layout,
which also holds the tie cells:

.. code-block:: text

   floorplan: 75892 cells of 11721 um2 with 15491 scan flops, macros 5465 um2
   floorplan: core 235.008 x 146.880 um (34518 um2), 49.8% starting utilization, die 239.328 x 151.200 um
   start       34518    11792      230     5465     50.0%     50.7%  build/zrop/floorplan/zrop.def

On the floorplan stage's layout of release 1.0 (the clean clone of
``signoff-8``) the same check fails, as it must:

.. code-block:: text

   start       22582     9846      201     5465     67.8%     68.7%  .../signoff8/clone/build/zrop/floorplan/zrop.def
   utilization: FAIL: cells and macros start at 67.8%, outside 49.0% to 51.0%

First layout
------------

The first layout (``layout-1.1a``, commit ``3e27c46``) kept the macro rows
and the pin plan of release 1.0 in the larger outline. It placed at 52.3%,
routed with no violation and reached 53.5% at the final stage. The worst
setup paths at SS were all in the claim unit, bound by logic: about 30
stages from the registered commit pointer through the claim decision into
the queue's entry registers, with under 12 ps of wire.

.. code-block:: text

   final: at 909 ps, WNS 28.2 ps, TNS 0.0 ps
   slack    logic    wire     stages span    start -> end
   28.2     738.8    7.8      31     17.4    u_claim.commit_q[1] -> u_claim.entry_slot[0][6]
   28.6     757.4    7.9      29     39.5    u_claim.commit_q[1] -> u_claim.entry_tag[0][6]
   29.4     716.6    11.3     31     54.1    u_claim.commit_q[1] -> u_claim.entry_line[2][15]
   final: at 869 ps, WNS -11.8 ps, TNS -390.1 ps

The L2 fill-valid paths that limited ``signoff-7`` are gone, because the
fill data register now loads every beat. The own checks all passed on
this layout (``make check-all``), the four streaming-miss rates included.

A sign-off run of selected groups on it (``signoff-1.1a-groups``,
``signoff run signoff/zrop.toml --only placement,macros,grid,routing,
antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions -j 6``) passed every group it finished except the
static IR drop. It was stopped after the routing group, once the cause was
known.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 910 s
   FAIL  ir           1 of 2 items passed, 931 s
           fail drop/VDD: 3.124 % (at most 3), 21.9 mV at gen_bank[0].u_bank.u_tag.u_macro (49.75, 140.784)

Diagnosis and fixes
-------------------

A review of the changed plan by a reviewer with no part in the floorplan
(design review, DR-27 to DR-36) had predicted the drop. The bump rows of
release 1.0 start at y = 20.0 (VDD) and 41.6 um (VSS), 43.2 um apart, and
continue while a whole pad lies on the die. On the 123.12 um die of
release 1.0 they were centred. On the new 151.2 um die the fourth VDD row
(149.6 um) falls off, so no VDD row lies over the north register files
(115.4 to 149.0 um), whose top is 36 um from the nearest VDD feed. The rows
of both rails are now centred on the die's height: VDD from 10.8 um and
VSS from 32.4 um, which puts a VDD and a VSS row over each macro row. No
layout input changes.

The same review measured ``l2_req_addr`` 156 um from its registers,
because the north pins came out in name order and put the requests at the
east end while their registers sit beside the claim unit. The pin plan now
orders the L2 pins along the data flow, west to east: requests,
acknowledges, the reset handshake, evictions and fills. The third change
tried was a halved middle gap in each macro row (``layout-1.1-gap25``, 4
threads), whose figures were within 1.6 ps and 1.5% of wire of the equal
split, so the equal split stays (plan, Floorplan).

A power and IR run on the layout with the reordered pins
(``ir-centred``, ``signoff run signoff/zrop.toml --only power,ir -j 4``,
with the centred bump rows) passed:

.. code-block:: text

   PASS  power        3 of 3 items passed, 549 s
   PASS  ir           2 of 2 items passed, 853 s
   figures: power_mw=232.41

.. list-table::
   :header-rows: 1

   * - run
     - change
     - final WNS at 909 ps
     - at 869 ps
     - IR drop VDD / VSS at 909 ps
   * - ``layout-1.1a``
     - release 1.0 rows and pins in the new outline
     - +28.2 ps
     - -11.8 ps
     - 3.124% / 2.23% (``signoff-1.1a-groups``)
   * - ``layout-1.1-gap25``
     - middle gap halved
     - +26.6 ps
     - -13.4 ps
     - not run
   * - ``layout-1.1-pins``
     - L2 pins along the data flow
     - +35.2 ps
     - -4.8 ps
     - 2.00% / 1.49% with centred bump rows (``ir-centred``)

With the pins reordered, the worst paths at 909 ps are the forwarding
loop of banks 1 and 0 (stage-6 entry back into itself, 21 stages, 680 ps
of logic) and then the claim decision, all bound by logic:

.. code-block:: text

   final: at 909 ps, WNS 35.2 ps, TNS 0.0 ps
   35.2     684.4    7.1      21     41.5    gen_bank[1].u_bank.s6_entry[98] -> gen_bank[1].u_bank.s6_entry[154]
   38.9     680.8    12.7     20     70.6    gen_bank[0].u_bank.s6_entry[32] -> gen_bank[0].u_bank.s6_entry[137]
   40.0     726.8    6.5      31     33.5    u_claim.commit_q[1] -> u_claim.entry_tag[0][11]
   final: at 869 ps, WNS -4.8 ps, TNS -5.9 ps

This layout is the one that ``signoff-9`` rebuilt from commit ``e951892``
(sign-off run record, Ninth sign-off run).

Not checked
-----------

The cts stage's own report at 909 ps showed output paths from the core
reset synchronizer missing by up to 128 ps, which no later stage and no
sign-off run showed. The cause, the order in which the stage read the
constraints, was found in release 1.2 (clock gating layout record,
Tree-stage report at 909 ps). ``layout-1.1-gap25`` was not taken to a sign-off run.
