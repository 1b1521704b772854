Lintonite-CDE integration
=========================

Lintonite-CDE is the split-band chromatic dispersion estimator of the
coherent DSP. It is hardened as one flat block on ASAP7 with ten SRAM macros
inside, and comes as three products. Release 1.5 has 32 correlator lanes and
runs its core clock clk at 1.0625 GHz (941 ps). Release 1.6 is its 1.25 GHz
speed grade (800 ps) in the same outline of 143.532 x 177.660 um. Release
2.0 has 64 lanes at 1.0625 GHz and an outline of its own, 151.416 x 187.650
um. All three run the register port clock cfg_clk at 250 MHz. The spectrum
comes in on the west edge from the abutting FFT, and the register port,
status, clocks, resets and scan pins are on the south edge. This document
gives what the top-level owner needs to place, connect and time the block.
The ports and registers themselves are in the interface document
(Lintonite-CDE interface).

Every figure below names the run it comes from. All three products were
laid out again in run 045 with the mended sweep control, and nothing at
their ports changed. Release 1.6 was laid out once more in run 046 with
release 2.0's M9 strap pitch, which keeps its supply drop within the
block's share (Supply connection). The views in views/ are those of release
1.6, a layout of release 1.5's RTL synthesized for 800 ps on release 1.5's
floorplan (flow variant r16), after a hold ECO of one buffer on the routed
database (r16eco, run 046). For the top level it changes the netlist, the
SPEF, the timing models, the clock period and reference registers of the
SDC views, the clock arrivals, the power and the M9 supply pins. Its LEF's
signal pins, obstructions and outline are those of release 1.5 (and of
releases 1.0 to 1.4), and only its VDD and VSS pins differ. Release
1.5's views are now under views/release_1.5/ and release 2.0's under
views/release_2.0/. Those of
releases 1.4 to 1.2 stay under views/release_1.4/ to views/release_1.2/,
and those of releases 1.0 and 1.1 under views/release_1.1/ (Lintonite-CDE
releases).

Products
--------

.. list-table::
   :header-rows: 1
   :widths: 16 8 9 20 20 19 8

   * - Product
     - Lanes
     - clk
     - Die (um)
     - Views
     - Layout
     - Run
   * - Release 1.5
     - 32
     - 941 ps
     - 143.532 x 177.660
     - ``views/release_1.5/``
     - Flow variant r15 with a timing ECO (r15eco)
     - 045
   * - Release 1.6
     - 32
     - 800 ps
     - 143.532 x 177.660
     - ``views/``
     - Flow variant r16 with a hold ECO (r16eco)
     - 046
   * - Release 2.0
     - 64
     - 941 ps
     - 151.416 x 187.650
     - ``views/release_2.0/``
     - Flow variant r20 with an ECO (r20eco)
     - 045

Releases 1.5 and 1.6 are the two speed grades of one design, two layouts
of the same RTL in the same outline, so either grade takes the same place
on the chip. They have the same signal pins, obstructions, ports and
register map, and every cycle count of the interface is the same in both,
as are the reset minimums (Resets). Their M9 supply pins differ (Placement
and pins). The top must take the views of the grade whose clk it
runs, because each set describes its own layout and each layout is signed
off at its own period only.

Release 2.0 is the same RTL built with 64 correlator lanes, so a sweep
takes 512 cycles instead of 1,024, and a pass of more than one sweep takes
other blocks and gives other results than at 32 lanes (Lintonite-CDE plan,
section 64-lane derivative). It keeps release 1.5's clocks, port budgets,
modes and scan, and its ports are release 1.5's, on the same edges and in
the same order. Its outline is larger, though, so every pin stands at
another place and the block needs a place of its own on the chip. Release
2.0 is therefore not a drop-in replacement for release 1.5 or 1.6. Its
views are written from its final layout, flow variant r20 with the ECO
stage r20eco, which makes release 1.5's swap of the capture tree's first
buffer and adds no hold buffer, and give SIGNOFF PASS cde-l64 (run 045).

The port budgets are the same absolute figures in all three products. They
count from the mean clock arrival at the block's registers (Clocking).

.. list-table::
   :header-rows: 1
   :widths: 32 32 36

   * - Ports
     - Clock
     - Budget
   * - Spectrum (in_*)
     - clk
     - Input delay 0 to 330 ps
   * - Status (sts_*)
     - clk
     - Output delay 0 to 470 ps
   * - Register port (cfg_*)
     - cfg_clk, 250 MHz
     - Input and output delay 0 to 2.0 ns
   * - Every data port in shift mode
     - clk and cfg_clk, 100 MHz in phase
     - Input and output delay 0 to 2.0 ns

The abutting FFT runs on the same clk, so at 1.25 GHz its clock-to-output
and the wires to the block must fit in 330 ps of the 800 ps cycle (330 of
941 ps at 1.0625 GHz, in releases 1.5 and 2.0).

The register port works at any ratio between cfg_clk and clk, given the
reset minimums (Resets). It crosses between them through synchronizers,
and every path between the two domains is bounded by set_max_delay to one
clk period (800 ps in release 1.6, 941 ps in releases 1.5 and 2.0). At
exactly 800 ps the 4 ns cfg_clk would meet clk at one phase only, so the
testbench runs the reset and control tests at a clk period of 0.7937 ns as
well as at 800 ps.

Clocking
--------

The clock tree is built inside the block from each clock pin. The figures
are nominal, measured from an ideal edge at the pin, in the flat timing of
release 1.6's layout (``make views``, run 046), and the models' clock tree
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
     - 131.2 to 197.2 ps
     - 167.3 to 197.2 ps
     - 29.9 ps
     - 184.1 ps
   * - SS
     - cfg_clk
     - 43.4 to 48.9 ps
     - 46.3 to 48.9 ps
     - 2.7 ps
     - 47.9 ps
   * - FF
     - clk
     - 86.7 to 124.2 ps
     - 107.2 to 124.2 ps
     - 17.0 ps
     - 115.8 ps
   * - FF
     - cfg_clk
     - 28.5 to 32.7 ps
     - 30.0 to 32.7 ps
     - 2.8 ps
     - 31.7 ps

The model's minimum is the early arrival at the earliest sink and its
maximum the late arrival at the latest. For clk the earliest sink is an
SRAM clock pin, 36 ps ahead of the earliest register, and the latest is a
register. The tree clocks the two history banks ahead of their flops on
purpose (Lintonite-CDE plan, Clock plan), but which SRAM takes the
131.2 ps, and the history banks' own arrivals, were not measured on the new
layout. With the budgets' BUFx4 driving clk, the registers see 202.8 to
232.9 ps at SS (mean 219.8 ps) and 122.7 to 139.7 ps at FF (mean 131.4 ps).

With the tree built afresh for the 800 ps layout, the mean register arrival
from an ideal edge is 3.2 ps later than in release 1.5 at SS (184.1
against 180.9 ps) and 1.9 ps later at FF (115.8 against 113.9 ps). A top
balanced to release 1.5's figures would therefore clock the FFT 3.2 ps
early at SS and 1.9 ps early at FF, which costs hold on the spectrum and
setup on the status outputs at the top. The clk pin drives the coarse gate
g_gate[1] and the root buffer of the tree directly, as in release 1.5
(netlist views of runs 045 and 046), so the top's clock driver at the pin
must be sized for that load and its delay counted into the balance. The
cfg_clk tree's mean is 47.9 ps at SS against 48.0 ps in release 1.5.

The spectrum budget and the status budget count from the mean register
arrival. The abutting FFT's launching flops must therefore see the clk edge
184.1 ps (SS) and 115.8 ps (FF) after it reaches the block's clk pin. The
353 registers that take the spectrum are planned 20 ps ahead of the others
at SS, as in release 1.5. How far ahead the tree builder put them in the
new layout was not measured, and the hold ECO left the clock tree as built.
In the flat timing of the views (run 046), with the budget's zero minimum
delay, the spectrum holds by 8.7 ps at FF behind the budget's driver
(in_yi[40], 17.8 ps in release 1.5), but by -7.9 ps with an ideal edge at
the pin (in_yi[40], -0.2 ps in release 1.5). The FFT's own clock-to-output
and driver must therefore cover at least 7.9 ps at FF (0.2 ps in
release 1.5), and a top that clocks the FFT earlier than the mean must
cover the difference as well. Setup on the spectrum has 267.6 ps to spare
on the tightest input at SS with ideal inputs (403.6 ps in release 1.5 at
941 ps), and the status outputs meet their budget with 111.5 ps to spare at
SS (sts_done). cfg_clk is asynchronous to clk, and the register port's
2 ns budgets count from the mean arrival of the cfg_clk registers in the
same way.

The sign-off measures the mean arrival midway between the early and late
arrival with the derates, so its figures differ from the nominal ones above.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Sign-off figure
     - Release 2.0 (run 045)
     - Release 1.6 (run 046)
     - Release 1.5 (run 045)
   * - Setup at SS, func
     - +33.8 ps
     - +26.9 ps
     - +28.4 ps
   * - Hold at FF, func and shift
     - +8.7 ps
     - +9.9 ps, +7.6 ps in shift
     - +9.3 ps
   * - Mean clock arrival at SS
     - 216.4 ps
     - 214.3 ps
     - 211.7 ps
   * - Register skew at SS
     - 23.9 ps
     - 28.0 ps
     - 21.1 ps
   * - Port skew
     - 14.1 ps
     - 16.0 ps
     - 8.6 ps
   * - Clock pin slew
     - 31.1 ps
     - 35.3 ps
     - 33.0 ps

The figures come from the sign-off of each product's release run, a clean
clone of its commit whose views equal the committed ones: 1de8496 for
release 2.0 and d244ac4 for 1.5 (run 045), 9b9e55e for 1.6 (run 046).
Each gave SIGNOFF PASS with every own check passing, and the three
products are signed off.

Release 1.5 at 1.0625 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of release 1.5 (views/release_1.5/) are taken in the same way
from the flat timing of its layout after the timing ECO (``make views``,
run 045).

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
     - 121.8 to 192.1 ps
     - 168.8 to 192.1 ps
     - 23.3 ps
     - 180.9 ps
   * - SS
     - cfg_clk
     - 44.0 to 49.0 ps
     - 47.0 to 49.0 ps
     - 2.0 ps
     - 48.0 ps
   * - FF
     - clk
     - 78.6 to 120.8 ps
     - 104.7 to 120.8 ps
     - 16.0 ps
     - 113.9 ps
   * - FF
     - cfg_clk
     - 29.0 to 32.1 ps
     - 30.6 to 32.1 ps
     - 1.6 ps
     - 31.4 ps

With the budgets' BUFx4 driving clk, its registers see 203.5 to 229.8 ps at
SS (mean 217.5 ps) and 120.1 to 136.9 ps at FF (mean 129.7 ps), and the
FFT's launching flops must see the clk edge 180.9 ps (SS) and 113.9 ps (FF)
after it reaches the clk pin. Against release 1.4 the mean register arrival
moved from 155.2 to 180.9 ps at SS and from 98.6 to 113.9 ps at FF. The
4,385 registers behind fine gates make the tree deeper, since the tree
builder balances the other branches to their depth, but the move was not
traced branch by branch on the new layout. The ECO stage r15eco swaps the
first buffer below the spectrum capture gate from SLVT to LVT. By the
flow's extraction at SS this moves the capture registers 3.3 ps later, to
4.5 ps ahead of the mean (7.7 ps before), and leaves the register skew at
26.3 ps, because the earliest and latest registers are not below that gate
(run 045).

Release 2.0 at 64 lanes
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's tree is built afresh on its own floorplan. In the flat timing
of its views (``make views``, run 045) its registers see the clk edge 163.7
to 190.2 ps after an ideal edge at the pin at SS (mean 179.8 ps) and 103.1
to 121.1 ps at FF (mean 113.6 ps), so the FFT's launching flops must see it
that much after it reaches the clk pin. The cfg_clk registers' mean is
54.3 ps (SS) and 35.8 ps (FF). With the budget's zero minimum delay the
spectrum holds by 8.0 ps at FF behind the budget's driver, but by -6.1 ps
with an ideal edge at the pin (in_yq[39] in both), so the FFT's own
clock-to-output and driver must cover at least 6.1 ps at FF. ``make
clock-report`` on its final database with the SPEF gives the figures below
(release run of run 045). It times the tree with the constraints' BUFx4
driving clk and without the on-chip variation derates.

.. list-table::
   :header-rows: 1
   :widths: 10 26 36 14 14

   * - Corner
     - Sinks
     - Min to max
     - Mean
     - Skew
   * - SS
     - clk registers
     - 206.3 to 232.8 ps
     - 222.2 ps
     - 26.6 ps
   * - SS
     - SRAM clock pins
     - 165.1 to 212.4 ps
     - 194.6 ps
     -
   * - FF
     - clk registers
     - 121.8 to 140.0 ps
     - 132.4 ps
     - 18.2 ps
   * - FF
     - SRAM clock pins
     - 98.0 to 131.9 ps
     - 116.8 ps
     -

Behind the same driver the registers of release 1.5 see a mean of 217.5 ps
at SS and 129.7 ps at FF (above). A top balanced to release 1.5 would
therefore clock the FFT about 5 ps early at SS and 3 ps early at FF against
release 2.0, and must be balanced to the clock tree paths of release 2.0's
own models instead. From an ideal edge the two means lie within 1.1 ps of
each other, so the difference comes from the larger load that the driver
sees at the pin. In release 2.0 the clk pin drives the root buffer and two
coarse gates, g_gate[1] and g_gate[4] (netlist views of run 045). The ECO
stage r20eco swaps the first buffer below the spectrum capture gate from
SLVT to LVT, as in release 1.5. By the flow's extraction at SS this moves
the capture registers to 10.3 ps ahead of the mean (14.7 ps before) and
brings the register skew from 31.2 to 26.6 ps (run 045).

Views
-----

``make views`` writes every view afresh from the final database of the
release into ``build/views``. ``make views-copy`` copies the LEF, the two
Liberty files and the two SDC files into the release's folder, ``views/``
for release 1.6, ``views/release_1.5/`` and ``views/release_2.0/`` for those
releases, where they are committed, and the sign-off compares those copies
with the ones just built. Each committed file names its generator in its
first line.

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
* Clocks must be propagated at the top. In the project's own check, a timer with ideal
  clocks put the clock edge at the block's registers, and every port came out
  wrong by the insertion delay.
* rst_n, cfg_rst_n and the scan pins have no port budget in func mode. scan_en
  and scan_in are held low there, scan_out carries no data, and the resets
  are asynchronous. Inside the block the path from each reset pin to its
  synchronizers is bounded to one period of its clock (800 ps for rst_n in
  release 1.6 and 941 ps in releases 1.5 and 2.0, 4 ns for cfg_rst_n). The
  models carry setup arcs on the two reset pins taken from those paths, and
  a top that gives the reset pins no input delay leaves them untimed.

Model accuracy
~~~~~~~~~~~~~~

``make check-abstract`` places two copies of the block from the LEF, routes
a wire from every pin to the edge of a test outline, and times the pair
with the models at SS and FF against the block's port budgets. It compares
each port with the flat timing of the same database, once with ideal inputs
and once with the budgets' driver (BUFx4_ASAP7_75t_R) on every input and
10 fF on every port. It fails on a figure more than 1 ps (ideal inputs) or
10 ps (behind the driver) away from the flat timing, and on a port that
misses its budget behind the driver. It was run on the views of releases
1.5 and 2.0 in run 045 and on those of release 1.6 in run 046, and passed
on each ("every figure within tolerance").
The largest differences, model minus flat, are given below. Clock-to-output
gives the largest difference of the late arc and then that of the early
arc.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 14 14 24 18

   * - Release
     - Corner
     - Inputs
     - Setup slack
     - Hold slack
     - Clock-to-output
     - Insertion delay
   * - 2.0
     - SS
     - ideal
     - +0.01 ps
     - +0.01 ps
     - +0.53, -0.20 ps
     - +0.01 ps
   * - 2.0
     - SS
     - BUFx4
     - +2.73 ps
     - +7.05 ps
     - -1.89, +1.32 ps
     - +0.29 ps
   * - 2.0
     - FF
     - ideal
     - -0.01 ps
     - -0.01 ps
     - +0.19, -0.11 ps
     - +0.01 ps
   * - 2.0
     - FF
     - BUFx4
     - +1.14 ps
     - +5.14 ps
     - -0.89, +0.63 ps
     - +0.35 ps
   * - 1.6
     - SS
     - ideal
     - +0.01 ps
     - -0.00 ps
     - +0.32, -0.25 ps
     - +0.00 ps
   * - 1.6
     - SS
     - BUFx4
     - +2.57 ps
     - +7.50 ps
     - -1.73, +1.25 ps
     - +0.27 ps
   * - 1.6
     - FF
     - ideal
     - -0.01 ps
     - +0.01 ps
     - +0.22, -0.15 ps
     - +0.00 ps
   * - 1.6
     - FF
     - BUFx4
     - -1.69 ps
     - +5.45 ps
     - -0.77, +0.53 ps
     - +0.23 ps
   * - 1.5
     - SS
     - ideal
     - +0.01 ps
     - -0.01 ps
     - +0.38, -0.28 ps
     - +0.00 ps
   * - 1.5
     - SS
     - BUFx4
     - +2.54 ps
     - +5.01 ps
     - -1.75, +1.26 ps
     - +0.27 ps
   * - 1.5
     - FF
     - ideal
     - -0.01 ps
     - -0.01 ps
     - +0.30, -0.13 ps
     - +0.01 ps
   * - 1.5
     - FF
     - BUFx4
     - +1.09 ps
     - +3.45 ps
     - -0.80, +0.54 ps
     - +0.25 ps

With ideal inputs the models equal the flat timing. Behind a real driver
the model sees each input's internal net as a lumped capacitance, and the
driver then comes out slower than it is on the real RC net. On the spectrum
inputs, whose nets run from the west edge into the block, this makes hold
better than flat timing shows, at most by 7.05 ps at SS and 5.14 ps at FF
in release 2.0 (in_xi[6]), 7.50 and 5.45 ps in release 1.6 (in_xi[5]) and
5.01 and 3.45 ps in release 1.5 (in_yi[11]). Earlier views showed the same
effect, up to 8.3 ps (SS) and 6.0 ps (FF) on run 011's layout, 4.9 ps (SS)
and 3.4 ps (FF) on the views of run 016 and again on those of release 1.1,
and 4.5 ps (SS) and 2.6 ps (FF) on those of release 1.3 (run 031). The top
should therefore keep its own product's figure as hold margin on in_* at
each corner, or time the interface flat from ``cde.v`` and the SPEF. The
check also finds every port within its budget at both corners. In flat
timing behind the driver the closest port of releases 2.0 and 1.6 is the
spectrum's hold at FF, 8.0 ps at in_yq[39] and 8.7 ps at in_yi[40]. In
release 1.5 it is the hold of cfg_wdata[4] at FF, 16.9 ps, with the
spectrum next at 17.8 ps (in_yi[11]). On earlier views it was the
spectrum's hold at FF, 15.1 ps on release 1.3, 9.0 ps on run 016 and 9.1 ps
on release 1.1.

Placement and pins
------------------

The abstract closes every metal layer over the whole block, so nothing of
the top routes across it. Release 2.0's die is 151.416 x 187.650 um
(28,413.2 um2) with its core of 144.396 x 180.630 um at (3.510, 3.510)
(run 045). Releases 1.5 and 1.6 have a die of 143.532 x 177.660 um and a
core of 135.972 x 170.100 um. Signal pins are 24 nm wide and 216 nm deep,
at the block's edge. Their centre lines lie on the platform's tracks (M4
rows and M5 columns, pitch 48 nm, offset 12 nm) when the block is placed
unmirrored with its origin on a multiple of 0.048 um in x and y. The
abstract check placed its two copies at multiples of 8.64 um, a common
multiple of every layer's pitch and the row height, and found every pin on
a track and reachable.

.. list-table::
   :header-rows: 1
   :widths: 8 7 31 22 32

   * - Edge
     - Layer
     - Pins
     - Releases 1.5 and 1.6 (um)
     - Release 2.0, first to last pin (um)
   * - West
     - M4
     - Spectrum lanes 0 to 3, lane 0 northmost
     - y 113.8 to 173.7
     - in_xi[0] at y 183.660 to in_yq[43] at y 118.860
   * - West
     - M4
     - in_valid
     - y 113.5
     - y 118.476
   * - West
     - M4
     - in_start
     - y 64.2
     - y 69.180
   * - West
     - M4
     - Spectrum lanes 4 to 7, lane 7 southmost
     - y 4.0 to 63.9
     - in_xi[44] at y 68.796 to in_yq[87] at y 3.996
   * - South
     - M5
     - scan_en, scan_in[0] to [15]
     - x 4.0 to 14.4
     - scan_en at x 3.996 to scan_in[15] at x 15.036
   * - South
     - M5
     - cfg_clk, cfg_rst_n, cfg_req, cfg_we, cfg_addr, cfg_wdata
     - x 15.1 to 48.3
     - cfg_clk at x 15.756 to cfg_wdata[31] at x 50.940
   * - South
     - M5
     - cfg_rdata, cfg_ack
     - x 48.9 to 69.8
     - cfg_rdata[0] at x 51.612 to cfg_ack at x 73.692
   * - South
     - M5
     - clk, rst_n
     - x 71.8 and 72.8
     - x 75.708 and 76.716
   * - South
     - M5
     - sts_busy, sts_done, sts_error
     - x 73.8 to 79.3
     - sts_busy at x 77.724 to sts_error at x 83.676
   * - South
     - M5
     - scan_out[0] to [15]
     - x 82.0 to 123.5
     - scan_out[0] at x 86.652 to scan_out[15] at x 131.436

Lane k carries bits 11k to 11k+10 of in_xi, in_xq, in_yi and in_yq, in that
order from north to south, lowest bit first, so each lane's 44 pins lie
together. The gap between in_start and in_valid faces the slice buffers. It
is 49.296 um long in all three products. Release 2.0 keeps every pin's
edge, layer and place in the order, and spreads the pins over its longer
edges, so clk stands in the middle of the south edge. Inside, its slice
buffers stand flush with the west edge, the two history banks between
x 48.51 and 81.76 um, and the four lag banks in one column along the east
edge (GDS view of run 045).

The supply pins are vertical M9 straps over the height of the block. VSS
stands 2.4 um east of VDD in each pair, and two ring straps of each net run
near the west and east edges. How the top joins them is left to the supply
connection.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Supply pins (um)
     - Release 1.5
     - Release 1.6
     - Release 2.0
   * - Straps a net, width
     - 12 straps, 1.0 wide
     - 14 straps, 1.0 wide
     - 15 straps, 1.0 wide
   * - Pitch
     - 11.394
     - 9.882
     - 9.882
   * - First and last VDD strap
     - x 6.21 to 7.21, x 131.544 to 132.544
     - x 5.994 to 6.994, x 134.46 to 135.46
     - x 5.724 to 6.724, x 144.072 to 145.072
   * - First and last VSS strap
     - x 8.61 to 9.61, x 133.944 to 134.944
     - x 8.394 to 9.394, x 136.86 to 137.86
     - x 8.124 to 9.124, x 146.472 to 147.472
   * - Ring straps, 0.96 wide
     - VDD at x 0.36 and 142.212, VSS at x 1.82 and 140.752
     - as release 1.5
     - VDD at x 0.36 and 150.096, VSS at x 1.82 and 148.636
   * - Height
     - y 0.36 to 177.30 (VSS ring y 1.82 to 175.84)
     - as release 1.5
     - y 0.36 to 187.29 (VSS ring y 1.82 to 185.83)

Ring straps are given by their west edge.

Resets
------

Both resets assert asynchronously and are released through two-flop
synchronizers inside the block. Each must stay low for its minimum length
with both clocks running, which the plan derives from the clock edges the
reset must cover (Lintonite-CDE plan, section Resets).

At power-up, cfg_rst_n must go low at least two cfg_clk cycles before rst_n
is first released, with cfg_clk running, so that the port's request flop
is cleared before the core can see it. Until the register port reset has
cleared it, that flop is unknown, and a core that leaves reset performs
the request that it may show, with whatever address, data and direction
the port holds. If rst_n is released first, the core can come up armed (BUSY set) or
with a configuration register at a random value, although the core reset
clears both. Once cfg_rst_n has acted, the top may release either reset at
any time.

.. list-table::
   :header-rows: 1
   :widths: 14 12 24 50

   * - Reset
     - Clock
     - Minimum low time
     - Release
   * - rst_n
     - clk
     - 32 ns and 8 clk cycles (40 clk cycles at 800 ps, 34 at 941 ps)
     - The core leaves reset through its synchronizers. A register request
       raised during the reset is performed and acknowledged afterwards.
   * - cfg_rst_n
     - cfg_clk
     - 32 ns (8 cfg_clk cycles) and 8 clk cycles
     - The first cfg_clk edge that can take a request is the third after
       the pin rises, and it takes one only if cfg_req was seen low since
       the last accepted request. The first request may be raised in the
       first cfg_clk cycle after the release.

While a reset is low, the outputs of its domain are low from the first clock
edge after the pin falls: sts_busy, sts_done and sts_error for rst_n, and
cfg_ack and cfg_rdata for cfg_rst_n.

Scan
----

The block has 16 scan chains from scan_in[i] to scan_out[i]. In shift mode
scan_en is high, which opens every clock gate, and clk and cfg_clk run in
phase at 100 MHz. In func mode scan_en and scan_in must be held low. The
chain lengths are those of the chain report of run 016, whose chains are
ordered by clock leaf after the tree. The netlist views of release 1.5
(run 045) and release 1.6 (run 046) give the same lengths and the same
split of chain 0 between the clocks, traced from scan_in to scan_out, so
the table is that of both.
In release 2.0 chains 0 to 2 have 559 flops and the others 558, and chain 0
holds 489 clk flops, the lockup latch and the 70 cfg_clk flops (run 045).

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

The ten SRAMs (four fakeram_32x46 slice buffers, two fakeram7_64x256
history banks and four fakeram7_256x32 lag banks) come with a typical
Liberty view only, at 0.7 V and 25 C. Both modes time them at SS and FF
with that view and a derate of 0.90 early and 1.10 late on their cell
delays, twice the 5% of the standard cells. SRAM timing inside the block,
and the SRAM power of the workload, are therefore estimates, and so is
every SRAM figure in this document. The earliest sinks of clk in the models
are SRAM clock pins, and the two history banks are clocked ahead of their
flops on purpose. The banks' 50 ps hold in the typical view is part of that
estimate. In release 1.6 the hold ECO buffered no SRAM pin, since the
flow's extraction read every SRAM input above its 10 ps aim at FF
(run 046). In release 2.0 every lag bank is read and written in every cycle
at full load, and the history banks are accessed on about 3.6% of the
cycles instead of 2% (Lintonite-CDE plan, section 64-lane derivative).

Power and cell figures
----------------------

``make power-split`` gives the standard-cell power at TT in three windows
of the testbench's workload run. Full load is its load window, the 16
back-to-back sweeps (7,437 to 21,890 ns at 32 lanes, 6,328 to 18,615 ns at
32 lanes and 800 ps, 7,437 to 14,663 ns at 64 lanes). Idle is its idle
window, 415 to 3,237 ns (362 to 2,761 ns at 800 ps), disarmed with the
spectrum streaming. The workload figure is the average over the whole run
(0 to 32,942 ns at 64 lanes).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 22 14

   * - Figure
     - Release 1.5, 1.0625 GHz
     - Release 1.6, 1.25 GHz
     - Release 2.0, 64 lanes
     - Limit
   * - Standard cells at full load (load window)
     - 17.112 mW (run 045)
     - 20.636 mW (run 046)
     - 21.186 mW (run 045)
     -
   * - Standard cells at idle (idle window)
     - 1.120 mW (run 045)
     - 1.266 mW (run 046)
     - 1.017 mW (run 045)
     -
   * - Idle over full load
     - 6.5% (run 045)
     - 6.1% (run 046)
     - 4.8% (run 045)
     - 15% at most
   * - Standard cells over the whole workload run
     - 10.934 mW (run 045)
     - 12.841 mW (run 046)
     - 10.576 mW (run 045)
     -
   * - Power over the workload, SRAMs included (estimate)
     - 43.45 mW (sign-off of run 045)
     - 50.23 mW (sign-off of run 046)
     - 49.94 mW (sign-off of run 045)
     -
   * - Flops behind a clock gate
     - 97.0%, 7,538 of 7,774 (run 045)
     - 97.0%, 7,538 of 7,774 (run 046)
     - 97.4%, 8,719 of 8,955 (run 045)
     - 85% at least
   * - Vt mix of the standard cells
     - 15,644 LVT, 26,472 RVT, 2,441 SLVT, 5.5% SLVT (run 045)
     - 17,709 LVT, 24,181 RVT, 4,243 SLVT, 9.2% SLVT (run 046)
     - 19,457 LVT, 31,304 RVT, 3,135 SLVT, 5.8% SLVT (run 045)
     - SLVT 32% at most

The full-load and workload figures of all three products come from
``make power-split`` on the final layout, after the ECO stage, and the idle
figures and their share from the power-ratio check of the release runs.
At full load release 1.6 takes 21% more than release 1.5 for 18% more
clock edges. The gate coverage, the Vt mix and the power with the SRAMs
come from the own checks and the sign-off of the release runs, and the
SRAM power is an estimate from their typical-only views.

In release 1.5 the full-load standard-cell power is 6.096 mW under
release 1.4's 23.208 mW, because 78 fine clock gates keep 4,385 registers
from being clocked on the edges where they hold. At full load its clock
network takes 3.244 mW (``make power-split``, run 045), since most sink
pins behind a fine gate see few edges. In release 1.5 the tree's upper
levels, the coarse gates and the fine gates are SLVT, the buffers and fine
gates that drive registers are LVT, and the ECO stage makes the first
buffer below the spectrum capture gate LVT (run 045).

Release 2.0's full load splits into 3.689 mW in the clock network, 9.693 mW
in the registers, 0.215 mW in hold buffers and 7.589 mW in other logic
(run 045). It is 9.3% over the 19.380 mW predicted from release 1.5 in
run 040, 0.13 mW inside the 10% that the derivative is held to. Most of the
difference is the correlator, whose registers are clocked 1.68 times as
often as at 32 lanes and whose logic doubles, and the repair buffers
outside the units (+0.439 mW against release 1.5, run 045). Its SRAMs draw
30.023 mW in the load window by their Liberty views, which is not the
specification's current for the drop. The power-ratio checks of the
release runs read the same load power as ``make power-split`` for all three
products, and the same idle power to within 0.001 mW (runs 045 and 046).

Supply connection
-----------------

The top level feeds each rail through horizontal straps on the layer above
M9, 12.5 um apart for each rail: VDD at y = 6.25 + 12.5 k um in block
coordinates, VSS half a pitch above. Each strap lands with a via array on
every M9 strap of its own rail that it crosses, the straps of the grid and
the two ring straps. That is 14 straps a rail in release 1.5 and 16 in
release 1.6, each fed every 12.5 um along its length, 196 and 224 points
a rail. Release 2.0 has 17 straps a rail and is about 10 um taller, so it
takes 15 landings a strap on VDD and 14 on VSS, 255 and 238 points.

The block takes 2.5% (17.5 mV) of the 3% static drop, measured from these
landings down, and the top must keep its own drop, from its bumps to the
landings, within the other 0.5% (3.5 mV). Release 1.6 has release 2.0's
strap pitch on release 1.5's outline (run 046). The block's own check
(``make ir-drop``, the load window of the workload with the SRAMs at the
release's currents) reads the following:

.. list-table::
   :header-rows: 1
   :widths: 22 42 18 18

   * - Release
     - SRAM currents (64x256, 256x32, 32x46)
     - VDD
     - VSS
   * - 2.0 (run 045)
     - 5.5, 2.4 and 0.4 mW
     - 1.06%
     - 1.59%
   * - 1.6 (run 046)
     - 3.53, 1.42 and 0.48 mW
     - 1.41%
     - 2.10%
   * - 1.5 (run 045)
     - 3.0, 1.2 and 0.4 mW
     - 1.64%
     - 2.39%

All three are within the block's share. Release 1.6's layout of run 045,
on release 1.5's grid, read 3.49% (24.4 mV) on VSS, over the whole 3% by
itself, at the clock buffer clkbuf_3_0__f__1889_ at (11.6, 84.8) um. It
stands just east of the slice buffers, where the rows end at the buffers'
column and are fed from the first strap pair east of it only. With release
2.0's pitch that pair stands 1.73 um closer to those rows and two more
pairs cross the core, and the worst point, the same buffer, reads 2.10% on
VSS and 1.41% on VDD (run 046).

Release 2.0's SRAMs draw 22.2 mW at these currents against 12.4 mW at 32
lanes, and the block 43.4 mW in all (run 045). With release 1.5's pitch
setting, which gave pairs every 11.286 um on the wider core, its first
layout trial failed on VDD at 2.59%. The worst points were clock buffers
just east of the slice buffers, whose rows are fed from one side only. The
9.882 um pitch brings the first pair east of the slice buffers to 4.2 um
from those rows and adds two pairs over the core (run 041).

Under this connection the sign-off's analysis reads 1.54% on release 1.5
(VSS, 1.19% on VDD, run 045), 1.72% on release 1.6 (VSS, 1.43% on VDD,
run 046) and 1.31% on release 2.0 (VSS, 1.16% on VDD, run 045). Release
1.4 read 1.19% on VDD and 1.54% on VSS over the workload in the sign-off
(run 035). With straps 25 um apart the sign-off read 2.81% on release 1.0's
earlier layout of run 011 (run 019), so the straps must not be spaced wider
than 12.5 um without a new run.

What the top must provide
-------------------------

* A place of the product's own outline, unmirrored, with its origin on a
  multiple of 0.048 um in x and y, and no routing across the block.
  Release 2.0 needs its own place and cannot stand in for release 1.5 or
  1.6.
* The timing views of the product whose clk it runs, with clocks
  propagated and the block's arcs derated by 5% early and late, and hold
  margin on in_* of 7.05 ps at SS and 5.14 ps at FF for release 2.0, 7.50
  and 5.45 ps for release 1.6, and 5.01 and 3.45 ps for release 1.5,
  unless the interface is timed flat from ``cde.v`` and the SPEF (Model
  accuracy).
* The clk edge at the abutting FFT's launching flops balanced to the
  block's own mean register arrival, and at least 6.1 ps (release 2.0),
  7.9 ps (release 1.6) or 0.2 ps (release 1.5) of the FFT's own
  clock-to-output and driver at FF, the amount by which the spectrum's
  hold falls short with an ideal edge at the pin.
* A clock driver at clk sized for the load that the models give at the pin,
  with its delay counted into the balance.
* Both resets held low for their minimum with both clocks running, and at
  power-up cfg_rst_n asserted before rst_n is first released (Resets).
  scan_en and scan_in low in func mode.
* Horizontal supply straps every 12.5 um a rail that land on every M9
  strap of the rail, and its own drop within 0.5% (3.5 mV).
