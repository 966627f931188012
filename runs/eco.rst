Timing ECO runs
===============

The second stepping of zrop runs at 869 ps. It is reached by a timing ECO
on the frozen routed database of the 909 ps revision (``make eco``), which
may size cells, swap their threshold voltage within the 25% SLVT share,
add buffers and move cells, and then routes the touched nets again. The
constraints are the same files, read with ``ZROP_CLK_PERIOD_PS=869``.

The first runs were made on a database built in a clean clone of commit
``baf4b2f`` with ``make final THREADS=8``. The last, ``signoff-eco-base``, was
``make signoff THREADS=8`` in one call after ``make clean``, at commit
``0c56696``. It rebuilt both revisions from synthesis, ran the ECO and its
equivalence proof, and then the whole sign-off and the own checks of each,
in 97 minutes. Both databases gave the same figures, and the final stage's
timing at 869 ps equals that of ``signoff-4`` (+27.3 ps at SS in the
flow's own timing).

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
and writes its database, DEF, netlist and SPEF under
``build/zrop/eco1``. ``make eco`` merges the GDS, gathers the last round in
``build/zrop/eco`` for the sign-off configuration
``signoff/zrop_eco.toml``, and proves each round's netlist equal to the
synthesized one.

Round 1
-------

Round 1 (``eco1``) found nothing to repair in either run, so it changed
nothing. From ``signoff-eco-base``:

.. code-block:: text

   eco1: worst setup 27.3 ps, worst hold 12.9 ps, 0 limit violations
   eco1: every scene meets setup, hold and the limits at 869 ps; nothing to repair
   eco1: changed 0 instances in all
   eco1: SLVT 0 of 44894 cells (0.00%)

Its DEF is byte for byte the DEF of the 909 ps revision, and the
equivalence checker proved its netlist equal to the synthesized one
(exit 0).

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
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0.00%
     - 6.8 ps at SS and FF (own check), 7.9 ps (sign-off, FF)
     - FAIL on frozen, goals and record (``signoff-eco-2``)

The slack at 869 ps, from the round's own timing and from the sign-off
runs ``signoff-eco-1`` and ``signoff-eco-2``, which agree, is the same
before and after the round:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func, round
     - +27.3 ps
     - +186.2 ps
     - +34.7 ps
     - +12.9 ps
   * - func, sign-off
     - +31.7 ps
     - +187.5 ps
     - +34.5 ps
     - +12.8 ps
   * - shift, round
     - +4531.5 ps
     - +4748.8 ps
     - +34.7 ps
     - +12.9 ps
   * - shift, sign-off
     - +4536.9 ps
     - +4748.9 ps
     - +34.5 ps
     - +12.8 ps
   * - capture, round
     - +4531.5 ps
     - +4748.8 ps
     - +34.7 ps
     - +12.9 ps
   * - capture, sign-off
     - +4536.9 ps
     - +4748.9 ps
     - +34.5 ps
     - +12.8 ps

The worst setup paths in functional mode at SS, before and after the
round, are these (the round's timing):

.. code-block:: text

   slack    logic    wire     stages span    start -> end
   27.3     639.0    7.2      14     34.1    gen_bank[3].u_bank.s5_quad[95]$_DFF_P_/QN -> gen_bank[3].u_bank.s6_entry[144]$_DFF_P_/D
   30.9     277.7    11.0     8      38.2    l2_fill_valid -> u_l2if.fill_data_q[233]$_DFFE_PP_/D
   31.3     274.7    11.4     8      39.8    l2_fill_valid -> u_l2if.fill_data_q[202]$_DFFE_PP_/D
   31.5     683.1    3.6      18     14.1    u_regs.evictions_q[0]$_SDFF_PP0_/QN -> u_regs.evictions_q[31]$_SDFF_PP0_/D

Sign-off's worst setup path is the L2 fill path to
``u_l2if.fill_data_q[233]`` (+31.7 ps). The worst hold paths, in the round
and in sign-off, end at scan inputs of the banks' stage-5 and stage-6
registers, at +12.9 and +12.8 ps at FF in every mode.

Sign-off of the ECO revision
----------------------------

``signoff-eco-1`` ran ``signoff run signoff/zrop_eco.toml -j 4 --out
build/signoff/eco`` on this layout at commit ``c9511de`` and took 40
minutes.

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 17 s
           error run: frozen.start is the final layout itself
   FAIL  power        2 of 3 items passed, 1303 s
           fail period/clk: the workload test=workload runs clk at 0.909 ns, and the mode func signs it off at 0.869 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 1303 s
   ERROR goals        7 of 8 items passed, 0 s
           error cells_changed: this run measured no figure cells_added; ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for zrop_eco: run once with --record, and commit it
   SIGNOFF FAIL zrop_eco (not signed off): 25 passed; failed: frozen, power, ir, goals, record; not applicable: antenna, rebuilt, levels, faults

The other 25 checks passed, among them slack, clocks, electrical, sdc,
drc, lvs, routing, equiv, rtl, gatesim, bench, coverage and mutants. The
goals on the period (0.869 ns) and on the throughput (9.206 Gsample/s,
against 9.2) passed.

The power check runs the bench's workload, which ran the clock at the
909 ps of ``design.json``. The configuration now passes it
``+period_ns=0.869`` (commit ``4b031cc``). Power and IR alone on the same
layout (``eco-power-1``) then passed: 219.3 mW at TT, against 212.4 mW at
909 ps, and a static drop of 2.78% on VDD and 2.97% on VSS (20.8 mV) at
the tag register file of bank 2. That leaves 0.2 mV of the 3% budget on
VSS.

``signoff-eco-2`` is the ECO's run within ``signoff-eco-base`` (``make
signoff``, commit ``0c56696``, ``--out build/signoff/eco``, 37 minutes).
Power and IR passed there with the same figures, and so did every other
check but three:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 14 s
   ERROR goals        7 of 8 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL zrop_eco (not signed off): 27 passed; failed: frozen, goals, record; not applicable: antenna, rebuilt, levels, faults

The three failures follow from an ECO that changed nothing:

- ``frozen`` refuses to compare a layout with a start that is the same
  file content, and the round's DEF equals the 909 ps DEF. The round's
  own count (0 instances changed) and the equivalence proof stand in for
  it.
- ``goals`` has no ``cells_added`` figure for the changed-instance goal,
  because only ``frozen`` measures it.
- ``record`` has no row for ``zrop_eco`` in ``runs/signoff.csv`` until a
  run with ``SIGNOFF_FLAGS=--record`` is committed.

The first two need rows in ``signoff/pending`` whose reason starts with
``tool:``, or a round that changes the layout. Neither is in place, so the
ECO revision is not signed off.

The 909 ps revision's run in ``signoff-eco-base`` (``--out build/signoff/zrop``,
36 minutes) failed only ``record``, because ``runs/signoff.csv`` has no
``core_aspect`` figure. Its other 24 figures lay within 2% of the recorded
ones. Both revisions' own checks passed but the streaming-miss rate, which
is listed. The ECO revision's checks ran on its layout at 869 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - 909 ps (``signoff-eco-base``)
     - 869 ps (``signoff-eco-2``)
   * - setup slack at SS, hold slack at FF
     - +49.7 ps, +12.8 ps
     - +31.7 ps, +12.8 ps
   * - port-register skew, sign-off (own check at SS / FF)
     - 7.9 ps (-5.8 / +7.8 ps at 909 and 869 ps)
     - 7.9 ps (-6.8 / +6.8 ps)
   * - power at TT on the workload
     - 212.4 mW
     - 219.3 mW
   * - static IR drop, VDD / VSS
     - 2.68% / 2.87%
     - 2.78% / 2.97%
   * - throughput
     - 8.80 Gsample/s
     - 9.21 Gsample/s

The own port-skew checks differ by a picosecond between the revisions
because the ECO's check reads the round's SPEF and the 909 ps check
extracts the wires itself.

Trial of the repair at 830 ps
-----------------------------

Because round 1 repairs nothing, its repair path was tried once on the
same database at 830 ps (``ECO_PERIOD_PS=830``, into a scratch folder).
This is no revision of the block. At 830 ps the functional mode missed
setup at SS by 11.7 ps on 22 endpoints:

.. code-block:: text

   slack    logic    wire     stages span    start -> end
   -11.7    639.0    7.2      14     34.1    gen_bank[3].u_bank.s5_quad[95]$_DFF_P_/QN -> gen_bank[3].u_bank.s6_entry[144]$_DFF_P_/D
   -7.5     683.1    3.6      18     14.1    u_regs.evictions_q[0]$_SDFF_PP0_/QN -> u_regs.evictions_q[31]$_SDFF_PP0_/D
   -6.0     679.0    3.5      15     14.5    u_regs.misses_q[0]$_SDFF_PP0_/QN -> u_regs.misses_q[31]$_SDFF_PP0_/D

The first trial (``eco-trial-830a``) also ran the hold repair, which
padded 125 ends that met hold with 48 buffers. The round now repairs hold
only where it misses (commit ``0c56696``). The second trial
(``eco-trial-830b``) swapped 20 cells to a lower
threshold voltage (12 to SLVT, 0.03% of the cells) and gave 2 a smaller
size, and rerouted 72 nets with no routing violation:

.. code-block:: text

   slack    logic    wire     stages span    start -> end
   10.1     641.8    6.6      12     36.0    gen_bank[2].u_bank.s6_entry[156]$_DFF_P_/QN -> gen_bank[2].u_bank.s6_entry[127]$_DFF_P_/D
   10.4     537.7    26.8     9      101.8   u_l2if.lop_addr[0]$_SDFFE_PP0P_/QN -> gen_bank[2].u_bank.u_data_0.u_macro/wdata_in[4]
   11.2     617.9    8.5      14     34.1    gen_bank[3].u_bank.s5_quad[95]$_DFF_P_/QN -> gen_bank[3].u_bank.s6_entry[144]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - trial at 830 ps
     - added
     - resized
     - moved
     - setup SS
     - hold FF
   * - before
     -
     -
     -
     - -11.7 ps
     - +12.9 ps
   * - after, first trial
     - 48
     - 32
     - 0
     - +10.1 ps
     - +12.9 ps
   * - after, second trial
     - 0
     - 22
     - 0
     - +10.1 ps
     - +12.9 ps

The SLVT cap was seen to stop a round. The second trial, run again from a
scratch copy of the scripts with the cap set to 0.01%, ended with exit 1
after its 12 swaps to SLVT (``SLVT share 0.03% over the cap``).

The sign-off command's frozen check alone (``--only frozen``) passed on
both trial layouts, with logic, pins, pin order, outline and clock tree
unchanged, and counted the same added and resized cells as the round.
The trial's slack was not judged by sign-off.
