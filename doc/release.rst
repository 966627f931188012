zrop releases
=============

Each release delivers both revisions of zrop: the first stepping at 909 ps
(1.10 GHz) and the second at 869 ps (1.15 GHz), reached from the first by
a timing ECO on its frozen database. Release 1.2.1 is the current one.
Release 1.2 stays buildable from its commit, ``f381eb3``, release 1.1 from
``474a14b`` and release 1.0 from ``a66f1cb``.

Release 1.2.1
-------------

Release 1.2.1 is release 1.2 with one mend of the AXI slave. The slave
now goes on from an offer of ``axi_awready`` and ``axi_wready``, or of
``axi_arready``, only when the transfer took place at the pins on that
edge, and goes back to idle otherwise. In release 1.2 an AXI reset whose
pin fell in the ``axi_clk`` cycle of a write offer, with the master
dropping its valids as a master in reset does, made the registers perform
the previous write again: a ``CTRL`` value cleared by a core reset came
back, a ``FLUSH`` ran a second time, or an ``ERROR`` write-1-to-clear
cleared bits set since. The interface specification (Resets) allows only
the open access to take effect.

The RTL is frozen at ``d2af8f3``. Both revisions were built again from
synthesis with the outline, flow settings and ECO round of release 1.2
(``layout-1.2c``): the synthesized netlist and each ECO netlist are proved
equal to the mended RTL. ``signoff-12`` ran ``make signoff THREADS=8
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in one call from a clean clone of
``a91a371`` and gave SIGNOFF PASS on both revisions (28 and 29 passed,
goals 6 of 6 and 9 of 9), with every own check passing on both; its
figures renew ``runs/signoff.csv`` (sign-off run record, Release 1.2.1).
The release commit is ``b91e970``, which adds to ``a91a371`` only records
and documents. ``make signoff SIGNOFF_FLAGS=--release`` in one call from a
clean clone of it rebuilt both databases, ran the sign-off command in
release mode on each and every own check on each: SIGNOFF PASS at 909 ps
(29 passed, goals 6 of 6, record 28 of 28, ``release-1.2.1-909``) and at
869 ps (30 passed, goals 9 of 9, record 30 of 30, ``release-1.2.1-869``),
with figures equal to those of ``signoff-12`` (sign-off run record,
Release 1.2.1 run). Later commits change only run records and documents.

The bench's resets test ends with the case: an AXI reset at a write offer
after a ``CTRL`` write and a core reset, after a ``FLUSH`` write with eight
dirty lines, and after an ``ERROR`` write-1-to-clear and a new error. It
failed on the RTL of release 1.2 (``CTRL`` read 0x0d, eight lines written
back, ``ERROR.ACK`` lost) and passes on this one. Every other test, run
and check is as in release 1.2.

The interface specification and the integration notes now ask that a
reset input be sampled low on at least four rising edges of ``clk``, so
held low for at least five periods, and settle ten outcomes they had left
open (completion and acknowledge readiness after a reset, ``STATUS`` at
the end of a flush, the window and bank count of the streaming-miss bar,
held L2 requests, when an AXI write is waiting, ``alloc_ready`` near 256
tags, withdrawn allocation requests, the acknowledge samples of the reset
handshakes and when a tag counts as committed).

.. list-table::
   :header-rows: 1

   * - figure
     - 909 ps
     - 869 ps
   * - throughput on the sustained workload
     - 8.80 Gsample/s
     - 9.206 Gsample/s
   * - streaming-miss rate, write-backs / new lines only
     - 5.333 / 5.302
     - 5.333 / 5.302
   * - logic power, sustained / overdraw / idle (release 1.1)
     - 25.13 / 19.41 / 6.42 mW (39.84 / 37.54 / 29.27)
     - 26.30 / 20.31 / 6.73 mW (41.67 / 39.27 / 30.65)
   * - power at TT on the workload (estimate)
     - 217.63 mW
     - 224.86 mW
   * - setup at SS, hold at SS / FF
     - +10.5 ps, +30.5 / +9.2 ps
     - +12.7 ps, +30.6 / +9.2 ps
   * - static IR drop, VDD / VSS (estimates)
     - 2.62% / 2.65%
     - 2.72% / 2.74%
   * - starting utilization, final utilization
     - 50.6%, 56.4%
     - (the same layout)
   * - instances changed by the ECO, SLVT share
     - (frozen start)
     - 150 changes (148 resized, one added, one moved), 0.16%

The sustained figures are from ``signoff-12``; overdraw and idle are from
``power-1.2c`` on the same databases (power record, Release 1.2.1).

What stays open in 1.2.1:

- Claims can wait on a claimant from 512 claims back (DR-23), and no run
  measures how often.
- Power and IR drop are estimates, because the register files have a
  typical-only view, and about 192 mW of the block's power is theirs as
  the sign-off check counts it. Their clocks are not gated.
- The IR margin is smaller than release 1.1's (2.74% against 3% at
  869 ps), because the lower die holds six bump rows, and it rests on the
  bump landing of the integration notes.
- The setup margin at 909 ps is 10.5 ps, on the claim decision
  (``u_claim.commit_q`` to ``entry_tag``), against 20.2 ps in release 1.2
  and 45.8 ps in release 1.1; the same RTL of that unit and the same
  settings gave a layout 9.7 ps slower there. The claim decision paths of
  release 1.2 were already about 25 ps slower than in release 1.1, and the
  cause in synthesis was not traced.
- Hold at FF is met by 9.2 ps, against 10.3 ps in release 1.2.
- With six fill buffers the write-back rate falls below five's, which is
  not diagnosed (release 1.1).
- The sign-off power check adds the locked ``[power] macro_mw`` (58 mW
  for the 22 files, the requirements' figure) to the files' own Liberty
  power (about 134 mW), so the files count 192 to 199 mW where the
  requirements count 58 mW. Both revisions pass with the larger figure.

Release 1.2
-----------

Release 1.2 cuts logic power by clock gating. Every register group that
loads on one enable is clocked through a gate of its own, the outline is
sized again for the smaller netlist, and every target of the
specification and every own check of release 1.1 still holds. The RTL of
release 1.2 was frozen at ``f0a2411``.

The first runs of this release were made on commits that did not land:
the machine that held them was shut down before they were pushed, and
only its working files survived. Among those runs were ``signoff-10``, on
commit ``7722fa8``, and the first release runs ``release-1.2-909`` and
``release-1.2-869``, on commit ``8aff03b``; ``runs/runs.csv`` keeps each,
marked so. The files were committed again: the tool hooks (``f0a537d``),
the RTL freeze (``f0a2411``), the flow and checks (``a4305d3``) and the
records (``b501a95``). Each run whose figures the records give for this
release was made again on these commits, and each gave the figures of its
first run: the layout (``layout-1.2b``), the enable activity
(``activity-1.2b``), the power runs of both releases (``power-1.2b``,
``power-1.1b``) and the sign-off (``signoff-11``). The one difference is
the own method's calibration, whose logic figure reads 39.70 mW where the
first record gave 39.71 mW (power record, Calibration). Two experiments of
the first runs, the own power method started from X, were not repeated,
and the power record names them as such.

``signoff-11`` built both databases from a clean clone of ``b501a95``,
the ECO round included, gave SIGNOFF PASS on both, and its ``--record``
left ``runs/signoff.csv`` as ``signoff-10`` had written it. The release
commit is ``f381eb3``, which changes from ``b501a95`` only records and
documents and adds the diagnostic target ``make budget-reference``.
``make signoff SIGNOFF_FLAGS=--release`` in one call from a clean clone
of ``f381eb3`` then rebuilt both databases, ran the sign-off command in
release mode on each and every own check on each: SIGNOFF PASS at 909 ps
(29 passed, goals 6 of 6, record 28 of 28, ``release-1.2b-909``) and at
869 ps (30 passed, goals 9 of 9, record 30 of 30, ``release-1.2b-869``),
with figures equal to those of ``signoff-11`` (sign-off run record,
Release 1.2 run on the re-committed tree). Later commits change only run
records and documents.

Every one of the project's own checks passes on both revisions, the four
streaming-miss rates included, and nothing stands in ``signoff/pending``.

What changed from 1.1, and why:

- 114 clock gates in the units, each on the load enable of one register
  group, hold 13,116 of the 15,495 flip-flops (plan, Clock gating). In
  release 1.1 those registers were recirculating multiplexers ahead of
  flip-flops clocked every cycle, and flip-flops and the clock tree drew
  over three quarters of the logic power. Each enable is a register or
  shallow logic of registers, and no unit gate's enable takes a block
  input. The gates are transparent in shift, so the scan chains are as
  before, and gated registers with a reset are clocked while it is
  asserted. The register files' clocks stay ungated.
- Logic power on the sustained workload falls from 39.84 to 25.20 mW at
  909 ps and from 41.67 to 26.36 mW at 869 ps (63% of release 1.1's at
  both, against the new goal of at most 70%), overdraw from 37.54 to 19.44
  mW and from 39.27 to 20.34 mW, and idle from 29.27 to 6.35 mW and from
  30.65 to 6.65 mW (power record). Both sign-off configurations carry the
  goal.
- A new outline, sized for 50% starting utilization of the gated netlist,
  which started at 46.0% in release 1.1's: die 228.96 by 144.72 um (33,135
  um2), core 224.64 by 140.4 um. The macros, pins, reserved tracks and bump
  rows follow it, and the integration notes give the new pin spans and bump
  positions. The specification's die ceiling is now 36,200 um2, release
  1.1's die.
- The layout moves each clock gate to the centre of its flip-flops after
  the first placement, and the tree is built through the gates (11.7 ps of
  skew, gates about 160 ps ahead of the registers).
- The tree stage read the functional constraints again after the scan
  modes', which took an AXI register as the port budgets' reference and
  made every output path read over 100 ps short there. It now reads them
  in order, and its repair no longer works on paths that are not short
  (clock gating layout record, Tree-stage report at 909 ps).
- The bench is locked as it stood at release 1.1 and passes unchanged on
  the gated RTL and on every netlist. Own runs measure each gate's enable
  activity (``make activity``) and logic power at idle (``make
  power-idle``), calibrated within 0.4% against the sign-off power check.

.. list-table::
   :header-rows: 1

   * - figure
     - 909 ps
     - 869 ps
   * - throughput on the sustained workload
     - 8.80 Gsample/s
     - 9.206 Gsample/s
   * - streaming-miss rate, write-backs / new lines only
     - 5.333 / 5.302
     - 5.333 / 5.302
   * - logic power, sustained / idle (release 1.1)
     - 25.20 / 6.35 mW (39.84 / 29.27)
     - 26.36 / 6.65 mW (41.67 / 30.65)
   * - power at TT on the workload (estimate)
     - 217.65 mW
     - 224.87 mW
   * - setup at SS, hold at FF
     - +20.2 ps, +10.3 ps
     - +9.7 ps, +10.3 ps
   * - static IR drop, VDD / VSS (estimates)
     - 2.62% / 2.65%
     - 2.72% / 2.74%
   * - starting utilization, final utilization
     - 50.6%, 56.1%
     - (the same layout)
   * - instances changed by the ECO, SLVT share
     - (frozen start)
     - 168 (167 resized, one also moved), 0.19%

What stays open in 1.2:

- Claims can wait on a claimant from 512 claims back (DR-23), and no run
  measures how often.
- Power and IR drop are estimates, because the register files have a
  typical-only view, and about 192 mW of the block's power is theirs as
  the sign-off check counts it. Their clocks are not gated.
- The IR margin is smaller than release 1.1's (2.74% against 3% at
  869 ps), because the lower die holds six bump rows, and it rests on the
  bump landing of the integration notes.
- The setup margin at 869 ps after the ECO is 9.7 ps, against 15.4 ps in
  release 1.1. The claim decision limits both revisions before the round,
  and its paths are about 25 ps slower than in release 1.1 (+20.2 against
  +45.9 ps at 909 ps); the cause in synthesis was not traced.
- With six fill buffers the write-back rate falls below five's, which is
  not diagnosed (release 1.1).
- The sign-off power check adds the locked ``[power] macro_mw`` (58 mW
  for the 22 files, the requirements' figure) to the files' own Liberty
  power (about 134 mW), so the files count 192 to 198 mW where the
  requirements count 58 mW. Both revisions pass with the larger figure.


Release 1.1
-----------

Release 1.1 delivers the line buffers that meet the streaming-miss rate
and an outline sized for their netlist. The RTL is frozen at ``951aef2``.
The release commit is ``474a14b``. ``signoff-9`` built both databases
from a clean clone of commit ``e951892``, the ECO round included, gave
SIGNOFF PASS on both and renewed ``runs/signoff.csv``, and the release
commit changes only run records and documents after it. ``make signoff
SIGNOFF_FLAGS=--release`` in one call from a clean clone of ``474a14b``
then rebuilt both databases, ran the sign-off command in release mode on
each and every own check on each: SIGNOFF PASS at 909 ps (29 passed,
record 27 of 27, ``release-1.1-909``) and at 869 ps (30 passed, goals 8 of
8, record 29 of 29, ``release-1.1-869``), with figures equal to those of
``signoff-9`` (``runs/signoff.rst``, Release 1.1 run). Later commits
change only run records and documents.

Every one of the project's own checks passes on both revisions, the four
streaming-miss rates included, and nothing stands in ``signoff/pending``.

What changed from 1.0, and why:

- Five fill and three eviction buffers, in place of two and two. Release
  1.0 missed the streaming-miss bar of 4.8 samples a cycle (3.556 with
  write-backs, 3.535 without; design review, DR-17). A sweep of every count
  from two to six fill and two to four eviction buffers found five and three
  the least storage that meets it in all four streams (5.333 / 5.302;
  ``runs/line_claims.rst``).
- The fill data register at the L2 pins loads every beat, because the fill
  valid pin's fan-out to its 256-bit enable gave the worst 909 ps paths of
  release 1.0.
- A new outline, sized for 50% starting utilization of the new netlist: die
  239.328 by 151.2 um (36,186 um2), core 235.008 by 146.88 um. Release 1.0
  started at 67.5% of a core sized for the netlist before line claims. The
  utilization check now fails a starting utilization outside 49.0% to
  51.0% (``runs/outline.rst``).
- The L2 pins are ordered along the data flow, and the supply-bump rows of
  the IR-drop check are centred on the taller die (design review, DR-27
  and DR-30). The integration notes give the new pin spans and bump
  positions.
- The bench gained three directed buffer tests, run inside the hold and
  flush runs, and the overdraw run's rate a figure of its own
  (``bench_overdraw_samples_per_cycle``). The Murphi models follow the new
  buffer counts.

.. list-table::
   :header-rows: 1

   * - figure
     - 909 ps
     - 869 ps
   * - throughput on the sustained workload
     - 8.80 Gsample/s
     - 9.206 Gsample/s
   * - streaming-miss rate, write-backs / new lines only
     - 5.333 / 5.302
     - 5.333 / 5.302
   * - setup at SS, hold at FF
     - +45.8 ps, +11.2 ps
     - +15.4 ps, +10.5 ps
   * - static IR drop, VDD / VSS (estimates)
     - 2.00% / 1.49%
     - 2.07% / 1.54%
   * - power at TT on the workload (estimate)
     - 232.4 mW
     - 240.3 mW
   * - starting utilization, final utilization
     - 50.0%, 53.6%
     - (the same layout)
   * - instances changed by the ECO, SLVT share
     - (frozen start)
     - 25, 0.01%

All from ``signoff-9``.

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL, frozen at ``951aef2``
     - ``rtl/``
   * - Testbench and reference model, Murphi models
     - ``tb/``, ``tests/``, ``model/``
   * - Constraints by mode
     - ``constraints/``
   * - Synthesis, floorplan, power grid, scan, placement, clock tree and
       routing scripts
     - ``tools/``, ``flow/``
   * - ECO scripts and round
     - ``eco/`` (one round, 25 instances resized, 0.01% SLVT)
   * - Sign-off configurations
     - ``signoff/zrop.toml`` (909 ps), ``signoff/zrop_eco.toml`` (869 ps)
   * - Hand-off views of both revisions
     - built by ``make views`` into ``build/views/`` (not in the
       repository; last built from the databases of commit ``e951892``,
       each corner's Liberty in a session of its own); their use is in
       the integration notes
   * - Run records
     - ``runs/``

What stays open in 1.1
~~~~~~~~~~~~~~~~~~~~~~

- Claims can wait on a claimant from 512 claims back (DR-23); no run
  measures the rate of a stream that meets it.
- With six fill buffers the write-back rate falls below that of five
  (4.047 with three eviction buffers), which the sweep shows and no run
  has diagnosed.
- Power and IR figures are estimates, because the register files' only
  power view is typical. The sign-off command adds the specification's
  ``macro_mw`` to each register file's Liberty power, where the
  requirements count 58 mW for the 22 files; the grid passes with the
  larger figure.
- The IR figures assume the bump landing of the integration notes: rows
  centred on the die, and each pad joined to every M9 strap of its net
  under it. With the rows of release 1.0 the 909 ps revision reached 3.12%
  on VDD.
- The power and IR figures and the sweep's rates come from the bench's
  workloads only.

Release 1.0
-----------

Release 1.0 delivers both revisions of zrop: the first stepping at 909 ps
(1.10 GHz) and the second at 869 ps (1.15 GHz), reached from the first by
a timing ECO on its frozen database. The RTL is frozen at ``d3ec546``. The
release commit is ``a66f1cb``: ``make signoff`` in one call from a clean
clone of it rebuilt both databases, the ECO round included, and gave
SIGNOFF PASS on both (``signoff-8``), with figures equal to those that
``signoff-7`` recorded from ``4a8d27f``. Later commits change only run
records and documents.

Both revisions also pass the sign-off command's release mode on the
``signoff-8`` databases, which compares every recorded figure
(``release-1.0-909-final``, ``release-1.0-869-final``). Still, zrop is
**not fully signed off**: one of the project's own checks, the rate on a
stream of misses, fails on both revisions and stands in
``signoff/pending``.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL, frozen at ``d3ec546``
     - ``rtl/``
   * - Testbench and reference model, Murphi models
     - ``tb/``, ``tests/``, ``model/``
   * - Constraints by mode
     - ``constraints/``
   * - Synthesis, floorplan, power grid, scan, placement, clock tree and
       routing scripts
     - ``tools/``, ``flow/``
   * - ECO scripts and round
     - ``eco/`` (one round, 166 instances changed, 0.09% SLVT)
   * - Sign-off configurations
     - ``signoff/zrop.toml`` (909 ps), ``signoff/zrop_eco.toml`` (869 ps)
   * - Hand-off views of both revisions: GDS, abstract LEF, Liberty at SS
       and FF, netlist, SPEF at SS and FF, SDC for each mode
     - built by ``make views`` into ``build/views/`` (not in the
       repository; last built from the ``signoff-7`` databases, each corner's
       Liberty in a session of its own); their use is in the integration
       notes
   * - Run records
     - ``runs/``

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 909 ps
     - 869 ps
   * - throughput on the sustained workload
     - 8.80 Gsample/s
     - 9.206 Gsample/s
   * - setup at SS, hold at FF
     - +26.2 ps, +11.0 ps
     - +14.5 ps, +9.9 ps
   * - static IR drop, VDD / VSS (estimates)
     - 2.07% / 2.37%
     - 2.15% / 2.46%
   * - power at TT on the workload (estimate)
     - 225.8 mW
     - 233.4 mW
   * - instances changed by the ECO, SLVT share
     - (frozen start)
     - 166, 0.09%

All from ``signoff-7``; ``signoff-8`` printed the same figures.

Release runs
~~~~~~~~~~~~

The sign-off command's release mode (``signoff run --release``) holds each
configuration to its release bars, under which nothing may be open, and
compares every recorded figure with ``runs/signoff.csv``. It ran on both
databases of ``signoff-8``, in its clean clone of ``a66f1cb``:

- ``release-1.0-909-final`` (``signoff run signoff/zrop.toml --release -j
  8``, 25 minutes): SIGNOFF PASS, 29 passed, lock and record 26 of 26.
- ``release-1.0-869-final`` (``signoff run signoff/zrop_eco.toml --release
  -j 8``, 29 minutes): SIGNOFF PASS, 30 passed, lock, goals 8 of 8 and
  record 28 of 28.

The same two runs on the ``signoff-7`` databases at ``2258f73`` passed
too (``release-1.0-909``, ``release-1.0-869``).

Their sign-off lines are in ``runs/signoff.rst`` (Release runs). The
project's own checks are not part of release mode; they ran in
``signoff-7`` and ``signoff-8``.

What stayed open
~~~~~~~~~~~~~~~~

- The rate on a stream of new lines: 3.556 samples a cycle with
  write-backs and 3.535 without, at L2 round trips of 0 and 64 cycles,
  against 4.8 (design review, DR-17). Five fill and three eviction buffers
  reach 5.33 but do not fit the fixed outline (``runs/line_claims.rst``).
- Claims can wait on a claimant from 512 claims back (DR-23); no run
  measures the rate of a stream that meets it.
- Power and IR figures are estimates, because the register files' only
  power view is typical. The sign-off command adds the specification's
  ``macro_mw`` to each register file's Liberty power (192 mW at 909 ps
  for the 22 files), where the requirements count 58 mW; the grid passes
  with the larger figure.
- The IR figures assume that each bump's pad joins every M9 strap of its
  net under it (integration notes, Supply bumps).
