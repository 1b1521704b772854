Run 001: first synthesis and the choice of LANES
================================================

The full RTL was synthesized at the slow corner (SS, LVT/RVT/SLVT, flops
restricted to DFFHQNx* so that each has a scan twin) at all three LANES
values, at commit a3fa6e4 (``make synth LANES=N``). Synthesis takes about
11 seconds.

======  ==============  =========  =========================  =================
LANES   cells           registers  area (cells + macros) um2  estimate at 941 ps
======  ==============  =========  =========================  =================
16      36,231          7,091      9,742.0                    met, 7 ps
32      41,066          7,765      10,401.9                   met, 1 ps
64      49,635          8,946      11,657.1                   met, 2 ps
======  ==============  =========  =========================  =================

Cells by unit at LANES 32 (``cells_by_unit.txt`` beside the netlist):

==================  ======  =========
unit                cells   area um2
==================  ======  =========
u_ifft              14,440   2,030.9
u_correlator        10,738   1,481.5
u_envelope           4,508     630.0
u_upper_queue        3,983     550.0
u_sweep_ctrl         2,302     330.2
top level            1,316     105.2
u_capture              999     437.9
u_history              955   3,173.9
u_peak                 608      95.4
u_regs                 511      75.7
u_lag_accum            421   1,442.9
u_cfg_port             281      46.9
reset synchronizers      4       1.6
==================  ======  =========

The area of u_history, u_lag_accum and u_capture is mostly their SRAMs.

The placement of run 002 counted 43,128 placed cells at LANES 32 (without
taps, endcaps, fill or macros), before the clock tree and hold repair, which
add a few thousand more. Scaling the synthesis counts by the same factor
gives about 38,000 placed at 16 lanes and 52,000 at 64 before the tree. With
the tree and repair, 32 lanes is the value that comes nearest the planned
50,000 placed cells, so LANES stays at 32.

The IFFT is larger than the first estimate of 12,000 cells because its
delay lines alone hold 1,548 bits, and the upper queue (four 256-bit
entries) is twice its estimate. The correlator is below its estimate.
