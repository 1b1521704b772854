Run 039: the 1.25 GHz speed grade (release 1.6)
===============================================

Release 1.6 is release 1.5's design closed at 800 ps at SS, 0.63 V, 100 C
with 5% OCV and the same 28 ps setup and 8 ps hold uncertainty. This record
starts with the paths of release 1.5's RTL at 800 ps, which decide what the
RTL must change, and goes on to the layout and its sign-off.

Paths of release 1.5's RTL at 800 ps
------------------------------------

Release 1.5's RTL was synthesized for 800 ps (build/flow/synth_r16) and
placed on release 1.5's floorplan with the same scripts (flow variant r16:
scan flops swapped and stitched, the coarse and fine clock gates of the
RTL, the constraints with 5% OCV and the uncertainties). At the worst setup
paths of release 1.5's routed layout the data take about 850 ps, and at
800 ps a path keeps its +10 ps with about 730 ps of data, so we expected to
shorten every class above that in the RTL.

``scripts/setup_classes.tcl`` reports the worst path to every endpoint
under 300 ps of slack at SS on the placed database, and the worst path from
each SRAM's read data and into each SRAM's inputs whatever its slack.
``scripts/setup_classes.py`` groups them by class (launch unit and register
group to capture unit and register group). Clocks are ideal before the
tree, and the parasitics are the placement estimate. The data delay runs
from the launch register's clock pin to the capture pin, and the cells are
those on the path. Commands::

    CDE_DB=build/flow/results/asap7/cde/r16/3_place.odb \
    CDE_SDC=build/flow/results/asap7/cde/r16/3_place.sdc CDE_IDEAL=1 \
    CDE_SLACK_MAX=300 CDE_OUT=place.txt CDE_WORK=. \
      <router> -exit -no_init -threads 4 scripts/setup_classes.tcl
    python3 scripts/setup_classes.py place.txt

The worst classes of the placed design at 800 ps, and the same classes of
release 1.5's own placement at 941 ps (flow variant r15, read the same way):

==========================================================  =======  =====  =======  =====  ============  ==========
Class (launch, capture)                                     Slack    Fail-  Data     Cells  Release 1.5   RTL change
                                                            (ps)     ing    (ps)            at 941 ps,
                                                                                            data (ps)
==========================================================  =======  =====  =======  =====  ============  ==========
u_ifft stage 2 sdf_data, product (twiddle multiply)         +9.8     0      649.7    20     804.9         none
u_ifft stage 1 sdf_cos, k1                                  +12.8    0      658.8    20     788.3         none
u_ifft stage 1 sdf_data, k3                                 +12.9    0      614.7    16     773.1         none
u_correlator product, group_sum                             +15.6    0      661.1    20     804.1         none
u_ifft stage 1 sdf_half_sum, k3                             +15.9    0      649.7    20     803.2         none
u_ifft stage 0 sdf_half_sum, k3                             +17.0    0      658.6    17     796.9         none
u_peak peak_lag, u_sweep_ctrl dispersion_product            +17.4    0      657.5    20     801.7         none
u_ifft stage 0 sdf_half_difference, k2                      +18.2    0      661.3    21     796.6         none
u_ifft stage 1 sdf_half_difference, k2                      +18.5    0      659.3    18     \-            none
u_ifft stage 0 sdf_cos, k1                                  +21.9    0      645.5    20     \-            none
u_envelope e, mean                                          +22.6    0      655.4    21     \-            none
u_ifft stage 4 out_data, u_envelope power_x                 +23.2    0      614.7    17     \-            none
u_ifft stage 0 sdf_data, k3                                 +23.5    0      608.8    18     \-            none
u_correlator aligned, product                               +33.8    0      634.7    18     \-            none
u_ifft stage 0 k1, out_data                                 +35.1    0      634.3    22     788.6         none
==========================================================  =======  =====  =======  =====  ============  ==========

A dash marks a class that was not among release 1.5's twelve worst. The
SRAM paths, which the table must show whether they pass or not:

==========================================================  =======  =====  =======  =====  ==========
Class (launch, capture)                                     Slack    Fail-  Data     Cells  RTL change
                                                            (ps)     ing    (ps)
==========================================================  =======  =====  =======  =====  ==========
lag bank 3 read data, its write data (read, add, write)     +25.9    0      456.3    15     none
lag bank 2 read data, its write data                        +62.1    0      420.1    14     none
lag bank 0 read data, its write data                        +73.0    0      409.2    11     none
lag bank 1 read data, its write data                        +83.7    0      398.5    8      none
lag bank 0 read data, u_peak in_value                       +26.0    0      476.7    14     none
even history bank read data, u_correlator half_even         +456.0   0      51.9     1      none
odd history bank read data, u_correlator half_odd           +457.9   0      50.3     1      none
u_history window_load, u_correlator half_odd                +264.9   0      417.3    6      none
==========================================================  =======  =====  =======  =====  ==========

The SRAMs have typical views only, so their figures are estimates. The
history read data reach the window registers in one cell, so the funnel's
depth lies after the window (u_correlator aligned to product above).

No endpoint fails at placement, and no class carries more than 661 ps of
data, well under the 730 ps that a path can have at 800 ps. The 850 ps of
release 1.5's layout is not the depth of its logic. At 941 ps synthesis
and the repairs had no reason to go faster: the same classes at release
1.5's placement carry 773 to 807 ps in 17 to 30 cells. Synthesized for
800 ps, the netlist has 42,965 cells (40,577 at 941 ps) and 10,600 um2 of
cell area (10,414), and both give the same estimate of the layout (18 ps
short of the clock before repair). After the tree the worst class is again
the stage 2 twiddle multiply, at +23.9 ps with 638 ps of data at the flow's
placement estimate and propagated clocks, and no class is under +24 ps.

So no class needs a shorter path, and we plan no RTL change for the speed
grade. Release 1.6 keeps release 1.5's RTL, which keeps every cycle count of
the interface and the testbench's checks by construction, and every
register equal to release 1.5's (``make rtl-equivalence`` proves release
1.6's netlist equal to release 1.5's register by register, run 039). The
layout of this netlist is taken to the end below, and the sign-off decides
whether it holds.
