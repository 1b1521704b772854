Run 005: buffers only in front of the slice buffers
===================================================

Run 004 with a soft blockage 2 um deep along the slice buffers' pin edge
(``CDE_SLICE_ESCAPE``), so that the placer keeps logic off the first rows
in front of their pins and only repair buffers go there. Judged at global
route.

=====================================  ===============  ===============
figure                                 run 004          run 005
=====================================  ===============  ===============
overflow, first global route           6 edges          0
overflow after repair                  1 edge           1 edge
where                                  slice pin edge   history pin edge
WNS / hold after global route (ps)     +17.7 / +10.0    +18.4 / +10.0
hold buffers (tree stage, global rt.)  3,444 / 685      3,663 / 683
=====================================  ===============  ===============

The first global route had no overflow at all. Repair then added 683 hold
buffers, and one edge at the history pin edge came out full::

  Vertical congestion  capacity:27 usage:27  (83.22, 78.66) - (83.79, 79.23)
    srcs: net:net4918 net:net4926 ... net:u_history._0294_ ...

Most of the nets there are hold buffers (net49xx to net52xx) on the history
banks' write inputs, which stand in the 3 um escape in front of the pin
edge. The write side needs 50 ps of hold at every corner, so each input
that a leaf-clocked bank takes from a nearby flop gets a chain of buffers.
The same write inputs had over 500 ps of setup slack in this run.

Change for run 006: the history banks take their clock one stage of the
tree earlier than the flops around them (``CDE_EARLY_MACROS``), which moves
that spare setup slack over to hold.
