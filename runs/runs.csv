run,state,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
001,a3fa6e4,synthesis,,,,,,10401.9,41066 cells at LANES 32; estimate meets 941 ps
002,5dc22c9,placement,-20.8,-20.8,,,,11348,43128 placed cells; one IFFT endpoint fails
003,RTL a3fa6e4 + flow to GDS,final,16.5,0,9.3,3 edges,14,11738,first route; ring and stacked SRAMs break spacing; sign-off slack and electrical passed (setup +22.7 ps SS; hold +8.6 ps FF)
004,003 + ring 0.96 um + 0.096 um between SRAMs + spectrum pins off the slice column,route,17.7,0,10.0,1 edge,0,11780,figures at global route; router clean; one track over at the slice pin edge
005,004 + buffers-only band at the slice pin edge,global route,18.4,0,10.0,1 edge,,11799,first route clean; one track over at the history pin edge after hold repair
006,RTL 9b840ab + history banks one tree stage early,global route,26.5,0,10.0,1 edge,,11787,upper lag banks clocked over 45 and 87 um of leaf wire
007,006 + own clock buffers for far SRAMs,final,24.3,0,8.2,0,0,11746,whole sign-off: clocks failed (slew 73 ps at TT on 50 pins) and structure (cfg_wdata[31:16] unread)
008,007 + coarse gates locked at the root,global route,14.7,0,10.0,1 edge,,,scratch folder; tree latency 218 to 226 ps
009,008 + a clock buffer for every SRAM; RTL a29cc19 + register-port change,final,15.6,0,3.1,1 edge,0,,no flop clock pin over 55 ps at TT; history write-data hold buffers overflow one edge over the even bank
010,009 + history banks fed from their gate,final,18.7,0,8.6,0,0,11705,history clock late (320 ps) and flop arrivals spread over 142 ps; sign-off stopped after six minutes
011,RTL ca9ca1c (netlist of 009) + history banks fed two stages early,sign-off,23.5,0,8.2,0,0,11707,27 sign-off checks passed; structure failed (cfg_wdata[31:16] unread) and record could not run; IR 1.81%; 47.4 mW
012,RTL ca9ca1c (layout of 011),sign-off,23.5,0,8.2,0,0,11707,28 checks passed; record failed only on its stale pending row; own checks all pass
013,RTL ca9ca1c (layout of 011),sign-off,23.5,0,8.2,0,0,11707,SIGNOFF PASS: 29 checks passed
014,layout of run 011,analysis,23.5,0,8.2,0,0,11707,3280 hold buffers by class: 1445 scan Q to SI; 747 spectrum inputs; 344 clk against cfg_clk in shift; 332 SRAM inputs
015,011 + scan chains ordered by clock leaf,global route,8.9,0,10.2,0,,11603,links between leaves 3832 to 504; hold buffers 3280 to 2126
016,015 + shift constraints (no hold on D paths between clocks; register port against cfg_clk),sign-off,28.2,0,9.1,0,0,11577,1737 hold buffers; 45081 placed cells; 28 checks passed; mutants (16/64-lane benches) and faults unfinished
017,015 + root buffer at the clk pin,global route,13.8,0,10.2,0,,11584,tree 236-243 ps (was 216-227) so longer; not kept
018,RTL 795eb4e,long run,,,,,,,2048 sweeps in 19 s with BENCH PASS; reset check fails on any assertion error
021,layout of run 016,analysis,28.2,0,9.1,,,11577,ten worst setup (IFFT twiddle multiply; dispersion product) and hold (scan links between leaves)
019,layout of run 011,IR analysis,,,,,,,flow's 9.8% was its default activity; 196 landing points a rail: check 1.57%/1.96%; sign-off 1.99%/2.01%
020,RTL 795eb4e + bench 2f0f9e0,bench,,,,,,,16/64-lane runs pass; mutants 27 of 30 and 18 of 20; 4 survivors undecided by equivalence
022,RTL 795eb4e + release 29aa3d7 (layout of 016),release,28.2,0,9.1,0,0,11577,SIGNOFF PASS: 31 checks passed; every own check passed; make 249 s; make signoff 5625 s
023,RTL 795eb4e + bench,bench,,,,,,,macro enable checks at 16/32/64 lanes; mutants 28 of 30 and 20 of 20 (14 103 106 caught); mutant 3 proved state-free by induction (936 s); stale access after a stop counted (4 in framing and lag_banks); extra_bench still PINNOTFOUND
024,RTL 795eb4e + flow of 1c22d2a,size,,,,,,,synthesized 35651/40859/49168 std cells at 16/32/64 lanes; placed 39396/45081/54371 after hold repair; layout adds 10.3-10.6%; 16-lane core aspect 1.301 fails the floorplan check; planned about 45000 placed at 32
025,layout of 016 + supply ECO (01c46c8),eco,28.2,0,9.1,0,0,11577,423 stacks; every SRAM stripe stacked; 61 nets rerouted; frozen 0 cells changed; sign-off IR workload 1.19%/1.54% (was 1.99/2.01); load window 1.68%/2.17% (was 2.81/2.84)
026,RTL 795eb4e + release 50e48c2 (layout of 025),release,28.2,0,9.1,0,0,11577,SIGNOFF PASS cde-eco: 32 checks passed (frozen included); every own check passed; make 270 s; make signoff 4963 s
027,flow/pdn.tcl with CDE_STRIPE_STACKS=1 (scratch variant with release 1.1's tree),final,23.4,0,8.3,0,0,11596,every SRAM supply stripe stacked by the grid script (800 of 800; 1288 strap crossings); the 52 history-bank crossings closed; sign-off IR 1.19%/1.54%; load window 1.68%/2.17%; make ir-drop 1.60%/1.87%; switch off gives release 1.0's floorplan byte for byte
028,flow variant r12 (layout C; commit 22de14b),final,34.5,0,8.4,0,0,11504,clock tree planned from the pin (18 trees judged at global route): insertion 200.7 ps at SS (223.3); skew 22.4 ps (37.1); 512 hold buffers (1737); 43894 placed; standard cells idle 1.103 mW and load 24.206 mW (1.129 and 23.223)
029,release 22de14b (layout of 028),release,34.5,0,8.4,0,0,11504,SIGNOFF PASS cde-r12: 32 checks passed (frozen and 15 faults included); own checks all pass but ir-drop (2.19%/2.99% against the 2.5% share); make 333 s; make signoff 6283 s; releases 1.0 and 1.1 rebuilt byte for byte
030,flow variant r13 trials (scratch; from release 1.2's placement),global route,,,,0,,,25 trees judged at global route with the clock network's power under the load window's gate activity; SLVT tree of BUFx4 to BUFx12f with release 1.2's leads and its leaf buffers then on LVT (g3) kept: clock network 4.785 mW against 5.803 for release 1.2's tree; 686 hold buffers; 217.8 ps mean at SS (global route)
031,release 7ef96ed (flow variant r13; tree g3 of 030),release,28.4,0,9.4,0,0,11486,SIGNOFF PASS cde-r13: 32 checks passed (frozen and 15 faults included); every own check passed; standard cells load 23.206 mW (23.223 in 1.1; 24.206 in 1.2) and idle 1.023 mW; 686 hold buffers; insertion 197.0 ps; make ir-drop 1.86%/1.86%; make 124 s; make signoff 2718 s; releases 1.0 to 1.2 rebuilt byte for byte
032,enable checks on release 1.3's RTL (commit 238ee16),simulation,,,,,,,a bank access left set up by a stopped pass now fails the run: release 1.3's RTL fails framing/control/resets/lag_banks at 32 lanes (11 accesses after 8 stops) and control/framing/lag_banks at 16 and 64 lanes (7 and 13); nothing shows at the ports
033,flow variant r14 (bank enable ECO on release 1.3's routed database; final form of commit efe1f75),final,28.4,0,9.4,0,0,11487,release 1.4's RTL (eco/bank_enables.patch on a copy of the frozen rtl/ and tb/) passes every enable run at 16/32/64 lanes and the new clearing-edge check; ECO adds 9 cells and reroutes 18 nets with no cell of release 1.3 moved (frozen); new paths +148.7 ps setup and +60.6 ps hold (flow parasitics); standard cells load 23.2078 mW (23.2061 in 1.3; 1.5 uW in the new cells) and idle 1.0229 mW; mutants 27/30 and 18/20
034,release 8255824 (first form of release 1.4; 8-cell ECO),release,28.4,0,9.4,0,0,11487,SIGNOFF PASS cde-r14: 32 checks passed (frozen and 15 faults included); every own check passed; make 142 s; make signoff 2923 s; releases 1.0 to 1.3 rebuilt byte for byte; older configurations' faults all caught (15/15/15/14)
035,release f1939de (flow variant r14; final form of 033),release,28.4,0,9.4,0,0,11487,SIGNOFF PASS cde-r14: 32 checks passed (frozen and 15 faults included); every own check passed; make 161 s; make signoff 2601 s (a first make signoff in the same clone failed its faults check on a full disk); releases 1.0 to 1.3 rebuilt byte for byte; older configurations' faults all caught (15/15/15/14); make checks-negative 16 of 16
036,release 1.4's RTL (load groups before the fine gates),analysis,,,,,,,register groups of eight units over the workload's load window from two RTL activity monitors; 78 gates chosen in front of 4385 flops; predicted saving 7.283 mW at full load
037,flow variant r15 (release 1.5: fine clock gates; trials a to g; g kept),final,23.6,0,4.5,0,,,flow parasitics: standard cells load 16.887 mW (23.208) and idle 0.931 mW (1.023); insertion mean 208.9 ps and skew 37.6 ps at SS; 635 hold buffers; overflow 0; release 1.4 and 1.5 netlists equivalent register by register; bench 14/14; mutants 26/30 and 18/20; sign-off of the working tree: setup +31.0 ps SS; hold +3.6 ps FF; skew 36.1 ps
038,flow variant r15eco (release 1.5 timing ECO on r15),final,31.0,0,7.9,0,0,,sign-off of the working tree: SIGNOFF PASS cde-r15 31 checks passed (frozen and 16 faults included); skew 32.1 ps and mean arrival 203.0 ps at SS; capture tree first buffer SLVT to LVT and one hold buffer; standard cells load 16.886 mW idle 0.931 mW; every own check passed
038,release 5680384 (flow variant r15eco),release,31.0,0,7.9,0,0,,SIGNOFF PASS cde-r15: 32 checks passed (frozen; 16 faults; record 22/22); every own check passed; make 180 s; make signoff 3595 s; releases 1.0 to 1.4 rebuilt byte for byte; older configurations faults all caught (15/15/15/15/14); make checks-negative 17 of 18 (rtl-equivalence-negative inconclusive: listed miss)
039,release 1.5's RTL synthesized and placed at 800 ps (flow variant r16; path classes before any RTL change),place,9.8,0,,,,,worst class at placement with ideal clocks: IFFT stage 2 twiddle multiply +9.8 ps with 649.7 ps of data; no class over 661 ps of data (773 to 807 ps at 941 ps); no RTL change planned
039,flow variant r16eco (release 1.6: 1.25 GHz grade; release 1.5's RTL on release 1.5's floorplan; hold ECO of 3 buffers),final,32.0,0,9.4,0,0,,sign-off of the working tree: SIGNOFF PASS cde-1g25 31 checks passed (frozen; 15 faults); skew 30.7 ps and mean arrival 208.9 ps at SS; power-split load 20.593 mW idle 1.228 mW; SLVT 9.4%; 670 + 3 hold buffers; make ir-drop 2.06/2.20%; every own check passed once check-abstract read the grade's limits
039,release 59dac49 (flow variant r16eco),release,32.0,0,9.4,0,0,,SIGNOFF PASS cde-1g25: 31 checks passed (frozen; 15 faults; record 22/22; lock not applicable in the clone); every own check passed; make 161 s; make signoff 3698 s; releases 1.0 to 1.5 rebuilt byte for byte (first release run of 38cb589 failed make checks on rtl-equivalence: reference read a copy only release 1.4 builds; fixed in 59dac49)
040,release 2.0's RTL at 64 lanes (first synthesis and placement before the layout trials),analysis,,,,,,,first synthesis 49959 cells with the ten SRAMs (49949 by the sign-off's count); outline 151.416 x 187.650 um at 46%; power predicted 19.380 mW at full load
041,flow variant r20eco (release 2.0: 64 lanes; own outline; 3 hold buffers and the capture swap),final,31.4,0,10.0,0,0,28413.2,sign-off of the working tree: SIGNOFF PASS cde-l64 31 checks (faults 17/17); power-split load 21.185 mW idle 1.046 mW workload 10.572 mW; make ir-drop 1.47/1.79%; clock-report 221.8/26.7 ps
042,release 9af8102 (flow variant r20eco),release,31.4,0,10.0,0,0,28413.2,SIGNOFF PASS cde-l64: 31 checks (faults 17/17; record 22/22); every own check passed; checks-negative 19/19; releases 1.0 to 1.6 rebuilt byte for byte
043,testbench: history_clear run (ARM with ABORT aimed at a history bank read),analysis,,,,,,,hit on try 1 for releases 1.5 1.6 2.0 (read dropped); release 1.3 RTL reads the bank on the clearing edge; function group of cde-r15 and cde-1g25 passes
044,release 5741b8f (flow variant r20eco; testbench with the history_clear run),release,31.4,0,10.0,0,0,28413.2,SIGNOFF PASS cde-l64: 31 checks (faults 17/17; record 22/22); every own check passed; checks-negative 21/21; releases 1.0 to 1.6 rebuilt byte for byte; CI 382 s
045,release d244ac4 (flow variant r15eco; release 1.5 laid out again with the mended sweep control),release,28.4,0,9.3,0,0,25499.9,SIGNOFF PASS cde-r15: 31 checks (faults 17/17; record 22/22); own checks passed with check-routed at 4d48999; checks-negative 23/23; 1172 flow hold buffers (aim 900 missed)
045,release 9591cd9 (flow variant r16eco; release 1.6 laid out again with the mended sweep control),release,30.6,0,7.7,0,0,25499.9,SIGNOFF PASS cde-1g25: 31 checks (faults 16/16; record 22/22); make ir-drop fails VSS 3.49% (not signed off); check-routed passed at 4d48999; checks-negative 23/23; 639 flow and 29 ECO hold buffers
045,release 1de8496 (flow variant r20eco; release 2.0 laid out again with the mended sweep control; core size named),release,33.8,0,8.7,0,0,28413.2,SIGNOFF PASS cde-l64: 31 checks (faults 18/18; record 22/22); every own check passed; checks-negative 22/22; power-split load 21.186 mW idle 1.017 mW workload 10.576 mW
046,release 7f9d36b (flow variant r16eco; release 1.6 on release 2.0's M9 strap pitch),release,26.9,0,7.6,0,0,25499.9,SIGNOFF FAIL cde-1g25 on rtl only (30 passed; the correlator's renamed registers not paired); every own check passed with make ir-drop VDD 1.41% VSS 2.10%; checks-negative 23/23; 619 flow and 1 ECO hold buffers
046,release 9b9e55e (flow variant r16eco; the correlator listed under [[retimed]] in release 1.6's sign-off),release,26.9,0,7.6,0,0,25499.9,SIGNOFF PASS cde-1g25: 31 checks (faults 16/16; record 22/22); every own check passed; checks-negative 23/23; power-split load 20.636 mW idle 1.266 mW workload 12.841 mW; CI 596 s
