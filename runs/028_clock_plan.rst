Run 028: a clock tree planned from the pin, for release 1.2
===========================================================

Release 1.1 has 223 ps of insertion delay on clk at SS and 1,737 hold
buffers (742 on the spectrum inputs, 392 at SRAM inputs, 328 between flops of
one clock, 235 on scan links). Its tree starts from nine ICGx1 gates in a
cluster below the history banks, 40 um above the clk pin, so the port drives
that trunk and most gates sit behind an ungated leaf buffer. The tree is LVT,
and the SRAMs hang on the register tree at their flops' level.

Each idea was judged at the tree (the tree builder's own latency) and at
global route, in scratch folders that start from release 1.0's placement
(``build/lead/exp``, not committed). The figures at global route come from
the router's global-route estimate at SS and FF, without derates, over every
register clock pin except the SRAMs; the hold buffers are those of the whole
layout after the global-route repair, by class as ``make hold-classes``
counts them. The estimate reads about 7% above the sign-off's extraction
(239.5 against 223.3 ps on release 1.1's layout).

Attempts
--------

===  ===============================================  =============  ======  =====  =====  =====  ======  ======
#    Change (cumulative where marked +)               Tree (ps)      SS      Skew   FF     Hold   Cells   Area
===  ===============================================  =============  ======  =====  =====  =====  ======  ======
ref  release 1.1's tree                               215.8 - 227.0  239.5   34.8   135.1  1737   45081   6699.7
e1   gates at the clk pin                             223.2 - 230.8  244.9   38.7   139.7  1805   45123   6715.3
e2   + gates sized to ICGx4 LVT                       205.3 - 212.0  228.2   27.0   130.8  1684   45044   6682.4
e3   + BUFx16f and BUFx24 in the tree                 203.6 - 213.4  225.6   30.4   131.0  2351   45701   6762.4
e5   + trunks on M6 and M7 only                       206.0 - 216.4  225.6   33.5   128.8  2149   45395   6754.4
e6   e3 with SLVT buffers and ICGx4 SLVT              170.7 - 184.4  196.0   32.2   120.4  1832   45265   6712.8
e7   e3 + spectrum registers 18 ps ahead              194.9 - 219.7  232.4   28.9   137.2  1636   45130   6724.7
e9   e6 + spectrum registers 22 ps ahead              164.0 - 190.6  204.3   38.9   127.3  1395   44883   6686.0
e10  e9 + SRAM clock taps chosen by arrival           164.0 - 190.6  207.1   45.4   129.3  1378   44943   6689.6
e11  e9 + SRAMs on the tree 65 ps ahead               142.1 - 213.9  225.0   32.4   142.4   435   43799   6625.1
e12  e11 with leads of 15 and 50 ps                   148.7 - 206.2  217.2   30.1   135.1   447   43808   6597.3
e13  e11 with leads of 10 and 40 ps                   153.5 - 198.5  207.2   22.6   128.3   906   44276   6654.5
e14  lead 15, history 50, slice 30, lag banks 0       151.5 - 202.5  212.0   23.7   132.7   442   43830   6614.0
e15  e14 with the spectrum lead at 20                 147.5 - 200.3  207.8   27.5   128.8   495   43800   6612.7
x1   e14 with ICGx8DC gates                           148.6 - 203.6  219.8   28.8   141.4   695   44224   6641.8
x2   x1 with the tree's skew bound to 30 ps           152.0 - 205.8  218.2   21.2   139.5   720   44062   6643.3
x3   e14 with no slice-buffer lead                    150.4 - 198.7  210.3   21.0   131.8   430   43819   6616.9
x4   x3 with the history lead at 40                   153.5 - 205.1  216.3   21.4   136.0   457   43716   6597.4
===  ===============================================  =============  ======  =====  =====  =====  ======  ======

SS and FF are the mean clock arrival at global route, skew the spread of
the register arrivals at SS, hold the hold buffers, area the standard-cell
area in um2. e10 to e15 and x1 to x4 also reorder the scan chains in tree
order (below).

What each step showed
---------------------

Gates at the pin (e1). The port then drives a few microns, and while the
estimator is disarmed only that stub toggles. Alone it lost 5 ps: each ICGx1
RVT now drove the whole way to its unit's tree. Sized to ICGx4 (e2) the tree
came 11 ps earlier than release 1.1's. Bigger buffers (e3) and trunks kept
on the two least resistive layers (e5) changed the mean by 3 ps or less and
cost hold buffers, so neither was kept.

SLVT tree (e6). SLVT buffers are about a sixth faster at SS, and the mean
fell to 196 ps. Their leakage is ten times LVT's, some 20 uW for 400 cells
at TT. The hold buffers stayed at 1,832, because the causes stayed:

==================  ====  ====  ====  ====
Hold buffers        ref   e6    e9    e14
==================  ====  ====  ====  ====
spectrum inputs      737   829   159   310
SRAM inputs          392   528   685     9
same clock           328   247   349    55
scan links           235   187   175    57
other                 45    41    27    11
total               1737  1832  1395   442
==================  ====  ====  ====  ====

Spectrum registers ahead (e7, e9). The spectrum's minimum input delay is 0
at the mean clock arrival, and a capture register clocked at or after the
mean needs one or two hold buffers at FF. The hook sets a negative clock
latency on the 353 registers behind the spectrum inputs, and the tree builder
builds it as skew. At 22 ps the class fell from 829 to 159.

SRAMs. Taps picked by arrival on the finished tree (e10) reached a lead of
only 12 to 15 ps on the history banks even from their gate's output, because
the gate stands at the pin and its output runs 100 um to the banks. With the
SRAM clock pins left on their gated nets and a planned latency (e11), the
tree builds the lead itself, and the SRAM class vanished. A lead on every
SRAM pushed the trees later, though, since the lag banks stand at the far
east edge: e14 and x3 keep it on the history banks only, which take 264
write pins each. x3 (no lead for the slice buffers either) was kept.

Scan order. After the tree the chains are reordered leaf by leaf in the
tree's own order, each level by descending arrival at FF, so two leaves in a
row share most of their clock path and a step to another branch goes to an
earlier one. Scan-link hold buffers fell from 187 (e6) to 48 to 68.

Kept out: ICGx8DC gates (x1), whose clock pins load the root 2.7 times as
much as ICGx4's, came 8 ps later; a skew bound of 30 ps (x2) changed little.

The layout of release 1.2
-------------------------

x3's settings went into the flow variant r12 (flow/clock_plan.tcl,
flow/config.mk), which runs from the floorplan on the grid of run 027, and
``make`` built it in ``build/flow``. Three layouts followed, each judged by
the sign-off's timing checks (``--only slack,clocks,electrical``):

===================================  ==========  ==========  ==========  ==========
Figure                               1.1         A           B           C           (kept)
===================================  ==========  ==========  ==========  ==========
insertion delay at SS (ps)           223.3       200.6       200.9       200.7
register skew (ps)                   37.1        24.3        22.2        22.4
clock pin slew at TT (ps)            35.2        27.1        27.8        26.8
setup at SS, func (ps)               +28.2       +23.7       +21.7       +34.5
hold at FF, func / shift (ps)        +9.1        +9.8/2.7    +10.5/8.8   +8.4/8.4
hold buffers                         1,737       464         514         512
placed cells                         45,081      43,803      43,949      43,894
cell area (um2)                      6,699.7     6,606.9     6,619.6     6,627.1
===================================  ==========  ==========  ==========  ==========

A held scan_in[7] to its first flop by only 2.7 ps at FF in shift. In tree
order a chain's first leaf is its latest one, while scan_in's hold counts
from the mean arrival, so B keeps each chain's old first flop first. B left
two IFFT multiplies (``g_stage[2].u_stage.g_eighth.product``) at +21.7 ps,
more than 5 ps below release 1.1's setup, because the repairs' estimate
read them better than the extraction does. C has the repairs aim 10 ps
above the limit (SETUP_SLACK_MARGIN), which gave +34.5 ps. C's database is
the one that a clean clone rebuilds byte for byte (run 029).

``make hold-classes`` on C with the sign-off's FF parasitics, beside run
014's table on the layout of run 016:

======================  ==========  ===========
Class                   run 016     run 028 (C)
======================  ==========  ===========
input_port_func         742         357
sram_input              392         10
same_clock_func         328         45
scan_q_to_si            235         68
input_port_shift        35          26
output_port_shift       5           6
total                   1,737       512
======================  ==========  ===========

Power
-----

``make power-split`` on release 1.1 (run 026's layout) and on C, with the
same testbench and windows, in mW at TT:

====================  =================  =================  =================
Class                 workload           idle               load
                      1.1 / 1.2          1.1 / 1.2          1.1 / 1.2
====================  =================  =================  =================
clock network         3.012 / 3.792      0.199 / 0.343      4.500 / 5.620
registers             8.280 / 8.331      0.365 / 0.367      12.751 / 12.836
hold buffers          0.427 / 0.187      0.367 / 0.179      0.473 / 0.194
other logic           3.189 / 3.232      0.199 / 0.214      5.498 / 5.556
standard cells        14.909 / 15.542    1.129 / 1.103      23.223 / 24.206
====================  =================  =================  =================

Idle standard-cell power fell by 2%, the hold buffers' share by more than
half, but the clock network costs 1.1 mW more at full load, and the total
at load rose by 4.2%. The clock network of C holds 396 buffers, 40 of them
BUFx16f and BUFx24, against release 1.1's 365 LVT buffers of BUFx12f at
most, and SLVT cells take a quarter to a third more internal energy than
LVT. The sign-off's power over the workload is 48.0 mW (47.4 in release
1.1).

Two more trees were judged at global route, with the router's power report
of the clock network under its default activity (every clock net toggling),
which read 3.465 mW for release 1.1's tree and 4.481 mW for C's:

===  ============================================  =======  ====  ========
#    Change from C                                 SS mean  Hold  Clock mW
===  ============================================  =======  ====  ========
p1   SLVT tree of BUFx4 to BUFx12f only            206.1    531   3.912
p2   LVT tree of BUFx4 to BUFx12f, ICGx4 LVT       236.4    690   3.953
===  ============================================  =======  ====  ========

p1 is the better tree on latency and power (its global-route mean is 7 ps
below C's), but scaled to the load window it would still leave the clock
network some 0.4 mW above release 1.1's, and the load total about 0.3 mW
above 23.223 mW. It was not taken to the end, since the release run had to
start. The load-power target stays open with C's 24.206 mW, limited by the
clock network's internal energy: the planned leads need more and larger
buffers, and SLVT costs energy per edge.

Not run
-------

The attempts e1 to x4, p1 and p2 stopped at global route and were not
routed, and their figures rest on the router's estimate. The insertion
delay target of 180 ps was not reached in any attempt that kept the hold
buffers under 900: the far registers of the IFFT and the capture unit lie
about 240 um from the clk pin, and the spectrum registers' lead delays every
other tree by its size.
