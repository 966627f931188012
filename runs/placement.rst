Placement runs
==============

The first complete placement ran the flow from the synthesized netlist of
commit ``72918bd`` (36,614 cells, 8,644 flip-flops) through floorplan, power
grid, scan swap, global placement, chain stitching, repair and detailed
placement (``make place THREADS=8``). The same run was repeated in a clean
clone at commit ``ef9852e`` and gave the same figures.

Floorplan
---------

The core is sized for 50% utilization of cells and macros, counting every
flip-flop as its scan twin. The log of the floorplan stage reads:

.. code-block:: text

   floorplan: 36614 cells of 5919 um2 with 8644 scan flops, macros 5465 um2
   floorplan: core 190.080 x 118.800 um (22582 um2), 50.4% utilization, die 194.400 x 123.120 um
   floorplan: 1013 M7 tracks reserved, every 3 from track 0
   floorplan: tightest pin channel at gen_bank\[0\].u_bank.u_data_0.u_macro, 82 inputs need 30 um2 of hold buffers, room 56 um2

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after repair
     - 48,612 (RVT 42,257, LVT 6,355, SLVT 0)
   * - utilization (cells, taps and macros)
     - 53.1%
   * - setup WNS at 909 ps, SS, ideal clocks
     - +66.2 ps, TNS 0
   * - setup WNS at 869 ps, SS, ideal clocks
     - +26.2 ps, TNS 0
   * - global route
     - no overflow, 20.7% of the resources used, M6 31.6%, M4 29%
   * - scan chains
     - 16 chains of 540 to 541 flip-flops
   * - run time
     - floorplan 6 s, grid 5 s, placement 20 s on 8 threads

The worst paths are all inside the bank's one-cycle forwarding loop, and
they are logic, not wire:

.. code-block:: text

   slack    logic    wire     stages span    start -> end
   26.2     712.1    16.7     16     48.2    gen_bank[1].u_bank.s5_bypass[0]$_SDFF_PP0_/QN -> gen_bank[1].u_bank.s6_entry[129]$_DFF_P_/D
   37.2     677.9    4.6      17     0.0     gen_bank[0].u_bank.s6_entry[127]$_DFF_P_/QN -> gen_bank[0].u_bank.s6_entry[127]$_DFF_P_/D
   38.8     715.8    5.7      18     4.5     gen_bank[0].u_bank.s5_bypass[3]$_SDFF_PP0_/QN -> gen_bank[0].u_bank.s6_entry[116]$_DFF_P_/D

The figures at 869 ps are the slack at 869 ps of this design, placed for
909 ps. The 26 ps that remain before the clock tree, the routed wires and
the derate of the clock network are thin, so the bypass select (about 40
loads on one register) and the stencil op path of stage 5 are being
reworked in the RTL before freeze.

Not checked in this run: hold, clocks (ideal), routing, the fast corner,
and IR drop. The congestion map of global route shows the highest use over
the north bank macros, under the L2 pins.
