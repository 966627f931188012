Line claims
===========

The fourth sign-off run passed, but the streaming-miss check failed at 0.368
samples a cycle with write-backs and 0.508 without (DR-17): every miss held
dispatch for one line operation at a time. The RTL change claims each
quad's line in tag order at allocation and keeps up to 32 line operations
ahead of dispatch. The runs below decided its storage. Each was built in the
working tree with ``make place THREADS=8`` (synthesis, floorplan and
placement) and measured with ``make check-miss-rate``, which runs the
bench's stream of new lines in four ways: with and without write-backs, and
with the bench's L2 answering at once or after a 64-cycle round trip. The
bar is 4.8 samples a cycle, 90% of the 16/3 at which the fill port delivers
lines.

Attempts
--------

The first design kept every slot's line tag and youngest claimant in about
3,200 flip-flops in the claim unit. Its netlist started at 74.1% of the
fixed core, far above what placement can take, so it was not measured.

The second keeps the tags and claimants in each bank's tag macro, read by
the claims while they queue, and uses two fill and two eviction buffers. It
started at 64.0% and gave 3.0 samples a cycle. The losses, counted in the
simulator, were allocation held by a full claim queue, fill buffers
waiting on bank write ports that write-backs held, and eviction buffers
that sent in a fixed turn.

The third fixed those three causes (a 12-entry claim queue whose entries
read on arrival, any empty buffer taking the next line, any ready eviction
sending) and added buffers: five fill and three eviction buffers meet the
bar in all four ways, but start at 74.4%. Fewer of either fall back to the
two-buffer figure on the stream that needs them (write-backs need three
eviction buffers, new lines four or five fill buffers).

Release 1.0 kept two of each, which started at 67.5% of the fixed outline
after the timing and review changes that followed, and met none of the four
bars. The check was listed as a miss in ``signoff/pending`` until the
sizing below.

.. list-table::
   :header-rows: 1

   * - commit
     - buffers (fill, eviction)
     - starting utilization
     - cells
     - samples a cycle (write-backs 0 / 64, new region 0 / 64)
   * - dc5ba25
     - 2, 2 (tracker in flip-flops)
     - 74.1%
     - 69,421
     - not measured
   * - d307bd1
     - 2, 2
     - 64.0%
     - 56,381
     - 3.0 (write-backs, round trip 0; bench not yet committed)
   * - cd77efe
     - 5, 3
     - 74.4%
     - 72,583
     - 5.333 / 5.333 / 5.302 / 5.302
   * - 61b9aad
     - 2, 2
     - 65.8%
     - 59,933
     - 3.556 (write-backs, round trip 0)
   * - d3ec546
     - 2, 2
     - 67.5%
     - 63,327
     - 3.556 / 3.556 / 3.535 / 3.535

The rates of cd77efe and d3ec546 come from their RTL built with the bench
of 0632f22, whose stream is the one that the check runs. The line of
61b9aad was measured with the bench of the same day before it was
committed. Cells are those that the floorplan stage counts.

Timing and area of the claim unit
---------------------------------

After placement the claim decision was the longest path: the commit pointer,
the tag compare, the claimant's age, the two decisions of a pair and the
shift of the queue's twelve entries. Read straight from the commit unit the
pointer left it 43 ps short of 909 ps. Registering the pointer again and
keeping each queued claim's tag match and claimant distance brought
placement to +43.4 ps at 909 ps and +3.4 ps at 869 ps, for 2.7 points of
utilization. A 16-bit claimant count, tried against the aliasing of DR-23,
needed another register stage on the tag reads, which cost the sustained
workload a quarter of its rate (6.0 samples a cycle); the design keeps a
9-bit count.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - placement WNS at 909 ps
     - at 869 ps
   * - 61b9aad
     - claim decision from the commit unit's pointer
     - -48.7 ps
     - -88.7 ps
   * - 0f7a942
     - tag match and claimant distance kept per entry
     - +43.4 ps
     - +3.4 ps
   * - d3ec546
     - 9-bit claimant count, tag only per entry
     - +44.1 ps
     - +4.1 ps

A layout of 0f7a942 taken to the final stage placed at 71.6%, routed
without a violation and reached 73.2% after the tree and hold repair, with
a slow-corner setup slack of +24.2 ps at 909 ps. That run is the basis of
the 75% that the utilization check allows.

Line buffers
------------

After release 1.0 the buffers are sized for the streaming-miss rate, and
the outline is sized again for 50% starting utilization of the resulting
netlist (core 235.008 by 146.88 um). ``make sweep-line-buffers`` took the
RTL of commit ``951aef2``, set the number of fill and eviction buffers in a
scratch copy of it, ran the four streams of ``make check-miss-rate``,
synthesized with 8 threads and ran the floorplan stage in the new outline.
Each buffer holds one line of 640 bits. Rates are in samples a cycle, and
cells and starting utilization are those that the floorplan stage reports.

.. list-table::
   :header-rows: 1

   * - buffers (fill, eviction)
     - write-backs, L2 at once
     - write-backs, 64-cycle round trip
     - new region, L2 at once
     - new region, 64-cycle round trip
     - cells
     - starting utilization
   * - 2, 2
     - 3.556
     - 3.556
     - 3.535
     - 3.535
     - 65,279
     - 44.7%
   * - 2, 3
     - 3.556
     - 3.556
     - 3.535
     - 3.535
     - 68,852
     - 46.2%
   * - 2, 4
     - 3.556
     - 3.556
     - 3.535
     - 3.535
     - 70,420
     - 47.3%
   * - 3, 2
     - 3.587
     - 3.651
     - 4.207
     - 4.207
     - 63,241
     - 44.7%
   * - 3, 3
     - 4.267
     - 4.267
     - 4.207
     - 4.207
     - 69,962
     - 47.0%
   * - 3, 4
     - 4.129
     - 4.267
     - 4.207
     - 4.207
     - 73,549
     - 48.6%
   * - 4, 2
     - 3.562
     - 3.622
     - 4.679
     - 4.679
     - 66,650
     - 46.2%
   * - 4, 3
     - 4.566
     - 4.566
     - 4.679
     - 4.679
     - 74,468
     - 48.7%
   * - 4, 4
     - 4.566
     - 4.566
     - 4.679
     - 4.679
     - 75,497
     - 49.7%
   * - 5, 2
     - 3.556
     - 3.565
     - 5.302
     - 5.302
     - 69,460
     - 47.5%
   * - 5, 3
     - 5.333
     - 5.333
     - 5.302
     - 5.302
     - 75,892
     - 49.8%
   * - 5, 4
     - 5.333
     - 5.333
     - 5.302
     - 5.302
     - 80,074
     - 51.5%
   * - 6, 2
     - 3.556
     - 3.559
     - 5.349
     - 5.349
     - 71,002
     - 48.7%
   * - 6, 3
     - 4.047
     - 4.339
     - 5.349
     - 5.349
     - 75,998
     - 50.5%
   * - 6, 4
     - 4.395
     - 3.868
     - 5.349
     - 5.349
     - 81,400
     - 52.4%

Five fill and three eviction buffers are the least storage that meets 4.8
in all four streams, and commit ``951aef2`` uses them. They take 75,892
cells and start at 49.8% in the new outline. Four and three reach 4.566
with write-backs and 4.679 without. The stream without write-backs depends
on the fill buffers alone and rises with each one (3.535, 4.207, 4.679,
5.302 and 5.349 for two to six). With two eviction buffers the write-back
stream stays between 3.556 and 3.651 whatever the number of fill buffers.

More buffers do not always help the write-back stream. Six fill and three
eviction buffers give 4.047 with the L2 answering at once and 4.339 after a
64-cycle round trip, below the 5.333 of five and three, and six and four
give 4.395 and 3.868. Three and four give 4.129 at once, below the 4.267 of
three and three. The sweep shows these drops, but no run has diagnosed
them, and they were not investigated.

``make check-miss-rate`` on the RTL of ``951aef2`` now passes at 5.333 /
5.333 with write-backs and 5.302 / 5.302 without (L2 round trips of 0 and
64 cycles), the sweep's figures for five and three, so the four
streaming-miss rows leave ``signoff/pending``.

Not checked
-----------

The rates are those of the bench's one stream. A region 20 lines wide, or
any stream whose slot reuse distance falls inside the claimed window modulo
512, makes claims wait on claimants long retired (DR-23); no run measures
it.

The line-buffer sweep stops at the floorplan stage. None of its netlists
was placed, routed or timed, and its rates come from the simulator alone.
