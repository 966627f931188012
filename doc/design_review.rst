zrop design review
==================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported only faults they could show. Each row gives the failing case, its
severity, the fix now in the design or the reason for none, and the test or
run that covers it. DR-13 to DR-17 come from a second review of the plan
after the RTL freeze, made in the same way. Bench runs are named by their plusargs
(``test=NAME``); the bench is ``tb/zrop_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A cold bank takes one quad a cycle. Quads 5 to 8 on a missing line
       were retired before a four-entry hazard queue could report full, and
       reached hit check with nowhere to go.
     - serious
     - No queue. The first quad that misses is held, every younger quad is
       squashed and dispatched again from the ROB, whose entries are freed
       only at commit.
     - ``test=misses``: a cold tile of 4 by 4 lines overdrawn six times, failing if any bank never missed, then conflicting tiles with dirty evictions.
   * - DR-2
     - Quad P (LESS, stored 1.0, P at 0.5) waits on line A. Quad R (0.7,
       same samples) reaches hit check as A turns valid and is tested
       before P's replay, so both pass.
     - serious
     - Retirement is a commit in tag order. Nothing younger than a held quad
       commits.
     - ``test=hazards``, same samples across a line fill (ten cases at pair distances 0 to 4), checking the older quad passes and the younger fails.
   * - DR-3
     - A replayed quad enters bank read level with a pair retired three
       cycles earlier, so three results meet two output lanes, or a hit is
       delayed to 11 cycles.
     - serious
     - A held quad is dispatched again through the ROB's two lanes like any
       other, so at most two quads a cycle enter the banks.
     - The per-cycle checks of every run (at most two results, distinct lanes, result 2 cycles after its notice, at most 10), in the runs with misses.
   * - DR-4
     - Tag 5 waits behind an eviction and a fill; freed at retirement, it is
       allocated again and its new result overtakes the old one.
     - serious
     - A tag is freed when its result leaves the block; the retire notice is
       sent at commit.
     - ``test=hold``: a fill and then an acknowledge withheld for more than 256 allocations; allocation must stop at 256 tags in flight.
   * - DR-5
     - Quad D, three behind A at one address, reads the data macro on the
       edge of A's write; by D's test stage A's result has left the bank.
     - serious
     - Distances 2 and 3 are taken at hit check from the stage-6 and
       stage-7 registers; at distance 3 every bit comes from the forward.
     - ``test=hazards``, same-address batches at distances 1 to 5 in one bank, then dense same-address traffic.
   * - DR-6
     - The two quads of a line always share a bank, so a raster order that
       sends one line's quads back to back gives one quad a cycle.
     - minor
     - None in the design, since the requirements accept two cycles for a
       same-bank pair. The interface specification states the raster order
       that the hash assumes.
     - ``test=raster``, reporting both rates (8.0 samples a cycle for pairs in neighbouring lines, 4.956 for one line's quads back to back).
   * - DR-7
     - The AXI divider was reset by the AXI reset, whose synchronizer needs
       the held divider's edges; released by the pin it came up out of phase
       with the chip's core/2 clock in half of all resets.
     - serious
     - ``axi_clk_phase``, registered on ``clk``, gives the chip's phase, and
       the divider follows it with no reset.
     - ``test=resets``: an AXI access in the first cycle after a core reset alone, an AXI reset alone and both, and the check that AXI outputs change only on ``axi_clk`` edges.
   * - DR-8
     - ``rst_n`` falls between two edges and the synchronously reset
       ``alloc_ready`` register is still high at the next edge, so a
       transfer completes that the reset discards.
     - serious
     - Every valid and ready output is ANDed after its port register with
       its domain's synchronized reset, so it is low from the edge after
       the reset is sampled (the reset's assertion is synchronized since
       DR-14).
     - Every run checks that every valid and ready output is low from edge ``n+1`` of a reset until it ends; ``test=resets`` and ``test=random`` assert resets in mid-traffic.
   * - DR-9
     - A fill requested before a core reset returns while a bank waits for
       its first fill after the reset, and is taken as new.
     - serious
     - First a reset generation bit on fill requests and beats. Replaced
       by the L2 reset handshake of DR-15, since one bit cannot tell two
       resets apart.
     - ``test=resets``, core resets with fills outstanding, twice within one round trip, with the old beats dropped and later data correct.
   * - DR-10
     - At 194 by 53.8 um the band between the macro rows runs at 60% and
       its long buses need 94% of the usable horizontal tracks on M4 and
       M6.
     - serious
     - Cells also use the gaps in the macro rows, the long buses run on M4
       and M6 with M6 over the macro rows, and the L2 interface sits at the
       middle of the north edge.
     - Congestion map and overflow at global route, in ``runs/``.
   * - DR-11
     - About 10,000 scan flip-flops take 58% of the planned 6,240 um2 of
       cells, leaving 0.068 um2 for each other cell.
     - minor
     - The core is sized from the first synthesis.
     - Trial synthesis, in the synthesis run record (Tile-cache sizing).
   * - DR-12
     - Port registers may be 5% of the period from the mean arrival: 45 ps
       at 909 ps but 43 ps at 869 ps, and the tree is frozen before the
       clock raise.
     - minor
     - The tree holds port registers within 30 ps from its first build,
       reported at both periods.
     - The port-register skew script, once the clock tree is built.
   * - MC-1
     - Pipeline model: tag 0 commits and tag 1 misses in the same cycle; a
       rule that holds only ``commit_ptr`` squashes tag 1, and nothing
       retires again.
     - serious
     - The oldest missing quad is held, ``commit_ptr + 1`` included.
     - ``bank_pipeline.m``; the bench's miss runs take the hold of the
       second quad of a pair (both arms of the commit unit's miss select
       are covered).
   * - MC-2
     - Pipeline model: a hit dirties its line one cycle after a conflicting
       miss's hit check, so the eviction decision taken at hit check loses
       the write.
     - serious
     - The line operation reads the line state again when it starts.
     - ``bank_pipeline.m``; ``test=hazards``, writes just before a miss at
       distances 0 to 2.
   * - MC-3
     - Protocol model: two core resets bring the generation bit back to its
       old value, and an old beat is taken as the new line's data.
     - serious
     - First a rule that the L2 drains one generation before the next core
       reset, which the L2 cannot know. Replaced by the L2 reset handshake
       of DR-15.
     - ``line_protocol.m`` with the handshake, which fails on an L2 that
       answers before it has delivered what it owes; ``test=resets``.
   * - MC-4
     - Protocol model: an AXI reset alone clearing the generation bit makes
       an old beat current, or strands a fill of generation 1.
     - serious
     - The bit was cleared only while both resets were asserted. The bit is
       gone with DR-15, and an AXI reset alone does not touch the L2 port.
     - ``test=resets``, AXI reset alone with a fill outstanding.
   * - MC-5
     - Protocol model: after two resets the L2 appends a new eviction's
       beats to an old partial line.
     - minor
     - The L2 drops a partial eviction when it sees the reset handshake's
       request (DR-15).
     - ``line_protocol.m``; ``test=resets``, a core reset during a partial
       eviction.
   * - DR-13
     - Second review. Tag 5 is in the shader when ``rst_n`` pulses alone.
       After the reset a new quad gets tag 5, the old completion arrives,
       passes every check and is written; the new quad's completion is then
       dropped as a duplicate.
     - serious
     - The completion port runs a reset handshake after every core reset.
       ``alloc_ready`` stays low and every completion is dropped without
       an error until the shader side owes nothing.
     - ``test=resets`` and ``test=handshakes``: an old completion delivered after the reset and before the answer is dropped, the tag is given out again and its new quad retires correctly.
   * - DR-14
     - Second review. ``rst_n`` asserted just before an edge forced
       ``alloc_ready`` and the L2 and color valids low in mid-cycle, and
       the AXI slave's readys with them, while neighbours not in reset
       sampled them.
     - serious
     - Both reset synchronizers sample assertion as well as release, so
       every output changes only after a clock edge and every path from a
       reset is timed. The AXI slave takes the core reset through a
       register on ``axi_clk``.
     - Every run checks that no output changes between clock edges, with resets asserted and released at random points in the cycle.
   * - DR-15
     - Second review. A core reset after the L2 took one beat of an
       eviction leaves the L2 waiting for two more, so later evictions are
       misaligned. Two resets during one fill bring the generation bit
       back to its old value.
     - serious
     - The L2 port runs a reset handshake after every core reset in place
       of the generation bit: no fill request or eviction beat until the
       L2 has dropped its partial line and delivered what it owed.
     - ``line_protocol.m``; ``test=resets``, resets after one, two and three eviction beats and twice within one fill's round trip, with the L2 model's memory checked after a flush.
   * - DR-16
     - Second review. ``color_ready`` falls while two quads a cycle are
       dispatched, and notices and results keep coming for up to 9 cycles.
       A color stage that treats it as a handshake loses them.
     - minor
     - None in the design. The interface specification already asked for
       room for 18 results. It now calls ``color_ready`` an early stop and
       also gives the 14 notices.
     - Every run checks that notices stop within 7 and results within 9 cycles of ``color_ready`` falling; ``test=backpressure`` reaches both bounds (14 notices and 18 results).
   * - DR-17
     - Second review. A draw that touches every line once misses on every
       line. Each miss holds dispatch for a whole line operation, so the
       slice runs far below two quads a cycle, while the L2 port could
       deliver a line every three cycles.
     - serious
     - Open. Line operations ahead of dispatch, several at a time, need an
       architecture change with its own review and model. The
       specification gives the rate for resident lines only.
     - ``make check-miss-rate`` (``test=miss_stream``): 0.37 samples a cycle with write-backs and 0.51 without, against 5.33; listed as a miss.
