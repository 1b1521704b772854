Run 040: the 64-lane derivative before its layout
=================================================

Release 2.0 is rtl/ built at LANES = 64 through the copy that
scripts/l64.mk writes under build/l64 (the top's default is the only
change). This record holds what was known before the layout was judged: the
first synthesis at 64 lanes, the outline that 46% gives, the path classes
of the first placement, the power that is expected at full load, the fine
gates' load shares at 64 lanes and a first estimate of the drop. The
layout trials follow in run 041.

Synthesis
---------

``make synth RELEASE=2.0`` (flow/synth_r20, 941 ps, 8 threads, 9 s), the
first synthesis of release 2.0, gives 49,959 cells with 8,955 registers and
11,753.3 um2, and its own estimate of
the layout misses the clock by 19 ps at the sts_done output budget, as
release 1.5's does. By unit, against release 1.5 at 32 lanes (flow/synth_r15)
and run 024, which synthesized release 1.0's RTL at 64 lanes:

================  ===========  ===========  ==========  ==========
Unit              Cells, 1.5   Cells, 2.0   Flops, 1.5  Flops, 2.0
================  ===========  ===========  ==========  ==========
u_capture         1,008        1,029        406         406
u_ifft            14,156       14,462       2,538       2,538
u_envelope        4,516        4,701        953         953
u_history         978          973          299         299
u_upper_queue     4,020        5,513        1,028       1,540
u_correlator      10,678       17,665       1,433       2,050
u_lag_accum       431          475          126         147
u_peak            597          868          184         216
u_sweep_ctrl      2,168        2,205        571         570
u_regs            472          474          104         104
u_cfg_port        291          291          108         108
top and syncs     1,262        1,303        24          24
total             40,577       49,959       7,774       8,955
run 024 (64)                   49,178                   8,955
================  ===========  ===========  ==========  ==========

Cells include the ten SRAMs. The sign-off counts the same netlists
without them, 40,567 and 49,949 cells (synth_cells in runs 038 and 042;
the released netlist has this first synthesis's count, registers and
area). The 1.5 total was first written here as 40,497, the sign-off's
count without buffers and ties, and is corrected to the sum of its units.
The lanes sit in the correlator (twice the
products and two trees), the upper queue (six entries of 256 flops against
four) and the peak unit (two values a cycle). The front end does not depend
on LANES, and its small differences are synthesis's. The flop count equals
run 024's, and the 781 cells over it are release 1.5's fine gates and their
enable logic. There are 80 fine gates (release 1.5's 78 and the two of the
extra queue entries) and the nine coarse gates.

Outline
-------

``flow/outline.tcl`` sizes the core from the netlist at 46% with aspect
1.25: standard cells 7,095.3 um2, SRAMs 4,789.1 um2 and 3,340 taps
(97.4 um2) on a core of 144.396 x 180.630 um (aspect 1.251), 46.0% by
``make check-floorplan``. With release 1.5's margin of 3.78 um the die
would be 151.956 x 188.190 um, 28,596.6 um2, over the goal of 28,500 um2.
The core ring needs 3.15 um (offset, two rails of 0.96 um and the 0.5 um
between them), so one row less of margin is kept (3.51 um) and the
ring is moved 0.27 um closer to the rows (offset 0.73 um), which leaves the ring
its 0.36 um to the die edge. The die is then 151.416 x 187.650 um,
28,413.2 um2, 0.3% under the goal and 0.2% over run 024's 28,362.2 um2.

Path classes at placement
-------------------------

``scripts/setup_classes.tcl`` on the first placement (flow variant r20,
SS, ideal clocks, placement parasitics, slack bound 300 ps), grouped by
``scripts/setup_classes.py``, with the same classes of release 1.5's own
placement at 941 ps (flow variant r15) read the same way. This is before
any repair:

=============================================================  ======  =====  ======  =====  ===========
Class (launch, capture)                                        Slack   Fail-  Data    Cells  Release 1.5
                                                               (ps)    ing    (ps)           data (ps)
=============================================================  ======  =====  ======  =====  ===========
u_ifft stage 1 sdf_half_difference, k2                         -31.9   6      836.2   24     791.8
u_upper_queue entry, u_correlator product                      -31.3   17     812.7   16     775.1
u_correlator product, group_sum                                -29.7   6      823.7   19     804.1
u_correlator aligned, product                                  -27.4   15     808.6   19     768.2
u_ifft stage 0 sdf_half_difference, k2                         -24.8   3      823.6   22     796.6
u_sweep_ctrl scale, dispersion_product                         -24.2   2      823.3   18     \-
u_ifft stage 4 out_data, u_envelope power_x                    -14.5   2      823.3   21     760.6
u_ifft stage 1 sdf_half_sum, k3                                -9.7    3      822.5   22     803.2
u_ifft stage 1 sdf_sum, k1                                     -9.5    2      829.4   24     737.3
u_ifft stage 0 sdf_half_sum, k3                                -7.0    1      801.7   20     796.9
u_ifft stage 2 sdf_data, product (twiddle multiply)            -3.9    2      810.6   22     804.9
u_peak peak_lag, u_sweep_ctrl dispersion_product               -1.8    1      804.3   19     801.7
=============================================================  ======  =====  ======  =====  ===========

A dash marks a class that was not under 300 ps of slack at release 1.5.
The SRAM paths:

=============================================================  ======  =====  ======  =====  ===========
Class (launch, capture)                                        Slack   Fail-  Data    Cells  Release 1.5
                                                               (ps)    ing    (ps)           data (ps)
=============================================================  ======  =====  ======  =====  ===========
lag bank 3 read data, its write data (read, add, write)        +43.2   0      580.0   17     544.4
lag bank 2 read data, its write data                           +93.0   0      530.2   17     536.8
lag bank 1 read data, its write data                           +91.5   0      531.7   15     498.5
lag bank 0 read data, its write data                           +116.9  0      506.3   16     506.9
lag bank 3 read data, u_peak in_value                          +59.2   0      584.6   18     583.7
u_history window_load, u_correlator half_even                  +296.4  0      459.6   6      \-
even history bank read data, u_correlator half_even            +600.3  0      48.6    1      49.1
odd history bank read data, u_correlator half_odd              +594.7  0      54.3    1      48.4
=============================================================  ======  =====  ======  =====  ===========

The SRAMs have typical views only, so their figures are estimates. At 64
lanes every lag bank is read and written in every cycle (two lags a cycle),
and each bank's read, add and write-back is still one cycle with 43 ps or
more to spare before repair. The history read data reach the window in one
cell. The new classes are the 64 products: the queue entry and the aligned
samples into the products, and the product sums, 30 ps short before
repair with 810 to 824 ps of data, as deep as the IFFT's worst. The
repairs of placement and of the tree have reached such classes in every
release, so the layout is started without an RTL change and with release
1.5's settings, and it is judged at global route (run 041).

Power at full load, predicted
-----------------------------

From release 1.5's ``make power-split`` of its final layout (r15eco, load
window, TT), unit by unit for the registers and their gated clocks, and by
class for the rest. Each lane-dependent unit gets a scale with its reason,
and every other unit keeps release 1.5's figure:

================  =========  =====  =====  ======================================  =========  =====
Unit              Registers  Clock  Scale  Reason                                  Registers  Clock
                  1.5        1.5                                                   2.0        2.0
================  =========  =====  =====  ======================================  =========  =====
u_capture         1.137      0.408  1      front end, no LANES                     1.137      0.408
u_ifft            4.098      1.103  1      front end, no LANES                     4.098      1.103
u_envelope        0.208      0.077  1      front end, no LANES                     0.208      0.077
u_history         0.050      0.080  1      one word a block at every width         0.050      0.080
u_upper_queue     0.052      0.036  2      one envelope every 4 blocks, not 8      0.104      0.072
u_correlator      1.905      0.505  1.431  flops 2,050 / 1,433, each clocked on    2.726      0.723
                                           every edge under load as before
u_lag_accum       0.146      0.120  2      every bank in every cycle, not every    0.292      0.240
                                           other
u_peak            0.004      0.008  2      two values a cycle                      0.008      0.016
u_sweep_ctrl      0.164      0.056  1      same counters                           0.164      0.056
u_regs            0.140      0.007  1      no LANES                                0.140      0.007
u_cfg_port        0.074      0.026  1      no LANES                                0.074      0.026
other registers   0.028      \-     1                                              0.028      \-
clock network     \-         0.736  1.114  trunk over the die, 28,413 / 25,500     \-         0.820
                                           um2
sum               8.005      3.162                                                 9.029      3.628
================  =========  =====  =====  ======================================  =========  =====

The other classes: hold buffers stay at 0.192 mW (run 024 found about as
many at 64 lanes as at 32). The other logic (5.527 mW) is not split by unit
in the report, so each unit is given a share of it in proportion to its
register power, since the logic between pipeline registers switches with
them. The correlator's share (1.315 mW) grows with its cells (17,665 /
10,678, +0.860 mW), the lag accumulator's (0.101 mW) doubles (+0.101 mW),
and the peak unit, whose compare runs on every value while its registers
hold, gets its 271 new cells at the block's mean of 0.158 uW a cell
(+0.043 mW). The upper queue's read multiplexer selects a new entry once a
sweep, so its new cells add nothing. The other logic is then 6.531 mW.

=============  ===========  ===========
Class          Release 1.5  Release 2.0
                            predicted
=============  ===========  ===========
clock network  3.161        3.628
registers      8.005        9.029
hold buffers   0.192        0.192
other logic    5.527        6.531
total          16.886       19.380
=============  ===========  ===========

The derivative is held to 19.380 mW within 10% (17.442 to 21.318 mW) in
``make power-split`` of its final layout.

Fine gates at 64 lanes
----------------------

The group activity monitors and ``make gate-share`` now take the upper
queue's LANES / 16 + 2 entries and the lane-dependent groups from the lane
count, and measure each gate at its gated clock output. The 64-lane tables
are runs/040_groups_holding.txt and runs/040_groups_pipeline.txt, and
runs/040_gate_share.txt gives every gate of the three releases. In the
64-lane load window (7,437 to 14,663 ns, 7,679 edges) the correlator and
lag accumulator groups load far more often: the lag bank address groups on
96.6% of the edges and the history quarters on 6.25%. All 80 gates pass
``make gate-share``, the worst 6.3 points over their groups' load (upper
queue entries 0 to 4).

Drop, first estimate
--------------------

Release 1.6's routed layout drops 2.06% (VDD) and 2.20% (VSS) in ``make
ir-drop`` with 35.3 mW (its SRAMs at 14.7 mW). The derivative draws 22.2 mW
in its SRAMs and about 19.4 mW in its cells, 41.6 mW together. With the
same grid the drop would scale to about 2.4% and 2.6%, at or over the
block's 2.5% share, and the lag banks, which double their current, stand
where release 1.6's VDD worst point was. Release 1.5's strap pitch (10.8
um) is therefore not enough, and the first layout is its test. Between the
stacks the rails carry most of the cells' drop, which falls about with the
square of the pitch, so a pitch near 9.7 um would take 20% off it.

What was not done
-----------------

The power prediction splits the other logic by a proxy, since the report
gives no logic by unit. The SRAM currents are the specification's, not
measured. The outline, the path classes and the drop estimate come from
the first placement and release 1.6's drop; the layout's own figures are in
run 041.
