Run 024: planned size at 16, 32 and 64 lanes
============================================

The first estimate put the block at about 50,000 placed cells, and run 001
kept LANES at 32 as the width nearest it. The release layout places 45,081
standard cells from 40,859 synthesized (run 022). The frozen RTL (795eb4e)
was synthesized at 16, 32 and 64 lanes, and the layout at 16 and 64 lanes was taken
through the clock tree, global route, detailed route and the flow's final
report, each in its own folder under ``build/size`` at 4 threads, to see
what the layout adds at each width. The section Planned size of the
specification (Lintonite-CDE plan, Floorplan) takes its figures from here.

Synthesis
---------

=====  ============  ==============  =====  ===========  =================  ===========  ======
lanes  cells with    standard cells  flops  clock gates  area, cells and    estimate at  time
       the 10 SRAMs                                      SRAMs (um2)        941 ps
=====  ============  ==============  =====  ===========  =================  ===========  ======
16     35,661        35,651          7,100  9            9,728.1            met, 0 ps    9 s
32     40,869        40,859          7,774  9            10,406.4           met, 4 ps    11 s
64     49,178        49,168          8,955  9            11,659.2           met, 9 ps    10 s
=====  ============  ==============  =====  ===========  =================  ===========  ======

Synthesis counts the ten SRAMs among its cells, so its 40,869 at 32 lanes
is run 022's 40,859 standard cells. The 32-lane netlist is byte for byte the
one in the release build folder. The standard cells alone take 5,070.1,
5,748.4 and 7,001.2 um2 (the outline's report), against 4,789.1 um2 of SRAMs
at every width. The lanes sit in the correlator and the upper queue, which
grow from 9,707 to 22,578 cells, while the IFFT and the envelope change
little. The estimate column is synthesis's own estimate of the layout.

What the layout adds
--------------------

The cells of each stage's DEF were counted by their names. The flow names
each cell that it adds after the step that added it (port buffering, repair
buffering, rebuilt logic, the tree, hold repair), and the project's hooks
name theirs (``scan_lockup_``, ``scan_out_drive_``, ``macro_clock_``). Tie
cells were counted by master, and a synthesized cell is one that keeps its
netlist name. The scan_en tree is the buffers reached from the scan_en port. At 32
lanes the figures are read from the release build (run 022).

============================================  =======  =======  =======
cells                                         16       32       64
============================================  =======  =======  =======
synthesized standard cells                    35,651   40,859   49,168
tie cells, net                                +27      +26      +27
port buffers                                  +426     +426     +426
scan lockup latch and chain-end drivers       +17      +17      +14
design and setup repair buffers               +1,505   +1,657   +3,173
(the scan_en tree among them)                 (430)    (453)    (541)
logic rebuilt by the setup repair             +383     +438     +568
synthesized cells removed in placement        -61      -100     -349
synthesized cells removed by setup repair     -354     -344     -579
clock tree, with one buffer for each SRAM     +357     +365     +421
hold buffers after the tree                   +1,173   +1,250   +1,208
hold buffers after global route               +272     +487     +294
placed standard cells                         39,396   45,081   54,371
added by the layout                           3,745    4,222    5,203
taps / endcaps (not in the placed count)      905 /    1,052 /  1,322 /
                                              1,964    1,972    2,044
fill                                          62,658   67,839   79,708
============================================  =======  =======  =======

The layout adds 10.5%, 10.3% and 10.6% of the synthesized count. Hold
buffers are the largest share at 32 lanes and repair buffers at 16 and 64.
At 64 lanes the repair buffers of placement nearly double (3,137 against
1,638) and the setup repair after the tree finds 109 failing endpoints
against 34, while the hold buffers stay near 1,500. Run 001 had scaled the placed count before the tree
to about 38,000 at 16 lanes and 52,000 at 64, and placement gives 37,496
and 52,426. Note that after the hold repair 64 lanes (54,371) lies nearer
the first estimate of 50,000 than 32 lanes (45,081). LANES stays at 32,
which the frozen RTL is built at and whose outline meets the die goal.

=========================================  =======  =======  =======
placed standard cells after                16       32       64
=========================================  =======  =======  =======
floorplan (ties split per load)            35,709   40,917   49,226
placement                                  37,496   42,866   52,426
the clock tree and its repair              39,123   44,594   54,077
global route and its hold repair           39,396   45,081   54,371
=========================================  =======  =======  =======

Outline and timing
------------------

The outline script sizes the core from the utilization, so the die follows
the width:

=====  =========================  ===========  ===================  ===================
lanes  core (um)                  utilization  core / die (um2)     flow's final report
                                                                    setup / hold (ps)
=====  =========================  ===========  ===================  ===================
16     129.870 x 169.020, 1.301   45.3%        21,950.6 / 24,267.4  +17.1 / +12.5
32     135.972 x 170.100, 1.251   46.0%        23,128.8 / 25,499.9  +21.1 / +13.3
64     143.802 x 179.820, 1.250   46.0%        25,858.5 / 28,362.2  +11.0 / +11.9
=====  =========================  ===========  ===================  ===================

At 16 lanes the lag-bank column (168.8 um with its gaps and a row above and
below) sets the core height, and the outline script reports it::

  Warning: the lag-bank column sets the core height, utilization falls below the target

The script holds the aspect at 1.3 and then rounds the height up to the
next row, so the core comes out at 1.301 and the floorplan check fails::

  FAIL aspect                       core 129.87 x 169.02 um, height over width 1.301, 1.0 to 1.3

Every other item of the check passed at 16 lanes (its placed half was run
by hand, because the target stops at the failed floorplan half), and the
whole check passed at 64 lanes. The 64-lane die is 2,862 um2 over the
25,500 um2 goal that the 32-lane outline meets. Global route had no
overflow at either width, the router's violation report was empty, and the
flow's final report shows no negative slack.

As a control the same stages were run at 32 lanes in ``build/size/l32`` at 4
threads. Its placed DEF and final DEF are byte for byte those of the
release build, which ran at 8 threads, so the counts at 16 and 64 lanes come
from the same flow as the release.

Commands and times
------------------

::

  make synth FLOW_DIR=build/size/lN LANES=N THREADS=4                 # N = 16, 32, 64
  make floorplan|place|cts|grt|route|final FLOW_DIR=build/size/lN LANES=N THREADS=4
  make check-floorplan FLOW_DIR=build/size/lN LANES=N THREADS=4       # N = 16, 64

==========  ======  ======  ======
make (s)    16      32      64
==========  ======  ======  ======
synth       9       11      10
floorplan   14      15      13
place       35      41      37
cts         77      94      106
grt         55      66      79
route       13      20      18
final       11      16      16
==========  ======  ======  ======

What was not checked
--------------------

The 16- and 64-lane layouts were not signed off. Their timing is only the
flow's own final report, and no equivalence check, simulation, DRC deck, IR
analysis or own check other than the floorplan check ran on them. No GDS was
made for them. They use the 32-lane settings for macros, pins, the power
grid and the tree unchanged, and whether another width wants different ones
was not looked at. The 16-lane aspect failure is in the outline script and
was not changed. The counting script was a
scratch script outside the repository.
