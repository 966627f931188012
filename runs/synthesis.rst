Synthesis runs
==============

zrop is synthesized flat at the slow corner (SS) from the RTL in ``rtl/``,
with RVT and LVT cells and the register files as macros. You start a run
with ``make synth``, which writes the netlist to ``build/zrop/synth/zrop.v``
together with its reports. Tools and versions are listed in ``tools/``.

Settings
--------

The netlist is built for the clock raise. Synthesis times the design at
869 ps (``SYNTH_PERIOD_PS``), although the functional constraints sign off
at 909 ps, because the ECO on the frozen database can only size, swap Vt
and buffer. Against a 909 ps target the same RTL gives 1.2% fewer cells and
0.3% less area, so the margin is cheap.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - Libraries
     - SS, RVT and LVT, macros last
     - SLVT is added only where a path needs it. A run that reads SLVT
       stops if more than 25% of the cells are SLVT.
   * - Flip-flops
     - DFFHQNx1 only
     - The scan insertion swaps each one for SDFHx1 of the same Vt. Flops
       with a Q output or a larger drive have no scan twin here.
   * - Registers
     - kept by name and polarity
     - The sign-off comparison with the RTL pairs registers by name.
   * - Clock gate
     - kept as instantiated
     - The AXI clock divider's gate is held by name.
   * - Port timing
     - ideal clock
     - Port budgets count from the mean clock arrival at the registers, so
       the estimated clock tree neither helps inputs nor hurts outputs.
   * - Effort
     - high
     - On an earlier RTL it gave 8% fewer cells than the default effort,
       for about a minute more run time.

Every run writes ``summary.txt`` (cells, flops, macros, Vt mix, area,
slack), ``estimate.txt`` (the worst paths under the layout estimate),
``paths.txt``, ``cell_usage.txt`` and ``registers.tsv`` next to the
netlist, and the intermediate stages that guide the equivalence check.

Tile-cache sizing
-----------------

``make synth-sizing`` synthesizes the design for 4, 3 and 2 banks. The
figures below are for the RTL of commit ``72918bd``. Area
includes the macros, and the cell count includes the 22, 18 or 14 macros
and the clock gate.

.. list-table::
   :header-rows: 1

   * - NUM_BANKS
     - cells
     - flip-flops
     - macros
     - area (um2)
     - macro area (um2)
     - LVT share
     - estimated slack (ps)
   * - 4
     - 36,636
     - 8,652
     - 22
     - 10,571.6
     - 5,283.0
     - 10.5%
     - +2.6
   * - 3
     - 30,898
     - 7,428
     - 18
     - 8,828.9
     - 4,375.1
     - 9.8%
     - +7.7
   * - 2
     - 24,912
     - 6,204
     - 14
     - 7,111.3
     - 3,467.1
     - 12.1%
     - 0.0

Four banks come nearest to the planned 48,000 cells. The synthesized count
leaves out the port buffers, repair and hold buffers, taps and the clock
tree that layout adds, which typically bring 20% to 30% more cells. Three
banks would stay near 40,000 even then, and would also lose the bank hash
that keeps neighbouring lines apart at one quad a cycle.

Each bank adds 1,224 flip-flops, 5,700 to 6,000 cells and about
1,730 um2, of which 908 um2 are its four macros. The flip-flops make up 24%
of the cells and about half of the standard-cell area, so the floorplan's
cell area follows the flip-flop count closely.

Worst paths
-----------

Two views are given. The layout estimate of synthesis buffers the nets
with many loads and is what synthesis closes against. The plain timing of
the netlist at 909 ps and 869 ps (``make synth-timing TIMING_PERIOD_PS=909``)
leaves those nets unbuffered, so it is pessimistic where fan-out is high,
but it shows every endpoint.

.. list-table::
   :header-rows: 1

   * - path
     - module
     - logic
     - slack at 909 ps
     - slack at 869 ps
   * - ``cmpl_tag_q`` to ``done_q``, ``bank_q`` and the payload macros'
       ``wen_in``
     - ``zrop_rob``
     - Duplicate check (a 128-to-1 read of the done bits), tag window
       compare, then the write decode into 128 entries, in one cycle
     - -47.7
     - -87.7 (345 endpoints)
   * - ``even_index_q``, ``odd_index_q`` to ``candidate_done_q``,
       ``candidate_bank_q``
     - ``zrop_rob``
     - 128-to-1 reads of the done bits and banks at the dispatch pointer,
       then the shift by the advance
     - -16.9
     - -56.9
   * - Counter to itself
     - ``zrop_regs``
     - 32-bit increments of ``QUADS``, ``SAMPLES``, ``MISSES`` and
       ``EVICTIONS``, built as carry chains
     - -3.5
     - -43.5
   * - ``take_q`` to ``ready_q``
     - ``zrop_tagger``
     - In-flight count and the two-tag room test
     - met
     - -31.9
   * - ``req_addr_q`` to ``front_q``, ``back_q``
     - ``zrop_axi`` to ``zrop_regs``
     - Register write decode, one clk period after the AXI edge
     - met
     - -17.9
   * - ``s5_quad``, ``s5_bypass`` to ``s6_entry``
     - ``zrop_bank``, ``zrop_zstest``
     - Stage 5: bypass select, FP32 depth compare, stencil ops and merge
     - met
     - -20.6 (197 endpoints); +4.0 in the estimate
   * - ``core_rst_n`` to the valid and ready outputs
     - ``zrop_reset_sync`` and every port unit
     - The synchronizer's last stage also drives every synchronous reset,
       and its buffer tree lies ahead of the port gates
     - met
     - +2.6 (``color_retire_valid``) and +12.4 (``alloc_ready``) in the
       estimate
   * - ``cmpl_valid`` to ``cmpl_payload_q``
     - ``zrop_rob``
     - The load enable of the lane's 173 tag and payload flops comes from
       the input pin at 40% of the period
     - met
     - +16.6 in the estimate

The completion path of the reorder buffer is the one to fix first. The
check that decides ``write_entry`` can be registered one cycle ahead of the
done, bank and payload writes, and the output gates can take their reset
from a second synchronizer that drives nothing else.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - Equivalence of the netlist and the RTL
     - ``make equiv``
     - equivalent, with scan_en held at 0 and scan_out left out, from a
       reset of 8 clocks
   * - A netlist with one XOR gate replaced by XNOR
     - ``make equiv EQUIV_NETLIST=...``
     - not equivalent, as it must be
   * - Constraints on the netlist, every mode
     - sign-off with ``--early`` on ``build/zrop/synth/zrop.v``
     - PARTIAL: lock, sdc (29 items), constrained (26), exceptions (3)
       passed
   * - Size
     - sign-off ``--only size``
     - passed, 36,595 of 96,000 cells

A later netlist (placed, routed or patched) is proved in two steps:
``make equiv EQUIV_NETLIST=build/zrop/place/zrop.v EQUIV_NAME=place``
proves the synthesized netlist against the RTL, then the given netlist
against the synthesized one, as sign-off's own comparison does. The second
step compares two netlists and needs no guidance from synthesis. A placed
netlist built from an older synthesis fails the second step, so you rerun
the layout after every change of the RTL.

Open points
-----------

* The figures hold for commit ``72918bd`` and are refreshed by
  ``make synth`` and ``make synth-sizing``.
* Slack here has no placement. The plain timing leaves high-fanout nets
  unbuffered and the estimate has no real wires, so neither replaces
  timing after placement.
* SLVT has not been needed yet, and the 25% cap is enforced only when it
  is read.
