Run 041: the 64-lane derivative's layout
========================================

Flow variant r20 lays out release 2.0's netlist (run 040) on an outline of
its own: core 144.396 x 180.630 um at 46.0%, die 151.416 x 187.650 um
(28,413.2 um2), from the same query-based scripts as release 1.5 with the
derivative's figures. The slice buffers stand flush with the west edge by
the spectrum pins, the two history banks 45 um further east with their pin
edges facing the correlator, and the four lag banks in one column flush
with the east and south edges (168.8 um of banks in the 180.6 um core, the
12 um left over at the north end). The front end does not depend on LANES,
so the history column keeps release 1.5's distance from the west edge, and
the correlator, with twice the products and two trees, takes the 8 um of
extra width and the 10 um of extra height between the history pin edges and
the lag banks. The pins keep release 1.5's edges and order, spread over the
longer edges, and the M9 straps and the core ring are placed again for the
new width. Release 1.5's clock plan (SLVT upper tree, LVT leaves, planned
leads, each fine gate beside its flops) and settings were the start.

Each trial was judged at placement and global route before detailed
routing. The figures are the flow's own (SS and FF with its extraction)
unless the sign-off is named.

Trial 1: release 1.5's settings
-------------------------------

M9 pairs every 11.286 um (the pitch nearest 10.8 um that fits the macro
columns), placement density 0.60. After the tree and its repairs global
route had no overflowed edge (16.3% of the tracks in use, M3 the fullest at
20.5%), +23.5 ps of setup and +10.1 ps of hold, with 295 and 298 hold
buffers after the tree and after global route. Routed, the flow read
+26.9 ps, and the hold ECO (eco/clock_hold.tcl, aim 10 ps) buffered four
endpoints. The sign-off's timing (``--only slack,electrical,clocks``) gave
+33.5 ps of setup at SS and +9.7 ps of hold at FF.

``make ir-drop`` at the derivative's SRAM currents (22.2 mW) then failed:

.. code-block:: text

   FAIL ir_drop_VDD 2.59 % (18.1 mV) at clkbuf_2_0__f__1930_ (11.3, 82.1), block share 2.50 % of the 3 % limit; 43.6 mW, 225 source points
   PASS ir_drop_VSS 2.30 % (16.1 mV) at clkbuf_leaf_1__1930_ (11.2, 81.8), block share 2.50 % of the 3 % limit; 43.6 mW, 210 source points

Both worst points are clock buffers just east of the slice-buffer column.
The rows there end at the column, so their rails are fed only from the
first strap pair east of it, 5.8 um away, and not from both ends as
elsewhere. Release 1.6 had its VSS worst point at the same place
(2.20%).

Trial 2: a denser grid
----------------------

CDE_M9_PITCH 9.72 um, which the fit turns into pairs every 9.882 um,
brings the first pair east of the slice column to 4.2 um from those rows
and adds two pairs over the core. Global route: no overflow (16.5% in use),
+25.8 ps of setup, +10.2 ps of hold, 427 and 212 hold buffers. Routed
+30.5 ps, four ECO buffers. ``make ir-drop`` now passes with room:

.. code-block:: text

   PASS ir_drop_VDD 1.25 % (8.8 mV) at clkbuf_leaf_15__1930_ (11.3, 104.8), block share 2.50 % of the 3 % limit; 43.6 mW, 255 source points
   PASS ir_drop_VSS 1.83 % (12.8 mV) at clkbuf_leaf_0__1928_ (11.8, 91.5), block share 2.50 % of the 3 % limit; 43.6 mW, 238 source points

The sign-off's timing gave +38.4 ps of setup at SS and +9.8 ps (func) and
+7.5 ps (shift) of hold at FF, and ``make checks`` passed. Two targets were
missed:

- ``make power-split``: 21.428 mW at full load, 10.6% over the 19.380 mW
  predicted in run 040 (the bound is 21.318 mW).
- ``make clock-report``: register skew at SS 35.3 ps against 35 ps. The
  spectrum capture registers were again the earliest, 13.3 ps ahead of the
  mean (min 200.1, mean 221.5, max 235.3 ps).

The power departure, traced with the new logic-by-unit table of ``make
power-split`` (load window, mW; release 1.5 from its final layout, r15eco).
Registers with their gated clocks, by unit:

=====================  ===========  =========  =======  =========
Unit                   Release 1.5  Predicted  Trial 2  Departure
=====================  ===========  =========  =======  =========
u_correlator           2.410        3.449      4.297    +0.848
u_lag_accum            0.266        0.532      0.362    -0.170
u_upper_queue          0.088        0.176      0.231    +0.055
u_regs                 0.147        0.147      0.215    +0.068
u_ifft                 5.201        5.201      5.264    +0.063
u_capture              1.545        1.545      1.505    -0.040
clock network above    0.736        0.820      0.859    +0.039
the gates
six other rows         0.775        0.787      0.754    -0.033
sum                    11.168       12.657     13.487   +0.830
=====================  ===========  =========  =======  =========

Other logic by unit (release 1.5 against trial 2; run 040 predicted the
class as a whole, 6.531 mW, from a proxy share for each unit):

=====================  ===========  =======  ============  =========
Unit                   Release 1.5  Trial 2  Predicted     Departure
                                             change
=====================  ===========  =======  ============  =========
u_correlator           1.683        3.397    +0.860        +0.854
outside the units      1.226        1.651    0             +0.425
(repair and port
buffers, top gates)
u_lag_accum            0.055        0.065    +0.101        -0.091
u_peak                 0.032        0.000    +0.043        -0.075
eight other units      2.532        2.612    0             +0.080
sum                    5.527        7.726    +1.004        +1.195
=====================  ===========  =======  ============  =========

Hold buffers add 0.022 mW (0.214 against 0.192). The prediction scaled the
correlator's registers by its flop count (1.431), but they are clocked 1.68
times as often per nanosecond at 64 lanes (1,668 against 996 edges a ns):
the window's halves load every 16 cycles instead of 32, and the aligned
samples and products change more often (549 against 308 changes a ns).
Its logic doubles (x2.02) with the products and trees, where the proxy
share had taken 1.315 mW for the 1.683 mW now measured. Setup repair at 64
lanes added buffers outside the units (+0.425 mW), as run 024 had seen. The
lag accumulator and the peak unit came in under their scales. Most of the
2.0 mW is therefore the correlator's activity, which the prediction
underrated; the layout's own part (repair buffers, tree, hold buffers) is
about 0.5 mW.

Trial 3: a denser placement
---------------------------

The core is sized by the 46% starting utilization, and at release 1.5's
placement density of 0.60 the placer spread the cells over it. Wire
switching is 8.8 of the 21.4 mW, so the density was raised to 0.70 to shorten
the nets. (The flow's own power recovery, ``RECOVER_POWER``, was tried
first on trial 2's tree and stopped, since its power report names no scene
and the project's two modes make several (the message is in tools/logs/041_recover_power.txt).) At
global route: no overflow (15.6% of M7 in use), +19.7 ps of setup, +10.4 ps
of hold, 419 and 216 hold buffers. ``make power-split`` on the routed
layout: 21.186 mW (clock network 3.629, registers 9.659, hold buffers
0.221, other logic 7.677).

Final: trial 3 with the capture swap
------------------------------------

Release 2.0 keeps trial 3's settings (M9 pitch 9.72 um, density 0.70), and
its ECO stage r20eco runs release 1.5's capture swap as well as the hold
buffers: the first buffer below the capture gate goes from SLVT to LVT, the
same footprint, so no wire moves. By the flow's extraction at SS::

    before, flow parasitics, SS: flop arrival min 200.88 mean 221.62 max 231.94 ps, skew 31.06 ps; capture registers mean 205.48 ps, 16.15 ps ahead of the mean
    after the swap, flow parasitics, SS: flop arrival min 205.27 mean 221.82 max 231.94 ps, skew 26.67 ps; capture registers mean 209.87 ps, 11.95 ps ahead of the mean
    hold endpoints under 10.0 ps at FF: 3
    routing violations after the ECO: 0

``make layout`` in the working tree at 8 threads rebuilt trial 3's
databases byte for byte (r20eco 6_final.def ca47c81b...). ``make
power-split`` on it: 21.185 mW at full load (clock network 3.627, registers
9.659, hold buffers 0.221, other logic 7.678), 9.3% over the prediction;
idle 1.046 mW (4.9%). ``make ir-drop``: VDD 1.47%, VSS 1.79% at 43.4 mW.

Sign-off of the working tree
----------------------------

A first whole sign-off of trial 2 (not recorded) passed every check but
two faults. The gate-enable fault's reset check passed, because ``make
-o build/l64/rtl/cde.sv`` kept the patched copy but also hid it from
synthesis ("Nothing to be done for 'synth'"); the copy is now stood for by
a stamp older than its files, and ``-o`` names the stamp. The 32-lane
default fault named the goals, which the sign-off does not take as a
fault's check; the RTL check catches it instead.

``signoff run signoff/cde_l64.toml --record -j 4`` on the final layout
(commit d4d840a and its views) took about 69 minutes:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 148 s
   PASS  slack        45 of 45 items passed, 392 s
   PASS  clocks       16 of 16 items passed, 866 s
   PASS  bench        15 of 15 items passed, 898 s
   PASS  ir           2 of 2 items passed, 1106 s
   PASS  mutants      2 of 2 items passed, 2200 s
   PASS  rtl          7 of 7 items passed, 2578 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       17 of 17 items passed, 1534 s
   SIGNOFF PASS cde-l64: 31 passed; not applicable: antenna, levels, record

   setup/func/SS 0.031388 ns, u_correlator.aligned[15][3] to u_correlator.product[0][15][14]
   hold/func/FF 0.009996 ns, u_correlator.product[1][9][1] to u_correlator.aligned[10][6]/SI
   drop/VSS 1.3087 % (at most 3), 9.16 mV at u_capture.g_set[1].u_lower.u_macro
   l64_lanes_default_32 caught by rtl:registers: 1277 of 7757 registers' next states differ from the RTL
   l64_status_pins_swapped caught by frozen:pin_order: 3 changes
   l64_lag_write_two_after_read caught by bench:run/test=workload,seed=1

``make checks`` on the same tree passed every check, and ``make
checks-negative`` as a whole saw each of its 19 checks fail on its bad
input. CI on a clean clone of 1d4e94d had failed the history-bank
clearing-edge negative: once the own runs passed their seed to the
simulator, the frozen RTL's control run of seed 6 met a lag bank access
first. Seed 1 puts the history access first again (seeds 2 to 12 do not),
and the negative now uses it.

Targets
-------

=====================================  ============  ===============  ===============
Target                                 Aim           Release 1.5      Release 2.0
                                                     (run 038)        (this run)
=====================================  ============  ===============  ===============
Setup at SS, func                      +10 ps        +31.0 ps         +31.4 ps
Hold at FF, func and shift             +6 ps         +7.9 ps          +10.0, +10.0 ps
Hold buffers                           900           635 and 1        635 and 3
Mean clock arrival at SS               223.3 ps      203.0 ps         215.4 ps (221.8
                                                                      by clock-report)
Register skew at SS                    35 ps         32.1 ps          27.8 ps (26.7)
Full-load power, power-split           19.380 mW     16.886 mW        21.185 mW (+9.3%)
                                       within 10%
Idle over full load                    15%           5.5%             4.9%
Gate coverage                          85%           97.0%            97.4%
IR drop, make ir-drop                  2.5%          2.11, 2.03%      1.47, 1.79%
IR drop, sign-off                      3%            1.54%            1.31%
SLVT share                             32%           5.5%             6.9%
Cells synthesized (sign-off)           110,000       40,497           49,949
Standard cells placed                  about 54,000  43,969           53,743
                                       (run 040)
Run 024 at 64 lanes, placed                                           54,371
Utilization, start and final           46%           46%, 50%         46.0%, 49.8%
Aspect, die                            1.0 to 1.3,   1.251,           1.251,
                                       28,500 um2    25,499.9 um2     28,413.2 um2
Scan chains                            16 in 5%      484 to 485       558 to 559
Overflow over the correlator           0             0                0
Signal layers                          M1 to M7      M2 to M7         M2 to M7
=====================================  ============  ===============  ===============

Every fine gate is open in shift (``make scan-shift`` shifts all 16 chains
through the routed netlist). The register skew aim was missed on trial 2
(35.3 ps) and met after the capture swap. The power target is met with
0.13 mW to spare, and the departure is traced above.

What was not run
----------------

The flow's own power recovery could not run with two modes loaded. Only
trial 2's power was traced unit by unit; the final layout's figures are
the class totals. Trials 1 and 3 were not signed off.

Pictures: runs/041_floorplan.png (cells by unit, macros numbered, no
straps; ``make floorplan-picture``) and runs/041_layout.png (the routed
layout with its straps).
