First sign-off run
==================

The first whole sign-off run (``signoff run signoff/zrop.toml -j 8``) was
made on a layout built from a clean clone of commit ``e7a4336``, whose RTL
is the frozen RTL, with every stage rebuilt: synthesis, floorplan, grid,
placement, clock tree, routing, final database and GDS. It took 27 minutes
on 8 threads.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        3 of 3 items passed
   FAIL  ir           0 of 2 items passed
   PASS  clocks       18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL zrop (not signed off): 27 passed; failed: ir, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +51.5 / +150.1 / +204.0 ps
   * - hold slack, func, SS / TT / FF
     - +34.5 / +22.0 / +13.0 ps
   * - hold slack, shift and capture, FF
     - +13.0 ps
   * - clock latency, skew, port-register skew
     - 226 ps, 14.5 ps, 7.8 ps
   * - clock-pin slew at TT
     - 36.4 ps (limit 60)
   * - die, core
     - 194.40 x 123.12 um (23,935 um2), core 190.08 x 118.80 um
   * - placed cells, utilization
     - 45,048 cells (51,945 with taps and fill), 54.3%
   * - router violations, DRC
     - 0, 0
   * - power at TT on the workload
     - 212.3 mW, of which 191.6 mW in the register files
   * - static IR drop
     - 22.4% on VDD, 22.7% on VSS, at the tag macro of bank 2
   * - throughput
     - 8.80 Gsample/s (8.000 samples a cycle at 909 ps)

IR drop
-------

The worst drop is at a tag register file, 157 mV on VDD and 159 mV on VSS,
against the specification's 3% (21 mV). A run of the power and IR checks
alone, with the block's own M9 pins as feed points instead of the bumps,
still gave 12.5%, so the cause is the connection of the register files to
the mesh, not the bump pitch. Two things add up:

- The register files' supply pins reach the M8 and M9 mesh only through the
  M6 straps above them, because the grid generator drops the M5 to M6 vias
  of a macro grid that also joins M5 to M8.
- The analysis counts each register file at its Liberty power on the
  workload (191.6 mW for the 22 at TT) and adds the specification's 3 mW and
  1 mW to each, where the requirements count each macro at 3 mW and 1 mW
  alone. That is 3.3 times the 58 mW that the requirements give.

The fix to try next is a macro grid with its own M5 and M6 straps and vias
over each register file; it has not been run yet.

Recorded run
------------

The run was repeated with ``--record`` (``signoff-2``, 35 minutes) on the
same layout, in a clean clone of commit ``f8f72b5``, whose RTL, flow and
configuration are those of ``signoff-1``. Every check gave the same result,
and its 21 main figures are in ``runs/signoff.csv``. That clone was made
before ``signoff/pending`` was committed, so its verdict reads FAIL rather
than OPEN.

Not checked in either run: the 869 ps revision, which is the ECO's.

Third sign-off run
------------------

``signoff-3`` was the first run of ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` in one call, from a clean clone of commit ``5305051``. That
commit has the RTL with synchronized resets and reset handshakes (changed
after the freeze, see the plan) and the repaired power grid
(``runs/power_grid.rst``). It rebuilt every stage from synthesis to GDS,
ran the whole sign-off and then the project's own checks, in 48.5
minutes.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1519 s
   FAIL  drc          3 of 4 items passed, 1684 s
           fail rule/M6.W.2: 163 of 'Max. vertical width of M6 : 640nm' at (58.32, 90.16) in zrop, (7.82, 87.76) in zrop, (8.59, 87.76) in zrop and 160 more; stock blocks have none
           note: the deck ran on 52 of the die's 260 windows; --seed draws others
   SIGNOFF FAIL zrop (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The static IR drop passed at 2.67% (18.7 mV, VSS). Every other check
passed as before: setup +63.0 ps at SS, hold +12.7 ps at FF, port skew
8.7 ps, clock-pin slew 35.3 ps, 212.4 mW at TT. The own checks passed
except the streaming-miss rate, which is listed.

The DRC markers lie at the M6 landings of the new via stacks over the
register files. A stack of 16 rows of cuts at a 0.078 um pitch gives an M6
shape 1.2 um tall across M6's direction, where the deck allows 0.64 um.
The fix limits those stacks to eight rows (0.58 um). Note that the DRC
check runs the deck on a sample of windows, so earlier runs' counts of
zero hold for their windows only.

Fourth sign-off run
-------------------

``signoff-4`` repeated ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
in one call from a clean clone of commit ``de236e6``, whose only change is
the eight-row limit on the register files' via stacks. It took 43
minutes, and its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1476 s
   PASS  drc          3 of 3 items passed, 1505 s
           note: the deck ran on 52 of the die's 260 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1568 s
   SIGNOFF PASS zrop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   miss_rate FAIL, exit 1, 1 s: check_miss_rate: FAIL, 0.368 samples a cycle with every line new, below 16/3
   miss_rate_clean FAIL, exit 1, 1 s: check_miss_rate: FAIL, 0.508 samples a cycle with every line new, below 16/3

Every other own check passed (scan shift through 16 chains, four-state
reset, SLVT share, utilization, port-register skew at 909 and 869 ps, the
reserved M7 tracks). The DRC check was also run alone with ``--seed 2``
and ``--seed 3`` on the same layout (the same DEF, built by the same
commit at 8 threads), which draws other windows. Both passed with no marker beyond the stock rules.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-1`` (``e7a4336``)
     - ``signoff-4`` (``de236e6``)
   * - setup slack, func, SS / TT / FF
     - +51.5 / +150.1 / +204.0 ps
     - +49.7 / +153.2 / +205.5 ps
   * - hold slack, func, SS / TT / FF
     - +34.5 / +22.0 / +13.0 ps
     - +34.5 / +20.4 / +12.8 ps
   * - clock latency, skew, port-register skew
     - 226 ps, 14.5 ps, 7.8 ps
     - 185 ps, 13.5 ps, 7.9 ps
   * - clock-pin slew at TT
     - 36.4 ps
     - 34.8 ps
   * - placed cells, utilization
     - 45,048, 54.3%
     - 44,894, 54.4%
   * - power at TT on the workload
     - 212.3 mW
     - 212.4 mW
   * - static IR drop, VDD / VSS
     - 22.4% / 22.7%
     - 2.68% / 2.87% (18.8 and 20.1 mV)
   * - DRC markers in the sampled windows
     - 0
     - 0
   * - line and branch coverage
     - 99.5%, 99.1%
     - 99.5%, 99.4%

The drop is at the tag register file of bank 2 on both rails. Eight rows
of cuts in place of 16 cost 0.2 points of VSS drop (2.67% in
``signoff-3``), which leaves 0.9 mV of margin on VSS. Power and drop are
estimates, because the register files' only power view is typical.

Not checked in this run: the 869 ps revision, which is the ECO's.

Fifth sign-off run
------------------

``signoff-5`` ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in one
call from a clean clone of commit ``0632f22``, the first whole run on the
RTL with line claims (RTL of ``d3ec546``), the fixed outline and the
bench that drives ``alloc_line``. It took 52 minutes, 39 of them to the
sign-off verdict, and its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 743 s
   PASS  ir           2 of 2 items passed, 1166 s
   PASS  drc          3 of 3 items passed, 1246 s
   PASS  mutants      2 of 2 items passed, 1400 s
   SIGNOFF PASS zrop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   scan FAIL, exit 1, 173 s: check_scan: FAIL, 2 problems in 12838 scan flops (172 s)
   utilization PASS, exit 0, 23 s: check_utilization: PASS, cells, taps and macros over the core at most 75% (place 70.8%, cts 71.6%, route 72.0%, final 72.0%)
   miss_rate FAIL, exit 1, 0 s: check_miss_rate: FAIL, 3.556 samples a cycle with every line new, below 4.8
   miss_rate_clean FAIL, exit 1, 1 s: check_miss_rate: FAIL, 3.535 samples a cycle with every line new, below 4.8

The scan check failed on its own chain tracer: timing repair had driven
one link of chain 12 through a ``CKINVDCx20`` cell, which the tracer did
not take for an inverter, so it stopped after 498 flops and left 304 in no
chain. The next commit teaches it the kit's clock inverters; run on the
netlist of this layout, the check then passed, and its shift simulation,
which had already seen every chain shift, was the same. The streaming-miss
rates are listed misses (DR-17, ``runs/line_claims.rst``); this clone's
check-all judged the two streams without a round trip, and later commits
also judge the two at 64 cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-4`` (``de236e6``)
     - ``signoff-5`` (``0632f22``)
   * - setup slack, func, SS / TT / FF
     - +49.7 / +153.2 / +205.5 ps
     - +25.4 / +136.4 / +194.8 ps
   * - hold slack, func, SS / TT / FF
     - +34.5 / +20.4 / +12.8 ps
     - +33.5 / +20.2 / +9.0 ps
   * - clock latency, skew, port-register skew
     - 185 ps, 13.5 ps, 7.9 ps
     - 228 ps, 13.3 ps, 5.8 ps
   * - clock-pin slew at TT
     - 34.8 ps
     - 34.7 ps
   * - synthesized cells, placed cells, utilization
     - 36,530, 44,894, 54.4%
     - 63,327, 73,496, 72.0%
   * - power at TT on the workload
     - 212.4 mW
     - 225.6 mW
   * - static IR drop, VDD / VSS
     - 2.68% / 2.87% (18.8 and 20.1 mV)
     - 2.72% / 2.92% (19.0 and 20.5 mV)
   * - DRC markers in the sampled windows
     - 0
     - 0
   * - line and branch coverage, mutants caught (all, control)
     - 99.5%, 99.4%
     - 99.8%, 99.8%; 96.7%, 75.0%

The three worst setup paths at SS in functional mode start at L2 input
pins, which keep only 45% of the period inside the block:

.. code-block:: text

   +25.4 ps  l2_fill_valid -> u_l2if.fill_data_q[154]   (enable of the 256-bit fill beat register)
   +25.6 ps  l2_evict_ready -> u_l2if.ack_slot[17][0]   (push of the acknowledge FIFO on the third beat)
   +26.6 ps  l2_fill_valid -> u_l2if.fill_data_q[157]

Both are a pin's fan-out to many flip-flops, which the flow buffers as a
tree. The claim decision, the longest internal path after placement, is
no longer among them.

The drop is still at the tag register file of bank 2, and VSS now has 0.5
mV of margin. Power and drop are estimates, because the register files'
only power view is typical.

Not checked in this run: the 869 ps revision, which is the ECO's.

Sixth sign-off run
------------------

``signoff-6`` ran ``make signoff THREADS=8`` from a clean clone of commit
``b8935a9``, the first whole run of both revisions in one call. The 909 ps
part gave SIGNOFF PASS (29 passed) with the figures of ``signoff-5``, and
its own checks passed but for the listed streaming-miss rates. The ECO
round repeated ``eco1-claims``, and the 869 ps sign-off showed the listed
VSS drop again (3.027%). That part was stopped after 46 minutes, before
its constraint audits, once the grid change below superseded it.

Seventh sign-off run
--------------------

``signoff-7`` ran ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in one call from a clean clone of commit
``4a8d27f``, whose M9 straps follow the bumps (``runs/power_grid.rst``,
Bump landing). It rebuilt both revisions, the ECO round included, in 8
minutes, then took 30 minutes to the 909 ps verdict, 11 for that
revision's own checks, 31 to the 869 ps verdict and 6 for its own
checks. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   zrop (909 ps)
   PASS  slack        54 of 54 items passed, 638 s
   PASS  drc          3 of 3 items passed, 1268 s
   PASS  ir           2 of 2 items passed, 1310 s
   PASS  mutants      2 of 2 items passed, 1419 s
   SIGNOFF PASS zrop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   zrop_eco (869 ps)
   PASS  frozen       5 of 5 items passed, 262 s
   PASS  slack        54 of 54 items passed, 682 s
   PASS  ir           2 of 2 items passed, 1202 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS zrop_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks of the 909 ps revision (the 869 ps revision's are in
``runs/eco.rst``):

.. code-block:: text

   scan PASS: 12838 scan flops in 16 chains of 802 to 803, every bit out after its chain's length with its inversion
   xprop PASS: 14 valid and ready outputs known in 138 cycles from reset, idle and with 8 quads
   vt_share PASS: highest SLVT share 0.00% at synth
   utilization PASS: at most 75% (place 70.8%, cts 71.6%, route 72.4%, final 72.4%)
   port_skew_SS PASS: SS 909 ps -6.4 ps;  port_skew_FF PASS: FF 909 ps +5.2 ps
   reserved_tracks PASS: 1013 reserved M7 tracks free of signal shapes
   bumps PASS: signoff/zrop.toml feeds 530 points, every zrop.def strap under each pad and no other
   miss_rate FAIL: 3.556 samples a cycle with every line new, below 4.8 (listed; so are the other three)

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-5`` (``0632f22``)
     - ``signoff-7`` (``4a8d27f``), 909 ps
     - ``signoff-7``, 869 ps
   * - setup slack, func, SS / FF
     - +25.4 / +194.8 ps
     - +26.2 / +195.3 ps
     - +14.5 / +178.7 ps
   * - hold slack, func, SS / FF
     - +33.5 / +9.0 ps
     - +35.6 / +11.0 ps
     - +26.6 / +9.9 ps
   * - clock latency, skew, port-register skew
     - 228 ps, 13.3 ps, 5.8 ps
     - 228 ps, 14.8 ps, 6.4 ps
     - 228 ps, 14.8 ps, 6.5 ps
   * - synthesized cells, placed cells, utilization
     - 63,327, 73,496, 72.0%
     - 63,327, 74,411, 72.4%
     - 63,327, 74,412, 72.4%
   * - power at TT on the workload
     - 225.6 mW
     - 225.8 mW
     - 233.4 mW
   * - static IR drop, VDD / VSS
     - 2.72% / 2.92%
     - 2.07% / 2.37% (14.5 and 16.6 mV)
     - 2.15% / 2.46% (15.1 and 17.2 mV)
   * - DRC markers in the sampled windows
     - 0
     - 0
     - 0

The three worst setup paths at SS in functional mode, 909 ps:

.. code-block:: text

   +26.2 ps  l2_fill_valid -> u_l2if.fill_data_q[189]        (enable of the 256-bit fill beat register)
   +26.9 ps  l2_fill_valid -> u_l2if.fill_data_q[157]
   +33.3 ps  l2_fill_valid -> u_l2if.fill_data_q[184]

and 869 ps, after the ECO round:

.. code-block:: text

   +14.5 ps  u_regs.evictions_q[0] -> u_regs.evictions_q[31]       (the 32-bit eviction counter's carry)
   +16.9 ps  bank 1 tag macro -> u_claim.entry_dist[0][6]          (claimant distance from the tag read)
   +17.0 ps  bank 1 tag macro -> u_claim.entry_dist[4][8]

At 909 ps the L2 fill-valid pin's fan-out to the beat register limits, as
in ``signoff-5``: the L2 budget keeps 45% of the period inside the block.
At 869 ps the round has brought the claim unit up, and a counter and the
claimant distance from the tag macros' read are left within 17 ps. The
grid change moved no cell on purpose, but the layout is a new one: the
rebuilt flow placed 74,411 cells where ``signoff-5`` placed 73,496, so
every figure above is this run's own. Power and drop are estimates,
because the register files' only power view is typical.

Eighth sign-off run
-------------------

``signoff-8`` ran ``make signoff THREADS=8 SIGNOFF_JOBS=8`` (without
``--record``) in one call from a clean clone of commit ``a66f1cb``, the
commit that recorded release 1.0, to show that the release commit
rebuilds its databases. It took 82 minutes. Both figure lines that the
sign-off command printed equal those of ``signoff-7`` character for
character (compared with ``diff``), the ECO round's 166 changed instances
included. No copy of the specification's lock stood beside this clone, so
the lock group was not applicable here; it ran and passed in the release
runs below.

.. code-block:: text

   zrop (909 ps)
   PASS  slack        54 of 54 items passed, 647 s
   PASS  ir           2 of 2 items passed, 1083 s
   PASS  drc          3 of 3 items passed, 1168 s
   PASS  mutants      2 of 2 items passed, 1316 s
   SIGNOFF PASS zrop: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   zrop_eco (869 ps)
   PASS  frozen       5 of 5 items passed, 239 s
   PASS  slack        54 of 54 items passed, 609 s
   PASS  ir           2 of 2 items passed, 874 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS zrop_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The own checks gave the same results as in ``signoff-7`` on both
revisions: scan, xprop, SLVT share, utilization, port-register skew
(-6.4 / +5.2 ps at 909 ps, -7.8 / +5.4 ps at 869 ps), reserved tracks and
bump feed points pass; the four listed miss rates fail (3.556 and 3.535
samples a cycle), so ``make signoff`` ended with exit status 2.

Ninth sign-off run
------------------

``signoff-9`` ran ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in one call from a clean clone of commit
``e951892``, with a copy of the specification's lock beside the clone. It
is the first run of release 1.1: five fill and three eviction buffers
(RTL of ``951aef2``), the outline sized for 50% starting utilization, the
L2 pins along the data flow and the bump rows centred on the die
(``runs/outline.rst``). It rebuilt both revisions, the ECO round included,
in about 10 minutes, then took 41 minutes to the 909 ps verdict, 14 for
that revision's own checks, 41 to the 869 ps verdict and 7
for its own checks. Its figures renew ``runs/signoff.csv``.

.. code-block:: text

   zrop (909 ps)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed, 1165 s
   PASS  ir           2 of 2 items passed, 1250 s
   PASS  drc          3 of 3 items passed, 1558 s
   PASS  mutants      2 of 2 items passed, 1702 s
   SIGNOFF PASS zrop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   zrop_eco (869 ps)
   PASS  frozen       5 of 5 items passed, 365 s
   PASS  slack        54 of 54 items passed, 1067 s
   PASS  ir           2 of 2 items passed, 1493 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS zrop_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks of the 909 ps revision (the 869 ps revision's are in
``runs/eco.rst``), every one passing:

.. code-block:: text

   scan PASS: 15491 scan flops in 16 chains of 968 to 969, every bit out after its chain's length with its inversion
   xprop PASS: 14 valid and ready outputs known in 135 cycles from reset, idle and with 8 quads
   vt_share PASS: highest SLVT share 0.00% at synth
   utilization PASS: start 50.0% of cells and macros, place 52.2%, cts 53.0%, route 53.6%, final 53.6%
   port_skew_SS PASS: SS 909 ps +8.5 ps;  port_skew_FF PASS: FF 909 ps +8.1 ps
   reserved_tracks PASS: 1247 reserved M7 tracks free of signal shapes (30015 M7 shapes)
   bumps PASS: signoff/zrop.toml feeds 920 points, every zrop.def strap under each pad and no other
   miss_rate PASS: 5.333;  miss_rate_latency PASS: 5.333;  miss_rate_clean PASS: 5.302;  miss_rate_clean_latency PASS: 5.302

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-7`` (release 1.0), 909 ps
     - ``signoff-9``, 909 ps
     - ``signoff-9``, 869 ps
   * - setup slack, func, SS / FF
     - +26.2 / +195.3 ps
     - +45.8 / +208.6 ps
     - +15.4 / +190.8 ps
   * - hold slack, every mode, SS / FF
     - +35.6 / +11.0 ps
     - +32.3 / +11.2 ps
     - +32.3 / +10.5 ps
   * - port-register skew (own check, SS / FF)
     - 6.4 / 5.2 ps
     - 8.5 / 8.1 ps
     - 8.4 / 7.3 ps
   * - die, starting utilization
     - 23,935 um2, 67.5%
     - 36,186 um2, 50.0%
     - (the same)
   * - synthesized cells, final utilization
     - 63,327, 72.4%
     - 75,892, 53.6%
     - 75,892, 53.6%
   * - power at TT on the workload
     - 225.8 mW
     - 232.4 mW
     - 240.3 mW
   * - static IR drop, VDD / VSS
     - 2.07% / 2.37%
     - 2.00% / 1.49% (14.0 and 10.4 mV)
     - 2.07% / 1.54% (14.5 and 10.8 mV)
   * - streaming-miss rate, write-backs / new lines
     - 3.556 / 3.535 (listed)
     - 5.333 / 5.302
     - 5.333 / 5.302

The three worst setup paths at SS in functional mode, 909 ps:

.. code-block:: text

   +45.8 ps  gen_bank[0].u_bank.s5_bypass[2] -> gen_bank[0].u_bank.s6_entry[146]   (forwarding loop)
   +45.9 ps  u_claim.commit_q[1] -> u_claim.entry_tag[0][11]                         (claim decision)
   +47.5 ps  u_claim.commit_q[1] -> u_claim.entry_tag[0][13]

and 869 ps, after the ECO round:

.. code-block:: text

   +15.4 ps  bank 1 tag macro -> u_claim.entry_dist[10][8]   (claimant distance from the tag read)
   +16.2 ps  bank 1 tag macro -> u_claim.entry_dist[1][6]
   +16.7 ps  bank 1 tag macro -> u_claim.entry_dist[0][7]

At 909 ps the forwarding loop and the claim decision limit, both bound by
logic (20 to 31 stages, under 16 ps of wire in the flow's report). The L2
fill-valid paths of release 1.0 are gone. At 869 ps the round has brought
both up, and the tag read of bank 1, which crosses the band from the
north row to the claim unit (design review, DR-31), is left within 17 ps.
Power and drop are estimates, because the register files' only power view
is typical.

Release 1.1 run
---------------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` ran in
one call from a clean clone of the release commit ``474a14b``, with a copy
of the specification's lock beside it. It rebuilt both databases, the ECO
round included, ran the sign-off command in release mode on each
(``release-1.1-909``, ``release-1.1-869``), which holds each configuration
to its release bars and compares every recorded figure with
``runs/signoff.csv``, and ran every own check on each. It took 120
minutes, with a CI run on the same machine during its first 12, and ended
with exit status 0. Both figure lines equal those of ``signoff-9``
character for character (compared with ``diff``).

.. code-block:: text

   zrop (909 ps)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed, 1125 s
   PASS  ir           2 of 2 items passed, 1918 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   zrop_eco (869 ps)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 470 s
   PASS  slack        54 of 54 items passed, 1108 s
   PASS  ir           2 of 2 items passed, 1723 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS zrop_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks passed on both revisions with the results of ``signoff-9``:
scan, xprop, SLVT share, utilization (start 50.0%), port-register skew,
reserved tracks, bump feed points and the four streaming-miss rates.

Tenth sign-off run
------------------

This run and the first release 1.2 run below were made on commits that
did not land: the machine that held them was shut down before they were
pushed, and only the working files survived. Those files were committed
again as ``f0a537d``, ``f0a2411``, ``a4305d3`` and ``b501a95``, and
``signoff-11`` (Eleventh sign-off run) repeats this run on them.

``signoff-10`` ran ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in one call from a clean clone of commit
``7722fa8``, with a copy of the specification's lock beside the clone. It
is the first whole run of release 1.2: the gated RTL of the freeze commit
``f0a2411``, the outline sized for it and the bump rows centred on the
lower die (clock gating layout record). It rebuilt both revisions, the
ECO round included, in 12 minutes, then took 45 minutes to the
909 ps verdict, about 15 for that revision's own checks, 47 to the
869 ps verdict and about 9 for its own checks. The clocks group is the
longest, at 44 and 46 minutes, where no group of ``signoff-9`` took over
41 minutes. In all it took about 130 minutes.
Its figures renew ``runs/signoff.csv``, and they equal those of the
groups run on ``layout-1.2a``: the flow rebuilt the same databases.

.. code-block:: text

   zrop (909 ps)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        54 of 54 items passed, 995 s
   PASS  power        3 of 3 items passed, 1432 s
   PASS  ir           2 of 2 items passed, 1700 s
   PASS  mutants      2 of 2 items passed, 2088 s
   PASS  clocks       18 of 18 items passed, 2665 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS zrop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   zrop_eco (869 ps)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 407 s
   PASS  slack        54 of 54 items passed, 1050 s
   PASS  ir           2 of 2 items passed, 2010 s
   PASS  mutants      2 of 2 items passed, 2090 s
   PASS  clocks       18 of 18 items passed, 2765 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS zrop_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks of the 909 ps revision (the 869 ps revision's are in the ECO
record), every one passing:

.. code-block:: text

   scan PASS: 15491 scan flops in 16 chains of 968 to 969, every bit out after its chain's length with its inversion
   xprop PASS: 14 valid and ready outputs known in 135 cycles from reset, idle and with 8 quads
   vt_share PASS: highest SLVT share 0.00% at synth
   utilization PASS: start 50.6% of cells and macros, place 52.8%, cts 55.1%, route 56.1%, final 56.1%
   port_skew_SS PASS: SS 909 ps +9.3 ps;  port_skew_FF PASS: FF 909 ps +10.8 ps
   reserved_tracks PASS: 1193 reserved M7 tracks free of signal shapes
   bumps PASS: signoff/zrop.toml feeds 780 points, every zrop.def strap under each pad and no other
   miss_rate PASS: 5.333;  miss_rate_latency PASS: 5.333;  miss_rate_clean PASS: 5.302;  miss_rate_clean_latency PASS: 5.302

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-9`` (release 1.1), 909 ps
     - ``signoff-10``, 909 ps
     - ``signoff-10``, 869 ps
   * - logic power on the workload (goal at most 27.9 / 29.2 mW)
     - 39.84 mW
     - 25.20 mW
     - 26.36 mW
   * - power at TT on the workload
     - 232.4 mW
     - 217.65 mW
     - 224.87 mW
   * - setup slack, func, SS
     - +45.8 ps
     - +20.2 ps
     - +9.7 ps
   * - hold slack, every mode, SS / FF
     - +32.3 / +11.2 ps
     - +17.7 / +10.3 ps
     - +17.7 / +10.3 ps
   * - die, starting utilization
     - 36,186 um2, 50.0%
     - 33,135 um2, 50.6%
     - (the same)
   * - synthesized cells, final utilization
     - 75,892, 53.6%
     - 61,209, 56.1%
     - 61,209, 56.1%
   * - static IR drop, VDD / VSS
     - 2.00% / 1.49%
     - 2.62% / 2.65%
     - 2.72% / 2.74%
   * - streaming-miss rate, write-backs / new lines
     - 5.333 / 5.302
     - 5.333 / 5.302
     - 5.333 / 5.302

The three worst setup paths at SS in functional mode, 909 ps:

.. code-block:: text

   +20.2 ps  u_claim.commit_q[1] -> u_claim.entry_tag[0][10]   (claim decision)
   +20.2 ps  u_claim.commit_q[1] -> u_claim.entry_tag[0][12]
   +20.2 ps  u_claim.commit_q[1] -> u_claim.entry_tag[0][13]

and 869 ps, after the ECO round:

.. code-block:: text

   +9.7 ps   bank 1 tag macro -> u_claim.entry_dist   (claimant distance from the tag read)
   +9.7 ps   u_l2if.fill_op -> u_l2if.table_filled      (retire test of the operation table)

At 909 ps the claim decision limits, bound by logic (27 to 29 stages,
under 8 ps of wire in the flow's report). The same paths stood at
+45.9 ps in ``signoff-9``. The gated RTL writes the claim queue in one
block per gate and keeps its data path, and why its synthesized logic is
about 25 ps slower was not traced. The worst paths into the gates' enables,
from the flow's final report of the same database, keep 105.8 ps at
909 ps and 65.8 ps at 869 ps (fill buffer beat enables from the
request-taken pointer). Power and drop are estimates, because the register
files' only power view is typical.


Release 1.2 run
---------------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` ran in
one call from a clean clone of the release commit ``8aff03b``, with a copy
of the specification's lock beside it. It rebuilt both databases, the ECO
round included, ran the sign-off command in release mode on each
(``release-1.2-909``, ``release-1.2-869``), which holds each configuration
to its release bars and compares every recorded figure with
``runs/signoff.csv``, and ran every own check on each. It took 112
minutes, with a CI run on the same machine during its first 13, and ended
with exit status 0. Both figure lines equal those of ``signoff-10``
character for character (compared with ``diff``).

.. code-block:: text

   zrop (909 ps)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        54 of 54 items passed, 911 s
   PASS  clocks       18 of 18 items passed, 2181 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   zrop_eco (869 ps)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 374 s
   PASS  slack        54 of 54 items passed, 1010 s
   PASS  clocks       18 of 18 items passed, 2404 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS zrop_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks passed on both revisions with the results of
``signoff-10``: scan, xprop, SLVT share, utilization (start 50.6%),
port-register skew, reserved tracks, bump feed points and the four
streaming-miss rates.

Eleventh sign-off run
---------------------

``signoff-11`` repeats ``signoff-10`` on the re-committed tree. It ran
``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in one
call from a clean clone of commit ``b501a95``, with a copy of the
specification's lock beside the clone, from 13:04 to 16:21 (197 minutes;
the layout and power runs of the power record, and from its 92nd minute
the release run below, ran beside it). It rebuilt both revisions, the ECO
round included, gave SIGNOFF PASS on both, and passed every own check on
both. Its ``--record`` left ``runs/signoff.csv`` unchanged (``git
status`` in the clone was clean after each revision), so every recorded
figure equals that of ``signoff-10``, and the final DEF and netlist are
byte-equal to those of ``layout-1.2b``.

.. code-block:: text

   zrop (909 ps)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        54 of 54 items passed, 1545 s
   PASS  power        3 of 3 items passed, 1882 s
   PASS  ir           2 of 2 items passed, 2408 s
   PASS  mutants      2 of 2 items passed, 2660 s
   PASS  clocks       18 of 18 items passed, 3810 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS zrop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   zrop_eco (869 ps)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 634 s
   PASS  slack        54 of 54 items passed, 2149 s
   PASS  power        3 of 3 items passed, 2160 s
   PASS  ir           2 of 2 items passed, 3114 s
   PASS  mutants      2 of 2 items passed, 3976 s
   PASS  clocks       18 of 18 items passed, 4915 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS zrop_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks, every one passing:

.. code-block:: text

   909 ps
   scan PASS: 15491 scan flops in 16 chains of 968 to 969, every bit out after its chain's length with its inversion
   xprop PASS: 14 valid and ready outputs known in 135 cycles from reset, idle and with 8 quads
   vt_share PASS: highest SLVT share 0.00% at synth
   utilization PASS: start 50.6% of cells and macros, place 52.8%, cts 55.1%, route 56.1%, final 56.1%
   port_skew_SS PASS: SS 909 ps +9.3, SS 869 ps +9.3 ps;  port_skew_FF PASS: FF 909 ps +10.8, FF 869 ps +10.8 ps
   reserved_tracks PASS: 1193 reserved M7 tracks free of signal shapes (32205 M7 shapes)
   bumps PASS: signoff/zrop.toml feeds 780 points, every zrop.def strap under each pad and no other
   miss_rate PASS: 5.333;  miss_rate_latency PASS: 5.333;  miss_rate_clean PASS: 5.302;  miss_rate_clean_latency PASS: 5.302
   869 ps
   scan PASS: 15491 scan flops in 16 chains of 968 to 969, every bit out after its chain's length with its inversion
   xprop PASS: 14 valid and ready outputs known in 135 cycles from reset, idle and with 8 quads
   vt_share PASS: highest SLVT share 0.19% at eco
   utilization PASS: start 50.6% of cells and macros, final 56.1%, eco 56.1%
   port_skew_SS PASS: SS 869 ps +9.6 ps;  port_skew_FF PASS: FF 869 ps +10.6 ps
   reserved_tracks PASS: 1193 reserved M7 tracks free of signal shapes (32469 M7 shapes)
   bumps PASS: signoff/zrop_eco.toml feeds 780 points, every zrop.def strap under each pad and no other
   miss_rate PASS: 5.333;  miss_rate_latency PASS: 5.333;  miss_rate_clean PASS: 5.302;  miss_rate_clean_latency PASS: 5.302

The figures of the table under ``signoff-10`` above hold for
``signoff-11`` unchanged: logic power 25.196 and 26.362 mW on the
sustained workload (goals 27.9 and 29.2 mW), power 217.65 and 224.87 mW,
setup +20.2 and +9.7 ps, hold +17.7 ps at SS and +10.3 ps at FF, IR drop
2.62% / 2.65% and 2.72% / 2.74%, 168 changes in the ECO round with
0.19% SLVT. The three worst setup paths at SS and the worst enable paths
are those given for ``signoff-10`` (the flow's final report of
``layout-1.2b`` prints the same lines; clock gating layout record). The
mutants group caught 29 of 30 and 18 of 20 on each revision, with
survivors 20, 104 and 106 (plan, Verification).

Release 1.2 run on the re-committed tree
----------------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` ran in
one call from a clean clone of the release commit ``f381eb3``, with a copy
of the specification's lock beside it, from 14:36 to 18:00 (204
minutes; ``signoff-11`` ran beside it for its first 105 minutes and a CI
run for 25 more). It rebuilt both databases, the ECO round included, ran
the sign-off command in release mode on each (``release-1.2b-909``,
``release-1.2b-869``), which holds each configuration to its release bars
and compares every recorded figure with ``runs/signoff.csv``, and ran
every own check on each. It ended with exit status 0. Both figure lines
equal those of ``signoff-11`` character for character (compared with
``diff``).

.. code-block:: text

   zrop (909 ps)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        54 of 54 items passed, 1930 s
   PASS  clocks       18 of 18 items passed, 4452 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   zrop_eco (869 ps)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 977 s
   PASS  slack        54 of 54 items passed, 1870 s
   PASS  clocks       18 of 18 items passed, 4406 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS zrop_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks passed on both revisions with the results of
``signoff-11``: scan, xprop, SLVT share, utilization (start 50.6%),
port-register skew, reserved tracks, bump feed points and the four
streaming-miss rates.

Release 1.2.1: layout and twelfth sign-off run
----------------------------------------------

Release 1.2.1 mends the AXI slave (commit ``d2af8f3``; release notes,
Release 1.2.1), so both revisions were built again from synthesis with the
outline, settings and ECO round of release 1.2. ``make final eco
THREADS=8`` on the files of commit ``2145bc0`` (``layout-1.2c``, 7
minutes) gave at 909 ps (flow's own report, final stage, SS):

.. code-block:: text

   synthesis: 61213 cells, 15495 flops, 22 macros, area 14576.838 um2
   floorplan: 61191 cells of 10423 um2 with 15491 scan flops, macros 5465 um2
   floorplan: core 224.640 x 140.400 um (31539 um2), 50.4% starting utilization, die 228.960 x 144.720 um
   final: 87948 cells, utilization 56.4% of 31539 um2 (cells, taps and macros)
   final: slow setup WNS 6.9 ps TNS 0.0 ps, hold WNS 31.1 ps TNS 0.0 ps
   final: fast setup WNS 201.5 ps TNS 0.0 ps, hold WNS 9.2 ps TNS 0.0 ps
   final: at 909 ps, WNS 6.9 ps, TNS 0.0 ps
   slack    logic    wire     stages span    start -> end
   6.9      764.7    6.6      28     21.3    u_claim.commit_q[1]$_SDFF_PP0_/QN -> u_claim.entry_tag[0][9]$_DFF_P_/D
   6.9      764.7    6.4      28     22.8    u_claim.commit_q[1]$_SDFF_PP0_/QN -> u_claim.entry_tag[0][14]$_DFF_P_/D
   9.4      747.6    7.6      28     23.2    u_claim.commit_q[1]$_SDFF_PP0_/QN -> u_claim.entry_tag[0][1]$_DFF_P_/D
   final: worst paths into 115 clock gate enables
   96.4     467.8    9.2      10     7.6     u_l2if.evict_ptr[2]$_SDFFE_PP0P_/QN -> u_l2if.gen_evict_line[2].u_cg_evict_line.u_icg/ENA
   final: at 869 ps, WNS -33.1 ps, TNS -4612.8 ps
   eco1: resized 148 instances
   eco1: changed 149 instances in all
   eco1: SLVT 132 of 80349 cells (0.16%)
   eco1: slow setup WNS 10.1 ps TNS 0.0 ps, hold WNS 31.2 ps TNS 0.0 ps
   eco1: fast setup WNS 183.5 ps TNS 0.0 ps, hold WNS 9.2 ps TNS 0.0 ps

The tree's skew is 19.5 ps, with the gates 157.8 ps ahead of the last
register (the tree builder's report). The equivalence checker proved the
synthesized netlist equal to the RTL and the ECO netlist equal to the
synthesized one. The claim decision limits both revisions as in release
1.2, now 9.7 ps closer to the period at 909 ps: the claim unit's RTL and
every setting are unchanged, and the difference comes from the new
layout. ``signoff --only slack,electrical -j 4`` on that final database
(``slack-1.2c``) passed with +10.5 ps of setup and +9.24 ps of hold
before the whole run started.

``signoff-12`` then ran ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in one call from a clean clone of commit
``a91a371``, with a copy of the specification's lock beside the clone,
from 00:21 to 01:36 (75 minutes; the power and view runs of
``layout-1.2c`` ran beside it). It rebuilt both revisions, the ECO round
included, with the final and ECO DEF and the final netlist byte-equal to
those of ``layout-1.2c``, gave SIGNOFF PASS on both, passed every own
check on both, and renewed ``runs/signoff.csv``.

.. code-block:: text

   zrop (909 ps)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        54 of 54 items passed, 701 s
   PASS  power        3 of 3 items passed, 800 s
   PASS  ir           2 of 2 items passed, 961 s
   PASS  mutants      2 of 2 items passed, 1360 s
   PASS  clocks       18 of 18 items passed, 1627 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS zrop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   zrop_eco (869 ps)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 270 s
   PASS  slack        54 of 54 items passed, 530 s
   PASS  power        3 of 3 items passed, 848 s
   PASS  ir           2 of 2 items passed, 1069 s
   PASS  mutants      2 of 2 items passed, 1314 s
   PASS  clocks       18 of 18 items passed, 1481 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS zrop_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks, every one passing:

.. code-block:: text

   909 ps
   scan PASS: 15491 scan flops in 16 chains of 968 to 969, every bit out after its chain's length with its inversion
   xprop PASS: 14 valid and ready outputs known in 135 cycles from reset, idle and with 8 quads
   vt_share PASS: highest SLVT share 0.00% at synth
   utilization PASS: start 50.6% of cells and macros, place 52.9%, cts 55.5%, route 56.4%, final 56.4%
   port_skew_SS PASS: SS 909 ps +7.4, SS 869 ps +7.4 ps;  port_skew_FF PASS: FF 909 ps +13.8, FF 869 ps +13.8 ps
   reserved_tracks PASS: 1193 reserved M7 tracks free of signal shapes (30107 M7 shapes)
   bumps PASS: signoff/zrop.toml feeds 780 points, every zrop.def strap under each pad and no other
   miss_rate PASS: 5.333;  miss_rate_latency PASS: 5.333;  miss_rate_clean PASS: 5.302;  miss_rate_clean_latency PASS: 5.302
   869 ps
   scan PASS: 15491 scan flops in 16 chains of 968 to 969, every bit out after its chain's length with its inversion
   xprop PASS: 14 valid and ready outputs known in 135 cycles from reset, idle and with 8 quads
   vt_share PASS: highest SLVT share 0.16% at eco
   utilization PASS: start 50.6% of cells and macros, final 56.4%, eco 56.4%
   port_skew_SS PASS: SS 869 ps -8.8 ps;  port_skew_FF PASS: FF 869 ps +11.4 ps
   reserved_tracks PASS: 1193 reserved M7 tracks free of signal shapes (30220 M7 shapes)
   bumps PASS: signoff/zrop_eco.toml feeds 780 points, every zrop.def strap under each pad and no other
   miss_rate PASS: 5.333;  miss_rate_latency PASS: 5.333;  miss_rate_clean PASS: 5.302;  miss_rate_clean_latency PASS: 5.302

Figures (``runs/signoff.csv``): logic power 25.135 and 26.301 mW on the
sustained workload (goals 27.9 and 29.2 mW), power 217.63 and 224.86 mW,
setup +10.5 ps at 909 ps (``u_claim.commit_q[1]`` to
``u_claim.entry_tag[0][9]``) and +12.7 ps at 869 ps (a tag register
file's read data to ``u_claim.entry_dist[8][8]``), hold +30.5 and
+30.6 ps at SS and +9.2 ps at FF in every mode, IR drop 2.62% / 2.65% and
2.72% / 2.74%, 150 changes in the ECO round by the command's count with
0.16% SLVT, 61,191 synthesized cells by the command's count. Line and
branch coverage are 99.83% and 99.79% (not covered: the slave state
machine's default branch, ``rtl/zrop_axi.sv`` lines 179 and 180). The
mutants group caught 29 of 30 and 18 of 20 on each revision, with
survivors 20, 103 and 105 and mutant 104 set aside (plan, Verification).

Release 1.2.1 run
-----------------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` ran in
one call from a clean clone of the release commit ``b91e970``, with a copy
of the specification's lock beside it, from 01:44 to 03:09 (86 minutes; a
CI run and a bench run ran beside it for part of it). It rebuilt both
databases, the ECO round included, ran the sign-off command in release
mode on each (``release-1.2.1-909``, ``release-1.2.1-869``), which holds
each configuration to its release bars and compares every recorded figure
with ``runs/signoff.csv``, and ran every own check on each. It ended with
exit status 0, and ``git status`` in the clone was clean. Both figure
lines equal those of ``signoff-12`` character for character (compared with
``diff``).

.. code-block:: text

   zrop (909 ps)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        54 of 54 items passed, 695 s
   PASS  clocks       18 of 18 items passed, 1889 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   zrop_eco (869 ps)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 344 s
   PASS  slack        54 of 54 items passed, 589 s
   PASS  clocks       18 of 18 items passed, 1739 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS zrop_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks passed on both revisions with the results of
``signoff-12``: scan, xprop, SLVT share, utilization (start 50.6%),
port-register skew, reserved tracks, bump feed points and the four
streaming-miss rates.

Release runs
------------

Release 1.0 ran the sign-off command's release mode on both databases of
``signoff-8``, built from a clean clone of the release commit ``a66f1cb``,
in that clone, one at a time, each with ``-j 8``. Release mode also
compares every figure with those recorded in ``runs/signoff.csv`` (by
``signoff-7``), and nothing may be open.

``release-1.0-909-final`` (``signoff run signoff/zrop.toml --release``, 25
minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``release-1.0-869-final`` (``signoff run signoff/zrop_eco.toml --release``,
29 minutes):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS zrop_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks are not part of release mode; they ran in ``signoff-8``,
and the streaming-miss rates stay open for both revisions
(``signoff/pending``).

Release runs on the ``signoff-7`` databases
-------------------------------------------

Before ``signoff-8``, release mode ran on both databases of ``signoff-7``,
in that clone brought to commit ``2258f73`` (no layout input changed
since ``4a8d27f``), with the same results.

``release-1.0-909`` (``signoff run signoff/zrop.toml --release -j 8``, 31
minutes):

.. code-block:: text

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``release-1.0-869`` (``signoff run signoff/zrop_eco.toml --release -j 8``,
29 minutes):

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS zrop_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

A first release run of that 869 ps database was cut off unfinished by a
restart of the machine, at the drc group with nothing failed or open so
far; the run above started again from an emptied folder.

Earlier release runs, on the ``signoff-5`` databases
----------------------------------------------------

Before the grid change, release mode ran on the databases of
``signoff-5`` and ``signoff-eco-3`` in the same clone,
brought to commit ``7cb399a`` (no layout input changed since ``0632f22``).
In release mode the command also compares every recorded figure with
``runs/signoff.csv``, and nothing may be open.

``release-909`` (``signoff run signoff/zrop.toml --release -j 4``, 50
minutes):

.. code-block:: text

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 869 ps revision had no recorded figures yet, so its figures were first
written by ``signoff run signoff/zrop_eco.toml --record`` (``record-869``),
which gave SIGNOFF OPEN on the listed VSS drop:

.. code-block:: text

   SIGNOFF OPEN zrop_eco (not signed off): 28 passed; open: ir; not applicable: antenna, rebuilt, levels, faults, record

A release run of that 869 ps database was started and stopped unfinished
once the grid change superseded it.
