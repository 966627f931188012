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
