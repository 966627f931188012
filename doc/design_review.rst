zrop design review
==================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported only faults they could show. Each row gives the failing case, its
severity, the fix now in the design or the reason for none, and the test or
run that covers it. DR-13 to DR-17 come from a second review of the plan
after the RTL freeze, made in the same way. DR-18 to DR-24 come from a
third review, of the plan for line claims ahead of dispatch, by a reviewer
who had only the requirements, the plan and the interface specification.
DR-25 and DR-26 were found while the specification was written against the
RTL of that change. DR-27 to DR-36 come from a fourth review, of the release
1.1 floorplan, by a reviewer with no part in it who had the requirements
and the changed plan sections, and who measured each case in the placed and
routed layouts of the first 1.1 layout (``layout-1.1a``). DR-37 to DR-40
come from a fifth review, of the release 1.2 clock gating, by a reviewer
with no part in it who had the requirements and the plan's Clock gating
section, and who worked each case in the RTL, the synthesized netlist and
the first 1.2 layout (``layout-1.2a``, on a commit that did not land;
``layout-1.2b``, built again on ``b501a95``, prints the same reports).
Bench runs are named by their plusargs (``test=NAME``); the bench is
``tb/zrop_tb.sv``.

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
     - ``test=hold``: a fill and then an acknowledge withheld across many
       allocations. With line claims, a withheld acknowledge holds the next
       claim of its slot, and allocation stops once the claim queue is full;
       no tag is given out twice.
   * - DR-5
     - Quad D, three behind A at one address, reads the data macro on the
       edge of A's write; by D's test stage A's result has left the bank.
     - serious
     - Distances 2 and 3 are taken in stage 4 from the stage-6 and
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
     - Lines are claimed in tag order at allocation, from the line address
       that the allocation port now carries, and up to 32 line operations
       run ahead of dispatch. Release 1.0 kept two fill and two eviction
       buffers, which fit its fixed outline and gave 3.56 samples a cycle,
       and listed the miss. Release 1.1 has five fill and three eviction
       buffers (5.333 with write-backs, 5.302 without) in an outline sized
       for them (line-claim run record, Line buffers).
     - ``make check-miss-rate``, four runs (with and without write-backs,
       L2 round trips of 0 and 64 cycles).
   * - DR-18
     - Third review. Quad B claims the same line as quad A and arrives
       from the port in the cycle A is decided. B's tag read meets A's
       tag write on one edge and returns an undefined word, and B copies
       the slot's valid bit from before A's update. B starts a second
       fill of the line, which later overwrites A's result.
     - serious
     - A claim arriving from the port is treated as queued from its first
       cycle: every claim decided in that cycle overrides its word, and
       its valid and eviction-wait copies are taken after that cycle's
       decisions, clears and invalidation. A read still on its way is
       ignored once a claim has overridden the word.
     - Every run in which consecutive quads share a new line
       (``test=misses``, ``test=hazards``, ``test=miss_stream``).
   * - DR-19
     - Third review. An L2 that sends fill beats and acknowledges from one
       ordered queue: with the acknowledge FIFO full, eviction buffers wait
       to send, the fills behind them wait for eviction reads, the fill
       buffers fill, and the acknowledge sits behind a fill beat that is
       never taken.
     - serious
     - None in the design. The interface specification adds the rule the
       design relies on: an acknowledge never waits for a fill beat to be
       taken. The block always takes acknowledges.
     - The bench's L2 model answers acknowledges on their own channel;
       ``test=hold`` withholds acknowledges across many operations.
   * - DR-20
     - Third review. Three eviction buffers find clean lines in one cycle
       while an acknowledge arrives, and only two slots can clear their
       eviction wait in a cycle; a lost clear stops every claim for good.
     - serious
     - A clean buffer stays busy until its clear has been sent, one a
       cycle; acknowledges clear on a lane of their own.
     - ``test=misses`` and ``test=flush`` (clean replacements in every
       bank).
   * - DR-21
     - Third review. About 7,500 new flip-flops against 8,645 before; the
       outline stays fixed at 50% starting utilization.
     - serious
     - Measured by synthesis and placement: the first design, with the
       tracker in flip-flops, reached 74.1%; the tag macros now hold the
       tracker's tags and claimants, and two fill and two eviction buffers
       give 67.5%. The utilization check allows 75% at every layout stage
       (plan, Floorplan). Release 1.1 sizes the outline again, for 50% of
       the netlist with five fill and three eviction buffers.
     - The floorplan stage's starting utilization and ``make
       check-utilization`` on every layout.
   * - DR-22
     - Third review. Three eviction buffers turn in 9 cycles at best, so
       the write-back stream stays under 4.8 samples a cycle once quads
       take read cycles.
     - serious
     - Measured: with two fill buffers the fill side limits first (3.56
       samples a cycle); five fill and three eviction buffers, taken in
       release 1.1, reach 5.333 with write-backs. See DR-17.
     - ``make check-miss-rate``.
   * - DR-23
     - Third review. A slot last claimed 256 tags back keeps that tag as
       its youngest claimant; once the tags wrap it can look unretired and
       stop every younger claim until the commit pointer passes it. A
       region 20 lines wide reuses slots 279 tags apart.
     - serious (rate only)
     - The tag word keeps a 9-bit claim count, so such a slot is mistaken
       only when its reuse distance modulo 512 falls inside the claimed
       window. No result is affected; a claim only waits.
     - Not covered by a rate bar; listed.
   * - DR-24
     - Third review. The new protocol was not model-checked before its
       RTL.
     - serious
     - Both models were extended afterwards, to claims, several
       outstanding operations and the dispatch limit (plan, Models).
     - ``make model``.
   * - DR-25
     - A completion whose position lies in another line than the one
       given at its allocation is dispatched while that other line is
       being replaced, and writes its result into the new line.
     - serious
     - The position check was dropped with the tracker's move into the tag
       macros. The specification requires a completion to keep the line of
       its allocation and leaves the tile cache undefined otherwise.
     - None; a requirement on the sender.
   * - DR-26
     - An eviction buffer that has read its line but waits to send it
       keeps matching its five-bit table index, which a new operation
       takes 32 operations later; that operation's fill is written before
       its own eviction reads the old line, and the dirty line is lost.
     - serious
     - A fill write may overlap only an eviction buffer that is still
       reading.
     - ``test=hold``: evictions withheld across 32 line operations.
   * - DR-27
     - Fourth review. The new die is 151.2 um high, so the bump rows of
       release 1.0 (VDD from y = 20.0, VSS from 41.6, 43.2 um apart) leave
       no VDD row over the north macro row (115.4 to 149.0 um); its top is
       36 um from the nearest VDD feed, against 12.6 um before.
     - serious
     - Confirmed: ``layout-1.1a`` failed the IR-drop check on VDD (3.124%
       at bank 0's tag macro). The bump rows of both rails are now centred
       on the die's height (VDD from 10.8, VSS from 32.4), which puts a VDD
       and a VSS row over each macro row, as the release 1.0 rows were
       over its shorter die. The integration notes give the positions.
     - ``ir-centred``: VDD 2.00%, VSS 1.49%; the sign-off runs' ir group.
   * - DR-28
     - Fourth review. Line operations still described two fill and two
       eviction buffers and a listed miss, and the pending list kept the
       four streaming-miss rows.
     - serious
     - The plan and the interface specification give five and three, and
       the four rows are removed.
     - ``make check-miss-rate`` in every sign-off run.
   * - DR-29
     - Fourth review. The 5,120 line-buffer flip-flops (1,866 um2) do not
       fit the north middle gap (1,693 um2), and the placer puts the fill
       buffers east of it in the band, so the stated reason for the equal
       gap split did not hold.
     - minor
     - The plan describes the placement as measured and bases the split on
       the halved-gap trial, which changed slack and wire length by little.
     - ``layout-1.1-gap25``.
   * - DR-30
     - Fourth review. The north pins came out in name order, which put
       ``l2_req_addr`` at the east end, 156 um from its registers beside
       the claim unit.
     - minor
     - The pin plan orders the L2 pins along the data flow, west to east:
       requests, acknowledges, reset handshake, evictions, fills. The final
       909 ps slack rose from 28.2 to 35.2 ps and the 869 ps slack from
       -11.8 to -4.8 ps before the ECO.
     - ``layout-1.1-pins``; the port budgets of every sign-off run.
   * - DR-31
     - Fourth review. The tag reads of banks 1 and 3 run about 175 um from
       the claim unit and back, and the plan's claim that tag and data
       reads share a line-read address register is false.
     - minor
     - The tag macros stay beside their data macros, which the floorplan
       requires, on the side facing the claim unit. The plan drops the
       false claim and names these reads as the longest macro reads.
     - The slack group of every sign-off run.
   * - DR-32
     - Fourth review. The worst 869 ps paths, the claim decision with 717
       to 757 ps of logic, were missing from the critical-path table.
     - minor
     - Added to the plan's Timing budgets. The ECO recovers them.
     - The ECO rounds (``runs/eco.rst``).
   * - DR-33
     - Fourth review. The retire notice registers sit beside the commit
       unit and drive about 230 um of wire to the east pins, which no
       budget line covered.
     - minor
     - Added to the plan's Timing budgets, inside the output's 565 ps at
       869 ps.
     - The port budgets in the slack group of every sign-off run.
   * - DR-34
     - Fourth review. The completion payload runs up to 71 um (lane 0) and
       85 um (lane 1) from pin to macro, not about 40 um.
     - editorial
     - The plan gives the measured lengths.
     - None needed.
   * - DR-35
     - Fourth review. The die is 1.58:1, and only the core is 1.6:1.
     - minor
     - The specification's aspect goal is the core's
       (``core_width_um / core_height_um``); the plan states that the die
       with its equal margins is 1.58:1.
     - The goals group of the 869 ps sign-off runs.
   * - DR-36
     - Fourth review. The width was counted in M4 pitches where the
       0.048 um tracks in x are M5's, the channels were given as 4.9 um
       where they are 4.86 um, and the Power figures read as current.
     - editorial
     - Corrected in the plan.
     - None needed.
   * - DR-37
     - Fifth review. The L2 interface row of the gating table counted five
       gates for the table flags, fill operations and read addresses, where
       there are four, so the rows summed to 115 unit gates against the 114
       of the netlist.
     - editorial
     - Corrected in the plan. The netlist has 114 unit gates with 13,116
       flip-flops, and the divider's gate.
     - ``make activity`` (gate activity run record), which counts the
       gates and flip-flops of the netlist.
   * - DR-38
     - Fifth review. The plan called every enable a few gates of registers,
       but the fill buffers' beat enables run through 10 cells from
       ``req_taken_ptr`` and the eviction lines' through 11, across the
       32-to-1 select of ``table_replace``.
     - minor
     - The plan names the deepest enables. They meet setup with 105.8 ps at
       909 ps and 65.8 ps at 869 ps in ``layout-1.2b``, and no enable takes
       a block input.
     - The enable paths of every stage report, and the slack group of every
       sign-off run, which times the gates' enables.
   * - DR-39
     - Fifth review. The divider's enable takes ``test_mode``, a block input
       without a register, against the plan's rule for enables.
     - editorial
     - The plan excepts it: ``test_mode`` is held constant in every mode, and
       the gate is as in release 1.1.
     - The sdc and slack groups of every sign-off run.
   * - DR-40
     - Fifth review. Before reset the read response gate's enable and latch
       are unknown in simulation, so ``rresp_q`` takes ``x0`` where release
       1.1 kept ``xx``, until about cycle 37. ``axi_rvalid`` stays low
       throughout.
     - none
     - None needed. A gate only decides whether its register loads, and
       every gated register with a reset has ``~rst_n`` in its enable.
     - A side-by-side simulation of the gated RTL and the release 1.1 RTL,
       comparing all 748 output bits every cycle over the 18 bench tests
       and four seeds of six of them, which differed only here.

The fifth review found no fault in these cases. Every enable cone in the
routed netlist starts at registers, apart from the divider's
``test_mode``. Each of the six gated groups with a reset has ``~rst_n`` in
its enable, and the resets tests, with each reset asserted alone in
mid-traffic, gave outputs equal to release 1.1's. All 115 gates' test
enables reach ``scan_en`` through buffers alone in the routed netlist. The
gated port registers (``color_*``, ``alloc_tag``, ``axi_rdata``,
``axi_rresp``) are within 10.6 ps of the mean arrival, and every reader of
a gated group was checked against the enable. The side-by-side
simulation is not part of the project's runs.
