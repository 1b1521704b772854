Run 009: a clock buffer for every SRAM
======================================

The sign-off of run 007 failed the clock slew limit (60 ps at TT) on the 50
flops of two capture leaves that also carried slice-buffer clock pins. Each
SRAM now gets a BUFx6f LVT of its own, 2 um beside its clock pin, fed from
the net that feeds its nearest leaf buffer, so the SRAM is clocked at the
leaves' level and no leaf carries an SRAM pin. The gates stay locked at the
root as in run 008. The RTL was commit a29cc19 with a change to the register
port's answer logic that stood uncommitted in the working tree, synthesized
again. Runs 010 and 011 use the same netlist, byte for byte.

=====================================  ===============  ===============
figure                                 run 007          run 009
=====================================  ===============  ===============
flop clock pins over 55 ps at TT       52               0
overflow after global route repair     0                1 edge
WNS / hold after global route (ps)     +22.3 / +10.0    +11.7 / +10.1
router violations                      0                0
final report, extracted (func)         +24.3 / +8.2     +15.6 / +3.1
=====================================  ===============  ===============

The slew count comes from the project's own reading of the routed design at TT with
the flow's extraction, every register clock pin over 55 ps.

The overflowed edge lies over the even history bank, 0.5 um inside its pin
edge, where only M6 runs across::

  Horizontal congestion  capacity:6 usage:7  (80.94, 63.84) - (81.51, 64.41)
    srcs: net:net3260 net:net3282 net:net3478 ... net:net3834

All seven nets are hold buffers on write data (``hold3556`` drives
``wd_in[87]`` of both banks, from x 83.5, y 112.3): the two banks take the
same write data, so a buffer placed beside the odd bank reaches the even
bank's pin over 47 um and turns in over the macro.

Change for run 010: the history banks take their buffer's input straight
from their clock gate, ahead of the flops, so that their write inputs need
fewer hold buffers.
