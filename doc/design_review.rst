zrop design review
==================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported only faults they could show. Each row gives the failing case, its
severity, the fix now in the design or the reason for none, and the test or
run that covers it. Bench runs are named by their plusargs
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
       its domain's asynchronously asserted reset.
     - Every run checks that every valid and ready output is low 1 ps after a reset asserts and while it lasts; ``test=resets`` and ``test=random`` assert resets in mid-traffic.
   * - DR-9
     - A fill requested before a core reset returns while a bank waits for
       its first fill after the reset, and is taken as new.
     - serious
     - Each fill request and eviction carries a reset generation bit that
       the L2 returns, and data of the other generation is dropped.
     - ``test=resets``, a core reset with a fill outstanding, twice, with old-generation beats dropped and later data correct.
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
     - None in the block, since one bit serves. The interface specification
       requires the L2 to drain one generation before the next core reset.
     - ``line_protocol.m`` under that rule; the bench lets responses drain
       between core resets.
   * - MC-4
     - Protocol model: an AXI reset alone clearing the generation bit makes
       an old beat current, or strands a fill of generation 1.
     - serious
     - The bit is cleared only while both resets are asserted.
     - ``line_protocol.m``; ``test=resets``, AXI reset alone with a fill
       outstanding.
   * - MC-5
     - Protocol model: after two resets the L2 appends a new eviction's
       beats to an old partial line.
     - minor
     - The L2 drops a partial eviction when it takes a fill request, which
       is safe because the cache is empty after a core reset.
     - ``line_protocol.m``; ``test=resets``, a core reset during a partial
       eviction.
