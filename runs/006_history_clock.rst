Run 006: history banks clocked one stage early
==============================================

The RTL moved to commit 9b840ab for this run (a reset synchronizer for every
gated unit), so the netlist was synthesized again. The flow is that of run
005, and the history banks take the net that feeds their nearest leaf buffer
instead of the leaf itself (``CDE_EARLY_MACROS = fakeram7_64x256``). Judged
at global route.

=====================================  ===============  ===============
figure                                 run 005          run 006
=====================================  ===============  ===============
overflow, first global route           0                0
overflow after repair                  1 edge           1 edge
WNS / hold after global route (ps)     +18.4 / +10.0    +26.5 / +10.0
hold buffers (tree stage, global rt.)  3,663 / 683      3,085 / 1,116
=====================================  ===============  ===============

The overflow stayed, one track on one edge at the outer border of the
history escape (x 84.9 to 85.5, y 74.1), and the early clock did not remove
it. The log of the clock stage showed a second fault::

  u_lag_accum.g_bank[2].u_bank.u_macro clock on clknet_leaf_4__1878_, driver 44.6 um away
  u_lag_accum.g_bank[3].u_bank.u_macro clock on clknet_leaf_4__1878_, driver 86.7 um away

The lag accumulator's flops sit near the two lower lag banks, so the tree
has no leaf near the upper two, and their clock came over up to 87 um of
leaf wire. On placement estimates, lag bank 3 then missed setup on its
write inputs and on its read path into the peak search::

  u_lag_accum.g_bank[3].u_bank.u_macro   write setup -39.8 ps, hold -11.6 ps
  u_peak.in_value[30]$_DFFE_PP_/D   slack -39.85 (VIOLATED)

Repair mended both with buffers and sizing. Which of the repairs put the
last track at the history edge was not isolated: run 007 changes only the
clocks of the far SRAMs.

Change for run 007: an SRAM whose nearest leaf driver is over 20 um away
(``CDE_MACRO_CLOCK_REACH``) gets an LVT buffer of its own beside its clock
pin, fed from the net that feeds that leaf, so it sits at the leaves' level
of the tree.
