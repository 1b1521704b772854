Lintonite-CDE releases
======================

Each release is a routed layout with its hand-off views, at LANES 32 up to
release 1.6 and at 64 in release 2.0. Releases 1.0 to 1.3 lay out the
frozen RTL in frozen/rtl, release 1.4 is release 1.3's layout after a
functional ECO, whose RTL and testbench change is eco/bank_enables.patch,
applied by make to a copy of the frozen design under build/eco_r14, release
1.5 lays out the RTL in rtl/ afresh, and release 1.6 synthesizes and lays
out the same RTL again for the 1.25 GHz speed grade. Release 2.0 builds
that RTL at 64 lanes, through a copy under build/l64 whose only change is
the top's default LANES, and lays it out on an outline of its own.
``make`` builds release 2.0, and ``make RELEASE=1.6``, ``1.5``, ``1.4``,
``1.3``, ``1.2``, ``1.1`` or ``1.0`` (with ``views``, ``signoff`` or
``checks`` after it) builds another release's layout and takes its RTL,
views, sign-off and checks from there. The sign-off compares the views of
release 2.0 with those in views/release_2.0/, those of release 1.6 with
views/, those of releases 1.5 to 1.2 with views/release_1.5/ to
views/release_1.2/, and those of releases 1.0 and 1.1 with
views/release_1.1/.

Release 1.6's supply grid (run 046)
------------------------------------

Release 1.6's layout of run 045 failed the own check ``make ir-drop`` on
VSS: 3.49% (24.4 mV) at the clock buffer clkbuf_3_0__f__1889_ at (11.6,
84.8) um, over the block's 2.5% share and over the whole 3% limit by
itself. The buffer stands just east of the slice buffers, where the rows
end at the buffers' column and are fed from the first strap pair east of
it only, the place where release 2.0's first trial failed in run 041.
Release 1.6 now takes release 2.0's M9 pitch setting (9.72 um, which the
fit to the macro columns makes 9.882 um) in flow variant r16: 14 straps a
net instead of 12, and the first pair east of the slice buffers 1.73 um closer
to those rows. Nothing else in the flow changed, and the layouts of
releases 1.5 and 2.0 rebuild byte for byte.

On the new layout ``make ir-drop`` reads 1.41% on VDD and 2.10% on VSS,
worst at the same buffer, and the sign-off's analysis 1.43% and 1.72%. The
sign-off's supply connection for release 1.6 has its own file
(signoff/cde_supply_1g25.toml, 224 landings a rail), and the LEF in views/
differs from release 1.5's in the VDD and VSS pins only. The release run of
commit 7f9d36b failed on the sign-off's rtl check alone (SIGNOFF FAIL
cde-1g25, 30 checks passed, every own check passed). The check did not
pair the correlator's product and group-sum bits, which synthesis names by
element (product[0][31][14]) and the check's reading of the RTL by first
index and bit (product[0][510]), as it had on run 045's layout of the same
synthesized netlist, and the 21 lag-sum registers that they feed then
counted as different. The sign-off now lists the correlator under
[[retimed]], with the reason that nothing is retimed, and its rtl check
proves 6,981 of 7,779 registers and every macro input, with 798 compare
points on random cycles (797 in run 045). The equivalence job proves the
placed netlist equal to the RTL, and the sign-off's equiv check the final
netlist equal to the synthesized one. Release 1.6 is signed off by the
release run of commit 9b9e55e (run 046): SIGNOFF PASS cde-1g25: 31
passed; faults 16 of 16, record 22 of 22. Every own check passed, and each
of its 23 negative tests failed on its bad input.

Stopped passes (run 045)
------------------------

Releases 1.5, 1.6 and 2.0 were synthesized and laid out again in run 045
with a mended sweep control. A pass stopped by ABORT, by a framing error or
by ARM with ABORT in the cycle before its normal end no longer leaves its
results in the result registers at the next arm, because the result gate
and the load now need pass_done without pass_clear (rtl/cde_sweep_ctrl.sv).
Releases 1.0 to 1.4 keep the old result load, since their RTL is frozen,
so in those releases such a stop still puts the stopped pass's results in
the result registers at the next arm. The testbench's new run
``+test=stopped_results +seed=17`` makes each of these stops and reads the
result registers after the next arm, and the sign-off fault
stopped_pass_results undoes the mend and must be caught by that run.
Releases 1.5 and 2.0 run it in the sign-off's bench. Release 1.6's bench
already holds the twelve runs that the sign-off takes, so its fault runs it
through ``make enable-check``.

The layouts come from the same flow variants (r15 and r15eco, r16 and
r16eco, r20 and r20eco), settings and ECO scripts as before. Release 2.0
now names its core size (144.396 x 180.630 um, that of run 041) in the
flow settings, since the new netlist's area would have given a die
0.054 um narrower and moved its pins. Releases 1.5 and 1.6 keep release
1.4's core, as before. Every LEF is byte for byte that of the release's
first layout, and nothing changed at the ports. The netlists, SPEF, timing
models, SDC views, clock arrivals, hold buffers and power are new. Every
ECO script of the earlier releases is still used by some release's build:
eco/supply_stacks.tcl by release 1.1, eco/bank_enables.tcl by 1.4,
eco/clock_hold.tcl by 1.5, 1.6 and 2.0, and eco/capture_swap.tcl by 1.5
and 2.0.

The ECO stages on the new routed databases did the following:

* r15eco swapped the capture tree's first buffer and found no endpoint
  under its hold aim of 7 ps at FF, so it added no hold buffer.
* r16eco added 29 hold buffers (eco_hold_0 to eco_hold_28). 26 stand on
  spectrum inputs (in_x*, in_y*), two on scan paths inside the upper queue
  and one on a scan path of the IFFT.
* r20eco swapped the capture buffer and added no hold buffer.

The flow's own hold repair (instances named hold*) inserted 1,172 buffers
in release 1.5, 639 in release 1.6 and 621 in release 2.0.

Each product's release run is a clean clone of its commit, in which
``make``, ``make signoff`` and ``make checks-negative`` were run for its
release. Release 2.0 is signed off by run 045 at commit 1de8496: SIGNOFF
PASS cde-l64: 31 passed; faults 18 of 18, record 22 of 22. Every own check
passed, and each of its 22 negative tests failed on its bad input.

Release 1.5 is signed off by run 045 at commit d244ac4: SIGNOFF PASS
cde-r15: 31 passed; faults 17 of 17, record 22 of 22. Its own checks
passed, check-routed with the fix of commit 4d48999 in the same clone, and
each of its 23 negative tests failed on its bad input.

Release 1.6's layout of run 045 was not signed off. The release run of
commit 9591cd9 gave SIGNOFF PASS cde-1g25: 31 passed; faults 16 of 16,
record 22 of 22, and each of its 23 negative tests failed on its bad input,
but the own check ``make ir-drop`` failed on VSS. Its other own checks
passed, check-routed with the fix of 4d48999 as for release 1.5. Run 046
laid release 1.6 out again on a denser grid (section Release 1.6's supply
grid).

The table compares the main figures of the three products with those that
these notes gave for their first layouts (runs 038, 039 and 042). The new
figures are those of run 045, from the sign-off and the own checks of the
three release runs and from ``make power-split`` on the same layouts.

===============================  ============  ============  ============  ============  ============  ============
Figure                           1.5, run 038  1.5, run 045  1.6, run 039  1.6, run 045  2.0, run 042  2.0, run 045
===============================  ============  ============  ============  ============  ============  ============
Cells synthesized (synthesis)    40,577        40,759        42,965        42,975        49,959        50,128
Standard cells placed            43,969        44,557        46,239        46,237        53,743        53,896
Setup at SS, func (ps)           +31.0         +28.4         +32.0         +30.6         +31.4         +33.8
Hold at FF, func and shift (ps)  +7.9          +9.3          +9.4          +9.0, +7.7    +10.0         +8.7
Mean clock arrival at SS (ps)    203.0         211.7         208.9         210.3         215.4         216.4
Register skew at SS (ps)         32.1          21.1          30.7          29.4          27.8          23.9
Hold buffers, flow and ECO       635, 1        1,172, 0      670, 3        639, 29       635, 3        621, 0
Full-load power (mW)             16.886        17.112        20.593        20.426        21.185        21.186
Idle power (mW)                  0.931         1.120         1.228         1.149         1.046         1.017
Idle share of full load          5.5%          6.5%          6.0%          5.6%          4.9%          4.8%
SLVT share                       5.5%          5.5%          9.4%          8.3%          6.9%          5.8%
``make ir-drop``, VDD            2.11%         1.64%         2.06%         2.00%         1.47%         1.06%
``make ir-drop``, VSS            2.03%         2.39%         2.20%         3.49%         1.79%         1.59%
IR drop in the sign-off          1.54%         1.54%         1.76%         1.80%         1.31%         1.31%
Mutants, all draw                26/30         29/30         29/30         29/30         29/30         29/30
Mutants, control draw            18/20         18/20         18/20         18/20         19/20         19/20
===============================  ============  ============  ============  ============  ============  ============

Mean clock arrival, register skew, setup, hold, IR drop in the sign-off
and mutants are the sign-off's. Release 1.6's hold is given for func and
then for shift, where the two differ. Release 2.0's mean arrival before is
that of the sign-off of run 041 on the database that run 042 rebuilt byte
for byte. Cells synthesized are synthesis's own count, which includes the
ten SRAMs (the sign-off counts 40,749, 42,965 and 50,118 in run 045). The
power is that of ``make power-split`` for full load and of the power-ratio
check for idle. The ECO's hold buffers are not in the flow's count.

Release 2.0
-----------

Release 2.0 is the 64-lane derivative at 1.0625 GHz (941 ps at SS with 5%
OCV), a product beside releases 1.5 and 1.6 rather than a successor. A
sweep takes 512 cycles, so it covers the 1,024 lags twice as fast, and its
ports are release 1.5's in the same order along the same edges. Its
outline is larger, so the pins stand at other places, and it is not a
drop-in replacement for either 32-lane product (Lintonite-CDE integration,
Products). The RTL is rtl/ with one change, the top's default LANES at 64,
in a copy that make writes under build/l64/rtl (scripts/l64.mk), and
release_2.0/design.json names that copy. The testbench, the mutant draw
and every check that builds the sources therefore get 64 lanes without
setting a parameter (design review, L1). Its sign-off is
signoff/cde_l64.toml (cde-l64) with its own limits and supply file, and its
frozen check starts from release 1.5's final DEF and keeps the ports and
their order.

The flow variant r20 lays the 64-lane netlist out on a core of 144.396 x
180.630 um, the size at which the first netlist filled 46% (run 041) and
which the flow settings name since run 045, with release 1.5's floorplan
rules and clock plan. The ECO stage r20eco makes release 1.5's capture swap
and buffers every endpoint under 10 ps of hold at FF by the flow's
extraction. It added three hold buffers to the first layout and none to
the layout of run 045. Besides the core size, two settings differ from
release 1.5 (run 041). The M9 straps stand closer, because
with release 1.5's pitch setting the first trial failed ``make ir-drop`` on
VDD at 2.59%. The placement density is 0.70 instead of 0.60, which took the
full-load power from 21.428 to 21.185 mW and back within 10% of the
prediction of run 040.

The release run of the first layout was run 042: SIGNOFF PASS cde-l64
(31 checks, faults 17 of 17, record 22 of 22) from a clean clone of
9af8102, every own check passing, every negative failing on its bad input,
and releases 1.0 to 1.6 rebuilt byte for byte. The layout of run 045 is
signed off by the release run of commit 1de8496 (section Stopped passes).
The table gives the figures of both products as laid out in run 045, from
the sign-off and the own checks of their release runs, with the power from
``make power-split``. Where the two releases were measured in different
ways, the way is named.

==========================================  ==================  ====================
Figure                                      Release 1.5         Release 2.0
==========================================  ==================  ====================
Lanes, sweep cycles                         32, 1,024           64, 512
Die (um)                                    143.532 x 177.660   151.416 x 187.650
Die area, limit                             25,499.9 um2,       28,413.2 um2,
                                            25,500 at most      28,500 at most
Core (um)                                   135.972 x 170.100   144.396 x 180.630
Cells synthesized, flops                    40,749, 7,774       50,118, 8,955
Fine clock gates                            78                  80
Setup at SS, func                           +28.4 ps, sign-off  +33.8 ps, sign-off
Hold at FF, func and shift                  +9.3 ps, sign-off   +8.7 ps, sign-off
Mean register arrival and skew at SS        211.7, 21.1 ps,     222.2, 26.6 ps,
                                            sign-off            ``clock-report``
Hold buffers, flow and ECO                  1,172 and none      621 and none
Full-load standard-cell power               17.112 mW           21.186 mW
Idle power and its share of full load       1.120 mW, 6.5%      1.017 mW, 4.8%
Standard cells over the whole workload run  10.934 mW           10.576 mW
SLVT share                                  5.5%                5.8%
Clock-gate coverage                         97.0%               97.4%
Scan chains                                 16 of 484 or 485    16 of 558 or 559
SRAM currents for the drop                  12.4 mW             22.2 mW
IR drop, ``make ir-drop`` VDD and VSS       1.64, 2.39%         1.06, 1.59%
IR drop in the sign-off                     1.54%               1.31%
Mutants caught, all and control draws       29/30, 18/20        29/30, 19/20
==========================================  ==================  ====================

Cells synthesized are the sign-off's count of the netlist (synth_cells),
which leaves out the ten SRAMs. Synthesis counts them among its cells, so
its own report gives 40,759 and 50,128 for the netlists of run 045. Run 040
quotes 49,959 for the first synthesis of release 2.0, the netlist of the
first layout (49,949 by the sign-off's count, run 042), and release 1.5's
first netlist had 40,567 (40,577 in synthesis's report). Release 1.5's
figure was given before as 40,497, the sign-off's count without buffers and
ties.

Full load is the workload run's load window (7,437 to 21,890 ns at 32 lanes,
7,437 to 14,663 ns at 64 lanes), idle its idle window (415 to 3,237 ns), and
the third power figure the average over the whole run. The 64-lane load
window is half as long, because its 16 sweeps take half the cycles. The
full-load power of run 045 is 9.3% over the 19.380 mW predicted in run 040,
within the 10% that the derivative is held to, with 0.13 mW to spare (the
first layout's 21.185 mW was the same share over). Most of the difference
is the correlator. The prediction scaled its registers by their flop count,
but they are clocked 1.68 times as often as at 32 lanes, and its logic
doubles (x2.02) with the products and the second tree. Repair buffers
outside the units add 0.425 mW (run 041, traced on the second trial). The
register skew at SS came to 35.3 ps on the second trial, over the 35 ps
aim, and the capture swap of r20eco took the first layout to 26.7 ps
(27.8 ps in the sign-off). On the layout of run 045 the swap takes the
flow's skew from 31.2 to 26.6 ps, and the sign-off reads 23.9 ps with a
mean clock arrival of 216.4 ps. The first layout had 6.9% SLVT and 97.4%
gate coverage, that of run 045 has 5.8% and 97.4%.

The sign-off's bench passes its eleven runs at 64 lanes (bench_lanes 64,
bench_sweep_cycles 512), and its coverage check reaches 783 of 783 lines
and 93.16% of the branches. ``make enable-check`` (ten runs), ``make
lanes-run`` (ten runs at 16 and 32 lanes), the 2048-sweep long run
(PASS_CYCLES 1,053,073) and ``make gate-share`` (80 gates, worst +6.25
points) pass in the release run (run 042). In the release run of run 045
the bench passes twelve runs with stopped_results, the coverage is again
783 of 783 lines and 93.16% of the branches, and ``make enable-check``
(twelve runs), ``make lanes-run`` (eleven runs), the long run (PASS_CYCLES
1,053,073) and ``make gate-share`` (80 gates) pass.

Changed from release 1.5:

* The top's default LANES is 64, in the copy under build/l64. rtl/ itself
  is unchanged and keeps 32.
* The design file adds ``+test=lag_banks +seed=11
  +cases=tests/cases/repeat4``, whose cases the model writes with windows
  that repeat every 4 blocks, so the third-sweep abort is run at 64 lanes
  too (design review, L2).
* The limits (signoff/cde_l64.limits.toml): 64 lanes and a 512-cycle
  sweep, 110,000 synthesized cells at most (100,000), an outline of
  28,500 um2 at most (25,500), and SRAM currents for the drop of 5.5, 2.4
  and 0.4 mW per 64x256, 256x32 and 32x46 macro (3.0, 1.2 and 0.4). Every
  other limit is release 1.5's.
* The outline, the macro places, the pin places, the M9 straps (pairs
  every 9.882 um, 11.394) and everything laid out. The die margin is 3.51
  um (3.78), one row less, with the core ring 0.27 um closer to the rows.
* The views, now under views/release_2.0/.
* The project's own checks take the lane count. ``make lanes-run`` runs
  16 and 32 lanes, ``make enable-check`` adds the repeat4 run, the group
  activity monitors and ``make gate-share`` follow LANES and judge each
  fine gate at its gated clock output, and ``make ir-drop`` and ``make
  check-abstract`` read the derivative's limits (design review, L3 and P2).

Not changed:

* The RTL of every unit, the ports, their order along each edge and their
  layers, the register map and every cycle count that does not depend on
  LANES.
* The clocks, uncertainties, derates, port budgets, modes and scan, and
  release 1.5's clock plan.

After the release run the testbench gained the directed run
``+test=history_clear +seed=16`` (run 043). It aims an ARM with ABORT at a
cycle in which the running pass sets up a history bank read, the one case
of design review F1 that no run had reached, and fails if none of eight
tries hits. ``make enable-check`` runs it on releases 1.5, 1.6 and 2.0,
where it hits on the first try and the read is dropped, and release 1.3's
frozen RTL fails it on the read (``enable-check-clear-read-negative``).
It needs the enable probes, so no sign-off runs it, and every run of the
sign-off's bench gives the same output as before. No RTL, layout or view
changed. The release run of commit 5741b8f (run 044) gave SIGNOFF PASS
cde-l64 with the new testbench and the same figures, its 21 negatives
failed on their bad inputs, and every database was rebuilt byte for byte.

Open at release 2.0, with the reasons:

* The full-load power (21.186 mW in run 045) is within 10% of its
  prediction by 0.13 mW only, because the prediction underrated the
  correlator's activity.
* Release 1.6's mutant 103 changes no macro pin at 64 lanes, and only the
  RTL's own assertion catches it, which the sign-off's draw leaves out. It
  was not drawn in release 2.0 (Testbench, Surviving mutants).
* The project's equivalence job did not decide mutant 23 at 64 lanes (1,207 s). The
  sign-off's own proof settles it.
* The sign-off cannot build its mutants at 16 or 32 lanes (the extra_bench
  row of signoff/pending), so ``make lanes-run`` runs those lanes.
* At 64 lanes a lag bank address gate is judged by the every-edge rule of
  ``make gate-share`` alone, since its groups load on 96.6% of the edges.

Release 1.6
-----------

Release 1.6 is the 1.25 GHz speed grade (800 ps at SS with 5% OCV) beside
release 1.5, the 1.0625 GHz product. It keeps release 1.5's RTL and
testbench unchanged. The RTL is synthesized again for 800 ps and laid out
afresh on release 1.5's floorplan (flow variant r16), with release 1.5's
outline of 143.532 x 177.660 um, pins and ports, so that either grade takes
the same place on the chip. Since run 046 its M9 straps stand at release
2.0's pitch. Its sign-off is signoff/cde_1g25.toml with
design.json, whose frozen check starts from release 1.5's final DEF and
keeps the ports, the pins, their order and the outline. ``make
rtl-equivalence`` proves its synthesized netlist equal to release 1.5's,
register by register (run 045).

The paths of release 1.5's RTL placed at 800 ps carry at most 661 ps of
data, under the 730 ps that a path can take at 800 ps with +10 ps to spare,
so no RTL change was needed (run 039). The routed layout of flow variant r16
gets a hold ECO (flow variant r16eco, eco/clock_hold.tcl without release
1.5's capture tree swap), which buffers every endpoint under 10 ps of hold
at FF by the flow's extraction. It added three buffers to the first layout
(run 039), 29 to the layout of run 045 and one to that of run 046. The
release run of the first layout was run 039: SIGNOFF PASS cde-1g25 from a
clean checkout of commit 59dac49, every own check passing (``make`` 161 s,
``make signoff`` 3,698 s), and releases 1.0 to 1.5 rebuilt byte for byte.
The layout of run 045 passed the sign-off in the release run of commit
9591cd9, but was not signed off, because its own check ``make ir-drop``
failed on VSS. The layout of run 046 is signed off (section Release 1.6's
supply grid).

The table gives the figures of release 1.5 as laid out in run 045 and of
release 1.6 as laid out in run 046, from the sign-off and the own checks of
their release runs.

==========================================  ===============  ====================
Figure                                      Release 1.5      Release 1.6
==========================================  ===============  ====================
Setup at SS, func                           +28.4 ps         +26.9 ps
Hold at FF, func and shift                  +9.3 ps          +9.9, +7.6 ps
Mean clock arrival and skew at SS           211.7, 21.1 ps   214.3, 28.0 ps
Full-load standard-cell power               17.112 mW        20.636 mW
Idle power and its share of full load       1.120 mW, 6.5%   1.266 mW, 6.1%
Hold buffers, flow and ECO                  1,172 and none   619 and 1
SLVT share                                  5.5%             9.2%
Cells synthesized                           40,749           42,965
Standard cells placed                       44,557           46,133
IR drop, ``make ir-drop`` VDD and VSS       1.64, 2.39%      1.41, 2.10%
IR drop in the sign-off                     1.54%            1.72%
Mutants caught, all and control draws       29/30, 18/20     29/30, 18/20
==========================================  ===============  ====================

Cells synthesized are the sign-off's count (synth_cells), without the ten
SRAMs. The full-load power comes from ``make power-split`` and the idle
power from the power-ratio check.

Release 1.5's full-load power of run 045 scaled to 1.25 GHz is
20.132 mW, and release 1.6's layout of run 046 takes 0.504 mW more. The
clock tree adds 0.339 mW (542 tree cells against 536), the other logic
0.308 mW (37,197 cells against 35,074) and the registers 0.056 mW, while
the flow's 619 hold buffers take 0.198 mW less than release 1.5's 1,172.
Release 1.6's layout of run 045 took 0.294 mW more, with 0.140 mW in the
clock tree; why the new tree takes 0.199 mW more was not traced. For the
first layouts the scaled
figure was 19.866 mW and the difference 0.727 mW: the clock tree +0.330 mW
(556 tree cells against 507), the logic that the repairs made faster
+0.244 mW (37,238 cells against 35,052), the registers +0.116 mW and the
hold buffers +0.039 mW. By unit, registers and their gated clocks, the
IFFT rose most beyond the frequency (+0.226 mW) and then the correlator
(+0.103 mW), the two units that hold the worst paths (run 039).

Changed from release 1.5:

* The limits (signoff/cde_1g25.limits.toml) give the core clock a period of
  0.800 ns (0.941) and the SRAMs supply currents for the drop analysis of
  3.53, 1.42 and 0.48 mW per 64x256, 256x32 and 32x46 macro (3.0, 1.2 and
  0.4 mW), which are release 1.5's scaled by 1.25 / 1.0625 and rounded up.
  Every other limit is release 1.5's, among them the 28 ps setup and 8 ps
  hold uncertainty.
* The grade's own aims: setup at SS at least +10 ps in func, hold at FF at
  least +6 ps in func and shift, 900 hold buffers at most, a mean clock
  arrival at SS no later than 223.3 ps with a register skew of 35 ps at
  most, and a full-load standard-cell power of 22.0 mW at most in ``make
  power-split`` (19.5 mW in release 1.5). The IR drop must stay within
  2.5% in ``make ir-drop`` and within 3% in the sign-off. The layout of
  run 046 meets every aim.
* design.json gives clk a period of 0.800 ns and adds runs of the resets
  and control tests at 0.7937 ns. release_1.5/design.json keeps release
  1.5's.
* The functional constraints take the core clock period from the
  environment, which the release's limits set (941 ps by default). The
  project's own runs, the mutant equivalence and ``make ir-drop`` take the
  release's period and SRAM currents from its limits file.
* The synthesized netlist and everything laid out from it. The views of
  release 1.5 have moved to views/release_1.5/.

Not changed:

* The RTL, the testbench, the ports, the pins, their order and the outline.
* The specification's other limits: idle power 15% of full load at most,
  gate coverage 85% at least, SLVT 32% at most, 16 scan chains within 5%,
  no overflowed edge over the correlator and signals on M1 to M7.

Open at release 1.6, with the reasons:

* The sign-off lists the correlator under [[retimed]], though nothing is
  retimed, because its rtl check did not pair the product and group-sum
  bits on the layout of run 046 (section Release 1.6's supply grid).

Release 1.5
-----------

Release 1.5 clocks the register groups that hold at full load only on the
edges where they load. 78 fine clock gates below the units' coarse gates
stand in front of 4,385 of the 7,774 flops in the upper queue, peak unit,
history unit, sweep control, envelope, IFFT, correlator and lag accumulator
(run 036 chose the groups, Lintonite-CDE plan, Fine clock gates). Every
register takes the same value on every edge as in release 1.4, except the
sweep control's result registers, which the mend of run 045 keeps from
loading on the clearing edge. ``make rtl-equivalence`` therefore compares
release 1.5 with release 1.4's RTL with the same line mended, and proves
them equal register by register (run 045). The netlists of both
releases were each proved equal to their RTL in run 037. The block is laid
out again (flow variant r15) on release 1.4's floorplan, macro places, pins
and grid, with release 1.3's clock plan and each fine gate beside its
registers (run 037), and a timing ECO on the routed database then brings
hold at FF and the register skew to release 1.5's aims (eco/clock_hold.tcl,
flow variant r15eco, run 038). Its sign-off is signoff/cde_r15.toml with
release_1.5/design.json, whose frozen check starts from release 1.4's final
DEF. The release run of the first layout was run 038: SIGNOFF PASS
cde-r15 (32 checks) from a clean checkout of commit 5680384, every own
check passing, and releases 1.0 to 1.4 rebuilt byte for byte. In that
clone ``make`` took 180 s and ``make signoff`` 3,595 s, and CI passed on a
clean clone in 479 s. The layout of run 045, with the mended sweep control,
was made by the same flow variants and settings and is signed off by the
release run of commit d244ac4 (section Stopped passes).

Release 1.5's own aims are hold at FF of +6 ps at least, a register skew
at SS of 35 ps at most, a mean clock arrival at SS no later than 223.3 ps,
full-load standard-cell power of 19.5 mW at most and 900 hold buffers at
most. The first layout met each of them (run 038). The layout of run 045
misses the aim on hold buffers. The flow inserted 1,172, and 904 of them
stand on the spectrum inputs in func mode, because the new clock tree put
the spectrum registers less far ahead of the others: 7.7 ps at SS with the
flow's parasitics before the capture swap, against 15.2 ps in run 038. It
meets the other four aims with hold at FF of +9.3 ps, a register skew of
21.1 ps and a mean clock arrival of 211.7 ps in the sign-off, and 17.112 mW
at full load (run 045). In run 038 the sign-off and the own checks also
closed function at LANES 32 (and at 16 and 64 lanes in ``make lanes-run``,
with the 2048-sweep pass), timing in func and shift at SS, TT and FF with 5%
OCV, the grid, the static drop at the top level's supply connection
(``make ir-drop`` within the block's 2.5% share), DRC and LVS as the
sign-off runs them, the hand-off views with the abstract check, and a fault
for each serious review finding, each caught. The release run of run 045
closes the same (section Stopped passes). The clearing-edge check was also seen failing on a history bank,
not only on a lag bank (``make enable-check-clear-history-negative``).

Changed from release 1.4:

* The RTL of the eight units and the top (the gates, their enables and a
  test_enable port on each unit), and one RTL assertion on the sweep
  control's start_pipe.
* The sweep control's result load (run 045). A pass stopped in the cycle
  before its end leaves the result registers as they were, and the
  testbench has the stopped_results run for it (section Stopped passes).
* Standard-cell power from ``make power-split`` on the layout of run 045:
  17.112 mW at full load (23.208), 1.120 mW at idle (1.023) and 10.934 mW
  over the workload (14.812). The sign-off gives 43.45 mW in all (47.33),
  32.6 mW of it in the SRAMs (estimate). The first layout took 16.886,
  0.931 and 10.724 mW, and 43.24 mW in the sign-off (runs 037 and 038).
* The netlist, the placement, the clock tree, the routing, the SPEF and the
  timing models, and the SDC views' reference registers. In run 045 the
  sign-off counts 40,749 cells synthesized and 44,557 standard cells placed
  (44,089). The first layout had 40,567 (40,497 without buffers and ties,
  the figure given here before) and 43,969.
* Setup at SS +28.4 ps in func (+28.4) and +4,742 ps in shift (+4,772) in
  run 045. The first layout had +31.0 and +4,766 ps.
* The timing ECO (run 038): the first buffer below the spectrum capture gate
  is LVT (SLVT as built). In the first layout this moved the capture tree
  4 ps later at SS, and one RVT buffer was placed in front of one scan
  input. That layout had hold at FF of +7.9 ps in the sign-off in both
  modes (release 1.4: +9.7 ps in func and +9.4 ps in shift; +3.6 ps before
  the ECO), hold at SS of +24.2 ps (+17.8 ps before) and a register skew at
  SS of 32.1 ps (26.3 ps; 36.1 ps before). On the layout of run 045 the
  swap moved the capture registers 3.3 ps later at SS with the flow's
  parasitics (from 7.7 to 4.5 ps ahead of the mean) and left the flow's
  skew at 26.3 ps, and no endpoint was under the stage's 7 ps aim, so no
  buffer was added. The sign-off then gives hold at FF of +9.3 ps in both
  modes, hold at SS of +16.6 ps and a register skew at SS of 21.1 ps.
* Clock arrivals in the flat timing of the views of run 045: the mean
  register arrival from an ideal edge is 180.9 ps at SS and 113.9 ps at FF
  (155.2 and 98.6), so a top balanced to release 1.4 must clock the FFT
  about 26 ps later at SS (Lintonite-CDE integration, Clocking). The
  spectrum registers lead the mean by 4.5 ps at SS with the flow's
  parasitics, not the 20 ps planned, and the spectrum's hold at FF behind
  the budget's driver is 17.8 ps (15.1 ps). The insertion delay that the
  sign-off measures is 211.7 ps at SS (197.0), with a clock pin slew at TT
  of 33.0 ps. The first layout had 166.7 and 105.7 ps, a lead of about
  11 ps, 8.5 ps of spectrum hold, 203.0 ps and 35.7 ps.
* 1,172 hold buffers from the flow and none from the ECO in run 045 (686),
  and 5.5% SLVT (5.4%). By class the flow's buffers are input_port_func
  904, scan_q_to_si 129, same_clock_func 83, input_port_shift 38,
  sram_input 13 and output_port_shift 5. The first layout had 635 from the
  flow and one from the ECO, also with 5.5% SLVT.
* ``make ir-drop`` reads 1.64% on VDD and 2.39% on VSS (1.86% on both),
  and the sign-off's drop is 1.54% (run 045). The first layout read 2.11% and
  2.03%, and 1.54% in the sign-off.
* Mutants in the sign-off of run 045: 29 of 30 caught in the draw of all
  modules (27 of 30), 18 of 20 in the control draw (18 of 20). The first
  layout's sign-off caught 26 of 30 and 18 of 20.
* Two layout settings for the new placement: the history banks' pin escape
  keeps 4.5 um (3.0 um), and the spectrum registers lead by 20 ps (15 ps).

Not changed:

* The ports, the pins, their order, the outline, the macro places and the
  grid (frozen check). The LEF is byte for byte release 1.4's.
* The model, the interface's registers and the results of a pass that
  ends normally.
* Clock-gate coverage 97.0% (runs 038 and 045).

Open at release 1.5, with the reasons:

* The layout of run 045 has 1,172 hold buffers from the flow, over the
  aim of 900, because the tree builder put the spectrum registers only
  7.7 ps ahead of the mean at SS (above). No layout setting was tried
  against it in run 045. The aim is the release's own, so the sign-off
  does not check it.
* Hold at FF (+9.3 ps in run 045) is 0.1 to 0.4 ps under release 1.4's.
  The worst path is a scan path inside the correlator
  (u_correlator.half_even[195] to [176]). In the first layout hold at FF
  was +7.9 ps, 1.5 to 1.8 ps under release 1.4's on the spectrum inputs,
  because the timing ECO moved the capture tree later to bring the skew
  under 35 ps (run 038).
* In the abstract check the status outputs' clock-to-output with ideal
  inputs at SS is later in the model than in flat timing, by up to 0.38 ps
  (sts_done, run 045) against a tolerance of 1 ps. On the first layout the
  offset was 0.5 ps and constant over the model's load and slew points, and
  its source inside the timing model writer was not found (run 038).
* The insertion delay on clk is later than in release 1.4 (above), because
  4,385 registers sit behind a fine gate and the tree builder balances the
  free branches to that depth. It stays under release 1.1's 223.3 ps.
* In the sign-off of run 045 three mutants survive the draw (15 in the
  draw of all modules, 103 and 106 in the control draw), the sign-off's
  own proof settles 23 and 29 as equivalent, and 3 is set aside by its
  rule. In run 038 six survived (3, 15, 23, 29, 103 and 106), because the
  proof could not then model the envelope's slice buffer with a gated
  clock for each word. None of them changes anything that the 32-lane
  testbench can see. 15, 103 and 106 change only macro enables and fail
  ``make enable-check``, 3 and 29 change only what a closed fine gate
  hides, and 23 changes a register that nothing reads while it differs.
  Release 1.4's mutant 11 is no longer drawn, and its patch is
  no longer caught at 16 lanes, since the peak unit's gate hides it
  (Testbench, Surviving mutants).
* A fine gate's enable stuck at 1 changes only power, and no own check
  fails on it. ``make power-split`` and the activity monitors with the
  gates' open shares (``make group-activity-holding GROUP_GATES=1``,
  ``make group-activity-pipeline GROUP_ARGS=--gates``) show it as a figure.
* The sign-off cannot build its mutants with the testbench at 16 or 64
  lanes (a 'tool:' row in signoff/pending), so ``make lanes-run`` runs
  those lanes.
* The clearing-edge check has failed on a history bank only at an arm after
  a stop in the frozen RTL's control run, where the stale-access check
  fails too, and only at the simulator's default seed. No run put a history
  bank access on the edge of an ARM with ABORT during a pass. The
  history_clear run, added after release 2.0, does (run 043, section
  Release 2.0).

Release 1.4
-----------

Release 1.4 removes the bank access that a stopped pass left set up
(design review C8). Each bank enable register of the lag accumulator and
the history unit takes its request ANDed with access_next, high only if
the unit's clock gate will pass the next edge and that edge does not clear
the unit, so nothing waits in those registers while a gate is closed, and
nothing is accessed on the edge that an arm clears. The enable checks now
fail a run on either kind of access, and the frozen RTL fails them (runs
032 and 033). The layout is release 1.3's routed database after a
functional ECO (flow variant r14, eco/bank_enables.tcl), and its sign-off
is signoff/cde_r14.toml, whose frozen check starts from release 1.3's final
DEF (run 033). The release run is run 035: SIGNOFF PASS cde-r14 from a
clean checkout of commit f1939de, every own check passing, and releases
1.0 to 1.3 rebuilt byte for byte.

Changed from release 1.3:

* The RTL of the register file, the lag accumulator, the history unit and
  the top, as eco/bank_enables.patch, and the testbench's enable checks and
  runs with it.
* The netlist: nine cells (an INVx1, an AO21x2 and seven AND2x2, all RVT)
  on free sites beside their loads, each in place of one or two filler
  cells, and 18 nets routed again. It is an all-layer ECO, since the block
  has no spare cells.
* Standard-cell power at load 23.2078 mW (23.2061, both from ``make
  power-split`` in run 033), 1.5 uW of it in the new cells. Idle 1.0229 mW
  (1.0228).
* Hold at FF in shift +9.436 ps (+9.435).
* The timing models, whose arcs moved by 0.16 ps at most, and the SPEF.
* Bank accesses after an ABORT or a framing error: one to four fewer at each
  stop that had one set up (31 after 20 stops in the runs of run 032), and
  one fewer at an ARM with ABORT that had one set up.
* After an aborted pass, LAG_VALUE can differ from release 1.3 for the one
  lag whose update was in flight, as the interface allows.

Not changed:

* The ports, pins, their order, the outline, the placement of every cell
  of release 1.3 and the clock tree (frozen check). The LEF and the
  stand-alone SDCs are byte for byte release 1.3's.
* Setup at SS +28.4 ps in func and +4,772 ps in shift, hold at FF +9.679
  ps in func, the sign-off's power over the workload (47.33 mW) and IR drop
  (1.19% and 1.54%), 686 hold buffers, 5.4% SLVT, 97.0% gate coverage and
  the clock tree's figures.
* The pass results, the model and the interface's registers.

Release 1.3
-----------

Release 1.3 lays release 1.2's netlist out again as the flow variant r13,
from the same floorplan and placement (byte for byte) and with the same
gates, planned leads and rule for the scan order, on a clock tree built for
power
(run 030). Its sign-off is signoff/cde_r13.toml, whose frozen check
compares the layout with release 1.2's final DEF as ``make RELEASE=1.2``
rebuilds it. The release run is run 031.

Changed from release 1.2:

* The clock tree. The tree builder works with SLVT buffers of BUFx4 to
  BUFx12f (release 1.2 went up to BUFx24), and the 291 cells that drive
  register clock pins are then put on their LVT twins in place. The
  clock network takes 4.614 mW at full load (5.620; release 1.1 4.500) and
  0.212 mW at idle (0.343). Its cells' internal energy fell from 2.246 to
  1.394 mW, its leakage at TT from 12.2 to 3.1 uW.
* Standard-cell power in the load window of ``make power-split``: 23.206 mW
  (24.206; release 1.1 23.223). At idle 1.023 mW (1.103), over the
  workload 14.867 mW (15.542). The sign-off's power over the workload is
  47.33 mW (48.0).
* The insertion delay at SS, as the sign-off measures it, is 197.0 ps
  (200.7), skew 26.3 ps (22.4) and the clock pin slew at TT 33.3 ps (26.8).
  The 180 ps aimed at in release 1.2 is given up for power: LVT leaves cost
  about 7 ps, and an LVT tree throughout would have cost some 30 ps.
* Hold buffers: 686 (512): 488 on the spectrum inputs, 84 between flops of
  one clock, 66 on scan links, 17 at SRAM inputs, 31 on ports in shift.
  Most of the rise came with the smaller SLVT tree itself (646 at global
  route before the leaves went to LVT, run 030), and 40 with the LVT
  leaves.
* Setup at SS +28.4 ps (+34.5) and hold at FF +9.4 ps (+8.4). The repairs'
  settings are those of release 1.2.
* Static drop at the top level's supply connection: ``make ir-drop`` reads
  1.86% on both rails (2.19% and 2.99%), within the block's 2.5% share, and
  the sign-off's analysis over the workload 1.19% and 1.54% (1.32% and
  1.63%).
* Cells: 44,080 placed (43,894), cell area 6,608.8 um2 (6,627.1), 2,374
  SLVT, 5.4% (2,702, 6.2%).
* The timing models and the stand-alone SDCs, now under views/release_1.3/.

Not changed:

* The RTL, the synthesized netlist, the ports, the pins, their order and
  the outline (frozen check). The LEF is byte for byte that of releases 1.0
  to 1.2.
* The floorplan, the grid and the placement, the gates at the clk pin
  (ICGx4 SLVT), the leads of the history banks (50 ps) and of the 353
  spectrum registers (15 ps), and the rule that orders the scan chains by
  the tree's leaves (the order itself follows the new tree).
* The constraints, the limits, the uncertainties, the derates, the port
  budgets and the margins of the repairs (10 ps for hold and setup).

Release 1.2
-----------

Release 1.2 lays release 1.1's netlist out again from the floorplan, with
the same outline, pins and pin order, as the flow variant r12. It is signed
off by run 029 with signoff/cde_r12.toml (SIGNOFF PASS, commit 22de14b;
every own check passed but ``make ir-drop``), whose frozen check compares the
layout with release 1.1's final DEF as ``make RELEASE=1.1`` rebuilds it.

Changed from release 1.1:

* The clock tree (run 028). The nine coarse gates stand at the clk pin and
  are sized to ICGx4 SLVT, the tree is built of SLVT buffers, the history
  banks are clocked 50 ps and the 353 spectrum registers 15 ps ahead of the
  other registers at SS, every SRAM clock pin stays on its unit's gated net,
  and the scan chains follow the new tree's leaves. Insertion delay at SS
  fell from 223.3 to 200.7 ps and skew from 37.1 to 22.4 ps.
* Hold buffers: 512 against 1,737 (357 on the spectrum inputs, 68 on scan
  links, 45 between flops of one clock, 10 at SRAM inputs, 32 on ports in
  shift).
* The grid (run 027). No M8 strap runs over the SRAMs, and the grid script
  gives every M4 supply stripe its stack at every M9 strap of its rail, so
  the ECO of release 1.1 is not used. The 52 crossings over the history
  banks that had no stack in release 1.1 all have one.
* The repairs aim 10 ps above the setup limit. Setup at SS is +34.5 ps
  (+28.2 in release 1.1) and hold at FF +8.4 ps (+9.1).
* Every cell place, the netlist (sizes, repair buffers and rebuilt logic
  cones) and the scan order. The frozen check keeps ports, pins, pin order
  and outline. Logic differs at 3,753 registers: 2,469 of them take their
  scan input from another register because the chains follow the new
  leaves, and the others have a logic cone that the timing repair rebuilt.
  The sign-off's rtl equivalence proves the function against the RTL.
* Static drop at the top level's supply connection: 1.32% on VDD and 1.63%
  on VSS in the sign-off over the workload (1.19% and 1.54%), 2.02% and
  2.49% over the load window with the SRAMs' Liberty power (1.68% and
  2.17%), and 2.19% and 2.99% in ``make ir-drop`` (1.61% and 2.03%), over
  the block's 2.5% share on VSS. The worst points are the capture tree's
  leaf buffers beside the slice buffers.
* Standard-cell power: 1.103 mW idle (1.129), 24.206 mW at full load
  (23.223), 48.0 mW in all over the workload (47.4); cell area 6,627.1 um2
  (6,699.7) and 43,894 placed cells (45,081).
* The timing models and the stand-alone SDCs under views/ (release 1.1's
  stay under views/release_1.1/).

Not changed:

* The RTL, the synthesized netlist, the ports, the pins, their order and
  the outline. The LEF is byte for byte that of release 1.1 and 1.0.
* The constraints, the limits, the uncertainties, the derates, the port
  budgets and the hold margin of the repairs (10 ps).

The ECO stage of release 1.1 (eco/) stays in the repository and in the
chain of ``make RELEASE=1.1``. Release 1.2 does not use it.

Release 1.1
-----------

Release 1.1 is release 1.0's routed layout after a metal-only supply ECO
(run 025), and is commit 50e48c2, signed off by run 026 (SIGNOFF PASS with
signoff/cde_eco.toml, every own check passed). Every M4 supply stripe of the ten SRAMs now has a via stack of
its own, where release 1.0 left bands of two or three stripes without one
under the macro grid's M8 straps (a slice buffer had stacks on 8 of its 14
VDD stripes). Its sign-off is signoff/cde_eco.toml, whose frozen check
compares the layout with release 1.0's.

Changed from release 1.0:

* 423 via stacks (3,315 shapes) on M4 to M9 over the SRAMs, some of them
  ending on an M8 strap of their own rail, and a few M8 pads where a stack
  meets such a strap's edge.
* 61 signal nets rerouted around them (51 that the new shapes blocked and
  ten that the router moved to make room), among them one clock net
  (``clknet_0__1884_``).
* Static drop at the top level's supply connection, in the sign-off's
  analysis: 1.19% on VDD and 1.54% on VSS over the workload (1.99% and
  2.01% before), and 1.68% and 2.17% over the sweeps' load window with the
  SRAMs' Liberty power added to their specified currents (2.81% and 2.84%
  before, against the block's share of 2.5%).
* Timing models: 22 arcs at SS and 10 at FF moved by more than 0.5 ps, at
  most 2.4 ps (setup and hold of ``in_xi[8]``) and 1.4 ps (clock-to-output
  of ``scan_out[12]`` to ``[14]``). The stand-alone SDC views name other
  reference registers for some port budgets.
* The hand-off views under views/ are those of release 1.1.

Not changed:

* The RTL, the netlist, every cell and its place, the fill cells, the clock
  tree's cells and sinks, the pins and the outline (the sign-off's frozen
  check: 0 cells added, removed, resized or moved).
* The abstract: the LEF is byte for byte that of release 1.0, so no pin or
  obstruction moved.
* Setup at SS (+28.2 ps), hold at FF (+9.1 ps), the clock tree's latency
  (223 ps) and skew (37 ps), the power over the workload (47.4 mW) and the
  project's own drop check (1.61% and 2.03%, where the SRAMs draw their
  specified currents and standard cells are the worst points).
* The layout's scripts and settings up to the routed database (flow/), so
  release 1.0 is rebuilt byte for byte.

Release 1.0
-----------

Release 1.0 is commit 29aa3d7, signed off by run 022 (SIGNOFF PASS, every
own check passed). Its layout is that of run 016.

Repository
----------

=================  ==========================================================
Folder             Contents
=================  ==========================================================
doc/               The plan (the specification), the interface, the design
                   review table, the project's own checks, the integration
                   notes and these release notes.
rtl/               The RTL of releases 1.5 and 1.6, one module per file,
                   from which make writes release 2.0's 64-lane copy
                   under build/l64. rtl/models/ holds the SRAM models for
                   simulation.
release_1.5/       Release 1.5's design.json, with the 1.0625 GHz clock.
                   design.json at the top is release 1.6's.
release_2.0/       Release 2.0's design.json, which names the 64-lane copy.
frozen/            The frozen design of releases 1.0 to 1.3, from which
                   release 1.4's ECO is still made: its RTL, testbench,
                   mutant joins and design.json.
model/             The bit-exact reference model. tests/cases/ holds the
                   test cases that it writes.
tb/                The top-level testbench of releases 1.4 to 2.0 and its
                   runs.
constraints/       The SDC of each mode (func, shift).
flow/              Layout settings and hooks, by stage.
eco/               The ECOs on a routed database: the supply ECO of release
                   1.1, the bank enable ECO of release 1.4 with its RTL
                   and testbench change (bank_enables.patch), and release
                   1.5's timing ECO (clock_hold.tcl, which releases 1.6
                   and 2.0 also run, and capture_swap.tcl), with the
                   procedures that the last two share (eco_procs.tcl).
scripts/           The project's own checks, the 64-lane copy's rule
                   (l64.mk) and layout pictures.
signoff/           The sign-off configurations (cde_l64.toml for release
                   2.0, cde_1g25.toml for 1.6, cde_r15.toml for 1.5,
                   cde_r14.toml for 1.4, cde_r13.toml for 1.3, cde_r12.toml
                   for 1.2, cde_eco.toml for 1.1, cde.toml for 1.0), the
                   locked limits of each product (cde_l64.limits.toml,
                   cde_1g25.limits.toml and cde.limits.toml), release 2.0's
                   supply file (cde_supply_l64.toml) and the pending list.
views/             The committed hand-off views, by release.
runs/              Run records and the table of runs.
tools/             Everything that names the synthesis, layout, simulation and
                   equivalence tools, and their versions.
=================  ==========================================================

Builds and checks
-----------------

``make ci`` runs the model's self-tests and cases, the sign-off of the
sources (lock, design, testbench, coverage, mutants), the testbench at the
two other lane counts with the enable checks and their negative tests on
the frozen RTL, synthesis and layout of the release through global
placement with the scan stitch, the floorplan check and its negative test,
the equivalence of the placed netlist with the release's RTL, for releases
1.5 and 1.6 that of the synthesized netlist with the release before it,
register by register, and the sign-off's early check of the constraints on
the placed design. For release 1.5 it took about 8 minutes on a clean clone
at 8 threads, and 496 s for release 1.6 (run 039).

``make`` builds release 2.0's layout to the merged GDS (flow variant r20,
then r20eco), ``make RELEASE=1.6`` release 1.6's and ``make RELEASE=1.5``
release 1.5's with its timing ECO (flow variant r15, then r15eco). ``make signoff`` then builds the hand-off views, runs the whole
sign-off, which compares the views with the committed copies, and runs the
project's own checks. The frozen check of releases 1.1 to 1.5 starts from
the final DEF of the release before it, and that of releases 1.6 and 2.0
from release 1.5's, so that layout is built too (for release 1.5, release
1.3's layout and release 1.4's ECO). ``make checks``
runs scan shift, reset, SLVT share, gate coverage, power ratio, clock
report, overflow, routed layers, IR drop at the supply connection, the long
run, the runs at the other lane counts, the enable checks, the gate share
and the abstract check, and for releases 1.5 and 1.6 the equivalence with
the release before (Lintonite-CDE own checks). ``make checks-negative``
shows each own check failing on a bad input. The block is one level, so
flat timing across a hierarchy does not apply.

``make power-split`` splits the standard-cell power by class, by unit for
the registers, the clock network and the other logic, and, for the clock
network, by gate and by where its power goes, and ``make
clock-power`` estimates a tree's clock network power before it can be
simulated. ``make group-activity-holding`` and ``make
group-activity-pipeline`` measure how often each register group loads and
changes over the workload's load window (run 036). ``make
floorplan-picture`` draws the final DEF with the cells coloured by unit and
without the supply straps (runs/041_floorplan.png).

``make RELEASE=1.4``, ``1.3``, ``1.2``, ``1.1`` and ``1.0`` rebuild the
earlier releases' routed databases byte for byte, release 1.4 as the ECO on
release 1.3's database and the others from the frozen RTL in frozen/ (run
038, from a clean clone).
