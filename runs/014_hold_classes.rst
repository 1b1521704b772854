Run 014: hold buffers of run 011 by path class
==============================================

The layout of run 011 carries 3,280 hold buffers (2,434 from the repair
after the clock tree, 846 after global route): 49,756 final cells against
45,890 placed. To see what they are for, ``make hold-classes`` follows each
chain of ``hold*`` buffers to its first sink and back to its driver, and
reads the worst hold path through that sink at FF in each mode, with the
sign-off's FF parasitics of run 013 and the constraints of the mode, after
the tree (scripts/hold_classes.tcl). The mode with the smaller slack is the
one that asked for the buffer (scripts/hold_classes.py).

::

  HOLD_CLASS scan_q_to_si               1445
  HOLD_CLASS input_port_func             747
  HOLD_CLASS cfg_clk_to_clk_shift        344
  HOLD_CLASS sram_input                  332
  HOLD_CLASS same_clock_func             313
  HOLD_CLASS output_port_shift            69
  HOLD_CLASS input_port_shift             30
  HOLD_CLASS total                      3280
  HOLD_SRAM  fakeram7_256x32              36
  HOLD_SRAM  fakeram7_64x256             271
  HOLD_SRAM  fakeram_32x46                25

Causes
------

Scan shift, Q to SI (1,445). The stitch orders each chain by location after
global placement, before the tree exists. Of 7,711 links, 3,822 join flops
on different leaf nets, 1,106 of those got buffers (1,443 in all), and none
of the 3,889 links within one leaf did. A link between two leaves sees
their skew and the derated part of the clock path that they do not share,
and a direct QN to SI wire of 2 to 4 um has nothing to set against it.
Cause and fix: the chain order (run 015).

Input ports in func (747). The spectrum inputs have a minimum input delay
of 0 at the mean clock arrival (the port budget of the specification). The
capture unit's gate hangs one tree buffer deeper than most, so its flops
are clocked 19 ps (FF) to 34 ps (SS) after the mean. With the 8 ps
uncertainty and 7 ps of hold time, a port path of one input buffer is
short by about 13 ps at FF, and the repair, with its 10 ps margin and the
estimated parasitics of the tree stage, put two to five buffers on each
bit. Cause: the capture tree's latency against the mean. Not changed in
this work (see run 017 for the tree).

clk against cfg_clk in shift (344). The shift constraints run both clocks
from the tester in phase and timed the D paths between them for hold. Those
are the register port's crossings (cfg_clk ``hold_addr``/``hold_wdata`` to
clk ``acc_*``), where the clk tree's 223 ps against cfg_clk's 85 ps asked
for up to eight buffers a bit. In shift no D pin captures, and func treats
these paths as asynchronous. Cause and fix: the shift constraints (run 016).

SRAM inputs (332, 271 of them at the history banks). The SRAM views ask
for 50 ps of hold at every corner. The history banks are already clocked
from the first net below their gate's root buffer (CDE_EARLY_STAGES = 2
reaches it; 3 gave the same tree in a trial), so their clock cannot come
earlier inside the gated tree. Not changed.

Same clock in func (313). Short flop-to-flop paths between leaves. These
follow the tree's skew and its depth. Not changed.

Ports in shift (99). scan_out and the inputs in shift, against the mean
arrival of clk. Not changed.

The hold margin setting (HOLD_SLACK_MARGIN = 10 ps) was left as it is. The
final hold at FF was +7.8 ps in the flow and +8.2 ps at sign-off after a
repair to +10 ps, so a smaller margin would fall below the 8 ps that the
layout must keep.
