Run 030: a clock tree built for power, for release 1.3
======================================================

Release 1.2 spends 24.206 mW of standard-cell power in the load window of
``make power-split``, against release 1.1's 23.223 mW, and the whole rise is
in the clock network (4.500 to 5.620 mW). Every gate is open on every cycle
of that window (``runs/030_load_gates.txt``: 2.125 transitions per ns at each
gate's output, the clock's own rate), so clock gating saves nothing there and
the network's power is set by the tree alone.

Where the clock network's power goes
------------------------------------

``make power-split`` now splits the clock network (scripts/clock_power.tcl)
into the internal energy of its cells, the switching of the wires, of the
tree's own input pins and of the sink pins (register and SRAM clock pins),
and leakage. Load window, sign-off parasitics, mW at TT:

=====================  ==========  ==========  ==========
Part                   1.1         1.2         1.3
=====================  ==========  ==========  ==========
cell internal energy   1.310       2.246       1.394
wire                   0.828       0.902       0.848
tree input pins        0.243       0.334       0.253
sink pins              2.119       2.126       2.116
leakage                0.0008      0.0122      0.0031
clock network          4.500       5.620       4.614
cells                  374         405         367
=====================  ==========  ==========  ==========

The sink pins, 7,774 register clock pins of about 0.52 fF each, take the
same 2.12 mW in every tree. The difference lies in the cells' internal
energy: release 1.2's SLVT cells take a quarter more energy per edge than
LVT, and 109 of its cells are BUFx12f and 40 BUFx16f or BUFx24. Put on LVT
in place, release 1.2's own tree drops by 0.31 mW, and release 1.1's tree
on SLVT rises by the same (global route, below).

How the trees were judged
-------------------------

Each tree was built from release 1.2's placement (identical to release
1.3's) through the tree and global route, in scratch folders. At global
route it was judged by:

- insertion delay and skew at SS and FF, from ``scripts/clock_report.tcl``
  on the global route's parasitics (which read about 9% above the sign-off's
  insertion delay);
- the clock network's power with every gate at its load-window activity
  (``make clock-power``), which on release 1.2's own global route reads
  5.803 mW against 5.620 mW at sign-off, and the same at idle with every gate
  closed;
- for the finalists, the whole standard-cell power of the load window: the
  load window's dump of release 1.2 read onto the trial's database (98.7 to
  100% of pins annotated), which reads 24.478 mW for release 1.2 against
  24.206 mW at sign-off;
- the hold buffers of the whole layout after the global route's repair.

Attempts
--------

SS, skew and FF are the global route's mean register arrival and skew in
ps. Clock is the clock network at load in mW (global route), of which
internal is the cells' internal energy; idle is the network with the gates
closed; total is the whole standard-cell power at load where it was
estimated.

====  ==============================================  =====  ====  =====  ====  =====  =====  ========  =====  ======
#     Tree                                            SS     Skew  FF     Hold  Cells  Clock  Internal  Idle   Total
====  ==============================================  =====  ====  =====  ====  =====  =====  ========  =====  ======
1.1   release 1.1 (gates mid-core, LVT, SRAMs after)  247.4  37.7  138.7  1737  374    4.651  1.319     0.213
1.2   release 1.2 (gates at pin, SLVT to BUFx24)      218.5  21.7  136.9  512   405    5.803  2.280     0.358  24.478
q1    SLVT BUFx4 to BUFx12f, leads                    210.8  23.8  127.1  646   367    5.015  1.611     0.243  23.717
q2    LVT BUFx4 to BUFx12f, ICGx4 LVT, leads          256.3  30.5  147.3  730   431    5.150  1.685
q3    q2 without leads                                231.7  31.1  131.7  1021  396    4.810  1.403     0.187  23.609
q4    q1 without leads                                200.2  22.0  122.6  866   372    5.089  1.675
q5    q2 with the gates left beside their units       251.0  31.0  142.4  892   435    5.099  1.648
q6    q5 without leads                                244.7  22.4  139.6  986   327    4.955  1.544
q7    q3 with clusters of up to 48 sinks              235.9  19.9  135.9  1018  283    4.872  1.476            23.662
b1    release 1.1's tree on this placement            243.2  29.4  136.9  1572  357    4.940  1.544
b4    q2 with the SRAMs hung on the tree after it     245.1  34.2  140.6  1532  462    5.486  1.984
c1    q3 without BUFx12f                              256.6  23.7  139.1  1011  437    4.760  1.397
c2    q3 with BUFx6f at every leaf                    241.0  16.6  136.4  1114  395    4.727  1.349     0.227  23.714
c3    q3 without the data paths in view               240.9  18.7  137.0  1520  295    4.820  1.440
c4    c2 with RVT leaves                              260.7  25.5  146.0  1021  517    5.124  1.647
c5    c4 with leads                                   270.2  24.4  153.4  851   544    5.239  1.719
c6    c4 with the history lead only                   257.0  21.5  143.5  1284  542    5.224  1.719
d1    q1 with LVT BUFx6f at every leaf                226.0  23.5  137.9  589   496    5.249  1.772     0.308
d2    q1 with LVT BUFx8 at every leaf                 234.0  29.4  142.3  623   430    5.208  1.836     0.344
d3    q1 with a leaf slew aim of 45 ps                215.3  35.8  129.6  491   401    5.175  1.728     0.309
e1    c2 with the history lead                        252.0  16.9  143.8  996   573    5.569  1.994     0.231
e2    e1 with a spectrum lead of 8 ps                 258.6  24.4  146.5  832   424    4.912  1.464     0.275
g1    q1, then every tree cell put on LVT             248.0  32.6  139.3  775   367    4.701  1.314     0.201  23.520
g2    g1 with clusters of up to 48 sinks              240.4  25.5  136.1  1023  350    4.610  1.242     0.231  23.576
g3    q1, then the leaf buffers put on LVT            217.8  27.3  129.9  686   367    4.785  1.415     0.224  23.447
g4    g3 without the spectrum lead                    225.0  14.8  138.4  607   318    5.102  1.667     0.311  23.734
g5    g3 without the history lead                     218.9  26.3  130.4  744   374    4.852  1.445     0.253  23.703
====  ==============================================  =====  ====  =====  ====  =====  =====  ========  =====  ======

"Leads" are release 1.2's planned arrivals: the history banks 50 ps and the
353 spectrum registers 15 ps ahead, built as skew by the tree builder.

What the attempts showed
------------------------

The tree builder sizes its cells for a slew aim at the registers (37.5 ps at
SS for these libraries), and with LVT cells it needs more and larger ones to
meet it. An LVT tree with release 1.2's leads (q2, q5) came out with more
cells and no less power than an SLVT tree of the same sizes (q1), and 250 ps
or more at global route, over release 1.1's 247.4 ps, which is 223.3 ps at
sign-off. Without leads, the LVT trees (q3, c2, q7) read 4.7 to 4.9 mW, but
kept 1,000 to 1,100 hold buffers, with some 300 at the history banks again.
Neither RVT leaves (c4 to c6), a fixed leaf cell (c2, d1, d2), larger
clusters (q7, g2) nor a looser slew aim (d3) changed the picture by more
than the spread between trees of equal settings, some 0.1 mW.

The two planned leads cost little power in an SLVT tree (q1 against q4) and
take the hold buffers from 866 to 646. Their cost is latency, which an LVT
tree cannot spare. So the tree that was kept is built with SLVT cells and
the leads, as q1, and then its leaf buffers, which carry about 60% of the
cells' internal energy, are put on their LVT twins in place (g3,
``CDE_TREE_VT = SL L leaves`` in flow/post_cts.tcl). The footprints are the
same, so nothing moves, and the timing repair after the tree sees the final
cells. g3 costs 0.23 mW less than q1 and 7 ps of latency. Putting every tree
cell on LVT (g1) saves another 0.08 mW but reads 248 ps at global route,
which would leave the 223.3 ps limit to chance.

What each lead costs
--------------------

g4 and g5 take one lead each out of g3, with everything else the same.
Whole standard-cell power at load, mW, from release 1.2's load dump read
onto each trial's database with placement parasitics (the table above
gives the clock network on global route parasitics, so its figures differ
by a few hundredths):

====================  =====  =====  ======  ==========  ==========
Tree                  Clock  Hold   Total   Hold cells  At SRAMs
====================  =====  =====  ======  ==========  ==========
g3, both leads        4.764  0.241  23.447  686         17
g4, no spectrum lead  5.067  0.200  23.734  607         18
g5, no history lead   4.827  0.398  23.703  744         209
====================  =====  =====  ======  ==========  ==========

The history banks' lead removes some 190 hold buffers at their write pins,
worth 0.16 mW at load, and the tree that builds it came out 0.06 mW
cheaper, not dearer. The spectrum lead no longer saves hold buffers in
this tree: taken out (g4), it left 79 fewer, because the registers behind
the spectrum stay ahead of the mean at FF anyway (3.6 to 14.7 ps in
release 1.3). But the builder balanced that tree with 0.30 mW more
internal energy, which outweighs the 0.04 mW of those buffers, so the lead
was kept on the power figure. One pair of builds cannot tell how much of
the 0.30 mW comes from the lead and how much from the builder's spread
between settings (about 0.1 mW among q3, q7 and c2). A hold buffer takes
0.36 uW at load in release 1.3 (0.244 mW for 686 on the final layout).

The hold buffers cost far less than the tree. A hold buffer of release 1.1
takes 0.27 uW at load, and of release 1.2 0.38 uW, so the 1,225 buffers that
release 1.2's leads and scan order removed were worth 0.28 mW, about a
quarter of what the SLVT tree added.

Not run
-------

The attempts stopped at global route. The estimate of the whole load power
was made for eleven of them. Release 1.3's own figures come from ``make power-split`` on its final
layout (run 031). A power recovery after global route (``repair_timing
-recover_power``) was tried on q3 and q1 and changed no cell; the flow's own
step for it stops on a report over both corners.
