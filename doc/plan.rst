zrop plan
=========

zrop is the depth and stencil unit of one raster slice of a desktop GPU.
Quads are allocated in API order by the raster engine, leave the shader out
of order, wait in a reorder buffer, and are tested against a tile cache of
depth and stencil in API order. The block is hardened flat in ASAP7, signed
off at 1.10 GHz (909 ps) and then taken to 1.15 GHz (869 ps) by a timing
ECO on the frozen database. The RTL and the floorplan are designed for
869 ps from the start, because the ECO can only size, swap Vt, buffer and
move cells.

What the ports and registers do is given in the interface specification.
This page gives the units, the pipeline, the
clocks and the floorplan, and derives the main sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - Sequence tagger
     - ``zrop_tagger``
     - Hands out tags two a cycle, counts tags in flight, releases a tag
       when its result leaves.
   * - Line claims
     - ``zrop_claim``
     - Claims each quad's line in tag order from its allocation, keeps
       the hazard tracker, starts line operations and gives the ROB its
       dispatch limit.
   * - Reorder buffer
     - ``zrop_rob``
     - Checks and writes completions, keeps a done bit and a bank for each
       of the 256 tags, dispatches the oldest pair in tag order below the
       dispatch limit.
   * - Commit unit
     - ``zrop_commit``
     - Retires dispatched quads in tag order and issues the retire
       notices.
   * - Quad crossbar
     - ``zrop_xbar``
     - Two dispatch lanes to the banks, the banks' results back to two
       output lanes.
   * - Tile-cache bank
     - ``zrop_bank``
     - Data read, forwarding, test, write-back and dirty bits. Its tag
       macro is read and written by the line claims.
   * - Depth and stencil test
     - ``zrop_zstest``
     - Four samples of one quad, inside each bank.
   * - L2 interface
     - ``zrop_l2if``
     - Runs up to 32 line operations (fill and eviction) at a time
       through its request queue, fill and eviction buffers and
       acknowledge FIFO, and runs the flush and the L2 ports.
   * - Color interface
     - ``zrop_colorif``
     - Retire notices and results to the color stage, its ready to
       dispatch.
   * - State registers
     - ``zrop_regs``
     - Test state, flush, status, errors and counters in the core domain.
   * - AXI4-Lite slave
     - ``zrop_axi``
     - Handshakes on ``axi_clk`` and passes each access to ``zrop_regs``.
   * - Reset handshake
     - ``zrop_reset_handshake``
     - One for the completion port and one for the L2 port. Holds the
       port's new traffic after a core reset until the neighbour answers.
   * - Wrappers
     - ``zrop_sram_128x64``, ``zrop_sram_32x46``, ``zrop_clock_gate``,
       ``zrop_clock_divider``, ``zrop_reset_sync``
     - The only modules that instantiate kit cells or macros.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - organisation
   * - ROB payload
     - ``fakeregfile_128x64``
     - 6
     - Three macros a lane, 192 bits a quad (165 used), address
       ``tag[7:1]``.
   * - Tile-cache data
     - ``fakeregfile_128x64``
     - 12
     - Three a bank, 128 quads of four D32F and four S8 (160 of 192 bits
       used), address ``{set, quad index}``.
   * - Tile-cache tags
     - ``fakeregfile_32x46``
     - 4
     - One a bank, one word a set, address ``set``. The line tag in bits
       ``[23:9]`` and the claim count of the youngest claimant in bits
       ``[8:0]`` (24 of 46 bits used). Read and written by the claim unit
       only.

Each macro's read and write clocks are both ``clk``. A read returns the
word at the rising edge on which ``ren`` is high, 218 ps after that edge
(typical view). A read and a write of one address on the same edge return
undefined data. In the data macros every such case is excluded by
forwarding, by the dispatch limit or by the port rules of line operations,
as given below. In the tag macros the claim that issued such a read
discards it (Line claims). The valid and eviction-wait bits of each line
slot are flip-flops in the claim unit, and each bank keeps a dirty bit for
each of its sets in flip-flops.

Pipeline
--------

A quad's line is claimed soon after its allocation, and the quad is
dispatched once it is completed and its line is resident. Dispatch is in
cycle 0, and every stage register below is loaded at the end of the cycle
named.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - unit
     - work
   * - 0
     - dispatch
     - ROB
     - Choose one or two quads below the dispatch limit, drive the payload
       macros' read addresses, register tag and bank.
   * - 1
     - ROB read
     - crossbar
     - Payload from the macros into the lane register.
   * - 2
     - crossbar
     - crossbar
     - Route each lane to its bank's input register.
   * - 3
     - bank read
     - bank
     - Data macro read at ``{set, quad index}``.
   * - 4
     - forwarding
     - bank
     - Forwarded old values for distances 2 and 3, distance-1 match.
   * - 5
     - commit and test
     - commit, bank
     - Commit in tag order, retire notices into the color port registers.
       Bank: distance-1 bypass, depth and stencil test, merge.
   * - 6
     - write-back
     - bank
     - Data macro write, set marked dirty, result into the return
       register.
   * - 7
     - return
     - crossbar
     - Route each bank's result to its lane's color port register.
   * - 8
     - output
     - color
     - Result at the port.

The pipeline is nine stages deep (cycles 0 to 8). The bank makes no check
of its own, and every dispatched quad commits and writes back, because the
dispatch limit (below) lets a quad go only once its line is resident. The
notice is at the port in cycle 6 and the result in cycle 8, so every
quad's result is 2 cycles after its notice, within the 10-cycle bound.

Dispatch sees ``color_ready`` through its pin register, so the last quads
go in the cycle after the last cycle in which ``color_ready`` is high. Their
notices follow up to 7 cycles after that cycle and their results up to 9,
two a cycle, which gives the 14 notices and 18 results of the early stop.
The dispatch limit only holds quads back, and nothing stops or replays a
quad after dispatch, so line operations do not change these counts.

The bank takes the set and the quad index from the completion's position
and does not compare the line with a tag. A completion whose position lies
outside the line given at its allocation therefore writes into whatever
line its set holds. The tile cache's contents are then undefined, and the
block does not detect the error.

Forwarding
~~~~~~~~~~

Distances count cycles between two quads in one bank. A quad B at distance
``d`` behind quad A reads the data macro on the edge that ends B's cycle 3,
which is the edge that ends A's cycle ``3+d``. A writes on the edge that
ends its cycle 6.

.. list-table::
   :header-rows: 1

   * - distance
     - B's macro read
     - source of B's old value
   * - 1
     - before A's write
     - A's result register, by the bypass in B's cycle 5
   * - 2
     - before A's write
     - A's result register (stage 6), selected in B's cycle 4
   * - 3
     - on the edge of A's write, undefined
     - A's return register (stage 7), selected in B's cycle 4
   * - 4 or more
     - after A's write
     - the data macro

When several older quads match, the youngest wins. Addresses compare as the
7-bit data macro address ``{set, quad index}``. Two quads that share this
address within three cycles of each other are always in the same line,
because a slot takes a new line only after every quad of the old line has
retired, and the first quad of the new line is dispatched only after the
line's fill (Line operations).

Line claims
~~~~~~~~~~~

The raster engine knows each quad's position when it allocates, so it
sends the quad's line address on ``alloc_line`` with the allocation. The
claim, and any line operation it starts, then begins a whole shader time
before the completion. Taking the address from completed ROB entries
instead would take the ROB's read port from dispatch, and would leave only
the time between completion and dispatch to hide the L2 round trip.

Each allocated quad's tag and line go into the claim queue (12 entries) of
the claim unit, which sits in the band next to the tagger. Claims are
decided in tag order at the head of the queue, up to two a cycle.

The hazard tracker has one entry for each line slot, that is for each set
of each bank (``NUM_BANKS`` times 32 entries).

.. list-table::
   :header-rows: 1

   * - field
     - kept in
     - meaning
   * - ``valid``
     - claim unit, flip-flop
     - A line is resident in the slot or being filled.
   * - ``evict_wait``
     - claim unit, flip-flop
     - An eviction from the slot waits for its acknowledge, or the slot's
       old line has not yet been read to see whether it is dirty.
   * - ``tag``
     - tag macro word, bits ``[23:9]``
     - The line tag, which is the line address without the bits that the
       bank and the set give (15 bits with four banks).
   * - ``youngest``
     - tag macro word, bits ``[8:0]``
     - The claim count of the youngest quad that has claimed the line,
       modulo 512 like ``commit_ptr``. Its low 8 bits are the quad's tag.

The valid and eviction-wait bits are flip-flops, because acknowledges,
flushes and resets change them outside the claims. The first claim unit
kept the tags and claimants in flip-flops as well (about 3,200), which took
the starting utilization of the fixed outline to 74%.

Each claim queue entry holds the claim's line and slot and a copy of the
slot's state. The copy is the slot's line tag, whether that tag names the
claim's own line, the distance in claims from the claim back to the slot's
youngest claimant (9 bits, modulo 512), and the ``valid`` and
``evict_wait`` bits. The match and the distance are computed when the
slot's word arrives, or when a claim decided ahead overrides the copy, so
the decision only compares the distance with a count.

Each bank's tag macro gives one read a cycle. A tag read of the flush walk
takes it first, then the oldest queued claim of that bank that has not yet
read and has not been overridden. A claim arriving from the port reads in
its first cycle, the cycle after its allocation edge, if neither of these
needs its bank's port. When both claims of an arriving pair fall in one
bank, only the first reads in that cycle. The word is at the macro's
output two cycles after the read is issued and is registered in the
claim's entry. A claim whose word is read in its first cycle is therefore
decided in the third cycle after that at the earliest.

A claim arriving from the port counts as queued from its first cycle
(design review, DR-18). Every claim decided in a cycle overrides the copy
of each queued claim of the same slot, the arriving claims included. The
copy then holds the decided word, its match with the queued claim's line,
and the distance between the two claims. A queued claim ignores a read
that is still on its way once it has been overridden. This also covers a
read that meets the decided claim's write of the same word on one edge.
The ``valid`` and ``evict_wait`` copies of an arriving claim are taken from
the flip-flops after the decisions, clears and invalidation of its first
cycle, and every later change is applied to the copies in the queue, so
the decision reads no slot array.

The head claim is decided once its word is known. The second claim is
decided in the same cycle if it lies in the same slot or in another bank.
A pair in two sets of one bank is decided over two cycles, because each tag
macro takes one write a cycle. Every decided claim writes its slot's word
into the tag macro in the next cycle.

The claim unit registers ``commit_ptr`` once more, because the decision's
longest path began at the commit unit's register. A claim therefore sees a
commit one cycle late, which can only make it wait a cycle longer. The
window of a claim of tag ``t`` is the number of tags from that registered
``commit_ptr`` up to, but not including, ``t``. These are the claimed tags
that have not yet retired, counted modulo 512.

A claim of tag ``t`` for line ``L`` uses the slot of ``L`` (its bank and
set) and takes the first of these rules that applies:

1. Hit. ``valid`` is set and ``tag`` is that of ``L``. ``youngest``
   becomes the claim count of ``t`` and nothing else changes.
2. Miss while the slot's line has a claimant that has not retired. That is
   the case when ``valid`` is set and the distance to the youngest
   claimant lies from one up to the window. The claim waits.
3. Miss while ``evict_wait`` is set. The claim waits.
4. Miss while the operation table or the request queue is full. The claim
   waits. The claim unit keeps both counts, and the second claim of a pair
   needs room for two operations when the first claim starts one. With one
   entry free in the table or in the request queue, the first claim starts
   its operation and the second waits for a later cycle.
5. Otherwise the claim starts a line operation. It keeps ``t`` as the
   operation's start tag for the dispatch limit, and passes bank, set,
   ``replace`` (the old ``valid``) and the old line tag to the operation
   table and ``L`` to the request queue. The slot's word becomes the tag of
   ``L`` with the claim count of ``t``, ``valid`` is set and
   ``evict_wait`` takes the old ``valid``.

A claimant that has retired lies more than the window behind the claim.
The distance is kept modulo 512, so a claimant more than 512 claims back
can fall inside the window and be taken for a recent one. The claim then
waits until ``commit_ptr`` passes the tag that the wrapped distance names.
No result is affected, and only the rate suffers (design review, DR-23).
Since at most 256 tags are in flight, a claimant within 512 claims is
never mistaken.

A waiting claim stops claiming, so every younger claim waits behind it in
order. A flush stops claiming as well. When the two claims of a pair fall
in one slot, the second sees the first's update. A pair on one new line
therefore starts one operation, and the second claim hits.

``alloc_ready`` also falls when the claim queue could overflow. The tagger
lowers it when the queued claims and the claims arriving in this cycle
exceed 8, which leaves 4 entries for the allocations on the two edges that
``alloc_ready`` can no longer stop.

Claiming cannot deadlock. Claims are made in tag order, so the oldest
quad's line is never taken by a younger quad. A waiting claim waits only
for older tags to retire, or for an operation or acknowledge that completes
on its own.

A line's state is spread over the tracker, the L2 interface and the bank's
dirty bit.

.. list-table::
   :header-rows: 1

   * - state
     - tracker entry
     - L2 interface
     - bank dirty bit
   * - invalid
     - ``valid`` clear
     - no operation on the slot
     - clear
   * - valid
     - ``valid`` set, ``tag`` of the line
     - no fill outstanding for the line
     - clear
   * - dirty
     - ``valid`` set, ``tag`` of the line
     - no fill outstanding for the line
     - set by a write-back
   * - filling
     - ``valid`` set, ``tag`` of the new line
     - an operation on the slot whose fill is not yet written
     - the old line's, until the last fill write clears it
   * - evicting
     - ``evict_wait`` set, ``tag`` already that of the new line
     - an operation with ``replace`` set, then an eviction buffer until
       the line is sent, or until a clean line's clear is sent, then the
       slot's entry in the acknowledge FIFO until the acknowledge
     - the old line's, which the eviction reads with entry 0

A slot that replaces a dirty line evicts its old line and fills its new one
at the same time. From the claim on, the tag macro holds the new line's
tag, and the old line's tag travels with the operation in the operation
table, from which the eviction forms ``l2_evict_addr``.

Dispatch limit
~~~~~~~~~~~~~~

The claim unit gives the ROB a registered limit. It is the start tag of the
oldest line operation not yet complete, or the claim pointer (the oldest
tag not yet claimed) when no operation is outstanding. An operation counts
from the cycle in which its claim is decided until it leaves the operation
table. The claim unit keeps the start tags of the outstanding operations
in order, as 9-bit claim counts, and the limit is such a count, aligned
with ``commit_ptr``. The ROB dispatches tag ``d`` only if ``d`` is below
the limit, and the pair only if ``d+1`` is below it too. Dispatch is in
order and every line operation is started by the claim of a quad that
needs it, so the limit holds exactly the quads whose line has not yet been
written by its fill, and the younger quads behind them. ``color_ready``
still stops dispatch as before.

Commit
~~~~~~

The commit unit keeps ``commit_ptr``, the oldest tag not yet committed. In
cycle 5 it counts the quads in the banks' stage 5, at most two, and commits
them in tag order. Dispatch is in order and nothing is squashed, so they
are always the next tags. ROB entries are released at commit and tags when
the result leaves, so a tag is never in flight twice.

Line operations
~~~~~~~~~~~~~~~

The L2 interface keeps the line operations in the operation table (32
entries) in claim order, which is tag order. An entry holds bank, set, the
old line tag, ``replace``, and whether the eviction has read the line and
whether the fill is written. At most 32 operations are outstanding in all.
Per bank the only bound is the same 32, and a slot has at most one
operation at a time. Its next operation waits for the claimants of the line
before, and the first of them is dispatched only after that line's fill.
The head of the table is removed once its fill is written, so fills in
different banks may finish out of order while the limit follows the oldest
operation not yet removed.

The fill requests wait in the request queue (8 line addresses) in claim
order. They go out back to back, one on each edge at which
``l2_req_ready`` is high, and none during the L2 reset handshake. Fill
data returns in request order, so each line is matched with its operation
by count. A line's three beats go to the lowest-numbered empty one of five
fill buffers (640 bits each), since buffers empty in any order, and
``l2_fill_ready`` falls when the buffers could not take every beat that may
already be on its way (interface specification, L2 slice).

A full fill buffer writes its four entries into its bank in order, entry
0 to entry 3, one a cycle. Two write buses are shared by the banks. In each
cycle the buffers that may write are served lowest-numbered first, each on
the next free bus, with at most one write a bank and two in all. An entry
is written only once the eviction of its operation has read that entry in
an earlier cycle, so a fill overlaps the eviction ahead of it. Only an
eviction buffer that is still reading counts for this, because one that
has read its line and waits to send it may hold a table index that a newer
operation has since taken (design review, DR-26). The last entry's write
clears the set's dirty bit and marks the operation's fill as written. The
fill does not write the tag macro, since the claim has already written the
new line's tag.

Evictions are handed out in claim order, one a cycle, to the lowest-numbered
free one of three eviction buffers (640 bits each). Operations without
``replace`` are passed over. A buffer reads the four entries of its set in
order and, with entry 0, the set's dirty bit. When several buffers wait for
one bank's read port, the lowest-numbered one reads, and buffers of
different banks read in the same cycle. A dirty line is sent as soon as its
data is in. Beat 0 goes once two entries have been read, and beats 1 and 2
once all four have. When several buffers have a line ready, the
lowest-numbered one sends. A line's three beats are never separated by a
beat of another line, and they go on consecutive edges once all four
entries are in and ``l2_evict_ready`` is high. ``l2_evict_addr`` is formed
from the old line tag that the claim read. When the L2 takes the third
beat, the slot goes into the acknowledge FIFO (32 entries), and a line's
first beat waits while that FIFO holds 31 slots or more. The acknowledge
pops the FIFO and clears the slot's ``evict_wait``. A clean line's data is
dropped once all four entries are read, and the buffer stays busy until its
clear of ``evict_wait`` has been sent. One such clear is sent a cycle, from
the lowest-numbered clean buffer, and acknowledges clear on a lane of their
own, so no clear is lost (design review, DR-20).

Fill writes and eviction reads share each bank's data macros with the
pipeline, which has priority. An eviction read takes cycle ``n+1`` when the
crossbar will not load the bank's input register at the end of cycle
``n``, which is known in cycle ``n``. A fill write takes cycle ``n+1`` when
the bank's stage-5 register is empty in cycle ``n``, because a quad in
stage 5 writes back in the next cycle. A bank takes at most one line read
and one fill write a cycle. Line operations cannot be starved for long,
because the quads that wait on an operation are held by the limit, so the
bank empties once the older quads have passed. Each bank's line read
address comes from a register of its own, because one set register fanning
out to every bank's decoder was the worst path of the first layout. Each
bank picks its write bus with a registered select.

The same-address margins follow from the RTL timing. When the last
claimant of a slot's old line commits in cycle ``T`` (its cycle 5), the
claim unit's registered ``commit_ptr`` shows it in ``T+2``, and the waiting
claim can start the operation then. The operation enters the table at the
end of ``T+3``, takes an eviction buffer at the end of ``T+4`` and issues
its first read in ``T+5``, and the data macro reads on the edge that ends
``T+6``. The claimant's write-back was on the edge that ends ``T+1``, five
edges earlier, and had set the dirty bit by then. On the fill side, a
buffer issues its last write in cycle ``F`` and the macro writes on the
edge that ends ``F+1``. The operation leaves the table at the end of
``F+1`` at the earliest and the limit moves at the end of ``F+2``, so the
first quad of the new line is dispatched in ``F+3`` and reads the data
macro on the edge that ends ``F+6``, five edges after the last fill write.
No forwarding distance (1 to 3) therefore spans the two lines of one slot,
and no read and write of one data macro address meet on an edge.

At the L2, a fill request for line ``L`` never overtakes an eviction of
``L`` that is not yet acknowledged, because ``L`` maps to one slot and a
new operation on that slot waits for ``evict_wait`` to clear. Evictions of
different lines leave as their data is read, which may differ from claim
order.

The operation table, the acknowledge FIFO and the request queue are sized
for an L2 round trip of 64 cycles (fill request to first beat, and last
eviction beat to acknowledge) at the fill port's rate of one line every
three cycles. The fill and eviction buffers are sized for the same rate,
and their counts were measured.

.. list-table::
   :header-rows: 1

   * - resource
     - entries
     - reason
   * - operation table
     - 32
     - An operation is outstanding from its claim to its last fill write,
       about 75 cycles with a 64-cycle round trip and no other wait, so
       about 25 are in flight at the port's rate.
   * - acknowledge FIFO
     - 32
     - An eviction waits about 65 cycles for its acknowledge, so about 22
       are in the FIFO at the port's rate.
   * - request queue
     - 8
     - Claims can start two operations a cycle and requests leave one a
       cycle, so the queue takes bursts of starts and cycles in which
       ``l2_req_ready`` is low. A full queue only makes a claim wait.
   * - fill buffers
     - 5
     - A buffer is held from its first beat to its fourth write, at least
       six cycles. Its writes also wait for the bank's write port, which
       the pipeline takes whenever a quad is in stage 5, and for the
       eviction read of the same entry. At one line every three cycles,
       five buffers keep the port streaming through these waits, and four
       do not (measured, below).
   * - write buses
     - 2
     - A line brings four entries every three cycles, more than one bus
       carries.
   * - eviction buffers
     - 3
     - A dirty line holds its buffer from hand-out to its third beat,
       about nine cycles when no read waits for the pipeline (four reads,
       two cycles to the data, three beats), so three buffers keep up with
       one line every three cycles (measured, below). A clean line frees
       its buffer once its clear has been sent.
   * - claim queue
     - 12
     - A claim is decided in the third cycle after it enters at the
       earliest, so at two claims a cycle six entries are taken and two
       more claims arrive. The last four entries take the allocations of
       the two edges that ``alloc_ready`` can no longer stop.

At the port's rate and a 64-cycle round trip, about 100 quads, four a
line, are claimed ahead of dispatch, well within the 256 tags.

The buffer counts were measured with the four streams of
``make check-miss-rate``, which runs the stream of new lines
(``test=miss_stream``) with and without write-backs, each with an L2 that
answers at once and with a 64-cycle round trip. ``make sweep-line-buffers``
at commit ``951aef2`` tried two to six fill and two to four eviction
buffers. Five fill and three eviction buffers are the least storage that
meets the interface specification's bar of 4.8 samples a cycle in all four
streams, so the check passes (design review, DR-17). Four fill and three
eviction buffers give 4.566 with write-backs and 4.679 without. A fourth
eviction buffer changes none of these rates, with four fill buffers or
with five. The run record Line claims gives every count (section Line
buffers).

.. list-table::
   :header-rows: 1

   * - stream, five fill and three eviction buffers
     - samples a cycle, L2 at once
     - samples a cycle, 64-cycle round trip
   * - with write-backs
     - 5.333
     - 5.333
   * - new region, no write-backs
     - 5.302
     - 5.302

Flush and reset
~~~~~~~~~~~~~~~

A flush runs in these steps:

1. Claiming stops, so the limit stays at the claim pointer.
2. The flush waits until every claimed tag has retired (``commit_ptr``
   equals the claim pointer), the operation table is empty, and no
   eviction buffer, eviction beat or acknowledge is outstanding.
3. It walks the 128 slots. For each slot, once an eviction buffer is free,
   it reads the slot's tag macro word through the claim unit and hands the
   slot to that buffer, which reads the four entries and the dirty bit and
   sends the line if it is dirty. A slot takes at least three cycles. The
   walk's tag read takes the bank's tag macro port ahead of the reads of
   queued claims, which go on while claiming is stopped.
4. It waits until every eviction buffer is free and every acknowledge has
   arrived.
5. It clears every ``valid`` and ``evict_wait`` bit in the claim unit and
   every dirty bit in the banks on one edge. Claiming resumes in the cycle
   after that edge.

The walk hands every slot to a buffer, valid or not, and decides from the
dirty bit alone. It relies on every dirty line being valid. That holds
except after a completion outside its allocated line, which can dirty a
set whose slot is invalid, and which leaves the tile cache undefined in
any case.

``STATUS.flush_busy`` falls in the cycle that ends with the invalidation.
The claims stay stopped through that cycle, because a claim decided on the
invalidating edge would lose its slot's ``valid`` bit and fill its line
twice. A write to ``FLUSH`` that arrives while a flush runs is ignored
(interface specification, Registers).

A core reset clears the claim queue and the tracker's flip-flops, the
request queue, the operation table, the buffers and the acknowledge FIFO
like every other register. The tag macros keep their words, which is
harmless because a slot's word is used only while its ``valid`` bit is
set. The L2 reset handshake then runs before any new fill request.

Model checking
--------------

The line protocol and the bank pipeline are model-checked in Murphi
(``model/``, run by ``make model``, outside CI). The first models, of the
scheme in which a quad that missed held dispatch for one line operation at
a time, were written before the bank and commit RTL. Both were then
extended to line claims, several outstanding line operations and the
dispatch limit, after the RTL of that change (DR-24), and later brought to
the five fill and three eviction buffers of the L2 interface (DR-17). Each
model runs in under five minutes with 4 threads, and ``make -C model
faults`` runs a copy of each with one planted fault at a time, which must
fail.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - checks
     - leaves out
   * - ``line_protocol.m``
     - 42.1 million, 191 s
     - Ownership (the cache while dirty or evicting, else the L2), fill
       data equal to what quads last wrote, no second operation on a slot,
       no fill request for a line whose eviction is unacknowledged, beat
       order and no interleaving, the error flags, deadlock and progress of
       every line operation and reset handshake. Claims in tag order with
       their waits for an unretired claimant and for the eviction wait,
       two fills and two unacknowledged evictions at the L2, fills
       answered in request order and acknowledges in the order the lines
       were sent, the next line sent from any waiting eviction buffer with
       its acknowledge owed from its last beat, core resets at any time,
       also during a handshake.
     - The pipeline: a quad acts at once when it retires, with no
       write-back in flight, and eviction reads and fill writes take the
       bank at any time. Flush, the claim lookup stage and pairs of claims.
       Two banks of one set, two lines to a set, two tags; an operation
       FIFO of 2, a request queue of 1, five fill and three eviction
       buffers. The operation FIFO and the two slots keep at most two of
       each kind of buffer held, so neither count holds a line back here.
       A line is three one-bit words; at most two resets, one stray beat
       and one stray acknowledge; messages are whole steps.
   * - ``bank_pipeline.m``
     - 6.7 million, 186 s
     - Every committed old value against a tag-order reference, notices in
       tag order, results 2 cycles after notices, no tag twice in flight,
       no dispatch of a quad whose line is filling, no fill write meeting a
       read of its address, no eviction read meeting a fill write to its
       address, fill writes that overlap the eviction read once it has
       passed their entry, eviction reads and fill writes deferred by the
       pipeline, operations finishing out of order, pair dispatch,
       deadlock and progress. Buffers are chosen by index as in the RTL.
       A line takes the first free buffer, the lowest dirty eviction buffer
       with half its line read takes the L2 port until the line is sent,
       and the lower index wins a bank's read or write port. Up to three
       evictions are in flight together.
     - Flush, resets and the reset handshakes, ``color_ready``, the test
       state, completion errors, the ROB's done bits and payload macros and
       the tagger's latency. The claim lookup stage (the decision sees the
       tracker already updated) and stale claimant tags after the tags
       wrap, which only make a claim wait. The L2 takes requests and
       evictions at once, every quad dirties its line, and there are no
       clean evictions. Lines of sets outside the model, which can hold
       fill buffers and take the banks' ports and the two write buses, and
       so defer a modelled fill write.
       Bank 0 has two sets and bank 1 one, two lines to a set, three tags,
       an operation FIFO of 3, a request queue of 1, five fill and three
       eviction buffers; data followed in one cell. Slot 0 changes line
       freely, and slots 1 and 2 at most once.

The pipeline model cannot let every slot change line freely at these
buffer counts. With all three slots free it took 14.4 million states and
517 s, and with slot 1 free and slot 2 changing line once 9.8 million
states and 344 s, both over the time limit (trial runs at this change,
4 threads). Slots 1 and 2 therefore change line at most once. That is
enough to put all three eviction buffers in use together, at any point of
slot 0's own sequence of replacements. Slot 2 no longer replaces its line
again and again as it did with two buffers, but slot 0 still does, and
the line logic is the same for every slot.

The three operations of the pipeline model hold at most three of the five
fill buffers, so the modelled lines alone never fill them. Lines of other
sets can hold the rest, and the flow control then holds fill data back,
which the L2's delay already covers. The design run therefore needs no
other lines, and the planted fault for the flow control sends fill data in
a cycle in which other sets hold every free buffer.

Each planted fault's counterexample is a sequence that a bench run drives
and checks at the ports:

.. list-table::
   :header-rows: 1

   * - counterexample
     - bench run and case
   * - A claim starts an operation while the old line has an unretired
       claimant
     - ``test=hazards``, two lines of one slot in turns
   * - A quad is dispatched while its line fills
     - ``test=hazards``, same samples across a line fill and same samples
       behind a fill
   * - Fill data with every fill buffer held
     - ``test=miss_stream`` with the L2 answering at once (every beat
       checked), and ``test=misses``, fills in two banks beside dirty
       evictions
   * - A fill write meets the eviction read of its address
     - Not yet matched to a bench case.
   * - A fill request overtakes an unacknowledged eviction of its line
     - ``test=hazards``, line claimed again while its eviction waits for
       the acknowledge, with the L2 model's check of that order
   * - An acknowledge owed across a reset, an acknowledge that leaves the
       slot waiting
     - ``test=resets``, core resets during an eviction; ``test=hold``,
       claim held by a withheld acknowledge

The planted faults are a claim that ignores an unretired claimant, a claim
that ignores the eviction wait, an L2 that answers the reset request while
it owes an acknowledge and an acknowledge that leaves the eviction wait set
(protocol model), and a claim that ignores an unretired claimant, a
dispatch limit that ignores incomplete operations, fill data with no flow
control, a fill into an empty set that waits for an eviction and a fill
write that overlaps the eviction read without waiting for its entry
(pipeline model). The third pipeline fault is the design note's first rule
for fill data; the RTL's ``l2_fill_ready`` back-pressure is what the model
assumes. The model also showed that an eviction read two cycles after the
last claimant's commit, one after its write-back, keeps every check; the
design's margin is larger.

Unit interfaces
---------------

The signals below connect the units in ``rtl/zrop.sv``. "Registered" means
the signal comes straight from a flip-flop in the driving unit.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - timing and meaning
   * - ``core_rst_n``
     - reset synchronizer, all core units and the AXI slave
     - Registered. ``rst_n`` after two registers on ``clk``, for assertion
       and release. Core registers reset synchronously on it, and valid and
       ready outputs are ANDed with it after their port registers. The AXI
       slave registers it once more on ``axi_clk``.
   * - ``cmpl_reset_busy``
     - completion handshake, tagger and ROB
     - Registered. High from the core reset until the shader side has
       answered. The tagger holds ``alloc_ready`` low and the ROB drops
       every completion while it is high.
   * - ``l2_reset_busy``
     - L2 handshake, L2 interface
     - Registered. High from the core reset until the L2 has answered. No
       fill request or eviction beat goes out, and fill beats and
       acknowledges are dropped, while it is high.
   * - ``alloc_take[1:0]``
     - tagger, claim unit
     - Registered. Allocations taken on the last edge. Their lines are in
       the claim unit's port registers.
   * - ``claim_queue_hold``
     - claim unit, tagger
     - The claim queue could overflow. The tagger lowers ``alloc_ready``
       on the next edge.
   * - ``alloc_ptr[8:0]``
     - tagger, ROB
     - Registered. Next tag to allocate, counting modulo 512; the tag is
       bits ``[7:0]``. Advanced one edge after the transfer.
   * - ``release_count[1:0]``
     - color interface, tagger
     - Number of results at the color port in this cycle.
   * - ``inflight_count[8:0]``
     - tagger, registers
     - Tags in flight, 0 to 256.
   * - ``commit_ptr[8:0]``
     - commit, ROB and claim unit
     - Registered. Oldest tag not committed, modulo 512. A completion's tag
       is allocated and not committed when
       ``(tag - commit_ptr[7:0]) mod 256 < alloc_ptr - commit_ptr``. The
       claim unit registers it once more.
   * - ``done_clear_valid[1:0]``, ``done_clear_tag[15:0]``
     - commit, ROB
     - Registered, cycle 6. Tags committed in cycle 5; the ROB clears
       their done bits.
   * - ``dispatch_limit[8:0]``
     - claim unit, ROB
     - Registered. The dispatch limit, aligned with ``commit_ptr``. Tag
       ``d`` is dispatched only if it lies below the limit.
   * - ``color_ready_q``
     - color interface, ROB
     - ``color_ready`` registered at its pin. No dispatch while low.
   * - ``disp_valid[1:0]``, ``disp_tag[15:0]``, ``disp_bank[3:0]``
     - ROB, crossbar
     - Registered at the end of cycle 0, valid in cycle 1. Lane ``k``
       carries tags with bit 0 equal to ``k``; bank is 2 bits a lane.
   * - ``disp_payload[329:0]``
     - ROB, crossbar
     - The payload macros' read data in cycle 1, 165 bits a lane.
   * - ``bin_valid``, ``bin_tag``, ``bin_payload``
     - crossbar, bank
     - Registered at the end of cycle 2, valid in cycle 3. At most one
       quad a bank.
   * - ``hc_valid[NB-1:0]``
     - bank, commit
     - Registered at the end of cycle 4. The bank's stage 5 holds a quad.
   * - ``retire_valid[1:0]``, ``retire_tag[15:0]``
     - commit, color interface
     - Combinational in cycle 5. Lane is tag bit 0. Loaded into the retire
       notice port registers.
   * - ``res_valid``, ``res_tag``, ``res_mask``, ``res_entry``
     - bank, crossbar
     - Registered at the end of cycle 6 (return register), valid in cycle
       7. ``res_valid`` for every committed quad.
   * - ``lane_valid``, ``lane_tag``, ``lane_mask``, ``lane_entry``
     - crossbar, color interface
     - Combinational in cycle 7, loaded into the result port registers.
   * - ``tag_ren``, ``tag_raddr``, ``tag_rdata``
     - claim unit, banks
     - Registered read enable and address of each tag macro. The word of
       a read issued in cycle ``n`` is at ``tag_rdata`` in cycle ``n+2``.
   * - ``tag_wen``, ``tag_waddr``, ``tag_wdata``
     - claim unit, banks
     - Registered. The words of the claims decided in the cycle before,
       one a bank.
   * - ``op_start[1:0]``, ``op_bank``, ``op_set``, ``op_line``,
       ``op_replace``, ``op_old_tag``
     - claim unit, L2 interface
     - Registered. Line operations started by the claims decided in the
       cycle before, in tag order, with the new line and the old line tag.
   * - ``op_pop``, ``request_pop``
     - L2 interface, claim unit
     - Registered. The head operation has left the table, and a request
       has left the request queue. The claim unit counts room and moves the
       limit with them.
   * - ``clear_valid[1:0]``, ``clear_slot[13:0]``
     - L2 interface, claim unit
     - Registered. Lane 0 carries a slot whose old line was found clean,
       lane 1 a slot whose eviction was acknowledged. Their
       ``evict_wait`` clears.
   * - ``claims_retired``
     - claim unit, L2 interface
     - The claim unit's registered ``commit_ptr`` equals the claim
       pointer.
   * - ``flush_read``, ``flush_read_slot[6:0]``
     - L2 interface, claim unit
     - Combinational. The flush reads the slot's tag macro word, ahead
       of any claim's read in that bank.
   * - ``flush_tag_valid``, ``flush_tag``
     - claim unit, L2 interface
     - The line tag of that slot, two cycles after ``flush_read``.
   * - ``flush_start``
     - registers, L2 interface
     - Pulse when 1 is written to ``FLUSH[0]``.
   * - ``flush_stop``
     - L2 interface, claim unit and registers
     - Stops claiming from the flush's start through the cycle that ends
       with the invalidation. The OR of two registers.
   * - ``invalidate_all``
     - L2 interface, claim unit and banks
     - Registered. Clears every ``valid``, ``evict_wait`` and dirty bit on
       the edge that ends its cycle.
   * - ``flush_busy``, ``line_busy``
     - L2 interface, registers
     - Registered. ``flush_busy`` is the status bit. ``line_busy`` is high
       in the cycle after one in which an operation was started or held in
       the operation table, an eviction buffer was in use, an acknowledge
       was awaited or an eviction beat was on the port.
   * - ``read_busy[NB-1:0]``
     - crossbar, L2 interface
     - Combinational in cycle ``n``. The crossbar loads the bank's input
       register at the end of cycle ``n``.
   * - ``write_busy[NB-1:0]``
     - bank, L2 interface
     - Registered. The bank's stage 5 holds a quad.
   * - ``lop_rd_en``, ``lop_rd_addr``, ``lop_rdata``, ``lop_rdirty``
     - L2 interface, banks
     - Registered enable and address of a line read in the cycle of the
       read. The entry and the set's dirty bit follow in the next cycle.
   * - ``lop_wr_en``, ``lop_wr_sel``, ``fill_addr``, ``fill_data``,
       ``fill_last``
     - L2 interface, banks
     - Registered enable and bus select for each bank in the cycle of the
       write. Two write buses of address, entry and last-entry flag,
       shared by the banks.
   * - ``cfg[61:0]``
     - registers, banks
     - Registered test state ``{STENCIL_BACK[27:0], STENCIL_FRONT[27:0],
       CTRL[5:0]}``. Each bank takes its quad's face state and ``CTRL``
       into the stage-5 register, so a quad sees one snapshot.
   * - ``event_*``, ``err_*``
     - units, registers
     - One-cycle pulses or counts for the counters and error bits.
   * - ``req``, ``req_write``, ``req_addr``, ``req_wdata``, ``req_wstrb``
     - AXI slave, registers
     - Registered on ``axi_clk``. ``req`` stays high until ``ack`` is seen.
   * - ``ack``, ``ack_rdata``, ``ack_err``
     - registers, AXI slave
     - Registered on ``clk``. ``ack`` rises once the access is done and
       falls after ``req`` falls.

Port registers
~~~~~~~~~~~~~~

Every input goes straight into a register, and every output comes straight
from a register, except that a valid or ready output is ANDed with its
domain's synchronized reset after its register. A port register may take a
load enable or clear from the other pin of its handshake (the data register
of an input loads on ``valid & ready``, an output's valid register clears
on its pin's ready). Nothing else lies between a pin and its register.

The L2 fill data register has no load enable. It loads ``l2_fill_data`` on
every edge, taken or not, and the L2 interface uses a beat only in the
cycle after the edge that took it, when the registered ``fill_taken``
(``l2_fill_valid & l2_fill_ready``) is high. With the enable,
``l2_fill_valid`` drove the enable of all 256 flip-flops, which was the
worst path at 909 ps in the seventh sign-off run (``signoff-7``). The pin
now drives one flip-flop.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period at 1.10 GHz
     - period at 1.15 GHz
   * - ``clk``
     - port ``clk``
     - 909 ps
     - 869 ps
   * - ``axi_clk``
     - ``clk`` gated on every second edge in ``zrop_clock_divider``
     - 1818 ps
     - 1738 ps
   * - ``clk`` in test modes
     - port ``clk``
     - 10 ns
     - 10 ns

``axi_clk`` is the output of a clock gate (ICG) on ``clk`` whose enable is
high in every second cycle, so it is one tree with ``clk`` and its edges
coincide with ``clk`` edges. It is constrained as a generated clock with
edges 1, 2 and 5 of ``clk``. A path between the two clocks therefore gets
one ``clk`` period, and a path inside ``axi_clk`` gets two. The divider's
enable follows ``axi_clk_phase`` (see the interface specification) and has
no reset, so neither reset stops ``axi_clk``. In ``test_mode`` the enable is
forced high and every register runs on ``clk``.

``rst_n`` and ``axi_rst_n`` each pass through a two-register synchronizer
in their own domain, for assertion as well as release. An asynchronous
assertion would force the port handshakes low in mid-cycle while the
neighbours, which are not in reset, sample them, so every path from a
reset starts at a clock edge and is timed like any other. The AXI slave
takes the core reset from ``core_rst_n`` through one more register on
``axi_clk``, which is a timed path between the two synchronous clocks.
Every register has a synchronous reset, because ASAP7's scan flip-flops
have no asynchronous reset.

After a core reset the shader side and the L2 may still deliver traffic of
tags and lines that zrop has forgotten, so the completion and L2 ports each
run a reset handshake before they take new traffic (interface
specification, Reset handshakes). This replaces the reset generation bit
of the first plan, which could not tell two resets apart.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 909 ps, ``axi_clk``
   * - ``shift``
     - 1
     - 1
     - ``clk`` at 10 ns
   * - ``capture``
     - 1
     - 0
     - ``clk`` at 10 ns

There are 16 scan chains, declared in the RTL with their outputs tied low.
Scan flip-flops are swapped in after the floorplan and stitched by location
after the first global placement. The reset synchronizers' flip-flops stay
out of the chains.

Timing budgets
--------------

Port delays are the specification's shares of the period, measured from
the mean clock arrival at the registers. Every input and output is
registered, with no logic between the pin and its register, so the budget
inside the block is one register and its wire. The placer puts most port
registers near their pins, but a register that also feeds logic far away
may sit between the two (Retire outputs, below).

.. list-table::
   :header-rows: 1

   * - interface
     - share
     - outside at 909 ps
     - inside at 909 ps
     - outside at 869 ps
     - inside at 869 ps
   * - ``alloc_`` (with ``alloc_line``), ``cmpl_`` (west)
     - 40%
     - 364 ps
     - 545 ps
     - 348 ps
     - 521 ps
   * - ``color_`` (east)
     - 35%
     - 318 ps
     - 591 ps
     - 304 ps
     - 565 ps
   * - ``l2_`` (north)
     - 55%
     - 500 ps
     - 409 ps
     - 478 ps
     - 391 ps
   * - ``axi_`` (south, of ``axi_clk``)
     - 50%
     - 909 ps
     - 909 ps
     - 869 ps
     - 869 ps
   * - clock, phase, resets, test
     - 50%
     - 455 ps
     - 455 ps
     - 435 ps
     - 435 ps

Inside the block a register-to-register path at 869 ps has about 710 ps
for logic and wire at SS, after 25 ps of uncertainty, about 100 ps of
clock-to-output and setup, and the 5% derate. The critical paths are:

.. list-table::
   :header-rows: 1

   * - path
     - content
   * - Forwarding loop
     - Stage-6 result register, distance-1 bypass mux, 32-bit depth compare
       and stencil compare in parallel, function select, stencil op, merge,
       back into the stage-6 register.
   * - Macro reads
     - 218 ps clock-to-output, 240 ps with the 10% derate on the
       typical-only view, then a three-way forwarding mux into the stage-4
       registers (data), or the claim queue's search by tag, the line-tag
       compare and the claimant distance, and the shift into the entry
       registers (tags).
   * - Commit
     - Stage-5 valid bits of four banks, count, commit decision, about
       100 um to the color port registers.
   * - Return crossbar
     - A bank's return register, four-way lane mux, up to 200 um to the
       east-edge color port registers.
   * - Retire outputs
     - The retire notice registers (``color_retire_tag``,
       ``color_retire_valid``) sit beside the commit unit at the band's west
       end, and drive about 230 um of wire to their east pins, inside the
       565 ps that the output budget leaves at 869 ps.
   * - Claim decision
     - The registered commit pointer, the tag match and claimant distance
       of each queued claim, the two decisions of a pair and the shift of
       the twelve-entry queue: 30 stages and 717 to 757 ps of logic at SS,
       over the 710 ps above. It is the worst path of the layout at both
       periods, misses 869 ps by up to 12 ps before the ECO, and the ECO
       recovers it by sizing and Vt swaps.

Floorplan
---------

The outline is fixed at RTL freeze as numbers in the floorplan settings: a
die of 228.96 by 144.72 um (33,135 um2), and inside a margin of 2.16 um a
core of 224.64 by 140.4 um (31,539 um2). The core is a 1.6:1 rectangle
(the die, with its equal margins, is 1.58:1), long side east-west, sized
for 50% starting utilization of cells and macros, with every flip-flop
counted as its scan twin. For the RTL frozen at commit ``d2af8f3`` (RTL
freeze) the floorplan stage counts 61,191 cells of 10,423 um2 (15,491
flip-flops as scan twins) and 5,465 um2 of macros, 15,888 um2 in all
(``layout-1.2c``). At 50% that needs 31,776 um2. The height is 520 rows of 0.27 um (65 steps of
2.16 um), and the width, 1.6 times the height, is a whole number of
vertical track pitches of M5 (4,680 of 0.048 um), so the core comes to
31,539 um2 and a starting utilization of 50.4%. A height of 66 steps would
start at 48.9%. The clock gates took out the recirculating multiplexers of
about 10,000 flip-flops, so the gated netlist started at 46.0% in the
release 1.1 outline (235.008 by 146.88 um), outside the range below.

The utilization check reads the floorplan stage's layout and fails a
starting utilization of cells and macros outside 49.0% to 51.0%. At every
later layout stage (place, cts, route, final and each ECO round) it allows
cells, taps and macros at most 75% of the core.

The planned 48,000 cells did not hold. The first estimate counted about
10,000 flip-flops, from the first synthesis, and the plan's units before
line claims. The line claims that answer DR-17 (design review) added the
claim queue and hazard tracker, the operation table, the request queue,
the acknowledge FIFO and the fill and eviction buffers, and the buffers
that meet the streaming-miss rate (five fill and three eviction buffers of
640 bits each) add 5,120 flip-flops on their own. Synthesis of the
release 1.1 RTL gave 75,892 cells with 15,495 flip-flops, and layout
brought about 96,400 cells with taps, the clock tree and repair buffers.
The gated RTL keeps the flip-flops and drops their load multiplexers:
61,191 cells at the floorplan and 87,948 after layout (``layout-1.2c``). Four banks stay, because the
sustained rate of 8 samples a cycle needs two quads a cycle in two banks
with the bank hash that keeps neighbouring lines apart, and the cell count
of each bank (about 6,000 cells and 1,730 um2 with its four macros) is not
where the growth came from (synthesis run record, Tile-cache sizing).

The macros stand in two rows, flush with the north and south core edges,
upright and unmirrored, so that their M4 pins face a pin channel on their
west side. The rows follow the data flow:

* The ROB macros stand at the west end of both rows, the three even-lane
  macros north and the three odd-lane macros south, because the
  completions arrive on the west edge, lane 0 over its north half and lane
  1 over its south half. Each lane's payload then runs from its pins
  through its port registers to the three macros' write ports, 70 um at
  most for lane 0 and 85 um for lane 1 (measured in ``layout-1.1a``).
* Bank 0 (north) and bank 2 (south) follow the ROB macros without a gap,
  so the crossbar's 192-bit dispatch lanes run from the ROB's read ports
  into the band and out to the nearest banks over the shortest distance
  the rows allow.
* Each bank's tag macro stands directly west of its three data macros,
  beside them, so that the bank's line-state logic reaches all four, and
  on the side that faces the claim unit, which alone reads the tag macros
  and lies between the ROB and the banks. The tag reads of banks 1 and 3
  still run about 175 um out and back from the claim unit. They are the
  longest macro reads, and the sign-off runs time them.
* The rest of each row, 76.0 um in the release 1.2 outline, is split
  equally between a gap in the middle and a gap at the east end. The
  middle gap of the north row (38.0 um of free row) lies under the L2
  pins. The placer puts line buffers there and the rest of them east of
  it in the band, because they do not fit the gap. Banks 1 and 3 stand
  east of the middle gap, and the east gap takes L2 and line-state logic
  of banks 1 and 3.

A trial with the middle gap halved (22.4 um, banks 1 and 3 moved 22 um
west) changed the placed design's total wire length by 1.5% and the final
909 ps slack by 1.6 ps (26.6 against 28.2 ps), and it lengthened the ROB's
nets while shortening the L2 interface's. Neither split is better by a
margin that matters, and the equal one keeps the gap under the middle of
the L2 pins, so it stays.

Every pin channel is 4.86 um or more, sized so that about five hold
buffers fit beside each macro input, and channels between macros carry
soft blockages. The band between the rows is 73.2 um high in the release
1.2 outline and free of macro obstructions on M1 to M4.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - west
     - ``cmpl_`` lane 0 to the north half, ``alloc_`` (with
       ``alloc_line``) in the middle, ``cmpl_`` lane 1 to the south half
     - M4, M6
   * - east
     - ``color_`` by lane
     - M4, M6
   * - north
     - ``l2_``, over the middle half, above the middle gap
     - M5, M7
   * - south
     - ``clk``, ``axi_clk_phase``, resets, ``test_mode``, ``scan_en`` in
       the middle, ``axi_`` east of them, each scan chain's pair in its own
       sixteenth of the edge
     - M5, M7

Signals route on M2 to M7 (M1 carries the cell pins and rails). Every
third M7 track is blocked over the whole block for the chip's L2 crossbar
above it, and no pin sits on such a track. The power grid has M1 and M2
rails, M5 straps at a 3.456 um pitch, and an M8 and M9 mesh that carries
the supply pins: 2.0 um M8 straps at a 6.0 um pitch, and 2.0 um M9 straps
3.6 um apart in groups of twelve at the 43.2 um bump pitch. The five M9
straps under each bump's pad are of the bump's net, so that the pad joins
all five through V9, and the two between a VSS pad and the next VDD pad
are VSS (seven VSS to five VDD). The bump feed points of the IR-drop check
are written from the layout's straps by ``scripts/bump_sources.py``, with
each rail's bump rows continued up the die at 43.2 um while a whole pad
lies on it (three VDD and three VSS rows on this die). Each register file
has a grid of its own, with M5 straps at a 0.768 um pitch over its M4
supply pins, stacked straight up to M8. Every stack from M5 to M8 stands
on a free M7 track. The first grid had M6 straps and a mesh of 1.6 um
straps at 21.6 um, and its register files reached the mesh only through
M6. It dropped 22% at a tag macro (Power, below).

The long buses cross the band east-west on M4 and M6, and M6 also runs
over the macro rows, which block only M1 to M4.

Verification
------------

The bench (``tb/``) is written from the interface specification with a
transaction-level reference model, and the sign-off command runs its twelve
runs (``design.json``) with coverage and mutants. Twelve is the most that
the command takes, so some tests run at the end of a related run. You can
still run each of them alone with its ``+test=`` name.

.. list-table::
   :header-rows: 1

   * - test
     - run
     - cases
   * - ``handshakes``
     - ``resets``
     - reset handshakes of the completion and L2 ports
   * - ``color_stop``
     - ``backpressure``
     - drops of ``color_ready`` at two quads a cycle
   * - ``fill_meets_evictions``
     - ``hold``
     - fills written beside held old lines, fills waiting for the reads of
       their own old lines, and fills beside held evictions of their table
       index
   * - ``evictions_full``
     - ``hold``
     - every fill and eviction buffer full, allocation stopped
   * - ``flush_buffers_busy``
     - ``flush``
     - a flush written while every buffer is busy

The last three hold ``l2_evict_ready`` low. A replacement line is written
only after its old line has been read, so while the port takes nothing,
each replacement line that retires holds an eviction buffer, and each line
taken from the fill port that has not retired waits in a fill buffer. The
tests count these from the ports and fail when every eviction buffer was
never full at once, or when the counts differ from the three eviction and
five fill buffers. Because the mutants unroll the fill overlap check for
each pair of buffers, the held-index case runs seven rounds, so that each
of the 15 pairs of fill and eviction buffer meets a held eviction of its
own table index. The hold and flush runs of ``make verify`` on commit
``cadc2e3`` counted:

.. list-table::
   :header-rows: 1

   * - case
     - counts with the eviction port held
   * - eight dirty replacements
     - every eviction buffer full for 267 cycles, 5 fills waiting
   * - held table indices, seven rounds
     - every eviction buffer full for 404 to 456 cycles in each round,
       1 to 5 fills waiting
   * - every buffer full
     - every eviction buffer full for 369 cycles, 5 fills waiting, 367
       fill beats refused, no allocation for 366 cycles, first quad
       retired 18 cycles after the release
   * - flush with every buffer busy
     - flush running for 146 cycles with 3 lines held for eviction, 5
       fills waiting and 160 fill beats refused

Each of their checks was seen to fail on a bad input, a copy of the RTL or
of the L2 model outside the repository:

.. list-table::
   :header-rows: 1

   * - bad input
     - check that failed
   * - two eviction buffers
     - 2 lines held and every eviction buffer never full, in all three
       tests
   * - four fill buffers
     - 4 fills waiting, in all three tests
   * - fill overlap that counts a read issued in the same cycle
     - eviction data, in all three tests
   * - still-reading condition inverted for fill buffer 0 and eviction
       buffer 2 (mutant 96)
     - the round that pairs those buffers: 35 lines retired and 0 fills
       waiting, then eviction data
   * - the two lines of a claim pair queued swapped
     - fill requests in claim order
   * - no invalidation at the end of a flush
     - 0 fill requests for the 12 lines used again after the flush
   * - L2 model that takes eviction beats during a flush
     - buffers moved during the flush with the port held
   * - L2 model that keeps the port held 250 cycles longer
     - no quad retired within 200 cycles of the release
   * - no lines into empty slots behind the replacements
     - no fill beat refused, allocation not stopped

Mutants that survive are listed here with the reason that no port sees
them. The numbers are those of the mutants group of ``signoff-12``, on
the RTL of release 1.2.1 (commit ``d2af8f3``), which caught 29 of 30
mutants over all modules and 18 of 20 in control logic. One more of each
draw was proved equivalent, and mutant 104 (``op_start[0]`` stuck at 1 as
the write condition of ``table_replace``, which then rewrites the free
entry at the tail) was set aside by the check's rule for unused writes.
The survivors are of the kinds that release 1.1 listed as 21, 101 and 108
and release 1.2 as 20, 104 and 106, drawn under new numbers.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reason
   * - 20
     - ROB payload ``cmpl_qy[18]`` stuck at 0
     - The bank uses only the set and quad-index bits of a position, and
       that bit is stored in the payload and never read.
   * - 103
     - ROB ``odd_index_q[0]`` loses its reset
     - The register is loaded with 0 again on the second reset edge, and a
       core reset lasts at least four edges.
   * - 105
     - Operation match of the fill overlap (``evict_op[j] == fill_op[i]``)
       stuck at 0
     - That fill then waits until the whole old line has been read, which
       only changes timing that the interface leaves open. In release 1.1,
       a copy of the RTL without the overlap for any pair gave the same
       5.333 and 5.302 samples a cycle on the four streams of the
       streaming-miss check; it was not repeated on the gated RTL.

RTL freeze
----------

The RTL is frozen at commit ``3a2de57``, whose ``rtl/`` is the same as that
of commit ``72918bd``. The first whole sign-off ran on it. With the cells
measured there (6,606 um2 of standard cells and 5,465 um2 of macros after
routing), the die is 194.40 by 123.12 um (23,935 um2) and the core 190.08 by
118.80 um, a 1.60:1 outline at 50.4% utilization of the synthesized cells
and 54.3% after routing. From here on an RTL change needs a reason from a
report, a review or a failing test, given in its commit message.

The second review of the plan (design review, DR-13 to DR-15) changed the
RTL after the freeze, in commit ``b8e0417``: the reset synchronizers
sample assertion as well as release, and the completion and L2 ports run
a reset handshake in place of the reset generation bit. Synthesis then
gave 36,552 cells, and the outline stands unchanged.

The line claims that answer DR-17 (design review) change the RTL again.
They add the claim unit with its claim queue and hazard tracker, the
operation table, the request queue, the fill and eviction buffers and the
acknowledge FIFO, and they remove the bank's hit check, since the tag
macros now serve the claims. Release 1.0 kept the outline as it was, at
67.5% starting utilization. The RTL is frozen again at commit ``d3ec546``;
the fifth sign-off run (``signoff-5``, commit ``0632f22``) gave SIGNOFF
PASS on it. The M9 straps were then grouped under the bumps (Power), which
rebuilt the database without an RTL change; the seventh run
(``signoff-7``, commit ``4a8d27f``) gave SIGNOFF PASS on both revisions,
and its 909 ps database is the frozen start of the clock raise.

Release 1.0 kept the outline of the netlist before line claims, so its
core started at 67.5%, and it kept two fill and two eviction buffers,
which missed the streaming-miss bar (3.556 samples a cycle against 4.8).
Release 1.1 changes the RTL once more, in commit ``951aef2``, for two
reasons given in its message: five fill and three eviction buffers, the
least storage that meets the bar in all four streams (line-claim run
record), and a fill data register at the L2 pins that loads every beat,
because the fill valid pin's fan-out to the enable of the 256-bit register
gave the worst 909 ps paths of ``signoff-7``. The RTL is frozen again at
commit ``951aef2``, and the outline is sized for its netlist (Floorplan).

Release 1.2 changes the RTL for power alone. Every register group that
loads on one enable is clocked through a gate of its own (Clock gating),
and no port, cycle or register changes. The RTL is frozen again at commit
``f0a2411``, whose ``rtl/`` every later commit of the release keeps. Its
netlist starts at 46.0% in the release 1.1 outline, so the outline is
sized again for it (Floorplan).

Release 1.2.1 changes the RTL once more, in commit ``d2af8f3``, for the
reason given in its message: the AXI slave goes on from an offer only when
the transfer took place at the pins, so that an AXI reset in the cycle of
an offer cannot perform the previous write again. The RTL is frozen again
at ``d2af8f3``, and the outline of release 1.2 stands.

Clock gating
------------

Every register group that loads on one enable is clocked through its own
clock gate. The gate is the latch-based ICG of the kit
(``ICGx1_ASAP7_75t_R``), always instantiated through ``zrop_clock_gate``:
its latch takes ``enable`` while ``clk`` is low and passes the next rising
edge only if the enable was high. The register then loads on every edge
that reaches it, so the recirculating multiplexer of a load enable is gone.
Where a group is written under several conditions, the gate's enable is
the OR of them, and the data multiplexer still picks the value. Where the
exact condition is deep, the enable is a wider, shallow condition that is
true in every cycle the register is written, and the register's own write
select keeps its value in the other cycles. The register files' clocks
stay ungated, because their only Liberty view charges every clock edge
whether or not a file is accessed, so any saving there would rest on that
view.

There are 114 gates in the units and the divider's gate that makes
``axi_clk``. They hold 13,116 of the 15,495 flip-flops of the synthesized
netlist. The shares below are those of the rising edges at which a gate's
enable is high, weighted by flip-flops, in the sustained workload, the
overdraw run and the stream of new lines (gate activity run record).

.. list-table::
   :header-rows: 1

   * - unit
     - groups (gates)
     - flip-flops
     - enable and its source
     - workload
     - overdraw
     - new lines
   * - L2 interface
     - fill buffers by buffer and beat (15), eviction buffers by buffer and
       entry (12), eviction lines (3), operation table entries (32),
       request queue entries (8), table flags, fill operations, read
       addresses (4)
     - 6,225
     - a fill beat taken (registered ``fill_taken``) for that buffer and
       beat; the eviction read pipeline's stage-2 valid and entry; the
       claim unit's registered ``op_start`` at the table's tail and the
       request tail
     - 0.6%
     - 5.2%
     - 4.7%
   * - banks (4 each)
     - stage 4, 5, 6 and result data (16)
     - 3,468
     - the valid register of the stage that feeds the register
     - 35.3%
     - 9.8%
     - 16.6%
   * - claim unit
     - start tags, slot valid and wait bits, claim queue, queue words and
       bits (6)
     - 1,216
     - registered claim-queue state (``count``, ``entry_known``), the L2
       interface's flush state, the tagger's ``take_q`` and the registered
       ``arrive_pipe``
     - 72.0%
     - 86.0%
     - 48.1%
   * - crossbar
     - lane stages (2), bank bins (4)
     - 940
     - the reorder buffer's dispatch valid register; the stage valid and
       bank registers
     - 47.2%
     - 13.1%
     - 22.2%
   * - reorder buffer
     - bank arrays and done bits of each lane (4)
     - 768
     - the registered completion valid and tag; the commit unit's registered
       clear
     - 71.4%
     - 24.9%
     - 36.7%
   * - color interface
     - each lane's result registers, the retire tag (3)
     - 360
     - the banks' result valid and tag registers through the crossbar's
       lane select; the banks' stage-5 valid through the commit unit
     - 70.6%
     - 20.0%
     - 33.3%
   * - registers, AXI port, tagger
     - read data, stencil front and back, AXI read response, allocation tag
       (5)
     - 139
     - the AXI unit's registered request, write flag and address; the
       divider's ``axi_clk`` for the read response
     - 0.3% to 70.6%
     - 
     - 

These groups keep their multiplexers, because their enable would come from
a block input without a register in between, which the port budgets leave
no room for: the completion payload and tag (``cmpl_valid``), the allocation
lines (``alloc_valid``), the L2 request address (``l2_req_ready``), the
eviction data, address and acknowledge slots (``l2_evict_ready``), and the
AXI write data and addresses. The fill data register at the L2 pins loads
in every cycle and has no enable. Groups of fewer than 16 flip-flops keep
theirs, and so do the fill bus selects and ``table_filled``, whose enables
run through comparators and table look-ups. The 2,311 flip-flops on ``clk``
with no gate are these, the counters and pointers, and the registers that
load every cycle.

Expected saving
~~~~~~~~~~~~~~~

On release 1.1's sustained workload at 909 ps the flip-flops drew
22.58 mW, about 1.46 uW each, and the clock tree 8.59 mW, out of 39.84 mW
of logic (power record). A gated flip-flop's clock pin toggles only on the
edges its gate passes, 26% of them in that workload by flip-flop weight,
so the 13,116 gated flip-flops should save about 14 mW, and the leaf
buffers below the gates part of the tree's power, less the gates' own
draw. That put the logic at 22 to 25 mW, against the goal of 27.9 mW.
``layout-1.2b`` measured 25.2 mW: the flip-flops fell to 11.1 mW and the
tree to 5.8 mW, while the combinational logic barely moved, because the
removed multiplexers had held steady when unloaded.

Enables
~~~~~~~

A gate's enable is checked against the gate's own clock pin, which the tree
reaches about 150 ps before the flip-flops (the tree builder reports
159 ps in ``layout-1.2b``), so an enable has about that much less of the
period than a register-to-register path. Each enable is therefore a
register output or shallow logic of registers: decodes of a pointer, ANDs
and ORs of valids. The deepest are the fill buffers' beat enables (10 cells
from the request-taken pointer) and the eviction lines' (11 cells through
the 32-to-1 select of ``table_replace``). No unit gate's enable comes from
a block input, and no timing exception was added. The divider's enable
takes ``test_mode``, which every mode holds constant. The stage reports
list the worst paths into the gates' enables beside the worst setup paths.

Scan and reset
~~~~~~~~~~~~~~

Every gate's test enable is ``scan_en``, so in shift every gate is
transparent, each chain keeps its length and the scan shift check runs
unchanged. In capture (``scan_en`` low) the gates follow their enables and
are timed like the functional mode. Where a gated register has a
synchronous reset, its enable includes ``~rst_n``, so the register gets a
clock while its reset is asserted, in mid-traffic too. The units' ``rst_n``
is the core reset synchronizer's output, so that term is a register. The
AXI reset resets only the AXI unit's control registers, which are not
gated, and the unit's gated read response has no reset.

Clock tree
~~~~~~~~~~

The tree is built through the gates. After the first global placement,
which weighs no clock net, each gate is moved to the centre of the
flip-flops it drives and then legalized, so that its branch starts among
its sinks. The port registers are held within 5% of the period of the mean
clock arrival by the own skew check. In ``layout-1.2c`` (release 1.2.1)
the tree's skew is 19.5 ps with the gates about 158 ps ahead of the
registers, and every port register lies within 7.4 ps of its clock's mean
at SS and 13.8 ps at FF (``signoff-12``). Hold at FF is met by 9.2 ps in
every mode with the flow's own hold repair, which the deeper gated tree
gave more work (hold buffers draw 1.31 mW against 0.88 mW in release
1.1).

Power
-----

The static IR-drop limit is 3% of the supply on each rail. The requirements
count 3 mW for each 128x64 register file and 1 mW for each 32x46, which is
18 x 3 + 4 x 1 = 58 mW for the 22 macros. The sign-off check counts more.
It adds the locked ``macro_mw`` of the ``[power]`` table to each instance's
own Liberty power on the sustained workload at TT. That gave 191.6 mW for
the 22 macros in the first sign-off run and in the grid repair runs, and
212.4 mW in all, with the logic, in the fourth sign-off run. The grid
passes 3% with the larger figure (2.68% on VDD and 2.87% on VSS in the
fourth sign-off run). These figures rest on the typical-only view of the
register files, so they are estimates. The run records of the grid repair
and of the sign-off runs give the drop before and after.

At 869 ps the same workload draws about 233 mW, and with one feed strap a
pad the VSS drop reached 3.03% (``signoff-eco-3``). Each pad on the Pad
layer joins every strap of its net under it, and the M9 straps were
grouped under the bumps for that (Floorplan, and the run record of the
power grid): 2.07% on VDD and 2.37% on VSS at 909 ps, and 2.15% and 2.46% at 869 ps, in
the seventh sign-off run (``signoff-7``, release 1.0).

In the release 1.1 outline the sign-off check counts 232.4 mW at 909 ps
and 240.3 mW at 869 ps, and with the bump rows centred on the taller die
the drop is 2.00% on VDD and 1.49% on VSS at 909 ps, and 2.07% and 1.54%
at 869 ps (``signoff-9``). With the rows of release 1.0, which leave no VDD
row over the north register files of this die, VDD dropped 3.124%
(``signoff-1.1a-groups``, design review, DR-27).

Release 1.2 adds a goal on logic power, the sign-off check's ``power_mw``
less ``macro_power_mw`` on the sustained workload, to both sign-off
configurations: at most 70% of release 1.1's figure at the same revision.
Release 1.1 drew 39.84 mW at 909 ps (232.41 less 192.57 mW) and 41.67 mW
at 869 ps (240.31 less 198.63 mW), so the goals are 27.9 and 29.2 mW.
Release 1.2.1 draws 25.13 and 26.30 mW, 63% of release 1.1's at both
(``signoff-12``). Its drop is 2.62% on VDD and 2.65% on VSS at 909 ps, and
2.72% and 2.74% at 869 ps: the lower die holds six bump rows where the
taller one held seven (integration notes, Supply bumps).
