run,date,commit,stage,period_ns,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
synth-banks4,2026-12-19,72918bd,synth,0.869,0.0026,,,,,10571.6,36636,"NUM_BANKS=4; 8652 flip-flops; 22 macros of 5283.0 um2; LVT 10.5%; slack is the layout estimate of synthesis; unbuffered timing -0.048 ns at 0.909 and -0.088 ns at 0.869"
synth-banks3,2026-12-19,72918bd,synth,0.869,0.0077,,,,,8828.9,30898,"NUM_BANKS=3; 7428 flip-flops; 18 macros of 4375.1 um2; LVT 9.8%; slack is the layout estimate of synthesis"
synth-banks2,2026-12-19,72918bd,synth,0.869,0.0000,,,,,7111.3,24912,"NUM_BANKS=2; 6204 flip-flops; 14 macros of 3467.1 um2; LVT 12.1%; slack is the layout estimate of synthesis"
synth-banks4-909,2026-12-19,72918bd,synth,0.909,0.0018,,,,,10536.5,36198,"NUM_BANKS=4 built for 0.909 for comparison; LVT 7.3%; slack is the layout estimate of synthesis"
place-1,2026-12-19,ef9852e,place,0.909,0.0662,0.0,,0,,,48612,"ideal clocks, SS; 53.1% utilization; WNS +0.0262 ns at 0.869; 16 chains of 540-541"
route-1,2026-12-20,334404a,route,0.909,,,,0,2201,,,"detailed route stopped at iteration 18: 2016 M4 fixed-spacing markers at the register files' pins; no M5 keep-out over the pin columns yet; netlist of an uncommitted bank edit"
route-2,2026-12-20,f63696d,route,0.909,,,,0,16,,,"M5 kept off the register files' pin columns; 16 markers left at the read clock pin on top of eight data macros"
timing-try-1,2026-12-20,f63696d,final,0.909,0.0460,0.0,-0.0022,0,0,,,"signoff --only slack,electrical,clocks; hold fails in shift and capture at FF on axi_wdata inputs; the flow repaired hold in func alone"
timing-try-2,2026-12-20,1f19da4,final,0.909,0.0516,0.0,0.0010,0,0,,,"signoff --only slack,electrical,clocks; scan modes timed at FF in the flow; no hold repair on extracted wires yet"
signoff-1,2026-12-20,e7a4336,final,0.909,0.0515,0.0,0.0130,0,0,23934.5,45048,"whole sign-off: FAIL on ir (22.7% at a tag macro) and record; every timing, layout, LVS and DRC check passed; 212.3 mW at TT"
ir-pins,2026-12-20,e7a4336,final,0.909,,,,,,,,"power and ir alone on the signoff-1 layout fed over every M9 pin: 12.5% on VDD and 12.7% on VSS at the bank 0 tag macro; 212.3 mW"
ir-macro-power,2026-12-20,e7a4336,final,0.909,,,,,,,,"power and ir alone on the signoff-1 layout with its bumps and each register file at 3 mW or 1 mW alone (Liberty internal power left out of a run-time copy): 7.4% on VDD and 7.2% on VSS; 82.0 mW"
signoff-2,2026-12-20,f8f72b5,final,0.909,0.0515,0.0,0.0130,0,0,23934.5,45048,"whole sign-off with --record on the signoff-1 layout; same results; figures in runs/signoff.csv"
synth-2,2026-12-20,b8e0417,synth,0.869,0.0019,,,,,10554.9,36552,"RTL with synchronized resets and reset handshakes; 8649 flip-flops; slack is the layout estimate of synthesis; unbuffered timing -0.054 ns at 0.869"
layout-3,2026-12-20,b8e0417,final,0.909,0.0663,0.0,0.0129,0,0,,51739,"flow's own report, first grid, 4 threads; WNS +0.0287 ns at 0.869; 0 router and antenna violations"
pre-signoff-3,2026-12-20,b8e0417,final,0.909,0.0688,0.0,0.0127,0,,,,"signoff --only structure,crossings,equiv,rtl,gatesim,slack,clocks,electrical on layout-3: all passed; port skew 9.5 ps, clock slew 35.5 ps"
ir-grid-1,2026-12-20,55df7ab,final,0.909,,,,0,,,,"grid edits before commit 6637c19; power and ir on a layout with per-macro grids stacked to M8 and a dense M8/M9 mesh split evenly: 2.23% on VDD, 3.11% on VSS at the bank 2 tag macro; 0 router violations, DRC deck not run"
ir-grid-2,2026-12-20,55df7ab,final,0.909,,,,0,,,,"grid of commit 6637c19; as ir-grid-1 with three VSS M9 straps to one VDD: 2.37% on VDD, 2.67% on VSS at the bank 2 tag macro; 212.3 mW; flow WNS +0.045 ns at 0.909 and +0.005 at 0.869"
signoff-3,2026-12-20,5305051,final,0.909,0.0630,0.0,0.0127,0,163,23934.5,44780,"make signoff in one call from a clean clone, 48.5 min: FAIL on drc (163 M6.W.2 at 16-row via stacks over the register files, in 52 of 260 windows); ir 2.67%; 212.4 mW at TT; own checks pass but the listed miss rate"
drc-rows8,2026-12-20,de236e6,final,0.909,,,,0,0,,,"power, ir and drc alone on the layout of de236e6 built in the working tree: 2.87% on VSS, 0 DRC markers; drc alone with --seed 2 and --seed 3 on the same layout: 0 markers"
signoff-4,2026-12-20,de236e6,final,0.909,0.0497,0.0,0.0128,0,0,23934.5,44894,"make signoff in one call from a clean clone with --record, 43 min: SIGNOFF PASS; ir 2.68% VDD, 2.87% VSS; 212.4 mW at TT; own checks pass but the listed miss rate (0.368 and 0.508 samples a cycle); flow WNS +0.0273 ns at 0.869"
timing-869,2026-12-20,de236e6,final,0.869,0.0317,0.0,0.0128,,,,,"signoff --only slack,electrical with ZROP_CLK_PERIOD_PS=869 on the signoff-4 layout, unchanged: both passed; no ECO, no [frozen] configuration, not a sign-off of the 869 ps revision"
eco-trial-830a,2026-12-20,f03bbd5,eco,0.830,0.0101,0.0,0.0129,,,,44942,"trial of ECO round 1 at 830 ps in a scratch folder, not a revision: setup -11.7 to +10.1 ps at SS; 48 buffers added and 32 cells resized, 10 cells and the buffers by hold repair of ends that met hold; 186 nets rerouted, 0 routing violations; signoff --only frozen passed with the same counts"
eco-trial-830b,2026-12-20,0c56696,eco,0.830,0.0101,0.0,0.0129,,,,44894,"second trial with hold repaired only where it misses: 22 cells resized (20 Vt swaps, 12 to SLVT, 2 smaller), none added or moved; 72 nets rerouted, 0 routing violations; signoff --only frozen passed, 22 resized"
signoff-eco-1,2026-12-20,c9511de,eco,0.869,0.0317,0.0,0.0128,,0,23934.5,44894,"before the line claims (layout of baf4b2f): signoff run signoff/zrop_eco.toml -j 4 on the layout of ECO round 1 (0 instances changed), 40 min: FAIL on frozen (layout equal to its start), power (workload run at 909 ps), ir (no power), goals (no cells_added) and record (no zrop_eco row); 25 passed; port skew 7.9 ps"
eco-power-1,2026-12-20,4b031cc,eco,0.869,,,,,,,,"power and ir alone on the same layout with the workload at 869 ps: 219.3 mW at TT; 2.78% on VDD, 2.97% on VSS (20.8 mV) at the bank 2 tag macro"
eco1,2026-12-20,0c56696,eco,0.869,0.0273,0.0,0.0129,,0,,44894,"ECO round 1 in signoff-eco-base, the round's own timing of every mode at SS and FF: nothing missed, 0 instances changed, SLVT 0.00%, 0 routing violations; netlist proved equal to the synthesized one; same figures on the database of baf4b2f"
signoff-eco-base,2026-12-20,0c56696,final,0.909,0.0497,0.0,0.0128,0,0,23934.5,44894,"make signoff THREADS=8 in one call after make clean, 97 min for both revisions; 909 ps: FAIL on record only (core_aspect not in runs/signoff.csv); ir 2.68% VDD, 2.87% VSS; 212.4 mW at TT; own checks pass but the listed miss rate"
signoff-eco-2,2026-12-20,0c56696,eco,0.869,0.0317,0.0,0.0128,,0,23934.5,44894,"the 869 ps revision's run in signoff-eco-base, 37 min: FAIL on frozen, goals and record, 27 passed; ir 2.78% VDD, 2.97% VSS; 219.3 mW at TT; 9.206 Gsample/s; own checks at 869 ps pass but the listed miss rate"
synth-claims-1,2026-12-20,dc5ba25,floorplan,0.869,,,,,,11275,69421,"line claims with the tracker's tags and claimants in flip-flops: 15,601 scan flops; 74.1% starting utilization in the fixed core; not taken further"
place-claims-2,2026-12-20,d307bd1,place,0.909,0.0215,0.0,,,,8996,56381,"tracker in the tag macros, two fill and two eviction buffers: 64.0% starting, 67.3% placed; -18.5 ps at 0.869; streaming-miss rate 3.0 samples a cycle"
synth-claims-3,2026-12-20,cd77efe,floorplan,0.869,,,,,,11327,72583,"five fill and three eviction buffers: 74.4% starting utilization; streaming-miss rate 5.333 with write-backs and 5.302 without, at L2 round trips of 0 and 64 cycles"
place-claims-4,2026-12-20,61b9aad,place,0.909,-0.0487,-14.9,,,,9405,59933,"two and two buffers: 65.8% starting, 69.1% placed; claim decision from the commit pointer 48.7 ps short"
place-claims-5,2026-12-20,d3ec546,place,0.909,0.0441,0.0,,,,9775,63327,"tag match and claimant distance kept per queued claim, 9-bit claim count: 67.5% starting, 70.8% placed; +4.1 ps at 0.869"
layout-claims-1,2026-12-20,0f7a942,final,0.909,0.0242,0.0,0.0125,0,0,,79826,"working tree, 8 threads: 71.6% placed, 73.2% final; 0 router and antenna violations; flow report -12.7 ps at 0.869"
slack-claims-2,2026-12-20,d3ec546,final,0.909,0.0254,0.0,0.0090,0,0,,,"signoff --only slack on the working tree's layout of d3ec546: passed; the flow's final report read -172.8 ps on L2 output ports after reading the constraints again in a session of several corners, which the sign-off command does not see"
signoff-5,2026-12-20,0632f22,final,0.909,0.0254,0.0,0.0090,0,0,23934.5,73496,"make signoff in one call from a clean clone with --record, 52 min: SIGNOFF PASS; ir 2.72% VDD, 2.92% VSS at the bank 2 tag macro; 225.6 mW at TT; own checks: scan failed on a tracer that missed CKINVDC cells (fixed in the next commit, passes on this netlist), miss rates 3.556 and 3.535 listed, all others pass"
eco1-claims,2026-12-20,4ade0e9,eco,0.869,0.0091,0.0,0.0092,0,0,,73497,"ECO round 1 on the signoff-5 database, the round's own timing at 869 ps: setup -14.0 to +9.1 ps at SS (claim unit), hold +9.2 ps at FF; 1 added, 128 resized (115 Vt swaps), 1 moved; SLVT 0.07%; 439 nets routed again, 0 violations; netlist proved equal to the synthesized one"
signoff-eco-3,2026-12-20,4ade0e9,eco,0.869,0.0139,0.0,0.0090,0,0,23934.5,73497,"make signoff-eco SIGNOFF_JOBS=8 on eco1-claims, 41 min to the verdict: SIGNOFF FAIL on ir only (VSS 3.027% against 3%, 21.2 mV at the bank 2 tag macro; VDD 2.82%); 233.2 mW at TT; 9.206 Gsample/s; 130 instances changed; own checks at 869 ps pass but the listed miss rates; port skew 6.5 ps"
release-909,2026-12-20,7cb399a,final,0.909,0.0254,0.0,0.0090,0,0,23934.5,73496,"signoff run signoff/zrop.toml --release -j 4 on the signoff-5 database, 50 min: SIGNOFF PASS, 29 passed, the 26 recorded figures equal to runs/signoff.csv"
record-869,2026-12-20,7cb399a,eco,0.869,0.0139,0.0,0.0090,0,0,23934.5,73497,"signoff run signoff/zrop_eco.toml --record -j 4 on the signoff-eco-3 database, 50 min: SIGNOFF OPEN on the listed ir; 26 figures written to runs/signoff.csv"
signoff-6,2026-12-20,b8935a9,final,0.909,0.0254,0.0,0.0090,0,0,23934.5,73496,"make signoff THREADS=8 from a clean clone: 909 ps part SIGNOFF PASS, 29 passed; own checks pass but the listed miss rates; the ECO round repeated eco1-claims (129 changed, SLVT 0.07%); the 869 ps sign-off showed the listed VSS drop again (3.027%, OPEN) and every other group that had ended passed (slack, drc, mutants among them); it was stopped after 46 min, before the constraint audits and goals, once the grid change of 4a8d27f superseded it"
ir-bumps-1,2026-12-20,03660da,eco,0.869,,,,0,,,,"feed points on every M9 strap of a pad's net under its 16 um pad, old straps (three VSS to one VDD), on the signoff-6 ECO layout; signoff --only power,ir: VDD 2.82%, VSS 2.34%; 233.2 mW"
ir-bumps-2,2026-12-20,03660da,eco,0.869,,,,0,,,,"M9 straps in groups of twelve, five of the pad's net under each pad, seven VSS to five VDD; flow and ECO round 1 at 4 threads in a scratch clone; signoff --only power,ir: VDD 2.15%, VSS 2.46% (17.2 mV); 233.4 mW; taken in commit 4a8d27f"
ir-bumps-3,2026-12-20,03660da,eco,0.869,,,,0,,,,"M9 straps in groups of twelve, the three VDD all under each VDD pad, nine VSS to three VDD; as ir-bumps-2: VDD 2.54%, VSS 2.22%; 233.4 mW"
signoff-7,2026-12-20,4a8d27f,final,0.909,0.0262,0.0,0.0110,0,0,23934.5,74411,"make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record in one call from a clean clone, 85 min: SIGNOFF PASS at 909 ps (28 passed) and at 869 ps (29 passed); ir 2.07%/2.37% at 909 ps, 2.15%/2.46% at 869 ps; 225.8 and 233.4 mW; ECO round 166 changed (1 added, 165 resized), SLVT 0.09%, 869 ps setup +14.5 ps, hold +9.9 ps; 9.206 Gsample/s; own checks pass on both but the listed miss rates; figures written to runs/signoff.csv"
release-1.0-909,2026-12-20,2258f73,release,0.909,0.0262,0.0,0.0110,0,0,23934.5,74411,"signoff run signoff/zrop.toml --release -j 8 on the signoff-7 database in its clone brought to 2258f73, 31 min: SIGNOFF PASS, 29 passed; record 26 of 26 figures equal runs/signoff.csv"
release-1.0-869,2026-12-20,2258f73,release,0.869,0.0145,0.0,0.0099,0,0,23934.5,74411,"signoff run signoff/zrop_eco.toml --release -j 8 on the signoff-7 ECO database in its clone brought to 2258f73, 29 min: SIGNOFF PASS, 30 passed; goals 8 of 8; record 28 of 28 figures equal runs/signoff.csv; a first attempt was cut off at the drc group by a machine restart"
signoff-8,2026-12-20,a66f1cb,final,0.909,0.0262,0.0,0.0110,0,0,23934.5,74411,"make signoff THREADS=8 SIGNOFF_JOBS=8 in one call from a clean clone of the release commit, 82 min: SIGNOFF PASS at 909 ps (28 passed) and at 869 ps (29 passed); both figure lines equal signoff-7's; ECO round 166 changed; own checks pass on both but the listed miss rates (exit status 2); lock not applicable, no lock copy beside the clone"
release-1.0-909-final,2026-12-20,a66f1cb,release,0.909,0.0262,0.0,0.0110,0,0,23934.5,74411,"signoff run signoff/zrop.toml --release -j 8 on the signoff-8 database in its clean clone of a66f1cb, 25 min: SIGNOFF PASS, 29 passed; lock passed; record 26 of 26 figures equal runs/signoff.csv"
release-1.0-869-final,2026-12-20,a66f1cb,release,0.869,0.0145,0.0,0.0099,0,0,23934.5,74411,"signoff run signoff/zrop_eco.toml --release -j 8 on the signoff-8 ECO database in its clean clone of a66f1cb, 29 min: SIGNOFF PASS, 30 passed; lock passed; goals 8 of 8; record 28 of 28 figures equal runs/signoff.csv"
sweep-line-buffers,2026-12-20,951aef2,floorplan,0.869,,,,,,,75892,"make sweep-line-buffers THREADS=8: 15 counts of fill and eviction buffers, the four streaming-miss rates, synthesis and the floorplan stage's count in the new outline; five fill and three eviction buffers are the least storage meeting 4.8 (5.333/5.333/5.302/5.302), 75,892 cells, 49.8% starting utilization (runs/line_claims.rst)"
layout-1.1a,2026-12-20,3e27c46,final,0.909,0.0282,0.0,0.0126,0,0,36185.7,96406,"make final THREADS=8 in the new outline with the release 1.0 rows and pins: placed 52.3%, final 53.5%; 869 ps WNS -11.8 ps; own checks all pass (make check-all); ECO round 38 resized, +10.1 ps at 869 ps (runs/outline.rst)"
signoff-1.1a-groups,2026-12-20,3e27c46,final,0.909,,,,0,,36185.7,96406,"signoff --only placement,...,slack,... -j 6 on layout-1.1a, stopped after the routing group: slack 54 of 54, electrical 19 of 19, ir FAIL on VDD 3.124% at bank 0's tag macro; VSS 2.23% (runs/outline.rst)"
layout-1.1-gap25,2026-12-20,3e27c46,final,0.909,0.0266,0.0,,0,,36185.7,,"make final THREADS=4 in a scratch worktree with row_gap_shares {0 0.25 0.75}: placed wire length 1,006,194 um against 1,021,957 um, 869 ps WNS -13.4 ps; equal split kept (runs/outline.rst)"
layout-1.1-pins,2026-12-20,252bfb6,final,0.909,0.0352,0.0,0.0114,0,0,36185.7,96030,"make final THREADS=4 in a scratch worktree with the L2 pins ordered requests, acknowledges, reset, evictions, fills: 869 ps WNS -4.8 ps; the same layout as commit e951892 (runs/outline.rst)"
ir-centred,2026-12-20,252bfb6,final,0.909,,,,,,36185.7,96030,"signoff --only power,ir -j 4 on layout-1.1-pins with the bump rows centred on the die (VDD from 10.8 um, VSS from 32.4 um): VDD 2.00%, VSS 1.49%; 232.41 mW (runs/outline.rst)"
signoff-9,2026-12-21,e951892,final,0.909,0.0458,0.0,0.0112,0,0,36186.4,96030,"make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record in one call from a clean clone with the lock beside it, 113 min: SIGNOFF PASS at 909 ps (28 passed) and at 869 ps (29 passed); ir 2.00%/1.49% at 909 ps, 2.07%/1.54% at 869 ps; 232.4 and 240.3 mW; ECO round 25 resized, SLVT 0.01%, 869 ps setup +15.4 ps, hold +10.5 ps; 9.206 Gsample/s; every own check passes on both, the four streaming-miss rates included (5.333/5.333/5.302/5.302); figures written to runs/signoff.csv"
release-1.1-909,2026-12-21,474a14b,release,0.909,0.0458,0.0,0.0112,0,0,36186.4,96030,"make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release in one call from a clean clone of the release commit with the lock beside it (120 min for both revisions): SIGNOFF PASS, 29 passed; lock passed; record 27 of 27 figures equal runs/signoff.csv; own checks all pass"
release-1.1-869,2026-12-21,474a14b,release,0.869,0.0154,0.0,0.0105,0,0,36186.4,96030,"the 869 ps part of the same make call, on its ECO round (25 resized): SIGNOFF PASS, 30 passed; lock passed; goals 8 of 8; record 29 of 29 figures equal runs/signoff.csv; own checks all pass; exit status 0"
layout-1.2a,2026-12-21,cacb691,final,0.909,0.0154,0.0,0.0101,0,0,31539.0,86593,"on a commit that did not land (its machine was shut down before it was pushed): make final THREADS=8 on the gated RTL (freeze f0a2411) in the 1.2 outline (core 224.64 x 140.4 um, start 50.4%): 115 clock gates, tree skew 11.7 ps with gates 159 ps ahead of the registers; 869 ps WNS -24.6 ps before the ECO; worst enable path +105.8 ps (clock gating layout record)"
eco1-1.2a,2026-12-21,cacb691,eco,0.869,0.0085,0.0,0.0101,0,0,31539.0,86593,"on a commit that did not land (its machine was shut down before it was pushed): make gds eco THREADS=8 on layout-1.2a: one round, 167 resized, SLVT 0.19%, proved equal to the synthesized netlist (ECO record)"
g909-1.2a,2026-12-21,2e4afca,final,0.909,0.0202,0.0,0.0103,,,,,"on a commit that did not land (its machine was shut down before it was pushed): signoff run signoff/zrop.toml --only power,ir,slack,clocks,electrical,goals -j 8 on layout-1.2a: all five groups pass; logic_power_mw 25.196 (goal 27.9), power_mw 217.65; IR 2.62%/2.65%; goals errored only for figures of groups left out"
g869-1.2a,2026-12-21,0244b59,eco,0.869,0.0097,0.0,0.0103,,,,,"on a commit that did not land (its machine was shut down before it was pushed): signoff run signoff/zrop_eco.toml --only frozen,power,ir,slack,electrical -j 8 on eco1-1.2a: all pass; power_mw 224.87, logic 26.36 mW (goal 29.2); IR 2.72%/2.74%"
mutants-1.2,2026-12-21,2e4afca,rtl,0.909,,,,,,,,"on a commit that did not land (its machine was shut down before it was pushed): signoff run signoff/zrop.toml --only lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings -j 6: all pass; coverage 99.8% lines and branches; mutants 29/30 and 18/20, survivors 20, 104, 106 (plan, Verification)"
activity-1.2,2026-12-21,778c363,rtl,0.909,,,,,,,,"on a commit that did not land (its machine was shut down before it was pushed): make activity: enable-high share of each of the 115 gates in workload, overdraw and miss_stream; 26.0%, 16.2%, 16.0% weighted by flip-flops (gate activity record)"
power-1.2a,2026-12-21,489db55,final,0.909,,,,,,,,"on a commit that did not land (its machine was shut down before it was pushed): make power-overdraw-909/-869 and make power-idle on layout-1.2a: logic overdraw 19.44/20.34 mW, idle 6.35/6.65 mW at 909/869 ps (power record)"
power-1.1,2026-12-21,474a14b,release,0.909,,,,,,,,"with scripts of a commit that did not land (its machine was shut down before it was pushed): own and sign-off power runs in the release 1.1 clone: logic overdraw 37.54/39.27 mW, idle 29.27/30.65 mW at 909/869 ps; own method 39.71 mW against the sign-off's 39.84 mW on the sustained workload (power record)"
signoff-10,2026-12-21,7722fa8,final,0.909,0.0202,0.0,0.0103,0,0,33135.1,86593,"on a commit that did not land (its machine was shut down before it was pushed): make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record in one call from a clean clone with the lock beside it, 128 min: SIGNOFF PASS at 909 ps (28 passed, goals 6 of 6) and at 869 ps (29 passed, goals 9 of 9); logic power 25.196 / 26.362 mW (goals 27.9 / 29.2); power 217.65 / 224.87 mW; IR 2.62%/2.65% and 2.72%/2.74%; ECO 167 resized (168 changes), SLVT 0.19%, 869 ps setup +9.7 ps, hold +10.3 ps; every own check passes on both; figures equal those of layout-1.2a and written to runs/signoff.csv"
release-1.2-909,2026-12-21,8aff03b,release,0.909,0.0202,0.0,0.0103,0,0,33135.1,86593,"on a commit that did not land (its machine was shut down before it was pushed): make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release in one call from a clean clone of the release commit with the lock beside it (112 min for both revisions): SIGNOFF PASS, 29 passed; lock passed; goals 6 of 6 (logic power 25.196 mW); record 28 of 28 figures equal runs/signoff.csv; own checks all pass"
release-1.2-869,2026-12-21,8aff03b,release,0.869,0.0097,0.0,0.0103,0,0,33135.1,86593,"on a commit that did not land (its machine was shut down before it was pushed): the 869 ps part of the same make call, on its ECO round (167 resized): SIGNOFF PASS, 30 passed; lock passed; frozen passed; goals 9 of 9 (logic power 26.362 mW); record 30 of 30 figures equal runs/signoff.csv; own checks all pass; exit status 0"
ci-1.2,2026-12-21,8aff03b,ci,,,,,,,,,"on a commit that did not land (its machine was shut down before it was pushed): env HOME= bash -c .ci/run in a clean clone, beside the release run's first minutes: 5 passed, 0 failed, 728 s"
layout-1.2b,2026-12-21,b501a95,final,0.909,0.0154,0.0,0.0101,0,0,31539.0,86593,"make final eco THREADS=8 on the files of the re-committed tree (b501a95; RTL freeze f0a2411): every stage-log line that the clock gating record quotes equals layout-1.2a's (909 ps WNS 15.4 ps, 869 ps WNS -24.6 ps before the ECO, worst enable path +105.8 ps, tree skew 11.7 ps); a later make -B of the pictures rebuilt synthesis to the final stage, with the final DEF and netlist byte-equal to those of signoff-11 and the pictures byte-equal to the committed ones"
eco1-1.2b,2026-12-21,b501a95,eco,0.869,0.0085,0.0,0.0101,0,0,31539.0,86593,"the ECO round of the same make call on layout-1.2b: 167 resized, SLVT 0.19%, proved equal to the synthesized netlist; as eco1-1.2a"
floorplan-1.1-outline,2026-12-21,b501a95,floorplan,0.869,,,,,,34518.0,61209,"make floorplan THREADS=2 in a scratch clone of b501a95 with release 1.1's core (235.008 x 146.88 um) set in flow/settings.tcl: 46.0% starting utilization, outside the utilization check's 49.0% to 51.0%"
activity-1.2b,2026-12-21,b501a95,rtl,0.909,,,,,,,,"make activity THREADS=4: every table line equals that of activity-1.2 (26.0%, 16.2%, 16.0% weighted by flip-flops); make activity-bad-dump refused the dump without u_tagger.u_cg_tag"
budget-1.2b,2026-12-21,f381eb3,cts,0.909,,,,,,,,"make budget-reference on the tree stage of layout-1.2b: l2_req_valid required 384.0 ps (slack -208.8 ps) with the functional SDC read again after the scan modes, 659.6 ps (slack 66.7 ps) in the other three orders"
power-1.2b,2026-12-21,b501a95,final,0.909,,,,,,,,"make power POWER_JOBS=4, then make power-idle at 909 and 869 ps with the TT parasitics of those overdraw runs, on layout-1.2b: logic overdraw 19.44/20.34 mW, idle 6.35/6.65 mW; gates 0.084 mW in overdraw and 0.045 mW at idle (909 ps); equal to power-1.2a"
power-1.1b,2026-12-21,b501a95,release,0.909,,,,,,,,"make final eco THREADS=4 in a clean clone of 474a14b (flow slack 35.2 ps at 909 ps, ECO 25 resized), then from b501a95: make power, make power-workload-909 power-workload-869 POWER_WORKLOADS=workload (POWER_ROOT in that clone, with signoff/zrop_power.toml copied in), make power-idle at 909/869 ps and make power-workload at 909 ps on its layouts: sustained power_mw 232.41/240.31 (logic 39.84/41.67 mW), overdraw logic 37.54/39.27 mW, idle 29.27/30.65 mW, own method 39.70 mW against 39.84 mW; the idle bench passed on the RTL of 474a14b at 909 and 869 ps"
signoff-11,2026-12-21,b501a95,final,0.909,0.0202,0.0,0.0103,0,0,33135.1,86593,"make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record in one call from a clean clone of b501a95 with the lock beside it, 197 min with other runs beside it: SIGNOFF PASS at 909 ps (28 passed, goals 6 of 6) and at 869 ps (29 passed, goals 9 of 9); logic power 25.196 / 26.362 mW (goals 27.9 / 29.2); power 217.65 / 224.87 mW; IR 2.62%/2.65% and 2.72%/2.74%; ECO 167 resized (168 changes), SLVT 0.19%, 869 ps setup +9.7 ps, hold +10.3 ps; every own check passes on both; --record left runs/signoff.csv unchanged (equal to signoff-10)"
views-1.2b,2026-12-21,b501a95,final,,,,,,,,,"make views THREADS=4 in the clone of signoff-11 on its final and ECO databases: GDS, abstract with 1193 M7 tracks open, Liberty at SS and FF (each corner in a session of its own; clk to l2_req_valid 279.5 ps at SS and 155.8 ps at FF at the smallest load, 909 ps), netlist, SPEF and each mode's SDC for both revisions"
release-1.2b-909,2026-12-21,f381eb3,release,0.909,0.0202,0.0,0.0103,0,0,33135.1,86593,"make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release in one call from a clean clone of the release commit with the lock beside it (204 min for both revisions, with signoff-11 and a CI run beside it for part of it): SIGNOFF PASS, 29 passed; lock passed; goals 6 of 6 (logic power 25.196 mW); record 28 of 28; figure line equal to signoff-11's; own checks all pass"
release-1.2b-869,2026-12-21,f381eb3,release,0.869,0.0097,0.0,0.0103,0,0,33135.1,86593,"the 869 ps part of the same make call, on its ECO round (167 resized): SIGNOFF PASS, 30 passed; lock passed; frozen passed; goals 9 of 9 (logic power 26.362 mW); record 30 of 30; figure line equal to signoff-11's; own checks all pass; exit status 0"
ci-1.2b,2026-12-21,adc704a,ci,,,,,,,,,"env HOME= bash -c .ci/run in a clean clone, beside the release run's 869 ps part: 5 passed, 0 failed, 1495 s"
verify-1.2c,2026-12-22,d2af8f3,rtl,0.909,,,,,,,,"make verify THREADS=6 on the mended AXI slave and the bench whose resets test ends with the AXI reset at a write offer: lock, design (12 runs), bench 15 of 15, coverage 99.826% of lines and 99.794% of branches (not rtl/zrop_axi.sv:179-180, the state machine's default), mutants 29 of 30 and 18 of 20 (survivors 20, 103, 105; 104 set aside); test=axi_offer_reset alone fails on the RTL before the mend with 7 mismatches in seeds 1 to 5, and test=resets with 7 in seeds 1 and 2, in the four-state simulator"
layout-1.2c,2026-12-22,2145bc0,final,0.909,0.0069,0.0,0.0092,0,0,31539.0,87948,"make final eco THREADS=8 (7 min) on the RTL frozen at d2af8f3 with the outline and settings of release 1.2: synthesis 61,213 cells, floorplan 61,191 cells of 10,423 um2 at 50.4%, tree skew 19.5 ps with the gates 157.8 ps ahead of the last register; final 909 ps WNS 6.9 ps (claim decision, u_claim.commit_q to entry_tag), hold 9.2 ps at FF, 869 ps WNS -33.1 ps before the ECO; worst enable path +96.4 ps at 909 ps and +56.4 ps at 869 ps; synthesized netlist proved equal to the RTL"
eco1-1.2c,2026-12-22,2145bc0,eco,0.869,0.0101,0.0,0.0092,0,0,31539.0,87949,"the ECO round of the same make call on layout-1.2c: 148 instances resized, one added and one moved (149 instances; the sign-off command counts 150 changes), SLVT 0.16% of cells, 869 ps WNS +10.1 ps at SS and hold +9.2 ps at FF by the flow; proved equal to the synthesized netlist"
slack-1.2c,2026-12-22,2145bc0,final,0.909,0.0105,0.0,0.0092,,,,,"signoff --only slack,electrical -j 4 on the final database of layout-1.2c (10 min): both passed, setup +10.5 ps, hold +9.24 ps"
activity-1.2c,2026-12-22,2145bc0,rtl,0.909,,,,,,,,"make activity THREADS=3 on the RTL frozen at d2af8f3: each of the 134 table lines found in the gate activity record (activity-1.2b), and the last line gate_activity: PASS, 115 gates"
views-1.2c,2026-12-22,2145bc0,final,,,,,,,,,"make views THREADS=3 on the final and ECO databases of layout-1.2c (10 min): GDS, abstract with 1193 M7 tracks open, Liberty at SS and FF (each corner in a session of its own; clk to l2_req_valid rises after 273.7 ps at SS and 157.5 ps at FF at the smallest input slew and load, 909 ps), netlist, SPEF and each mode's SDC for both revisions"
power-1.2c,2026-12-22,2145bc0,final,0.909,,,,,,,,"make power POWER_JOBS=4 (16 min), then make power-idle at 909 and 869 ps side by side with the TT parasitics of those overdraw runs, on layout-1.2c: overdraw 211.36/218.30 mW with logic 19.41/20.31 mW, idle 197.47/203.76 mW with logic 6.42/6.73 mW, 338,315 pins annotated in each idle run; gates 0.085 mW in overdraw and 0.045 mW at idle (909 ps)"
signoff-12,2026-12-22,a91a371,final,0.909,0.0105,0.0,0.0092,0,0,33135.1,87948,"make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record in one call from a clean clone of a91a371 with the lock beside it, 75 min with the power and view runs beside it: SIGNOFF PASS at 909 ps (28 passed, goals 6 of 6) and at 869 ps (29 passed, goals 9 of 9, frozen 5 of 5); logic power 25.135 / 26.301 mW (goals 27.9 / 29.2); power 217.63 / 224.86 mW; setup +10.5 / +12.7 ps; hold +30.5 / +30.6 ps at SS and +9.2 ps at FF; IR 2.62 / 2.65% and 2.72 / 2.74%; 150 changes in the ECO round, SLVT 0.16%; mutants 29 of 30 and 18 of 20 on each; every own check passes on both; runs/signoff.csv renewed; final and ECO DEF and final netlist byte-equal to layout-1.2c's"
bench-old-axi,2026-12-22,b91e970,rtl,0.909,,,,,,,,"signoff run signoff/zrop.toml --only bench -j 4 in a scratch clone of b91e970 with rtl/zrop_axi.sv of release 1.2 (f381eb3): FAIL, 14 of 15, test=resets BENCH FAIL with the 7 mismatches of the AXI reset at a write offer (CTRL reads 0x0d, 8 lines written back, ERROR reads 0); the bench sees the fault that d2af8f3 mends"
ci-1.2.1a,2026-12-22,a91a371,ci,,,,,,,,,"env HOME= bash -c .ci/run in a clean clone, beside the release run's first minutes: 5 passed, 0 failed, 500 s in make ci"
release-1.2.1-909,2026-12-22,b91e970,release,0.909,0.0105,0.0,0.0092,0,0,33135.1,87948,"make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release in one call from a clean clone of the release commit with the lock beside it (86 min for both revisions, a CI run and a bench run beside it for part of it): SIGNOFF PASS, 29 passed; lock passed; goals 6 of 6 (logic power 25.135 mW); record 28 of 28; figure line equal to signoff-12's; own checks all pass"
release-1.2.1-869,2026-12-22,b91e970,release,0.869,0.0127,0.0,0.0092,0,0,33135.1,87949,"the 869 ps part of the same make call, on its ECO round (150 changes): SIGNOFF PASS, 30 passed; lock passed; frozen passed; goals 9 of 9 (logic power 26.301 mW); record 30 of 30; figure line equal to signoff-12's; own checks all pass; exit status 0; the clone's git status clean"
