Run 004: ring width, gaps between SRAMs, spectrum pins
=====================================  ===============  ===============
figure                                 run 003          run 004
=====================================  ===============  ===============
router violations                      14               0
overflow, first global route           6 edges          6 edges
overflow after repair                  3 edges          1 edge
WNS / hold after global route (ps)     +13.3 / +10.0    +17.7 / +10.0
hold buffers (tree stage, global rt.)  2,984 / 750      3,444 / 685
=====================================  ===============  ===============

The router closed with no violation. The horizontal overflow over the slice
column is gone, but the column's pin edge now shows vertical overflow, and
it is the edge that remains after repair::

  Vertical congestion  capacity:22 usage:23  (9.69, 86.07) - (10.26, 86.64)
    srcs: net:_1864_ net:net3921 net:net3932 ... net:u_capture._0529_ ...

The nets there are capture's connections to the slice buffers' pins and
hold buffers (net39xx): cells are packed against the pin edge, and their
pin access and the turns of the pin nets share the same vertical tracks.
The first route also overflowed by one track on three edges at the history
pin edge (x 82.1 to 83.8, y 73), which repair cleared.

Change for run 005: a soft blockage 2 um deep in front of the slice
buffers' pin edge, where only buffers are placed, as in front of the
history banks (``CDE_SLICE_ESCAPE``).
