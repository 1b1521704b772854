Run 015: scan chains ordered by clock leaf
==========================================

Run 014 found 1,445 of the 3,280 hold buffers on scan links between flops
of different leaf nets, and none on links within one leaf. The stitch can't
know the leaves, since it runs after global placement and before the tree.
So the clock tree hook now reorders each chain once the tree is built and
before timing repair (flow/scan_reorder.tcl, CDE_SCAN_LEAF_ORDER = 1). Each
chain keeps its flops, its length, its lockup latch, its first and last
flop and the scan-out driver. Its flops are grouped by leaf net, the leaves
are taken in the order in which the old chain reached them on average (so
the chain still runs west to east through its band), and within a leaf the
old order stays. The scan output net of each flop, with whatever buffer or
inverter the placement repair had put on it, moves with the flop, so the
chain's polarity is unchanged.

Run in a scratch flow folder from the placement of run 011 (same netlist),
to global route, with nothing else changed::

  Scan links between leaf nets: 3832 before the reorder, 504 after; 0 unloaded buffers removed

==========================================  ==============  ==============
figure                                      run 011         run 015
==========================================  ==============  ==============
hold endpoints before the tree's repair     1,466           714
hold buffers after the tree                 2,434           1,517
hold buffers after global route             846             609
hold buffers in all                         3,280           2,126
WNS / hold after the tree's repair (ps)     +18.7 / +9.9    +20.6 / +9.9
WNS / hold after global route (ps)          +14.8 / +10.0   +8.9 / +10.2
overflowed edges after global route         0               0
==========================================  ==============  ==============

The reorder removed 1,154 buffers. Setup after global route came out 6 ps
lower; the repair's last endpoint was an IFFT stage output register
(``u_ifft.g_stage[1].u_stage.out_data[35]``), a functional path that the
reorder does not change. Why the repair ended lower there was not traced. The layout was not routed further: run 016 adds the shift constraint
change on top and is taken to the end.

Not checked here: the scan shift simulation of the reordered chains (it ran
on the layout of run 016, which has the same reorder).
