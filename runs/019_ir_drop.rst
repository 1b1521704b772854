Run 019: IR drop at the top level's supply connection
=============================================

The block's supply pins are its M9 straps. Each rail has twelve straps
1.0 um wide on an 11.394 um pitch (VSS 2.4 um east of VDD) and two ring
straps near the west and east edges, all over the full height. Below M9
there are only M8 in the ring and over the SRAMs, the M1 and M2 rails, and
the via stacks down to the rails and to the SRAMs' M4 pins. Run 013 signed
off the layout of run 011 at 1.81% (12.7 mV) of drop, with each rail fed
over the whole length of all its M9 pins, while the flow's own final report
read 9.80% on VDD. This run finds where the two part, and then measures the
drop with the supply connection that the DSP top level will make. Every
run read the layout in
``build/flow`` (``6_final``, the layout of run 011), and a percentage is of
the supply of its own analysis.

Cause of the gap
----------------

The sources are not the cause. Both analyses feed each rail over all 14 of
its M9 pin shapes. The router's solver takes a net's pins as its sources
whatever ``-source_type`` says: on the flow's inputs its default BUMPS (a
140 um array, one bump in three), FULL, STRAPS and BUMPS of 5 um every
30 um all read the same 9.80%, and only a ``-vsrc`` file moved the figure.

The activity is the main cause. The final report reads no activity file,
and the default activity gives 102 mW at SS, spread very unevenly. A
26 x 20 um patch of the IFFT's third stage, just above the history column,
draws 8.5 mW there against 0.39 mW in the workload, and the worst cell
(``u_ifft.g_stage[2].u_stage._4171_`` at x 47.0, y 142.3, from a one-off
rerun of the report that gave the same 9.80%) sits in it. At TT and 0.70 V
the same analysis reads 9.57% at 119 mW, so the corner matters little.
With the workload's activity instead, the worst standard cell of that TT
analysis falls to 1.55%.

Four smaller differences remain between the flow's report and the sign-off:

* SRAMs. The flow takes their Liberty power alone (23.8 mW at the default
  activity). The sign-off adds the specified currents (12.4 mW together) on
  top of the Liberty power, which over the workload is 2.0 mW for each
  macro, small or large.
* Window. The sign-off averages the whole workload (42.4 us). Over its load
  window (7437 to 21890 ns, the sweeps) the standard cells draw 23.3 mW and
  each SRAM's Liberty power is 3.0 mW, against 14.8 mW and 2.0 mW over the
  whole run.
* Resistance. The flow's report gives M8 and M9 the extraction rules'
  8.4e-3 and 8.9e-3 kohm/um (0.34 and 0.36 ohm a square at the 0.04 um
  minimum width), the sign-off 0.40 ohm a square on M7 to M9. The other
  layers and the vias have the platform's values in both. Fed over its pins,
  the grid hardly notices: 0.4 ohm a square on M8 and M9 moved the flow's
  figure from 9.80 to 9.81%.
* Solver. On the flow's inputs (101 to 102 mW) the router's solver reads
  more than the OpenROAD solver that the sign-off runs: 61.7 against
  44.4 mV at the IFFT cell, and 27.4 against 12.8 mV at a slice buffer's
  supply pin. The router
  gives each M4 supply stripe of an SRAM an equal share of its current, and
  takes the share of a stripe without a via stack of its own through the
  nearest stack. Six of the 14 VDD stripes of each slice buffer have no
  stack, so one stack carries up to three stripes' current.

The analyses
------------

The project's check (``make ir-drop``) runs the router's solver on the final database
at TT and 0.70 V, with the extracted SPEF and the activity of the load
window of the workload on the final netlist (``scripts/ir_activity.py``,
100% of pins annotated). The SRAMs draw the specified currents (3.0 mW for
each history bank, 1.2 mW for each lag bank, 0.4 mW for each slice buffer)
in place of their Liberty power. That power is the memory generator's
estimate, about the same for every size, and seven times the slice buffers'
specified current. M8 and M9 take the sign-off's 0.4 ohm a square. A run
takes about ten minutes, most of it reading the 3.3 GB dump, and the dump
(two simulator runs, about ten minutes) is made again only when the
database changes. Rows marked one-off were sessions of a script in the
build folder, which is not committed.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Sources
     - Activity, corner
     - Power
     - VDD, worst
     - VSS, worst
   * - Flow's final report (``6_report.log``)
     - all M9 pins
     - default, SS 0.63 V
     - 102 mW
     - 9.80%, 61.7 mV, IFFT cell (47.0, 142.3)
     - 9.53%, 60.0 mV, IFFT cell (49.5, 143.6)
   * - The same at TT (one-off)
     - all M9 pins
     - default, TT
     - 119 mW
     - 9.57%, IFFT cell
     - 9.53%, IFFT cell
   * - Load window, Liberty SRAMs (one-off)
     - all M9 pins
     - load window, TT
     - 53.3 mW
     - 4.76%, slice buffer
     - 3.17%, slice buffer
   * - Load window, Liberty plus specified SRAMs (one-off)
     - all M9 pins
     - load window, TT
     - 65.7 mW
     - 5.40%, slice buffer
     - 3.61%, slice buffer
   * - Sign-off, run 013
     - all M9 pins
     - workload, TT
     - 47.4 mW
     - 1.78%, 12.4 mV, slice buffer
     - 1.81%, 12.7 mV, slice buffer
   * - Check, ``make ir-drop IR_FEED=pins``
     - all M9 pins
     - load window, TT
     - 35.7 mW
     - 1.54%, 10.8 mV, ``macro_clock_7``
     - 1.94%, 13.6 mV, ``clkbuf_leaf_10__1891_``
   * - Check, ``make ir-drop``
     - 196 points a rail, 12.5 um
     - load window, TT
     - 35.7 mW
     - 1.57%, 11.0 mV, ``macro_clock_7`` (129.7, 45.6)
     - 1.96%, 13.7 mV, ``clkbuf_leaf_10__1891_`` (11.6, 85.3)
   * - Sign-off with the points (scratch)
     - 196 points a rail, 12.5 um
     - workload, TT
     - 47.4 mW
     - 1.99%, 13.9 mV, slice buffer
     - 2.01%, 14.0 mV, slice buffer
   * - Sign-off with the points, load window (scratch)
     - 196 points a rail, 12.5 um
     - load window, TT
     - 65.6 mW
     - 2.81%, 19.6 mV, slice buffer
     - 2.84%, 19.9 mV, slice buffer
   * - Negative test, ``make ir-drop-negative``
     - 1 point a rail, at the south-west corner
     - load window, TT
     - 35.7 mW
     - 91.86%, lag bank
     - 91.43%, lag bank

A slice buffer is the supply pin of a ``fakeram_32x46`` at x 6.8, and in
the sign-off's run with the points the four read within 0.5 mV of each
other. ``macro_clock_7`` is a lag bank's clock buffer, just west of the lag
banks, and ``clkbuf_leaf_10__1891_`` a leaf buffer just east of the slice
buffers.

With the sign-off's SRAM accounting (Liberty power plus the specified
currents, 65.7 mW over the load window) the router's solver reads 5.40% on
VDD at the slice buffers even fed over all pins, and 7.14% with crossings
every 25 um (one-off). In that solver and with that accounting, the block
misses 3% whatever the top does.

Supply connection
-----------------

The top level runs horizontal straps for each rail above the block, on the
layer over M9, and lands them with a via array on every M9 strap of the same
rail that they cross: all 14 straps of each rail, the two ring straps
included. Each rail's straps are 12.5 um apart, VDD at y = 6.25 + 12.5 k um
and VSS half a pitch above, so each M9 strap is fed every 12.5 um along its
length and the feeds of one rail lie 11.394 um apart across it (196 points
a rail). The top's bumps feed those straps. The project's check models each landing
as a 1 um square at the crossing, and the sign-off's IR script of the run
shows the same 1 um boxes for its points.

The block takes 2.5% (17.5 mV) of the 3% limit, measured from the crossings
down. The top must keep its own drop, from its bumps to the crossings over
the block, within the other 0.5% (3.5 mV). Under this connection the block
reads 1.96% in the project's check and 2.01% in the sign-off's analysis, which leaves
about 0.5% of the block's share.

That holds with the specified SRAM currents, and with the sign-off's
accounting over the whole workload. With the Liberty power added and the
load window alone (a third scratch run, ``power.from_ns`` and ``to_ns`` set
to the bench's ``load_from_ns`` and ``load_to_ns``), the sign-off's analysis
reads 2.84% at the slice buffers, and its standard cells 1.52%. In the
sweeps, then, the slice buffers would take almost all of the top's share.
Either the slice buffers' current is confirmed at the specified 0.4 mW, or
their six bare stripes get via stacks, before the 2.5% is relied on there.

Wider spacing costs little in the project's check but more in the sign-off's, because
the sign-off puts 2.4 mW in each slice buffer against 0.4 mW in the project's check:

.. list-table::
   :header-rows: 1

   * - Crossings along a strap
     - Check, VDD
     - Check, VSS
     - Sign-off, worse rail
   * - all pins
     - 1.54%
     - 1.94%
     - 1.81%
   * - 11.394 um
     - 1.59%
     - 1.97%
     -
   * - 12.5 um
     - 1.57%
     - 1.96%
     - 2.01%
   * - 20 um
     - 1.61%
     - 2.04%
     -
   * - 25 um
     - 1.70%
     - 2.13%
     - 2.81%
   * - 40 um
     - 1.90%
     - 2.16%
     -

The rows at 11.394, 20, 25 and 40 um of the check were a one-off session on
the same inputs as the check, and the sign-off at 25 um a second scratch
run (``build/ir/so_ir_p25``). At 25 um the sign-off's figure is outside the
block's share, so the top must not space its straps wider than 12.5 um
without a new run.

For the sign-off, the points go into the ``[power]`` table as
``power.sources`` (layer, x, y in um). ``make ir-drop`` writes them to
``straps/sources.toml`` in its work folder (then ``build/ir``, now
``build/checks/ir``), 196 for each rail, and the sign-off configuration
includes the committed copy, signoff/cde_supply.toml::

  [power]
  sources.VDD = [["M9", 132.044, 6.250], ["M9", 132.044, 18.750], ...]
  sources.VSS = [["M9", 134.444, 12.500], ["M9", 134.444, 25.000], ...]

Reports
-------

The flow's final report (``6_report.log``)::

  ########## IR report #################
  Net              : VDD
  Corner           : slow
  Total power      : 1.02e-01 W
  Supply voltage   : 6.30e-01 V
  Worstcase voltage: 5.68e-01 V
  Average voltage  : 6.26e-01 V
  Average IR drop  : 3.67e-03 V
  Worstcase IR drop: 6.17e-02 V
  Percentage drop  : 9.80 %

``make ir-drop`` (``build/ir/straps/ir_drop.log``)::

  NOTE activity of 100.0 % of pins from build/ir/load.vcd
  NOTE 10 SRAMs draw 12.4 mW as specified, in place of 30.0 mW from Liberty
  PASS ir_drop_VDD 1.57 % (11.0 mV) at macro_clock_7 (129.7, 45.6), block share 2.50 % of the 3 % limit; 35.7 mW, 196 source points
  PASS ir_drop_VSS 1.96 % (13.7 mV) at clkbuf_leaf_10__1891_ (11.6, 85.3), block share 2.50 % of the 3 % limit; 35.7 mW, 196 source points

``make ir-drop-negative``::

  FAIL ir_drop_VDD 91.86 % (643.0 mV) at u_lag_accum.g_bank[2].u_bank.u_macro (135.6, 109.2), block share 2.50 % of the 3 % limit; 35.7 mW, 1 source point
  FAIL ir_drop_VSS 91.43 % (640.0 mV) at u_lag_accum.g_bank[1].u_bank.u_macro (135.6, 66.7), block share 2.50 % of the 3 % limit; 35.7 mW, 1 source point
  the check failed on the bad input, as it must

The sign-off with the points, from a scratch copy of its configuration that
includes ``build/ir/straps/sources.toml`` (``signoff run build/ir/cde_ir.toml
--only ir,power --out build/ir/so_ir -j 2``, 10 minutes)::

  PASS  power        4 of 4 items passed, 398 s
  PASS  ir           2 of 2 items passed, 597 s
          note: static, with ideal supplies: VDD at the 196 points of power.sources; VSS at the 196 points of power.sources
  figures: power_mw=47.426

and in its ``ir/VDD.log`` and ``ir/VSS.log``::

  Worstcase IR drop: 1.39e-02 V
  Percentage drop  : 1.99 %
  Worstcase IR drop: 1.40e-02 V
  Percentage drop  : 2.01 %

The same over the load window (``build/ir/so_ir_load``)::

  note: activity is counted from 7437 to 21890 ns of the run's 42446.3
  PASS  ir           2 of 2 items passed, 755 s
  figures: power_mw=65.551
  Worstcase IR drop: 1.96e-02 V
  Percentage drop  : 2.81 %
  Worstcase IR drop: 1.99e-02 V
  Percentage drop  : 2.84 %

Not checked
-----------

* The top level's own drop. The 0.5% left to it is a condition on the top,
  not a figure.
* The slice buffers' missing via stacks. Six of 14 VDD stripes of each slice
  buffer, and up to 44% of a history bank's pin area, reach M9 by no stack
  of their own. A change to the power grid script would lower the SRAM pins'
  drop in both solvers, and was not tried.
* Why the two solvers differ at the standard cells (61.7 against 44.4 mV on
  the flow's inputs) was not found, nor how the router turns a resistance
  per length into one per square.
* The top's straps themselves (layer, width, via arrays) are not designed
  here. Each landing is taken as a 1 um square of via array.
* The workload was dumped with the testbench as committed. A later,
  uncommitted edit of it for another bench was not in the dump.
* Dynamic drop, current density (the kit sets no limits), corners other than
  TT, and glitch power (the simulation has no cell delays).
