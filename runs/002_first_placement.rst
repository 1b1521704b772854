Run 002: first placement on the designed floorplan
==================================================

The LANES 32 netlist of run 001 went through the floorplan, the scan swap,
global placement, the 16-chain stitch and detailed placement (``make
place``, 4 threads, about one minute), at commit 5dc22c9 with the RTL as of
commit a3fa6e4.

Floorplan
---------

The outline comes from 45.9% starting utilization: 5,743.9 um2 of cells,
4,789.1 um2 of macros and the taps over a core of 135.972 x 170.100 um
(aspect 1.251), in a die of 143.532 x 177.660 um. The lag banks stand
abutted along the east edge (x 127.61 to 135.97 in the core), the history
banks abutted at x 45.0 to 78.25 with their pins facing east, and the slice
buffers flush with the west edge. The floorplan check passed 13 of 13 items
on the floorplan and 15 of 15 on the placed design, and failed, as it must,
on a copy of the placed design with one lag bank turned to face east.

Results
-------

==========================  ==================
figure                      value
==========================  ==================
placed cells                43,128
taps and endcaps            3,025
SLVT cells                  2,088 (4.8%)
flops swapped to SDFH       7,761
scan chains                 16, of 485 or 486
WNS / TNS (SS, ideal clock) -20.8 ps / -20.8 ps
unconstrained endpoints     0
equivalence with the RTL    equivalent, 28 s
--early sign-off            5 of 5 passed
==========================  ==================

The only failing endpoint is inside the IFFT: from
``u_ifft.g_stage[1].u_stage.g_general.sdf_data[18]`` to ``k2[21]``. The
start flop drives 14 loads with a 207 ps slew and feeds a long carry chain
of the stage-1 twiddle product. The miss is 2.2% of the period, inside the
target of about 5% at placement, so the RTL is left as it is for now. The
crossings between clk and cfg_clk, the register port and the resets meet
with 250 to 1500 ps to spare.

Not checked at this stage: clock tree, hold, routing, the fast corner and
shift mode.
