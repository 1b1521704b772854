Lintonite-CDE releases
======================

Each release is a routed layout at LANES 32 with its hand-off views.
Releases 1.0 to 1.3 lay out the frozen RTL in frozen/rtl, release 1.4 is
release 1.3's layout after a functional ECO, whose RTL and testbench change
is eco/bank_enables.patch, applied by make to a copy of the frozen design
under build/eco_r14, and release 1.5 lays out the RTL in rtl/ afresh.
``make`` builds release 1.5, and ``make RELEASE=1.4``, ``1.3``, ``1.2``,
``1.1`` or ``1.0`` (with ``views``, ``signoff`` or ``checks`` after it)
builds an earlier release's layout and takes its RTL, views, sign-off and
checks from there. The committed views of release 1.5 are in views/, those
of releases 1.4 to 1.2 in views/release_1.4/ to views/release_1.2/, and
those of releases 1.0 and 1.1 in views/release_1.1/.

Release 1.5
-----------

Release 1.5 clocks the register groups that hold at full load only on the
edges where they load. 78 fine clock gates below the units' coarse gates
stand in front of 4,385 of the 7,774 flops in the upper queue, peak unit,
history unit, sweep control, envelope, IFFT, correlator and lag accumulator
(run 036 chose the groups, Lintonite-CDE plan, Fine clock gates). Every
register takes the same value on every edge as in release 1.4, which ``make
rtl-equivalence`` proves register by register. The block is laid out again
(flow variant r15) on release 1.4's floorplan, macro places, pins and grid,
with release 1.3's clock plan and each fine gate beside its registers (run
037), and a timing ECO on the routed database then brings hold at FF and the
register skew to release 1.5's aims (eco/clock_hold.tcl, flow variant
r15eco, run 038). Its sign-off is signoff/cde_r15.toml, whose frozen check
starts from release 1.4's final DEF. The release run is run 038: SIGNOFF
PASS cde-r15 from a clean checkout of commit 5680384, every own check
passing, and releases 1.0 to 1.4 rebuilt byte for byte.

Changed from release 1.4:

* The RTL of the eight units and the top (the gates, their enables and a
  test_enable port on each unit), and one RTL assertion on the sweep
  control's start_pipe.
* Standard-cell power at full load 16.887 mW (23.208) and at idle 0.931 mW
  (1.023), both from ``make power-split`` (run 037); 16.886 and 0.931 mW
  after the timing ECO (run 038). Over the workload 10.724 mW (14.812).
* The netlist, the placement, the clock tree, the routing, the SPEF and the
  timing models, and the SDC views' reference registers.
* The timing ECO (run 038): the first buffer below the spectrum capture gate
  is LVT (SLVT as built), which moves the capture tree 4 ps later at SS, and
  one RVT buffer stands in front of one scan input. Hold at FF is
  +7.9 ps in the sign-off (release 1.4: +9.4 ps; +3.6 ps before the
  ECO) and the register skew at SS 32.1 ps (26.3 ps; 36.1 ps before).
* Clock arrivals: the mean register arrival from an ideal edge is 166.7 ps
  at SS and 105.7 ps at FF (155.2 and 98.6), so a top balanced to release
  1.4 must clock the FFT about 11 ps later at SS (Lintonite-CDE integration,
  Clocking). The spectrum registers lead the mean by about 11 ps, and the
  spectrum's hold at FF behind the budget's driver is 8.5 ps (15.1 ps).
* 635 hold buffers from the flow and one from the ECO (686), 5.5% SLVT
  (5.4%).
* Two layout settings for the new placement: the history banks' pin escape
  keeps 4.5 um (3.0 um), and the spectrum registers lead by 20 ps (15 ps).

Not changed:

* The ports, the pins, their order, the outline, the macro places and the
  grid (frozen check). The LEF is byte for byte release 1.4's.
* The pass results, the model, the testbench and the interface's registers.

Release 1.4
-----------

Release 1.4 removes the bank access that a stopped pass left set up
(design review C8). Each bank enable register of the lag accumulator and
the history unit takes its request ANDed with access_next, high only if
the unit's clock gate will pass the next edge and that edge does not clear
the unit, so nothing waits in those registers while a gate is closed, and
nothing is accessed on the edge that an arm clears. The enable checks now
fail a run on either kind of access, and the frozen RTL fails them (runs
032 and 033). The layout is release 1.3's routed database after a
functional ECO (flow variant r14, eco/bank_enables.tcl), and its sign-off
is signoff/cde_r14.toml, whose frozen check starts from release 1.3's final
DEF (run 033). The release run is run 035: SIGNOFF PASS cde-r14 from a
clean checkout of commit f1939de, every own check passing, and releases
1.0 to 1.3 rebuilt byte for byte.

Changed from release 1.3:

* The RTL of the register file, the lag accumulator, the history unit and
  the top, as eco/bank_enables.patch, and the testbench's enable checks and
  runs with it.
* The netlist: nine cells (an INVx1, an AO21x2 and seven AND2x2, all RVT)
  on free sites beside their loads, each in place of one or two filler
  cells, and 18 nets routed again. It is an all-layer ECO, since the block
  has no spare cells.
* Standard-cell power at load 23.2078 mW (23.2061, both from ``make
  power-split`` in run 033), 1.5 uW of it in the new cells. Idle 1.0229 mW
  (1.0228).
* Hold at FF in shift +9.436 ps (+9.435).
* The timing models, whose arcs moved by 0.16 ps at most, and the SPEF.
* Bank accesses after an ABORT or a framing error: one to four fewer at each
  stop that had one set up (31 after 20 stops in the runs of run 032), and
  one fewer at an ARM with ABORT that had one set up.
* After an aborted pass, LAG_VALUE can differ from release 1.3 for the one
  lag whose update was in flight, as the interface allows.

Not changed:

* The ports, pins, their order, the outline, the placement of every cell
  of release 1.3 and the clock tree (frozen check). The LEF and the
  stand-alone SDCs are byte for byte release 1.3's.
* Setup at SS +28.4 ps in func and +4,772 ps in shift, hold at FF +9.679
  ps in func, the sign-off's power over the workload (47.33 mW) and IR drop
  (1.19% and 1.54%), 686 hold buffers, 5.4% SLVT, 97.0% gate coverage and
  the clock tree's figures.
* The pass results, the model and the interface's registers.

Release 1.3
-----------

Release 1.3 lays release 1.2's netlist out again as the flow variant r13,
from the same floorplan and placement (byte for byte) and with the same
gates, planned leads and rule for the scan order, on a clock tree built for
power
(run 030). Its sign-off is signoff/cde_r13.toml, whose frozen check
compares the layout with release 1.2's final DEF as ``make RELEASE=1.2``
rebuilds it. The release run is run 031.

Changed from release 1.2:

* The clock tree. The tree builder works with SLVT buffers of BUFx4 to
  BUFx12f (release 1.2 went up to BUFx24), and the 291 cells that drive
  register clock pins are then put on their LVT twins in place. The
  clock network takes 4.614 mW at full load (5.620; release 1.1 4.500) and
  0.212 mW at idle (0.343). Its cells' internal energy fell from 2.246 to
  1.394 mW, its leakage at TT from 12.2 to 3.1 uW.
* Standard-cell power in the load window of ``make power-split``: 23.206 mW
  (24.206; release 1.1 23.223). At idle 1.023 mW (1.103), over the
  workload 14.867 mW (15.542). The sign-off's power over the workload is
  47.33 mW (48.0).
* The insertion delay at SS, as the sign-off measures it, is 197.0 ps
  (200.7), skew 26.3 ps (22.4) and the clock pin slew at TT 33.3 ps (26.8).
  The 180 ps aimed at in release 1.2 is given up for power: LVT leaves cost
  about 7 ps, and an LVT tree throughout would have cost some 30 ps.
* Hold buffers: 686 (512): 488 on the spectrum inputs, 84 between flops of
  one clock, 66 on scan links, 17 at SRAM inputs, 31 on ports in shift.
  Most of the rise came with the smaller SLVT tree itself (646 at global
  route before the leaves went to LVT, run 030), and 40 with the LVT
  leaves.
* Setup at SS +28.4 ps (+34.5) and hold at FF +9.4 ps (+8.4). The repairs'
  settings are those of release 1.2.
* Static drop at the top level's supply connection: ``make ir-drop`` reads
  1.86% on both rails (2.19% and 2.99%), within the block's 2.5% share, and
  the sign-off's analysis over the workload 1.19% and 1.54% (1.32% and
  1.63%).
* Cells: 44,080 placed (43,894), cell area 6,608.8 um2 (6,627.1), 2,374
  SLVT, 5.4% (2,702, 6.2%).
* The timing models and the stand-alone SDCs, now under views/release_1.3/.

Not changed:

* The RTL, the synthesized netlist, the ports, the pins, their order and
  the outline (frozen check). The LEF is byte for byte that of releases 1.0
  to 1.2.
* The floorplan, the grid and the placement, the gates at the clk pin
  (ICGx4 SLVT), the leads of the history banks (50 ps) and of the 353
  spectrum registers (15 ps), and the rule that orders the scan chains by
  the tree's leaves (the order itself follows the new tree).
* The constraints, the limits, the uncertainties, the derates, the port
  budgets and the margins of the repairs (10 ps for hold and setup).

Release 1.2
-----------

Release 1.2 lays release 1.1's netlist out again from the floorplan, with
the same outline, pins and pin order, as the flow variant r12. It is signed
off by run 029 with signoff/cde_r12.toml (SIGNOFF PASS, commit 22de14b;
every own check passed but ``make ir-drop``), whose frozen check compares the
layout with release 1.1's final DEF as ``make RELEASE=1.1`` rebuilds it.

Changed from release 1.1:

* The clock tree (run 028). The nine coarse gates stand at the clk pin and
  are sized to ICGx4 SLVT, the tree is built of SLVT buffers, the history
  banks are clocked 50 ps and the 353 spectrum registers 15 ps ahead of the
  other registers at SS, every SRAM clock pin stays on its unit's gated net,
  and the scan chains follow the new tree's leaves. Insertion delay at SS
  fell from 223.3 to 200.7 ps and skew from 37.1 to 22.4 ps.
* Hold buffers: 512 against 1,737 (357 on the spectrum inputs, 68 on scan
  links, 45 between flops of one clock, 10 at SRAM inputs, 32 on ports in
  shift).
* The grid (run 027). No M8 strap runs over the SRAMs, and the grid script
  gives every M4 supply stripe its stack at every M9 strap of its rail, so
  the ECO of release 1.1 is not used. The 52 crossings over the history
  banks that had no stack in release 1.1 all have one.
* The repairs aim 10 ps above the setup limit. Setup at SS is +34.5 ps
  (+28.2 in release 1.1) and hold at FF +8.4 ps (+9.1).
* Every cell place, the netlist (sizes, repair buffers and rebuilt logic
  cones) and the scan order. The frozen check keeps ports, pins, pin order
  and outline. Logic differs at 3,753 registers: 2,469 of them take their
  scan input from another register because the chains follow the new
  leaves, and the others have a logic cone that the timing repair rebuilt.
  The sign-off's rtl equivalence proves the function against the RTL.
* Static drop at the top level's supply connection: 1.32% on VDD and 1.63%
  on VSS in the sign-off over the workload (1.19% and 1.54%), 2.02% and
  2.49% over the load window with the SRAMs' Liberty power (1.68% and
  2.17%), and 2.19% and 2.99% in ``make ir-drop`` (1.61% and 2.03%), over
  the block's 2.5% share on VSS. The worst points are the capture tree's
  leaf buffers beside the slice buffers.
* Standard-cell power: 1.103 mW idle (1.129), 24.206 mW at full load
  (23.223), 48.0 mW in all over the workload (47.4); cell area 6,627.1 um2
  (6,699.7) and 43,894 placed cells (45,081).
* The timing models and the stand-alone SDCs under views/ (release 1.1's
  stay under views/release_1.1/).

Not changed:

* The RTL, the synthesized netlist, the ports, the pins, their order and
  the outline. The LEF is byte for byte that of release 1.1 and 1.0.
* The constraints, the limits, the uncertainties, the derates, the port
  budgets and the hold margin of the repairs (10 ps).

The ECO stage of release 1.1 (eco/) stays in the repository and in the
chain of ``make RELEASE=1.1``. Release 1.2 does not use it.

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
