Release 1.2 clock gating layout
===============================

Release 1.2 clocks every register group that loads on one enable through
a gate of its own (plan, Clock gating). This record covers the first
layout of the gated RTL: synthesis, the new outline, the tree through the
gates, the 909 ps timing, the ECO round to 869 ps, and the sign-off
command's results on it. The layout was first built as ``layout-1.2a``
on commits that did not land (release notes, Release 1.2). Every figure
below is from runs made again on commit ``b501a95``, whose RTL is that of
the freeze commit ``f0a2411``: ``layout-1.2b`` (``make final eco
THREADS=8``), which printed every line quoted here from its stage logs
as ``layout-1.2a`` had, and ``signoff-11``, the sign-off run from a clean
clone of the same commit. Timing is the flow's own at SS unless a
sign-off run is named.

Synthesis and outline
---------------------

The gates remove the recirculating multiplexer of about 10,000
flip-flops. Synthesis at 869 ps gives 61,231 cells of 14,580 um2 with 115
clock gates, against 75,914 cells of 15,875 um2 for release 1.1, with the
same 15,495 flip-flops. In the release 1.1 outline the floorplan stage read
46.0%, outside the 49.0% to 51.0% of the utilization check, so the core
was sized again at 50% and 1.6:1 (plan, Floorplan):

.. code-block:: text

   floorplan: 61209 cells of 10427 um2 with 15491 scan flops, macros 5465 um2
   floorplan: core 235.008 x 146.880 um (34518 um2), 46.0% starting utilization, die 239.328 x 151.200 um
   floorplan: core 224.640 x 140.400 um (31539 um2), 50.4% starting utilization, die 228.960 x 144.720 um
   floorplan: north row 142.3 um of macros and channels, gaps 0.0 38.0 38.0 um

The second line is from ``floorplan-1.1-outline``: the floorplan stage
run in a scratch clone of ``b501a95`` with release 1.1's core (235.008 by
146.88 um) set in ``flow/settings.tcl``. The other lines are from
``layout-1.2b``.

The utilization check reads 50.6% at the start and 56.1% at the final
stage. The macros, pins, reserved tracks and bump rows follow the outline
through the floorplan settings: the six bump rows are centred on the
lower die, VDD at 18.36, 61.56 and 104.76 um and VSS at 39.96, 83.16 and
126.36 um, 780 feed points in all (``make check-bumps``).

Clock tree
----------

After the first global placement each gate is moved to the centre of its
flip-flops and legalized. The tree builder then balanced the gated and free
branches to 11.7 ps, with gates about 160 ps ahead of the registers:

.. code-block:: text

   [INFO CTS-0901]  Latency 295.3 - 306.9 ps, skew 11.7 ps, largest slew at a register 49.2 ps, wire 43307 um
   [WARNING CTS-0927] clk reaches a clock gate or divider 159.3 ps before its last register.
   final: slow clk flops 15393 at 278.6 to 296.5 ps, mean 287.4, port registers 959 within 9.2 ps of it
   final: fast clk flops 15393 at 162.3 to 181.3 ps, mean 168.7, port registers 959 within 10.6 ps of it

The latency is about 60 ps longer than release 1.1's, since every gated
branch passes a gate and starts below it. The own port skew check found
every port register within 9.3 ps at SS and 10.8 ps at FF of its clock's
mean, against its 30 ps target and the 45.5 ps of the sign-off rule.

Timing at 909 ps
----------------

.. code-block:: text

   final: at 909 ps, WNS 15.4 ps, TNS 0.0 ps
   slack    logic    wire     stages span    start -> end
   15.4     758.7    7.2      29     29.9    u_claim.commit_q[1] -> u_claim.entry_tag[0][13]
   16.0     757.1    7.8      27     30.9    u_claim.commit_q[1] -> u_claim.entry_tag[0][12]
   16.1     757.2    7.7      27     29.2    u_claim.commit_q[1] -> u_claim.entry_tag[0][10]

The three worst setup paths are the claim decision, from the registered
commit pointer through the claim queue's shift into the entry registers,
29 stages with under 8 ps of wire, so logic limits them, as in release
1.1. Next come the tag reads of bank 1 into the claim queue's distances
(17.6 ps, 540 ps of logic and 16 ps of wire over 128 um). Hold is met by
17.5 ps at SS and 10.1 ps at FF in every mode.

The worst paths into the gates' enables are the fill buffers' beat
enables, from the request-taken pointer through the fill-slot choice:

.. code-block:: text

   final: worst paths into 115 clock gate enables
   slack    logic    wire     stages span    start -> end
   105.8    418.2    15.5     10     94.5    u_l2if.req_taken_ptr[5] -> u_l2if.gen_fill_line[1].u_cg_fill_depth_low.u_icg/ENA
   111.3    387.7    23.5     9      84.4    u_l2if.req_taken_ptr[5] -> u_l2if.gen_fill_line[3].u_cg_fill_depth_low.u_icg/ENA
   117.4    390.4    13.9     6      105.1   u_l2if.fill_slot[0] -> u_l2if.gen_fill_line[4].u_cg_fill_depth_high.u_icg/ENA

At 869 ps they keep 65.8 ps. The sign-off run below gave 20.2 ps of
setup and 10.3 ps of hold at 909 ps.

ECO round to 869 ps
-------------------

Before the round the 909 ps database missed 869 ps by 24.6 ps (TNS
-4,201 ps) on the same claim paths. One round resized 167 instances (no
addition or removal, one cell moved by legalization), which took the SLVT
share to 0.19%, and its own extraction then met 869 ps by 8.5 ps
(ECO record). The round's netlist is proved equal to the synthesized
one (``make eco``).

Sign-off and own checks
-----------------------

``signoff-11`` (sign-off run record, Eleventh sign-off run) rebuilt the
same databases in a clean clone of ``b501a95`` and passed every check of
the 909 ps configuration, with these figures among others:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1545 s
   PASS  power        3 of 3 items passed, 1882 s
   PASS  ir           2 of 2 items passed, 2408 s
   PASS  mutants      2 of 2 items passed, 2660 s
   PASS  clocks       18 of 18 items passed, 3810 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS zrop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: power_mw=217.65 period_ns=0.909 setup_slack_ns=0.020167 hold_slack_ns=0.010334 logic_power_mw=25.196

The logic power goal passed (25.2 mW against 27.9). The drop is 2.62% on
VDD and 2.65% on VSS, against 3%. It was 2.00% and 1.49% in release 1.1:
the lower die holds six bump rows where the taller one held seven, so
each macro row has one rail's row over it and the other's about 20 um off.
The bench passed 15 of 15, coverage 99.8% of lines and branches,
gate-level simulation 24 of 24 on the synthesized and final netlists,
equivalence, and mutants 29 of 30 and 18 of 20 (plan, Verification).
The first runs of these groups (``g909-1.2a``, ``g869-1.2a`` and
``mutants-1.2``, on commits that did not land) gave the same figures.

The own checks of the same run passed on the 909 ps database: scan (16
chains of 968 to 969 flip-flops, every bit out after its chain's length),
the four-state reset check, SLVT 0.00%, utilization, port skew at SS and
FF, reserved tracks, bump feed points and the four streaming-miss rates
(5.333, 5.333, 5.302 and 5.302 samples a cycle).

Tree-stage report at 909 ps
---------------------------

Release 1.1's tree stage reported output paths from the core reset
synchronizer missing 909 ps by up to 128 ps, which no later stage and no
sign-off run showed (release 1.1 outline record, Not checked). Every output path
read about as far short there, not only the synchronizer's. The cause is
the order in which the stage read the constraints. The port budgets count
from the mean clock arrival, as a reference pin that the SDC's helper
picks from the registers of every scene loaded. The tree stage first read
all three modes, then read the functional SDC again after the tree, and
its reports read it a third time for each period. Read while the scan
modes had their clocks, the functional budgets took an AXI register as
their reference, which ``clk`` reaches only in the scan modes
(``test_mode`` bypasses the divider there). In functional mode that pin
has no ``clk`` arrival, so every output budget lost the tree's latency.
``make budget-reference`` (``scripts/budget_reference.tcl``) shows it on
the tree stage of ``layout-1.2b``:

.. code-block:: text

   budget: functional constraints alone                 reference u_colorif.gen_lane[0].depth_q[120]$_DFF_P_/CLK l2_req_valid required 659.6 ps, slack 66.7 ps
   budget: scan modes read after them                   reference u_axi.rdata_q[11]$_DFF_P_/CLK            l2_req_valid required 659.6 ps, slack 66.7 ps
   budget: functional read again after the scan modes   reference u_axi.rdata_q[11]$_DFF_P_/CLK            l2_req_valid required 384.0 ps, slack -208.8 ps
   budget: scan clocks dropped, all read again          reference u_axi.rdata_q[11]$_DFF_P_/CLK            l2_req_valid required 659.6 ps, slack 66.7 ps

(The reference printed is the one the helper would pick at that moment;
the budgets keep the one picked when the functional SDC was read.) The
stage's timing repair after the tree read the same constraints, so
release 1.1 repaired output paths that were not short. The final stage
read the constraints once, in order, which is why its reports were right.

The sign-off command times each mode and corner in a session of its own.
Its effective constraints in ``signoff-11`` give ``l2_req_valid`` a budget of
0.5 ns in functional mode and 5 ns in shift and capture, each from a
register that ``clk`` reaches in that mode (for example
``u_l2if.gen_fill_line[2].depth_low[34]`` in functional mode at SS), and
its slack group passed in every mode. So every sign-off mode times these
paths, and no constraint leaves a real path untimed. The flow now reads
the functional SDC alone before the tree, then every mode after it, and
the stage reports drop the scan modes' clocks before they read the
functional SDC again (commit ``a4305d3``).

Not checked
-----------

The first runs of the sign-off groups left the clocks group out on the ECO
database; ``signoff-11`` ran it there too (sign-off run record). Idle and
overdraw power of this layout are in the power record.
