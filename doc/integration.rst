Lintonite-CDE integration
=========================

Lintonite-CDE is the split-band chromatic dispersion estimator of the
coherent DSP. It is hardened as one flat block on ASAP7, 143.532 x 177.660 um,
with ten SRAM macros inside, and runs its core clock clk at 1.0625 GHz
(941 ps) and its register port clock cfg_clk at 250 MHz. The spectrum comes in
on the west edge from the abutting FFT, and the register port, status, clocks,
resets and scan pins are on the south edge. This document gives what the
top-level owner needs to place, connect and time the block. The ports and
registers themselves are in the interface document (Lintonite-CDE interface).

Every figure below names the run it comes from. The views are those of
release 1.5 (run 038), a new layout of release 1.4's RTL with fine
clock gates on release 1.4's floorplan (run 037), after a timing ECO on
the routed database (run 038). For the top level it
changes the netlist, the SPEF, the timing models, the clock arrivals and
the power, and nothing at the ports. The LEF, and with it the pins,
obstructions and outline, is byte for byte that of release 1.4 (and of
releases 1.0 to 1.3). The stand-alone SDCs keep every value and name
another register as the reference of the mean clock arrival. The views of
releases 1.4 to 1.2 stay under views/release_1.4/ to views/release_1.2/,
and those of releases 1.0 and 1.1 under views/release_1.1/ (Lintonite-CDE
releases).

Clocking
--------

The clock tree is built inside the block from each clock pin. The figures
are nominal, measured from an ideal edge at the pin, in the flat timing of
the release layout (``make views``, run 038), and the models' clock tree
paths equal them.

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 24 16 20

   * - Corner
     - Clock
     - Model min to max
     - Registers, late arrival
     - Register skew
     - Mean register arrival
   * - SS
     - clk
     - 108.8 to 180.3 ps
     - 146.8 to 180.3 ps
     - 33.5 ps
     - 166.7 ps
   * - SS
     - cfg_clk
     - 44.0 to 49.3 ps
     - 47.1 to 49.3 ps
     - 2.2 ps
     - 48.1 ps
   * - FF
     - clk
     - 70.9 to 115.7 ps
     - 91.4 to 115.7 ps
     - 24.3 ps
     - 105.7 ps
   * - FF
     - cfg_clk
     - 29.4 to 32.6 ps
     - 31.0 to 32.6 ps
     - 1.6 ps
     - 31.9 ps

The model's minimum is the early arrival at the earliest sink and its
maximum the late arrival at the latest. For clk the earliest sinks are the
two history banks' clock pins, which the tree clocks ahead of their flops
on purpose (Lintonite-CDE plan, Clock plan), and the latest is a register.
With the budgets' BUFx4 driving clk, the registers see 189.4 to 223.0 ps at
SS (mean 209.1 ps) and 110.1 to 134.5 ps at FF (mean 124.6 ps).
The sign-off's mean arrival, taken midway between the early and late arrival
with the derates, is 203.0 ps at SS, and its register skew 32.1 ps (run 038; 202.8 and 36.1 ps before the timing ECO).

Against release 1.4 the mean register arrival from an ideal edge moved from
155.2 to 166.7 ps at SS and from 98.6 to 105.7 ps at FF, because 4,385
registers now sit behind a fine gate and the tree builder balanced the other
branches to their depth. A top balanced to release 1.4's figures would
therefore clock the FFT 11.5 ps early at SS and 7.1 ps early at FF, which
costs setup on the spectrum and hold on the status outputs at the top. The
register skew grew from 29.8 to 33.5 ps at SS in this flat timing (37.5 ps
before the timing ECO of run 038). The
clk pin drives the coarse gates and a few tree buffers directly, as in
release 1.3, so the top's clock driver at the pin must be sized for that
load and its delay counted into the balance. The cfg_clk tree's mean moved
from 52.7 to 48.1 ps at SS with the new placement.

The spectrum budget (input delay 0 to 330 ps) and the status budget (output
delay 0 to 470 ps) count from the mean register arrival. The abutting FFT's
launching flops must therefore see the clk edge 166.5 ps (SS) and 105.6 ps
(FF) after it reaches the block's clk pin. The 353 registers that take the
spectrum were planned 20 ps ahead of the others at SS (15 ps before release
1.5); the tree builder put them 15 ps ahead, and the timing ECO of run 038
moved their tree 4 ps later to bring the skew under 35 ps, so they lead by
about 11 ps. With the budget's
zero minimum delay the spectrum holds by 8.5 ps at FF behind the budget's
driver (15.1 ps in release 1.4), but by -3.4 ps with an ideal edge at the
pin (-2.0 ps), so the FFT's own clock-to-output and driver must cover at
least 4 ps at FF, and a top that clocks the FFT later than the mean must
cover the difference as well. Setup has room to spare (448.2 ps on the
tightest spectrum input at SS with ideal inputs, 418.0 ps in release 1.4). cfg_clk is asynchronous to clk, and
the register port's 2 ns budgets count from the mean arrival of the cfg_clk
registers in the same way.

Views
-----

``make views`` writes every view afresh from the final database into
``build/views``. ``make views-copy`` copies the LEF, the two Liberty files and
the two SDC files into ``views/``, where they are committed, and the sign-off
compares those copies with the ones just built. Each committed file names its
generator in its first line.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``cde.gds``
     - The routed block merged with the layouts of its cells. The kit's
       SRAMs have no layout, so their ten instances are empty cells of the
       SRAMs' names.
   * - ``cde.lef``
     - Abstract, class BLOCK. Signal pins on M4 and M5, supply pins on M9,
       and an obstruction over the whole block on every metal from M1 to M9.
   * - ``cde_ss.lib``
     - Timing model at SS (0.63 V, 100 C), func mode, units ps and fF.
   * - ``cde_ff.lib``
     - Timing model at FF (0.77 V, 0 C), func mode, units ps and fF.
   * - ``cde.v``
     - Netlist without supply ports. Taps, fillers and decaps are left out.
   * - ``cde.pg.v``
     - The same netlist with VDD and VSS.
   * - ``cde_ss.spef``, ``cde_ff.spef``
     - Parasitics of the routed block. The kit's extraction rules hold one
       model, so the two files carry the same extraction.
   * - ``cde_func.sdc``, ``cde_shift.sdc``
     - The block's constraints in each mode, with every value resolved on the
       routed clock tree. They source no other file.

The port delays of the block's constraints count from the mean clock arrival
at its registers. In the SDC views each of them names the register whose
arrival stands for that mean (a ``-reference_pin``), chosen with both
corners loaded. The driving cell of the ports is given by cell and pin only,
so the same file serves both corners.

Each timing model is written in a session with only its own corner loaded,
from the func constraints without their ``set_driving_cell`` lines, because a
driving cell on the clock port would otherwise be counted into every arc.
The models follow these conventions:

* The early (min) delays stand in the timing groups that carry an
  ``sdf_cond``. A timer that takes the smaller of two arcs for min and the
  larger for max reads them as intended.
* Clock-to-output arcs and the clock tree paths are nominal. The setup and
  hold tables already include the block's 5% on-chip variation. The top
  should therefore derate the block's delay arcs like any cell's (5% early
  and late) and leave its timing checks alone.
* Clocks must be propagated at the top. In our check, a timer with ideal
  clocks put the clock edge at the block's registers, and every port came out
  wrong by the insertion delay.
* rst_n, cfg_rst_n and the scan pins have no port budget in func mode.
  scan_en and scan_in are held low there, scan_out carries no data, and the
  resets are asynchronous. Inside
  the block the path from each reset pin to its synchronizers is bounded to
  one period of its clock (941 ps for rst_n, 4 ns for cfg_rst_n). The models
  carry setup arcs on the two reset pins taken from those paths, and a top
  that gives the reset pins no input delay leaves them untimed.

Model accuracy
~~~~~~~~~~~~~~

``make check-abstract`` places two copies of the block from the LEF, routes
a wire from every pin to the edge of a test outline, and times the pair with
the models at SS and FF against the block's port budgets. It compares each
port with the flat timing of the same database, once with ideal inputs and
once with the budgets' driver (BUFx4_ASAP7_75t_R) on every input and 10 fF on
every port. It fails on a figure more than 1 ps (ideal inputs) or 10 ps
(behind the driver) away from the flat timing, and on a port that misses its
budget behind the driver. The largest differences, model minus flat, on the
views of run 011's layout:

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Corner
     - Inputs
     - Setup slack
     - Hold slack
     - Clock-to-output
     - Insertion delay
   * - SS
     - ideal
     - +0.01 ps
     - +0.01 ps
     - +0.49 ps
     - 0.01 ps
   * - SS
     - BUFx4
     - +2.7 ps
     - +8.3 ps
     - -1.6 ps
     - 0.20 ps
   * - FF
     - ideal
     - +0.01 ps
     - -0.01 ps
     - +0.34 ps
     - 0.00 ps
   * - FF
     - BUFx4
     - -1.9 ps
     - +6.0 ps
     - -0.7 ps
     - 0.46 ps

With ideal inputs the models equal the flat timing. Behind a real driver the
model sees each input's internal net as a lumped capacitance, and the driver
then comes out slower than it is on the real RC net. On the spectrum inputs,
whose nets run from the west edge into the block, this made hold up to
8.3 ps better at SS and 6.0 ps better at FF than flat timing showed on run
011's views, and up to 4.9 ps (SS) and 3.4 ps (FF) on the views of run 016
and again on those of release 1.1, and up to 4.5 ps (SS) and 2.6 ps (FF)
on those of release 1.3 (run 031), which the check passed with every figure
within tolerance. The top should keep 8.3 ps of hold margin on in_*, or
time the interface flat from ``cde.v`` and the SPEF. The check also finds
every port within its budget at both corners, the closest being the
spectrum's hold at FF (15.1 ps in flat timing behind the driver on release
1.3, 9.0 ps on run 016 and 9.1 ps on release 1.1).

Placement and pins
------------------

The abstract closes every metal layer over the whole block, so nothing of the
top routes across it. Signal pins are 24 nm wide and 216 nm deep, at the
block's edge. Their centre lines lie on the platform's tracks (M4 rows and M5
columns, pitch 48 nm, offset 12 nm) when the block is placed unmirrored with
its origin on a multiple of 0.048 um in x and y. The abstract check placed
its two copies at multiples of 8.64 um, a common multiple of every layer's
pitch and the row height, and found every pin on a track and reachable.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 40

   * - Edge
     - Layer
     - Pins
     - Position (um, block origin)
   * - West
     - M4
     - Spectrum lanes 0 to 3, lane 0 northmost
     - y 113.8 to 173.7
   * - West
     - M4
     - in_valid
     - y 113.5
   * - West
     - M4
     - in_start
     - y 64.2
   * - West
     - M4
     - Spectrum lanes 4 to 7, lane 7 southmost
     - y 4.0 to 63.9
   * - South
     - M5
     - scan_en, scan_in[0] to [15]
     - x 4.0 to 14.4
   * - South
     - M5
     - cfg_clk, cfg_rst_n, cfg_req, cfg_we, cfg_addr, cfg_wdata
     - x 15.1 to 48.3
   * - South
     - M5
     - cfg_rdata, cfg_ack
     - x 48.9 to 69.8
   * - South
     - M5
     - clk, rst_n
     - x 71.8 and 72.8
   * - South
     - M5
     - sts_busy, sts_done, sts_error
     - x 73.8 to 79.3
   * - South
     - M5
     - scan_out[0] to [15]
     - x 82.0 to 123.5

Lane k carries bits 11k to 11k+10 of in_xi, in_xq, in_yi and in_yq, in that
order from north to south, lowest bit first, so each lane's 44 pins lie
together. The gap between y 64.2 and 113.5 faces the slice buffers.

The supply pins are vertical M9 straps over the height of the block (y 0.36
to 177.30 for VDD). Each net has twelve straps 1.0 um wide on an 11.394 um
pitch, VSS 2.4 um east of VDD, and two ring straps 0.96 um wide near the west
and east edges. How the top joins them is left to the supply connection.

Resets
------

Both resets assert asynchronously and are released through two-flop
synchronizers inside the block, so the top may release them at any time. Each
must stay low for its minimum length with its clock running, which the plan
derives from the clock edges the reset must cover (Lintonite-CDE plan,
section Resets).

.. list-table::
   :header-rows: 1
   :widths: 14 12 24 50

   * - Reset
     - Clock
     - Minimum low time
     - Release
   * - rst_n
     - clk
     - 32 ns (34 clk cycles)
     - The core leaves reset through its synchronizers. A register request
       raised during the reset is performed and acknowledged afterwards.
   * - cfg_rst_n
     - cfg_clk
     - 32 ns (8 cfg_clk cycles)
     - The register port accepts a request two cfg_clk edges after the pin
       rises, provided that cfg_req was seen low since the last accepted
       request. The first request may be raised in the first cfg_clk cycle
       after the release.

While a reset is low, the outputs of its domain are low from the first clock
edge after the pin falls: sts_busy, sts_done and sts_error for rst_n, and
cfg_ack and cfg_rdata for cfg_rst_n.

Scan
----

The block has 16 scan chains from scan_in[i] to scan_out[i]. In shift mode
scan_en is high, which opens every clock gate, and clk and cfg_clk run in
phase at 100 MHz. In func mode scan_en and scan_in must be held low. The
chain lengths are those of the chain report of run 016, whose chains are
ordered by clock leaf after the tree:

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Chains
     - Flops
     - Clocks
   * - 0
     - 485
     - 415 clk flops, the lockup latch scan_lockup_0 (DLLx1), then 70
       cfg_clk flops
   * - 1 to 5
     - 485
     - clk only
   * - 6 to 15
     - 484
     - clk only

The scan flops have an inverting output, so a bit reaches scan_out inverted
once for each flop it passes. Chains of 485 flops therefore deliver their
input inverted, and chains of 484 flops deliver it as it was. The lockup latch
does not invert. The reset synchronizers' flops are in no chain.

SRAMs
-----

The ten SRAMs (four fakeram_32x46 slice buffers, two fakeram7_64x256 history
banks and four fakeram7_256x32 lag banks) come with a typical Liberty view
only, at 0.7 V and 25 C. Both modes time them at SS and FF with that view
and a derate of 0.90 early and 1.10 late on their cell delays, twice the 5%
of the standard cells. SRAM timing inside the block, and the SRAM power of
the workload, are therefore estimates. The two history banks' clock pins
are the earliest sinks of clk in the models, clocked ahead of their flops on
purpose, and their 50 ps hold in the typical view is part of that estimate.

Power and cell figures
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 26 14 20

   * - Figure
     - Value
     - Limit
     - Run
   * - Idle over full-load standard-cell power
     - 5.5% (0.931 over 16.886 mW)
     - 15% at most
     - own checks of run 038
   * - Flops behind a clock gate
     - 97.0% (7,538 of 7,774)
     - 85% at least
     - own checks of run 038
   * - Vt mix of the standard cells
     - 15,515 LVT, 26,030 RVT, 2,424 SLVT (5.5%)
     - SLVT 32% at most
     - own checks of run 038
   * - Power over the workload
     - 43.24 mW (estimate: the SRAMs rest on typical-only views)
     -
     - sign-off of run 038

Run 037 is the layout of release 1.5 and run 038 its timing ECO and sign-off. The SRAM power is an estimate from their
typical-only views. The full-load standard-cell power is 16.887 mW, 6.321
mW under release 1.4's 23.208 mW, because 78 fine clock gates keep 4,385
registers from being clocked on the edges where they hold (run 037). The
idle power fell from 1.023 to 0.931 mW, mostly in the hold buffers on the
spectrum inputs, which toggle with the idle stream and of which the new
layout needs fewer. At full load the clock network takes 3.163 mW (4.614 in
release 1.4), since most sink pins behind a fine gate see few edges (``make
power-split``). The tree's upper levels, the coarse gates and the fine
gates are SLVT, and the buffers and fine gates that drive registers LVT;
the first buffer below the spectrum capture gate is LVT since the timing
ECO (run 038).

Supply connection
-----------------

The top level feeds each rail through horizontal straps on the layer above
M9, 12.5 um apart for each rail: VDD at y = 6.25 + 12.5 k um in block
coordinates, VSS half a pitch above. Each strap lands with a via array on
every M9 strap of its own rail that it crosses, all 14 of them (the twelve
1.0 um straps on the 11.394 um pitch and the two ring straps). Each M9
strap is then fed every 12.5 um along its length, 196 points a rail.

The block takes 2.5% (17.5 mV) of the 3% static drop, measured from these
landings down, and the top must keep its own drop, from its bumps to the
landings, within the other 0.5% (3.5 mV). Under this connection the
sign-off's analysis of release 1.4 reads 1.19% on VDD and 1.54% on VSS over
the workload, at the slice buffers (run 035), as for release 1.3, and
release 1.3 read 1.68% and 2.17% over the sweeps alone with the SRAMs'
Liberty power added to their specified currents (run 031).
The block's own check (``make ir-drop``: the load window of the workload,
SRAMs at their specified currents) reads 1.86% on both rails, within the
block's share; its worst points are a cell of the peak unit at the east edge
(VDD) and a leaf buffer of the capture unit's tree beside the slice buffers
(VSS). Release 1.2 read 1.32%, 1.63%, 2.02%, 2.49%, 2.19% and 2.99% in the
same cases, its VSS figure over the share at the capture tree's SLVT leaf
buffers, and release 1.1 1.19%, 1.54%, 1.68%, 2.17%, 1.61% and 2.03%. With straps 25 um apart the sign-off read
2.81% on release 1.0's earlier layout of run 011 (run 019), so the straps
must not be spaced wider than 12.5 um without a new run.
