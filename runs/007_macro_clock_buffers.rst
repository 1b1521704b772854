Run 007: own clock buffers for far SRAMs, first whole sign-off
==============================================================

Run 006 (RTL of commit 9b840ab) with one change at the clock tree: an SRAM
whose nearest leaf driver lies over 20 um away gets a BUFx4 LVT beside its
clock pin, fed from the net that feeds that leaf. That gave buffers to lag
banks 2 and 3 (leaves 44.6 and 86.7 um away) and to one slice buffer
(23.2 um). The layout went to the merged GDS, and the whole sign-off ran
on it (``signoff run signoff/cde.toml --out build/signoff_full -j 4``).

Layout
------

=====================================  ===============  ===============
figure                                 run 006          run 007
=====================================  ===============  ===============
overflow, first global route           0                0
overflow after repair                  1 edge           0
WNS / hold after global route (ps)     +26.5 / +10.0    +22.3 / +10.0
hold buffers (tree stage, global rt.)  3,085 / 1,116    2,730 / 957
router violations                      not routed       0
final report, extracted (func)         not routed       +24.3 / +8.2 ps
=====================================  ===============  ===============

The global route had no overflowed edge after any of its calls (first
route, after repair_design, after repair_timing). Other figures of the
final layout: 50,394 standard cells with taps (6,956.9 um2), ten SRAMs
(4,789.1 um2), 50.8% utilization of the 23,128.8 um2 core, 15,427 LVT,
29,370 RVT and 2,573 SLVT cells. The clock tree builder reported 235 to
243 ps of latency and 7.7 ps of skew on clk, 82 to 84 ps and 2.1 ps on
cfg_clk. Every tree buffer is LVT (BUFx4, x6f, x8, x12f).

In this run the coarse clock gates stood where global placement had put
them, near their units (from x 11 to 115 um), though they hung high in the
tree (clock arrival 91 to 153 ps at SS, against 245 to 308 ps at the
flops). Run 008 moves them to the root.

Sign-off
--------

``signoff run signoff/cde.toml --out build/signoff_full -j 4`` took 45
minutes and ended in SIGNOFF FAIL: 24 checks passed, five failed.

====================  ======  ==============================================
check                 result  detail
====================  ======  ==============================================
clocks                fail    2 of 16 items: slew/func/TT and slew/shift/TT
structure             fail    1 of 7 items: unread_input
rtl                   fail    1 of 6 items: registers
mutants               fail    1 of 2 items: all
record                error   no row for cde in runs/signoff.csv
slack, electrical     pass    setup +28.4 ps (func SS), hold +8.1 ps (FF)
routing, drc, lvs     pass    0 router violations, 0 DRC markers judged
ir, power             pass    1.86% (13.0 mV) drop, 48.4 mW
other 18 checks       pass
====================  ======  ==============================================

The failing lines::

  fail slew/func/TT: 73.154 ps (at most 60), u_capture.beat_yq[38]$_DFF_P_/CLK; 50 of 7775 pins over
  fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input":
       cfg_wdata[16], cfg_wdata[17], cfg_wdata[18], cfg_wdata[19], cfg_wdata[20] and 11 more
  fail registers: 21 of 7189 registers' next states differ from the RTL:
       u_correlator.lag_sum[0], u_correlator.lag_sum[10], ... and 16 more
  fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
  error run: runs/signoff.csv has no row for cde: run once with --record, and commit it

The clock slew failure is the layout's. The 50 pins sit on two leaves of
the capture unit's tree, the leaves that three slice buffers had been hung
on: an SRAM clock pin is 25 fF, the load of some 40 flop clock pins, and it
slowed those leaves' edges to 72 ps at TT. Run 009 gives every SRAM a
buffer of its own. The register port leaves cfg_wdata[31:16] unread, the
bench caught 80% of the mutants at that time, and the record row is written
by a run with ``--record``: none of these is the layout's. The rtl check
paired 588 correlator product registers of the RTL with none of the netlist,
and 21 lag_sum registers behind them differed. While it ran, one of the project's
own rebuilds rewrote the synthesized netlist in ``build/flow`` (with an RTL change
of the register port), so this result is not trusted: the same check passed
on run 011.

Further figures: clock latency 238 ps and register skew 61 ps (sign-off's
figures), port skew 34.7 ps, 272,481 um of signal wire, 451,474 vias.

.. image:: 007_layout.png
