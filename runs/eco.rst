Timing ECO runs
===============

The second stepping of zrop runs at 869 ps. It is reached by a timing ECO
on the frozen routed database of the 909 ps revision (``make eco``), which
may size cells, swap their threshold voltage within the 25% SLVT share,
add buffers and move cells, and then routes the touched nets again. The
constraints are the same files, read with ``ZROP_CLK_PERIOD_PS=869``.

The release 1.2 database is that of the gated RTL (Round 1 on the release
1.2 database, below), and the release 1.1 database that of ``signoff-9``. Release 1.0's was that of ``signoff-7``: a clean
clone of commit ``4a8d27f`` built both revisions with ``make signoff
THREADS=8``, the ECO round included, and signed both off. The same round had first run on
the database of ``signoff-5`` (``eco1-claims``, below), whose 869 ps
sign-off failed only the static IR drop on VSS; the grid change that
fixed it (``runs/power_grid.rst``, Bump landing) rebuilt the 909 ps
database, so the round ran again on the new one.

How a round works
-----------------

A round reads the database before it, extracts the routed wires and times
every mode (func, shift, capture) at SS and FF at 869 ps. It repairs only
where setup or hold slack is negative or a slew, capacitance or fanout
limit is broken, and then aims at 10 ps of setup and hold slack. The clock
nets and their drivers are kept as built. New and resized cells are
legalized around the others, which are locked for it, the wires of every
net on a changed cell are removed, and the global and detailed routes are
completed incrementally. The round then fills the rows again, counts the
changed instances against its start, checks the SLVT share against 25%,
and writes its database, DEF, netlist and SPEF under ``build/zrop/eco1``.
``make eco`` merges the GDS, gathers the last round in ``build/zrop/eco``
for the sign-off configuration ``signoff/zrop_eco.toml``, and proves each
round's netlist equal to the synthesized one.

Round 1 on the release 1.2.1 database
-------------------------------------

Release 1.2.1 mends the AXI slave, and both revisions were built again
from synthesis (``layout-1.2c``; sign-off run record, Release 1.2.1), with
the round script unchanged. At 869 ps the new 909 ps database missed setup
by 33.1 ps at SS (TNS -4,613 ps), in the same claim decision as below, and
met hold (+9.2 ps at FF). The round resized 148 cells, added one and moved
one:

.. code-block:: text

   eco1: worst setup -33.1 ps, worst hold 9.2 ps, 0 limit violations
   eco1: 523 nets to route again
   eco1: added   1 instances
   eco1: removed 0 instances
   eco1: resized 148 instances
   eco1: moved   1 instances
   eco1: changed 149 instances in all
   eco1: SLVT 132 of 80349 cells (0.16%)
   eco1: 0 routing violations
   eco1: 0 antenna violations
   eco1: slow setup WNS 10.1 ps TNS 0.0 ps, hold WNS 31.2 ps TNS 0.0 ps
   eco1: fast setup WNS 183.5 ps TNS 0.0 ps, hold WNS 9.2 ps TNS 0.0 ps

After the round the L2 interface's write data into a bank's data file,
the tag reads into the claimant distances and the claim pointer limit,
each at about +10 ps by the flow's timing. The equivalence checker proved
the round's netlist equal to the synthesized one (exit 0). In
``signoff-12`` the sign-off command counts 150 changes against the limit
of 1,500, with +12.7 ps of setup and +9.2 ps of hold:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 270 s
   PASS  slack        54 of 54 items passed, 530 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS zrop_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: power_mw=224.86 period_ns=0.869 setup_slack_ns=0.012724 hold_slack_ns=0.009239 cells_changed=150 logic_power_mw=26.301

Round 1 on the release 1.2 database
-----------------------------------

Release 1.2 gates the clocks of the register groups (plan, Clock gating)
and sizes the outline again, so the 909 ps database is new. The round
script is the same as for release 1.1. The figures below are those of the
first gated layout (``layout-1.2b``, clock gating layout record).

At 869 ps the 909 ps database missed setup by 24.6 ps at SS (TNS
-4,201 ps), in the claim decision: from the registered commit pointer
through the claim queue's shift into the entry registers, 23 to 29 stages
and about 755 ps of logic with under 8 ps of wire. Hold met everywhere
(+10.1 ps at FF). The round resized 167 cells, 149 of them to SLVT, and
added and removed none. One resized cell was moved by legalization:

.. code-block:: text

   eco1: worst setup -24.6 ps, worst hold 10.1 ps, 0 limit violations
   eco1: 557 nets to route again
   eco1: changed 167 instances in all
   eco1: SLVT 149 of 78993 cells (0.19%)
   eco1: 0 routing violations
   eco1: 0 antenna violations
   eco1: timing after at 869 ps
   eco1: slow setup WNS 8.5 ps TNS 0.0 ps, hold WNS 17.5 ps TNS 0.0 ps
   eco1: fast setup WNS 183.5 ps TNS 0.0 ps, hold WNS 10.1 ps TNS 0.0 ps

The equivalence checker proved the round's netlist equal to the
synthesized one (exit 0). The sign-off command's goal counts the resize
and the move of that one cell apart, 168 changes against the limit of
1,500 (``signoff-11``).

.. list-table::
   :header-rows: 1

   * - round
     - added
     - removed
     - resized
     - moved
     - in all
     - SLVT share
     - port-register skew at 869 ps
   * - ``eco1`` on ``layout-1.2b``
     - 0
     - 0
     - 167
     - 1 (also resized)
     - 167
     - 0.19%
     - 9.6 ps (own check, SS), 10.6 ps (FF)

The worst setup paths in functional mode at SS, from the round's timing:

.. code-block:: text

   before                                                          after
   -24.6  u_claim.commit_q[1] -> u_claim.entry_tag[0][13]     +8.5  gen_bank[1].u_bank.u_tag.u_macro/rdata_out[0] -> u_claim.entry_dist[0][7]
   -24.0  u_claim.commit_q[1] -> u_claim.entry_tag[0][12]     +9.4  gen_bank[1].u_bank.u_tag.u_macro/rdata_out[0] -> u_claim.entry_dist[2][8]
   -23.9  u_claim.commit_q[1] -> u_claim.entry_tag[0][10]     +9.7  u_l2if.fill_op[1][3] -> u_l2if.table_filled[3]

After the round bank 1's tag reads into the claimant distances limit,
which cross the band from the north row (design review, DR-31), with the
L2 interface's retire test close behind.

The sign-off command on the round, in ``signoff-11`` (sign-off run
record), which rebuilt the same round in a clean clone of ``b501a95``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 634 s
   PASS  slack        54 of 54 items passed, 2149 s
   PASS  power        3 of 3 items passed, 2160 s
   PASS  ir           2 of 2 items passed, 3114 s
   PASS  clocks       18 of 18 items passed, 4915 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS zrop_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: power_mw=224.87 period_ns=0.869 setup_slack_ns=0.009728 hold_slack_ns=0.010335 logic_power_mw=26.362

Its first run, the groups ``g869-1.2a`` on a commit that did not land,
gave the same figures.

The own checks of ``signoff-11`` passed on the round: scan, the
four-state reset check, SLVT 0.19% at its highest, utilization, port skew,
reserved tracks, bump feed points and the four streaming-miss rates at
869 ps.

Round 1 on the release 1.1 database
-----------------------------------

The release 1.1 database is that of ``signoff-9``: a clean clone of commit
``e951892`` built both revisions with ``make signoff THREADS=8
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``, the ECO round included, and
signed both off. The round script is the same as for release 1.0.

At 869 ps the 909 ps database missed setup by 4.8 ps at SS, in the
forwarding loop of banks 1 and 0 (stage-6 entry back into itself, 20 to 21
stages and 680 ps of logic) and the claim decision (30 stages, 727 ps of
logic). Hold met everywhere (+11.4 ps at FF). The round resized 25 cells,
13 of them to SLVT, and added, removed and moved none:

.. code-block:: text

   eco1: worst setup -4.8 ps, worst hold 11.4 ps, 0 limit violations
   eco1: 90 nets to route again
   eco1: changed 25 instances in all
   eco1: SLVT 13 of 88142 cells (0.01%)
   eco1: 0 routing violations
   eco1: 0 antenna violations
   eco1: timing after at 869 ps
   eco1: slow setup WNS 9.9 ps TNS 0.0 ps, hold WNS 32.6 ps TNS 0.0 ps
   eco1: fast setup WNS 190.5 ps TNS 0.0 ps, hold WNS 11.3 ps TNS 0.0 ps

The equivalence checker proved the round's netlist equal to the
synthesized one (exit 0).

.. list-table::
   :header-rows: 1

   * - round
     - added
     - removed
     - resized
     - moved
     - in all
     - SLVT share
     - port-register skew at 869 ps
     - sign-off verdict
   * - ``eco1`` on ``signoff-9``
     - 0
     - 0
     - 25
     - 0
     - 25
     - 0.01%
     - 8.4 ps (own check, SS)
     - SIGNOFF PASS (``signoff-9``)

.. list-table::
   :header-rows: 1

   * - mode and corner
     - before (round)
     - after (round)
     - after (sign-off)
   * - func setup, SS
     - -4.8 ps
     - +9.9 ps
     - +15.4 ps
   * - func setup, FF
     - +190.5 ps
     - +190.5 ps
     - +190.8 ps
   * - hold in every mode, SS
     - +32.6 ps
     - +32.6 ps
     - +32.3 ps
   * - hold in every mode, FF
     - +11.4 ps
     - +11.3 ps
     - +10.5 ps

The worst setup paths in functional mode at SS, from the round's timing:

.. code-block:: text

   before                                                                after
   -4.8  gen_bank[1].u_bank.s6_entry[98] -> gen_bank[1].u_bank.s6_entry[154]    +9.9  gen_bank[0].u_bank.s6_entry[33] -> gen_bank[0].u_bank.s6_entry[137]
   -1.1  gen_bank[0].u_bank.s6_entry[32] -> gen_bank[0].u_bank.s6_entry[137]    +10.3 gen_bank[1].u_bank.s5_bypass[2] -> gen_bank[1].u_bank.s6_entry[144]
    0.0  u_claim.commit_q[1] -> u_claim.entry_tag[0][11]                        +11.0 gen_bank[1].u_bank.s5_bypass[2] -> gen_bank[1].u_bank.s6_entry[145]

Sign-off of the release database (``signoff-9``, 869 ps part):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 365 s
   PASS  slack        54 of 54 items passed, 1067 s
   PASS  ir           2 of 2 items passed, 1493 s
   PASS  drc          3 of 3 items passed, 1548 s
   PASS  mutants      2 of 2 items passed, 1781 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS zrop_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals held: 0.869 ns, 9.206 Gsample/s (at least 9.2) and 25 changed
instances (at most 1,500). The frozen check found no change to the logic,
pins, pin order, outline or clock tree. Power on the workload is 240.3 mW
and the drop 2.07% on VDD (14.5 mV) and 1.54% on VSS, estimates because
the register files' only power view is typical. The worst setup paths
after the round, in the sign-off run, are bank 1's tag reads into the
claimant distance (+15.4 ps), which cross the band from the north row
(design review, DR-31).

The own checks of the 869 ps revision, in the same run, at 869 ps:

.. code-block:: text

   scan PASS: 15491 scan flops in 16 chains of 968 to 969, every bit out after its chain's length with its inversion
   xprop PASS: 14 valid and ready outputs known in 135 cycles from reset, idle and with 8 quads
   vt_share PASS: highest SLVT share 0.01% at eco
   utilization PASS: start 50.0% of cells and macros, final 53.6%, eco 53.6%
   port_skew_SS PASS: SS 869 ps +8.4 ps;  port_skew_FF PASS: FF 869 ps +7.3 ps
   reserved_tracks PASS: 1247 reserved M7 tracks free of signal shapes (30049 M7 shapes)
   bumps PASS: signoff/zrop_eco.toml feeds 920 points, every zrop.def strap under each pad and no other
   miss_rate PASS: 5.333;  miss_rate_latency PASS: 5.333;  miss_rate_clean PASS: 5.302;  miss_rate_clean_latency PASS: 5.302

Round 1 on the release 1.0 database
-----------------------------------

At 869 ps the ``signoff-7`` database missed setup by 13.2 ps at SS, in
the test stage of bank 3 (``s6_entry`` to ``s6_entry``) and the claim
decision. Hold met everywhere (+11.6 ps at FF). The round repaired 451
endpoints:

.. code-block:: text

   eco1: worst setup -13.2 ps, worst hold 11.6 ps, 0 limit violations
   eco1: 584 nets to route again
   eco1: changed 166 instances in all
   eco1: SLVT 69 of 74412 cells (0.09%)
   eco1: 0 routing violations
   eco1: 0 antenna violations
   eco1: timing after at 869 ps
   eco1: slow setup WNS 8.8 ps TNS 0.0 ps, hold WNS 27.0 ps TNS 0.0 ps
   eco1: fast setup WNS 176.3 ps TNS 0.0 ps, hold WNS 10.2 ps TNS 0.0 ps

The repair resized 165 cells and added one hold buffer; nothing moved.
The equivalence checker proved the round's netlist equal to the
synthesized one (exit 0).

.. list-table::
   :header-rows: 1

   * - round
     - added
     - removed
     - resized
     - moved
     - in all
     - SLVT share
     - port-register skew at 869 ps
     - sign-off verdict
   * - ``eco1`` on ``signoff-7``
     - 1
     - 0
     - 165
     - 0
     - 166
     - 0.09%
     - 6.5 ps (sign-off)
     - SIGNOFF PASS (``signoff-7``)
   * - ``eco1`` on ``signoff-5``
     - 1
     - 0
     - 128
     - 1
     - 130
     - 0.07%
     - 5.8 ps (sign-off)
     - FAIL on ir only (``signoff-eco-3``)

.. list-table::
   :header-rows: 1

   * - mode and corner
     - before (round)
     - after (round)
     - after (sign-off)
   * - func setup, SS
     - -13.2 ps
     - +8.8 ps
     - +14.5 ps
   * - func setup, FF
     - +175.2 ps
     - +176.3 ps
     - +178.7 ps
   * - func hold, SS
     - +36.0 ps
     - +27.0 ps
     - +26.6 ps
   * - func hold, FF
     - +11.6 ps
     - +10.2 ps
     - +9.9 ps

The shift and capture modes have the same hold figures as func in the
round's timing. The worst setup paths in functional mode at SS, from the
round's timing:

.. code-block:: text

   before                                                               after
   -13.2  gen_bank[3].u_bank.s6_entry[100] -> gen_bank[3].u_bank.s6_entry[159]   +8.8  u_l2if.flush_slot[6] -> u_claim.arrive_tag[0][2][3]
   -13.1  u_claim.claim_ptr[0] -> u_claim.entry_line[10][19]                      +9.0  u_regs.evictions_q[0] -> u_regs.evictions_q[31]
   -12.6  u_claim.claim_ptr[0] -> u_claim.entry_line[10][8]                       +9.1  u_l2if.bus_entry[1][0] -> bank 2 data macro wdata_in[41]

Sign-off of the release database (``signoff-7``, 869 ps part):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 262 s
   PASS  slack        54 of 54 items passed, 682 s
   PASS  power        3 of 3 items passed, 1054 s
   PASS  ir           2 of 2 items passed, 1202 s
   PASS  drc          3 of 3 items passed, 1127 s
   PASS  mutants      2 of 2 items passed, 1317 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS zrop_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals held: 0.869 ns, 9.206 Gsample/s (at least 9.2) and 166 changed
instances (at most 1,500). The frozen check found no change to the logic,
pins, pin order, outline or clock tree. Power on the workload is 233.4 mW
and the drop 2.15% on VDD and 2.46% on VSS (17.2 mV), estimates because
the register files' only power view is typical.

The own checks of the 869 ps revision, in the same run, at 869 ps:

.. code-block:: text

   scan PASS: 12838 scan flops in 16 chains of 802 to 803, every bit out after its chain's length with its inversion
   xprop PASS: 14 valid and ready outputs known in 138 cycles from reset, idle and with 8 quads
   vt_share PASS: highest SLVT share 0.09% at eco
   utilization PASS: at most 75% (final 72.4%, eco 72.4%)
   port_skew_SS PASS: SS 869 ps -7.8 ps;  port_skew_FF PASS: FF 869 ps +5.4 ps
   reserved_tracks PASS: 1013 reserved M7 tracks free of signal shapes
   bumps PASS: signoff/zrop_eco.toml feeds 530 points, every zrop.def strap under each pad and no other
   miss_rate FAIL: 3.556 samples a cycle with every line new, below 4.8 (listed; so are the other three)

Round 1 on the ``signoff-5`` database
-------------------------------------

This round ran with ``make eco THREADS=8`` on the ``signoff-5`` database,
in that clone brought to commit ``4ade0e9``, which adds the ECO stage and
changes no layout input. The sign-off run of the 869 ps revision is
``signoff-eco-3`` (``make signoff-eco SIGNOFF_JOBS=8`` in the same clone,
41 minutes to its verdict).

At 869 ps the 909 ps database missed setup by 14.0 ps at SS, all of it in
the claim unit: the claim pointer through the claim decision into the
queue's entry registers, and the queue count into the tag read addresses.
Hold met everywhere (+9.2 ps at FF, on completion-port inputs). The round
repaired 367 endpoints:

.. code-block:: text

   eco1: worst setup -14.0 ps, worst hold 9.2 ps, 0 limit violations
   eco1: 439 nets to route again
   eco1: changed 129 instances in all
   eco1: SLVT 55 of 73497 cells (0.07%)
   eco1: 0 routing violations
   eco1: timing after at 869 ps
   eco1: slow setup WNS 9.1 ps TNS 0.0 ps, hold WNS 30.1 ps TNS 0.0 ps
   eco1: fast setup WNS 177.7 ps TNS 0.0 ps, hold WNS 9.2 ps TNS 0.0 ps

The repair reported 129 resizings, 115 of them threshold-voltage swaps
(55 cells end as SLVT) and 14 changes of drive, and one hold buffer; the
round counts 128 cells resized against its start. The equivalence checker
proved the round's netlist equal to the synthesized one (exit 0).

.. list-table::
   :header-rows: 1

   * - round
     - added
     - removed
     - resized
     - moved
     - in all
     - SLVT share
     - port-register skew at 869 ps
     - sign-off verdict
   * - ``eco1``
     - 1
     - 0
     - 128
     - 1
     - 130 (sign-off count)
     - 0.07%
     - 5.8 ps (sign-off)
     - FAIL on ir only (``signoff-eco-3``)

The round prints 129 instances changed in all, while the sign-off
command's ``cells_changed`` sums its four kinds (added, removed, resized,
moved) to 130.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - before (round)
     - after (round)
     - after (sign-off)
   * - func setup, SS
     - -14.0 ps
     - +9.1 ps
     - +13.9 ps
   * - func setup, FF
     - +175.1 ps
     - +177.7 ps
     - +178.5 ps
   * - func hold, SS
     - +34.1 ps
     - +30.1 ps
     - +30.0 ps
   * - func hold, FF
     - +9.2 ps
     - +9.2 ps
     - +9.0 ps
   * - shift and capture hold, FF
     - +9.2 ps
     - +9.2 ps
     - +9.4 ps

The worst setup paths in functional mode at SS, from the round's timing:

.. code-block:: text

   before                                                 after
   -14.0  u_claim.claim_ptr[0] -> u_claim.entry_tag[3][14]    +9.1  gen_bank[1].u_bank.s6_entry[68] -> gen_bank[1].u_bank.s6_mask[2]
   -12.2  u_claim.claim_ptr[0] -> u_claim.entry_dist[11][1]  +10.0  u_claim.commit_q[4] -> u_claim.entry_line[3][10]
   -10.6  u_claim.count[3] -> u_claim.tag_raddr[8]           +10.1  u_l2if.evict_active[1] -> u_claim.arrive_tag[0][2][3]

After the round the forwarding loop of bank 1 limits, as the plan expects,
with the claim decision close behind it.

Sign-off of that round (``signoff-eco-3``)
------------------------------------------

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 261 s
   PASS  slack        54 of 54 items passed, 561 s
   PASS  power        3 of 3 items passed, 1009 s
   FAIL  ir           1 of 2 items passed, 1205 s
           fail drop/VSS: 3.0266 % (at most 3), 21.2 mV at gen_bank[2].u_bank.u_tag.u_macro (49.75, 9.936)
   PASS  drc          3 of 3 items passed, 1303 s
   PASS  mutants      2 of 2 items passed, 1440 s
   SIGNOFF FAIL zrop_eco (not signed off): 28 passed; failed: ir; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, with the goals of the revision: 0.869 ns,
9.206 Gsample/s (at least 9.2) and 130 changed instances (at most 1,500).
The frozen check found no change to the logic, pins, pin order, outline
or clock tree.

The IR drop fails by 0.19 mV. The workload draws 233.2 mW at 869 ps
against 225.6 mW at 909 ps, and the VSS drop at the tag register file of
bank 2, in the south macro row, rises from 2.92% to 3.03%; VDD is at
2.82%. The south row's VSS current climbs about 25 um of M9 to the VSS
bumps between the rows. An ECO may not add straps, and the cells it may
touch draw about 15% of the power, most of it in flip-flops, so the fix
belonged to the 909 ps grid. It was made by landing each bump's pad on
every strap of its net under it (``runs/power_grid.rst``, Bump landing),
and the round at the top of this record ran on the rebuilt database.
Power and drop are estimates, because the register files' only power view
is typical.

Earlier runs
------------

Before the line claims, on the layout of ``baf4b2f``, round 1 found
nothing to repair at 869 ps (+27.3 ps of setup in its own timing), so its
DEF equalled its start, which the frozen check refuses to compare
(``signoff-eco-1``, ``signoff-eco-2`` in ``runs/runs.csv``). Two trial
rounds at 830 ps in a scratch folder (``eco-trial-830a`` and ``-830b``)
showed the repair and the frozen count at work, and that hold repair must
be limited to ends that miss (``eco/round1.tcl``). The power workload at
869 ps gave 2.97% on VSS there (``eco-power-1``).

Not checked
-----------

No second round ran on either database: one round met every limit. The
register files' timing and power views are typical only, so paths through
them, power and drop are estimates.
