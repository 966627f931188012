Power grid repair
=================

The first two sign-off runs failed only the static IR drop: 22.4% on VDD
and 22.7% on VSS at the tag register file of bank 2, against the
specification's 3% a rail. The runs below rebuilt the grid and ran the
sign-off command's power and IR checks alone (``signoff run
signoff/zrop.toml --only power,ir``) on a layout routed with it. Faster
trials rebuilt the grid on a copy of the routed layout and ran the router's
own drop analysis with the same bump points. Those trials came within 0.2
points of the sign-off command on the old grid, and only the sign-off
figures are given here.

Cause
-----

The register files reached the M8 and M9 mesh only through the core's M6
straps, and the mesh itself was sparse: 1.6 um straps at a 21.6 um pitch,
so that each net's straps covered about 7% of the area. On the old grid
the middle of the die, where there are no macros, already dropped 47 to
74 mV on VDD. Adding via stacks from each register file to M8 alone did
not move the worst figure (22.0% on VDD and 25.1% on VSS in a trial), so
the mesh was the larger part of the drop.

Fix
---

- Each register file has a grid of its own, with M5 straps at a 0.768 um
  pitch on free M7 tracks over its M4 supply pins, stacked straight to M8
  with up to 16 cut rows. The grid generator reads an instance name as a
  regular expression, so each name is escaped and anchored.
- The M8 and M9 straps are 2.0 um wide, the widest the wide-metal rules
  allow, at a 6.0 um pitch on M8 and 3.6 um apart on M9.
- Three in four M9 straps are VSS, because the VSS bumps lie between the
  macro rows and their current has farther to go. Every bump still has a
  strap of its net under it.
- The core's M6 straps are gone. M5 reaches M8 through stacks.

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - worst instance
     - router violations
   * - ``signoff-1``, first grid
     - 22.4%, 157 mV
     - 22.7%, 159 mV
     - bank 2 tag macro
     - 0
   * - ``ir-grid-1``, macro grids, dense mesh split evenly
     - 2.23%
     - 3.11%
     - a clock buffer (VDD), bank 2 tag macro (VSS)
     - 0
   * - ``ir-grid-2``, as ``ir-grid-1`` with three VSS straps to one VDD
     - 2.37%, 16.6 mV
     - 2.67%, 18.7 mV
     - bank 2 tag macro
     - 0

Power on the workload stayed at 212.3 mW. With M8 and M9 made lossless in
a trial, 5 mV of drop was left, so about three quarters of the rest is
current spreading through the mesh from the bumps, and M8 and M9 are
already at their widest. VSS keeps 2.3 mV of margin and VDD 4.4 mV.

What got worse: wirelength rose 0.6%, M7 wire by 4%, while M5 and M6 fell.
The grid generator warns of M4 to M5 vias that it leaves out where the
last macro strap overhangs a macro's east edge, and of stacks it removes
beside two tag macros; neither left a supply pin unconnected
(``check_power_grid`` passes). The DRC deck and the grid checks of the
sign-off command were not run on these layouts; the next whole sign-off
runs them.

The sign-off command adds the specification's ``macro_mw`` to each
macro's Liberty power (its help for the ``[power]`` table says "added to
each instance of this macro"). That is 191.6 mW for the 22 register files
at TT, where the requirements count 58 mW. The grid meets 3% with the
larger figure.

Bump landing for the 869 ps revision
------------------------------------

The 869 ps revision failed the drop on VSS alone: 3.027% (21.2 mV) at the
tag register file of bank 2 in ``signoff-eco-3``, with VDD at 2.82%. The
workload draws 233.2 mW there against 225.6 mW at 909 ps, and an ECO may
not add straps, so the fix went into the 909 ps grid.

Cause. The bump model fed each 16 um pad into one M9 strap of its net. In
the sign-off command's resistances M8 and M9 have 0.401 ohm a square, the
same as M7, so a 2.0 um strap has 0.2 ohm a micron, and the current of
the south macro row spread through the mesh towards one strap under each
bump. A pad on the Pad layer joins through V9 every strap of its net that
lies under it, which the model left out; and with three VSS straps to one
VDD, a VDD pad had only one strap of its net under it in any case.

Fix.

- The M9 straps come in groups of twelve at the 43.2 um bump pitch. The
  five straps whose centre lines lie under a pad are of the pad's net, and
  the two between a VSS pad and the next VDD pad are VSS: seven VSS to
  five VDD (``flow/settings.tcl``).
- Each pad feeds every strap of its net under it, at five points on each.
  ``scripts/bump_sources.py`` writes these points from the layout's M9
  straps into both sign-off configurations, and ``make check-bumps``
  compares them with the layout (it rejects a feed point moved off its
  strap).
- Nothing below M9 changes: the straps keep their width, pitch and M8
  vias, and signals route on M2 to M7.

Trials: the flow and round 1 of the ECO rebuilt in scratch clones at 4
threads, then ``signoff run signoff/zrop_eco.toml --only power,ir`` at
869 ps. The old-strap trial read the ``signoff-6`` ECO layout.

.. list-table::
   :header-rows: 1

   * - run
     - M9 straps, VSS to VDD
     - feed
     - VDD
     - VSS
   * - ``signoff-eco-3``
     - 3 to 1
     - one strap a pad
     - 2.82%
     - 3.03%, 21.2 mV
   * - ``ir-bumps-1``
     - 3 to 1
     - every strap of the net under a pad
     - 2.82%
     - 2.34%
   * - ``ir-bumps-3``
     - 9 to 3, all three VDD under each VDD pad
     - every strap of the net under a pad
     - 2.54%
     - 2.22%
   * - ``ir-bumps-2``, taken
     - 7 to 5, five under each pad
     - every strap of the net under a pad
     - 2.15%
     - 2.46%, 17.2 mV

Power on the workload was 233.2 to 233.4 mW in the trials. The taken grid
leaves 3.8 mV of margin on VSS and 6.0 mV on VDD at 869 ps. What the integrator
must provide for these figures (a V9 array from each pad onto every strap
of its net under it) is in the integration notes, section Supply bumps.
