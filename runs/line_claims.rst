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

The design keeps two of each, which start at 67.5% after the timing and
review changes that followed, and meet none of the four bars. The check stays listed
as a miss in ``signoff/pending``.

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

Not checked
-----------

The rates are those of the bench's one stream. A region 20 lines wide, or
any stream whose slot reuse distance falls inside the claimed window modulo
512, makes claims wait on claimants long retired (DR-23); no run measures
it.
