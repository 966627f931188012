run,date,commit,stage,period_ns,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
synth-banks4,2026-12-19,72918bd,synth,0.869,0.0026,,,,,10571.6,36636,"NUM_BANKS=4; 8652 flip-flops; 22 macros of 5283.0 um2; LVT 10.5%; slack is the layout estimate of synthesis; unbuffered timing -0.048 ns at 0.909 and -0.088 ns at 0.869"
synth-banks3,2026-12-19,72918bd,synth,0.869,0.0077,,,,,8828.9,30898,"NUM_BANKS=3; 7428 flip-flops; 18 macros of 4375.1 um2; LVT 9.8%; slack is the layout estimate of synthesis"
synth-banks2,2026-12-19,72918bd,synth,0.869,0.0000,,,,,7111.3,24912,"NUM_BANKS=2; 6204 flip-flops; 14 macros of 3467.1 um2; LVT 12.1%; slack is the layout estimate of synthesis"
synth-banks4-909,2026-12-19,72918bd,synth,0.909,0.0018,,,,,10536.5,36198,"NUM_BANKS=4 built for 0.909 for comparison; LVT 7.3%; slack is the layout estimate of synthesis"
place-1,2026-12-19,ef9852e,place,0.909,0.0662,0.0,,0,,,48612,"ideal clocks, SS; 53.1% utilization; WNS +0.0262 ns at 0.869; 16 chains of 540-541"
signoff-1,2026-12-20,e7a4336,final,0.909,0.0515,0.0,0.0130,0,0,23934.5,45048,"whole sign-off: FAIL on ir (22.7% at a tag macro) and record; every timing, layout, LVS and DRC check passed; 212.3 mW at TT"
