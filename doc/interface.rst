zrop interface
==============

zrop takes quads in API order from the raster engine, receives their shaded
depth and stencil data from the shader out of order, tests them against a
tile cache of depth and stencil values in API order, and sends a pass mask
for each quad to the color stage. This page gives everything that is seen at
the ports and in the registers. A testbench written from it alone must be
able to predict every output.

All ports are synchronous to ``clk`` except the AXI4-Lite port, which is
synchronous to ``axi_clk`` (``clk`` divided by two inside zrop). Every input
is registered at its pin on the first rising edge, and every output comes
from a register. A transfer on a valid/ready pair takes place on a rising
edge at which both are high.

Quads and samples
-----------------

A quad is 2 by 2 pixels with one sample each. Its position is given as
quad coordinates ``qx`` and ``qy`` (12 bits each, pixel x divided by two).
Samples are numbered 0 (top left), 1 (top right), 2 (bottom left) and 3
(bottom right). Sample ``i`` uses bits ``[32*i+31:32*i]`` of a depth field,
bits ``[8*i+7:8*i]`` of a stencil field and bit ``i`` of a mask.

A tile-cache line covers 4 by 4 pixels, that is 2 by 2 quads. Its line
address is ``{ly, lx}`` with ``lx = qx[11:1]`` and ``ly = qy[11:1]``
(22 bits). The quad index inside the line is ``{qy[0], qx[0]}``.

Banks
-----

The tile cache has ``NUM_BANKS`` banks, 4 in this implementation. Each bank
holds 32 direct-mapped lines. The bank and the set of a line are:

.. list-table::
   :header-rows: 1

   * - NUM_BANKS
     - bank
     - set
   * - 4
     - ``lx[1:0] ^ ly[1:0]``
     - ``{ly[1:0], lx[4:2]}``
   * - 3
     - ``(lx[2:0] + ly[2:0]) mod 3``
     - ``{ly[1:0], lx[4:2]}``
   * - 2
     - ``lx[0] ^ ly[0]``
     - ``{ly[1:0], lx[3:1]}``

Lines that are horizontal or vertical neighbours always fall in different
banks. The hash assumes a raster order in which the two quads of an
allocation pair lie in neighbouring lines. With 4 banks every line of a
region 32 lines wide and 4 lines high (128 by 16 pixels) has its own set, so
such a region stays resident. Two quads of one line always share a bank, so
a raster order that sends the quads of one line back to back is served at
one quad a cycle.

The rate of two quads a cycle holds while the lines are resident. Lines
are claimed ahead of dispatch and up to 32 line operations are outstanding,
so a stream of new lines is limited by the L2 fill port. That port delivers
one line of 16 samples in three beats, at most one beat a cycle, so 16/3
samples a cycle is its bound, which no design reaches once any cycle of the
port goes to arbitration. The bar for a stream in which every line is new
is 4.8 samples a cycle (90% of 16/3), with write-backs and without, and
both with an L2 that answers at once and with an L2 round trip of 64 cycles
(from fill request to first beat, and from last eviction beat to
acknowledge), taken as samples per cycle between the retirement of the
256th and of the 1,280th quad of a stream of 1,536 quads (the 32nd and the
480th of 512 without write-backs). The bar applies to 4 banks. The design
covers round trips up to 64 cycles
(``make check-miss-rate``).

The stream of that bar (``test=miss_stream``) allocates the four quads of
two horizontally neighbouring lines as four pairs, quad index 0 to 3 in
turn, each pair holding one quad of each line, so that the two quads of a
pair lie in different banks. It then moves two lines east. With
write-backs it runs along one row of lines, so that after its first 32
lines every claim replaces a dirty line. Without them it fills an empty
region of 32 by 4 lines, in which every line has a set of its own. The
design meets the bar with and without write-backs, at both round trips
(plan, Line operations).

Clock, reset and test ports
---------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - Core clock, 909 ps (869 ps after the clock raise).
   * - ``axi_clk_phase``
     - in
     - 1
     - Phase of the chip's core/2 clock, sampled on ``clk``.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, synchronized to ``clk``.
   * - ``axi_rst_n``
     - in
     - 1
     - AXI reset, active low, synchronized to ``axi_clk``.
   * - ``test_mode``
     - in
     - 1
     - 1 in the scan modes. Every register is then clocked by ``clk``.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs.

``axi_clk`` rises on every second rising edge of ``clk``. When
``axi_clk_phase`` is sampled high on a rising edge of ``clk``, ``axi_clk``
rises together with the next rising edge of ``clk``. Otherwise the divider
alternates on its own. The chip drives ``axi_clk_phase`` high at every
second rising edge of ``clk``, one edge before each rising edge of its own
core/2 clock, so that ``axi_clk`` keeps that phase. The divider has no
reset, and in ``test_mode`` it passes every edge of ``clk``.

Raster allocation (west)
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``alloc_valid``
     - in
     - 2
     - Allocation requests. Bit 1 may be high only with bit 0.
   * - ``alloc_line``
     - in
     - 44
     - Line address of each request, ``[21:0]`` for request 0 and
       ``[43:22]`` for request 1.
   * - ``alloc_ready``
     - out
     - 1
     - Both requests can be taken.
   * - ``alloc_tag_valid``
     - out
     - 2
     - Tags of an accepted allocation.
   * - ``alloc_tag``
     - out
     - 16
     - ``[7:0]`` tag of request 0, ``[15:8]`` tag of request 1.

Tags are handed out in order, modulo 256, starting at 0 after a core reset.
An allocation taken on edge ``n`` has its tags at the port in the cycle that
follows edge ``n+1``, with ``alloc_tag_valid`` equal to the ``alloc_valid``
that was taken. ``alloc_ready`` is high only when two more tags can be given
without exceeding 256 tags in flight, and never during the completion
port's reset handshake. It may be low once more than 252 tags are in
flight, so single requests reach 255 tags in flight and pairs 256. A tag is in flight from its allocation until its
result leaves on the color port.

Request ``k`` of ``alloc_line`` is the line address ``{qy[11:1],
qx[11:1]}`` of the quad allocated on ``alloc_valid[k]``, sampled on the same
edge. The raster engine may change or withdraw a request that has not been
taken. zrop claims each quad's line in tag order as soon as it is allocated,
and starts any fill then, so that the fill overlaps the shader's work. The
claims wait in a queue of 12 quads, and ``alloc_ready`` also falls when that
queue might overflow within two edges.

Shader completion (west)
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``cmpl_valid``
     - in
     - 2
     - One per lane.
   * - ``cmpl_ready``
     - out
     - 2
     - One per lane.
   * - ``cmpl_tag``
     - in
     - 16
     - Tag, 8 bits a lane.
   * - ``cmpl_depth``
     - in
     - 256
     - Four FP32 depths, 128 bits a lane.
   * - ``cmpl_stencil_ref``
     - in
     - 16
     - Stencil reference, 8 bits a lane.
   * - ``cmpl_coverage``
     - in
     - 8
     - Sample coverage, 4 bits a lane.
   * - ``cmpl_back_facing``
     - in
     - 2
     - 1 selects the back-face stencil state.
   * - ``cmpl_qx``
     - in
     - 24
     - Quad x, 12 bits a lane.
   * - ``cmpl_qy``
     - in
     - 24
     - Quad y, 12 bits a lane.
   * - ``cmpl_reset_req``
     - out
     - 1
     - Reset handshake request, high from a core reset until answered.
   * - ``cmpl_reset_ack``
     - in
     - 1
     - The shader side owes no completion of a tag given out earlier.

Lane ``k`` carries only tags whose bit 0 equals ``k``. Each tag must be
completed exactly once, and its position (``cmpl_qx``, ``cmpl_qy``) must
lie in the line given for it on ``alloc_line``. ``cmpl_ready`` is high
from edge ``m+2`` of a core reset, so both lanes take one
completion each cycle. During the reset handshake (see Resets) every
completion is taken and dropped without setting ``ERROR``. Otherwise a
completion is dropped, and sets one bit of ``ERROR``, when it is on the
wrong lane (``LANE``), when its tag is not allocated or has already been
committed (``TAG``), or when its tag has already been completed (``DUP``).
A tag counts as committed from the edge that puts its retire notice on the
port.
The checks are made in that order and only the first that fails is
recorded.

A completion outside its allocated line is a sender error that zrop does
not detect. The quad goes to the bank and set of its position and is
tested against, and written into, whatever line that set holds. The tile
cache's contents are then undefined, and so are the results and the lines
written back that depend on them.

Color stage (east)
------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``color_ready``
     - in
     - 1
     - Early stop. Low stops dispatch, not the outputs.
   * - ``color_retire_valid``
     - out
     - 2
     - Retire notice, lane ``k`` for tags with bit 0 equal to ``k``.
   * - ``color_retire_tag``
     - out
     - 16
     - Tag of the notice, 8 bits a lane.
   * - ``color_valid``
     - out
     - 2
     - Result, lane ``k`` for tags with bit 0 equal to ``k``.
   * - ``color_tag``
     - out
     - 16
     - Tag of the result, 8 bits a lane.
   * - ``color_mask``
     - out
     - 8
     - Pass mask, 4 bits a lane.
   * - ``color_depth``
     - out
     - 256
     - Depth of the four samples after the quad's write, 128 bits a lane.
   * - ``color_stencil``
     - out
     - 64
     - Stencil of the four samples after the quad's write, 32 bits a lane.

Quads retire in tag order, at most two a cycle. Each retired quad gives
exactly one retire notice and exactly one result, and its result is at the
port exactly 2 cycles after its notice. When two quads retire in one cycle
they are consecutive tags and sit on different lanes. Retire notices and
results have no back-pressure. ``color_ready`` is an early stop, not a
handshake: it only stops dispatch, and every notice and result that zrop
drives is taken. A retire notice can still appear up to 7 cycles, and a
result up to 9 cycles, after the last cycle in which ``color_ready`` was
high. The color stage must therefore take up to 14 notices and 18 results
after it lowers ``color_ready``. ``color_depth`` and
``color_stencil`` give the values that the tile cache holds for the quad's
samples once its write is done, for all four samples, covered or not.

The time from a quad's retire notice to its result is at most 10 cycles for
every quad, including quads of same-bank pairs and quads whose line was
filled. The counts of 14 notices and 18 results do not depend on line
operations, which hold quads only before dispatch.

L2 slice (north)
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``l2_req_valid``, ``l2_req_ready``
     - out, in
     - 1, 1
     - Fill request.
   * - ``l2_req_addr``
     - out
     - 22
     - Line address to fill.
   * - ``l2_fill_valid``, ``l2_fill_ready``
     - in, out
     - 1, 1
     - Fill data beat.
   * - ``l2_fill_data``
     - in
     - 256
     - Beat data.
   * - ``l2_evict_valid``, ``l2_evict_ready``
     - out, in
     - 1, 1
     - Eviction data beat.
   * - ``l2_evict_addr``
     - out
     - 22
     - Line address of the evicted line, the same on its three beats.
   * - ``l2_evict_data``
     - out
     - 256
     - Beat data.
   * - ``l2_ack_valid``, ``l2_ack_ready``
     - in, out
     - 1, 1
     - Eviction acknowledge.
   * - ``l2_reset_req``
     - out
     - 1
     - Reset handshake request, high from a core reset until answered.
   * - ``l2_reset_ack``
     - in
     - 1
     - The L2 holds no partial eviction and owes no beat or acknowledge.

A line moves in three beats, in this order. Quad ``q`` is quad index
``{qy[0], qx[0]}`` inside the line.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - 0
     - ``[128*q+127:128*q]``, q = 0, 1
     - depth of quads 0 and 1
   * - 1
     - ``[128*(q-2)+127:128*(q-2)]``, q = 2, 3
     - depth of quads 2 and 3
   * - 2
     - ``[32*q+31:32*q]``, q = 0 to 3
     - stencil of the four quads, bits ``[255:128]`` zero

A line becomes dirty when a quad is tested against it, whether or not the
quad changed a value, and is written back when it is replaced or flushed.
A clean line is replaced without an eviction.

Up to 32 line operations are outstanding at a time, at most one for each
line slot (a set of a bank). An operation sends one fill request for its
new line and, if the slot's old line is dirty, one eviction of that line.
zrop sends fill requests in the order the operations started, which is tag
order, so up to 32 requests can wait for their fills. Evictions go out as
their lines are read from the banks, so evictions of different lines may
leave in any order. ``l2_req_valid`` and ``l2_evict_valid`` move one
transfer on every edge at which their ready is high, so requests and beats
can go back to back. zrop keeps ``l2_req_valid`` and ``l2_evict_valid``
high, with address and data unchanged, until they are taken. Each eviction is three beats of one line with
``l2_evict_addr`` unchanged, and no beat of another line comes between
them. A fill request for a line is never sent while an eviction of that
line is pending or waits for its acknowledge. The order between an eviction
of one line and a fill request of another is free.

zrop relies on these rules of the L2:

* It answers each fill request with exactly three beats, and answers the
  requests in the order it took them.
* It answers each eviction with exactly one acknowledge, on an edge after
  the one on which the eviction's third beat was taken, and acknowledges
  evictions in the order it took them.
* It accepts eviction beats independently of fills, and never needs a
  fill beat to be taken before it accepts an eviction beat. zrop holds
  fill beats back while its fill buffers are full, and a fill buffer can
  wait for the eviction of the line it replaces.
* It never holds an acknowledge back until a fill beat has been taken.
  Acknowledges and fill beats travel on channels of their own. A fill beat
  can wait for an eviction, and an eviction waits while the acknowledge
  FIFO is full, so an acknowledge queued behind a fill beat would never
  be delivered.

``l2_fill_ready`` is back-pressure, and the L2 keeps a beat on the port
while it is low. zrop has five fill buffers of one line each. A line's
three beats go into one buffer, which empties once its four entries are
written into the bank, and that may wait for the bank's write port and for
the eviction of the line being replaced. ``l2_fill_ready`` is registered,
so zrop compares the room in the buffers with the beats that may already
be on their way. The room is three beats for each empty buffer, plus the
beats still missing from a line of which a buffer holds one or two beats.
The beats on their way are the beat taken on the last edge and, while
``l2_fill_ready`` is high, the beat that it can take on the coming edge.
``l2_fill_ready`` is high in the next cycle when the room exceeds them.
When no buffer holds part of a line, it is therefore high in every cycle
after one in which a buffer was empty, and low otherwise. While one buffer
receives a line, it is high in every cycle after one in which another
buffer was empty.

``l2_ack_ready`` is high from edge ``m+2`` of a core reset, during
the L2 reset handshake as well, so zrop takes every acknowledge on the edge
at which it is offered.

A fill beat is unexpected when every fill request taken so far has had its
three beats, and an acknowledge is unexpected when every eviction whose
third beat has been taken is already acknowledged. An unexpected beat or
acknowledge is dropped and sets ``ERROR.FILL`` or ``ERROR.ACK``, except
during the L2 port's reset handshake, when every beat and acknowledge is
taken and dropped without setting ``ERROR``.

AXI4-Lite (south)
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 8
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 8
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2

The slave handles one access at a time. It takes a write only when both
``axi_awvalid`` and ``axi_wvalid`` have been high, and raises
``axi_awready`` and ``axi_wready`` together for one cycle. When a read and a
write are both waiting, the write goes first. A request is waiting from the
edge of ``axi_clk`` after the one that first samples its valid high (for a
write, ``axi_awvalid`` and ``axi_wvalid`` both high), and the slave chooses
among those waiting on the edge on which it raises a ready. Responses are
OKAY, or SLVERR for an address that is not in the register map and for an
access that the core reset interrupts. Address bits ``[1:0]`` are ignored.
``axi_wstrb`` selects the bytes written.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` depth test enable, ``[1]`` depth write enable, ``[4:2]``
       depth function, ``[5]`` stencil enable
   * - 0x04
     - ``STENCIL_FRONT``
     - RW
     - 0
     - ``[2:0]`` function, ``[5:3]`` fail op, ``[8:6]`` depth-fail op,
       ``[11:9]`` pass op, ``[19:12]`` read mask, ``[27:20]`` write mask
   * - 0x08
     - ``STENCIL_BACK``
     - RW
     - 0
     - as ``STENCIL_FRONT``, for back-facing quads
   * - 0x0C
     - ``FLUSH``
     - W
     - 0
     - Writing 1 to ``[0]`` starts a flush. A write while a flush runs
       (``STATUS.flush_busy`` high) is ignored, and whether one in the
       flush's last cycle starts a new flush is free. Reads 0.
   * - 0x10
     - ``STATUS``
     - R
     - 1
     - ``[0]`` idle, ``[1]`` flush busy, ``[2]`` dispatch held
   * - 0x14
     - ``ERROR``
     - R, W1C
     - 0
     - ``[0]`` TAG, ``[1]`` DUP, ``[2]`` LANE, ``[3]`` FILL, ``[4]`` ACK
   * - 0x20
     - ``QUADS``
     - R
     - 0
     - Quads retired
   * - 0x24
     - ``SAMPLES``
     - R
     - 0
     - Samples that passed, counted from the results
   * - 0x28
     - ``MISSES``
     - R
     - 0
     - Line operations started by claims, up to two a cycle
   * - 0x2C
     - ``EVICTIONS``
     - R
     - 0
     - Dirty lines written back, by line operations and flushes, counted
       at their acknowledge

Unused bits read 0. A write to a read-only register or field is answered
OKAY and changes nothing. The counters are 32 bits and wrap.
``STATUS.dispatch_held`` is high while the oldest unclaimed quad's claim
waits, while a flush holds the claims, and while a line operation has not
yet written its fill or an eviction is being read, sent or acknowledged.
``STATUS.idle`` is high when no tag is in flight, no line operation,
eviction or acknowledge is outstanding and no flush is running. A
write to ``CTRL``, ``STENCIL_FRONT`` or ``STENCIL_BACK`` applies to every
quad dispatched after the write's response. Its order against quads already
dispatched is free, so software changes test state only while
``STATUS.idle`` is high.

Depth and stencil test
----------------------

Each covered sample is tested. An uncovered sample passes nothing and keeps
its stored values. The compare functions are shared by depth and stencil:

.. list-table::
   :header-rows: 1

   * - code
     - function
     - code
     - function
   * - 0
     - NEVER
     - 4
     - GREATER
   * - 1
     - LESS
     - 5
     - NOT_EQUAL
   * - 2
     - EQUAL
     - 6
     - GREATER_EQUAL
   * - 3
     - LESS_EQUAL
     - 7
     - ALWAYS

The depth test compares the quad's depth (left) with the stored depth
(right) as IEEE single-precision values. Negative and positive zero are
equal. Denormals are compared at their value, not flushed. If either value
is a NaN, every function but NOT_EQUAL and ALWAYS fails, and NOT_EQUAL
passes. With the depth test disabled the depth test passes and no depth is
written.

The stencil test compares ``ref & read_mask`` (left) with
``stored & read_mask`` (right) as unsigned values, with the state of the
quad's face. With the stencil test disabled it passes and no stencil is
written. The stencil ops are:

.. list-table::
   :header-rows: 1

   * - code
     - op
     - code
     - op
   * - 0
     - KEEP
     - 4
     - DECR_SAT
   * - 1
     - ZERO
     - 5
     - INVERT
   * - 2
     - REPLACE (with ref)
     - 6
     - INCR_WRAP
   * - 3
     - INCR_SAT
     - 7
     - DECR_WRAP

A covered sample that fails the stencil test applies the fail op. One that
passes the stencil test but fails the depth test applies the depth-fail op.
One that passes both applies the pass op, writes its depth when depth write
is enabled, and sets its bit in the pass mask. The new stencil value is
``(op_result & write_mask) | (stored & ~write_mask)``.

Order and hazards
-----------------

The outcome is always that of testing every quad in tag order against the
values left by all older quads, except for a completion outside its
allocated line (Shader completion). Where requests meet, the table gives
the outcome or says that the order is free.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Two quads to the same samples, at any distance, including back to
       back in one bank
     - The younger quad sees the older quad's writes.
   * - A quad whose line is being filled, or whose set's old line is being
       evicted
     - The quad is not dispatched until the fill is written. Every younger
       quad waits behind it, and none retires before it.
   * - Several quads to one line behind its fill
     - All wait for the fill, then go in tag order, and each sees the
       writes of the older ones.
   * - A new line for a set whose line is still used by older quads
     - The claim, and every younger claim, waits until those quads have
       retired. Allocation goes on until the claim queue is full.
   * - A new line for a set whose old line's eviction is not yet
       acknowledged
     - The claim waits for the acknowledge, so the new line's fill request
       follows it.
   * - Fills of two lines in different banks
     - They may finish in either order. A quad is dispatched only once
       every line operation started by it or by an older quad has written
       its fill, and quads retire in tag order.
   * - An eviction of one line and a fill request of another, or
       evictions of two lines
     - The order is free.
   * - A completion that arrives while older quads wait
     - Dispatch waits for the oldest quad that is not completed.
   * - A flush while quads have claimed their lines
     - Claiming stops at the write. Every quad that has claimed its line
       retires once its completion has arrived, every line operation and
       acknowledge ends, every dirty line is written back, every line is
       invalidated, and claiming resumes in the next cycle.
       ``STATUS.flush_busy`` is high from the write's response and falls
       in the cycle that ends with the invalidation, in which ``STATUS``
       can read 5 (idle and dispatch held).
   * - A flush and quads allocated before it that have not yet claimed
       their lines
     - Whether their results are in the lines that the flush writes back
       is free. Write ``FLUSH`` while ``STATUS.idle`` is high to have every
       result written back.
   * - A state write while quads are in flight
     - The order is free, as given under Registers.

Resets
------

Each reset input is sampled on the rising edges of its own domain's clock
through two registers, on assertion as on release, so the domain enters and
leaves reset on its clock edges. If edge ``n`` is the first edge to sample
the input low, the domain's valid and ready outputs are low from edge
``n+1`` and its registers take their reset values on edge ``n+2``. A
transfer on edge ``n+1`` or earlier is taken, but what it started may be
lost. If edge ``m`` is the first edge to sample the input high again, the
registers leave reset after edge ``m+1``. A reset input must be sampled low
on at least four rising edges of ``clk``, so hold it low for at least five
``clk`` periods.

While its domain is in reset, every valid and ready output of that domain
is low, so no transfer takes place. After a reset ends, a request that is
already waiting is taken within eight cycles of the domain's clock, except
that allocations and L2 traffic first wait for the reset handshakes below.

A core reset alone empties the tile cache without writing it back, forgets
every tag in flight and every line operation outstanding, clears the error
bits and counters, and resets the test state. Software flushes before a
core reset to keep the tile cache's contents. It does not stop ``axi_clk``
or change the AXI slave's state, except that an access the slave has
accepted and not yet answered is answered with SLVERR and has no effect,
and that ``axi_awready``, ``axi_wready`` and ``axi_arready`` stay low while
the AXI slave sees the core domain in reset. The slave sees it from the
first rising edge of ``axi_clk`` at or after edge ``n+2`` of the core reset
until the first at or after edge ``m+2``.

An AXI reset alone ends any open access without a response and leaves the
registers and the pipeline as they are. Whether an access that was open at
that moment took effect is free.

Reset handshakes
----------------

The shader side and the L2 are not reset with the core domain, so they may
still hold traffic of tags and lines that zrop has forgotten. After every
core reset, zrop runs a handshake on the completion port
(``cmpl_reset_req``, ``cmpl_reset_ack``) and on the L2 port
(``l2_reset_req``, ``l2_reset_ack``) before it takes that port's traffic
as new again. The two handshakes are independent.

Each request is high from edge ``n+2`` of the reset. After the reset ends,
zrop ends the handshake on the edge after it samples the acknowledge high,
provided it has sampled the acknowledge low on edge ``n+1`` of the reset
that raised the request or on a later edge, during the reset included, and
lowers the request on that edge. The request is then low for at
least one cycle before the next reset raises it again. A core reset during
a handshake keeps the request high and keeps a low acknowledge already
seen. The neighbour samples the request on every rising edge of ``clk``,
raises the acknowledge when the condition below holds, keeps it high until
it samples the request low, and then lowers it.

.. list-table::
   :header-rows: 1

   * - port
     - the neighbour raises the acknowledge when
     - until the handshake ends, zrop
   * - completion
     - every completion of a tag given out before the request rose has
       been transferred or cancelled
     - holds ``alloc_ready`` low, and takes every completion and drops it
       without setting ``ERROR``
   * - L2
     - it has dropped any eviction of which it took only some beats, and
       has transferred every fill beat and acknowledge that it owed
     - sends no fill request and no eviction beat, and takes every fill
       beat and acknowledge and drops it without setting ``ERROR``

Claims go on during the L2 handshake once allocation is open, and the
fill requests of the line operations they start wait for its end. A
neighbour that owes nothing can answer by raising the acknowledge a few
cycles after it samples the request high.
