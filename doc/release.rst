zrop release 1.0
================

Release 1.0 delivers both revisions of zrop: the first stepping at 909 ps
(1.10 GHz) and the second at 869 ps (1.15 GHz), reached from the first by
a timing ECO on its frozen database. The RTL is frozen at ``d3ec546``. The
909 ps database was built in a clean clone of ``0632f22`` and the ECO round
at ``4ade0e9``; the commits since then change no input of the layout, only
checks, documents and run records.

Neither revision is fully signed off. The 909 ps revision gave SIGNOFF
PASS (``signoff-5``) but misses the streaming-miss rate, one of the
project's own checks. The 869 ps revision misses the static IR drop on VSS
by 0.19 mV (``signoff-eco-3``). Both items stand in ``signoff/pending``.

Contents
--------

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
     - ``eco/`` (one round, 130 instances changed, 0.07% SLVT)
   * - Sign-off configurations
     - ``signoff/zrop.toml`` (909 ps), ``signoff/zrop_eco.toml`` (869 ps)
   * - Hand-off views of both revisions: GDS, abstract LEF, Liberty at SS
       and FF, netlist, SPEF at SS and FF, SDC for each mode
     - built by ``make views`` into ``build/views/`` (not in the
       repository); their use is in the integration notes
   * - Run records
     - ``runs/``

Release runs
------------

The sign-off command's release mode (``signoff run --release``) holds each
configuration to its release bars, under which nothing may be open, and
compares every recorded figure with ``runs/signoff.csv``. The 909 ps
revision passed it (``release-909``, SIGNOFF PASS). The 869 ps revision's
figures were recorded first (``record-869``, SIGNOFF OPEN on the listed
VSS drop); its verdicts are in ``runs/signoff.rst`` (Release runs).

What stays open
---------------

- The rate on a stream of new lines: 3.556 samples a cycle with
  write-backs and 3.535 without, at L2 round trips of 0 and 64 cycles,
  against 4.8 (design review, DR-17). Five fill and three eviction buffers
  reach 5.33 but do not fit the fixed outline (``runs/line_claims.rst``).
- The VSS drop of the 869 ps revision, 3.027% against 3%, at the tag
  register file of bank 2. The fix belongs to the 909 ps grid and was not
  tried (``runs/eco.rst``).
- Claims can wait on a claimant from 512 claims back (DR-23); no run
  measures the rate of a stream that meets it.
- Power and IR figures are estimates, because the register files' only
  power view is typical.
- ``make signoff`` was not repeated from a clean checkout of the release
  commit; the records name the commit of each run.
