Run 010: history banks clocked from their gate
==============================================

Run 009 with the history banks' clock buffers fed straight from their clock
gate's output, to clock them ahead of the flops around them and so spare
hold buffers on their shared write data. Built in ``build/flow``.

=====================================  ===============  ===============
figure                                 run 009          run 010
=====================================  ===============  ===============
overflow after global route repair     1 edge           0
router violations                      0                0
final report, extracted (func)         +15.6 / +3.1     +18.7 / +8.6 ps
history bank clock arrival (SS)        at leaf level    318 to 320 ps
flop clock arrival (SS)                not read         232 to 375 ps
=====================================  ===============  ===============

The overflow went away, but the clock did the opposite of what was meant.
The gates stand at the root, below the history banks, so the gate's
output net now also ran some 50 um to the two SRAM buffers beside the pin
edge. An ICGx1 drives that net, and its slow edge delayed the SRAMs and the
whole history unit's tree behind it: the history unit's flops reached
375 ps, and the flops' clock arrivals spread over 142 ps, against 40 ps
in run 011.

The whole sign-off was started on this layout and stopped after six minutes
(structure had failed as in run 007, with nothing new), to be run on run
011 instead.

Change for run 011: the history banks' buffers are fed two stages above
their nearest leaf's driver, never from the gate's own output
(``CDE_EARLY_STAGES = 2``).

.. image:: 010_layout.png
