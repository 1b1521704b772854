Run 008: coarse clock gates at the root of the tree
===================================================

In run 007 the nine coarse gates (``g_gate[*].u_gate.u_icg``) stood where
global placement had put them, beside their units, from x 11 to 115 um. The
tree then carried clk, ungated, all the way to each unit. The clock plan
puts the gates near the root, so that only the trunk up to them toggles
while the units are gated off.

The clock tree hook now moves the gates into a 3 x 3 cluster on the clock
pin's line just below the history banks (the middle of the core lies under
them), 2.16 um apart, and legalizes them. Run in a scratch flow folder
while the sign-off of run 007 read ``build/flow``, same RTL (9b840ab).

A first try left the gates free: the tree builder put them back beside
their units (the same places to within a micron as in run 007), and the
clock arrival at their CLK pins did not change. With the gates locked
before the tree is built, they stayed in the cluster:

=====================================  ===============  ===============
figure                                 run 007          run 008
=====================================  ===============  ===============
gates' place                           beside units     cluster at root
clk tree latency, skew (builder)       235-243, 7.7 ps  218-226, 8.4 ps
WNS / hold after tree repair (ps)      +23.4 / +10.0    +18.2 / +10.0
overflow after global route repair     0                1 edge
WNS / hold after global route (ps)     +22.3 / +10.0    +14.7 / +10.0
=====================================  ===============  ===============

In the routed variant of the first try, the worst setup path ran from
``u_correlator.product[0][6][11]`` to ``group_sum[0][0][18]`` (five full
adders and a compare in the product tree, 863 ps of data at SS): it is
the correlator's own logic, not a gate's enable.

The overflowed edge (capacity 27, usage 28) is the history pin edge
again, at (83.22, 74.10) - (83.79, 74.67). It was not pursued in this run
because the sign-off of run 007 then failed the clock slew limit (record
of run 009), and the cure for that changes the SRAM clocks at that edge.
