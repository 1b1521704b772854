Lintonite-CDE releases
======================

Each release is a routed layout of the frozen RTL at LANES 32 with its
hand-off views. ``make`` builds release 1.1, and ``make RELEASE=1.0`` (with
``views``, ``signoff`` or ``checks`` after it) stops at release 1.0's layout
and takes the views, the sign-off and the checks from there.

Release 1.1
-----------

Release 1.1 is release 1.0's routed layout after a metal-only supply ECO
(run 025), and is commit 50e48c2, signed off by run 026 (SIGNOFF PASS with
signoff/cde_eco.toml, every own check passed). Every M4 supply stripe of the ten SRAMs now has a via stack of
its own, where release 1.0 left bands of two or three stripes without one
under the macro grid's M8 straps (a slice buffer had stacks on 8 of its 14
VDD stripes). Its sign-off is signoff/cde_eco.toml, whose frozen check
compares the layout with release 1.0's.

Changed from release 1.0:

* 423 via stacks (3,315 shapes) on M4 to M9 over the SRAMs, some of them
  ending on an M8 strap of their own rail, and a few M8 pads where a stack
  meets such a strap's edge.
* 61 signal nets rerouted around them (51 that the new shapes blocked and
  ten that the router moved to make room), among them one clock net
  (``clknet_0__1884_``).
* Static drop at the top level's supply connection, in the sign-off's
  analysis: 1.19% on VDD and 1.54% on VSS over the workload (1.99% and
  2.01% before), and 1.68% and 2.17% over the sweeps' load window with the
  SRAMs' Liberty power added to their specified currents (2.81% and 2.84%
  before, against the block's share of 2.5%).
* Timing models: 22 arcs at SS and 10 at FF moved by more than 0.5 ps, at
  most 2.4 ps (setup and hold of ``in_xi[8]``) and 1.4 ps (clock-to-output
  of ``scan_out[12]`` to ``[14]``). The stand-alone SDC views name other
  reference registers for some port budgets.
* The hand-off views under views/ are those of release 1.1.

Not changed:

* The RTL, the netlist, every cell and its place, the fill cells, the clock
  tree's cells and sinks, the pins and the outline (the sign-off's frozen
  check: 0 cells added, removed, resized or moved).
* The abstract: the LEF is byte for byte that of release 1.0, so no pin or
  obstruction moved.
* Setup at SS (+28.2 ps), hold at FF (+9.1 ps), the clock tree's latency
  (223 ps) and skew (37 ps), the power over the workload (47.4 mW) and the
  project's own drop check (1.61% and 2.03%, where the SRAMs draw their
  specified currents and standard cells are the worst points).
* The layout's scripts and settings up to the routed database (flow/), so
  release 1.0 is rebuilt byte for byte.

Release 1.0
-----------

Release 1.0 is commit 29aa3d7, signed off by run 022 (SIGNOFF PASS, every
own check passed). Its layout is that of run 016.
