Clock gate activity
===================

The block has 115 clock gates: 114 in the units, each on the load enable of
one register group, and the divider's gate that makes ``axi_clk``. This run
measures how often each gate opens. The share given for a gate is the part
of the rising edges of its own clock (``clk``, or ``axi_clk`` for the AXI
unit) at which its enable is high, taken from RTL simulation of the bench
tests. Each gate also lists the flip-flops on its gated clock in the
synthesized netlist.

Method
------

The testbench is locked and writes no dump, so ``tests/zrop_activity_tb.sv``
instantiates it unchanged and dumps the four pins of every gate scope into
a VCD. The count (``scripts/gate_activity.py``) takes each 0-to-1 step of a
gate's ``clk`` pin as an edge and samples ``enable`` as it stood before that
time step, which is the value that the gate's latch holds at the edge. It
fails when the netlist and a dump disagree on the gates, when a dump has no
value change, and when a gate sees no edge.

Flip-flops are the ``DFF*`` and ``SDF*`` cells of ``build/zrop/synth/zrop.v``
whose ``CLK`` net is the ``GCLK`` net of the gate's ``u_icg`` cell. Of the
15,495 flip-flops, 13,116 sit behind the unit gates, 68 on ``axi_clk``
itself (listed under the divider's gate) and 2,311 on ``clk`` with no gate.

To repeat the run, you synthesize first and then run the three tests and
the count:

.. code-block:: sh

   make synth THREADS=4
   make activity THREADS=4

The three simulations run side by side on one thread each and take about
4 s in all. The table is written to ``build/zrop/activity/gate_activity.txt``.
The figures below come from ``activity-1.2b``, run on commit ``b501a95``
(RTL of the freeze commit ``f0a2411``). Every line of its table equals
that of ``activity-1.2``, first run on a commit that did not land
(release notes, Release 1.2). ``activity-1.2c`` ran ``make activity
THREADS=3`` again on the RTL of release 1.2.1 (freeze commit
``d2af8f3``), and each line of its table is found in the record.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - plusargs
     - cycles
     - bench figure
   * - workload
     - ``+test=workload``
     - 5,247
     - 8.000 samples a cycle in its 2,048-cycle window
   * - overdraw
     - ``+test=overdraw``
     - 10,409
     - 1.794 samples a cycle
   * - miss_stream
     - ``+test=miss_stream +seed=1 +period_ns=0.909``
     - 2,307
     - 5.333 samples a cycle

Every run ended with ``BENCH PASS``. The first two take the bench's
default seed, which is 1. The third has the arguments of the
streaming-miss check.

Results
-------

The shares of each unit are weighted by the flip-flops on its gates.

==================  =====  =====  ==========  ==========  =============
unit                gates  flops  workload %  overdraw %  miss_stream %
==================  =====  =====  ==========  ==========  =============
gen_bank[*].u_bank  16     3468   35.3        9.8         16.6
u_axi               1      34     2.1         1.1         4.0
u_claim             6      1216   72.0        86.0        48.1
u_clock_divider     1      68     50.0        50.0        49.9
u_colorif           3      360    70.6        20.0        33.3
u_l2if              74     6225   0.6         5.2         4.7
u_regs              3      89     0.6         0.3         1.2
u_rob               4      768    71.4        24.9        36.7
u_tagger            1      16     70.6        19.7        33.3
u_xbar              6      940    47.2        13.1        22.2
all gates           115    13184  26.0        16.2        16.0
==================  =====  =====  ==========  ==========  =============

The tagger's gate opens on every taken allocation, so its share must equal
allocations over cycles: 3,704 of 5,247 (70.6%), 2,048 of 10,409 (19.7%)
and 768 of 2,307 (33.3%), as the table gives. The L2 interface holds almost
half the gated flip-flops and opens on under 1% of the edges in the
workload, whose lines stay resident, and on about 5% where lines miss. The
claim unit is the busiest, at 48% to 86%.

What the measurement leaves out
-------------------------------

- It counts the enables at the gates' pins in the RTL, not the gated clocks
  of the netlist, so glitches, the latch's own timing and the clock tree are
  not seen.
- Each share covers the whole run from time 0, with reset, the register
  set-up over AXI, the warm-up, the closing checks and the flush. It is not
  the share inside a test's timed window (2,048 of the workload's 5,247
  cycles). Edges at which an enable is still unknown before reset count as
  closed.
- ``scan_en`` stayed low in all three dumps, so the test enable opened no
  gate. Scan shift is not measured.
- The flip-flop counts are from synthesis, before the scan swap and
  layout. The 2,311 ungated flip-flops on ``clk`` have no share here.
- Each test ran with one seed.

To see the count refuse a bad dump, run ``make activity-bad-dump``. It
deletes the ``enable`` of ``u_tagger.u_cg_tag`` from the workload dump with
``sed`` and requires the count to fail, which it did:

.. code-block:: text

   gate_activity: FAIL, build/zrop/activity/bad_enable.vcd lacks 1 of the netlist's gates: u_tagger.u_cg_tag

An empty dump and a dump whose clock never rises were also refused, on a
one-gate netlist written for the purpose.

Gates
-----

==================  =======================================  =====  ==========  ==========  =============
unit                group                                    flops  workload %  overdraw %  miss_stream %
==================  =======================================  =====  ==========  ==========  =============
gen_bank[0].u_bank  res_data                                 179    34.8        9.9         16.6
gen_bank[0].u_bank  s4_data                                  156    34.8        9.9         16.6
gen_bank[0].u_bank  s5_data                                  353    34.8        9.9         16.6
gen_bank[0].u_bank  s6_data                                  179    34.8        9.9         16.6
gen_bank[1].u_bank  res_data                                 179    34.8        9.9         16.6
gen_bank[1].u_bank  s4_data                                  156    34.8        9.9         16.6
gen_bank[1].u_bank  s5_data                                  353    34.8        9.9         16.6
gen_bank[1].u_bank  s6_data                                  179    34.8        9.9         16.6
gen_bank[2].u_bank  res_data                                 179    36.1        9.8         16.6
gen_bank[2].u_bank  s4_data                                  156    36.1        9.8         16.6
gen_bank[2].u_bank  s5_data                                  353    36.1        9.8         16.6
gen_bank[2].u_bank  s6_data                                  179    36.1        9.8         16.6
gen_bank[3].u_bank  res_data                                 179    35.5        9.8         16.6
gen_bank[3].u_bank  s4_data                                  156    35.5        9.8         16.6
gen_bank[3].u_bank  s5_data                                  353    35.5        9.8         16.6
gen_bank[3].u_bank  s6_data                                  179    35.5        9.8         16.6
u_axi               read_response                            34     2.1         1.1         4.0
u_claim             bits                                     24     74.2        87.8        53.6
u_claim             queue                                    348    71.8        86.4        47.2
u_claim             slot_valid                               128    71.9        85.0        47.7
u_claim             slot_wait                                128    74.3        86.5        54.0
u_claim             start_tag                                288    71.6        84.9        47.1
u_claim             word                                     300    71.8        86.4        47.2
u_clock_divider     gate                                     68     50.0        50.0        49.9
u_colorif           gen_lane[0].result                       172    70.6        19.7        33.3
u_colorif           gen_lane[1].result                       172    70.6        19.7        33.3
u_colorif           retire_tag                               16     70.8        26.1        33.5
u_l2if              gen_collect[0].gen_entry[0].evict_entry  161    0.8         7.6         7.3
u_l2if              gen_collect[0].gen_entry[1].evict_entry  160    0.8         7.6         7.3
u_l2if              gen_collect[0].gen_entry[2].evict_entry  160    0.8         7.6         7.3
u_l2if              gen_collect[0].gen_entry[3].evict_entry  160    0.8         7.6         7.3
u_l2if              gen_collect[1].gen_entry[0].evict_entry  161    0.8         7.0         7.2
u_l2if              gen_collect[1].gen_entry[1].evict_entry  160    0.8         7.0         7.2
u_l2if              gen_collect[1].gen_entry[2].evict_entry  160    0.8         7.0         7.2
u_l2if              gen_collect[1].gen_entry[3].evict_entry  160    0.8         7.0         7.2
u_l2if              gen_collect[2].gen_entry[0].evict_entry  161    0.8         6.3         6.3
u_l2if              gen_collect[2].gen_entry[1].evict_entry  160    0.8         6.3         6.3
u_l2if              gen_collect[2].gen_entry[2].evict_entry  160    0.8         6.3         6.3
u_l2if              gen_collect[2].gen_entry[3].evict_entry  160    0.8         6.3         6.3
u_l2if              gen_evict_line[0].evict_line             35     0.8         7.6         7.3
u_l2if              gen_evict_line[1].evict_line             35     0.8         7.0         7.2
u_l2if              gen_evict_line[2].evict_line             35     0.8         6.3         6.3
u_l2if              gen_fill_line[0].fill_depth_high         256    0.7         7.1         4.2
u_l2if              gen_fill_line[0].fill_depth_low          256    0.7         7.1         4.2
u_l2if              gen_fill_line[0].fill_stencil            128    0.7         7.1         4.2
u_l2if              gen_fill_line[1].fill_depth_high         256    0.6         6.3         4.2
u_l2if              gen_fill_line[1].fill_depth_low          256    0.6         6.3         4.2
u_l2if              gen_fill_line[1].fill_stencil            128    0.6         6.3         4.2
u_l2if              gen_fill_line[2].fill_depth_high         256    0.6         5.1         4.2
u_l2if              gen_fill_line[2].fill_depth_low          256    0.6         5.1         4.2
u_l2if              gen_fill_line[2].fill_stencil            128    0.6         5.1         4.2
u_l2if              gen_fill_line[3].fill_depth_high         256    0.4         1.7         3.9
u_l2if              gen_fill_line[3].fill_depth_low          256    0.4         1.7         3.9
u_l2if              gen_fill_line[3].fill_stencil            128    0.4         1.7         3.9
u_l2if              gen_fill_line[4].fill_depth_high         256    0.1         0.6         0.1
u_l2if              gen_fill_line[4].fill_depth_low          256    0.1         0.6         0.1
u_l2if              gen_fill_line[4].fill_stencil            128    0.1         0.6         0.1
u_l2if              gen_request[0].request_line              22     0.3         2.6         2.1
u_l2if              gen_request[1].request_line              22     0.3         2.6         2.1
u_l2if              gen_request[2].request_line              22     0.3         2.6         2.1
u_l2if              gen_request[3].request_line              22     0.3         2.6         2.1
u_l2if              gen_request[4].request_line              22     0.3         2.6         2.1
u_l2if              gen_request[5].request_line              22     0.3         2.6         2.1
u_l2if              gen_request[6].request_line              22     0.3         2.6         2.1
u_l2if              gen_request[7].request_line              22     0.3         2.6         2.1
u_l2if              gen_table[0].table_entry                 22     0.1         0.7         0.5
u_l2if              gen_table[1].table_entry                 22     0.1         0.7         0.5
u_l2if              gen_table[2].table_entry                 22     0.1         0.7         0.5
u_l2if              gen_table[3].table_entry                 22     0.1         0.7         0.5
u_l2if              gen_table[4].table_entry                 22     0.1         0.7         0.5
u_l2if              gen_table[5].table_entry                 22     0.1         0.7         0.5
u_l2if              gen_table[6].table_entry                 22     0.1         0.7         0.5
u_l2if              gen_table[7].table_entry                 22     0.1         0.7         0.5
u_l2if              gen_table[8].table_entry                 22     0.1         0.7         0.5
u_l2if              gen_table[9].table_entry                 22     0.1         0.7         0.5
u_l2if              gen_table[10].table_entry                22     0.1         0.7         0.5
u_l2if              gen_table[11].table_entry                22     0.1         0.7         0.5
u_l2if              gen_table[12].table_entry                22     0.1         0.7         0.5
u_l2if              gen_table[13].table_entry                22     0.1         0.7         0.5
u_l2if              gen_table[14].table_entry                22     0.1         0.7         0.5
u_l2if              gen_table[15].table_entry                22     0.1         0.7         0.5
u_l2if              gen_table[16].table_entry                22     0.1         0.7         0.5
u_l2if              gen_table[17].table_entry                22     0.1         0.7         0.5
u_l2if              gen_table[18].table_entry                22     0.1         0.7         0.5
u_l2if              gen_table[19].table_entry                22     0.1         0.7         0.5
u_l2if              gen_table[20].table_entry                22     0.1         0.7         0.5
u_l2if              gen_table[21].table_entry                22     0.1         0.7         0.5
u_l2if              gen_table[22].table_entry                22     0.1         0.7         0.5
u_l2if              gen_table[23].table_entry                22     0.1         0.7         0.5
u_l2if              gen_table[24].table_entry                22     0.1         0.7         0.5
u_l2if              gen_table[25].table_entry                22     0.1         0.7         0.5
u_l2if              gen_table[26].table_entry                22     0.1         0.7         0.5
u_l2if              gen_table[27].table_entry                22     0.1         0.7         0.5
u_l2if              gen_table[28].table_entry                22     0.1         0.6         0.5
u_l2if              gen_table[29].table_entry                22     0.1         0.6         0.5
u_l2if              gen_table[30].table_entry                22     0.1         0.6         0.5
u_l2if              gen_table[31].table_entry                22     0.1         0.6         0.5
u_l2if              fill_op                                  25     2.4         20.9        16.6
u_l2if              lop_rd_addr                              28     9.7         64.4        68.0
u_l2if              table_evicted                            32     1.9         32.0        27.4
u_l2if              table_replace                            32     1.9         15.8        15.7
u_regs              ack_data                                 33     1.1         0.6         2.2
u_regs              back                                     28     0.2         0.1         0.6
u_regs              front                                    28     0.2         0.1         0.6
u_rob               gen_done[0].bank                         256    70.6        19.7        33.3
u_rob               gen_done[0].done                         128    73.0        35.3        43.4
u_rob               gen_done[1].bank                         256    70.6        19.7        33.3
u_rob               gen_done[1].done                         128    73.0        35.3        43.4
u_tagger            tag                                      16     70.6        19.7        33.3
u_xbar              gen_bank[0].bin                          156    34.8        9.9         16.6
u_xbar              gen_bank[1].bin                          156    34.8        9.9         16.6
u_xbar              gen_bank[2].bin                          156    36.1        9.8         16.6
u_xbar              gen_bank[3].bin                          156    35.5        9.8         16.6
u_xbar              gen_lane[0].stage                        158    70.6        19.7        33.3
u_xbar              gen_lane[1].stage                        158    70.6        19.7        33.3
==================  =======================================  =====  ==========  ==========  =============
